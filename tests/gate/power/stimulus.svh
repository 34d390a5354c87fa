// every input of the block that the testbench drives, in one vector
`define POWER_STIMULUS {tb_tdata, tb_tkeep, tb_tuser, tb_tvalid, tb_tlast, lim_ready, \
  sci_tdata, sci_tuser, sci_tvalid, sci_tlast, rst_n, re_tready, rssi_tdata, rssi_tvalid, \
  rssi_tlast, scan_in, scan_en, test_mode, hresetn, ahb_hsel, ahb_haddr, ahb_htrans, \
  ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_hwdata}
`define POWER_STIMULUS_BITS 361

// outputs, hashed on the falling edge of their own clock. scan_out is left
// out: the RTL has no scan chains, and in the netlist it shows the last flop
// of each chain.
`define POWER_CORE_OUTPUTS {tb_tready, lim_data, lim_valid, sci_tready, re_tdata, re_tuser, \
  re_tvalid, re_tlast, rssi_tready}
`define POWER_FABRIC_OUTPUTS {ahb_hreadyout, ahb_hrdata, ahb_hresp}

// bits of the vector that the testbench moves in the nonblocking region of a
// rising clk edge (re_tready and lim_ready), counted from the right end above
`define POWER_EDGE_MASK (361'(1) << 112 | 361'(1) << 150)

// output hashes of both benches, and with +power_outputs=FILE every core output
// vector, for finding where the netlist departs from the RTL
`define POWER_OUTPUT_HASH \
  logic [63:0] core_hash   = '0; \
  logic [63:0] fabric_hash = '0; \
 \
  function automatic logic [63:0] fold(input logic [63:0] hash, input logic [255:0] value); \
    for (int word = 0; word < 4; word++) \
      hash = (hash ^ value[word*64 +: 64]) * 64'h100000001B3; \
    return hash; \
  endfunction \
 \
  always @(negedge clk) \
    core_hash <= fold(core_hash, 256'(`POWER_CORE_OUTPUTS)); \
 \
  int outputs_file = 0; \
  initial begin \
    string name; \
    if ($value$plusargs("power_outputs=%s", name)) \
      outputs_file = $fopen(name, "w"); \
  end \
 \
  always @(negedge clk) \
    if (outputs_file != 0) \
      $fwrite(outputs_file, "%0.3f %h\n", $realtime, 256'(`POWER_CORE_OUTPUTS)); \
 \
  always @(negedge hclk) \
    fabric_hash <= fold(fabric_hash, 256'(`POWER_FABRIC_OUTPUTS));
