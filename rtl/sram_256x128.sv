module sram_256x128 (
  input  logic             clk,
  input  logic             clk_port,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             req,
  input  logic             write,
  input  logic [7:0]       addr,
  input  logic [127:0]     wdata,
  output logic [127:0]     rdata
);

  // input registers beside the macro
  logic             ram_ce;
  logic             ram_we;
  logic [7:0]       ram_addr;
  logic [127:0]     ram_wdata;
  logic [127:0]     ram_rdata;
  logic             read_done;

  always_ff @(posedge clk_port) begin
    ram_ce <= req;
    ram_we <= req & write;
    if (req) begin
      ram_addr  <= addr;
      ram_wdata <= wdata;
    end
  end

  fakeram_256x128 u_ram (
    .clk     (clk_port),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
 );

  // output capture register beside the macro, clocked only in the cycle after a read
  logic clk_capture;

  always_ff @(posedge clk_port) begin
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
