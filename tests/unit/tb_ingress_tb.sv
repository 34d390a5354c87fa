`timescale 1ns/1ps

module tb_ingress_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.452 clk = ~clk;

  // case files
  logic [31:0]  counts [0:4];
  logic [211:0] beats [0:16383];
  logic [35:0]  segs [0:1023];
  logic [397:0] writes [0:16383];
  logic [11:0]  readies [0:2047];
  logic [71:0]  descs [0:1023];

  logic [127:0] tb_tdata = '0;
  logic [63:0]  tb_tuser = '0;
  logic         tb_tvalid = 1'b0;
  logic         tb_tlast = 1'b0;
  logic         tb_tready;
  logic         limiter_ready = 1'b0;
  logic         lim_desc_fire;
  logic [63:0]  lim_desc;
  logic         lim_word_taken = 1'b0;
  logic         desc_valid;
  logic         desc_ready = 1'b0;
  logic [63:0]  desc;
  logic [6:0]   cfg_subch_size;
  logic         cfg_pscch_len3;
  logic [4:0]   cfg_pscch_prb;
  logic [2:0]   cfg_dmrs_count;
  logic [15:0]  cfg_dmrs_id;
  logic [11:0]  cfg_pool_prb;
  logic [6:0]   desc_subch_size;
  logic         desc_pscch_len3;
  logic [4:0]   desc_pscch_prb;
  logic [2:0]   desc_dmrs_count;
  logic [15:0]  desc_dmrs_id;
  logic [11:0]  desc_pool_prb;
  logic         seg_valid;
  logic         seg_ready;
  logic         seg_crc24;
  logic [5:0]   seg_c;
  logic [13:0]  seg_kprime;
  logic [8:0]   seg_zc;
  logic [4:0]   seg_kb;
  logic         seg_drop;
  logic         info_wr_valid;
  logic         info_wr_ready = 1'b0;
  logic         info_wr_block;
  logic [4:0]   info_wr_column;
  logic [383:0] info_wr_data;
  logic         cb_ready_valid;
  logic         cb_ready_ready = 1'b0;
  logic         cb_ready_block;
  logic [1:0]   info_block_free = 2'b11;

  tb_ingress dut (.*, .test_enable(1'b0));

  // slot configuration: a value of its descriptor on the start beat, noise
  // in every other cycle, so that it is checked to be sampled with the start
  logic [43:0] cfg_word = '0;
  assign {cfg_pool_prb, cfg_dmrs_id, cfg_dmrs_count, cfg_pscch_prb, cfg_pscch_len3, cfg_subch_size} = cfg_word;

  function automatic logic [43:0] cfg_of(input logic [63:0] d);
    return {d[59:48] ^ d[11:0], d[63:32] ^ d[31:0] ^ 32'h5A5AC3C3};
  endfunction

  string dir;
  string name;
  int    fast = 0;
  int    errors = 0;

  // planner model: one segmentation a TB, in order, dropped at reset
  logic [35:0] seg_queue [$];
  logic [35:0] seg_head = '0;
  logic        seg_present = 1'b0;

  assign seg_valid  = seg_present;
  assign seg_drop   = seg_head[35];
  assign seg_crc24  = seg_head[34];
  assign seg_c      = seg_head[33:28];
  assign seg_kprime = seg_head[27:14];
  assign seg_zc     = seg_head[13:5];
  assign seg_kb     = seg_head[4:0];

  int desc_taken = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      seg_queue.delete();
      seg_present <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      if (seg_present && seg_ready) begin
        void'(seg_queue.pop_front());
        seg_present <= (seg_queue.size() != 0) && (fast != 0 || $urandom % 8 != 0);
      end else if (!seg_present) begin
        seg_present <= (seg_queue.size() != 0) && (fast != 0 || $urandom % 8 != 0);
      end
      if (seg_queue.size() != 0)
        seg_head <= seg_queue[0];
      desc_ready <= fast != 0 || ($urandom % 3 == 0);
      if (desc_valid && desc_ready) begin
        if (desc !== descs[desc_taken][63:0]) begin
          errors++;
          $display("desc %0d: %h expected %h", desc_taken, desc, descs[desc_taken][63:0]);
        end
        if ({desc_pool_prb, desc_dmrs_id, desc_dmrs_count, desc_pscch_prb, desc_pscch_len3, desc_subch_size}
            !== cfg_of(descs[desc_taken][63:0])) begin
          errors++;
          $display("desc %0d: slot configuration %h expected %h", desc_taken,
                   {desc_pool_prb, desc_dmrs_id, desc_dmrs_count, desc_pscch_prb, desc_pscch_len3, desc_subch_size},
                   cfg_of(descs[desc_taken][63:0]));
        end
        desc_taken++;
      end
    end
  end

  // limiter model
  int desc_fired = 0;
  int fires = 0;
  int takens = 0;
  int release_at [$];
  int cycle = 0;
  int ready_at = 0;

  always @(posedge clk) begin
    cycle++;
    lim_word_taken <= 1'b0;
    if (!rst_n) begin
      release_at.delete();
      limiter_ready <= 1'b0;
      ready_at = cycle + 30;
      fires = 0;
      takens = 0;
    end else begin
      if (cycle >= ready_at)
        limiter_ready <= 1'b1;
      if (lim_desc_fire) begin
        if (lim_desc !== descs[desc_fired][63:0]) begin
          errors++;
          $display("lim_desc %0d: %h expected %h", desc_fired, lim_desc, descs[desc_fired][63:0]);
        end
        desc_fired++;
        fires++;
        release_at.push_back(cycle + 7 + (fast != 0 ? 0 : int'($urandom % 40)));
      end
      if (release_at.size() != 0 && cycle >= release_at[0]) begin
        void'(release_at.pop_front());
        lim_word_taken <= 1'b1;
        takens++;
      end
    end
  end

  // encoder model
  int block_end [0:2047];
  int free_at [2] = '{0, 0};
  int wr_seen = 0;
  int ready_seen = 0;
  int last_ready = 0;
  int block_gap_max = 0;
  int block_gap_min = 1000000;

  always @(posedge clk) begin
    info_wr_ready  <= fast != 0 || ($urandom % 10 < 7);
    cb_ready_ready <= fast != 0 || ($urandom % 2 == 0);
    for (int b = 0; b < 2; b++)
      if (!info_block_free[b] && cycle >= free_at[b])
        info_block_free[b] <= 1'b1;
    if (!rst_n) begin
      info_block_free <= 2'b11;
    end else begin
      if (info_wr_valid && info_wr_ready) begin
        if (!info_block_free[info_wr_block]) begin
          errors++;
          $display("write to busy block %0d", info_wr_block);
        end
        if ({info_wr_block, info_wr_column, info_wr_data} !== writes[wr_seen][389:0]) begin
          errors++;
          if (errors < 10)
            $display("write %0d (TB %0d): got %0d/%0d %h expected %0d/%0d %h", wr_seen,
                     writes[wr_seen][397:390], info_wr_block, info_wr_column, info_wr_data,
                     writes[wr_seen][389], writes[wr_seen][388:384], writes[wr_seen][383:0]);
        end
        wr_seen++;
      end
      if (cb_ready_valid && cb_ready_ready) begin
        if (cb_ready_block !== readies[ready_seen][0]) begin
          errors++;
          $display("cb_ready %0d: block %0d expected %0d", ready_seen, cb_ready_block,
                   readies[ready_seen][0]);
        end
        if (wr_seen < block_end[ready_seen]) begin
          errors++;
          $display("cb_ready %0d before the last column", ready_seen);
        end
        info_block_free[cb_ready_block] <= 1'b0;
        free_at[cb_ready_block] = cycle + (fast != 0 ? 2 : 10 + int'($urandom % 70));
        if (ready_seen != 0) begin
          if (cycle - last_ready > block_gap_max)
            block_gap_max = cycle - last_ready;
          if (cycle - last_ready < block_gap_min)
            block_gap_min = cycle - last_ready;
        end
        last_ready = cycle;
        ready_seen++;
      end
    end
  end

  // watchdog for a stalled source
  always @(posedge clk) begin
    if (cycle > 2000000) begin
      $display("FAIL tb_ingress %s: stalled at beat %0d, %0d writes, %0d code blocks",
               name, sent, wr_seen, ready_seen);
      $finish;
    end
  end

  // tready rules
  logic after_last = 1'b0;
  int   limiter_low = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      after_last <= 1'b0;
      limiter_low = 0;
      if (tb_tready) begin
        errors++;
        $display("tb_tready during reset");
      end
    end else begin
      limiter_low = limiter_ready ? 0 : limiter_low + 1;
      if (tb_tvalid && tb_tready) begin
        if (after_last && takens != fires) begin
          errors++;
          $display("beat taken before the limits word of the previous TB");
        end
        if (limiter_low > 1) begin
          errors++;
          $display("beat taken while limiter_ready is low");
        end
        after_last <= tb_tlast;
      end
    end
  end

  // source
  int sent = 0;
  int tb_index = -1;

  task automatic wait_drain(input int tb);
    int target;
    int ready_target;
    target = 0;
    while (target < int'(counts[2]) && int'(writes[target][397:390]) < tb)
      target++;
    ready_target = 0;
    while (ready_target < int'(counts[3]) && int'(readies[ready_target][11:1]) < tb)
      ready_target++;
    while (wr_seen < target || ready_seen < ready_target)
      @(posedge clk);
    repeat (10) @(posedge clk);
  endtask

  task automatic pulse_reset(input int tb);
    @(negedge clk);
    rst_n = 1'b0;
    tb_tvalid = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    desc_taken = desc_fired;
    // the TB in flight is lost with its outputs
    while (wr_seen < int'(counts[2]) && int'(writes[wr_seen][397:390]) == tb)
      wr_seen++;
    while (ready_seen < int'(counts[3]) && int'(readies[ready_seen][11:1]) == tb)
      ready_seen++;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", dir))
      dir = "tests/cases/ingress";
    if (!$value$plusargs("case=%s", name))
      name = "crc";
    if ($test$plusargs("fast"))
      fast = 1;
    $readmemh({dir, "/", name, "_count.hex"}, counts);
    $readmemh({dir, "/", name, "_beats.hex"}, beats);
    $readmemh({dir, "/", name, "_seg.hex"}, segs);
    $readmemh({dir, "/", name, "_wr.hex"}, writes);
    $readmemh({dir, "/", name, "_cbr.hex"}, readies);
    $readmemh({dir, "/", name, "_desc.hex"}, descs);
    // write index after the last column of each code block
    for (int i = 0, k = 0; i < int'(counts[2]); i++) begin
      if (i != 0 && writes[i][388:384] == 5'd0)
        k++;
      block_end[k] = i + 1;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < int'(counts[0]); i++) begin
      if (beats[i][128]) begin
        tb_index++;
        if (beats[i][210])
          wait_drain(tb_index);
      end
      if (beats[i][209])
        pulse_reset(tb_index);
      // drive on the falling edge, where tready is stable for the next rise
      @(negedge clk);
      cfg_word = {$urandom, $urandom};
      while (fast == 0 && $urandom % 4 == 0) begin
        tb_tvalid = 1'b0;
        @(negedge clk);
        cfg_word = {$urandom, $urandom};
      end
      tb_tdata  = beats[i][127:0];
      tb_tuser  = beats[i][191:128];
      tb_tlast  = beats[i][208];
      tb_tvalid = 1'b1;
      if (beats[i][128])
        cfg_word = cfg_of(beats[i][191:128]);
      while (!tb_tready)
        @(negedge clk);
      if (beats[i][128])
        seg_queue.push_back(segs[tb_index]);
      sent++;
    end
    @(negedge clk);
    tb_tvalid = 1'b0;
    fork
      begin
        while (wr_seen < int'(counts[2]) || ready_seen < int'(counts[3]))
          @(posedge clk);
        repeat (200) @(posedge clk);
      end
      begin
        repeat (400000) @(posedge clk);
        errors++;
        $display("timeout: %0d of %0d writes, %0d of %0d code blocks", wr_seen, counts[2],
                 ready_seen, counts[3]);
      end
    join_any
    if (wr_seen != int'(counts[2]) || ready_seen != int'(counts[3])) begin
      errors++;
      $display("extra outputs: %0d writes, %0d code blocks", wr_seen, ready_seen);
    end
    if (desc_fired != int'(counts[4])) begin
      errors++;
      $display("%0d descriptors fired, expected %0d", desc_fired, counts[4]);
    end
    $display("ingress %s: %0d beats, %0d writes, %0d code blocks, %0d cycles, block gap %0d to %0d",
             name, sent, wr_seen, ready_seen, cycle, block_gap_min, block_gap_max);
    if (errors == 0)
      $display("PASS tb_ingress %s", name);
    else
      $display("FAIL tb_ingress %s: %0d errors", name, errors);
    $finish;
  end

endmodule
