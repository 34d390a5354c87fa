module rate_matcher #(
  parameter int CHUNK = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // coded circulants from the encoder
  input  logic         cw_valid,
  output logic         cw_ready,
  input  logic         cw_slot,
  input  logic [6:0]   cw_column,
  input  logic [383:0] cw_data,
  input  logic [8:0]   cw_zc,
  input  logic         cw_done_valid,
  output logic         cw_done_ready,
  input  logic         cw_done_slot,
  output logic [1:0]   coded_slot_free,

  // transport block parameters
  input  logic         rm_valid,
  output logic         rm_ready,
  input  logic [5:0]   rm_c,
  input  logic [3:0]   rm_qm,
  input  logic [8:0]   rm_zc,
  input  logic         rm_bg2,
  input  logic [14:0]  rm_ncb,
  input  logic [14:0]  rm_k0,
  input  logic [18:0]  rm_e0,
  input  logic [18:0]  rm_e1,
  input  logic [5:0]   rm_c0,
  input  logic [14:0]  rm_filler_start,
  input  logic [13:0]  rm_filler_len,

  // modulation symbols
  output logic         sl_valid,
  input  logic         sl_ready,
  output logic [15:0]  sl_bits,
  output logic [1:0]   sl_count,

  // symbol builder access
  input  logic         cb_req_valid,
  output logic         cb_req_ready,
  input  logic         cb_req_write,
  input  logic [7:0]   cb_req_addr,
  input  logic [383:0] cb_req_wdata,
  output logic         cb_rsp_valid,
  output logic [383:0] cb_rsp_data
);

  // unit gate
  logic unit_enable;
  logic unit_busy;
  logic clk_unit;
  logic awake;

  always_ff @(posedge clk) begin
    if (!rst_n)
      unit_enable <= 1'b0;
    else
      unit_enable <= rm_valid || cw_valid || cw_done_valid || cb_req_valid || unit_busy;
  end

  // Coarse gate above every gate of the unit. Its enable register, on clk beside
  // the gate, is set by the next values of the unit's condition and of the
  // memory port's: every fine enable of the unit follows a request that one of
  // them holds or work that unit_busy counts, so each fine gate pulses as it
  // did on the root clock. The enable registers of the fine gates stay on clk.
  logic coarse_enable;
  logic coarse_clk;

  clock_gate u_coarse_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (coarse_enable),
    .test_enable (test_enable),
    .gated_clk   (coarse_clk)
  );

  clock_gate u_gate_unit (
    .clk         (coarse_clk),
    .rst_n       (rst_n),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_unit)
  );

  assign awake = unit_enable && rst_n;

  // memory port, encoder first, then symbol builder, then refills
  logic         port_cw;
  logic         port_cb;
  logic         port_fill;
  logic         mem_req;
  logic         mem_write;
  logic [7:0]   mem_addr;
  logic [383:0] mem_wdata;
  logic [383:0] mem_rdata;
  logic [7:0]   cw_addr;
  logic [7:0]   mem_addr_1;
  logic [7:0]   mem_addr_2;
  logic [383:0] ram_wdata;
  logic         cw_narrow;
  logic         narrow;
  logic [5:0]   pack_zc;
  logic [6:0]   pack_zc2;
  logic [6:0]   pack_window;
  logic [6:0]   pack_fill1;
  logic [6:0]   pack_wrap1;
  logic [6:0]   pack_fill2;
  logic [6:0]   pack_wrap2;

  logic         refill_valid;
  logic         refill_soon;
  logic [7:0]   refill_addr;
  logic [8:0]   refill_off;
  logic [6:0]   refill_len;
  logic [2:0]   refill_id;

  // The SRAMs and their input registers are clocked from the cycle after a request
  // is offered until the cycle after its read data is captured. An offer to an idle
  // port therefore waits one cycle, while refills are known a cycle ahead and never wait.
  logic port_open;
  logic port_seen;
  logic clk_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
      port_seen <= 1'b0;
    end else begin
      port_open <= cw_valid || cb_req_valid || refill_soon || mem_req || port_seen;
      port_seen <= mem_req;
    end
  end

  // the coarse enable register of the unit (see the coarse gate above)
  always_ff @(posedge clk) begin
    if (!rst_n)
      coarse_enable <= 1'b0;
    else
      coarse_enable <= rm_valid || cw_valid || cw_done_valid || cb_req_valid || unit_busy
                       || refill_soon || mem_req || port_seen;
  end

  clock_gate u_gate_port (
    .clk         (coarse_clk),
    .rst_n       (rst_n),
    .enable      (port_open),
    .test_enable (test_enable),
    .gated_clk   (clk_port)
  );

  assign cw_ready = awake && port_open;
  assign cb_req_ready = awake && port_open && !cw_valid;

  assign port_cw = awake && port_open && cw_valid;
  assign port_cb = awake && port_open && !cw_valid && cb_req_valid;
  assign port_fill = awake && port_open && !cw_valid && !cb_req_valid && refill_valid;

  assign cw_addr = (cw_slot ? 8'd68 : 8'd0) + {1'b0, cw_column};

  assign mem_req = port_cw || port_cb || port_fill;
  assign mem_write = port_cw || (port_cb && cb_req_write);
  assign mem_wdata = port_cw ? cw_data : cb_req_wdata;

  always_comb begin
    if (port_cw)
      mem_addr = cw_addr;
    else if (port_cb)
      mem_addr = cb_req_addr;
    else
      mem_addr = refill_addr;
  end

  // Up to Zc 32 every SRAM also holds the low 32 bits of each column, and a refill reads
  // three columns in a row, one from each SRAM, so one refill can return up to 64 bits.
  assign cw_narrow = cw_zc <= 9'd32;

  always_comb begin
    ram_wdata = mem_wdata;
    if (port_cw && cw_narrow) begin
      ram_wdata[159:128] = cw_data[31:0];
      ram_wdata[287:256] = cw_data[31:0];
    end
  end

  assign mem_addr_1 = port_cw || port_cb ? mem_addr : refill_addr + {7'd0, narrow};
  assign mem_addr_2 = port_cw || port_cb ? mem_addr : refill_addr + {6'd0, narrow, 1'b0};

  sram_256x128 u_coded_0 (
    .clk         (coarse_clk),
    .clk_port    (clk_port),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .req         (mem_req),
    .write       (mem_write),
    .addr        (mem_addr),
    .wdata       (ram_wdata[127:0]),
    .rdata       (mem_rdata[127:0])
  );

  sram_256x128 u_coded_1 (
    .clk         (coarse_clk),
    .clk_port    (clk_port),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .req         (mem_req),
    .write       (mem_write),
    .addr        (mem_addr_1),
    .wdata       (ram_wdata[255:128]),
    .rdata       (mem_rdata[255:128])
  );

  sram_256x128 u_coded_2 (
    .clk         (coarse_clk),
    .clk_port    (clk_port),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .req         (mem_req),
    .write       (mem_write),
    .addr        (mem_addr_2),
    .wdata       (ram_wdata[383:256]),
    .rdata       (mem_rdata[383:256])
  );

  // read tags, aligned with the wrapper output
  logic [2:0] cb_read;
  logic [2:0] fill_read;
  logic [8:0] fill_off [3];
  logic [6:0] fill_len [3];
  logic [2:0] fill_id [3];

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      cb_read   <= '0;
      fill_read <= '0;
    end else begin
      cb_read   <= {cb_read[1:0], port_cb && !cb_req_write};
      fill_read <= {fill_read[1:0], port_fill};
    end
  end

  always_ff @(posedge clk_unit) begin
    fill_off[0] <= refill_off;
    fill_len[0] <= refill_len;
    fill_id[0]  <= refill_id;
    for (int i = 1; i < 3; i++) begin
      fill_off[i] <= fill_off[i - 1];
      fill_len[i] <= fill_len[i - 1];
      fill_id[i]  <= fill_id[i - 1];
    end
  end

  assign cb_rsp_valid = cb_read[2];
  assign cb_rsp_data = mem_rdata;

  // chunk extraction
  logic        chunk_valid;
  logic [CHUNK-1:0] chunk_data;
  logic [6:0]  chunk_len;
  logic [2:0]  chunk_id;
  logic        soon_valid;
  logic [2:0]  soon_id;
  logic        extract_busy;

  rate_match_extract #(
    .CHUNK (CHUNK)
  ) u_extract (
    .clk         (coarse_clk),
    .clk_unit    (clk_unit),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (fill_read[2]),
    .in_word     (mem_rdata),
    .in_off      (fill_off[2]),
    .in_len      (fill_len[2]),
    .in_id       (fill_id[2]),
    .narrow      (narrow),
    .zc          (pack_zc),
    .out_valid   (chunk_valid),
    .out_data    (chunk_data),
    .out_len     (chunk_len),
    .out_id      (chunk_id),
    .soon_valid  (soon_valid),
    .soon_id     (soon_id),
    .busy        (extract_busy)
  );

  // parameter setup
  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_INIT,
    RUN_ACTIVE
  } run_t;

  run_t         run_state;
  logic         fetch_done;
  logic         setup_done;
  logic         setup_busy;
  logic [3:0]   qm;
  logic [8:0]   zc;
  logic         fill_on;
  logic [6:0]   fill_col;
  logic [8:0]   fill_end;
  logic [6:0]   resume_col;
  logic [6:0]   wrap_col;
  logic [8:0]   wrap_end;
  logic [5:0]   last_block;
  logic [5:0]   e0_blocks;
  logic [16:0]  share0;
  logic [16:0]  share1;
  logic [255:0] start_table;

  rate_match_setup u_setup (
    .clk             (clk),
    .gate_clk        (coarse_clk),
    .clk_unit        (clk_unit),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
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
    .accept          (awake && (run_state == RUN_IDLE || (run_state == RUN_ACTIVE && fetch_done))),
    .take            (run_state == RUN_INIT),
    .done            (setup_done),
    .busy            (setup_busy),
    .qm              (qm),
    .zc              (zc),
    .fill_on         (fill_on),
    .fill_col        (fill_col),
    .fill_end        (fill_end),
    .resume_col      (resume_col),
    .wrap_col        (wrap_col),
    .wrap_end        (wrap_end),
    .last_block      (last_block),
    .e0_blocks       (e0_blocks),
    .share0          (share0),
    .share1          (share1),
    .start_table     (start_table)
  );

  // transport block sequence
  logic       start;
  logic       tb_end;
  logic [7:0] active;
  logic [7:0] qm_mask;
  logic       first_group;
  logic       reader_group;
  logic [5:0] reader_block;

  assign start = run_state == RUN_IDLE && setup_done;
  assign first_group = e0_blocks == 6'd0;

  // readers start past the code blocks of no bits
  assign reader_group = first_group || share0 == 17'd0;
  assign reader_block = share0 == 17'd0 ? e0_blocks : 6'd0;

  always_comb begin
    for (int i = 0; i < 8; i++)
      qm_mask[i] = 4'(i) < qm;
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      run_state <= RUN_IDLE;
      active    <= '0;
    end else begin
      case (run_state)
        RUN_IDLE:
          if (start)
            run_state <= RUN_INIT;
        RUN_INIT:
          run_state <= RUN_ACTIVE;
        RUN_ACTIVE:
          if (tb_end)
            run_state <= RUN_IDLE;
        default:
          run_state <= RUN_IDLE;
      endcase

      if (start)
        active <= qm_mask;
      else if (tb_end)
        active <= '0;
    end
  end

  // code block slots in the order they were written
  logic       slot_push;
  logic       slot_pop;
  logic [1:0] slot_count;
  logic       head_slot;
  logic       next_slot;
  logic [5:0] out_block;

  assign cw_done_ready = awake && slot_count != 2'd2;
  assign slot_push = cw_done_valid && cw_done_ready;

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      slot_count      <= '0;
      coded_slot_free <= 2'b11;
    end else begin
      if (slot_push && !slot_pop)
        slot_count <= slot_count + 2'd1;
      else if (slot_pop && !slot_push)
        slot_count <= slot_count - 2'd1;

      for (int s = 0; s < 2; s++) begin
        if (slot_push && cw_done_slot == 1'(s))
          coded_slot_free[s] <= 1'b0;
        else if (slot_pop && head_slot == 1'(s))
          coded_slot_free[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_unit) begin
    if (slot_pop) begin
      head_slot <= slot_count == 2'd2 ? next_slot : cw_done_slot;
      if (slot_push)
        next_slot <= cw_done_slot;
    end else if (slot_push) begin
      if (slot_count == 2'd0)
        head_slot <= cw_done_slot;
      else
        next_slot <= cw_done_slot;
    end
  end

  // readers
  logic [7:0]   need;
  logic [7:0]   grant;
  logic [55:0]  fetch_col;
  logic [71:0]  fetch_off;
  logic [135:0] fetch_rem;
  logic [47:0]  fetch_block;
  logic [7:0]   finished;
  logic [7:0]   wb_soon;
  logic [7:0]   wb_early;
  logic [7:0]   wb_valid;
  logic [7:0]   state_load;
  logic [6:0]   wb_col;
  logic [8:0]   wb_off;
  logic [16:0]  wb_rem;
  logic [5:0]   wb_block;
  logic         wb_last;
  logic [7:0]   ready_one;
  logic [7:0]   ready_two;
  logic [7:0]   bit_first;
  logic [7:0]   bit_second;
  logic [7:0]   reader_need;
  logic [7:0]   drop_next;
  logic         advance;
  logic         advance_soon;
  logic         take_two;
  logic         fetch_busy;

  // fetch positions load at the start of a transport block and at each write-back
  always_ff @(posedge clk_unit) begin
    if (!rst_n)
      state_load <= '0;
    else
      state_load <= (start ? qm_mask : 8'd0) | wb_soon;
  end

  // Every gate takes the root clock, so no gate output clocks another gate. A fine
  // enable is high only in cycles where unit_enable is high too, so it leaves that term out.
  for (genvar i = 0; i < 8; i++) begin : g_reader
    logic clk_reader;
    logic clk_state;
    logic reader_open;

    clock_gate u_gate_state (
      .clk         (coarse_clk),
      .rst_n       (rst_n),
      .enable      (state_load[i]),
      .test_enable (test_enable),
      .gated_clk   (clk_state)
    );

    // an active reader is clocked only in the cycles that can change its window or requests
    always_ff @(posedge clk) begin
      if (!rst_n)
        reader_open <= 1'b0;
      else
        reader_open <= (start && qm_mask[i]) ||
                       (active[i] && !tb_end &&
                        (advance_soon || reader_need[i] || wb_soon[i] || drop_next[i] ||
                         (soon_valid && soon_id == 3'(i)) || (fill_read[2] && fill_id[2] == 3'(i))));
    end

    clock_gate u_gate_reader (
      .clk         (coarse_clk),
      .rst_n       (rst_n),
      .enable      (reader_open),
      .test_enable (test_enable),
      .gated_clk   (clk_reader)
    );

    rate_match_reader #(
      .CHUNK (CHUNK)
    ) u_reader (
      .clk         (coarse_clk),
      .clk_reader  (clk_reader),
      .clk_state   (clk_state),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .init        (run_state == RUN_INIT),
      .init_col    (start_table[{reader_group, 3'(i), 4'd0} + 9 +: 7]),
      .init_off    (start_table[{reader_group, 3'(i), 4'd0} +: 9]),
      .init_rem    (reader_group ? share1 : share0),
      .init_block  (reader_block),
      .head_block  (out_block),
      .next_block  (out_block + 6'd1),
      .head_ready  (slot_count != 2'd0),
      .next_ready  (slot_count == 2'd2),
      .need        (reader_need[i]),
      .grant       (grant[i]),
      .fetch_col   (fetch_col[i * 7 +: 7]),
      .fetch_off   (fetch_off[i * 9 +: 9]),
      .fetch_rem   (fetch_rem[i * 17 +: 17]),
      .fetch_block (fetch_block[i * 6 +: 6]),
      .finished    (finished[i]),
      .wb_early    (wb_early[i]),
      .wb_valid    (wb_valid[i]),
      .wb_col      (wb_col),
      .wb_off      (wb_off),
      .wb_rem      (wb_rem),
      .wb_block    (wb_block),
      .wb_last     (wb_last),
      .fill_soon   (soon_valid && soon_id == 3'(i)),
      .fill_valid  (chunk_valid && chunk_id == 3'(i)),
      .fill_data   (chunk_data),
      .fill_len    (chunk_len),
      .advance     (advance),
      .take_two    (take_two),
      .ready_one   (ready_one[i]),
      .ready_two   (ready_two[i]),
      .bit_first   (bit_first[i]),
      .bit_second  (bit_second[i]),
      .drop_next   (drop_next[i])
    );
  end

  assign need = reader_need & active & {8{run_state == RUN_ACTIVE}};
  assign fetch_done = (finished | ~active) == 8'hff && !fetch_busy;

  rate_match_fetch #(
    .CHUNK (CHUNK)
  ) u_fetch (
    .clk          (coarse_clk),
    .clk_unit     (clk_unit),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .need         (need),
    .grant        (grant),
    .fetch_col    (fetch_col),
    .fetch_off    (fetch_off),
    .fetch_rem    (fetch_rem),
    .fetch_block  (fetch_block),
    .wb_soon      (wb_soon),
    .wb_early     (wb_early),
    .wb_valid     (wb_valid),
    .wb_col       (wb_col),
    .wb_off       (wb_off),
    .wb_rem       (wb_rem),
    .wb_block     (wb_block),
    .wb_last      (wb_last),
    .zc           (zc),
    .narrow       (narrow),
    .pack_zc2     (pack_zc2),
    .pack_window  (pack_window),
    .pack_fill1   (pack_fill1),
    .pack_wrap1   (pack_wrap1),
    .pack_fill2   (pack_fill2),
    .pack_wrap2   (pack_wrap2),
    .fill_on      (fill_on),
    .fill_col     (fill_col),
    .fill_end     (fill_end),
    .resume_col   (resume_col),
    .wrap_col     (wrap_col),
    .wrap_end     (wrap_end),
    .last_block   (last_block),
    .e0_blocks    (e0_blocks),
    .share0       (share0),
    .share1       (share1),
    .start_table  (start_table),
    .head_block   (out_block),
    .head_slot    (head_slot),
    .next_slot    (next_slot),
    .refill_valid (refill_valid),
    .refill_soon  (refill_soon),
    .refill_take  (port_fill),
    .refill_addr  (refill_addr),
    .refill_off   (refill_off),
    .refill_len   (refill_len),
    .refill_id    (refill_id),
    .busy         (fetch_busy)
  );

  // symbols left in the current code block, with its comparisons kept one cycle ahead
  logic [16:0] out_rem;
  logic        rem_short;
  logic        rem_one;
  logic        out_last;
  logic        next_last;
  logic        next_first;
  logic        single;
  logic [16:0] out_share [2];
  logic [16:0] out_share_less [2];
  logic [1:0]  share_le2;
  logic [1:0]  share_le3;
  logic [1:0]  share_one;
  logic [1:0]  share_two;
  logic [1:0]  share_zero;
  logic [5:0]  out_e0_blocks;
  logic [5:0]  out_last_block;
  logic [1:0]  out_level;
  logic        all_ready;
  logic        block_end;
  logic        carry;
  logic        group_next;
  logic [16:0] first_share;
  logic [16:0] rem_next;
  logic        short_next;
  logic        one_next;
  logic        last_next;
  logic        rem_none;
  logic        none_next;
  logic        move_ok;
  logic        pop_empty;

  // A code block can be left with no symbol, by E = 0 or by a pair that took its
  // only one. It is then ended in a cycle of its own, once its slot is written.
  // move_ok is rem_none folded into the run state, to keep it off the path to advance.
  assign take_two = !single;
  assign all_ready = ((take_two ? ready_two : ready_one) | ~active) == 8'hff;
  assign advance = move_ok && out_level != 2'd2 && all_ready;
  assign pop_empty = run_state == RUN_ACTIVE && out_level != 2'd2 && rem_none && slot_count != 2'd0;
  assign block_end = advance ? single || rem_short : pop_empty;
  assign tb_end = block_end && out_last;
  assign slot_pop = block_end;

  // a pair that straddles two code blocks takes one symbol of the next
  assign carry = rem_one;
  assign group_next = !next_first;
  assign first_share = first_group ? share1 : share0;

  always_comb begin
    rem_next   = out_rem;
    short_next = rem_short;
    one_next   = rem_one;
    none_next  = rem_none;
    last_next  = out_last;
    if (run_state == RUN_INIT) begin
      rem_next   = first_share;
      short_next = first_share <= 17'd2;
      one_next   = first_share == 17'd1;
      none_next  = first_share == 17'd0;
      last_next  = last_block == 6'd0;
    end else if (block_end) begin
      rem_next   = carry ? out_share_less[group_next] : out_share[group_next];
      short_next = carry ? share_le3[group_next] : share_le2[group_next];
      one_next   = carry ? share_two[group_next] : share_one[group_next];
      none_next  = carry ? share_one[group_next] : share_zero[group_next];
      last_next  = next_last;
    end else if (advance) begin
      rem_next   = out_rem - 17'd2;
      short_next = out_rem <= 17'd4;
      one_next   = out_rem == 17'd3;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n)
      move_ok <= 1'b0;
    else
      move_ok <= (run_state == RUN_INIT || (run_state == RUN_ACTIVE && !tb_end)) && !none_next;
  end

  // symbol sequence, clocked at the start of a transport block and where a move may follow
  logic sequence_open;
  logic clk_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sequence_open <= 1'b0;
    else
      sequence_open <= start || advance_soon;
  end

  clock_gate u_gate_sequence (
    .clk         (coarse_clk),
    .rst_n       (rst_n),
    .enable      (sequence_open),
    .test_enable (test_enable),
    .gated_clk   (clk_sequence)
  );

  always_ff @(posedge clk_sequence) begin
    if (!rst_n) begin
      single     <= 1'b0;
      out_rem    <= '0;
      rem_short  <= 1'b0;
      rem_one    <= 1'b0;
      rem_none   <= 1'b0;
      out_last   <= 1'b0;
      out_block  <= '0;
      next_last  <= 1'b0;
      next_first <= 1'b0;
    end else begin
      single    <= last_next && one_next;
      out_rem   <= rem_next;
      rem_short <= short_next;
      rem_one   <= one_next;
      rem_none  <= none_next;
      out_last  <= last_next;
      if (run_state == RUN_INIT) begin
        out_block  <= '0;
        next_last  <= last_block == 6'd1;
        next_first <= e0_blocks > 6'd1;
      end else if (block_end) begin
        out_block  <= out_block + 6'd1;
        next_last  <= out_block + 6'd2 == out_last_block;
        next_first <= out_block + 6'd2 < out_e0_blocks;
      end
    end
  end

  // refill geometry, clocked once a transport block as it starts
  logic pack_open;
  logic clk_pack;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pack_open <= 1'b0;
    else
      pack_open <= start;
  end

  clock_gate u_gate_pack (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pack_open),
    .test_enable (test_enable),
    .gated_clk   (clk_pack)
  );

  // ends of a three-column refill, relative to the start of its first column
  always_ff @(posedge clk_pack) begin
    if (!rst_n)
      narrow <= 1'b0;
    else
      narrow <= zc <= 9'd32;
  end

  always_ff @(posedge clk_pack) begin
    pack_zc     <= zc[5:0];
    pack_zc2    <= {zc[5:0], 1'b0};
    pack_window <= zc[6:0] + {zc[5:0], 1'b0};
    pack_fill1  <= zc[6:0] + fill_end[6:0];
    pack_wrap1  <= zc[6:0] + wrap_end[6:0];
    pack_fill2  <= {zc[5:0], 1'b0} + fill_end[6:0];
    pack_wrap2  <= {zc[5:0], 1'b0} + wrap_end[6:0];
  end

  always_ff @(posedge clk_sequence) begin
    if (run_state == RUN_INIT) begin
      out_e0_blocks  <= e0_blocks;
      out_last_block <= last_block;
      out_share[0]      <= share0;
      out_share[1]      <= share1;
      out_share_less[0] <= share0 - 17'd1;
      out_share_less[1] <= share1 - 17'd1;
      share_le2      <= {share1 <= 17'd2, share0 <= 17'd2};
      share_le3      <= {share1 <= 17'd3, share0 <= 17'd3};
      share_one      <= {share1 == 17'd1, share0 == 17'd1};
      share_two      <= {share1 == 17'd2, share0 == 17'd2};
      share_zero     <= {share1 == 17'd0, share0 == 17'd0};
    end
  end

  // two-entry output queue
  logic [15:0] symbols;
  logic        out_push;
  logic        out_pop;
  logic [1:0]  level_next;
  logic        write_entry;
  logic        read_entry;
  logic [15:0] entry_bits [2];
  logic [1:0]  entry_count [2];

  assign symbols = {bit_second & active & {8{take_two}}, bit_first & active};
  assign out_push = advance;
  assign out_pop = sl_valid && sl_ready;
  assign level_next = out_level + {1'b0, out_push} - {1'b0, out_pop};

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      out_level   <= '0;
      write_entry <= 1'b0;
      read_entry  <= 1'b0;
    end else begin
      out_level   <= level_next;
      write_entry <= write_entry ^ out_push;
      read_entry  <= read_entry ^ out_pop;
    end
  end

  // a move can follow only in an active transport block with room in the queue
  assign advance_soon = (run_state == RUN_INIT || (run_state == RUN_ACTIVE && !tb_end)) && level_next != 2'd2;

  logic output_open;
  logic clk_output;

  always_ff @(posedge clk) begin
    if (!rst_n)
      output_open <= 1'b0;
    else
      output_open <= advance_soon;
  end

  clock_gate u_gate_output (
    .clk         (coarse_clk),
    .rst_n       (rst_n),
    .enable      (output_open),
    .test_enable (test_enable),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (out_push) begin
      entry_bits[write_entry]  <= symbols;
      entry_count[write_entry] <= take_two ? 2'd2 : 2'd1;
    end
  end

  assign sl_valid = out_level != 2'd0;
  assign sl_bits = entry_bits[read_entry];
  assign sl_count = entry_count[read_entry];

  assign unit_busy = setup_busy || run_state != RUN_IDLE || fetch_busy || extract_busy ||
                     cb_read != 3'd0 || fill_read != 3'd0 || out_level != 2'd0;

endmodule
