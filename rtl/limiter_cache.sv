module limiter_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         clear_done,
  input  logic         close_done,
  input  logic [3:0]   close_range,

  input  logic         table_wr_valid,
  output logic         table_wr_ready,
  input  logic [6:0]   table_wr_index,
  input  logic [31:0]  table_wr_data,

  output logic         table_req,
  output logic         table_write,
  output logic [6:0]   table_addr,
  output logic [63:0]  table_wdata,
  input  logic [31:0]  table_rdata,

  output logic [287:0] cache_entries,
  output logic         limiter_ready
);

  localparam int PRIORITIES = 8;

  // table sequencer
  logic       loading;
  logic       load_pending;
  logic [3:0] load_range;
  logic [3:0] active_range;
  logic [3:0] issue_count;
  logic [2:0] read_pipe;
  logic [2:0] read_priority [3];
  logic       write_take;
  logic       write_hit;
  logic       issue_read;

  // fill register and cache
  logic [PRIORITIES-1:0] fill_select;
  logic [3:0]  fill_range;
  logic [31:0] fill_data;

  assign table_wr_ready = ~loading & ~load_pending;
  assign write_take     = table_wr_valid & table_wr_ready;
  assign write_hit      = table_wr_index[3:0] == active_range;
  assign issue_read     = loading & ~issue_count[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading       <= 1'b0;
      load_pending  <= 1'b1;
      load_range    <= '0;
      active_range  <= '0;
      issue_count   <= '0;
      read_pipe     <= '0;
      limiter_ready <= 1'b0;
    end else begin
      if (close_done && close_range != load_range) begin
        load_pending <= 1'b1;
        load_range   <= close_range;
      end else if (!loading && load_pending && clear_done) begin
        load_pending <= 1'b0;
      end

      if (!loading && load_pending && clear_done) begin
        loading      <= 1'b1;
        active_range <= load_range;
        issue_count  <= '0;
      end else if (loading) begin
        if (issue_read)
          issue_count <= issue_count + 4'd1;
        else if (read_pipe == 3'd0)
          loading <= 1'b0;
      end

      read_pipe <= {read_pipe[1:0], issue_read};

      if (!loading && !load_pending && (fill_select == '0) && clear_done)
        limiter_ready <= 1'b1;
    end
  end

  // read priorities and fill data matter only with a load in flight or a
  // table write on offer
  logic fill_clk;

  clock_gate u_fill_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (loading | (read_pipe != 3'd0) | table_wr_valid),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    read_priority[0] <= issue_count[2:0];
    read_priority[1] <= read_priority[0];
    read_priority[2] <= read_priority[1];
  end

  // a committed write to the loaded range goes straight into the cache
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_select <= '0;
    end else if (read_pipe[2]) begin
      fill_select <= PRIORITIES'(1) << read_priority[2];
    end else if (write_take && write_hit) begin
      fill_select <= PRIORITIES'(1) << table_wr_index[6:4];
    end else begin
      fill_select <= '0;
    end
  end

  always_ff @(posedge fill_clk) begin
    if (read_pipe[2]) begin
      fill_range <= active_range;
      fill_data  <= table_rdata;
    end else begin
      fill_range <= table_wr_index[3:0];
      fill_data  <= table_wr_data;
    end
  end

  // one gate an entry, opened by its fill
  for (genvar p = 0; p < PRIORITIES; p++) begin : g_entry
    logic        entry_clk;
    logic [35:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (fill_select[p]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= {fill_range, fill_data};

    assign cache_entries[36*p +: 36] = entry;
  end

  // table port
  always_comb begin
    table_req   = issue_read | write_take;
    table_write = ~issue_read;
    table_addr  = issue_read ? {issue_count[2:0], active_range} : table_wr_index;
    // bits 63:32 of an entry are reserved and never read, so they are not kept
    table_wdata = {32'd0, table_wr_data};
  end

endmodule
