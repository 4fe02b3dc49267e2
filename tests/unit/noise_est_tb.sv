// Noise estimator unit testbench

module noise_est_tb;

  import unit_bench_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;

  logic         word_valid = 1'b0;
  logic [1:0]   word_level = '0;
  logic [3:0]   word_band = '0;
  logic         word_pass = 1'b0;
  logic [63:0]  word_data = '0;
  logic         window_done = 1'b0;
  logic         done_pass = 1'b0;
  logic         cur_start = 1'b0;
  logic         short_error = 1'b0;
  logic         cfg_done = 1'b0;
  logic [15:0]  noise_min = 16'h000A;
  logic [159:0] noise_factor = {10{16'h0008}};
  logic         noise_mean_we = 1'b0;
  logic [15:0]  noise_mean_value = '0;

  logic [159:0] inv_noise;
  logic         mean_valid;
  logic [15:0]  mean_value;

  noise_est dut (.*);

  always #5 clk = ~clk;

  int mean_pulses = 0;

  always @(posedge clk) begin
    if (rst_n && mean_valid) begin
      mean_pulses++;
    end
  end

  task automatic check(input string what, input logic [159:0] actual, input logic [159:0] wanted);
    if (actual === wanted) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR %s: %h, expected %h", what, actual, wanted);
    end
  endtask

  // Send one word that the estimator must ignore
  task automatic send_other();
    @(negedge clk);
    word_valid <= 1'b1;
    word_data  <= {$urandom, $urandom};
    case ($urandom_range(3))
      0: begin
        word_level <= 2'd1;
        word_band  <= 4'd2;
        word_pass  <= 1'b0;
      end
      1: begin
        word_level <= 2'd1;
        word_band  <= 4'($urandom_range(1));
        word_pass  <= 1'b1;
      end
      2: begin
        word_level <= 2'd2;
        word_band  <= 4'd5;
        word_pass  <= 1'b1;
      end
      default: begin
        word_level <= 2'd3;
        word_band  <= 4'd6;
        word_pass  <= 1'($urandom);
      end
    endcase
  endtask

  task automatic send_idle();
    @(negedge clk);
    word_valid <= 1'b0;
    word_level <= 2'd1;
    word_band  <= 4'd2;
    word_pass  <= 1'b1;
    word_data  <= {$urandom, $urandom};
  endtask

  task automatic pulse_cur_start();
    @(negedge clk);
    word_valid <= 1'b0;
    cur_start  <= 1'b1;
    @(negedge clk);
    cur_start  <= 1'b0;
  endtask

  // Drive the vectors
  initial begin
    int           file;
    int           kind;
    int           count;
    int           value;
    int           short_bit;
    int           mean;
    int           mean_write;
    int           tiles = 0;
    int           configurations = 0;
    int           pulses_before;
    logic [63:0]  data;
    logic [159:0] active;
    logic [159:0] next;
    logic [159:0] after;

    file = open_vectors();

    // Take the factors that stand at reset and the levels that the first run gives
    count = $fscanf(file, "%h %h", kind, value);
    noise_min = value[15:0];
    for (int band = 0; band < 10; band++) begin
      count = $fscanf(file, "%h", value);
      noise_factor[16*band +: 16] = value[15:0];
    end
    for (int band = 0; band < 10; band++) begin
      count = $fscanf(file, "%h", value);
      next[16*band +: 16] = value[15:0];
    end

    // Reset for four cycles
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    check("levels out of reset", inv_noise, {10{16'h0800}});
    active = inv_noise;

    while ($fscanf(file, "%h", kind) == 1) begin
      if (kind == 0) begin
        // Load the registers, then close the packet
        count = $fscanf(file, "%h", value);
        @(negedge clk);
        noise_min <= value[15:0];
        for (int band = 0; band < 10; band++) begin
          count = $fscanf(file, "%h", value);
          noise_factor[16*band +: 16] <= value[15:0];
        end
        count = $fscanf(file, "%h %h", mean_write, value);
        if (mean_write != 0) begin
          @(negedge clk);
          noise_mean_we    <= 1'b1;
          noise_mean_value <= value[15:0];
          @(negedge clk);
          noise_mean_we    <= 1'b0;
          noise_mean_value <= 16'($urandom);
        end
        @(negedge clk);
        cfg_done <= 1'b1;
        @(negedge clk);
        cfg_done <= 1'b0;
        for (int band = 0; band < 10; band++) begin
          count = $fscanf(file, "%h", value);
          next[16*band +: 16] = value[15:0];
        end
        configurations++;
      end else if (kind == 1) begin
        count = $fscanf(file, "%h %h", short_bit, mean);
        for (int band = 0; band < 10; band++) begin
          count = $fscanf(file, "%h", value);
          after[16*band +: 16] = value[15:0];
        end

        // Let the divider finish, then check that the active set has held
        repeat (300) send_idle();
        check("active levels before the swap", inv_noise, active);

        // Send stray current-pass HH1 words that the window start must clear
        repeat (3) begin
          @(negedge clk);
          word_valid <= 1'b1;
          word_level <= 2'd1;
          word_band  <= 4'd2;
          word_pass  <= 1'b1;
          word_data  <= {$urandom, $urandom};
        end
        pulse_cur_start();
        check("levels after the swap", inv_noise, next);
        active = next;

        // End the reference window late, which the estimator ignores
        repeat (5) send_other();
        @(negedge clk);
        word_valid  <= 1'b0;
        window_done <= 1'b1;
        done_pass   <= 1'b0;
        @(negedge clk);
        window_done <= 1'b0;

        // Send the HH1 words among other words
        for (int word = 0; word < 400; word++) begin
          count = $fscanf(file, "%h %h", kind, data);
          repeat ($urandom_range(2)) send_other();
          if ($urandom_range(3) == 0) begin
            send_idle();
          end
          @(negedge clk);
          word_valid <= 1'b1;
          word_level <= 2'd1;
          word_band  <= 4'd2;
          word_pass  <= 1'b1;
          word_data  <= data;
        end

        // Close the current window one cycle after its last word
        pulses_before = mean_pulses;
        @(negedge clk);
        word_valid  <= 1'b0;
        window_done <= 1'b1;
        done_pass   <= 1'b1;
        short_error <= short_bit[0];
        @(negedge clk);
        window_done <= 1'b0;
        done_pass   <= 1'($urandom);
        repeat (60) send_other();
        short_error <= 1'($urandom);
        if (mean_pulses - pulses_before == 1) begin
          passed++;
        end else begin
          failed++;
          $display("ERROR tile %0d: %0d mean pulses", tiles, mean_pulses - pulses_before);
        end
        check("mean", {144'h0, mean_value}, {144'h0, 16'(mean)});
        short_error <= 1'b0;
        next = after;
        tiles++;
      end
    end
    $fclose(file);

    // Check the last levels
    repeat (300) send_idle();
    pulse_cur_start();
    check("final levels", inv_noise, next);

    $display("noise_est: %0d tiles, %0d configurations", tiles, configurations);
    finish_bench("noise_est");
  end

endmodule
