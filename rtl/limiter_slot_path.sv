module limiter_slot_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [15:0] rssi_tdata,
  input  logic        rssi_tvalid,
  input  logic        rssi_tlast,
  output logic        rssi_tready,

  input  logic        limiter_ready,
  input  logic        desc_fire,
  input  logic        desc_taken,
  input  logic [4:0]  desc_num_subch,

  input  logic [15:0] cfg_rssi_threshold,
  input  logic [7:0]  cfg_cbr_window,
  input  logic [10:0] cfg_cr_window,
  input  logic [4:0]  cfg_pool_subch,

  output logic        cbr_req,
  output logic        cbr_write,
  output logic [7:0]  cbr_addr,
  output logic [31:0] cbr_wdata,
  input  logic [31:0] cbr_rdata,

  output logic        cr_req,
  output logic        cr_write,
  output logic [7:0]  cr_addr,
  output logic [63:0] cr_wdata,
  input  logic [63:0] cr_rdata,

  output logic        close_done,
  output logic [3:0]  status_cbr_range,
  output logic [15:0] status_busy_count,
  output logic [10:0] status_cr,
  output logic        status_clear_done
);

  localparam int SUBCH = 27;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PASS,
    DIV_CBR_START,
    DIV_CBR,
    DIV_CR_START,
    DIV_CR,
    FINISH
  } phase_t;

  typedef enum logic [1:0] {
    CR_RMW_WAIT,
    CR_SUM,
    CR_DONE
  } cr_step_t;

  // pin register, free running
  logic        ready_q;
  logic        beat_valid;
  logic [15:0] beat_rssi;
  logic        beat_last;
  logic        slot_clk_en;
  logic        slot_clk;

  // slot accumulation
  logic        discarding;
  logic [4:0]  beat_index;
  logic [SUBCH-1:0] flags;
  logic [7:0]  own_count;
  logic [7:0]  clear_addr;

  // close sequence
  phase_t      phase;
  logic        close_req;
  logic [SUBCH-1:0] close_flags;
  logic [7:0]  close_own;
  logic [7:0]  cbr_ptr;
  logic [10:0] cr_slot;
  logic [3:0]  cbr_range;

  logic [4:0]  mul_bits;
  logic [12:0] mul_cbr;
  logic [15:0] mul_cr;
  logic [12:0] den_cbr;
  logic [15:0] den_cr;

  logic        cbr_reading;
  logic [7:0]  cbr_reads_left;
  logic [7:0]  cbr_read_addr;
  logic [2:0]  cbr_pipe;
  logic [3:0]  cbr_group [3];
  logic        cbr_group_valid;
  logic [12:0] busy_sum;

  cr_step_t    cr_step;
  logic [8:0]  cr_words_left;
  logic        cr_first;
  logic [2:0]  cr_bottom;
  logic [7:0]  cr_read_addr;
  logic [2:0]  cr_pipe;
  logic [2:0]  cr_pipe_sum;
  logic [7:0]  cr_mask_pipe [3];
  logic [8:0]  cr_pair [4];
  logic        cr_pair_valid;
  logic [10:0] cr_word_sum;
  logic        cr_word_valid;
  logic [18:0] own_sum;

  logic [16:0] div_rem;
  logic [16:0] div_den;
  logic [10:0] div_quot;
  logic [3:0]  div_count;
  logic        div_zero;
  logic        div_full;

  // beat decode
  logic        beat_take;
  logic        rssi_above;
  logic        in_pool;
  logic [SUBCH-1:0] beat_flag;
  logic [SUBCH-1:0] flags_next;
  logic        close_start;
  logic        engine_busy_next;
  logic        clearing;
  logic        clearing_next;
  logic [8:0]  own_total;

  assign beat_take   = beat_valid & ~discarding;
  assign rssi_above  = $signed(beat_rssi) > $signed(cfg_rssi_threshold);
  assign in_pool     = (beat_index < 5'(SUBCH)) & (beat_index < cfg_pool_subch);
  assign beat_flag   = (rssi_above & in_pool) ? (SUBCH'(1) << beat_index) : '0;
  assign flags_next  = flags | beat_flag;
  assign close_start = beat_take & beat_last;
  assign own_total   = {1'b0, own_count} + {4'd0, desc_num_subch};

  assign clearing      = ~status_clear_done;
  assign clearing_next = clearing & (clear_addr != 8'hff);

  logic pass_done;

  assign pass_done = ~cbr_reading & (cbr_pipe == 3'd0) & ~cbr_group_valid
                   & (cr_step == CR_DONE) & (cr_pipe == 3'd0) & ~cr_pair_valid & ~cr_word_valid
                   & (mul_bits == 5'd0);

  always_comb begin
    engine_busy_next = 1'b1;
    if (phase == IDLE)
      engine_busy_next = close_start | close_req;
    else if (phase == FINISH)
      engine_busy_next = 1'b0;
  end

  // rssi port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      beat_valid  <= 1'b0;
      slot_clk_en <= 1'b1;
    end else begin
      // drop ready right after a slot's last beat so that one close is in flight at a time
      ready_q     <= limiter_ready & ~(rssi_tvalid & ready_q & rssi_tlast) & ~engine_busy_next;
      beat_valid  <= rssi_tvalid & ready_q;
      slot_clk_en <= (rssi_tvalid & ready_q) | desc_fire | engine_busy_next | clearing_next;
    end
  end

  // refuse beats from the first cycle of a reset
  assign rssi_tready = ready_q & rst_n;

  // the pins go straight into flops, clocked only on a beat taken at the pin;
  // beat_valid says whether they hold a beat
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (rssi_tvalid & ready_q),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_rssi <= rssi_tdata;
    beat_last <= rssi_tlast;
  end

  clock_gate u_slot_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (slot_clk_en),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  // slot accumulation and hand-off
  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      beat_index <= '0;
      flags      <= '0;
      own_count  <= '0;
      close_req  <= 1'b0;
    end else begin
      close_req <= close_start;
      if (beat_valid) begin
        if (beat_last) begin
          discarding <= 1'b0;
          beat_index <= '0;
          flags      <= '0;
        end else if (!discarding) begin
          if (beat_index != 5'd31)
            beat_index <= beat_index + 5'd1;
          flags <= flags_next;
        end
      end

      // a descriptor reaches this count two cycles after its handshake, and the count
      // is taken one cycle after the close starts, so both sides of the close line up
      if (close_req)
        own_count <= desc_taken ? {3'd0, desc_num_subch} : 8'd0;
      else if (desc_taken)
        own_count <= own_total[8] ? 8'hff : own_total[7:0];
    end
  end

  always_ff @(posedge slot_clk) begin
    if (close_start)
      close_flags <= flags_next;
    if (close_req)
      close_own <= own_count;
  end

  // history clear after reset
  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      clear_addr        <= '0;
      status_clear_done <= 1'b0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hff)
        status_clear_done <= 1'b1;
    end
  end

  // close sequence
  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      phase             <= IDLE;
      cbr_ptr           <= '0;
      cr_slot           <= '0;
      cbr_range         <= '0;
      status_cbr_range  <= '0;
      status_busy_count <= '0;
      status_cr         <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (close_req)
            phase <= SETUP;
        end
        SETUP: phase <= PASS;
        PASS: begin
          if (pass_done)
            phase <= DIV_CBR_START;
        end
        DIV_CBR_START: phase <= DIV_CBR;
        DIV_CBR: begin
          if (div_count == 4'd0) begin
            phase     <= DIV_CR_START;
            cbr_range <= div_zero ? 4'd0 : div_full ? 4'd15 : div_quot[3:0];
          end
        end
        DIV_CR_START: phase <= DIV_CR;
        DIV_CR: begin
          // the range is held until the cr is known, so that every status
          // read sees the range, busy count and cr of one close
          if (div_count == 4'd0) begin
            phase             <= FINISH;
            status_cbr_range  <= cbr_range;
            status_busy_count <= {3'd0, busy_sum};
            status_cr         <= div_zero ? 11'd0 : div_full ? 11'd2047 : div_quot;
          end
        end
        default: begin
          phase   <= IDLE;
          cbr_ptr <= cbr_ptr + 8'd1;
          cr_slot <= cr_slot + 11'd1;
        end
      endcase
    end
  end

  assign close_done = phase == FINISH;

  // window times pool by shift and add
  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      mul_bits <= '0;
    end else if (phase == SETUP) begin
      mul_bits <= cfg_pool_subch;
      mul_cbr  <= {5'd0, cfg_cbr_window};
      mul_cr   <= {5'd0, cfg_cr_window};
      den_cbr  <= '0;
      den_cr   <= '0;
    end else if (mul_bits != 5'd0) begin
      mul_bits <= mul_bits >> 1;
      mul_cbr  <= mul_cbr << 1;
      mul_cr   <= mul_cr << 1;
      if (mul_bits[0]) begin
        den_cbr <= den_cbr + mul_cbr;
        den_cr  <= den_cr + mul_cr;
      end
    end
  end

  // busy history: write this slot in SETUP, then read back the window from newest to oldest
  logic cbr_issue_write;
  logic cbr_issue_read;

  assign cbr_issue_write = phase == SETUP;
  assign cbr_issue_read  = (phase == PASS) & cbr_reading;

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      cbr_reading     <= 1'b0;
      cbr_pipe        <= '0;
      cbr_group_valid <= 1'b0;
    end else begin
      if (phase == SETUP) begin
        cbr_reading    <= cfg_cbr_window != 8'd0;
        cbr_reads_left <= cfg_cbr_window;
        cbr_read_addr  <= cbr_ptr;
      end else if (cbr_issue_read) begin
        cbr_reading    <= cbr_reads_left != 8'd1;
        cbr_reads_left <= cbr_reads_left - 8'd1;
        cbr_read_addr  <= cbr_read_addr - 8'd1;
      end
      cbr_pipe        <= {cbr_pipe[1:0], cbr_issue_read};
      cbr_group_valid <= cbr_pipe[2];
    end
  end

  function automatic logic [3:0] ones9(input logic [8:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 9; i++)
      total = total + {3'd0, bits[i]};
    return total;
  endfunction

  always_ff @(posedge slot_clk) begin
    for (int g = 0; g < 3; g++)
      cbr_group[g] <= ones9(cbr_rdata[g*9 +: 9]);
  end

  always_ff @(posedge slot_clk) begin
    if (phase == SETUP)
      busy_sum <= '0;
    else if (cbr_group_valid)
      busy_sum <= busy_sum + 13'(cbr_group[0]) + 13'(cbr_group[1]) + 13'(cbr_group[2]);
  end

  // own-use history: read this slot's word in SETUP, merge the count in and write it back,
  // then sum the window a word at a time from newest to oldest, first and last word masked
  logic        cr_issue_read;
  logic        cr_issue_write;
  logic [7:0]  cr_mask;
  logic [63:0] cr_merged;
  logic [11:0] cr_span;

  assign cr_span        = 12'(cfg_cr_window) + 12'd6 - 12'(cr_slot[2:0]);
  assign cr_mask        = (cr_first ? (8'hff >> (3'd7 - cr_slot[2:0])) : 8'hff)
                        & ((cr_words_left == 9'd1) ? (8'hff << cr_bottom) : 8'hff);
  assign cr_issue_read  = (phase == SETUP) | ((phase == PASS) & (cr_step == CR_SUM) & (cr_words_left != 9'd0));
  assign cr_issue_write = (phase == PASS) & (cr_step == CR_RMW_WAIT) & cr_pipe[2];

  always_comb begin
    for (int b = 0; b < 8; b++)
      cr_merged[8*b +: 8] = (cr_slot[2:0] == 3'(b)) ? close_own : cr_rdata[8*b +: 8];
  end

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      cr_step       <= CR_DONE;
      cr_pipe       <= '0;
      cr_pair_valid <= 1'b0;
      cr_word_valid <= 1'b0;
    end else begin
      if (phase == SETUP) begin
        cr_step       <= CR_RMW_WAIT;
        cr_words_left <= (cfg_cr_window == 11'd0) ? 9'd0 : 9'(cr_span >> 3) + 9'd1;
        cr_first      <= 1'b1;
        cr_bottom     <= cr_slot[2:0] + 3'd1 - cfg_cr_window[2:0];
        cr_read_addr  <= cr_slot[10:3];
      end else if (phase == PASS) begin
        case (cr_step)
          CR_RMW_WAIT: begin
            if (cr_pipe[2])
              cr_step <= CR_SUM;
          end
          CR_SUM: begin
            if (cr_words_left == 9'd0) begin
              cr_step <= CR_DONE;
            end else begin
              cr_words_left <= cr_words_left - 9'd1;
              cr_first      <= 1'b0;
              cr_read_addr  <= cr_read_addr - 8'd1;
            end
          end
          default: ;
        endcase
      end
      cr_pipe       <= {cr_pipe[1:0], cr_issue_read};
      cr_pair_valid <= cr_pipe[2] & cr_pipe_sum[2];
      cr_word_valid <= cr_pair_valid;
    end
  end

  always_ff @(posedge slot_clk) begin
    cr_pipe_sum     <= {cr_pipe_sum[1:0], (phase == PASS) & (cr_step == CR_SUM)};
    cr_mask_pipe[0] <= cr_mask;
    cr_mask_pipe[1] <= cr_mask_pipe[0];
    cr_mask_pipe[2] <= cr_mask_pipe[1];
    for (int p = 0; p < 4; p++) begin
      cr_pair[p] <= (cr_mask_pipe[2][2*p] ? 9'(cr_rdata[16*p +: 8]) : 9'd0)
                  + (cr_mask_pipe[2][2*p+1] ? 9'(cr_rdata[16*p+8 +: 8]) : 9'd0);
    end
    cr_word_sum <= 11'(cr_pair[0]) + 11'(cr_pair[1]) + 11'(cr_pair[2]) + 11'(cr_pair[3]);
  end

  always_ff @(posedge slot_clk) begin
    if (phase == SETUP)
      own_sum <= '0;
    else if (cr_word_valid)
      own_sum <= own_sum + 19'(cr_word_sum);
  end

  // restoring divide, first 16 busy / (window x pool) then 2048 own / (2 x window x pool);
  // each step takes two cycles, the subtraction in the first and the choice in the second
  logic [17:0] div_shift;
  logic [17:0] div_diff;
  logic        div_second;

  assign div_shift = {div_rem, 1'b0};

  always_ff @(posedge slot_clk) begin
    case (phase)
      DIV_CBR_START: begin
        div_rem    <= {4'd0, busy_sum};
        div_den    <= {4'd0, den_cbr};
        div_quot   <= '0;
        div_count  <= 4'd4;
        div_second <= 1'b0;
        div_zero   <= den_cbr == 13'd0;
        div_full   <= busy_sum >= den_cbr;
      end
      DIV_CR_START: begin
        div_rem    <= own_sum[16:0];
        div_den    <= {den_cr, 1'b0};
        div_quot   <= '0;
        div_count  <= 4'd11;
        div_second <= 1'b0;
        div_zero   <= den_cr == 16'd0;
        div_full   <= own_sum >= {2'd0, den_cr, 1'b0};
      end
      default: begin
        if (div_count != 4'd0) begin
          div_second <= ~div_second;
          // the remainder stays below the divisor, so the difference fits 18 bits with its sign
          if (!div_second) begin
            div_diff <= div_shift - {1'b0, div_den};
          end else begin
            div_count <= div_count - 4'd1;
            div_quot  <= {div_quot[9:0], ~div_diff[17]};
            div_rem   <= div_diff[17] ? div_shift[16:0] : div_diff[16:0];
          end
        end
      end
    endcase
  end

  // history ports
  always_comb begin
    cbr_req   = clearing | cbr_issue_write | cbr_issue_read;
    cbr_write = clearing | cbr_issue_write;
    cbr_addr  = clearing ? clear_addr : cbr_issue_write ? cbr_ptr : cbr_read_addr;
    cbr_wdata = clearing ? 32'd0 : {5'd0, close_flags};

    cr_req   = clearing | cr_issue_read | cr_issue_write;
    cr_write = clearing | cr_issue_write;
    cr_addr  = clearing ? clear_addr : (phase == SETUP) ? cr_slot[10:3] : cr_read_addr;
    cr_wdata = clearing ? 64'd0 : cr_merged;
  end

endmodule
