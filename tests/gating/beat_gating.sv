`timescale 1ns / 1ps

module beat_gating (
  input logic clk
);

  localparam int ReportLimit = 8;

  // the gate sits on the clock's high phase, so it is read just after the edge
  localparam real SampleDelayNs = 0.1;

  logic beat_clock;
  logic gate_reset_n;
  logic mapped;
  logic advance;

  assign beat_clock   = havant_sltx_tb.dut.u_symbol_builder.u_re_fetch.beat_clk;
  assign gate_reset_n = havant_sltx_tb.dut.u_symbol_builder.u_re_fetch.rst_n;
  assign mapped       = havant_sltx_tb.dut.u_symbol_builder.u_re_fetch.m_valid;
  assign advance      = havant_sltx_tb.dut.u_symbol_builder.u_re_fetch.advance;

  // The load condition is taken mid-cycle, when the enable is settled, and
  // judged against the pulse at the next edge. The gate also opens for the
  // reset, so a pulse after a cycle in reset is not judged.
  logic   loads = 1'b0;
  logic   resetting = 1'b1;
  longint load_pulses = 0;
  longint spare_pulses = 0;
  int     reported = 0;

  always @(negedge clk) begin
    resetting = gate_reset_n !== 1'b1;
    loads     = (mapped === 1'b1) && (advance === 1'b1);
  end

  always @(posedge clk) begin
    #(SampleDelayNs);
    if (!resetting && gate_reset_n === 1'b1 && beat_clock === 1'b1) begin
      if (loads) begin
        load_pulses++;
      end else begin
        spare_pulses++;
        if (reported < ReportLimit)
          $display("GATING %0.3f ns: fetched-beat gate pulsed with no mapped beat taken", $realtime);
        reported++;
      end
    end
  end

  final begin
    $display("GATING beat loads %0d, spare beat pulses %0d", load_pulses, spare_pulses);
    if (load_pulses == 0)
      $display("GATING BEAT FAIL no fetched beat was loaded, so the gate was not seen");
    else if (spare_pulses != 0)
      $display("GATING BEAT FAIL %0d fetched-beat pulses with no mapped beat", spare_pulses);
    else
      $display("GATING BEAT PASS");
  end

endmodule

bind havant_sltx_tb beat_gating u_beat_gating (.*);
