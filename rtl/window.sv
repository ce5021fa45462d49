// ============================================================================
// window.sv
// Raw sample window with column mirroring
// ============================================================================

module window
  import clew_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic [LAT_WINDOW-1:0] stage_en,
  input  tag_t                  tag_in,
  input  raw_slice_t            slice_in,
  output tag_t                  tag_out,
  output logic [5:0][11:0]      center_row,  // row r, columns 2k-2 to 2k+3
  output logic [1:0][3:0][11:0] near_rows,   // rows r-1 and r+1, columns 2k-1 to 2k+2
  output logic [1:0][1:0][11:0] far_rows,    // rows r-2 and r+2, columns 2k and 2k+1
  output logic [1:0][1:0]       above_dir
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic [LAT_WINDOW-1:0] stage_clk;

  clock_gate u_gate_0 (.clk(clk), .enable(stage_en[0]), .test_enable(test_mode), .gated_clk(stage_clk[0]));
  clock_gate u_gate_1 (.clk(clk), .enable(stage_en[1]), .test_enable(test_mode), .gated_clk(stage_clk[1]));

  // ==========================================================================
  // Stage 0: current column slice
  // ==========================================================================

  tag_t       current_tag;
  raw_slice_t current;

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      current_tag <= '0;
      current     <= '0;
    end else begin
      current_tag <= tag_in;
      current     <= slice_in;
    end
  end

  // ==========================================================================
  // Stage 1: window assembly
  // ==========================================================================

  // The slice at the unit input is the next beat, and the previous beat is
  // still held in the stage 1 registers. At a line end the mirrored columns
  // replace them (column -2 is column 2, -1 is 1, W is W-2 and W+1 is W-3).
  // Only the samples that the sums read are kept: six columns of row r, four
  // of rows r-1 and r+1, and two of rows r-2 and r+2.
  logic [5:0][11:0]      center_next;
  logic [1:0][3:0][11:0] near_next;
  logic [1:0][1:0][11:0] far_next;

  always_comb begin
    // row r
    if (current_tag.first_col) begin
      center_next[0] = slice_in.pixel[2][0];
      center_next[1] = current.pixel[2][1];
    end else begin
      center_next[0] = center_row[2];
      center_next[1] = center_row[3];
    end
    center_next[2] = current.pixel[2][0];
    center_next[3] = current.pixel[2][1];
    if (current_tag.last_col) begin
      center_next[4] = current.pixel[2][0];
      center_next[5] = center_row[3];
    end else begin
      center_next[4] = slice_in.pixel[2][0];
      center_next[5] = slice_in.pixel[2][1];
    end

    // rows r-1 and r+1
    for (int i = 0; i < 2; i++) begin
      if (current_tag.first_col) begin
        near_next[i][0] = current.pixel[2*i+1][1];
      end else begin
        near_next[i][0] = near_rows[i][2];
      end
      near_next[i][1] = current.pixel[2*i+1][0];
      near_next[i][2] = current.pixel[2*i+1][1];
      if (current_tag.last_col) begin
        near_next[i][3] = current.pixel[2*i+1][0];
      end else begin
        near_next[i][3] = slice_in.pixel[2*i+1][0];
      end
    end

    // rows r-2 and r+2
    for (int i = 0; i < 2; i++) begin
      far_next[i] = current.pixel[4*i];
    end
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      tag_out    <= '0;
      center_row <= '0;
      near_rows  <= '0;
      far_rows   <= '0;
      above_dir  <= '0;
    end else begin
      tag_out    <= current_tag;
      center_row <= center_next;
      near_rows  <= near_next;
      far_rows   <= far_next;
      above_dir  <= current.above_dir;
    end
  end

endmodule
