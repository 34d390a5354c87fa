`timescale 1ns/1ps

module tb_planner_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.452 clk = ~clk;

  // case files
  logic [31:0]  counts [0:4];
  logic [95:0]  desc_lines [0:4095];
  logic [19:0]  sci_lines [0:4095];
  logic [35:0]  seg_expected [0:4095];
  logic [24:0]  enc_expected [0:4095];
  logic [122:0] rm_expected [0:4095];
  logic [106:0] slot_expected [0:4095];
  logic [3:0]   drop_expected [0:4095];

  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [63:0] desc = '0;
  logic        sci_hdr_valid = 1'b0;
  logic        sci_hdr_ready;
  logic [3:0]  sci_hdr_tag = '0;
  logic [15:0] sci_hdr_m_sci2 = '0;
  logic        sci_drop;
  logic [6:0]  cfg_subch_size = '0;
  logic        cfg_pscch_len3 = 1'b0;
  logic [4:0]  cfg_pscch_prb = '0;
  logic [2:0]  cfg_dmrs_count = '0;
  logic [15:0] cfg_dmrs_id = '0;
  logic [11:0] cfg_pool_prb = '0;

  logic        seg_valid;
  logic        seg_ready = 1'b0;
  logic        seg_crc24;
  logic [5:0]  seg_c;
  logic [13:0] seg_kprime;
  logic [8:0]  seg_zc;
  logic [4:0]  seg_kb;
  logic        seg_drop;
  logic        enc_valid;
  logic        enc_ready = 1'b0;
  logic        enc_bg2;
  logic [8:0]  enc_zc;
  logic [2:0]  enc_ils;
  logic [5:0]  enc_c;
  logic [5:0]  enc_rows;
  logic        rm_valid;
  logic        rm_ready = 1'b0;
  logic [5:0]  rm_c;
  logic [3:0]  rm_qm;
  logic [8:0]  rm_zc;
  logic        rm_bg2;
  logic [14:0] rm_ncb;
  logic [14:0] rm_k0;
  logic [18:0] rm_e0;
  logic [18:0] rm_e1;
  logic [5:0]  rm_c0;
  logic [14:0] rm_filler_start;
  logic [13:0] rm_filler_len;
  logic        slot_valid;
  logic        slot_ready = 1'b0;
  logic [4:0]  slot_start_subch;
  logic [4:0]  slot_num_subch;
  logic [3:0]  slot_qm;
  logic [15:0] slot_n_id;
  logic [4:0]  slot_slot;
  logic [15:0] slot_m_sci2;
  logic [19:0] slot_g;
  logic [3:0]  slot_tag;
  logic        slot_pscch_len;
  logic [4:0]  slot_pscch_prb;
  logic [2:0]  slot_dmrs_count;
  logic [6:0]  slot_subch_size;
  logic [15:0] slot_dmrs_id;
  logic [11:0] slot_dmrs_prb;

  tb_planner dut (.*, .test_enable(1'b0));

  int errors = 0;
  int desc_sent = 0;
  int sci_sent = 0;
  int seg_seen = 0;
  int enc_seen = 0;
  int rm_seen = 0;
  int slot_seen = 0;
  int drop_seen = 0;
  int busy_cycles = 0;
  int longest = 0;
  int started = 0;
  string dir;

  // handshakes and checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (seg_valid && seg_ready) begin
        // a dropped TB carries no segmentation
        if (seg_drop ? !seg_expected[seg_seen][35]
                     : ({seg_drop, seg_crc24, seg_c, seg_kprime, seg_zc, seg_kb} !== seg_expected[seg_seen])) begin
          errors++;
          $display("seg %0d: got %h expected %h", seg_seen,
                   {seg_drop, seg_crc24, seg_c, seg_kprime, seg_zc, seg_kb}, seg_expected[seg_seen]);
        end
        seg_seen++;
      end
      if (enc_valid && enc_ready) begin
        if ({enc_bg2, enc_zc, enc_ils, enc_c, enc_rows} !== enc_expected[enc_seen]) begin
          errors++;
          $display("enc %0d: got %h expected %h", enc_seen,
                   {enc_bg2, enc_zc, enc_ils, enc_c, enc_rows}, enc_expected[enc_seen]);
        end
        enc_seen++;
      end
      if (rm_valid && rm_ready) begin
        if ({rm_c, rm_qm, rm_zc, rm_bg2, rm_ncb, rm_k0, rm_e0, rm_e1, rm_c0,
             rm_filler_start, rm_filler_len} !== rm_expected[rm_seen]) begin
          errors++;
          $display("rm %0d: got %h expected %h", rm_seen,
                   {rm_c, rm_qm, rm_zc, rm_bg2, rm_ncb, rm_k0, rm_e0, rm_e1, rm_c0,
                    rm_filler_start, rm_filler_len}, rm_expected[rm_seen]);
        end
        rm_seen++;
      end
      if (slot_valid && slot_ready) begin
        if ({slot_start_subch, slot_num_subch, slot_qm, slot_n_id, slot_slot, slot_m_sci2,
             slot_g, slot_tag, slot_pscch_len, slot_pscch_prb, slot_dmrs_count,
             slot_subch_size, slot_dmrs_id} !== slot_expected[slot_seen]) begin
          errors++;
          $display("slot %0d: got %h expected %h", slot_seen,
                   {slot_start_subch, slot_num_subch, slot_qm, slot_n_id, slot_slot, slot_m_sci2,
                    slot_g, slot_tag, slot_pscch_len, slot_pscch_prb, slot_dmrs_count,
                    slot_subch_size, slot_dmrs_id}, slot_expected[slot_seen]);
        end
        // the pool offset follows the dmrs id, so each slot carries its own
        if (slot_dmrs_prb !== slot_dmrs_id[11:0] + 12'(slot_start_subch * slot_subch_size)) begin
          errors++;
          $display("slot %0d: dmrs prb %0d expected %0d", slot_seen, slot_dmrs_prb,
                   slot_dmrs_id[11:0] + 12'(slot_start_subch * slot_subch_size));
        end
        slot_seen++;
      end
      if (sci_drop) begin
        if (!(sci_hdr_valid && sci_hdr_ready)) begin
          errors++;
          $display("sci_drop without a header handshake");
        end
        if (sci_hdr_tag !== drop_expected[drop_seen]) begin
          errors++;
          $display("sci drop %0d: tag %h expected %h", drop_seen, sci_hdr_tag,
                   drop_expected[drop_seen]);
        end
        drop_seen++;
      end
      // planning time from the pairing to the last parameter set
      if (desc_valid && desc_ready && sci_hdr_valid && sci_hdr_ready)
        started = 1;
      if (started != 0)
        busy_cycles++;
      if (slot_valid && started != 0) begin
        if (busy_cycles > longest)
          longest = busy_cycles;
        busy_cycles = 0;
        started = 0;
      end
    end
  end

  // descriptor source
  always @(posedge clk) begin
    if (rst_n) begin
      if (desc_valid && desc_ready) begin
        desc_valid <= 1'b0;
        desc_sent++;
      end else if (!desc_valid && desc_sent < int'(counts[0]) && ($urandom % 4 == 0)) begin
        desc_valid     <= 1'b1;
        desc           <= desc_lines[desc_sent][63:0];
        cfg_subch_size <= desc_lines[desc_sent][70:64];
        cfg_pscch_len3 <= desc_lines[desc_sent][71];
        cfg_pscch_prb  <= desc_lines[desc_sent][76:72];
        cfg_dmrs_count <= desc_lines[desc_sent][79:77];
        cfg_dmrs_id    <= desc_lines[desc_sent][95:80];
        cfg_pool_prb   <= desc_lines[desc_sent][91:80];
      end
    end
  end

  // sci header source
  always @(posedge clk) begin
    if (rst_n) begin
      if (sci_hdr_valid && sci_hdr_ready) begin
        sci_hdr_valid <= 1'b0;
        sci_sent++;
      end else if (!sci_hdr_valid && sci_sent < int'(counts[1]) && ($urandom % 5 == 0)) begin
        sci_hdr_valid  <= 1'b1;
        sci_hdr_tag    <= sci_lines[sci_sent][19:16];
        sci_hdr_m_sci2 <= sci_lines[sci_sent][15:0];
      end
    end
  end

  // consumers
  always @(posedge clk) begin
    seg_ready  <= ($urandom % 3 != 0);
    enc_ready  <= ($urandom % 4 == 0);
    rm_ready   <= ($urandom % 6 == 0);
    slot_ready <= ($urandom % 2 == 0);
  end

  initial begin
    if (!$value$plusargs("cases=%s", dir))
      dir = "tests/cases/ingress";
    $readmemh({dir, "/pl_count.hex"}, counts);
    $readmemh({dir, "/pl_desc.hex"}, desc_lines);
    $readmemh({dir, "/pl_sci.hex"}, sci_lines);
    $readmemh({dir, "/pl_seg.hex"}, seg_expected);
    $readmemh({dir, "/pl_enc.hex"}, enc_expected);
    $readmemh({dir, "/pl_rm.hex"}, rm_expected);
    $readmemh({dir, "/pl_slot.hex"}, slot_expected);
    $readmemh({dir, "/pl_drop.hex"}, drop_expected);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    fork
      begin
        wait (seg_seen == int'(counts[2]) && slot_seen == int'(counts[3])
              && enc_seen == int'(counts[3]) && rm_seen == int'(counts[3]));
        repeat (20) @(posedge clk);
      end
      begin
        repeat (2000000) @(posedge clk);
        errors++;
        $display("timeout");
      end
    join_any
    if (drop_seen != int'(counts[4])) begin
      errors++;
      $display("sci drops %0d expected %0d", drop_seen, counts[4]);
    end
    $display("planner: %0d TBs, %0d segs, %0d sci drops, longest plan %0d cycles",
             counts[0], seg_seen, drop_seen, longest);
    if (errors == 0)
      $display("PASS tb_planner");
    else
      $display("FAIL tb_planner: %0d errors", errors);
    $finish;
  end

endmodule
