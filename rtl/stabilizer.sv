// Anscombe stabilizer

module stabilizer #(
  parameter int LATENCY = xdn_grade_pkg::STABILIZER_LATENCY
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_start,
  input  logic        in_pass,
  input  logic        in_bypass,

  input  logic [15:0] gain,
  input  logic [31:0] offset,
  input  logic [15:0] scale,

  output logic        out_valid,
  output logic [12:0] out_z,
  output logic        out_start,
  output logic        out_pass,
  output logic        out_bypass
);

  // Root bits resolved by the end of each root stage
  // In 6 cycles stage 5 scales the upper root bits, and stage 6 resolves the last bit and scales
  // the lower ones. In 7 cycles stage 1 only multiplies, stage 2 adds the offset and clamps before
  // the first root bits, stage 5 forms the two upper partial products beside one root bit, stage
  // 6 adds them beside the last two bits, and stage 7 scales the four lower bits.
  localparam bit SPLIT   = LATENCY == 7;
  localparam int S2_LAST = SPLIT ? 3 : 7;
  localparam int S3_LAST = SPLIT ? 8 : 10;
  localparam int S4_LAST = SPLIT ? 11 : 13;
  localparam int S5_LAST = SPLIT ? 12 : 13;

  // Local copies of the configuration, one for each part of a multiplier
  logic [15:0] stab_s0_gain [2];
  logic [31:0] stab_s0_offset;
  logic [15:0] stab_s4_scale [2];
  logic [15:0] stab_s5_scale;
  logic [15:0] stab_s6_scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stab_s0_gain   <= '{default: '0};
      stab_s0_offset <= '0;
      stab_s4_scale  <= '{default: '0};
      stab_s5_scale  <= '0;
    end else begin
      stab_s0_gain   <= '{gain, gain};
      stab_s0_offset <= offset;
      stab_s4_scale  <= '{scale, scale};
      stab_s5_scale  <= scale;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stab_s6_scale <= '0;
    end else if (SPLIT) begin
      stab_s6_scale <= scale;
    end
  end

  // Stage 1: product, offset and clamp
  logic [23:0]        product_low;
  logic [23:0]        product_high;
  logic [23:0]        stab_s1_product_low;
  logic [23:0]        stab_s1_product_high;
  logic [23:0]        summed_low;
  logic [23:0]        summed_high;
  logic signed [29:0] biased;
  logic [27:0]        clamped;

  assign product_low  = in_data[7:0] * stab_s0_gain[0];
  assign product_high = in_data[15:8] * stab_s0_gain[1];

  // Register the products when the offset and clamp take a stage of their own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stab_s1_product_low  <= '0;
      stab_s1_product_high <= '0;
    end else if (SPLIT) begin
      stab_s1_product_low  <= product_low;
      stab_s1_product_high <= product_high;
    end
  end

  assign summed_low  = SPLIT ? stab_s1_product_low : product_low;
  assign summed_high = SPLIT ? stab_s1_product_high : product_high;
  assign biased      = 30'(($signed({2'b00, summed_high, 8'h00})
                            + $signed({10'h000, summed_low})
                            + $signed({{2{stab_s0_offset[31]}}, stab_s0_offset})) >>> 4);

  always_comb begin
    if (biased[29]) begin
      clamped = '0;
    end else if (biased[28]) begin
      clamped = '1;
    end else begin
      clamped = biased[27:0];
    end
  end

  logic        stab_s1_valid;
  logic        stab_s1_start;
  logic        stab_s1_pass;
  logic        stab_s1_bypass;
  logic [27:0] stab_s1_radicand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stab_s1_valid    <= 1'b0;
      stab_s1_start    <= 1'b0;
      stab_s1_pass     <= 1'b0;
      stab_s1_bypass   <= 1'b0;
      stab_s1_radicand <= '0;
    end else begin
      stab_s1_valid    <= in_valid;
      stab_s1_start    <= in_start;
      stab_s1_pass     <= in_pass;
      stab_s1_bypass   <= in_bypass;
      stab_s1_radicand <= clamped;
    end
  end

  // Start the root from the clamp of stage 2, or from its register
  logic [27:0] radicand;

  assign radicand = SPLIT ? clamped : stab_s1_radicand;

  // Root stage registers
  logic                stab_s2_valid;
  logic                stab_s2_start;
  logic                stab_s2_pass;
  logic                stab_s2_bypass;
  logic [S2_LAST:0]    stab_s2_remainder;
  logic [S2_LAST-1:0]  stab_s2_root;
  logic [27-2*S2_LAST:0] stab_s2_radicand;

  logic                stab_s3_valid;
  logic                stab_s3_start;
  logic                stab_s3_pass;
  logic                stab_s3_bypass;
  logic [S3_LAST:0]    stab_s3_remainder;
  logic [S3_LAST-1:0]  stab_s3_root;
  logic [27-2*S3_LAST:0] stab_s3_radicand;

  logic                stab_s4_valid;
  logic                stab_s4_start;
  logic                stab_s4_pass;
  logic                stab_s4_bypass;
  logic [S4_LAST:0]    stab_s4_remainder;
  logic [S4_LAST-1:0]  stab_s4_root;
  logic [27-2*S4_LAST:0] stab_s4_radicand;

  logic                stab_s5_valid;
  logic                stab_s5_start;
  logic                stab_s5_pass;
  logic                stab_s5_bypass;
  logic [S5_LAST:0]    stab_s5_remainder;
  logic [S5_LAST-1:0]  stab_s5_root;
  logic [27-2*S5_LAST:0] stab_s5_radicand;
  logic [25:0]         stab_s5_partial;
  logic [20:0]         stab_s5_partial_high;
  logic [20:0]         stab_s5_partial_low;

  // Resolve one root bit an iteration
  // Iteration k takes radicand bits 29-2k and 28-2k. Its remainder comes in with k bits and
  // leaves with k+1, and the root grows from k-1 to k bits. The trial difference lies above
  // -2^(k+1) and, when it is kept, below 2^(k+1), so k+2 bits carry it with its sign.
  for (genvar k = 1; k <= 14; k++) begin : g_step
    logic [1:0]   pair;
    logic [k+1:0] shifted;
    logic [k:0]   trial;
    logic         keep;
    // The last iteration's root is not read, only its keep bit
    /* verilator lint_off UNUSEDSIGNAL */
    logic [k-1:0] root;
    /* verilator lint_on UNUSEDSIGNAL */

    // Select the iteration inputs
    if (k == 1) begin : g_first
      assign pair    = radicand[27:26];
      assign shifted = {1'b0, pair};
      assign trial   = 2'b01;
    end else begin : g_next
      logic [k-1:0] remainder_in;
      logic [k-2:0] root_in;

      if (k == S2_LAST + 1) begin : g_from_s2
        assign remainder_in = stab_s2_remainder[k-1:0];
        assign root_in      = stab_s2_root;
        assign pair         = stab_s2_radicand[29-2*k:28-2*k];
      end else if (k == S3_LAST + 1) begin : g_from_s3
        assign remainder_in = stab_s3_remainder[k-1:0];
        assign root_in      = stab_s3_root;
        assign pair         = stab_s3_radicand[29-2*k:28-2*k];
      end else if (k == S5_LAST + 1) begin : g_from_s5
        assign remainder_in = stab_s5_remainder[k-1:0];
        assign root_in      = stab_s5_root;
        assign pair         = stab_s5_radicand[29-2*k:28-2*k];
      end else if (k == S4_LAST + 1) begin : g_from_s4
        assign remainder_in = stab_s4_remainder[k-1:0];
        assign root_in      = stab_s4_root;
        assign pair         = stab_s4_radicand[29-2*k:28-2*k];
      end else if (k <= S2_LAST) begin : g_in_s2
        assign remainder_in = g_step[k-1].g_remainder.remainder;
        assign root_in      = g_step[k-1].root;
        assign pair         = radicand[29-2*k:28-2*k];
      end else if (k <= S3_LAST) begin : g_in_s3
        assign remainder_in = g_step[k-1].g_remainder.remainder;
        assign root_in      = g_step[k-1].root;
        assign pair         = stab_s2_radicand[29-2*k:28-2*k];
      end else if (k <= S4_LAST) begin : g_in_s4
        assign remainder_in = g_step[k-1].g_remainder.remainder;
        assign root_in      = g_step[k-1].root;
        assign pair         = stab_s3_radicand[29-2*k:28-2*k];
      end else if (k <= S5_LAST) begin : g_in_s5
        assign remainder_in = g_step[k-1].g_remainder.remainder;
        assign root_in      = g_step[k-1].root;
        assign pair         = stab_s4_radicand[29-2*k:28-2*k];
      end else begin : g_in_s6
        assign remainder_in = g_step[k-1].g_remainder.remainder;
        assign root_in      = g_step[k-1].root;
        assign pair         = stab_s5_radicand[29-2*k:28-2*k];
      end

      assign shifted = {remainder_in, pair};
      assign trial   = {root_in, 2'b01};
    end

    // Keep the trial subtraction when it does not go negative
    if (k < 14) begin : g_remainder
      logic [k+1:0] difference;
      logic [k:0]   remainder;

      assign difference = shifted - {1'b0, trial};
      assign keep       = ~difference[k+1];
      assign remainder  = keep ? difference[k:0] : shifted[k:0];
    end else begin : g_last
      assign keep = shifted >= {1'b0, trial};
    end

    if (k == 1) begin : g_root_first
      assign root = keep;
    end else begin : g_root_next
      assign root = {g_next.root_in, keep};
    end
  end

  // Copy the upper root bits for the products of 7 cycles
  // Each bit there drives a row of a product beside the next root bits, which took it past the
  // pipeline fanout limit of 24 loads, so the products read a copy of their own.
  logic [S4_LAST-1:0] stab_s4_product_root;
  logic [S4_LAST-1:0] product_root;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stab_s4_product_root <= '0;
    end else begin
      stab_s4_product_root <= g_step[S4_LAST].root;
    end
  end

  assign product_root = SPLIT ? stab_s4_product_root : stab_s4_root;

  // Stage 5: scale the ten upper root bits, in two halves
  logic [20:0] partial_high;
  logic [20:0] partial_low;
  logic [25:0] partial;

  assign partial_high = product_root[S4_LAST-1 -: 5] * stab_s4_scale[1];
  assign partial_low  = product_root[S4_LAST-6 -: 5] * stab_s4_scale[0];
  assign partial      = {partial_high, 5'h00} + {5'h00, partial_low};

  // Stages 2 to 5: square root and its scaling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stab_s2_valid     <= 1'b0;
      stab_s2_start     <= 1'b0;
      stab_s2_pass      <= 1'b0;
      stab_s2_bypass    <= 1'b0;
      stab_s2_remainder <= '0;
      stab_s2_root      <= '0;
      stab_s2_radicand  <= '0;
      stab_s3_valid     <= 1'b0;
      stab_s3_start     <= 1'b0;
      stab_s3_pass      <= 1'b0;
      stab_s3_bypass    <= 1'b0;
      stab_s3_remainder <= '0;
      stab_s3_root      <= '0;
      stab_s3_radicand  <= '0;
      stab_s4_valid     <= 1'b0;
      stab_s4_start     <= 1'b0;
      stab_s4_pass      <= 1'b0;
      stab_s4_bypass    <= 1'b0;
      stab_s4_remainder <= '0;
      stab_s4_root      <= '0;
      stab_s4_radicand  <= '0;
      stab_s5_valid     <= 1'b0;
      stab_s5_start     <= 1'b0;
      stab_s5_pass      <= 1'b0;
      stab_s5_bypass    <= 1'b0;
      stab_s5_remainder <= '0;
      stab_s5_root      <= '0;
      stab_s5_radicand  <= '0;
      stab_s5_partial   <= '0;
    end else begin
      stab_s2_valid     <= stab_s1_valid;
      stab_s2_start     <= stab_s1_start;
      stab_s2_pass      <= stab_s1_pass;
      stab_s2_bypass    <= stab_s1_bypass;
      stab_s2_remainder <= g_step[S2_LAST].g_remainder.remainder;
      stab_s2_root      <= g_step[S2_LAST].root;
      stab_s2_radicand  <= radicand[27-2*S2_LAST:0];
      stab_s3_valid     <= stab_s2_valid;
      stab_s3_start     <= stab_s2_start;
      stab_s3_pass      <= stab_s2_pass;
      stab_s3_bypass    <= stab_s2_bypass;
      stab_s3_remainder <= g_step[S3_LAST].g_remainder.remainder;
      stab_s3_root      <= g_step[S3_LAST].root;
      stab_s3_radicand  <= stab_s2_radicand[27-2*S3_LAST:0];
      stab_s4_valid     <= stab_s3_valid;
      stab_s4_start     <= stab_s3_start;
      stab_s4_pass      <= stab_s3_pass;
      stab_s4_bypass    <= stab_s3_bypass;
      stab_s4_remainder <= g_step[S4_LAST].g_remainder.remainder;
      stab_s4_root      <= g_step[S4_LAST].root;
      stab_s4_radicand  <= stab_s3_radicand[27-2*S4_LAST:0];
      stab_s5_valid     <= stab_s4_valid;
      stab_s5_start     <= stab_s4_start;
      stab_s5_pass      <= stab_s4_pass;
      stab_s5_bypass    <= stab_s4_bypass;
      stab_s5_remainder <= S5_LAST == S4_LAST ? (S5_LAST+1)'(stab_s4_remainder)
                                              : g_step[S5_LAST].g_remainder.remainder;
      stab_s5_root      <= S5_LAST == S4_LAST ? S5_LAST'(stab_s4_root) : g_step[S5_LAST].root;
      stab_s5_radicand  <= stab_s4_radicand[27-2*S5_LAST:0];
      stab_s5_partial   <= partial;
    end
  end

  // Stages 5 and 6 of 7 cycles: the upper products beside root bits 11 and 12, their sum beside
  // bits 13 and 14
  logic [3:0]  stab_s6_root;
  logic [25:0] stab_s6_partial;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stab_s5_partial_high <= '0;
      stab_s5_partial_low  <= '0;
      stab_s6_root         <= '0;
      stab_s6_partial      <= '0;
    end else if (SPLIT) begin
      stab_s5_partial_high <= partial_high;
      stab_s5_partial_low  <= partial_low;
      stab_s6_root         <= g_step[14].root[3:0];
      stab_s6_partial      <= {stab_s5_partial_high, 5'h00} + {5'h00, stab_s5_partial_low};
    end
  end

  // Last stage: scaling of the four lower root bits, round and saturate
  // In 6 cycles this stage also resolves the last root bit.
  logic [3:0]  root_low;
  logic [25:0] upper_product;
  logic [15:0] lower_scale;
  logic [19:0] scaled_low;
  logic [29:0] scaled;
  logic [15:0] rounded;

  assign root_low      = SPLIT ? stab_s6_root[3:0] : {stab_s5_root[2:0], g_step[14].keep};
  assign upper_product = SPLIT ? stab_s6_partial : stab_s5_partial;
  assign lower_scale   = SPLIT ? stab_s6_scale : stab_s5_scale;
  assign scaled_low    = root_low * lower_scale;
  assign scaled        = {upper_product, 4'h0} + {10'h000, scaled_low} + 30'd8192;
  assign rounded       = 16'(scaled >> 14);

  logic        stab_s6_valid;
  logic        stab_s6_start;
  logic        stab_s6_pass;
  logic        stab_s6_bypass;
  logic [12:0] stab_s6_z;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stab_s6_valid  <= 1'b0;
      stab_s6_start  <= 1'b0;
      stab_s6_pass   <= 1'b0;
      stab_s6_bypass <= 1'b0;
      stab_s6_z      <= '0;
    end else begin
      stab_s6_valid  <= stab_s5_valid;
      stab_s6_start  <= stab_s5_start;
      stab_s6_pass   <= stab_s5_pass;
      stab_s6_bypass <= stab_s5_bypass;
      stab_s6_z      <= (rounded[15:13] != 3'b000) ? 13'h1FFF : rounded[12:0];
    end
  end

  // Stage 7 of 7 cycles
  logic        stab_s7_valid;
  logic        stab_s7_start;
  logic        stab_s7_pass;
  logic        stab_s7_bypass;
  logic [12:0] stab_s7_z;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stab_s7_valid  <= 1'b0;
      stab_s7_start  <= 1'b0;
      stab_s7_pass   <= 1'b0;
      stab_s7_bypass <= 1'b0;
      stab_s7_z      <= '0;
    end else if (SPLIT) begin
      stab_s7_valid  <= stab_s6_valid;
      stab_s7_start  <= stab_s6_start;
      stab_s7_pass   <= stab_s6_pass;
      stab_s7_bypass <= stab_s6_bypass;
      stab_s7_z      <= (rounded[15:13] != 3'b000) ? 13'h1FFF : rounded[12:0];
    end
  end

  assign out_valid  = SPLIT ? stab_s7_valid : stab_s6_valid;
  assign out_z      = SPLIT ? stab_s7_z : stab_s6_z;
  assign out_start  = SPLIT ? stab_s7_start : stab_s6_start;
  assign out_pass   = SPLIT ? stab_s7_pass : stab_s6_pass;
  assign out_bypass = SPLIT ? stab_s7_bypass : stab_s6_bypass;

endmodule
