// ============================================================================
// clew_dms_trial.v
// Chip-level trial top around the Clew-DMS macro
// ============================================================================

module clew_dms_trial (
  input  wire clk,
  input  wire rst_n,
  input  wire south_chain_in,
  output wire south_chain_out,
  input  wire north_chain_in,
  output wire north_chain_out
);

  // No vertical layer crosses the block, so the registers at the south and
  // north edges form separate chains with their own ports on that edge.
  localparam DRIVE_WIDTH   = 197;
  localparam SOUTH_DRIVE   = 46;
  localparam CAPTURE_WIDTH = 158;
  localparam SOUTH_CAPTURE = 94;

  // Reset release
  reg [1:0] reset_sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_sync <= 2'b00;
    else
      reset_sync <= {reset_sync[0], 1'b1};
  end

  // Input registers, shift chains without reset
  reg [DRIVE_WIDTH-1:0] drive;

  always @(posedge clk) begin
    drive[SOUTH_DRIVE-1:0]           <= {drive[SOUTH_DRIVE-2:0], south_chain_in};
    drive[DRIVE_WIDTH-1:SOUTH_DRIVE] <= {drive[DRIVE_WIDTH-2:SOUTH_DRIVE], north_chain_in};
  end

  wire [CAPTURE_WIDTH-1:0] block_out;

  // Block in mode func
  clew_dms u_block (
    .clk        (clk),
    .rst_n      (reset_sync[1]),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .in_valid   (drive[0]),
    .in_sof     (drive[1]),
    .in_eol     (drive[2]),
    .in_eof     (drive[3]),
    .in_cfg     (drive[4]),
    .in_pixel0  (drive[16:5]),
    .in_pixel1  (drive[28:17]),
    .in_ready   (block_out[0]),
    .in_error   (block_out[1]),
    .scan_in    (drive[44:29]),
    .scan_out   (block_out[17:2]),
    .out_ready  (drive[45]),
    .out_valid  (block_out[18]),
    .out_sof    (block_out[19]),
    .out_eol    (block_out[20]),
    .out_eof    (block_out[21]),
    .out_red0   (block_out[33:22]),
    .out_red1   (block_out[45:34]),
    .out_green0 (block_out[57:46]),
    .out_green1 (block_out[69:58]),
    .out_blue0  (block_out[81:70]),
    .out_blue1  (block_out[93:82]),
    .bist_en    (drive[46]),
    .bist_men   (drive[54:47]),
    .bist_wen   (drive[55]),
    .bist_ren   (drive[56]),
    .bist_addr  (drive[65:57]),
    .bist_wdata (drive[129:66]),
    .bist_bm    (drive[193:130]),
    .bist_sel   (drive[196:194]),
    .bist_rdata (block_out[157:94])
  );

  // Output registers, compacted into the chains
  reg [CAPTURE_WIDTH-1:0] capture;

  always @(posedge clk) begin
    capture[SOUTH_CAPTURE-1:0] <=
      {capture[SOUTH_CAPTURE-2:0], 1'b0} ^ block_out[SOUTH_CAPTURE-1:0];
    capture[CAPTURE_WIDTH-1:SOUTH_CAPTURE] <=
      {capture[CAPTURE_WIDTH-2:SOUTH_CAPTURE], 1'b0} ^ block_out[CAPTURE_WIDTH-1:SOUTH_CAPTURE];
  end

  assign south_chain_out = capture[SOUTH_CAPTURE-1];
  assign north_chain_out = capture[CAPTURE_WIDTH-1];

endmodule
