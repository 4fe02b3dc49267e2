// Inverse engine testbench

module dwt_inv_tb;

  import unit_bench_pkg::level_base;
  import unit_bench_pkg::level_of;

  localparam int MAX_TILES = 16;
  localparam int TILE_WORDS = 1600;
  localparam int TILE_PIXELS = 4096;
  localparam int PASS_PIXELS = 6400;
  localparam int TILE_TIMEOUT = 40000;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        inv_req;
  logic [10:0] inv_addr;
  logic [1:0]  inv_tag;
  logic        inv_gnt;
  logic        inv_rvalid;
  logic [63:0] inv_rdata;
  logic [1:0]  inv_rtag;
  logic        pix_valid;
  logic [15:0] pix_data;
  logic        pix_last;
  logic        pix_allow;
  logic        test_rst_n;
  logic        test_fail;

  mem_test_pkg::test_bus_t test_bus;

  dwt_inv u_dut (.*);

  // Leave the memory test idle
  assign test_rst_n = rst_n;
  assign test_bus = '0;

  // Run options
  string       vector_dir;
  string       mode;
  int          tiles;
  int          seed;
  bit          open_mode;
  int          refuse_percent;
  int          errors;
  int          cycle;
  int          output_tile;
  int          output_index;

  logic [63:0] words [MAX_TILES * TILE_WORDS];
  logic [15:0] pixels [MAX_TILES * TILE_PIXELS];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Load the vectors
  initial begin
    int file;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/dwt_inv/vectors";
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    open_mode = mode == "open";
    refuse_percent = open_mode ? 0 : 35;
    file = $fopen({vector_dir, "/tiles.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", tiles) != 1 || tiles < 3 || tiles > MAX_TILES) begin
      $display("ERROR cannot read the tile count from %s", vector_dir);
      $finish;
    end
    $fclose(file);
    $readmemh({vector_dir, "/words.hex"}, words, 0, tiles * TILE_WORDS - 1);
    $readmemh({vector_dir, "/pixels.hex"}, pixels, 0, tiles * TILE_PIXELS - 1);
    void'($urandom(seed));
    $display("dwt_inv_tb: %0d tiles, mode %s, seed %0d", tiles, mode, seed);
  end

  // Reset, and optionally again in mid-traffic for the minimum length of 3 cycles
  // Every check restarts from the first tile after the second reset.
  initial begin
    int reset_at;
    rst_n = 1'b0;
    scan_en = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      repeat (reset_at) @(posedge clk);
      #3 rst_n = 1'b0;
      $display("reset at cycle %0d in tile %0d after %0d pixels", cycle, output_tile, output_index);
      repeat (3) @(posedge clk);
      #1 rst_n = 1'b1;
    end
  end

  // Coefficient memory model
  // The blend's progress through a current pass sets how many words of each level are written.
  // The pass of tile j+1 starts only after the inverse has read the last word of tile j.
  int inverse_tile;
  int pass_tile;
  int pass_delay;
  int progress;
  int written [4];
  int next_address [4];
  bit bank_busy;

  function automatic int written_words(int level, int done);
    int total;
    int offset;
    int value;
    total = (level == 1) ? 1200 : (level == 2) ? 300 : 100;
    offset = (level == 1) ? 100 : (level == 2) ? 400 : 900;
    if (done >= PASS_PIXELS) begin
      return total;
    end
    value = (done - offset) * total / (PASS_PIXELS - offset);
    return (value < 0) ? 0 : (value > total) ? total : value;
  endfunction

  always_comb begin
    int level;
    level = level_of(inv_addr);
    inv_gnt = inv_req && !bank_busy && pass_tile == inverse_tile && inverse_tile < tiles
              && (32'(inv_addr) - level_base(level)) < written[level];
  end

  logic        return_valid [2];
  logic [1:0]  return_tag [2];
  logic [63:0] return_data [2];

  assign inv_rvalid = return_valid[1];
  assign inv_rtag = return_tag[1];
  assign inv_rdata = return_data[1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_tile <= 0;
      pass_tile <= -1;
      pass_delay <= 20;
      progress <= 0;
      for (int level = 1; level <= 3; level++) begin
        written[level] <= 0;
        next_address[level] <= level_base(level);
      end
      bank_busy <= 1'b0;
      return_valid[0] <= 1'b0;
      return_valid[1] <= 1'b0;
      return_tag[0] <= '0;
      return_tag[1] <= '0;
      return_data[0] <= '0;
      return_data[1] <= '0;
    end else begin
      int level;
      bank_busy <= ($urandom % 100) < refuse_percent;

      // Start and advance the current pass
      if (pass_tile < inverse_tile) begin
        if (pass_delay > 0) begin
          pass_delay <= pass_delay - 1;
        end else begin
          pass_tile <= inverse_tile;
          progress <= open_mode ? PASS_PIXELS : 0;
        end
      end else if (progress < PASS_PIXELS && ($urandom % 100) < 70) begin
        progress <= progress + 1;
      end
      for (int l = 1; l <= 3; l++) begin
        written[l] <= (pass_tile == inverse_tile) ? written_words(l, progress) : 0;
      end

      // Return granted words two cycles later
      return_valid[0] <= inv_gnt;
      return_tag[0] <= inv_tag;
      return_data[0] <= words[inverse_tile * TILE_WORDS + 32'(inv_addr)];
      return_valid[1] <= return_valid[0];
      return_tag[1] <= return_tag[0];
      return_data[1] <= return_data[0];

      // Check the read order
      if (inv_gnt) begin
        level = level_of(inv_addr);
        if (32'(inv_tag) != level) begin
          $display("ERROR cycle %0d: address %0d read with tag %0d", cycle, inv_addr, inv_tag);
          errors++;
        end
        if (32'(inv_addr) != next_address[level]) begin
          $display("ERROR cycle %0d: level %0d read %0d, expected %0d", cycle, level, inv_addr,
                   next_address[level]);
          errors++;
        end
        next_address[level] <= 32'(inv_addr) + 1;
        if (inv_addr == 11'd1199) begin
          inverse_tile <= inverse_tile + 1;
          pass_delay <= open_mode ? 0 : $urandom % 300;
          for (int l = 2; l <= 3; l++) begin
            if (next_address[l] != level_base(l) + ((l == 2) ? 300 : 100)) begin
              $display("ERROR cycle %0d: tile ended before level %0d was read", cycle, l);
              errors++;
            end
            next_address[l] <= level_base(l);
          end
          next_address[1] <= 0;
        end
      end
    end
  end

  // Pixel sink with random pauses
  // At most 8 pixels may come out while pix_allow is low.
  int since_fall;
  int tile_start;
  int first_pixel;
  int most_after_fall;
  int long_pause;
  int allow_low_cycles;
  int refused;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_allow <= 1'b0;
      output_tile <= 0;
      output_index <= 0;
      since_fall <= 0;
      cycle <= 0;
      tile_start <= 0;
      first_pixel <= -1;
      most_after_fall <= 0;
      long_pause <= 0;
      allow_low_cycles <= 0;
      refused <= 0;
    end else begin
      cycle <= cycle + 1;
      // Pause the sink now and then for up to 3,000 cycles
      if (open_mode) begin
        pix_allow <= 1'b1;
      end else if (long_pause > 0) begin
        pix_allow <= 1'b0;
        long_pause <= long_pause - 1;
      end else if (($urandom % 10000) < 3) begin
        pix_allow <= 1'b0;
        long_pause <= 500 + $urandom % 2500;
      end else if (pix_allow) begin
        pix_allow <= ($urandom % 100) >= 4;
      end else begin
        pix_allow <= ($urandom % 100) < ((cycle / 3000) % 2 == 1 ? 3 : 25);
      end

      // Count pixels after pix_allow fell
      if (inv_req && !inv_gnt) begin
        refused <= refused + 1;
      end
      if (pix_allow) begin
        since_fall <= 0;
      end else begin
        allow_low_cycles <= allow_low_cycles + 1;
      end
      if (!pix_allow && pix_valid) begin
        since_fall <= since_fall + 1;
        if (since_fall + 1 > most_after_fall) begin
          most_after_fall <= since_fall + 1;
        end
        if (since_fall >= 8) begin
          $display("ERROR cycle %0d: more than 8 pixels after pix_allow fell", cycle);
          errors++;
        end
      end

      // Check that the memory test fail bit stays low
      if (test_fail) begin
        $display("ERROR cycle %0d: memory test fail bit set without a test", cycle);
        errors++;
      end

      // Compare the pixels
      if (pix_valid) begin
        logic [15:0] expected;
        expected = pixels[output_tile * TILE_PIXELS + output_index];
        if (first_pixel < 0) begin
          first_pixel <= cycle;
        end
        if (pix_data !== expected) begin
          if (errors < 20) begin
            $display("ERROR tile %0d pixel %0d (row %0d, column %0d): got %0d, expected %0d",
                     output_tile, output_index, output_index / 64 + 8, output_index % 64 + 8,
                     $signed(pix_data), $signed(expected));
          end
          errors++;
        end
        if (pix_last !== (output_index == TILE_PIXELS - 1)) begin
          $display("ERROR tile %0d pixel %0d: pix_last is %b", output_tile, output_index, pix_last);
          errors++;
        end
        if (output_index == TILE_PIXELS - 1) begin
          $display("tile %0d: %0d pixels checked, done at cycle %0d, %0d cycles since previous",
                   output_tile, TILE_PIXELS, cycle, cycle - tile_start);
          tile_start <= cycle;
          output_index <= 0;
          output_tile <= output_tile + 1;
        end else begin
          output_index <= output_index + 1;
        end
      end else if (pix_last) begin
        $display("ERROR cycle %0d: pix_last without pix_valid", cycle);
        errors++;
      end
    end
  end

  // Finish after the last tile
  always @(posedge clk) begin
    if (rst_n && tiles > 0 && output_tile == tiles) begin
      $display("first pixel at cycle %0d", first_pixel);
      $display("pix_allow low for %0d cycles, at most %0d pixels after a fall", allow_low_cycles,
               most_after_fall);
      $display("%0d read requests refused", refused);
      if (errors == 0) begin
        $display("PASS: %0d tiles, %0d pixels", tiles, tiles * TILE_PIXELS);
      end else begin
        $display("ERROR: %0d mismatches or protocol faults", errors);
      end
      $finish;
    end
    if (cycle > TILE_TIMEOUT * (output_tile + 1)) begin
      $display("ERROR timeout at cycle %0d in tile %0d after %0d pixels", cycle, output_tile,
               output_index);
      $finish;
    end
  end

endmodule
