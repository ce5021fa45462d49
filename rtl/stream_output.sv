// ============================================================================
// stream_output.sv
// Output FIFO and RGB stream registers
// ============================================================================

module stream_output
  import clew_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Write side, from the last false_color stage
  input  logic        write,
  input  rgb_t [1:0]  pixel_in,
  input  logic        sof_in,
  input  logic        eol_in,
  input  logic        eof_in,
  output logic [2:0]  count,
  output logic        out_valid,

  // RGB stream
  input  logic        out_ready,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_eof,
  output logic [11:0] out_red0,
  output logic [11:0] out_green0,
  output logic [11:0] out_blue0,
  output logic [11:0] out_red1,
  output logic [11:0] out_green1,
  output logic [11:0] out_blue1
);

  localparam int FIFO_DEPTH = 4;

  typedef struct packed {
    logic       sof;
    logic       eol;
    logic       eof;
    rgb_t [1:0] pixel;
  } beat_t;

  // ------------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------------
  logic                    write_clk;
  beat_t [FIFO_DEPTH-1:0]  storage;
  logic  [2:0]             write_pointer;
  logic  [2:0]             read_pointer;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      storage       <= '0;
      write_pointer <= 3'd0;
    end else begin
      storage[write_pointer[1:0]] <= '{sof: sof_in, eol: eol_in, eof: eof_in, pixel: pixel_in};
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
    end
  end

  assign count = write_pointer - read_pointer;

  // ------------------------------------------------------------------------
  // Read gate
  // ------------------------------------------------------------------------
  // The read side runs while a beat is stored, is being written, or sits in
  // the output register. Keeping it open on out_valid lets a last beat held
  // against out_ready low be cleared when it is taken.
  logic read_enable;
  logic read_clk;
  logic stored;

  assign stored = count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= stored | out_valid | write;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  // ------------------------------------------------------------------------
  // Read side and output registers
  // ------------------------------------------------------------------------
  beat_t head;
  beat_t current;
  logic  load;

  assign head = storage[read_pointer[1:0]];
  assign load = stored & (~out_valid | out_ready);

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      out_valid    <= 1'b0;
    end else begin
      if (load) begin
        read_pointer <= read_pointer + 3'd1;
      end
      out_valid <= load | (out_valid & ~out_ready);
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else if (load) begin
      current <= head;
    end
  end

  assign out_sof    = current.sof;
  assign out_eol    = current.eol;
  assign out_eof    = current.eof;
  assign out_red0   = current.pixel[0].red;
  assign out_green0 = current.pixel[0].green;
  assign out_blue0  = current.pixel[0].blue;
  assign out_red1   = current.pixel[1].red;
  assign out_green1 = current.pixel[1].green;
  assign out_blue1  = current.pixel[1].blue;

endmodule
