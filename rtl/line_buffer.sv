// ============================================================================
// line_buffer.sv
// Raw line SRAM control and five-row column slice
// ============================================================================

module line_buffer
  import clew_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       advance,
  input  logic [LAT_LINE_BUFFER-1:0] stage_en,
  input  logic [LAT_LINE_BUFFER-1:0] stage_valid,
  input  logic                       in_valid,
  input  logic                       clear,
  input  config_t                    cfg,
  input  tag_t                       tag_in,
  input  logic [1:0][11:0]           pixel_in,
  output tag_t                       tag_out,
  output raw_slice_t                 slice_out,
  input  logic                       dir_valid,
  input  tag_t                       dir_tag,
  input  logic [1:0][1:0]            dir_value,
  output logic [3:0]                 sram_men,
  output logic [3:0]                 sram_wen,
  output logic [3:0]                 sram_ren,
  output logic [3:0][8:0]            sram_addr,
  output logic [3:0][63:0]           sram_wdata,
  output logic [3:0][63:0]           sram_bm,
  input  logic [3:0][63:0]           sram_rdata
);

  // Pending accesses are qualified by stage_en[1] and dir_valid, which the
  // pipeline control empties on an abort, so clear, the configuration and
  // the last stage valid are not needed here.
  logic unused;
  assign unused = ^{clear, cfg, stage_valid[2], dir_tag.first_col, dir_tag.last_col, dir_tag.row2, dir_tag.row3};

  // --------------------------------------------------------------------------
  // Row distances
  // --------------------------------------------------------------------------

  // SRAM (y - d) mod 4 holds input row y - d while input row y streams. A
  // read mask below is indexed by d mod 4, so bit 0 stands for row y - 4.
  function automatic logic [3:0] rows_read(input logic prime, input logic row2, input logic row3, input logic [1:0] flush);
    if (prime)
      return 4'b0000;
    if (row2)
      return 4'b0110;
    if (row3)
      return 4'b1110;
    if (flush == 2'd2)
      return 4'b1101;
    return 4'b1111;
  endfunction

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic [2:0] stage_clk;
  logic       writeback_clk;

  clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (stage_en[0]),
    .test_enable (test_mode),
    .gated_clk   (stage_clk[0])
  );

  clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (stage_en[1]),
    .test_enable (test_mode),
    .gated_clk   (stage_clk[1])
  );

  clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (stage_en[2]),
    .test_enable (test_mode),
    .gated_clk   (stage_clk[2])
  );

  clock_gate u_gate_writeback (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gated_clk   (writeback_clk)
  );

  // --------------------------------------------------------------------------
  // Direction write-back
  // --------------------------------------------------------------------------

  logic [1:0][1:0] writeback_even;
  logic [1:0][1:0] writeback_odd;
  logic [8:0]      writeback_pair;
  logic [1:0]      writeback_sram;
  logic            writeback_ready;
  logic            writeback_now;

  assign writeback_now = dir_valid & dir_tag.col[0] & ~dir_tag.prime & (dir_tag.flush != 2'd3);

  // A pair is ready for one advance after its odd beat. Depending on the
  // parity of the pipeline depth, its write slot is set up either by that
  // next advance or by the advance that brings the odd beat itself.
  always_ff @(posedge writeback_clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_even  <= '0;
      writeback_odd   <= '0;
      writeback_pair  <= '0;
      writeback_sram  <= '0;
      writeback_ready <= 1'b0;
    end else begin
      writeback_ready <= writeback_now;
      if (dir_valid & ~dir_tag.col[0])
        writeback_even <= dir_value;
      if (dir_valid & dir_tag.col[0]) begin
        writeback_odd  <= dir_value;
        writeback_pair <= dir_tag.col[9:1];
        writeback_sram <= dir_tag.row - 2'd2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 0: entry beat and SRAM slot set-up
  // --------------------------------------------------------------------------

  tag_t             tag_0;
  logic [1:0][11:0] pixel_0;
  tag_t             tag_1;
  logic [1:0][11:0] pixel_1;

  logic                  read_setup;
  logic                  write_setup;
  logic [1:0]            next_row;
  logic                  next_prime;
  logic                  next_row2;
  logic                  next_row3;
  logic [1:0]            next_flush;
  logic [8:0]            next_pair;
  logic [3:0]            next_rows;
  logic                  live_write;
  logic                  writeback_write;
  logic [1:0]            writeback_target;
  logic [8:0]            writeback_addr;
  logic [3:0]            read_hit;
  logic [3:0]            live_hit;
  logic [3:0]            writeback_hit;
  logic [3:0][11:0]      live_word;
  logic [3:0][1:0]       writeback_word;

  logic [3:0]            port_men;
  logic [3:0]            port_wen;
  logic [3:0]            port_ren;
  logic [3:0][8:0]       port_addr;
  logic [3:0][3:0][11:0] port_raw;
  logic [3:0][3:0][1:0]  port_dir;
  logic [3:0]            port_mask_raw;
  logic [3:0]            port_mask_dir;

  // An odd entry beat sets up the read of the next column pair, which the
  // next advance performs. An even entry beat sets up the write slot of the
  // pair just completed, performed by the advance after it.
  assign read_setup  = in_valid & tag_in.col[0];
  assign write_setup = in_valid & ~tag_in.col[0];

  // Class of the next beat, which starts the following line after a line end
  always_comb begin
    next_row   = tag_in.row;
    next_prime = tag_in.prime;
    next_row2  = tag_in.row2;
    next_row3  = tag_in.row3;
    next_flush = tag_in.flush;
    if (tag_in.last_col) begin
      next_row   = tag_in.row + 2'd1;
      next_prime = (tag_in.prime & (tag_in.row == 2'd0)) | (tag_in.flush == 2'd3);
      next_row2  = tag_in.prime & (tag_in.row == 2'd1);
      next_row3  = tag_in.row2;
      if (tag_in.flush == 2'd3)
        next_flush = 2'd0;
      else if (tag_in.flush != 2'd0)
        next_flush = tag_in.flush + 2'd1;
    end
  end

  assign next_pair = tag_in.last_col ? 9'd0 : tag_in.col[9:1] + 9'd1;
  assign next_rows = rows_read(next_prime, next_row2, next_row3, next_flush);

  assign live_write      = write_setup & stage_valid[0] & stage_valid[1] & (tag_0.flush == 2'd0);
  assign writeback_write = write_setup & ((writeback_ready & dir_valid) | writeback_now);

  assign live_word        = {pixel_0, pixel_1};
  assign writeback_word   = writeback_now ? {dir_value, writeback_even} : {writeback_odd, writeback_even};
  assign writeback_target = writeback_now ? 2'(dir_tag.row - 2'd2) : writeback_sram;
  assign writeback_addr   = writeback_now ? dir_tag.col[9:1] : writeback_pair;

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      tag_0   <= '0;
      pixel_0 <= '0;
    end else begin
      tag_0   <= tag_in;
      pixel_0 <= pixel_in;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_port
    assign read_hit[s]      = read_setup & next_rows[2'(next_row - 2'(s))];
    assign live_hit[s]      = live_write & (tag_0.row == 2'(s));
    assign writeback_hit[s] = writeback_write & (writeback_target == 2'(s));

    always_ff @(posedge stage_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        port_men[s]      <= 1'b0;
        port_wen[s]      <= 1'b0;
        port_ren[s]      <= 1'b0;
        port_addr[s]     <= '0;
        port_raw[s]      <= '0;
        port_dir[s]      <= '0;
        port_mask_raw[s] <= 1'b0;
        port_mask_dir[s] <= 1'b0;
      end else begin
        port_men[s] <= read_hit[s] | live_hit[s] | writeback_hit[s];
        port_wen[s] <= live_hit[s] | writeback_hit[s];
        port_ren[s] <= read_hit[s];
        if (read_hit[s])
          port_addr[s] <= next_pair;
        else if (live_hit[s])
          port_addr[s] <= tag_0.col[9:1];
        else if (writeback_hit[s])
          port_addr[s] <= writeback_addr;
        if (live_hit[s])
          port_raw[s] <= live_word;
        if (writeback_hit[s])
          port_dir[s] <= writeback_word;
        if (write_setup) begin
          port_mask_raw[s] <= live_hit[s];
          port_mask_dir[s] <= writeback_hit[s];
        end
      end
    end

    // SRAM pins. stage_en[1] is the advance of a pipeline that holds a
    // beat, so a slot set up before an abort is never carried out.
    assign sram_men[s]  = port_men[s] & stage_en[1];
    assign sram_wen[s]  = port_wen[s];
    assign sram_ren[s]  = port_ren[s];
    assign sram_addr[s] = port_addr[s];

    for (genvar p = 0; p < 4; p++) begin : g_pixel
      assign sram_wdata[s][16*p +: 16] = {2'b00, port_dir[s][p], port_raw[s][p]};
      assign sram_bm[s][16*p +: 16]    = {2'b00, {2{port_mask_dir[s]}}, {12{port_mask_raw[s]}}};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      tag_1   <= '0;
      pixel_1 <= '0;
    end else begin
      tag_1   <= tag_0;
      pixel_1 <= pixel_0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: column slice
  // --------------------------------------------------------------------------

  logic                       even_beat;
  logic [4:1][63:0]           stored_word;
  logic [4:0][1:0][11:0]      source;
  logic [1:0][1:0]            source_above;
  logic [4:1][1:0][11:0]      hold_pixel;
  logic [1:0][1:0]            hold_above;
  raw_slice_t                 slice;

  assign even_beat = ~tag_1.col[0];

  // The capture registers were loaded from the read two advances back. An
  // even beat takes the left half of each word and keeps the right half in
  // the hold registers for the odd beat, since the next read can land
  // before that beat advances.
  assign source[0] = pixel_1;

  for (genvar d = 1; d <= 4; d++) begin : g_source
    assign stored_word[d] = sram_rdata[2'(tag_1.row - 2'(d))];

    for (genvar j = 0; j < 2; j++) begin : g_column
      assign source[d][j] = even_beat ? stored_word[d][16*j +: 12] : hold_pixel[d][j];

      always_ff @(posedge stage_clk[2] or negedge rst_n) begin
        if (!rst_n)
          hold_pixel[d][j] <= '0;
        else if (even_beat)
          hold_pixel[d][j] <= stored_word[d][16*(j+2) +: 12];
      end
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_above
    assign source_above[j] = even_beat ? stored_word[3][16*j+12 +: 2] : hold_above[j];

    always_ff @(posedge stage_clk[2] or negedge rst_n) begin
      if (!rst_n)
        hold_above[j] <= '0;
      else if (even_beat)
        hold_above[j] <= stored_word[3][16*(j+2)+12 +: 2];
    end
  end

  // Vertical mirroring
  always_comb begin
    slice = '0;

    if (tag_1.prime | tag_1.row2)
      slice.pixel[0] = source[0];
    else if (tag_1.row3)
      slice.pixel[0] = source[2];
    else
      slice.pixel[0] = source[4];

    if (tag_1.prime)
      slice.pixel[1] = source[0];
    else if (tag_1.row2)
      slice.pixel[1] = source[1];
    else
      slice.pixel[1] = source[3];

    if (tag_1.prime)
      slice.pixel[2] = source[0];
    else if (tag_1.flush == 2'd3)
      slice.pixel[2] = source[4];
    else
      slice.pixel[2] = source[2];

    if (tag_1.prime)
      slice.pixel[3] = source[0];
    else if (tag_1.flush == 2'd2)
      slice.pixel[3] = source[3];
    else
      slice.pixel[3] = source[1];

    if (tag_1.flush == 2'd1 || tag_1.flush == 2'd3)
      slice.pixel[4] = source[2];
    else if (tag_1.flush == 2'd2)
      slice.pixel[4] = source[4];
    else
      slice.pixel[4] = source[0];

    if (!(tag_1.prime | tag_1.row2))
      slice.above_dir = source_above;
  end

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      tag_out   <= '0;
      slice_out <= '0;
    end else begin
      tag_out   <= tag_1;
      slice_out <= slice;
    end
  end

endmodule
