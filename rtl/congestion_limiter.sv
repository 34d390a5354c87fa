module congestion_limiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rssi_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rssi_tvalid,
  input  logic        rssi_tlast,
  output logic        rssi_tready,

  input  logic        lim_desc_fire,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] lim_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] lim_data,
  output logic        lim_valid,
  input  logic        lim_ready,
  output logic        lim_word_taken,
  output logic        limiter_ready,

  input  logic        table_wr_valid,
  output logic        table_wr_ready,
  input  logic [6:0]  table_wr_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] table_wr_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [15:0] cfg_rssi_threshold,
  input  logic [7:0]  cfg_cbr_window,
  input  logic [10:0] cfg_cr_window,
  input  logic [4:0]  cfg_pool_subch,
  input  logic [6:0]  cfg_subch_size,
  input  logic [11:0] cfg_p0,
  input  logic [2:0]  cfg_alpha,
  input  logic [11:0] cfg_p_max,
  input  logic [10:0] cfg_pathloss,

  output logic [3:0]  status_cbr_range,
  output logic [15:0] status_busy_count,
  output logic [10:0] status_cr,
  output logic        status_clear_done
);

  logic         desc_taken;
  logic [4:0]   desc_num_subch;
  logic         close_done;
  logic [287:0] cache_entries;

  logic        cbr_req;
  logic        cbr_write;
  logic [7:0]  cbr_addr;
  logic [31:0] cbr_wdata;
  logic [31:0] cbr_rdata;

  logic        cr_req;
  logic        cr_write;
  logic [7:0]  cr_addr;
  logic [63:0] cr_wdata;
  logic [63:0] cr_rdata;

  logic        table_req;
  logic        table_write;
  logic [6:0]  table_addr;
  logic [63:0] table_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] table_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  limiter_slot_path u_slot_path (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .rssi_tdata         (rssi_tdata[15:0]),
    .rssi_tvalid        (rssi_tvalid),
    .rssi_tlast         (rssi_tlast),
    .rssi_tready        (rssi_tready),
    .limiter_ready      (limiter_ready),
    .desc_fire          (lim_desc_fire),
    .desc_taken         (desc_taken),
    .desc_num_subch     (desc_num_subch),
    .cfg_rssi_threshold (cfg_rssi_threshold),
    .cfg_cbr_window     (cfg_cbr_window),
    .cfg_cr_window      (cfg_cr_window),
    .cfg_pool_subch     (cfg_pool_subch),
    .cbr_req            (cbr_req),
    .cbr_write          (cbr_write),
    .cbr_addr           (cbr_addr),
    .cbr_wdata          (cbr_wdata),
    .cbr_rdata          (cbr_rdata),
    .cr_req             (cr_req),
    .cr_write           (cr_write),
    .cr_addr            (cr_addr),
    .cr_wdata           (cr_wdata),
    .cr_rdata           (cr_rdata),
    .close_done         (close_done),
    .status_cbr_range   (status_cbr_range),
    .status_busy_count  (status_busy_count),
    .status_cr          (status_cr),
    .status_clear_done  (status_clear_done)
  );

  limiter_cache u_cache (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .clear_done     (status_clear_done),
    .close_done     (close_done),
    .close_range    (status_cbr_range),
    .table_wr_valid (table_wr_valid),
    .table_wr_ready (table_wr_ready),
    .table_wr_index (table_wr_index),
    .table_wr_data  (table_wr_data[31:0]),
    .table_req      (table_req),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_rdata    (table_rdata[31:0]),
    .cache_entries  (cache_entries),
    .limiter_ready  (limiter_ready)
  );

  limiter_desc_path u_desc_path (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .lim_desc_fire     (lim_desc_fire),
    .lim_desc_tag      (lim_desc[4:1]),
    .lim_desc_mcs      (lim_desc[9:5]),
    .lim_desc_subch    (lim_desc[21:17]),
    .lim_desc_priority (lim_desc[24:22]),
    .cfg_subch_size    (cfg_subch_size),
    .cfg_p0            (cfg_p0),
    .cfg_alpha         (cfg_alpha),
    .cfg_p_max         (cfg_p_max),
    .cfg_pathloss      (cfg_pathloss),
    .cache_entries     (cache_entries),
    .cr                (status_cr),
    .desc_taken        (desc_taken),
    .desc_num_subch    (desc_num_subch),
    .lim_data          (lim_data),
    .lim_valid         (lim_valid),
    .lim_ready         (lim_ready),
    .lim_word_taken    (lim_word_taken)
  );

  sram_256x32 u_cbr_hist (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .req         (cbr_req),
    .write       (cbr_write),
    .addr        (cbr_addr),
    .wdata       (cbr_wdata),
    .rdata       (cbr_rdata)
  );

  sram_256x64 u_cr_hist (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .req         (cr_req),
    .write       (cr_write),
    .addr        (cr_addr),
    .wdata       (cr_wdata),
    .rdata       (cr_rdata)
  );

  sram_128x64 u_limit_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .req         (table_req),
    .write       (table_write),
    .addr        (table_addr),
    .wdata       (table_wdata),
    .rdata       (table_rdata)
  );

endmodule
