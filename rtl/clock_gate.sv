module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Reset holds the gate open through a copy of the reset beside the gate,
  // because the shared reset net is far too slow to race the gate's early clock.
  logic reset_hold;

  (* keep *) always_ff @(posedge clk) begin
    reset_hold <= ~rst_n;
  end

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset_hold),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
