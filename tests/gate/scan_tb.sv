`timescale 1ns/1ps

// chain length and inversion are measured here too, as the shortest delay and
// polarity at which scan_out repeats scan_in, so that trace and simulation check each other
module scan_tb;

  localparam int CHAINS = `CHAINS;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 16384;
  localparam real HALF_PERIOD = 5.0;

  // scan mode from time zero, outputs never taken
  localparam logic       READY_START   = 1'b0;
  localparam logic       RESET_N_START = 1'b1;
  localparam logic       TEST_START    = 1'b1;
  localparam logic [2:0] HSIZE_START   = 3'd0;

  `include "tests/gate/block_ports.svh"

  havant_sltx dut (.*);

  int length [CHAINS];
  int invert [CHAINS];
  int compared [CHAINS], mismatches [CHAINS], unknown [CHAINS], first [CHAINS];
  int measured_length [CHAINS], measured_invert [CHAINS];
  string detail [CHAINS];
  logic [CHAINS-1:0] history [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int cycle = 0;
  int longest = 0;
  logic [63:0] prbs = 64'h9e3779b97f4a7c15;

  function automatic logic [CHAINS-1:0] next_prbs();
    prbs ^= prbs << 13;
    prbs ^= prbs >> 7;
    prbs ^= prbs << 17;
    return prbs[CHAINS-1:0];
  endfunction

  // one shift: data in while the clocks are low, both clocks rise together,
  // scan_out read late in the high phase
  task automatic shift(input logic [CHAINS-1:0] bits);
    logic expected, got;
    scan_in[CHAINS-1:0] = bits;
    history[cycle] = bits;
    #(HALF_PERIOD) clk = 1; hclk = 1;
    #(HALF_PERIOD - 1.0);
    seen[cycle] = scan_out[CHAINS-1:0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle < length[chain] - 1)
        continue;
      expected = history[cycle - length[chain] + 1][chain] ^ invert[chain][0];
      got = scan_out[chain];
      compared[chain]++;
      if (got !== expected) begin
        mismatches[chain]++;
        if ($isunknown(got))
          unknown[chain]++;
        if (first[chain] < 0) begin
          first[chain] = cycle;
          detail[chain] = $sformatf("expected %b got %b", expected, got);
        end
      end
    end
    #1.0 clk = 0; hclk = 0;
    cycle++;
    if (cycle % 1000 == 0)
      begin $display("shift %0d", cycle); $fflush(); end
  endtask

  initial begin
    string path;
    int file, count, span;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d %d", length[chain], invert[chain]);
      if (count != 2 || length[chain] < 1)
        $fatal(1, "%s: no length for chain %0d", path, chain);
      if (length[chain] > longest)
        longest = length[chain];
      first[chain] = -1;
      measured_length[chain] = -1;
      measured_invert[chain] = -1;
    end
    $fclose(file);
    span = longest + MARGIN;
    if (2 * span > MAX_CYCLES)
      $fatal(1, "chains of %0d flops are longer than the bench allows", longest);

    repeat (2 * span)
      shift(next_prbs());

    // the length and inversion seen at scan_out
    for (int chain = 0; chain < CHAINS; chain++)
      for (int delay = 1; delay <= span && measured_length[chain] < 0; delay++) begin
        logic polarity, match;
        polarity = seen[delay - 1][chain] ^ history[0][chain];
        match = !$isunknown(polarity);
        for (int step = delay - 1; step < cycle && match; step++)
          match = seen[step][chain] === (history[step - delay + 1][chain] ^ polarity);
        if (match) begin
          measured_length[chain] = delay;
          measured_invert[chain] = polarity;
        end
      end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d length %0d compared %0d mismatches %0d unknown %0d first %0d measured %0d %0d %s",
               chain, length[chain], compared[chain], mismatches[chain], unknown[chain], first[chain],
               measured_length[chain], measured_invert[chain], detail[chain]);
    $display("scan_tb done after %0d shifts", cycle);
    $finish;
  end

endmodule
