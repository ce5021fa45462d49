// ============================================================================
// gradient.sv
// Horizontal and vertical gradient sums
// ============================================================================

module gradient
  import clew_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic [LAT_GRADIENT-1:0] stage_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                 cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  tag_t                    tag_in,
  input  logic [5:0][11:0]        center_row,
  input  logic [1:0][3:0][11:0]   near_rows,
  input  logic [1:0][1:0][11:0]   far_rows,
  input  logic [1:0][1:0]         above_dir_in,
  output tag_t                    tag_out,
  output logic [1:0][14:0]        gradient_h,
  output logic [1:0][14:0]        gradient_v,
  output logic [1:0][1:0]         above_dir_out,
  output logic [1:0][11:0]        center_out,
  output logic signed [15:0]      estimate_h_x4,  // 4 * GEH before rounding, red or blue pixel
  output logic signed [15:0]      estimate_v_x4
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic [LAT_GRADIENT-1:0] stage_clk;

  clock_gate u_gate_0 (.clk(clk), .enable(stage_en[0]), .test_enable(test_mode), .gated_clk(stage_clk[0]));
  clock_gate u_gate_1 (.clk(clk), .enable(stage_en[1]), .test_enable(test_mode), .gated_clk(stage_clk[1]));

  // A magnitude is split into its ones' complement and its sign bit, and
  // both go into one carry-save sum, so no magnitude needs an adder of its own.
  function automatic logic [11:0] ones_13(input logic [12:0] value);
    return value[11:0] ^ {12{value[12]}};
  endfunction

  function automatic logic [12:0] ones_14(input logic [13:0] value);
    return value[12:0] ^ {13{value[13]}};
  endfunction

  // ==========================================================================
  // Stage 0: differences and curvatures
  // ==========================================================================

  // Pixel j sits at index j+2 of the center row, j+1 of the near rows and j
  // of the far rows.
  logic [1:0][12:0] row_difference_next;
  logic [1:0][13:0] row_curvature_next;
  logic [1:0][12:0] upper_difference_next;
  logic [1:0][12:0] lower_difference_next;
  logic [1:0][13:0] column_curvature_next;
  logic [3:0][12:0] column_difference_next;
  logic             site_next;
  logic [11:0]      row_left_next;
  logic [11:0]      row_right_next;
  logic [11:0]      column_upper_next;
  logic [11:0]      column_lower_next;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      row_difference_next[j]   = {1'b0, center_row[j+1]} - {1'b0, center_row[j+3]};
      row_curvature_next[j]    = {1'b0, center_row[j+2], 1'b0} - {2'b0, center_row[j]} - {2'b0, center_row[j+4]};
      upper_difference_next[j] = {1'b0, near_rows[0][j]} - {1'b0, near_rows[0][j+2]};
      lower_difference_next[j] = {1'b0, near_rows[1][j]} - {1'b0, near_rows[1][j+2]};
      column_curvature_next[j] = {1'b0, center_row[j+2], 1'b0} - {2'b0, far_rows[0][j]} - {2'b0, far_rows[1][j]};
    end
    for (int i = 0; i < 4; i++) begin
      column_difference_next[i] = {1'b0, near_rows[0][i]} - {1'b0, near_rows[1][i]};
    end

    // neighbors of the red or blue pixel for its estimates
    site_next = cfg.phase[0] ^ cfg.phase[1] ^ tag_in.row[0];
    if (site_next) begin
      row_left_next     = center_row[2];
      row_right_next    = center_row[4];
      column_upper_next = near_rows[0][2];
      column_lower_next = near_rows[1][2];
    end else begin
      row_left_next     = center_row[1];
      row_right_next    = center_row[3];
      column_upper_next = near_rows[0][1];
      column_lower_next = near_rows[1][1];
    end
  end

  tag_t                    tag_0;
  logic [1:0][1:0]         above_dir_0;
  logic [1:0][11:0]        center_0;
  logic [1:0][12:0]        row_difference;
  logic [1:0][13:0]        row_curvature;
  logic [1:0][12:0]        upper_difference;
  logic [1:0][12:0]        lower_difference;
  logic [1:0][13:0]        column_curvature;
  logic [3:0][12:0]        column_difference;
  logic [12:0]             row_pair_sum;
  logic [12:0]             column_pair_sum;

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      tag_0             <= '0;
      above_dir_0       <= '0;
      center_0          <= '0;
      row_difference    <= '0;
      row_curvature     <= '0;
      upper_difference  <= '0;
      lower_difference  <= '0;
      column_curvature  <= '0;
      column_difference <= '0;
      row_pair_sum      <= '0;
      column_pair_sum   <= '0;
    end else begin
      tag_0             <= tag_in;
      above_dir_0       <= above_dir_in;
      center_0          <= center_row[3:2];
      row_difference    <= row_difference_next;
      row_curvature     <= row_curvature_next;
      upper_difference  <= upper_difference_next;
      lower_difference  <= lower_difference_next;
      column_curvature  <= column_curvature_next;
      column_difference <= column_difference_next;
      row_pair_sum      <= {1'b0, row_left_next} + {1'b0, row_right_next};
      column_pair_sum   <= {1'b0, column_upper_next} + {1'b0, column_lower_next};
    end
  end

  // ==========================================================================
  // Stage 1: gradient sums
  // ==========================================================================

  logic [1:0][14:0]   gradient_h_next;
  logic [1:0][14:0]   gradient_v_next;
  logic               site_0;
  logic [13:0]        site_row_curvature;
  logic [13:0]        site_column_curvature;
  logic signed [15:0] estimate_h_x4_next;
  logic signed [15:0] estimate_v_x4_next;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      gradient_h_next[j] = {2'b0, ones_13(row_difference[j]), 1'b0}
                         + {2'b0, ones_14(row_curvature[j])}
                         + {3'b0, ones_13(upper_difference[j])}
                         + {3'b0, ones_13(lower_difference[j])}
                         + {13'b0, row_difference[j][12], 1'b0}
                         + {14'b0, row_curvature[j][13]}
                         + {14'b0, upper_difference[j][12]}
                         + {14'b0, lower_difference[j][12]};
      gradient_v_next[j] = {2'b0, ones_13(column_difference[j+1]), 1'b0}
                         + {2'b0, ones_14(column_curvature[j])}
                         + {3'b0, ones_13(column_difference[j])}
                         + {3'b0, ones_13(column_difference[j+2])}
                         + {13'b0, column_difference[j+1][12], 1'b0}
                         + {14'b0, column_curvature[j][13]}
                         + {14'b0, column_difference[j][12]}
                         + {14'b0, column_difference[j+2][12]};
    end

    // The estimates share their curvature with the gradient sums, so their
    // unrounded sums are formed here and rounded in green_estimate.
    site_0                = cfg.phase[0] ^ cfg.phase[1] ^ tag_0.row[0];
    site_row_curvature    = row_curvature[site_0];
    site_column_curvature = column_curvature[site_0];
    estimate_h_x4_next    = {2'b0, row_pair_sum, 1'b0} + {{2{site_row_curvature[13]}}, site_row_curvature};
    estimate_v_x4_next    = {2'b0, column_pair_sum, 1'b0} + {{2{site_column_curvature[13]}}, site_column_curvature};
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      tag_out       <= '0;
      above_dir_out <= '0;
      center_out    <= '0;
      gradient_h    <= '0;
      gradient_v    <= '0;
      estimate_h_x4 <= '0;
      estimate_v_x4 <= '0;
    end else begin
      tag_out       <= tag_0;
      above_dir_out <= above_dir_0;
      center_out    <= center_0;
      gradient_h    <= gradient_h_next;
      gradient_v    <= gradient_v_next;
      estimate_h_x4 <= estimate_h_x4_next;
      estimate_v_x4 <= estimate_v_x4_next;
    end
  end

endmodule
