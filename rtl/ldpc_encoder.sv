module ldpc_encoder #(
  parameter int PARITY_ROWS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // information buffer, from tb_ingress
  input  logic         info_wr_valid,
  output logic         info_wr_ready,
  input  logic         info_wr_block,
  input  logic [4:0]   info_wr_column,
  input  logic [383:0] info_wr_data,
  input  logic         cb_ready_valid,
  output logic         cb_ready_ready,
  input  logic         cb_ready_block,
  output logic [1:0]   info_block_free,

  // tb parameters, from tb_planner
  input  logic         enc_valid,
  output logic         enc_ready,
  input  logic         enc_bg2,
  input  logic [8:0]   enc_zc,
  input  logic [2:0]   enc_ils,
  input  logic [5:0]   enc_c,
  input  logic [5:0]   enc_rows,

  // coded buffer, to rate_matcher
  output logic         cw_valid,
  input  logic         cw_ready,
  output logic         cw_slot,
  output logic [6:0]   cw_column,
  output logic [383:0] cw_data,
  output logic [8:0]   cw_zc,
  output logic         cw_done_valid,
  input  logic         cw_done_ready,
  output logic         cw_done_slot,
  input  logic [1:0]   coded_slot_free
);

  localparam int Rows = PARITY_ROWS;
  localparam int Slices = 8;
  localparam int SliceBits = 48;
  localparam int Stages = 6;
  localparam int Request = 2;
  localparam int Parts = 14;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    WAIT_BLOCK,
    WAIT_SLOT,
    RUN,
    DONE
  } state_t;

  state_t state;
  state_t state_next;

  // unit gate
  logic unit_enable;
  logic unit_next;
  logic unit_clk;

  // every gate of the unit hangs below the coarse gate at the end of this file
  logic coarse_clk;

  assign unit_next = (state_next != IDLE) | enc_valid | cb_ready_valid | info_wr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      unit_enable <= 1'b0;
    else
      unit_enable <= unit_next;
  end

  clock_gate u_unit_gate (
    .clk         (coarse_clk),
    .rst_n       (rst_n),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // multiples of zc above 511 never fit under a 9-bit shift
  function automatic logic [9:0] saturate(input logic [16:0] value);
    return (value > 17'd1023) ? 10'd1023 : value[9:0];
  endfunction

  // tb parameters
  logic                 bg2;
  logic [2:0]           ils;
  logic [5:0]           rows_needed;
  logic [5:0]           blocks_left;
  logic [3:0][3:1][9:0] multiple;
  logic [8:0]           zc;
  logic                 enc_take;

  assign enc_ready = (state == IDLE) & unit_enable;
  assign enc_take  = enc_valid & enc_ready;

  // the parameters hold for a whole tb, so their gate opens only while a new
  // tb can be taken
  logic parameter_enable;
  logic parameter_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      parameter_enable <= 1'b0;
    else
      parameter_enable <= (state_next == IDLE) & unit_next;
  end

  clock_gate u_parameter_gate (
    .clk         (coarse_clk),
    .rst_n       (rst_n),
    .enable      (parameter_enable),
    .test_enable (test_enable),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    if (enc_take) begin
      bg2         <= enc_bg2;
      ils         <= enc_ils;
      rows_needed <= enc_rows;
      zc          <= enc_zc;
      for (int step = 0; step < 4; step++)
        for (int q = 1; q < 4; q++)
          multiple[step][q] <= saturate(17'(q) * ({8'd0, enc_zc} << (6 - 2 * step)));
    end
  end

  // per-slice lifting-size controls
  logic [Slices-1:0][5:0] slice_count;
  logic [Slices-1:0]      slice_on;
  logic [Slices-1:0]      enc_slice_on;
  logic [383:0]           slice_mask;

  for (genvar slice = 0; slice < Slices; slice++) begin : g_enc_slice_on
    assign enc_slice_on[slice] = enc_zc > 9'(SliceBits * slice);
  end

  always_ff @(posedge parameter_clk) begin
    if (enc_take) begin
      for (int slice = 0; slice < Slices; slice++) begin
        if (enc_zc >= 9'(SliceBits * (slice + 1)))
          slice_count[slice] <= 6'(SliceBits);
        else if (enc_zc > 9'(SliceBits * slice))
          slice_count[slice] <= 6'(enc_zc - 9'(SliceBits * slice));
        else
          slice_count[slice] <= '0;
      end
    end
  end

  // the circulant and stage-a registers have no reset, so every slice counts
  // as on after a reset and the first tb clears those above its zc
  always_ff @(posedge parameter_clk) begin
    if (!rst_n)
      slice_on <= '1;
    else if (enc_take)
      slice_on <= enc_slice_on;
  end

  for (genvar slice = 0; slice < Slices; slice++) begin : g_mask
    for (genvar bit_index = 0; bit_index < SliceBits; bit_index++) begin : g_bit
      assign slice_mask[slice*SliceBits + bit_index] = slice_count[slice] > 6'(bit_index);
    end
  end

  // block control
  logic       setup_step;
  logic       block;
  logic       slot;
  logic [1:0] block_free;
  logic       issue_done;
  logic       pipe_empty;
  logic       cb_take;
  logic       done_take;

  assign cb_ready_ready  = (state == WAIT_BLOCK);
  assign cb_take         = cb_ready_valid & cb_ready_ready;
  assign cw_done_valid   = (state == DONE);
  assign cw_done_slot    = slot;
  assign done_take       = cw_done_valid & cw_done_ready;
  assign cw_slot         = slot;
  assign cw_zc           = zc;
  assign info_block_free = block_free;

  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (enc_take)
          state_next = SETUP;
      SETUP:
        if (setup_step)
          state_next = (blocks_left == 0) ? IDLE : WAIT_BLOCK;
      WAIT_BLOCK:
        if (cb_take)
          state_next = WAIT_SLOT;
      WAIT_SLOT:
        if (coded_slot_free[slot])
          state_next = RUN;
      RUN:
        if (issue_done && pipe_empty && !cw_valid)
          state_next = DONE;
      DONE:
        if (done_take)
          state_next = (blocks_left == 1) ? IDLE : WAIT_BLOCK;
      default:
        state_next = IDLE;
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      setup_step  <= 1'b0;
      block       <= 1'b0;
      slot        <= 1'b0;
      block_free  <= 2'b11;
      blocks_left <= '0;
    end else begin
      state      <= state_next;
      setup_step <= (state == SETUP) & ~setup_step;
      if (enc_take)
        blocks_left <= enc_c;
      if (cb_take) begin
        block                      <= cb_ready_block;
        block_free[cb_ready_block] <= 1'b0;
      end
      if (state == RUN && state_next == DONE)
        block_free[block] <= 1'b1;
      if (done_take) begin
        slot        <= ~slot;
        blocks_left <= blocks_left - 1'b1;
      end
    end
  end

  // schedule rom, prefetched one entry ahead of the issue
  logic              fetch_restart;
  logic [8:0]        fetch_restart_index;
  logic              fetch_advance;
  logic              fetch_load;
  logic              rom_source_parity;
  logic [4:0]        rom_source_index;
  logic              rom_copy;
  logic              rom_group_first;
  logic              rom_group_last;
  logic              rom_negate;
  logic              rom_extension;
  logic              rom_last;
  logic [Rows-1:0]   rom_present;
  logic [Rows-1:0]   rom_lane_first;
  logic [Rows-1:0]   rom_result_lanes;
  logic              rom_dest_parity;
  logic              rom_dest_coded;
  logic [1:0]        rom_parity_slot;
  logic [6:0]        rom_coded_column;
  logic [5:0]        rom_base_row;
  logic [Parts-1:0][Rows-1:0][8:0] rom_shift;
  logic              fetch_clk;

  ldpc_schedule_rom #(
    .PARITY_ROWS (Rows)
  ) u_rom (
    .clk           (fetch_clk),
    .restart       (fetch_restart),
    .bg2           (bg2),
    .set_index     (ils),
    .restart_index (fetch_restart_index),
    .advance       (fetch_advance),
    .fetched       (fetch_load),
    .source_parity (rom_source_parity),
    .source_index  (rom_source_index),
    .copy          (rom_copy),
    .group_first   (rom_group_first),
    .group_last    (rom_group_last),
    .negate        (rom_negate),
    .extension     (rom_extension),
    .last          (rom_last),
    .present       (rom_present),
    .lane_first    (rom_lane_first),
    .result_lanes  (rom_result_lanes),
    .dest_parity   (rom_dest_parity),
    .dest_coded    (rom_dest_coded),
    .parity_slot   (rom_parity_slot),
    .coded_column  (rom_coded_column),
    .base_row      (rom_base_row),
    .shift         (rom_shift)
  );

  logic            fetch_valid;
  logic [8:0]      fetch_index;
  logic [8:0]      entry_index;
  logic            entry_source_parity;
  logic [4:0]      entry_source_index;
  logic            entry_copy;
  logic            entry_group_first;
  logic            entry_group_last;
  logic            entry_negate;
  logic            entry_extension;
  logic            entry_last;
  logic [Rows-1:0] entry_present;
  logic [Rows-1:0] entry_lane_first;
  logic [Rows-1:0] entry_result_lanes;
  logic            entry_dest_parity;
  logic            entry_dest_coded;
  logic [1:0]      entry_parity_slot;
  logic [6:0]      entry_coded_column;
  logic [5:0]      entry_base_row;

  // issue pipeline. stage 0 holds the partial sums of the shift of the set
  // of the tb, stage 1 the shift, stage 2 requests the circulant and stage 5
  // has it, with the shift reduced by then.
  typedef struct packed {
    logic [8:0]      index;
    logic            source_parity;
    logic [4:0]      source_index;
    logic            copy;
    logic            group_last;
    logic            negate;
    logic [Rows-1:0] present;
    logic [Rows-1:0] lane_first;
    logic [Rows-1:0] result_lanes;
    logic            dest_parity;
    logic            dest_coded;
    logic [1:0]      parity_slot;
    logic [6:0]      coded_column;
  } stage_entry_t;

  logic [Stages-1:0]                stage_valid;
  logic [Stages-1:0]                stage_valid_next;
  stage_entry_t [Stages-1:0]        stage_entry;
  logic [Parts-1:0][Rows-1:0][8:0]  stage_shift_parts;
  logic [Stages-1:1][Rows-1:0][8:0] stage_shift;
  logic [Rows-1:0][8:0]             stage_remainder;
  logic [Rows-1:0][8:0]             stage_complement;

  // rotate stage (circulant register valid) and accumulate stage
  logic            rotate_valid;
  logic            rotate_copy;
  logic [4:0]      rotate_column;
  logic [Rows-1:0] rotate_present;
  logic [Rows-1:0] rotate_lane_first;
  logic            rotate_group_last;
  logic [Rows-1:0] rotate_result_lanes;
  logic            rotate_dest_parity;
  logic            rotate_dest_coded;
  logic [1:0]      rotate_parity_slot;
  logic [6:0]      rotate_coded_column;
  logic            sum_valid;
  logic [Rows-1:0] sum_present;
  logic            sum_group_last;
  logic [Rows-1:0] sum_result_lanes;
  logic            sum_dest_parity;
  logic            sum_dest_coded;
  logic [1:0]      sum_parity_slot;
  logic [6:0]      sum_coded_column;

  // result drain, one lane every other cycle
  logic            result_active;
  logic [1:0]      result_lane;
  logic            result_gap;
  logic [Rows-1:0] result_lanes;
  logic            result_dest_parity;
  logic            result_dest_coded;
  logic [1:0]      result_parity_slot;
  logic [6:0]      result_coded_column;
  logic            result_present;
  logic            result_lane_on;
  logic            result_last;

  // freeze while an output waits for the coded write register
  logic freeze;
  logic freeze_before;
  logic frozen_next;

  // issue rules
  logic            issue;
  logic            stop;
  logic            rewind;
  logic [8:0]      rewind_index;
  logic [2:0]      gap;
  logic [Rows-1:0] lane_on;
  logic            parity_hazard;

  for (genvar lane = 0; lane < Rows; lane++) begin : g_lane_on
    assign lane_on[lane] = ~entry_extension | ((7'(entry_base_row) + 7'(lane)) < 7'(rows_needed));
  end

  // a core parity read waits until the group that writes the register file
  // is far enough ahead. lane l of a group issued at n is written at
  // n + Stages + 3 + 2 l, and an entry issued at m reads at m + Stages.
  logic [2:0] parity_wait;

  assign parity_hazard = (parity_wait != 0);

  // the first group past the needed rows is issued but does nothing, since
  // none of its lanes is on, and ends the block
  assign stop   = entry_extension & entry_group_first & (entry_base_row >= rows_needed);
  assign issue  = (state == RUN) & fetch_valid & ~issue_done & ~freeze
                & ~(entry_source_parity & parity_hazard)
                & ~(entry_group_first & (gap != 0))
                & ~(entry_copy & stage_valid[0] & stage_entry[0].copy);
  assign rewind = freeze & (|stage_valid);

  always_comb begin
    rewind_index = stage_entry[0].index;
    for (int stage = 1; stage < Stages; stage++)
      if (stage_valid[stage])
        rewind_index = stage_entry[stage].index;
  end

  // a group of n lanes drains in 2 n - 1 cycles, so the next group waits
  function automatic logic [2:0] drain_gap(input logic [Rows-1:0] lanes);
    logic [2:0] result;
    result = '0;
    for (int lane = 1; lane < Rows; lane++)
      if (lanes[lane])
        result = 3'(2 * lane);
    return result;
  endfunction

  // fetch
  assign fetch_restart       = (state != RUN) | rewind;
  assign fetch_restart_index = (state != RUN) ? '0 : rewind_index;
  assign fetch_advance       = (~fetch_valid & ~issue_done) | issue;
  assign fetch_load          = fetch_advance & ~fetch_restart;

  // outside RUN the fetch registers only restart, so they are clocked in RUN
  // and once after each change of state. a freeze rewinds and refetches one
  // entry in its first two cycles, after which they hold until it ends.
  logic fetch_enable;
  logic fetch_enable_next;

  assign fetch_enable_next = ((state_next == RUN) & ~(frozen_next & freeze & freeze_before)) | (state_next != state);

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_enable <= 1'b0;
    else
      fetch_enable <= fetch_enable_next;
  end

  clock_gate u_fetch_gate (
    .clk         (coarse_clk),
    .rst_n       (rst_n),
    .enable      (fetch_enable),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (fetch_restart)
      fetch_index <= fetch_restart_index;
    else if (fetch_advance)
      fetch_index <= fetch_index + 1'b1;
  end

  always_ff @(posedge fetch_clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      issue_done  <= 1'b0;
      gap         <= '0;
      parity_wait <= '0;
    end else if (state != RUN) begin
      fetch_valid <= 1'b0;
      issue_done  <= 1'b0;
      gap         <= '0;
      parity_wait <= '0;
    end else if (rewind) begin
      fetch_valid <= 1'b0;
      issue_done  <= 1'b0;
    end else begin
      if (issue && (entry_last || stop))
        issue_done <= 1'b1;
      if (fetch_advance)
        fetch_valid <= 1'b1;
      if (!freeze) begin
        if (issue && entry_group_last)
          gap <= drain_gap(entry_result_lanes & lane_on);
        else if (gap != 0)
          gap <= gap - 1'b1;
        if (issue && entry_group_last && entry_dest_parity)
          parity_wait <= 3'd3 + drain_gap(entry_result_lanes & lane_on);
        else if (parity_wait != 0)
          parity_wait <= parity_wait - 1'b1;
      end
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (fetch_load) begin
      entry_index         <= fetch_index;
      entry_source_parity <= rom_source_parity;
      entry_source_index  <= rom_source_index;
      entry_copy          <= rom_copy;
      entry_group_first   <= rom_group_first;
      entry_group_last    <= rom_group_last;
      entry_negate        <= rom_negate;
      entry_extension     <= rom_extension;
      entry_last          <= rom_last;
      entry_present       <= rom_present;
      entry_lane_first    <= rom_lane_first;
      entry_result_lanes  <= rom_result_lanes;
      entry_dest_parity   <= rom_dest_parity;
      entry_dest_coded    <= rom_dest_coded;
      entry_parity_slot   <= rom_parity_slot;
      entry_coded_column  <= rom_coded_column;
      entry_base_row      <= rom_base_row;
    end
  end

  // shift modulo zc, one radix-4 step a stage. the remainder left by the
  // step before is below 4 m, so each step takes off 0, m, 2 m or 3 m.
  function automatic logic [8:0] reduce(input logic [8:0] value, input logic [3:1][9:0] step_multiple);
    logic [8:0] result;
    result = value;
    if ({1'b0, value} >= step_multiple[3])
      result = value - step_multiple[3][8:0];
    else if ({1'b0, value} >= step_multiple[2])
      result = value - step_multiple[2][8:0];
    else if ({1'b0, value} >= step_multiple[1])
      result = value - step_multiple[1][8:0];
    return result;
  endfunction

  function automatic logic [8:0] combine(input logic [Parts-1:0][Rows-1:0][8:0] parts, input int lane);
    logic [8:0] result;
    result = '0;
    for (int part = 0; part < Parts; part++)
      result = result | parts[part][lane];
    return result;
  endfunction

  assign stage_valid_next = {stage_valid[Stages-2:0] & {(Stages-1){~freeze}}, issue};

  always_ff @(posedge unit_clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= stage_valid_next;
  end

  // stage gates. stage 0 follows the fetched entry, which it copies a cycle
  // after each fetch, so it holds that entry by the time it is issued. every
  // later stage is clocked only when it takes a valid entry.
  logic [Stages-1:0] stage_enable;
  logic [Stages-1:0] stage_enable_next;

  assign stage_enable_next = {stage_valid_next[Stages-2:0] & {(Stages-1){~frozen_next}}, fetch_load};

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_enable <= '0;
    else
      stage_enable <= stage_enable_next;
  end

  for (genvar stage = 0; stage < Stages; stage++) begin : g_stage
    logic         stage_clk;
    stage_entry_t entry_next;
    stage_entry_t entry_held;

    clock_gate u_stage_gate (
      .clk         (coarse_clk),
      .rst_n       (rst_n),
      .enable      (stage_enable[stage]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    if (stage == 0) begin : g_first
      always_comb begin
        entry_next.index         = entry_index;
        entry_next.source_parity = entry_source_parity;
        entry_next.source_index  = entry_source_index;
        entry_next.copy          = entry_copy;
        entry_next.group_last    = entry_group_last;
        entry_next.negate        = entry_negate;
        entry_next.present       = entry_present & lane_on;
        entry_next.lane_first    = entry_lane_first;
        entry_next.result_lanes  = entry_result_lanes & lane_on;
        entry_next.dest_parity   = entry_dest_parity;
        entry_next.dest_coded    = entry_dest_coded;
        entry_next.parity_slot   = entry_parity_slot;
        entry_next.coded_column  = entry_coded_column;
      end

      always_ff @(posedge stage_clk) begin
        entry_held        <= entry_next;
        stage_shift_parts <= rom_shift;
      end
    end else begin : g_next
      logic [Rows-1:0][8:0] shift_next;
      logic [Rows-1:0][8:0] shift_held;

      assign entry_next = stage_entry[stage-1];

      for (genvar lane = 0; lane < Rows; lane++) begin : g_shift
        if (stage == 1) begin : g_combine
          assign shift_next[lane] = combine(stage_shift_parts, lane);
        end else begin : g_reduce
          assign shift_next[lane] = reduce(stage_shift[stage-1][lane], multiple[stage-2]);
        end
      end

      always_ff @(posedge stage_clk) begin
        entry_held <= entry_next;
        shift_held <= shift_next;
      end

      assign stage_shift[stage] = shift_held;
    end

    assign stage_entry[stage] = entry_held;
  end

  assign stage_remainder = stage_shift[Stages-1];

  for (genvar lane = 0; lane < Rows; lane++) begin : g_complement
    assign stage_complement[lane] = zc - stage_remainder[lane];
  end

  // information buffer port, ingress writes in the cycles without a read
  logic         read_now;
  logic         write_slot;
  logic         info_request;
  logic         info_write;
  logic [5:0]   info_address;
  logic [255:0] info_rdata_lo;
  logic [255:0] info_rdata_hi;
  logic [383:0] info_rdata;
  logic [127:0] unused_rdata_hi;

  assign info_rdata      = {info_rdata_hi[127:0], info_rdata_lo};
  assign unused_rdata_hi = info_rdata_hi[255:128];
  assign read_now        = stage_valid[Request] & ~stage_entry[Request].source_parity;
  assign info_wr_ready   = write_slot & unit_enable;
  assign info_request    = read_now | (info_wr_valid & info_wr_ready);
  assign info_write      = ~read_now;
  assign info_address    = read_now ? {block, stage_entry[Request].source_index} : {info_wr_block, info_wr_column};

  always_ff @(posedge unit_clk) begin
    if (!rst_n)
      write_slot <= 1'b0;
    else
      write_slot <= ~(stage_valid[Request-1] & ~freeze & ~stage_entry[Request-1].source_parity);
  end

  sram_64x256 u_info_lo (
    .clk   (unit_clk),
    .req   (info_request),
    .write (info_write),
    .addr  (info_address),
    .wdata (info_wr_data[255:0]),
    .rdata (info_rdata_lo)
  );

  sram_64x256 u_info_hi (
    .clk   (unit_clk),
    .req   (info_request),
    .write (info_write),
    .addr  (info_address),
    .wdata ({128'd0, info_wr_data[383:256]}),
    .rdata (info_rdata_hi)
  );

  // result drain
  logic            result_active_next;
  logic [1:0]      result_lane_next;
  logic            result_gap_next;
  logic [Rows-1:0] result_lanes_next;
  logic            result_dest_parity_next;
  logic            result_dest_coded_next;
  logic [1:0]      result_parity_slot_next;
  logic [6:0]      result_coded_column_next;
  logic            result_present_next;
  logic            result_lane_on_next;

  always_comb begin
    result_active_next       = result_active;
    result_lane_next         = result_lane;
    result_gap_next          = result_gap;
    result_lanes_next        = result_lanes;
    result_dest_parity_next  = result_dest_parity;
    result_dest_coded_next   = result_dest_coded;
    result_parity_slot_next  = result_parity_slot;
    result_coded_column_next = result_coded_column;
    if (!freeze) begin
      if (sum_valid && sum_group_last) begin
        result_active_next       = 1'b1;
        result_lane_next         = '0;
        result_gap_next          = 1'b0;
        result_lanes_next        = sum_result_lanes;
        result_dest_parity_next  = sum_dest_parity;
        result_dest_coded_next   = sum_dest_coded;
        result_parity_slot_next  = sum_parity_slot;
        result_coded_column_next = sum_coded_column;
      end else if (result_active) begin
        if (result_gap) begin
          result_gap_next = 1'b0;
        end else if (result_last) begin
          result_active_next = 1'b0;
        end else begin
          result_lane_next = result_lane + 1'b1;
          result_gap_next  = 1'b1;
        end
      end
    end
  end

  always_comb begin
    result_last = 1'b1;
    for (int lane = 1; lane < Rows; lane++)
      if (result_lanes[lane] && 2'(lane) > result_lane)
        result_last = 1'b0;
  end

  always_comb begin
    result_lane_on      = 1'b0;
    result_lane_on_next = 1'b0;
    for (int lane = 0; lane < Rows; lane++) begin
      if (result_lane == 2'(lane))
        result_lane_on = result_lanes[lane];
      if (result_lane_next == 2'(lane))
        result_lane_on_next = result_lanes_next[lane];
    end
  end

  assign result_present      = result_active & ~result_gap & result_lane_on;
  assign result_present_next = result_active_next & ~result_gap_next & result_lane_on_next;

  always_ff @(posedge unit_clk) begin
    if (!rst_n)
      result_active <= 1'b0;
    else
      result_active <= result_active_next;
    result_lane         <= result_lane_next;
    result_gap          <= result_gap_next;
    result_lanes        <= result_lanes_next;
    result_dest_parity  <= result_dest_parity_next;
    result_dest_coded   <= result_dest_coded_next;
    result_parity_slot  <= result_parity_slot_next;
    result_coded_column <= result_coded_column_next;
  end

  // rotate and accumulate stage control, held while frozen
  logic            circulant_next_valid;
  logic            rotate_valid_next;
  logic            rotate_copy_next;
  logic [Rows-1:0] rotate_present_next;
  logic            sum_valid_next;
  logic [Rows-1:0] sum_present_next;

  assign circulant_next_valid = stage_valid[Stages-2] & ~freeze;
  assign rotate_valid_next    = freeze ? rotate_valid : stage_valid[Stages-1];
  assign rotate_copy_next     = freeze ? rotate_copy : stage_entry[Stages-1].copy;
  assign rotate_present_next  = freeze ? rotate_present : stage_entry[Stages-1].present;
  assign sum_valid_next       = freeze ? sum_valid : rotate_valid;
  assign sum_present_next     = freeze ? sum_present : rotate_present;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
      sum_valid    <= 1'b0;
    end else begin
      rotate_valid <= rotate_valid_next;
      sum_valid    <= sum_valid_next;
    end
  end

  // rotate and accumulate stage gate, open as either stage takes a valid entry
  logic rotate_enable;
  logic rotate_enable_next;
  logic rotate_clk;

  assign rotate_enable_next = (stage_valid_next[Stages-1] | rotate_valid_next) & ~frozen_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rotate_enable <= 1'b0;
    else
      rotate_enable <= rotate_enable_next;
  end

  clock_gate u_rotate_gate (
    .clk         (coarse_clk),
    .rst_n       (rst_n),
    .enable      (rotate_enable),
    .test_enable (test_enable),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    if (!freeze) begin
      rotate_copy         <= stage_entry[Stages-1].copy;
      rotate_column       <= stage_entry[Stages-1].source_index;
      rotate_present      <= stage_entry[Stages-1].present;
      rotate_lane_first   <= stage_entry[Stages-1].lane_first;
      rotate_group_last   <= stage_entry[Stages-1].group_last;
      rotate_result_lanes <= stage_entry[Stages-1].result_lanes;
      rotate_dest_parity  <= stage_entry[Stages-1].dest_parity;
      rotate_dest_coded   <= stage_entry[Stages-1].dest_coded;
      rotate_parity_slot  <= stage_entry[Stages-1].parity_slot;
      rotate_coded_column <= stage_entry[Stages-1].coded_column;
      sum_present         <= rotate_present;
      sum_group_last      <= rotate_group_last;
      sum_result_lanes    <= rotate_result_lanes;
      sum_dest_parity     <= rotate_dest_parity;
      sum_dest_coded      <= rotate_dest_coded;
      sum_parity_slot     <= rotate_parity_slot;
      sum_coded_column    <= rotate_coded_column;
    end
  end

  assign pipe_empty = ~(|stage_valid) & ~rotate_valid & ~sum_valid & ~result_active;

  // an output enters the coded write register only when it is empty
  logic presented;
  logic presented_next;
  logic coded_load;
  logic coded_from_result;
  logic cw_valid_next;

  assign coded_from_result = result_present & result_dest_coded;
  assign presented         = (rotate_valid & rotate_copy) | coded_from_result;
  assign coded_load        = presented & ~freeze;
  assign presented_next    = (rotate_valid_next & rotate_copy_next) | (result_present_next & result_dest_coded_next);
  assign cw_valid_next     = coded_load | (cw_valid & ~cw_ready);
  assign frozen_next       = presented_next & cw_valid_next;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      freeze        <= 1'b0;
      freeze_before <= 1'b0;
      cw_valid      <= 1'b0;
    end else begin
      freeze        <= frozen_next;
      freeze_before <= freeze;
      cw_valid      <= cw_valid_next;
    end
    if (coded_load)
      cw_column <= coded_from_result ? 7'(result_coded_column + 7'(result_lane)) : {2'd0, rotate_column};
  end

  // circulant register, input selects copied per slice
  logic [Slices-1:0]      select_info;
  logic [Slices-1:0][3:0] select_parity;
  logic [Slices-1:0]      circulant_enable;
  logic [Slices-1:0]      circulant_clk;
  logic [383:0]           circulant;
  logic [383:0]           circulant_next;
  logic [3:0][383:0]      parity;
  logic [Slices-1:0]      flush_circulant;
  logic [Slices-1:0]      flush_mid;

  // slices above zc stop, but the right shifts read across into them, so a
  // slice that goes off with a new tb is cleared. its circulant clears as the
  // tb is taken, and its stage-a registers take those zeros a cycle later.
  assign flush_circulant = {Slices{enc_take}} & slice_on & ~enc_slice_on;

  always_ff @(posedge unit_clk) begin
    if (!rst_n)
      flush_mid <= '0;
    else
      flush_mid <= flush_circulant;
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      select_info   <= '0;
      select_parity <= '0;
    end else begin
      for (int slice = 0; slice < Slices; slice++) begin
        select_info[slice] <= circulant_next_valid & ~stage_entry[Stages-2].source_parity;
        for (int k = 0; k < 4; k++)
          select_parity[slice][k] <= circulant_next_valid & stage_entry[Stages-2].source_parity
                                   & (stage_entry[Stages-2].source_index[1:0] == 2'(k));
      end
    end
  end

  // the fine gates take the root clock, with the unit's own condition in
  // each enable, so that no gate clocks another
  always_ff @(posedge clk) begin
    if (!rst_n)
      circulant_enable <= '0;
    else
      for (int slice = 0; slice < Slices; slice++)
        circulant_enable[slice] <= ((slice_on[slice] & circulant_next_valid & ~frozen_next) | flush_circulant[slice]) & unit_next;
  end

  for (genvar slice = 0; slice < Slices; slice++) begin : g_circulant
    logic [SliceBits-1:0] chosen;
    logic [SliceBits-1:0] circulant_slice;

    always_comb begin
      chosen = info_rdata[slice*SliceBits +: SliceBits] & {SliceBits{select_info[slice]}};
      for (int k = 0; k < 4; k++)
        chosen = chosen | (parity[k][slice*SliceBits +: SliceBits] & {SliceBits{select_parity[slice][k]}});
    end

    assign circulant_next[slice*SliceBits +: SliceBits] = chosen & slice_mask[slice*SliceBits +: SliceBits];

    clock_gate u_circulant_gate (
      .clk         (coarse_clk),
      .rst_n       (rst_n),
      .enable      (circulant_enable[slice]),
      .test_enable (test_enable),
      .gated_clk   (circulant_clk[slice])
    );

    always_ff @(posedge circulant_clk[slice]) begin
      circulant_slice <= circulant_next[slice*SliceBits +: SliceBits];
    end

    assign circulant[slice*SliceBits +: SliceBits] = circulant_slice;
  end

  // parity lanes
  logic [Rows-1:0][383:0] lane_sum;

  for (genvar lane = 0; lane < Rows; lane++) begin : g_lane
    logic [8:0] right_amount;
    logic [8:0] left_amount;

    // a negated shift rotates the other way, so the two shifters swap amounts
    assign right_amount = stage_entry[Stages-1].negate ? stage_complement[lane] : stage_remainder[lane];
    assign left_amount  = stage_entry[Stages-1].negate ? stage_remainder[lane] : stage_complement[lane];

    ldpc_lane u_lane (
      .clk              (clk),
      .gate_clk         (coarse_clk),
      .rst_n            (rst_n),
      .test_enable      (test_enable),
      .slice_on         (slice_on),
      .flush_next       (flush_mid & {Slices{unit_next}}),
      .select_load_next (circulant_next_valid & stage_entry[Stages-2].present[lane] & ~frozen_next & unit_next),
      .mid_load_next    (rotate_valid_next & rotate_present_next[lane] & ~frozen_next & unit_next),
      .sum_load_next    (sum_valid_next & sum_present_next[lane] & ~frozen_next & unit_next),
      .shift_right      (right_amount),
      .shift_left       (left_amount),
      .first            (rotate_lane_first[lane]),
      .circulant        (circulant),
      .sum              (lane_sum[lane])
    );
  end

  // result bus
  logic [383:0] result;

  if (Rows == 1) begin : g_result_single
    assign result = lane_sum[0] & slice_mask;
  end else begin : g_result_select
    always_comb begin
      result = '0;
      for (int lane = 0; lane < Rows; lane++)
        if (result_lane == 2'(lane))
          result = lane_sum[lane] & slice_mask;
    end
  end

  // core parity register file
  logic [3:0][Slices-1:0] parity_enable;
  logic [3:0][Slices-1:0] parity_clk;
  logic [1:0]             parity_target_next;

  assign parity_target_next = result_parity_slot_next + result_lane_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_enable <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        for (int slice = 0; slice < Slices; slice++)
          parity_enable[k][slice] <= slice_on[slice] & result_present_next & result_dest_parity_next
                                   & (parity_target_next == 2'(k)) & ~frozen_next & unit_next;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_parity
    for (genvar slice = 0; slice < Slices; slice++) begin : g_slice
      logic [SliceBits-1:0] parity_slice;

      clock_gate u_parity_gate (
        .clk         (coarse_clk),
        .rst_n       (rst_n),
        .enable      (parity_enable[k][slice]),
        .test_enable (test_enable),
        .gated_clk   (parity_clk[k][slice])
      );

      always_ff @(posedge parity_clk[k][slice]) begin
        parity_slice <= result[slice*SliceBits +: SliceBits];
      end

      assign parity[k][slice*SliceBits +: SliceBits] = parity_slice;
    end
  end

  // coded data register
  logic coded_enable;
  logic coded_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      coded_enable <= 1'b0;
    else
      coded_enable <= presented_next & ~frozen_next & unit_next;
  end

  clock_gate u_coded_gate (
    .clk         (coarse_clk),
    .rst_n       (rst_n),
    .enable      (coded_enable),
    .test_enable (test_enable),
    .gated_clk   (coded_clk)
  );

  always_ff @(posedge coded_clk) begin
    cw_data <= coded_from_result ? result : circulant;
  end

  // coarse gate of the unit. Every fine enable is a register on clk whose next
  // value is the unit's condition or one of the fetch, stage and rotate
  // enables, or is ANDed with the unit's condition (parameter, circulant, lane,
  // parity and coded enables). The coarse enable is the OR of those next
  // values, registered on clk beside the gate, so it is high in every cycle in
  // which any fine enable is, and each fine gate pulses exactly as it did on
  // the root clock. At idle the whole unit hangs off the trunk behind one gate.
  logic coarse_enable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      coarse_enable <= 1'b0;
    else
      coarse_enable <= unit_next | fetch_enable_next | (|stage_enable_next) | rotate_enable_next;
  end

  clock_gate u_coarse_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (coarse_enable),
    .test_enable (test_enable),
    .gated_clk   (coarse_clk)
  );

endmodule
