`timescale 1ns / 1ps

module symbol_builder_tb;

  localparam int MAX_LINES = 131072;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         source_rst_n = 1'b0;
  logic         test_enable = 1'b0;

  logic [31:0]  sci_tdata;
  logic [1:0]   sci_tuser;
  logic         sci_tvalid;
  logic         sci_tlast;
  logic         sci_tready;
  logic         sci_hdr_valid;
  logic         sci_hdr_ready;
  logic [3:0]   sci_hdr_tag;
  logic [15:0]  sci_hdr_m_sci2;
  logic         sci_drop;
  logic         slot_valid;
  logic         slot_ready;
  logic [119:0] slot_word;
  logic         sl_valid;
  logic         sl_ready;
  logic [15:0]  sl_bits;
  logic [1:0]   sl_count;
  logic         cb_req_valid;
  logic         cb_req_ready;
  logic         cb_req_write;
  logic [7:0]   cb_req_addr;
  logic [383:0] cb_req_wdata;
  logic         cb_rsp_valid;
  logic [383:0] cb_rsp_data;
  logic [63:0]  re_tdata;
  logic [7:0]   re_tuser;
  logic         re_tvalid;
  logic         re_tlast;
  logic         re_tready;

  always #0.452 clk = ~clk;

  symbol_builder dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .sci_tdata        (sci_tdata),
    .sci_tuser        (sci_tuser),
    .sci_tvalid       (sci_tvalid),
    .sci_tlast        (sci_tlast),
    .sci_tready       (sci_tready),
    .sci_hdr_valid    (sci_hdr_valid),
    .sci_hdr_ready    (sci_hdr_ready),
    .sci_hdr_tag      (sci_hdr_tag),
    .sci_hdr_m_sci2   (sci_hdr_m_sci2),
    .sci_drop         (sci_drop),
    .slot_valid       (slot_valid),
    .slot_ready       (slot_ready),
    .slot_num_subch   (slot_word[9:5]),
    .slot_qm          (slot_word[13:10]),
    .slot_n_id        (slot_word[29:14]),
    .slot_slot        (slot_word[34:30]),
    .slot_m_sci2      (slot_word[47:35]),
    .slot_pscch_len   (slot_word[76:75]),
    .slot_pscch_prb   (slot_word[81:77]),
    .slot_dmrs_count  (slot_word[84:82]),
    .slot_subch_size  (slot_word[91:85]),
    .slot_dmrs_id     (slot_word[107:92]),
    .slot_dmrs_prb    (slot_word[119:108]),
    .sl_valid         (sl_valid),
    .sl_ready         (sl_ready),
    .sl_bits          (sl_bits),
    .sl_count         (sl_count),
    .cb_req_valid     (cb_req_valid),
    .cb_req_ready     (cb_req_ready),
    .cb_req_write     (cb_req_write),
    .cb_req_addr      (cb_req_addr),
    .cb_req_wdata     (cb_req_wdata),
    .cb_rsp_valid     (cb_rsp_valid),
    .cb_rsp_data      (cb_rsp_data),
    .re_tdata         (re_tdata),
    .re_tuser         (re_tuser),
    .re_tvalid        (re_tvalid),
    .re_tlast         (re_tlast),
    .re_tready        (re_tready)
  );

  // case files
  logic [31:0]  counts [4];
  logic [119:0] slot_lines [64];
  logic [34:0]  sci_lines [MAX_LINES];
  logic [7:0]   sl_lines [MAX_LINES * 4];
  logic [72:0]  re_lines [MAX_LINES];
  string        case_dir;
  int           seed = 1;
  int           debug = 0;
  int           burst = 20;
  int           gap = 24;
  int           reset_cycle = 0;
  int           expect_drops = -1;
  int           dump_file = 0;
  string        dump_name;
  bit           reset_done = 1'b0;
  int           ready_mode = 0;
  int           stress = 0;
  int           slots;
  int           sci_total;
  int           sl_total;
  int           re_total;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL no +case=DIR");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready_mode));
    void'($value$plusargs("stress=%d", stress));
    void'($value$plusargs("debug=%d", debug));
    void'($value$plusargs("burst=%d", burst));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("reset_cycle=%d", reset_cycle));
    void'($value$plusargs("expect_drops=%d", expect_drops));
    if ($value$plusargs("dump=%s", dump_name))
      dump_file = $fopen(dump_name, "w");
    $readmemh({case_dir, "/count.hex"}, counts);
    $readmemh({case_dir, "/slot.hex"}, slot_lines);
    $readmemh({case_dir, "/sci.hex"}, sci_lines);
    $readmemh({case_dir, "/sl.hex"}, sl_lines);
    $readmemh({case_dir, "/re.hex"}, re_lines);
    slots     = int'(counts[0]);
    sci_total = int'(counts[1]);
    sl_total  = int'(counts[2]);
    re_total  = int'(counts[3]);
    void'($urandom(seed));
  end

  function automatic int roll(int percent);
    return (($urandom % 100) < percent) ? 1 : 0;
  endfunction

  // sci packets, with gaps when stressed; the source is not reset with the core
  int sci_index = 0;
  int sci_next;

  always_ff @(posedge clk) begin
    if (!source_rst_n) begin
      sci_tvalid <= 1'b0;
      sci_index  <= 0;
    end else begin
      sci_next = sci_index + ((sci_tvalid & sci_tready) ? 1 : 0);
      sci_index <= sci_next;
      if (!(sci_tvalid & !sci_tready)) begin
        if ((sci_next < sci_total) && (stress == 0 || roll(70) == 1)) begin
          sci_tvalid <= 1'b1;
          sci_tdata  <= sci_lines[sci_next][31:0];
          sci_tuser  <= sci_lines[sci_next][33:32];
          sci_tlast  <= sci_lines[sci_next][34];
        end else begin
          sci_tvalid <= 1'b0;
        end
      end
    end
  end

  // planner: pairs each header with the next slot by tag, drops others
  int slot_index = 0;
  int header_wait = 0;
  int drops = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sci_hdr_ready <= 1'b0;
      sci_drop      <= 1'b0;
      slot_valid    <= 1'b0;
      slot_index    <= 0;
      header_wait   <= 0;
    end else begin
      sci_hdr_ready <= 1'b0;
      sci_drop      <= 1'b0;
      if (slot_valid & slot_ready)
        slot_valid <= 1'b0;
      if (sci_hdr_valid & !sci_hdr_ready & !sci_drop & !slot_valid
          & (reset_cycle == 0 || reset_done)) begin
        if (header_wait < 2) begin
          header_wait <= header_wait + 1;
        end else begin
          header_wait <= 0;
          if (slot_index < slots && sci_hdr_tag == slot_lines[slot_index][74:71]) begin
            if (sci_hdr_m_sci2 != slot_lines[slot_index][50:35])
              $display("FAIL header M_SCI2 %0d, slot %0d", sci_hdr_m_sci2, slot_lines[slot_index][50:35]);
            sci_hdr_ready <= 1'b1;
            slot_valid    <= 1'b1;
            slot_word     <= slot_lines[slot_index];
            slot_index    <= slot_index + 1;
          end else begin
            // as the planner does, the drop comes with sci_hdr_ready
            sci_hdr_ready <= 1'b1;
            sci_drop      <= 1'b1;
            drops         <= drops + 1;
          end
        end
      end
    end
  end

  // sl-sch symbols, two a beat unless stressed
  int sl_index = 0;
  int sl_next;
  bit sl_two;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sl_valid <= 1'b0;
      sl_index <= 0;
    end else begin
      sl_next = sl_index + ((sl_valid & sl_ready) ? int'(sl_count) : 0);
      sl_index <= sl_next;
      if (!(sl_valid & !sl_ready)) begin
        if ((sl_next < sl_total) && (stress == 0 || roll(80) == 1)) begin
          sl_two = (sl_next + 1 < sl_total) && (stress == 0 || roll(60) == 1);
          sl_valid <= 1'b1;
          sl_count <= sl_two ? 2'd2 : 2'd1;
          sl_bits  <= {sl_two ? sl_lines[sl_next + 1] : 8'd0, sl_lines[sl_next]};
        end else begin
          sl_valid <= 1'b0;
        end
      end
    end
  end

  // coded buffer behind the rate matcher: in-order, three cycles of read
  // latency, and bursts of encoder writes that hold the port. A burst lasts
  // burst cycles and the next one starts gap cycles later at the earliest;
  // stressed runs use bursts of 1 to 40 cycles with no gap.
  logic [383:0] memory [256];
  logic [2:0]   read_pipe;
  logic [383:0] read_data [3];
  int           busy_left = 0;
  int           quiet = 0;

  assign cb_req_ready = (busy_left == 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= 3'd0;
      busy_left <= 0;
      quiet     <= 0;
    end else begin
      if (busy_left != 0) begin
        busy_left <= busy_left - 1;
        quiet     <= 0;
      end else begin
        quiet <= quiet + 1;
        if (stress != 0 && roll(6) == 1)
          busy_left <= 1 + ($urandom % 40);
        else if (stress == 0 && quiet >= gap && roll(1) == 1)
          busy_left <= burst;
      end
      read_pipe    <= {read_pipe[1:0], cb_req_valid & cb_req_ready & !cb_req_write};
      read_data[1] <= read_data[0];
      read_data[2] <= read_data[1];
      if (cb_req_valid & cb_req_ready) begin
        if (cb_req_write)
          memory[cb_req_addr] <= cb_req_wdata;
        else
          read_data[0] <= memory[cb_req_addr];
      end
    end
  end

  assign cb_rsp_valid = read_pipe[2];
  assign cb_rsp_data  = read_data[2];

  // re sink
  always_ff @(posedge clk) begin
    if (!rst_n)
      re_tready <= 1'b0;
    else if (ready_mode == 0)
      re_tready <= 1'b1;
    else
      re_tready <= roll(60) == 1;
  end

  // checks
  int re_index = 0;
  int errors = 0;
  int guard_errors = 0;
  int agc_errors = 0;
  int bubbles = 0;
  int slot_cycles = 0;
  int slot_beats = 0;
  int total_cycles = 0;
  int total_beats = 0;
  bit in_slot = 1'b0;
  int symbol0_count = 0;
  int symbol1_count = 0;
  logic [63:0] symbol0 [2048];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (in_slot) begin
        slot_cycles <= slot_cycles + 1;
        if (!re_tvalid) begin
          bubbles <= bubbles + 1;
          if (debug != 0)
            $display("bubble before beat %0d at %0t: m %b sl %0d/%0d s1 %0d/%0d s2 %0d/%0d rp %b/%b init %b/%b hold %b", re_index, $time,
                     dut.m_valid, dut.sl_level, dut.m_sl_symbols, dut.sci1_avail, dut.m_sci1_pairs,
                     dut.sci2_avail, dut.m_sci2_pairs, dut.replay_avail, dut.m_replay_read,
                     dut.init_ready, dut.m_symbol_start, dut.hold);
        end
      end
      if (re_tvalid & re_tready) begin
        if (re_index >= re_total) begin
          errors <= errors + 1;
          $display("FAIL extra beat %0d", re_index);
        end else if ({re_tlast, re_tuser, re_tdata} !== re_lines[re_index]) begin
          errors <= errors + 1;
          if (errors < 10)
            $display("FAIL beat %0d symbol %0d: got %0h %0h %016h, want %019h", re_index,
                     re_tuser[3:0], re_tlast, re_tuser, re_tdata, re_lines[re_index]);
        end
        re_index <= re_index + 1;
        if (dump_file != 0)
          $fdisplay(dump_file, "%019h", {3'b0, re_tlast, re_tuser, re_tdata});

        if (re_tuser[7:6] != 2'b00)
          errors <= errors + 1;
        if (re_tuser[3:0] == 4'd13 && re_tdata != 64'd0)
          guard_errors <= guard_errors + 1;
        if (re_tuser[3:0] == 4'd0) begin
          symbol0[symbol0_count] <= re_tdata;
          symbol0_count <= symbol0_count + 1;
          symbol1_count <= 0;
        end
        if (re_tuser[3:0] == 4'd1) begin
          if (re_tdata != symbol0[symbol1_count])
            agc_errors <= agc_errors + 1;
          symbol1_count <= symbol1_count + 1;
          symbol0_count <= 0;
        end

        if (re_tuser[4]) begin
          in_slot     <= 1'b1;
          slot_cycles <= 1;
          slot_beats  <= 1;
        end else if (in_slot) begin
          slot_beats <= slot_beats + 1;
        end
        if (re_tuser[5]) begin
          in_slot      <= 1'b0;
          total_cycles <= total_cycles + slot_cycles + (re_tuser[4] ? 0 : 1);
          total_beats  <= total_beats + slot_beats + (re_tuser[4] ? 0 : 1);
        end
      end
    end
  end

  int check_errors = 0;
  int unknown_errors = 0;

  // four-state runs: no control output unknown out of reset, no unknown beat.
  // The reduction XOR is unknown when any bit is, and stands in for
  // $isunknown, which Icarus gets wrong on a concatenation.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (((^{sci_tready, sci_hdr_valid, slot_ready, sl_ready, cb_req_valid, re_tvalid}) === 1'bx)
          || (re_tvalid && ((^{re_tdata, re_tuser, re_tlast}) === 1'bx))
          || (sci_hdr_valid && ((^{sci_hdr_tag, sci_hdr_m_sci2}) === 1'bx))
          || (cb_req_valid && ((^{cb_req_write, cb_req_addr}) === 1'bx))) begin
        unknown_errors <= unknown_errors + 1;
        if (unknown_errors < 5)
          $display("FAIL unknown output at %0t: %b %b %b %b %b %b", $time, sci_tready, sci_hdr_valid, slot_ready, sl_ready, cb_req_valid, re_tvalid);
      end
    end
  end

  initial begin
    int cycle;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    source_rst_n = 1'b1;
    cycle = 0;
    while (re_index < re_total && cycle < 400000) begin
      @(posedge clk);
      cycle++;
      // a core reset alone, with the sci source in the middle of a packet
      if (cycle == reset_cycle) begin
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        reset_done = 1'b1;
      end
    end
    // with every source idle the unit must stop its clock
    repeat (50) @(posedge clk);
    $display("case %s ready_mode %0d stress %0d: %0d of %0d beats, %0d mismatches, %0d guard, %0d agc, %0d drops",
             case_dir, ready_mode, stress, re_index, re_total, errors, guard_errors, agc_errors, drops);
    if (expect_drops >= 0 && drops != expect_drops) begin
      check_errors = 1;
      $display("FAIL %0d packets dropped, %0d expected", drops, expect_drops);
    end
    if (dut.gate_open) begin
      check_errors = 1;
      $display("FAIL clock gate still open when idle");
    end
    if (ready_mode == 0 && stress == 0) begin
      $display("bubbles %0d", bubbles);
      if (total_cycles != 0)
        $display("FIGURE re_beats_per_kcycle %0d", (total_beats * 1000) / total_cycles);
    end
    if (re_index == re_total && errors == 0 && guard_errors == 0 && agc_errors == 0 && check_errors == 0
        && unknown_errors == 0
        && sci_index == sci_total && sl_index == sl_total
        && !(ready_mode == 0 && stress == 0 && bubbles != 0))
      $display("PASS");
    else
      $display("FAIL sci %0d of %0d, sl %0d of %0d", sci_index, sci_total, sl_index, sl_total);
    $finish;
  end

endmodule
