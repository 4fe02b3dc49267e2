// Inverse Anscombe stabilizer

module inv_stabilizer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [15:0] in_z,
  input  logic        in_last,

  input  logic [31:0] inv_scale,
  input  logic [15:0] inv_gain,
  input  logic [31:0] offset,

  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        out_last
);

  // Local copies of the configuration and the constants taken from it
  // The root window is the truncated forward root's range: its ends are ceil((p -/+ h) / 2^28),
  // so both bounds carry h = INV_SCALE / 2 and the 2^28 - 1 that turns a floor into a ceiling.
  // Each half of the scale keeps its triple beside it for the base-4 rows of the first multiply.
  logic [15:0]        istab_s0_scale [2];
  logic [17:0]        istab_s0_triple [2];
  logic signed [32:0] istab_s1_round_down;
  logic [32:0]        istab_s1_round_up;
  logic signed [29:0] istab_s4_offset;
  logic signed [25:0] istab_s4_saturated;
  logic [15:0]        istab_s5_gain [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      istab_s0_scale      <= '{default: '0};
      istab_s0_triple     <= '{default: '0};
      istab_s1_round_down <= '0;
      istab_s1_round_up   <= '0;
      istab_s4_offset     <= '0;
      istab_s4_saturated  <= '0;
      istab_s5_gain       <= '{default: '0};
    end else begin
      istab_s0_scale      <= '{inv_scale[15:0], inv_scale[31:16]};
      istab_s0_triple     <= '{{2'b00, inv_scale[15:0]} + {1'b0, inv_scale[15:0], 1'b0},
                               {2'b00, inv_scale[31:16]} + {1'b0, inv_scale[31:16], 1'b0}};
      istab_s1_round_down <= 33'sh0FFF_FFFF - $signed({2'b00, inv_scale[31:1]});
      istab_s1_round_up   <= 33'h0FFF_FFFF + {2'b00, inv_scale[31:1]};
      istab_s4_offset     <= $signed({offset[31:8], 6'h00});
      istab_s4_saturated  <= 26'sh0FF_FFFF - $signed({{2{offset[31]}}, offset[31:8]});
      istab_s5_gain       <= '{inv_gain, inv_gain};
    end
  end

  // Sideband delay line
  logic istab_s0_valid;
  logic istab_s1_valid;
  logic istab_s2_valid;
  logic istab_s3_valid;
  logic istab_s4_valid;
  logic istab_s5_valid;
  logic istab_s6_valid;
  logic istab_s7_valid;
  logic istab_s0_last;
  logic istab_s1_last;
  logic istab_s2_last;
  logic istab_s3_last;
  logic istab_s4_last;
  logic istab_s5_last;
  logic istab_s6_last;
  logic istab_s7_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      istab_s0_valid <= 1'b0;
      istab_s1_valid <= 1'b0;
      istab_s2_valid <= 1'b0;
      istab_s3_valid <= 1'b0;
      istab_s4_valid <= 1'b0;
      istab_s5_valid <= 1'b0;
      istab_s6_valid <= 1'b0;
      istab_s7_valid <= 1'b0;
      istab_s0_last  <= 1'b0;
      istab_s1_last  <= 1'b0;
      istab_s2_last  <= 1'b0;
      istab_s3_last  <= 1'b0;
      istab_s4_last  <= 1'b0;
      istab_s5_last  <= 1'b0;
      istab_s6_last  <= 1'b0;
      istab_s7_last  <= 1'b0;
    end else begin
      istab_s0_valid <= in_valid;
      istab_s1_valid <= istab_s0_valid;
      istab_s2_valid <= istab_s1_valid;
      istab_s3_valid <= istab_s2_valid;
      istab_s4_valid <= istab_s3_valid;
      istab_s5_valid <= istab_s4_valid;
      istab_s6_valid <= istab_s5_valid;
      istab_s7_valid <= istab_s6_valid;
      istab_s0_last  <= in_last;
      istab_s1_last  <= istab_s0_last;
      istab_s2_last  <= istab_s1_last;
      istab_s3_last  <= istab_s2_last;
      istab_s4_last  <= istab_s3_last;
      istab_s5_last  <= istab_s4_last;
      istab_s6_last  <= istab_s5_last;
      istab_s7_last  <= istab_s6_last;
    end
  end

  // Stage 0: clamp the pixel into registers beside the multipliers
  // The wire from the inverse transform's output register gets a cycle of its own, so it does not
  // eat into the first multiply. Each half of the scaling takes its own copy of the clamped value.
  logic [13:0] clamped;

  always_comb begin
    if (in_z[15]) begin
      clamped = '0;
    end else if (in_z[14]) begin
      clamped = '1;
    end else begin
      clamped = in_z[13:0];
    end
  end

  logic [13:0] istab_s0_clamped [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      istab_s0_clamped <= '{default: '0};
    end else begin
      istab_s0_clamped <= '{clamped, clamped};
    end
  end

  // Stage 1: scale in two halves, one row for each base-4 digit of the clamped value
  logic [29:0] scaled [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      scaled[half] = '0;
      for (int digit = 0; digit < 7; digit++) begin
        logic [17:0] multiple;

        case (istab_s0_clamped[half][2*digit +: 2])
          2'd0:    multiple = '0;
          2'd1:    multiple = {2'b00, istab_s0_scale[half]};
          2'd2:    multiple = {1'b0, istab_s0_scale[half], 1'b0};
          default: multiple = istab_s0_triple[half];
        endcase
        scaled[half] = scaled[half] + (30'(multiple) << (2 * digit));
      end
    end
  end

  logic [29:0] istab_s1_scaled_low;
  logic [29:0] istab_s1_scaled_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      istab_s1_scaled_low  <= '0;
      istab_s1_scaled_high <= '0;
    end else begin
      istab_s1_scaled_low  <= scaled[0];
      istab_s1_scaled_high <= scaled[1];
    end
  end

  // Stage 2: ends of the root window
  logic signed [18:0] window_low;
  logic [18:0]        window_high;
  logic [17:0]        root_low;

  assign window_low  = 19'(($signed({2'b00, istab_s1_scaled_high, 16'h0000})
                           + $signed({18'h00000, istab_s1_scaled_low})
                           + $signed({{15{istab_s1_round_down[32]}}, istab_s1_round_down})) >>> 28);
  assign window_high = 19'(({1'b0, istab_s1_scaled_high, 16'h0000}
                           + {17'h00000, istab_s1_scaled_low}
                           + {14'h0000, istab_s1_round_up}) >> 28);
  assign root_low    = window_low[18] ? 18'h00000 : window_low[17:0];

  logic [17:0] istab_s2_low;
  logic [18:0] istab_s2_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      istab_s2_low  <= '0;
      istab_s2_high <= '0;
    end else begin
      istab_s2_low  <= root_low;
      istab_s2_high <= window_high;
    end
  end

  // Stage 3: root at the window centre
  // The root is (low + high) * 8 in 1/256 units, so its square over 2^12 is (low + high)^2 / 64.
  // A sum of 2^15 or more squares past 2^24 - 1 and saturates.
  logic [19:0] centre;

  assign centre = {2'b00, istab_s2_low} + {1'b0, istab_s2_high};

  logic [14:0] istab_s3_centre;
  logic        istab_s3_saturate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      istab_s3_centre   <= '0;
      istab_s3_saturate <= 1'b0;
    end else begin
      istab_s3_centre   <= centre[14:0];
      istab_s3_saturate <= centre[19:15] != 5'd0;
    end
  end

  // Stage 4: square in two halves
  logic [22:0] square_low;
  logic [21:0] square_high;

  assign square_low  = istab_s3_centre * istab_s3_centre[7:0];
  assign square_high = istab_s3_centre * istab_s3_centre[14:8];

  logic [22:0] istab_s4_square_low;
  logic [21:0] istab_s4_square_high;
  logic        istab_s4_saturate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      istab_s4_square_low  <= '0;
      istab_s4_square_high <= '0;
      istab_s4_saturate    <= 1'b0;
    end else begin
      istab_s4_square_low  <= square_low;
      istab_s4_square_high <= square_high;
      istab_s4_saturate    <= istab_s3_saturate;
    end
  end

  // Stage 5: remove the offset
  // The offset is subtracted at 64 times its weight, so the division by 64 stays exact.
  logic signed [31:0] level_scaled;
  logic signed [25:0] level;

  assign level_scaled = $signed({2'b00, istab_s4_square_high, 8'h00})
                      + $signed({9'h000, istab_s4_square_low})
                      - $signed({{2{istab_s4_offset[29]}}, istab_s4_offset});
  assign level        = istab_s4_saturate ? istab_s4_saturated : 26'(level_scaled >>> 6);

  logic signed [25:0] istab_s5_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      istab_s5_level <= '0;
    end else begin
      istab_s5_level <= level;
    end
  end

  // Stage 6: gain in four quarters
  // Each half of the level takes its own copy of the gain, split into bytes.
  logic [20:0]        gained_low_low;
  logic [20:0]        gained_low_high;
  logic signed [21:0] gained_high_low;
  logic signed [21:0] gained_high_high;

  assign gained_low_low   = istab_s5_level[12:0] * istab_s5_gain[0][7:0];
  assign gained_low_high  = istab_s5_level[12:0] * istab_s5_gain[0][15:8];
  assign gained_high_low  = $signed(istab_s5_level[25:13]) * $signed({1'b0, istab_s5_gain[1][7:0]});
  assign gained_high_high = $signed(istab_s5_level[25:13]) * $signed({1'b0, istab_s5_gain[1][15:8]});

  logic [20:0]        istab_s6_low_low;
  logic [20:0]        istab_s6_low_high;
  logic signed [21:0] istab_s6_high_low;
  logic signed [21:0] istab_s6_high_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      istab_s6_low_low   <= '0;
      istab_s6_low_high  <= '0;
      istab_s6_high_low  <= '0;
      istab_s6_high_high <= '0;
    end else begin
      istab_s6_low_low   <= gained_low_low;
      istab_s6_low_high  <= gained_low_high;
      istab_s6_high_low  <= gained_high_low;
      istab_s6_high_high <= gained_high_high;
    end
  end

  // Stage 7: round to nearest and clamp
  logic signed [43:0] total;
  logic signed [24:0] rounded;
  logic [15:0]        count;

  assign total   = ($signed(44'(istab_s6_high_high)) <<< 21)
                 + ($signed(44'(istab_s6_high_low)) <<< 13)
                 + $signed({15'h0000, istab_s6_low_high, 8'h00})
                 + $signed({23'h000000, istab_s6_low_low})
                 + 44'sd262144;
  assign rounded = 25'(total >>> 19);

  always_comb begin
    if (rounded[24]) begin
      count = '0;
    end else if (rounded[23:16] != 8'h00) begin
      count = '1;
    end else begin
      count = rounded[15:0];
    end
  end

  logic [15:0] istab_s7_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      istab_s7_data <= '0;
    end else begin
      istab_s7_data <= count;
    end
  end

  assign out_valid = istab_s7_valid;
  assign out_data  = istab_s7_data;
  assign out_last  = istab_s7_last;

endmodule
