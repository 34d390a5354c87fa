module csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        reg_req,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  output logic        table_wr_valid,
  input  logic        table_wr_ready,
  output logic [6:0]  table_wr_index,
  output logic [63:0] table_wr_data,

  input  logic        tb_accepted,
  input  logic        packet_dropped,

  input  logic [3:0]  status_cbr_range,
  input  logic [15:0] status_busy_count,
  input  logic [10:0] status_cr,
  input  logic        status_clear_done,

  output logic [6:0]  cfg_subch_size,
  output logic [4:0]  cfg_pool_subch,
  output logic        cfg_pscch_len3,
  output logic [4:0]  cfg_pscch_prb,
  output logic [2:0]  cfg_dmrs_count,
  output logic [15:0] cfg_dmrs_id,
  output logic [15:0] cfg_rssi_threshold,
  output logic [7:0]  cfg_cbr_window,
  output logic [10:0] cfg_cr_window,
  output logic [11:0] cfg_p0,
  output logic [2:0]  cfg_alpha,
  output logic [11:0] cfg_p_max,
  output logic [10:0] cfg_pathloss,
  output logic [11:0] cfg_pool_prb
);

  localparam logic [3:0] ID           = 4'h0;
  localparam logic [3:0] SL_CONFIG    = 4'h1;
  localparam logic [3:0] DMRS_ID      = 4'h2;
  localparam logic [3:0] CBR_CONFIG   = 4'h3;
  localparam logic [3:0] CR_CONFIG    = 4'h4;
  localparam logic [3:0] POWER_CONFIG = 4'h5;
  localparam logic [3:0] PATHLOSS     = 4'h6;
  localparam logic [3:0] LIMIT_INDEX  = 4'h7;
  localparam logic [3:0] LIMIT_LO     = 4'h8;
  localparam logic [3:0] LIMIT_HI     = 4'h9;
  localparam logic [3:0] STATUS       = 4'ha;
  localparam logic [3:0] CBR_STATUS   = 4'hb;
  localparam logic [3:0] CR_STATUS    = 4'hc;
  localparam logic [3:0] TB_COUNT     = 4'hd;
  localparam logic [3:0] DROP_COUNT   = 4'he;
  localparam logic [3:0] POOL_PRB     = 4'hf;

  logic [6:0]  limit_index;
  logic [31:0] limit_lo;
  logic [31:0] tb_count;
  logic [31:0] drop_count;

  // access register, decoded a cycle ahead of the write or read
  logic        access_valid;
  logic        access_write;
  logic        access_mapped;
  logic [3:0]  access_index;
  logic [31:0] access_wdata;
  logic        access_store;
  logic        access_commit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= reg_req;
  end

  logic access_clk;
  logic store_clk;
  logic count_clk;
  logic tb_seen;
  logic drop_seen;
  logic count_en;

  // reg_req comes straight from the register of the bridge, so it opens this gate directly
  clock_gate u_access_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (reg_req),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  clock_gate u_store_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (access_valid),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write  <= reg_write;
    access_mapped <= reg_addr[15:6] == 10'd0;
    access_index  <= reg_addr[5:2];
    access_wdata  <= reg_wdata;
  end

  assign access_store  = access_valid & access_write & access_mapped;
  assign access_commit = access_store & (access_index == LIMIT_HI);

  // writes
  always_ff @(posedge store_clk) begin
    if (!rst_n) begin
      cfg_subch_size     <= 7'd10;
      cfg_pool_subch     <= 5'd27;
      cfg_pscch_len3     <= 1'b1;
      cfg_pscch_prb      <= 5'd10;
      cfg_dmrs_count     <= 3'd2;
      cfg_dmrs_id        <= '0;
      cfg_rssi_threshold <= 16'hfd80;
      cfg_cbr_window     <= 8'd100;
      cfg_cr_window      <= 11'd1000;
      cfg_p0             <= 12'hd30;
      cfg_alpha          <= 3'd7;
      cfg_p_max          <= 12'd184;
      cfg_pathloss       <= '0;
      cfg_pool_prb       <= '0;
      limit_index        <= '0;
      limit_lo           <= '0;
    end else if (access_store) begin
      case (access_index)
        SL_CONFIG: begin
          cfg_subch_size <= access_wdata[6:0];
          cfg_pool_subch <= access_wdata[12:8];
          cfg_pscch_len3 <= access_wdata[13];
          cfg_pscch_prb  <= access_wdata[20:16];
          cfg_dmrs_count <= access_wdata[26:24];
        end
        DMRS_ID: cfg_dmrs_id <= access_wdata[15:0];
        CBR_CONFIG: begin
          cfg_rssi_threshold <= access_wdata[15:0];
          cfg_cbr_window     <= access_wdata[23:16];
        end
        CR_CONFIG: cfg_cr_window <= access_wdata[10:0];
        POWER_CONFIG: begin
          cfg_p0    <= access_wdata[11:0];
          cfg_alpha <= access_wdata[14:12];
          cfg_p_max <= access_wdata[27:16];
        end
        PATHLOSS:    cfg_pathloss <= access_wdata[10:0];
        POOL_PRB:    cfg_pool_prb <= access_wdata[11:0];
        LIMIT_INDEX: limit_index <= access_wdata[6:0];
        LIMIT_LO:    limit_lo <= access_wdata;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      table_wr_valid <= 1'b0;
    else if (access_commit)
      table_wr_valid <= 1'b1;
    else if (table_wr_ready)
      table_wr_valid <= 1'b0;
  end

  // the entry is taken whole, with the staged low half
  always_ff @(posedge store_clk) begin
    if (access_commit) begin
      table_wr_index <= limit_index;
      table_wr_data  <= {access_wdata, limit_lo};
    end
  end

  // counters, one cycle behind their pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_seen   <= 1'b0;
      drop_seen <= 1'b0;
      count_en  <= 1'b0;
    end else begin
      tb_seen   <= tb_accepted;
      drop_seen <= packet_dropped;
      count_en  <= tb_accepted | packet_dropped;
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (count_en),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  // each counter steps its upper half on a registered carry, which is set
  // while the lower half is all ones, to keep the increment to 16 bits a cycle
  logic tb_low_full;
  logic drop_low_full;

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      tb_count      <= '0;
      drop_count    <= '0;
      tb_low_full   <= 1'b0;
      drop_low_full <= 1'b0;
    end else begin
      if (tb_seen) begin
        tb_count[15:0] <= tb_count[15:0] + 16'd1;
        tb_low_full    <= tb_count[15:0] == 16'hfffe;
        if (tb_low_full)
          tb_count[31:16] <= tb_count[31:16] + 16'd1;
      end
      if (drop_seen) begin
        drop_count[15:0] <= drop_count[15:0] + 16'd1;
        drop_low_full    <= drop_count[15:0] == 16'hfffe;
        if (drop_low_full)
          drop_count[31:16] <= drop_count[31:16] + 16'd1;
      end
    end
  end

  // answer, held for a limit commit until the limiter takes it
  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= (access_valid & ~access_commit) | (table_wr_valid & table_wr_ready);
  end

  assign reg_error = 1'b0;

  always_ff @(posedge store_clk) begin
    reg_rdata <= '0;
    if (!access_write && access_mapped) begin
      case (access_index)
        ID:           reg_rdata <= 32'h534c5458;
        SL_CONFIG:    reg_rdata <= {5'd0, cfg_dmrs_count, 3'd0, cfg_pscch_prb, 2'd0, cfg_pscch_len3, cfg_pool_subch, 1'b0, cfg_subch_size};
        DMRS_ID:      reg_rdata <= {16'd0, cfg_dmrs_id};
        CBR_CONFIG:   reg_rdata <= {8'd0, cfg_cbr_window, cfg_rssi_threshold};
        CR_CONFIG:    reg_rdata <= {21'd0, cfg_cr_window};
        POWER_CONFIG: reg_rdata <= {4'd0, cfg_p_max, 1'b0, cfg_alpha, cfg_p0};
        PATHLOSS:     reg_rdata <= {21'd0, cfg_pathloss};
        LIMIT_INDEX:  reg_rdata <= {25'd0, limit_index};
        LIMIT_LO:     reg_rdata <= limit_lo;
        STATUS:       reg_rdata <= {30'd0, table_wr_valid, status_clear_done};
        CBR_STATUS:   reg_rdata <= {8'd0, status_busy_count, 4'd0, status_cbr_range};
        CR_STATUS:    reg_rdata <= {21'd0, status_cr};
        TB_COUNT:     reg_rdata <= tb_count;
        DROP_COUNT:   reg_rdata <= drop_count;
        POOL_PRB:     reg_rdata <= {20'd0, cfg_pool_prb};
        default:      reg_rdata <= '0;
      endcase
    end
  end

endmodule
