// ============================================================================
// clew_dms_tb.sv
// Self-checking top-level testbench of Clew-DMS
// ============================================================================

`timescale 1ns / 1ps

module clew_dms_tb;

  // ==========================================================================
  // Sizes, codes and register map
  // ==========================================================================

  localparam int CASE_WORDS     = 1 << 18;
  localparam int CASE_BEATS     = 1 << 18;
  localparam int STIM_WORDS     = 1 << 18;
  localparam int EXPECT_BEATS   = 1 << 18;
  localparam int MAX_CASES      = 32;
  localparam int MAX_FRAMES     = 512;
  localparam int MAX_RUN_FRAMES = 512;
  localparam int MAX_OPS        = 512;
  localparam int MAX_LINE_BEATS = 1024;

  localparam logic [31:0] FILL_WORD = 32'hFFFF_FFFF;
  localparam logic [79:0] FILL_BEAT = {80{1'b1}};

  localparam logic [11:0] ADDRESS_PHASE         = 12'h000;
  localparam logic [11:0] ADDRESS_WIDTH         = 12'h001;
  localparam logic [11:0] ADDRESS_DIR_THRESHOLD = 12'h002;
  localparam logic [11:0] ADDRESS_FC_THRESHOLD  = 12'h003;

  localparam logic [1:0]  RESET_PHASE         = 2'd0;
  localparam logic [11:0] RESET_WIDTH         = 12'd1920;
  localparam logic [11:0] RESET_DIR_THRESHOLD = 12'd64;
  localparam logic [11:0] RESET_FC_THRESHOLD  = 12'd32;

  // Latency bound in line times and clocks
  localparam int LATENCY_LINES  = 4;
  localparam int LATENCY_CLOCKS = 32;

  // In-error pulse, sampled this many edges after the accepting edge
  localparam int ERROR_DELAY = 3;

  // Memory test timing in cycles. in_ready is a register behind the staged
  // bist_en, so it may stay high in the first cycles of memory test; three
  // are allowed and the run prints how many were used.
  localparam int BIST_READ_LATENCY = 6;
  localparam int BIST_ENTRY_GRACE  = 3;
  localparam int BIST_EXIT_HOLD    = 5;
  localparam int BIST_RDATA_QUIET  = 8;

  // Reset synchronizer depth plus the one cycle of port hold-off
  localparam int RESET_HOLDOFF = 3;

  typedef struct packed {
    logic [1:0]  phase;
    logic [11:0] width;
    logic [11:0] dir_threshold;
    logic [11:0] fc_threshold;
  } registers_t;

  typedef struct {
    registers_t  shadow;
    logic [11:0] frame_width;
    bit          in_frame;
    int          line;
    int          beat;
  } tracker_t;

  typedef enum int {
    BEAT_CONFIG,
    BEAT_BAD_CONFIG,
    BEAT_CONFIG_ABORT,
    BEAT_IGNORED,
    BEAT_SOF_ABORT,
    BEAT_PIXEL,
    BEAT_FLAG_ABORT,
    BEAT_SHORT_ABORT,
    BEAT_FRAME_END
  } beat_kind_t;

  typedef enum int {
    ABORT_NONE,
    ABORT_EOL_EARLY,
    ABORT_EOL_MISSING,
    ABORT_SOF_INSIDE,
    ABORT_CONFIG_INSIDE,
    ABORT_EOF_EARLY,
    ABORT_TRUNCATE
  } abort_t;

  typedef enum int {
    READY_HIGH,
    READY_TOGGLE,
    READY_RANDOM,
    READY_HOLD,
    READY_LONE,
    READY_SWEEP,
    READY_LOW
  } ready_mode_t;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b1;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [15:0] scan_in     = '0;
  wire  [15:0] scan_out;

  logic        in_valid    = 1'b0;
  wire         in_ready;
  logic        in_sof      = 1'b0;
  logic        in_eol      = 1'b0;
  logic        in_eof      = 1'b0;
  logic        in_cfg      = 1'b0;
  logic [11:0] in_pixel0   = '0;
  logic [11:0] in_pixel1   = '0;
  wire         in_error;

  wire         out_valid;
  logic        out_ready   = 1'b1;
  wire         out_sof;
  wire         out_eol;
  wire         out_eof;
  wire  [11:0] out_red0;
  wire  [11:0] out_green0;
  wire  [11:0] out_blue0;
  wire  [11:0] out_red1;
  wire  [11:0] out_green1;
  wire  [11:0] out_blue1;

  logic        bist_en     = 1'b0;
  logic [7:0]  bist_men    = '0;
  logic        bist_wen    = 1'b0;
  logic        bist_ren    = 1'b0;
  logic [8:0]  bist_addr   = '0;
  logic [63:0] bist_wdata  = '0;
  logic [63:0] bist_bm     = '0;
  logic [2:0]  bist_sel    = '0;
  wire  [63:0] bist_rdata;

  clew_dms dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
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
    .out_ready  (out_ready),
    .out_sof    (out_sof),
    .out_eol    (out_eol),
    .out_eof    (out_eof),
    .out_red0   (out_red0),
    .out_green0 (out_green0),
    .out_blue0  (out_blue0),
    .out_red1   (out_red1),
    .out_green1 (out_green1),
    .out_blue1  (out_blue1),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_bm    (bist_bm),
    .bist_sel   (bist_sel),
    .bist_rdata (bist_rdata)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Run options
  string       test_name   = "workload";
  string       case_dir    = "tests/cases";
  string       case_list   = "";
  int          refine_passes = 0;
  real         period_ns   = 8.333;
  int unsigned seed        = 1;
  longint      cycle_limit = 400000;
  bit          clock_on    = 1'b0;
  bit          judging     = 1'b0;

  // Loaded case files
  logic [31:0] case_in  [CASE_WORDS];
  logic [79:0] case_out [CASE_BEATS];
  string       case_name      [MAX_CASES];
  int          case_in_base   [MAX_CASES];
  int          case_in_count  [MAX_CASES];
  int          case_out_base  [MAX_CASES];
  int          case_out_count [MAX_CASES];
  int          case_count     = 0;
  int          case_in_used   = 0;
  int          case_out_used  = 0;

  // Good frames of the loaded cases
  int          frame_case      [MAX_FRAMES];
  registers_t  frame_config    [MAX_FRAMES];
  int          frame_in_first  [MAX_FRAMES];
  int          frame_lines     [MAX_FRAMES];
  int          frame_out_first [MAX_FRAMES];
  int          frame_count     = 0;

  // Stimulus, one word and gap per beat
  logic [31:0] stim_word   [STIM_WORDS];
  int          stim_gap    [STIM_WORDS];
  int          stim_frame  [STIM_WORDS];
  longint      stim_accept [STIM_WORDS];
  int          stim_count  = 0;

  // Expected output beats
  logic [79:0] expect_beat   [EXPECT_BEATS];
  int          expect_source [EXPECT_BEATS];
  int          expect_frame  [EXPECT_BEATS];
  int          expect_row    [EXPECT_BEATS];
  int          expect_column [EXPECT_BEATS];
  int          place_row     = 0;
  int          place_beat    = 0;
  int          expect_count  = 0;
  int          expect_ptr    = 0;
  int          expect_last_good = -1;

  // Frames of this run
  int          run_frame_count     = 0;
  int          run_frame_width     [MAX_RUN_FRAMES];
  int          run_frame_lines     [MAX_RUN_FRAMES];
  int          run_frame_expect_end[MAX_RUN_FRAMES];
  longint      run_frame_first_in  [MAX_RUN_FRAMES];
  longint      run_frame_line_time [MAX_RUN_FRAMES];
  longint      run_frame_worst     [MAX_RUN_FRAMES];
  int          latency_checked     = 0;
  int          latency_skipped     = 0;

  // Last acceptance of each beat position, with its frame and line
  longint      position_cycle [MAX_LINE_BEATS];
  int          position_frame [MAX_LINE_BEATS];
  int          position_line  [MAX_LINE_BEATS];

  // Builder view of the shadow registers
  registers_t  build_shadow;
  int          build_errors = 0;

  // Driver
  int          drive_index = -1;
  bit          abandon     = 1'b0;
  bit          junk_offers = 1'b0;
  int unsigned rng_stim    = 32'h1234_5678;
  int unsigned rng_ready   = 32'h8765_4321;
  int unsigned rng_junk    = 32'h0bad_cafe;

  // Monitor
  longint      cycle          = 0;
  bit          in_taken       = 1'b0;
  int          taken_index    = -1;
  int          accepted_count = 0;
  int          accepted_last  = -1;
  tracker_t    tracker;
  logic [ERROR_DELAY-1:0] error_due = '0;
  int          tracked_errors  = 0;
  int          observed_errors = 0;
  int          since_reset     = 0;
  bit          reset_event     = 1'b0;
  bit          prev_out_valid  = 1'b0;
  bit          prev_out_ready  = 1'b0;
  logic [78:0] prev_out_beat   = '0;
  bit          drain_pending   = 1'b0;
  longint      drain_start     = 0;
  longint      last_ready_low  = -1;
  longint      last_out_fire   = 0;
  longint      last_eol_fire   = -1;
  bit          out_line_open   = 1'b0;
  bit          check_out_lines = 1'b0;
  bit          check_quiet     = 1'b0;
  int          out_beats       = 0;
  int          fail_count      = 0;
  int          fail_limit      = 8;

  // Throughput of the first frame of the run
  longint      rate_sof_cycle = -1;
  longint      rate_eof_cycle = -1;
  int          rate_beats     = 0;

  // Memory test monitor and scoreboard
  int          bist_high_count = 0;
  int          bist_low_count  = 1000;
  int          bist_ready_lag  = 0;
  bit          bist_seen       = 1'b0;
  bit          read_due_valid [32];
  logic [63:0] read_due_data  [32];
  longint      read_due_cycle [32];
  int          reads_checked   = 0;
  logic [63:0] sram_model [8][512];
  bit          sram_known [8][512];

  // Memory test operations of one session
  int          op_count = 0;
  bit          op_write [MAX_OPS];
  bit          op_read  [MAX_OPS];
  logic [7:0]  op_men   [MAX_OPS];
  logic [8:0]  op_addr  [MAX_OPS];
  logic [63:0] op_data  [MAX_OPS];
  logic [63:0] op_mask  [MAX_OPS];
  logic [2:0]  op_sel   [MAX_OPS];

  // out_ready generator
  ready_mode_t ready_mode   = READY_HIGH;
  int          ready_hold   = 0;
  bit          ready_level  = 1'b1;
  bit          lone_prev    = 1'b0;
  int          sweep_offset = 0;
  longint      sweep_eol    = -1;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string message);
    fail_count++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (fail_count >= fail_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic finish_run();
    if (tracked_errors != observed_errors)
      fail($sformatf("in_error pulses: %0d expected, %0d seen", tracked_errors, observed_errors));
    if (build_errors != tracked_errors)
      fail($sformatf("bench fault: %0d malformed beats built, %0d tracked", build_errors, tracked_errors));
    $display("summary: %0d output beats, %0d expected, %0d in_error pulses, %0d memory reads checked",
             out_beats, expect_count, observed_errors, reads_checked);
    $display("summary: latency checked on %0d frames, skipped on %0d frames with out_ready low",
             latency_checked, latency_skipped);
    $display("FIGURE cycles %0d", cycle);
    if (fail_count != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int stim_random(input int range);
    return int'(next_random(rng_stim) % range);
  endfunction

  // ==========================================================================
  // Stream protocol tracker
  // ==========================================================================

  function automatic registers_t reset_registers();
    registers_t r;
    r.phase         = RESET_PHASE;
    r.width         = RESET_WIDTH;
    r.dir_threshold = RESET_DIR_THRESHOLD;
    r.fc_threshold  = RESET_FC_THRESHOLD;
    return r;
  endfunction

  function automatic bit legal_width(input logic [11:0] value);
    return value >= 12'd128 && value <= 12'd2048 && value[1:0] == 2'b00;
  endfunction

  function automatic bit write_register(inout registers_t r, input logic [11:0] address,
                                        input logic [11:0] value);
    case (address)
      ADDRESS_PHASE: r.phase = value[1:0];
      ADDRESS_WIDTH: begin
        if (!legal_width(value))
          return 1'b0;
        r.width = value;
      end
      ADDRESS_DIR_THRESHOLD: r.dir_threshold = value;
      ADDRESS_FC_THRESHOLD:  r.fc_threshold = value;
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic void tracker_reset(inout tracker_t t);
    t.shadow      = reset_registers();
    t.frame_width = RESET_WIDTH;
    t.in_frame    = 1'b0;
    t.line        = 0;
    t.beat        = 0;
  endfunction

  function automatic bit is_error(input beat_kind_t kind);
    return kind == BEAT_BAD_CONFIG || kind == BEAT_CONFIG_ABORT || kind == BEAT_SOF_ABORT
        || kind == BEAT_FLAG_ABORT || kind == BEAT_SHORT_ABORT;
  endfunction

  // Classifies one accepted beat; line and beat give its place in the frame
  function automatic beat_kind_t track_beat(inout tracker_t t, input logic [31:0] word,
                                            output int line, output int beat);
    bit legal;
    bit last;
    line = t.line;
    beat = t.beat;

    // Configuration word
    if (word[31]) begin
      legal = write_register(t.shadow, word[11:0], word[23:12]);
      if (t.in_frame) begin
        t.in_frame = 1'b0;
        return BEAT_CONFIG_ABORT;
      end
      return legal ? BEAT_CONFIG : BEAT_BAD_CONFIG;
    end

    // Frame start or stray beat
    if (!t.in_frame) begin
      if (!word[30])
        return BEAT_IGNORED;
      t.in_frame    = 1'b1;
      t.frame_width = t.shadow.width;
      t.line        = 0;
      t.beat        = 0;
      line          = 0;
      beat          = 0;
    end else if (word[30]) begin
      t.in_frame = 1'b0;
      return BEAT_SOF_ABORT;
    end

    // Line and frame flags
    last = t.beat == int'(t.frame_width) / 2 - 1;
    if (word[29] != last || (word[28] && !word[29])) begin
      t.in_frame = 1'b0;
      return BEAT_FLAG_ABORT;
    end
    if (word[29]) begin
      if (word[28]) begin
        t.in_frame = 1'b0;
        return t.line < 3 ? BEAT_SHORT_ABORT : BEAT_FRAME_END;
      end
      t.line = t.line + 1;
      t.beat = 0;
    end else begin
      t.beat = t.beat + 1;
    end
    return BEAT_PIXEL;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic logic [79:0] flag_beat(input bit sof, input bit eol, input bit eof);
    return {1'b0, sof, eol, eof, 76'd0};
  endfunction

  task automatic load_case(input string name);
    string in_path;
    string out_path;
    int    handle;
    int    base_in;
    int    base_out;
    if (case_count == MAX_CASES) begin
      fail("too many case files");
      return;
    end
    in_path  = {case_dir, "/", name, ".in.hex"};
    if (refine_passes > 0)
      out_path = $sformatf("%s/%s.p%0d.out.hex", case_dir, name, refine_passes);
    else
      out_path = {case_dir, "/", name, ".out.hex"};
    handle = $fopen(in_path, "r");
    if (handle == 0) begin
      fail({"missing case file ", in_path});
      return;
    end
    $fclose(handle);
    handle = $fopen(out_path, "r");
    if (handle == 0) begin
      fail({"missing case file ", out_path});
      return;
    end
    $fclose(handle);

    base_in  = case_in_used;
    base_out = case_out_used;
    $readmemh(in_path, case_in, base_in);
    $readmemh(out_path, case_out, base_out);
    while (case_in_used < CASE_WORDS && case_in[case_in_used] != FILL_WORD)
      case_in_used++;
    while (case_out_used < CASE_BEATS && case_out[case_out_used] != FILL_BEAT)
      case_out_used++;
    if (case_in_used >= CASE_WORDS - 1 || case_out_used >= CASE_BEATS - 1)
      fail("case files exceed the bench memories");

    case_name[case_count]      = name;
    case_in_base[case_count]   = base_in;
    case_in_count[case_count]  = case_in_used - base_in;
    case_out_base[case_count]  = base_out;
    case_out_count[case_count] = case_out_used - base_out;
    parse_case(case_count);
    case_count++;
  endtask

  // Splits a case into frames and checks that its expected beats follow its input
  task automatic parse_case(input int id);
    tracker_t   t;
    beat_kind_t kind;
    int         line;
    int         beat;
    int         out_pos;
    int         first;
    registers_t config_at_sof;
    int         received;
    int         count;
    int         width;
    int         frames_before;
    logic [79:0] beat_flags;
    tracker_reset(t);
    out_pos = case_out_base[id];
    first = -1;
    frames_before = frame_count;
    config_at_sof = t.shadow;
    for (int i = case_in_base[id]; i < case_in_base[id] + case_in_count[id]; i++) begin
      if (!t.in_frame && !case_in[i][31] && case_in[i][30]) begin
        first = i;
        config_at_sof = t.shadow;
      end
      kind  = track_beat(t, case_in[i], line, beat);
      width = int'(config_at_sof.width);
      case (kind)
        BEAT_FRAME_END: begin
          count = (line + 1) * width / 2;
          for (int j = 0; j < count; j++) begin
            beat_flags = flag_beat(j == 0, j % (width / 2) == width / 2 - 1, j == count - 1);
            if (case_out[out_pos + j][79:76] != beat_flags[79:76])
              fail($sformatf("case %s: expected beat %0d of the frame at word %0d has flags %b",
                             case_name[id], j, i - case_in_base[id], case_out[out_pos + j][79:76]));
          end
          if (frame_count < MAX_FRAMES) begin
            frame_case[frame_count]      = id;
            frame_config[frame_count]    = config_at_sof;
            frame_in_first[frame_count]  = first;
            frame_lines[frame_count]     = line + 1;
            frame_out_first[frame_count] = out_pos;
            frame_count++;
          end
          out_pos += count;
        end
        BEAT_CONFIG_ABORT, BEAT_SOF_ABORT, BEAT_FLAG_ABORT: begin
          // Full rows up to y-4, then the part of row y-3 received
          received = kind == BEAT_FLAG_ABORT ? beat + 1 : beat;
          if (line >= 4 || (line == 3 && received > 0)) begin
            count = (line - 3) * width / 2 + received;
            for (int j = 0; j < count; j++)
              if (!case_out[out_pos + j][79])
                fail($sformatf("case %s: beat %0d of an aborted frame is not cut",
                               case_name[id], out_pos + j - case_out_base[id]));
            out_pos += count;
          end
        end
        default: ;
      endcase
    end
    if (t.in_frame)
      fail($sformatf("case %s ends inside a frame", case_name[id]));
    if (out_pos != case_out_base[id] + case_out_count[id])
      fail($sformatf("case %s: %0d expected beats, its input accounts for %0d", case_name[id],
                     case_out_count[id], out_pos - case_out_base[id]));
    $display("case %s: %0d input words, %0d output beats, %0d good frames", case_name[id],
             case_in_count[id], case_out_count[id], frame_count - frames_before);
  endtask

  task automatic load_cases();
    string name;
    int    start;
    start = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list.getc(i) == ",") begin
        if (i > start) begin
          name = case_list.substr(start, i - 1);
          load_case(name);
        end
        start = i + 1;
      end
    end
  endtask

  function automatic int find_case(input string name);
    for (int i = 0; i < case_count; i++)
      if (case_name[i] == name)
        return i;
    return -1;
  endfunction

  // Good frame number index of a named case
  function automatic int case_frame(input string name, input int index);
    int id;
    int seen;
    id = find_case(name);
    seen = 0;
    for (int f = 0; f < frame_count; f++)
      if (frame_case[f] == id) begin
        if (seen == index)
          return f;
        seen++;
      end
    $display("BENCH ERROR: case %s has no good frame %0d", name, index);
    $display("BENCH FAIL");
    $finish;
    return -1;
  endfunction

  // ==========================================================================
  // Stimulus builder
  // ==========================================================================

  task automatic add_word(input logic [31:0] word, input int gap, input int run_frame);
    if (stim_count == STIM_WORDS) begin
      fail("stimulus memory full");
      return;
    end
    stim_word[stim_count]   = word;
    stim_gap[stim_count]    = gap;
    stim_frame[stim_count]  = run_frame;
    stim_accept[stim_count] = -1;
    stim_count++;
  endtask

  task automatic add_expect(input logic [79:0] beat, input int source, input int run_frame);
    if (expect_count == EXPECT_BEATS) begin
      fail("expected-beat memory full");
      return;
    end

    // Refuse a frame that starts like a cut run right before it. Should the
    // aborted frame deliver nothing, check_output would take the frame's
    // beats as that run.
    if (beat[78])
      for (int j = expect_count - 1; j >= 0 && expect_beat[j][79]; j--)
        if (expect_beat[j][78] && expect_beat[j][78:0] == beat[78:0])
          fail($sformatf("bench fault: expected beat %0d starts like the cut run from expected beat %0d",
                         expect_count, j));
    expect_beat[expect_count]   = beat;
    expect_source[expect_count] = source;
    expect_frame[expect_count]  = run_frame;
    if (beat[78]) begin
      place_row = 0;
      place_beat = 0;
    end
    expect_row[expect_count]    = place_row;
    expect_column[expect_count] = 2 * place_beat;
    if (beat[77]) begin
      place_row++;
      place_beat = 0;
    end else begin
      place_beat++;
    end
    if (!beat[79])
      expect_last_good = expect_count;
    expect_count++;
  endtask

  function automatic logic [31:0] config_word(input logic [11:0] address, input logic [11:0] value);
    return {1'b1, 7'd0, value, address};
  endfunction

  // A configuration word that the block must reject, counted as malformed
  task automatic add_bad_config(input logic [11:0] address, input logic [11:0] value);
    registers_t scratch;
    scratch = build_shadow;
    if (write_register(scratch, address, value))
      fail("bench fault: configuration word is legal");
    add_word(config_word(address, value), 0, -1);
    build_errors++;
  endtask

  // Words for the registers of frame f that differ from the shadow, or all
  task automatic add_config(input int f, input bit all, input bit phase_noise);
    registers_t want;
    logic [11:0] phase_value;
    want = frame_config[f];
    phase_value = {10'd0, want.phase};
    if (phase_noise)
      phase_value = phase_value | 12'hFFC;
    if (all || want.phase != build_shadow.phase)
      add_word(config_word(ADDRESS_PHASE, phase_value), 0, -1);
    if (all || want.width != build_shadow.width)
      add_word(config_word(ADDRESS_WIDTH, want.width), 0, -1);
    if (all || want.dir_threshold != build_shadow.dir_threshold)
      add_word(config_word(ADDRESS_DIR_THRESHOLD, want.dir_threshold), 0, -1);
    if (all || want.fc_threshold != build_shadow.fc_threshold)
      add_word(config_word(ADDRESS_FC_THRESHOLD, want.fc_threshold), 0, -1);
    build_shadow = want;
  endtask

  // Beats of case frame f, cut short by an abort at (abort_line, abort_beat)
  task automatic add_frame(input int f, input int gap_first, input int gap_line, input int gap_beat,
                           input abort_t abort, input int abort_line, input int abort_beat,
                           input int strays, input logic [11:0] inside_width);
    int          width;
    int          beats_per_line;
    int          lines;
    int          rf;
    int          first_stim;
    int          index;
    int          gap;
    int          kept;
    int          full_rows;
    int          partial;
    logic [31:0] word;
    bit          stop;
    width          = int'(frame_config[f].width);
    beats_per_line = width / 2;
    lines          = frame_lines[f];
    if (build_shadow != frame_config[f])
      fail("bench fault: frame added without its configuration");
    if (abort != ABORT_NONE && abort != ABORT_EOF_EARLY && abort_line >= lines)
      fail("bench fault: abort beyond the frame");
    if (run_frame_count == MAX_RUN_FRAMES) begin
      fail("too many frames in the run");
      return;
    end
    rf = run_frame_count;
    run_frame_count++;
    run_frame_width[rf]     = width;
    run_frame_lines[rf]     = lines;
    run_frame_first_in[rf]  = -1;
    run_frame_line_time[rf] = 0;
    run_frame_worst[rf]     = 0;
    first_stim = stim_count;
    stop = 1'b0;

    for (int y = 0; y < lines && !stop; y++) begin
      for (int k = 0; k < beats_per_line && !stop; k++) begin
        word = case_in[frame_in_first[f] + y * beats_per_line + k];
        gap = (y == 0 && k == 0) ? gap_first : (k == 0 ? gap_line : gap_beat);
        if (abort != ABORT_NONE && y == abort_line && k == abort_beat) begin
          stop = 1'b1;
          case (abort)
            ABORT_EOL_EARLY: begin
              word[29] = 1'b1;
              add_word(word, gap, rf);
              build_errors++;
            end
            ABORT_EOL_MISSING: begin
              word[29] = 1'b0;
              word[28] = 1'b0;
              add_word(word, gap, rf);
              build_errors++;
            end
            ABORT_SOF_INSIDE: begin
              word[30] = 1'b1;
              add_word(word, gap, rf);
              build_errors++;
            end
            ABORT_CONFIG_INSIDE: begin
              add_word(config_word(ADDRESS_WIDTH, inside_width), gap, -1);
              if (!legal_width(inside_width))
                fail("bench fault: illegal width inside a frame");
              build_shadow.width = inside_width;
              build_errors++;
            end
            ABORT_EOF_EARLY: begin
              word[29] = 1'b1;
              word[28] = 1'b1;
              add_word(word, gap, rf);
              build_errors++;
            end
            default: ;
          endcase
        end else begin
          add_word(word, gap, rf);
        end
      end
    end

    // Stray beats after an abort carry no start flag and are discarded
    for (int s = 0; s < strays; s++) begin
      index = (abort_line * beats_per_line + abort_beat + 1 + s) % (lines * beats_per_line);
      word = case_in[frame_in_first[f] + index];
      word[30] = 1'b0;
      word[28] = 1'b0;
      add_word(word, gap_beat, -1);
    end

    // Expected beats: the whole frame, or the prefix that can have left before the abort
    if (abort == ABORT_NONE) begin
      kept = lines * beats_per_line;
    end else if (abort == ABORT_EOF_EARLY || abort_line < 3) begin
      kept = 0;
    end else begin
      full_rows = abort_line - 3;
      partial = abort_beat + 1 > beats_per_line ? beats_per_line : abort_beat + 1;
      kept = full_rows * beats_per_line + partial;
    end
    for (int j = 0; j < kept; j++) begin
      if (abort == ABORT_NONE)
        add_expect(case_out[frame_out_first[f] + j], first_stim + j, rf);
      else
        add_expect({1'b1, case_out[frame_out_first[f] + j][78:0]}, -1, -1);
    end
    run_frame_expect_end[rf] = expect_count;
  endtask

  task automatic add_good_frame(input int f, input int gap_first, input int gap_line, input int gap_beat);
    add_config(f, 1'b0, 1'b0);
    add_frame(f, gap_first, gap_line, gap_beat, ABORT_NONE, 0, 0, 0, 12'd0);
  endtask

  // A case file exactly as written, expected beats included
  task automatic add_case(input int id);
    int stim_base;
    int rf;
    int width;
    int count;
    int out_offset;
    stim_base = stim_count;
    for (int i = 0; i < case_in_count[id]; i++)
      add_word(case_in[case_in_base[id] + i], 0, -1);
    out_offset = expect_count - case_out_base[id];
    for (int i = 0; i < case_out_count[id]; i++)
      add_expect(case_out[case_out_base[id] + i], -1, -1);

    // Sources and frame numbers of the good frames
    for (int f = 0; f < frame_count; f++) begin
      if (frame_case[f] != id)
        continue;
      rf = run_frame_count;
      run_frame_count++;
      width = int'(frame_config[f].width);
      count = frame_lines[f] * width / 2;
      run_frame_width[rf]     = width;
      run_frame_lines[rf]     = frame_lines[f];
      run_frame_first_in[rf]  = -1;
      run_frame_line_time[rf] = 0;
      run_frame_worst[rf]     = 0;
      run_frame_expect_end[rf] = frame_out_first[f] + out_offset + count;
      for (int j = 0; j < count; j++) begin
        stim_frame[stim_base + frame_in_first[f] - case_in_base[id] + j] = rf;
        expect_source[frame_out_first[f] + out_offset + j] = stim_base + frame_in_first[f]
                                                             - case_in_base[id] + j;
        expect_frame[frame_out_first[f] + out_offset + j] = rf;
      end
    end

    // Malformed beats of the case, as the tracker counts them
    begin
      tracker_t   t;
      beat_kind_t kind;
      int         line;
      int         beat;
      tracker_reset(t);
      t.shadow = build_shadow;
      for (int i = 0; i < case_in_count[id]; i++) begin
        kind = track_beat(t, case_in[case_in_base[id] + i], line, beat);
        if (is_error(kind))
          build_errors++;
      end
      build_shadow = t.shadow;
    end
  endtask

  // ==========================================================================
  // Clock, reset and watchdog
  // ==========================================================================

  initial begin
    wait (clock_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (clock_on);
    while (cycle < cycle_limit)
      @(posedge clk);
    fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
    $display("BENCH FAIL");
    $finish;
  end

  always @(negedge rst_n)
    reset_event = 1'b1;

  // Asserted a fraction of a period after a rising edge, held for exactly the given cycles
  task automatic pulse_reset(input int cycles, input real phase, input bit stop_driver);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    if (stop_driver)
      abandon = 1'b1;
    #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  // Builder state after a reset
  task automatic build_reset();
    build_shadow = reset_registers();
  endtask

  // ==========================================================================
  // Driver
  // ==========================================================================

  task automatic drive_word(input logic [31:0] word, input int index);
    in_valid    = 1'b1;
    in_cfg      = word[31];
    in_sof      = word[30];
    in_eol      = word[29];
    in_eof      = word[28];
    in_pixel1   = word[23:12];
    in_pixel0   = word[11:0];
    drive_index = index;
  endtask

  task automatic drive_idle();
    in_valid    = 1'b0;
    drive_index = -1;
    if (junk_offers) begin
      in_cfg    = 1'(next_random(rng_junk));
      in_sof    = 1'(next_random(rng_junk));
      in_eol    = 1'(next_random(rng_junk));
      in_eof    = 1'(next_random(rng_junk));
      in_pixel0 = 12'(next_random(rng_junk));
      in_pixel1 = 12'(next_random(rng_junk));
    end
  endtask

  // Changing junk is offered in place of the waiting beat while in_ready must be low
  task automatic drive_junk();
    logic [31:0] word;
    word = next_random(rng_junk);
    word[27:24] = 4'd0;
    drive_word(word, -1);
    in_valid = 1'(next_random(rng_junk));
  endtask

  // Offers stim[first..last-1] in order, each after its gap; called at a falling edge
  task automatic play(input int first, input int last);
    longint waited;
    for (int i = first; i < last && !abandon; i++) begin
      if (!(in_valid && drive_index == i)) begin
        for (int g = 0; g < stim_gap[i] && !abandon; g++) begin
          drive_idle();
          @(negedge clk);
        end
        if (abandon)
          break;
        drive_word(stim_word[i], i);
      end
      waited = 0;
      forever begin
        @(negedge clk);
        if (abandon)
          break;
        if (in_taken && taken_index == i)
          break;
        waited++;
        if (waited > 60000) begin
          fail($sformatf("beat %0d not accepted after %0d cycles", i, waited));
          break;
        end
        if (junk_offers && drain_pending)
          drive_junk();
        else
          drive_word(stim_word[i], i);
      end
    end
    if (!abandon)
      drive_idle();
  endtask

  task automatic play_all();
    play(0, stim_count);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_accepted(input int index);
    while (accepted_last < index)
      @(negedge clk);
  endtask

  // Waits until every expected beat has left; a trailing cut run may end early
  task automatic wait_output(input int limit);
    longint start;
    start = cycle;
    forever begin
      @(negedge clk);
      if (expect_ptr >= expect_count)
        break;
      if (expect_ptr > expect_last_good && cycle - last_out_fire > 400 && !drain_pending)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("output stalled at expected beat %0d of %0d", expect_ptr, expect_count));
        break;
      end
    end
  endtask

  task automatic wait_frame(input int rf);
    longint start;
    start = cycle;
    while (expect_ptr < run_frame_expect_end[rf]) begin
      @(negedge clk);
      if (cycle - start > 60000) begin
        fail($sformatf("frame %0d did not leave", rf));
        break;
      end
    end
  endtask

  // Checks that nothing more leaves
  task automatic settle(input int count);
    wait_output(80000);
    wait_cycles(count);
  endtask

  // ==========================================================================
  // out_ready generator
  // ==========================================================================

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH:   ready_level = 1'b1;
      READY_LOW:    ready_level = 1'b0;
      READY_TOGGLE: ready_level = ~ready_level;
      READY_RANDOM: begin
        if (ready_hold == 0) begin
          ready_level = ~ready_level;
          ready_hold = 1 + int'(next_random(rng_ready) % 8);
        end
        ready_hold--;
      end
      READY_HOLD: begin
        if (ready_hold == 0) begin
          ready_level = ~ready_level;
          ready_hold = ready_level ? 10 + int'(next_random(rng_ready) % 51)
                                   : 6 + int'(next_random(rng_ready) % 35);
        end
        ready_hold--;
      end
      READY_LONE: begin
        // A beat that appears alone is held back for three to six cycles
        if (ready_hold > 0) begin
          ready_hold--;
          ready_level = ready_hold == 0;
        end else if (out_valid && !lone_prev) begin
          ready_level = 1'b0;
          ready_hold = 2 + int'(next_random(rng_ready) % 4);
        end else begin
          ready_level = 1'b1;
        end
      end
      READY_SWEEP: begin
        // Four low cycles at a moving offset after each input line end
        if (ready_hold > 0) begin
          ready_hold--;
          ready_level = ready_hold == 0;
        end else if (sweep_eol != last_eol_fire && cycle - last_eol_fire == longint'(sweep_offset)) begin
          sweep_eol = last_eol_fire;
          sweep_offset = (sweep_offset + 1) % 10;
          ready_level = 1'b0;
          ready_hold = 3;
        end else begin
          ready_level = 1'b1;
        end
      end
      default: ready_level = 1'b1;
    endcase
    lone_prev = out_valid;
    out_ready = ready_level;
  end

  // ==========================================================================
  // Monitor and checks, sampled at every rising edge
  // ==========================================================================

  function automatic logic [78:0] output_beat();
    return {out_sof, out_eol, out_eof, 4'd0, out_blue1, out_green1, out_red1,
            out_blue0, out_green0, out_red0};
  endfunction

  function automatic string beat_text(input logic [78:0] beat);
    return $sformatf("sof %0d eol %0d eof %0d rgb0 %0d %0d %0d rgb1 %0d %0d %0d", beat[78], beat[77],
                     beat[76], beat[11:0], beat[23:12], beat[35:24], beat[47:36], beat[59:48],
                     beat[71:60]);
  endfunction

  // Compares one output beat; a cut run may end at any point
  task automatic check_output(input logic [78:0] got);
    int  run_end;
    int  rf;
    int  source;
    longint latency;
    longint bound;
    int  skipped_at;
    int  skipped_from;
    skipped_at = -1;
    skipped_from = -1;
    while (expect_ptr < expect_count && expect_beat[expect_ptr][79]
           && expect_beat[expect_ptr][78:0] != got) begin
      run_end = expect_ptr + 1;
      while (run_end < expect_count && expect_beat[run_end][79] && !expect_beat[run_end][78])
        run_end++;
      skipped_at = expect_ptr;
      expect_ptr = run_end;
    end
    if (skipped_at >= 0 && (expect_ptr >= expect_count || expect_beat[expect_ptr][78:0] != got)) begin
      skipped_from = skipped_at;
      while (skipped_from > 0 && !expect_beat[skipped_from][78] && expect_beat[skipped_from - 1][79])
        skipped_from--;
      fail($sformatf("cut run from expected beat %0d left %0d beats, then a beat that is neither its next (%s)",
                     skipped_from, skipped_at - skipped_from, beat_text(expect_beat[skipped_at][78:0])));
    end
    if (expect_ptr >= expect_count) begin
      fail({"unexpected output beat: ", beat_text(got)});
      return;
    end
    if (expect_beat[expect_ptr][78:0] != got) begin
      fail($sformatf("output beat %0d (row %0d, columns %0d and %0d): expected %s", expect_ptr,
                     expect_row[expect_ptr], expect_column[expect_ptr], expect_column[expect_ptr] + 1,
                     beat_text(expect_beat[expect_ptr][78:0])));
      fail($sformatf("output beat %0d: got      %s", expect_ptr, beat_text(got)));
      expect_ptr++;
      return;
    end

    // Latency of good frames, judged at their last beat
    rf = expect_frame[expect_ptr];
    source = expect_source[expect_ptr];
    if (rf >= 0 && source >= 0) begin
      latency = cycle - stim_accept[source];
      if (stim_accept[source] < 0)
        fail($sformatf("output beat %0d left before its input beat %0d entered", expect_ptr, source));
      if (latency > run_frame_worst[rf])
        run_frame_worst[rf] = latency;
      if (got[76]) begin
        bound = LATENCY_LINES * run_frame_line_time[rf] + LATENCY_CLOCKS;
        if (last_ready_low >= run_frame_first_in[rf]) begin
          latency_skipped++;
          $display("frame %0d: %0d x %0d, latency not judged (out_ready was low)", rf,
                   run_frame_width[rf], run_frame_lines[rf]);
        end else begin
          latency_checked++;
          $display("frame %0d: %0d x %0d, line time %0d, worst latency %0d clocks, bound %0d", rf,
                   run_frame_width[rf], run_frame_lines[rf], run_frame_line_time[rf],
                   run_frame_worst[rf], bound);
          if (run_frame_worst[rf] > bound)
            fail($sformatf("frame %0d: latency %0d clocks exceeds %0d", rf, run_frame_worst[rf], bound));
        end
      end
    end
    expect_ptr++;
  endtask

  // One accepted input beat
  task automatic accept_beat();
    logic [31:0] word;
    beat_kind_t  kind;
    int          line;
    int          beat;
    int          rf;
    word = {in_cfg, in_sof, in_eol, in_eof, 4'd0, in_pixel1, in_pixel0};
    if (drive_index < 0) begin
      fail($sformatf("a beat was accepted while in_ready had to be low (word %h)", word));
      return;
    end
    stim_accept[drive_index] = cycle;
    accepted_count++;
    accepted_last = drive_index;
    kind = track_beat(tracker, word, line, beat);
    if (is_error(kind)) begin
      error_due[0] = 1'b1;
      tracked_errors++;
    end

    // Line time: beat k of one line to beat k of the next
    rf = stim_frame[drive_index];
    if (rf >= 0 && (kind == BEAT_PIXEL || kind == BEAT_FRAME_END)) begin
      if (line == 0 && beat == 0)
        run_frame_first_in[rf] = cycle;
      if (position_frame[beat] == rf && position_line[beat] == line - 1
          && cycle - position_cycle[beat] > run_frame_line_time[rf])
        run_frame_line_time[rf] = cycle - position_cycle[beat];
      position_cycle[beat] = cycle;
      position_frame[beat] = rf;
      position_line[beat]  = line;
    end

    // Throughput of the first frame
    if (rf == 0 && !word[31]) begin
      if (word[30] && rate_sof_cycle < 0)
        rate_sof_cycle = cycle;
      if (rate_sof_cycle >= 0 && rate_eof_cycle < 0)
        rate_beats++;
      if (kind == BEAT_FRAME_END)
        rate_eof_cycle = cycle;
    end
    if (word[29] && !word[31])
      last_eol_fire = cycle;
    if (kind == BEAT_FRAME_END) begin
      drain_pending = 1'b1;
      drain_start = cycle;
    end
  endtask

  task automatic sample();
    logic [78:0] got;
    bit          in_fire;
    bit          out_fire;
    int          slot;
    cycle++;
    if (!judging)
      return;
    got = output_beat();
    in_fire = in_valid && in_ready;
    out_fire = out_valid && out_ready;
    in_taken = 1'b0;

    // Memory test counters; a reset ends the memory test itself. The port
    // sees bist_en only from the first edge after the internal reset ends,
    // two edges after rst_n rises, so cycles before that are not counted.
    if (bist_en && rst_n && !reset_event && since_reset >= 2) begin
      bist_high_count++;
      bist_low_count = 0;
      bist_seen = 1'b1;
    end else if (bist_en) begin
      bist_high_count = 0;
      bist_low_count = 0;
      bist_seen = 1'b0;
    end else begin
      bist_high_count = 0;
      if (bist_low_count < 1000)
        bist_low_count++;
    end

    // Reset: ports quiet, bench state back to reset values
    if (!rst_n || reset_event) begin
      if (in_ready || out_valid || in_error)
        fail($sformatf("during reset in_ready %0d out_valid %0d in_error %0d", in_ready, out_valid, in_error));
      if (bist_rdata != 64'd0)
        fail("bist_rdata not 0 during reset");
      reset_event = 1'b0;
      since_reset = 0;
      tracker_reset(tracker);
      error_due = '0;
      prev_out_valid = 1'b0;
      drain_pending = 1'b0;
      out_line_open = 1'b0;
      for (int i = 0; i < 32; i++)
        read_due_valid[i] = 1'b0;
      return;
    end
    since_reset++;
    if (since_reset <= RESET_HOLDOFF && (in_ready || out_valid))
      fail($sformatf("edge %0d after reset release: in_ready %0d out_valid %0d", since_reset,
                     in_ready, out_valid));

    // Malformed-beat pulse
    if (in_error != error_due[ERROR_DELAY-1])
      fail($sformatf("in_error is %0d, expected %0d", in_error, error_due[ERROR_DELAY-1]));
    if (in_error)
      observed_errors++;
    error_due = {error_due[ERROR_DELAY-2:0], 1'b0};

    // A beat on offer stays unchanged until taken
    if (prev_out_valid && !prev_out_ready) begin
      if (!out_valid)
        fail("out_valid fell before the beat was taken");
      else if (got != prev_out_beat)
        fail($sformatf("output beat changed while waiting: was %s", beat_text(prev_out_beat)));
    end

    // Memory test: abort, in_ready hold-off and read data
    if (bist_en) begin
      tracker.in_frame = 1'b0;
      if (in_ready && bist_high_count > bist_ready_lag)
        bist_ready_lag = bist_high_count;
      if (in_ready && bist_high_count > BIST_ENTRY_GRACE)
        fail($sformatf("in_ready high in cycle %0d of memory test", bist_high_count));
    end else begin
      if (bist_seen && bist_low_count <= BIST_EXIT_HOLD && in_ready)
        fail($sformatf("in_ready high %0d cycles after memory test", bist_low_count - 1));
      if (bist_low_count >= BIST_RDATA_QUIET && bist_rdata != 64'd0)
        fail($sformatf("bist_rdata %h outside memory test", bist_rdata));
    end
    slot = int'(cycle % 32);
    if (read_due_valid[slot] && read_due_cycle[slot] == cycle) begin
      read_due_valid[slot] = 1'b0;
      reads_checked++;
      if (bist_rdata != read_due_data[slot])
        fail($sformatf("bist_rdata %h, expected %h", bist_rdata, read_due_data[slot]));
    end

    // After the last input beat of a frame, in_ready waits for the frame to leave
    if (drain_pending && in_ready)
      fail($sformatf("in_ready high %0d cycles after in_eof, before the frame left", cycle - drain_start));

    // Output stream
    if (check_out_lines && out_line_open && !out_fire)
      fail("gap inside an output line at full load");
    if (check_quiet && out_valid)
      fail("out_valid while idle");
    if (!out_ready)
      last_ready_low = cycle;
    if (out_fire) begin
      out_beats++;
      last_out_fire = cycle;
      out_line_open = !out_eol;
      check_output(got);
      if (out_eof)
        drain_pending = 1'b0;
    end

    // Input stream
    if (in_fire) begin
      in_taken = 1'b1;
      taken_index = drive_index;
      accept_beat();
    end

    prev_out_valid = out_valid;
    prev_out_ready = out_ready;
    prev_out_beat  = got;
  endtask

  always @(posedge clk)
    sample();

  // ==========================================================================
  // Memory test sessions
  // ==========================================================================

  function automatic logic [63:0] pattern(input int sram, input int address, input int salt);
    logic [63:0] value;
    value = {8'(sram), 8'(salt), 16'(address), ~16'(address), 8'(sram * 37 + salt), 8'(address * 3)};
    return value ^ {32'h5A5A_0000 ^ 32'(salt * 32'h01010101), 32'h0000_A5A5};
  endfunction

  task automatic op_clear();
    op_count = 0;
  endtask

  task automatic op_add(input bit write, input bit read, input logic [7:0] men, input int address,
                        input logic [63:0] data, input logic [63:0] mask, input int sel);
    if (op_count == MAX_OPS) begin
      fail("bench fault: too many memory test operations");
      return;
    end
    op_write[op_count] = write;
    op_read[op_count]  = read;
    op_men[op_count]   = men;
    op_addr[op_count]  = 9'(address);
    op_data[op_count]  = data;
    op_mask[op_count]  = mask;
    op_sel[op_count]   = 3'(sel);
    op_count++;
  endtask

  // Applies the operations one a cycle from the cycle in which bist_en rises.
  // Operations before first_landing never reach an SRAM, and neither does the
  // last one.
  task automatic run_session(input int first_landing = 1);
    int slot;
    for (int i = 0; i < op_count; i++) begin
      bist_en    = 1'b1;
      bist_men   = op_men[i];
      bist_wen   = op_write[i];
      bist_ren   = op_read[i];
      bist_addr  = op_addr[i];
      bist_wdata = op_data[i];
      bist_bm    = op_mask[i];
      bist_sel   = op_sel[i];

      if (i >= first_landing && i <= op_count - 2) begin
        if (op_write[i])
          for (int s = 0; s < 8; s++)
            if (op_men[i][s]) begin
              sram_model[s][op_addr[i]] = (sram_model[s][op_addr[i]] & ~op_mask[i])
                                        | (op_data[i] & op_mask[i]);
              if (op_mask[i] != {64{1'b1}} && !sram_known[s][op_addr[i]])
                sram_known[s][op_addr[i]] = 1'b0;
              else
                sram_known[s][op_addr[i]] = 1'b1;
            end
        if (op_read[i] && !op_write[i] && op_men[i][op_sel[i]] && sram_known[op_sel[i]][op_addr[i]]
            && i + BIST_READ_LATENCY < op_count) begin
          slot = int'((cycle + 1 + BIST_READ_LATENCY) % 32);
          read_due_valid[slot] = 1'b1;
          read_due_cycle[slot] = cycle + 1 + BIST_READ_LATENCY;
          read_due_data[slot]  = sram_model[op_sel[i]][op_addr[i]];
        end
      end
      @(negedge clk);
    end
    bist_en    = 1'b0;
    bist_men   = '0;
    bist_wen   = 1'b0;
    bist_ren   = 1'b0;
    bist_addr  = '0;
    bist_wdata = '0;
    bist_bm    = '0;
    bist_sel   = '0;
  endtask

  task automatic op_idle(input int count);
    for (int i = 0; i < count; i++)
      op_add(1'b0, 1'b0, 8'd0, 0, 64'd0, 64'd0, 0);
  endtask

  localparam int TEST_ADDRESSES = 6;
  function automatic int test_address(input int i);
    case (i)
      0: return 0;
      1: return 1;
      2: return 170;
      3: return 341;
      4: return 511;
      default: return 300;
    endcase
  endfunction

  // First session: patterns into all eight SRAMs, read back, edge writes
  task automatic session_one();
    op_clear();
    op_add(1'b1, 1'b0, 8'hFF, 78, 64'hDEAD_0000_0000_0001, {64{1'b1}}, 0);
    for (int s = 0; s < 8; s++)
      for (int a = 0; a < TEST_ADDRESSES - 1; a++)
        op_add(1'b1, 1'b0, 8'(1 << s), test_address(a), pattern(s, test_address(a), 1), {64{1'b1}}, 0);
    op_add(1'b1, 1'b0, 8'hFF, 300, 64'h0123_4567_89AB_CDEF, {64{1'b1}}, 0);
    op_add(1'b1, 1'b0, 8'h08, 170, 64'hFFFF_FFFF_FFFF_FFFF, 64'h00FF_00FF_F0F0_0001, 0);
    for (int s = 0; s < 8; s++)
      for (int a = 0; a < TEST_ADDRESSES; a++)
        op_add(1'b0, 1'b1, 8'(1 << s), test_address(a), 64'd0, 64'd0, s);
    for (int s = 7; s >= 0; s--)
      op_add(1'b0, 1'b1, 8'hFF, test_address(s % TEST_ADDRESSES), 64'd0, 64'd0, s);
    op_add(1'b1, 1'b0, 8'h20, 7, 64'h7777_0000_7777_0000, {64{1'b1}}, 0);
    op_add(1'b0, 1'b1, 8'h20, 7, 64'd0, 64'd0, 5);
    op_idle(7);
    op_add(1'b1, 1'b0, 8'h04, 77, 64'hE1E1_E1E1_0000_0077, {64{1'b1}}, 0);
    op_add(1'b1, 1'b0, 8'h04, 78, 64'hE2E2_E2E2_0000_0078, {64{1'b1}}, 0);
    op_add(1'b1, 1'b0, 8'h04, 77, 64'hBAD0_BAD0_BAD0_BAD0, {64{1'b1}}, 0);
    run_session();
  endtask

  // Second session: first-cycle write dropped, everything from the first retained
  task automatic session_two();
    op_clear();
    op_add(1'b1, 1'b0, 8'h04, 78, 64'hBAD1_BAD1_BAD1_BAD1, {64{1'b1}}, 0);
    op_add(1'b0, 1'b1, 8'h04, 77, 64'd0, 64'd0, 2);
    op_add(1'b0, 1'b1, 8'h04, 78, 64'd0, 64'd0, 2);
    for (int s = 0; s < 8; s++)
      for (int a = 0; a < TEST_ADDRESSES; a++)
        op_add(1'b0, 1'b1, 8'(1 << s), test_address(a), 64'd0, 64'd0, s);
    op_idle(8);
    run_session();
  endtask

  // Marked words in raw2, raw3 and the plane SRAMs, which a frame leaves
  // alone in its prime rows. The mark sets every decision field to 3, a code
  // that no decision takes, so a stray write-back shows too.
  localparam int          PRIME_WORDS = 32;
  localparam logic [63:0] DIR_MARK    = 64'h3000_3000_3000_3000;

  task automatic session_mark();
    op_clear();
    op_idle(1);
    for (int s = 2; s < 8; s++)
      for (int a = 0; a < PRIME_WORDS; a++)
        op_add(1'b1, 1'b0, 8'(1 << s), a, pattern(s, a, 5) | DIR_MARK, {64{1'b1}}, 0);
    op_idle(1);
    run_session();
  endtask

  task automatic session_mark_check();
    op_clear();
    op_idle(1);
    for (int s = 2; s < 8; s++)
      for (int a = 0; a < PRIME_WORDS; a++)
        op_add(1'b0, 1'b1, 8'(1 << s), a, 64'd0, 64'd0, s);
    op_idle(8);
    run_session();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic start_run(input int reset_cycles, input bit offer_first);
    tracker_reset(tracker);
    for (int s = 0; s < 8; s++)
      for (int a = 0; a < 512; a++) begin
        sram_model[s][a] = '0;
        sram_known[s][a] = 1'b0;
      end
    for (int i = 0; i < 32; i++) begin
      read_due_valid[i] = 1'b0;
      read_due_data[i]  = '0;
      read_due_cycle[i] = 0;
    end
    // From any start state the synchronizer reaches 1 within three edges, so
    // the reset below is an asynchronous edge for every flop. Nothing is
    // judged before it.
    clock_on = 1'b1;
    repeat (3) @(posedge clk);
    #(0.1 * period_ns);
    rst_n = 1'b0;
    judging = 1'b1;
    if (offer_first)
      drive_word(stim_word[0], 0);
    #(0.2 * period_ns);
    #(reset_cycles * period_ns);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic report_rate();
    real rate;
    if (rate_sof_cycle < 0 || rate_eof_cycle < 0) begin
      fail("throughput frame did not complete");
      return;
    end
    rate = 2.0 * rate_beats / real'(rate_eof_cycle - rate_sof_cycle + 1);
    $display("throughput: %0d beats from in_sof to in_eof in %0d clocks", rate_beats,
             rate_eof_cycle - rate_sof_cycle + 1);
    $display("FIGURE pixels_per_clock %0.4f", rate);
    if (rate_beats != rate_eof_cycle - rate_sof_cycle + 1)
      fail("input did not accept one beat every cycle from in_sof to in_eof");
  endtask

  // Full load at 1920 pixels a line
  task automatic run_workload();
    int id;
    id = find_case("workload");
    void'(case_frame("workload", 0));
    start_run(4, 1'b0);
    add_case(id);
    check_out_lines = 1'b1;
    $display("FIGURE load_start_ns %0.1f", $realtime);
    play_all();
    report_rate();
    settle(200);
    $display("FIGURE load_end_ns %0.1f", $realtime);
  endtask

  // Clock running, no beats
  task automatic run_idle();
    int f;
    int first;
    f = case_frame("minwidth", 0);
    start_run(4, 1'b0);
    add_good_frame(f, 0, 0, 0);
    play(0, stim_count);
    settle(100);
    check_quiet = 1'b1;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(20000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_quiet = 1'b0;
    first = stim_count;
    add_good_frame(f, 0, 0, 0);
    play(first, stim_count);
    settle(100);
  endtask

  // Twelve lines at 1080p30 pacing: each line a burst of beats, then blanking
  task automatic run_paced();
    int f;
    int beats;
    f = case_frame("paced", 0);
    if (frame_lines[f] != 12 || frame_config[f].width != 12'd1920)
      fail("paced case is not 1920 x 12");
    beats = int'(frame_config[f].width) / 2;
    start_run(4, 1'b0);
    add_good_frame(f, 0, 3556 - beats, 0);
    $display("paced: %0d beats a line in one burst, then %0d idle clocks, line period 3556 clocks",
             beats, 3556 - beats);
    $display("FIGURE paced_start_ns %0.1f", $realtime);
    play_all();
    settle(200);
    $display("FIGURE paced_end_ns %0.1f", $realtime);
  endtask

  // Back-pressure patterns, one frame each
  task automatic run_backpressure();
    int f;
    int first[7];
    ready_mode_t modes[6];
    f = case_frame("minwidth", 0);
    start_run(4, 1'b0);
    modes[0] = READY_HIGH;
    modes[1] = READY_TOGGLE;
    modes[2] = READY_RANDOM;
    modes[3] = READY_HOLD;
    modes[4] = READY_LONE;
    modes[5] = READY_SWEEP;
    for (int i = 0; i < 6; i++) begin
      first[i] = stim_count;
      if (i == 4)
        add_good_frame(f, 9, 9, 9);
      else if (i == 5)
        add_good_frame(f, 0, 100, 0);
      else
        add_good_frame(f, 0, 0, 0);
    end
    first[6] = stim_count;
    for (int i = 0; i < 6; i++) begin
      ready_mode = modes[i];
      $display("backpressure: frame %0d with out_ready mode %s", i, modes[i].name());
      play(first[i], first[i + 1]);
      wait_frame(i);
    end
    ready_mode = READY_HIGH;
    settle(100);
  endtask

  // Back-to-back frames with the configuration changed in between
  task automatic run_frames();
    start_run(4, 1'b0);
    add_case(find_case("frames"));
    add_good_frame(case_frame("widths", 0), 0, 0, 0);
    add_good_frame(case_frame("minwidth", 0), 0, 0, 0);
    add_good_frame(case_frame("short", 0), 0, 0, 0);
    junk_offers = 1'b1;
    play_all();
    junk_offers = 1'b0;
    settle(200);
  endtask

  // Minimum width, one beat every 20 clocks, then the same line period in bursts
  task automatic run_minwidth();
    int f;
    int beats;
    int blank;
    int first;
    f = case_frame("minwidth", 0);
    if (frame_lines[f] < 6)
      fail("minwidth case has fewer than six lines");
    beats = int'(frame_config[f].width) / 2;
    blank = 20 * beats - beats;
    start_run(4, 1'b0);
    add_good_frame(f, 19, 19, 19);

    // Row 4 takes its first beat on time and the rest at the end of its line
    // period, so the last beats of row 0 wait far longer than the first-beat
    // interval of the frame suggests.
    add_config(f, 1'b0, 1'b0);
    first = stim_count;
    add_frame(f, 0, blank, 0, ABORT_NONE, 0, 0, 0, 12'd0);
    stim_gap[first + 4 * beats + 1] = blank;
    stim_gap[first + 5 * beats] = 0;
    $display("minwidth: frame 1 in bursts of %0d beats every %0d clocks, row 4 held %0d clocks after its first beat",
             beats, beats + blank, blank);
    play_all();
    settle(200);
  endtask

  // Memory test entered and left under full-rate traffic
  task automatic run_bist();
    int a;
    int b;
    int beats_per_line;
    int enter_one;
    int enter_two;
    int enter_three;
    int p;
    int first;
    a = case_frame("minwidth", 0);
    b = case_frame("frames", 2);
    p = case_frame("frames", 0);
    if (frame_lines[p] != 5)
      fail("frames case frame 0 is not five lines");
    beats_per_line = int'(frame_config[a].width) / 2;
    start_run(4, 1'b0);
    add_config(a, 1'b0, 1'b0);
    enter_one = stim_count + 4 * beats_per_line + 20;
    add_frame(a, 0, 0, 0, ABORT_TRUNCATE, 4, 24, 400, 12'd0);
    enter_two = stim_count - 200;
    add_good_frame(b, 0, 0, 0);
    fork
      play_all();
      begin
        wait_accepted(enter_one);
        session_one();
        wait_accepted(enter_two);
        session_two();
      end
    join
    settle(200);

    // Prime rows aborted by memory test write nothing but raw0 and raw1. A
    // five-line frame goes first so that a write-back left over at the next
    // frame start would reach raw2, which the check reads.
    first = stim_count;
    add_good_frame(p, 0, 0, 0);
    play(first, stim_count);
    settle(100);

    // Frames have overwritten what the model knew
    for (int s = 0; s < 8; s++)
      for (int w = 0; w < 512; w++)
        sram_known[s][w] = 1'b0;
    session_mark();

    first = stim_count;
    add_config(a, 1'b0, 1'b0);
    enter_three = stim_count + beats_per_line + 40;
    add_frame(a, 0, 0, 0, ABORT_TRUNCATE, 1, 44, 40, 12'd0);
    add_good_frame(a, 0, 0, 0);
    fork
      play(first, stim_count);
      begin
        wait_accepted(enter_three);
        session_mark_check();
      end
    join
    settle(200);
    $display("bist: in_ready high in the first %0d cycles of memory test", bist_ready_lag);
  endtask

  // Every malformed case, with recovery
  task automatic run_malformed();
    int f;
    int g;
    int h;
    int c;
    int w;
    start_run(4, 1'b0);
    add_case(find_case("malformed"));
    f = case_frame("minwidth", 0);
    g = case_frame("short", 0);
    h = case_frame("malformed", 0);
    c = case_frame("column0", 0);
    w = int'(frame_config[f].width) / 2;
    if (int'(frame_config[c].width) != 2 * w)
      fail("bench fault: column0 frame 0 and minwidth frame 0 differ in WIDTH");

    // Each flag fault followed by a frame of another image, the second one
    // by another aborted frame
    add_config(f, 1'b0, 1'b0);
    add_frame(f, 0, 0, 0, ABORT_EOL_EARLY, 4, 10, 6, 12'd0);
    add_good_frame(h, 0, 0, 0);
    add_config(c, 1'b0, 1'b0);
    add_frame(c, 0, 0, 0, ABORT_EOL_MISSING, 4, w - 1, 6, 12'd0);
    add_config(f, 1'b0, 1'b0);
    add_frame(f, 0, 0, 0, ABORT_SOF_INSIDE, 3, 30, 6, 12'd0);
    add_good_frame(h, 0, 0, 0);

    // Frames of one, two and three lines
    for (int y = 0; y < 3; y++) begin
      add_config(f, 1'b0, 1'b0);
      add_frame(f, 0, 0, 0, ABORT_EOF_EARLY, y, w - 1, 0, 12'd0);
    end
    add_good_frame(f, 0, 0, 0);

    // Rejected configuration words leave the registers alone
    add_bad_config(12'h004, 12'h000);
    add_bad_config(12'hFFF, 12'h080);
    add_bad_config(ADDRESS_WIDTH, 12'd126);
    add_bad_config(ADDRESS_WIDTH, 12'd130);
    add_bad_config(ADDRESS_WIDTH, 12'd2052);
    add_bad_config(ADDRESS_WIDTH, 12'd0);
    add_bad_config(ADDRESS_WIDTH, 12'hFFC);
    add_config(f, 1'b1, 1'b1);
    add_frame(f, 0, 0, 0, ABORT_NONE, 0, 0, 0, 12'd0);

    // Stray beats outside a frame
    for (int s = 0; s < 5; s++)
      add_word(case_in[frame_in_first[f] + 3 + s] & 32'h8FFF_FFFF, 0, -1);
    add_good_frame(f, 0, 0, 0);

    // Configuration word inside a frame: abort, then the new width holds
    add_config(f, 1'b0, 1'b0);
    add_frame(f, 0, 0, 0, ABORT_CONFIG_INSIDE, 4, 7, 6, frame_config[g].width);
    add_good_frame(g, 0, 0, 0);
    add_good_frame(f, 0, 0, 0);

    // Aborts early in row 2, each followed at once by a good frame, so that
    // the new frame's first line meets what the aborted frame left in flight
    for (int k = 10; k <= 20; k += 2) begin
      add_config(f, 1'b0, 1'b0);
      add_frame(f, 0, 0, 0, k % 4 == 0 ? ABORT_EOL_EARLY : ABORT_SOF_INSIDE, 2, k, 0, 12'd0);
      add_good_frame(f, 0, 0, 0);
    end

    // Abort while the output FIFO is held full
    add_config(f, 1'b0, 1'b0);
    begin
      int hold_from;
      hold_from = stim_count + 4 * w + 8;
      add_frame(f, 0, 0, 0, ABORT_SOF_INSIDE, 4, 12, 6, 12'd0);
      add_good_frame(h, 0, 0, 0);
      fork
        play_all();
        begin
          wait_accepted(hold_from);
          ready_mode = READY_LOW;
          wait_cycles(30);
          ready_mode = READY_HIGH;
        end
      join
    end
    settle(200);

    // Every abort followed at once by a frame at full rate
    abort_restart_sequence();

    // The same with out_ready low just before the abort
    abort_backpressure_sequence();
  endtask

  // Frames whose in_sof follows an aborting word in the next beat
  localparam int MAX_RESTARTS = 32;

  string       restart_label [MAX_RESTARTS];
  int          restart_abort [MAX_RESTARTS];
  int          restart_first [MAX_RESTARTS];
  int          restart_last  [MAX_RESTARTS];
  int          restart_count = 0;

  // Good frame f right behind the last word added, which aborts a frame
  task automatic add_restart(input string label, input int f);
    int r;
    if (restart_count == MAX_RESTARTS) begin
      fail("bench fault: too many restarts");
      return;
    end
    r = restart_count;
    restart_count++;
    restart_label[r] = label;
    restart_abort[r] = stim_count - 1;
    restart_first[r] = stim_count;
    add_good_frame(f, 0, 0, 0);
    restart_last[r] = stim_count - 1;
    if (stim_word[restart_first[r]][31:30] != 2'b01)
      fail({"bench fault: no in_sof right after ", label});
  endtask

  // Each kind of abort in every row up to 4, then a frame of the same
  // configuration and another image, offered in every cycle with out_ready
  // at 1. The frame must take a beat in every cycle from the one after the
  // aborting word to its in_eof.
  task automatic abort_restart_sequence();
    int          f;
    int          h;
    int          narrow;
    int          wide;
    int          w;
    int          first;
    int          line;
    int          beat;
    int          missed;
    longint      start;
    longint      due;
    string       place;
    logic [11:0] bad_address [5];
    logic [11:0] bad_value   [5];
    f      = case_frame("column0", 0);
    h      = case_frame("malformed", 0);
    narrow = case_frame("widths", 0);
    wide   = case_frame("recovery", 0);
    w      = int'(frame_config[f].width) / 2;
    if (frame_lines[f] < 6)
      fail("column0 frame 0 has fewer than six lines");
    if (frame_config[narrow].phase != frame_config[wide].phase
        || frame_config[narrow].dir_threshold != frame_config[wide].dir_threshold
        || frame_config[narrow].fc_threshold != frame_config[wide].fc_threshold)
      fail("bench fault: widths frame 0 and recovery frame 0 differ in more than WIDTH");
    bad_address[0] = ADDRESS_WIDTH;
    bad_value[0]   = 12'd130;
    bad_address[1] = 12'h004;
    bad_value[1]   = 12'd0;
    bad_address[2] = ADDRESS_WIDTH;
    bad_value[2]   = 12'd2052;
    bad_address[3] = 12'hFFF;
    bad_value[3]   = 12'd128;
    bad_address[4] = ADDRESS_WIDTH;
    bad_value[4]   = 12'd0;
    ready_mode = READY_HIGH;
    restart_count = 0;
    first = stim_count;

    for (int i = 0; i < 5; i++) begin
      line  = i;
      beat  = 2 + 13 * i;
      place = $sformatf("row %0d, beat %0d", line, beat);

      add_config(f, 1'b0, 1'b0);
      add_frame(f, 0, 0, 0, ABORT_EOL_EARLY, line, beat, 0, 12'd0);
      add_restart({"misplaced in_eol at ", place}, h);

      add_config(f, 1'b0, 1'b0);
      add_frame(f, 0, 0, 0, ABORT_EOL_MISSING, line, w - 1, 0, 12'd0);
      add_restart($sformatf("missing in_eol at row %0d, beat %0d", line, w - 1), h);

      add_config(f, 1'b0, 1'b0);
      add_frame(f, 0, 0, 0, ABORT_SOF_INSIDE, line, beat, 0, 12'd0);
      add_restart({"in_sof inside a frame at ", place}, h);

      add_config(f, 1'b0, 1'b0);
      add_frame(f, 0, 0, 0, ABORT_CONFIG_INSIDE, line, beat, 0, frame_config[f].width);
      add_restart({"legal configuration word at ", place}, h);

      add_config(f, 1'b0, 1'b0);
      add_frame(f, 0, 0, 0, ABORT_TRUNCATE, line, beat, 0, 12'd0);
      add_bad_config(bad_address[i], bad_value[i]);
      add_restart({"illegal configuration word at ", place}, h);
    end

    // A WIDTH word inside a frame, taken up by the frame right behind it
    add_config(narrow, 1'b0, 1'b0);
    add_frame(narrow, 0, 0, 0, ABORT_CONFIG_INSIDE, 2, 20, 0, frame_config[wide].width);
    add_restart("WIDTH 1280 at row 2, beat 20 of a frame 128 wide", wide);
    add_config(wide, 1'b0, 1'b0);
    add_frame(wide, 0, 0, 0, ABORT_CONFIG_INSIDE, 3, 500, 0, frame_config[narrow].width);
    add_restart("WIDTH 128 at row 3, beat 500 of a frame 1280 wide", narrow);

    play(first, stim_count);
    settle(200);

    // Acceptance cycles of each restarted frame
    missed = 0;
    for (int r = 0; r < restart_count; r++) begin
      start = stim_accept[restart_first[r]];
      if (stim_accept[restart_abort[r]] < 0 || start < 0) begin
        fail({"frame after the ", restart_label[r], " was not accepted"});
        missed++;
        continue;
      end
      if (start != stim_accept[restart_abort[r]] + 1) begin
        fail($sformatf("frame after the %s: in_sof accepted %0d cycles after the aborting word", restart_label[r],
                       start - stim_accept[restart_abort[r]]));
        missed++;
        continue;
      end
      for (int i = restart_first[r] + 1; i <= restart_last[r]; i++) begin
        due = start + longint'(i - restart_first[r]);
        if (stim_accept[i] != due) begin
          fail($sformatf("frame after the %s: in_sof in cycle %0d, no beat accepted in cycle %0d, beat %0d waited until cycle %0d",
                         restart_label[r], start, due, i - restart_first[r], stim_accept[i]));
          missed++;
          break;
        end
      end
    end
    $display("abort_restart: %0d frames started in the cycle after an aborting word, %0d of them accepted at one beat a cycle",
             restart_count, restart_count - missed);
  endtask

  task automatic run_abort_restart();
    start_run(4, 1'b0);
    abort_restart_sequence();
  endtask

  // Frames offered right after an abort under back-pressure
  localparam int MAX_HELD_ABORTS = 32;

  string       held_label  [MAX_HELD_ABORTS];
  int          held_abort  [MAX_HELD_ABORTS];
  int          held_first  [MAX_HELD_ABORTS];
  int          held_last   [MAX_HELD_ABORTS];
  int          held_from   [MAX_HELD_ABORTS];
  int          held_to     [MAX_HELD_ABORTS];
  int          held_length [MAX_HELD_ABORTS];
  int          held_cycles [MAX_HELD_ABORTS];
  int          held_count  = 0;
  bit          held_done   = 1'b0;

  // Good frame f right behind the last word added, which aborts a frame.
  // out_ready is low while the last length beats up to the aborting word are
  // offered, or the length beats before it.
  task automatic add_held(input string label, input int f, input int length, input bit with_abort);
    int    r;
    string ending;
    if (held_count == MAX_HELD_ABORTS) begin
      fail("bench fault: too many held aborts");
      return;
    end
    r = held_count;
    held_count++;
    held_abort[r]  = stim_count - 1;
    held_to[r]     = with_abort ? held_abort[r] : held_abort[r] - 1;
    held_from[r]   = held_to[r] - length + 1;
    held_length[r] = length;
    held_cycles[r] = 0;
    ending         = with_abort ? "with it" : "just before it";
    held_label[r]  = $sformatf("%s, out_ready low for %0d cycles ending %s", label, length, ending);
    held_first[r]  = stim_count;
    add_good_frame(f, 0, 0, 0);
    held_last[r]   = stim_count - 1;
    if (stim_word[held_first[r]][31:30] != 2'b01)
      fail({"bench fault: no in_sof right after ", held_label[r]});
  endtask

  // Each kind of abort in rows 3 to 5, with out_ready low for two or three
  // cycles before it, then a frame offered in every cycle with out_ready at
  // 1. Its in_sof may wait behind the held beats, but once it is accepted
  // the beats that the abort discards must not cost the frame a cycle
  // before its in_eof.
  task automatic abort_backpressure_sequence();
    int          f;
    int          next;
    int          w;
    int          first;
    int          length;
    bit          with_abort;
    int          line;
    int          beat;
    int          offered;
    bit          low;
    int          missed;
    int          waited;
    longint      start;
    longint      due;
    string       place;
    int          hold_line   [4];
    int          hold_beat   [4];
    logic [11:0] bad_address [4];
    logic [11:0] bad_value   [4];

    // Behind each abort, another image of the same configuration
    f    = case_frame("column0", 0);
    next = case_frame("malformed", 0);
    w    = int'(frame_config[f].width) / 2;
    if (frame_lines[f] < 6)
      fail("column0 case has fewer than six lines in frame 0");
    if (frame_config[f] != frame_config[next])
      fail("bench fault: column0 frame 0 and malformed frame 0 differ in configuration");
    if (case_out[frame_out_first[f]][78:0] == case_out[frame_out_first[next]][78:0])
      fail("bench fault: column0 frame 0 and malformed frame 0 start with the same output beat");

    // Abort places, by hold length and ending
    hold_line[0] = 4;
    hold_beat[0] = 20;
    hold_line[1] = 3;
    hold_beat[1] = 33;
    hold_line[2] = 5;
    hold_beat[2] = 1;
    hold_line[3] = 4;
    hold_beat[3] = 47;
    bad_address[0] = ADDRESS_WIDTH;
    bad_value[0]   = 12'd130;
    bad_address[1] = 12'h004;
    bad_value[1]   = 12'd0;
    bad_address[2] = ADDRESS_WIDTH;
    bad_value[2]   = 12'd2052;
    bad_address[3] = 12'hFFF;
    bad_value[3]   = 12'd128;
    ready_mode = READY_HIGH;
    held_count = 0;
    first = stim_count;

    for (int c = 0; c < 4; c++) begin
      length     = 2 + c / 2;
      with_abort = c % 2 == 1;
      line       = hold_line[c];
      beat       = hold_beat[c];
      place      = $sformatf("row %0d, beat %0d", line, beat);

      add_config(f, 1'b0, 1'b0);
      add_frame(f, 0, 0, 0, ABORT_EOL_EARLY, line, beat, 0, 12'd0);
      add_held({"misplaced in_eol at ", place}, next, length, with_abort);

      add_config(f, 1'b0, 1'b0);
      add_frame(f, 0, 0, 0, ABORT_EOL_MISSING, line, w - 1, 0, 12'd0);
      add_held($sformatf("missing in_eol at row %0d, beat %0d", line, w - 1), next, length, with_abort);

      add_config(f, 1'b0, 1'b0);
      add_frame(f, 0, 0, 0, ABORT_SOF_INSIDE, line, beat, 0, 12'd0);
      add_held({"in_sof inside a frame at ", place}, next, length, with_abort);

      add_config(f, 1'b0, 1'b0);
      add_frame(f, 0, 0, 0, ABORT_CONFIG_INSIDE, line, beat, 0, frame_config[f].width);
      add_held({"legal configuration word at ", place}, next, length, with_abort);

      add_config(f, 1'b0, 1'b0);
      add_frame(f, 0, 0, 0, ABORT_TRUNCATE, line, beat, 0, 12'd0);
      add_bad_config(bad_address[c], bad_value[c]);
      add_held({"illegal configuration word at ", place}, next, length, with_abort);
    end

    // Words are offered in order without gaps, so the beat offered at the
    // next edge is the one after the last accepted. The choice is made a
    // quarter period after the edge, once the monitor has counted the beat,
    // and the out_ready generator applies it at the falling edge.
    held_done = 1'b0;
    fork
      begin
        play(first, stim_count);
        held_done = 1'b1;
      end
      begin
        while (!held_done) begin
          @(posedge clk);
          #(0.25 * period_ns);
          offered = accepted_last + 1;
          low = 1'b0;
          for (int r = 0; r < held_count; r++)
            if (offered >= held_from[r] && offered <= held_to[r]) begin
              low = 1'b1;
              held_cycles[r]++;
            end
          ready_mode = low ? READY_LOW : READY_HIGH;
        end
      end
    join
    ready_mode = READY_HIGH;
    settle(200);

    // Hold lengths and acceptance cycles of each restarted frame
    missed = 0;
    waited = 0;
    for (int r = 0; r < held_count; r++) begin
      start = stim_accept[held_first[r]];
      if (held_cycles[r] != held_length[r])
        $display("abort_backpressure: %s: out_ready was low for %0d cycles", held_label[r], held_cycles[r]);
      if (stim_accept[held_abort[r]] < 0 || start < 0) begin
        fail({"frame after the ", held_label[r], " was not accepted"});
        missed++;
        continue;
      end
      if (start != stim_accept[held_abort[r]] + 1)
        waited++;
      for (int i = held_first[r] + 1; i <= held_last[r]; i++) begin
        due = start + longint'(i - held_first[r]);
        if (stim_accept[i] != due) begin
          fail($sformatf("frame after the %s: in_sof in cycle %0d, no beat accepted in cycle %0d, beat %0d waited until cycle %0d",
                         held_label[r], start, due, i - held_first[r], stim_accept[i]));
          missed++;
          break;
        end
      end
    end
    $display("abort_backpressure: %0d frames offered in the cycle after an aborting word with out_ready low before it, %0d of them accepted at one beat a cycle from in_sof to in_eof, %0d with in_sof waiting",
             held_count, held_count - missed, waited);
  endtask

  task automatic run_abort_backpressure();
    start_run(4, 1'b0);
    abort_backpressure_sequence();
  endtask

  // A case file as written
  task automatic run_case_file(input string name);
    int id;
    id = find_case(name);
    if (id < 0) begin
      $display("BENCH ERROR: case %s not loaded", name);
      $display("BENCH FAIL");
      $finish;
    end
    start_run(4, 1'b0);
    add_case(id);
    play_all();
    settle(200);
  endtask

  // Resets alone, in mid-traffic, in memory test and while draining
  task automatic run_reset();
    int a;
    int d;
    int beats_per_line;
    int first;
    int hit;
    a = case_frame("minwidth", 0);
    d = case_frame("workload", 0);
    if (frame_config[d] != reset_registers())
      fail("workload frame is not at the reset configuration");
    beats_per_line = int'(frame_config[a].width) / 2;

    // Minimum reset with a beat already on offer
    add_good_frame(a, 0, 0, 0);
    start_run(2, 1'b1);
    play(0, stim_count);
    settle(50);

    // Reset in mid-traffic with the beat on offer held, then a frame on reset values
    first = stim_count;
    add_config(a, 1'b0, 1'b0);
    hit = stim_count + 5 * beats_per_line + 17;
    add_frame(a, 0, 0, 0, ABORT_TRUNCATE, 5, 40, 0, 12'd0);
    ready_mode = READY_HOLD;
    fork
      play(first, stim_count);
      begin
        wait_accepted(hit);
        pulse_reset(2, 0.35, 1'b1);
      end
    join
    ready_mode = READY_HIGH;
    build_reset();
    first = stim_count;
    add_good_frame(d, 0, 0, 0);
    abandon = 1'b0;
    drive_word(stim_word[first], first);
    play(first, stim_count);
    settle(50);

    // Reset alone while idle, then a beat in the first cycle after release
    pulse_reset(2, 0.6, 1'b0);
    build_reset();
    @(negedge clk);
    first = stim_count;
    add_good_frame(a, 0, 0, 0);
    drive_word(stim_word[first], first);
    play(first, stim_count);
    settle(50);

    // Reset in memory test, bist_en falling while reset is low
    op_clear();
    for (int i = 0; i < 12; i++)
      op_add(1'b1, 1'b0, 8'hFF, i, pattern(0, i, 3), {64{1'b1}}, 0);
    fork
      run_session();
      begin
        wait_cycles(9);
        pulse_reset(3, 0.5, 1'b0);
      end
    join
    build_reset();
    @(negedge clk);
    first = stim_count;
    add_good_frame(a, 0, 0, 0);
    play(first, stim_count);

    // Reset while the frame drains after in_eof, with its last beats held
    ready_mode = READY_LOW;
    wait_cycles(30);
    pulse_reset(2, 0.2, 1'b0);
    ready_mode = READY_HIGH;
    build_reset();
    for (int e = expect_ptr; e < expect_count; e++)
      expect_beat[e][79] = 1'b1;
    expect_last_good = expect_ptr - 1;
    @(negedge clk);
    first = stim_count;
    add_good_frame(a, 0, 0, 0);
    drive_word(stim_word[first], first);
    play(first, stim_count);
    settle(100);

    // Memory test after release, and resets from random states
    reset_bist_sequence();
    reset_random_sequence(6);
  endtask

  // Memory test right after a minimum reset. The port drops requests applied
  // in the two cycles of the internal reset and in the first cycle in which
  // it sees bist_en, so the fourth request after release is the first to land.
  localparam int RESET_LANDING = 3;
  localparam int RESET_WORDS   = 16;
  localparam int RESET_ADDRESS = 400;

  // Returns in the first cycle after a pulse_reset with this phase ended, at
  // the falling edge if that edge is still to come, so that what is applied
  // next is sampled at the first rising edge after release
  task automatic align_release(input real phase);
    if (phase < 0.5)
      @(negedge clk);
  endtask

  task automatic reset_bist_sequence();
    // Known words in every SRAM, well after any reset
    wait_cycles(10);
    op_clear();
    op_idle(1);
    for (int s = 0; s < 8; s++)
      for (int a = 0; a < RESET_WORDS; a++)
        op_add(1'b1, 1'b0, 8'(1 << s), RESET_ADDRESS + a, pattern(s, RESET_ADDRESS + a, 11), {64{1'b1}}, 0);
    op_idle(1);
    run_session();
    wait_cycles(10);

    // bist_en rises in the first cycle after release
    pulse_reset(2, 0.3, 1'b0);
    align_release(0.3);
    op_clear();
    for (int a = 0; a < RESET_WORDS / 2; a++)
      op_add(1'b1, 1'b0, 8'hFF, RESET_ADDRESS + a, pattern(8, RESET_ADDRESS + a, 12), {64{1'b1}}, 0);
    for (int a = 0; a < RESET_WORDS / 2; a++)
      op_add(1'b0, 1'b1, 8'hFF, RESET_ADDRESS + a, 64'd0, 64'd0, a % 8);
    op_idle(8);
    run_session(RESET_LANDING);
    wait_cycles(10);

    // bist_en held at 1 through the reset
    bist_en = 1'b1;
    wait_cycles(6);
    pulse_reset(2, 0.8, 1'b0);
    align_release(0.8);
    op_clear();
    for (int a = RESET_WORDS / 2; a < RESET_WORDS; a++)
      op_add(1'b1, 1'b0, 8'hFF, RESET_ADDRESS + a, pattern(9, RESET_ADDRESS + a, 13), {64{1'b1}}, 0);
    for (int a = RESET_WORDS / 2; a < RESET_WORDS; a++)
      op_add(1'b0, 1'b1, 8'hFF, RESET_ADDRESS + a, 64'd0, 64'd0, a % 8);
    op_idle(8);
    run_session(RESET_LANDING);
    wait_cycles(10);

    // Every word read back
    op_clear();
    op_idle(1);
    for (int s = 0; s < 8; s++)
      for (int a = 0; a < RESET_WORDS; a++)
        op_add(1'b0, 1'b1, 8'(1 << s), RESET_ADDRESS + a, 64'd0, 64'd0, s);
    op_idle(8);
    run_session();
    settle(20);
  endtask

  // A frame of at most 1,200 beats whose width is not the reset width
  function automatic int small_frame();
    int f;
    for (int tries = 0; tries < 1000; tries++) begin
      f = stim_random(frame_count);
      if (frame_lines[f] * int'(frame_config[f].width) / 2 <= 1200 && frame_config[f].width != RESET_WIDTH)
        return f;
    end
    $display("BENCH ERROR: no small frame among the cases");
    $display("BENCH FAIL");
    $finish;
    return -1;
  endfunction

  // Minimum resets at random points of random traffic, each followed in the
  // first cycle after release by a configuration word, a pixel beat or a
  // memory test access
  task automatic reset_random_sequence(input int rounds);
    int          d;
    int          f;
    int          first;
    int          frames;
    int          span;
    int          hit;
    real         phase;
    int          address [12];
    int          sram    [12];
    d = case_frame("workload", 0);
    rng_stim  = rng_stim ^ (seed * 32'hC2B2_AE35);
    rng_ready = rng_ready ^ (seed * 32'h27D4_EB2F);
    if (rng_stim == 0)
      rng_stim = 1;
    if (rng_ready == 0)
      rng_ready = 1;

    for (int r = 0; r < rounds; r++) begin
      // Random traffic, cut by the reset
      first = stim_count;
      span = 0;
      frames = 1 + stim_random(3);
      for (int k = 0; k < frames; k++) begin
        f = small_frame();
        if (stim_random(4) == 0)
          for (int s = stim_random(4); s > 0; s--)
            add_word(case_in[frame_in_first[f] + s] & 32'h8FFF_FFFF, stim_random(3), -1);
        add_config(f, stim_random(3) == 0, stim_random(2) == 0);
        add_frame(f, stim_random(4), stim_random(40), stim_random(2), ABORT_NONE, 0, 0, 0, 12'd0);
        span += frame_lines[f] * int'(frame_config[f].width) + 200;
      end
      hit = 1 + stim_random(span);
      phase = 0.05 + 0.9 * real'(stim_random(1000)) / 1000.0;
      ready_mode = stim_random(2) == 0 ? READY_RANDOM : READY_HOLD;
      junk_offers = 1'b1;
      fork
        play(first, stim_count);
        begin
          wait_cycles(hit);
          $display("reset_random: round %0d, reset %0d cycles into %0d frames at phase %0.2f, %s, %0d expected beats outstanding",
                   r, hit, frames, phase, tracker.in_frame ? "inside a frame" : drain_pending ? "draining"
                   : "between frames", expect_count - expect_ptr);
          pulse_reset(2, phase, 1'b1);
        end
      join

      // Nothing that was in flight may leave after the reset
      abandon = 1'b0;
      junk_offers = 1'b0;
      ready_mode = READY_HIGH;
      build_reset();
      expect_ptr = expect_count;
      expect_last_good = expect_count - 1;
      for (int s = 0; s < 8; s++)
        for (int w = 0; w < 512; w++)
          sram_known[s][w] = 1'b0;

      // First access, offered from the first cycle after release
      case (r % 3)
        0: begin
          first = stim_count;
          add_good_frame(small_frame(), 0, 0, 0);
          drive_word(stim_word[first], first);
          play(first, stim_count);
          settle(50);
        end
        1: begin
          first = stim_count;
          add_good_frame(d, 0, 0, 0);
          drive_word(stim_word[first], first);
          play(first, stim_count);
          settle(50);
        end
        default: begin
          align_release(phase);
          op_clear();
          for (int i = 0; i < 12; i++) begin
            address[i] = stim_random(512);
            sram[i] = stim_random(8);
            op_add(1'b1, 1'b0, 8'(1 << sram[i]), address[i], pattern(sram[i], address[i], 20 + r),
                   {64{1'b1}}, 0);
          end
          for (int i = RESET_LANDING; i < 12; i++)
            op_add(1'b0, 1'b1, 8'(1 << sram[i]), address[i], 64'd0, 64'd0, sram[i]);
          op_idle(8);
          run_session(RESET_LANDING);
          wait_cycles(10);
        end
      endcase
    end
  endtask

  task automatic run_reset_bist();
    start_run(4, 1'b0);
    reset_bist_sequence();
  endtask

  task automatic run_reset_random();
    start_run(4, 1'b0);
    reset_random_sequence(6);
  endtask

  // Random frames, gaps, back-pressure, strays and rejected words
  task automatic run_random();
    int f;
    int budget;
    int gap_beat;
    int gap_line;
    int choice;
    int first_end;
    start_run(4, 1'b0);
    rng_stim  = rng_stim ^ (seed * 32'h9E37_79B9);
    rng_ready = rng_ready ^ (seed * 32'h85EB_CA6B);
    if (rng_stim == 0)
      rng_stim = 1;
    if (rng_ready == 0)
      rng_ready = 1;
    budget = 16000;
    for (int tries = 0; budget > 0 && tries < 10000; tries++) begin
      f = stim_random(frame_count);
      if (frame_lines[f] * frame_config[f].width / 2 > 3000)
        continue;
      choice = stim_random(10);
      gap_beat = choice < 6 ? 0 : stim_random(3);
      gap_line = stim_random(40);
      if (stim_random(4) == 0)
        for (int s = stim_random(4); s > 0; s--)
          add_word(case_in[frame_in_first[f] + s] & 32'h8FFF_FFFF, stim_random(3), -1);
      if (stim_random(5) == 0)
        add_bad_config(12'h004 + 12'(stim_random(100)), 12'(stim_random(4096)));
      add_config(f, stim_random(3) == 0, stim_random(2) == 0);
      add_frame(f, stim_random(4), gap_line, gap_beat, ABORT_NONE, 0, 0, 0, 12'd0);
      budget -= frame_lines[f] * int'(frame_config[f].width) / 2 * (1 + gap_beat);
      if (run_frame_count == 1)
        first_end = stim_count;
    end

    // The first frame leaves with out_ready high, so its latency is judged
    junk_offers = 1'b1;
    play(0, first_end);
    wait_frame(0);
    ready_mode = READY_RANDOM;
    play(first_end, stim_count);
    ready_mode = READY_HIGH;
    settle(200);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    for (int i = 0; i < CASE_WORDS; i++)
      case_in[i] = FILL_WORD;
    for (int i = 0; i < CASE_BEATS; i++)
      case_out[i] = FILL_BEAT;
    for (int i = 0; i < 32; i++) begin
      read_due_valid[i] = 1'b0;
      read_due_data[i]  = '0;
      read_due_cycle[i] = 0;
    end
    for (int k = 0; k < MAX_LINE_BEATS; k++) begin
      position_cycle[k] = -1;
      position_frame[k] = -1;
      position_line[k]  = -1;
    end
    tracker_reset(tracker);
    build_reset();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("refine_passes=%d", refine_passes));
    void'($value$plusargs("max_errors=%d", fail_limit));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("case_list=%s", case_list))
      case_list = "workload,paced,frames,widths,minwidth,short,random,column0,malformed,recovery";
    $display("run %s, clock period %0.3f ns", test_name, period_ns);
    load_cases();
    if (fail_count != 0) begin
      $display("BENCH FAIL");
      $finish;
    end

    case (test_name)
      "workload":           run_workload();
      "idle":               run_idle();
      "paced":              run_paced();
      "backpressure":       run_backpressure();
      "frames":             run_frames();
      "minwidth":           run_minwidth();
      "bist":               run_bist();
      "malformed":          run_malformed();
      "abort_restart":      run_abort_restart();
      "abort_backpressure": run_abort_backpressure();
      "column0":            run_case_file("column0");
      "recovery":           run_case_file("recovery");
      "reset":              run_reset();
      "reset_bist":         run_reset_bist();
      "reset_random":       run_reset_random();
      "random":             run_random();
      default: begin
        $display("BENCH ERROR: unknown run %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
