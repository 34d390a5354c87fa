`timescale 1ns / 1ps

module ldpc_encoder_tb;

  parameter int PARITY_ROWS = 1;

  localparam int MaxTransportBlocks = 256;
  localparam int MaxBlocks = 256;
  localparam int MaxInfo = MaxBlocks * 22;
  localparam int MaxCoded = MaxBlocks * 66;
  localparam int StallLimit = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.452 clk = ~clk;

  // inputs change a little after the edge, so every clock gate level of the
  // encoder samples the same values as the bench
  localparam realtime Skew = 0.1;

  logic         info_wr_valid;
  logic         info_wr_ready;
  logic         info_wr_block;
  logic [4:0]   info_wr_column;
  logic [383:0] info_wr_data;
  logic         cb_ready_valid;
  logic         cb_ready_ready;
  logic         cb_ready_block;
  logic [1:0]   info_block_free;
  logic         enc_valid;
  logic         enc_ready;
  logic         enc_bg2;
  logic [8:0]   enc_zc;
  logic [2:0]   enc_ils;
  logic [5:0]   enc_c;
  logic [5:0]   enc_rows;
  logic         cw_valid;
  logic         cw_ready;
  logic         cw_slot;
  logic [6:0]   cw_column;
  logic [383:0] cw_data;
  logic         cw_done_valid;
  logic         cw_done_ready;
  logic         cw_done_slot;
  logic [1:0]   coded_slot_free;

  ldpc_encoder #(
    .PARITY_ROWS (PARITY_ROWS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .info_wr_valid   (info_wr_valid),
    .info_wr_ready   (info_wr_ready),
    .info_wr_block   (info_wr_block),
    .info_wr_column  (info_wr_column),
    .info_wr_data    (info_wr_data),
    .cb_ready_valid  (cb_ready_valid),
    .cb_ready_ready  (cb_ready_ready),
    .cb_ready_block  (cb_ready_block),
    .info_block_free (info_block_free),
    .enc_valid       (enc_valid),
    .enc_ready       (enc_ready),
    .enc_bg2         (enc_bg2),
    .enc_zc          (enc_zc),
    .enc_ils         (enc_ils),
    .enc_c           (enc_c),
    .enc_rows        (enc_rows),
    .cw_valid        (cw_valid),
    .cw_ready        (cw_ready),
    .cw_slot         (cw_slot),
    .cw_column       (cw_column),
    .cw_data         (cw_data),
    .cw_done_valid   (cw_done_valid),
    .cw_done_ready   (cw_done_ready),
    .cw_done_slot    (cw_done_slot),
    .coded_slot_free (coded_slot_free)
  );

  // case files
  logic [31:0]  counts [4];
  logic [31:0]  params [MaxTransportBlocks];
  logic [383:0] info [MaxInfo];
  logic [383:0] coded [MaxCoded];

  int transport_blocks;
  int blocks;

  // per code block layout
  int block_bg2 [MaxBlocks];
  int block_zc [MaxBlocks];
  int block_kb [MaxBlocks];
  int block_columns [MaxBlocks];
  int block_info_base [MaxBlocks];
  int block_coded_base [MaxBlocks];

  // bench settings
  int seed;
  int ready_percent;
  int write_percent;
  int slot_hold;
  string case_dir;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  initial begin
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases/ldpc";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 100;
    if (!$value$plusargs("write=%d", write_percent))
      write_percent = 100;
    if (!$value$plusargs("hold=%d", slot_hold))
      slot_hold = 0;
    void'($urandom(seed));
    $readmemh({case_dir, "/count.hex"}, counts);
    $readmemh({case_dir, "/params.hex"}, params);
    $readmemh({case_dir, "/info.hex"}, info);
    $readmemh({case_dir, "/coded.hex"}, coded);
    transport_blocks = int'(counts[0]);
    blocks = int'(counts[1]);
    begin
      int block_index;
      int info_base;
      int coded_base;
      block_index = 0;
      info_base = 0;
      coded_base = 0;
      for (int t = 0; t < transport_blocks; t++) begin
        int bg2;
        int zc;
        int count;
        int rows;
        int kb;
        int graph_rows;
        bg2 = int'(params[t][24]);
        zc = int'(params[t][23:15]);
        count = int'(params[t][11:6]);
        rows = int'(params[t][5:0]);
        kb = bg2 ? 10 : 22;
        graph_rows = bg2 ? 42 : 46;
        if (rows > graph_rows)
          rows = graph_rows;
        for (int b = 0; b < count; b++) begin
          block_bg2[block_index] = bg2;
          block_zc[block_index] = zc;
          block_kb[block_index] = kb;
          block_columns[block_index] = kb - 2 + rows;
          block_info_base[block_index] = info_base;
          block_coded_base[block_index] = coded_base;
          info_base += kb;
          coded_base += kb - 2 + rows;
          block_index++;
        end
      end
      if (block_index != blocks || info_base != int'(counts[2]) || coded_base != int'(counts[3]))
        $fatal(1, "case files disagree with count.hex");
    end
  end

  // cycle counter
  longint cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial cycle = 0;

  // planner: one parameter set a transport block
  initial begin
    enc_valid = 1'b0;
    enc_bg2 = 1'b0;
    enc_zc = '0;
    enc_ils = '0;
    enc_c = '0;
    enc_rows = '0;
    wait (rst_n);
    for (int t = 0; t < transport_blocks; t++) begin
      @(posedge clk);
      #Skew;
      enc_valid = 1'b1;
      enc_bg2 = params[t][24];
      enc_zc = params[t][23:15];
      enc_ils = params[t][14:12];
      enc_c = params[t][11:6];
      enc_rows = params[t][5:0];
      do
        @(posedge clk);
      while (!enc_ready);
      #Skew;
      enc_valid = 1'b0;
    end
  end

  // ingress: circulants of block n go to information block n mod 2
  initial begin
    info_wr_valid = 1'b0;
    info_wr_block = 1'b0;
    info_wr_column = '0;
    info_wr_data = '0;
    cb_ready_valid = 1'b0;
    cb_ready_block = 1'b0;
    wait (rst_n);
    for (int b = 0; b < blocks; b++) begin
      int target;
      target = b % 2;
      @(posedge clk);
      while (!info_block_free[target])
        @(posedge clk);
      for (int column = 0; column < block_kb[b]; column++) begin
        while (!chance(write_percent))
          @(posedge clk);
        #Skew;
        info_wr_valid = 1'b1;
        info_wr_block = target[0];
        info_wr_column = 5'(column);
        info_wr_data = info[block_info_base[b] + column];
        do
          @(posedge clk);
        while (!info_wr_ready);
        #Skew;
        info_wr_valid = 1'b0;
      end
      cb_ready_valid = 1'b1;
      cb_ready_block = target[0];
      do
        @(posedge clk);
      while (!cb_ready_ready);
      #Skew;
      cb_ready_valid = 1'b0;
    end
  end

  // rate matcher side: coded buffer slots, checks and cycle counts
  logic [383:0] written [2][68];
  int           write_count [2][68];
  int           slot_busy [2];
  int           slot_block [2];
  int           done_blocks;
  int           passed;
  int           failed;
  int           errors;
  longint       block_start [MaxBlocks];
  int           started;
  longint       last_progress;

  initial begin
    cw_ready = 1'b0;
    cw_done_ready = 1'b0;
    coded_slot_free = 2'b11;
    done_blocks = 0;
    passed = 0;
    failed = 0;
    errors = 0;
    started = 0;
    last_progress = 0;
    for (int s = 0; s < 2; s++) begin
      slot_busy[s] = 0;
      slot_block[s] = s;
      for (int c = 0; c < 68; c++)
        write_count[s][c] = 0;
    end
  end

  // slot state changes after the edge, like the other inputs
  logic [1:0] slot_free_next;
  logic       ready_next;
  logic       done_ready_next;

  initial begin
    slot_free_next = 2'b11;
    ready_next = 1'b0;
    done_ready_next = 1'b0;
    forever begin
      @(posedge clk);
      #Skew;
      coded_slot_free = slot_free_next;
      cw_ready = ready_next;
      cw_done_ready = done_ready_next;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      ready_next <= chance(ready_percent);
      done_ready_next <= chance(ready_percent);
      for (int s = 0; s < 2; s++) begin
        if (slot_busy[s] > 0) begin
          slot_busy[s] <= slot_busy[s] - 1;
          if (slot_busy[s] == 1)
            slot_free_next[s] <= 1'b1;
        end
      end

      if (cb_ready_valid && cb_ready_ready) begin
        block_start[started] <= cycle;
        started <= started + 1;
      end

      if (cw_valid && cw_ready) begin
        last_progress <= cycle;
        if (!coded_slot_free[cw_slot] || slot_busy[cw_slot] != 0) begin
          $display("error: write to slot %0d while it is not free", cw_slot);
          errors++;
        end
        written[cw_slot][cw_column] <= cw_data;
        write_count[cw_slot][cw_column] <= write_count[cw_slot][cw_column] + 1;
      end

      if (cw_done_valid && cw_done_ready) begin
        int b;
        int bad;
        int s;
        s = int'(cw_done_slot);
        b = done_blocks;
        bad = 0;
        last_progress <= cycle;
        if (s != b % 2) begin
          $display("error: block %0d done in slot %0d", b, s);
          bad++;
        end
        for (int c = 0; c < 68; c++) begin
          int expected_count;
          expected_count = (c >= 2 && c < 2 + block_columns[b]) ? 1 : 0;
          if (write_count[s][c] != expected_count) begin
            $display("error: block %0d column %0d written %0d times", b, c, write_count[s][c]);
            bad++;
          end else if (expected_count == 1 && written[s][c] !== coded[block_coded_base[b] + c - 2]) begin
            $display("error: block %0d column %0d data mismatch", b, c);
            $display("  got      %h", written[s][c]);
            $display("  expected %h", coded[block_coded_base[b] + c - 2]);
            bad++;
          end
          write_count[s][c] <= 0;
        end
        $display("block %0d bg%0d zc %0d columns %0d: %0d cycles%s", b, block_bg2[b] + 1, block_zc[b],
                 block_columns[b] + 2, cycle - block_start[b], bad == 0 ? "" : " FAILED");
        if (bad == 0)
          passed++;
        else
          failed++;
        done_blocks <= done_blocks + 1;
        slot_free_next[s] <= 1'b0;
        slot_busy[s] <= 1 + (slot_hold > 0 ? int'($urandom % slot_hold) : 0);
      end
    end
  end

  initial begin
    repeat (6) @(posedge clk);
    #Skew;
    rst_n = 1'b1;
    wait (done_blocks == blocks || (cycle - last_progress > StallLimit && cycle > StallLimit));
    repeat (20) @(posedge clk);
    if (done_blocks != blocks) begin
      $display("error: stalled after %0d of %0d blocks", done_blocks, blocks);
      failed += blocks - done_blocks;
    end
    if (errors != 0)
      failed++;
    $display("parity rows %0d, cw_ready %0d%%, seed %0d", PARITY_ROWS, ready_percent, seed);
    $display("ldpc_encoder: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "ldpc_encoder: %0d blocks failed", failed);
    $finish;
  end

endmodule
