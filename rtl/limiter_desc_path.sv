module limiter_desc_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         lim_desc_fire,
  input  logic [3:0]   lim_desc_tag,
  input  logic [4:0]   lim_desc_mcs,
  input  logic [4:0]   lim_desc_subch,
  input  logic [2:0]   lim_desc_priority,

  input  logic [6:0]   cfg_subch_size,
  input  logic [11:0]  cfg_p0,
  input  logic [2:0]   cfg_alpha,
  input  logic [11:0]  cfg_p_max,
  input  logic [10:0]  cfg_pathloss,

  input  logic [287:0] cache_entries,
  input  logic [10:0]  cr,

  output logic         desc_taken,
  output logic [4:0]   desc_num_subch,

  output logic [63:0]  lim_data,
  output logic         lim_valid,
  input  logic         lim_ready,
  output logic         lim_word_taken
);

  logic [6:2] stage_valid;
  logic       desc_clk_en;
  logic       desc_clk;
  logic       take_clk;

  // stage 1 is the descriptor register of tb_ingress, so lim_desc is already a register
  // and the handshake was the cycle before lim_desc_fire
  assign desc_taken = stage_valid[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      desc_clk_en <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:2], lim_desc_fire};
      desc_clk_en <= lim_desc_fire | (|stage_valid[4:2]);
    end
  end

  // stage 2 clocks only on a descriptor; lim_desc_fire comes straight from the
  // descriptor register of tb_ingress beside these pins, as a gate enable must
  clock_gate u_take_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (lim_desc_fire),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  // stages 3 to 6 run only while a descriptor is in flight
  clock_gate u_desc_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (desc_clk_en),
    .test_enable (test_enable),
    .gated_clk   (desc_clk)
  );

  // configuration as it stands in the handshake cycle; alpha x 8 is a whole part and
  // fifths, so round(alpha x 8 x PL) is whole x PL + floor((fifths x PL + 2) / 5), and
  // each product is picked here as the sum of two shifted copies of PL
  logic [6:0]  conf_subch_size;
  logic [11:0] conf_p0;
  logic [11:0] conf_p_max;
  logic [10:0] conf_pathloss;
  logic [1:0]  conf_whole_first;
  logic [1:0]  conf_whole_second;
  logic [1:0]  conf_fifths_first;
  logic        conf_fifths_second;

  always_ff @(posedge clk) begin
    conf_subch_size <= cfg_subch_size;
    conf_p0         <= cfg_p0;
    conf_p_max      <= cfg_p_max;
    conf_pathloss   <= cfg_pathloss;
    case (cfg_alpha)
      3'd1: begin
        conf_whole_first   <= 2'd1;
        conf_whole_second  <= 2'd1;
        conf_fifths_first  <= 2'd1;
        conf_fifths_second <= 1'b0;
      end
      3'd2: begin
        conf_whole_first   <= 2'd2;
        conf_whole_second  <= 2'd0;
        conf_fifths_first  <= 2'd0;
        conf_fifths_second <= 1'b0;
      end
      3'd3: begin
        conf_whole_first   <= 2'd2;
        conf_whole_second  <= 2'd0;
        conf_fifths_first  <= 2'd3;
        conf_fifths_second <= 1'b0;
      end
      3'd4: begin
        conf_whole_first   <= 2'd2;
        conf_whole_second  <= 2'd1;
        conf_fifths_first  <= 2'd2;
        conf_fifths_second <= 1'b1;
      end
      3'd5: begin
        conf_whole_first   <= 2'd2;
        conf_whole_second  <= 2'd2;
        conf_fifths_first  <= 2'd2;
        conf_fifths_second <= 1'b0;
      end
      3'd6: begin
        conf_whole_first   <= 2'd3;
        conf_whole_second  <= 2'd3;
        conf_fifths_first  <= 2'd1;
        conf_fifths_second <= 1'b0;
      end
      3'd7: begin
        conf_whole_first   <= 2'd3;
        conf_whole_second  <= 2'd0;
        conf_fifths_first  <= 2'd0;
        conf_fifths_second <= 1'b0;
      end
      default: begin
        conf_whole_first   <= 2'd0;
        conf_whole_second  <= 2'd0;
        conf_fifths_first  <= 2'd0;
        conf_fifths_second <= 1'b0;
      end
    endcase
  end

  // stage 2: cache select and clamp, the whole entry is taken once
  logic [35:0] entry;
  logic [4:0]  max_mcs;
  logic [4:0]  max_subch;
  logic [11:0] max_power;
  logic [13:0] pathloss;
  logic [13:0] whole_first;
  logic [13:0] whole_second;
  logic [12:0] fifths_first;
  logic [12:0] fifths_second;

  assign entry     = cache_entries[36*lim_desc_priority +: 36];
  assign max_mcs   = entry[4:0];
  assign max_subch = entry[9:5];
  assign max_power = entry[21:10];
  assign pathloss  = 14'(conf_pathloss);

  // whole parts 0, 2 PL, 4 PL, 8 PL and 0, PL, 2 PL, -PL; fifths 0, PL, 2 PL, 4 PL and 0, PL
  always_comb begin
    case (conf_whole_first)
      2'd1:    whole_first = pathloss << 1;
      2'd2:    whole_first = pathloss << 2;
      2'd3:    whole_first = pathloss << 3;
      default: whole_first = '0;
    endcase
    case (conf_whole_second)
      2'd1:    whole_second = pathloss;
      2'd2:    whole_second = pathloss << 1;
      2'd3:    whole_second = -pathloss;
      default: whole_second = '0;
    endcase
    case (conf_fifths_first)
      2'd1:    fifths_first = pathloss[12:0];
      2'd2:    fifths_first = pathloss[12:0] << 1;
      2'd3:    fifths_first = pathloss[12:0] << 2;
      default: fifths_first = '0;
    endcase
    fifths_second = conf_fifths_second ? pathloss[12:0] : 13'd0;
  end

  logic [4:0]  s2_mcs;
  logic [4:0]  s2_num_subch;
  logic        s2_mcs_over;
  logic        s2_subch_over;
  logic        s2_cr_over;
  logic [11:0] s2_max_power;
  logic [11:0] s2_p_max;
  logic [3:0]  s2_range;
  logic [2:0]  s2_priority;
  logic [3:0]  s2_tag;
  logic [6:0]  s2_subch_size;
  logic [11:0] s2_p0;
  logic [4:0]  s2_desc_subch;
  logic [13:0] s2_pl_whole;
  logic [12:0] s2_pl_fifths;

  always_ff @(posedge take_clk) begin
    s2_mcs        <= (lim_desc_mcs > max_mcs) ? max_mcs : lim_desc_mcs;
    s2_num_subch  <= (lim_desc_subch > max_subch) ? max_subch : lim_desc_subch;
    s2_mcs_over   <= lim_desc_mcs > max_mcs;
    s2_subch_over <= lim_desc_subch > max_subch;
    s2_cr_over    <= cr > {1'b0, entry[31:22]};
    s2_max_power  <= max_power;
    s2_p_max      <= conf_p_max;
    s2_range      <= entry[35:32];
    s2_priority   <= lim_desc_priority;
    s2_tag        <= lim_desc_tag;
    s2_subch_size <= conf_subch_size;
    s2_p0         <= conf_p0;
    s2_desc_subch <= lim_desc_subch;
    s2_pl_whole   <= whole_first + whole_second;
    s2_pl_fifths  <= fifths_first + fifths_second + 13'd2;
  end

  assign desc_num_subch = s2_desc_subch;

  // stage 3: resource blocks, first half of the divide by 5
  logic [4:0]  s3_mcs;
  logic [4:0]  s3_num_subch;
  logic [2:0]  s3_over;
  logic [11:0] s3_max_power;
  logic [11:0] s3_power_cap;
  logic [3:0]  s3_range;
  logic [2:0]  s3_priority;
  logic [3:0]  s3_tag;
  logic [11:0] s3_rb;
  logic [11:0] s3_p0;
  logic [13:0] s3_pl_whole;
  logic [17:0] s3_pl_29;

  always_ff @(posedge desc_clk) begin
    s3_mcs       <= s2_mcs;
    s3_num_subch <= s2_num_subch;
    s3_over      <= {s2_cr_over, s2_subch_over, s2_mcs_over};
    s3_max_power <= s2_max_power;
    s3_power_cap <= ($signed(s2_max_power) < $signed(s2_p_max)) ? s2_max_power : s2_p_max;
    s3_range     <= s2_range;
    s3_priority  <= s2_priority;
    s3_tag       <= s2_tag;
    s3_p0        <= s2_p0;
    s3_pl_whole  <= s2_pl_whole;
    s3_pl_29     <= (18'(s2_pl_fifths) << 5) - (18'(s2_pl_fifths) << 1) - 18'(s2_pl_fifths);
    s3_rb        <= 12'(s2_desc_subch * s2_subch_size);
  end

  // stage 4: logarithm, second half of the divide, and the other terms
  // floor(x / 5) is 3277 x / 2^14 exactly for x below 2^14, taken as 29 x then 113 (29 x);
  // the table clamps M_RB to 1..275 itself
  logic [10:0] log_value;
  logic [24:0] pl_3277;

  power_log_rom u_log_rom (
    .rb    (s3_rb),
    .value (log_value)
  );

  assign pl_3277 = (25'(s3_pl_29) << 7) - (25'(s3_pl_29) << 4) + 25'(s3_pl_29);

  logic [4:0]  s4_mcs;
  logic [4:0]  s4_num_subch;
  logic [2:0]  s4_over;
  logic [11:0] s4_max_power;
  logic [11:0] s4_power_cap;
  logic [3:0]  s4_range;
  logic [2:0]  s4_priority;
  logic [3:0]  s4_tag;
  logic [10:0] s4_log;
  logic [10:0] s4_pl_fifths;
  logic [16:0] s4_base;

  always_ff @(posedge desc_clk) begin
    s4_mcs       <= s3_mcs;
    s4_num_subch <= s3_num_subch;
    s4_over      <= s3_over;
    s4_max_power <= s3_max_power;
    s4_power_cap <= s3_power_cap;
    s4_range     <= s3_range;
    s4_priority  <= s3_priority;
    s4_tag       <= s3_tag;
    s4_log       <= log_value;
    s4_pl_fifths <= 11'(pl_3277 >> 14);
    s4_base      <= {{2{s3_p0[11]}}, s3_p0, 3'd0} + 17'(s3_pl_whole) + 17'd4;
  end

  // stage 5: sum in 1/64 dB and round to 1/8 dB, halves upward
  logic [16:0] power_64;

  assign power_64 = s4_base + 17'(s4_log) + 17'(s4_pl_fifths);

  logic [4:0]  s5_mcs;
  logic [4:0]  s5_num_subch;
  logic [2:0]  s5_over;
  logic [11:0] s5_max_power;
  logic [11:0] s5_power_cap;
  logic [3:0]  s5_range;
  logic [2:0]  s5_priority;
  logic [3:0]  s5_tag;
  logic [13:0] s5_power;

  always_ff @(posedge desc_clk) begin
    s5_mcs       <= s4_mcs;
    s5_num_subch <= s4_num_subch;
    s5_over      <= s4_over;
    s5_max_power <= s4_max_power;
    s5_power_cap <= s4_power_cap;
    s5_range     <= s4_range;
    s5_priority  <= s4_priority;
    s5_tag       <= s4_tag;
    s5_power     <= 14'(power_64 >> 3);
  end

  // stage 6: limit against the carried entry
  logic power_over;
  logic power_capped;

  assign power_over   = $signed(s5_power) > $signed({{2{s5_max_power[11]}}, s5_max_power});
  assign power_capped = $signed(s5_power) > $signed({{2{s5_power_cap[11]}}, s5_power_cap});

  logic [36:0] s6_word;

  always_ff @(posedge desc_clk) begin
    s6_word <= {s5_tag,
                s5_over[2],
                power_over,
                s5_over[1],
                s5_over[0],
                s5_priority,
                s5_range,
                power_capped ? s5_power_cap : s5_power[11:0],
                s5_num_subch,
                s5_mcs};
  end

  // stage 7: port register
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (stage_valid[6]),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (stage_valid[6])
      lim_data <= {27'd0, s6_word};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lim_valid      <= 1'b0;
      lim_word_taken <= 1'b0;
    end else begin
      lim_valid      <= stage_valid[6] | (lim_valid & ~lim_ready);
      lim_word_taken <= lim_valid & lim_ready;
    end
  end

endmodule
