`timescale 1ns / 1ps

module slice_gating #(
  parameter int ROWS = 1
) (
  input logic clk
);

  localparam int Slices = 8;
  localparam int SliceBits = 48;
  localparam int ReportLimit = 8;

  // the gates sit on the clock's high phase, so they are read just after the edge
  localparam real SampleDelayNs = 0.1;

  logic [Slices-1:0]           circulant_clocks;
  logic [3:0][Slices-1:0]      parity_clocks;
  logic [ROWS-1:0][Slices-1:0] select_clocks;
  logic [ROWS-1:0][Slices-1:0] mid_clocks;
  logic [ROWS-1:0][Slices-1:0] sum_clocks;

  assign circulant_clocks = havant_sltx_tb.dut.u_ldpc_encoder.circulant_clk;
  assign parity_clocks    = havant_sltx_tb.dut.u_ldpc_encoder.parity_clk;

  for (genvar lane = 0; lane < ROWS; lane++) begin : g_lane
    assign select_clocks[lane] = havant_sltx_tb.dut.u_ldpc_encoder.g_lane[lane].u_lane.select_clk;
    assign mid_clocks[lane]    = havant_sltx_tb.dut.u_ldpc_encoder.g_lane[lane].u_lane.mid_clk;
    assign sum_clocks[lane]    = havant_sltx_tb.dut.u_ldpc_encoder.g_lane[lane].u_lane.sum_clk;
  end

  // zc of the tb under way and of the one before, 384 after a reset since
  // every slice may then hold data
  logic                        armed = 1'b0;
  int                          zc = 0;
  int                          zc_before = 384;
  int                          tbs = 0;
  longint                      active_pulses = 0;
  longint                      flush_pulses = 0;
  longint                      idle_pulses = 0;
  int                          reported = 0;
  logic [Slices-1:0]           circulant_flushed;
  logic [ROWS-1:0][Slices-1:0] mid_flushed;

  function automatic void idle_pulse(input string gate, input int slice);
    idle_pulses++;
    if (reported < ReportLimit)
      $display("GATING %0.3f ns: %s of slice %0d pulsed with zc %0d (zc %0d before)", $realtime, gate, slice, zc, zc_before);
    reported++;
  endfunction

  always @(posedge clk) begin
    #(SampleDelayNs);
    if (havant_sltx_tb.dut.u_ldpc_encoder.rst_n !== 1'b1) begin
      armed     = 1'b0;
      zc_before = 384;
    end else begin
      if (armed) begin
        for (int slice = 0; slice < Slices; slice++) begin
          if (zc > SliceBits * slice) begin
            active_pulses += circulant_clocks[slice];
            for (int k = 0; k < 4; k++)
              active_pulses += parity_clocks[k][slice];
            for (int lane = 0; lane < ROWS; lane++)
              active_pulses += select_clocks[lane][slice] + mid_clocks[lane][slice] + sum_clocks[lane][slice];
            continue;
          end

          // a slice that the tb before used may clear its circulant and
          // stage-a registers once
          if (circulant_clocks[slice]) begin
            if (zc_before > SliceBits * slice && !circulant_flushed[slice]) begin
              flush_pulses++;
              circulant_flushed[slice] = 1'b1;
            end else begin
              idle_pulse("circulant gate", slice);
            end
          end
          for (int lane = 0; lane < ROWS; lane++) begin
            if (mid_clocks[lane][slice]) begin
              if (zc_before > SliceBits * slice && !mid_flushed[lane][slice]) begin
                flush_pulses++;
                mid_flushed[lane][slice] = 1'b1;
              end else begin
                idle_pulse($sformatf("lane %0d stage-a gate", lane), slice);
              end
            end
            if (select_clocks[lane][slice])
              idle_pulse($sformatf("lane %0d select gate", lane), slice);
            if (sum_clocks[lane][slice])
              idle_pulse($sformatf("lane %0d sum gate", lane), slice);
          end
          for (int k = 0; k < 4; k++)
            if (parity_clocks[k][slice])
              idle_pulse($sformatf("parity %0d gate", k), slice);
        end
      end

      // a new tb
      if (havant_sltx_tb.dut.u_ldpc_encoder.enc_valid === 1'b1 && havant_sltx_tb.dut.u_ldpc_encoder.enc_ready === 1'b1) begin
        if (armed)
          zc_before = zc;
        zc                = int'(havant_sltx_tb.dut.u_ldpc_encoder.enc_zc);
        armed             = 1'b1;
        circulant_flushed = '0;
        mid_flushed       = '0;
        tbs++;
      end
    end
  end

  final begin
    $display("GATING tbs %0d, active pulses %0d, flush pulses %0d, idle pulses %0d", tbs, active_pulses, flush_pulses, idle_pulses);
    if (tbs == 0)
      $display("GATING FAIL no tb reached the encoder");
    else if (active_pulses == 0)
      $display("GATING FAIL no gate pulsed below zc, so the gates were not seen");
    else if (idle_pulses != 0)
      $display("GATING FAIL %0d pulses in slices above zc", idle_pulses);
    else
      $display("GATING PASS");
  end

endmodule

bind havant_sltx_tb slice_gating u_slice_gating (.*);
