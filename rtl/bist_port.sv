// ============================================================================
// bist_port.sv
// Memory test registers, staging and read-data return
// ============================================================================

module bist_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             bist_en,
  input  logic [7:0]       bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic [63:0]      bist_wdata,
  input  logic [63:0]      bist_bm,
  input  logic [2:0]       bist_sel,
  output logic [63:0]      bist_rdata,
  input  logic [7:0][63:0] sram_rdata,
  output logic [7:0]       sram_bist_en,
  output logic [7:0]       sram_bist_men,
  output logic             sram_bist_wen,
  output logic             sram_bist_ren,
  output logic [8:0]       sram_bist_addr,
  output logic [63:0]      sram_bist_wdata,
  output logic [63:0]      sram_bist_bm,
  output logic             func_block,
  output logic             bist_active,
  output logic             bist_clock_enable
);

  // Request fields staged towards the SRAM pins
  typedef struct packed {
    logic [7:0]  men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [63:0] wdata;
    logic [63:0] bm;
    logic [2:0]  sel;
  } request_t;

  logic        enable_edge;
  logic        enable_middle;
  logic        enable_capture;
  logic        enable_return;
  logic        access_window;
  logic        capture_window;
  logic        test_span;
  logic [2:0]  sel_pin;
  logic [2:0]  sel_capture;
  logic [7:0]  return_select;
  logic [63:0] return_word;
  request_t    request_edge;
  request_t    request_middle;

  logic        edge_clk;
  logic        pin_clk;
  logic        capture_clk;
  logic        return_clk;

  // --------------------------------------------------------------------------
  // Enable staging
  // --------------------------------------------------------------------------

  // A_BIST_EN reaches the pins three cycles after bist_en. A test access is
  // let through only when A_BIST_EN is also 1 in the cycles before and after
  // it, because the macro forbids an access next to an A_BIST_EN change.
  assign test_span = enable_edge | enable_middle | sram_bist_en[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_edge       <= 1'b0;
      enable_middle     <= 1'b0;
      sram_bist_en      <= '0;
      access_window     <= 1'b0;
      capture_window    <= 1'b0;
      enable_capture    <= 1'b0;
      enable_return     <= 1'b0;
      func_block        <= 1'b0;
      bist_active       <= 1'b0;
      bist_clock_enable <= 1'b0;
    end else begin
      enable_edge       <= bist_en;
      enable_middle     <= enable_edge;
      sram_bist_en      <= {8{enable_middle}};
      access_window     <= enable_edge & enable_middle & sram_bist_en[0];
      capture_window    <= access_window;
      enable_capture    <= sram_bist_en[0];
      enable_return     <= enable_capture;
      func_block        <= test_span;
      bist_active       <= test_span;
      bist_clock_enable <= test_span;
    end
  end

  // --------------------------------------------------------------------------
  // Request staging
  // --------------------------------------------------------------------------

  clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (enable_edge),
    .test_enable (test_mode),
    .gated_clk   (edge_clk)
  );

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (enable_middle),
    .test_enable (test_mode),
    .gated_clk   (pin_clk)
  );

  // The north-edge and middle stages load while the registered bist_en is 1.
  // A request applied in the first cycle of bist_en is lost here, which is
  // harmless because it would reach the pins in a masked cycle.
  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_edge   <= '0;
      request_middle <= '0;
    end else begin
      request_edge.men   <= bist_men;
      request_edge.wen   <= bist_wen;
      request_edge.ren   <= bist_ren;
      request_edge.addr  <= bist_addr;
      request_edge.wdata <= bist_wdata;
      request_edge.bm    <= bist_bm;
      request_edge.sel   <= bist_sel;
      request_middle     <= request_edge;
    end
  end

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_men   <= '0;
      sram_bist_wen   <= 1'b0;
      sram_bist_ren   <= 1'b0;
      sram_bist_addr  <= '0;
      sram_bist_wdata <= '0;
      sram_bist_bm    <= '0;
      sel_pin         <= '0;
    end else begin
      sram_bist_men   <= request_middle.men & {8{enable_edge & enable_middle & sram_bist_en[0]}};
      sram_bist_wen   <= request_middle.wen;
      sram_bist_ren   <= request_middle.ren;
      sram_bist_addr  <= request_middle.addr;
      sram_bist_wdata <= request_middle.wdata;
      sram_bist_bm    <= request_middle.bm;
      sel_pin         <= request_middle.sel;
    end
  end

  // --------------------------------------------------------------------------
  // Read-data return
  // --------------------------------------------------------------------------

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (enable_capture),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (enable_return),
    .test_enable (test_mode),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_capture   <= '0;
      return_select <= '0;
    end else begin
      sel_capture   <= sel_pin;
      return_select <= 8'(capture_window) << sel_capture;
    end
  end

  // Operand isolation: a zero select holds every mux input at 0 outside
  // the test window, so functional reads never toggle the return tree.
  always_comb begin
    return_word = '0;
    for (int i = 0; i < 8; i++) begin
      return_word = return_word | (sram_rdata[i] & {64{return_select[i]}});
    end
  end

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n)
      bist_rdata <= '0;
    else
      bist_rdata <= return_word;
  end

endmodule
