module tb_planner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // descriptor from tb_ingress
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc,

  // sci header from symbol_builder
  input  logic        sci_hdr_valid,
  output logic        sci_hdr_ready,
  input  logic [3:0]  sci_hdr_tag,
  input  logic [15:0] sci_hdr_m_sci2,
  output logic        sci_drop,

  // configuration from csr
  input  logic [6:0]  cfg_subch_size,
  input  logic        cfg_pscch_len3,
  input  logic [4:0]  cfg_pscch_prb,
  input  logic [2:0]  cfg_dmrs_count,
  input  logic [15:0] cfg_dmrs_id,
  input  logic [11:0] cfg_pool_prb,

  // segmentation to tb_ingress
  output logic        seg_valid,
  input  logic        seg_ready,
  output logic        seg_crc24,
  output logic [5:0]  seg_c,
  output logic [13:0] seg_kprime,
  output logic [8:0]  seg_zc,
  output logic [4:0]  seg_kb,
  output logic        seg_drop,

  // encoder parameters
  output logic        enc_valid,
  input  logic        enc_ready,
  output logic        enc_bg2,
  output logic [8:0]  enc_zc,
  output logic [2:0]  enc_ils,
  output logic [5:0]  enc_c,
  output logic [5:0]  enc_rows,

  // rate matcher parameters
  output logic        rm_valid,
  input  logic        rm_ready,
  output logic [5:0]  rm_c,
  output logic [3:0]  rm_qm,
  output logic [8:0]  rm_zc,
  output logic        rm_bg2,
  output logic [14:0] rm_ncb,
  output logic [14:0] rm_k0,
  output logic [18:0] rm_e0,
  output logic [18:0] rm_e1,
  output logic [5:0]  rm_c0,
  output logic [14:0] rm_filler_start,
  output logic [13:0] rm_filler_len,

  // slot parameters to symbol_builder
  output logic        slot_valid,
  input  logic        slot_ready,
  output logic [4:0]  slot_start_subch,
  output logic [4:0]  slot_num_subch,
  output logic [3:0]  slot_qm,
  output logic [15:0] slot_n_id,
  output logic [4:0]  slot_slot,
  output logic [15:0] slot_m_sci2,
  output logic [19:0] slot_g,
  output logic [3:0]  slot_tag,
  output logic        slot_pscch_len,
  output logic [4:0]  slot_pscch_prb,
  output logic [2:0]  slot_dmrs_count,
  output logic [6:0]  slot_subch_size,
  output logic [15:0] slot_dmrs_id,
  output logic [11:0] slot_dmrs_prb
);

  typedef enum logic [2:0] {
    IDLE,
    PAIR,
    TAKE,
    ISSUE,
    RUN,
    SEARCH,
    WAIT
  } state_t;

  // micro-operations of the sequence
  typedef enum logic [2:0] {
    OP_LOAD,
    OP_MAC,
    OP_RESOLVE,
    OP_DIVIDE,
    OP_SEARCH,
    OP_SKIP,
    OP_DONE
  } op_t;

  state_t      state;
  logic [6:0]  step;
  op_t         op;
  logic        gate_enable;
  logic        gated_clk;

  // descriptor and configuration of the TB
  logic [3:0]  tag;
  logic [1:0]  rv;
  logic [4:0]  start_subch;
  logic [4:0]  num_subch;
  logic [17:0] tbs;
  logic [15:0] n_id;
  logic [4:0]  slot;
  logic [15:0] m_sci2;
  logic [6:0]  subch_size;
  logic        pscch_len3;
  logic [4:0]  pscch_prb;
  logic [2:0]  dmrs_count;
  logic [15:0] dmrs_id;
  logic [11:0] pool_prb;
  logic [11:0] dmrs_prb;
  logic [3:0]  qm;
  logic        crc24;
  logic        bg2;

  // results
  logic [11:0] nprb;
  logic [16:0] nre;
  logic [19:0] g;
  logic [18:0] tb_bits;
  logic [18:0] tb_bits_total;
  logic [5:0]  c;
  logic [13:0] kprime;
  logic [4:0]  kb;
  logic [8:0]  zmin;
  logic [5:0]  search_index;
  logic [5:0]  search_span;
  logic [5:0]  probe;
  logic [5:0]  next_index;
  logic        search_probe;
  logic [8:0]  zc;
  logic [2:0]  ils;
  logic [14:0] k;
  logic [14:0] ncb;
  logic [14:0] k0;
  logic [13:0] filler_len;
  logic [14:0] filler_start;
  logic [14:0] filler_end;
  logic [5:0]  c0;
  logic [18:0] e0;
  logic [18:0] e1;
  logic [19:0] gap;
  logic        start_in_fill;
  logic        reach_past;
  logic [14:0] skip;
  logic [19:0] span_end;
  logic        wraps;
  logic [5:0]  rows;

  // pairing, decided a cycle ahead of the handshakes

  logic [3:0] tag_age;
  logic       tags_equal;
  logic       tb_goes;
  logic       take_match;
  logic       take_tb;
  logic       take_sci;

  // an age of 1 to 8 makes the TB the older head, and the ambiguous age 8 drops the TB
  assign tag_age    = sci_hdr_tag - desc[4:1];
  assign tags_equal = (tag_age == 4'd0);
  assign tb_goes    = !tags_equal && (tag_age <= 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_match <= 1'b0;
      take_tb    <= 1'b0;
      take_sci   <= 1'b0;
    end else begin
      take_match <= (state == PAIR) && tags_equal;
      take_tb    <= (state == PAIR) && tb_goes;
      take_sci   <= (state == PAIR) && !tags_equal && !tb_goes;
    end
  end

  assign desc_ready    = take_match || take_tb;
  assign sci_hdr_ready = take_match || take_sci;
  assign sci_drop      = take_sci;

  // start flag and priority are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] desc_unused;
  assign desc_unused = {desc[24:22], desc[0]};
  /* verilator lint_on UNUSEDSIGNAL */

  // mcs table, TS 38.214 Table 5.1.3.1-2, rate in 1/2048
  logic [3:0]  table_qm;
  logic [10:0] table_rate2;

  always_comb begin
    case (desc[9:5])
      5'd0:    {table_qm, table_rate2} = {4'd2, 11'd240};
      5'd1:    {table_qm, table_rate2} = {4'd2, 11'd386};
      5'd2:    {table_qm, table_rate2} = {4'd2, 11'd616};
      5'd3:    {table_qm, table_rate2} = {4'd2, 11'd898};
      5'd4:    {table_qm, table_rate2} = {4'd2, 11'd1204};
      5'd5:    {table_qm, table_rate2} = {4'd4, 11'd756};
      5'd6:    {table_qm, table_rate2} = {4'd4, 11'd868};
      5'd7:    {table_qm, table_rate2} = {4'd4, 11'd980};
      5'd8:    {table_qm, table_rate2} = {4'd4, 11'd1106};
      5'd9:    {table_qm, table_rate2} = {4'd4, 11'd1232};
      5'd10:   {table_qm, table_rate2} = {4'd4, 11'd1316};
      5'd11:   {table_qm, table_rate2} = {4'd6, 11'd932};
      5'd12:   {table_qm, table_rate2} = {4'd6, 11'd1034};
      5'd13:   {table_qm, table_rate2} = {4'd6, 11'd1134};
      5'd14:   {table_qm, table_rate2} = {4'd6, 11'd1232};
      5'd15:   {table_qm, table_rate2} = {4'd6, 11'd1332};
      5'd16:   {table_qm, table_rate2} = {4'd6, 11'd1438};
      5'd17:   {table_qm, table_rate2} = {4'd6, 11'd1544};
      5'd18:   {table_qm, table_rate2} = {4'd6, 11'd1644};
      5'd19:   {table_qm, table_rate2} = {4'd6, 11'd1746};
      5'd20:   {table_qm, table_rate2} = {4'd8, 11'd1365};
      5'd21:   {table_qm, table_rate2} = {4'd8, 11'd1422};
      5'd22:   {table_qm, table_rate2} = {4'd8, 11'd1508};
      5'd23:   {table_qm, table_rate2} = {4'd8, 11'd1594};
      5'd24:   {table_qm, table_rate2} = {4'd8, 11'd1682};
      5'd25:   {table_qm, table_rate2} = {4'd8, 11'd1770};
      5'd26:   {table_qm, table_rate2} = {4'd8, 11'd1833};
      default: {table_qm, table_rate2} = {4'd8, 11'd1896};
    endcase
  end

  // lifting sizes of TS 38.212 Table 5.3.2-1 in ascending order, with set index
  logic [8:0]  probe_zc;
  logic [2:0]  probe_ils;

  always_comb begin
    case (probe)
      6'd0:    {probe_zc, probe_ils} = {9'd2, 3'd0};
      6'd1:    {probe_zc, probe_ils} = {9'd3, 3'd1};
      6'd2:    {probe_zc, probe_ils} = {9'd4, 3'd0};
      6'd3:    {probe_zc, probe_ils} = {9'd5, 3'd2};
      6'd4:    {probe_zc, probe_ils} = {9'd6, 3'd1};
      6'd5:    {probe_zc, probe_ils} = {9'd7, 3'd3};
      6'd6:    {probe_zc, probe_ils} = {9'd8, 3'd0};
      6'd7:    {probe_zc, probe_ils} = {9'd9, 3'd4};
      6'd8:    {probe_zc, probe_ils} = {9'd10, 3'd2};
      6'd9:    {probe_zc, probe_ils} = {9'd11, 3'd5};
      6'd10:   {probe_zc, probe_ils} = {9'd12, 3'd1};
      6'd11:   {probe_zc, probe_ils} = {9'd13, 3'd6};
      6'd12:   {probe_zc, probe_ils} = {9'd14, 3'd3};
      6'd13:   {probe_zc, probe_ils} = {9'd15, 3'd7};
      6'd14:   {probe_zc, probe_ils} = {9'd16, 3'd0};
      6'd15:   {probe_zc, probe_ils} = {9'd18, 3'd4};
      6'd16:   {probe_zc, probe_ils} = {9'd20, 3'd2};
      6'd17:   {probe_zc, probe_ils} = {9'd22, 3'd5};
      6'd18:   {probe_zc, probe_ils} = {9'd24, 3'd1};
      6'd19:   {probe_zc, probe_ils} = {9'd26, 3'd6};
      6'd20:   {probe_zc, probe_ils} = {9'd28, 3'd3};
      6'd21:   {probe_zc, probe_ils} = {9'd30, 3'd7};
      6'd22:   {probe_zc, probe_ils} = {9'd32, 3'd0};
      6'd23:   {probe_zc, probe_ils} = {9'd36, 3'd4};
      6'd24:   {probe_zc, probe_ils} = {9'd40, 3'd2};
      6'd25:   {probe_zc, probe_ils} = {9'd44, 3'd5};
      6'd26:   {probe_zc, probe_ils} = {9'd48, 3'd1};
      6'd27:   {probe_zc, probe_ils} = {9'd52, 3'd6};
      6'd28:   {probe_zc, probe_ils} = {9'd56, 3'd3};
      6'd29:   {probe_zc, probe_ils} = {9'd60, 3'd7};
      6'd30:   {probe_zc, probe_ils} = {9'd64, 3'd0};
      6'd31:   {probe_zc, probe_ils} = {9'd72, 3'd4};
      6'd32:   {probe_zc, probe_ils} = {9'd80, 3'd2};
      6'd33:   {probe_zc, probe_ils} = {9'd88, 3'd5};
      6'd34:   {probe_zc, probe_ils} = {9'd96, 3'd1};
      6'd35:   {probe_zc, probe_ils} = {9'd104, 3'd6};
      6'd36:   {probe_zc, probe_ils} = {9'd112, 3'd3};
      6'd37:   {probe_zc, probe_ils} = {9'd120, 3'd7};
      6'd38:   {probe_zc, probe_ils} = {9'd128, 3'd0};
      6'd39:   {probe_zc, probe_ils} = {9'd144, 3'd4};
      6'd40:   {probe_zc, probe_ils} = {9'd160, 3'd2};
      6'd41:   {probe_zc, probe_ils} = {9'd176, 3'd5};
      6'd42:   {probe_zc, probe_ils} = {9'd192, 3'd1};
      6'd43:   {probe_zc, probe_ils} = {9'd208, 3'd6};
      6'd44:   {probe_zc, probe_ils} = {9'd224, 3'd3};
      6'd45:   {probe_zc, probe_ils} = {9'd240, 3'd7};
      6'd46:   {probe_zc, probe_ils} = {9'd256, 3'd0};
      6'd47:   {probe_zc, probe_ils} = {9'd288, 3'd4};
      6'd48:   {probe_zc, probe_ils} = {9'd320, 3'd2};
      6'd49:   {probe_zc, probe_ils} = {9'd352, 3'd5};
      6'd50:   {probe_zc, probe_ils} = {9'd384, 3'd1};
      default: {probe_zc, probe_ils} = {9'd511, 3'd0};
    endcase
  end

  assign next_index = (probe_zc < zmin) ? probe + 6'd1 : search_index;

  // pssch dmrs of TS 38.211 Table 8.4.1.1.2-1 at l_d = 13
  // symbol 1 is the only one inside the pscch, and only three or four dmrs symbols use it
  logic [7:0] data_per_prb;
  logic [5:0] control_per_prb;
  logic       dmrs_in_pscch;

  assign dmrs_in_pscch = (dmrs_count == 3'd3) || (dmrs_count == 3'd4);

  always_comb begin
    case (dmrs_count)
      3'd3:    data_per_prb = 8'd126;
      3'd4:    data_per_prb = 8'd120;
      default: data_per_prb = 8'd132;
    endcase
  end

  always_comb begin
    case ({pscch_len3, dmrs_in_pscch})
      2'b00:   control_per_prb = 6'd24;
      2'b01:   control_per_prb = 6'd18;
      2'b10:   control_per_prb = 6'd36;
      default: control_per_prb = 6'd30;
    endcase
  end

  // k0 of TS 38.212 Table 5.4.2.1-2 with N_cb = N, in units of Zc
  logic [7:0] k0_factor;

  always_comb begin
    case ({bg2, rv})
      3'b001:  k0_factor = 8'd17;
      3'b010:  k0_factor = 8'd33;
      3'b011:  k0_factor = 8'd56;
      3'b101:  k0_factor = 8'd13;
      3'b110:  k0_factor = 8'd25;
      3'b111:  k0_factor = 8'd43;
      default: k0_factor = 8'd0;
    endcase
  end

  // segmentation choices of TS 38.212 clauses 5.2.2 and 7.2.2
  logic       segmented;
  logic [4:0] kb_next;

  assign segmented = bg2 ? (tb_bits > 19'd3840) : (tb_bits > 19'd8448);

  always_comb begin
    if (!bg2)
      kb_next = 5'd22;
    else if (tb_bits > 19'd640)
      kb_next = 5'd10;
    else if (tb_bits > 19'd560)
      kb_next = 5'd9;
    else if (tb_bits > 19'd192)
      kb_next = 5'd8;
    else
      kb_next = 5'd6;
  end

  // the sequence: operands are chosen at issue, results written at the end

  typedef struct packed {
    op_t         op;
    logic [19:0] operand;
    logic [7:0]  multiplier;
  } micro_t;

  typedef struct packed {
    logic        needed;
    logic [19:0] dividend;
    logic [13:0] divisor;
    logic [4:0]  quotient_bits;
  } divide_t;

  micro_t      micro;
  divide_t     divide;
  logic [19:0] operand;
  logic [7:0]  multiplier;
  logic        divide_needed;
  logic [19:0] dividend;
  logic [13:0] divisor;
  logic [4:0]  quotient_bits;
  logic [19:0] operand_q;
  logic [7:0]  multiplier_q;
  logic [19:0] dividend_q;
  logic [13:0] divisor_q;
  logic [4:0]  quotient_bits_q;
  logic        divide_q;

  logic        mac_load;
  logic        mac_accumulate;
  logic        mac_resolve;
  logic        mac_busy;
  logic [19:0] mac_result;
  logic        div_start;
  logic        div_busy;
  logic [16:0] div_quotient;
  logic [14:0] div_remainder;
  logic        remainder_zero;

  assign remainder_zero = (div_remainder == 15'd0);

  function automatic logic [19:0] negate(input logic [19:0] value);
    return 20'd0 - value;
  endfunction

  always_comb begin
    micro  = '{OP_LOAD, 20'd0, 8'd1};
    divide = '{1'b0, 20'd0, 14'd1, 5'd0};
    case (step)
      // N_PRB
      7'd0: micro = '{OP_LOAD, 20'd0, 8'd1};
      7'd1: micro = '{OP_MAC, {15'b0, num_subch}, {1'b0, subch_size}};
      7'd2: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      // SL-SCH REs of symbols 1 to 12
      7'd3: micro = '{OP_LOAD, negate({5'b0, m_sci2[15:1]}), 8'd1};
      7'd4: micro = '{OP_MAC, {8'b0, nprb}, data_per_prb};
      7'd5: micro = '{OP_MAC, negate({15'b0, pscch_prb}), {2'b0, control_per_prb}};
      7'd6: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      // G
      7'd7: micro = '{OP_LOAD, 20'd0, 8'd1};
      7'd8: micro = '{OP_MAC, {3'b0, nre}, {4'b0, qm}};
      7'd9: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      // B = A + L
      7'd10: micro = '{OP_LOAD, {2'b0, tbs}, 8'd1};
      7'd11: micro = '{OP_MAC, 20'd1, crc24 ? 8'd24 : 8'd16};
      7'd12: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      // C
      7'd13: begin
        micro  = '{OP_DIVIDE, 20'd0, 8'd1};
        divide = '{segmented, {1'b0, tb_bits}, bg2 ? 14'd3816 : 14'd8424, 5'd6};
      end
      // K' = (B + 24 C) / C
      7'd14: micro = '{OP_LOAD, {1'b0, tb_bits}, 8'd1};
      7'd15: micro = '{OP_MAC, {14'b0, c}, (c == 6'd1) ? 8'd0 : 8'd24};
      7'd16: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      7'd17: begin
        micro  = '{OP_DIVIDE, 20'd0, 8'd1};
        divide = '{(c != 6'd1), {1'b0, tb_bits_total}, {8'b0, c}, 5'd14};
      end
      // smallest Zc with Kb Zc >= K'
      7'd18: begin
        micro  = '{OP_DIVIDE, 20'd0, 8'd1};
        divide = '{1'b1, {6'b0, kprime}, {9'b0, kb}, 5'd9};
      end
      7'd19: micro = '{OP_SEARCH, 20'd0, 8'd1};
      // K, N and k0
      7'd20: micro = '{OP_LOAD, 20'd0, 8'd1};
      7'd21: micro = '{OP_MAC, {11'b0, zc}, bg2 ? 8'd10 : 8'd22};
      7'd22: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      7'd23: micro = '{OP_LOAD, 20'd0, 8'd1};
      7'd24: micro = '{OP_MAC, {11'b0, zc}, bg2 ? 8'd50 : 8'd66};
      7'd25: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      7'd26: micro = '{OP_LOAD, 20'd0, 8'd1};
      7'd27: micro = '{OP_MAC, {11'b0, zc}, k0_factor};
      7'd28: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      // fillers, K - K' bits from K' - 2 Zc in the circular buffer
      7'd29: micro = '{OP_LOAD, {5'b0, k}, 8'd1};
      7'd30: micro = '{OP_MAC, negate({6'b0, kprime}), 8'd1};
      7'd31: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      7'd32: micro = '{OP_LOAD, {6'b0, kprime}, 8'd1};
      7'd33: micro = '{OP_MAC, negate({11'b0, zc}), 8'd2};
      7'd34: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      7'd35: micro = '{OP_LOAD, {5'b0, k}, 8'd1};
      7'd36: micro = '{OP_MAC, negate({11'b0, zc}), 8'd2};
      7'd37: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      // E of the first C - (N_RE mod C) blocks and of the others
      7'd38: begin
        micro  = '{OP_DIVIDE, 20'd0, 8'd1};
        divide = '{1'b1, {3'b0, nre}, {8'b0, c}, 5'd16};
      end
      7'd39: micro = '{OP_LOAD, 20'd0, 8'd1};
      7'd40: micro = '{OP_MAC, {3'b0, div_quotient}, {4'b0, qm}};
      7'd41: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      7'd42: micro = '{OP_LOAD, {1'b0, e0}, 8'd1};
      7'd43: micro = '{OP_MAC, {16'b0, qm}, remainder_zero ? 8'd0 : 8'd1};
      7'd44: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      // fillers met by the widest read from k0
      7'd45: micro = '{OP_LOAD, {5'b0, filler_end}, 8'd1};
      7'd46: micro = '{OP_MAC, negate({5'b0, k0}), 8'd1};
      7'd47: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      7'd48: micro = '{OP_LOAD, {5'b0, k0}, 8'd1};
      7'd49: micro = '{OP_MAC, negate({5'b0, filler_start}), 8'd1};
      7'd50: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      7'd51: micro = '{OP_LOAD, {5'b0, k0}, 8'd1};
      7'd52: micro = '{OP_MAC, {1'b0, e1}, 8'd1};
      7'd53: micro = '{OP_MAC, ~{5'b0, filler_start}, 8'd1};
      7'd54: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      7'd55: micro = '{OP_SKIP, 20'd0, 8'd1};
      // last position read, and whether it wraps at N_cb
      7'd56: micro = '{OP_LOAD, {5'b0, k0}, 8'd1};
      7'd57: micro = '{OP_MAC, {1'b0, e1}, 8'd1};
      7'd58: micro = '{OP_MAC, {5'b0, skip}, 8'd1};
      7'd59: micro = '{OP_MAC, 20'hFFFFF, 8'd1};
      7'd60: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      7'd61: micro = '{OP_LOAD, span_end, 8'd1};
      7'd62: micro = '{OP_MAC, negate({5'b0, ncb}), 8'd1};
      7'd63: micro = '{OP_RESOLVE, 20'd0, 8'd1};
      // parity rows from the column of that position
      7'd64: begin
        micro  = '{OP_DIVIDE, 20'd0, 8'd1};
        divide = '{(e1 != 19'd0) && !wraps, span_end, {5'b0, zc}, 5'd7};
      end
      default: micro = '{OP_DONE, 20'd0, 8'd1};
    endcase
  end

  assign op            = micro.op;
  assign operand       = micro.operand;
  assign multiplier    = micro.multiplier;
  assign divide_needed = divide.needed;
  assign dividend      = divide.dividend;
  assign divisor       = divide.divisor;
  assign quotient_bits = divide.quotient_bits;

  // operands are registered before they reach the units
  always_ff @(posedge gated_clk) begin
    if (state == ISSUE) begin
      operand_q       <= operand;
      multiplier_q    <= multiplier;
      dividend_q      <= dividend;
      divisor_q       <= divisor;
      quotient_bits_q <= quotient_bits;
      divide_q        <= divide_needed;
    end
  end

  logic running;
  logic launched;
  logic finished;

  assign running        = (state == RUN);
  assign mac_load       = running && !launched && (op == OP_LOAD);
  assign mac_accumulate = running && !launched && (op == OP_MAC);
  assign mac_resolve    = running && !launched && (op == OP_RESOLVE);
  assign div_start      = running && !launched && (op == OP_DIVIDE) && divide_q;
  assign finished       = running && launched && !mac_busy && !div_busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      launched <= 1'b0;
    else
      launched <= running && !finished;
  end

  seq_mac u_mac (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .load       (mac_load),
    .accumulate (mac_accumulate),
    .resolve    (mac_resolve),
    .operand    (operand_q),
    .multiplier (multiplier_q),
    .busy       (mac_busy),
    .result     (mac_result)
  );

  seq_divider u_divider (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .start         (div_start),
    .dividend      (dividend_q),
    .divisor       (divisor_q),
    .quotient_bits (quotient_bits_q),
    .busy          (div_busy),
    .quotient      (div_quotient),
    .remainder     (div_remainder)
  );

  // state machine

  logic outputs_free;
  logic search_done;

  assign outputs_free = !seg_valid && !enc_valid && !rm_valid && !slot_valid;
  assign search_done  = (state == SEARCH) && !search_probe && (search_span == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      case (state)
        IDLE:
          if (desc_valid && sci_hdr_valid)
            state <= PAIR;
        PAIR:
          state <= TAKE;
        TAKE: begin
          step <= '0;
          if (take_match)
            state <= ISSUE;
          else if (take_tb)
            state <= WAIT;
          else
            state <= IDLE;
        end
        ISSUE:
          if (op == OP_DONE)
            state <= WAIT;
          else if (op == OP_SEARCH)
            state <= SEARCH;
          else
            state <= RUN;
        RUN:
          if (finished) begin
            state <= ISSUE;
            step  <= step + 7'd1;
          end
        SEARCH:
          if (search_done) begin
            state <= ISSUE;
            step  <= step + 7'd1;
          end
        default:
          if (outputs_free)
            state <= IDLE;
      endcase
    end
  end

  // first prb of the allocation from crb 0, which both dmrs sequences count from
  always_ff @(posedge gated_clk)
    dmrs_prb <= pool_prb + 12'(start_subch * subch_size);

  // results
  logic write_back;
  assign write_back = finished || (state == ISSUE && op == OP_SKIP);

  always_ff @(posedge gated_clk) begin
    if (take_match) begin
      tag         <= desc[4:1];
      rv          <= desc[11:10];
      start_subch <= desc[16:12];
      num_subch   <= desc[21:17];
      tbs         <= desc[42:25];
      n_id        <= desc[58:43];
      slot        <= desc[63:59];
      m_sci2      <= sci_hdr_m_sci2;
      subch_size  <= cfg_subch_size;
      pscch_len3  <= cfg_pscch_len3;
      pscch_prb   <= cfg_pscch_prb;
      dmrs_count  <= cfg_dmrs_count;
      dmrs_id     <= cfg_dmrs_id;
      pool_prb    <= cfg_pool_prb;
      qm          <= table_qm;
      crc24       <= (desc[42:25] > 18'd3824);
      bg2         <= (desc[42:25] <= 18'd292)
                     || ((desc[42:25] <= 18'd3824) && (table_rate2 <= 11'd1372))
                     || (table_rate2 <= 11'd512);
    end

    if (write_back) begin
      case (step)
        7'd2:  nprb <= mac_result[11:0];
        7'd6:  nre <= mac_result[19] ? 17'd0 : mac_result[16:0];
        7'd9:  g <= mac_result;
        7'd12: tb_bits <= mac_result[18:0];
        7'd13: c <= segmented ? div_quotient[5:0] + {5'b0, !remainder_zero} : 6'd1;
        7'd16: tb_bits_total <= mac_result[18:0];
        7'd17: begin
          kprime <= (c == 6'd1) ? tb_bits[13:0] : div_quotient[13:0];
          kb     <= kb_next;
        end
        7'd18: zmin <= div_quotient[8:0] + {8'b0, !remainder_zero};
        7'd22: k <= mac_result[14:0];
        7'd25: ncb <= mac_result[14:0];
        7'd28: k0 <= mac_result[14:0];
        7'd31: filler_len <= mac_result[13:0];
        7'd34: filler_start <= mac_result[14:0];
        7'd37: filler_end <= mac_result[14:0];
        7'd38: c0 <= c - div_remainder[5:0];
        7'd41: e0 <= mac_result[18:0];
        7'd44: e1 <= mac_result[18:0];
        7'd47: gap <= mac_result;
        7'd50: start_in_fill <= !mac_result[19];
        7'd54: reach_past <= !mac_result[19];
        7'd55: begin
          if ((filler_len == 14'd0) || gap[19] || (gap == 20'd0))
            skip <= '0;
          else if (start_in_fill)
            skip <= gap[14:0];
          else if (reach_past)
            skip <= {1'b0, filler_len};
          else
            skip <= '0;
        end
        7'd60: span_end <= mac_result;
        7'd63: wraps <= !mac_result[19];
        7'd64: begin
          if (e1 == 19'd0)
            rows <= 6'd4;
          else if (wraps)
            rows <= bg2 ? 6'd42 : 6'd46;
          else if (div_quotient[6:0] + 7'd3 < {2'b0, seg_kb} + 7'd4)
            rows <= 6'd4;
          else
            rows <= 6'(div_quotient[6:0] + 7'd3 - {2'b0, seg_kb});
        end
        default: begin
        end
      endcase
    end

    // binary search, two cycles a probe
    if (state == ISSUE && op == OP_SEARCH) begin
      search_index <= '0;
      search_span  <= 6'd32;
      search_probe <= 1'b1;
      probe        <= 6'd31;
    end else if (state == SEARCH) begin
      search_probe <= !search_probe;
      if (search_probe) begin
        search_index <= next_index;
        search_span  <= search_span >> 1;
        if (search_span == 6'd1)
          probe <= next_index;
      end else if (search_span != 6'd0) begin
        probe <= search_index + search_span - 6'd1;
      end else begin
        zc  <= probe_zc;
        ils <= probe_ils;
      end
    end
  end

  // output handshakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid  <= 1'b0;
      seg_drop   <= 1'b0;
      enc_valid  <= 1'b0;
      rm_valid   <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      if (seg_valid && seg_ready)
        seg_valid <= 1'b0;
      else if (take_tb || search_done)
        seg_valid <= 1'b1;

      if (take_tb || take_match)
        seg_drop <= take_tb;

      if (enc_valid && enc_ready)
        enc_valid <= 1'b0;
      else if (state == ISSUE && op == OP_DONE)
        enc_valid <= 1'b1;

      if (rm_valid && rm_ready)
        rm_valid <= 1'b0;
      else if (state == ISSUE && op == OP_DONE)
        rm_valid <= 1'b1;

      if (slot_valid && slot_ready)
        slot_valid <= 1'b0;
      else if (state == ISSUE && op == OP_DONE)
        slot_valid <= 1'b1;
    end
  end

  // coarse gate, open from the pairing to the last result
  always_ff @(posedge clk) begin
    if (!rst_n)
      gate_enable <= 1'b0;
    else
      gate_enable <= ((state != IDLE) && (state != WAIT)) || (desc_valid && sci_hdr_valid);
  end

  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign seg_crc24  = crc24;
  assign seg_c      = c;
  assign seg_kprime = kprime;
  assign seg_zc     = zc;
  assign seg_kb     = bg2 ? 5'd10 : 5'd22;

  assign enc_bg2  = bg2;
  assign enc_zc   = zc;
  assign enc_ils  = ils;
  assign enc_c    = c;
  assign enc_rows = rows;

  assign rm_c            = c;
  assign rm_qm           = qm;
  assign rm_zc           = zc;
  assign rm_bg2          = bg2;
  assign rm_ncb          = ncb;
  assign rm_k0           = k0;
  assign rm_e0           = e0;
  assign rm_e1           = e1;
  assign rm_c0           = c0;
  assign rm_filler_start = filler_start;
  assign rm_filler_len   = filler_len;

  assign slot_start_subch = start_subch;
  assign slot_num_subch   = num_subch;
  assign slot_qm          = qm;
  assign slot_n_id        = n_id;
  assign slot_slot        = slot;
  assign slot_m_sci2      = m_sci2;
  assign slot_g           = g;
  assign slot_tag         = tag;
  assign slot_pscch_len   = pscch_len3;
  assign slot_pscch_prb   = pscch_prb;
  assign slot_dmrs_count  = dmrs_count;
  assign slot_subch_size  = subch_size;
  assign slot_dmrs_id     = dmrs_id;
  assign slot_dmrs_prb    = dmrs_prb;

endmodule
