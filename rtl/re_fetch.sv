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
  output logic        init_used,
  // sequence set-up
  input  logic        setup_load,
  input  logic [30:0] setup_x2,
  input  logic        setup_step,
  input  logic [3:0]  setup_pairs,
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

  logic        ok;
  logic [3:0]  sci1_c;
  logic [3:0]  sci2_c;
  logic [15:0] data_c;
  logic [1:0]  pscch_c;
  logic [1:0]  dmrs_c;
  logic [7:0]  data_c_second;

  assign ok = (sl_level >= {2'b0, m_sl_symbols})
            & (sci1_avail >= m_sci1_pairs)
            & (sci2_avail >= m_sci2_pairs)
            & (~m_replay_read | replay_avail)
            & (~m_symbol_start | init_ready);

  assign take         = advance & m_valid & ok;
  assign sl_pop       = take ? m_sl_symbols : 2'd0;
  assign sci1_consume = take ? m_sci1_pairs : 2'd0;
  assign sci2_consume = take ? m_sci2_pairs : 2'd0;
  assign replay_take  = take & m_replay_read;
  assign init_used    = take & m_symbol_start;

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
  assign sequence_enable[2] = (offer & (m_sl_pairs != 4'd0)) | (open & (setup_load | setup_step));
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
    .load_x2 (SCI1_START),
    .advance (take),
    .step    (m_sci1_pairs),
    .bits    (sci1_c)
  );

  gold_sequence #(.STEP_BITS(2), .OUT_BITS(4)) u_sci2_sequence (
    .clk     (sequence_clk[1]),
    .load    (setup_load),
    .load_x2 (setup_x2),
    .advance (take),
    .step    (m_sci2_pairs),
    .bits    (sci2_c)
  );

  gold_sequence #(.STEP_BITS(4), .OUT_BITS(16)) u_data_sequence (
    .clk     (sequence_clk[2]),
    .load    (setup_load),
    .load_x2 (setup_x2),
    .advance (take | setup_step),
    .step    (setup_step ? setup_pairs : m_sl_pairs),
    .bits    (data_c)
  );

  gold_sequence #(.STEP_BITS(1), .OUT_BITS(2)) u_pscch_dmrs_sequence (
    .clk     (sequence_clk[3]),
    .load    (m_valid & m_symbol_start),
    .load_x2 (init_pscch),
    .advance (take),
    .step    (m_pscch_step),
    .bits    (pscch_c)
  );

  gold_sequence #(.STEP_BITS(1), .OUT_BITS(2)) u_pssch_dmrs_sequence (
    .clk     (sequence_clk[4]),
    .load    (m_valid & m_symbol_start),
    .load_x2 (init_dmrs),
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
