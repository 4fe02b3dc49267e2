// Noise estimator

module noise_est (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [1:0]   word_level,
  input  logic [3:0]   word_band,
  input  logic         word_pass,
  input  logic [63:0]  word_data,
  input  logic         window_done,
  input  logic         done_pass,

  input  logic         cur_start,
  input  logic         short_error,
  input  logic         cfg_done,

  input  logic [15:0]  noise_min,
  input  logic [159:0] noise_factor,
  input  logic         noise_mean_we,
  input  logic [15:0]  noise_mean_value,

  output logic [159:0] inv_noise,
  output logic         mean_valid,
  output logic [15:0]  mean_value
);

  localparam logic [15:0] COEFFICIENTS = 16'd1600;
  localparam logic [15:0] MEAN_RESET   = 16'h0010;
  localparam logic [15:0] FACTOR_RESET = 16'h0008;

  // Reset the levels to what the first run gives from the reset values of the registers
  localparam logic [15:0] LEVEL_RESET  = 16'((32'(FACTOR_RESET) * 4096) / 32'(MEAN_RESET));

  // Magnitude of a coefficient, 32768 included
  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  // Tap HH1 words of the current pass
  logic tap;

  assign tap = word_valid && word_level == 2'd1 && word_band == 4'd2 && word_pass;

  // Word sum of the lane magnitudes
  logic        word_clk;
  logic [17:0] word_sum;
  logic        word_sum_valid;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (tap),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sum <= '0;
    end else begin
      word_sum <= 18'(magnitude(word_data[15:0])) + 18'(magnitude(word_data[31:16]))
                + 18'(magnitude(word_data[47:32])) + 18'(magnitude(word_data[63:48]));
    end
  end

  // Sum of the window, cleared when its current pass starts
  // A window holds 400 HH1 words, so the sum stays below 400 * 4 * 32768 < 2^26.
  logic        sum_clk;
  logic [25:0] sum;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (word_sum_valid || cur_start),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (cur_start) begin
      sum <= '0;
    end else begin
      sum <= sum + {8'h00, word_sum};
    end
  end

  // Requests
  // The window's last word reaches the sum one cycle after window_done, so the tile request
  // waits a cycle before it reads the sum. Reset leaves a level request pending, so the
  // divider runs once on the reset values.
  typedef enum logic [1:0] {
    IDLE,
    MEAN,
    BAND_START,
    BAND_WAIT
  } state_t;

  state_t     state;
  logic       window_end;
  logic       tile_pending;
  logic       tile_short;
  logic       levels_pending;
  logic [3:0] band;

  logic        divider_start;
  logic [27:0] divider_dividend;
  logic [15:0] divider_divisor;
  logic        divider_busy;
  logic        divider_done;
  logic [15:0] divider_quotient;

  logic [15:0] kept_mean;
  logic [15:0] level_divisor;

  assign level_divisor = (kept_mean > noise_min) ? kept_mean : noise_min;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sum_valid  <= 1'b0;
      window_end      <= 1'b0;
      tile_pending    <= 1'b0;
      tile_short      <= 1'b0;
      levels_pending  <= 1'b1;
      state           <= IDLE;
      band            <= '0;
    end else begin
      word_sum_valid  <= tap;
      window_end      <= window_done && done_pass;

      // Queue the tile and level requests
      if (window_end) begin
        tile_pending <= 1'b1;
        tile_short   <= short_error;
      end else if (state == IDLE && tile_pending) begin
        tile_pending <= 1'b0;
      end
      if (cfg_done) begin
        levels_pending <= 1'b1;
      end else if ((state == IDLE && !tile_pending && levels_pending)
                   || (state == MEAN && divider_done)) begin
        levels_pending <= 1'b0;
      end

      // Sequence the mean and the ten levels
      case (state)
        IDLE: begin
          band <= '0;
          if (tile_pending) begin
            state <= MEAN;
          end else if (levels_pending) begin
            state <= BAND_START;
          end
        end
        MEAN: begin
          if (divider_done) begin
            state <= BAND_START;
          end
        end
        BAND_START: begin
          state <= BAND_WAIT;
        end
        default: begin
          if (divider_done) begin
            if (band == 4'd9) begin
              state <= IDLE;
            end else begin
              band  <= band + 4'd1;
              state <= BAND_START;
            end
          end
        end
      endcase
    end
  end

  // Divider operands
  assign divider_start    = (state == IDLE && tile_pending) || state == BAND_START;
  assign divider_dividend = (state == IDLE) ? {2'b00, sum}
                                            : {noise_factor[16*band +: 16], 12'h000};
  assign divider_divisor  = (state == IDLE) ? COEFFICIENTS : level_divisor;

  divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (divider_start),
    .dividend (divider_dividend),
    .divisor  (divider_divisor),
    .busy     (divider_busy),
    .done     (divider_done),
    .quotient (divider_quotient)
  );

  // Results: kept mean, trailer mean and next levels
  logic         result_clk;
  logic         mean_done;
  logic         level_done;
  logic [159:0] levels_next;

  assign mean_done  = state == MEAN && divider_done;
  assign level_done = state == BAND_WAIT && divider_done;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (mean_done || level_done || noise_mean_we),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_mean   <= MEAN_RESET;
      mean_value  <= '0;
      levels_next <= {10{LEVEL_RESET}};
    end else begin
      if (noise_mean_we) begin
        kept_mean <= noise_mean_value;
      end else if (mean_done && !tile_short) begin
        kept_mean <= (divider_quotient > noise_min) ? divider_quotient : noise_min;
      end
      if (mean_done) begin
        mean_value <= divider_quotient;
      end
      for (int index = 0; index < 10; index++) begin
        if (level_done && band == 4'(index)) begin
          levels_next[16*index +: 16] <= divider_quotient;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_valid <= 1'b0;
    end else begin
      mean_valid <= mean_done;
    end
  end

  // Active levels, swapped when a current window starts
  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (cur_start),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_noise <= {10{LEVEL_RESET}};
    end else begin
      inv_noise <= levels_next;
    end
  end

  // Start a division only when the divider is free
  assert property (@(posedge clk) disable iff (!rst_n) !divider_start || !divider_busy)
    else $error("division started while the divider is busy");

endmodule
