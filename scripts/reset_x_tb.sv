// ============================================================================
// reset_x_tb.sv
// Four-state reset run with random SRAM contents
// ============================================================================

`timescale 1ns / 10ps

module reset_x_tb;

  localparam real PERIOD_NS     = 8.333;
  localparam int  RESET_CYCLES  = 2;
  localparam int  WIDTH         = 128;
  localparam int  BEATS         = WIDTH / 2;
  localparam int  GOOD_LINES    = 4;
  localparam int  WAIT_LIMIT    = 2000;
  localparam int  REPORT_LIMIT  = 10;

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b1;
  logic        in_valid   = 1'b0;
  logic        in_sof     = 1'b0;
  logic        in_eol     = 1'b0;
  logic        in_eof     = 1'b0;
  logic        in_cfg     = 1'b0;
  logic [11:0] in_pixel0  = '0;
  logic [11:0] in_pixel1  = '0;
  logic [63:0] wide       = '0;
  wire         in_ready;
  wire         in_error;
  wire         out_valid;
  wire         out_sof;
  wire         out_eol;
  wire         out_eof;
  wire  [11:0] out_red0;
  wire  [11:0] out_green0;
  wire  [11:0] out_blue0;
  wire  [11:0] out_red1;
  wire  [11:0] out_green1;
  wire  [11:0] out_blue1;
  wire  [63:0] bist_rdata;
  wire  [15:0] scan_out;

  clew_dms dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_sof     (in_sof),
    .in_eol     (in_eol),
    .in_eof     (in_eof),
    .in_cfg     (in_cfg),
    .in_pixel0  (in_pixel0),
    .in_pixel1  (in_pixel1),
    .in_error   (in_error),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_sof    (out_sof),
    .out_eol    (out_eol),
    .out_eof    (out_eof),
    .out_red0   (out_red0),
    .out_green0 (out_green0),
    .out_blue0  (out_blue0),
    .out_red1   (out_red1),
    .out_green1 (out_green1),
    .out_blue1  (out_blue1),
    .bist_en    (1'b0),
    .bist_men   (8'd0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  (9'd0),
    .bist_wdata (wide),
    .bist_bm    (wide),
    .bist_sel   (3'd0),
    .bist_rdata (bist_rdata)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Random SRAM contents
  // ==========================================================================

  int unsigned seed = 1;

  // The read register of each model is filled too, since A_DOUT shows it
  // before the first read.
  `define FILL_SRAM(model) \
    for (int a = 0; a < 512; a++) \
      model.memory[a] = {$urandom, $urandom}; \
    model.dr_r = {$urandom, $urandom};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("SRAM contents filled at random, seed %0d", seed);
    void'($urandom(seed));
    `FILL_SRAM(dut.\u_raw0.u_macro .kit_macro.i_SRAM_1P_behavioral_bm_bist)
    `FILL_SRAM(dut.\u_raw1.u_macro .kit_macro.i_SRAM_1P_behavioral_bm_bist)
    `FILL_SRAM(dut.\u_raw2.u_macro .kit_macro.i_SRAM_1P_behavioral_bm_bist)
    `FILL_SRAM(dut.\u_raw3.u_macro .kit_macro.i_SRAM_1P_behavioral_bm_bist)
    `FILL_SRAM(dut.\u_green0.u_macro .kit_macro.i_SRAM_1P_behavioral_bm_bist)
    `FILL_SRAM(dut.\u_green1.u_macro .kit_macro.i_SRAM_1P_behavioral_bm_bist)
    `FILL_SRAM(dut.\u_cdiff0.u_macro .kit_macro.i_SRAM_1P_behavioral_bm_bist)
    `FILL_SRAM(dut.\u_cdiff1.u_macro .kit_macro.i_SRAM_1P_behavioral_bm_bist)
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  bit judging       = 1'b0;
  int unknown_count = 0;
  int rdata_count   = 0;
  int data_unknown  = 0;
  int error_pulses  = 0;
  int out_beats     = 0;
  int sof_count     = 0;
  int eol_count     = 0;
  int eof_count     = 0;
  int failures      = 0;

  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  task automatic flag(input string name, input logic value);
    if (unknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT)
        $display("FAIL: %s is %b at %0.1f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (judging) begin
      flag("in_ready", in_ready);
      flag("in_error", in_error);
      flag("out_valid", out_valid);
      flag("out_sof", out_sof);
      flag("out_eol", out_eol);
      flag("out_eof", out_eof);
      if (bist_rdata !== 64'd0) begin
        rdata_count++;
        if (rdata_count <= REPORT_LIMIT)
          $display("FAIL: bist_rdata is %h outside memory test at %0.1f ns", bist_rdata, $realtime);
      end
      if (in_error === 1'b1)
        error_pulses++;
      if (out_valid === 1'b1) begin
        out_beats++;
        sof_count += out_sof === 1'b1;
        eol_count += out_eol === 1'b1;
        eof_count += out_eof === 1'b1;
        // Reduction rather than $isunknown, which Icarus gets wrong on this
        // concatenation
        if (unknown(^{out_red0, out_green0, out_blue0, out_red1, out_green1, out_blue1}))
          data_unknown++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // One beat, offered at a falling edge and held until it is taken
  task automatic send(input bit cfg, input bit sof, input bit eol, input bit eof,
                      input logic [11:0] pixel0, input logic [11:0] pixel1);
    int waited;
    @(negedge clk);
    in_valid  = 1'b1;
    in_cfg    = cfg;
    in_sof    = sof;
    in_eol    = eol;
    in_eof    = eof;
    in_pixel0 = pixel0;
    in_pixel1 = pixel1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("FAIL: in_ready stayed low for %0d clocks at %0.1f ns", WAIT_LIMIT, $realtime);
        $finish;
      end
    end while (in_ready !== 1'b1);
  endtask

  task automatic pause(input int cycles);
    @(negedge clk);
    in_valid = 1'b0;
    in_sof   = 1'b0;
    in_eol   = 1'b0;
    in_eof   = 1'b0;
    in_cfg   = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic frame(input int lines);
    for (int y = 0; y < lines; y++)
      for (int k = 0; k < BEATS; k++)
        send(1'b0, y == 0 && k == 0, k == BEATS - 1, y == lines - 1 && k == BEATS - 1,
             12'($urandom), 12'($urandom));
    pause(4);
  endtask

  // Waits until the output has been quiet for a stretch
  task automatic drain();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 50) begin
      @(negedge clk);
      quiet = out_valid === 1'b1 ? 0 : quiet + 1;
      waited++;
      if (waited > 4 * WAIT_LIMIT) begin
        $display("FAIL: output did not drain at %0.1f ns", $realtime);
        $finish;
      end
    end
  endtask

  initial begin
    // Reset at the minimum length from an unknown start
    repeat (3) @(posedge clk);
    #(0.1 * PERIOD_NS);
    rst_n = 1'b0;
    @(negedge clk);
    judging = 1'b1;
    #(RESET_CYCLES * PERIOD_NS);
    rst_n = 1'b1;
    $display("reset released at %0.1f ns", $realtime);

    // Minimum width, then short frames and a good one, twice
    send(1'b1, 1'b0, 1'b0, 1'b0, 12'h001, 12'(WIDTH));
    pause(4);
    for (int round = 0; round < 2; round++) begin
      for (int lines = 1; lines <= 3; lines++)
        frame(lines);
      frame(GOOD_LINES);
      drain();
    end
    pause(20);

    $display("summary: %0d in_error pulses, %0d output beats, %0d out_sof, %0d out_eol, %0d out_eof",
             error_pulses, out_beats, sof_count, eol_count, eof_count);
    $display("summary: %0d output beats with an unknown pixel", data_unknown);
    if (unknown_count) begin
      $display("FAIL: %0d unknown control output samples after reset", unknown_count);
      failures++;
    end
    if (rdata_count) begin
      $display("FAIL: bist_rdata not 0 in %0d samples", rdata_count);
      failures++;
    end
    if (error_pulses != 6) begin
      $display("FAIL: %0d in_error pulses for 6 short frames", error_pulses);
      failures++;
    end
    if (out_beats != 2 * GOOD_LINES * BEATS || sof_count != 2 || eof_count != 2
        || eol_count != 2 * GOOD_LINES) begin
      $display("FAIL: output of the two good frames is not %0d beats in %0d lines",
               2 * GOOD_LINES * BEATS, 2 * GOOD_LINES);
      failures++;
    end
    if (failures == 0)
      $display("reset_x_tb: PASS");
    else
      $display("reset_x_tb: FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(20000 * PERIOD_NS);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
