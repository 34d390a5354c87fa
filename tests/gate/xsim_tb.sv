`timescale 1ns/1ps

// an unknown counts only if it lasts 1 ps, so that zero-delay glitches within
// a time step do not
module xsim_tb;

  localparam real CLK_HALF = 0.4521;
  localparam real HCLK_HALF = 1.25;

  // both resets low from time zero, outputs always taken
  localparam logic       READY_START   = 1'b1;
  localparam logic       RESET_N_START = 1'b0;
  localparam logic       TEST_START    = 1'b0;
  localparam logic [2:0] HSIZE_START   = 3'd2;

  `include "tests/gate/block_ports.svh"

  havant_sltx dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // checking starts in each domain when its reset is released
  logic check_clk = 0, check_hclk = 0;
  realtime release_clk = -1, release_hclk = -1;
  int reset_cycles = 16, run_cycles = 600;
  logic reset = 1;

  `define CONTROL(signal, domain) \
    int signal``_unknown = 0; \
    realtime signal``_first = -1; \
    logic signal``_at_release; \
    always @(posedge check_``domain) signal``_at_release = signal; \
    always @(signal or posedge check_``domain) \
      if (check_``domain) begin \
        #0.001; \
        if ($isunknown(signal)) begin \
          signal``_unknown++; \
          if (signal``_first < 0) signal``_first = $realtime; \
        end \
      end
  `define REPORT(signal, domain) \
    $display("control %s %s unknown %0d first %0.3f at_release %b final %b", `"signal`", `"domain`", \
             signal``_unknown, signal``_first, signal``_at_release, signal);
  `define OTHER(signal) \
    $display("other %s %s", `"signal`", $isunknown(signal) ? "unknown" : "known");

  `include "xsim_outputs.svh"

  initial begin
    reset = !$test$plusargs("no_reset");
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    rst_n = !reset;
    hresetn = !reset;
    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        @(negedge clk) rst_n = 1;
        release_clk = $realtime;
        check_clk = 1;
      end
      begin
        repeat (reset_cycles) @(posedge hclk);
        @(negedge hclk) hresetn = 1;
        release_hclk = $realtime;
        check_hclk = 1;
      end
    join
    if (reset)
      $display("checking clk outputs from %0.3f ns and hclk outputs from %0.3f ns, resets held low for %0d cycles",
               release_clk, release_hclk, reset_cycles);
    else
      $display("checking clk outputs from %0.3f ns and hclk outputs from %0.3f ns, no reset applied",
               release_clk, release_hclk);
    repeat (run_cycles) @(posedge clk);
    #(CLK_HALF);
    `REPORTS
    $display("xsim_tb done at %0.3f ns", $realtime);
    $finish;
  end

endmodule
