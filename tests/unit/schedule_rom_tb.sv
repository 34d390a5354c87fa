`timescale 1ns/1ps

module schedule_rom_tb;

  localparam int Rows = 1;
  localparam int Entries1 = 276;
  localparam int Entries2 = 161;

  typedef struct packed {
    logic            source_parity;
    logic [4:0]      source_index;
    logic            copy;
    logic            group_first;
    logic            group_last;
    logic            negate;
    logic            extension;
    logic            last;
    logic [Rows-1:0] present;
    logic [Rows-1:0] lane_first;
    logic [Rows-1:0] result_lanes;
    logic            dest_parity;
    logic            dest_coded;
    logic [1:0]      parity_slot;
    logic [6:0]      coded_column;
    logic [5:0]      base_row;
  } word_t;

  typedef logic [13:0][Rows-1:0][8:0] shift_t;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic       restart = 1'b0;
  logic       bg2 = 1'b0;
  logic [2:0] set_index = '0;
  logic [8:0] restart_index = '0;
  logic       advance = 1'b0;
  logic       fetched = 1'b0;
  word_t      dut_word;
  shift_t     dut_shift;

  ldpc_schedule_rom #(
    .PARITY_ROWS (Rows)
  ) dut (
    .clk           (clk),
    .restart       (restart),
    .bg2           (bg2),
    .set_index     (set_index),
    .restart_index (restart_index),
    .advance       (advance),
    .fetched       (fetched),
    .source_parity (dut_word.source_parity),
    .source_index  (dut_word.source_index),
    .copy          (dut_word.copy),
    .group_first   (dut_word.group_first),
    .group_last    (dut_word.group_last),
    .negate        (dut_word.negate),
    .extension     (dut_word.extension),
    .last          (dut_word.last),
    .present       (dut_word.present),
    .lane_first    (dut_word.lane_first),
    .result_lanes  (dut_word.result_lanes),
    .dest_parity   (dut_word.dest_parity),
    .dest_coded    (dut_word.dest_coded),
    .parity_slot   (dut_word.parity_slot),
    .coded_column  (dut_word.coded_column),
    .base_row      (dut_word.base_row),
    .shift         (dut_shift)
  );

  // a second copy is restarted in every cycle at the model's address, so it
  // reads the table without the address walk under test. it takes the same
  // fetched and set_index, so its shifts are those of the model's entry.
  logic       expected_bg2 = 1'b0;
  logic [8:0] expected_index = '0;
  word_t      expected_word;
  shift_t     expected_shift;

  ldpc_schedule_rom #(
    .PARITY_ROWS (Rows)
  ) reference (
    .clk           (clk),
    .restart       (1'b1),
    .bg2           (expected_bg2),
    .set_index     (set_index),
    .restart_index (expected_index),
    .advance       (1'b0),
    .fetched       (fetched),
    .source_parity (expected_word.source_parity),
    .source_index  (expected_word.source_index),
    .copy          (expected_word.copy),
    .group_first   (expected_word.group_first),
    .group_last    (expected_word.group_last),
    .negate        (expected_word.negate),
    .extension     (expected_word.extension),
    .last          (expected_word.last),
    .present       (expected_word.present),
    .lane_first    (expected_word.lane_first),
    .result_lanes  (expected_word.result_lanes),
    .dest_parity   (expected_word.dest_parity),
    .dest_coded    (expected_word.dest_coded),
    .parity_slot   (expected_word.parity_slot),
    .coded_column  (expected_word.coded_column),
    .base_row      (expected_word.base_row),
    .shift         (expected_shift)
  );

  function automatic int entries(input logic graph);
    return graph ? Entries2 : Entries1;
  endfunction

  // one hold in sixteen is long
  function automatic int hold_length();
    return ($urandom_range(0, 15) != 0) ? $urandom_range(1, 8) : $urandom_range(20, 200);
  endfunction

  int unsigned seed = 1;
  int          cycles = 200000;

  // model of the address walk
  logic graph = 1'b0;
  int   index = 0;
  logic held = 1'b0;
  logic was_held = 1'b0;
  logic entry_known = 1'b0;

  int    run_left = 0;
  int    run_kind = 0;
  word_t previous;

  int errors = 0;
  int hold_errors = 0;
  int size_errors = 0;
  int restarts = 0;
  int advances = 0;
  int holds = 0;
  int last_holds = 0;
  int last_hold_runs = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // check
      if (cycle > 0) begin
        if (dut_word !== expected_word || (entry_known && dut_shift !== expected_shift)) begin
          errors++;
          if (errors <= 5)
            $display("cycle %0d: base graph %0d entry %0d%s, word %h shift %h, expected %h shift %h",
                     cycle, graph + 1, index, held ? " held" : "", dut_word, dut_shift, expected_word, expected_shift);
        end
        if (held) begin
          holds++;
          if (index % 16 == 15) begin
            last_holds++;
            if (!was_held)
              last_hold_runs++;
          end
          if (dut_word !== previous) begin
            hold_errors++;
            if (hold_errors <= 5)
              $display("cycle %0d: base graph %0d entry %0d held, word %h changed from %h",
                       cycle, graph + 1, index, dut_word, previous);
          end
        end
        if (expected_word.last !== (index == entries(graph) - 1))
          size_errors++;
        previous = dut_word;
      end
      was_held = held;
      entry_known |= fetched;

      // next inputs
      restart       = 1'b0;
      advance       = 1'b0;
      fetched       = (cycle > 0) && $urandom_range(0, 1) == 1;
      bg2           = 1'($urandom_range(0, 1));
      restart_index = 9'($urandom_range(0, 511));

      // an advance onto the last low position is often followed by a hold
      if (!held && index % 16 == 15 && $urandom_range(0, 1) == 1) begin
        run_kind = 1;
        run_left = hold_length();
      end

      if (cycle == 0 || (run_left == 0 && $urandom_range(0, 7) == 0)
          || (index == entries(graph) && $urandom_range(0, 1) == 0)) begin
        restart   = 1'b1;
        graph     = 1'($urandom_range(0, 1));
        index     = $urandom_range(0, entries(graph) - 1);
        if ($urandom_range(0, 3) == 0)
          index = 16 * $urandom_range(0, (entries(graph) - 16) / 16) + 15;
        bg2           = graph;
        restart_index = 9'(index);
        set_index     = 3'($urandom_range(0, 7));
        run_left      = 0;
        restarts++;
      end else begin
        if (run_left == 0) begin
          run_kind = ($urandom_range(0, 3) == 0) ? 1 : 2 * $urandom_range(0, 1);
          run_left = (run_kind == 1) ? hold_length() : $urandom_range(1, 24);
        end
        run_left--;
        advance = (run_kind == 0) || (run_kind == 2 && $urandom_range(0, 1) == 1);

        // the walk stops one past the last entry, where the encoder's prefetch stops
        if (index == entries(graph))
          advance = 1'b0;
        if (advance) begin
          index++;
          advances++;
        end
      end

      held           = !restart && !advance;
      expected_bg2   = graph;
      expected_index = 9'(index);
    end

    if (errors == 0 && hold_errors == 0 && size_errors == 0) begin
      $display("PASS schedule_rom: %0d cycles, %0d restarts, %0d advances, %0d held cycles, %0d of them at low position 15 in %0d holds",
               cycles, restarts, advances, holds, last_holds, last_hold_runs);
    end else begin
      $display("FAIL schedule_rom: %0d of %0d cycles differ from the restarted copy, %0d of %0d held cycles changed the word (%0d at low position 15 in %0d holds), %0d last flags misplaced",
               errors, cycles, hold_errors, holds, last_holds, last_hold_runs, size_errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
