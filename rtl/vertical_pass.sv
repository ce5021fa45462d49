// ============================================================================
// vertical_pass.sv
// First estimates of the red and blue differences
// ============================================================================

module vertical_pass import clew_pkg::*; (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic [LAT_VERTICAL_PASS-1:0] stage_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                      cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  tag_t                         tag_in,
  input  plane_column_t [1:0]          column_in,
  output tag_t                         tag_out,
  output diff_t [1:0]                  diff_out
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic [LAT_VERTICAL_PASS-1:0] stage_clk;

  clock_gate u_gate_0 (.clk(clk), .enable(stage_en[0]), .test_enable(test_mode), .gated_clk(stage_clk[0]));
  clock_gate u_gate_1 (.clk(clk), .enable(stage_en[1]), .test_enable(test_mode), .gated_clk(stage_clk[1]));

  function automatic logic [11:0] abs_difference(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] forward;
    logic [11:0] backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    abs_difference = forward[12] ? backward : forward[11:0];
  endfunction

  // ==========================================================================
  // Stage 0: column terms of the incoming beat
  // ==========================================================================

  // Site of each pixel
  logic       red_row_in;
  logic [1:0] green_site_in;

  assign red_row_in       = tag_in.row[0] ^ cfg.phase[1];
  assign green_site_in[0] = ~(red_row_in ^ cfg.phase[0]);
  assign green_site_in[1] = red_row_in ^ cfg.phase[0];

  // A green column offers the vertical sum of K to its neighbours and a
  // coloured column offers 2K, so one rounding adder serves both rules.
  logic signed [13:0] side_term_in     [2];
  logic signed [13:0] vertical_sum_in  [2];
  logic signed [13:0] vertical_diff_in [2];
  logic signed [13:0] known_mid_in     [2];
  logic [1:0]         up_heavy_in;
  logic [1:0]         down_heavy_in;

  for (genvar j = 0; j < 2; j++) begin : g_column
    logic signed [13:0] known_up;
    logic signed [13:0] known_mid;
    logic signed [13:0] known_down;
    logic [11:0]        green_up;
    logic [11:0]        green_mid;
    logic [11:0]        green_down;
    logic [11:0]        gap_up;
    logic [11:0]        gap_down;

    assign known_up   = 14'($signed(column_in[j].known[0]));
    assign known_mid  = 14'($signed(column_in[j].known[1]));
    assign known_down = 14'($signed(column_in[j].known[2]));

    assign vertical_sum_in[j]  = known_up + known_down;
    assign vertical_diff_in[j] = known_up - known_down;
    assign known_mid_in[j]     = known_mid;
    assign side_term_in[j]     = green_site_in[j] ? vertical_sum_in[j] : known_mid <<< 1;

    // Vertical weight, held at coloured sites
    assign green_up   = green_site_in[j] ? column_in[j].green[0] : 12'd0;
    assign green_mid  = green_site_in[j] ? column_in[j].green[1] : 12'd0;
    assign green_down = green_site_in[j] ? column_in[j].green[2] : 12'd0;

    assign gap_up   = abs_difference(green_mid, green_up);
    assign gap_down = abs_difference(green_mid, green_down);

    assign up_heavy_in[j]   = {gap_up, 1'b0} < {1'b0, gap_down};
    assign down_heavy_in[j] = {gap_down, 1'b0} < {1'b0, gap_up};
  end

  // Stage 0 registers
  tag_t               tag_0;
  logic               red_row_0;
  logic [1:0]         green_site_0;
  logic [1:0]         up_heavy_0;
  logic [1:0]         down_heavy_0;
  logic signed [13:0] side_term_0     [2];
  logic signed [13:0] vertical_diff_0 [2];
  logic [11:0]        green_0         [2];
  logic [1:0]         dir_0           [2];
  logic signed [13:0] left_term_0;

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      tag_0        <= '0;
      red_row_0    <= 1'b0;
      green_site_0 <= '0;
      up_heavy_0   <= '0;
      down_heavy_0 <= '0;
      left_term_0  <= '0;
      for (int j = 0; j < 2; j++) begin
        side_term_0[j]     <= '0;
        vertical_diff_0[j] <= '0;
        green_0[j]         <= '0;
        dir_0[j]           <= '0;
      end
    end else begin
      tag_0        <= tag_in;
      red_row_0    <= red_row_in;
      green_site_0 <= green_site_in;
      up_heavy_0   <= up_heavy_in;
      down_heavy_0 <= down_heavy_in;
      left_term_0  <= side_term_0[1];
      for (int j = 0; j < 2; j++) begin
        side_term_0[j]     <= side_term_in[j];
        vertical_diff_0[j] <= vertical_diff_in[j];
        green_0[j]         <= column_in[j].green[1];
        dir_0[j]           <= column_in[j].dir;
      end
    end
  end

  // ==========================================================================
  // Stage 1: horizontal and vertical means, known values
  // ==========================================================================

  // The next beat's pixel 0 has the site of pixel 0 here unless the line
  // ends, where the mirror is taken instead. Selecting its term by the
  // registered site keeps the site decode of the incoming beat off this path.
  logic signed [13:0] next_term;

  assign next_term = green_site_0[0] ? vertical_sum_in[0] : known_mid_in[0] <<< 1;

  // Neighbour terms, mirrored at the line ends
  logic signed [13:0] left_term  [2];
  logic signed [13:0] right_term [2];

  assign left_term[0]  = tag_0.first_col ? side_term_0[1] : left_term_0;
  assign right_term[0] = side_term_0[1];
  assign left_term[1]  = side_term_0[0];
  assign right_term[1] = tag_0.last_col ? side_term_0[0] : next_term;

  logic signed [12:0] estimate_red  [2];
  logic signed [12:0] estimate_blue [2];
  logic [1:0]         known_red;
  logic [1:0]         known_blue;

  for (genvar j = 0; j < 2; j++) begin : g_pixel
    logic signed [14:0] left_wide;
    logic signed [14:0] right_wide;
    logic signed [12:0] row_mean;
    logic signed [13:0] centre;
    logic signed [13:0] weight;
    logic signed [14:0] weight_round;
    logic signed [12:0] column_mean;
    logic signed [12:0] own;
    logic               coloured;

    assign coloured = ~green_site_0[j];

    // Mean along the row
    assign left_wide  = 15'(left_term[j]);
    assign right_wide = 15'(right_term[j]);
    assign row_mean   = 13'((left_wide + right_wide + 15'sd2) >>> 2);

    // Weighted mean along the column, held at coloured sites.
    // WU*Ku + (4-WU)*Kd is 2*(Ku+Kd) plus or minus (Ku-Kd), and the minus
    // case adds the one's complement with the missing 1 in the rounding term.
    assign centre       = green_site_0[j] ? side_term_0[j] : 14'sd0;
    assign weight       = up_heavy_0[j] ? vertical_diff_0[j] : down_heavy_0[j] ? ~vertical_diff_0[j] : 14'sd0;
    assign weight_round = down_heavy_0[j] ? 15'sd3 : 15'sd2;
    assign column_mean  = 13'(((15'(centre) <<< 1) + 15'(weight) + weight_round) >>> 2);

    assign own = side_term_0[j][13:1];

    // Selection by site
    assign known_red[j]  = coloured & red_row_0;
    assign known_blue[j] = coloured & ~red_row_0;

    always_comb begin
      if (known_red[j]) begin
        estimate_red[j]  = own;
        estimate_blue[j] = row_mean;
      end else if (known_blue[j]) begin
        estimate_red[j]  = row_mean;
        estimate_blue[j] = own;
      end else if (red_row_0) begin
        estimate_red[j]  = row_mean;
        estimate_blue[j] = column_mean;
      end else begin
        estimate_red[j]  = column_mean;
        estimate_blue[j] = row_mean;
      end
    end
  end

  // Stage 1 registers
  tag_t        tag_1;
  diff_t [1:0] diff_1;

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      tag_1  <= '0;
      diff_1 <= '0;
    end else begin
      tag_1 <= tag_0;
      for (int j = 0; j < 2; j++) begin
        diff_1[j].green      <= green_0[j];
        diff_1[j].dir        <= dir_0[j];
        diff_1[j].diff_red   <= estimate_red[j];
        diff_1[j].diff_blue  <= estimate_blue[j];
        diff_1[j].known_red  <= known_red[j];
        diff_1[j].known_blue <= known_blue[j];
      end
    end
  end

  assign tag_out  = tag_1;
  assign diff_out = diff_1;

endmodule
