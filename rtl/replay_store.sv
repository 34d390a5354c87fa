module replay_store (
  input  logic         clk,
  input  logic         root_clk,
  input  logic         gate_clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         open,
  input  logic         stage_start,
  input  logic         replay_start,
  input  logic [10:0]  beats,
  // sci chunks
  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  logic [31:0]  chunk_data,
  input  logic         chunk_last,
  output logic         stage_done,
  // symbol 0 beats
  input  logic         beat_valid,
  input  logic         beat_write,
  input  logic [15:0]  beat_data,
  input  logic         beat_last,
  output logic         beat_ready,
  output logic         write_soon,
  // word writes
  output logic         wr_valid,
  input  logic         wr_take,
  input  logic         wr_done,
  output logic [7:0]   wr_addr,
  output logic [383:0] wr_data,
  // read back for symbol 1
  output logic         rd_valid,
  input  logic         rd_take,
  output logic [7:0]   rd_addr,
  output logic [1:0]   rd_part,
  input  logic         rsp_valid,
  input  logic [127:0] rsp_chunk,
  input  logic         beat_read,
  input  logic         beat_read_last,
  output logic         read_avail,
  output logic [15:0]  read_data
);

  localparam logic [7:0] REPLAY_FIRST = 8'd136;
  localparam logic [7:0] SCI_FIRST    = 8'd205;
  localparam logic [4:0] SCI_WORDS    = 5'd16;

  // word assembly, 24 lanes of 16 bits written one cycle after the beat or chunk
  logic [383:0] collect;
  logic [23:0]  lane_enable;
  logic [31:0]  lane_data;
  logic [4:0]   slot;
  logic [3:0]   chunk_slot;
  logic [6:0]   word;
  logic [4:0]   sci_word;
  logic         replay_mode;
  logic         stage_finished;
  logic         chunk_drop;
  logic         chunk_write;
  logic         chunk_complete;
  logic         beat_complete;
  logic         word_complete;
  logic         word_settle;
  logic         word_waiting;
  logic         load_request;
  logic [7:0]   settle_addr;
  logic         settle_replay;
  logic         request_free;
  logic         collect_free;
  logic         word_moving;
  logic         request_queued;
  logic         request_replay;
  logic [6:0]   committed;

  // a finished word waits in the lanes until the request word is free; a new
  // word may start only if that word leaves the lanes before its first lane
  // is overwritten two cycles later, and may complete only once the finished
  // word is in the request word, since both share settle_addr (the last sci
  // chunk can complete a word right behind another). collect_free leaves out
  // wr_done, so that cb_req_ready does not reach the beat pipeline.
  assign request_free   = ~load_request & ~wr_valid & (~request_queued | wr_done);
  assign collect_free   = ~(word_settle | word_waiting) | (~load_request & ~wr_valid & ~request_queued);
  assign chunk_drop     = sci_word == SCI_WORDS;
  assign chunk_complete = (chunk_slot == 4'd11) | chunk_last;
  assign beat_complete  = (slot == 5'd23) | beat_last;
  assign word_moving    = word_settle | word_waiting | load_request;
  assign chunk_ready    = chunk_drop | (((chunk_slot != 4'd0) | collect_free) & (~chunk_complete | ~word_moving));
  assign beat_ready     = ((slot != 5'd0) | collect_free) & (~beat_complete | ~word_moving);
  assign chunk_write    = chunk_valid & chunk_ready & ~chunk_drop;
  assign word_complete  = (chunk_write & chunk_complete) | (beat_write & beat_complete);
  assign stage_done     = stage_finished & ~word_settle & ~word_waiting & request_free & ~request_queued;

  // reads hold back from three beats before a word completes until its write
  // is out, so that no read sits in the request slot when the write is due
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_soon <= 1'b0;
    else
      write_soon <= (slot >= 5'd20) | word_complete | word_settle | word_waiting | load_request;
  end

  // lane data clocks for any beat or chunk on offer
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (gate_clk),
    .rst_n       (rst_n),
    .enable      (open & (beat_valid | chunk_valid)),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    lane_data <= chunk_write ? chunk_data : {beat_data, beat_data};
  end

  // The lane, request and entry enables are clocked from the root like their
  // gates, because an enable from the unit's gated clock would arrive after
  // the gate's early clock. Each holds while the unit is shut, and each gate
  // also takes open.
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      lane_enable <= 24'd0;
    end else if (open) begin
      for (int lane = 0; lane < 24; lane++)
        lane_enable[lane] <= (beat_write & (slot == 5'(lane)))
                           | (chunk_write & (chunk_slot == 4'(lane / 2)));
    end
  end

  for (genvar lane = 0; lane < 24; lane++) begin : g_lane
    logic lane_clk;

    clock_gate u_lane_gate (
      .clk         (gate_clk),
      .rst_n       (rst_n),
      .enable      (lane_enable[lane] & open),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    logic [15:0] data;

    always_ff @(posedge lane_clk) begin
      data <= lane_data[16*(lane % 2) +: 16];
    end

    assign collect[16*lane +: 16] = data;
  end

  // request word, loaded once the lanes hold the whole word and the previous
  // request has gone
  logic request_clk;

  always_ff @(posedge root_clk) begin
    if (!rst_n)
      load_request <= 1'b0;
    else if (open)
      load_request <= (word_settle | word_waiting) & request_free;
  end

  clock_gate u_request_gate (
    .clk         (gate_clk),
    .rst_n       (rst_n),
    .enable      (load_request & open),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    wr_data <= collect;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot           <= 5'd0;
      chunk_slot     <= 4'd0;
      word           <= 7'd0;
      sci_word       <= 5'd0;
      replay_mode    <= 1'b0;
      stage_finished <= 1'b0;
      word_settle    <= 1'b0;
      word_waiting   <= 1'b0;
      settle_addr    <= 8'd0;
      settle_replay  <= 1'b0;
      wr_valid       <= 1'b0;
      wr_addr        <= 8'd0;
      request_queued <= 1'b0;
      request_replay <= 1'b0;
      committed      <= 7'd0;
    end else begin
      if (stage_start) begin
        chunk_slot     <= 4'd0;
        sci_word       <= 5'd0;
        stage_finished <= 1'b0;
        replay_mode    <= 1'b0;
      end else if (chunk_valid & chunk_ready) begin
        if (chunk_last)
          stage_finished <= 1'b1;
        if (chunk_write) begin
          chunk_slot <= chunk_complete ? 4'd0 : chunk_slot + 4'd1;
          if (chunk_complete)
            sci_word <= sci_word + 5'd1;
        end
      end

      if (replay_start) begin
        slot        <= 5'd0;
        word        <= 7'd0;
        committed   <= 7'd0;
        replay_mode <= 1'b1;
      end else if (beat_write) begin
        slot <= beat_complete ? 5'd0 : slot + 5'd1;
        if (beat_complete)
          word <= word + 7'd1;
      end

      // the last lane lands two cycles after the word completes
      word_settle  <= word_complete;
      if (word_settle | word_waiting)
        word_waiting <= ~request_free;
      if (word_complete) begin
        settle_addr   <= beat_write ? REPLAY_FIRST + {1'b0, word} : SCI_FIRST + {3'd0, sci_word};
        settle_replay <= beat_write;
      end

      if (load_request) begin
        wr_valid       <= 1'b1;
        wr_addr        <= settle_addr;
        request_replay <= settle_replay;
      end else if (wr_take) begin
        wr_valid       <= 1'b0;
        request_queued <= 1'b1;
      end
      if (wr_done) begin
        request_queued <= 1'b0;
        if (request_replay & replay_mode)
          committed <= committed + 7'd1;
      end
    end
  end

  // read back, three 128-bit parts a word
  logic [127:0] entry [6];
  logic [5:0]   capture;
  logic [2:0]   issue_pointer;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   stored;
  logic [2:0]   reserved;
  logic [7:0]   chunks_left;
  logic [6:0]   read_word;
  logic [2:0]   read_slot;
  logic         pop;

  assign rd_valid   = replay_mode & (chunks_left != 8'd0) & (read_word < committed) & (reserved != 3'd6);
  assign rd_addr    = REPLAY_FIRST + {1'b0, read_word};
  assign read_avail = stored != 3'd0;
  assign read_data  = entry[read_pointer][16*read_slot +: 16];
  assign pop        = beat_read & ((read_slot == 3'd7) | beat_read_last);

  // each entry clocks only while its read is in flight
  always_ff @(posedge root_clk) begin
    if (!rst_n) begin
      capture <= 6'd0;
    end else if (open) begin
      if (replay_start) begin
        capture <= 6'd0;
      end else begin
        if (rd_take)
          capture[issue_pointer] <= 1'b1;
        if (rsp_valid)
          capture[write_pointer] <= 1'b0;
      end
    end
  end

  for (genvar index = 0; index < 6; index++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;

    clock_gate u_entry_gate (
      .clk         (gate_clk),
      .rst_n       (rst_n),
      .enable      (capture[index] & open),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= rsp_chunk;
    end

    assign entry[index] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= 3'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      stored        <= 3'd0;
      reserved      <= 3'd0;
      chunks_left   <= 8'd0;
      read_word     <= 7'd0;
      rd_part       <= 2'd0;
      read_slot     <= 3'd0;
    end else if (replay_start) begin
      issue_pointer <= 3'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      stored        <= 3'd0;
      reserved      <= 3'd0;
      chunks_left   <= 8'((beats + 11'd7) >> 3);
      read_word     <= 7'd0;
      rd_part       <= 2'd0;
      read_slot     <= 3'd0;
    end else begin
      if (rd_take) begin
        chunks_left   <= chunks_left - 8'd1;
        issue_pointer <= (issue_pointer == 3'd5) ? 3'd0 : issue_pointer + 3'd1;
        if (rd_part == 2'd2) begin
          rd_part   <= 2'd0;
          read_word <= read_word + 7'd1;
        end else begin
          rd_part <= rd_part + 2'd1;
        end
      end
      if (rsp_valid)
        write_pointer <= (write_pointer == 3'd5) ? 3'd0 : write_pointer + 3'd1;
      if (beat_read)
        read_slot <= pop ? 3'd0 : read_slot + 3'd1;
      if (pop)
        read_pointer <= (read_pointer == 3'd5) ? 3'd0 : read_pointer + 3'd1;
      stored   <= stored + {2'd0, rsp_valid} - {2'd0, pop};
      reserved <= reserved + {2'd0, rd_take} - {2'd0, pop};
    end
  end

endmodule
