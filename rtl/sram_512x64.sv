// ============================================================================
// sram_512x64.sv
// 512x64 single-port SRAM with read capture register
// ============================================================================

module sram_512x64 (
  input  logic        clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        func_block,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] bm,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_bm
);

  logic        macro_men;
  logic        macro_bist_men;
  logic [63:0] macro_dout;
  logic        read_seen;
  logic        capture_clk;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  assign macro_men      = men & ~func_block & ~test_mode;
  assign macro_bist_men = bist_men & ~test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   (bist_bm)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_seen <= 1'b0;
    else if (bist_en)
      read_seen <= macro_bist_men & bist_ren;
    else
      read_seen <= macro_men & ren;
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_seen),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  // A_DOUT settles late in the cycle after the read, so nothing may sit
  // between the macro pin and this register.
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n)
      rdata <= '0;
    else
      rdata <= macro_dout;
  end

  // --------------------------------------------------------------------------
  // Memory test hand-over
  // --------------------------------------------------------------------------

  // No access next to an A_BIST_EN change
  assert property (@(posedge clk) disable iff (!rst_n)
    !((bist_en != $past(bist_en)) && (macro_men | macro_bist_men | $past(macro_men | macro_bist_men))));

endmodule
