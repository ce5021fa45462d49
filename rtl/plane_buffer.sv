// ============================================================================
// plane_buffer.sv
// Green and color-difference plane line buffers
// ============================================================================

module plane_buffer
  import clew_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        advance,
  input  logic [LAT_PLANE_BUFFER-1:0] stage_en,
  input  logic [LAT_PLANE_BUFFER-1:0] stage_valid,
  input  logic                        in_valid,
  input  logic                        clear,
  input  config_t                     cfg,
  input  tag_t                        tag_in,
  input  plane_t [1:0]                plane_in,
  output tag_t                        tag_out,
  output plane_column_t [1:0]         column_out,
  output logic [3:0]                  sram_men,
  output logic [3:0]                  sram_wen,
  output logic [3:0]                  sram_ren,
  output logic [3:0][8:0]             sram_addr,
  output logic [3:0][63:0]            sram_wdata,
  output logic [3:0][63:0]            sram_bm,
  input  logic [3:0][63:0]            sram_rdata
);

  // Pending accesses are qualified by stage_en[1], which the pipeline
  // control empties on an abort, so these inputs are not needed here.
  logic unused;
  assign unused = ^{advance, clear, cfg, stage_valid[2]};

  // SRAM numbering of the ports
  localparam int GREEN = 0;
  localparam int CDIFF = 2;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic [2:0] stage_clk;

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

  // --------------------------------------------------------------------------
  // Stage 0: entry beat and SRAM slot set-up
  // --------------------------------------------------------------------------

  tag_t          tag_0;
  plane_t [1:0]  plane_0;
  tag_t          tag_1;
  plane_t [1:0]  plane_1;

  logic             read_setup;
  logic             write_setup;
  logic             next_parity;
  logic             next_prime;
  logic             next_row2;
  logic             next_row3;
  logic [8:0]       next_pair;
  logic             read_above;
  logic             read_oldest;
  logic [1:0]       read_hit;
  logic             live_write;
  logic [1:0]       live_hit;
  logic [3:0][13:0] green_word;
  logic [3:0][12:0] cdiff_word;

  logic [3:0]       port_men;
  logic [3:0]       port_wen;
  logic [3:0]       port_ren;
  logic [8:0]       green_addr;
  logic [8:0]       cdiff_addr;
  logic [3:0][13:0] green_data;
  logic [3:0][12:0] cdiff_data;

  // Plane row n is held by SRAM pair n mod 2. With input row y streaming,
  // the pair y mod 2 holds plane row y - 4 and takes the live row y - 2, and
  // the other pair holds row y - 3.
  assign read_setup  = in_valid & tag_in.col[0];
  assign write_setup = in_valid & ~tag_in.col[0];

  // Class of the next beat, which starts the following line after a line end
  always_comb begin
    next_parity = tag_in.row[0];
    next_prime  = tag_in.prime;
    next_row2   = tag_in.row2;
    next_row3   = tag_in.row3;
    if (tag_in.last_col) begin
      next_parity = ~tag_in.row[0];
      next_prime  = (tag_in.prime & (tag_in.row == 2'd0)) | (tag_in.flush == 2'd3);
      next_row2   = tag_in.prime & (tag_in.row == 2'd1);
      next_row3   = tag_in.row2;
    end
  end

  assign next_pair   = tag_in.last_col ? 9'd0 : tag_in.col[9:1] + 9'd1;
  assign read_above  = ~(next_prime | next_row2);
  assign read_oldest = read_above & ~next_row3;

  assign read_hit[0] = read_setup & (next_parity ? read_above : read_oldest);
  assign read_hit[1] = read_setup & (next_parity ? read_oldest : read_above);

  assign live_write  = write_setup & stage_valid[0] & stage_valid[1] & ~tag_0.prime & (tag_0.flush != 2'd3);
  assign live_hit[0] = live_write & ~tag_0.row[0];
  assign live_hit[1] = live_write & tag_0.row[0];

  for (genvar j = 0; j < 2; j++) begin : g_word
    assign green_word[j]   = {plane_1[j].dir, plane_1[j].green};
    assign green_word[j+2] = {plane_0[j].dir, plane_0[j].green};
    assign cdiff_word[j]   = plane_1[j].known;
    assign cdiff_word[j+2] = plane_0[j].known;
  end

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      tag_0      <= '0;
      plane_0    <= '0;
      port_men   <= '0;
      port_wen   <= '0;
      port_ren   <= '0;
      green_addr <= '0;
      cdiff_addr <= '0;
      green_data <= '0;
      cdiff_data <= '0;
    end else begin
      tag_0    <= tag_in;
      plane_0  <= plane_in;
      port_men <= {read_hit | live_hit, read_hit | live_hit};
      port_wen <= {live_hit, live_hit};
      port_ren <= {read_hit, read_hit};
      if (|read_hit) begin
        green_addr <= next_pair;
        cdiff_addr <= next_pair;
      end else if (live_write) begin
        green_addr <= tag_0.col[9:1];
        cdiff_addr <= tag_0.col[9:1];
      end
      if (live_write) begin
        green_data <= green_word;
        cdiff_data <= cdiff_word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM pins
  // --------------------------------------------------------------------------

  // Each plane pair shares its address and data registers, because only one
  // SRAM of a pair is written in a slot and both are read at one address.
  assign sram_men = port_men & {4{stage_en[1]}};
  assign sram_wen = port_wen;
  assign sram_ren = port_ren;
  assign sram_bm  = '1;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign sram_addr[GREEN+p] = green_addr;
    assign sram_addr[CDIFF+p] = cdiff_addr;

    for (genvar x = 0; x < 4; x++) begin : g_pixel
      assign sram_wdata[GREEN+p][16*x +: 16] = {2'b00, green_data[x]};
      assign sram_wdata[CDIFF+p][16*x +: 16] = {3'b000, cdiff_data[x]};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1
  // --------------------------------------------------------------------------

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      tag_1   <= '0;
      plane_1 <= '0;
    end else begin
      tag_1   <= tag_0;
      plane_1 <= plane_0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: plane column
  // --------------------------------------------------------------------------

  logic                 even_beat;
  logic                 parity;
  logic [2:1][63:0]     green_stored;
  logic [2:1][63:0]     cdiff_stored;
  plane_t [2:0][1:0]    source;
  plane_t [2:1][1:0]    hold;
  plane_column_t [1:0]  column;

  assign even_beat = ~tag_1.col[0];
  assign parity    = tag_1.row[0];

  // Source 1 is plane row y - 3, source 2 is row y - 4 and source 0 is the
  // live row y - 2. An even beat takes the left half of each captured word
  // and keeps the right half for the odd beat.
  assign source[0]       = plane_1;
  assign green_stored[1] = parity ? sram_rdata[GREEN] : sram_rdata[GREEN+1];
  assign cdiff_stored[1] = parity ? sram_rdata[CDIFF] : sram_rdata[CDIFF+1];
  assign green_stored[2] = parity ? sram_rdata[GREEN+1] : sram_rdata[GREEN];
  assign cdiff_stored[2] = parity ? sram_rdata[CDIFF+1] : sram_rdata[CDIFF];

  for (genvar d = 1; d <= 2; d++) begin : g_source
    for (genvar j = 0; j < 2; j++) begin : g_column
      plane_t stored;
      plane_t stored_right;

      assign stored.green       = green_stored[d][16*j +: 12];
      assign stored.dir         = green_stored[d][16*j+12 +: 2];
      assign stored.known       = cdiff_stored[d][16*j +: 13];
      assign stored_right.green = green_stored[d][16*(j+2) +: 12];
      assign stored_right.dir   = green_stored[d][16*(j+2)+12 +: 2];
      assign stored_right.known = cdiff_stored[d][16*(j+2) +: 13];

      assign source[d][j] = even_beat ? stored : hold[d][j];

      always_ff @(posedge stage_clk[2] or negedge rst_n) begin
        if (!rst_n)
          hold[d][j] <= '0;
        else if (even_beat)
          hold[d][j] <= stored_right;
      end
    end
  end

  // Plane mirroring at output rows 0 and H-1
  for (genvar j = 0; j < 2; j++) begin : g_mirror
    always_comb begin
      if (tag_1.prime | tag_1.row2 | tag_1.row3) begin
        column[j].green[0] = source[0][j].green;
        column[j].known[0] = source[0][j].known;
      end else begin
        column[j].green[0] = source[2][j].green;
        column[j].known[0] = source[2][j].known;
      end

      if (tag_1.prime | tag_1.row2) begin
        column[j].green[1] = source[0][j].green;
        column[j].known[1] = source[0][j].known;
        column[j].dir      = DIR_BLEND;
      end else begin
        column[j].green[1] = source[1][j].green;
        column[j].known[1] = source[1][j].known;
        column[j].dir      = source[1][j].dir;
      end

      if (tag_1.flush == 2'd3) begin
        column[j].green[2] = source[2][j].green;
        column[j].known[2] = source[2][j].known;
      end else begin
        column[j].green[2] = source[0][j].green;
        column[j].known[2] = source[0][j].known;
      end
    end
  end

  always_ff @(posedge stage_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      tag_out    <= '0;
      column_out <= '0;
    end else begin
      tag_out    <= tag_1;
      column_out <= column;
    end
  end

endmodule
