// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  MAX_LENGTH   = 1024;
  localparam int  CHECKED_BITS = 96;
  localparam real PERIOD_NS    = 40.0;

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b1;
  logic [15:0] scan_in   = '0;
  wire  [15:0] scan_out;

  // Functional inputs held at 0
  logic [11:0] pixel     = '0;
  logic [63:0] wide      = '0;

  clew_dms dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (1'b0),
    .in_ready   (),
    .in_sof     (1'b0),
    .in_eol     (1'b0),
    .in_eof     (1'b0),
    .in_cfg     (1'b0),
    .in_pixel0  (pixel),
    .in_pixel1  (pixel),
    .in_error   (),
    .out_valid  (),
    .out_ready  (1'b0),
    .out_sof    (),
    .out_eol    (),
    .out_eof    (),
    .out_red0   (),
    .out_green0 (),
    .out_blue0  (),
    .out_red1   (),
    .out_green1 (),
    .out_blue1  (),
    .bist_en    (1'b0),
    .bist_men   (8'd0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  (9'd0),
    .bist_wdata (wide),
    .bist_bm    (wide),
    .bist_sel   (3'd0),
    .bist_rdata ()
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int          length   [CHAINS];
  bit          pattern  [CHAINS][MAX_LENGTH + CHECKED_BITS + 1];
  int          checked  [CHAINS];
  int          wrong    [CHAINS];
  int          unknown  [CHAINS];
  int          first_bad[CHAINS];
  int          longest  = 0;
  int          failures = 0;
  int unsigned state;
  int          value;

  initial begin
    // Chain lengths
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) || value < 1 || value > MAX_LENGTH) begin
        $display("FAIL: no usable +length%0d", c);
        $finish;
      end
      length[c] = value;
      if (length[c] > longest)
        longest = length[c];
    end

    // Fixed 0011 lead-in, then a pseudo-random sequence for each chain
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h2545_F491 ^ (c * 32'h9E37_79B9);
      for (int t = 1; t <= longest + CHECKED_BITS; t++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c][t] = t <= 4 ? (t > 2) : state[7];
      end
      checked[c]   = 0;
      wrong[c]     = 0;
      unknown[c]   = 0;
      first_bad[c] = -1;
    end

    // Bit t enters at edge t and reaches scan_out after edge t + length - 1
    for (int t = 1; t <= longest + CHECKED_BITS; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern[c][t];
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      for (int c = 0; c < CHAINS; c++) begin
        if (t < length[c])
          continue;
        checked[c]++;
        if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
          unknown[c]++;
          if (first_bad[c] < 0)
            first_bad[c] = t;
        end else if (scan_out[c] !== pattern[c][t - length[c] + 1]) begin
          wrong[c]++;
          if (first_bad[c] < 0)
            first_bad[c] = t;
        end
      end
    end

    // Verdict for each chain
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d length %0d: %0d bits checked, %0d wrong, %0d unknown", c, length[c],
               checked[c], wrong[c], unknown[c]);
      if (wrong[c] != 0 || unknown[c] != 0 || checked[c] < CHECKED_BITS) begin
        failures++;
        $display("FAIL: chain %0d breaks, first bad bit after edge %0d", c, first_bad[c]);
      end
    end
    if (failures == 0)
      $display("scan_shift_tb: PASS, %0d clocks", longest + CHECKED_BITS);
    else
      $display("scan_shift_tb: FAIL, %0d chains break", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #((MAX_LENGTH + CHECKED_BITS + 10) * PERIOD_NS);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
