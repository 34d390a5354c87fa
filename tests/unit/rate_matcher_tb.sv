module rate_matcher_tb;

  localparam int MAX_TB = 64;
  localparam int MAX_WORDS = 1 << 14;
  localparam int MAX_BEATS = 1 << 16;
  localparam int TIMEOUT = 2000000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.452 clk = ~clk;

  logic         cw_valid = 1'b0;
  logic         cw_ready;
  logic         cw_slot = 1'b0;
  logic [6:0]   cw_column = '0;
  logic [383:0] cw_data = '0;
  logic [8:0]   cw_zc = '0;
  logic         cw_done_valid = 1'b0;
  logic         cw_done_ready;
  logic         cw_done_slot = 1'b0;
  logic [1:0]   coded_slot_free;
  logic         rm_valid = 1'b0;
  logic         rm_ready;
  logic [5:0]   rm_c = '0;
  logic [3:0]   rm_qm = '0;
  logic [8:0]   rm_zc = '0;
  logic         rm_bg2 = 1'b0;
  logic [14:0]  rm_ncb = '0;
  logic [14:0]  rm_k0 = '0;
  logic [17:0]  rm_e0 = '0;
  logic [17:0]  rm_e1 = '0;
  logic [5:0]   rm_c0 = '0;
  logic [14:0]  rm_filler_start = '0;
  logic [13:0]  rm_filler_len = '0;
  logic         sl_valid;
  logic         sl_ready = 1'b0;
  logic [15:0]  sl_bits;
  logic [1:0]   sl_count;
  logic         cb_req_valid = 1'b0;
  logic         cb_req_ready;
  logic         cb_req_write = 1'b0;
  logic [7:0]   cb_req_addr = '0;
  logic [383:0] cb_req_wdata = '0;
  logic         cb_rsp_valid;
  logic [383:0] cb_rsp_data;

  rate_matcher dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .cw_valid        (cw_valid),
    .cw_ready        (cw_ready),
    .cw_slot         (cw_slot),
    .cw_column       (cw_column),
    .cw_data         (cw_data),
    .cw_zc           (cw_zc),
    .cw_done_valid   (cw_done_valid),
    .cw_done_ready   (cw_done_ready),
    .cw_done_slot    (cw_done_slot),
    .coded_slot_free (coded_slot_free),
    .rm_valid        (rm_valid),
    .rm_ready        (rm_ready),
    .rm_c            (rm_c),
    .rm_qm           (rm_qm),
    .rm_zc           (rm_zc),
    .rm_bg2          (rm_bg2),
    .rm_ncb          (rm_ncb),
    .rm_k0           (rm_k0),
    .rm_e0           (rm_e0),
    .rm_e1           (rm_e1),
    .rm_c0           (rm_c0),
    .rm_filler_start (rm_filler_start),
    .rm_filler_len   (rm_filler_len),
    .sl_valid        (sl_valid),
    .sl_ready        (sl_ready),
    .sl_bits         (sl_bits),
    .sl_count        (sl_count),
    .cb_req_valid    (cb_req_valid),
    .cb_req_ready    (cb_req_ready),
    .cb_req_write    (cb_req_write),
    .cb_req_addr     (cb_req_addr),
    .cb_req_wdata    (cb_req_wdata),
    .cb_rsp_valid    (cb_rsp_valid),
    .cb_rsp_data     (cb_rsp_data)
  );

  // case files
  string        case_dir;
  logic [31:0]  counts [4];
  logic [143:0] tb_lines [MAX_TB];
  logic [383:0] cw_lines [MAX_WORDS];
  logic [19:0]  sl_lines [MAX_BEATS];
  int           tb_total;
  int           word_total;
  int           beat_total;
  bit           random_ready;
  bit           traffic;
  bit           gaps;
  bit           report_rate;
  bit           paced;
  bit           reset_case;
  bit           rate_floor;

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/ratematch/mixed";
    $readmemh({case_dir, "/count.hex"}, counts);
    tb_total = int'(counts[0]);
    word_total = int'(counts[1]);
    beat_total = int'(counts[2]);
    random_ready = counts[3][0];
    traffic = counts[3][1];
    gaps = counts[3][2];
    report_rate = counts[3][3];
    paced = counts[3][4];
    reset_case = counts[3][5];
    rate_floor = counts[3][6];
    if (tb_total == 0 || beat_total == 0)
      $fatal(1, "no transport blocks in %s", case_dir);
    $readmemh({case_dir, "/tb.hex"}, tb_lines, 0, tb_total - 1);
    $readmemh({case_dir, "/cw.hex"}, cw_lines, 0, word_total - 1);
    $readmemh({case_dir, "/sl.hex"}, sl_lines, 0, beat_total - 1);
  end

  function automatic int field(int t, int lsb, int width);
    return int'((tb_lines[t] >> lsb) & ((144'd1 << width) - 144'd1));
  endfunction

  // field positions in tb.hex
  function automatic int tb_beats(int t);
    return field(t, 121, 20);
  endfunction
  function automatic int tb_c(int t);
    return field(t, 115, 6);
  endfunction
  function automatic int tb_qm(int t);
    return field(t, 111, 4);
  endfunction
  function automatic int tb_zc(int t);
    return field(t, 102, 9);
  endfunction
  function automatic int tb_bg2(int t);
    return field(t, 101, 1);
  endfunction
  function automatic int tb_ncb(int t);
    return field(t, 86, 15);
  endfunction
  function automatic int tb_k0(int t);
    return field(t, 71, 15);
  endfunction
  function automatic int tb_e0(int t);
    return field(t, 53, 18);
  endfunction
  function automatic int tb_e1(int t);
    return field(t, 35, 18);
  endfunction
  function automatic int tb_c0(int t);
    return field(t, 29, 6);
  endfunction
  function automatic int tb_filler_start(int t);
    return field(t, 14, 15);
  endfunction
  function automatic int tb_filler_len(int t);
    return field(t, 0, 14);
  endfunction

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // a reset in mid traffic stops every source, which then starts again from the second transport block
  bit restart = 1'b0;
  bit restarted = 1'b0;

  function automatic int first_line(int first);
    int line;
    line = 0;
    for (int t = 0; t < first; t++)
      line += tb_c(t) * (tb_bg2(t) != 0 ? 50 : 66);
    return line;
  endfunction

  // encoder: every code block in slot order, as soon as its slot is free
  task automatic encode(int first);
    int line;
    int slot;
    bit accepted;
    line = first_line(first);
    slot = 0;
    for (int t = first; t < tb_total; t++) begin
      for (int b = 0; b < tb_c(t); b++) begin
        while (!coded_slot_free[slot] && !restart)
          @(negedge clk);
        for (int col = 0; col < (tb_bg2(t) != 0 ? 50 : 66); col++) begin
          cw_valid  = 1'b1;
          cw_slot   = 1'(slot);
          cw_column = 7'(col + 2);
          cw_data   = cw_lines[line];
          cw_zc     = 9'(tb_zc(t));
          line++;
          do begin
            #0.3 accepted = cw_ready;
            @(negedge clk);
          end while (!accepted && !restart);
          cw_valid = 1'b0;
          if (restart)
            return;
          if (gaps && $urandom_range(3) == 0)
            repeat ($urandom_range(30)) @(negedge clk);
          if (paced && col >= (tb_bg2(t) != 0 ? 8 : 20))
            repeat (3) @(negedge clk);
        end
        cw_done_valid = 1'b1;
        cw_done_slot  = 1'(slot);
        do begin
          #0.3 accepted = cw_done_ready;
          @(negedge clk);
        end while (!accepted && !restart);
        cw_done_valid = 1'b0;
        if (restart)
          return;
        slot = 1 - slot;
      end
    end
  endtask

  initial begin : encoder
    wait (rst_n);
    @(negedge clk);
    encode(0);
    if (reset_case) begin
      wait (restarted);
      encode(1);
    end
  end

  // planner: parameters of each transport block in turn
  task automatic plan(int first);
    bit accepted;
    for (int t = first; t < tb_total; t++) begin
      rm_valid        = 1'b1;
      rm_c            = 6'(tb_c(t));
      rm_qm           = 4'(tb_qm(t));
      rm_zc           = 9'(tb_zc(t));
      rm_bg2          = 1'(tb_bg2(t));
      rm_ncb          = 15'(tb_ncb(t));
      rm_k0           = 15'(tb_k0(t));
      rm_e0           = 18'(tb_e0(t));
      rm_e1           = 18'(tb_e1(t));
      rm_c0           = 6'(tb_c0(t));
      rm_filler_start = 15'(tb_filler_start(t));
      rm_filler_len   = 14'(tb_filler_len(t));
      do begin
        #0.3 accepted = rm_ready;
        @(negedge clk);
      end while (!accepted && !restart);
      rm_valid = 1'b0;
      if (restart)
        return;
      if (gaps)
        repeat ($urandom_range(40)) @(negedge clk);
    end
  endtask

  initial begin : planner
    wait (rst_n);
    @(negedge clk);
    plan(0);
    if (reset_case) begin
      wait (restarted);
      plan(1);
    end
  end

  // symbol builder: writes and reads of the replay and SCI regions
  logic [383:0] shadow [256];
  bit           written [256];
  logic [383:0] expect_rsp [$];
  int           rsp_errors = 0;
  int           reads_done = 0;
  int           writes_done = 0;
  bit           traffic_stop = 1'b0;

  initial begin : symbol_builder
    int addr;
    logic [383:0] data;
    bit write;
    bit accepted;
    wait (rst_n);
    @(negedge clk);
    if (traffic) begin
      while (!traffic_stop) begin
        if (restart) begin
          wait (restarted);
          @(negedge clk);
        end
        addr = $urandom_range(220, 136);
        write = !written[addr] || $urandom_range(1) == 0;
        data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        cb_req_valid = 1'b1;
        cb_req_write = write;
        cb_req_addr  = 8'(addr);
        cb_req_wdata = data;
        do begin
          #0.3 accepted = cb_req_ready;
          @(negedge clk);
        end while (!accepted && !restart);
        cb_req_valid = 1'b0;
        if (accepted && write) begin
          shadow[addr] = data;
          written[addr] = 1'b1;
          writes_done++;
        end else if (accepted) begin
          expect_rsp.push_back(shadow[addr]);
        end
        repeat ($urandom_range(6)) @(negedge clk);
      end
    end
  end

  // outputs are sampled late in each cycle, after the inputs have settled
  always @(negedge clk) begin
    #0.3;
    if (cb_rsp_valid) begin
      if (expect_rsp.size() == 0) begin
        $display("ERROR cycle %0d: read response without request", cycle);
        rsp_errors++;
      end else begin
        if (cb_rsp_data !== expect_rsp[0]) begin
          $display("ERROR cycle %0d: read data mismatch", cycle);
          rsp_errors++;
        end
        void'(expect_rsp.pop_front());
        reads_done++;
      end
    end
  end

  // output check
  int beat = 0;
  int errors = 0;
  int tb_index = 0;
  int tb_beat = 0;
  int tb_first = 0;
  int tb_symbols = 0;
  int tb_stall = 0;
  int stall_total = 0;

  // inputs change on the falling edge, away from the gated clocks
  always @(negedge clk) begin
    sl_ready = random_ready ? $urandom_range(3) != 0 : 1'b1;
  end

  always @(negedge clk) begin
    #0.3;
    if (sl_valid && sl_ready) begin
      if (beat >= beat_total) begin
        $display("ERROR cycle %0d: beat beyond the expected %0d", cycle, beat_total);
        errors++;
      end else if ({2'b0, sl_count, sl_bits} !== sl_lines[beat]) begin
        if (errors < 10)
          $display("ERROR cycle %0d: beat %0d (tb %0d, beat %0d) got count %0d bits %04x, expected count %0d bits %04x",
                   cycle, beat, tb_index, tb_beat, sl_count, sl_bits, sl_lines[beat][19:16], sl_lines[beat][15:0]);
        errors++;
      end
      if (tb_beat == 0)
        tb_first = cycle;
      tb_symbols += int'(sl_count);
      beat++;
      tb_beat++;
      if (tb_index < tb_total && tb_beat == tb_beats(tb_index)) begin
        if (report_rate)
          $display("RATE tb %0d: zc %0d qm %0d c %0d k0 %0d: %0d symbols in %0d cycles, %0.3f symbols a cycle, %0d stalls",
                   tb_index, tb_zc(tb_index), tb_qm(tb_index), tb_c(tb_index), tb_k0(tb_index), tb_symbols,
                   cycle - tb_first + 1, real'(tb_symbols) / real'(cycle - tb_first + 1), tb_stall);
        if (rate_floor && tb_symbols * 10 < 18 * (cycle - tb_first + 1)) begin
          $display("ERROR cycle %0d: tb %0d below 1.8 symbols a cycle", cycle, tb_index);
          errors++;
        end
        tb_index++;
        tb_beat = 0;
        tb_symbols = 0;
        tb_stall = 0;
      end
    end else if (tb_beat != 0 && sl_ready && !sl_valid) begin
      tb_stall++;
      stall_total++;
    end
  end

  // clock gates: no edge on a reader whose gate is closed, none on any gated clock when idle
  int  reader_edges [8];
  int  gated_edges = 0;
  int  gate_errors = 0;
  int  seen_edges [8];
  bit  seen_closed [8];

  // the gate level netlist has no hierarchy to probe
`ifndef GATE_LEVEL
  for (genvar i = 0; i < 8; i++) begin : g_edges
    always @(posedge dut.g_reader[i].clk_reader) begin
      reader_edges[i]++;
      gated_edges++;
    end

    always @(posedge dut.g_reader[i].clk_state)
      gated_edges++;

    for (genvar k = 0; k < 4; k++) begin : g_word
      always @(posedge dut.g_reader[i].u_reader.g_ring[k].clk_word)
        gated_edges++;
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_setup_edges
    always @(posedge dut.u_setup.g_entry[e].clk_entry)
      gated_edges++;
  end

  for (genvar k = 0; k < 8; k++) begin : g_queue_edges
    always @(posedge dut.u_fetch.g_entry[k].clk_entry)
      gated_edges++;
  end

  always @(posedge dut.clk_unit)
    gated_edges++;

  always @(posedge dut.clk_port)
    gated_edges++;

  always @(posedge dut.clk_sequence)
    gated_edges++;

  always @(posedge dut.clk_pack)
    gated_edges++;

  always @(posedge dut.clk_output)
    gated_edges++;

  always @(posedge dut.u_setup.clk_setup)
    gated_edges++;

  always @(posedge dut.u_fetch.clk_stage2)
    gated_edges++;

  always @(posedge dut.u_fetch.clk_stage3)
    gated_edges++;

  always @(posedge dut.u_fetch.clk_stage4)
    gated_edges++;

  always @(posedge dut.u_extract.clk_coarse)
    gated_edges++;

  always @(posedge dut.u_extract.clk_fine)
    gated_edges++;

  always @(posedge dut.u_coded_0.clk_capture)
    gated_edges++;

  always @(posedge dut.u_coded_1.clk_capture)
    gated_edges++;

  always @(posedge dut.u_coded_2.clk_capture)
    gated_edges++;

  // a full output queue holds, so its entries see no edge
  int output_edges = 0;
  int seen_output = 0;
  bit output_held = 1'b0;

  always @(posedge dut.clk_output)
    output_edges++;

  // a gate stays open for one cycle after reset, from its own copy of the reset
  bit rst_n_before = 1'b0;

  always @(negedge clk) begin
    #0.3;
    if (output_held && output_edges != seen_output) begin
      if (gate_errors < 10)
        $display("ERROR cycle %0d: output queue clocked while full", cycle);
      gate_errors++;
    end
    seen_output = output_edges;
    output_held = rst_n && rst_n_before && dut.out_level == 2'd2;
    for (int i = 0; i < 8; i++) begin
      if (seen_closed[i] && reader_edges[i] != seen_edges[i]) begin
        if (gate_errors < 10)
          $display("ERROR cycle %0d: reader %0d clocked with its gate closed", cycle, i);
        gate_errors++;
      end
      seen_edges[i] = reader_edges[i];
      seen_closed[i] = rst_n && rst_n_before && !dut.active[i];
    end
    rst_n_before = rst_n;
  end
`endif

  // run
  int idle_edges;

  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // reset a third into the first transport block, which is then given up
    if (reset_case) begin
      wait (beat >= tb_beats(0) / 3);
      @(negedge clk);
      restart = 1'b1;
      rst_n = 1'b0;
      repeat (6) @(negedge clk);
      expect_rsp.delete();
      for (int a = 0; a < 256; a++)
        written[a] = 1'b0;
      beat = tb_beats(0);
      tb_index = 1;
      tb_beat = 0;
      tb_symbols = 0;
      tb_stall = 0;
      rst_n = 1'b1;
      restart = 1'b0;
      restarted = 1'b1;
      $display("reset at cycle %0d, the first transport block is given up", cycle);
    end

    while (beat < beat_total && cycle < TIMEOUT)
      @(posedge clk);
    traffic_stop = 1'b1;
    repeat (200) @(posedge clk);
    idle_edges = gated_edges;
    repeat (100) @(posedge clk);
    if (gated_edges != idle_edges) begin
      $display("ERROR: gated clocks ran %0d times while idle", gated_edges - idle_edges);
      gate_errors++;
    end
    if (beat != beat_total) begin
      $display("ERROR: %0d of %0d beats after %0d cycles", beat, beat_total, cycle);
      errors++;
    end
    if (coded_slot_free != 2'b11) begin
      $display("ERROR: coded slots %b not free at the end", coded_slot_free);
      errors++;
    end
    if (expect_rsp.size() != 0) begin
      $display("ERROR: %0d reads without response", expect_rsp.size());
      errors++;
    end
    $display("%s: %0d transport blocks, %0d beats, %0d stall cycles inside them, %0d symbol builder writes, %0d reads, %0d cycles",
             case_dir, tb_total, beat, stall_total, writes_done, reads_done, cycle);
    if (errors + rsp_errors + gate_errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d output errors, %0d read errors, %0d clock gate errors", errors, rsp_errors, gate_errors);
      $fatal(1);
    end
  end

endmodule
