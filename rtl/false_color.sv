// ============================================================================
// false_color.sv
// Median false-colour suppression and RGB reconstruction
// ============================================================================

module false_color import clew_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [LAT_FALSE_COLOR-1:0] stage_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                    cfg,
  input  tag_t                       tag_in,
  input  diff_t [1:0]                diff_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output rgb_t [1:0]                 pixel_out,
  output logic                       sof_out,
  output logic                       eol_out,
  output logic                       eof_out
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic [LAT_FALSE_COLOR-1:0] stage_clk;

  clock_gate u_gate_0 (.clk(clk), .enable(stage_en[0]), .test_enable(test_mode), .gated_clk(stage_clk[0]));
  clock_gate u_gate_1 (.clk(clk), .enable(stage_en[1]), .test_enable(test_mode), .gated_clk(stage_clk[1]));
  clock_gate u_gate_2 (.clk(clk), .enable(stage_en[2]), .test_enable(test_mode), .gated_clk(stage_clk[2]));

  // ==========================================================================
  // Stage 0: beat register and previous pixel
  // ==========================================================================

  // Differences are indexed [difference][pixel], red first
  logic        first_col_0;
  logic        last_col_0;
  logic        sof_0;
  logic        eof_0;
  logic [11:0] green_0 [2];
  logic [12:0] value_0 [2][2];
  logic [1:0]  known_0 [2];
  logic [12:0] left_0  [2];

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      first_col_0 <= 1'b0;
      last_col_0  <= 1'b0;
      sof_0       <= 1'b0;
      eof_0       <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        green_0[j]    <= '0;
        value_0[0][j] <= '0;
        value_0[1][j] <= '0;
        known_0[0][j] <= 1'b0;
        known_0[1][j] <= 1'b0;
      end
      for (int d = 0; d < 2; d++) begin
        left_0[d] <= '0;
      end
    end else begin
      first_col_0 <= tag_in.first_col;
      last_col_0  <= tag_in.last_col;
      sof_0       <= tag_in.row3 & tag_in.first_col;
      eof_0       <= (tag_in.flush == 2'd3) & tag_in.last_col;
      for (int j = 0; j < 2; j++) begin
        green_0[j]    <= diff_in[j].green;
        value_0[0][j] <= diff_in[j].diff_red;
        value_0[1][j] <= diff_in[j].diff_blue;
        known_0[0][j] <= diff_in[j].known_red;
        known_0[1][j] <= diff_in[j].known_blue;
      end
      for (int d = 0; d < 2; d++) begin
        left_0[d] <= value_0[d][1];
      end
    end
  end

  // ==========================================================================
  // Stage 1: median of three against the threshold
  // ==========================================================================

  logic signed [14:0] threshold;

  assign threshold = $signed({3'b000, cfg.fc_threshold});

  logic [12:0] next_value [2];

  assign next_value[0] = diff_in[0].diff_red;
  assign next_value[1] = diff_in[0].diff_blue;

  logic signed [12:0] filtered [2][2];

  for (genvar d = 0; d < 2; d++) begin : g_difference
    logic signed [12:0] centre [2];
    logic signed [12:0] left   [2];
    logic signed [12:0] right  [2];
    logic signed [13:0] step   [3];
    logic [2:0]         step_large;
    logic [2:0]         step_up;
    logic [2:0]         step_down;

    // Neighbours, mirrored at the line ends
    assign centre[0] = $signed(value_0[d][0]);
    assign centre[1] = $signed(value_0[d][1]);
    assign left[0]   = first_col_0 ? centre[1] : $signed(left_0[d]);
    assign right[0]  = centre[1];
    assign left[1]   = centre[0];
    assign right[1]  = last_col_0 ? centre[0] : $signed(next_value[d]);

    // Steps between adjacent columns, each shared by the two pixels beside it
    assign step[0] = left[0] - centre[0];
    assign step[1] = centre[0] - centre[1];
    assign step[2] = centre[1] - right[1];

    for (genvar i = 0; i < 3; i++) begin : g_step
      logic signed [14:0] step_wide;

      assign step_wide     = 15'(step[i]);
      assign step_large[i] = (step_wide > threshold) | (step_wide + threshold < 15'sd0);
      assign step_up[i]    = ~step[i][13] & (step[i] != 14'sd0);
      assign step_down[i]  = step[i][13];
    end

    // A strict extremum whose steps to both neighbours exceed the threshold
    // takes the median, which is then its nearer neighbour
    for (genvar j = 0; j < 2; j++) begin : g_pixel
      logic peak;
      logic dip;
      logic left_higher;
      logic replace;
      logic signed [12:0] median;

      assign peak        = step_down[j] & step_up[j + 1];
      assign dip         = step_up[j] & step_down[j + 1];
      assign left_higher = left[j] >= right[j];
      assign median      = (left_higher ^ dip) ? left[j] : right[j];
      assign replace     = ~known_0[d][j] & (peak | dip) & step_large[j] & step_large[j + 1];

      assign filtered[d][j] = replace ? median : centre[j];
    end
  end

  // Stage 1 registers
  logic        sof_1;
  logic        eol_1;
  logic        eof_1;
  logic [11:0] green_1 [2];
  logic [12:0] value_1 [2][2];

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      sof_1 <= 1'b0;
      eol_1 <= 1'b0;
      eof_1 <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        green_1[j]    <= '0;
        value_1[0][j] <= '0;
        value_1[1][j] <= '0;
      end
    end else begin
      sof_1 <= sof_0;
      eol_1 <= last_col_0;
      eof_1 <= eof_0;
      for (int j = 0; j < 2; j++) begin
        green_1[j]    <= green_0[j];
        value_1[0][j] <= filtered[0][j];
        value_1[1][j] <= filtered[1][j];
      end
    end
  end

  // ==========================================================================
  // Stage 2: reconstruction
  // ==========================================================================

  function automatic logic [11:0] add_saturate(input logic [11:0] green, input logic [12:0] difference);
    logic signed [13:0] green_wide;
    logic signed [13:0] difference_wide;
    logic signed [13:0] total;
    green_wide = $signed({2'b00, green});
    difference_wide = 14'($signed(difference));
    total = green_wide + difference_wide;
    if (total[13]) begin
      add_saturate = 12'd0;
    end else if (total[12]) begin
      add_saturate = 12'd4095;
    end else begin
      add_saturate = total[11:0];
    end
  endfunction

  rgb_t [1:0] pixel_2;
  logic       sof_2;
  logic       eol_2;
  logic       eof_2;

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      pixel_2 <= '0;
      sof_2   <= 1'b0;
      eol_2   <= 1'b0;
      eof_2   <= 1'b0;
    end else begin
      sof_2 <= sof_1;
      eol_2 <= eol_1;
      eof_2 <= eof_1;
      for (int j = 0; j < 2; j++) begin
        pixel_2[j].red   <= add_saturate(green_1[j], value_1[0][j]);
        pixel_2[j].green <= green_1[j];
        pixel_2[j].blue  <= add_saturate(green_1[j], value_1[1][j]);
      end
    end
  end

  assign pixel_out = pixel_2;
  assign sof_out   = sof_2;
  assign eol_out   = eol_2;
  assign eof_out   = eof_2;

endmodule
