module rate_match_reader #(
  parameter int CHUNK = 64
) (
  input  logic             clk,
  input  logic             clk_reader,
  input  logic             clk_state,
  input  logic             rst_n,
  input  logic             test_enable,

  // start of a transport block
  input  logic             init,
  input  logic [6:0]       init_col,
  input  logic [8:0]       init_off,
  input  logic [16:0]      init_rem,
  input  logic [5:0]       init_block,

  // code blocks held in the coded buffer
  input  logic [5:0]       head_block,
  input  logic [5:0]       next_block,
  input  logic             head_ready,
  input  logic             next_ready,

  // fetch engine
  output logic             need,
  input  logic             grant,
  output logic [6:0]       fetch_col,
  output logic [8:0]       fetch_off,
  output logic [16:0]      fetch_rem,
  output logic [5:0]       fetch_block,
  output logic             finished,
  input  logic             wb_early,
  input  logic             wb_valid,
  input  logic [6:0]       wb_col,
  input  logic [8:0]       wb_off,
  input  logic [16:0]      wb_rem,
  input  logic [5:0]       wb_block,
  input  logic             wb_last,

  // chunk return, announced one cycle ahead
  input  logic             fill_soon,
  input  logic             fill_valid,
  input  logic [CHUNK-1:0] fill_data,
  input  logic [6:0]       fill_len,

  // bit output
  input  logic             advance,
  input  logic             take_two,
  output logic             ready_one,
  output logic             ready_two,
  output logic             bit_first,
  output logic             bit_second,
  output logic             drop_next
);

  logic       wb_busy;
  logic [2:0] in_flight;

  // fetch position, clk_state runs only in the cycles of init and wb_valid
  always_ff @(posedge clk_state) begin
    if (init) begin
      fetch_col   <= init_col;
      fetch_off   <= init_off;
      fetch_rem   <= init_rem;
      fetch_block <= init_block;
    end else begin
      fetch_col   <= wb_col;
      fetch_off   <= wb_off;
      fetch_rem   <= wb_rem;
      fetch_block <= wb_block;
    end
  end

  // a transport block with no SL-SCH bits leaves the reader nothing to fetch
  always_ff @(posedge clk_reader) begin
    if (!rst_n || init) begin
      finished  <= rst_n && init && init_rem == 17'd0;
      wb_busy   <= 1'b0;
      in_flight <= '0;
    end else begin
      if (wb_valid)
        finished <= wb_last;

      if (grant)
        wb_busy <= 1'b1;
      else if (wb_valid)
        wb_busy <= 1'b0;

      if (grant && !fill_valid)
        in_flight <= in_flight + 3'd1;
      else if (!grant && fill_valid)
        in_flight <= in_flight - 3'd1;
    end
  end

  // ring of chunks, head is being read from ptr on and has avail bits left
  localparam int DEPTH = 4;

  logic [CHUNK-1:0] ring_word [DEPTH];
  logic [6:0]       ring_len [DEPTH];
  logic [1:0]       head;
  logic [2:0]       count;
  logic [5:0]       ptr;
  logic [6:0]       avail;
  logic             more;

  logic [1:0]       head_next;
  logic [1:0]       tail;
  logic [2:0]       tail_sum;
  logic [2:0]       committed;
  logic             block_ok;

  assign head_next = head == 2'(DEPTH - 1) ? 2'd0 : head + 2'd1;
  assign tail_sum = {1'b0, head} + count;
  assign tail = tail_sum >= 3'(DEPTH) ? 2'(tail_sum - 3'(DEPTH)) : tail_sum[1:0];

  // request while a buffer is left for it, and again as the last request writes back
  assign committed = count + in_flight;
  assign block_ok = (fetch_block == head_block && head_ready) || (fetch_block == next_block && next_ready);
  assign need = !finished && (!wb_busy || wb_early) && committed < 3'(DEPTH) && block_ok;

  typedef struct packed {
    logic [1:0] head;
    logic [2:0] count;
    logic [5:0] ptr;
    logic [6:0] avail;
    logic       more;
    logic       ready_one;
    logic       ready_two;
  } state_t;

  logic [1:0]       head_skip;
  logic [DEPTH-1:0] ring_one;

  assign head_skip = head + 2'd2;

  // the next state is built for both values of advance, which arrives late and only selects
  function automatic state_t next_state(input logic move);
    state_t     after;
    logic [6:0] step;
    logic       straddle;
    logic       exhaust;
    logic       skip;
    logic [2:0] dropped;
    step = take_two ? 7'd2 : 7'd1;
    straddle = move && take_two && avail == 7'd1;

    // A straddle into a one-bit chunk empties that chunk too, so both are dropped
    // at once. Left as the head, it would stall every reader for a cycle.
    skip = straddle && ring_one[head_next];

    // a chunk is dropped when read to its end, and an empty head without a move
    exhaust = move ? avail <= step : avail == 7'd0 && count != 3'd0;
    dropped = {1'b0, skip, exhaust && !skip};
    after.head = skip ? head_skip : exhaust ? head_next : head;
    after.count = count - dropped;
    after.ptr = ptr;
    after.avail = avail;
    if (skip) begin
      after.ptr = '0;
      after.avail = count >= 3'd3 ? ring_len[head_skip] : 7'd0;
    end else if (exhaust) begin
      after.ptr = {5'd0, straddle};
      after.avail = count >= 3'd2 ? ring_len[head_next] - {6'd0, straddle} : 7'd0;
    end else if (move) begin
      after.ptr = ptr + step[5:0];
      after.avail = avail - step;
    end

    // an arriving chunk lands at the tail, which is the head when the ring runs empty
    if (fill_valid) begin
      after.count = after.count + 3'd1;
      if (count == dropped) begin
        after.ptr = '0;
        after.avail = fill_len;
      end
    end

    after.more = after.avail > 7'd1;
    after.ready_one = after.avail != 7'd0;
    after.ready_two = after.avail > 7'd1 || (after.avail == 7'd1 && after.count >= 3'd2);
    return after;
  endfunction

  state_t hold;
  state_t moved;
  state_t next;

  assign hold = next_state(1'b0);
  assign moved = next_state(1'b1);
  assign next = advance ? moved : hold;

  // a drained head with a chunk behind it steps on without a move
  assign drop_next = next.avail == 7'd0 && next.count != 3'd0;

  always_ff @(posedge clk_reader) begin
    if (!rst_n || init) begin
      head      <= '0;
      count     <= '0;
      avail     <= '0;
      more      <= 1'b0;
      ready_one <= 1'b0;
      ready_two <= 1'b0;
    end else begin
      head      <= next.head;
      count     <= next.count;
      avail     <= next.avail;
      more      <= next.more;
      ready_one <= next.ready_one;
      ready_two <= next.ready_two;
    end
  end

  always_ff @(posedge clk_reader) begin
    ptr <= next.ptr;
  end

  // each ring word has its own gate, opened for the cycle in which it loads
  logic [1:0]       tail_after;
  logic [DEPTH-1:0] ring_load;

  assign tail_after = !fill_valid ? tail : tail == 2'(DEPTH - 1) ? 2'd0 : tail + 2'd1;

  always_ff @(posedge clk_reader) begin
    if (!rst_n || init)
      ring_load <= '0;
    else
      for (int k = 0; k < DEPTH; k++)
        ring_load[k] <= fill_soon && tail_after == 2'(k);
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_ring
    logic             clk_word;
    logic [CHUNK-1:0] word;
    logic [6:0]       len;
    logic             one;

    clock_gate u_gate_word (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (ring_load[k]),
      .test_enable (test_enable),
      .gated_clk   (clk_word)
    );

    always_ff @(posedge clk_word) begin
      word <= fill_data;
      len  <= fill_len;
      one  <= fill_len == 7'd1;
    end

    assign ring_word[k] = word;
    assign ring_len[k] = len;
    assign ring_one[k] = one;
  end

  // output bits, the second from the next chunk when a pair straddles two
  logic [CHUNK-1:0] current;

  assign current = ring_word[head];
  assign bit_first = current[ptr];
  assign bit_second = more ? current[ptr + 6'd1] : ring_word[head_next][0];

endmodule
