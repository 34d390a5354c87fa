// state kept as Q and starting at 0, like a register of the RTL
module DFFHQNx1_ASAP7_75t_L (output QN, input CLK, input D);
  reg state = 1'b0;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  reg open = 1'b0;
  always @* if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
