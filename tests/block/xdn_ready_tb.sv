// Input ready of tiles alone and in flight

// Each tile is sent with the source always valid, either alone, after the tile before it has left,
// or behind a tile that is still in flight. Alone, no tile is in flight when its header arrives and
// the inverse has drained, so the interface lets s_axis_tready fall only for a beat that the block
// holds, while it pads a window, or in the cycle in which it looks at a beat after the end of a
// tile. Behind a tile, the header must wait for exactly that look cycle, and the header and the
// first two reference rows, which rule 3 always admits, must find the ready high. The bench counts
// the cycles with the ready low before every beat and holds each of the first beats to its count,
// and the whole input of a tile sent alone to its total. The second header beat comes in every
// packet type, with and without TLAST, and as a pixel, after an idle block, a tile in flight and a
// configuration packet, so that a wrong look-ahead of the ready shows in the beat where it acts.
//
// +hold_cycles=N gives the cycles of low ready that follow a held beat (1 by the interface),
// +pad_end_cycles=N the cycles added after the padding of a window cut short by TLAST with no beat held
// (0 by the interface), and +tiles=N,N,... runs only the named tiles of the plan. The windows are flat at 3,000 counts, which
// the model returns as 3,001 at the reset settings with a noise mean of 0, and every output beat is
// checked against that, or 0 for windows padded with 0, and the trailer words of the interface.

`timescale 1ns / 1ps

module xdn_ready_tb;

  localparam int WINDOW_BEATS = 6400;
  localparam int TILE_PIXELS = 4096;
  localparam logic [15:0] FLAT_IN = 16'd3000;
  localparam logic [15:0] FLAT_OUT = 16'd3001;
  localparam int POWER_UP_CYCLES = 4;
  localparam int RESET_CYCLES = 8;
  localparam int WAKE_LIMIT = 64;
  localparam int DRAIN_LIMIT = 20000;
  localparam int IDLE_CYCLES = 16;
  localparam logic [15:0] HDR_LEN = 16'h0010;
  localparam logic [15:0] NO_REF = 16'h0040;
  localparam logic [15:0] REF_SHORT = 16'h0001;
  localparam logic [15:0] CUR_SHORT = 16'h0004;
  localparam logic [15:0] STRAY = 16'h0080;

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

  // Tile plan
  // A beat is {TUSER, TLAST, TDATA}. The reference window is full unless the header is followed by a
  // pixel with TLAST, which ends it after one beat and pads the other 6,399. A tile sent alone waits
  // until the block is idle, and its whole input must show ready_low cycles with the ready low. A
  // tile sent behind the one before it follows that tile's last beat while it is in flight. Its
  // header must then wait exactly one cycle, in which the block looks at it, and its header and the
  // first two reference rows, which rule 3 always admits, must find the ready high.
  typedef struct {
    string       name;
    logic [17:0] header [$];
    bit          one_pixel_reference;
    bit          no_windows;
    int          lows [$];
    int          held_at;
    logic [15:0] pixel;
    logic [15:0] index;
    logic [15:0] flags;
    bit          behind;
  } tile_t;

  tile_t       tiles [$];
  int          hold_cycles;
  int          pad_end_cycles;
  string       chosen;
  real         period_ns;
  longint      cycle;
  int          failures;
  bit          checking;
  int          tiles_out;
  int          tile_beats_out;

  task automatic fail(string message);
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    failures++;
  endtask

  function automatic logic [17:0] beat(logic user, logic last, logic [15:0] data);
    return {user, last, data};
  endfunction

  // Add a header kind twice, alone and behind a tile in flight
  task automatic add_pair(string name, logic [17:0] header [$], logic [15:0] index, logic [15:0] flags);
    tile_t tile;

    tile = '{name: {name, ", alone"}, header: header, one_pixel_reference: 0, no_windows: 0, lows: '{},
             held_at: -1, pixel: FLAT_OUT, index: index, flags: flags, behind: 0};
    tiles.push_back(tile);
    tile.name = {name, ", behind a tile"};
    tile.lows = '{1};
    tile.behind = 1;
    tiles.push_back(tile);
  endtask

  // List the tiles and what each must give
  // A pixel in place of the second header beat is held and parsed again, with the ready low for the
  // one cycle of that parse. A one-beat reference window is then padded one pixel a cycle, with the
  // ready low.
  task automatic plan_tiles();
    tile_t tile;

    add_pair("index of type 0 with TLAST", '{beat(1, 0, 16'h2000), beat(1, 1, 16'h0ABC)}, 16'h0ABC, 16'h0000);
    add_pair("index of the configuration type with TLAST", '{beat(1, 0, 16'h2000), beat(1, 1, 16'h1ABC)},
             16'h1ABC, 16'h0000);
    add_pair("index of the header type with TLAST", '{beat(1, 0, 16'h2000), beat(1, 1, 16'h2ABC)}, 16'h2ABC,
             16'h0000);
    add_pair("index of type 7 with TLAST", '{beat(1, 0, 16'h2000), beat(1, 1, 16'h7ABC)}, 16'h7ABC, 16'h0000);
    add_pair("index of the header type without TLAST",
             '{beat(1, 0, 16'h2000), beat(1, 0, 16'h2ABC), beat(1, 1, 16'h2DEF)}, 16'h2ABC, HDR_LEN);
    add_pair("index of the configuration type without TLAST",
             '{beat(1, 0, 16'h2000), beat(1, 0, 16'h1ABC), beat(1, 0, 16'h7000), beat(1, 1, 16'h1DEF)}, 16'h1ABC,
             HDR_LEN);
    add_pair("index of type 7 without TLAST", '{beat(1, 0, 16'h2000), beat(1, 0, 16'h7ABC), beat(1, 1, 16'h0DEF)},
             16'h7ABC, HDR_LEN);
    add_pair("header that ends on its first beat, NO_REF", '{beat(1, 1, 16'h2001)}, 16'h0000, HDR_LEN | NO_REF);

    // End a tile with a packet right after its header, and send stray pixels
    // Both windows are padded with 0, which the model returns as 0, while the ready stays low. The
    // stray pixels then each leave the ready low for the cycle in which the block looks at the next
    // beat, and the dropped beats set STRAY in the next tile's trailer.
    tile = '{name: "packet right after the header, then stray pixels, alone",
             header: '{beat(1, 0, 16'h2001), beat(1, 1, 16'h8DF4), beat(1, 1, 16'hF000), beat(0, 0, 16'h069F),
                       beat(0, 0, 16'h0618)},
             one_pixel_reference: 0, no_windows: 1, lows: '{0, 0, 0, 2 * WINDOW_BEATS + 1, 1}, held_at: 2,
             pixel: 16'h0000, index: 16'h8DF4, flags: REF_SHORT | CUR_SHORT | NO_REF, behind: 0};
    tiles.push_back(tile);
    tile.name = "packet right after the header, then stray pixels, behind a tile";
    tile.lows[0] = 1;
    tile.flags = REF_SHORT | CUR_SHORT | NO_REF | STRAY;
    tile.behind = 1;
    tiles.push_back(tile);
    tile = '{name: "index of type 0 after dropped beats", header: '{beat(1, 0, 16'h2000), beat(1, 1, 16'h0ABC)},
             one_pixel_reference: 0, no_windows: 0, lows: '{}, held_at: -1, pixel: FLAT_OUT, index: 16'h0ABC,
             flags: STRAY, behind: 0};
    tiles.push_back(tile);

    // Follow the second header beat with a pixel
    // The first tile has a configuration packet just ahead of its header, so the header's first beat
    // is taken while the packet's last beat is parsed. The packet writes noise factors, which a flat
    // window with equal reference and current does not feel.
    tile = '{name: "configuration packet, then a pixel in place of the second header beat",
             header: '{beat(1, 0, 16'h1010), beat(1, 0, 16'h0019), beat(1, 1, 16'h0015), beat(1, 0, 16'h2001)},
             one_pixel_reference: 0, no_windows: 0, lows: '{}, held_at: 4, pixel: FLAT_OUT,
             index: 16'h0000, flags: HDR_LEN | NO_REF, behind: 0};
    tiles.push_back(tile);
    tile = '{name: "pixel in place of the second header beat", header: '{beat(1, 0, 16'h2000)},
             one_pixel_reference: 0, no_windows: 0, lows: '{}, held_at: 1, pixel: FLAT_OUT, index: 16'h0000,
             flags: HDR_LEN, behind: 0};
    tiles.push_back(tile);
    tile = '{name: "pixel with TLAST in place of the second header beat", header: '{beat(1, 0, 16'h2000)},
             one_pixel_reference: 1, no_windows: 0, lows: '{0, 0, WINDOW_BEATS - 1}, held_at: 1, pixel: FLAT_OUT,
             index: 16'h0000, flags: HDR_LEN | REF_SHORT, behind: 0};
    tiles.push_back(tile);

    // End a reference window after its first pixel with no beat held
    // The window is padded with that pixel, one a cycle, and the current window's first beat must wait
    // exactly for the 6,399 padding pixels.
    tile = '{name: "pixel with TLAST after a full header", header: '{beat(1, 0, 16'h2000), beat(1, 1, 16'h0ABC)},
             one_pixel_reference: 1, no_windows: 0, lows: '{0, 0, 0, WINDOW_BEATS - 1}, held_at: -1,
             pixel: FLAT_OUT, index: 16'h0ABC, flags: REF_SHORT, behind: 0};
    tiles.push_back(tile);
  endtask

  // Keep the tiles that +tiles=N,N,... names, all of them by default
  task automatic choose_tiles();
    tile_t kept [$];
    int    number;
    int    start;

    chosen = "";
    if (!$value$plusargs("tiles=%s", chosen)) begin
      return;
    end
    start = 0;
    for (int position = 0; position <= chosen.len(); position++) begin
      if (position == chosen.len() || chosen[position] == ",") begin
        number = chosen.substr(start, position - 1).atoi();
        if (number < 0 || number >= tiles.size()) begin
          fail($sformatf("+tiles names tile %0d of %0d", number, tiles.size()));
        end else begin
          kept.push_back(tiles[number]);
        end
        start = position + 1;
      end
    end
    tiles = kept;
  endtask

  // Clock
  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check every output beat
  // Inputs are driven and outputs read at the falling edge, half a period away from the edge at
  // which the block samples them.
  always @(negedge clk) begin
    if (checking && m_axis_tvalid && m_axis_tready) begin
      if (tiles_out >= tiles.size()) begin
        fail($sformatf("output beat after the last tile: tuser=%0d tdata=0x%04h", m_axis_tuser, m_axis_tdata));
      end else if (tile_beats_out < TILE_PIXELS) begin
        if (m_axis_tuser || m_axis_tlast || m_axis_tdata !== tiles[tiles_out].pixel) begin
          fail($sformatf("tile '%s' pixel %0d is tuser=%0d tlast=%0d tdata=%0d, expected %0d", tiles[tiles_out].name,
                         tile_beats_out, m_axis_tuser, m_axis_tlast, m_axis_tdata, tiles[tiles_out].pixel));
        end
      end else begin
        logic [15:0] want;

        case (tile_beats_out - TILE_PIXELS)
          0: want = tiles[tiles_out].index;
          1: want = tiles[tiles_out].flags;
          default: want = 16'h0000;
        endcase
        if (!m_axis_tuser || m_axis_tlast !== (tile_beats_out == TILE_PIXELS + 2) || m_axis_tdata !== want) begin
          fail($sformatf("tile '%s' trailer beat %0d is tuser=%0d tlast=%0d tdata=0x%04h, expected 0x%04h",
                         tiles[tiles_out].name, tile_beats_out - TILE_PIXELS, m_axis_tuser, m_axis_tlast,
                         m_axis_tdata, want));
        end
      end
      if (tile_beats_out == TILE_PIXELS + 2) begin
        tile_beats_out = 0;
        tiles_out = tiles_out + 1;
      end else begin
        tile_beats_out = tile_beats_out + 1;
      end
    end
  end

  // Offer beats with the source always valid and count the cycles with the ready low before each
  // The ready is a register, so its value at the falling edge decides the transfer at the next rising edge.
  task automatic send(logic [17:0] beats [$], output int ready_low [$]);
    int waited;

    ready_low = {};
    foreach (beats[index]) begin
      s_axis_tuser = beats[index][17];
      s_axis_tlast = beats[index][16];
      s_axis_tdata = beats[index][15:0];
      s_axis_tvalid = 1'b1;
      waited = 0;
      while (!s_axis_tready) begin
        waited++;
        if (waited > 4 * WINDOW_BEATS) begin
          fail($sformatf("the ready stayed low for %0d cycles before beat %0d", waited, index));
          return;
        end
        @(negedge clk);
      end
      ready_low.push_back(waited);
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
  endtask

  function automatic int low_cycles(int ready_low [$], int first, int last);
    int total;

    total = 0;
    for (int index = first; index <= last && index < ready_low.size(); index++) begin
      total += ready_low[index];
    end
    return total;
  endfunction

  // Wait until the tiles up to this one have left, then for the idle block's ready
  task automatic drain(int number);
    int waited;

    waited = 0;
    while (tiles_out <= number && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (tiles_out <= number) begin
      fail($sformatf("tile '%s' did not leave within %0d cycles", tiles[number].name, DRAIN_LIMIT));
      return;
    end
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
    end
    if (!s_axis_tready) begin
      fail($sformatf("s_axis_tready is low with no tile in flight after tile '%s'", tiles[number].name));
    end
  endtask

  task automatic run_tile(int number);
    logic [17:0] beats [$];
    int ready_low [$];
    int header_beats;
    int early_last;
    int total;
    int expected;
    int expected_total;

    beats = tiles[number].header;
    header_beats = beats.size();
    if (tiles[number].no_windows) begin
      // The header beats hold the whole input of this tile
    end else if (tiles[number].one_pixel_reference) begin
      beats.push_back(beat(0, 1, FLAT_IN));
    end else begin
      for (int pixel = 0; pixel < WINDOW_BEATS; pixel++) begin
        beats.push_back(beat(0, pixel == WINDOW_BEATS - 1, FLAT_IN));
      end
    end
    for (int pixel = 0; pixel < WINDOW_BEATS && !tiles[number].no_windows; pixel++) begin
      beats.push_back(beat(0, pixel == WINDOW_BEATS - 1, FLAT_IN));
    end

    $display("tile %0d '%s': %0d beats, from cycle %0d", number, tiles[number].name, beats.size(), cycle);
    send(beats, ready_low);
    if (ready_low.size() != beats.size()) begin
      return;
    end
    // Hold each of the first beats to its count, and a tile sent alone to its total
    early_last = tiles[number].no_windows ? beats.size() - 1 : header_beats + 2 * 80 - 1;
    total = 0;
    expected_total = 0;
    for (int index = 0; index < beats.size(); index++) begin
      total += ready_low[index];
      if (index <= early_last) begin
        expected = index < tiles[number].lows.size() ? tiles[number].lows[index] : 0;
        if (tiles[number].held_at >= 0 && index == tiles[number].held_at + 1) begin
          expected += hold_cycles;
        end
        if (tiles[number].one_pixel_reference && index == header_beats + 1) begin
          expected += pad_end_cycles;
        end
        expected_total += expected;
        if (ready_low[index] != expected) begin
          fail($sformatf("tile '%s': s_axis_tready was low in %0d cycles before beat %0d, expected %0d",
                         tiles[number].name, ready_low[index], index, expected));
        end
      end
    end
    if (!tiles[number].behind && total != expected_total) begin
      fail($sformatf("tile '%s': s_axis_tready was low in %0d cycles of its input, expected %0d", tiles[number].name,
                     total, expected_total));
    end
    $display("tile %0d: s_axis_tready low in %0d cycles before its first %0d beats%s", number, expected_total,
             early_last + 1, tiles[number].behind ? "" : " and in no other cycle of its input");

    // Let the next tile follow this one in flight, or wait for the block to go idle
    if (number + 1 < tiles.size() && tiles[number + 1].behind && !tiles[number].behind) begin
      return;
    end
    drain(number);
  endtask

  initial begin
    int waited;

    period_ns = 8.695;
    hold_cycles = 1;
    pad_end_cycles = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("pad_end_cycles=%d", pad_end_cycles));
    cycle = 0;
    failures = 0;
    checking = 1'b0;
    tiles_out = 0;
    tile_beats_out = 0;
    plan_tiles();
    choose_tiles();
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    mbist_run = 1'b0;
    s_axis_tdata = 16'h0000;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    $display("ready bench: %0d tiles, period %0.3f ns, %0d cycles of low ready for each held beat, %0d added after padding",
             tiles.size(), period_ns, hold_cycles, pad_end_cycles);

    // Reset and wait for the ready
    // The reset falls after power-up, so that the synchronized reset has a falling edge and clears the
    // registers behind clock gates too. Outputs are judged once the reset has acted.
    repeat (POWER_UP_CYCLES) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    checking = 1'b1;
    rst_n = 1'b1;
    waited = 0;
    while (!s_axis_tready && waited < WAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!s_axis_tready) begin
      fail($sformatf("s_axis_tready still low %0d cycles after reset", WAKE_LIMIT));
    end

    // Send the tiles one at a time
    foreach (tiles[number]) begin
      if (failures == 0) begin
        run_tile(number);
      end
    end

    if (failures == 0 && tiles_out == tiles.size()) begin
      $display("%0d tiles in and out, %0d cycles", tiles_out, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures, %0d of %0d tiles out", failures, tiles_out, tiles.size());
    end
    $finish;
  end

endmodule
