// Output stream testbench

`timescale 1ns / 1ps

module axis_out_tb #(
  parameter bit OUTPUT_REGISTER = xdn_grade_pkg::OUTPUT_REGISTER
);

  import unit_bench_pkg::*;

  localparam int ISTAB_LATENCY = 8;
  localparam int TILE_PIXELS = 4096;
  localparam int LATE_PIXELS = 8;
  localparam longint STALL_LIMIT = 100000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        pix_valid;
  logic [15:0] pix_data;
  logic        pix_last;
  logic [15:0] out_index;
  logic [15:0] out_flags;
  logic [15:0] out_mean;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        pix_allow;
  logic        trailer_sent;

  axis_out #(
    .ISTAB_LATENCY   (ISTAB_LATENCY),
    .OUTPUT_REGISTER (OUTPUT_REGISTER)
  ) dut (.*);

  always #5 clk = ~clk;

  int          tiles;
  longint      last_progress;

  // Pixel source and inverse stabilizer delay
  int          source_tile;
  int          source_pixel;
  int          late_left;
  logic [17:0] delay_line [ISTAB_LATENCY];

  // Sink
  int          sink_level;
  bit          source_steady;
  int          sink_phase;
  int          sink_tile;
  int          sink_beat;
  int          trailer_tile;
  bit          expect_sent;
  bit          held_valid;
  logic [17:0] held_beat;
  int          most_filled;
  int          stalled_cycles;
  int          spare_cycles;

  function automatic logic [15:0] pixel_value(int tile, int pixel);
    return 16'(tile * 7919 + pixel * 31 + (pixel >> 5));
  endfunction

  initial begin
    tiles = 6;
    void'(seed_random(32'h7F4A_7C15));
    void'($value$plusargs("tiles=%d", tiles));
    $display("axis_out_tb: %0d tiles, inverse stabilizer latency %0d, OUTPUT_REGISTER=%0d", tiles, ISTAB_LATENCY,
             OUTPUT_REGISTER);

    rst_n = 1'b0;
    pix_valid = 1'b0;
    pix_data = '0;
    pix_last = 1'b0;
    m_axis_tready = 1'b0;
    cycle = 0;
    last_progress = 0;
    errors = 0;
    source_tile = 0;
    source_pixel = 0;
    late_left = 0;
    for (int stage = 0; stage < ISTAB_LATENCY; stage++) begin
      delay_line[stage] = '0;
    end
    sink_level = 0;
    source_steady = 1'b1;
    sink_phase = 2000;
    sink_tile = 0;
    sink_beat = 0;
    trailer_tile = 0;
    expect_sent = 1'b0;
    held_valid = 1'b0;
    held_beat = '0;
    most_filled = 0;
    stalled_cycles = 0;
    spare_cycles = 0;
    set_trailer_fields();

    repeat (3) begin
      @(negedge clk);
      if (m_axis_tvalid || pix_allow) begin
        error("outputs active in reset");
      end
    end
    rst_n = 1'b1;

    forever begin
      @(negedge clk);
      drive_cycle();
      #2;
      check_cycle();
      cycle++;
    end
  end

  task automatic set_trailer_fields();
    out_index = 16'(16'h0100 + trailer_tile);
    out_flags = 16'(trailer_tile * 3);
    out_mean = 16'(16'h1000 + trailer_tile * 5);
  endtask

  // Drive the pixel source and the sink
  task automatic drive_cycle();
    logic [31:0] draw;
    bit start;

    // Start pixels while allowed, and up to eight more after the allowance falls
    draw = next_random();
    if (pix_allow) begin
      late_left = LATE_PIXELS;
    end
    start = 1'b0;
    if (source_tile < tiles && (source_steady || draw[3:0] != 4'd0)) begin
      if (pix_allow) begin
        start = 1'b1;
      end else if (late_left > 0) begin
        start = 1'b1;
        late_left--;
      end
    end

    // Delay through the inverse stabilizer
    pix_valid = delay_line[ISTAB_LATENCY - 1][17];
    pix_last = delay_line[ISTAB_LATENCY - 1][16];
    pix_data = delay_line[ISTAB_LATENCY - 1][15:0];
    for (int stage = ISTAB_LATENCY - 1; stage > 0; stage--) begin
      delay_line[stage] = delay_line[stage - 1];
    end
    delay_line[0] = '0;
    if (start) begin
      delay_line[0] = {1'b1, source_pixel == TILE_PIXELS - 1, pixel_value(source_tile, source_pixel)};
      source_pixel++;
      if (source_pixel == TILE_PIXELS) begin
        source_pixel = 0;
        source_tile++;
      end
    end

    // Vary the sink between random, long stalls and always ready
    if (sink_phase == 0) begin
      draw = next_random();
      sink_phase = 200 + int'(draw[11:0]);
      sink_level = int'(draw[15:13]);
      source_steady = draw[16];
    end
    sink_phase--;
    draw = next_random();
    m_axis_tready = int'(draw[2:0]) < sink_level || sink_level == 7;

    // Advance the trailer fields after each trailer
    if (trailer_sent) begin
      trailer_tile++;
      set_trailer_fields();
    end
  endtask

  // Check the output stream
  task automatic check_cycle();
    logic [17:0] beat;
    logic [17:0] expected;

    if (int'(dut.fill) > most_filled) begin
      most_filled = int'(dut.fill);
    end
    if (dut.spare_valid) begin
      spare_cycles++;
    end

    // Check the trailer strobe
    if (trailer_sent != expect_sent) begin
      error($sformatf("trailer_sent %0d, expected %0d", trailer_sent, expect_sent));
    end
    expect_sent = 1'b0;

    // Hold a stalled beat
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (held_valid && (!m_axis_tvalid || beat != held_beat)) begin
      error("output beat changed while stalled");
    end
    held_valid = m_axis_tvalid && !m_axis_tready;
    held_beat = beat;
    if (m_axis_tvalid && !m_axis_tready) begin
      stalled_cycles++;
    end

    // Compare a taken beat
    if (m_axis_tvalid && m_axis_tready) begin
      if (sink_beat < TILE_PIXELS) begin
        expected = {2'b00, pixel_value(sink_tile, sink_beat)};
      end else if (sink_beat == TILE_PIXELS) begin
        expected = {2'b10, 16'(16'h0100 + sink_tile)};
      end else if (sink_beat == TILE_PIXELS + 1) begin
        expected = {2'b10, 16'(sink_tile * 3)};
      end else begin
        expected = {2'b11, 16'(16'h1000 + sink_tile * 5)};
      end
      if (beat != expected) begin
        error($sformatf("tile %0d beat %0d: got tuser %0d tlast %0d data 0x%04h, expected %0d %0d 0x%04h",
                        sink_tile, sink_beat, beat[17], beat[16], beat[15:0], expected[17], expected[16],
                        expected[15:0]));
      end
      sink_beat++;
      last_progress = cycle;
      if (sink_beat == TILE_PIXELS + 3) begin
        sink_beat = 0;
        sink_tile++;
        expect_sent = 1'b1;
      end
    end

    if (sink_tile == tiles && !expect_sent) begin
      $display("axis_out_tb: %0d cycles, %0d tiles, %0d stalled output cycles, FIFO filled to %0d of 32",
               cycle, sink_tile, stalled_cycles, most_filled);
      $display("axis_out_tb: spare output entry full in %0d cycles", spare_cycles);
      report_verdict("axis_out_tb");
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      error("no progress");
      $finish;
    end
  endtask

endmodule
