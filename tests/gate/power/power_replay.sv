`timescale 1ns / 1ps
`include "stimulus.svh"

// Replays the inputs recorded on the testbench's RTL run into the netlist
// until the end of the window. The netlist counts its own toggles
// (scripts/power_monitor.py); Verilator's tracing fails on this harness.
module power_replay;

  real period_ns      = 0.9042;
  real hclk_period_ns = 2.5;
  real hclk_phase_ns;
  int  seed           = 1;

  logic [127:0] tb_tdata;
  logic [15:0]  tb_tkeep;
  logic [63:0]  tb_tuser;
  logic         tb_tvalid;
  logic         tb_tlast;
  logic         tb_tready;
  logic [63:0]  lim_data;
  logic         lim_valid;
  logic         lim_ready;
  logic [31:0]  sci_tdata;
  logic [1:0]   sci_tuser;
  logic         sci_tvalid;
  logic         sci_tlast;
  logic         sci_tready;
  logic         clk  = 1'b0;
  logic         rst_n;
  logic [63:0]  re_tdata;
  logic [7:0]   re_tuser;
  logic         re_tvalid;
  logic         re_tlast;
  logic         re_tready;
  logic [31:0]  rssi_tdata;
  logic         rssi_tvalid;
  logic         rssi_tlast;
  logic         rssi_tready;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic         scan_en;
  logic         test_mode;
  logic         hclk = 1'b0;
  logic         hresetn;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // The testbench moves re_tready and lim_ready in the nonblocking region of
  // a rising clk edge, so the netlist must see them change as a register on
  // that edge would: they come from edge_stimulus, loaded from
  // edge_next at every rising edge. Every other input changes as recorded.
  // Each variable has one driving process.
  localparam logic [`POWER_STIMULUS_BITS-1:0] EdgeMask = `POWER_EDGE_MASK;
  logic [`POWER_STIMULUS_BITS-1:0] stimulus      = '0;
  logic [`POWER_STIMULUS_BITS-1:0] edge_next     = '0;
  logic [`POWER_STIMULUS_BITS-1:0] edge_stimulus = '0;
  assign `POWER_STIMULUS = (stimulus & ~EdgeMask) | (edge_stimulus & EdgeMask);

  always @(posedge clk)
    edge_stimulus <= edge_next;

  havant_sltx dut (
    .tb_tdata      (tb_tdata),
    .tb_tkeep      (tb_tkeep),
    .tb_tuser      (tb_tuser),
    .tb_tvalid     (tb_tvalid),
    .tb_tlast      (tb_tlast),
    .tb_tready     (tb_tready),
    .lim_data      (lim_data),
    .lim_valid     (lim_valid),
    .lim_ready     (lim_ready),
    .sci_tdata     (sci_tdata),
    .sci_tuser     (sci_tuser),
    .sci_tvalid    (sci_tvalid),
    .sci_tlast     (sci_tlast),
    .sci_tready    (sci_tready),
    .clk           (clk),
    .rst_n         (rst_n),
    .re_tdata      (re_tdata),
    .re_tuser      (re_tuser),
    .re_tvalid     (re_tvalid),
    .re_tlast      (re_tlast),
    .re_tready     (re_tready),
    .rssi_tdata    (rssi_tdata),
    .rssi_tvalid   (rssi_tvalid),
    .rssi_tlast    (rssi_tlast),
    .rssi_tready   (rssi_tready),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );


  // Clocks exactly as the testbench makes them, so that every edge falls on
  // the same picosecond. Plain processes without tasks or forks, since the
  // simulator's tracing fails on forked tasks with local variables.
  real clk_edge_ns  = 0.0;
  real hclk_edge_ns = 0.0;

  initial begin
    real fraction;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    fraction      = seed * 0.6180339887;
    fraction      = fraction - $floor(fraction);
    hclk_phase_ns = 0.1373 + fraction * hclk_period_ns;
    hclk_edge_ns  = hclk_phase_ns;
  end

  initial begin
    #0;
    forever begin
      clk_edge_ns = clk_edge_ns + period_ns / 2.0;
      #(clk_edge_ns - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    #0;
    forever begin
      #(hclk_edge_ns - $realtime);
      hclk         = ~hclk;
      hclk_edge_ns = hclk_edge_ns + hclk_period_ns / 2.0;
    end
  end

  `POWER_OUTPUT_HASH

  // Changes come 1 ps early at the latest. A change of an edge bit is
  // written to edge_next before its edge; the others are applied at their time.
  initial begin
    string stimulus_file;
    int    file;
    real   time_ns;
    logic [`POWER_STIMULUS_BITS-1:0] value;
    if (!$value$plusargs("power_stimulus=%s", stimulus_file)) begin
      $display("REPLAY FAIL: +power_stimulus is needed");
      $finish;
    end
    file = $fopen(stimulus_file, "r");
    if (file == 0) begin
      $display("REPLAY FAIL: no stimulus file %s", stimulus_file);
      $finish;
    end
    while ($fscanf(file, "%f %h\n", time_ns, value) == 2) begin
      if (time_ns - 0.001 > $realtime)
        #(time_ns - 0.001 - $realtime);
      edge_next = value;
      if (time_ns > $realtime)
        #(time_ns - $realtime);
      stimulus = value;
    end
  end

  initial begin
    real end_ns;
    if ($value$plusargs("power_end_ns=%f", end_ns)) begin
      #(end_ns + 0.001);
      $display("POWER HASH %h %h", core_hash, fabric_hash);
      $dumpflush;
      $finish;
    end
  end

endmodule
