module re_fetch (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        open,
  input  logic        skid_valid,
  input  logic        advance,
  input  logic [1:0]  order,
  // mapped beat
  input  logic        m_valid,
  input  logic [2:0]  m_kind_lo,
  input  logic [2:0]  m_kind_hi,
  input  logic [3:0]  m_symbol,
  input  logic        m_symbol_start,
  input  logic        m_symbol_last,
  input  logic        m_slot_first,
  input  logic        m_slot_last,
  input  logic        m_replay_write,
  input  logic        m_replay_read,
  input  logic [1:0]  m_sci1_pairs,
  input  logic [1:0]  m_sci2_pairs,
  input  logic [1:0]  m_sl_symbols,
  input  logic [3:0]  m_sl_pairs,
  input  logic        m_pscch_step,
  input  logic        m_dmrs_step,
  output logic        take,
  // sources
  input  logic [3:0]  sl_level,
  input  logic [7:0]  sl_head_0,
  input  logic [7:0]  sl_head_1,
  output logic [1:0]  sl_pop,
  input  logic [1:0]  sci1_avail,
  input  logic [3:0]  sci1_bits,
  output logic [1:0]  sci1_consume,
  input  logic [1:0]  sci2_avail,
  input  logic [3:0]  sci2_bits,
  output logic [1:0]  sci2_consume,
  input  logic        replay_avail,
  input  logic [15:0] replay_data,
  output logic        replay_take,
  input  logic        init_ready,
  input  logic [30:0] init_pscch,
  input  logic [30:0] init_dmrs,
  input  logic [11:0] dmrs_prb,
  output logic        init_used,
  // sequence set-up
  input  logic        setup_load,
  input  logic [30:0] setup_x2,
  // fetched beat
  output logic        f_valid,
  output logic        f_zero_lo,
  output logic        f_zero_hi,
  output logic [1:0]  f_order_lo,
  output logic [1:0]  f_order_hi,
  output logic [7:0]  f_bits_lo,
  output logic [7:0]  f_bits_hi,
  output logic [7:0]  f_user,
  output logic        f_last,
  output logic        f_replay_write
);

  localparam logic [2:0] ZERO   = 3'd0;
  localparam logic [2:0] SCI1   = 3'd1;
  localparam logic [2:0] DMRS_C = 3'd2;
  localparam logic [2:0] DMRS_D = 3'd3;
  localparam logic [2:0] SCI2   = 3'd4;
  localparam logic [2:0] SLSCH  = 3'd5;

  // x2 of c_init = 1010 after the 1600-bit offset
  function automatic logic [30:0] sci1_start();
    logic [30:0] state;
    state = 31'd1010;
    for (int n = 0; n < 1600; n++)
      state = {state[0] ^ state[1] ^ state[2] ^ state[3], state[30:1]};
    return state;
  endfunction

  localparam logic [30:0] SCI1_START = sci1_start();

  function automatic logic [30:0] x1_start();
    logic [30:0] state;
    state = 31'd1;
    for (int n = 0; n < 1600; n++)
      state = {state[0] ^ state[3], state[30:1]};
    return state;
  endfunction

  localparam logic [30:0] X1_START = x1_start();

  // low terms of z^31 in GF(2)[z] modulo the x1 and x2 polynomials
  localparam logic [30:0] X1_TAPS = 31'b1001;
  localparam logic [30:0] X2_TAPS = 31'b1111;

  function automatic logic [30:0] times_z(logic [30:0] value, logic [30:0] taps);
    return {value[29:0], 1'b0} ^ (value[30] ? taps : 31'd0);
  endfunction

  function automatic logic [30:0] times_z6(logic [30:0] value, logic [30:0] taps);
    logic [30:0] result;
    result = value;
    for (int n = 0; n < 6; n++)
      result = times_z(result, taps);
    return result;
  endfunction

  function automatic logic [30:0] square(logic [30:0] value, logic [30:0] taps);
    logic [30:0] result;
    result = '0;
    for (int i = 30; i >= 0; i--)
      result = times_z(times_z(result, taps), taps) ^ {30'd0, value[i]};
    return result;
  endfunction

  logic        ok;
  logic [3:0]  sci1_c;
  logic [3:0]  sci2_c;
  logic [15:0] data_c;
  logic [1:0]  pscch_c;
  logic [1:0]  dmrs_c;
  logic [7:0]  data_c_second;

  logic start_ready;

  assign ok = (sl_level >= {2'b0, m_sl_symbols})
            & (sci1_avail >= m_sci1_pairs)
            & (sci2_avail >= m_sci2_pairs)
            & (~m_replay_read | replay_avail)
            & (~m_symbol_start | start_ready);

  assign take         = advance & m_valid & ok;
  assign sl_pop       = take ? m_sl_symbols : 2'd0;
  assign sci1_consume = take ? m_sci1_pairs : 2'd0;
  assign sci2_consume = take ? m_sci2_pairs : 2'd0;
  assign replay_take  = take & m_replay_read;
  assign init_used    = take & m_symbol_start;

  // dmrs sequence starts: both count from crb 0, so a symbol starts 6 (pscch)
  // or 12 (pssch) bits a prb of dmrs_prb into c(n). A register k steps on is
  // q(M) s with q = z^k mod its polynomial. q is raised once a slot, a bit of
  // dmrs_prb a cycle, and q(M) s is summed by Horner's rule in 31 cycles, for
  // x1 once a slot and for x2 after each symbol's c_init. That is well inside
  // the 60 beats of the narrowest symbol, so the stream keeps its rate.
  typedef enum logic [2:0] {
    JUMP_IDLE,
    JUMP_POWER,
    JUMP_LOAD,
    JUMP_X1,
    JUMP_WAIT,
    JUMP_X2,
    JUMP_READY
  } jump_state_t;

  jump_state_t jump_state;

  logic [4:0]  jump_count;
  logic [11:0] prb_bits;
  logic [30:0] power_x1;
  logic [30:0] power_x2;
  logic [30:0] square_x1;
  logic [30:0] square_x2;
  logic [30:0] coeff_pscch;
  logic [30:0] coeff_pssch;
  logic [30:0] x1_pscch;
  logic [30:0] x1_pssch;
  logic [30:0] x2_pscch;
  logic [30:0] x2_pssch;

  assign square_x1   = square(power_x1, X1_TAPS);
  assign square_x2   = square(power_x2, X2_TAPS);
  assign start_ready = jump_state == JUMP_READY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jump_state <= JUMP_IDLE;
    end else if (setup_load) begin
      jump_state <= JUMP_POWER;
    end else begin
      case (jump_state)
        JUMP_POWER: if (jump_count == 5'd0) jump_state <= JUMP_LOAD;
        JUMP_LOAD:  jump_state <= JUMP_X1;
        JUMP_X1:    if (jump_count == 5'd0) jump_state <= JUMP_WAIT;
        JUMP_WAIT:  if (init_ready) jump_state <= JUMP_X2;
        JUMP_X2:    if (jump_count == 5'd0) jump_state <= JUMP_READY;
        JUMP_READY: if (init_used) jump_state <= JUMP_WAIT;
        default: ;
      endcase
    end
  end

  // The jump registers change only in set-up and in the power, load, X1 and X2
  // states. In WAIT they take the same values each cycle and nothing reads them
  // until X2, so they are clocked only in WAIT's last cycle; in READY and IDLE
  // they hold.
  logic jump_enable;
  logic jump_clk;

  assign jump_enable = open & (setup_load | (jump_state == JUMP_POWER) | (jump_state == JUMP_LOAD)
                               | (jump_state == JUMP_X1) | (jump_state == JUMP_X2)
                               | ((jump_state == JUMP_WAIT) & init_ready));

  clock_gate u_jump_gate (
    .clk         (root_clk),
    .rst_n       (rst_n),
    .enable      (jump_enable),
    .test_enable (test_enable),
    .gated_clk   (jump_clk)
  );

  always_ff @(posedge jump_clk) begin
    if (setup_load) begin
      jump_count <= 5'd11;
      prb_bits   <= dmrs_prb;
      power_x1   <= 31'd1;
      power_x2   <= 31'd1;
    end else begin
      case (jump_state)
        JUMP_POWER: begin
          jump_count <= jump_count - 5'd1;
          prb_bits   <= prb_bits << 1;
          power_x1   <= prb_bits[11] ? times_z6(square_x1, X1_TAPS) : square_x1;
          power_x2   <= prb_bits[11] ? times_z6(square_x2, X2_TAPS) : square_x2;
        end
        JUMP_LOAD: begin
          jump_count  <= 5'd30;
          coeff_pscch <= power_x1;
          coeff_pssch <= square_x1;
          x1_pscch    <= '0;
          x1_pssch    <= '0;
        end
        JUMP_X1: begin
          jump_count  <= jump_count - 5'd1;
          coeff_pscch <= coeff_pscch << 1;
          coeff_pssch <= coeff_pssch << 1;
          x1_pscch    <= {x1_pscch[0] ^ x1_pscch[3], x1_pscch[30:1]}
                       ^ (coeff_pscch[30] ? X1_START : 31'd0);
          x1_pssch    <= {x1_pssch[0] ^ x1_pssch[3], x1_pssch[30:1]}
                       ^ (coeff_pssch[30] ? X1_START : 31'd0);
        end
        JUMP_WAIT: begin
          jump_count  <= 5'd30;
          coeff_pscch <= power_x2;
          coeff_pssch <= square_x2;
          x2_pscch    <= '0;
          x2_pssch    <= '0;
        end
        JUMP_X2: begin
          jump_count  <= jump_count - 5'd1;
          coeff_pscch <= coeff_pscch << 1;
          coeff_pssch <= coeff_pssch << 1;
          x2_pscch    <= {^x2_pscch[3:0], x2_pscch[30:1]}
                       ^ (coeff_pscch[30] ? init_pscch : 31'd0);
          x2_pssch    <= {^x2_pssch[3:0], x2_pssch[30:1]}
                       ^ (coeff_pssch[30] ? init_dmrs : 31'd0);
        end
        default: ;
      endcase
    end
  end

  // sequence gates
  // A take needs an empty skid buffer, so offer covers every take. A dmrs load
  // needs no clock while its beat is held, because the bits come from the load
  // value until the take.
  logic       offer;
  logic [4:0] sequence_enable;
  logic [4:0] sequence_clk;

  assign offer = open & m_valid & ~skid_valid;

  assign sequence_enable[0] = (offer & (m_sci1_pairs != 2'd0)) | (open & setup_load);
  assign sequence_enable[1] = (offer & (m_sci2_pairs != 2'd0)) | (open & setup_load);
  assign sequence_enable[2] = (offer & (m_sl_pairs != 4'd0)) | (open & setup_load);
  assign sequence_enable[3] = offer & (m_pscch_step | m_symbol_start);
  assign sequence_enable[4] = offer & (m_dmrs_step | m_symbol_start);

  for (genvar index = 0; index < 5; index++) begin : g_sequence
    clock_gate u_sequence_gate (
      .clk         (root_clk),
      .rst_n       (rst_n),
      .enable      (sequence_enable[index]),
      .test_enable (test_enable),
      .gated_clk   (sequence_clk[index])
    );
  end

  // scrambling and dmrs sequences
  gold_sequence #(.STEP_BITS(2), .OUT_BITS(4)) u_sci1_sequence (
    .clk     (sequence_clk[0]),
    .load    (setup_load),
    .load_x1 (X1_START),
    .load_x2 (SCI1_START),
    .advance (take),
    .step    (m_sci1_pairs),
    .bits    (sci1_c)
  );

  gold_sequence #(.STEP_BITS(2), .OUT_BITS(4)) u_sci2_sequence (
    .clk     (sequence_clk[1]),
    .load    (setup_load),
    .load_x1 (X1_START),
    .load_x2 (setup_x2),
    .advance (take),
    .step    (m_sci2_pairs),
    .bits    (sci2_c)
  );

  gold_sequence #(.STEP_BITS(4), .OUT_BITS(16)) u_data_sequence (
    .clk     (sequence_clk[2]),
    .load    (setup_load),
    .load_x1 (X1_START),
    .load_x2 (setup_x2),
    .advance (take),
    .step    (m_sl_pairs),
    .bits    (data_c)
  );

  gold_sequence #(.STEP_BITS(1), .OUT_BITS(2)) u_pscch_dmrs_sequence (
    .clk     (sequence_clk[3]),
    .load    (m_valid & m_symbol_start),
    .load_x1 (x1_pscch),
    .load_x2 (x2_pscch),
    .advance (take),
    .step    (m_pscch_step),
    .bits    (pscch_c)
  );

  gold_sequence #(.STEP_BITS(1), .OUT_BITS(2)) u_pssch_dmrs_sequence (
    .clk     (sequence_clk[4]),
    .load    (m_valid & m_symbol_start),
    .load_x1 (x1_pssch),
    .load_x2 (x2_pssch),
    .advance (take),
    .step    (m_dmrs_step),
    .bits    (dmrs_c)
  );

  // second sl-sch symbol of a beat starts qm bits into the sequence
  always_comb begin
    case (order)
      2'd0:    data_c_second = data_c[9:2];
      2'd1:    data_c_second = data_c[11:4];
      2'd2:    data_c_second = data_c[13:6];
      default: data_c_second = data_c[15:8];
    endcase
  end

  logic [7:0] bits_lo;
  logic [7:0] bits_hi;

  always_comb begin
    case (m_kind_lo)
      SCI1:    bits_lo = {6'd0, sci1_bits[1:0] ^ sci1_c[1:0]};
      SCI2:    bits_lo = {6'd0, sci2_bits[1:0] ^ sci2_c[1:0]};
      SLSCH:   bits_lo = sl_head_0 ^ data_c[7:0];
      DMRS_D:  bits_lo = {6'd0, dmrs_c};
      default: bits_lo = 8'd0;
    endcase

    case (m_kind_hi)
      SCI1:    bits_hi = {6'd0, sci1_bits[3:2] ^ sci1_c[3:2]};
      DMRS_C:  bits_hi = {6'd0, pscch_c};
      SCI2:    bits_hi = (m_kind_lo == SCI2) ? {6'd0, sci2_bits[3:2] ^ sci2_c[3:2]}
                                             : {6'd0, sci2_bits[1:0] ^ sci2_c[1:0]};
      SLSCH:   bits_hi = (m_kind_lo == SLSCH) ? sl_head_1 ^ data_c_second
                                              : sl_head_0 ^ data_c[7:0];
      default: bits_hi = 8'd0;
    endcase

    // symbol 1 takes its data bits back from the replay region
    if (m_replay_read) begin
      if ((m_kind_lo == SCI1) | (m_kind_lo == SCI2) | (m_kind_lo == SLSCH))
        bits_lo = replay_data[7:0];
      if ((m_kind_hi == SCI1) | (m_kind_hi == SCI2) | (m_kind_hi == SLSCH))
        bits_hi = replay_data[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      f_valid <= 1'b0;
    else if (advance)
      f_valid <= m_valid & ok;
  end

  // fetched beat, loaded by its gate at each advance of a mapped beat; the
  // fields are read only with f_valid
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (root_clk),
    .rst_n       (rst_n),
    .enable      (open & m_valid & advance),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    f_zero_lo      <= m_kind_lo == ZERO;
    f_zero_hi      <= m_kind_hi == ZERO;
    f_order_lo     <= (m_kind_lo == SLSCH) ? order : 2'd0;
    f_order_hi     <= (m_kind_hi == SLSCH) ? order : 2'd0;
    f_bits_lo      <= bits_lo;
    f_bits_hi      <= bits_hi;
    f_user         <= {2'b0, m_slot_last, m_slot_first, m_symbol};
    f_last         <= m_symbol_last;
    f_replay_write <= m_replay_write;
  end

endmodule
