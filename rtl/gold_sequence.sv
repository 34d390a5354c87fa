module gold_sequence #(
  parameter int STEP_BITS = 1,
  parameter int OUT_BITS  = 2
) (
  input  logic                 clk,
  input  logic                 load,
  input  logic [30:0]          load_x1,
  input  logic [30:0]          load_x2,
  input  logic                 advance,
  input  logic [STEP_BITS-1:0] step,
  output logic [OUT_BITS-1:0]  bits
);

  // step counts bit pairs, so stage t skips 2^(t+1) bits
  function automatic logic [61:0] skip(logic [61:0] state, logic [5:0] count);
    logic [46:0] x1;
    logic [46:0] x2;
    x1 = {16'd0, state[30:0]};
    x2 = {16'd0, state[61:31]};
    for (int m = 0; m < 16; m++) begin
      x1[31+m] = x1[3+m] ^ x1[m];
      x2[31+m] = x2[3+m] ^ x2[2+m] ^ x2[1+m] ^ x2[m];
    end
    return {x2[count +: 31], x1[count +: 31]};
  endfunction

  logic [61:0] state;
  logic [61:0] current;
  logic [61:0] next_state;

  assign current = load ? {load_x2, load_x1} : state;
  assign bits    = current[OUT_BITS-1:0] ^ current[31 +: OUT_BITS];

  always_comb begin
    next_state = current;
    if (advance) begin
      for (int t = STEP_BITS - 1; t >= 0; t--)
        if (step[t])
          next_state = skip(next_state, 6'(2 << t));
    end
  end

  always_ff @(posedge clk) begin
    if (load | advance)
      state <= next_state;
  end

endmodule
