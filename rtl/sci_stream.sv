module sci_stream (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        gate_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        open,
  input  logic        start,
  input  logic [12:0] start_bit,
  output logic        ready,
  output logic        req_valid,
  input  logic        req_take,
  output logic [7:0]  req_addr,
  output logic [2:0]  req_part,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_chunk,
  input  logic [1:0]  consume_pairs,
  output logic [1:0]  avail_pairs,
  output logic [3:0]  bits
);

  // the sci region is words 205 to 220, read as six 64-bit parts a word
  localparam logic [7:0] REGION_FIRST = 8'd205;

  logic [63:0] entry [4];
  logic [3:0]  capture;
  logic [1:0]  issue_pointer;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  stored;
  logic [2:0]  reserved;
  logic [5:0]  offset;
  logic [6:0]  seek;
  logic [3:0]  req_word;
  logic        region_end;
  logic        aligned;
  logic [1:0]  lag_pairs;
  logic [2:0]  lag_bits;
  logic [63:0] window;
  logic [63:0] window_next;
  logic [63:0] follow;
  logic [7:0]  view;
  logic [6:0]  offset_next;
  logic        pop;
  logic [2:0]  remain;
  logic [1:0]  shift;
  logic [2:0]  stored_step;
  logic [2:0][1:0] avail_by_lag;

  assign req_valid = ready & (reserved != 3'd4) & ~region_end;
  assign req_addr  = REGION_FIRST + {4'd0, req_word};

  // each entry clocks only while its read is in flight, so it needs no load
  // enable. The flags are clocked from the root like their gates and hold
  // while the unit is shut.
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      capture <= 4'd0;
    end else if (open) begin
      if (start) begin
        capture <= 4'd0;
      end else begin
        if (req_take)
          capture[issue_pointer] <= 1'b1;
        if (rsp_valid)
          capture[write_pointer] <= 1'b0;
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (gate_clk),
      .rst_n       (rst_n),
      .enable      (capture[index] & open),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [63:0] data;

    always_ff @(posedge entry_clk) begin
      data <= rsp_chunk;
    end

    assign entry[index] = data;
  end

  // the reader state trails the consumer by the pairs taken in the previous
  // cycle, so the window moves on registered counts only. The consumer's bits
  // start lag_bits into the reader's view: the head chunk from offset on,
  // crossing into the next chunk from offset 58.
  assign lag_bits = {lag_pairs, 1'b0};
  assign follow   = entry[read_pointer + 2'd1];

  always_comb begin
    case (offset)
      6'd58:   view = {follow[1:0], window[5:0]};
      6'd60:   view = {follow[3:0], window[3:0]};
      6'd62:   view = {follow[5:0], window[1:0]};
      default: view = window[7:0];
    endcase

    case (lag_pairs)
      2'd0:    bits = view[3:0];
      2'd1:    bits = view[5:2];
      default: bits = view[7:4];
    endcase
  end

  assign offset_next = {1'b0, offset} + {4'd0, lag_bits};
  assign pop         = offset_next[6];
  assign remain      = stored - {2'd0, pop};

  // pairs left from the consumer's position, registered for each count the
  // consumer may take
  function automatic logic [1:0] avail_after(logic [2:0] count, logic [5:0] from, logic [1:0] pairs);
    logic [6:0] position;
    logic [2:0] left;
    position = {1'b0, from} + {4'd0, pairs, 1'b0};
    left     = count - {2'd0, position[6]};
    if ((left >= 3'd2) | ((left == 3'd1) & (position[5:0] <= 6'd60)))
      return 2'd2;
    else if (left != 3'd0)
      return 2'd1;
    else
      return 2'd0;
  endfunction

  assign stored_step = remain + {2'd0, rsp_valid};

  always_comb begin
    case (lag_pairs)
      2'd0:    avail_pairs = avail_by_lag[0];
      2'd1:    avail_pairs = avail_by_lag[1];
      default: avail_pairs = avail_by_lag[2];
    endcase
    if (!aligned)
      avail_pairs = 2'd0;
  end

  // the first chunk of a stream is aligned from entry 0 a cycle after it
  // lands; later the stream runs dry only at offset 0 or 2
  assign shift = {offset_next[1], 1'b0};

  always_comb begin
    if (!aligned)
      window_next = entry[0] >> offset;
    else if ((remain == 3'd0) & rsp_valid)
      window_next = rsp_chunk >> shift;
    else if (pop)
      window_next = follow >> shift;
    else
      window_next = window >> lag_bits;
  end

  // the window moves only while unaligned, on a response or after a take
  logic window_clk;

  clock_gate u_window_gate (
    .clk         (gate_clk),
    .rst_n       (rst_n),
    .enable      (open & (~aligned | rsp_valid | (lag_pairs != 2'd0))),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= window_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready         <= 1'b0;
      seek          <= 7'd0;
      req_word      <= 4'd0;
      region_end    <= 1'b0;
      req_part      <= 3'd0;
      issue_pointer <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      stored        <= 3'd0;
      reserved      <= 3'd0;
      offset        <= 6'd0;
      aligned       <= 1'b0;
      lag_pairs     <= 2'd0;
      avail_by_lag  <= '0;
    end else if (start) begin
      ready         <= start_bit[12:6] == 7'd0;
      seek          <= start_bit[12:6];
      req_word      <= 4'd0;
      region_end    <= 1'b0;
      req_part      <= 3'd0;
      issue_pointer <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      stored        <= 3'd0;
      reserved      <= 3'd0;
      offset        <= start_bit[5:0];
      aligned       <= 1'b0;
      lag_pairs     <= 2'd0;
      avail_by_lag  <= '0;
    end else begin
      if (stored != 3'd0)
        aligned <= 1'b1;

      // first chunk of the stream, one part a cycle
      if (!ready) begin
        seek <= seek - 7'd1;
        if (seek == 7'd1)
          ready <= 1'b1;
      end

      if (req_take | !ready) begin
        if (req_part == 3'd5) begin
          req_part <= 3'd0;
          req_word <= req_word + 4'd1;
          if (req_word == 4'd15)
            region_end <= 1'b1;
        end else begin
          req_part <= req_part + 3'd1;
        end
      end

      if (req_take)
        issue_pointer <= issue_pointer + 2'd1;
      if (rsp_valid)
        write_pointer <= write_pointer + 2'd1;
      lag_pairs <= consume_pairs;
      offset    <= offset_next[5:0];
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      stored   <= stored_step;
      for (int k = 0; k < 3; k++)
        avail_by_lag[k] <= avail_after(stored_step, offset_next[5:0], 2'(k));
      reserved <= reserved + {2'd0, req_take} - {2'd0, pop};
    end
  end

endmodule
