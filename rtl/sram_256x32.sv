module sram_256x32 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             req,
  input  logic             write,
  input  logic [7:0]       addr,
  input  logic [31:0]     wdata,
  output logic [31:0]     rdata
);

  // input registers beside the macro
  logic             ram_ce;
  logic             ram_we;
  logic [7:0]       ram_addr;
  logic [31:0]     ram_wdata;
  logic [31:0]     ram_rdata;
  logic             read_done;

  // address and data are clocked only with a request
  logic clk_input;

  always_ff @(posedge clk) begin
    ram_ce <= req;
    ram_we <= req & write;
  end

  clock_gate u_gate_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (req),
    .test_enable (test_enable),
    .gated_clk   (clk_input)
  );

  always_ff @(posedge clk_input) begin
    ram_addr  <= addr;
    ram_wdata <= wdata;
  end

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
 );

  // output capture register beside the macro, clocked only in the cycle after a read
  logic clk_capture;

  always_ff @(posedge clk) begin
    read_done <= ram_ce & ~ram_we;
  end

  clock_gate u_gate_capture (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_done),
    .test_enable (test_enable),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    rdata <= ram_rdata;
  end

endmodule
