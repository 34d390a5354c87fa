module re_map (
  input  logic        clk,
  input  logic        root_clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        open,
  input  logic        prefetch,
  input  logic        skid_valid,
  input  logic        start,
  input  logic        take,
  input  logic [10:0] beats,
  input  logic [7:0]  pscch_beats,
  input  logic [1:0]  pscch_len,
  input  logic [13:0] dmrs_mask,
  input  logic [3:0]  first_dmrs,
  input  logic [11:0] sci2_res,
  input  logic [1:0]  order,
  output logic        running,
  output logic        m_valid,
  output logic [2:0]  m_kind_lo,
  output logic [2:0]  m_kind_hi,
  output logic [3:0]  m_symbol,
  output logic        m_symbol_start,
  output logic        m_symbol_last,
  output logic        m_slot_first,
  output logic        m_slot_last,
  output logic        m_replay_write,
  output logic        m_replay_read,
  output logic [1:0]  m_sci1_pairs,
  output logic [1:0]  m_sci2_pairs,
  output logic [1:0]  m_sl_symbols,
  output logic [3:0]  m_sl_pairs,
  output logic        m_pscch_step,
  output logic        m_dmrs_step
);

  localparam logic [2:0] ZERO   = 3'd0;
  localparam logic [2:0] SCI1   = 3'd1;
  localparam logic [2:0] DMRS_C = 3'd2;
  localparam logic [2:0] DMRS_D = 3'd3;
  localparam logic [2:0] SCI2   = 3'd4;
  localparam logic [2:0] SLSCH  = 3'd5;

  // position of the next beat
  logic [3:0]  symbol;
  logic [10:0] beat;
  logic [2:0]  beat_in_prb;
  logic [11:0] sci2_left;
  logic        issue;
  logic        pscch_region;
  logic [10:0] beat_last;
  logic [7:0]  pscch_last;

  // kinds of the next beat
  logic [3:0]  l;
  logic        guard;
  logic        in_pscch;
  logic        dmrs_symbol;
  logic        sci2_symbol;
  logic        live;
  logic        symbol_last;
  logic [2:0]  kind_lo;
  logic [2:0]  kind_hi;
  logic        lo_data;
  logic        hi_data;
  logic        lo_sci2;
  logic        hi_sci2;
  logic [1:0]  sci1_count;
  logic [1:0]  sci2_count;
  logic [1:0]  sl_count;
  logic [3:0]  sl_pairs;

  assign issue = running & (~m_valid | take);

  assign l           = (symbol == 4'd0) ? 4'd1 : symbol;
  assign guard       = symbol == 4'd13;
  assign in_pscch    = (l <= {2'b0, pscch_len}) & pscch_region;
  assign dmrs_symbol = dmrs_mask[l] & ~guard;
  assign sci2_symbol = (l >= first_dmrs) & ~guard;
  assign live        = symbol != 4'd1;
  assign symbol_last = beat == beat_last;

  always_comb begin
    lo_data = 1'b0;
    hi_data = 1'b0;
    kind_lo = ZERO;
    kind_hi = ZERO;
    if (guard) begin
      kind_lo = ZERO;
      kind_hi = ZERO;
    end else if (in_pscch) begin
      kind_lo = SCI1;
      kind_hi = beat_in_prb[0] ? SCI1 : DMRS_C;
    end else if (dmrs_symbol) begin
      kind_lo = DMRS_D;
      hi_data = 1'b1;
    end else begin
      lo_data = 1'b1;
      hi_data = 1'b1;
    end

    // sci-2 takes the first data res from the first dmrs symbol on
    lo_sci2 = lo_data & sci2_symbol & (sci2_left != 12'd0);
    hi_sci2 = hi_data & sci2_symbol & (lo_sci2 ? (sci2_left[11:1] != 11'd0) : (sci2_left != 12'd0));
    if (lo_data)
      kind_lo = lo_sci2 ? SCI2 : SLSCH;
    if (hi_data)
      kind_hi = hi_sci2 ? SCI2 : SLSCH;

    sci1_count = {1'b0, kind_lo == SCI1} + {1'b0, kind_hi == SCI1};
    sci2_count = {1'b0, lo_sci2} + {1'b0, hi_sci2};
    sl_count   = {1'b0, lo_data & ~lo_sci2} + {1'b0, hi_data & ~hi_sci2};
    sl_pairs   = ({2'b0, order} + 4'd1) << (sl_count[1] ? 1 : 0);
    if (sl_count == 2'd0)
      sl_pairs = 4'd0;
  end

  // walk gate
  // An issue behind a held beat needs a take, and a take needs an empty skid
  // buffer, so the walk stops while the output is stalled.
  logic walk_clk;

  clock_gate u_walk_gate (
    .clk         (root_clk),
    .rst_n       (rst_n),
    .enable      (open & (prefetch | (running & ~(m_valid & skid_valid)))),
    .test_enable (test_enable),
    .gated_clk   (walk_clk)
  );

  // next beat
  always_ff @(posedge clk) begin
    if (!rst_n)
      running <= 1'b0;
    else if (start)
      running <= 1'b1;
    else if (issue & symbol_last & guard)
      running <= 1'b0;
  end

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      pscch_region <= 1'b0;
      symbol      <= 4'd0;
      beat        <= 11'd0;
      beat_in_prb <= 3'd0;
      sci2_left   <= 12'd0;
    end else if (start) begin
      symbol       <= 4'd0;
      beat         <= 11'd0;
      beat_in_prb  <= 3'd0;
      sci2_left    <= sci2_res;
      pscch_region <= 1'b1;
    end else if (issue) begin
      sci2_left <= sci2_left - {10'd0, sci2_count};
      if (beat[7:0] == pscch_last)
        pscch_region <= 1'b0;
      if (symbol_last) begin
        beat         <= 11'd0;
        beat_in_prb  <= 3'd0;
        pscch_region <= 1'b1;
        symbol       <= symbol + 4'd1;
        // symbol 1 maps again what symbol 0 mapped
        if (symbol == 4'd0)
          sci2_left <= sci2_res;
      end else begin
        beat        <= beat + 11'd1;
        beat_in_prb <= (beat_in_prb == 3'd5) ? 3'd0 : beat_in_prb + 3'd1;
      end
    end
  end

  always_ff @(posedge walk_clk) begin
    if (start) begin
      beat_last  <= beats - 11'd1;
      pscch_last <= pscch_beats - 8'd1;
    end
  end

  // mapped beat
  always_ff @(posedge clk) begin
    if (!rst_n)
      m_valid <= 1'b0;
    else if (issue)
      m_valid <= 1'b1;
    else if (take)
      m_valid <= 1'b0;
  end

  always_ff @(posedge walk_clk) begin
    if (issue) begin
      m_kind_lo      <= kind_lo;
      m_kind_hi      <= kind_hi;
      m_symbol       <= symbol;
      m_symbol_start <= beat == 11'd0;
      m_symbol_last  <= symbol_last;
      m_slot_first   <= (symbol == 4'd0) & (beat == 11'd0);
      m_slot_last    <= guard & symbol_last;
      m_replay_write <= symbol == 4'd0;
      m_replay_read  <= symbol == 4'd1;
      m_sci1_pairs   <= live ? sci1_count : 2'd0;
      m_sci2_pairs   <= live ? sci2_count : 2'd0;
      m_sl_symbols   <= live ? sl_count : 2'd0;
      m_sl_pairs     <= live ? sl_pairs : 4'd0;
      m_pscch_step   <= kind_hi == DMRS_C;
      m_dmrs_step    <= dmrs_symbol;
    end
  end

endmodule
