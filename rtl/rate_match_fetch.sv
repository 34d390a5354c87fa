module rate_match_fetch #(
  parameter int CHUNK = 64
) (
  input  logic         clk,
  input  logic         clk_unit,
  input  logic         rst_n,
  input  logic         test_enable,

  // readers
  input  logic [7:0]   need,
  output logic [7:0]   grant,
  input  logic [55:0]  fetch_col,
  input  logic [71:0]  fetch_off,
  input  logic [135:0] fetch_rem,
  input  logic [47:0]  fetch_block,
  output logic [7:0]   wb_soon,
  output logic [7:0]   wb_early,
  output logic [7:0]   wb_valid,
  output logic [6:0]   wb_col,
  output logic [8:0]   wb_off,
  output logic [16:0]  wb_rem,
  output logic [5:0]   wb_block,
  output logic         wb_last,

  // transport block geometry
  input  logic [8:0]   zc,
  input  logic         narrow,
  input  logic [6:0]   pack_zc2,
  input  logic [6:0]   pack_window,
  input  logic [6:0]   pack_fill1,
  input  logic [6:0]   pack_wrap1,
  input  logic [6:0]   pack_fill2,
  input  logic [6:0]   pack_wrap2,
  input  logic         fill_on,
  input  logic [6:0]   fill_col,
  input  logic [8:0]   fill_end,
  input  logic [6:0]   resume_col,
  input  logic [6:0]   wrap_col,
  input  logic [8:0]   wrap_end,
  input  logic [5:0]   last_block,
  input  logic [5:0]   e0_blocks,
  input  logic [16:0]  share0,
  input  logic [16:0]  share1,
  input  logic [255:0] start_table,

  // code block slots
  input  logic [5:0]   head_block,
  input  logic         head_slot,
  input  logic         next_slot,

  // refill queue to the memory port
  output logic         refill_valid,
  output logic         refill_soon,
  input  logic         refill_take,
  output logic [7:0]   refill_addr,
  output logic [8:0]   refill_off,
  output logic [6:0]   refill_len,
  output logic [2:0]   refill_id,
  output logic         busy
);

  // eight entries, so the pointers wrap by themselves
  localparam int QUEUE = 8;

  // round robin grant over the requests of the previous cycle
  logic [7:0]  need_seen;
  logic [2:0]  last_id;
  logic [7:0]  above;
  logic [7:0]  req_high;
  logic [2:0]  pick_high;
  logic [2:0]  pick_any;
  logic [2:0]  pick;
  logic        any_high;
  logic        room;
  logic [3:0]  queued;
  logic [3:0]  pending;

  // pipeline stages
  logic        valid1;
  logic [2:0]  id1;
  logic        valid2;
  logic [2:0]  id2;
  logic [6:0]  col2;
  logic [8:0]  off2;
  logic [16:0] rem2;
  logic [5:0]  block2;
  logic        slot2;
  logic        is_fill2;
  logic        is_wrap2;
  logic        fill_next2;
  logic        wrap_next2;
  logic        fill_third2;
  logic        wrap_third2;
  logic [8:0]  reach2;
  logic        valid3;
  logic [2:0]  id3;
  logic [6:0]  col3;
  logic [8:0]  off3;
  logic [16:0] rem3;
  logic [5:0]  block3;
  logic [8:0]  avail3;
  logic        small3;
  logic [7:0]  addr3;
  logic [6:0]  col_after3;
  logic        valid4;
  logic [2:0]  id4;
  logic [6:0]  col4;
  logic [8:0]  off4;
  logic [6:0]  rem4;
  logic [5:0]  block4;
  logic [6:0]  len4;
  logic        col_end4;
  logic [8:0]  off_skip4;
  logic        block_end4;
  logic [6:0]  col_after4;
  logic [9:0]  rem_high4;
  logic [9:0]  rem_low_borrow4;
  logic [5:0]  block_next4;
  logic        group_next4;
  logic        last4;

  always_comb begin
    for (int i = 0; i < 8; i++)
      above[i] = i > int'(last_id);
  end

  assign req_high = need_seen & above;
  assign any_high = req_high != 8'd0;

  always_comb begin
    pick_high = '0;
    pick_any  = '0;
    for (int i = 7; i >= 0; i--) begin
      if (req_high[i])
        pick_high = 3'(i);
      if (need_seen[i])
        pick_any = 3'(i);
    end
  end

  assign pick = any_high ? pick_high : pick_any;

  // every granted chunk must find a queue entry
  // the queue holds what the pipeline carries while the port serves the encoder
  assign pending = {3'd0, valid1} + {3'd0, valid2} + {3'd0, valid3};
  assign room = pending + queued < 4'(QUEUE);

  always_comb begin
    grant = '0;
    if (room && need_seen != 8'd0)
      grant[pick] = 1'b1;
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      need_seen <= '0;
      last_id <= '0;
      valid1  <= 1'b0;
      valid2  <= 1'b0;
      valid3  <= 1'b0;
      valid4  <= 1'b0;
    end else begin
      need_seen <= need & ~grant;
      if (grant != 8'd0)
        last_id <= pick;
      valid1 <= grant != 8'd0;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk_unit) begin
    id1 <= pick;
  end

  // each stage is clocked only when the stage before it holds a request
  logic clk_stage2;
  logic clk_stage3;
  logic clk_stage4;

  clock_gate u_gate_stage2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid1),
    .test_enable (test_enable),
    .gated_clk   (clk_stage2)
  );

  clock_gate u_gate_stage3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid2),
    .test_enable (test_enable),
    .gated_clk   (clk_stage3)
  );

  clock_gate u_gate_stage4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (valid3),
    .test_enable (test_enable),
    .gated_clk   (clk_stage4)
  );

  // stage 1: state of the granted reader and the end of its run
  logic [6:0] col1;
  logic [8:0] reach1;

  assign col1 = fetch_col[id1 * 7 +: 7];

  always_comb begin
    if (fill_on && col1 == fill_col)
      reach1 = fill_end;
    else if (col1 == wrap_col)
      reach1 = wrap_end;
    else if (!narrow)
      reach1 = zc;
    else if (fill_on && col1 == fill_col - 7'd1)
      reach1 = {2'd0, pack_fill1};
    else if (col1 == wrap_col - 7'd1)
      reach1 = {2'd0, pack_wrap1};
    else if (fill_on && col1 == fill_col - 7'd2)
      reach1 = {2'd0, pack_fill2};
    else if (col1 == wrap_col - 7'd2)
      reach1 = {2'd0, pack_wrap2};
    else
      reach1 = {2'd0, pack_window};
  end

  always_ff @(posedge clk_stage2) begin
    reach2   <= reach1;
    id2      <= id1;
    col2     <= fetch_col[id1 * 7 +: 7];
    off2     <= fetch_off[id1 * 9 +: 9];
    rem2     <= fetch_rem[id1 * 17 +: 17];
    block2   <= fetch_block[id1 * 6 +: 6];
    slot2    <= fetch_block[id1 * 6 +: 6] == head_block ? head_slot : next_slot;
    is_fill2 <= fill_on && col1 == fill_col;
    is_wrap2 <= col1 == wrap_col;
    fill_next2  <= fill_on && col1 == fill_col - 7'd1;
    wrap_next2  <= col1 == wrap_col - 7'd1;
    fill_third2 <= fill_on && col1 == fill_col - 7'd2;
    wrap_third2 <= col1 == wrap_col - 7'd2;
  end

  // stage 2: bits left in the run, word address
  always_ff @(posedge clk_stage3) begin
    id3    <= id2;
    col3   <= col2;
    off3   <= off2;
    rem3   <= rem2;
    block3 <= block2;
    small3 <= rem2[16:7] == 10'd0;
    addr3  <= (slot2 ? 8'd70 : 8'd2) + {1'b0, col2};

    avail3 <= reach2 - off2;

    if (is_wrap2)
      col_after3 <= '0;
    else if (is_fill2)
      col_after3 <= resume_col;
    else if (!narrow)
      col_after3 <= col2 + 7'd1;
    else if (fill_next2)
      col_after3 <= resume_col;
    else if (wrap_next2)
      col_after3 <= '0;
    else if (fill_third2)
      col_after3 <= resume_col;
    else if (wrap_third2)
      col_after3 <= '0;
    else
      col_after3 <= col2 + 7'd3;
  end

  // stage 3: chunk length
  logic [6:0] limit3;
  logic       block_end3;
  logic [6:0] len3;

  assign limit3 = avail3 > 9'(CHUNK) ? 7'(CHUNK) : avail3[6:0];
  assign block_end3 = small3 && rem3[6:0] <= limit3;
  assign len3 = block_end3 ? rem3[6:0] : limit3;

  // The upper remainder bits for both borrows, so stage 4 subtracts seven bits only.
  // A three-column run cut short by the chunk size ends in its third column, because Zc is 32 or less.
  always_ff @(posedge clk_stage4) begin
    id4             <= id3;
    col4            <= col3;
    off4            <= off3;
    rem4            <= rem3[6:0];
    block4          <= block3;
    len4            <= len3;
    col_end4        <= {2'd0, len3} == avail3;
    off_skip4       <= off3 + 9'(CHUNK) - {2'd0, pack_zc2};
    block_end4      <= block_end3;
    col_after4      <= col_after3;
    rem_high4       <= rem3[16:7];
    rem_low_borrow4 <= rem3[16:7] - 10'd1;
    block_next4     <= block3 + 6'd1;
    group_next4     <= block3 + 6'd1 >= e0_blocks;
    last4           <= block3 == last_block;
  end

  // stage 4: write back the next position
  logic [15:0] start_entry;
  logic [7:0]  rem_low;
  logic [16:0] rem_left;

  assign start_entry = start_table[{group_next4, id4, 4'd0} +: 16];
  assign rem_low = {1'b0, rem4} - {1'b0, len4};
  assign rem_left = {rem_low[7] ? rem_low_borrow4 : rem_high4, rem_low[6:0]};

  always_comb begin
    wb_soon = '0;
    if (valid3)
      wb_soon[id3] = 1'b1;
  end

  // A reader may ask again one cycle ahead of its write-back while it stays in its block,
  // because a grant reads the reader's position only after the write-back has landed.
  always_comb begin
    wb_early = '0;
    if (valid3 && !block_end3)
      wb_early[id3] = 1'b1;
  end

  always_comb begin
    wb_valid = '0;
    if (valid4)
      wb_valid[id4] = 1'b1;

    wb_block = block4;
    wb_last  = 1'b0;
    if (block_end4) begin
      wb_col   = start_entry[15:9];
      wb_off   = start_entry[8:0];
      wb_rem   = group_next4 ? share1 : share0;
      wb_block = block_next4;
      wb_last  = last4;
    end else if (col_end4) begin
      wb_col = col_after4;
      wb_off = '0;
      wb_rem = rem_left;
    end else if (narrow) begin
      wb_col = col4 + 7'd2;
      wb_off = off_skip4;
      wb_rem = rem_left;
    end else begin
      wb_col = col4;
      wb_off = off4 + {2'd0, len4};
      wb_rem = rem_left;
    end
  end

  // refill queue
  logic [2:0]  head_ptr;
  logic [2:0]  tail_ptr;
  logic [7:0]  queue_addr [QUEUE];
  logic [8:0]  queue_off [QUEUE];
  logic [6:0]  queue_len [QUEUE];
  logic [2:0]  queue_id [QUEUE];
  logic        push;
  logic        pop;

  assign push = valid3;
  assign pop = refill_valid && refill_take;

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      queued   <= '0;
    end else begin
      if (push)
        tail_ptr <= tail_ptr + 3'd1;
      if (pop)
        head_ptr <= head_ptr + 3'd1;
      if (push && !pop)
        queued <= queued + 4'd1;
      else if (pop && !push)
        queued <= queued - 4'd1;
    end
  end

  // one gate an entry, opened in the cycle of its push
  logic [QUEUE-1:0] entry_load;
  logic [2:0]       tail_after;

  assign tail_after = push ? tail_ptr + 3'd1 : tail_ptr;

  always_ff @(posedge clk_unit) begin
    if (!rst_n)
      entry_load <= '0;
    else
      for (int k = 0; k < QUEUE; k++)
        entry_load[k] <= valid2 && tail_after == 3'(k);
  end

  for (genvar k = 0; k < QUEUE; k++) begin : g_entry
    logic       clk_entry;
    logic [7:0] addr;
    logic [8:0] off;
    logic [6:0] len;
    logic [2:0] id;

    clock_gate u_gate_entry (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (entry_load[k]),
      .test_enable (test_enable),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      addr <= addr3;
      off  <= off3;
      len  <= len3;
      id   <= id3;
    end

    assign queue_addr[k] = addr;
    assign queue_off[k] = off;
    assign queue_len[k] = len;
    assign queue_id[k] = id;
  end

  assign refill_valid = queued != 4'd0;
  assign refill_soon = push || refill_valid;
  assign refill_addr = queue_addr[head_ptr];
  assign refill_off = queue_off[head_ptr];
  assign refill_len = queue_len[head_ptr];
  assign refill_id = queue_id[head_ptr];

  assign busy = valid1 || valid2 || valid3 || valid4 || queued != 4'd0;

endmodule
