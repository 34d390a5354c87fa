`timescale 1ns / 1ps

module havant_sltx_tb;

  localparam int MAX_REGS  = 4096;
  localparam int MAX_STEPS = 4096;
  localparam int MAX_TB    = 65536;
  localparam int MAX_SCI   = 32768;
  localparam int MAX_RSSI  = 16384;
  localparam int MAX_RE    = 1048576;
  localparam int MAX_LIM   = 4096;

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;

  localparam logic [15:0] ID_ADDR           = 16'h000;
  localparam logic [15:0] SL_CONFIG_ADDR    = 16'h004;
  localparam logic [15:0] DMRS_ID_ADDR      = 16'h008;
  localparam logic [15:0] PATHLOSS_ADDR     = 16'h018;
  localparam logic [15:0] LIMIT_INDEX_ADDR  = 16'h01C;
  localparam logic [15:0] LIMIT_LO_ADDR     = 16'h020;
  localparam logic [15:0] LIMIT_HI_ADDR     = 16'h024;
  localparam logic [15:0] STATUS_ADDR       = 16'h028;
  localparam logic [15:0] CBR_STATUS_ADDR   = 16'h02C;
  localparam logic [15:0] CR_STATUS_ADDR    = 16'h030;
  localparam logic [15:0] TB_COUNT_ADDR     = 16'h034;
  localparam logic [15:0] DROP_COUNT_ADDR   = 16'h038;

  localparam logic [31:0] ID_VALUE = 32'h534C5458;

  // the bridge sees the core leave reset through two synchronizers, so ERROR is
  // allowed this long after rst_n rises (3 clk, 4 hclk and some margin)
  localparam real CORE_RESET_LAG_NS = 20.0;

  // inputs change this long after a clock edge, since Verilator can show a change
  // made on the edge to the design's registers at that same edge
  localparam real DRIVE_DELAY_NS = 0.05;

  // run options
  string case_name = "";
  string case_dir  = "";
  string test_name = "";
  real   period_ns      = 0.9042;
  real   hclk_period_ns = 2.5;
  real   hclk_phase_ns  = 0.0;
  real   sweep_fraction = 0.0;
  real   core_release_ns = 0.0;
  int    seed       = 1;
  int    stall      = 0;
  int    idle_limit = 20000;
  int    quiet      = 2000;
  int    ready_one_in = 0;
  longint max_cycles = 0;

  // ports
  logic [127:0] tb_tdata   = '0;
  logic [15:0]  tb_tkeep   = '0;
  logic [63:0]  tb_tuser   = '0;
  logic         tb_tvalid  = 1'b0;
  logic         tb_tlast   = 1'b0;
  logic         tb_tready;
  logic [63:0]  lim_data;
  logic         lim_valid;
  logic         lim_ready  = 1'b1;
  logic [31:0]  sci_tdata  = '0;
  logic [1:0]   sci_tuser  = '0;
  logic         sci_tvalid = 1'b0;
  logic         sci_tlast  = 1'b0;
  logic         sci_tready;
  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic [63:0]  re_tdata;
  logic [7:0]   re_tuser;
  logic         re_tvalid;
  logic         re_tlast;
  logic         re_tready  = 1'b1;
  logic [31:0]  rssi_tdata  = '0;
  logic         rssi_tvalid = 1'b0;
  logic         rssi_tlast  = 1'b0;
  logic         rssi_tready;
  logic [11:0]  scan_in   = '0;
  logic [11:0]  scan_out;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic         hclk      = 1'b0;
  logic         hresetn   = 1'b0;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // one slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  stream_check #(.WIDTH(73), .NAME("re_")) u_re_rules (
    .clk     (clk),
    .rst_n   (rst_n),
    .valid   (re_tvalid),
    .ready   (re_tready),
    .payload ({re_tlast, re_tuser, re_tdata})
  );

  stream_check #(.WIDTH(64), .NAME("lim_")) u_lim_rules (
    .clk     (clk),
    .rst_n   (rst_n),
    .valid   (lim_valid),
    .ready   (lim_ready),
    .payload (lim_data)
  );

  // stop at the first fault
  task automatic stop(input string message);
    $display("%0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // random numbers, one xorshift state for each process
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] seeded(input int stream);
    logic [31:0] x;
    x = 32'h9E3779B9 * (seed + 1) + 32'h7F4A7C15 * (stream + 1);
    if (x == 0)
      x = 32'h1234567;
    repeat (4) x = next_random(x);
    return x;
  endfunction

  // options
  task automatic read_options;
    real fraction;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("idle_limit=%d", idle_limit));
    void'($value$plusargs("quiet=%d", quiet));
    void'($value$plusargs("ready_one_in=%d", ready_one_in));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (period_ns <= 0.0)
      stop("+period_ns must be positive");

    // hclk phase against clk changes with the seed and is never a whole number of ps
    fraction       = seed * 0.6180339887;
    fraction       = fraction - $floor(fraction);
    hclk_phase_ns  = 0.1373 + fraction * hclk_period_ns;
    fraction       = seed * 0.4142135624;
    sweep_fraction = fraction - $floor(fraction);
    if (case_name != "")
      case_dir = {"tests/cases/", case_name};
  endtask

  // clocks
  task automatic run_clk;
    real edge_ns;
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + period_ns / 2.0;
      #(edge_ns - $realtime);
      clk = ~clk;
    end
  endtask

  task automatic run_hclk;
    real edge_ns;
    edge_ns = hclk_phase_ns;
    forever begin
      #(edge_ns - $realtime);
      hclk    = ~hclk;
      edge_ns = edge_ns + hclk_period_ns / 2.0;
    end
  endtask

  // case data
  logic [31:0]  count_mem [0:6];
  logic [47:0]  regs_mem  [0:MAX_REGS-1];
  logic [63:0]  steps_mem [0:MAX_STEPS-1];
  logic [211:0] tb_mem    [0:MAX_TB-1];
  logic [35:0]  sci_mem   [0:MAX_SCI-1];
  logic [35:0]  rssi_mem  [0:MAX_RSSI-1];
  logic [75:0]  re_mem    [0:MAX_RE-1];
  logic [63:0]  lim_mem   [0:MAX_LIM-1];

  int n_regs  = 0;
  int n_steps = 0;
  int n_tb    = 0;
  int n_sci   = 0;
  int n_rssi  = 0;
  int n_re    = 0;
  int n_lim   = 0;

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic check_size(input string file, input int lines, input int limit);
    if (lines < 0 || lines > limit)
      stop($sformatf("%s/%s has %0d lines, the bench holds %0d", case_dir, file, lines, limit));
  endtask

  task automatic load_case;
    if (case_dir == "")
      return;
    if (!file_exists({case_dir, "/count.hex"}))
      stop($sformatf("no case at %s (count.hex missing)", case_dir));
    $readmemh({case_dir, "/count.hex"}, count_mem);
    n_regs  = count_mem[0];
    n_steps = count_mem[1];
    n_tb    = count_mem[2];
    n_sci   = count_mem[3];
    n_rssi  = count_mem[4];
    n_re    = count_mem[5];
    n_lim   = count_mem[6];
    check_size("regs.hex", n_regs, MAX_REGS);
    check_size("steps.hex", n_steps, MAX_STEPS);
    check_size("tb.hex", n_tb, MAX_TB);
    check_size("sci.hex", n_sci, MAX_SCI);
    check_size("rssi.hex", n_rssi, MAX_RSSI);
    check_size("re.hex", n_re, MAX_RE);
    check_size("lim.hex", n_lim, MAX_LIM);
    if (n_regs > 0)
      $readmemh({case_dir, "/regs.hex"}, regs_mem, 0, n_regs - 1);
    if (n_steps > 0)
      $readmemh({case_dir, "/steps.hex"}, steps_mem, 0, n_steps - 1);
    if (n_tb > 0)
      $readmemh({case_dir, "/tb.hex"}, tb_mem, 0, n_tb - 1);
    if (n_sci > 0)
      $readmemh({case_dir, "/sci.hex"}, sci_mem, 0, n_sci - 1);
    if (n_rssi > 0)
      $readmemh({case_dir, "/rssi.hex"}, rssi_mem, 0, n_rssi - 1);
    if (n_re > 0)
      $readmemh({case_dir, "/re.hex"}, re_mem, 0, n_re - 1);
    if (n_lim > 0)
      $readmemh({case_dir, "/lim.hex"}, lim_mem, 0, n_lim - 1);
    $display("case %s: %0d steps, %0d register writes, %0d TB beats, %0d SCI beats, %0d S-RSSI beats, %0d RE beats, %0d limits words",
             case_name, n_steps, n_regs, n_tb, n_sci, n_rssi, n_re, n_lim);
  endtask

  // cycle count and progress
  longint cycle         = 0;
  longint last_progress = 0;
  longint last_output   = 0;
  logic   waiting       = 1'b0;
  int     step_number   = -1;
  int     step_kind     = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  // stream sources
  int tb_next   = 0;
  int sci_next  = 0;
  int rssi_next = 0;
  int regs_next = 0;

  logic [31:0] tb_random   = 32'h1;
  logic [31:0] sci_random  = 32'h2;
  logic [31:0] rssi_random = 32'h3;
  logic [31:0] out_random  = 32'h4;
  logic [31:0] ahb_random  = 32'h5;

  // each source offers its lines up to its target, in the background, so that a
  // packet the block cannot take yet holds back only the later lines of its port
  int tb_target   = 0;
  int sci_target  = 0;
  int rssi_target = 0;

  // set for a port whose next line must be offered at once, without a stall gap
  logic [2:0] prompt = '0;

  task automatic add_lines(input int port, input int count);
    case (port)
      0: tb_target += count;
      1: sci_target += count;
      default: rssi_target += count;
    endcase
    if (tb_target > n_tb || sci_target > n_sci || rssi_target > n_rssi)
      stop($sformatf("step %0d reads past the end of a case file (tb %0d of %0d, sci %0d of %0d, rssi %0d of %0d)",
                     step_number, tb_target, n_tb, sci_target, n_sci, rssi_target, n_rssi));
  endtask

  task automatic tb_source;
    logic [211:0] line;
    forever begin
      wait (tb_next < tb_target);
      if (stall != 0 && !prompt[0]) begin
        tb_random = next_random(tb_random);
        while (tb_random[6:0] < 7'd40) begin
          tb_tvalid = 1'b0;
          clk_cycles(1);
          tb_random = next_random(tb_random);
        end
      end
      line = tb_mem[tb_next];
      tb_tdata  = line[127:0];
      tb_tuser  = line[191:128];
      tb_tkeep  = line[207:192];
      tb_tlast  = line[208];
      tb_tvalid = 1'b1;
      prompt[0] = 1'b0;
      @(posedge clk);
      while (tb_tready !== 1'b1)
        @(posedge clk);
      #(DRIVE_DELAY_NS);
      tb_next++;
      if (tb_next >= tb_target)
        tb_tvalid = 1'b0;
    end
  endtask

  task automatic sci_source;
    logic [35:0] line;
    forever begin
      wait (sci_next < sci_target);
      if (stall != 0 && !prompt[1]) begin
        sci_random = next_random(sci_random);
        while (sci_random[6:0] < 7'd40) begin
          sci_tvalid = 1'b0;
          clk_cycles(1);
          sci_random = next_random(sci_random);
        end
      end
      line = sci_mem[sci_next];
      sci_tdata  = line[31:0];
      sci_tuser  = line[33:32];
      sci_tlast  = line[34];
      sci_tvalid = 1'b1;
      prompt[1] = 1'b0;
      @(posedge clk);
      while (sci_tready !== 1'b1)
        @(posedge clk);
      #(DRIVE_DELAY_NS);
      sci_next++;
      if (sci_next >= sci_target)
        sci_tvalid = 1'b0;
    end
  endtask

  task automatic rssi_source;
    logic [35:0] line;
    forever begin
      wait (rssi_next < rssi_target);
      if (stall != 0 && !prompt[2]) begin
        rssi_random = next_random(rssi_random);
        while (rssi_random[6:0] < 7'd40) begin
          rssi_tvalid = 1'b0;
          clk_cycles(1);
          rssi_random = next_random(rssi_random);
        end
      end
      line = rssi_mem[rssi_next];
      rssi_tdata  = line[31:0];
      rssi_tlast  = line[32];
      rssi_tvalid = 1'b1;
      prompt[2] = 1'b0;
      @(posedge clk);
      while (rssi_tready !== 1'b1)
        @(posedge clk);
      #(DRIVE_DELAY_NS);
      rssi_next++;
      if (rssi_next >= rssi_target)
        rssi_tvalid = 1'b0;
    end
  endtask

  // wait until every line given to a port so far has been taken
  task automatic wait_sent(input int port);
    case (port)
      0: wait (tb_next >= tb_target);
      1: wait (sci_next >= sci_target);
      default: wait (rssi_next >= rssi_target);
    endcase
  endtask

  // output back-pressure
  logic re_hold_low    = 1'b0;
  logic lim_hold_high  = 1'b0;

  always @(posedge clk) begin
    out_random = next_random(out_random);
    if (re_hold_low)
      re_tready <= 1'b0;
    else if (ready_one_in > 0)
      re_tready <= cycle % ready_one_in == 0;
    else if (stall != 0)
      re_tready <= out_random[4:0] >= 5'd8;
    else
      re_tready <= 1'b1;
    if (lim_hold_high || stall == 0)
      lim_ready <= 1'b1;
    else
      lim_ready <= out_random[12:8] >= 5'd13;
  end

  // rst_n and hresetn rules; the design is judged once the power-up reset has acted
  int     core_reset_edges   = 0;
  int     fabric_reset_edges = 0;
  logic   core_seen_reset    = 1'b0;
  logic   fabric_seen_reset  = 1'b0;

  always @(posedge clk) begin
    // the synchronised reset is low from just after the second edge, so the readies
    // must be low from the third edge and the valids from the fourth
    if (rst_n !== 1'b1) begin
      if (core_seen_reset && core_reset_edges >= 2 && (tb_tready === 1'b1 || sci_tready === 1'b1 || rssi_tready === 1'b1))
        stop($sformatf("a tready is high at edge %0d of rst_n low (tb %b, sci %b, rssi %b)",
                       core_reset_edges + 1, tb_tready, sci_tready, rssi_tready));
      if (core_seen_reset && core_reset_edges >= 3 && (re_tvalid === 1'b1 || lim_valid === 1'b1))
        stop($sformatf("a valid is high while rst_n is low (re_tvalid %b, lim_valid %b)", re_tvalid, lim_valid));
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges >= 8)
        core_seen_reset = 1'b1;
    end
    else begin
      core_reset_edges = 0;
    end
    if (core_seen_reset && (^{tb_tready, sci_tready, rssi_tready, re_tvalid, lim_valid}) === 1'bx)
      stop($sformatf("unknown control output after reset: tb_tready %b sci_tready %b rssi_tready %b re_tvalid %b lim_valid %b",
                     tb_tready, sci_tready, rssi_tready, re_tvalid, lim_valid));
    if (core_seen_reset && re_tvalid === 1'b1 && (^{re_tdata, re_tuser, re_tlast}) === 1'bx)
      stop("unknown RE beat while re_tvalid is high");
    if (core_seen_reset && lim_valid === 1'b1 && (^lim_data) === 1'bx)
      stop("unknown limits word while lim_valid is high");
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      fabric_reset_edges = fabric_reset_edges + 1;
      if (fabric_reset_edges >= 8)
        fabric_seen_reset = 1'b1;
    end
    else begin
      fabric_reset_edges = 0;
    end
    if (fabric_seen_reset && (^{ahb_hreadyout, ahb_hresp}) === 1'bx)
      stop($sformatf("unknown AHB response after reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // RE scoreboard and throughput
  int     re_index        = 0;
  longint slot_first      = 0;
  int     slot_beats      = 0;
  logic   slot_open       = 1'b0;
  logic   slot_clean      = 1'b0;
  longint measured_beats  = 0;
  longint measured_cycles = 0;
  int     measured_slots  = 0;
  int     slot_count      = 0;
  longint slot_rate       = 0;
  longint lowest_rate     = 0;
  int     lowest_slot     = 0;
  int     lowest_beats    = 0;
  longint lowest_cycles   = 0;

  always @(posedge clk) begin
    if (slot_open && re_tready !== 1'b1)
      slot_clean = 1'b0;
    if (rst_n === 1'b1 && re_tvalid === 1'b1 && re_tready === 1'b1) begin
      if (re_index >= n_re)
        stop($sformatf("RE beat %0d beyond the %0d expected: tdata %h tuser %h tlast %b",
                       re_index, n_re, re_tdata, re_tuser, re_tlast));
      if ({re_tlast, re_tuser, re_tdata} !== re_mem[re_index][72:0])
        stop($sformatf("RE beat %0d mismatch: expected tlast %b tuser %h tdata %h, got tlast %b tuser %h tdata %h",
                       re_index, re_mem[re_index][72], re_mem[re_index][71:64], re_mem[re_index][63:0],
                       re_tlast, re_tuser, re_tdata));
      if (re_tuser[4]) begin
        slot_open  = 1'b1;
        slot_clean = 1'b1;
        slot_first = cycle;
        slot_beats = 0;
      end
      slot_beats++;
      if (re_tuser[5] && slot_open) begin
        if (slot_clean) begin
          measured_beats  += slot_beats;
          measured_cycles += cycle - slot_first + 1;
          slot_rate = (longint'(slot_beats) * 1000) / (cycle - slot_first + 1);
          if (measured_slots == 0 || slot_rate < lowest_rate) begin
            lowest_rate   = slot_rate;
            lowest_slot   = slot_count;
            lowest_beats  = slot_beats;
            lowest_cycles = cycle - slot_first + 1;
          end
          measured_slots++;
        end
        slot_open = 1'b0;
        slot_count++;
      end
      re_index++;
      last_progress = cycle;
      last_output   = cycle;
    end
    if (rst_n !== 1'b1)
      slot_open = 1'b0;
  end

  // limits scoreboard and descriptor latency
  int          lim_index       = 0;
  logic        desc_pending    = 1'b0;
  logic        desc_presented  = 1'b0;
  longint      desc_cycle      = 0;
  logic [63:0] desc_value      = '0;
  int          desc_count      = 0;
  int          tb_accepted     = 0;

  task automatic check_fields(input logic [63:0] word, input logic [63:0] desc);
    if (word[36:33] !== desc[4:1])
      stop($sformatf("limits word %0d: tag %0d, its descriptor has tag %0d", lim_index, word[36:33], desc[4:1]));
    if (word[28:26] !== desc[24:22])
      stop($sformatf("limits word %0d: priority %0d, its descriptor has priority %0d", lim_index, word[28:26], desc[24:22]));
    if (word[63:37] !== '0)
      stop($sformatf("limits word %0d: reserved bits %h are not zero", lim_index, word[63:37]));
    if (word[29] ? word[4:0] >= desc[9:5] : word[4:0] !== desc[9:5])
      stop($sformatf("limits word %0d: mcs %0d and mcs_over %b against descriptor mcs %0d",
                     lim_index, word[4:0], word[29], desc[9:5]));
    if (word[30] ? word[9:5] >= desc[21:17] : word[9:5] !== desc[21:17])
      stop($sformatf("limits word %0d: num_subch %0d and subch_over %b against descriptor num_subch %0d",
                     lim_index, word[9:5], word[30], desc[21:17]));
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      desc_pending   = 1'b0;
      desc_presented = 1'b0;
      tb_accepted    = 0;
    end
    else begin
      if (lim_valid === 1'b1) begin
        if (!desc_pending)
          stop($sformatf("limits word %h offered with no descriptor waiting for one", lim_data));
        if (!desc_presented) begin
          desc_presented = 1'b1;
          check_fields(lim_data, desc_value);
        end
      end
      else if (desc_pending && !desc_presented && cycle - desc_cycle >= 7) begin
        stop($sformatf("no limits word 7 cycles after the descriptor %h (TB %0d)", desc_value, desc_count - 1));
      end

      if (lim_valid === 1'b1 && lim_ready === 1'b1) begin
        if (lim_index >= n_lim)
          stop($sformatf("limits word %0d beyond the %0d expected: %h", lim_index, n_lim, lim_data));
        if (lim_data !== lim_mem[lim_index])
          stop($sformatf("limits word %0d mismatch: expected %h, got %h", lim_index, lim_mem[lim_index], lim_data));
        lim_index++;
        desc_pending   = 1'b0;
        desc_presented = 1'b0;
        last_progress  = cycle;
        last_output    = cycle;
      end

      if (tb_tvalid === 1'b1 && tb_tready === 1'b1 && tb_tuser[0] === 1'b1) begin
        if (desc_pending)
          stop($sformatf("descriptor %h taken before the limits word of the previous TB", tb_tuser));
        desc_pending   = 1'b1;
        desc_presented = 1'b0;
        desc_cycle     = cycle;
        desc_value     = tb_tuser;
        desc_count++;
        tb_accepted++;
      end
    end
  end

  // any input or AHB transfer counts as progress
  int ahb_transfers_seen = 0;

  always @(posedge clk) begin
    if ((tb_tvalid & tb_tready) === 1'b1 || (sci_tvalid & sci_tready) === 1'b1 || (rssi_tvalid & rssi_tready) === 1'b1 || waiting)
      last_progress = cycle;
    if (ahb.transfers != ahb_transfers_seen) begin
      ahb_transfers_seen = ahb.transfers;
      last_progress      = cycle;
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle - last_progress > idle_limit)
      stop($sformatf("time-out: nothing moved for %0d cycles in step %0d (kind %0d); RE beats %0d of %0d, limits words %0d of %0d, TB line %0d, SCI line %0d, S-RSSI line %0d",
                     idle_limit, step_number, step_kind, re_index, n_re, lim_index, n_lim, tb_next, sci_next, rssi_next));
    if (max_cycles > 0 && cycle > max_cycles)
      stop($sformatf("time-out: cycle budget of %0d spent in step %0d (kind %0d); RE beats %0d of %0d, limits words %0d of %0d",
                     max_cycles, step_number, step_kind, re_index, n_re, lim_index, n_lim));
  end

  // register shadow
  logic [31:0] shadow [0:15];
  logic [31:0] table_lo [0:127];
  logic [31:0] table_hi [0:127];
  int          table_last = -1;

  function automatic logic [31:0] reset_value(input int index);
    case (index)
      0:       return ID_VALUE;
      1:       return 32'h020A3B0A;
      3:       return 32'h0064FD80;
      4:       return 32'h000003E8;
      5:       return 32'h00B87D30;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input int index);
    case (index)
      0:       return 32'hFFFFFFFF;
      1:       return 32'h071F3F7F;
      2:       return 32'h0000FFFF;
      3:       return 32'h00FFFFFF;
      4:       return 32'h000007FF;
      5:       return 32'h0FFF7FFF;
      6:       return 32'h000007FF;
      7:       return 32'h0000007F;
      8:       return 32'hFFFFFFFF;
      13:      return 32'hFFFFFFFF;
      14:      return 32'hFFFFFFFF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic reset_shadow;
    for (int i = 0; i < 16; i++)
      shadow[i] = reset_value(i);
  endtask

  task automatic note_write(input logic [15:0] addr, input logic [31:0] data);
    int index;
    index = addr[5:2];
    if (addr[15:6] != 0)
      return;
    if (index >= 1 && index <= 8)
      shadow[index] = data & field_mask(index);
    if (index == 9) begin
      table_lo[shadow[7][6:0]]    = shadow[8];
      table_hi[shadow[7][6:0]]    = data;
      table_last                  = shadow[7][6:0];
    end
  endtask

  // AHB access, one user of the bus at a time
  logic ahb_busy = 1'b0;

  task automatic ahb_claim;
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_release;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int          resp;
    ahb.transfer(1'b1, addr, data, 3'b010, rdata, resp);
    if (resp != OKAY)
      stop($sformatf("register write %h to %h ended with response %0d", data, addr, resp));
    note_write(addr, data);
  endtask

  task automatic ahb_read_check(input logic [15:0] addr, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] rdata;
    int          resp;
    ahb.transfer(1'b0, addr, '0, 3'b010, rdata, resp);
    if (resp != OKAY)
      stop($sformatf("register read at %h ended with response %0d", addr, resp));
    if ((rdata & mask) !== (want & mask))
      stop($sformatf("register read at %h: expected %h, got %h (mask %h)", addr, want & mask, rdata & mask, mask));
  endtask

  // a read begun just after rst_n rises may meet ERROR, until the bridge sees the core running
  task automatic ahb_read_after_core_reset(input logic [15:0] addr, input real release_ns);
    logic [31:0] rdata;
    int          resp;
    int          tries;
    real         started_ns;
    tries = 0;
    resp  = ERROR;
    while (resp != OKAY) begin
      started_ns = $realtime;
      ahb.transfer(1'b0, addr, '0, 3'b010, rdata, resp);
      if (resp == ABORTED)
        stop($sformatf("read at %h abandoned by an hresetn that this run does not drive", addr));
      if (resp == ERROR && started_ns - release_ns > CORE_RESET_LAG_NS)
        stop($sformatf("ERROR on the read at %h begun %0.2f ns after rst_n rose", addr, started_ns - release_ns));
      tries++;
    end
    if ((rdata & field_mask(addr[5:2])) !== (shadow[addr[5:2]] & field_mask(addr[5:2])))
      stop($sformatf("read at %h after core reset: expected %h, got %h", addr, shadow[addr[5:2]], rdata));
    $display("%0.3f ns: read at %h after core reset returned %h on try %0d", $realtime, addr, rdata, tries);
  endtask

  task automatic ahb_expect_error(input logic write, input logic [15:0] addr, input logic [2:0] size, input string why);
    logic [31:0] rdata;
    int          resp;
    ahb.transfer(write, addr, 32'hFFFFFFFF, size, rdata, resp);
    if (resp != ERROR)
      stop($sformatf("%s at %h (hsize %0d) returned response %0d, not ERROR", why, addr, size, resp));
  endtask

  // reset values and the ERROR rules, from the bench's own resets
  task automatic check_registers_after_power_up;
    ahb_claim();
    ahb_read_after_core_reset(ID_ADDR, core_release_ns);
    for (int i = 1; i <= 8; i++)
      ahb_read_check(16'(i * 4), reset_value(i), field_mask(i));
    ahb_read_check(TB_COUNT_ADDR, 32'h0, 32'hFFFFFFFF);
    ahb_read_check(DROP_COUNT_ADDR, 32'h0, 32'hFFFFFFFF);
    ahb_read_check(16'h03C, 32'h0, 32'hFFFFFFFF);
    ahb_read_check(16'h040, 32'h0, 32'hFFFFFFFF);
    ahb_read_check(16'h400, 32'h0, 32'hFFFFFFFF);
    ahb_expect_error(1'b0, DMRS_ID_ADDR, 3'b000, "byte read");
    ahb_expect_error(1'b1, DMRS_ID_ADDR, 3'b001, "halfword write");
    ahb_expect_error(1'b1, PATHLOSS_ADDR, 3'b000, "byte write");
    ahb_read_check(DMRS_ID_ADDR, 32'h0, 32'hFFFFFFFF);
    ahb_read_check(PATHLOSS_ADDR, 32'h0, 32'hFFFFFFFF);
    ahb_release();
  endtask

  // resets
  task automatic start_core_reset;
    logic [31:0] r;
    ahb_random = next_random(ahb_random);
    r = ahb_random;
    #(DRIVE_DELAY_NS + (period_ns - 2.0 * DRIVE_DELAY_NS) * (r[9:0] / 1024.0));
    rst_n = 1'b0;
  endtask

  task automatic end_core_reset;
    logic [31:0] r;
    ahb_random = next_random(ahb_random);
    r = ahb_random;
    #(DRIVE_DELAY_NS + (period_ns - 2.0 * DRIVE_DELAY_NS) * (r[9:0] / 1024.0));
    rst_n           = 1'b1;
    core_release_ns = $realtime;
    reset_shadow();
  endtask

  task automatic power_up;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    reset_shadow();
    repeat (10) @(posedge hclk);
    #(hclk_period_ns / 2.0);
    hresetn = 1'b1;
    repeat (40) @(posedge clk);
    end_core_reset();
  endtask

  // wait until this many RE beats and limits words have left
  task automatic wait_outputs(input int re_target, input int lim_target);
    if (re_target > n_re || lim_target > n_lim)
      stop($sformatf("step %0d waits for %0d RE beats and %0d limits words, the case has %0d and %0d",
                     step_number, re_target, lim_target, n_re, n_lim));
    while (re_index < re_target || lim_index < lim_target || desc_pending)
      @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic wait_quiet;
    longint from;
    from = cycle;
    while (desc_pending || slot_open || cycle - last_output < quiet || cycle - from < quiet)
      @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  // step 4
  task automatic apply_registers(input int count);
    int left;
    int chunk;
    int resp;
    left = count;
    ahb_claim();
    while (left > 0) begin
      chunk = left > 256 ? 256 : left;
      for (int i = 0; i < chunk; i++) begin
        if (regs_next + i >= n_regs)
          stop($sformatf("step %0d reads past the end of regs.hex", step_number));
        ahb.burst_addr[i] = regs_mem[regs_next + i][47:32];
        ahb.burst_data[i] = regs_mem[regs_next + i][31:0];
      end
      ahb.write_burst(chunk, resp);
      if (resp != OKAY)
        stop($sformatf("register writes of step %0d ended with response %0d", step_number, resp));
      for (int i = 0; i < chunk; i++)
        note_write(regs_mem[regs_next + i][47:32], regs_mem[regs_next + i][31:0]);
      regs_next += chunk;
      left -= chunk;
    end
    ahb_release();
  endtask

  // steps 6 to 8: core reset in mid-packet, the rest of the packet then offered to the block
  task automatic core_reset_in_packet(input int port, input int low_cycles, input int sent, input int skipped);
    add_lines(port, sent);
    wait_sent(port);

    // the limits word of a TB already begun must leave first; no case can tell when it would be lost
    lim_hold_high = 1'b1;
    while (desc_pending)
      @(posedge clk);
    #(DRIVE_DELAY_NS);
    re_hold_low = 1'b1;
    clk_cycles(3);
    ahb_claim();
    start_core_reset();
    add_lines(port, skipped);
    repeat (low_cycles) @(posedge clk);
    end_core_reset();

    ahb_read_after_core_reset(SL_CONFIG_ADDR, core_release_ns);
    ahb_read_check(TB_COUNT_ADDR, 32'h0, 32'hFFFFFFFF);
    ahb_release();
    clk_cycles(3);
    re_hold_low   = 1'b0;
    lim_hold_high = 1'b0;
  endtask

  // step 9: core reset with the block quiet, a TB and its SCI packet offered from the first cycle after it
  task automatic core_reset_then_send(input int low_cycles, input int tb_lines, input int sci_lines);
    logic [31:0] rdata;
    logic [31:0] probe;
    int          resp;
    int          tries;
    int          tb_first;
    int          sci_first;
    real         started_ns;

    wait_sent(0);
    wait_sent(1);
    wait_sent(2);
    while (desc_pending)
      @(posedge clk);
    #(DRIVE_DELAY_NS);
    ahb_claim();
    start_core_reset();
    repeat (low_cycles) @(posedge clk);

    tb_first  = tb_target;
    sci_first = sci_target;
    prompt    = {1'b0, sci_lines > 0, tb_lines > 0};
    end_core_reset();
    add_lines(0, tb_lines);
    add_lines(1, sci_lines);

    // a LIMIT_LO write in the first hclk cycle, retried while the bridge still sees the reset
    tries = 0;
    resp  = ERROR;
    while (resp != OKAY) begin
      ahb_random = next_random(ahb_random);
      probe      = ahb_random;
      started_ns = $realtime;
      ahb.transfer(1'b1, LIMIT_LO_ADDR, probe, 3'b010, rdata, resp);
      if (resp == ABORTED)
        stop("LIMIT_LO write abandoned by an hresetn that this run does not drive");
      if (resp == ERROR && started_ns - core_release_ns > CORE_RESET_LAG_NS)
        stop($sformatf("ERROR on the LIMIT_LO write begun %0.2f ns after rst_n rose", started_ns - core_release_ns));
      tries++;
    end
    ahb_read_check(LIMIT_LO_ADDR, probe, 32'hFFFFFFFF);
    $display("%0.3f ns: LIMIT_LO write after core reset read back on try %0d", $realtime, tries);
    ahb_write(LIMIT_LO_ADDR, reset_value(8));
    ahb_release();

    wait ((tb_lines == 0 || tb_next > tb_first) && (sci_lines == 0 || sci_next > sci_first));
  endtask

  // step 10: core reset once the first RE beat of a slot waits, so that the whole slot is lost
  task automatic core_reset_in_slot(input int low_cycles, input int tb_lines, input int sci_lines);
    re_hold_low   = 1'b1;
    lim_hold_high = 1'b1;
    add_lines(0, tb_lines);
    add_lines(1, sci_lines);
    wait_sent(0);
    wait_sent(1);
    while (re_tvalid !== 1'b1 || desc_pending)
      @(posedge clk);
    #(DRIVE_DELAY_NS);
    ahb_claim();
    start_core_reset();
    repeat (low_cycles) @(posedge clk);
    end_core_reset();

    ahb_read_after_core_reset(SL_CONFIG_ADDR, core_release_ns);
    ahb_read_check(TB_COUNT_ADDR, 32'h0, 32'hFFFFFFFF);
    ahb_release();
    clk_cycles(3);
    re_hold_low   = 1'b0;
    lim_hold_high = 1'b0;
  endtask

  // hresetn pulses against a pending limit-table write, in the middle of the case's traffic
  logic sweep_started = 1'b0;
  logic sweep_done    = 1'b1;
  int   sweep_count   = 16;
  int   sweep_busy    = 0;
  int   sweep_cut     = 0;

  task automatic sweep_fabric_reset;
    logic [31:0] rdata;
    logic [31:0] probe;
    int          resp;
    int          index;
    int          low_cycles;
    int          pick;
    real         offset_ns;
    real         rise;
    logic [31:0] case_index;
    logic [31:0] case_lo;
    logic [15:0] readable [0:7];
    readable[0] = ID_ADDR;
    readable[1] = SL_CONFIG_ADDR;
    readable[2] = DMRS_ID_ADDR;
    readable[3] = 16'h00C;
    readable[4] = 16'h010;
    readable[5] = 16'h014;
    readable[6] = PATHLOSS_ADDR;
    readable[7] = LIMIT_INDEX_ADDR;

    for (int i = 0; i < sweep_count; i++) begin
      ahb_random = next_random(ahb_random);
      repeat (10 + ahb_random[6:0]) @(posedge hclk);
      ahb_claim();
      case_index = shadow[7];
      case_lo    = shadow[8];

      // stage the entry that was last committed, so its value does not change
      index = table_last >= 0 ? table_last : 127;
      if (table_last < 0) begin
        table_lo[127] = 32'h0;
        table_hi[127] = 32'h0;
      end
      ahb_write(LIMIT_INDEX_ADDR, index);
      ahb_write(LIMIT_LO_ADDR, table_lo[index]);

      // the fall of hresetn moves in eighths across the first hclk period of the
      // data phase, then in whole periods across the next eight, past the response
      if (i < 8)
        offset_ns = (i + sweep_fraction) * hclk_period_ns / 8.0;
      else
        offset_ns = (i - 7 + sweep_fraction) * hclk_period_ns;
      low_cycles = 2 + i % 3;
      fork
        ahb.transfer(1'b1, LIMIT_HI_ADDR, table_hi[index], 3'b010, rdata, resp);
        begin
          repeat (2) @(posedge hclk);
          #(offset_ns);
          hresetn = 1'b0;
          if (re_index < n_re || desc_pending)
            sweep_busy++;
        end
      join
      if (resp == ERROR)
        stop("ERROR on a limit-table write with the core running");
      if (resp == OKAY)
        note_write(LIMIT_HI_ADDR, table_hi[index]);
      else
        sweep_cut++;
      while (hresetn === 1'b1)
        @(posedge hclk);
      repeat (low_cycles) @(posedge hclk);
      rise = (i + 1) * 0.381966 + sweep_fraction;
      rise = rise - $floor(rise);
      #(hclk_period_ns * (0.1 + 0.8 * rise));
      hresetn = 1'b1;

      // an access in the first cycle after the release
      pick = (i / 2) % 8;
      if (i % 2 == 0) begin
        ahb.transfer(1'b0, readable[pick], '0, 3'b010, rdata, resp);
        if (resp != OKAY)
          stop($sformatf("read at %h in the first cycle after hresetn ended with response %0d", readable[pick], resp));
        if ((rdata & field_mask(readable[pick][5:2])) !== (shadow[readable[pick][5:2]] & field_mask(readable[pick][5:2])))
          stop($sformatf("read at %h in the first cycle after hresetn: expected %h, got %h",
                         readable[pick], shadow[readable[pick][5:2]], rdata));
      end
      else begin
        ahb_random = next_random(ahb_random);
        probe = ahb_random;
        ahb.transfer(1'b1, LIMIT_LO_ADDR, probe, 3'b010, rdata, resp);
        if (resp != OKAY)
          stop($sformatf("write to LIMIT_LO in the first cycle after hresetn ended with response %0d", resp));
        ahb_read_check(LIMIT_LO_ADDR, probe, 32'hFFFFFFFF);
      end

      // put the staging registers back as the case left them
      ahb_write(LIMIT_INDEX_ADDR, case_index);
      ahb_write(LIMIT_LO_ADDR, case_lo);
      ahb_release();
    end
    $display("%0.3f ns: %0d hresetn pulses against a pending limit-table write, %0d of them before its response, %0d with outputs still due",
             $realtime, sweep_count, sweep_cut, sweep_busy);
    sweep_done = 1'b1;
  endtask

  task automatic start_sweep;
    if (test_name != "ahb_reset" || sweep_started)
      return;
    sweep_started = 1'b1;
    sweep_done    = 1'b0;
    fork
      sweep_fabric_reset();
    join_none
  endtask

  // rst_n against a pending limit-table write, ERROR while the core is in reset, reads after it
  task automatic sweep_core_reset;
    logic [31:0] rdata;
    int          resp;
    int          answered_error;
    int          index;
    real         offset_ns;

    answered_error = 0;
    for (int i = 0; i < 8; i++) begin
      ahb_claim();
      index = table_last >= 0 ? table_last : 127;
      if (table_last < 0) begin
        table_lo[127] = 32'h0;
        table_hi[127] = 32'h0;
      end
      ahb_write(DMRS_ID_ADDR, 32'h00005A00 + i);
      ahb_write(LIMIT_INDEX_ADDR, index);
      ahb_write(LIMIT_LO_ADDR, table_lo[index]);
      offset_ns = (i + sweep_fraction) * hclk_period_ns * 1.5;
      fork
        ahb.transfer(1'b1, LIMIT_HI_ADDR, table_hi[index], 3'b010, rdata, resp);
        begin
          repeat (2) @(posedge hclk);
          #(offset_ns);
          rst_n = 1'b0;
        end
      join
      if (resp == ABORTED)
        stop("limit-table write abandoned by an hresetn that this run does not drive");
      if (resp == ERROR)
        answered_error++;

      // the bridge needs a few hclk cycles to see the core reset
      repeat (6) @(posedge hclk);
      ahb_expect_error(1'b0, DMRS_ID_ADDR, 3'b010, "read with rst_n low");
      ahb_expect_error(1'b1, PATHLOSS_ADDR, 3'b010, "write with rst_n low");
      ahb_expect_error(1'b0, ID_ADDR, 3'b010, "ID read with rst_n low");
      repeat (4) @(posedge clk);
      end_core_reset();
      ahb_read_after_core_reset(DMRS_ID_ADDR, core_release_ns);
      ahb_read_check(SL_CONFIG_ADDR, reset_value(1), field_mask(1));
      ahb_read_check(PATHLOSS_ADDR, 32'h0, field_mask(6));
      ahb_release();

      // the limiter clears its histories after the reset and may hold table writes until then
      repeat (1200) @(posedge clk);
    end
    $display("%0.3f ns: 8 rst_n pulses against a pending limit-table write, %0d of which it answered with ERROR",
             $realtime, answered_error);
  endtask

  // CBR_STATUS read back to back after every S-RSSI slot, where one close may
  // change it at most once
  int rssi_slots      = 0;
  int cbr_reads       = 0;
  int cbr_changes     = 0;
  localparam int CBR_READ_CYCLES = 150;

  always @(posedge clk)
    if (rst_n === 1'b1 && (rssi_tvalid & rssi_tready & rssi_tlast) === 1'b1)
      rssi_slots++;

  task automatic watch_cbr_status;
    logic [31:0] rdata;
    logic [31:0] seen;
    int          resp;
    int          slot_index;
    int          changes;
    longint      read_end;
    string       trail;
    seen       = '0;
    slot_index = 0;
    forever begin
      wait (rssi_slots != slot_index);
      slot_index = rssi_slots;
      read_end   = cycle + CBR_READ_CYCLES;
      changes    = 0;
      trail      = $sformatf("%h", seen);
      ahb_claim();
      while (cycle < read_end && rssi_slots == slot_index) begin
        ahb.transfer(1'b0, CBR_STATUS_ADDR, '0, 3'b010, rdata, resp);
        if (resp != OKAY)
          stop($sformatf("CBR_STATUS read after S-RSSI slot %0d ended with response %0d", slot_index, resp));
        cbr_reads++;
        if (rdata !== seen) begin
          changes++;
          trail = {trail, $sformatf(" %h", rdata)};
          seen  = rdata;
        end
      end
      ahb_release();
      if (changes > 1)
        stop($sformatf("CBR_STATUS after S-RSSI slot %0d read %s, more than one change for one close", slot_index, trail));
      cbr_changes += changes;
    end
  endtask

  // steps
  task automatic run_steps;
    logic [63:0] step;
    int a;
    int b;
    int c;
    int tb_first;
    int sci_first;
    clk_cycles(1);
    for (int i = 0; i < n_steps; i++) begin
      step        = steps_mem[i];
      step_number = i;
      step_kind   = step[63:60];
      a           = step[59:40];
      b           = step[39:20];
      c           = step[19:0];
      case (step_kind)
        1: begin
          add_lines(2, a);
          wait_sent(2);
        end
        2: begin
          start_sweep();
          tb_first  = tb_target;
          sci_first = sci_target;
          add_lines(0, a);
          add_lines(1, b);
          wait ((a == 0 || tb_next > tb_first) && (b == 0 || sci_next > sci_first));
        end
        3: begin
          waiting = 1'b1;
          clk_cycles(a);
          waiting = 1'b0;
        end
        4: begin
          apply_registers(a);
          clk_cycles(1);
        end
        5: begin
          if (a == 0 && b == 0)
            wait_quiet();
          else
            wait_outputs(a, b);
        end
        6: core_reset_in_packet(0, a, b, c);
        7: core_reset_in_packet(1, a, b, c);
        8: core_reset_in_packet(2, a, b, c);
        9: core_reset_then_send(a, b, c);
        10: core_reset_in_slot(a, b, c);
        15: break;
        default: stop($sformatf("step %0d has unknown kind %0d", i, step_kind));
      endcase
    end
    step_number = n_steps;
    step_kind   = 15;
  endtask

  task automatic finish_case;
    start_sweep();
    if (tb_target != n_tb || sci_target != n_sci || rssi_target != n_rssi || regs_next != n_regs)
      stop($sformatf("steps leave lines unused: tb %0d of %0d, sci %0d of %0d, rssi %0d of %0d, regs %0d of %0d",
                     tb_target, n_tb, sci_target, n_sci, rssi_target, n_rssi, regs_next, n_regs));
    wait_sent(0);
    wait_sent(1);
    wait_sent(2);
    wait_outputs(n_re, n_lim);
    while (!sweep_done)
      @(posedge clk);

    // anything beyond the expected stream shows up here
    repeat (400) @(posedge clk);
    if (re_index != n_re || lim_index != n_lim)
      stop($sformatf("case ended with RE beats %0d of %0d and limits words %0d of %0d", re_index, n_re, lim_index, n_lim));
    ahb_claim();
    ahb_read_check(TB_COUNT_ADDR, tb_accepted, 32'hFFFFFFFF);
    ahb_read_check(ID_ADDR, ID_VALUE, 32'hFFFFFFFF);

    // with the block quiet the clear is done and no table write waits
    ahb_read_check(STATUS_ADDR, 32'h1, 32'hFFFFFFFF);
    ahb_read_check(CBR_STATUS_ADDR, 32'h0, 32'hFF0000F0);
    ahb_read_check(CR_STATUS_ADDR, 32'h0, 32'hFFFFF800);
    ahb_release();
  endtask

  // main
  initial begin
    read_options();
    tb_random   = seeded(1);
    sci_random  = seeded(2);
    rssi_random = seeded(3);
    out_random  = seeded(4);
    ahb_random  = seeded(5);
    fork
      run_clk();
      run_hclk();
      tb_source();
      sci_source();
      rssi_source();
    join_none
    load_case();
    if (max_cycles == 0)
      max_cycles = 300000 + 4 * longint'(n_re) + 40 * longint'(n_tb) + 40 * longint'(n_sci) + 4 * longint'(n_rssi);
    power_up();
    check_registers_after_power_up();
    if (test_name == "cbr_reads")
      fork
        watch_cbr_status();
      join_none
    run_steps();
    finish_case();
    if (test_name == "ahb_reset")
      sweep_core_reset();
    if (test_name == "cbr_reads") begin
      if (cbr_changes == 0)
        stop($sformatf("CBR_STATUS never changed in %0d reads after %0d S-RSSI slots", cbr_reads, rssi_slots));
      $display("%0.3f ns: %0d CBR_STATUS reads after %0d S-RSSI slots saw %0d changes",
               $realtime, cbr_reads, rssi_slots, cbr_changes);
    end
    $display("%0.3f ns: %0d RE beats and %0d limits words matched, %0d descriptors, %0d AHB transfers, %0d cycles",
             $realtime, re_index, lim_index, desc_count, ahb.transfers, cycle);
    if (measured_slots > 0) begin
      $display("FIGURE re_beats_per_kcycle %0d", (measured_beats * 1000) / measured_cycles);
      $display("FIGURE re_beats_per_kcycle_min %0d", lowest_rate);
      $display("lowest slot %0d of %0d: %0d beats in %0d cycles", lowest_slot, slot_count, lowest_beats, lowest_cycles);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
