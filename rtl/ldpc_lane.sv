module ldpc_lane (
  input  logic         clk,
  input  logic         gate_clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [7:0]   slice_on,
  input  logic [7:0]   flush_next,
  input  logic         select_load_next,
  input  logic         mid_load_next,
  input  logic         sum_load_next,
  input  logic [8:0]   shift_right,
  input  logic [8:0]   shift_left,
  input  logic         first,
  input  logic [383:0] circulant,
  output logic [383:0] sum
);

  localparam int Slices = 8;
  localparam int SliceBits = 48;

  // gate enables, one set per slice
  logic [Slices-1:0] select_enable;
  logic [Slices-1:0] mid_enable;
  logic [Slices-1:0] sum_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_enable <= '0;
      mid_enable    <= '0;
      sum_enable    <= '0;
    end else begin
      select_enable <= slice_on & {Slices{select_load_next}};
      mid_enable    <= (slice_on & {Slices{mid_load_next}}) | flush_next;
      sum_enable    <= slice_on & {Slices{sum_load_next}};
    end
  end

  logic [Slices-1:0] select_clk;
  logic [Slices-1:0] mid_clk;
  logic [Slices-1:0] sum_clk;

  // per-slice selects in both polarities, loaded one stage ahead of their
  // level, so that each level is a single and-or cell
  logic [Slices-1:0][4:0] right_high;
  logic [Slices-1:0][4:0] right_high_n;
  logic [Slices-1:0][4:0] left_high;
  logic [Slices-1:0][4:0] left_high_n;
  logic [Slices-1:0][3:0] right_low;
  logic [Slices-1:0][3:0] right_low_n;
  logic [Slices-1:0][3:0] left_low;
  logic [Slices-1:0][3:0] left_low_n;

  logic [383:0] mid_right;
  logic [383:0] mid_left;

  // bits below zc take (x >> s) | (x << (zc - s)). the bits above zc carry
  // rubbish from the left shift and are cleared on the result bus.

  // stage a, shifts of 256 down to 16
  logic [5:0][383:0] right_a;
  logic [5:0][383:0] left_a;

  assign right_a[0] = circulant;
  assign left_a[0]  = circulant;

  for (genvar level = 0; level < 5; level++) begin : g_stage_a
    localparam int Amount = 256 >> level;
    logic [383:0] right_moved;
    logic [383:0] left_moved;

    assign right_moved = right_a[level] >> Amount;
    assign left_moved  = left_a[level] << Amount;

    for (genvar slice = 0; slice < Slices; slice++) begin : g_slice
      assign right_a[level+1][slice*SliceBits +: SliceBits] = (right_moved[slice*SliceBits +: SliceBits] & {SliceBits{right_high[slice][4-level]}})
                                                            | (right_a[level][slice*SliceBits +: SliceBits] & {SliceBits{right_high_n[slice][4-level]}});
      assign left_a[level+1][slice*SliceBits +: SliceBits]  = (left_moved[slice*SliceBits +: SliceBits] & {SliceBits{left_high[slice][4-level]}})
                                                            | (left_a[level][slice*SliceBits +: SliceBits] & {SliceBits{left_high_n[slice][4-level]}});
    end
  end

  // stage b, shifts of 8 down to 1
  logic [4:0][383:0] right_b;
  logic [4:0][383:0] left_b;

  assign right_b[0] = mid_right;
  assign left_b[0]  = mid_left;

  for (genvar level = 0; level < 4; level++) begin : g_stage_b
    localparam int Amount = 8 >> level;
    logic [383:0] right_moved;
    logic [383:0] left_moved;

    assign right_moved = right_b[level] >> Amount;
    assign left_moved  = left_b[level] << Amount;

    for (genvar slice = 0; slice < Slices; slice++) begin : g_slice
      assign right_b[level+1][slice*SliceBits +: SliceBits] = (right_moved[slice*SliceBits +: SliceBits] & {SliceBits{right_low[slice][3-level]}})
                                                            | (right_b[level][slice*SliceBits +: SliceBits] & {SliceBits{right_low_n[slice][3-level]}});
      assign left_b[level+1][slice*SliceBits +: SliceBits]  = (left_moved[slice*SliceBits +: SliceBits] & {SliceBits{left_low[slice][3-level]}})
                                                            | (left_b[level][slice*SliceBits +: SliceBits] & {SliceBits{left_low_n[slice][3-level]}});
    end
  end

  for (genvar slice = 0; slice < Slices; slice++) begin : g_slice
    clock_gate u_select_gate (
      .clk         (gate_clk),
      .rst_n       (rst_n),
      .enable      (select_enable[slice]),
      .test_enable (test_enable),
      .gated_clk   (select_clk[slice])
    );

    clock_gate u_mid_gate (
      .clk         (gate_clk),
      .rst_n       (rst_n),
      .enable      (mid_enable[slice]),
      .test_enable (test_enable),
      .gated_clk   (mid_clk[slice])
    );

    clock_gate u_sum_gate (
      .clk         (gate_clk),
      .rst_n       (rst_n),
      .enable      (sum_enable[slice]),
      .test_enable (test_enable),
      .gated_clk   (sum_clk[slice])
    );

    logic [4:0]           right_high_slice;
    logic [4:0]           right_high_n_slice;
    logic [4:0]           left_high_slice;
    logic [4:0]           left_high_n_slice;
    logic [3:0]           right_low_early;
    logic [3:0]           left_low_early;
    logic [3:0]           right_low_slice;
    logic [3:0]           right_low_n_slice;
    logic [3:0]           left_low_slice;
    logic [3:0]           left_low_n_slice;
    logic                 keep_slice;
    logic [SliceBits-1:0] mid_right_slice;
    logic [SliceBits-1:0] mid_left_slice;
    logic [SliceBits-1:0] sum_slice;

    always_ff @(posedge select_clk[slice]) begin
      right_high_slice   <= shift_right[8:4];
      right_high_n_slice <= ~shift_right[8:4];
      left_high_slice    <= shift_left[8:4];
      left_high_n_slice  <= ~shift_left[8:4];
      right_low_early    <= shift_right[3:0];
      left_low_early     <= shift_left[3:0];
    end

    always_ff @(posedge mid_clk[slice]) begin
      mid_right_slice   <= right_a[5][slice*SliceBits +: SliceBits];
      mid_left_slice    <= left_a[5][slice*SliceBits +: SliceBits];
      right_low_slice   <= right_low_early;
      right_low_n_slice <= ~right_low_early;
      left_low_slice    <= left_low_early;
      left_low_n_slice  <= ~left_low_early;
      keep_slice        <= ~first;
    end

    assign right_high[slice]   = right_high_slice;
    assign right_high_n[slice] = right_high_n_slice;
    assign left_high[slice]    = left_high_slice;
    assign left_high_n[slice]  = left_high_n_slice;
    assign right_low[slice]    = right_low_slice;
    assign right_low_n[slice]  = right_low_n_slice;
    assign left_low[slice]     = left_low_slice;
    assign left_low_n[slice]   = left_low_n_slice;
    assign mid_right[slice*SliceBits +: SliceBits] = mid_right_slice;
    assign mid_left[slice*SliceBits +: SliceBits]  = mid_left_slice;

    // accumulate, one xor level
    logic [SliceBits-1:0] rotated;
    logic [SliceBits-1:0] kept;

    assign rotated = right_b[4][slice*SliceBits +: SliceBits] | left_b[4][slice*SliceBits +: SliceBits];
    assign kept    = sum_slice & {SliceBits{keep_slice}};

    always_ff @(posedge sum_clk[slice]) begin
      sum_slice <= kept ^ rotated;
    end

    assign sum[slice*SliceBits +: SliceBits] = sum_slice;
  end

endmodule
