// Stream handshake testbench

// A beat transfers on an edge at which TVALID and TREADY are both high, so each stream is checked at
// the block's pins, whatever registers the speed grade puts beside them.
//
// East, where the block is the source: before chosen beats A, B and C the sink holds m_axis_tready
// low until A is offered and then long enough for the block to queue B and C behind it. It then
// drives 0, 1, 1, 0, 0, 1 in cycles 1 to 6. The block must offer A in cycles 1 and 2, B in 3 and C in
// 4 to 6, so that A, B and C leave once each in cycles 2, 3 and 6. Every other beat that leaves is
// compared with the model's output in order, so a repeated or skipped beat fails at once.
//
// West, where the block is the sink: s_axis_tready is an output, so the bench sets up the stalls that
// the interface defines. The stimulus holds stray beats and a dropped packet while a tile is in flight
// (ready low for one cycle after each), a configuration packet that waits for the tiles to drain, a
// current window cut short by a header (ready low while the window is padded), and long sink stalls
// that fill the block. The source offers each beat until it is taken, either at once or after the
// valid pattern 0, 1, 1, 0, 0, 1, so beats wait at every rise and fall of the ready. Framing is by
// count, so a beat taken twice or lost moves the windows and changes the output, and the run compares
// every output beat with the model and counts the beats taken against the stimulus.

`timescale 1ns / 1ps

module stream_handshake_tb;

  localparam int MAX_BEATS = 131072;
  localparam logic [19:0] END_MARK = 20'h80000;
  localparam logic [19:0] EMPTY_ENTRY = 20'hFFFFF;
  localparam int RESET_CYCLES = 3;
  localparam int TILE_BEATS = 4099;
  localparam int QUEUE_CYCLES = 256;
  localparam int FILL_CYCLES = 4000;
  localparam int NEXT_TILE_CYCLES = 12000;
  localparam int IDLE_LIMIT = 60000;
  localparam int LINGER_CYCLES = 500;
  localparam logic [5:0] PATTERN = 6'b100110;

  // Design ports
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  scan_out;
  logic        mbist_done;
  logic [5:0]  mbist_fail;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        mbist_run;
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
  string case_folder;
  string source_mode;
  string sink_mode;
  real   period_ns;
  real   sample_delay;

  // Case data
  logic [19:0] stimulus [MAX_BEATS];
  logic [19:0] expected [MAX_BEATS];
  int          stimulus_beats;
  int          expected_beats;

  // Stream state
  longint      cycle;
  longint      last_transfer;
  int          beats_in;
  int          beats_out;
  bit          source_valid;
  bit          offered_before;
  logic [17:0] offered_beat;
  bit          ready_before;
  int          input_waits;
  int          input_ready_falls;

  // Sink plan
  // Each queued pattern starts at an expected beat index, and the plan's stall before it is counted
  // from the cycle in which the block first offers that beat.
  typedef enum int {SINK_FREE, SINK_QUEUE, SINK_PLAY} sink_state_t;
  int          plan_beat [$];
  int          plan_stall [$];
  sink_state_t sink_state;
  int          stall_left;
  int          play_step;
  int          play_first;
  int          patterns_done;

  function automatic string beat_text(logic [17:0] beat);
    return $sformatf("tuser=%0d tlast=%0d tdata=0x%04h", beat[17], beat[16], beat[15:0]);
  endfunction

  function automatic logic [17:0] port_beat();
    return {m_axis_tuser, m_axis_tlast, m_axis_tdata};
  endfunction

  // Stop at the first fault
  task automatic fail(string message);
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    $finish;
    forever begin
      @(negedge clk);
    end
  endtask

  // Load one case file and count its beats up to the end mark
  task automatic load_file(string path, bit is_expected, output int beats);
    int handle;
    logic [19:0] entry;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(handle);
    for (int index = 0; index < MAX_BEATS; index++) begin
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
    beats = -1;
    for (int index = 0; index < MAX_BEATS; index++) begin
      entry = is_expected ? expected[index] : stimulus[index];
      if (entry == END_MARK) begin
        beats = index;
        break;
      end
      if (entry[19:18] != 2'b00) begin
        fail($sformatf("%s line %0d holds 0x%05h, which is not a beat", path, index + 1, entry));
      end
    end
    if (beats < 0) begin
      fail($sformatf("%s has no end mark within %0d lines", path, MAX_BEATS));
    end
  endtask

  // Add a queued pattern that does not overlap the one before it
  // A pattern that reaches into the next tile waits until that tile's first pixels are out of the
  // inverse transform, which takes most of its current window.
  task automatic plan_pattern(int first, int stall);
    if (first + 2 < expected_beats && (plan_beat.size() == 0 || first >= plan_beat[$] + 3)) begin
      plan_beat.push_back(first);
      plan_stall.push_back((first + 2) / TILE_BEATS != first / TILE_BEATS ? NEXT_TILE_CYCLES : stall);
    end
  endtask

  // Place the queued patterns in every tile
  // The last pattern of each tile moves through the end of the pixels, the trailer and the next tile's
  // first pixel, and the one in mid-tile follows a stall long enough to stop the input.
  task automatic plan_patterns();
    int base;

    for (int tile = 0; tile < expected_beats / TILE_BEATS; tile++) begin
      base = tile * TILE_BEATS;
      plan_pattern(base, QUEUE_CYCLES);
      plan_pattern(base + TILE_BEATS / 2, FILL_CYCLES);
      plan_pattern(base + TILE_BEATS - 2 - tile % 4, QUEUE_CYCLES);
    end
  endtask

  // Decide m_axis_tready for this cycle
  function automatic logic sink_ready();
    case (sink_state)
      SINK_QUEUE: return 1'b0;
      SINK_PLAY: return PATTERN[play_step - 1];
      default: return sink_mode == "always" ? 1'b1 : PATTERN[cycle % 6];
    endcase
  endfunction

  // Check the queued pattern in this cycle, before the beat's transfer is counted
  // Steps 1 and 2 offer A, step 3 offers B, and steps 4 to 6 offer C.
  task automatic check_play();
    int want;

    want = play_first + (play_step <= 2 ? 0 : play_step == 3 ? 1 : 2);
    if (!m_axis_tvalid) begin
      fail($sformatf("queued pattern at beat %0d, cycle %0d: m_axis_tvalid is low with beat %0d queued", play_first,
                     play_step, want));
    end
    if (beats_out != want) begin
      fail($sformatf("queued pattern at beat %0d, cycle %0d: beat %0d is next to leave, not %0d", play_first,
                     play_step, beats_out, want));
    end
  endtask

  // Check a beat that leaves against the model's output
  task automatic check_output(logic [17:0] beat);
    logic [17:0] want;

    if (beats_out >= expected_beats) begin
      fail($sformatf("beat %0d left after the last expected beat: %s", beats_out, beat_text(beat)));
    end
    want = expected[beats_out][17:0];
    if (beat != want) begin
      if (beats_out > 0 && beat == expected[beats_out - 1][17:0]) begin
        fail($sformatf("output beat %0d repeats beat %0d: %s, expected %s", beats_out, beats_out - 1,
                       beat_text(beat), beat_text(want)));
      end
      if (beats_out + 1 < expected_beats && beat == expected[beats_out + 1][17:0]) begin
        fail($sformatf("output beat %0d skips to beat %0d: %s, expected %s", beats_out, beats_out + 1,
                       beat_text(beat), beat_text(want)));
      end
      fail($sformatf("output beat %0d is %s, expected %s", beats_out, beat_text(beat), beat_text(want)));
    end
    beats_out++;
    if (beats_out % TILE_BEATS == 0) begin
      $display("tile %0d out at cycle %0d, %0d beats in, %0d queued patterns passed", beats_out / TILE_BEATS, cycle,
               beats_in, patterns_done);
    end
  endtask

  // Step the sink plan after this cycle's checks
  task automatic advance_sink();
    case (sink_state)
      SINK_FREE: begin
        if (plan_beat.size() > 0 && beats_out == plan_beat[0]) begin
          sink_state = SINK_QUEUE;
          play_first = plan_beat.pop_front();
          stall_left = plan_stall.pop_front();
        end
      end
      SINK_QUEUE: begin
        if (m_axis_tvalid) begin
          if (port_beat() != expected[play_first][17:0]) begin
            fail($sformatf("queued pattern at beat %0d: the block offers %s, expected %s", play_first,
                           beat_text(port_beat()), beat_text(expected[play_first][17:0])));
          end
          stall_left--;
          if (stall_left == 0) begin
            sink_state = SINK_PLAY;
            play_step = 1;
          end
        end
      end
      default: begin
        if (play_step == 6) begin
          patterns_done++;
          sink_state = SINK_FREE;
        end else begin
          play_step++;
        end
      end
    endcase
  endtask

  initial begin
    case_folder = "";
    source_mode = "always";
    sink_mode = "always";
    period_ns = 8.695;
    void'($value$plusargs("case=%s", case_folder));
    void'($value$plusargs("src=%s", source_mode));
    void'($value$plusargs("sink=%s", sink_mode));
    void'($value$plusargs("period_ns=%f", period_ns));
    sample_delay = period_ns / 4.0;
    cycle = 0;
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
    if (case_folder == "") begin
      fail("no +case=FOLDER given");
    end
    if (source_mode != "always" && source_mode != "pattern") begin
      fail($sformatf("unknown +src=%s", source_mode));
    end
    if (sink_mode != "always" && sink_mode != "pattern") begin
      fail($sformatf("unknown +sink=%s", sink_mode));
    end

    // Read the case and plan the sink
    load_file({case_folder, "/stimulus.hex"}, 1'b0, stimulus_beats);
    load_file({case_folder, "/expected.hex"}, 1'b1, expected_beats);
    if (expected_beats % TILE_BEATS != 0) begin
      fail($sformatf("%0d expected beats are not whole tiles of %0d", expected_beats, TILE_BEATS));
    end
    plan_patterns();
    $display("case %s: %0d input beats, %0d output beats, %0d queued patterns, src=%s sink=%s", case_folder,
             stimulus_beats, expected_beats, plan_beat.size(), source_mode, sink_mode);

    // Reset, with a fall of rst_n before the first edge so that every register clears at once
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none
    #(sample_delay);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    // Run the streams, one cycle at a time
    // Inputs change just after the falling edge, and the ports are read a quarter period later, so a
    // beat read there as offered and ready transfers at the next rising edge.
    beats_in = 0;
    beats_out = 0;
    source_valid = 1'b0;
    offered_before = 1'b0;
    offered_beat = '0;
    ready_before = 1'b0;
    input_waits = 0;
    input_ready_falls = 0;
    sink_state = SINK_FREE;
    patterns_done = 0;
    last_transfer = 0;
    while (beats_out < expected_beats || beats_in < stimulus_beats) begin
      @(negedge clk);
      cycle++;
      if (cycle - last_transfer > IDLE_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles: %0d of %0d beats in, %0d of %0d out", IDLE_LIMIT, beats_in,
                       stimulus_beats, beats_out, expected_beats));
      end

      // Offer the next input beat, at once or in the valid pattern
      if (!source_valid && beats_in < stimulus_beats && (source_mode == "always" || PATTERN[cycle % 6])) begin
        source_valid = 1'b1;
      end
      s_axis_tvalid = source_valid;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} = source_valid ? stimulus[beats_in][17:0] : 18'h0;
      m_axis_tready = sink_ready();

      #(sample_delay);
      if ($isunknown({s_axis_tready, m_axis_tvalid}) || (m_axis_tvalid && $isunknown(port_beat()))) begin
        fail($sformatf("unknown output: s_axis_tready=%b m_axis_tvalid=%b %s", s_axis_tready, m_axis_tvalid,
                       beat_text(port_beat())));
      end

      // Hold an offered output beat until it is taken
      if (offered_before && (!m_axis_tvalid || port_beat() != offered_beat)) begin
        fail($sformatf("output beat %0d was offered and not taken, then changed to valid=%b %s", beats_out,
                       m_axis_tvalid, beat_text(port_beat())));
      end
      offered_before = m_axis_tvalid && !m_axis_tready;
      offered_beat = port_beat();

      // Count the transfers of the coming edge
      if (sink_state == SINK_PLAY) begin
        check_play();
      end
      if (m_axis_tvalid && m_axis_tready) begin
        check_output(port_beat());
        last_transfer = cycle;
      end
      if (s_axis_tvalid && !s_axis_tready) begin
        input_waits++;
        if (ready_before) begin
          input_ready_falls++;
        end
      end
      ready_before = s_axis_tready;
      if (s_axis_tvalid && s_axis_tready) begin
        beats_in++;
        source_valid = 1'b0;
        last_transfer = cycle;
      end
      advance_sink();
    end

    // Leave the sink ready and see that nothing more leaves
    sink_state = SINK_FREE;
    sink_mode = "always";
    repeat (LINGER_CYCLES) begin
      @(negedge clk);
      cycle++;
      s_axis_tvalid = 1'b0;
      m_axis_tready = 1'b1;
      #(sample_delay);
      if (m_axis_tvalid) begin
        fail($sformatf("a beat left after the last expected beat: %s", beat_text(port_beat())));
      end
    end
    if (patterns_done == 0 || plan_beat.size() != 0) begin
      fail($sformatf("%0d queued patterns ran, %0d were not reached", patterns_done, plan_beat.size()));
    end
    if (input_ready_falls == 0) begin
      fail("s_axis_tready never fell while a beat was offered");
    end
    $display("%0d beats in, %0d out, %0d queued patterns, input waited %0d cycles and saw %0d ready falls, %0d cycles",
             beats_in, beats_out, patterns_done, input_waits, input_ready_falls, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
