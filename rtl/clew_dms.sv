// ============================================================================
// clew_dms.sv
// Clew-DMS demosaic engine top level
// ============================================================================

module clew_dms
  import clew_pkg::*;
#(
  parameter int REFINE_PASSES = 1
)
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // Raw stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        in_eof,
  input  logic        in_cfg,
  input  logic [11:0] in_pixel0,
  input  logic [11:0] in_pixel1,
  output logic        in_error,

  // RGB stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_sof,
  output logic        out_eol,
  output logic        out_eof,
  output logic [11:0] out_red0,
  output logic [11:0] out_green0,
  output logic [11:0] out_blue0,
  output logic [11:0] out_red1,
  output logic [11:0] out_green1,
  output logic [11:0] out_blue1,

  // Memory test
  input  logic        bist_en,
  input  logic [7:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_bm,
  input  logic [2:0]  bist_sel,
  output logic [63:0] bist_rdata
);

  // ==========================================================================
  // Global stage list
  // ==========================================================================
  localparam int STAGE_LB    = 0;
  localparam int STAGE_WIN   = STAGE_LB  + LAT_LINE_BUFFER;
  localparam int STAGE_GRAD  = STAGE_WIN + LAT_WINDOW;
  localparam int STAGE_DIR   = STAGE_GRAD + LAT_GRADIENT;
  localparam int STAGE_GE    = STAGE_DIR + LAT_DIRECTION;
  localparam int STAGE_PB    = STAGE_GE  + LAT_GREEN_ESTIMATE;
  localparam int STAGE_VP    = STAGE_PB  + LAT_PLANE_BUFFER;
  localparam int STAGE_RP    = STAGE_VP  + LAT_VERTICAL_PASS;
  localparam int STAGE_FC    = STAGE_RP  + LAT_REFINE_PASS * REFINE_PASSES;
  localparam int DEPTH       = STAGE_FC  + LAT_FALSE_COLOR;

  assign scan_out = 16'd0;

  // ==========================================================================
  // Reset
  // ==========================================================================
  logic reset_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  // ==========================================================================
  // Stream input and configuration
  // ==========================================================================
  config_t          cfg;
  logic             cfg_write;
  logic [1:0]       cfg_address;
  logic [11:0]      cfg_value;
  logic             cfg_load;
  logic [2:0]       queue_count;
  logic             head_sof;
  logic             head_eol;
  logic             head_eof;
  logic [1:0][11:0] head_pixel;
  logic             pop;
  logic             drained;
  logic             abort_frame;
  logic             bist_active;

  stream_input u_stream_input (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_sof      (in_sof),
    .in_eol      (in_eol),
    .in_eof      (in_eof),
    .in_cfg      (in_cfg),
    .in_pixel0   (in_pixel0),
    .in_pixel1   (in_pixel1),
    .in_error    (in_error),
    .half_width  (cfg.width[11:1]),
    .cfg_write   (cfg_write),
    .cfg_address (cfg_address),
    .cfg_value   (cfg_value),
    .cfg_load    (cfg_load),
    .queue_count (queue_count),
    .head_sof    (head_sof),
    .head_eol    (head_eol),
    .head_eof    (head_eof),
    .head_pixel  (head_pixel),
    .pop         (pop),
    .drained     (drained),
    .bist_active (bist_active),
    .abort_frame (abort_frame)
  );

  config_regs u_config_regs (
    .clk     (clk),
    .rst_n   (reset_n),
    .write   (cfg_write),
    .address (cfg_address),
    .value   (cfg_value),
    .load    (cfg_load),
    .cfg     (cfg)
  );

  // ==========================================================================
  // Pipeline control
  // ==========================================================================
  logic [2:0]       out_count;
  logic             out_write;
  logic             advance_lb;
  logic             advance_pb;
  logic [DEPTH-1:0] stage_en;
  logic [DEPTH-1:0] stage_valid;
  logic             entry_valid;
  tag_t             entry_tag;
  logic [1:0][11:0] entry_pixel;
  logic             clear;
  logic             front_enable;
  logic             back_enable;

  pipeline_control #(
    .REFINE_PASSES (REFINE_PASSES)
  ) u_pipeline_control (
    .clk          (clk),
    .rst_n        (reset_n),
    .half_width   (cfg.width[11:1]),
    .queue_count  (queue_count),
    .head_sof     (head_sof),
    .head_eol     (head_eol),
    .head_eof     (head_eof),
    .head_pixel   (head_pixel),
    .pop          (pop),
    .abort_frame  (abort_frame),
    .drained      (drained),
    .bist_active  (bist_active),
    .out_count    (out_count),
    .out_valid    (out_valid),
    .write        (out_write),
    .advance_lb   (advance_lb),
    .advance_pb   (advance_pb),
    .stage_en     (stage_en),
    .stage_valid  (stage_valid),
    .entry_valid  (entry_valid),
    .entry_tag    (entry_tag),
    .entry_pixel  (entry_pixel),
    .clear        (clear),
    .front_enable (front_enable),
    .back_enable  (back_enable)
  );

  // ==========================================================================
  // Region clocks
  // ==========================================================================
  logic front_clk;
  logic back_clk;
  logic bist_clk;
  logic bist_clock_enable;

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (test_mode),
    .gated_clk   (front_clk)
  );

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_enable),
    .test_enable (test_mode),
    .gated_clk   (back_clk)
  );

  clock_gate u_bist_clock_gate (
    .clk         (clk),
    .enable      (bist_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  // ==========================================================================
  // Memory test port
  // ==========================================================================
  logic [7:0][63:0] sram_rdata;
  logic [7:0]       sram_bist_en;
  logic [7:0]       sram_bist_men;
  logic             sram_bist_wen;
  logic             sram_bist_ren;
  logic [8:0]       sram_bist_addr;
  logic [63:0]      sram_bist_wdata;
  logic [63:0]      sram_bist_bm;
  logic             func_block;

  bist_port u_bist_port (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_bm           (bist_bm),
    .bist_sel          (bist_sel),
    .bist_rdata        (bist_rdata),
    .sram_rdata        (sram_rdata),
    .sram_bist_en      (sram_bist_en),
    .sram_bist_men     (sram_bist_men),
    .sram_bist_wen     (sram_bist_wen),
    .sram_bist_ren     (sram_bist_ren),
    .sram_bist_addr    (sram_bist_addr),
    .sram_bist_wdata   (sram_bist_wdata),
    .sram_bist_bm      (sram_bist_bm),
    .func_block        (func_block),
    .bist_active       (bist_active),
    .bist_clock_enable (bist_clock_enable)
  );

  // ==========================================================================
  // Front region
  // ==========================================================================
  logic [3:0]       raw_men;
  logic [3:0]       raw_wen;
  logic [3:0]       raw_ren;
  logic [3:0][8:0]  raw_addr;
  logic [3:0][63:0] raw_wdata;
  logic [3:0][63:0] raw_bm;

  tag_t             slice_tag;
  raw_slice_t       slice;
  tag_t             dir_tag;
  logic [1:0][1:0]  dir_value;

  line_buffer u_line_buffer (
    .clk         (front_clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .advance     (advance_lb),
    .stage_en    (stage_en[STAGE_LB +: LAT_LINE_BUFFER]),
    .stage_valid (stage_valid[STAGE_LB +: LAT_LINE_BUFFER]),
    .in_valid    (entry_valid),
    .clear       (clear),
    .cfg         (cfg),
    .tag_in      (entry_tag),
    .pixel_in    (entry_pixel),
    .tag_out     (slice_tag),
    .slice_out   (slice),
    .dir_valid   (stage_valid[STAGE_GE - 1]),
    .dir_tag     (dir_tag),
    .dir_value   (dir_value),
    .sram_men    (raw_men),
    .sram_wen    (raw_wen),
    .sram_ren    (raw_ren),
    .sram_addr   (raw_addr),
    .sram_wdata  (raw_wdata),
    .sram_bm     (raw_bm),
    .sram_rdata  (sram_rdata[3:0])
  );

  tag_t                  window_tag;
  logic [5:0][11:0]      window_center;
  logic [1:0][3:0][11:0] window_near;
  logic [1:0][1:0][11:0] window_far;
  logic [1:0][1:0]       window_above_dir;

  window u_window (
    .clk        (front_clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .stage_en   (stage_en[STAGE_WIN +: LAT_WINDOW]),
    .tag_in     (slice_tag),
    .slice_in   (slice),
    .tag_out    (window_tag),
    .center_row (window_center),
    .near_rows  (window_near),
    .far_rows   (window_far),
    .above_dir  (window_above_dir)
  );

  tag_t               gradient_tag;
  logic [1:0][14:0]   gradient_h;
  logic [1:0][14:0]   gradient_v;
  logic [1:0][1:0]    gradient_above_dir;
  logic [1:0][11:0]   gradient_center;
  logic signed [15:0] gradient_estimate_h;
  logic signed [15:0] gradient_estimate_v;

  gradient u_gradient (
    .clk           (front_clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .stage_en      (stage_en[STAGE_GRAD +: LAT_GRADIENT]),
    .cfg           (cfg),
    .tag_in        (window_tag),
    .center_row    (window_center),
    .near_rows     (window_near),
    .far_rows      (window_far),
    .above_dir_in  (window_above_dir),
    .tag_out       (gradient_tag),
    .gradient_h    (gradient_h),
    .gradient_v    (gradient_v),
    .above_dir_out (gradient_above_dir),
    .center_out    (gradient_center),
    .estimate_h_x4 (gradient_estimate_h),
    .estimate_v_x4 (gradient_estimate_v)
  );

  tag_t               direction_tag;
  logic [1:0][1:0]    direction_dir;
  logic [14:0]        direction_gradient_h;
  logic [14:0]        direction_gradient_v;
  logic [1:0][11:0]   direction_center;
  logic signed [15:0] direction_estimate_h;
  logic signed [15:0] direction_estimate_v;

  direction u_direction (
    .clk               (front_clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .stage_en          (stage_en[STAGE_DIR +: LAT_DIRECTION]),
    .cfg               (cfg),
    .tag_in            (gradient_tag),
    .gradient_h_in     (gradient_h),
    .gradient_v_in     (gradient_v),
    .above_dir         (gradient_above_dir),
    .center_in         (gradient_center),
    .estimate_h_x4_in  (gradient_estimate_h),
    .estimate_v_x4_in  (gradient_estimate_v),
    .tag_out           (direction_tag),
    .dir_out           (direction_dir),
    .gradient_h_out    (direction_gradient_h),
    .gradient_v_out    (direction_gradient_v),
    .center_out        (direction_center),
    .estimate_h_x4_out (direction_estimate_h),
    .estimate_v_x4_out (direction_estimate_v),
    .dir_tag           (dir_tag),
    .dir_value         (dir_value)
  );

  tag_t         plane_tag;
  plane_t [1:0] plane;

  green_estimate u_green_estimate (
    .clk           (front_clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .stage_en      (stage_en[STAGE_GE +: LAT_GREEN_ESTIMATE]),
    .cfg           (cfg),
    .tag_in        (direction_tag),
    .dir_in        (direction_dir),
    .gradient_h    (direction_gradient_h),
    .gradient_v    (direction_gradient_v),
    .center_in     (direction_center),
    .estimate_h_x4 (direction_estimate_h),
    .estimate_v_x4 (direction_estimate_v),
    .tag_out       (plane_tag),
    .plane_out     (plane)
  );

  // ==========================================================================
  // Back region
  // ==========================================================================
  logic [3:0]       plane_men;
  logic [3:0]       plane_wen;
  logic [3:0]       plane_ren;
  logic [3:0][8:0]  plane_addr;
  logic [3:0][63:0] plane_wdata;
  logic [3:0][63:0] plane_bm;

  tag_t                column_tag;
  plane_column_t [1:0] column;

  plane_buffer u_plane_buffer (
    .clk         (back_clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .advance     (advance_pb),
    .stage_en    (stage_en[STAGE_PB +: LAT_PLANE_BUFFER]),
    .stage_valid (stage_valid[STAGE_PB +: LAT_PLANE_BUFFER]),
    .in_valid    (stage_valid[STAGE_PB - 1]),
    .clear       (clear),
    .cfg         (cfg),
    .tag_in      (plane_tag),
    .plane_in    (plane),
    .tag_out     (column_tag),
    .column_out  (column),
    .sram_men    (plane_men),
    .sram_wen    (plane_wen),
    .sram_ren    (plane_ren),
    .sram_addr   (plane_addr),
    .sram_wdata  (plane_wdata),
    .sram_bm     (plane_bm),
    .sram_rdata  (sram_rdata[7:4])
  );

  tag_t        vertical_tag;
  diff_t [1:0] vertical_diff;

  vertical_pass u_vertical_pass (
    .clk       (back_clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .stage_en  (stage_en[STAGE_VP +: LAT_VERTICAL_PASS]),
    .cfg       (cfg),
    .tag_in    (column_tag),
    .column_in (column),
    .tag_out   (vertical_tag),
    .diff_out  (vertical_diff)
  );

  tag_t  [REFINE_PASSES:0]      refine_tag;
  diff_t [REFINE_PASSES:0][1:0] refine_diff;

  assign refine_tag[0]  = vertical_tag;
  assign refine_diff[0] = vertical_diff;

  for (genvar i = 0; i < REFINE_PASSES; i++) begin : g_refine
    refine_pass u_refine_pass (
      .clk       (back_clk),
      .rst_n     (reset_n),
      .test_mode (test_mode),
      .stage_en  (stage_en[STAGE_RP + LAT_REFINE_PASS * i +: LAT_REFINE_PASS]),
      .cfg       (cfg),
      .tag_in    (refine_tag[i]),
      .diff_in   (refine_diff[i]),
      .tag_out   (refine_tag[i + 1]),
      .diff_out  (refine_diff[i + 1])
    );
  end

  rgb_t [1:0] result_pixel;
  logic       result_sof;
  logic       result_eol;
  logic       result_eof;

  false_color u_false_color (
    .clk       (back_clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .stage_en  (stage_en[STAGE_FC +: LAT_FALSE_COLOR]),
    .cfg       (cfg),
    .tag_in    (refine_tag[REFINE_PASSES]),
    .diff_in   (refine_diff[REFINE_PASSES]),
    .pixel_out (result_pixel),
    .sof_out   (result_sof),
    .eol_out   (result_eol),
    .eof_out   (result_eof)
  );

  // ==========================================================================
  // Stream output
  // ==========================================================================
  stream_output u_stream_output (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .write      (out_write),
    .pixel_in   (result_pixel),
    .sof_in     (result_sof),
    .eol_in     (result_eol),
    .eof_in     (result_eof),
    .count      (out_count),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_sof    (out_sof),
    .out_eol    (out_eol),
    .out_eof    (out_eof),
    .out_red0   (out_red0),
    .out_green0 (out_green0),
    .out_blue0  (out_blue0),
    .out_red1   (out_red1),
    .out_green1 (out_green1),
    .out_blue1  (out_blue1)
  );

  // ==========================================================================
  // SRAMs
  // ==========================================================================
  sram_512x64 u_raw0 (
    .clk        (clk),
    .bist_clk   (bist_clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .func_block (func_block),
    .men        (raw_men[0]),
    .wen        (raw_wen[0]),
    .ren        (raw_ren[0]),
    .addr       (raw_addr[0]),
    .wdata      (raw_wdata[0]),
    .bm         (raw_bm[0]),
    .rdata      (sram_rdata[0]),
    .bist_en    (sram_bist_en[0]),
    .bist_men   (sram_bist_men[0]),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata),
    .bist_bm    (sram_bist_bm)
  );

  sram_512x64 u_raw1 (
    .clk        (clk),
    .bist_clk   (bist_clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .func_block (func_block),
    .men        (raw_men[1]),
    .wen        (raw_wen[1]),
    .ren        (raw_ren[1]),
    .addr       (raw_addr[1]),
    .wdata      (raw_wdata[1]),
    .bm         (raw_bm[1]),
    .rdata      (sram_rdata[1]),
    .bist_en    (sram_bist_en[1]),
    .bist_men   (sram_bist_men[1]),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata),
    .bist_bm    (sram_bist_bm)
  );

  sram_512x64 u_raw2 (
    .clk        (clk),
    .bist_clk   (bist_clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .func_block (func_block),
    .men        (raw_men[2]),
    .wen        (raw_wen[2]),
    .ren        (raw_ren[2]),
    .addr       (raw_addr[2]),
    .wdata      (raw_wdata[2]),
    .bm         (raw_bm[2]),
    .rdata      (sram_rdata[2]),
    .bist_en    (sram_bist_en[2]),
    .bist_men   (sram_bist_men[2]),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata),
    .bist_bm    (sram_bist_bm)
  );

  sram_512x64 u_raw3 (
    .clk        (clk),
    .bist_clk   (bist_clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .func_block (func_block),
    .men        (raw_men[3]),
    .wen        (raw_wen[3]),
    .ren        (raw_ren[3]),
    .addr       (raw_addr[3]),
    .wdata      (raw_wdata[3]),
    .bm         (raw_bm[3]),
    .rdata      (sram_rdata[3]),
    .bist_en    (sram_bist_en[3]),
    .bist_men   (sram_bist_men[3]),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata),
    .bist_bm    (sram_bist_bm)
  );

  sram_512x64 u_green0 (
    .clk        (clk),
    .bist_clk   (bist_clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .func_block (func_block),
    .men        (plane_men[0]),
    .wen        (plane_wen[0]),
    .ren        (plane_ren[0]),
    .addr       (plane_addr[0]),
    .wdata      (plane_wdata[0]),
    .bm         (plane_bm[0]),
    .rdata      (sram_rdata[4]),
    .bist_en    (sram_bist_en[4]),
    .bist_men   (sram_bist_men[4]),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata),
    .bist_bm    (sram_bist_bm)
  );

  sram_512x64 u_green1 (
    .clk        (clk),
    .bist_clk   (bist_clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .func_block (func_block),
    .men        (plane_men[1]),
    .wen        (plane_wen[1]),
    .ren        (plane_ren[1]),
    .addr       (plane_addr[1]),
    .wdata      (plane_wdata[1]),
    .bm         (plane_bm[1]),
    .rdata      (sram_rdata[5]),
    .bist_en    (sram_bist_en[5]),
    .bist_men   (sram_bist_men[5]),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata),
    .bist_bm    (sram_bist_bm)
  );

  sram_512x64 u_cdiff0 (
    .clk        (clk),
    .bist_clk   (bist_clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .func_block (func_block),
    .men        (plane_men[2]),
    .wen        (plane_wen[2]),
    .ren        (plane_ren[2]),
    .addr       (plane_addr[2]),
    .wdata      (plane_wdata[2]),
    .bm         (plane_bm[2]),
    .rdata      (sram_rdata[6]),
    .bist_en    (sram_bist_en[6]),
    .bist_men   (sram_bist_men[6]),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata),
    .bist_bm    (sram_bist_bm)
  );

  sram_512x64 u_cdiff1 (
    .clk        (clk),
    .bist_clk   (bist_clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .func_block (func_block),
    .men        (plane_men[3]),
    .wen        (plane_wen[3]),
    .ren        (plane_ren[3]),
    .addr       (plane_addr[3]),
    .wdata      (plane_wdata[3]),
    .bm         (plane_bm[3]),
    .rdata      (sram_rdata[7]),
    .bist_en    (sram_bist_en[7]),
    .bist_men   (sram_bist_men[7]),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata),
    .bist_bm    (sram_bist_bm)
  );

endmodule
