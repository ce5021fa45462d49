// ============================================================================
// stream_input.sv
// Raw stream skid buffer, frame checks, configuration decode
// ============================================================================

module stream_input
  import clew_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Raw stream
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_sof,
  input  logic             in_eol,
  input  logic             in_eof,
  input  logic             in_cfg,
  input  logic [11:0]      in_pixel0,
  input  logic [11:0]      in_pixel1,
  output logic             in_error,

  // Configuration registers
  input  logic [10:0]      half_width,
  output logic             cfg_write,
  output logic [1:0]       cfg_address,
  output logic [11:0]      cfg_value,
  output logic             cfg_load,

  // Beat queue towards pipeline_control
  output logic [2:0]       queue_count,
  output logic             head_sof,
  output logic             head_eol,
  output logic             head_eof,
  output logic [1:0][11:0] head_pixel,
  input  logic             pop,

  // Frame control
  input  logic             drained,
  input  logic             bist_active,
  output logic             abort_frame
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic             sof;
    logic             eol;
    logic             eof;
    logic [1:0][11:0] pixel;
  } entry_t;

  // ------------------------------------------------------------------------
  // Capture register
  // ------------------------------------------------------------------------
  logic        accept;
  logic        capture_valid;
  logic        capture_cfg;
  logic        capture_sof;
  logic        capture_eol;
  logic        capture_eof;
  logic [11:0] capture_pixel0;
  logic [11:0] capture_pixel1;

  assign accept = in_valid & in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_cfg    <= 1'b0;
      capture_sof    <= 1'b0;
      capture_eol    <= 1'b0;
      capture_eof    <= 1'b0;
      capture_pixel0 <= 12'd0;
      capture_pixel1 <= 12'd0;
    end else if (accept) begin
      capture_cfg    <= in_cfg;
      capture_sof    <= in_sof;
      capture_eol    <= in_eol;
      capture_eof    <= in_eof;
      capture_pixel0 <= in_pixel0;
      capture_pixel1 <= in_pixel1;
    end
  end

  // ------------------------------------------------------------------------
  // Frame position
  // ------------------------------------------------------------------------
  logic        in_frame;
  logic        frame_open;
  logic [9:0]  column;
  logic [1:0]  lines;
  logic [10:0] column_count;
  logic        line_end;

  // The frame in flight is dropped as soon as memory test starts
  assign frame_open = in_frame & ~bist_active;

  assign column_count = {1'b0, column} + 11'd1;
  assign line_end     = column_count == half_width;

  // ------------------------------------------------------------------------
  // Beat checks
  // ------------------------------------------------------------------------
  logic is_pixel;
  logic is_config;
  logic starting;
  logic continuing;
  logic start_error;
  logic flag_error;
  logic address_legal;
  logic width_legal;
  logic config_legal;
  logic config_error;
  logic malformed;
  logic frame_abort;
  logic push;

  assign is_pixel   = capture_valid & ~capture_cfg & ~bist_active;
  assign is_config  = capture_valid & capture_cfg;
  assign starting   = is_pixel & ~in_frame & capture_sof;
  assign continuing = is_pixel & in_frame;

  // A line holds at least 64 beats, so the first beat never ends a line
  assign start_error = capture_eol | capture_eof;

  assign flag_error = capture_sof
                    | (capture_eol != line_end)
                    | (capture_eof & ~capture_eol)
                    | (capture_eof & (lines != 2'd3));

  assign address_legal = capture_pixel0[11:2] == 10'd0;
  assign width_legal   = (capture_pixel1[1:0] == 2'd0)
                       & (capture_pixel1 >= 12'd128)
                       & (capture_pixel1 <= 12'd2048);
  assign config_legal  = address_legal & ((capture_pixel0[1:0] != 2'd1) | width_legal);
  assign config_error  = is_config & (~config_legal | frame_open);

  assign frame_abort = (starting & start_error)
                     | (continuing & flag_error)
                     | (is_config & frame_open);
  assign malformed   = (starting & start_error)
                     | (continuing & flag_error)
                     | config_error;
  assign push        = (starting & ~start_error) | (continuing & ~flag_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      column   <= 10'd0;
      lines    <= 2'd0;
    end else if (bist_active | frame_abort) begin
      in_frame <= 1'b0;
    end else if (starting) begin
      in_frame <= 1'b1;
      column   <= 10'd1;
      lines    <= 2'd0;
    end else if (continuing) begin
      if (capture_eof) begin
        in_frame <= 1'b0;
      end else if (capture_eol) begin
        column <= 10'd0;
        if (lines != 2'd3) begin
          lines <= lines + 2'd1;
        end
      end else begin
        column <= column_count[9:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Configuration decode
  // ------------------------------------------------------------------------
  assign cfg_write   = is_config & config_legal;
  assign cfg_address = capture_pixel0[1:0];
  assign cfg_value   = capture_pixel1;
  assign cfg_load    = starting & ~start_error;

  // ------------------------------------------------------------------------
  // Error pulse and abort
  // ------------------------------------------------------------------------
  logic error_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending <= 1'b0;
      in_error      <= 1'b0;
      abort_frame   <= 1'b0;
    end else begin
      error_pending <= malformed;
      in_error      <= error_pending;
      abort_frame   <= frame_abort;
    end
  end

  // ------------------------------------------------------------------------
  // Beat queue
  // ------------------------------------------------------------------------
  entry_t [QUEUE_DEPTH-1:0] queue;
  entry_t                   head;
  logic   [2:0]             write_pointer;
  logic   [2:0]             read_pointer;
  logic                     queue_empty;
  logic                     take;

  assign queue_count = write_pointer - read_pointer;
  assign queue_empty = queue_count == 3'd0;
  assign take        = pop & ~queue_empty;

  // Queue entries load only from a valid capture register
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
    end else if (push) begin
      queue[write_pointer[1:0]] <= '{sof:   capture_sof,
                                     eol:   capture_eol,
                                     eof:   capture_eof,
                                     pixel: {capture_pixel1, capture_pixel0}};
    end
  end

  // An abort empties the queue. No beat is pushed in that cycle, and the
  // pop already decided for the next cycle finds the queue empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else if (frame_abort | bist_active) begin
      read_pointer <= write_pointer;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  assign head       = queue[read_pointer[1:0]];
  assign head_sof   = head.sof;
  assign head_eol   = head.eol;
  assign head_eof   = head.eof;
  assign head_pixel = head.pixel;

  // ------------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------------
  // The room check covers the beat that this ready admits, which reaches the
  // queue two edges later, and assumes no pop beyond the one already decided.
  // Four queue entries and the capture register sustain one beat a clock.
  // An abort or the start of memory test empties the queue and drops the
  // capture register's beat at this edge, so only the beat accepted in this
  // cycle is held after it.
  logic [2:0] occupancy;
  logic       room;
  logic       eof_block;
  logic       eof_block_next;
  logic       input_empty;
  logic [1:0] bist_hold;

  assign occupancy   = (frame_abort | bist_active)
                     ? {2'd0, accept}
                     : queue_count + {2'd0, capture_valid} + {2'd0, accept} - {2'd0, take};
  assign room        = occupancy <= 3'd3;
  assign input_empty = ~capture_valid & queue_empty;

  assign eof_block_next = (accept & in_eof & ~in_cfg)
                        | (eof_block & ~(drained & input_empty));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eof_block <= 1'b0;
      bist_hold <= 2'd0;
      in_ready  <= 1'b0;
    end else begin
      eof_block <= eof_block_next;
      if (bist_active) begin
        bist_hold <= 2'd3;
      end else if (bist_hold != 2'd0) begin
        bist_hold <= bist_hold - 2'd1;
      end
      in_ready <= room & ~eof_block_next & ~bist_active & (bist_hold == 2'd0);
    end
  end

endmodule
