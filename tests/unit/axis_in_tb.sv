// Input parser testbench

`timescale 1ns / 1ps

module axis_in_tb #(
  parameter bit INPUT_PIN_REGISTER = xdn_grade_pkg::INPUT_PIN_REGISTER
);

  import unit_bench_pkg::*;

  localparam int MAX_BEATS = 300000;
  localparam int MAX_PIXELS = 300000;
  localparam int MAX_ITEMS = 4096;
  localparam logic [23:0] MARK_RESET = 24'h100000;
  localparam logic [23:0] MARK_END = 24'h200000;
  localparam logic [31:0] SEGMENT_MARK = 32'hF000_0000;
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;
  localparam int WINDOW_PIXELS = 6400;
  localparam int MEAN_DELAY = 25;
  localparam int RESET_CYCLES = 3;
  localparam longint STALL_LIMIT = 200000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [15:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        hdr_allow;
  logic        cfg_allow;
  logic        inv_drained;
  logic [5:0]  inv_l1_rows;
  logic        pix_valid;
  logic [15:0] pix_data;
  logic        pix_start;
  logic        pix_pass;
  logic        pix_bypass;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [15:0] cfg_wdata;
  logic        cfg_done;
  logic        tile_open;
  logic        header_done;
  logic [15:0] hdr_index;
  logic        hdr_no_ref;
  logic        hdr_len_error;
  logic        flag_ref_short;
  logic        flag_ref_long;
  logic        flag_cur_short;
  logic        flag_cur_long;
  logic        flag_stray;
  logic        gain_low;
  logic        cur_start;
  logic        mean_valid;
  logic [15:0] mean_value;
  logic        trailer_sent;
  logic        short_error;
  logic [15:0] out_index;
  logic [15:0] out_flags;
  logic [15:0] out_mean;
  logic [15:0] gain;
  logic [31:0] offset;
  logic [15:0] scale;
  logic [31:0] inv_scale;
  logic [15:0] inv_gain;
  logic [15:0] noise_min;
  logic [159:0] noise_factor;
  logic        noise_mean_we;
  logic [15:0] noise_mean_value;
  logic        curve_we;
  logic [6:0]  curve_index;
  logic [11:0] curve_data;

  axis_in #(
    .INPUT_PIN_REGISTER (INPUT_PIN_REGISTER)
  ) u_axis_in (.*);

  logic        ctrl_hdr_allow;
  logic        ctrl_cfg_allow;
  logic        allow_drop;

  tile_ctrl u_tile_ctrl (
    .hdr_allow (ctrl_hdr_allow),
    .cfg_allow (ctrl_cfg_allow),
    .*
  );

  // Drop both allowances now and then on even seeds
  // A registered input parses a beat a cycle after the ready was decided, so a drop makes it hold a
  // header or configuration beat that the ready let in, and the next beat waits behind it.
  assign hdr_allow = ctrl_hdr_allow && !allow_drop;
  assign cfg_allow = ctrl_cfg_allow && !allow_drop;

  config_regs u_config_regs (
    .scan_en (1'b0),
    .*
  );

  assign cur_start = pix_valid && pix_start && pix_pass;

  always #5 clk = ~clk;

  // Case data
  logic [23:0] stimulus [MAX_BEATS];
  logic [31:0] pixels [MAX_PIXELS];
  logic [31:0] trailers [MAX_ITEMS];
  logic [31:0] config_writes [MAX_ITEMS];
  logic [31:0] curve_writes [MAX_ITEMS];
  logic [31:0] done_counts [MAX_ITEMS];
  logic [31:0] registers [MAX_ITEMS];

  // Pointers and counts
  int  stimulus_index;
  int  pixel_index;
  int  trailer_index;
  int  config_index;
  int  curve_index_expected;
  int  segment;
  int  done_seen;
  longint last_progress;

  // Source state
  int  seed;
  bit  drop_allowances;
  int  drop_left;
  bit  source_holding;
  int  source_idle;
  int  reset_left;

  // Inverse and trailer stand-in
  bit  inverse_busy;
  int  inverse_delay;
  int  row_timer;
  int  inverse_tile;
  int  cur_tiles;
  int  cur_pixels;
  int  ref_pixels;
  int  mean_timer;
  int  row_pace;
  int  mean_tile;
  logic [15:0] tile_means [MAX_ITEMS];
  longint trailer_due [$];
  int  port_in_flight;
  int  trailers_sent_in_segment;
  logic prior_drained;
  logic [5:0] prior_rows;

  // Coverage counters
  int  stall_cycles;
  int  rule3_stalls;
  int  header_waits;
  int  config_waits;
  int  abandoned_pixels;
  int  trailers_checked;
  int  pixels_checked;
  int  held_after_take;
  int  queued_beats;

  // Move every expected stream past the end of a segment
  task automatic skip_segment();
    while (pixels[pixel_index] != SEGMENT_MARK && pixels[pixel_index] != END_MARK) begin
      pixel_index++;
    end
    pixel_index++;
    while (trailers[trailer_index] != SEGMENT_MARK && trailers[trailer_index] != END_MARK) begin
      trailer_index++;
    end
    trailer_index++;
    while (config_writes[config_index] != SEGMENT_MARK && config_writes[config_index] != END_MARK) begin
      error("register write missing before the reset");
      config_index++;
    end
    config_index++;
    while (curve_writes[curve_index_expected] != SEGMENT_MARK && curve_writes[curve_index_expected] != END_MARK) begin
      curve_index_expected++;
    end
    curve_index_expected++;
  endtask

  task automatic reset_stand_in();
    inverse_busy = 1'b0;
    inv_drained = 1'b1;
    inv_l1_rows = 6'd0;
    cur_tiles = 0;
    cur_pixels = 0;
    ref_pixels = 0;
    mean_timer = 0;
    row_pace = 150;
    mean_valid = 1'b0;
    trailer_sent = 1'b0;
    trailer_due.delete();
    port_in_flight = 0;
    trailers_sent_in_segment = 0;
  endtask

  initial begin
    string folder;

    folder = "build/control/axis_in";
    void'($value$plusargs("vector_dir=%s", folder));
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/pixels.hex"}, pixels);
    $readmemh({folder, "/trailers.hex"}, trailers);
    $readmemh({folder, "/config.hex"}, config_writes);
    $readmemh({folder, "/curve.hex"}, curve_writes);
    $readmemh({folder, "/done.hex"}, done_counts);
    $readmemh({folder, "/registers.hex"}, registers);
    void'(seed_random(32'h1234_5677));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    drop_allowances = seed % 2 == 0;
    allow_drop = 1'b0;
    drop_left = 0;

    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 16'd0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    mean_value = 16'd0;
    stimulus_index = 0;
    pixel_index = 0;
    trailer_index = 0;
    config_index = 0;
    curve_index_expected = 0;
    segment = 0;
    error_note = ", segment 0";
    done_seen = 0;
    cycle = 0;
    last_progress = 0;
    errors = 0;
    source_holding = 1'b0;
    source_idle = 0;
    reset_left = RESET_CYCLES;
    stall_cycles = 0;
    rule3_stalls = 0;
    header_waits = 0;
    config_waits = 0;
    abandoned_pixels = 0;
    trailers_checked = 0;
    pixels_checked = 0;
    held_after_take = 0;
    queued_beats = 0;
    reset_stand_in();
    prior_drained = 1'b1;
    prior_rows = 6'd0;
    $display("axis_in_tb: running with INPUT_PIN_REGISTER=%0d%s", INPUT_PIN_REGISTER,
             drop_allowances ? ", allowances dropped at random" : "");

    forever begin
      @(negedge clk);
      drive_cycle();
      #2;
      check_cycle();
      cycle++;
    end
  end

  // Drive the source, the reset and the stand-ins after the falling edge
  task automatic drive_cycle();
    logic [31:0] draw;

    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end

    // Apply a reset between beats
    if (!source_holding && rst_n && stimulus[stimulus_index] == MARK_RESET) begin
      $display("reset at cycle %0d after segment %0d", cycle, segment);
      if (done_seen != int'(done_counts[segment])) begin
        error($sformatf("%0d configuration ends, expected %0d", done_seen, done_counts[segment]));
      end
      rst_n = 1'b0;
      reset_left = RESET_CYCLES - 1;
      stimulus_index++;
      skip_segment();
      segment++;
      error_note = $sformatf(", segment %0d", segment);
      done_seen = 0;
      reset_stand_in();
    end

    // Offer a beat with random gaps
    if (!source_holding && stimulus[stimulus_index] < MARK_RESET) begin
      draw = next_random();
      if (source_idle > 0) begin
        source_idle--;
      end else if (draw[31:22] == 10'd0) begin
        source_idle = int'(draw[7:0]);
      end else if (draw[2:0] != 3'd0 || draw[5:3] == 3'd0) begin
        source_holding = 1'b1;
      end
    end
    s_axis_tvalid = source_holding;
    s_axis_tdata = source_holding ? stimulus[stimulus_index][15:0] : 16'(next_random());
    s_axis_tuser = source_holding ? stimulus[stimulus_index][17] : 1'(next_random());
    s_axis_tlast = source_holding ? stimulus[stimulus_index][16] : 1'(next_random());

    // Drop the allowances for 1 to 4 cycles, about one cycle in thirteen
    if (drop_allowances) begin
      draw = next_random();
      if (drop_left > 0) begin
        drop_left--;
      end else if (draw[4:0] == 5'd0) begin
        drop_left = int'(draw[6:5]) + 1;
      end
    end
    allow_drop = drop_left > 0;

    // Advance the inverse stand-in
    prior_drained = inv_drained;
    prior_rows = inv_l1_rows;
    trailer_sent = 1'b0;
    mean_valid = 1'b0;
    if (rst_n) begin
      if (inverse_busy) begin
        if (inverse_delay > 0) begin
          inverse_delay--;
        end else if (row_timer > 0) begin
          row_timer--;
        end else if (inv_l1_rows == 6'd38 && next_random() % 4 == 0) begin
          // Park on the last row now and then, so that row 79 of the next reference waits for it
          inv_l1_rows = 6'd39;
          row_timer = random_range(500, 3000);
        end else if (inv_l1_rows == 6'd39) begin
          inverse_busy = 1'b0;
          inv_drained = 1'b1;
          inv_l1_rows = 6'd0;
          draw = next_random();
          if (draw[3:0] < 4'd11) begin
            trailer_due.push_back(cycle + longint'(random_range(0, 300)));
          end else if (draw[3:0] < 4'd14) begin
            trailer_due.push_back(cycle + longint'(random_range(2000, 6000)));
          end else begin
            trailer_due.push_back(cycle + longint'(random_range(15000, 25000)));
          end
        end else begin
          inv_l1_rows = inv_l1_rows + 6'd1;
          row_timer = random_range(10, row_pace);
        end
      end

      // Send a trailer when due
      if (trailer_due.size() > 0 && trailer_due[0] <= cycle) begin
        void'(trailer_due.pop_front());
        trailer_sent = 1'b1;
      end

      // Report the noise mean of the tile
      if (mean_timer > 0) begin
        mean_timer--;
        if (mean_timer == 0) begin
          mean_valid = 1'b1;
          mean_value = tile_means[mean_tile];
        end
      end
    end
  endtask

  // Check the outputs before the rising edge
  task automatic check_cycle();
    logic [23:0] entry;
    logic [31:0] expected;
    logic [31:0] trailer;

    if (!rst_n) begin
      if (s_axis_tready) begin
        error("s_axis_tready high in reset");
      end
      return;
    end

    // Count stalls by cause
    if (source_holding && !s_axis_tready) begin
      stall_cycles++;
      if (!inv_drained) begin
        rule3_stalls++;
      end
      if (!hdr_allow) begin
        header_waits++;
      end
      if (!cfg_allow && stimulus[stimulus_index][17] && stimulus[stimulus_index][15:12] == 4'h1) begin
        config_waits++;
      end
    end

    // Count the beats that the grade's pin register takes past a held beat
    if (u_axis_in.held_valid && u_axis_in.taken_valid) begin
      held_after_take++;
    end
    if (u_axis_in.queued_valid) begin
      queued_beats++;
    end

    // Take an accepted beat
    if (source_holding && s_axis_tready) begin
      entry = stimulus[stimulus_index];
      if (entry[18] && entry[15:12] == 4'h2 && port_in_flight >= 2) begin
        error("header accepted while two tiles are in flight");
      end
      if (entry[18] && entry[15:12] == 4'h1 && port_in_flight != 0) begin
        error("configuration accepted while a tile is in flight");
      end
      if (entry[19]) begin
        port_in_flight++;
      end
      source_holding = 1'b0;
      stimulus_index++;
      last_progress = cycle;
    end

    // Compare a pixel
    if (pix_valid) begin
      expected = pixels[pixel_index];
      if (expected == SEGMENT_MARK || expected == END_MARK) begin
        abandoned_pixels++;
        if (abandoned_pixels > 2 * WINDOW_PIXELS) begin
          error("pixels beyond the expected stream");
        end
      end else begin
        if ({pix_bypass, pix_pass, pix_start, pix_data} != expected[18:0]) begin
          error($sformatf("pixel %0d: got bypass %0d pass %0d start %0d data 0x%04h, expected bypass %0d pass %0d start %0d data 0x%04h",
                          pixel_index, pix_bypass, pix_pass, pix_start, pix_data, expected[18], expected[17],
                          expected[16], expected[15:0]));
        end
        pixel_index++;
        pixels_checked++;
        last_progress = cycle;
      end
      if (!pix_pass) begin
        if (!row_allowed(ref_pixels / 80, prior_drained, prior_rows)) begin
          error($sformatf("reference row %0d emitted with %0d rows read", ref_pixels / 80, prior_rows));
        end
        ref_pixels = (ref_pixels + 1) % WINDOW_PIXELS;
      end else begin
        if (pix_start) begin
          if (inverse_busy) begin
            error("current pass started before the previous inverse finished");
          end
          inverse_busy = 1'b1;
          inv_drained = 1'b0;
          inv_l1_rows = 6'd0;
          inverse_delay = WINDOW_PIXELS * 4;
          row_timer = random_range(10, row_pace);
        end
        cur_pixels++;
        if (cur_pixels == WINDOW_PIXELS) begin
          cur_pixels = 0;
          mean_tile = cur_tiles;
          tile_means[cur_tiles] = 16'(16'h5A00 + 16'(cur_tiles) + 16'(segment * 256));
          mean_timer = MEAN_DELAY;
          cur_tiles++;
          inverse_delay = random_range(0, 2000);
          row_pace = next_random() % 2 == 0 ? 80 : 250;
        end
      end
    end

    // Check the short flag handed to the estimator
    if (mean_valid) begin
      trailer = trailers[trailer_index + mean_tile - trailers_in_segment()];
      if (short_error != (trailer[0] || trailer[2])) begin
        error($sformatf("short_error %0d for tile 0x%04h with flags 0x%02h", short_error, trailer[31:16],
                        trailer[7:0]));
      end
    end

    // Compare a trailer
    if (trailer_sent) begin
      trailer = trailers[trailer_index];
      if (trailer == SEGMENT_MARK || trailer == END_MARK) begin
        error("trailer beyond the expected tiles");
      end else begin
        if (out_index != trailer[31:16] || out_flags != {8'd0, trailer[7:0]} ||
            out_mean != tile_means[trailers_in_segment()]) begin
          error($sformatf("trailer: got index 0x%04h flags 0x%04h mean 0x%04h, expected 0x%04h 0x%04h 0x%04h",
                          out_index, out_flags, out_mean, trailer[31:16], trailer[7:0],
                          tile_means[trailers_in_segment()]));
        end
        trailer_index++;
        trailers_sent_in_segment++;
        trailers_checked++;
        port_in_flight--;
      end
    end

    // Compare register writes
    if (cfg_we) begin
      expected = config_writes[config_index];
      if (expected == SEGMENT_MARK || expected == END_MARK) begin
        error($sformatf("unexpected write 0x%03h = 0x%04h", cfg_addr, cfg_wdata));
      end else begin
        if ({4'd0, cfg_addr, cfg_wdata} != expected) begin
          error($sformatf("write 0x%03h = 0x%04h, expected 0x%03h = 0x%04h", cfg_addr, cfg_wdata,
                          expected[27:16], expected[15:0]));
        end
        config_index++;
      end
    end
    if (curve_we) begin
      expected = curve_writes[curve_index_expected];
      if ({9'd0, curve_index, 4'd0, curve_data} != expected) begin
        error($sformatf("curve write %0d = 0x%03h, expected %0d = 0x%03h", curve_index, curve_data,
                        expected[22:16], expected[11:0]));
      end
      curve_index_expected++;
    end
    if (cfg_done) begin
      done_seen++;
    end

    // Finish when every stream is done
    if (stimulus[stimulus_index] == MARK_END && pixels[pixel_index] == END_MARK &&
        trailers[trailer_index] == END_MARK && trailer_due.size() == 0 && !inverse_busy) begin
      finish_run();
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      error($sformatf("no progress: beat %0d, pixel %0d, trailer %0d", stimulus_index, pixel_index,
                      trailer_index));
      $finish;
    end
  endtask

  function automatic int trailers_in_segment();
    return trailers_sent_in_segment;
  endfunction

  task automatic finish_run();
    logic [15:0] register_values [19];

    trailer_sent = 1'b0;
    mean_valid = 1'b0;
    s_axis_tvalid = 1'b0;
    repeat (4) @(negedge clk);
    register_values[0] = gain;
    register_values[1] = offset[15:0];
    register_values[2] = offset[31:16];
    register_values[3] = scale;
    register_values[4] = inv_scale[15:0];
    register_values[5] = inv_scale[31:16];
    register_values[6] = inv_gain;
    register_values[7] = noise_min;
    register_values[8] = noise_mean_value;
    for (int band = 0; band < 10; band++) begin
      register_values[9 + band] = noise_factor[16*band +: 16];
    end
    for (int index = 0; index < 19; index++) begin
      if (register_values[index] != registers[index][15:0]) begin
        error($sformatf("register %0d holds 0x%04h, expected 0x%04h", index, register_values[index],
                        registers[index][15:0]));
      end
    end
    if (done_seen != int'(done_counts[segment])) begin
      error($sformatf("%0d configuration ends, expected %0d", done_seen, done_counts[segment]));
    end
    if (config_writes[config_index] != END_MARK || curve_writes[curve_index_expected] != END_MARK) begin
      error("register writes missing at the end");
    end
    $display("axis_in_tb: %0d cycles, %0d beats, %0d pixels and %0d trailers checked, %0d abandoned pixels",
             cycle, stimulus_index, pixels_checked, trailers_checked, abandoned_pixels);
    $display("axis_in_tb: stalls %0d cycles (rule 3 pending %0d, header wait %0d, configuration wait %0d)",
             stall_cycles, rule3_stalls, header_waits, config_waits);
    $display("axis_in_tb: %0d beats arrived behind a held beat, %0d cycles with a beat queued", held_after_take,
             queued_beats);
    report_verdict("axis_in_tb");
  endtask

endmodule
