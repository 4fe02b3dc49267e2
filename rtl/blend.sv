// Coefficient blend

module blend #(
  parameter int CURVE_ENTRIES = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [63:0]      in_cur,
  input  logic [63:0]      in_ref,
  input  logic [3:0]       in_band,
  input  logic             in_bypass,
  input  logic [10:0]      in_addr,
  input  logic [1:0]       in_level,
  input  logic             in_pass,

  input  logic [9:0][15:0] inv_noise,

  output logic [3:0][6:0]  curve_index,
  input  logic [3:0][11:0] curve_entry,

  output logic             out_valid,
  output logic [63:0]      out_data,
  output logic [10:0]      out_addr,
  output logic [1:0]       out_level,
  output logic             out_pass
);

  localparam int INDEX_WIDTH = $clog2(CURVE_ENTRIES);

  // Sideband delay line
  logic        blend_s1_valid;
  logic        blend_s2_valid;
  logic        blend_s3_valid;
  logic        blend_s4_valid;
  logic [13:0] blend_s1_tag;
  logic [13:0] blend_s2_tag;
  logic [13:0] blend_s3_tag;
  logic [13:0] blend_s4_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s1_valid <= 1'b0;
      blend_s2_valid <= 1'b0;
      blend_s3_valid <= 1'b0;
      blend_s4_valid <= 1'b0;
      blend_s1_tag   <= '0;
      blend_s2_tag   <= '0;
      blend_s3_tag   <= '0;
      blend_s4_tag   <= '0;
    end else begin
      blend_s1_valid <= in_valid;
      blend_s2_valid <= blend_s1_valid;
      blend_s3_valid <= blend_s2_valid;
      blend_s4_valid <= blend_s3_valid;
      blend_s1_tag   <= {in_addr, in_level, in_pass};
      blend_s2_tag   <= blend_s1_tag;
      blend_s3_tag   <= blend_s2_tag;
      blend_s4_tag   <= blend_s3_tag;
    end
  end

  // Stage 1: difference, magnitude and inverse noise level
  // Words of levels 1 and 2 give every lane the same band, so one multiplexer serves all four
  // lanes, and a level-3 word only swaps in the level of band 6 + lane.
  logic [9:0]         band_select;
  logic [15:0]        shared_level;
  logic signed [16:0] difference [4];
  logic [16:0]        magnitude [4];
  logic [15:0]        level [4];

  always_comb begin
    for (int index = 0; index < 10; index++) begin
      band_select[index] = in_band == 4'(index);
    end
    shared_level = '0;
    for (int index = 0; index < 6; index++) begin
      shared_level = shared_level | (band_select[index] ? inv_noise[index] : 16'h0000);
    end

    for (int lane = 0; lane < 4; lane++) begin
      logic signed [16:0] forward;
      logic signed [16:0] backward;

      forward  = $signed({in_cur[16*lane+15], in_cur[16*lane +: 16]})
               - $signed({in_ref[16*lane+15], in_ref[16*lane +: 16]});
      backward = $signed({in_ref[16*lane+15], in_ref[16*lane +: 16]})
               - $signed({in_cur[16*lane+15], in_cur[16*lane +: 16]});
      difference[lane] = forward;
      magnitude[lane]  = forward[16] ? backward : forward;
      level[lane]      = (in_level == 2'd3) ? inv_noise[6+lane] : shared_level;
    end
  end

  logic signed [16:0] blend_s1_difference [4];
  logic [16:0]        blend_s1_magnitude [4][2];
  logic [15:0]        blend_s1_level [4];
  logic [15:0]        blend_s1_reference [4];
  logic               blend_s1_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s1_difference <= '{default: '0};
      blend_s1_magnitude  <= '{default: '{default: '0}};
      blend_s1_level      <= '{default: '0};
      blend_s1_reference  <= '{default: '0};
      blend_s1_bypass     <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        blend_s1_difference[lane] <= difference[lane];
        blend_s1_magnitude[lane]  <= '{magnitude[lane], magnitude[lane]};
        blend_s1_level[lane]      <= level[lane];
        blend_s1_reference[lane]  <= in_ref[16*lane +: 16];
      end
      blend_s1_bypass <= in_bypass;
    end
  end

  // Stage 2: scaled magnitude
  // The index saturates once the product reaches (N - 1) * 2^12, which lies below 2^LIMIT. A
  // partial product of weight 2^LIMIT or more therefore only flags saturation, and the sum is
  // formed from the partial products below that weight. Each half of the level multiplies its
  // own copy of the magnitude, to keep the fanout of the magnitude registers down.
  localparam int LIMIT = 12 + INDEX_WIDTH;

  logic [LIMIT+4:0] scaled [4];
  logic             saturated [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      scaled[lane]    = '0;
      saturated[lane] = 1'b0;
      for (int row = 0; row < 17; row++) begin
        for (int column = 0; column < 16; column++) begin
          logic bit_product;

          bit_product = blend_s1_magnitude[lane][column / 8][row] & blend_s1_level[lane][column];
          if (row + column >= LIMIT) begin
            saturated[lane] = saturated[lane] | bit_product;
          end else begin
            scaled[lane] = scaled[lane] + ((LIMIT + 5)'(bit_product) << (row + column));
          end
        end
      end
    end
  end

  logic signed [16:0] blend_s2_difference [4];
  logic [15:0]        blend_s2_reference [4];
  logic [LIMIT+4:0]   blend_s2_scaled [4];
  logic [3:0]         blend_s2_saturated;
  logic [3:0]         blend_s2_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s2_difference <= '{default: '0};
      blend_s2_reference  <= '{default: '0};
      blend_s2_scaled     <= '{default: '0};
      blend_s2_saturated  <= '0;
      blend_s2_bypass     <= '0;
    end else begin
      blend_s2_difference <= blend_s1_difference;
      blend_s2_reference  <= blend_s1_reference;
      blend_s2_scaled     <= scaled;
      for (int lane = 0; lane < 4; lane++) begin
        blend_s2_saturated[lane] <= saturated[lane];
      end
      blend_s2_bypass     <= {4{blend_s1_bypass}};
    end
  end

  // Curve index, saturated at the last entry
  // The curve registers the entry, so the index leaves without a register of its own.
  localparam logic [LIMIT+4:0] LAST_ENTRY = (LIMIT + 5)'((CURVE_ENTRIES - 1) * 4096);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (blend_s2_saturated[lane] || blend_s2_scaled[lane] >= LAST_ENTRY) begin
        curve_index[lane] = 7'(CURVE_ENTRIES - 1);
      end else begin
        curve_index[lane] = 7'(blend_s2_scaled[lane][12 +: INDEX_WIDTH]);
      end
    end
  end

  // Stage 3: wait for the curve entry
  logic signed [16:0] blend_s3_difference [4];
  logic [15:0]        blend_s3_reference [4];
  logic [3:0]         blend_s3_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s3_difference <= '{default: '0};
      blend_s3_reference  <= '{default: '0};
      blend_s3_bypass     <= '0;
    end else begin
      blend_s3_difference <= blend_s2_difference;
      blend_s3_reference  <= blend_s2_reference;
      blend_s3_bypass     <= blend_s2_bypass;
    end
  end

  // Stage 4: weight the difference, add the reference and round half up
  // A bypassed word takes a gain of exactly 4096 and so returns ref + (cur - ref) = cur without
  // a path of its own. Any other gain stays below 4096, so the rounded result lies between ref
  // and cur and always fits 16 bits: the saturation of the formula never acts, and the assertion
  // below holds that.
  logic signed [18:0] blended [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [12:0]        weight;
      logic signed [30:0] total;

      weight = blend_s3_bypass[lane] ? 13'h1000 : {1'b0, curve_entry[lane]};
      total  = $signed({18'h00000, weight}) * 31'(blend_s3_difference[lane])
             + ($signed(31'($signed(blend_s3_reference[lane]))) <<< 12)
             + 31'sd2048;
      blended[lane] = 19'(total >>> 12);
    end
  end

  logic [63:0] blend_s4_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s4_data <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        blend_s4_data[16*lane +: 16] <= blended[lane][15:0];
      end
    end
  end

  // Check that no result needs saturation
  for (genvar lane = 0; lane < 4; lane++) begin : g_range
    assert property (@(posedge clk) disable iff (!rst_n)
                     !blend_s3_valid
                     || (blended[lane] >= -19'sd32768 && blended[lane] <= 19'sd32767))
      else $error("blend result out of 16 bits in lane %0d", lane);
  end

  assign out_valid = blend_s4_valid;
  assign out_data  = blend_s4_data;
  assign out_addr  = blend_s4_tag[13:3];
  assign out_level = blend_s4_tag[2:1];
  assign out_pass  = blend_s4_tag[0];

endmodule
