module tb_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // tb stream, registered at the pin
  input  logic [127:0] tb_tdata,
  input  logic [63:0]  tb_tuser,
  input  logic         tb_tvalid,
  input  logic         tb_tlast,
  output logic         tb_tready,

  // congestion limiter
  input  logic         limiter_ready,
  output logic         lim_desc_fire,
  output logic [63:0]  lim_desc,
  input  logic         lim_word_taken,

  // descriptor to tb_planner
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [63:0]  desc,

  // slot configuration, sampled with the descriptor
  input  logic [6:0]   cfg_subch_size,
  input  logic         cfg_pscch_len3,
  input  logic [4:0]   cfg_pscch_prb,
  input  logic [2:0]   cfg_dmrs_count,
  input  logic [15:0]  cfg_dmrs_id,
  input  logic [11:0]  cfg_pool_prb,
  output logic [6:0]   desc_subch_size,
  output logic         desc_pscch_len3,
  output logic [4:0]   desc_pscch_prb,
  output logic [2:0]   desc_dmrs_count,
  output logic [15:0]  desc_dmrs_id,
  output logic [11:0]  desc_pool_prb,

  // segmentation from tb_planner
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic         seg_crc24,
  input  logic [5:0]   seg_c,
  input  logic [13:0]  seg_kprime,
  input  logic [8:0]   seg_zc,
  input  logic [4:0]   seg_kb,
  input  logic         seg_drop,

  // information buffer writes to ldpc_encoder
  output logic         info_wr_valid,
  input  logic         info_wr_ready,
  output logic         info_wr_block,
  output logic [4:0]   info_wr_column,
  output logic [383:0] info_wr_data,
  output logic         cb_ready_valid,
  input  logic         cb_ready_ready,
  output logic         cb_ready_block,
  input  logic [1:0]   info_block_free
);

  logic gate_enable;
  logic gated_clk;

  // bit i set when i < value, built a bit of value at a time
  function automatic logic [127:0] below(input logic [7:0] value);
    logic [127:0] mask;
    mask = '0;
    mask[0] = value[0];
    for (int level = 1; level < 7; level++)
      for (int i = (1 << level) - 1; i >= 0; i--) begin
        mask[i + (1 << level)] = mask[i] & value[level];
        mask[i]                = mask[i] | value[level];
      end
    return value[7] ? '1 : mask;
  endfunction

  // pin stage and descriptor

  logic         tready_q;
  logic         desc_open;
  logic         expect_start;
  logic         lim_pending;
  logic         desc_pending;
  logic         fire_q;
  logic [63:0]  desc_q;

  logic         pin_handshake;
  logic         pin_fire;
  logic         pin_push;
  logic [127:0] pin_stream;

  assign pin_handshake = tb_tvalid && tready_q;
  assign pin_fire      = pin_handshake && expect_start && tb_tuser[0];
  assign pin_push      = pin_handshake && (!expect_start || tb_tuser[0]);

  // a0 is bit 7 of byte 0, the stream is kept with a0 at bit 0
  for (genvar i = 0; i < 128; i++) begin : g_order
    assign pin_stream[i] = tb_tdata[(i & ~7) + 7 - (i & 7)];
  end

  // skid buffer of two beats
  logic         head_valid;
  logic         spare_valid;
  logic [127:0] head_data;
  logic [127:0] spare_data;
  logic         head_last;
  logic         spare_last;
  logic         head_start;
  logic         spare_start;
  logic [3:0]   head_bytes;
  logic [3:0]   spare_bytes;
  logic         head_pop;

  logic         spare_valid_next;
  logic         expect_start_next;
  logic         lim_pending_next;
  logic         desc_pending_next;
  logic         tready_next;

  always_comb begin
    if (head_pop)
      spare_valid_next = spare_valid && pin_push;
    else
      spare_valid_next = spare_valid || (pin_push && head_valid);
  end

  assign expect_start_next = pin_push ? tb_tlast : expect_start;
  assign lim_pending_next  = pin_fire || (lim_pending && !lim_word_taken);
  assign desc_pending_next = pin_fire || (desc_pending && !desc_ready);
  assign tready_next       = limiter_ready && !spare_valid_next
                             && !(expect_start_next && (lim_pending_next || desc_pending_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q     <= 1'b0;
      desc_open    <= 1'b0;
      expect_start <= 1'b1;
      lim_pending  <= 1'b0;
      desc_pending <= 1'b0;
      fire_q       <= 1'b0;
      head_valid   <= 1'b0;
      spare_valid  <= 1'b0;
    end else begin
      tready_q     <= tready_next;
      desc_open    <= tready_next && expect_start_next;
      expect_start <= expect_start_next;
      lim_pending  <= lim_pending_next;
      desc_pending <= desc_pending_next;
      fire_q       <= pin_fire;
      spare_valid  <= spare_valid_next;
      if (head_pop)
        head_valid <= spare_valid || pin_push;
      else if (pin_push)
        head_valid <= 1'b1;
    end
  end

  // the wide registers load on every beat that could be taken, from registers
  // alone: desc_open is tready_q with expect_start, so nothing is pending then
  // and the descriptor is not read, and tready_q implies an empty spare entry.
  // The gates open only on a beat taken at the pin (tb_tvalid with tready_q,
  // and desc_open for the descriptor) or, for the head, on a pop, so that an
  // idle port with tready_q high does not clock them.
  logic desc_clk;
  logic head_clk;
  logic spare_clk;

  clock_gate u_desc_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (desc_open && tb_tvalid),
    .test_enable (test_enable),
    .gated_clk   (desc_clk)
  );

  clock_gate u_head_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pin_handshake || head_pop),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pin_handshake),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (desc_open) begin
      desc_q          <= tb_tuser;
      desc_subch_size <= cfg_subch_size;
      desc_pscch_len3 <= cfg_pscch_len3;
      desc_pscch_prb  <= cfg_pscch_prb;
      desc_dmrs_count <= cfg_dmrs_count;
      desc_dmrs_id    <= cfg_dmrs_id;
      desc_pool_prb   <= cfg_pool_prb;
    end
  end

  always_ff @(posedge head_clk) begin
    if (head_pop && spare_valid) begin
      head_data  <= spare_data;
      head_last  <= spare_last;
      head_start <= spare_start;
      head_bytes <= spare_bytes;
    end else if (tready_q && (head_pop || !head_valid)) begin
      head_data  <= pin_stream;
      head_last  <= tb_tlast;
      head_start <= tb_tuser[0];
      head_bytes <= tb_tuser[31:28];
    end
  end

  always_ff @(posedge spare_clk) begin
    if (tready_q) begin
      spare_data  <= pin_stream;
      spare_last  <= tb_tlast;
      spare_start <= tb_tuser[0];
      spare_bytes <= tb_tuser[31:28];
    end
  end

  // refuse beats from the first cycle of a reset
  assign tb_tready     = tready_q && rst_n;
  assign lim_desc_fire = fire_q;
  assign lim_desc      = desc_q;
  assign desc_valid    = desc_pending;
  assign desc          = desc_q;

  // TB start and parameters

  typedef enum logic [1:0] {
    FEED_IDLE,
    FEED_RUN,
    FEED_CRC,
    FEED_DROP
  } feed_t;

  typedef enum logic [2:0] {
    PACK_IDLE,
    PACK_SETUP,
    PACK_START,
    PACK_DATA,
    PACK_CRC,
    PACK_FILL,
    PACK_DRAIN
  } pack_t;

  feed_t feed;
  pack_t pack;

  logic        seg_take;
  logic        setup;
  logic [8:0]  zc;
  logic [4:0]  columns;
  logic [13:0] kprime;
  logic [13:0] data_end;
  logic [8:0]  crc_end;
  logic [13:0] setup_data_end;
  logic        crc24a;
  logic        segmented;
  logic        run_on;
  logic [3:0]  lead_bytes;
  logic [6:0]  lead_bits;

  assign seg_ready = (feed == FEED_IDLE) && (pack == PACK_IDLE) && head_valid && head_start;
  assign seg_take  = seg_ready && seg_valid;
  assign setup     = (pack == PACK_SETUP);
  assign lead_bits = {lead_bytes, 3'b0};
  assign setup_data_end = kprime - (segmented ? 14'd24 : 14'd0);

  // the TB is shifted so that it ends on a word boundary, the zero bytes in
  // front of it do not change a CRC that starts from zero
  logic start_clk;

  clock_gate u_start_gate (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .enable      (gate_enable & (seg_take || setup)),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (seg_take) begin
      zc         <= seg_zc;
      columns    <= seg_kb;
      kprime     <= seg_kprime;
      crc24a     <= seg_crc24;
      segmented  <= (seg_c != 6'd1);
      run_on     <= (seg_zc[6:0] == 7'd0);
      lead_bytes <= 4'd0 - head_bytes;
    end
    if (setup) begin
      data_end <= setup_data_end;
      crc_end  <= kprime[8:0];
    end
  end

  // word feed: byte alignment into a two-entry word buffer

  logic [1:0]   word_valid;
  logic [1:0]   word_lastdata;
  logic [1:0]   word_crc;
  logic [127:0] word_data [2];
  logic         write_slot;
  logic         read_slot;
  logic         word_pop;
  logic [127:0] previous;
  logic [127:0] aligned;
  logic [255:0] beat_pair;
  logic [127:0] feed_word;
  logic         feed_write;
  logic         feed_hold;
  logic         tb_crc_done;
  logic [23:0]  tb_crc_word;
  logic [15:0]  crc16_state;
  logic [23:0]  crc24a_state;

  // the tail of the previous beat fills the lead bytes
  always_comb begin
    beat_pair = {head_data, previous};
    for (int level = 0; level < 4; level++)
      if (lead_bytes[level])
        beat_pair = beat_pair << (8 << level);
    aligned = beat_pair[255:128];
  end

  assign feed_word = (feed == FEED_CRC) ? {104'b0, tb_crc_word} : aligned;

  always_comb begin
    head_pop   = 1'b0;
    feed_write = 1'b0;
    case (feed)
      FEED_RUN: begin
        head_pop   = head_valid && !word_valid[write_slot] && !feed_hold;
        feed_write = head_pop;
      end
      FEED_CRC:
        feed_write = tb_crc_done && !word_valid[write_slot] && !feed_hold;
      FEED_DROP:
        head_pop = head_valid;
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed <= FEED_IDLE;
    end else begin
      case (feed)
        FEED_IDLE:
          if (seg_take)
            feed <= seg_drop ? FEED_DROP : FEED_RUN;
        FEED_RUN:
          if (head_pop && head_last)
            feed <= FEED_CRC;
        FEED_CRC:
          if (feed_write)
            feed <= FEED_IDLE;
        default:
          if (head_pop && head_last)
            feed <= FEED_IDLE;
      endcase
    end
  end

  // word buffer and its copy for the CRCs
  logic feed_clk;

  clock_gate u_feed_gate (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .enable      (gate_enable & (seg_take || feed_write)),
    .test_enable (test_enable),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    if (seg_take)
      previous <= '0;
    else if (feed_write && (feed == FEED_RUN))
      previous <= head_data;
    if (feed_write) begin
      word_data[write_slot]     <= feed_word;
      word_lastdata[write_slot] <= (feed == FEED_RUN) && head_last;
      word_crc[write_slot]      <= (feed == FEED_CRC);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      if (feed_write) begin
        word_valid[write_slot] <= 1'b1;
        write_slot             <= !write_slot;
      end
      if (word_pop) begin
        word_valid[read_slot] <= 1'b0;
        read_slot             <= !read_slot;
      end
    end
  end

  // CRCs over a copy of each word as it is written

  logic         check_valid;
  logic         check_lastdata;
  logic         check_crc;
  logic [127:0] check_word;
  logic [15:0]  crc16_next;
  logic [23:0]  crc24a_next;

  always_ff @(posedge feed_clk) begin
    if (feed_write) begin
      check_word     <= feed_word;
      check_lastdata <= (feed == FEED_RUN) && head_last;
      check_crc      <= (feed == FEED_CRC);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= feed_write;
  end

  crc_parallel #(.LEN(16), .POLY(16'h1021), .WIDTH(128)) u_crc16 (
    .state (crc16_state),
    .data  (check_word),
    .next  (crc16_next)
  );

  crc_parallel #(.LEN(24), .POLY(24'h864CFB), .WIDTH(128)) u_crc24a (
    .state (crc24a_state),
    .data  (check_word),
    .next  (crc24a_next)
  );

  // the CRC states, block boundaries and rewind pipeline move only with a
  // checked word, a second pass or a rewind in flight
  logic check_clk;

  always_ff @(posedge check_clk) begin
    if (seg_take) begin
      crc16_state  <= '0;
      crc24a_state <= '0;
    end else if (check_valid && !check_crc) begin
      crc16_state  <= crc16_next;
      crc24a_state <= crc24a_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tb_crc_done <= 1'b0;
    else if (seg_take)
      tb_crc_done <= 1'b0;
    else if (check_valid && check_lastdata)
      tb_crc_done <= 1'b1;
  end

  // parity bit p0 leads the appended bits
  for (genvar i = 0; i < 24; i++) begin : g_tb_crc
    if (i < 16) begin : g_both
      assign tb_crc_word[i] = crc24a ? crc24a_state[23 - i] : crc16_state[15 - i];
    end else begin : g_long
      assign tb_crc_word[i] = crc24a && crc24a_state[23 - i];
    end
  end

  // each code block ends at bit block_end of some word, and that word is taken
  // twice: up to the end, with the remainder then rewound by the zero bits
  // that followed, and again from the end with a cleared register
  logic         block_hit;
  logic [7:0]   block_end;
  logic [127:0] block_mask;
  logic [14:0]  block_after;
  logic [5:0]   blocks_open;
  logic         second_pass;
  logic [23:0]  crc24b_state;
  logic [23:0]  crc24b_in;
  logic [127:0] crc24b_data;
  logic [23:0]  crc24b_next;
  logic         crc24b_step;
  logic         crc24b_close;
  logic [14:0]  opening_end;
  logic [14:0]  next_end;

  assign crc24b_step  = check_valid && segmented && (blocks_open != 6'd0) && !block_hit;
  assign crc24b_close = check_valid && segmented && (blocks_open != 6'd0) && block_hit;
  assign crc24b_in    = second_pass ? 24'd0 : crc24b_state;
  assign crc24b_data  = check_word & (second_pass ? ~block_mask : (block_hit ? block_mask : '1));

  // the word stays in place for the second pass
  assign feed_hold = check_valid && segmented && block_hit && (blocks_open > 6'd1)
                     && (block_end != 8'd128);

  crc_parallel #(.LEN(24), .POLY(24'h800063), .WIDTH(128)) u_crc24b (
    .state (crc24b_in),
    .data  (crc24b_data),
    .next  (crc24b_next)
  );

  assign opening_end = {1'b0, kprime} + {8'b0, lead_bits} - 15'd24;
  assign next_end    = {7'b0, block_end} + {1'b0, data_end} - 15'd128;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_open <= '0;
      second_pass <= 1'b0;
    end else if (seg_take) begin
      blocks_open <= (seg_drop || seg_c == 6'd1) ? 6'd0 : seg_c;
      second_pass <= 1'b0;
    end else begin
      if (crc24b_close)
        blocks_open <= blocks_open - 6'd1;
      second_pass <= feed_hold;
    end
  end

  always_ff @(posedge check_clk) begin
    if (seg_take)
      crc24b_state <= '0;
    else if (crc24b_step || second_pass)
      crc24b_state <= crc24b_next;
    else if (crc24b_close)
      crc24b_state <= '0;

    // boundary of the next word, one word ahead
    if (setup) begin
      block_after <= 15'(opening_end - 15'd128);
      block_end   <= opening_end[7:0];
      block_hit   <= (opening_end <= 15'd128);
      block_mask  <= '1;
    end else if (crc24b_step) begin
      block_after <= block_after - 15'd128;
      block_end   <= block_after[7:0];
      block_hit   <= (block_after <= 15'd128);
      block_mask  <= below(block_after[7:0]);
    end else if (crc24b_close) begin
      block_after <= 15'(next_end - 15'd128);
      block_hit   <= (next_end <= 15'd128);
      block_end   <= next_end[7:0];
    end
  end

  // rewind pipeline, two or three powers a stage
  logic [23:0] rewind_state [3];
  logic [23:0] rewind_out;
  logic [6:0]  rewind_bits [3];
  logic [2:0]  rewind_valid;
  logic [23:0] rewind_64;
  logic [23:0] rewind_32;
  logic [23:0] rewind_16;
  logic [23:0] rewind_8;
  logic [23:0] rewind_4;
  logic [23:0] rewind_2;
  logic [23:0] rewind_1;
  logic [23:0] rewind_a;
  logic [23:0] rewind_b;
  logic [23:0] rewind_c;
  logic [23:0] rewind_d;
  logic [23:0] rewind_e;
  logic [23:0] rewind_f;
  logic [23:0] crc24b_word;
  logic        crc24b_valid;
  logic        crc24b_used;

  crc_rewind #(.LEN(24), .POLY(24'h800063), .STEPS(64)) u_rewind_64 (
    .state (rewind_state[0]), .earlier (rewind_64));
  assign rewind_a = rewind_bits[0][6] ? rewind_64 : rewind_state[0];
  crc_rewind #(.LEN(24), .POLY(24'h800063), .STEPS(32)) u_rewind_32 (
    .state (rewind_a), .earlier (rewind_32));
  assign rewind_b = rewind_bits[0][5] ? rewind_32 : rewind_a;

  crc_rewind #(.LEN(24), .POLY(24'h800063), .STEPS(16)) u_rewind_16 (
    .state (rewind_state[1]), .earlier (rewind_16));
  assign rewind_c = rewind_bits[1][4] ? rewind_16 : rewind_state[1];
  crc_rewind #(.LEN(24), .POLY(24'h800063), .STEPS(8)) u_rewind_8 (
    .state (rewind_c), .earlier (rewind_8));
  assign rewind_d = rewind_bits[1][3] ? rewind_8 : rewind_c;

  crc_rewind #(.LEN(24), .POLY(24'h800063), .STEPS(4)) u_rewind_4 (
    .state (rewind_state[2]), .earlier (rewind_4));
  assign rewind_e = rewind_bits[2][2] ? rewind_4 : rewind_state[2];
  crc_rewind #(.LEN(24), .POLY(24'h800063), .STEPS(2)) u_rewind_2 (
    .state (rewind_e), .earlier (rewind_2));
  assign rewind_f = rewind_bits[2][1] ? rewind_2 : rewind_e;
  crc_rewind #(.LEN(24), .POLY(24'h800063), .STEPS(1)) u_rewind_1 (
    .state (rewind_f), .earlier (rewind_1));
  assign rewind_out = rewind_bits[2][0] ? rewind_1 : rewind_f;

  clock_gate u_check_gate (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .enable      (gate_enable & (seg_take || setup || check_valid || second_pass || (rewind_valid != 3'b000))),
    .test_enable (test_enable),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    if (crc24b_close) begin
      rewind_state[0] <= crc24b_next;
      rewind_bits[0]  <= 7'(8'd128 - block_end);
    end
    rewind_state[1] <= rewind_b;
    rewind_bits[1]  <= rewind_bits[0];
    rewind_state[2] <= rewind_d;
    rewind_bits[2]  <= rewind_bits[1];
    if (rewind_valid[2])
      for (int i = 0; i < 24; i++)
        crc24b_word[i] <= rewind_out[23 - i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewind_valid <= '0;
      crc24b_valid <= 1'b0;
    end else begin
      rewind_valid <= {rewind_valid[1:0], crc24b_close};
      if (rewind_valid[2])
        crc24b_valid <= 1'b1;
      else if (crc24b_used)
        crc24b_valid <= 1'b0;
    end
  end

  // packer control

  // positions count the bits of the code block, and a chunk runs from the
  // current position to the nearest of the word end, the block data end and
  // the column end. a column end is left inside a chunk only when Zc is a
  // multiple of 128, where one rotation places the end of a circulant and the
  // start of the next, which keeps Zc 128, 256 and 384 at a word a cycle
  logic        block_sel;
  logic [5:0]  blocks_left;
  logic [4:0]  column;
  logic [8:0]  position;
  logic [13:0] word_end;
  logic [6:0]  word_start;
  logic [8:0]  column_end;
  logic [8:0]  column_base;
  logic [14:0] data_ahead;
  logic [14:0] column_ahead;
  logic [14:0] past_data;
  logic [8:0]  column_end_plus;
  logic [14:0] column_ahead_plus;
  logic [14:0] past_data_plus;
  logic [7:0]  word_taken;
  logic [13:0] begin_word_end;
  logic [14:0] begin_data_ahead;
  logic [14:0] begin_column_ahead;
  logic [14:0] begin_column_ahead_plus;
  logic [14:0] begin_past_data;
  logic [14:0] begin_past_data_plus;
  logic        words_done;
  logic        ready_pending;
  logic        ready_block;
  logic        block_close;
  logic        block_begin;
  logic [1:0]  block_free;

  logic        to_word;
  logic        to_data;
  logic        to_column;
  logic        to_crc;
  logic [8:0]  chunk_end;
  logic        completes;
  logic        source_ready;
  logic        out_free;
  logic        issue;
  logic        issue_data;
  logic        issue_crc;
  logic        issue_fill;
  logic        word_step;
  logic        column_step;
  logic [7:0]  word_size;
  logic [13:0] word_end_next;
  logic [14:0] setup_ahead;
  logic        word_le_data;
  logic        data_le_word;
  logic        word_le_column;
  logic        column_le_word;
  logic        data_le_column;
  logic        column_le_data;
  logic        crc_le_column;
  logic        column_le_crc;

  // the ends are compared through their differences, kept with sign beside
  // them: data_ahead is data_end - word_end, column_ahead column_end -
  // word_end and past_data column_end - data_end. the CRC24B of a block ends
  // 24 bits after its data
  assign word_le_data   = !data_ahead[14];
  assign data_le_word   = data_ahead[14] || (data_ahead == 15'd0);
  assign word_le_column = !column_ahead[14];
  assign column_le_word = column_ahead[14] || (column_ahead == 15'd0);
  assign data_le_column = !past_data[14];
  assign column_le_data = past_data[14] || (past_data == 15'd0);
  assign crc_le_column  = !past_data[14] && (past_data >= 15'd24);
  assign column_le_crc  = past_data[14] || (past_data <= 15'd24);

  // the nearest event, ties taken together
  assign to_word   = word_le_data && (run_on || word_le_column);
  assign to_data   = data_le_word && (run_on || data_le_column);
  assign to_crc    = run_on || crc_le_column;
  assign to_column = (pack == PACK_FILL)
                     || ((pack == PACK_CRC) ? column_le_crc : column_le_word && column_le_data);

  always_comb begin
    case (pack)
      PACK_DATA: chunk_end = to_word ? word_end[8:0] : (to_data ? data_end[8:0] : column_end);
      PACK_CRC:  chunk_end = to_crc ? crc_end[8:0] : column_end;
      default:   chunk_end = column_end;
    endcase
  end

  assign completes    = to_column;
  assign source_ready = (pack == PACK_DATA) ? word_valid[read_slot] : crc24b_valid;
  assign issue_data   = (pack == PACK_DATA) && source_ready && (!completes || out_free);
  assign issue_crc    = (pack == PACK_CRC) && source_ready && (!completes || out_free);
  assign issue_fill   = (pack == PACK_FILL) && (column != columns) && out_free;
  assign issue        = issue_data || issue_crc || issue_fill;
  assign block_begin  = (pack == PACK_START) && block_free[block_sel];
  assign block_close  = (pack == PACK_FILL) && (column == columns) && !ready_pending;
  assign crc24b_used  = issue_crc && to_crc;

  assign word_step      = issue_data && to_word;
  assign column_step    = issue && completes;
  assign word_size      = word_lastdata[read_slot] ? (crc24a ? 8'd24 : 8'd16) : 8'd128;
  assign word_end_next  = word_end + {6'b0, word_size};

  always_comb begin
    word_pop = 1'b0;
    if (word_step)
      word_pop = 1'b1;
    else if ((pack == PACK_DRAIN) && !words_done && word_valid[read_slot])
      word_pop = 1'b1;
  end

  // a block is written again only two blocks later, long after a late free
  // flag has settled, so the flags are sampled before use
  always_ff @(posedge clk) begin
    if (!rst_n)
      block_free <= '0;
    else
      block_free <= info_block_free;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack          <= PACK_IDLE;
      block_sel     <= 1'b0;
      ready_pending <= 1'b0;
      ready_block   <= 1'b0;
    end else begin
      if (ready_pending && cb_ready_valid && cb_ready_ready)
        ready_pending <= 1'b0;
      else if (block_close) begin
        ready_pending <= 1'b1;
        ready_block   <= block_sel;
      end
      case (pack)
        PACK_IDLE:
          if (seg_take && !seg_drop)
            pack <= PACK_SETUP;
        PACK_SETUP:
          pack <= PACK_START;
        PACK_START:
          if (block_begin)
            pack <= PACK_DATA;
        PACK_DATA:
          if (issue_data && to_data)
            pack <= segmented ? PACK_CRC : PACK_FILL;
        PACK_CRC:
          if (crc24b_used)
            pack <= PACK_FILL;
        PACK_FILL:
          if (block_close) begin
            pack      <= (blocks_left == 6'd1) ? PACK_DRAIN : PACK_START;
            block_sel <= !block_sel;
          end
        default:
          if (words_done)
            pack <= PACK_IDLE;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (seg_take) begin
      blocks_left <= seg_c;
      words_done  <= 1'b0;
    end

    // the first block begins with a rebase by the data length. its word end
    // before the rebase, kprime + 128 - lead_bits, less 24 with CRC24B like
    // data_end, makes data_ahead lead_bits - 128
    if (setup) begin
      word_start <= kprime[6:0] - (segmented ? 7'd24 : 7'd0) - lead_bits;
      data_ahead <= setup_ahead;
    end
    if (block_close)
      blocks_left <= blocks_left - 6'd1;

    // the next block counts from where this one's data ended
    if (block_begin) begin
      position     <= '0;
      column       <= '0;
      column_base  <= '0;
      column_end   <= zc;
      word_end     <= begin_word_end;
      word_start   <= word_start - data_end[6:0];
      data_ahead   <= begin_data_ahead;
      column_ahead <= begin_column_ahead;
      past_data    <= begin_past_data;
    end
    if (issue)
      position <= chunk_end;
    if (column_step) begin
      column      <= column + 5'd1;
      column_base <= column_end;
      column_end  <= column_end_plus;
      past_data   <= past_data_plus;
    end
    if (word_step) begin
      word_start <= word_end[6:0];
      word_end   <= word_end_next;
      data_ahead <= data_ahead - {7'b0, word_size};
    end
    if (column_step)
      column_ahead <= column_ahead_plus - {7'b0, word_taken}
                      - (word_step ? {7'b0, word_size} : 15'd0);
    else if (word_step)
      column_ahead <= column_ahead - {7'b0, word_size};
    if (word_pop && word_crc[read_slot])
      words_done <= 1'b1;
  end

  // the sums for a column step are formed a cycle ahead: column steps are at
  // least three cycles apart, as the output stages are busy for two cycles
  // after each, so a sum is stale only in the two cycles that follow a step.
  // column_ahead_plus misses the word taken in the cycle before
  always_ff @(posedge gated_clk) begin
    column_end_plus   <= block_begin ? {zc[7:0], 1'b0} : column_end + zc;
    past_data_plus    <= block_begin ? begin_past_data_plus : past_data + {6'b0, zc};
    column_ahead_plus <= block_begin ? begin_column_ahead_plus : column_ahead + {6'b0, zc};
    word_taken        <= word_step ? word_size : 8'd0;
  end

  // the next block counts from where this one's data ended, which is final
  // at least a cycle before the block begins
  assign setup_ahead = {7'b0, lead_bits} - 15'd128;

  always_ff @(posedge gated_clk) begin
    if (setup) begin
      begin_word_end          <= 14'(15'd0 - setup_ahead);
      begin_data_ahead        <= {1'b0, setup_data_end} + setup_ahead;
      begin_column_ahead      <= {6'b0, zc} + setup_ahead;
      begin_column_ahead_plus <= {5'b0, zc, 1'b0} + setup_ahead;
    end else begin
      begin_word_end          <= 14'(15'd0 - data_ahead);
      begin_data_ahead        <= {1'b0, data_end} + data_ahead;
      begin_column_ahead      <= {6'b0, zc} + data_ahead;
      begin_column_ahead_plus <= {5'b0, zc, 1'b0} + data_ahead;
    end
    begin_past_data      <= {6'b0, zc} - {1'b0, setup_data_end};
    begin_past_data_plus <= {5'b0, zc, 1'b0} - {1'b0, setup_data_end};
  end

  // placement: rotation, then merge into the circulant register

  logic         rotate_valid;
  logic         rotate_completes;
  logic [1:0]   rotate_from;
  logic         rotate_slot;
  logic [6:0]   rotate_amount;
  logic [8:0]   rotate_start;
  logic [8:0]   rotate_end;
  logic [8:0]   rotate_base;
  logic [4:0]   rotate_column;
  logic         rotate_block;
  logic [127:0] rotate_source;
  logic [8:0]   rotate_span;
  logic [6:0]   rotate_carry;

  logic         merge_valid;
  logic         merge_completes;
  logic [127:0] merge_word;
  logic [8:0]   merge_start;
  logic [8:0]   merge_end;
  logic [6:0]   merge_carry;
  logic [4:0]   merge_column;
  logic         merge_block;

  logic         out_valid;

  assign out_free    = !(rotate_valid && rotate_completes) && !(merge_valid && merge_completes)
                       && (!out_valid || info_wr_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
      merge_valid  <= 1'b0;
    end else begin
      rotate_valid <= issue;
      merge_valid  <= rotate_valid;
    end
  end

  // rotation and merge stages, each clocked only for a chunk entering it
  logic rotate_clk;
  logic merge_clk;

  clock_gate u_rotate_gate (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .enable      (gate_enable & issue),
    .test_enable (test_enable),
    .gated_clk   (rotate_clk)
  );

  clock_gate u_merge_gate (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .enable      (gate_enable & rotate_valid),
    .test_enable (test_enable),
    .gated_clk   (merge_clk)
  );

  // source bit o lands on lane bit (o + amount) mod 128
  always_ff @(posedge rotate_clk) begin
    rotate_completes <= completes;
    rotate_from      <= {issue_crc, issue_data};
    rotate_slot      <= read_slot;
    if (pack == PACK_CRC)
      rotate_amount <= data_end[6:0] - column_base[6:0];
    else
      rotate_amount <= word_start - column_base[6:0];
    rotate_start  <= position - column_base;
    rotate_end    <= chunk_end;
    rotate_base   <= column_base;
    rotate_column <= column;
    rotate_block  <= block_sel;
  end

  // a word slot freed by the chunk is written again one cycle later at the
  // earliest, so the slot is read here in place of a copy
  always_comb begin
    case (rotate_from)
      2'b01:   rotate_source = word_data[rotate_slot];
      2'b10:   rotate_source = {104'b0, crc24b_word};
      default: rotate_source = '0;
    endcase
  end

  function automatic logic [127:0] rotate_left(input logic [127:0] value, input logic [6:0] amount);
    logic [127:0] result;
    result = value;
    for (int level = 0; level < 7; level++)
      if (amount[level])
        result = (result << (1 << level)) | (result >> (128 - (1 << level)));
    return result;
  endfunction

  assign rotate_span  = rotate_end - rotate_base;
  assign rotate_carry = 7'(rotate_span - zc);

  always_ff @(posedge merge_clk) begin
    merge_word      <= rotate_left(rotate_source, rotate_amount);
    merge_completes <= rotate_completes;
    merge_start     <= rotate_start;
    merge_end       <= rotate_completes ? zc : rotate_span;
    merge_carry     <= rotate_completes ? rotate_carry : 7'd0;
    merge_column    <= rotate_column;
    merge_block     <= rotate_block;
  end

  logic [1:0]   lane;
  logic [8:0]   lane_end;
  logic [7:0]   lane_high;
  logic [7:0]   lane_wrap;
  logic [127:0] mask_first;
  logic [127:0] mask_wrap;
  logic [127:0] mask_carry;
  logic [383:0] placed;
  logic [383:0] circulant;
  logic [383:0] out_data;
  logic [4:0]   out_column;
  logic         out_block;

  assign lane       = merge_start[8:7];
  assign lane_end   = merge_end - {lane, 7'b0};
  assign lane_high  = (lane_end > 9'd128) ? 8'd128 : lane_end[7:0];
  assign lane_wrap  = (lane_end > 9'd128) ? 8'(lane_end - 9'd128) : 8'd0;
  assign mask_first = ~below({1'b0, merge_start[6:0]}) & below(lane_high);
  assign mask_wrap  = below(lane_wrap);
  assign mask_carry = below({1'b0, merge_carry});

  for (genvar index = 0; index < 3; index++) begin : g_lane
    logic on_first;
    logic on_wrap;
    assign on_first = (lane == 2'(index));
    assign on_wrap  = (lane == 2'(index - 1)) && (index != 0);
    assign placed[index*128 +: 128] = (on_first ? (merge_word & mask_first) : '0)
                                    | (on_wrap ? (merge_word & mask_wrap) : '0);
  end

  // circulant and output word
  logic circulant_clk;
  logic out_clk;

  clock_gate u_circulant_gate (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .enable      (gate_enable & (block_begin || merge_valid)),
    .test_enable (test_enable),
    .gated_clk   (circulant_clk)
  );

  clock_gate u_out_gate (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .enable      (gate_enable & merge_valid & merge_completes),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge circulant_clk) begin
    if (block_begin)
      circulant <= '0;
    else if (merge_valid && merge_completes)
      circulant <= {256'b0, merge_word & mask_carry};
    else if (merge_valid)
      circulant <= circulant | placed;
  end

  always_ff @(posedge out_clk) begin
    out_data   <= circulant | placed;
    out_column <= merge_column;
    out_block  <= merge_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (merge_valid && merge_completes)
      out_valid <= 1'b1;
    else if (info_wr_ready)
      out_valid <= 1'b0;
  end

  assign info_wr_valid  = out_valid;
  assign info_wr_block  = out_block;
  assign info_wr_column = out_column;
  assign info_wr_data   = out_data;

  // the block is announced once its last column has left, while the next
  // block is already being packed
  assign cb_ready_valid = ready_pending
                          && !(rotate_valid && (rotate_block == ready_block))
                          && !(merge_valid && (merge_block == ready_block))
                          && !(out_valid && (out_block == ready_block));
  assign cb_ready_block = ready_block;

  // coarse gate for the datapath: the seven datapath gates take its clock,
  // two gates deep, and each of their enables is ANDed with gate_enable, so
  // they pulse as they did on the root clock; the port gates stay on clk

  always_ff @(posedge clk) begin
    if (!rst_n)
      gate_enable <= 1'b0;
    else
      gate_enable <= pin_handshake || head_valid || (feed != FEED_IDLE)
                     || (pack != PACK_IDLE) || (word_valid != 2'b00) || check_valid
                     || rotate_valid || merge_valid || out_valid || (rewind_valid != 3'b000)
                     || second_pass || ready_pending;
  end

  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
