// Coefficient blend

module blend #(
  parameter int CURVE_ENTRIES = 64,
  parameter int LATENCY       = xdn_grade_pkg::BLEND_LATENCY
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

  // Stage plan
  // In 4 cycles stage 2 scales the magnitude and forms the index, stage 3 waits for the curve
  // entry and stage 4 weights the difference. In 5 cycles stages 2 and 3 share the index rows,
  // the entry is read in stage 4 without a register, and stages 4 and 5 share the gain rows.
  localparam bit SPLIT            = LATENCY == 5;
  localparam int INDEX_LATE_DIGIT = SPLIT ? 2 : 9;
  localparam int GAIN_LATE_DIGIT  = SPLIT ? 2 : 6;

  // Sideband delay line
  logic        blend_s1_valid;
  logic        blend_s2_valid;
  logic        blend_s3_valid;
  logic        blend_s4_valid;
  logic        blend_s5_valid;
  logic [13:0] blend_s1_tag;
  logic [13:0] blend_s2_tag;
  logic [13:0] blend_s3_tag;
  logic [13:0] blend_s4_tag;
  logic [13:0] blend_s5_tag;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s5_valid <= 1'b0;
      blend_s5_tag   <= '0;
    end else if (SPLIT) begin
      blend_s5_valid <= blend_s4_valid;
      blend_s5_tag   <= blend_s4_tag;
    end
  end

  // Stage 1: difference, inverse noise level and their triples
  // Words of levels 1 and 2 give every lane the same band, so one multiplexer serves all four
  // lanes, and a level-3 word only swaps in the level of band 6 + lane.
  logic [9:0]         band_select;
  logic [15:0]        shared_level;
  logic signed [16:0] difference [4];
  logic signed [18:0] triple_difference [4];
  logic [15:0]        level [4];
  logic [17:0]        triple_level [4];

  always_comb begin
    for (int index = 0; index < 10; index++) begin
      band_select[index] = in_band == 4'(index);
    end
    shared_level = '0;
    for (int index = 0; index < 6; index++) begin
      shared_level = shared_level | (band_select[index] ? inv_noise[index] : 16'h0000);
    end

    for (int lane = 0; lane < 4; lane++) begin
      difference[lane]        = $signed({in_cur[16*lane+15], in_cur[16*lane +: 16]})
                              - $signed({in_ref[16*lane+15], in_ref[16*lane +: 16]});
      triple_difference[lane] = 19'(difference[lane]) + (19'(difference[lane]) <<< 1);

      level[lane]        = (in_level == 2'd3) ? inv_noise[6+lane] : shared_level;
      triple_level[lane] = {2'b00, level[lane]} + {1'b0, level[lane], 1'b0};
    end
  end

  // Form the magnitude beside the difference in 5 cycles
  // Both subtractions run side by side and the sign of the first picks one, so stage 2 starts
  // its index rows without a negation.
  logic signed [16:0] negated [4];
  logic [16:0]        early_magnitude [4];
  logic [16:0]        blend_s1_magnitude [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      negated[lane]         = $signed({in_ref[16*lane+15], in_ref[16*lane +: 16]})
                            - $signed({in_cur[16*lane+15], in_cur[16*lane +: 16]});
      early_magnitude[lane] = difference[lane][16] ? 17'(negated[lane]) : 17'(difference[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s1_magnitude <= '{default: '0};
    end else if (SPLIT) begin
      blend_s1_magnitude <= early_magnitude;
    end
  end

  logic signed [16:0] blend_s1_difference [4];
  logic signed [18:0] blend_s1_triple [4];
  logic [15:0]        blend_s1_level [4][2];
  logic [17:0]        blend_s1_triple_level [4];
  logic [15:0]        blend_s1_reference [4];
  logic [3:0]         blend_s1_bypass [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s1_difference   <= '{default: '0};
      blend_s1_triple       <= '{default: '0};
      blend_s1_level        <= '{default: '{default: '0}};
      blend_s1_triple_level <= '{default: '0};
      blend_s1_reference    <= '{default: '0};
      blend_s1_bypass       <= '{default: '0};
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        blend_s1_difference[lane]   <= difference[lane];
        blend_s1_triple[lane]       <= triple_difference[lane];
        blend_s1_level[lane]        <= '{level[lane], level[lane]};
        blend_s1_triple_level[lane] <= triple_level[lane];
        blend_s1_reference[lane]    <= in_ref[16*lane +: 16];
        blend_s1_bypass[lane]       <= {4{in_bypass}};
      end
    end
  end

  // Stage 2: magnitude, scaled in one row for each of its base-4 digits
  // The index saturates once the product reaches (N - 1) * 2^12, which lies below 2^LIMIT. A row
  // bit of weight 2^LIMIT or more therefore only flags saturation, and the sum is formed from the
  // row bits below that weight. The low and high rows read their own copies of the level.
  localparam int LIMIT  = 12 + INDEX_WIDTH;
  localparam int DIGITS = 9;

  // Select a multiple of the level by one base-4 digit
  function automatic logic [17:0] level_multiple(input logic [1:0] digit, input logic [15:0] base,
                                                 input logic [17:0] triple);
    logic [17:0] single;
    logic [17:0] double;
    logic [17:0] multiple;

    single = {2'b00, base};
    double = {1'b0, base, 1'b0};
    for (int position = 0; position < 18; position++) begin
      case (digit)
        2'd0:    multiple[position] = 1'b0;
        2'd1:    multiple[position] = single[position];
        2'd2:    multiple[position] = double[position];
        default: multiple[position] = triple[position];
      endcase
    end
    return multiple;
  endfunction

  logic [17:0]      magnitude [4];
  logic [17:0]      row_triple_level [4];
  logic [LIMIT+3:0] scaled [4];
  logic             saturated [4];

  // In 5 cycles stage 2 forms the triple level from its own copy of the level, which takes the
  // adder after the band multiplexer out of stage 1.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (SPLIT) begin
        row_triple_level[lane] = {2'b00, blend_s1_level[lane][0]} + {1'b0, blend_s1_level[lane][0], 1'b0};
      end else begin
        row_triple_level[lane] = blend_s1_triple_level[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (SPLIT) begin
        magnitude[lane] = {1'b0, blend_s1_magnitude[lane]};
      end else begin
        magnitude[lane] = {1'b0, blend_s1_difference[lane][16] ? 17'(-blend_s1_difference[lane])
                                                               : 17'(blend_s1_difference[lane])};
      end
      scaled[lane]    = '0;
      saturated[lane] = 1'b0;
      for (int digit = 0; digit < INDEX_LATE_DIGIT; digit++) begin
        logic [17:0] multiple;

        multiple = level_multiple(magnitude[lane][2*digit +: 2], blend_s1_level[lane][digit / 5],
                                  row_triple_level[lane]);
        if (2 * digit < LIMIT) begin
          scaled[lane]    = scaled[lane] + (LIMIT + 4)'(LIMIT'(multiple << (2 * digit)));
          saturated[lane] = saturated[lane] | (|(multiple >> (LIMIT - 2 * digit)));
        end else begin
          saturated[lane] = saturated[lane] | (|multiple);
        end
      end
    end
  end

  // Stage 3 of 5 cycles: the remaining index rows
  logic [LIMIT+3:0] blend_s2_scaled [4];
  logic             blend_s2_saturated [4];
  logic [17:0]      blend_s2_magnitude [4];
  logic [15:0]      blend_s2_level [4];
  logic [17:0]      blend_s2_triple_level [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s2_scaled       <= '{default: '0};
      blend_s2_saturated    <= '{default: '0};
      blend_s2_magnitude    <= '{default: '0};
      blend_s2_level        <= '{default: '0};
      blend_s2_triple_level <= '{default: '0};
    end else if (SPLIT) begin
      blend_s2_scaled       <= scaled;
      blend_s2_saturated    <= saturated;
      blend_s2_magnitude    <= magnitude;
      for (int lane = 0; lane < 4; lane++) begin
        blend_s2_level[lane] <= blend_s1_level[lane][1];
      end
      blend_s2_triple_level <= row_triple_level;
    end
  end

  logic [LIMIT+3:0] index_scaled [4];
  logic             index_saturated [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      index_scaled[lane]    = SPLIT ? blend_s2_scaled[lane] : scaled[lane];
      index_saturated[lane] = SPLIT ? blend_s2_saturated[lane] : saturated[lane];
      for (int digit = INDEX_LATE_DIGIT; digit < DIGITS; digit++) begin
        logic [17:0] multiple;

        multiple = level_multiple(blend_s2_magnitude[lane][2*digit +: 2], blend_s2_level[lane],
                                  blend_s2_triple_level[lane]);
        if (2 * digit < LIMIT) begin
          index_scaled[lane]    = index_scaled[lane] + (LIMIT + 4)'(LIMIT'(multiple << (2 * digit)));
          index_saturated[lane] = index_saturated[lane] | (|(multiple >> (LIMIT - 2 * digit)));
        end else begin
          index_saturated[lane] = index_saturated[lane] | (|multiple);
        end
      end
    end
  end

  // Curve index, saturated at the last entry
  localparam logic [LIMIT+3:0] LAST_ENTRY = (LIMIT + 4)'((CURVE_ENTRIES - 1) * 4096);

  logic [INDEX_WIDTH-1:0] index [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (index_saturated[lane] || index_scaled[lane] >= LAST_ENTRY) begin
        index[lane] = INDEX_WIDTH'(CURVE_ENTRIES - 1);
      end else begin
        index[lane] = index_scaled[lane][12 +: INDEX_WIDTH];
      end
    end
  end

  // Pass a bypassed word on as its own reference with no difference
  // Any gain then returns the current coefficient exactly. The registered copies of the bypass
  // flag drive the difference, its triple and the two halves of the reference.
  logic signed [16:0] passed_difference [4];
  logic signed [18:0] passed_triple [4];
  logic [15:0]        passed_reference [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] addend;

      passed_difference[lane] = blend_s1_bypass[lane][0] ? 17'sd0 : blend_s1_difference[lane];
      passed_triple[lane]     = blend_s1_bypass[lane][1] ? 19'sd0 : blend_s1_triple[lane];
      addend                  = 16'(blend_s1_difference[lane])
                              & {{8{blend_s1_bypass[lane][3]}}, {8{blend_s1_bypass[lane][2]}}};
      passed_reference[lane]  = blend_s1_reference[lane] + addend;
    end
  end

  logic signed [16:0]     blend_s2_difference [4];
  logic signed [18:0]     blend_s2_triple [4];
  logic [15:0]            blend_s2_reference [4];
  logic [INDEX_WIDTH-1:0] blend_s2_index [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s2_difference <= '{default: '0};
      blend_s2_triple     <= '{default: '0};
      blend_s2_reference  <= '{default: '0};
      blend_s2_index      <= '{default: '0};
    end else begin
      blend_s2_difference <= passed_difference;
      blend_s2_triple     <= passed_triple;
      blend_s2_reference  <= passed_reference;
      blend_s2_index      <= index;
    end
  end

  logic [INDEX_WIDTH-1:0] blend_s3_index [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s3_index <= '{default: '0};
    end else if (SPLIT) begin
      blend_s3_index <= index;
    end
  end

  // Read the curve
  // The curve registers the entry in 4 cycles. In 5 cycles the entry comes straight from the
  // curve's multiplexers into stage 4.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      curve_index[lane] = SPLIT ? 7'(blend_s3_index[lane]) : 7'(blend_s2_index[lane]);
    end
  end

  // Stage 3: wait for the curve entry
  // In 5 cycles stage 3 forms the triple difference beside the index rows, which takes an adder
  // out of stage 1. A bypassed word's difference is already 0 here, so its triple is 0 too.
  logic signed [18:0] late_triple [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      late_triple[lane] = 19'(blend_s2_difference[lane]) + (19'(blend_s2_difference[lane]) <<< 1);
    end
  end

  logic signed [16:0] blend_s3_difference [4];
  logic signed [18:0] blend_s3_triple [4];
  logic [15:0]        blend_s3_reference [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s3_difference <= '{default: '0};
      blend_s3_triple     <= '{default: '0};
      blend_s3_reference  <= '{default: '0};
    end else begin
      blend_s3_difference <= blend_s2_difference;
      blend_s3_triple     <= SPLIT ? late_triple : blend_s2_triple;
      blend_s3_reference  <= blend_s2_reference;
    end
  end

  // Stage 4: weight the difference, add the reference and round half up
  // Each base-4 digit of the gain selects a multiple of the difference. The gain stays below
  // 4096, so the rounded result lies between ref and cur and always fits 16 bits: the saturation
  // of the formula never acts, and the assertion below holds that. In 5 cycles stage 4 adds the
  // rows of the three low digits and stage 5 those of the three high digits.
  function automatic logic signed [18:0] difference_multiple(input logic [1:0] digit,
                                                             input logic signed [16:0] value,
                                                             input logic signed [18:0] triple);
    case (digit)
      2'd0:    return '0;
      2'd1:    return 19'(value);
      2'd2:    return 19'(value) <<< 1;
      default: return triple;
    endcase
  endfunction

  logic signed [30:0] weighted [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      weighted[lane] = $signed({{3{blend_s3_reference[lane][15]}}, blend_s3_reference[lane], 12'h800});
      for (int digit = 0; digit < GAIN_LATE_DIGIT; digit++) begin
        weighted[lane] = weighted[lane]
                       + (31'(difference_multiple(curve_entry[lane][2*digit +: 2],
                                                  blend_s3_difference[lane], blend_s3_triple[lane]))
                          <<< (2 * digit));
      end
    end
  end

  logic signed [30:0] blend_s4_weighted [4];
  logic signed [16:0] blend_s4_difference [4];
  logic signed [18:0] blend_s4_triple [4];
  logic [11:0]        blend_s4_gain [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s4_weighted   <= '{default: '0};
      blend_s4_difference <= '{default: '0};
      blend_s4_triple     <= '{default: '0};
      blend_s4_gain       <= '{default: '0};
    end else if (SPLIT) begin
      blend_s4_weighted   <= weighted;
      blend_s4_difference <= blend_s3_difference;
      blend_s4_triple     <= blend_s3_triple;
      for (int lane = 0; lane < 4; lane++) begin
        blend_s4_gain[lane] <= curve_entry[lane];
      end
    end
  end

  logic signed [18:0] blended [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [30:0] total;

      total = SPLIT ? blend_s4_weighted[lane] : weighted[lane];
      for (int digit = GAIN_LATE_DIGIT; digit < 6; digit++) begin
        total = total + (31'(difference_multiple(blend_s4_gain[lane][2*digit +: 2],
                                                 blend_s4_difference[lane], blend_s4_triple[lane]))
                         <<< (2 * digit));
      end
      blended[lane] = 19'(total >>> 12);
    end
  end

  logic [63:0] blend_s4_data;
  logic [63:0] blend_s5_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s4_data <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        blend_s4_data[16*lane +: 16] <= blended[lane][15:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_s5_data <= '0;
    end else if (SPLIT) begin
      for (int lane = 0; lane < 4; lane++) begin
        blend_s5_data[16*lane +: 16] <= blended[lane][15:0];
      end
    end
  end

  // Check that no result needs saturation
  for (genvar lane = 0; lane < 4; lane++) begin : g_range
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(SPLIT ? blend_s4_valid : blend_s3_valid)
                     || (blended[lane] >= -19'sd32768 && blended[lane] <= 19'sd32767))
      else $error("blend result out of 16 bits in lane %0d", lane);
  end

  assign out_valid = SPLIT ? blend_s5_valid : blend_s4_valid;
  assign out_data  = SPLIT ? blend_s5_data : blend_s4_data;
  assign out_addr  = SPLIT ? blend_s5_tag[13:3] : blend_s4_tag[13:3];
  assign out_level = SPLIT ? blend_s5_tag[2:1] : blend_s4_tag[2:1];
  assign out_pass  = SPLIT ? blend_s5_tag[0] : blend_s4_tag[0];

endmodule
