// Speedwell-PPF top-level testbench

`timescale 1ns / 1ps

module ppf_tb;

  // Case file limits
  localparam int MAX_FRAMES = 64;
  localparam int FRAME_WORDS = 10;
  localparam int MAX_PIX_BEATS = 262144;
  localparam int MAX_RECORDS = 32768;
  localparam int MAX_OUT_BEATS = 262144;

  // Frame flags
  localparam int FLAG_CHECK = 1;
  localparam int FLAG_ABORTED = 2;
  localparam int FLAG_NEW_CONFIG = 4;
  localparam int FLAG_DROPPED = 8;
  localparam int FLAG_EARLY_SOF = 32;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SIZE = 12'h008;
  localparam logic [11:0] ADDR_FILTER = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h018;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h020;
  localparam logic [11:0] ADDR_RESYNC_COUNT = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h5050_4631;
  localparam logic [31:0] SIZE_RESET = 32'h0010_0040;

  // Reset events of a run
  localparam int RESET_NONE = 0;
  localparam int RESET_CORE_MID = 1;
  localparam int RESET_CORE_PAIRING = 2;
  localparam int RESET_APB = 3;

  // Record timing of a run
  localparam int SIDE_AHEAD = 0;
  localparam int SIDE_ALTERNATE = 1;
  localparam int SIDE_RANDOM = 2;
  localparam int SIDE_AFTER_RESET = 3;

  // Watchdog
  localparam longint STALL_LIMIT = 200000;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // Decoder streams
  logic [39:0] pix_in_data = '0;
  logic pix_in_valid = 1'b0;
  logic pix_in_sof = 1'b0;
  logic [3:0] pix_in_tag = '0;
  logic pix_in_ready;
  logic [63:0] side_in_data = '0;
  logic side_in_valid = 1'b0;
  logic side_in_sof = 1'b0;
  logic side_in_ready;

  // Scaler stream
  logic [39:0] pix_out_data;
  logic pix_out_valid;
  logic pix_out_sof;
  logic pix_out_ready = 1'b0;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  // Scan, held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ppf dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .pix_in_data   (pix_in_data),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_sof    (pix_in_sof),
    .pix_in_tag    (pix_in_tag),
    .side_in_data  (side_in_data),
    .side_in_valid (side_in_valid),
    .side_in_ready (side_in_ready),
    .side_in_sof   (side_in_sof),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_sof   (pix_out_sof),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name = "";
  int seed = 1;
  real period_ns = 1.0;
  int pix_gap_mode = 0;
  bit side_gaps = 1'b0;
  bit side_pause = 1'b0;
  int side_mode = SIDE_AHEAD;
  bit out_stalls = 1'b0;
  int reset_kind = RESET_NONE;
  bit register_test = 1'b0;
  bit irq_test = 1'b0;
  bit double_commit_test = 1'b0;
  int idle_cycles = 0;

  // Case data
  logic [31:0] frame_mem [0:MAX_FRAMES * FRAME_WORDS];
  logic [43:0] pix_mem [0:MAX_PIX_BEATS - 1];
  logic [67:0] side_mem [0:MAX_RECORDS - 1];
  logic [43:0] out_mem [0:MAX_OUT_BEATS - 1];

  int frame_count = 0;
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  logic [31:0] frame_ctrl [MAX_FRAMES];
  logic [31:0] frame_filter [MAX_FRAMES];
  logic [3:0] frame_tag [MAX_FRAMES];
  int frame_beats [MAX_FRAMES];
  int frame_records [MAX_FRAMES];
  int frame_out_beats [MAX_FRAMES];
  int frame_flags [MAX_FRAMES];
  int pix_start [MAX_FRAMES];
  int side_start [MAX_FRAMES];
  int out_start [MAX_FRAMES];
  bit frame_side_ahead [MAX_FRAMES];
  int total_pix_beats = 0;
  int checked_frames_total = 0;

  // Run events
  int reset_frame = -1;
  int reset_beat = -1;
  int hold_beat = -1;
  int apb_config_frame = -1;
  bit core_reset_request = 1'b0;
  bit apb_reset_request = 1'b0;
  bit core_reset_done = 1'b0;
  bit apb_reset_done = 1'b0;
  bit config_applied [MAX_FRAMES];
  bit set_committed [MAX_FRAMES];

  // Source progress
  int pix_frame = 0;
  int pix_frame_beats = 0;
  int pix_total_accepted = 0;
  bit pix_offering_sof = 1'b0;
  bit pix_done = 1'b0;
  bit pix_sof_taken [MAX_FRAMES];
  longint pix_sof_cycle [MAX_FRAMES];
  int side_frame = 0;
  int side_record = 0;
  int side_total_accepted = 0;
  bit side_held_back;
  bit side_done = 1'b0;
  real first_input_ns = 0.0;
  real last_output_ns = 0.0;

  // Scoreboard
  int score_frame = 0;
  int score_beat = 0;
  bit score_sof_seen = 1'b0;
  int checked_frames_done = 0;
  longint beats_checked = 0;
  longint beats_skipped = 0;
  longint beats_out = 0;

  // Monitors
  longint core_cycle = 0;
  longint last_progress_cycle = 0;
  longint cycle_limit = 1000000;
  int core_low_edges = 0;
  int apb_low_edges = 0;
  bit x_checks_on = 1'b0;
  bit out_pending = 1'b0;
  logic [40:0] out_pending_word = '0;
  logic [31:0] irq_enable_shadow = '0;
  int irq_quiet_edges = 0;
  logic [31:0] ctrl_shadow = '0;
  bit apb_lock = 1'b0;
  bit bench_failed = 1'b0;

  // Stop the run on the first error
  task automatic fail(input string message);
    if (!bench_failed) begin
      bench_failed = 1'b1;
      $display("[%0t] ERROR: %s", $realtime, message);
      $display("  pixel source: frame %0d beat %0d, %0d beats in all", pix_frame, pix_frame_beats, pix_total_accepted);
      $display("  record source: frame %0d record %0d, %0d records in all", side_frame, side_record, side_total_accepted);
      $display("  scoreboard: frame %0d beat %0d, %0d beats checked, core cycle %0d", score_frame, score_beat, beats_checked, core_cycle);
      $display("BENCH FAIL");
      $finish;
    end
    forever
      @(posedge core_clk);
  endtask

  // Random numbers
  // Each stream keeps its own xorshift state, so a reseeded $urandom does not change the run.
  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Beat offset of the strip that holds a record
  function automatic int strip_start(input int width, input int height, input int record);
    int strips;
    int rows;
    int last_height;
    int row;
    int strip;
    int strip_height;
    strips = width / 8;
    rows = (height + 63) / 64;
    last_height = height - 64 * (rows - 1);
    row = record / (strips * 8);
    if (row > rows - 1)
      row = rows - 1;
    strip_height = (row == rows - 1) ? last_height : 64;
    strip = (record - row * strips * 8) / (strip_height / 8);
    if (strip > strips - 1)
      strip = strips - 1;
    return row * strips * 192 + strip * 3 * strip_height;
  endfunction

  function automatic int geometry_beats(input int frame);
    return 3 * frame_width[frame] * frame_height[frame] / 8;
  endfunction

  function automatic int geometry_records(input int frame);
    return frame_width[frame] * frame_height[frame] / 64;
  endfunction

  function automatic bit is_checked(input int frame);
    return (frame_flags[frame] & FLAG_CHECK) != 0;
  endfunction

  function automatic bit is_dropped(input int frame);
    return (frame_flags[frame] & FLAG_DROPPED) != 0;
  endfunction

  function automatic bit needs_config(input int frame);
    return frame == 0 || (frame_flags[frame] & FLAG_NEW_CONFIG) != 0;
  endfunction

  function automatic bit offers_sof_early(input int frame);
    return frame > 0 && (frame_flags[frame] & FLAG_EARLY_SOF) != 0;
  endfunction

  // Wait for the set itself where the frame offers its sof early, which must then wait at the port
  function automatic bit config_ready(input int frame);
    if (!needs_config(frame) || frame == apb_config_frame)
      return 1'b1;
    return offers_sof_early(frame) ? set_committed[frame] : config_applied[frame];
  endfunction

  // Realignment events that a run without resets must count
  // A frame whose first beat lost its pix_in_sof adds one more for its beats, which are discarded as extra
  // beats after the frame before. That frame must have completed.
  function automatic int resync_events(input int first_frame, input int end_frame);
    int events;
    events = 0;
    for (int f = first_frame; f < end_frame; f++) begin
      if ((frame_flags[f] & (FLAG_ABORTED | FLAG_DROPPED)) != 0)
        events++;
      else begin
        if (frame_beats[f] > geometry_beats(f))
          events++;
        if (frame_records[f] > geometry_records(f))
          events++;
      end
      if (!pix_mem[pix_start[f]][40])
        events++;
    end
    return events;
  endfunction

  // Clocks
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    half = period_ns / 2.0;
    forever begin
      #(half);
      core_clk = ~core_clk;
    end
  end

  // Keep the APB clock off the core clock's edges
  initial begin
    #3.3;
    forever begin
      #5.0;
      apb_clk = ~apb_clk;
    end
  end

  // Count cycles and reset lengths
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n)
      core_low_edges <= core_low_edges + 1;
    else
      core_low_edges <= 0;
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n)
      apb_low_edges <= apb_low_edges + 1;
    else
      apb_low_edges <= 0;
    if (irq_enable_shadow != 0 || !apb_rst_n)
      irq_quiet_edges <= 0;
    else if (irq_quiet_edges < 1000)
      irq_quiet_edges <= irq_quiet_edges + 1;
  end

  // Core-side monitors
  // The bench drives its inputs at falling edges and samples the outputs at rising edges, before the
  // flip-flops update. Verilator lets a flip-flop see an input that the bench changes at the same rising
  // edge, so nothing is driven there.
  always @(posedge core_clk) begin
    if (x_checks_on && $isunknown({pix_in_ready, side_in_ready, pix_out_valid, pix_out_sof}))
      fail("X or Z on a core-side control output");

    if (core_low_edges >= 5 && (pix_in_ready || side_in_ready || pix_out_valid))
      fail("pix_in_ready, side_in_ready or pix_out_valid high while the core is in reset");

    if (x_checks_on && scan_out !== 16'h0000)
      fail($sformatf("scan_out is %h with scan_en low", scan_out));

    if (out_pending && core_rst_n) begin
      if (!pix_out_valid)
        fail("pix_out_valid fell before the beat was taken");
      else if ({pix_out_sof, pix_out_data} !== out_pending_word)
        fail("pix_out_data or pix_out_sof changed while waiting for pix_out_ready");
    end
    out_pending = core_rst_n && pix_out_valid && !pix_out_ready;
    side_held_back <= core_rst_n && side_in_valid && !side_in_ready;
    out_pending_word = {pix_out_sof, pix_out_data};

    if (x_checks_on && pix_out_valid && pix_out_ready) begin
      if ($isunknown({pix_out_sof, pix_out_data}))
        fail("X or Z on pix_out_data");
      score_output(pix_out_data, pix_out_sof);
    end

    if (x_checks_on && core_cycle - last_progress_cycle > STALL_LIMIT)
      fail($sformatf("no output beat for %0d core cycles", STALL_LIMIT));
    if (core_cycle > cycle_limit)
      fail($sformatf("run exceeded its cap of %0d core cycles", cycle_limit));
    if (core_cycle % 100000 == 0 && core_cycle > 0)
      $display("[%0t] cycle %0d: %0d beats in, %0d beats out, %0d checked", $realtime, core_cycle,
               pix_total_accepted, beats_out, beats_checked);
  end

  // APB-side monitors
  always @(posedge apb_clk) begin
    if (x_checks_on && $isunknown({apb_pready, apb_pslverr, apb_irq}))
      fail("X or Z on an APB output");
    if (apb_low_edges >= 5 && (apb_pready || apb_irq))
      fail("apb_pready or apb_irq high while the APB domain is in reset");
    if (x_checks_on && irq_quiet_edges >= 4 && apb_irq)
      fail("apb_irq high with IRQ_ENABLE at 0");
  end

  // A core reset ends every frame in the block
  always @(negedge core_rst_n) begin
    if (x_checks_on && score_frame < frame_count) begin
      if (is_checked(score_frame) && score_beat > 0)
        fail($sformatf("core reset inside checked frame %0d", score_frame));
      if (!is_checked(score_frame))
        score_sof_seen = 1'b1;
    end
  end

  // Scoreboard
  // An aborted frame's beats are skipped up to the next pix_out_sof. When the aborted frame has shown no
  // beat of its own, a pix_out_sof is taken as the next frame's once that frame's first input beat is 64
  // cycles old: the four-beat output queue has drained by then and no frame's output starts sooner.
  function automatic bit next_frame_started(input int frame);
    int next;
    next = frame + 1;
    while (next < frame_count && is_dropped(next))
      next++;
    if (next >= frame_count)
      return 1'b0;
    return pix_sof_taken[next] && (core_cycle - pix_sof_cycle[next] > 64);
  endfunction

  task automatic score_output(input logic [39:0] data, input logic sof);
    logic [43:0] expected;
    int index;
    bit placed;
    beats_out++;
    last_progress_cycle = core_cycle;
    last_output_ns = $realtime;
    placed = 1'b0;
    while (!placed && !bench_failed) begin
      while (score_frame < frame_count && is_dropped(score_frame))
        score_frame++;
      if (score_frame >= frame_count) begin
        fail($sformatf("output beat %h (sof %b) after the last expected frame", data, sof));
        placed = 1'b1;
      end else if (is_checked(score_frame)) begin
        index = out_start[score_frame] + score_beat;
        expected = out_mem[index];
        if (data !== expected[39:0] || sof !== expected[40])
          fail($sformatf("frame %0d beat %0d: got %h sof %b, expected %h sof %b", score_frame, score_beat,
                         data, sof, expected[39:0], expected[40]));
        score_beat++;
        beats_checked++;
        if (score_beat == frame_out_beats[score_frame]) begin
          checked_frames_done++;
          $display("[%0t] frame %0d checked: %0d beats, %0d beats checked in all", $realtime, score_frame,
                   score_beat, beats_checked);
          score_frame++;
          score_beat = 0;
          score_sof_seen = 1'b0;
        end
        placed = 1'b1;
      end else if (sof && (score_sof_seen || next_frame_started(score_frame))) begin
        $display("[%0t] frame %0d skipped: %0d beats of it reached the port", $realtime, score_frame, score_beat);
        score_frame++;
        score_beat = 0;
        score_sof_seen = 1'b0;
      end else begin
        if (sof)
          score_sof_seen = 1'b1;
        score_beat++;
        beats_skipped++;
        placed = 1'b1;
      end
    end
  endtask

  // Load one run's case files
  task automatic check_file(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", name));
    else
      $fclose(handle);
  endtask

  task automatic load_cases();
    string base;
    int pix_total;
    int side_total;
    int out_total;
    base = {"tests/cases/", test_name};
    check_file({base, "_frames.hex"});
    check_file({base, "_pix.hex"});
    check_file({base, "_side.hex"});
    check_file({base, "_out.hex"});

    // Mark unused words so that a short or long file shows
    for (int i = 0; i <= MAX_FRAMES * FRAME_WORDS; i++)
      frame_mem[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < MAX_PIX_BEATS; i++)
      pix_mem[i] = {3'b111, 41'h0};
    for (int i = 0; i < MAX_RECORDS; i++)
      side_mem[i] = {3'b111, 65'h0};
    for (int i = 0; i < MAX_OUT_BEATS; i++)
      out_mem[i] = {3'b111, 41'h0};
    $readmemh({base, "_frames.hex"}, frame_mem);
    $readmemh({base, "_pix.hex"}, pix_mem);
    $readmemh({base, "_side.hex"}, side_mem);
    $readmemh({base, "_out.hex"}, out_mem);

    frame_count = int'(frame_mem[0]);
    if (frame_count < 0 || frame_count > MAX_FRAMES)
      fail($sformatf("%s_frames.hex gives %0d frames", base, frame_count));
    pix_total = 0;
    side_total = 0;
    out_total = 0;
    for (int f = 0; f < frame_count; f++) begin
      frame_width[f] = int'(frame_mem[1 + FRAME_WORDS * f]);
      frame_height[f] = int'(frame_mem[2 + FRAME_WORDS * f]);
      frame_ctrl[f] = frame_mem[3 + FRAME_WORDS * f];
      frame_filter[f] = frame_mem[4 + FRAME_WORDS * f];
      frame_tag[f] = frame_mem[5 + FRAME_WORDS * f][3:0];
      frame_beats[f] = int'(frame_mem[6 + FRAME_WORDS * f]);
      frame_records[f] = int'(frame_mem[7 + FRAME_WORDS * f]);
      frame_out_beats[f] = int'(frame_mem[8 + FRAME_WORDS * f]);
      frame_flags[f] = int'(frame_mem[9 + FRAME_WORDS * f]);
      pix_start[f] = pix_total;
      side_start[f] = side_total;
      out_start[f] = out_total;
      pix_total += frame_beats[f];
      side_total += frame_records[f];
      if (is_checked(f))
        out_total += frame_out_beats[f];
      if (frame_width[f] < 64 || frame_width[f] > 3840 || frame_width[f] % 8 != 0 ||
          frame_height[f] < 16 || frame_height[f] > 4096 || frame_height[f] % 8 != 0)
        fail($sformatf("frame %0d has size %0dx%0d", f, frame_width[f], frame_height[f]));
      if (frame_beats[f] < 1 || frame_records[f] < 1)
        fail($sformatf("frame %0d has %0d beats and %0d records", f, frame_beats[f], frame_records[f]));
      if (is_checked(f) && ((frame_flags[f] & (FLAG_ABORTED | FLAG_DROPPED)) != 0 || frame_out_beats[f] < 1))
        fail($sformatf("frame %0d has flags %0h and %0d output beats", f, frame_flags[f], frame_out_beats[f]));
      if (is_checked(f))
        checked_frames_total++;
    end
    if (frame_mem[1 + FRAME_WORDS * frame_count] !== 32'hFFFF_FFFF)
      fail($sformatf("%s_frames.hex is longer than its frame count", base));
    if (pix_total > MAX_PIX_BEATS || side_total > MAX_RECORDS || out_total > MAX_OUT_BEATS)
      fail("case files exceed the bench's memories");
    if ((pix_total > 0 && pix_mem[pix_total - 1][43:41] != 3'b000) ||
        (pix_total < MAX_PIX_BEATS && frame_count > 0 && pix_mem[pix_total][43:41] != 3'b111))
      fail($sformatf("%s_pix.hex does not hold %0d beats", base, pix_total));
    if ((side_total > 0 && side_mem[side_total - 1][67:65] != 3'b000) ||
        (side_total < MAX_RECORDS && frame_count > 0 && side_mem[side_total][67:65] != 3'b111))
      fail($sformatf("%s_side.hex does not hold %0d records", base, side_total));
    if ((out_total > 0 && out_mem[out_total - 1][43:41] != 3'b000) ||
        (out_total < MAX_OUT_BEATS && frame_count > 0 && out_mem[out_total][43:41] != 3'b111))
      fail($sformatf("%s_out.hex does not hold %0d beats", base, out_total));
    total_pix_beats = pix_total;
    $display("cases: %0d frames, %0d input beats, %0d records, %0d output beats to check",
             frame_count, pix_total, side_total, out_total);
    for (int f = 0; f < frame_count; f++)
      $display("  frame %0d: %0dx%0d ctrl %0h filter %0h tag %0d, %0d beats, %0d records, flags %0h", f,
               frame_width[f], frame_height[f], frame_ctrl[f], frame_filter[f], frame_tag[f], frame_beats[f],
               frame_records[f], frame_flags[f]);
  endtask

  // Pick the run's timing behaviour
  task automatic set_up_run();
    int unsigned random;
    case (test_name)
      "workload": ;
      "idle": begin
        register_test = 1'b1;
        idle_cycles = 20000;
      end
      "partial":
        pix_gap_mode = 1;
      "sizes": begin
        side_mode = SIDE_ALTERNATE;
        out_stalls = 1'b1;
      end
      "stalls": begin
        pix_gap_mode = 2;
        side_gaps = 1'b1;
        side_mode = SIDE_RANDOM;
        out_stalls = 1'b1;
      end
      "core_reset":
        reset_kind = RESET_CORE_MID;
      "apb_reset":
        reset_kind = RESET_APB;
      "resync": begin
        side_mode = SIDE_ALTERNATE;
        irq_test = 1'b1;
      end
      "back_to_back":
        double_commit_test = 1'b1;
      "reset_pairing":
        reset_kind = RESET_CORE_PAIRING;
      "crowded": ;
      "realign": begin
        reset_kind = RESET_CORE_PAIRING;
        side_mode = SIDE_AFTER_RESET;
        side_pause = 1'b1;
      end
      default:
        fail($sformatf("unknown run '%s'", test_name));
    endcase

    random = xorshift(32'h2545_F491 ^ seed);
    for (int f = 0; f < frame_count; f++) begin
      random = xorshift(random);
      case (side_mode)
        SIDE_ALTERNATE: frame_side_ahead[f] = (f % 2) == 1;
        SIDE_RANDOM: frame_side_ahead[f] = random[7];
        default: frame_side_ahead[f] = 1'b1;
      endcase
      config_applied[f] = 1'b0;
      set_committed[f] = 1'b0;
      pix_sof_taken[f] = 1'b0;
      pix_sof_cycle[f] = 0;
    end

    // Place the resets
    case (reset_kind)
      RESET_CORE_MID: begin
        for (int f = frame_count - 1; f >= 0; f--)
          if ((frame_flags[f] & FLAG_ABORTED) != 0)
            reset_frame = f;
        if (reset_frame < 0)
          fail("core_reset needs an ABORTED frame");
        else
          reset_beat = frame_beats[reset_frame] / 2;
      end
      RESET_CORE_PAIRING: begin
        for (int f = frame_count - 2; f >= 0; f--)
          if ((frame_flags[f] & FLAG_ABORTED) != 0 && is_dropped(f + 1))
            reset_frame = f;
        if (reset_frame < 0)
          fail("reset_pairing needs an ABORTED frame followed by a DROPPED frame");
        else begin
          reset_beat = frame_beats[reset_frame] - 2;
          hold_beat = frame_beats[reset_frame] - 4;
        end
      end
      RESET_APB: begin
        for (int f = frame_count - 1; f >= 1; f--)
          if (needs_config(f))
            apb_config_frame = f;
        if (apb_config_frame < 0)
          fail("apb_reset needs a NEW_CONFIG frame after the first");
        else begin
          reset_frame = apb_config_frame - 1;
          reset_beat = frame_beats[reset_frame] / 2;
        end
      end
      default: ;
    endcase

    // Pace the records of the frames after the reset by their strips
    if (side_mode == SIDE_AFTER_RESET)
      for (int f = 0; f < frame_count; f++)
        frame_side_ahead[f] = f <= reset_frame;

    cycle_limit = 400000 + 40 * longint'(total_pix_beats) + longint'(idle_cycles);
    $display("run %s: seed %0d, core period %0.3f ns, pixel gaps %0d, record gaps %0b, record timing %0d, record pause %0b, output stalls %0b",
             test_name, seed, period_ns, pix_gap_mode, side_gaps, side_mode, side_pause, out_stalls);
    if (reset_kind != RESET_NONE)
      $display("%s reset in frame %0d at beat %0d", reset_kind == RESET_APB ? "APB" : "core", reset_frame,
               reset_beat);
  endtask

  // Idle cycles before the next beat
  function automatic int beat_gap(input int mode, input int unsigned random);
    int unsigned pick;
    pick = random % 64;
    if (mode == 1) begin
      int gap;
      gap = 0;
      for (int i = 0; i < 8 && random[8 + i]; i++)
        gap++;
      return gap;
    end
    if (mode == 2) begin
      if (pick < 48)
        return 0;
      if (pick < 60)
        return 1 + int'(random[10:8] % 2);
      if (pick < 63)
        return 3 + int'(random[12:8] % 8);
      return 20 + int'(random[14:8] % 64);
    end
    return 0;
  endfunction

  // Pixel source
  task automatic pixel_source();
    int unsigned random;
    logic [43:0] word;
    bit taken;
    random = xorshift(32'h9E37_79B9 ^ seed);
    @(negedge core_clk);
    for (int f = 0; f < frame_count; f++) begin
      pix_frame = f;
      pix_frame_beats = 0;

      // Wait for the frame's configuration, except where the run checks that the block waits for it, and
      // offer pix_in_sof only once the block holds the frame's side_in_sof record or the record port holds
      // back a record
      while (!config_ready(f) || (side_total_accepted < side_start[f] + 1 && !side_held_back)) begin
        random = xorshift(random);
        pix_in_valid = 1'b0;
        pix_in_data = {random[7:0], random};
        pix_in_sof = random[9];
        @(negedge core_clk);
      end
      if (side_total_accepted < side_start[f] + 1)
        $display("[%0t] frame %0d: record port stalled in frame %0d, offering the first beat before its side_in_sof",
                 $realtime, f, side_frame);

      for (int b = 0; b < frame_beats[f]; b++) begin
        // Hold the last beats until the next frame's first records are in
        if (reset_kind == RESET_CORE_PAIRING && f == reset_frame && b == hold_beat) begin
          longint hold_start;
          int records_wanted;
          pix_in_valid = 1'b0;
          check_counts_before(f);
          records_wanted = frame_side_ahead[f + 1] ? 2 : 1;
          hold_start = core_cycle;
          while (side_total_accepted < side_start[f + 1] + records_wanted) begin
            @(negedge core_clk);
            if (core_cycle - hold_start > 50000)
              fail($sformatf("block took no side_in_sof record of frame %0d during frame %0d", f + 1, f));
          end
          $display("[%0t] frame %0d: %0d records of frame %0d taken, sending the last beats", $realtime, f,
                   side_total_accepted - side_start[f + 1], f + 1);
        end

        // Leave a gap
        random = xorshift(random);
        if (b > 0 || pix_gap_mode == 1) begin
          int gap;
          gap = beat_gap(pix_gap_mode, random);
          if (gap > 0) begin
            random = xorshift(random);
            pix_in_valid = 1'b0;
            pix_in_data = {random[7:0], random};
            pix_in_sof = random[9];
            pix_in_tag = random[15:12];
            repeat (gap)
              @(negedge core_clk);
          end
        end

        // Offer the beat until it is taken
        word = pix_mem[pix_start[f] + b];
        pix_in_valid = 1'b1;
        pix_in_data = word[39:0];
        pix_in_sof = word[40];
        pix_in_tag = frame_tag[f];
        pix_offering_sof = (b == 0);
        taken = 1'b0;
        while (!taken) begin
          @(posedge core_clk);
          taken = pix_in_ready;
          if (taken) begin
            if (pix_total_accepted == 0)
              first_input_ns = $realtime;
            if (b == 0) begin
              pix_sof_taken[f] = 1'b1;
              pix_sof_cycle[f] = core_cycle;
            end

            // A committed set holds the sof until the previous frame has left the block
            if (b == 0 && offers_sof_early(f) && is_checked(f - 1) && score_frame <= f - 1)
              fail($sformatf("frame %0d's sof was taken before frame %0d had left the block, with a set committed",
                             f, f - 1));
            pix_frame_beats = b + 1;
            pix_total_accepted++;
          end
          @(negedge core_clk);
        end
        pix_offering_sof = 1'b0;
        if (f == reset_frame && b + 1 == reset_beat) begin
          if (reset_kind == RESET_APB)
            apb_reset_request = 1'b1;
          else
            core_reset_request = 1'b1;
        end
      end
      $display("[%0t] frame %0d sent: %0d beats", $realtime, f, frame_beats[f]);
    end
    pix_frame = frame_count;
    pix_frame_beats = 0;
    pix_done = 1'b1;
    random = xorshift(random);
    pix_in_valid = 1'b0;
    pix_in_data = {random[7:0], random};
    pix_in_sof = 1'b0;
  endtask

  // A record may go once the pixel source has reached its strip, unless the frame runs ahead
  function automatic bit record_released(input int frame, input int record);
    if (frame_side_ahead[frame] || frame < pix_frame)
      return 1'b1;
    if (frame == pix_frame)
      return record == 0 || pix_frame_beats >= strip_start(frame_width[frame], frame_height[frame], record);
    if (frame == pix_frame + 1)
      return record == 0 && pix_frame_beats >= strip_start(frame_width[pix_frame], frame_height[pix_frame],
                                                            geometry_records(pix_frame) - 1);
    return 1'b0;
  endfunction

  // Record source
  task automatic side_source();
    int unsigned random;
    logic [67:0] word;
    bit taken;
    random = xorshift(32'h7F4A_7C15 ^ seed);
    @(negedge core_clk);
    for (int f = 0; f < frame_count; f++) begin
      bit paused;
      paused = 1'b0;
      for (int r = 0; r < frame_records[f]; r++) begin
        int gap;
        side_frame = f;
        side_record = r;

        // Pause once the pixel source has taken a later frame's sof, so that the block must wait for the
        // rest of this record frame
        if (side_pause && !paused && pix_frame > f && pix_frame < frame_count && pix_sof_taken[pix_frame]) begin
          paused = 1'b1;
          side_in_valid = 1'b0;
          $display("[%0t] frame %0d: record source pauses at record %0d", $realtime, f, r);
          repeat (300)
            @(negedge core_clk);
        end

        // Wait for release, then leave a gap
        random = xorshift(random);
        gap = side_gaps ? beat_gap(2, random) : 0;
        if (!record_released(f, r) || gap > 0) begin
          random = xorshift(random);
          side_in_valid = 1'b0;
          side_in_data = {random, random ^ 32'h5A5A_5A5A};
          side_in_sof = random[3];
          repeat (gap)
            @(negedge core_clk);
          while (!record_released(f, r))
            @(negedge core_clk);
        end

        // Offer the record until it is taken
        word = side_mem[side_start[f] + r];
        side_in_valid = 1'b1;
        side_in_data = word[63:0];
        side_in_sof = word[64];
        taken = 1'b0;
        while (!taken) begin
          @(posedge core_clk);
          taken = side_in_ready;
          if (taken)
            side_total_accepted++;
          @(negedge core_clk);
        end
      end
    end
    side_frame = frame_count;
    side_record = 0;
    side_done = 1'b1;
    side_in_valid = 1'b0;
    side_in_sof = 1'b0;
  endtask

  // Scaler ready
  // While the frame before an early sof is sent, the scaler takes one beat in four, which backs the pipeline
  // up to the input port so that the frame's last beats wait there.
  task automatic output_ready_driver();
    int unsigned random;
    random = xorshift(32'h3C6E_F372 ^ seed);
    pix_out_ready = 1'b1;
    if (!out_stalls)
      forever begin
        @(negedge core_clk);
        pix_out_ready = !offers_sof_early(pix_frame + 1) || core_cycle % 4 == 0;
      end
    else
      forever begin
        random = xorshift(random);
        @(negedge core_clk);
        pix_out_ready = 1'b1;
        repeat (random[3:0])
          @(negedge core_clk);
        pix_out_ready = 1'b0;
        repeat (random[10:8])
          @(negedge core_clk);
      end
  endtask

  // One APB transfer, started at a falling edge of apb_clk
  // The access must end in its second access cycle (one wait state).
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int access_cycles;
    bit ready;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'hDEAD_BEEF;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    access_cycles = 0;
    ready = 1'b0;
    read_data = 32'h0;
    error = 1'b0;
    while (!ready) begin
      @(posedge apb_clk);
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      access_cycles++;
      @(negedge apb_clk);
      if (access_cycles > 64)
        fail($sformatf("APB access to %h got no apb_pready", address));
    end
    if (access_cycles != 2)
      fail($sformatf("APB access to %h ended after %0d access cycles, expected 2", address, access_cycles));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'hABC;
    if (write && address[11:2] == ADDR_IRQ_ENABLE[11:2] && !error)
      irq_enable_shadow = data & 32'h7;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(negedge apb_clk);
    while (apb_lock)
      @(negedge apb_clk);
    apb_lock = 1'b1;
    apb_transfer(write, address, data, read_data, error);
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %h to %h ended with apb_pslverr", data, address));
    if (address == ADDR_CTRL)
      ctrl_shadow = data;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %h ended with apb_pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input string what);
    logic [31:0] read_data;
    bit error;
    apb_access(write, address, data, read_data, error);
    if (!error)
      fail($sformatf("%s: %s of %h completed without apb_pslverr", what, write ? "write" : "read", address));
    if (!write && read_data !== 32'h0)
      fail($sformatf("%s: read of %h returned %h, expected 0", what, address, read_data));
  endtask

  task automatic wait_apb_cycles(input int cycles);
    repeat (cycles)
      @(posedge apb_clk);
  endtask

  task automatic expect_irq(input bit level, input string what);
    wait_apb_cycles(4);
    @(posedge apb_clk);
    if (apb_irq !== level)
      fail($sformatf("%s: apb_irq is %b, expected %b", what, apb_irq, level));
  endtask

  // Poll STATUS until no committed set waits
  // A set committed during a checked frame must stay pending while that frame still takes beats.
  task automatic wait_pending_clear(input string what, input int running_frame);
    logic [31:0] status;
    int polls;
    status = 32'h1;
    polls = 0;
    while (status[0]) begin
      apb_read(ADDR_STATUS, status);
      polls++;
      if (polls > 20000)
        fail($sformatf("PENDING still set after %0d reads, waiting for the %s", polls, what));
      if (!status[0] && running_frame >= 0 && is_checked(running_frame) && pix_frame == running_frame &&
          pix_sof_taken[running_frame])
        fail($sformatf("PENDING cleared for the %s while frame %0d is still in the block", what, running_frame));
    end
  endtask

  // Register behaviour that needs no frame
  task automatic register_checks();
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    $display("[%0t] register checks", $realtime);

    // Read every reset value
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL reset");
    apb_expect(ADDR_SIZE, SIZE_RESET, "SIZE reset");
    apb_expect(ADDR_FILTER, 32'h0, "FILTER reset");
    apb_expect(ADDR_COMMIT, 32'h0, "COMMIT reset");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS reset");
    apb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    apb_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    apb_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT reset");
    apb_expect(ADDR_RESYNC_COUNT, 32'h0, "RESYNC_COUNT reset");

    // Check unlisted addresses and read-only registers
    apb_expect_error(1'b0, 12'h028, 32'h0, "unlisted address");
    apb_expect_error(1'b0, 12'hFFC, 32'h0, "unlisted address");
    apb_expect_error(1'b1, 12'h800, 32'hFFFF_FFFF, "unlisted address");
    apb_expect_error(1'b1, ADDR_ID, 32'h1234_5678, "ID is read-only");
    apb_expect_error(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, "STATUS is read-only");
    apb_expect_error(1'b1, ADDR_FRAME_COUNT, 32'hFFFF_FFFF, "FRAME_COUNT is read-only");
    apb_expect_error(1'b1, ADDR_RESYNC_COUNT, 32'hFFFF_FFFF, "RESYNC_COUNT is read-only");
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after a write");

    // Check field masks, with address bits 1:0 ignored
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_write(ADDR_SIZE, 32'hFFFF_FFFF);
    apb_write(ADDR_FILTER, 32'hFFFF_FFFF);
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8);
    apb_expect(ADDR_CTRL, 32'h0000_0003, "CTRL fields");
    apb_expect(ADDR_SIZE, 32'h1FFF_0FFF, "SIZE fields");
    apb_expect(ADDR_FILTER, 32'h0000_03F7, "FILTER fields");
    apb_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE fields");
    apb_expect(ADDR_SIZE | 12'h003, 32'h1FFF_0FFF, "SIZE at a byte address");
    apb_write(ADDR_CTRL | 12'h002, 32'h0000_0002);
    apb_expect(ADDR_CTRL, 32'h0000_0002, "CTRL written at a byte address");

    // Commit sizes out of range
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0004);
    apb_write(ADDR_CTRL, 32'h0000_0001);
    apb_write(ADDR_FILTER, 32'h0);
    begin
      logic [31:0] bad_sizes [4];
      bad_sizes[0] = 32'h1FFF_0FFF;
      bad_sizes[1] = {16'd16, 16'd56};
      bad_sizes[2] = {16'd16, 16'd3848};
      bad_sizes[3] = {16'd8, 16'd64};
      // Whether such a commit also raises apb_pslverr is left open, so only its effects are checked
      for (int i = 0; i < 4; i++) begin
        apb_write(ADDR_SIZE, bad_sizes[i]);
        apb_access(1'b1, ADDR_COMMIT, 32'h1, unused, error);
        apb_expect(ADDR_STATUS, 32'h0, "STATUS after a commit out of range");
        apb_expect(ADDR_IRQ_STATUS, 32'h4, "CFG_ERROR after a commit out of range");
        expect_irq(1'b1, "CFG_ERROR enabled");
        apb_write(ADDR_IRQ_STATUS, 32'h4);
        apb_expect(ADDR_IRQ_STATUS, 32'h0, "CFG_ERROR cleared");
        expect_irq(1'b0, "CFG_ERROR cleared");
      end
      apb_write(ADDR_SIZE, {16'd4104, 16'd64});
      apb_access(1'b1, ADDR_COMMIT, 32'h1, unused, error);
      apb_expect(ADDR_IRQ_STATUS, 32'h4, "CFG_ERROR after HEIGHT 4104");
      apb_write(ADDR_IRQ_STATUS, 32'h4);
    end

    // Commit the largest picture with ENABLE off, which must raise no error
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_SIZE, {16'd4096, 16'd3840});
    apb_write(ADDR_COMMIT, 32'h1);
    wait_pending_clear("largest picture", -1);
    apb_expect(ADDR_COMMIT, 32'h0, "PENDING in COMMIT after the set was applied");
    apb_expect(ADDR_IRQ_STATUS, 32'h0, "no CFG_ERROR for 3840x4096");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_read(ADDR_IRQ_ENABLE, data);
    if (data !== 32'h0)
      fail($sformatf("IRQ_ENABLE reads %h after a write of 0", data));
  endtask

  // Write, commit and apply one frame's configuration set
  task automatic configure_frame(input int f);
    logic [31:0] status;
    logic [31:0] unused;
    bit error;

    // Commit while the previous frame runs, so the set must wait for it to leave
    if (f > 0)
      while (!pix_sof_taken[f - 1])
        @(posedge apb_clk);

    // After an APB reset the block must hold the next frame until a set is committed
    if (f == apb_config_frame) begin
      while (!apb_reset_done)
        @(posedge apb_clk);
      while (score_frame < f)
        @(posedge apb_clk);
      while (!(pix_frame == f && pix_offering_sof) && !pix_sof_taken[f])
        @(posedge apb_clk);
      repeat (300)
        @(posedge core_clk);
      if (pix_sof_taken[f])
        fail($sformatf("frame %0d was taken after the APB reset with no committed set", f));
      apb_expect(ADDR_STATUS, 32'h0, "STATUS with the block idle after the APB reset");
      $display("[%0t] frame %0d held back after the APB reset, committing its set", $realtime, f);
    end

    wait_pending_clear("set of the previous frame", -1);
    apb_write(ADDR_CTRL, frame_ctrl[f]);
    apb_write(ADDR_SIZE, {3'b000, frame_height[f][12:0], 4'h0, frame_width[f][11:0]});
    apb_write(ADDR_FILTER, frame_filter[f]);
    apb_write(ADDR_COMMIT, 32'h1);
    set_committed[f] = 1'b1;

    // The early sof must find the set committed while the previous frame still takes beats
    if (offers_sof_early(f)) begin
      if (pix_frame != f - 1)
        fail($sformatf("set of frame %0d committed after frame %0d had sent its beats", f, f - 1));
      $display("[%0t] frame %0d: set committed at beat %0d of frame %0d, sof offered at its end", $realtime, f,
               pix_frame_beats, f - 1);
    end

    // A second commit while the set waits must be refused
    if (double_commit_test && f > 0) begin
      apb_read(ADDR_STATUS, status);
      apb_access(1'b1, ADDR_COMMIT, 32'h1, unused, error);
      if (pix_frame == f - 1 && pix_frame_beats < frame_beats[f - 1]) begin
        if (status[1:0] !== 2'b11)
          fail($sformatf("STATUS is %h during frame %0d with a set committed, expected PENDING and ACTIVE",
                         status, f - 1));
        if (!error)
          fail("COMMIT while PENDING completed without apb_pslverr");
        $display("[%0t] frame %0d: second commit refused while PENDING", $realtime, f);
      end else
        $display("[%0t] frame %0d: previous frame ended before the second commit, not checked", $realtime, f);
    end

    wait_pending_clear($sformatf("set of frame %0d", f), f - 1);
    config_applied[f] = 1'b1;
    $display("[%0t] frame %0d: set applied (CTRL %0h, %0dx%0d, FILTER %0h)", $realtime, f, frame_ctrl[f],
             frame_width[f], frame_height[f], frame_filter[f]);
  endtask

  // Mid-run resets
  task automatic reset_sequence();
    logic [31:0] data;
    bit error;
    if (reset_kind == RESET_CORE_MID || reset_kind == RESET_CORE_PAIRING) begin
      while (!core_reset_request)
        @(negedge core_clk);
      core_rst_n = 1'b0;
      $display("[%0t] core reset asserted in frame %0d at beat %0d", $realtime, pix_frame, pix_frame_beats);
      repeat (10)
        @(negedge core_clk);

      // Release the reset at an APB falling edge and start an access there, in its first cycle
      @(negedge apb_clk);
      while (apb_lock)
        @(negedge apb_clk);
      apb_lock = 1'b1;
      core_rst_n = 1'b1;
      if (!pix_in_valid)
        fail("no beat offered as the core reset ended");
      apb_transfer(1'b0, ADDR_CTRL, 32'h0, data, error);
      apb_lock = 1'b0;
      if (error || data !== ctrl_shadow)
        fail($sformatf("CTRL reads %h (error %b) after a core reset, expected %h", data, error, ctrl_shadow));
      core_reset_done = 1'b1;
      $display("[%0t] core reset released", $realtime);
    end

    if (reset_kind == RESET_APB) begin
      while (!apb_reset_request)
        @(negedge core_clk);
      @(negedge apb_clk);
      while (apb_lock)
        @(negedge apb_clk);
      apb_lock = 1'b1;
      apb_rst_n = 1'b0;
      irq_enable_shadow = 32'h0;
      ctrl_shadow = 32'h0;
      $display("[%0t] APB reset asserted in frame %0d at beat %0d", $realtime, pix_frame, pix_frame_beats);
      repeat (10)
        @(negedge apb_clk);

      // Start an access in the first cycle after the synchronized reset has released, which is at the
      // third rising edge after the pin at the latest
      apb_rst_n = 1'b1;
      repeat (3)
        @(negedge apb_clk);
      apb_transfer(1'b0, ADDR_ID, 32'h0, data, error);
      apb_lock = 1'b0;
      if (error || data !== ID_VALUE)
        fail($sformatf("ID reads %h (error %b) right after the APB reset", data, error));
      apb_expect(ADDR_CTRL, 32'h0, "CTRL after the APB reset");
      apb_expect(ADDR_SIZE, SIZE_RESET, "SIZE after the APB reset");
      apb_expect(ADDR_FILTER, 32'h0, "FILTER after the APB reset");
      apb_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the APB reset");
      apb_expect(ADDR_RESYNC_COUNT, 32'h0, "RESYNC_COUNT after the APB reset");
      apb_reset_done = 1'b1;
      $display("[%0t] APB reset released", $realtime);
    end
  endtask

  // Interrupt status, enables and clearing
  task automatic irq_checks();
    logic [31:0] data;
    $display("[%0t] interrupt checks", $realtime);
    apb_expect(ADDR_IRQ_STATUS, 32'h3, "FRAME_DONE and RESYNC after the run");
    expect_irq(1'b1, "FRAME_DONE and RESYNC enabled");
    apb_write(ADDR_IRQ_STATUS, 32'h0);
    apb_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS after writing 0");
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    apb_expect(ADDR_IRQ_STATUS, 32'h2, "FRAME_DONE cleared");
    expect_irq(1'b1, "RESYNC still set");
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    expect_irq(1'b0, "RESYNC masked");
    apb_write(ADDR_IRQ_ENABLE, 32'h2);
    expect_irq(1'b1, "RESYNC enabled");
    apb_write(ADDR_IRQ_STATUS, 32'h2);
    apb_expect(ADDR_IRQ_STATUS, 32'h0, "RESYNC cleared");
    expect_irq(1'b0, "IRQ_STATUS clear");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_read(ADDR_IRQ_STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("IRQ_STATUS is %h after clearing with no frame running", data));
  endtask

  // Counters for the frames before a core reset, which the final checks can only bound
  task automatic check_counts_before(input int end_frame);
    logic [31:0] data;
    int frames;
    int events;
    int polls;
    frames = 0;
    for (int f = 0; f < end_frame; f++)
      if (!is_dropped(f))
        frames++;
    events = resync_events(0, end_frame);

    // Read FRAME_COUNT until the previous frame's end has crossed over
    polls = 0;
    apb_read(ADDR_FRAME_COUNT, data);
    while (int'(data) != frames && polls < 20) begin
      apb_read(ADDR_FRAME_COUNT, data);
      polls++;
    end
    if (int'(data) != frames)
      fail($sformatf("FRAME_COUNT is %0d before frame %0d, expected %0d", data, end_frame, frames));
    apb_read(ADDR_RESYNC_COUNT, data);
    if (int'(data) != events)
      fail($sformatf("RESYNC_COUNT is %0d before frame %0d, expected %0d", data, end_frame, events));
    $display("[%0t] before frame %0d: FRAME_COUNT %0d, RESYNC_COUNT %0d", $realtime, end_frame, frames, events);
  endtask

  // Counters and status once every frame has left
  task automatic final_checks();
    logic [31:0] data;
    int frames_left;
    int dropped;
    int low;
    int high;
    int polls;
    int events;

    frames_left = 0;
    dropped = 0;
    for (int f = 0; f < frame_count; f++)
      if (is_dropped(f))
        dropped++;
      else
        frames_left++;

    // Read FRAME_COUNT until the last frame's end has crossed over
    case (reset_kind)
      RESET_APB: begin
        low = frame_count - apb_config_frame;
        high = low + 1;
      end
      RESET_CORE_MID, RESET_CORE_PAIRING: begin
        low = checked_frames_total;
        high = frames_left;
      end
      default: begin
        low = frames_left;
        high = frames_left;
      end
    endcase
    polls = 0;
    apb_read(ADDR_FRAME_COUNT, data);
    while ((int'(data) < low || int'(data) > high) && polls < 20) begin
      apb_read(ADDR_FRAME_COUNT, data);
      polls++;
    end
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("FRAME_COUNT is %0d, expected %0d to %0d", data, low, high));
    $display("FRAME_COUNT %0d (expected %0d to %0d)", data, low, high);

    // Check RESYNC_COUNT
    apb_read(ADDR_RESYNC_COUNT, data);
    case (reset_kind)
      RESET_APB: begin
        low = resync_events(apb_config_frame, frame_count);
        high = resync_events(apb_config_frame - 1, frame_count);
      end
      RESET_CORE_MID, RESET_CORE_PAIRING: begin
        low = dropped;
        high = 65535;
      end
      default: begin
        low = resync_events(0, frame_count);
        high = low;
      end
    endcase
    if (int'(data) < low || int'(data) > high)
      fail($sformatf("RESYNC_COUNT is %0d, expected %0d to %0d", data, low, high));
    $display("RESYNC_COUNT %0d (expected %0d to %0d)", data, low, high);
    events = int'(data);

    // Check STATUS idle
    polls = 0;
    apb_read(ADDR_STATUS, data);
    while (data[1:0] != 2'b00 && polls < 20) begin
      apb_read(ADDR_STATUS, data);
      polls++;
    end
    if (data !== 32'h0)
      fail($sformatf("STATUS is %h after the last frame, expected 0", data));

    // Check IRQ_STATUS
    if (irq_test)
      irq_checks();
    else begin
      apb_read(ADDR_IRQ_STATUS, data);
      if (data[0] !== (frames_left > 0 ? 1'b1 : 1'b0) || data[2] !== 1'b0 ||
          (reset_kind != RESET_CORE_MID && data[1] !== (events > 0 ? 1'b1 : 1'b0)))
        fail($sformatf("IRQ_STATUS is %h after %0d frames and %0d realignment events", data, frames_left,
                       events));
    end
  endtask

  // Run
  initial begin
    real seconds;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    load_cases();
    set_up_run();

    // Reset both domains
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (12)
      @(negedge apb_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (4)
      @(negedge apb_clk);
    x_checks_on = 1'b1;
    last_progress_cycle = core_cycle;

    fork
      pixel_source();
      side_source();
      output_ready_driver();
      reset_sequence();
    join_none

    // Configure
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    if (register_test)
      register_checks();
    if (irq_test)
      apb_write(ADDR_IRQ_ENABLE, 32'h3);
    if (frame_count == 0) begin
      apb_write(ADDR_CTRL, 32'h3);
      apb_write(ADDR_SIZE, SIZE_RESET);
      apb_write(ADDR_FILTER, 32'h0);
      apb_write(ADDR_COMMIT, 32'h1);
      wait_pending_clear("idle set", -1);
      apb_expect(ADDR_STATUS, 32'h0, "STATUS with the block idle");
    end
    for (int f = 0; f < frame_count; f++)
      if (needs_config(f))
        configure_frame(f);

    // Wait for every frame
    while (!(pix_done && side_done && checked_frames_done == checked_frames_total &&
             (reset_kind == RESET_NONE || core_reset_done || apb_reset_done)))
      @(posedge core_clk);
    if (idle_cycles > 0) begin
      $display("[%0t] idle for %0d cycles", $realtime, idle_cycles);
      repeat (idle_cycles)
        @(posedge core_clk);
    end
    repeat (500)
      @(posedge core_clk);
    final_checks();

    if (test_name == "workload" && beats_checked > 0 && last_output_ns > first_input_ns) begin
      seconds = (last_output_ns - first_input_ns) * 1.0e-9;
      $display("FIGURE gsamples_per_s %0.4f", 4.0 * real'(beats_checked) / seconds / 1.0e9);
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("%0d frames, %0d beats checked, %0d skipped, %0d core cycles", frame_count, beats_checked,
             beats_skipped, core_cycle);
    if (!bench_failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
