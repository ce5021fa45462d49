// ============================================================================
// direction.sv
// Direction classes and left-neighbor vote
// ============================================================================

module direction
  import clew_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic [LAT_DIRECTION-1:0] stage_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  tag_t                     tag_in,
  input  logic [1:0][14:0]         gradient_h_in,
  input  logic [1:0][14:0]         gradient_v_in,
  input  logic [1:0][1:0]          above_dir,
  input  logic [1:0][11:0]         center_in,
  input  logic signed [15:0]       estimate_h_x4_in,
  input  logic signed [15:0]       estimate_v_x4_in,
  output tag_t                     tag_out,
  output logic [1:0][1:0]          dir_out,
  output logic [14:0]              gradient_h_out,  // red or blue pixel
  output logic [14:0]              gradient_v_out,
  output logic [1:0][11:0]         center_out,
  output logic signed [15:0]       estimate_h_x4_out,
  output logic signed [15:0]       estimate_v_x4_out,
  output tag_t                     dir_tag,
  output logic [1:0][1:0]          dir_value
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic [LAT_DIRECTION-1:0] stage_clk;

  clock_gate u_gate_0 (.clk(clk), .enable(stage_en[0]), .test_enable(test_mode), .gated_clk(stage_clk[0]));
  clock_gate u_gate_1 (.clk(clk), .enable(stage_en[1]), .test_enable(test_mode), .gated_clk(stage_clk[1]));

  // ==========================================================================
  // Stage 0: classes
  // ==========================================================================

  // Each pixel is reduced to a vote flag and a fixed decision, so that the
  // loop in stage 1 is two selects. A strong pixel fixes H or V, a flat pixel
  // fixes the decision above (blend in center row 0), and a weak pixel votes
  // with its left neighbor, except pixel 0 at column 0, which fixes blend.
  //
  // |E| > T is the carry out of (|E| - s) + ~T + s, where s is the sign of E
  // and |E| - s its ones' complement, so each compare is one adder.
  logic [11:0]      threshold_weak;
  logic [1:0][15:0] excess;
  logic [1:0]       negative;
  logic [1:0][14:0] magnitude_ones;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][15:0] strong_sum;
  logic [1:0][15:0] weak_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]       strong_edge;
  logic [1:0]       weak_edge;
  logic [1:0]       vote_next;
  logic [1:0][1:0]  fixed_next;
  logic             site_in;

  always_comb begin
    threshold_weak = {1'b0, cfg.dir_threshold[11:1]} + {11'b0, cfg.dir_threshold[0]};
    for (int j = 0; j < 2; j++) begin
      excess[j]         = {1'b0, gradient_h_in[j]} - {1'b0, gradient_v_in[j]};
      negative[j]       = excess[j][15];
      magnitude_ones[j] = excess[j][14:0] ^ {15{negative[j]}};
      strong_sum[j]     = {1'b0, magnitude_ones[j]} + {4'b0111, ~cfg.dir_threshold} + {15'b0, negative[j]};
      weak_sum[j]       = {1'b0, magnitude_ones[j]} + {4'b0111, ~threshold_weak} + {15'b0, negative[j]};
      strong_edge[j]    = strong_sum[j][15];
      weak_edge[j]      = weak_sum[j][15];
      if (strong_edge[j] & negative[j]) begin
        fixed_next[j] = DIR_H;
      end else if (strong_edge[j]) begin
        fixed_next[j] = DIR_V;
      end else if (weak_edge[j] | tag_in.row2) begin
        fixed_next[j] = DIR_BLEND;
      end else begin
        fixed_next[j] = above_dir[j];
      end
      vote_next[j] = weak_edge[j] & ~strong_edge[j];
    end
    vote_next[0] = vote_next[0] & ~tag_in.first_col;
    site_in      = cfg.phase[0] ^ cfg.phase[1] ^ tag_in.row[0];
  end

  tag_t               tag_0;
  logic [1:0]         vote;
  logic [1:0][1:0]    fixed;
  logic [14:0]        gradient_h_0;
  logic [14:0]        gradient_v_0;
  logic [1:0][11:0]   center_0;
  logic signed [15:0] estimate_h_x4_0;
  logic signed [15:0] estimate_v_x4_0;

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      tag_0           <= '0;
      vote            <= '0;
      fixed           <= '0;
      gradient_h_0    <= '0;
      gradient_v_0    <= '0;
      center_0        <= '0;
      estimate_h_x4_0 <= '0;
      estimate_v_x4_0 <= '0;
    end else begin
      tag_0           <= tag_in;
      vote            <= vote_next;
      fixed           <= fixed_next;
      gradient_h_0    <= gradient_h_in[site_in];
      gradient_v_0    <= gradient_v_in[site_in];
      center_0        <= center_in;
      estimate_h_x4_0 <= estimate_h_x4_in;
      estimate_v_x4_0 <= estimate_v_x4_in;
    end
  end

  // ==========================================================================
  // Stage 1: vote loop
  // ==========================================================================

  // Pixel 0 takes the registered decision of pixel 1 of the previous beat,
  // and pixel 1 the decision of pixel 0 in the same cycle.
  logic [1:0][1:0] decision;

  always_comb begin
    decision[0] = vote[0] ? dir_out[1] : fixed[0];
    decision[1] = vote[1] ? decision[0] : fixed[1];
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      tag_out           <= '0;
      dir_out           <= '0;
      gradient_h_out    <= '0;
      gradient_v_out    <= '0;
      center_out        <= '0;
      estimate_h_x4_out <= '0;
      estimate_v_x4_out <= '0;
    end else begin
      tag_out           <= tag_0;
      dir_out           <= decision;
      gradient_h_out    <= gradient_h_0;
      gradient_v_out    <= gradient_v_0;
      center_out        <= center_0;
      estimate_h_x4_out <= estimate_h_x4_0;
      estimate_v_x4_out <= estimate_v_x4_0;
    end
  end

  // write-back to the line buffer
  assign dir_tag   = tag_out;
  assign dir_value = dir_out;

endmodule
