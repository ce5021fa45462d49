// ============================================================================
// green_estimate.sv
// Green estimate and known color difference
// ============================================================================

module green_estimate
  import clew_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic [LAT_GREEN_ESTIMATE-1:0] stage_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                       cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  tag_t                          tag_in,
  input  logic [1:0][1:0]               dir_in,
  input  logic [14:0]                   gradient_h,  // red or blue pixel
  input  logic [14:0]                   gradient_v,
  input  logic [1:0][11:0]              center_in,
  input  logic signed [15:0]            estimate_h_x4,
  input  logic signed [15:0]            estimate_v_x4,
  output tag_t                          tag_out,
  output plane_t [1:0]                  plane_out
);

  // Every beat holds exactly one red or blue pixel (the site) and one green
  // pixel, so one estimate and blend path serves both pixels of the beat.

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic [LAT_GREEN_ESTIMATE-1:0] stage_clk;

  clock_gate u_gate_0 (.clk(clk), .enable(stage_en[0]), .test_enable(test_mode), .gated_clk(stage_clk[0]));
  clock_gate u_gate_1 (.clk(clk), .enable(stage_en[1]), .test_enable(test_mode), .gated_clk(stage_clk[1]));
  clock_gate u_gate_2 (.clk(clk), .enable(stage_en[2]), .test_enable(test_mode), .gated_clk(stage_clk[2]));
  clock_gate u_gate_3 (.clk(clk), .enable(stage_en[3]), .test_enable(test_mode), .gated_clk(stage_clk[3]));

  function automatic logic site_of(input logic row_odd, input logic [1:0] bayer_phase);
    return bayer_phase[0] ^ bayer_phase[1] ^ row_odd;
  endfunction

  // rnd(x, 2) and sat12
  function automatic logic [11:0] round_estimate(input logic signed [15:0] value);
    logic [15:0] rounded;
    rounded = (value + 16'sd2) >>> 2;
    if (rounded[15]) begin
      return 12'd0;
    end else if (rounded[14:12] != 3'd0) begin
      return 12'd4095;
    end else begin
      return rounded[11:0];
    end
  endfunction

  // ==========================================================================
  // Stage 0: directional estimates and gradient total
  // ==========================================================================

  logic site_in;
  logic blend_in;

  assign site_in  = site_of(tag_in.row[0], cfg.phase);
  assign blend_in = dir_in[site_in] == DIR_BLEND;

  tag_t             tag_0;
  logic [1:0][1:0]  dir_0;
  logic [1:0][11:0] center_0;
  logic [11:0]      estimate_h_0;
  logic [11:0]      estimate_v_0;
  logic             blend_0;
  logic [15:0]      gradient_total;
  logic [14:0]      gradient_v_0;

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      tag_0          <= '0;
      dir_0          <= '0;
      center_0       <= '0;
      estimate_h_0   <= '0;
      estimate_v_0   <= '0;
      blend_0        <= 1'b0;
      gradient_total <= '0;
      gradient_v_0   <= '0;
    end else begin
      tag_0        <= tag_in;
      dir_0        <= dir_in;
      center_0     <= center_in;
      estimate_h_0 <= round_estimate(estimate_h_x4);
      estimate_v_0 <= round_estimate(estimate_v_x4);
      blend_0      <= blend_in;
      // weight inputs held unless the site blends
      if (blend_in) begin
        gradient_total <= {1'b0, gradient_h} + {1'b0, gradient_v};
        gradient_v_0   <= gradient_v;
      end
    end
  end

  // ==========================================================================
  // Stage 1: blend weight
  // ==========================================================================

  // WH is the largest k in 2 to 7 with 8*GV >= k*S, else 1, and 4 for S = 0.
  logic [18:0] scaled_v;
  logic [18:0] total_1;
  logic [18:0] total_3;
  logic [18:0] total_5;
  logic [18:0] total_7;
  logic [7:2]  reaches;
  logic [2:0]  weight_next;
  logic        site_0;

  always_comb begin
    scaled_v = {1'b0, gradient_v_0, 3'b0};
    total_1  = {3'b0, gradient_total};
    total_3  = {2'b0, gradient_total, 1'b0} + total_1;
    total_5  = {1'b0, gradient_total, 2'b0} + total_1;
    total_7  = {gradient_total, 3'b0} - total_1;

    reaches[2] = scaled_v >= {total_1[17:0], 1'b0};
    reaches[3] = scaled_v >= total_3;
    reaches[4] = scaled_v >= {total_1[16:0], 2'b0};
    reaches[5] = scaled_v >= total_5;
    reaches[6] = scaled_v >= {total_3[17:0], 1'b0};
    reaches[7] = scaled_v >= total_7;

    if (gradient_total == 16'd0) begin
      weight_next = 3'd4;
    end else if (reaches[7]) begin
      weight_next = 3'd7;
    end else if (reaches[6]) begin
      weight_next = 3'd6;
    end else if (reaches[5]) begin
      weight_next = 3'd5;
    end else if (reaches[4]) begin
      weight_next = 3'd4;
    end else if (reaches[3]) begin
      weight_next = 3'd3;
    end else if (reaches[2]) begin
      weight_next = 3'd2;
    end else begin
      weight_next = 3'd1;
    end

    site_0 = site_of(tag_0.row[0], cfg.phase);
  end

  tag_t             tag_1;
  logic [1:0][1:0]  dir_1;
  logic [1:0][11:0] center_1;
  logic             blend_1;
  logic [11:0]      directional;
  logic [2:0]       weight;
  logic [12:0]      estimate_difference;
  logic [11:0]      estimate_base;

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      tag_1               <= '0;
      dir_1               <= '0;
      center_1            <= '0;
      blend_1             <= 1'b0;
      directional         <= '0;
      weight              <= '0;
      estimate_difference <= '0;
      estimate_base       <= '0;
    end else begin
      tag_1    <= tag_0;
      dir_1    <= dir_0;
      center_1 <= center_0;
      blend_1  <= blend_0;
      if (dir_0[site_0] == DIR_H) begin
        directional <= estimate_h_0;
      end else begin
        directional <= estimate_v_0;
      end
      // blend inputs held unless the site blends
      if (blend_0) begin
        weight              <= weight_next;
        estimate_difference <= {1'b0, estimate_h_0} - {1'b0, estimate_v_0};
        estimate_base       <= estimate_v_0;
      end
    end
  end

  // ==========================================================================
  // Stage 2: blend and selection
  // ==========================================================================

  // G = rnd(WH*GEH + (8-WH)*GEV, 3), formed as (8*GEV + WH*(GEH-GEV) + 4) >> 3
  logic [16:0] difference_wide;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] blend_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] blend_value;

  always_comb begin
    difference_wide = {{4{estimate_difference[12]}}, estimate_difference};
    blend_sum       = {2'b0, estimate_base, 3'b100}
                    + (weight[0] ? difference_wide : 17'd0)
                    + (weight[1] ? {difference_wide[15:0], 1'b0} : 17'd0)
                    + (weight[2] ? {difference_wide[14:0], 2'b0} : 17'd0);
    blend_value     = blend_sum[14:3];
  end

  tag_t             tag_2;
  logic [1:0][1:0]  dir_2;
  logic [1:0][11:0] center_2;
  logic [11:0]      green_site;

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      tag_2      <= '0;
      dir_2      <= '0;
      center_2   <= '0;
      green_site <= '0;
    end else begin
      tag_2    <= tag_1;
      dir_2    <= dir_1;
      center_2 <= center_1;
      if (blend_1) begin
        green_site <= blend_value;
      end else begin
        green_site <= directional;
      end
    end
  end

  // ==========================================================================
  // Stage 3: planes
  // ==========================================================================

  logic        site_2;
  logic [12:0] known_site;

  assign site_2     = site_of(tag_2.row[0], cfg.phase);
  assign known_site = {1'b0, center_2[site_2]} - {1'b0, green_site};

  always_ff @(posedge stage_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      tag_out   <= '0;
      plane_out <= '0;
    end else begin
      tag_out <= tag_2;
      for (int j = 0; j < 2; j++) begin
        plane_out[j].dir <= dir_2[j];
        if (site_2 == j[0]) begin
          plane_out[j].green <= green_site;
          plane_out[j].known <= known_site;
        end else begin
          plane_out[j].green <= center_2[j];
          plane_out[j].known <= 13'd0;
        end
      end
    end
  end

endmodule
