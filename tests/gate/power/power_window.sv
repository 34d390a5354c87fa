`include "stimulus.svh"

// Bound into the testbench on its RTL run. Finds the window, records every
// input change up to its end and hashes the outputs, for the replay on the
// netlist.
module power_window (
  input logic         clk,
  input logic         hclk,
  input logic [127:0] tb_tdata,
  input logic [15:0]  tb_tkeep,
  input logic [63:0]  tb_tuser,
  input logic         tb_tvalid,
  input logic         tb_tlast,
  input logic         tb_tready,
  input logic [63:0]  lim_data,
  input logic         lim_valid,
  input logic         lim_ready,
  input logic [31:0]  sci_tdata,
  input logic [1:0]   sci_tuser,
  input logic         sci_tvalid,
  input logic         sci_tlast,
  input logic         sci_tready,
  input logic         rst_n,
  input logic [63:0]  re_tdata,
  input logic [7:0]   re_tuser,
  input logic         re_tvalid,
  input logic         re_tlast,
  input logic         re_tready,
  input logic [31:0]  rssi_tdata,
  input logic         rssi_tvalid,
  input logic         rssi_tlast,
  input logic         rssi_tready,
  input logic [11:0]  scan_in,
  input logic [11:0]  scan_out,
  input logic         scan_en,
  input logic         test_mode,
  input logic         hresetn,
  input logic         ahb_hsel,
  input logic [15:0]  ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic [2:0]   ahb_hsize,
  input logic [2:0]   ahb_hburst,
  input logic [3:0]   ahb_hprot,
  input logic         ahb_hmastlock,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hreadyout,
  input logic [31:0]  ahb_hrdata,
  input logic         ahb_hresp
);

  string  stimulus_file = "";
  int     stimulus      = 0;
  int     after_re      = 0;
  int     after_rssi    = 0;
  int     window_cycles = 0;
  longint re_beats      = 0;
  longint tb_beats      = 0;
  longint rssi_beats    = 0;
  longint cycle         = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b1 && re_tvalid === 1'b1 && re_tready === 1'b1)
      re_beats <= re_beats + 1;
    if (rst_n === 1'b1 && tb_tvalid === 1'b1 && tb_tready === 1'b1)
      tb_beats <= tb_beats + 1;
    if (rst_n === 1'b1 && rssi_tvalid === 1'b1 && rssi_tready === 1'b1)
      rssi_beats <= rssi_beats + 1;
  end

  // input changes, with the values at time zero first
  initial begin
    if ($value$plusargs("power_stimulus=%s", stimulus_file)) begin
      stimulus = $fopen(stimulus_file, "w");
      $fwrite(stimulus, "%0.3f %h\n", $realtime, `POWER_STIMULUS);
    end
  end

  always @(`POWER_STIMULUS)
    if (stimulus != 0)
      $fwrite(stimulus, "%0.3f %h\n", $realtime, `POWER_STIMULUS);

  `POWER_OUTPUT_HASH

  initial begin
    longint  start_cycle;
    longint  start_re;
    longint  start_tb;
    longint  start_rssi;
    realtime start_time;
    string   name;
    if ($value$plusargs("power_stimulus=%s", name)) begin
      void'($value$plusargs("power_after_re=%d", after_re));
      void'($value$plusargs("power_after_rssi=%d", after_rssi));
      void'($value$plusargs("power_cycles=%d", window_cycles));
      if (window_cycles <= 0) begin
        $display("POWER WINDOW FAIL: +power_cycles must be positive");
        $finish;
      end

      wait (re_beats >= after_re && rssi_beats >= after_rssi);
      @(posedge clk);
      start_cycle = cycle;
      start_re    = re_beats;
      start_tb    = tb_beats;
      start_rssi  = rssi_beats;
      start_time  = $realtime;

      repeat (window_cycles) @(posedge clk);
      $display("POWER WINDOW start %0.3f end %0.3f cycles %0d re_beats %0d tb_beats %0d rssi_beats %0d",
               start_time, $realtime, cycle - start_cycle, re_beats - start_re, tb_beats - start_tb,
               rssi_beats - start_rssi);
      #0.001;
      $display("POWER HASH %h %h", core_hash, fabric_hash);
      $fclose(stimulus);
      $finish;
    end
  end

endmodule

bind havant_sltx_tb power_window u_power_window (.*);
