// Xdn top-level testbench

`timescale 1ns / 1ps

// The clock period comes from a plusarg, so no delay is a constant
/* verilator lint_off ZERODLY */

module xdn_tb;

  localparam int MAX_BEATS = 262144;
  localparam logic [19:0] RESET_MARK = 20'h40000;
  localparam logic [19:0] END_MARK = 20'h80000;
  localparam logic [19:0] EMPTY_ENTRY = 20'hFFFFF;
  localparam int RESET_CYCLES = 3;
  localparam int SYNC_EDGES = 2;
  localparam int POWER_UP_CYCLES = 1;
  localparam int TILE_BEATS = 4099;
  localparam longint STALL_LIMIT = 40000;
  localparam int LINGER_CYCLES = 2000;
  localparam longint TILE_LIMIT = 13200;
  localparam int WINDOW_BEATS = 6400;
  localparam logic [1:0] READY_FREE = 2'b00;
  localparam logic [1:0] READY_HIGH = 2'b01;
  localparam logic [1:0] READY_LOOK = 2'b10;

  // Memory test timing, in clock edges
  // The test ends exactly TEST_EDGES after the edge that samples mbist_run high. The specification
  // gives no latency for the reset hold to take effect or to let go, so the streams must be in reset
  // from HOLD_EDGES on and s_axis_tready must be back within RELEASE_EDGES of the edge that samples
  // mbist_run low.
  localparam int TEST_EDGES = 10245;
  localparam int HOLD_EDGES = 4;
  localparam int DONE_HELD_CYCLES = 8;
  localparam int DONE_FALL_EDGES = 3;
  localparam int RELEASE_EDGES = 8;
  localparam int LOW_CYCLES = 3;
  localparam int ABORT_EDGES = 3000;
  localparam int STALL_AFTER_BEATS = TILE_BEATS + 1024;
  localparam int STALL_CYCLES = 100;

  // Watch for stray output beats only briefly after a lone memory test, so that nearly all of a
  // power run's activity is the test itself
  localparam int TEST_ONLY_LINGER_CYCLES = 16;

  // Design ports
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        mbist_run;
  logic        mbist_done;
  logic [5:0]  mbist_fail;
  logic [15:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;

  xdn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_run     (mbist_run),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Run options
  string case_name;
  string source_mode;
  string sink_mode;
  int    seed;
  bit    measure_figure;
  bit    memory_test_only;
  real   period_ns;
  real   half_period;
  real   sample_delay;

  // Case data
  logic [19:0] stimulus [MAX_BEATS];
  logic [19:0] expected [MAX_BEATS];
  int stimulus_beats;
  int expected_beats;
  int stimulus_resets;
  int expected_resets;
  logic [1:0] ready_rule [MAX_BEATS];

  // Source state
  int stimulus_index;
  bit source_holding;
  bit source_forced;
  int source_level;
  int source_idle;
  int beats_in;

  // Acceptance state
  int tiles_open;
  bit look_due;
  int ready_checks;
  int look_checks;

  // Sink state
  int sink_level;
  int sink_phase_left;
  bit sink_phase_high;
  bit held_valid;
  logic [17:0] held_beat;
  int expected_index;
  int segment;
  int segment_beats;
  int beats_out;
  int tiles_checked;

  // Reset state
  int power_up_left;
  int reset_left;
  int guard_left;
  bit checking;
  bit released_now;
  int resets_applied;

  // Throughput figure
  int header_count;
  longint last_header_cycle;
  longint largest_interval;
  int intervals_measured;
  int intervals_skipped;

  // Memory test state
  // With +mbist=KIND,KIND,... each reset mark of the case is a memory test instead of a reset. An
  // idle test starts once the segment before the mark is sent and checked. A stall test starts in the
  // second tile of that segment's output, with the sink held low and a beat waiting. An abort test is
  // stopped early and then run again in full.
  typedef enum int {TEST_IDLE, TEST_STALL, TEST_RUN, TEST_ABORT, TEST_DONE, TEST_LEAVE} test_phase_t;
  string       test_plan[$];
  string       test_kind;
  test_phase_t test_phase;
  int          tests_started;
  int          tests_ended;
  longint      test_start;
  longint      test_stop;
  int          test_hold_edge;
  int          stall_left;
  bit          stall_valid;
  int          done_left;

  // Run control
  longint cycle;
  longint last_progress;
  longint cycle_budget;
  int linger_left;
  bit lingering;
  logic [31:0] random_state;

  // Draw a pseudo-random word
  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  // Format a beat for messages
  function automatic string beat_text(logic [17:0] beat);
    return $sformatf("tuser=%0d tlast=%0d tdata=0x%04h", beat[17], beat[16], beat[15:0]);
  endfunction

  // Stop at the first fault
  // The calling process waits here for good, so nothing after the call can print a pass.
  task automatic fail(string message);
    $display("BENCH FAIL: %s (cycle %0d, case %s)", message, cycle, case_name);
    $finish;
    forever begin
      @(negedge clk);
    end
  endtask

  // Load one case file
  task automatic load_file(string path, bit is_expected, output int beats, output int resets);
    int handle;
    int index;
    logic [19:0] entry;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(handle);

    for (index = 0; index < MAX_BEATS; index++) begin
      if (is_expected) begin
        expected[index] = EMPTY_ENTRY;
      end else begin
        stimulus[index] = EMPTY_ENTRY;
      end
    end
    if (is_expected) begin
      $readmemh(path, expected);
    end else begin
      $readmemh(path, stimulus);
    end

    // Count beats and resets up to the end mark
    beats = 0;
    resets = 0;
    for (index = 0; index < MAX_BEATS; index++) begin
      entry = is_expected ? expected[index] : stimulus[index];
      if (entry == END_MARK) begin
        break;
      end
      if (entry == RESET_MARK) begin
        resets++;
      end else if (entry[19:18] != 2'b00) begin
        fail($sformatf("%s line %0d holds 0x%05h, which is neither a beat nor a mark", path, index + 1, entry));
      end else begin
        beats++;
      end
    end
    if (index == MAX_BEATS) begin
      fail($sformatf("%s has no end mark within %0d lines", path, MAX_BEATS));
    end
  endtask

  // Classify an accepted input beat
  function automatic bit packet_start(int index);
    logic [19:0] previous;

    if (!stimulus[index][17]) begin
      return 1'b0;
    end
    if (index == 0) begin
      return 1'b1;
    end
    previous = stimulus[index - 1];
    return previous == RESET_MARK || !previous[17] || previous[16];
  endfunction

  // Mark the beats whose ready the interface fixes
  // A beat of a current window after a reference window of exactly 6,400 beats must find the
  // ready high. A beat that leaves the input between packets must be followed by one cycle of
  // ready low while a tile is in flight, because the block then looks at the next beat first.
  task automatic mark_ready_rules();
    typedef enum int {FRAME_IDLE, FRAME_HEADER, FRAME_PACKET, FRAME_REFERENCE, FRAME_REFERENCE_DROP,
                      FRAME_CURRENT, FRAME_CURRENT_DROP} frame_t;
    frame_t frame;
    int count;
    bit full_reference;
    bit again;
    logic [19:0] entry;

    frame = FRAME_IDLE;
    count = 0;
    full_reference = 1'b0;
    for (int index = 0; index < MAX_BEATS; index++) begin
      ready_rule[index] = READY_FREE;
    end
    for (int index = 0; index < MAX_BEATS; index++) begin
      entry = stimulus[index];
      if (entry == END_MARK) begin
        break;
      end
      if (entry == RESET_MARK) begin
        frame = FRAME_IDLE;
        continue;
      end

      // Parse the beat, again from idle when a packet beat ends the tile
      again = 1'b1;
      while (again) begin
        again = 1'b0;
        case (frame)
          FRAME_IDLE: begin
            if (!entry[17]) begin
              ready_rule[index] = READY_LOOK;
            end else if (entry[15:12] == 4'h2) begin
              frame = entry[16] ? FRAME_REFERENCE : FRAME_HEADER;
              count = 0;
            end else if (entry[16]) begin
              ready_rule[index] = READY_LOOK;
            end else begin
              frame = FRAME_PACKET;
            end
          end
          FRAME_HEADER: begin
            if (!entry[17]) begin
              frame = FRAME_REFERENCE;
              count = 0;
              again = 1'b1;
            end else if (entry[16]) begin
              frame = FRAME_REFERENCE;
              count = 0;
            end
          end
          FRAME_PACKET: begin
            if (!entry[17]) begin
              frame = FRAME_IDLE;
              again = 1'b1;
            end else if (entry[16]) begin
              frame = FRAME_IDLE;
              ready_rule[index] = READY_LOOK;
            end
          end
          FRAME_REFERENCE, FRAME_REFERENCE_DROP: begin
            if (entry[17]) begin
              frame = FRAME_IDLE;
              again = 1'b1;
            end else if (frame == FRAME_REFERENCE_DROP) begin
              if (entry[16]) begin
                frame = FRAME_CURRENT;
                full_reference = 1'b0;
                count = 0;
              end
            end else begin
              count++;
              if (count == WINDOW_BEATS && !entry[16]) begin
                frame = FRAME_REFERENCE_DROP;
              end else if (entry[16]) begin
                frame = FRAME_CURRENT;
                full_reference = count == WINDOW_BEATS;
                count = 0;
              end
            end
          end
          FRAME_CURRENT, FRAME_CURRENT_DROP: begin
            if (entry[17]) begin
              frame = FRAME_IDLE;
              again = 1'b1;
            end else if (frame == FRAME_CURRENT_DROP) begin
              ready_rule[index] = READY_LOOK;
              if (entry[16]) begin
                frame = FRAME_IDLE;
              end
            end else begin
              if (full_reference) begin
                ready_rule[index] = READY_HIGH;
              end
              count++;
              if (count == WINDOW_BEATS && !entry[16]) begin
                frame = FRAME_CURRENT_DROP;
                ready_rule[index] = ready_rule[index] | READY_LOOK;
              end else if (entry[16]) begin
                frame = FRAME_IDLE;
                if (count == WINDOW_BEATS) begin
                  ready_rule[index] = ready_rule[index] | READY_LOOK;
                end
              end
            end
          end
          default: begin
            frame = FRAME_IDLE;
          end
        endcase
      end
    end
  endtask

  // Read the memory test plan
  task automatic read_test_plan();
    string plan;
    string kind;
    int start;

    plan = "";
    void'($value$plusargs("mbist=%s", plan));
    if (plan == "") begin
      return;
    end
    start = 0;
    for (int index = 0; index <= plan.len(); index++) begin
      if (index == plan.len() || plan[index] == ",") begin
        kind = plan.substr(start, index - 1);
        if (kind != "idle" && kind != "stall" && kind != "abort") begin
          fail($sformatf("unknown memory test '%s' in +mbist=%s", kind, plan));
        end
        test_plan.push_back(kind);
        start = index + 1;
      end
    end
  endtask

  // Apply the run options
  initial begin
    cycle = 0;
    case_name = "";
    source_mode = "always";
    sink_mode = "always";
    seed = 1;
    period_ns = 8.695;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("src=%s", source_mode));
    void'($value$plusargs("sink=%s", sink_mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    measure_figure = $test$plusargs("figure") != 0;
    memory_test_only = $test$plusargs("memory_test_only") != 0;
    read_test_plan();
    half_period = period_ns / 2.0;
    sample_delay = period_ns / 4.0;
    random_state = 32'h9E37_79B9 ^ 32'(seed * 32'h0001_0DCD);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    mbist_run = 1'b0;
    s_axis_tdata = 16'h0000;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;

    if (memory_test_only) begin
      if (case_name != "" || test_plan.size() > 0 || measure_figure) begin
        fail("+memory_test_only takes no +case, +mbist or +figure");
      end
      case_name = "memory_test_only";
    end else if (case_name == "") begin
      fail("no +case=NAME given");
    end
    if (source_mode != "always" && source_mode != "random") begin
      fail($sformatf("unknown +src=%s", source_mode));
    end
    if (sink_mode != "always" && sink_mode != "random" && sink_mode != "long") begin
      fail($sformatf("unknown +sink=%s", sink_mode));
    end
    if (period_ns <= 0.0) begin
      fail("period must be positive");
    end
    if (measure_figure && (source_mode != "always" || sink_mode != "always")) begin
      fail("+figure needs +src=always and +sink=always");
    end

    // Read stimulus and expected output
    // A lone memory test takes an empty case with one reset mark, which an idle test replaces, so
    // mbist_run rises as soon as the block leaves reset and no beat is ever offered.
    if (memory_test_only) begin
      for (int index = 0; index < MAX_BEATS; index++) begin
        stimulus[index] = EMPTY_ENTRY;
        expected[index] = EMPTY_ENTRY;
      end
      stimulus[0] = RESET_MARK;
      stimulus[1] = END_MARK;
      expected[0] = RESET_MARK;
      expected[1] = END_MARK;
      stimulus_beats = 0;
      expected_beats = 0;
      stimulus_resets = 1;
      expected_resets = 1;
      test_plan.push_back("idle");
    end else begin
      load_file($sformatf("tests/cases/%s/stimulus.hex", case_name), 1'b0, stimulus_beats, stimulus_resets);
      load_file($sformatf("tests/cases/%s/expected.hex", case_name), 1'b1, expected_beats, expected_resets);
    end
    mark_ready_rules();
    if (stimulus_resets != expected_resets) begin
      fail($sformatf("stimulus has %0d resets but expected output has %0d segments", stimulus_resets,
                     expected_resets + 1));
    end
    if (test_plan.size() > 0 && test_plan.size() != stimulus_resets) begin
      fail($sformatf("+mbist names %0d memory tests but the case has %0d reset marks", test_plan.size(),
                     stimulus_resets));
    end
    $display("case %s: %0d input beats, %0d expected output beats, %0d resets, src=%s sink=%s seed=%0d period %0.3f ns",
             case_name, stimulus_beats, expected_beats, stimulus_resets, source_mode, sink_mode, seed, period_ns);

    // Clear the bench state
    stimulus_index = 0;
    source_holding = 1'b0;
    source_forced = 1'b0;
    source_level = 8;
    source_idle = 0;
    beats_in = 0;
    tiles_open = 0;
    look_due = 1'b0;
    ready_checks = 0;
    look_checks = 0;
    sink_level = 8;
    sink_phase_left = 0;
    sink_phase_high = 1'b0;
    held_valid = 1'b0;
    held_beat = '0;
    expected_index = 0;
    segment = 0;
    segment_beats = 0;
    beats_out = 0;
    tiles_checked = 0;
    power_up_left = POWER_UP_CYCLES;
    reset_left = RESET_CYCLES;
    guard_left = 0;
    checking = 1'b0;
    released_now = 1'b0;
    resets_applied = 0;
    header_count = 0;
    last_header_cycle = 0;
    largest_interval = 0;
    intervals_measured = 0;
    intervals_skipped = 0;
    last_progress = 0;
    linger_left = memory_test_only ? TEST_ONLY_LINGER_CYCLES : LINGER_CYCLES;
    lingering = 1'b0;
    test_kind = "";
    test_phase = TEST_IDLE;
    tests_started = 0;
    tests_ended = 0;
    test_start = 0;
    test_stop = 0;
    test_hold_edge = -1;
    stall_left = 0;
    stall_valid = 1'b0;
    done_left = 0;

    // Start the clock and pulse the reset before its first edge
    fork
      forever begin
        #(half_period);
        clk = ~clk;
      end
      begin
        #(sample_delay);
        rst_n = 1'b0;
        #(sample_delay / 2.0);
        rst_n = 1'b1;
      end
    join_none

    // Drive and check once a cycle
    cycle_budget = 8 * (64'(stimulus_beats) + 64'(expected_beats)) + 200000;

    forever begin
      @(negedge clk);
      drive_cycle();
      #(sample_delay);
      check_cycle();
      cycle++;
    end
  end

  // Drive the inputs after the falling edge
  task automatic drive_cycle();
    logic [31:0] draw;

    // Power up, then release or hold the reset
    // A short pulse at time zero clears the synchronizer, which then passes rst_n high for exactly
    // two edges. The first real reset then gives the synchronized reset a falling edge, so every
    // register clears from any start state, gated ones included, and no edge finds the logic running.
    released_now = 1'b0;
    if (power_up_left > 0) begin
      rst_n = 1'b1;
      power_up_left--;
    end else if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
      checking = 1'b1;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      guard_left = SYNC_EDGES;
      released_now = 1'b1;
    end

    // Start a reset between beats
    if (test_plan.size() == 0 && checking && !source_holding && rst_n && !released_now &&
        stimulus[stimulus_index] == RESET_MARK) begin
      rst_n = 1'b0;
      reset_left = RESET_CYCLES - 1;
      resets_applied++;
      stimulus_index++;
      header_count = 0;
      held_valid = 1'b0;
      tiles_open = 0;
      look_due = 1'b0;
      if (expected[expected_index] == END_MARK) begin
        fail("expected output has fewer segments than the stimulus");
      end
      while (expected[expected_index] != RESET_MARK) begin
        expected_index++;
      end
      expected_index++;
      $display("reset %0d applied at cycle %0d after %0d input beats; segment %0d gave %0d output beats",
               resets_applied, cycle, beats_in, segment, segment_beats);
      segment++;
      segment_beats = 0;
      source_forced = 1'b1;
    end

    drive_memory_test();

    // Vary the random rates
    if (cycle % 2048 == 0) begin
      draw = next_random();
      source_level = 4 + int'(draw[10:8]) % 5;
      sink_level = 1 + int'(draw[14:12]) % 7;
    end

    // Offer the next input beat
    if (power_up_left == 0 && !source_holding && stimulus[stimulus_index][19:18] == 2'b00 &&
        (test_phase == TEST_IDLE || test_phase == TEST_STALL || test_phase == TEST_LEAVE)) begin
      if (source_forced || !rst_n || source_mode == "always") begin
        source_holding = 1'b1;
      end else begin
        draw = next_random();
        if (source_idle > 0) begin
          source_idle--;
        end else if (draw[31:19] == 13'h0000) begin
          source_idle = 64 + int'(draw[8:0]);
        end else if (int'(draw[2:0]) < source_level) begin
          source_holding = 1'b1;
        end
      end
    end
    s_axis_tvalid = source_holding;
    if (source_holding) begin
      s_axis_tdata = stimulus[stimulus_index][15:0];
      s_axis_tuser = stimulus[stimulus_index][17];
      s_axis_tlast = stimulus[stimulus_index][16];
    end

    // Choose the output ready
    draw = next_random();
    if (test_phase == TEST_STALL || (test_kind == "stall" && (test_phase == TEST_RUN || test_phase == TEST_DONE))) begin
      m_axis_tready = 1'b0;
    end else if (lingering || sink_mode == "always") begin
      m_axis_tready = 1'b1;
    end else if (sink_mode == "random") begin
      m_axis_tready = int'(draw[2:0]) < sink_level;
    end else begin
      if (sink_phase_left == 0) begin
        sink_phase_high = !sink_phase_high;
        if (sink_phase_high) begin
          sink_phase_left = 2000 + int'(draw[21:10]);
        end else begin
          sink_phase_left = 11000 + int'(draw[21:11]);
        end
      end
      sink_phase_left--;
      m_axis_tready = sink_phase_high;
    end
  endtask

  // Raise mbist_run, abandoning the rest of the segment for a new test
  task automatic raise_test(bit new_segment);
    mbist_run = 1'b1;
    test_start = cycle;
    test_hold_edge = -1;
    test_phase = TEST_RUN;
    last_progress = cycle;
    if (!new_segment) begin
      $display("memory test %0d raised again at cycle %0d", tests_started, cycle);
      return;
    end
    test_kind = test_plan[tests_started];
    tests_started++;
    $display("memory test %0d (%s) raised at cycle %0d after %0d input beats; segment %0d gave %0d output beats",
             tests_started, test_kind, cycle, beats_in, segment, segment_beats);
    source_holding = 1'b0;
    while (stimulus[stimulus_index] != RESET_MARK && stimulus[stimulus_index] != END_MARK) begin
      stimulus_index++;
    end
    while (expected[expected_index] != RESET_MARK && expected[expected_index] != END_MARK) begin
      expected_index++;
    end
    if (stimulus[stimulus_index] != RESET_MARK || expected[expected_index] != RESET_MARK) begin
      fail("memory test raised past the last reset mark");
    end
    stimulus_index++;
    expected_index++;
    segment++;
    segment_beats = 0;
    header_count = 0;
    tiles_open = 0;
    look_due = 1'b0;
    held_valid = 1'b0;
  endtask

  // Step the memory test before the inputs are offered
  task automatic drive_memory_test();
    if (test_plan.size() == 0 || !checking || !rst_n || guard_left > 0) begin
      return;
    end
    case (test_phase)
      TEST_IDLE: begin
        if (tests_started == test_plan.size()) begin
          return;
        end
        if (test_plan[tests_started] == "stall") begin
          if (segment_beats >= STALL_AFTER_BEATS) begin
            test_phase = TEST_STALL;
            stall_left = STALL_CYCLES;
            stall_valid = 1'b0;
            $display("sink held low at cycle %0d after %0d output beats of segment %0d", cycle, segment_beats,
                     segment);
          end
        end else if (!source_holding && stimulus[stimulus_index] == RESET_MARK &&
                     expected[expected_index] == RESET_MARK) begin
          raise_test(1'b1);
        end
      end
      TEST_STALL: begin
        if (stall_left > 0) begin
          stall_left--;
        end else if (stall_valid) begin
          raise_test(1'b1);
        end
      end
      TEST_RUN: begin
        if (test_kind == "abort" && cycle - test_start == ABORT_EDGES) begin
          mbist_run = 1'b0;
          test_stop = cycle;
          test_phase = TEST_ABORT;
          $display("memory test %0d stopped at cycle %0d, %0d edges in", tests_started, cycle, ABORT_EDGES);
        end
      end
      TEST_ABORT: begin
        if (cycle - test_stop == LOW_CYCLES + 1) begin
          test_kind = "full";
          raise_test(1'b0);
        end
      end
      TEST_DONE: begin
        if (done_left == 0) begin
          mbist_run = 1'b0;
          test_stop = cycle;
          test_phase = TEST_LEAVE;
          source_forced = 1'b1;
          last_progress = cycle;
        end
      end
      default: begin
      end
    endcase
  endtask

  // Check the memory test's outputs and the streams that it holds in reset
  // Edges are counted from the one that sampled mbist_run high (or low, on the way out) as edge 0.
  task automatic check_memory_test();
    int edge_index;

    case (test_phase)
      TEST_RUN: begin
        edge_index = int'(cycle - 1 - test_start);
        if (test_hold_edge < 0 && !s_axis_tready && !m_axis_tvalid) begin
          test_hold_edge = edge_index;
        end
        if (edge_index >= HOLD_EDGES && (s_axis_tready || m_axis_tvalid)) begin
          fail($sformatf("s_axis_tready=%b m_axis_tvalid=%b %0d edges into memory test %0d", s_axis_tready,
                         m_axis_tvalid, edge_index, tests_started));
        end
        if (mbist_done && edge_index < TEST_EDGES) begin
          fail($sformatf("mbist_done rose %0d edges after the edge that sampled mbist_run high, not %0d",
                         edge_index, TEST_EDGES));
        end
        if (edge_index == TEST_EDGES) begin
          if (!mbist_done) begin
            fail($sformatf("mbist_done is still low %0d edges after the edge that sampled mbist_run high",
                           TEST_EDGES));
          end
          if (mbist_fail != 6'b000000) begin
            fail($sformatf("mbist_fail=%06b on good memories", mbist_fail));
          end
          $display("memory test %0d: mbist_done rose %0d edges after the edge that sampled mbist_run high, mbist_fail=%06b, streams in reset from edge %0d",
                   tests_started, edge_index, mbist_fail, test_hold_edge);
          if (tests_ended == 0) begin
            $display("FIGURE memory_test_cycles %0d", edge_index);
          end
          tests_ended++;
          test_phase = TEST_DONE;
          done_left = DONE_HELD_CYCLES;
        end
      end
      TEST_ABORT: begin
        if (mbist_done) begin
          fail($sformatf("mbist_done rose in memory test %0d, which was stopped early", tests_started));
        end
      end
      TEST_DONE: begin
        if (!mbist_done || mbist_fail != 6'b000000) begin
          fail($sformatf("memory test result changed while mbist_run was high: mbist_done=%b mbist_fail=%06b",
                         mbist_done, mbist_fail));
        end
        if (s_axis_tready || m_axis_tvalid) begin
          fail($sformatf("s_axis_tready=%b m_axis_tvalid=%b after memory test %0d ended with mbist_run high",
                         s_axis_tready, m_axis_tvalid, tests_started));
        end
        done_left--;
      end
      TEST_LEAVE: begin
        edge_index = int'(cycle - 1 - test_stop);
        if (mbist_done && edge_index >= DONE_FALL_EDGES) begin
          fail($sformatf("mbist_done still high %0d edges after the edge that sampled mbist_run low", edge_index));
        end
        if (mbist_fail != 6'b000000) begin
          fail($sformatf("mbist_fail changed to %06b after mbist_run fell", mbist_fail));
        end
        if (s_axis_tready) begin
          $display("memory test %0d left: s_axis_tready high after edge %0d from the edge that sampled mbist_run low",
                   tests_started, edge_index);
          test_phase = TEST_IDLE;
          last_progress = cycle;
        end else if (edge_index >= RELEASE_EDGES) begin
          fail($sformatf("s_axis_tready still low %0d edges after the edge that sampled mbist_run low", edge_index));
        end
      end
      default: begin
        if (mbist_done) begin
          fail("mbist_done is high with no memory test running");
        end
        if (test_phase == TEST_STALL) begin
          stall_valid = m_axis_tvalid && !m_axis_tready;
        end
      end
    endcase
  endtask

  // Check the outputs before the rising edge
  task automatic check_cycle();
    logic [17:0] beat;
    logic [19:0] entry;
    bit in_reset;
    int tile;
    int position;

    in_reset = !rst_n || guard_left > 0;

    // Check reset behaviour and unknown outputs
    if (checking) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
        fail($sformatf("unknown handshake output: s_axis_tready=%b m_axis_tvalid=%b", s_axis_tready, m_axis_tvalid));
      end
      if ($isunknown({mbist_done, mbist_fail})) begin
        fail($sformatf("unknown memory test output: mbist_done=%b mbist_fail=%b", mbist_done, mbist_fail));
      end
      if (m_axis_tvalid && $isunknown({m_axis_tuser, m_axis_tlast, m_axis_tdata})) begin
        fail($sformatf("unknown output beat while m_axis_tvalid is high: tuser=%b tlast=%b tdata=%b", m_axis_tuser,
                       m_axis_tlast, m_axis_tdata));
      end
      if (in_reset && (s_axis_tready || m_axis_tvalid)) begin
        fail($sformatf("s_axis_tready=%b m_axis_tvalid=%b while the block is in reset (%0d edges after release)",
                       s_axis_tready, m_axis_tvalid, rst_n ? SYNC_EDGES - guard_left : 0));
      end
    end
    if (guard_left > 0) begin
      guard_left--;
    end

    // Check the memory test, or that none has run
    if (checking && test_plan.size() > 0) begin
      check_memory_test();
    end else if (checking && (mbist_done || mbist_fail != 6'b000000)) begin
      fail($sformatf("mbist_done=%b mbist_fail=%06b with mbist_run low", mbist_done, mbist_fail));
    end
    if (!checking || in_reset || test_phase == TEST_RUN || test_phase == TEST_ABORT || test_phase == TEST_DONE) begin
      held_valid = 1'b0;
      return;
    end

    // Check the ready that the interface fixes
    if (look_due) begin
      look_checks++;
      if (s_axis_tready) begin
        fail($sformatf("s_axis_tready is high in the cycle after input beat %0d, which left the input between packets while a tile was in flight",
                       beats_in - 1));
      end
      look_due = 1'b0;
    end
    if (stimulus[stimulus_index][19:18] == 2'b00 && ready_rule[stimulus_index][0]) begin
      ready_checks++;
      if (!s_axis_tready) begin
        fail($sformatf("s_axis_tready is low before input beat %0d, a current-window beat after a full reference window",
                       beats_in));
      end
    end

    // Take an accepted input beat
    if (source_holding && s_axis_tready) begin
      entry = stimulus[stimulus_index];
      if (ready_rule[stimulus_index][1] && tiles_open > 0) begin
        look_due = 1'b1;
      end

      // Time the tile headers
      if (packet_start(stimulus_index)) begin
        if (entry[15:12] == 4'h2) begin
          tiles_open++;
          if (header_count >= 2) begin
            intervals_measured++;
            if (cycle - last_header_cycle > largest_interval) begin
              largest_interval = cycle - last_header_cycle;
            end
          end else if (header_count == 1) begin
            intervals_skipped++;
          end
          header_count++;
          last_header_cycle = cycle;
        end else if (entry[15:12] == 4'h1) begin
          header_count = 0;
        end
      end
      source_holding = 1'b0;
      source_forced = 1'b0;
      stimulus_index++;
      beats_in++;
      last_progress = cycle;
    end

    // Hold a stalled output beat
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (held_valid) begin
      if (!m_axis_tvalid) begin
        fail($sformatf("m_axis_tvalid dropped before the beat was taken (held %s)", beat_text(held_beat)));
      end
      if (beat != held_beat) begin
        fail($sformatf("output beat changed while stalled: held %s, now %s", beat_text(held_beat),
                       beat_text(beat)));
      end
    end
    held_valid = m_axis_tvalid && !m_axis_tready;
    held_beat = beat;

    // Compare a taken output beat
    if (m_axis_tvalid && m_axis_tready) begin
      entry = expected[expected_index];
      tile = segment_beats / TILE_BEATS;
      position = segment_beats % TILE_BEATS;
      if (entry == END_MARK || entry == RESET_MARK) begin
        fail($sformatf("output beat %0d (segment %0d) is beyond its %0d expected beats: got %s", beats_out, segment,
                       segment_beats, beat_text(beat)));
      end
      if (beat != entry[17:0]) begin
        if (position < 4096) begin
          fail($sformatf("output beat %0d (segment %0d, tile %0d, pixel row %0d column %0d) mismatch: expected %s, got %s",
                         beats_out, segment, tile, position / 64, position % 64, beat_text(entry[17:0]),
                         beat_text(beat)));
        end else begin
          fail($sformatf("output beat %0d (segment %0d, tile %0d, trailer word %0d) mismatch: expected %s, got %s",
                         beats_out, segment, tile, position - 4096, beat_text(entry[17:0]), beat_text(beat)));
        end
      end
      expected_index++;
      segment_beats++;
      beats_out++;
      last_progress = cycle;
      if (beat[16]) begin
        tiles_checked++;
        tiles_open--;
        $display("tile %0d checked at cycle %0d: %0d output beats, %0d of %0d input beats sent", tiles_checked,
                 cycle, beats_out, beats_in, stimulus_beats);
      end
    end

    // Finish after a quiet tail
    if (stimulus[stimulus_index] == END_MARK && expected[expected_index] == END_MARK && test_phase == TEST_IDLE &&
        tests_started == test_plan.size()) begin
      if (!lingering) begin
        lingering = 1'b1;
        $display("all %0d output beats checked at cycle %0d, watching for extra beats", beats_out, cycle);
      end
      linger_left--;
      if (linger_left == 0) begin
        finish_run();
      end
    end

    // Stop a stuck or overlong run
    if (!lingering && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d of %0d input beats sent, %0d output beats taken (segment %0d beat %0d)",
                     STALL_LIMIT, beats_in, stimulus_beats, beats_out, segment, segment_beats));
    end
    if (cycle > cycle_budget) begin
      fail($sformatf("run exceeded its budget of %0d cycles", cycle_budget));
    end
  endtask

  // Report the run
  task automatic finish_run();
    $display("%0d tiles checked, %0d output beats, %0d input beats, %0d resets, %0d memory tests, %0d cycles",
             tiles_checked, beats_out, beats_in, resets_applied, tests_ended, cycle);
    $display("s_axis_tready held high in %0d cycles of current windows and low in %0d cycles after a beat between packets",
             ready_checks, look_checks);
    if (measure_figure) begin
      if (intervals_measured == 0) begin
        fail("no steady-state tile interval to measure");
      end
      $display("tile intervals: %0d measured, %0d skipped as first tiles, largest %0d cycles", intervals_measured,
               intervals_skipped, largest_interval);
      $display("FIGURE tile_cycles %0d", largest_interval);
      if (largest_interval > TILE_LIMIT) begin
        fail($sformatf("largest tile interval %0d cycles is above %0d", largest_interval, TILE_LIMIT));
      end
    end
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
