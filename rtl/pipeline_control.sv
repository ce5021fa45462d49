// ============================================================================
// pipeline_control.sv
// Registered advance, stage enables, frame flush and drain
// ============================================================================

module pipeline_control
  import clew_pkg::*;
#(
  parameter  int REFINE_PASSES = 2,
  localparam int DEPTH         = LAT_LINE_BUFFER + LAT_WINDOW + LAT_GRADIENT
                               + LAT_DIRECTION + LAT_GREEN_ESTIMATE
                               + LAT_PLANE_BUFFER + LAT_VERTICAL_PASS
                               + LAT_REFINE_PASS * REFINE_PASSES + LAT_FALSE_COLOR
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [10:0]      half_width,

  // Beat queue of stream_input
  input  logic [2:0]       queue_count,
  input  logic             head_sof,
  input  logic             head_eol,
  input  logic             head_eof,
  input  logic [1:0][11:0] head_pixel,
  output logic             pop,
  input  logic             abort_frame,
  output logic             drained,

  // Memory test
  input  logic             bist_active,

  // Output FIFO
  input  logic [2:0]       out_count,
  input  logic             out_valid,
  output logic             write,

  // Datapath
  output logic             advance_lb,
  output logic             advance_pb,
  output logic [DEPTH-1:0] stage_en,
  output logic [DEPTH-1:0] stage_valid,
  output logic             entry_valid,
  output tag_t             entry_tag,
  output logic [1:0][11:0] entry_pixel,
  output logic             clear,
  output logic             front_enable,
  output logic             back_enable
);

  typedef enum logic [1:0] {
    MODE_STREAM = 2'd0,
    MODE_FLUSH  = 2'd1,
    MODE_DRAIN  = 2'd2
  } mode_t;

  // ------------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------------
  // The registers describe the beat offered at the entry in this cycle. A
  // queued beat with its start flag restarts the position at row 0, col 0.
  mode_t       mode;
  logic [9:0]  column;
  logic [1:0]  row;
  logic [2:0]  lines;
  logic [1:0]  flush;
  logic        advance;

  logic        restart;
  logic [9:0]  base_column;
  logic [1:0]  base_row;
  logic [2:0]  base_lines;
  logic [10:0] last_index;
  logic        beat_last;
  logic        streaming;
  logic        flushing;

  assign streaming   = mode == MODE_STREAM;
  assign flushing    = mode == MODE_FLUSH;
  assign restart     = streaming & head_sof;
  assign base_column = restart ? 10'd0 : column;
  assign base_row    = restart ? 2'd0 : row;
  assign base_lines  = restart ? 3'd0 : lines;
  assign last_index  = half_width - 11'd1;
  assign beat_last   = streaming ? head_eol : ({1'b0, column} == last_index);

  // ------------------------------------------------------------------------
  // Entry beat
  // ------------------------------------------------------------------------
  always_comb begin
    entry_tag           = '0;
    entry_tag.col       = base_column;
    entry_tag.first_col = base_column == 10'd0;
    entry_tag.last_col  = beat_last;
    entry_tag.row       = base_row;
    entry_tag.flush     = flushing ? flush : 2'd0;
    entry_tag.prime     = streaming & (base_lines < 3'd2);
    entry_tag.row2      = streaming & (base_lines == 3'd2);
    entry_tag.row3      = streaming & (base_lines == 3'd3);
  end

  assign entry_pixel = streaming ? head_pixel : '0;

  // ------------------------------------------------------------------------
  // Next entry position
  // ------------------------------------------------------------------------
  logic       stop;
  mode_t      successor_mode;
  logic [9:0] successor_column;
  logic [1:0] successor_row;
  logic [2:0] successor_lines;
  logic [1:0] successor_flush;
  logic [2:0] next_lines;

  assign stop       = abort_frame | bist_active;
  assign next_lines = (base_lines == 3'd4) ? 3'd4 : base_lines + 3'd1;

  always_comb begin
    successor_mode   = mode;
    successor_column = base_column + 10'd1;
    successor_row    = base_row;
    successor_lines  = base_lines;
    successor_flush  = flush;
    if (beat_last) begin
      successor_column = 10'd0;
      successor_row    = base_row + 2'd1;
      successor_lines  = next_lines;
    end
    case (mode)
      MODE_STREAM: begin
        if (head_eof) begin
          successor_mode  = MODE_FLUSH;
          successor_flush = 2'd1;
        end
      end
      MODE_FLUSH: begin
        if (beat_last) begin
          if (flush == 2'd3) begin
            successor_mode = MODE_DRAIN;
          end else begin
            successor_flush = flush + 2'd1;
          end
        end
      end
      default: begin
        successor_column = column;
        successor_row    = row;
        successor_lines  = lines;
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Stage valids
  // ------------------------------------------------------------------------
  // emit marks the beats that produce an output row (from input row 3 on).
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] emit;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] emit_next;
  logic             entry_emit;

  assign entry_emit = entry_valid & ~entry_tag.prime & ~entry_tag.row2;

  always_comb begin
    if (stop) begin
      valid_next = '0;
      emit_next  = '0;
    end else if (advance) begin
      valid_next = {valid[DEPTH-2:0], entry_valid};
      emit_next  = {emit[DEPTH-2:0], entry_emit};
    end else begin
      valid_next = valid;
      emit_next  = emit;
    end
  end

  // ------------------------------------------------------------------------
  // Advance decision
  // ------------------------------------------------------------------------
  // The advance for the next cycle sees only registered state. The FIFO
  // count ignores any pop in this cycle, and the queue counts only beats
  // already stored, so neither out_ready nor in_valid reaches the pipeline.
  mode_t      mode_next;
  logic [9:0] column_next;
  logic [1:0] row_next;
  logic [2:0] lines_next;
  logic [1:0] flush_next;
  logic       room;
  logic       available;
  logic       advance_next;
  logic       entry_valid_next;
  logic       clear_next;
  logic       bist_seen;

  assign room = ({1'b0, out_count} + {3'd0, write}) <= 4'd3;

  always_comb begin
    mode_next   = mode;
    column_next = column;
    row_next    = row;
    lines_next  = lines;
    flush_next  = flush;
    if (stop) begin
      mode_next   = MODE_STREAM;
      column_next = 10'd0;
      row_next    = 2'd0;
      lines_next  = 3'd0;
      flush_next  = 2'd0;
    end else if (advance) begin
      mode_next   = successor_mode;
      column_next = successor_column;
      row_next    = successor_row;
      lines_next  = successor_lines;
      flush_next  = successor_flush;
    end
    if ((mode_next == MODE_DRAIN) && (valid_next == '0)) begin
      mode_next  = MODE_STREAM;
      flush_next = 2'd0;
    end
  end

  always_comb begin
    case (mode_next)
      MODE_STREAM: available = queue_count > {2'd0, pop};
      MODE_FLUSH:  available = 1'b1;
      default:     available = valid_next != '0;
    endcase
  end

  assign advance_next     = ~stop & room & available;
  assign entry_valid_next = advance_next & (mode_next != MODE_DRAIN);
  assign clear_next       = abort_frame | (bist_active & ~bist_seen);

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode      <= MODE_STREAM;
      column    <= 10'd0;
      row       <= 2'd0;
      lines     <= 3'd0;
      flush     <= 2'd0;
      valid     <= '0;
      emit      <= '0;
      bist_seen <= 1'b0;
    end else begin
      mode      <= mode_next;
      column    <= column_next;
      row       <= row_next;
      lines     <= lines_next;
      flush     <= flush_next;
      valid     <= valid_next;
      emit      <= emit_next;
      bist_seen <= bist_active;
    end
  end

  // Copies of the advance, one for each loaded unit. Synthesis merges equal
  // registers, so a copy that a unit uses is kept in a block of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_lb <= 1'b0;
    end else begin
      advance_lb <= advance_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_pb <= 1'b0;
    end else begin
      advance_pb <= advance_next;
    end
  end

  // Coarse gate enables, one for each region
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_enable <= 1'b0;
    end else begin
      front_enable <= advance_next | clear_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_enable <= 1'b0;
    end else begin
      back_enable <= advance_next | clear_next;
    end
  end

  // Queue, entry and FIFO controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop         <= 1'b0;
      entry_valid <= 1'b0;
      write       <= 1'b0;
      clear       <= 1'b0;
    end else begin
      pop         <= advance_next & (mode_next == MODE_STREAM);
      entry_valid <= entry_valid_next;
      write       <= advance_next & emit_next[DEPTH-1];
      clear       <= clear_next;
    end
  end

  // Fine gate enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_en <= '0;
    end else begin
      stage_en <= {DEPTH{advance_next}} & ({valid_next[DEPTH-2:0], entry_valid_next} | valid_next);
    end
  end

  assign stage_valid = valid;

  // ------------------------------------------------------------------------
  // Drain status
  // ------------------------------------------------------------------------
  assign drained = streaming
                 & (valid == '0)
                 & ~write
                 & ~clear
                 & (out_count == 3'd0)
                 & ~out_valid;

endmodule
