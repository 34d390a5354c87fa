module rate_match_setup (
  input  logic         clk,
  input  logic         gate_clk,
  input  logic         clk_unit,
  input  logic         rst_n,
  input  logic         test_enable,

  // transport block parameters, held by the port until the last step takes them
  input  logic         rm_valid,
  output logic         rm_ready,
  input  logic [5:0]   rm_c,
  input  logic [3:0]   rm_qm,
  input  logic [8:0]   rm_zc,
  input  logic         rm_bg2,
  input  logic [14:0]  rm_ncb,
  input  logic [14:0]  rm_k0,
  input  logic [18:0]  rm_e0,
  input  logic [18:0]  rm_e1,
  input  logic [5:0]   rm_c0,
  input  logic [14:0]  rm_filler_start,
  input  logic [13:0]  rm_filler_len,

  // hand-over
  input  logic         accept,
  input  logic         take,
  output logic         done,
  output logic         busy,

  // results
  output logic [3:0]   qm,
  output logic [8:0]   zc,
  output logic         fill_on,
  output logic [6:0]   fill_col,
  output logic [8:0]   fill_end,
  output logic [6:0]   resume_col,
  output logic [6:0]   wrap_col,
  output logic [8:0]   wrap_end,
  output logic [5:0]   last_block,
  output logic [5:0]   e0_blocks,
  output logic [16:0]  share0,
  output logic [16:0]  share1,
  output logic [255:0] start_table
);

  // carry select halves keep every carry chain at eight bits
  function automatic logic less(input logic [15:0] a, input logic [15:0] b);
    return a[15:8] < b[15:8] || (a[15:8] == b[15:8] && a[7:0] < b[7:0]);
  endfunction

  function automatic logic [14:0] minus(input logic [14:0] a, input logic [14:0] b);
    logic [8:0] low;
    logic [6:0] high;
    logic [6:0] high_less;
    low = {1'b0, a[7:0]} - {1'b0, b[7:0]};
    high = a[14:8] - b[14:8];
    high_less = a[14:8] + ~b[14:8];
    return {low[8] ? high_less : high, low[7:0]};
  endfunction

  function automatic logic [15:0] plus_carry(input logic [14:0] a, input logic [14:0] b);
    logic [8:0] low;
    logic [7:0] high;
    logic [7:0] high_more;
    low = {1'b0, a[7:0]} + {1'b0, b[7:0]};
    high = {1'b0, a[14:8]} + {1'b0, b[14:8]};
    high_more = {1'b0, a[14:8]} + {1'b0, b[14:8]} + 8'd1;
    return {low[8] ? high_more : high, low[7:0]};
  endfunction

  function automatic logic [14:0] plus(input logic [14:0] a, input logic [14:0] b);
    logic [8:0] low;
    logic [6:0] high;
    logic [6:0] high_more;
    low = {1'b0, a[7:0]} + {1'b0, b[7:0]};
    high = a[14:8] + b[14:8];
    high_more = a[14:8] + b[14:8] + 7'd1;
    return {low[8] ? high_more : high, low[7:0]};
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    SPAN,
    START,
    FILL,
    WRAP,
    SHARE0,
    STEP0,
    SHARE1,
    STEP1,
    PLACE,
    ENTRY,
    DONE
  } phase_t;

  phase_t phase;
  logic   launched;

  // the port holds its values through the setup, so plain copies keep the arithmetic off the port
  logic [14:0] ncb;
  logic [14:0] k0;
  logic [14:0] fill_start;
  logic [13:0] fill_len;

  always_ff @(posedge clk_unit) begin
    ncb        <= rm_ncb;
    k0         <= rm_k0;
    fill_start <= rm_filler_start;
    fill_len   <= rm_filler_len;
  end

  // arithmetic gate, open from the cycle after the parameters are taken until the hand-over
  logic setup_open;
  logic clk_setup;

  always_ff @(posedge clk) begin
    if (!rst_n)
      setup_open <= 1'b0;
    else if (phase == IDLE)
      setup_open <= rm_valid && accept;
    else
      setup_open <= !(phase == DONE && take);
  end

  clock_gate u_gate_setup (
    .clk         (gate_clk),
    .rst_n       (rst_n),
    .enable      (setup_open),
    .test_enable (test_enable),
    .gated_clk   (clk_setup)
  );

  logic [14:0] span;
  logic [14:0] fill_stop;
  logic [14:0] rank_start;
  logic [14:0] step0;
  logic [14:0] step1;
  logic [14:0] rank;
  logic [15:0] rank_sum;
  logic [14:0] position;
  logic        group;
  logic [2:0]  index;

  assign done = phase == DONE;
  assign busy = phase != IDLE;

  // restoring divider, one quotient bit a cycle
  logic        div_run;
  logic [4:0]  div_count;
  logic [14:0] div_rem;
  logic [18:0] div_quo;
  logic [14:0] div_dvs;
  logic [15:0] partial;
  logic [14:0] trial;
  logic        fits;

  assign partial = {div_rem, div_quo[18]};
  assign trial = minus(partial[14:0], div_dvs);
  assign fits = !less(partial, {1'b0, div_dvs});

  logic        launch;
  logic        launch_long;
  logic [18:0] launch_dividend;
  logic [14:0] launch_divisor;

  always_comb begin
    launch_long     = 1'b0;
    launch_dividend = '0;
    launch_divisor  = {6'd0, zc};
    case (phase)
      FILL:
        launch_dividend = {4'd0, fill_start - 15'd1};
      WRAP:
        launch_dividend = {4'd0, ncb - 15'd1};
      SHARE0: begin
        launch_long     = 1'b1;
        launch_dividend = rm_e0;
        launch_divisor  = {11'd0, qm};
      end
      STEP0: begin
        launch_long     = 1'b1;
        launch_dividend = {2'd0, share0};
        launch_divisor  = span;
      end
      SHARE1: begin
        launch_long     = 1'b1;
        launch_dividend = rm_e1;
        launch_divisor  = {11'd0, qm};
      end
      STEP1: begin
        launch_long     = 1'b1;
        launch_dividend = {2'd0, share1};
        launch_divisor  = span;
      end
      default:
        launch_dividend = {4'd0, position};
    endcase
  end

  assign launch = !launched && (phase == FILL || phase == WRAP || phase == SHARE0 || phase == STEP0 ||
                                phase == SHARE1 || phase == STEP1 || phase == ENTRY);

  // short divisions have a quotient below 128, so they start seven bits from the end
  always_ff @(posedge clk_setup) begin
    if (launch) begin
      div_dvs <= launch_divisor;
      if (launch_long) begin
        div_rem <= '0;
        div_quo <= launch_dividend;
      end else begin
        div_rem <= {3'd0, launch_dividend[18:7]};
        div_quo <= {launch_dividend[6:0], 12'd0};
      end
    end else if (div_run) begin
      div_rem <= fits ? trial : partial[14:0];
      div_quo <= {div_quo[17:0], fits};
    end
  end

  always_ff @(posedge clk_setup) begin
    if (!rst_n)
      div_count <= '0;
    else if (launch)
      div_count <= launch_long ? 5'd19 : 5'd7;
    else if (div_run)
      div_count <= div_count - 5'd1;
  end

  always_ff @(posedge clk_setup) begin
    if (!rst_n)
      div_run <= 1'b0;
    else if (launch)
      div_run <= 1'b1;
    else if (div_count == 5'd1)
      div_run <= 1'b0;
  end

  logic result;
  logic last_entry;

  assign result = launched && !div_run;
  assign last_entry = phase == ENTRY && result && group && {1'b0, index} == qm - 4'd1;
  assign rm_ready = last_entry;

  // sequence
  always_ff @(posedge clk_setup) begin
    if (!rst_n)
      launched <= 1'b0;
    else if (launch)
      launched <= 1'b1;
    else if (result)
      launched <= 1'b0;
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:
          if (rm_valid && accept)
            phase <= SPAN;
        SPAN:
          phase <= START;
        START:
          phase <= FILL;
        FILL:
          if (result)
            phase <= WRAP;
        WRAP:
          if (result)
            phase <= SHARE0;
        SHARE0:
          if (result)
            phase <= STEP0;
        STEP0:
          if (result)
            phase <= SHARE1;
        SHARE1:
          if (result)
            phase <= STEP1;
        STEP1:
          if (result)
            phase <= PLACE;
        PLACE:
          phase <= ENTRY;
        ENTRY:
          if (last_entry)
            phase <= DONE;
          else if (result)
            phase <= PLACE;
        DONE:
          if (take)
            phase <= IDLE;
        default:
          phase <= IDLE;
      endcase
    end
  end


  // per transport block values
  always_ff @(posedge clk_unit) begin
    if (phase == IDLE && rm_valid && accept) begin
      qm         <= rm_qm;
      zc         <= rm_zc;
      fill_on    <= rm_filler_len != 14'd0;
      last_block <= rm_c - 6'd1;
      e0_blocks  <= rm_c0;
      resume_col <= rm_bg2 ? 7'd8 : 7'd20;
    end
  end

  always_ff @(posedge clk_setup) begin
    if (phase == SPAN) begin
      span      <= minus(ncb, {1'b0, fill_len});
      fill_stop <= plus(fill_start, {1'b0, fill_len});
    end

    // a start inside the filler moves to its end, which has the rank of the filler start
    if (phase == START) begin
      if (less({1'b0, k0}, {1'b0, fill_start}))
        rank_start <= k0;
      else if (less({1'b0, k0}, {1'b0, fill_stop}))
        rank_start <= fill_start;
      else
        rank_start <= minus(k0, {1'b0, fill_len});
    end

    if (result) begin
      case (phase)
        FILL: begin
          fill_col <= div_quo[6:0];
          fill_end <= div_rem[8:0] + 9'd1;
        end
        WRAP: begin
          wrap_col <= div_quo[6:0];
          wrap_end <= div_rem[8:0] + 9'd1;
        end
        SHARE0:
          share0 <= div_quo[16:0];
        STEP0:
          step0 <= div_rem;
        SHARE1:
          share1 <= div_quo[16:0];
        STEP1:
          step1 <= div_rem;
        default: ;
      endcase
    end
  end

  // start table, one gate an entry, opened in the last cycle of its division
  logic [15:0] entry_load;

  always_ff @(posedge clk_setup) begin
    if (!rst_n)
      entry_load <= '0;
    else
      for (int e = 0; e < 16; e++)
        entry_load[e] <= phase == ENTRY && div_run && div_count == 5'd1 && {group, index} == 4'(e);
  end

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        clk_entry;
    logic [15:0] entry;

    clock_gate u_gate_entry (
      .clk         (gate_clk),
      .rst_n       (rst_n),
      .enable      (entry_load[e]),
      .test_enable (test_enable),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry <= {div_quo[6:0], div_rem[8:0]};
    end

    assign start_table[e * 16 +: 16] = entry;
  end

  // reader starts one rank step apart, each next rank ready well before its division ends
  always_ff @(posedge clk_setup) begin
    if (phase == PLACE) begin
      if (less({1'b0, rank}, {1'b0, fill_start}))
        position <= rank;
      else
        position <= plus(rank, {1'b0, fill_len});
    end

    if (phase == ENTRY && launch)
      rank_sum <= plus_carry(rank, group ? step1 : step0);

    if (phase == STEP1 && result) begin
      rank  <= rank_start;
      group <= 1'b0;
      index <= '0;
    end else if (phase == ENTRY && result) begin
      if ({1'b0, index} == qm - 4'd1) begin
        rank  <= rank_start;
        group <= 1'b1;
        index <= '0;
      end else begin
        index <= index + 3'd1;
      end
    end else if (phase == ENTRY && div_count == 5'd6) begin
      rank <= less(rank_sum, {1'b0, span}) ? rank_sum[14:0] : minus(rank_sum[14:0], span);
    end
  end

endmodule
