// ============================================================================
// refine_pass.sv
// One horizontal refinement of the colour differences
// ============================================================================

module refine_pass import clew_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [LAT_REFINE_PASS-1:0] stage_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                    cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  tag_t                       tag_in,
  input  diff_t [1:0]                diff_in,
  output tag_t                       tag_out,
  output diff_t [1:0]                diff_out
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic [LAT_REFINE_PASS-1:0] stage_clk;

  clock_gate u_gate_0 (.clk(clk), .enable(stage_en[0]), .test_enable(test_mode), .gated_clk(stage_clk[0]));
  clock_gate u_gate_1 (.clk(clk), .enable(stage_en[1]), .test_enable(test_mode), .gated_clk(stage_clk[1]));
  clock_gate u_gate_2 (.clk(clk), .enable(stage_en[2]), .test_enable(test_mode), .gated_clk(stage_clk[2]));

  function automatic logic [11:0] abs_difference(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] forward;
    logic [11:0] backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    abs_difference = forward[12] ? backward : forward[11:0];
  endfunction

  // ==========================================================================
  // Stage 0: beat register, previous pixel, smoothing controls
  // ==========================================================================

  logic [1:0] smooth_red_in;
  logic [1:0] smooth_blue_in;

  for (genvar j = 0; j < 2; j++) begin : g_control
    assign smooth_red_in[j]  = ~diff_in[j].known_red & (diff_in[j].dir != DIR_V);
    assign smooth_blue_in[j] = ~diff_in[j].known_blue & (diff_in[j].dir != DIR_V);
  end

  tag_t        tag_0;
  diff_t [1:0] diff_0;
  logic [1:0]  smooth_red_0;
  logic [1:0]  smooth_blue_0;
  logic [11:0] left_green_0;
  logic [12:0] left_red_0;
  logic [12:0] left_blue_0;

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      tag_0         <= '0;
      diff_0        <= '0;
      smooth_red_0  <= '0;
      smooth_blue_0 <= '0;
      left_green_0  <= '0;
      left_red_0    <= '0;
      left_blue_0   <= '0;
    end else begin
      tag_0         <= tag_in;
      diff_0        <= diff_in;
      smooth_red_0  <= smooth_red_in;
      smooth_blue_0 <= smooth_blue_in;
      left_green_0  <= diff_0[1].green;
      left_red_0    <= diff_0[1].diff_red;
      left_blue_0   <= diff_0[1].diff_blue;
    end
  end

  // ==========================================================================
  // Stage 1: horizontal weight, neighbour sum and difference
  // ==========================================================================

  // Neighbours, mirrored at the line ends
  logic [11:0] green_left  [2];
  logic [11:0] green_right [2];
  logic [12:0] red_left    [2];
  logic [12:0] red_right   [2];
  logic [12:0] blue_left   [2];
  logic [12:0] blue_right  [2];

  assign green_left[0]  = tag_0.first_col ? diff_0[1].green : left_green_0;
  assign green_right[0] = diff_0[1].green;
  assign green_left[1]  = diff_0[0].green;
  assign green_right[1] = tag_0.last_col ? diff_0[0].green : diff_in[0].green;

  assign red_left[0]  = tag_0.first_col ? diff_0[1].diff_red : left_red_0;
  assign red_right[0] = diff_0[1].diff_red;
  assign red_left[1]  = diff_0[0].diff_red;
  assign red_right[1] = tag_0.last_col ? diff_0[0].diff_red : diff_in[0].diff_red;

  assign blue_left[0]  = tag_0.first_col ? diff_0[1].diff_blue : left_blue_0;
  assign blue_right[0] = diff_0[1].diff_blue;
  assign blue_left[1]  = diff_0[0].diff_blue;
  assign blue_right[1] = tag_0.last_col ? diff_0[0].diff_blue : diff_in[0].diff_blue;

  // Green gaps, the middle one shared by both pixels
  logic [11:0] gap_left;
  logic [11:0] gap_middle;
  logic [11:0] gap_right;

  assign gap_left   = abs_difference(diff_0[0].green, green_left[0]);
  assign gap_middle = abs_difference(diff_0[0].green, diff_0[1].green);
  assign gap_right  = abs_difference(diff_0[1].green, green_right[1]);

  logic [11:0] gap_to_left  [2];
  logic [11:0] gap_to_right [2];

  assign gap_to_left[0]  = gap_left;
  assign gap_to_right[0] = gap_middle;
  assign gap_to_left[1]  = gap_middle;
  assign gap_to_right[1] = gap_right;

  logic [1:0]         left_heavy;
  logic [1:0]         right_heavy;
  logic signed [13:0] red_sum     [2];
  logic signed [13:0] red_spread  [2];
  logic signed [13:0] blue_sum    [2];
  logic signed [13:0] blue_spread [2];

  for (genvar j = 0; j < 2; j++) begin : g_neighbour
    logic signed [13:0] red_left_held;
    logic signed [13:0] red_right_held;
    logic signed [13:0] blue_left_held;
    logic signed [13:0] blue_right_held;

    assign left_heavy[j]  = {gap_to_left[j], 1'b0} < {1'b0, gap_to_right[j]};
    assign right_heavy[j] = {gap_to_right[j], 1'b0} < {1'b0, gap_to_left[j]};

    // Neighbour operands, held where the value is known or decided V
    assign red_left_held   = smooth_red_0[j] ? 14'($signed(red_left[j])) : 14'sd0;
    assign red_right_held  = smooth_red_0[j] ? 14'($signed(red_right[j])) : 14'sd0;
    assign blue_left_held  = smooth_blue_0[j] ? 14'($signed(blue_left[j])) : 14'sd0;
    assign blue_right_held = smooth_blue_0[j] ? 14'($signed(blue_right[j])) : 14'sd0;

    assign red_sum[j]     = red_left_held + red_right_held;
    assign red_spread[j]  = red_left_held - red_right_held;
    assign blue_sum[j]    = blue_left_held + blue_right_held;
    assign blue_spread[j] = blue_left_held - blue_right_held;
  end

  // Stage 1 registers
  tag_t               tag_1;
  diff_t [1:0]        diff_1;
  logic [1:0]         smooth_red_1;
  logic [1:0]         smooth_blue_1;
  logic [1:0]         left_heavy_1;
  logic [1:0]         right_heavy_1;
  logic signed [13:0] red_sum_1     [2];
  logic signed [13:0] red_spread_1  [2];
  logic signed [13:0] blue_sum_1    [2];
  logic signed [13:0] blue_spread_1 [2];

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      tag_1         <= '0;
      diff_1        <= '0;
      smooth_red_1  <= '0;
      smooth_blue_1 <= '0;
      left_heavy_1  <= '0;
      right_heavy_1 <= '0;
      for (int j = 0; j < 2; j++) begin
        red_sum_1[j]     <= '0;
        red_spread_1[j]  <= '0;
        blue_sum_1[j]    <= '0;
        blue_spread_1[j] <= '0;
      end
    end else begin
      tag_1         <= tag_0;
      diff_1        <= diff_0;
      smooth_red_1  <= smooth_red_0;
      smooth_blue_1 <= smooth_blue_0;
      left_heavy_1  <= left_heavy;
      right_heavy_1 <= right_heavy;
      for (int j = 0; j < 2; j++) begin
        red_sum_1[j]     <= red_sum[j];
        red_spread_1[j]  <= red_spread[j];
        blue_sum_1[j]    <= blue_sum[j];
        blue_spread_1[j] <= blue_spread[j];
      end
    end
  end

  // ==========================================================================
  // Stage 2: weighted mean
  // ==========================================================================

  // 4X + WL*XL + (4-WL)*XR is 4X + 2*(XL+XR) plus or minus (XL-XR). The
  // minus case adds the one's complement and puts the missing 1 into the
  // rounding constant.
  function automatic logic signed [12:0] smooth(input logic signed [12:0] centre,
                                                input logic signed [13:0] sum,
                                                input logic signed [13:0] spread,
                                                input logic               to_left,
                                                input logic               to_right);
    logic signed [13:0] weight;
    logic signed [15:0] rounding;
    weight = to_left ? spread : to_right ? ~spread : 14'sd0;
    rounding = to_right ? 16'sd5 : 16'sd4;
    smooth = 13'(((16'(centre) <<< 2) + (16'(sum) <<< 1) + 16'(weight) + rounding) >>> 3);
  endfunction

  logic signed [12:0] red_refined  [2];
  logic signed [12:0] blue_refined [2];

  for (genvar j = 0; j < 2; j++) begin : g_mean
    logic signed [12:0] red_centre;
    logic signed [12:0] blue_centre;

    // Centre operands, held where the value is kept
    assign red_centre  = smooth_red_1[j] ? $signed(diff_1[j].diff_red) : 13'sd0;
    assign blue_centre = smooth_blue_1[j] ? $signed(diff_1[j].diff_blue) : 13'sd0;

    assign red_refined[j]  = smooth(red_centre, red_sum_1[j], red_spread_1[j], left_heavy_1[j], right_heavy_1[j]);
    assign blue_refined[j] = smooth(blue_centre, blue_sum_1[j], blue_spread_1[j], left_heavy_1[j], right_heavy_1[j]);
  end

  // Stage 2 registers
  tag_t        tag_2;
  diff_t [1:0] diff_2;

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      tag_2  <= '0;
      diff_2 <= '0;
    end else begin
      tag_2 <= tag_1;
      for (int j = 0; j < 2; j++) begin
        diff_2[j].green      <= diff_1[j].green;
        diff_2[j].dir        <= diff_1[j].dir;
        diff_2[j].known_red  <= diff_1[j].known_red;
        diff_2[j].known_blue <= diff_1[j].known_blue;
        diff_2[j].diff_red   <= smooth_red_1[j] ? red_refined[j] : $signed(diff_1[j].diff_red);
        diff_2[j].diff_blue  <= smooth_blue_1[j] ? blue_refined[j] : $signed(diff_1[j].diff_blue);
      end
    end
  end

  assign tag_out  = tag_2;
  assign diff_out = diff_2;

endmodule
