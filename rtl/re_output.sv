module re_output (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        open,
  input  logic        hold,
  output logic        advance,
  output logic        skid_valid,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_user,
  input  logic        in_last,
  output logic        busy,
  output logic [63:0] re_tdata,
  output logic [7:0]  re_tuser,
  output logic        re_tvalid,
  output logic        re_tlast,
  input  logic        re_tready
);

  logic [63:0] skid_data;
  logic [7:0]  skid_user;
  logic        skid_last;
  logic        push;

  // re_tready reaches only the skid control below and the two gates
  assign advance = ~skid_valid & ~hold;
  assign push    = advance & in_valid;
  assign busy    = re_tvalid | skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      re_tvalid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (re_tready) begin
        re_tvalid  <= 1'b1;
        skid_valid <= 1'b0;
      end
    end else if (push) begin
      if (re_tvalid & ~re_tready)
        skid_valid <= 1'b1;
      else
        re_tvalid <= 1'b1;
    end else if (re_tready) begin
      re_tvalid <= 1'b0;
    end
  end

  // data gates
  // re_tready passes through at most two gates to each enable, so that the
  // port's input delay still leaves the gate its setup.
  logic pin_clk;
  logic skid_clk;
  logic pin_enable;
  logic skid_enable;

  assign pin_enable  = open & (skid_valid | in_valid) & (re_tready | ~re_tvalid);
  assign skid_enable = open & in_valid & ~skid_valid & re_tvalid & ~re_tready;

  clock_gate u_pin_gate (
    .clk         (root_clk),
    .rst_n       (rst_n),
    .enable      (pin_enable),
    .test_enable (test_enable),
    .gated_clk   (pin_clk)
  );

  clock_gate u_skid_gate (
    .clk         (root_clk),
    .rst_n       (rst_n),
    .enable      (skid_enable),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  // pin register
  always_ff @(posedge pin_clk) begin
    if (skid_valid) begin
      if (re_tready) begin
        re_tdata <= skid_data;
        re_tuser <= skid_user;
        re_tlast <= skid_last;
      end
    end else if (push & ~(re_tvalid & ~re_tready)) begin
      re_tdata <= in_data;
      re_tuser <= in_user;
      re_tlast <= in_last;
    end
  end

  // skid register
  always_ff @(posedge skid_clk) begin
    if (~skid_valid & push & re_tvalid & ~re_tready) begin
      skid_data <= in_data;
      skid_user <= in_user;
      skid_last <= in_last;
    end
  end

endmodule
