module rate_match_extract #(
  parameter int CHUNK = 64
) (
  input  logic             clk,
  input  logic             clk_unit,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [383:0]     in_word,
  input  logic [8:0]       in_off,
  input  logic [6:0]       in_len,
  input  logic [2:0]       in_id,
  input  logic             narrow,
  input  logic [5:0]       zc,
  output logic             out_valid,
  output logic [CHUNK-1:0] out_data,
  output logic [6:0]       out_len,
  output logic [2:0]       out_id,
  output logic             soon_valid,
  output logic [2:0]       soon_id,
  output logic             busy
);

  // coarse shift by 32-bit steps
  logic                 coarse_valid;
  logic [CHUNK+30:0]    coarse;
  logic [4:0]           fine_off;
  logic [6:0]           coarse_len;
  logic [2:0]           coarse_id;
  logic [CHUNK+510:0]   padded;
  logic [CHUNK+254:0]   shift256;
  logic [CHUNK+126:0]   shift128;
  logic [CHUNK+62:0]    shift64;
  logic [CHUNK+30:0]    shift32;

  // each level keeps only the bits that a later level can still reach
  assign padded = {{(CHUNK + 127){1'b0}}, in_word};
  assign shift256 = in_off[8] ? padded[CHUNK+510:256] : padded[CHUNK+254:0];
  assign shift128 = in_off[7] ? shift256[CHUNK+254:128] : shift256[CHUNK+126:0];
  assign shift64 = in_off[6] ? shift128[CHUNK+126:64] : shift128[CHUNK+62:0];
  assign shift32 = in_off[5] ? shift64[CHUNK+62:32] : shift64[CHUNK+30:0];

  // three short columns side by side, each SRAM holding one of them in its low bits
  logic [31:0]       zc_mask;
  logic [CHUNK+30:0] column0;
  logic [CHUNK+30:0] column1;
  logic [CHUNK+30:0] column2;
  logic [CHUNK+30:0] joined;

  always_comb begin
    for (int i = 0; i < 32; i++)
      zc_mask[i] = 6'(i) < zc;
  end

  assign column0 = (CHUNK + 31)'(in_word[31:0] & zc_mask);
  assign column1 = (CHUNK + 31)'(in_word[159:128] & zc_mask) << zc;
  assign column2 = (CHUNK + 31)'(in_word[287:256]) << {zc, 1'b0};
  assign joined = column0 | column1 | column2;

  always_ff @(posedge clk_unit) begin
    if (!rst_n)
      coarse_valid <= 1'b0;
    else
      coarse_valid <= in_valid;
  end

  // each stage is clocked only when a word arrives for it
  logic clk_coarse;
  logic clk_fine;

  clock_gate u_gate_coarse (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_coarse)
  );

  clock_gate u_gate_fine (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (coarse_valid),
    .test_enable (test_enable),
    .gated_clk   (clk_fine)
  );

  always_ff @(posedge clk_coarse) begin
    coarse     <= narrow ? joined : shift32;
    fine_off   <= in_off[4:0];
    coarse_len <= in_len;
    coarse_id  <= in_id;
  end

  // fine shift by bits
  logic [CHUNK+14:0] shift16;
  logic [CHUNK+6:0]  shift8;
  logic [CHUNK+2:0]  shift4;
  logic [CHUNK:0]    shift2;
  logic [CHUNK-1:0]  shift1;

  assign shift16 = fine_off[4] ? coarse[CHUNK+30:16] : coarse[CHUNK+14:0];
  assign shift8 = fine_off[3] ? shift16[CHUNK+14:8] : shift16[CHUNK+6:0];
  assign shift4 = fine_off[2] ? shift8[CHUNK+6:4] : shift8[CHUNK+2:0];
  assign shift2 = fine_off[1] ? shift4[CHUNK+2:2] : shift4[CHUNK:0];
  assign shift1 = fine_off[0] ? shift2[CHUNK:1] : shift2[CHUNK-1:0];

  always_ff @(posedge clk_unit) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= coarse_valid;
  end

  always_ff @(posedge clk_fine) begin
    out_data <= shift1;
    out_len  <= coarse_len;
    out_id   <= coarse_id;
  end

  assign soon_valid = coarse_valid;
  assign soon_id = coarse_id;
  assign busy = coarse_valid || out_valid;

endmodule
