`timescale 1ps/1ps

module ahb_csr_tb;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h534c5458;

  // clocks run free of each other, 904 ps against 2.5 ns
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #452 clk = ~clk;
  always #1250 hclk = ~hclk;

  logic rst_n_raw = 1'b0;
  logic hresetn_raw = 1'b0;
  logic rst_n;
  logic hresetn_sync;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n_raw),
    .test_mode   (1'b0),
    .reset_out_n (rst_n)
  );

  reset_sync u_bus_reset (
    .clk         (hclk),
    .reset_in_n  (hresetn_raw),
    .test_mode   (1'b0),
    .reset_out_n (hresetn_sync)
  );

  // bus
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;

  logic        table_wr_valid;
  logic        table_wr_ready;
  logic [6:0]  table_wr_index;
  logic [63:0] table_wr_data;
  logic        tb_accepted = 1'b0;
  logic        packet_dropped = 1'b0;

  logic [6:0]  cfg_subch_size;
  logic [4:0]  cfg_pool_subch;
  logic        cfg_pscch_len3;
  logic [4:0]  cfg_pscch_prb;
  logic [2:0]  cfg_dmrs_count;
  logic [15:0] cfg_dmrs_id;
  logic [15:0] cfg_rssi_threshold;
  logic [7:0]  cfg_cbr_window;
  logic [10:0] cfg_cr_window;
  logic [11:0] cfg_p0;
  logic [2:0]  cfg_alpha;
  logic [11:0] cfg_p_max;
  logic [10:0] cfg_pathloss;

  ahb_bridge u_bridge (
    .hclk          (hclk),
    .hresetn_sync  (hresetn_sync),
    .hresetn_raw   (hresetn_raw),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hready),
    .ahb_hreadyout (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hresp     (hresp),
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata)
  );

  csr u_csr (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_error          (reg_error),
    .reg_rdata          (reg_rdata),
    .table_wr_valid     (table_wr_valid),
    .table_wr_ready     (table_wr_ready),
    .table_wr_index     (table_wr_index),
    .table_wr_data      (table_wr_data),
    .tb_accepted        (tb_accepted),
    .packet_dropped     (packet_dropped),
    .status_cbr_range   (4'd9),
    .status_busy_count  (16'h1234),
    .status_cr          (11'd777),
    .status_clear_done  (1'b1),
    .cfg_subch_size     (cfg_subch_size),
    .cfg_pool_subch     (cfg_pool_subch),
    .cfg_pscch_len3     (cfg_pscch_len3),
    .cfg_pscch_prb      (cfg_pscch_prb),
    .cfg_dmrs_count     (cfg_dmrs_count),
    .cfg_dmrs_id        (cfg_dmrs_id),
    .cfg_rssi_threshold (cfg_rssi_threshold),
    .cfg_cbr_window     (cfg_cbr_window),
    .cfg_cr_window      (cfg_cr_window),
    .cfg_p0             (cfg_p0),
    .cfg_alpha          (cfg_alpha),
    .cfg_p_max          (cfg_p_max),
    .cfg_pathloss       (cfg_pathloss)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("FAIL at %0t ps: %s", $time, message);
  endtask

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // limit table stand-in: takes each write after a set number of cycles
  int          table_delay = 2;
  int          table_wait = 0;
  int          table_writes = 0;
  logic [6:0]  last_index;
  logic [63:0] last_entry;

  assign table_wr_ready = table_wr_valid && table_wait >= table_delay;

  always @(posedge clk) begin
    if (!rst_n) begin
      table_wait <= 0;
    end else if (table_wr_valid && table_wr_ready) begin
      table_wait   <= 0;
      table_writes <= table_writes + 1;
      last_index   <= table_wr_index;
      last_entry   <= table_wr_data;
    end else if (table_wr_valid) begin
      table_wait <= table_wait + 1;
    end
  end

  // whether the core took a LIMIT_HI request before its last reset
  logic commit_seen = 1'b0;
  logic taken_before_reset = 1'b0;

  always @(posedge clk) begin
    if (reg_req && reg_write && reg_addr == 16'h024)
      commit_seen <= 1'b1;
    if (!rst_n && commit_seen)
      taken_before_reset <= 1'b1;
  end

  // pipelined master: a transfer moves from address to data phase on each hready
  typedef struct {
    logic        write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic        select;
    logic        sequential;
    int          gap;
  } transfer_t;

  transfer_t   queue [$];
  transfer_t   address_item;
  transfer_t   data_item;
  logic        address_busy = 1'b0;
  logic        data_busy = 1'b0;
  int          issued = 0;
  int          completed = 0;
  logic [31:0] result_data [1024];
  logic        result_error [1024];
  int          data_id;
  int          address_id;
  int          gap_left = 0;
  int          other_wait = 0;
  int          ids [16];
  int          wait_lengths [2] = '{30, 200};
  logic        other_ready;

  assign other_ready = other_wait == 0;
  assign hready = !data_busy ? 1'b1 : data_item.select ? hreadyout : other_ready;

  // the master samples at the edge and drives 200 ps after it
  always @(posedge hclk) begin
    logic        ready_now;
    logic        resp_now;
    logic [31:0] rdata_now;
    ready_now = hready;
    resp_now  = hresp;
    rdata_now = hrdata;
    #200;
    if (!hresetn_raw) begin
      queue.delete();
      address_busy = 1'b0;
      data_busy    = 1'b0;
      completed    = issued;
      gap_left     = 0;
    end else begin
      if (other_wait > 0)
        other_wait--;
      if (ready_now) begin
        if (data_busy) begin
          result_data[data_id]  = rdata_now;
          result_error[data_id] = data_item.select ? resp_now : 1'b0;
          completed++;
        end
        data_busy    = address_busy;
        data_item    = address_item;
        data_id      = address_id;
        address_busy = 1'b0;
        if (data_busy && !data_item.select)
          other_wait = $urandom_range(3);
        if (gap_left > 0) begin
          gap_left--;
        end else if (queue.size() > 0) begin
          address_item = queue.pop_front();
          address_busy = 1'b1;
          address_id   = issued;
          issued++;
          gap_left     = address_item.gap;
        end
      end
    end
    hsel   = address_busy && address_item.select;
    htrans = !address_busy ? IDLE : address_item.sequential ? SEQ : NONSEQ;
    haddr  = address_busy ? address_item.addr : 16'hffff;
    hwrite = address_busy && address_item.write;
    hsize  = address_busy ? address_item.size : 3'b010;
    hwdata = data_busy ? data_item.wdata : 32'hdeadbeef;
  end

  // every ERROR takes two cycles, the first with hreadyout low
  logic previous_error_first = 1'b0;

  always @(posedge hclk) begin
    if (hresetn_raw && data_busy && data_item.select) begin
      checks++;
      if (previous_error_first && !(hresp && hreadyout))
        fail("ERROR response not completed in its second cycle");
      if (hresp && hreadyout && !previous_error_first)
        fail("ERROR response without its first cycle");
      previous_error_first <= hresp && !hreadyout;
    end else begin
      previous_error_first <= 1'b0;
    end
  end

  // hreadyout is high from the first edge that sees hresetn low
  logic reset_seen = 1'b0;

  always @(posedge hclk)
    reset_seen <= !hresetn_raw;

  always @(negedge hclk) begin
    if (reset_seen && !hresetn_raw && !hreadyout)
      fail("hreadyout low while hresetn is low");
  end

  function automatic transfer_t make(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                     input logic [2:0] size = 3'b010, input int gap = 0);
    transfer_t item;
    item.write      = write;
    item.addr       = addr;
    item.size       = size;
    item.wdata      = wdata;
    item.select     = 1'b1;
    item.sequential = 1'b0;
    item.gap        = gap;
    return item;
  endfunction

  task automatic wait_done(input int limit = 4000);
    int count;
    count = 0;
    while ((completed < issued || queue.size() > 0 || address_busy || data_busy) && count < limit) begin
      @(posedge hclk);
      count++;
    end
    check(count < limit, "AHB transfer hung");
  endtask

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, input logic [2:0] size = 3'b010);
    int id;
    id = issued;
    queue.push_back(make(write, addr, wdata, size));
    wait_done();
    rdata = result_data[id];
    error = result_error[id];
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    logic        error;
    access(1'b0, addr, 32'd0, rdata, error);
    check(!error && rdata === value, $sformatf("%s: read %03h gave %08h error %0d, expected %08h", what, addr, rdata, error, value));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    logic        error;
    access(1'b1, addr, value, rdata, error);
    check(!error, $sformatf("%s: write %03h gave ERROR", what, addr));
  endtask

  task automatic expect_error(input logic write, input logic [15:0] addr, input logic [2:0] size, input string what);
    logic [31:0] rdata;
    logic        error;
    access(write, addr, 32'h0, rdata, error, size);
    check(error, $sformatf("%s: access to %03h size %0d not answered with ERROR", what, addr, size));
  endtask

  task automatic bus_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // first read after a release: own data, or ERROR while the core is still seen in reset
  task automatic first_read(input string what, input logic error_allowed);
    logic [31:0] rdata;
    logic        error;
    access(1'b0, 16'h000, 32'd0, rdata, error);
    if (error)
      check(error_allowed, $sformatf("%s: first read answered with ERROR", what));
    else
      check(rdata === ID_VALUE, $sformatf("%s: first read returned %08h", what, rdata));
  endtask

  initial begin
    logic [31:0] rdata;
    logic        error;
    int          writes_before;
    int          start;
    int          hung;
    int          short_errors;

    // both resets from power-up, and a read in the first cycle after hresetn
    repeat (3) @(posedge hclk);
    rst_n_raw = 1'b1;
    repeat (10) @(posedge hclk);
    #300;
    hresetn_raw = 1'b1;
    queue.push_back(make(1'b0, 16'h000, 32'd0));
    wait_done();
    check(!result_error[0] && result_data[0] === ID_VALUE, "read in the first cycle after hresetn");

    // reset values
    expect_read(16'h004, 32'h020a3b0a, "SL_CONFIG reset");
    expect_read(16'h008, 32'h00000000, "DMRS_ID reset");
    expect_read(16'h00c, 32'h0064fd80, "CBR_CONFIG reset");
    expect_read(16'h010, 32'h000003e8, "CR_CONFIG reset");
    expect_read(16'h014, 32'h00b87d30, "POWER_CONFIG reset");
    expect_read(16'h018, 32'h00000000, "PATHLOSS reset");
    expect_read(16'h01c, 32'h00000000, "LIMIT_INDEX reset");
    expect_read(16'h020, 32'h00000000, "LIMIT_LO reset");
    expect_read(16'h024, 32'h00000000, "LIMIT_HI reads zero");
    expect_read(16'h028, 32'h00000001, "STATUS");
    expect_read(16'h02c, 32'h00123409, "CBR_STATUS");
    expect_read(16'h030, 32'h00000309, "CR_STATUS");
    expect_read(16'h034, 32'h00000000, "TB_COUNT reset");
    expect_read(16'h038, 32'h00000000, "DROP_COUNT reset");
    expect_read(16'h03c, 32'h00000000, "POOL_PRB reset");
    expect_read(16'h040, 32'h00000000, "unmapped");
    expect_read(16'h404, 32'h00000000, "unmapped alias");

    // writes land only in defined fields
    expect_write(16'h004, 32'hffffffff, "SL_CONFIG");
    expect_read(16'h004, 32'h071f3f7f, "SL_CONFIG fields");
    expect_write(16'h008, 32'hffffffff, "DMRS_ID");
    expect_read(16'h008, 32'h0000ffff, "DMRS_ID fields");
    expect_write(16'h00c, 32'hffffffff, "CBR_CONFIG");
    expect_read(16'h00c, 32'h00ffffff, "CBR_CONFIG fields");
    expect_write(16'h010, 32'hffffffff, "CR_CONFIG");
    expect_read(16'h010, 32'h000007ff, "CR_CONFIG fields");
    expect_write(16'h014, 32'hffffffff, "POWER_CONFIG");
    expect_read(16'h014, 32'h0fff7fff, "POWER_CONFIG fields");
    expect_write(16'h018, 32'hffffffff, "PATHLOSS");
    expect_read(16'h018, 32'h000007ff, "PATHLOSS fields");
    expect_write(16'h03c, 32'hffffffff, "POOL_PRB");
    expect_read(16'h03c, 32'h00000fff, "POOL_PRB fields");
    expect_write(16'h000, 32'h0, "ID write ignored");
    expect_read(16'h000, ID_VALUE, "ID after write");
    check(cfg_subch_size == 7'h7f && cfg_pool_subch == 5'h1f && cfg_pscch_len3 && cfg_pscch_prb == 5'h1f && cfg_dmrs_count == 3'd7,
          "SL_CONFIG fields exported");
    check(cfg_p0 == 12'hfff && cfg_alpha == 3'd7 && cfg_p_max == 12'hfff && cfg_pathloss == 11'h7ff && cfg_cr_window == 11'h7ff,
          "power fields exported");

    // counters
    @(posedge clk);
    repeat (5) begin
      tb_accepted <= 1'b1;
      @(posedge clk);
    end
    tb_accepted <= 1'b0;
    packet_dropped <= 1'b1;
    repeat (2) @(posedge clk);
    packet_dropped <= 1'b0;
    expect_read(16'h034, 32'd5, "TB_COUNT");
    expect_read(16'h038, 32'd2, "DROP_COUNT");

    // limit entry in two halves, committed by the high write
    expect_write(16'h01c, 32'd83, "LIMIT_INDEX");
    expect_write(16'h020, 32'hcafe0123, "LIMIT_LO");
    check(table_writes == 0, "LIMIT_LO alone started a table write");
    table_delay = 40;
    expect_write(16'h024, 32'h89abcdef, "LIMIT_HI");
    check(table_writes == 1 && last_index == 7'd83 && last_entry == 64'h89abcdef_cafe0123, "table write content");
    expect_read(16'h020, 32'hcafe0123, "LIMIT_LO read back");
    table_delay = 2;

    // back to back, sequential beats, gaps and another slave's wait states
    for (int i = 0; i < 12; i++) begin
      transfer_t item;
      item = make(i % 3 == 0, 16'h008, 32'h1000 + i);
      item.sequential = i % 4 != 0;
      ids[i] = issued + queue.size();
      queue.push_back(item);
      if (i % 5 == 2) begin
        item = make(1'b0, 16'h100, 32'd0);
        item.select = 1'b0;
        queue.push_back(item);
      end
    end
    wait_done();
    for (int i = 0; i < 12; i++) begin
      if (i % 3 != 0)
        check(!result_error[ids[i]] && result_data[ids[i]] == 32'h1000 + 3 * (i / 3),
              $sformatf("back-to-back read %0d returned %08h", i, result_data[ids[i]]));
    end
    queue.push_back(make(1'b1, 16'h008, 32'h55aa, 3'b010, 3));
    queue.push_back(make(1'b0, 16'h008, 32'h0, 3'b010, 1));
    queue.push_back(make(1'b0, 16'h000, 32'h0));
    start = issued;
    wait_done();
    check(result_data[start + 1] == 32'h55aa && result_data[start + 2] == ID_VALUE, "reads after gaps");

    // non-word accesses
    expect_error(1'b0, 16'h000, 3'b000, "byte read");
    expect_error(1'b1, 16'h008, 3'b001, "halfword write");
    expect_error(1'b0, 16'h002, 3'b010, "misaligned word");
    expect_read(16'h008, 32'h55aa, "halfword write ignored");
    queue.push_back(make(1'b0, 16'h001, 32'd0, 3'b000));
    queue.push_back(make(1'b0, 16'h000, 32'd0));
    start = issued;
    wait_done();
    check(result_error[start] && !result_error[start + 1] && result_data[start + 1] == ID_VALUE,
          "read right behind an ERROR");

    // hresetn alone while a table write waits, the reset edge swept over a bus period; the short wait
    // ends near the reset, the long one well after the bus has restarted and raised its next request
    foreach (wait_lengths[w]) begin
      for (int offset = -6; offset <= 3; offset++) begin
        for (int phase = 0; phase < 10; phase++) begin
          expect_write(16'h01c, 32'd5, "LIMIT_INDEX before bus reset");
          expect_write(16'h020, 32'h1000 + phase, "LIMIT_LO before bus reset");
          writes_before = table_writes;
          table_delay = wait_lengths[w];
          queue.push_back(make(1'b1, 16'h024, 32'h2000 + offset));
          bus_cycles(14 + offset);
          #(250 * phase);
          hresetn_raw = 1'b0;
          bus_cycles(1);
          #(137 * phase);
          hresetn_raw = 1'b1;
          @(posedge hclk);
          #100;
          first_read($sformatf("bus reset, wait %0d, offset %0d, phase %0d", wait_lengths[w], offset, phase), 1'b0);
          expect_read(16'h020, 32'h1000 + phase, "LIMIT_LO after bus reset");
          core_cycles(80);
          check(table_writes == writes_before + 1, $sformatf("bus reset offset %0d phase %0d: %0d table writes", offset, phase,
                                                             table_writes - writes_before));
          check(last_entry == {32'h2000 + offset, 32'h1000 + phase}, "table write after bus reset");
          table_delay = 2;
        end
      end
    end

    // rst_n alone for 10 us while a table write waits, swept over a bus period
    for (int phase = 0; phase < 10; phase++) begin
      expect_write(16'h018, 32'd333, "PATHLOSS before core reset");
      expect_write(16'h020, 32'h3000 + phase, "LIMIT_LO before core reset");
      writes_before = table_writes;
      table_delay = 100000;
      start = issued;
      queue.push_back(make(1'b1, 16'h024, 32'h4000 + phase));
      bus_cycles(12);
      #(250 * phase);
      rst_n_raw = 1'b0;
      hung = 0;
      while (completed <= start && hung < 40) begin
        @(posedge hclk);
        hung++;
      end
      check(hung < 40, "pending access not answered while the core is in reset");
      check(result_error[start], "pending access during core reset not answered with ERROR");
      for (int i = 0; i < 4; i++)
        expect_error(i[0], 16'h008, 3'b010, "access while the core is in reset");
      bus_cycles(4000);
      table_delay = 2;
      rst_n_raw = 1'b1;
      @(posedge hclk);
      #100;
      first_read($sformatf("core reset phase %0d", phase), 1'b1);
      bus_cycles(20);
      expect_read(16'h018, 32'd0, "PATHLOSS after core reset");
      expect_read(16'h020, 32'd0, "LIMIT_LO after core reset");
      core_cycles(50);
      check(table_writes == writes_before, "old table write ran after core reset");
    end

    // a short rst_n pulse, swept, must neither hang the bus nor run a write answered ERROR
    short_errors = 0;
    for (int phase = 0; phase < 20; phase++) begin
      expect_write(16'h020, 32'h5000 + phase, "LIMIT_LO before short core reset");
      writes_before = table_writes;
      table_delay = 100000;
      start = issued;
      commit_seen = 1'b0;
      taken_before_reset = 1'b0;
      queue.push_back(make(1'b1, 16'h024, 32'h6000));
      // from before the request reaches the core to well after it
      #(1000 * phase);
      rst_n_raw = 1'b0;
      core_cycles(1 + phase % 3);
      #100;
      rst_n_raw = 1'b1;
      // let the stand-in take writes again only once the core has seen the reset
      while (rst_n)
        @(posedge clk);
      table_delay = 2;
      hung = 0;
      while (completed <= start && hung < 60) begin
        @(posedge hclk);
        hung++;
      end
      check(hung < 60, "pending access hung after a short core reset");
      bus_cycles(20);
      first_read($sformatf("short core reset phase %0d", phase), 1'b0);
      core_cycles(50);
      // a write the core took before its reset gets ERROR and never runs; one that reached the core
      // after the reset may run with OKAY
      check(!taken_before_reset || result_error[start], "write taken before a short core reset answered OKAY");
      if (result_error[start]) begin
        short_errors++;
        check(table_writes == writes_before, "write answered ERROR ran after a short core reset");
      end else begin
        check(table_writes == writes_before + 1 && last_entry[63:32] == 32'h6000, "write answered OKAY did not run once");
      end
    end

    check(short_errors > 0 && short_errors < 20, $sformatf("short core resets: %0d of 20 answered ERROR", short_errors));
    $display("short core resets: %0d of 20 writes answered ERROR and dropped, the rest ran with OKAY", short_errors);

    // both resets at once, then a read in the first cycle
    rst_n_raw = 1'b0;
    hresetn_raw = 1'b0;
    bus_cycles(4);
    rst_n_raw = 1'b1;
    bus_cycles(4);
    hresetn_raw = 1'b1;
    @(posedge hclk);
    #100;
    first_read("both resets", 1'b0);

    if (errors == 0)
      $display("PASS ahb_csr_tb: %0d checks, %0d transfers", checks, completed);
    else
      $display("FAIL ahb_csr_tb: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL ahb_csr_tb: timeout");
    $finish;
  end

endmodule
