module sci_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,
  input  logic [31:0] sci_tdata,
  input  logic [1:0]  sci_tuser,
  input  logic        sci_tvalid,
  input  logic        sci_tlast,
  output logic        sci_tready,
  output logic        sci_hdr_valid,
  input  logic        sci_hdr_ready,
  output logic [3:0]  sci_hdr_tag,
  output logic [15:0] sci_hdr_m_sci2,
  input  logic        sci_drop,
  input  logic        stage_start,
  input  logic [10:0] sci1_bits,
  output logic        chunk_valid,
  input  logic        chunk_ready,
  output logic [31:0] chunk_data,
  output logic        chunk_last,
  output logic        busy
);

  typedef enum logic [2:0] {
    HUNT,
    HEADER,
    DISCARD,
    WAIT,
    STAGE,
    FLUSH
  } state_t;

  state_t state;

  // pin buffer, two beats
  logic [34:0] entry [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  level;
  logic        push;
  logic        pull;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_header;
  logic        head_sci2;
  logic        head_last;

  // refuse beats from the first cycle of a reset
  assign sci_tready  = open & (level != 2'd2) & rst_n;
  assign push        = sci_tvalid & sci_tready;
  assign head_valid  = level != 2'd0;
  assign head_data   = entry[read_pointer][31:0];
  assign head_header = entry[read_pointer][32];
  assign head_sci2   = entry[read_pointer][33];
  assign head_last   = entry[read_pointer][34];

  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= {sci_tlast, sci_tuser, sci_tdata};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      level         <= 2'd0;
    end else begin
      if (push)
        write_pointer <= ~write_pointer;
      if (pull)
        read_pointer <= ~read_pointer;
      level <= level + {1'b0, push} - {1'b0, pull};
    end
  end

  // packing of sci-2 right behind the last sci-1 bit; the zero padding of the
  // last sci-1 beat lets the parts be joined with an OR
  logic [10:0] sci1_left;
  logic [4:0]  fill;
  logic [31:0] pending;
  logic [63:0] shifted;
  logic        header_last;
  logic        stage_request;
  logic        sci1_whole;
  logic        beat_out;

  always_comb begin
    shifted = {32'd0, head_data};
    for (int stage = 1; stage < 5; stage++)
      if (fill[stage])
        shifted = shifted << (1 << stage);
  end

  assign sci1_whole = sci1_left >= 11'd32;
  assign beat_out   = head_sci2 | sci1_whole;

  always_comb begin
    chunk_valid = 1'b0;
    chunk_last  = 1'b0;
    chunk_data  = head_data;
    pull        = 1'b0;
    case (state)
      HUNT:    pull = head_valid;
      DISCARD: pull = head_valid;
      STAGE: begin
        chunk_valid = head_valid & beat_out;
        chunk_data  = head_sci2 ? (pending | shifted[31:0]) : head_data;
        pull        = head_valid & (~beat_out | chunk_ready);
      end
      FLUSH: begin
        chunk_valid = 1'b1;
        chunk_last  = 1'b1;
        chunk_data  = pending;
      end
      default: pull = 1'b0;
    endcase
  end

  assign sci_hdr_valid = state == HEADER;
  assign busy          = (state != HUNT) | head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= HUNT;
      header_last   <= 1'b0;
      stage_request <= 1'b0;
      sci_hdr_tag   <= 4'd0;
      sci_hdr_m_sci2 <= 16'd0;
    end else begin
      if (stage_start)
        stage_request <= 1'b1;

      case (state)
        HUNT: begin
          // after a core reset, beats before a header are dropped
          if (head_valid & head_header) begin
            state          <= HEADER;
            header_last    <= head_last;
            sci_hdr_tag    <= head_data[3:0];
            sci_hdr_m_sci2 <= head_data[31:16];
          end
        end
        HEADER: begin
          // the planner may raise sci_hdr_ready with sci_drop, and the drop wins
          if (sci_drop & header_last)
            state <= HUNT;
          else if (sci_drop)
            state <= DISCARD;
          else if (sci_hdr_ready)
            state <= WAIT;
        end
        DISCARD: begin
          if (head_valid & head_last)
            state <= HUNT;
        end
        WAIT: begin
          if (stage_request | stage_start) begin
            stage_request <= 1'b0;
            if (header_last)
              state <= FLUSH;
            else
              state <= STAGE;
          end
        end
        STAGE: begin
          if (pull & head_last)
            state <= FLUSH;
        end
        FLUSH: begin
          if (chunk_ready)
            state <= HUNT;
        end
        default: state <= HUNT;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      sci1_left <= sci1_bits;
      fill      <= 5'd0;
      pending   <= 32'd0;
    end else if ((state == STAGE) & pull) begin
      if (head_sci2) begin
        pending <= shifted[63:32];
      end else if (sci1_whole) begin
        sci1_left <= sci1_left - 11'd32;
      end else if (sci1_left != 11'd0) begin
        pending   <= head_data;
        fill      <= sci1_left[4:0];
        sci1_left <= 11'd0;
      end
    end
  end

endmodule
