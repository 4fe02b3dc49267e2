// Forward wavelet engine unit testbench

module dwt_fwd_tb;

  import unit_bench_pkg::level_base;
  import unit_bench_pkg::level_of;

  localparam int PIXELS = 6400;
  localparam int WORDS = 1600;
  localparam int MAX_WINDOWS = 1024;
  localparam int LEVEL_SAMPLES = 1600;
  localparam int LEVEL_POSITIONS = 400;
  localparam int MAX_LEVEL_WINDOWS = 8;

  localparam int GAP_RANDOM = 1;
  localparam int GAP_BURST = 2;
  localparam int GAP_HEAVY = 3;
  localparam int GAP_ROW_END = 4;
  localparam int GAP_SINGLE = 5;
  localparam int GAP_ROWS = 6;
  localparam int GAP_PAIR = 7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        z_valid = 1'b0;
  logic [12:0] z_data = '0;
  logic        z_start = 1'b0;
  logic        z_pass = 1'b0;
  logic        z_bypass = 1'b0;
  logic        word_valid;
  logic [10:0] word_addr;
  logic [63:0] word_data;
  logic [1:0]  word_level;
  logic [3:0]  word_band;
  logic        word_pass;
  logic        word_bypass;
  logic        window_done;
  logic        done_pass;
  logic        test_rst_n;
  logic        test_fail;

  mem_test_pkg::test_bus_t test_bus;

  logic               level_rst_n = 1'b0;
  logic               level_valid = 1'b0;
  logic signed [15:0] level_sample = '0;
  logic [17:0]        level_predict_state;
  logic [17:0]        level_predict_next;
  logic [17:0]        level_predict_last;
  logic               level_update_valid;
  logic [18:0]        level_update_state;
  logic [18:0]        level_update_next;
  logic               level_position_valid;
  logic signed [15:0] level_ll;
  logic signed [15:0] level_hl;
  logic signed [15:0] level_lh;
  logic signed [15:0] level_hh;

  logic [15:0] pixels [MAX_WINDOWS * PIXELS];
  logic [47:0] windows [MAX_WINDOWS];
  logic [63:0] expected [MAX_WINDOWS * WORDS];
  logic [15:0] level_samples [MAX_LEVEL_WINDOWS * LEVEL_SAMPLES];
  logic [63:0] level_positions [MAX_LEVEL_WINDOWS * LEVEL_POSITIONS];

  int window_count;
  int level_window_count;
  int seed;
  int errors = 0;
  int cycle = 0;
  int resume_window = 0;
  int aborted = 0;
  bit drive_finished = 1'b0;
  bit level_finished = 1'b0;

  int first_pixel_cycle [MAX_WINDOWS];
  int group_pixel_cycle [MAX_WINDOWS];
  int last_pixel_cycle [MAX_WINDOWS];
  int first_word_cycle [MAX_WINDOWS];
  int last_word_cycle [MAX_WINDOWS];

  int out_window = 0;
  int out_count = 0;
  int next_address [4];
  bit done_pending = 1'b0;
  int done_window = 0;
  int windows_done = 0;
  int words_seen = 0;
  int level3_held_cycles = 0;
  int level3_least_slack = 1 << 30;
  int level3_since = 0;
  int level2_empty_cycles = 0;
  int level2_least_slack = 1 << 30;
  int level_checked = 0;

  dwt_fwd u_dut (.*);

  // Leave the memory test idle
  assign test_rst_n = rst_n;
  assign test_bus = '0;

  // Saturating level on its own, in the level-2 configuration
  fwd_column_state #(
    .COLUMNS (40),
    .WIDTH   (18)
  ) u_level_predict_state (
    .clk      (clk),
    .rst_n    (level_rst_n),
    .scan_en  (scan_en),
    .shift    (level_valid),
    .shift_in (level_predict_next),
    .head     (level_predict_state),
    .tail     (level_predict_last)
  );

  fwd_column_state #(
    .COLUMNS (40),
    .WIDTH   (19)
  ) u_level_update_state (
    .clk      (clk),
    .rst_n    (level_rst_n),
    .scan_en  (scan_en),
    .shift    (level_update_valid),
    .shift_in (level_update_next),
    .head     (level_update_state),
    .tail     ()
  );

  fwd_level #(
    .COLUMNS       (40),
    .SAMPLE_WIDTH  (16),
    .PREDICT_WIDTH (18),
    .LOW_WIDTH     (16),
    .HIGH_WIDTH    (16),
    .SATURATE      (1'b1)
  ) u_level (
    .clk            (clk),
    .rst_n          (level_rst_n),
    .scan_en        (scan_en),
    .predict_valid  (level_valid),
    .predict_sample (level_sample),
    .predict_state  (level_predict_state),
    .window_first   (),
    .predict_column (),
    .predict_next   (level_predict_next),
    .update_valid   (level_update_valid),
    .update_state   (level_update_state),
    .update_sample  (level_predict_last[15:0]),
    .update_next    (level_update_next),
    .position_valid (level_position_valid),
    .position_ll    (level_ll),
    .position_hl    (level_hl),
    .position_lh    (level_lh),
    .position_hh    (level_hh)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int band_of(logic [10:0] address);
    if (address < 11'd1200) begin
      return int'(address) % 3;
    end
    if (address < 11'd1500) begin
      return 3 + (int'(address) - 1200) % 3;
    end
    return 6;
  endfunction

  int row_density;
  int row_length;
  int single_pixel;
  int single_length;
  int second_pixel;
  int second_length;

  // Draw the idle cycles before a pixel
  function automatic int pick_gap(int mode, int pixel);
    int row;
    int column;
    row = pixel / 80;
    column = pixel % 80;
    if (column == 0) begin
      row_density = int'($urandom_range(3));
      row_length = 1 << $urandom_range(5);
    end
    case (mode)
      GAP_RANDOM: return ($urandom_range(3) == 0) ? int'($urandom_range(3, 1)) : 0;
      GAP_BURST: return ($urandom_range(63) == 0) ? int'($urandom_range(60, 1)) : 0;
      GAP_HEAVY: return int'($urandom_range(4));
      GAP_ROW_END: begin
        if (row >= 60 && column >= 56 && $urandom_range(2) == 0) begin
          return int'($urandom_range(12, 1));
        end
        return 0;
      end
      GAP_SINGLE: return (pixel == single_pixel) ? single_length : 0;
      GAP_ROWS: begin
        if (row_density != 0 && $urandom_range((1 << (2 * row_density)) - 1) == 0) begin
          return int'($urandom_range(row_length, 1));
        end
        return 0;
      end
      GAP_PAIR: begin
        if (pixel == single_pixel) begin
          return single_length;
        end
        return (pixel == second_pixel) ? second_length : 0;
      end
      default: return 0;
    endcase
  endfunction

  // Load the vectors
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=DIR");
    end
    if (!$value$plusargs("windows=%d", window_count)) begin
      $fatal(1, "no +windows=N");
    end
    if (!$value$plusargs("level_windows=%d", level_window_count)) begin
      $fatal(1, "no +level_windows=N");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (window_count > MAX_WINDOWS || level_window_count > MAX_LEVEL_WINDOWS) begin
      $fatal(1, "too many windows");
    end
    $readmemh({path, "/pixels.hex"}, pixels, 0, window_count * PIXELS - 1);
    $readmemh({path, "/windows.hex"}, windows, 0, window_count - 1);
    $readmemh({path, "/expected.hex"}, expected, 0, window_count * WORDS - 1);
    $readmemh({path, "/level_samples.hex"}, level_samples, 0, level_window_count * LEVEL_SAMPLES - 1);
    $readmemh({path, "/level_positions.hex"}, level_positions, 0,
              level_window_count * LEVEL_POSITIONS - 1);
    void'($urandom(seed));
    $display("bench: %0d windows, %0d level windows, seed %0d", window_count, level_window_count, seed);
  end

  // Drive the windows
  // Inputs change on the falling edge, away from the edge that samples them.
  initial begin
    int gap_mode;
    int idle;
    int reset_after;
    int gap;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    level_rst_n <= 1'b1;
    repeat (3) @(negedge clk);
    for (int window = 0; window < window_count; window++) begin
      gap_mode = int'(windows[window][47:40]);
      idle = int'(windows[window][39:24]);
      reset_after = int'(windows[window][23:8]);
      single_pixel = 76 * 80 + int'($urandom_range(4 * 80 - 1));
      single_length = int'($urandom_range(24, 1));
      second_pixel = 70 * 80 + int'($urandom_range(10 * 80 - 1));
      second_length = int'($urandom_range(24, 1));
      repeat (idle) @(negedge clk);
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        gap = pick_gap(gap_mode, pixel);
        if (gap > 0) begin
          z_valid <= 1'b0;
          z_start <= 1'b0;
          repeat (gap) @(negedge clk);
        end
        z_valid <= 1'b1;
        z_data <= pixels[window * PIXELS + pixel][12:0];
        z_start <= (pixel == 0);
        z_pass <= windows[window][0];
        z_bypass <= windows[window][4];
        if (pixel == 0) begin
          first_pixel_cycle[window] = cycle;
        end
        if (pixel == 2 * 80 + 8) begin
          group_pixel_cycle[window] = cycle;
        end
        if (pixel == PIXELS - 1) begin
          last_pixel_cycle[window] = cycle;
        end
        @(negedge clk);
        if (reset_after != 0 && pixel == reset_after) begin
          z_valid <= 1'b0;
          z_start <= 1'b0;
          resume_window = window + 1;
          rst_n <= 1'b0;
          repeat (3) @(negedge clk);
          rst_n <= 1'b1;
          aborted++;
          $display("bench: reset after pixel %0d of window %0d", pixel, window);
          break;
        end
      end
      z_valid <= 1'b0;
      z_start <= 1'b0;
      $display("bench: window %0d sent (gap mode %0d)", window, gap_mode);
    end
    drive_finished = 1'b1;
  end

  // Check every word against the model
  always @(posedge clk) begin
    int level;
    int index;
    if (!rst_n) begin
      if (word_valid || window_done) begin
        errors++;
        $display("ERROR: output during reset at cycle %0d", cycle);
      end
      out_window = resume_window;
      out_count = 0;
      for (level = 1; level <= 3; level++) begin
        next_address[level] = level_base(level);
      end
      done_pending = 1'b0;
    end else begin
      if (window_done !== done_pending) begin
        errors++;
        $display("ERROR: window_done %0b where %0b was due at cycle %0d", window_done, done_pending, cycle);
      end
      if (window_done && done_pass !== windows[done_window][0]) begin
        errors++;
        $display("ERROR: done_pass %0b for window %0d", done_pass, done_window);
      end
      done_pending = 1'b0;
      if (test_fail !== 1'b0) begin
        errors++;
        $display("ERROR: memory test fail bit set without a test at cycle %0d", cycle);
      end
      if (u_dut.l3_full) begin
        level3_held_cycles++;
      end
      if (u_dut.l3_valid && level3_since < level3_least_slack) begin
        level3_least_slack = level3_since;
      end
      if (u_dut.l3_full) begin
        level3_since = 0;
      end else begin
        level3_since++;
      end
      if (u_dut.l2_complete && level2_empty_cycles < level2_least_slack) begin
        level2_least_slack = level2_empty_cycles;
      end
      if (u_dut.l2_full) begin
        level2_empty_cycles = 0;
      end else begin
        level2_empty_cycles++;
      end
      if (word_valid) begin
        level = level_of(word_addr);
        index = out_window * WORDS + int'(word_addr);
        if (out_window >= window_count) begin
          errors++;
          $display("ERROR: word %0d after the last window", word_addr);
        end else begin
          if (out_count == 0) begin
            first_word_cycle[out_window] = cycle;
          end
          if (int'(word_addr) != next_address[level]) begin
            errors++;
            $display("ERROR: window %0d level %0d word %0d where %0d was due", out_window, level,
                     word_addr, next_address[level]);
          end
          if (int'(word_level) != level || int'(word_band) != band_of(word_addr)) begin
            errors++;
            $display("ERROR: word %0d has level %0d band %0d", word_addr, word_level, word_band);
          end
          if (word_data !== expected[index]) begin
            errors++;
            if (errors < 20) begin
              $display("ERROR: window %0d word %0d data %016h, model %016h", out_window, word_addr,
                       word_data, expected[index]);
            end
          end
          if (word_pass !== windows[out_window][0] || word_bypass !== windows[out_window][4]) begin
            errors++;
            $display("ERROR: window %0d word %0d pass %0b bypass %0b", out_window, word_addr,
                     word_pass, word_bypass);
          end
        end
        next_address[level] = int'(word_addr) + 1;
        out_count++;
        words_seen++;
        if (out_count == WORDS) begin
          last_word_cycle[out_window] = cycle;
          done_pending = 1'b1;
          done_window = out_window;
          windows_done++;
          out_window++;
          out_count = 0;
          for (level = 1; level <= 3; level++) begin
            next_address[level] = level_base(level);
          end
        end
      end
    end
  end

  // Drive the saturating level with 16-bit extremes
  initial begin
    repeat (8) @(negedge clk);
    for (int sample = 0; sample < level_window_count * LEVEL_SAMPLES; sample++) begin
      if ($urandom_range(2) == 0) begin
        level_valid <= 1'b0;
        repeat ($urandom_range(3, 1)) @(negedge clk);
      end
      level_valid <= 1'b1;
      level_sample <= level_samples[sample];
      @(negedge clk);
    end
    level_valid <= 1'b0;
    repeat (8) @(negedge clk);
    level_finished = 1'b1;
  end

  always @(posedge clk) begin
    if (level_rst_n && level_position_valid) begin
      if ({level_hh, level_lh, level_hl, level_ll} !== level_positions[level_checked]) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR: level position %0d is %016h, model %016h", level_checked,
                   {level_hh, level_lh, level_hl, level_ll}, level_positions[level_checked]);
        end
      end
      level_checked++;
    end
  end

  // Report
  initial begin
    int complete;
    wait (drive_finished && level_finished);
    complete = window_count - aborted;
    for (int wait_cycles = 0; wait_cycles < 2000 && windows_done < complete; wait_cycles++) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (windows_done != complete) begin
      errors++;
      $display("ERROR: %0d of %0d windows completed", windows_done, complete);
    end
    if (level_checked != level_window_count * LEVEL_POSITIONS) begin
      errors++;
      $display("ERROR: %0d of %0d level positions", level_checked, level_window_count * LEVEL_POSITIONS);
    end
    if (word_valid) begin
      errors++;
      $display("ERROR: words after the last window");
    end
    $display("bench: window 0 first word %0d cycles after pixel 168, last word %0d cycles after pixel 6399",
             first_word_cycle[0] - group_pixel_cycle[0], last_word_cycle[0] - last_pixel_cycle[0]);
    $display("bench: window 0 takes %0d cycles from first pixel to window_done",
             last_word_cycle[0] + 1 - first_pixel_cycle[0]);
    $display("bench: %0d words in %0d windows, %0d level positions", words_seen, windows_done,
             level_checked);
    $display("bench: level-3 word held %0d cycles, sent at least %0d cycles before the next position",
             level3_held_cycles, level3_least_slack);
    $display("bench: level-2 words sent at least %0d cycles before the next group", level2_least_slack);
    if (errors == 0) begin
      $display("PASS dwt_fwd");
    end else begin
      $display("FAIL dwt_fwd: %0d errors", errors);
    end
    $finish;
  end

endmodule
