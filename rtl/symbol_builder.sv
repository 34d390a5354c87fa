module symbol_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // sci packets
  input  logic [31:0]  sci_tdata,
  input  logic [1:0]   sci_tuser,
  input  logic         sci_tvalid,
  input  logic         sci_tlast,
  output logic         sci_tready,

  // sci header to the planner
  output logic         sci_hdr_valid,
  input  logic         sci_hdr_ready,
  output logic [3:0]   sci_hdr_tag,
  output logic [15:0]  sci_hdr_m_sci2,
  input  logic         sci_drop,

  // slot parameters from the planner
  input  logic         slot_valid,
  output logic         slot_ready,
  input  logic [4:0]   slot_num_subch,
  input  logic [3:0]   slot_qm,
  input  logic [15:0]  slot_n_id,
  input  logic [4:0]   slot_slot,
  input  logic [12:0]  slot_m_sci2,
  input  logic [1:0]   slot_pscch_len,
  input  logic [4:0]   slot_pscch_prb,
  input  logic [2:0]   slot_dmrs_count,
  input  logic [6:0]   slot_subch_size,
  input  logic [15:0]  slot_dmrs_id,
  input  logic [11:0]  slot_dmrs_prb,

  // sl-sch symbols from the rate matcher
  input  logic         sl_valid,
  output logic         sl_ready,
  input  logic [15:0]  sl_bits,
  input  logic [1:0]   sl_count,

  // coded buffer access through the rate matcher
  output logic         cb_req_valid,
  input  logic         cb_req_ready,
  output logic         cb_req_write,
  output logic [7:0]   cb_req_addr,
  output logic [383:0] cb_req_wdata,
  input  logic         cb_rsp_valid,
  input  logic [383:0] cb_rsp_data,

  // re stream
  output logic [63:0]  re_tdata,
  output logic [7:0]   re_tuser,
  output logic         re_tvalid,
  output logic         re_tlast,
  input  logic         re_tready
);

  // coarse clock gate
  logic gate_open;
  logic gated_clk;
  logic busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      gate_open <= 1'b0;
    else
      gate_open <= busy | sci_tvalid | slot_valid | sl_valid;
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (gate_open),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // slot control
  typedef enum logic [2:0] {
    IDLE,
    STAGE,
    PREFETCH,
    RUN,
    DRAIN
  } slot_state_t;

  slot_state_t slot_state;

  logic        slot_take;
  logic [4:0]  num_subch;
  logic [1:0]  order;
  logic [15:0] n_id;
  logic [4:0]  slot_number;
  logic [12:0] m_sci2;
  logic [1:0]  pscch_len;
  logic [4:0]  pscch_prb;
  logic [2:0]  dmrs_count;
  logic [6:0]  subch_size;
  logic [15:0] dmrs_id;
  logic [11:0] dmrs_prb;

  logic [10:0] beats;
  logic [7:0]  pscch_beats;
  logic [13:0] dmrs_mask;
  logic [3:0]  first_dmrs;
  logic [11:0] sci2_res;
  logic [10:0] sci1_bits;
  logic [11:0] n_prb;
  logic [6:0]  pscch_prb_x3;

  assign slot_ready = gate_open & (slot_state == IDLE);
  assign slot_take  = slot_valid & slot_ready;

  // slot and set-up gates
  // The sizes change only while the slot is staged, and each has settled
  // before the stage ends.
  logic slot_clk;
  logic setup_clk;

  clock_gate u_slot_gate (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .enable      (slot_take),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  clock_gate u_setup_gate (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .enable      (gate_open & (slot_state == STAGE)),
    .test_enable (test_enable),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (slot_take) begin
      num_subch   <= slot_num_subch;
      order       <= 2'((slot_qm - 4'd2) >> 1);
      n_id        <= slot_n_id;
      slot_number <= slot_slot;
      m_sci2      <= slot_m_sci2;
      pscch_len   <= slot_pscch_len;
      pscch_prb   <= slot_pscch_prb;
      dmrs_count  <= slot_dmrs_count;
      subch_size  <= slot_subch_size;
      dmrs_id     <= slot_dmrs_id;
      dmrs_prb    <= slot_dmrs_prb;
    end
  end

  // derived sizes, settled before the set-up uses them
  assign pscch_prb_x3 = {2'b0, pscch_prb} + {1'b0, pscch_prb, 1'b0};

  always_ff @(posedge setup_clk) begin
    beats       <= 11'({n_prb, 2'b0} + {1'b0, n_prb, 1'b0});
    pscch_beats <= {pscch_prb_x3, 1'b0};
    sci2_res    <= 12'(m_sci2 >> 1);
    // 18 x PSCCH_LEN x PSCCH_PRB
    sci1_bits   <= (pscch_len == 2'd3) ? 11'({pscch_prb_x3, 4'b0} + {pscch_prb_x3, 1'b0})
                                       : 11'({pscch_prb, 5'b0} + {pscch_prb, 2'b0});
  end

  // TS 38.211 Table 8.4.1.1.2-1, PSSCH duration 13 symbols
  always_ff @(posedge setup_clk) begin
    case (dmrs_count)
      3'd3: begin
        dmrs_mask  <= 14'b00_1000_0100_0010;
        first_dmrs <= 4'd1;
      end
      3'd4: begin
        dmrs_mask  <= 14'b00_0100_1001_0010;
        first_dmrs <= 4'd1;
      end
      default: begin
        dmrs_mask  <= (pscch_len == 2'd3) ? 14'b00_0100_0001_0000 : 14'b00_0100_0000_1000;
        first_dmrs <= (pscch_len == 2'd3) ? 4'd4 : 4'd3;
      end
    endcase
  end

  // dmrs c_init = 2^17 (14 slot + l + 1)(2 N_ID + 1) + 2 N_ID mod 2^31, so only
  // the product mod 2^14 is needed. It is summed for l = 1 during set-up, one
  // 2 N_ID + 1 a cycle, and then stepped once a symbol.
  logic [13:0] pscch_product;
  logic [13:0] dmrs_product;
  logic [8:0]  product_count;
  logic [3:0]  setup_count;
  logic        setup_done;
  logic        setup_load;
  logic        stage_done;
  logic        stage_start;
  logic        scramble_strobe;
  logic [4:0]  subch_bits;
  logic [11:0] width_addend;

  typedef enum logic [1:0] {
    INIT_IDLE,
    INIT_SUM,
    INIT_PSCCH,
    INIT_DMRS
  } init_state_t;

  init_state_t init_state;

  logic        prefetch_start;
  logic        map_start;
  logic [3:0]  m_symbol;
  logic        init_ready;
  logic        init_used;
  logic [30:0] init_pscch;
  logic [30:0] init_dmrs;
  logic [30:0] offset_in;
  logic [30:0] offset_out;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      setup_count <= 4'd0;
      setup_done  <= 1'b0;
    end else if (slot_state != STAGE) begin
      setup_count <= 4'd0;
      setup_done  <= 1'b0;
    end else if (setup_count != 4'd15) begin
      setup_count <= setup_count + 4'd1;
    end else if (init_ready) begin
      setup_done <= 1'b1;
    end
  end

  // set-up counts 1 to 3: pssch scrambling start into init_pscch at count 2,
  // then into both pssch sequences at count 3
  assign stage_start = (slot_state == STAGE) & (setup_count == 4'd2);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      scramble_strobe <= 1'b0;
      setup_load      <= 1'b0;
    end else begin
      scramble_strobe <= (slot_state == STAGE) & (setup_count == 4'd1);
      setup_load      <= (slot_state == STAGE) & (setup_count == 4'd2);
    end
  end

  always_comb begin
    if (scramble_strobe)
      offset_in = {n_id, 15'd1010};
    else if (init_state == INIT_PSCCH)
      offset_in = {pscch_product, dmrs_id, 1'b0};
    else
      offset_in = {dmrs_product, n_id, 1'b0};
  end

  gold_offset u_gold_offset (
    .c_init (offset_in),
    .x2     (offset_out)
  );

  // the sequence starts are clocked only as they load
  logic init_clk;

  clock_gate u_init_gate (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .enable      (gate_open & (scramble_strobe | (init_state == INIT_PSCCH) | (init_state == INIT_DMRS))),
    .test_enable (test_enable),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (scramble_strobe | (init_state == INIT_PSCCH))
      init_pscch <= offset_out;
    if (init_state == INIT_DMRS)
      init_dmrs <= offset_out;
  end

  // allocation width, one bit of num_subch a cycle
  always_ff @(posedge setup_clk) begin
    if ((slot_state == STAGE) & (setup_count == 4'd1)) begin
      subch_bits   <= num_subch;
      width_addend <= {5'd0, subch_size};
      n_prb        <= 12'd0;
    end else begin
      if (subch_bits[0])
        n_prb <= n_prb + width_addend;
      subch_bits   <= subch_bits >> 1;
      width_addend <= width_addend << 1;
    end
  end

  // products and the dmrs sequence starts, one symbol ahead of the beats;
  // symbols 0 and 1 share l = 1
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      product_count <= 9'd0;
    end else if ((slot_state == STAGE) & (setup_count == 4'd1)) begin
      product_count <= {slot_number, 4'b0} - {3'b0, slot_number, 1'b0} + 9'd2;
    end else if (product_count != 9'd0) begin
      product_count <= product_count - 9'd1;
    end else if (init_used & (m_symbol != 4'd0)) begin
      product_count <= 9'd1;
    end
  end

  // the products are clocked only while they clear or count
  logic product_clk;

  clock_gate u_product_gate (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .enable      (gate_open & (((slot_state == STAGE) & (setup_count == 4'd1)) | (product_count != 9'd0))),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if ((slot_state == STAGE) & (setup_count == 4'd1)) begin
      pscch_product <= 14'd0;
      dmrs_product  <= 14'd0;
    end else if (product_count != 9'd0) begin
      pscch_product <= pscch_product + {dmrs_id[12:0], 1'b1};
      dmrs_product  <= dmrs_product + {n_id[12:0], 1'b1};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      init_state <= INIT_IDLE;
      init_ready <= 1'b0;
    end else if ((slot_state == STAGE) & (setup_count == 4'd1)) begin
      init_ready <= 1'b0;
      init_state <= INIT_SUM;
    end else begin
      case (init_state)
        INIT_IDLE: begin
          if (init_used) begin
            init_ready <= 1'b0;
            init_state <= INIT_SUM;
          end
        end
        INIT_SUM: begin
          if (product_count == 9'd0)
            init_state <= INIT_PSCCH;
        end
        INIT_PSCCH: init_state <= INIT_DMRS;
        default: begin
          init_ready <= 1'b1;
          init_state <= INIT_IDLE;
        end
      endcase
    end
  end

  // slot sequence: stage the sci packet and set up, fill the sci streams, walk
  // the slot, then wait for reads in flight
  logic       m_valid;
  logic       map_running;
  logic       outstanding;
  logic       sci1_ready;
  logic       sci2_ready;
  logic [1:0] sci1_avail;
  logic [1:0] sci2_avail;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_state <= IDLE;
    end else begin
      case (slot_state)
        IDLE: begin
          if (slot_take)
            slot_state <= STAGE;
        end
        STAGE: begin
          if (setup_done & stage_done & ~outstanding)
            slot_state <= PREFETCH;
        end
        PREFETCH: begin
          if (map_start)
            slot_state <= RUN;
        end
        RUN: begin
          if (~map_running & ~m_valid)
            slot_state <= DRAIN;
        end
        default: begin
          if (~outstanding)
            slot_state <= IDLE;
        end
      endcase
    end
  end

  // streams and read back restart in the first prefetch cycle
  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      prefetch_start <= 1'b0;
    else
      prefetch_start <= (slot_state == STAGE) & setup_done & stage_done & ~outstanding;
  end

  // the walk waits for the rate matcher's first sl-sch symbols, so that the
  // slot leaves without a bubble; the wait is bounded for slots with few of them
  logic [3:0] sl_level;
  logic [9:0] prime_wait;
  logic       sl_primed;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      prime_wait <= 10'd0;
    else if (prefetch_start)
      prime_wait <= 10'd1023;
    else if (prime_wait != 10'd0)
      prime_wait <= prime_wait - 10'd1;
  end

  assign sl_primed = (sl_level >= 4'd6) | (prime_wait == 10'd0);

  assign map_start = (slot_state == PREFETCH) & ~prefetch_start & sci1_ready & sci2_ready
                   & (sci1_avail == 2'd2) & (sci2_avail == 2'd2) & sl_primed;

  // sci packets
  logic        chunk_valid;
  logic        chunk_ready;
  logic [31:0] chunk_data;
  logic        chunk_last;
  logic        sci_busy;

  sci_ingress u_sci_ingress (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .open           (gate_open),
    .sci_tdata      (sci_tdata),
    .sci_tuser      (sci_tuser),
    .sci_tvalid     (sci_tvalid),
    .sci_tlast      (sci_tlast),
    .sci_tready     (sci_tready),
    .sci_hdr_valid  (sci_hdr_valid),
    .sci_hdr_ready  (sci_hdr_ready),
    .sci_hdr_tag    (sci_hdr_tag),
    .sci_hdr_m_sci2 (sci_hdr_m_sci2),
    .sci_drop       (sci_drop),
    .stage_start    (stage_start),
    .sci1_bits      (sci1_bits),
    .chunk_valid    (chunk_valid),
    .chunk_ready    (chunk_ready),
    .chunk_data     (chunk_data),
    .chunk_last     (chunk_last),
    .busy           (sci_busy)
  );

  // coded buffer requests
  logic         wr_valid;
  logic         wr_take;
  logic         wr_done;
  logic [7:0]   wr_addr;
  logic         write_soon;
  logic         replay_valid;
  logic         replay_take;
  logic [7:0]   replay_addr;
  logic [1:0]   replay_part;
  logic         replay_rsp;
  logic [127:0] replay_chunk;
  logic         sci1_valid;
  logic         sci1_take;
  logic [7:0]   sci1_addr;
  logic [2:0]   sci1_part;
  logic         sci1_rsp;
  logic         sci2_valid;
  logic         sci2_take;
  logic [7:0]   sci2_addr;
  logic [2:0]   sci2_part;
  logic         sci2_rsp;
  logic [63:0]  sci_chunk;

  logic stream_on;
  logic sci1_request;
  logic sci2_request;

  assign stream_on    = (slot_state == PREFETCH) | (slot_state == RUN);
  assign sci1_request = sci1_valid & stream_on;
  assign sci2_request = sci2_valid & stream_on;

  cb_request u_cb_request (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .wr_valid     (wr_valid),
    .wr_take      (wr_take),
    .wr_done      (wr_done),
    .wr_addr      (wr_addr),
    .write_soon   (write_soon),
    .replay_valid (replay_valid),
    .replay_take  (replay_take),
    .replay_addr  (replay_addr),
    .replay_part  (replay_part),
    .replay_rsp   (replay_rsp),
    .replay_chunk (replay_chunk),
    .sci1_valid   (sci1_request),
    .sci1_take    (sci1_take),
    .sci1_addr    (sci1_addr),
    .sci1_part    (sci1_part),
    .sci1_rsp     (sci1_rsp),
    .sci2_valid   (sci2_request),
    .sci2_take    (sci2_take),
    .sci2_addr    (sci2_addr),
    .sci2_part    (sci2_part),
    .sci2_rsp     (sci2_rsp),
    .sci_chunk    (sci_chunk),
    .outstanding  (outstanding),
    .cb_req_valid (cb_req_valid),
    .cb_req_ready (cb_req_ready),
    .cb_req_write (cb_req_write),
    .cb_req_addr  (cb_req_addr),
    .cb_rsp_valid (cb_rsp_valid),
    .cb_rsp_data  (cb_rsp_data)
  );

  // replay region and sci staging writes
  logic        f_valid;
  logic        f_zero_lo;
  logic        f_zero_hi;
  logic [1:0]  f_order_lo;
  logic [1:0]  f_order_hi;
  logic [7:0]  f_bits_lo;
  logic [7:0]  f_bits_hi;
  logic [7:0]  f_user;
  logic        f_last;
  logic        f_replay_write;
  logic        advance;
  logic        hold;
  logic        beat_ready;
  logic        beat_valid;
  logic        beat_write;
  logic        replay_read_take;
  logic        replay_avail;
  logic [15:0] replay_data;
  logic        m_symbol_last;

  assign beat_valid = f_valid & f_replay_write;
  assign hold       = beat_valid & ~beat_ready;
  assign beat_write = advance & beat_valid;

  replay_store u_replay_store (
    .clk            (gated_clk),
    .root_clk       (clk),
    .gate_clk       (gated_clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .open           (gate_open),
    .stage_start    (stage_start),
    .replay_start   (prefetch_start),
    .beats          (beats),
    .chunk_valid    (chunk_valid),
    .chunk_ready    (chunk_ready),
    .chunk_data     (chunk_data),
    .chunk_last     (chunk_last),
    .stage_done     (stage_done),
    .beat_valid     (beat_valid),
    .beat_write     (beat_write),
    .beat_data      ({f_bits_hi, f_bits_lo}),
    .beat_last      (f_last),
    .beat_ready     (beat_ready),
    .write_soon     (write_soon),
    .wr_valid       (wr_valid),
    .wr_take        (wr_take),
    .wr_done        (wr_done),
    .wr_addr        (wr_addr),
    .wr_data        (cb_req_wdata),
    .rd_valid       (replay_valid),
    .rd_take        (replay_take),
    .rd_addr        (replay_addr),
    .rd_part        (replay_part),
    .rsp_valid      (replay_rsp),
    .rsp_chunk      (replay_chunk),
    .beat_read      (replay_read_take),
    .beat_read_last (m_symbol_last),
    .read_avail     (replay_avail),
    .read_data      (replay_data)
  );

  // sci-1 and sci-2 read streams
  logic [3:0] sci1_stream_bits;
  logic [3:0] sci2_stream_bits;
  logic [1:0] sci1_consume;
  logic [1:0] sci2_consume;
  logic [1:0] m_sci1_pairs;
  logic [1:0] m_sci2_pairs;

  sci_stream u_sci1_stream (
    .clk           (gated_clk),
    .root_clk      (clk),
    .gate_clk      (gated_clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .open          (gate_open),
    .start         (prefetch_start),
    .start_bit     (13'd0),
    .ready         (sci1_ready),
    .req_valid     (sci1_valid),
    .req_take      (sci1_take),
    .req_addr      (sci1_addr),
    .req_part      (sci1_part),
    .rsp_valid     (sci1_rsp),
    .rsp_chunk     (sci_chunk),
    .consume_pairs (sci1_consume),
    .avail_pairs   (sci1_avail),
    .bits          (sci1_stream_bits)
  );

  sci_stream u_sci2_stream (
    .clk           (gated_clk),
    .root_clk      (clk),
    .gate_clk      (gated_clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .open          (gate_open),
    .start         (prefetch_start),
    .start_bit     ({2'b0, sci1_bits}),
    .ready         (sci2_ready),
    .req_valid     (sci2_valid),
    .req_take      (sci2_take),
    .req_addr      (sci2_addr),
    .req_part      (sci2_part),
    .rsp_valid     (sci2_rsp),
    .rsp_chunk     (sci_chunk),
    .consume_pairs (sci2_consume),
    .avail_pairs   (sci2_avail),
    .bits          (sci2_stream_bits)
  );

  // sl-sch symbols
  logic [1:0] sl_pop;
  logic [7:0] sl_head_0;
  logic [7:0] sl_head_1;
  logic       fifo_clk;

  sl_fifo u_sl_fifo (
    .clk      (fifo_clk),
    .rst_n    (rst_n),
    .open     (gate_open),
    .sl_valid (sl_valid),
    .sl_ready (sl_ready),
    .sl_bits  (sl_bits),
    .sl_count (sl_count),
    .pop      (sl_pop),
    .head_0   (sl_head_0),
    .head_1   (sl_head_1),
    .level    (sl_level)
  );

  // slot walk
  logic [2:0] m_kind_lo;
  logic [2:0] m_kind_hi;
  logic       m_symbol_start;
  logic       m_slot_first;
  logic       m_slot_last;
  logic       m_replay_write;
  logic       m_replay_read;
  logic [1:0] m_sl_symbols;
  logic [3:0] m_sl_pairs;
  logic       m_pscch_step;
  logic       m_dmrs_step;
  logic       take;
  logic       skid_valid;

  // the sl-sch fifo clocks for a push or a pop, and a pop needs a take, which
  // needs an empty skid buffer
  clock_gate u_fifo_gate (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .enable      (gate_open & ((sl_valid & sl_ready) | (m_valid & ~skid_valid & (m_sl_symbols != 2'd0)))),
    .test_enable (test_enable),
    .gated_clk   (fifo_clk)
  );

  re_map u_re_map (
    .clk            (gated_clk),
    .root_clk       (gated_clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .open           (gate_open),
    .prefetch       (slot_state == PREFETCH),
    .skid_valid     (skid_valid),
    .start          (map_start),
    .take           (take),
    .beats          (beats),
    .pscch_beats    (pscch_beats),
    .pscch_len      (pscch_len),
    .dmrs_mask      (dmrs_mask),
    .first_dmrs     (first_dmrs),
    .sci2_res       (sci2_res),
    .order          (order),
    .running        (map_running),
    .m_valid        (m_valid),
    .m_kind_lo      (m_kind_lo),
    .m_kind_hi      (m_kind_hi),
    .m_symbol       (m_symbol),
    .m_symbol_start (m_symbol_start),
    .m_symbol_last  (m_symbol_last),
    .m_slot_first   (m_slot_first),
    .m_slot_last    (m_slot_last),
    .m_replay_write (m_replay_write),
    .m_replay_read  (m_replay_read),
    .m_sci1_pairs   (m_sci1_pairs),
    .m_sci2_pairs   (m_sci2_pairs),
    .m_sl_symbols   (m_sl_symbols),
    .m_sl_pairs     (m_sl_pairs),
    .m_pscch_step   (m_pscch_step),
    .m_dmrs_step    (m_dmrs_step)
  );

  re_fetch u_re_fetch (
    .clk            (gated_clk),
    .root_clk       (gated_clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .open           (gate_open),
    .skid_valid     (skid_valid),
    .advance        (advance),
    .order          (order),
    .m_valid        (m_valid),
    .m_kind_lo      (m_kind_lo),
    .m_kind_hi      (m_kind_hi),
    .m_symbol       (m_symbol),
    .m_symbol_start (m_symbol_start),
    .m_symbol_last  (m_symbol_last),
    .m_slot_first   (m_slot_first),
    .m_slot_last    (m_slot_last),
    .m_replay_write (m_replay_write),
    .m_replay_read  (m_replay_read),
    .m_sci1_pairs   (m_sci1_pairs),
    .m_sci2_pairs   (m_sci2_pairs),
    .m_sl_symbols   (m_sl_symbols),
    .m_sl_pairs     (m_sl_pairs),
    .m_pscch_step   (m_pscch_step),
    .m_dmrs_step    (m_dmrs_step),
    .take           (take),
    .sl_level       (sl_level),
    .sl_head_0      (sl_head_0),
    .sl_head_1      (sl_head_1),
    .sl_pop         (sl_pop),
    .sci1_avail     (sci1_avail),
    .sci1_bits      (sci1_stream_bits),
    .sci1_consume   (sci1_consume),
    .sci2_avail     (sci2_avail),
    .sci2_bits      (sci2_stream_bits),
    .sci2_consume   (sci2_consume),
    .replay_avail   (replay_avail),
    .replay_data    (replay_data),
    .replay_take    (replay_read_take),
    .init_ready     (init_ready),
    .init_pscch     (init_pscch),
    .init_dmrs      (init_dmrs),
    .dmrs_prb       (dmrs_prb),
    .init_used      (init_used),
    .setup_load     (setup_load),
    .setup_x2       (init_pscch),
    .f_valid        (f_valid),
    .f_zero_lo      (f_zero_lo),
    .f_zero_hi      (f_zero_hi),
    .f_order_lo     (f_order_lo),
    .f_order_hi     (f_order_hi),
    .f_bits_lo      (f_bits_lo),
    .f_bits_hi      (f_bits_hi),
    .f_user         (f_user),
    .f_last         (f_last),
    .f_replay_write (f_replay_write)
  );

  // modulation
  logic [15:0] i_lo;
  logic [15:0] q_lo;
  logic [15:0] i_hi;
  logic [15:0] q_hi;
  logic        output_busy;

  qam_mapper u_qam_lo (
    .zero    (f_zero_lo),
    .order   (f_order_lo),
    .bits    (f_bits_lo),
    .i_value (i_lo),
    .q_value (q_lo)
  );

  qam_mapper u_qam_hi (
    .zero    (f_zero_hi),
    .order   (f_order_hi),
    .bits    (f_bits_hi),
    .i_value (i_hi),
    .q_value (q_hi)
  );

  re_output u_re_output (
    .clk         (gated_clk),
    .root_clk    (gated_clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .open        (gate_open),
    .hold        (hold),
    .advance     (advance),
    .skid_valid  (skid_valid),
    .in_valid    (f_valid),
    .in_data     ({q_hi, i_hi, q_lo, i_lo}),
    .in_user     (f_user),
    .in_last     (f_last),
    .busy        (output_busy),
    .re_tdata    (re_tdata),
    .re_tuser    (re_tuser),
    .re_tvalid   (re_tvalid),
    .re_tlast    (re_tlast),
    .re_tready   (re_tready)
  );

  assign busy = (slot_state != IDLE) | sci_busy | f_valid | m_valid | output_busy | outstanding;

endmodule
