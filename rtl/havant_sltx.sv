module havant_sltx #(
  parameter int PARITY_ROWS = 1
) (
  // tb in
  input  logic [127:0] tb_tdata,
  input  logic [15:0]  tb_tkeep,
  input  logic [63:0]  tb_tuser,
  input  logic         tb_tvalid,
  input  logic         tb_tlast,
  output logic         tb_tready,

  // limits out
  output logic [63:0]  lim_data,
  output logic         lim_valid,
  input  logic         lim_ready,

  // sci in
  input  logic [31:0]  sci_tdata,
  input  logic [1:0]   sci_tuser,
  input  logic         sci_tvalid,
  input  logic         sci_tlast,
  output logic         sci_tready,

  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // re out
  output logic [63:0]  re_tdata,
  output logic [7:0]   re_tuser,
  output logic         re_tvalid,
  output logic         re_tlast,
  input  logic         re_tready,

  // s-rssi in
  input  logic [31:0]  rssi_tdata,
  input  logic         rssi_tvalid,
  input  logic         rssi_tlast,
  output logic         rssi_tready,

  // scan
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode,

  // fabric clock and reset
  input  logic         hclk,
  input  logic         hresetn,

  // ahb-lite
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);


  // resets
  logic core_rst_n;
  logic fabric_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (fabric_rst_n)
  );

  // configuration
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
  logic [11:0] cfg_pool_prb;

  // register bus
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;

  ahb_bridge u_ahb_bridge (
    .hclk          (hclk),
    .hresetn_sync  (fabric_rst_n),
    .hresetn_raw   (hresetn),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata)
  );

  // control and status registers
  logic        table_wr_valid;
  logic        table_wr_ready;
  logic [6:0]  table_wr_index;
  logic [63:0] table_wr_data;
  logic        tb_accepted;
  logic        packet_dropped;
  logic [3:0]  status_cbr_range;
  logic [15:0] status_busy_count;
  logic [10:0] status_cr;
  logic        status_clear_done;

  csr u_csr (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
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
    .status_cbr_range   (status_cbr_range),
    .status_busy_count  (status_busy_count),
    .status_cr          (status_cr),
    .status_clear_done  (status_clear_done),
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
    .cfg_pathloss       (cfg_pathloss),
    .cfg_pool_prb       (cfg_pool_prb)
  );

  // tb ingress
  logic         limiter_ready;
  logic         lim_desc_fire;
  logic [63:0]  lim_desc;
  logic         lim_word_taken;
  logic         desc_valid;
  logic         desc_ready;
  logic [63:0]  desc;
  logic [6:0]   desc_subch_size;
  logic         desc_pscch_len3;
  logic [4:0]   desc_pscch_prb;
  logic [2:0]   desc_dmrs_count;
  logic [15:0]  desc_dmrs_id;
  logic [11:0]  desc_pool_prb;
  logic         seg_valid;
  logic         seg_ready;
  logic         seg_crc24;
  logic [5:0]   seg_c;
  logic [13:0]  seg_kprime;
  logic [8:0]   seg_zc;
  logic [4:0]   seg_kb;
  logic         seg_drop;
  logic         info_wr_valid;
  logic         info_wr_ready;
  logic         info_wr_block;
  logic [4:0]   info_wr_column;
  logic [383:0] info_wr_data;
  logic         cb_ready_valid;
  logic         cb_ready_ready;
  logic         cb_ready_block;
  logic [1:0]   info_block_free;

  tb_ingress u_tb_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .tb_tdata        (tb_tdata),
    .tb_tuser        (tb_tuser),
    .tb_tvalid       (tb_tvalid),
    .tb_tlast        (tb_tlast),
    .tb_tready       (tb_tready),
    .limiter_ready   (limiter_ready),
    .lim_desc_fire   (lim_desc_fire),
    .lim_desc        (lim_desc),
    .lim_word_taken  (lim_word_taken),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc            (desc),
    .cfg_subch_size  (cfg_subch_size),
    .cfg_pscch_len3  (cfg_pscch_len3),
    .cfg_pscch_prb   (cfg_pscch_prb),
    .cfg_dmrs_count  (cfg_dmrs_count),
    .cfg_dmrs_id     (cfg_dmrs_id),
    .cfg_pool_prb    (cfg_pool_prb),
    .desc_subch_size (desc_subch_size),
    .desc_pscch_len3 (desc_pscch_len3),
    .desc_pscch_prb  (desc_pscch_prb),
    .desc_dmrs_count (desc_dmrs_count),
    .desc_dmrs_id    (desc_dmrs_id),
    .desc_pool_prb   (desc_pool_prb),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_crc24       (seg_crc24),
    .seg_c           (seg_c),
    .seg_kprime      (seg_kprime),
    .seg_zc          (seg_zc),
    .seg_kb          (seg_kb),
    .seg_drop        (seg_drop),
    .info_wr_valid   (info_wr_valid),
    .info_wr_ready   (info_wr_ready),
    .info_wr_block   (info_wr_block),
    .info_wr_column  (info_wr_column),
    .info_wr_data    (info_wr_data),
    .cb_ready_valid  (cb_ready_valid),
    .cb_ready_ready  (cb_ready_ready),
    .cb_ready_block  (cb_ready_block),
    .info_block_free (info_block_free)
  );

  assign tb_accepted = lim_desc_fire;

  // tb planner
  logic        sci_hdr_valid;
  logic        sci_hdr_ready;
  logic [3:0]  sci_hdr_tag;
  logic [15:0] sci_hdr_m_sci2;
  logic        sci_drop;
  logic        enc_valid;
  logic        enc_ready;
  logic        enc_bg2;
  logic [8:0]  enc_zc;
  logic [2:0]  enc_ils;
  logic [5:0]  enc_c;
  logic [5:0]  enc_rows;
  logic        rm_valid;
  logic        rm_ready;
  logic [5:0]  rm_c;
  logic [3:0]  rm_qm;
  logic [8:0]  rm_zc;
  logic        rm_bg2;
  logic [14:0] rm_ncb;
  logic [14:0] rm_k0;
  logic [18:0] rm_e0;
  logic [18:0] rm_e1;
  logic [5:0]  rm_c0;
  logic [14:0] rm_filler_start;
  logic [13:0] rm_filler_len;
  logic        slot_valid;
  logic        slot_ready;
  logic [4:0]  slot_start_subch;
  logic [4:0]  slot_num_subch;
  logic [3:0]  slot_qm;
  logic [15:0] slot_n_id;
  logic [4:0]  slot_slot;
  logic [15:0] slot_m_sci2;
  logic [19:0] slot_g;
  logic [3:0]  slot_tag;
  logic        slot_pscch_len;
  logic [4:0]  slot_pscch_prb;
  logic [2:0]  slot_dmrs_count;
  logic [6:0]  slot_subch_size;
  logic [15:0] slot_dmrs_id;
  logic [11:0] slot_dmrs_prb;

  tb_planner u_tb_planner (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc             (desc),
    .sci_hdr_valid    (sci_hdr_valid),
    .sci_hdr_ready    (sci_hdr_ready),
    .sci_hdr_tag      (sci_hdr_tag),
    .sci_hdr_m_sci2   (sci_hdr_m_sci2),
    .sci_drop         (sci_drop),
    .cfg_subch_size   (desc_subch_size),
    .cfg_pscch_len3   (desc_pscch_len3),
    .cfg_pscch_prb    (desc_pscch_prb),
    .cfg_dmrs_count   (desc_dmrs_count),
    .cfg_dmrs_id      (desc_dmrs_id),
    .cfg_pool_prb     (desc_pool_prb),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_crc24        (seg_crc24),
    .seg_c            (seg_c),
    .seg_kprime       (seg_kprime),
    .seg_zc           (seg_zc),
    .seg_kb           (seg_kb),
    .seg_drop         (seg_drop),
    .enc_valid        (enc_valid),
    .enc_ready        (enc_ready),
    .enc_bg2          (enc_bg2),
    .enc_zc           (enc_zc),
    .enc_ils          (enc_ils),
    .enc_c            (enc_c),
    .enc_rows         (enc_rows),
    .rm_valid         (rm_valid),
    .rm_ready         (rm_ready),
    .rm_c             (rm_c),
    .rm_qm            (rm_qm),
    .rm_zc            (rm_zc),
    .rm_bg2           (rm_bg2),
    .rm_ncb           (rm_ncb),
    .rm_k0            (rm_k0),
    .rm_e0            (rm_e0),
    .rm_e1            (rm_e1),
    .rm_c0            (rm_c0),
    .rm_filler_start  (rm_filler_start),
    .rm_filler_len    (rm_filler_len),
    .slot_valid       (slot_valid),
    .slot_ready       (slot_ready),
    .slot_start_subch (slot_start_subch),
    .slot_num_subch   (slot_num_subch),
    .slot_qm          (slot_qm),
    .slot_n_id        (slot_n_id),
    .slot_slot        (slot_slot),
    .slot_m_sci2      (slot_m_sci2),
    .slot_g           (slot_g),
    .slot_tag         (slot_tag),
    .slot_pscch_len   (slot_pscch_len),
    .slot_pscch_prb   (slot_pscch_prb),
    .slot_dmrs_count  (slot_dmrs_count),
    .slot_subch_size  (slot_subch_size),
    .slot_dmrs_id     (slot_dmrs_id),
    .slot_dmrs_prb    (slot_dmrs_prb)
  );

  // ldpc encoder
  logic         cw_valid;
  logic         cw_ready;
  logic         cw_slot;
  logic [6:0]   cw_column;
  logic [383:0] cw_data;
  logic [8:0]   cw_zc;
  logic         cw_done_valid;
  logic         cw_done_ready;
  logic         cw_done_slot;
  logic [1:0]   coded_slot_free;

  ldpc_encoder #(
    .PARITY_ROWS (PARITY_ROWS)
  ) u_ldpc_encoder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .info_wr_valid   (info_wr_valid),
    .info_wr_ready   (info_wr_ready),
    .info_wr_block   (info_wr_block),
    .info_wr_column  (info_wr_column),
    .info_wr_data    (info_wr_data),
    .cb_ready_valid  (cb_ready_valid),
    .cb_ready_ready  (cb_ready_ready),
    .cb_ready_block  (cb_ready_block),
    .info_block_free (info_block_free),
    .enc_valid       (enc_valid),
    .enc_ready       (enc_ready),
    .enc_bg2         (enc_bg2),
    .enc_zc          (enc_zc),
    .enc_ils         (enc_ils),
    .enc_c           (enc_c),
    .enc_rows        (enc_rows),
    .cw_valid        (cw_valid),
    .cw_ready        (cw_ready),
    .cw_slot         (cw_slot),
    .cw_column       (cw_column),
    .cw_data         (cw_data),
    .cw_zc           (cw_zc),
    .cw_done_valid   (cw_done_valid),
    .cw_done_ready   (cw_done_ready),
    .cw_done_slot    (cw_done_slot),
    .coded_slot_free (coded_slot_free)
  );

  // rate matcher
  logic         sl_valid;
  logic         sl_ready;
  logic [15:0]  sl_bits;
  logic [1:0]   sl_count;
  logic         cb_req_valid;
  logic         cb_req_ready;
  logic         cb_req_write;
  logic [7:0]   cb_req_addr;
  logic [383:0] cb_req_wdata;
  logic         cb_rsp_valid;
  logic [383:0] cb_rsp_data;

  rate_matcher u_rate_matcher (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .cw_valid        (cw_valid),
    .cw_ready        (cw_ready),
    .cw_slot         (cw_slot),
    .cw_column       (cw_column),
    .cw_data         (cw_data),
    .cw_zc           (cw_zc),
    .cw_done_valid   (cw_done_valid),
    .cw_done_ready   (cw_done_ready),
    .cw_done_slot    (cw_done_slot),
    .coded_slot_free (coded_slot_free),
    .rm_valid        (rm_valid),
    .rm_ready        (rm_ready),
    .rm_c            (rm_c),
    .rm_qm           (rm_qm),
    .rm_zc           (rm_zc),
    .rm_bg2          (rm_bg2),
    .rm_ncb          (rm_ncb),
    .rm_k0           (rm_k0),
    .rm_e0           (rm_e0),
    .rm_e1           (rm_e1),
    .rm_c0           (rm_c0),
    .rm_filler_start (rm_filler_start),
    .rm_filler_len   (rm_filler_len),
    .sl_valid        (sl_valid),
    .sl_ready        (sl_ready),
    .sl_bits         (sl_bits),
    .sl_count        (sl_count),
    .cb_req_valid    (cb_req_valid),
    .cb_req_ready    (cb_req_ready),
    .cb_req_write    (cb_req_write),
    .cb_req_addr     (cb_req_addr),
    .cb_req_wdata    (cb_req_wdata),
    .cb_rsp_valid    (cb_rsp_valid),
    .cb_rsp_data     (cb_rsp_data)
  );

  // symbol builder
  symbol_builder u_symbol_builder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .sci_tdata       (sci_tdata),
    .sci_tuser       (sci_tuser),
    .sci_tvalid      (sci_tvalid),
    .sci_tlast       (sci_tlast),
    .sci_tready      (sci_tready),
    .sci_hdr_valid   (sci_hdr_valid),
    .sci_hdr_ready   (sci_hdr_ready),
    .sci_hdr_tag     (sci_hdr_tag),
    .sci_hdr_m_sci2  (sci_hdr_m_sci2),
    .sci_drop        (sci_drop),
    .slot_valid      (slot_valid),
    .slot_ready      (slot_ready),
    .slot_num_subch  (slot_num_subch),
    .slot_qm         (slot_qm),
    .slot_n_id       (slot_n_id),
    .slot_slot       (slot_slot),
    .slot_m_sci2     (slot_m_sci2[12:0]),
    .slot_pscch_len  ({1'b1, slot_pscch_len}),
    .slot_pscch_prb  (slot_pscch_prb),
    .slot_dmrs_count (slot_dmrs_count),
    .slot_subch_size (slot_subch_size),
    .slot_dmrs_id    (slot_dmrs_id),
    .slot_dmrs_prb   (slot_dmrs_prb),
    .sl_valid        (sl_valid),
    .sl_ready        (sl_ready),
    .sl_bits         (sl_bits),
    .sl_count        (sl_count),
    .cb_req_valid    (cb_req_valid),
    .cb_req_ready    (cb_req_ready),
    .cb_req_write    (cb_req_write),
    .cb_req_addr     (cb_req_addr),
    .cb_req_wdata    (cb_req_wdata),
    .cb_rsp_valid    (cb_rsp_valid),
    .cb_rsp_data     (cb_rsp_data),
    .re_tdata        (re_tdata),
    .re_tuser        (re_tuser),
    .re_tvalid       (re_tvalid),
    .re_tlast        (re_tlast),
    .re_tready       (re_tready)
  );

  assign packet_dropped = sci_drop | (seg_valid & seg_ready & seg_drop);

  // congestion limiter
  congestion_limiter u_congestion_limiter (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .rssi_tdata         (rssi_tdata),
    .rssi_tvalid        (rssi_tvalid),
    .rssi_tlast         (rssi_tlast),
    .rssi_tready        (rssi_tready),
    .lim_desc_fire      (lim_desc_fire),
    .lim_desc           (lim_desc),
    .lim_data           (lim_data),
    .lim_valid          (lim_valid),
    .lim_ready          (lim_ready),
    .lim_word_taken     (lim_word_taken),
    .limiter_ready      (limiter_ready),
    .table_wr_valid     (table_wr_valid),
    .table_wr_ready     (table_wr_ready),
    .table_wr_index     (table_wr_index),
    .table_wr_data      (table_wr_data),
    .cfg_rssi_threshold (cfg_rssi_threshold),
    .cfg_cbr_window     (cfg_cbr_window),
    .cfg_cr_window      (cfg_cr_window),
    .cfg_pool_subch     (cfg_pool_subch),
    .cfg_subch_size     (cfg_subch_size),
    .cfg_p0             (cfg_p0),
    .cfg_alpha          (cfg_alpha),
    .cfg_p_max          (cfg_p_max),
    .cfg_pathloss       (cfg_pathloss),
    .status_cbr_range   (status_cbr_range),
    .status_busy_count  (status_busy_count),
    .status_cr          (status_cr),
    .status_clear_done  (status_clear_done)
  );

  // stitched after placement
  assign scan_out = '0;

endmodule
