// Forward lifting predict step

module fwd_predict #(
  parameter int SAMPLE_WIDTH = 16,
  parameter int PREDICT_WIDTH = 18,
  parameter int HIGH_WIDTH = 16,
  parameter bit SATURATE = 1'b1
) (
  input  logic signed [SAMPLE_WIDTH-1:0]  sample,
  input  logic signed [PREDICT_WIDTH-1:0] predict,
  input  logic                            odd,
  input  logic                            last,
  output logic signed [HIGH_WIDTH-1:0]    high,
  output logic signed [PREDICT_WIDTH-1:0] next_predict
);

  localparam int DIFFERENCE_WIDTH = PREDICT_WIDTH + 1;

  logic signed [DIFFERENCE_WIDTH-1:0] sample_wide;
  logic signed [DIFFERENCE_WIDTH-1:0] predict_wide;
  logic signed [DIFFERENCE_WIDTH-1:0] even_difference;
  logic signed [DIFFERENCE_WIDTH-1:0] last_difference;
  logic signed [DIFFERENCE_WIDTH-1:0] high_full;
  logic                               overflow;

  // Form the detail
  // After an odd sample the predict term holds 2 x[2k+1] - x[2k] + 1, so halving its
  // difference to x[2k+2] rounds as the standard requires. The last odd sample mirrors
  // x[2N-2] and takes the plain difference to it.
  assign sample_wide = DIFFERENCE_WIDTH'(sample);
  assign predict_wide = DIFFERENCE_WIDTH'(predict);
  assign even_difference = predict_wide - sample_wide;
  assign last_difference = sample_wide - predict_wide;
  assign high_full = last ? last_difference : (even_difference >>> 1);

  // Saturate the detail
  assign overflow = SATURATE
                    && (high_full[DIFFERENCE_WIDTH-1:HIGH_WIDTH-1]
                        != {(DIFFERENCE_WIDTH - HIGH_WIDTH + 1){high_full[DIFFERENCE_WIDTH-1]}});
  assign high = overflow
                ? {high_full[DIFFERENCE_WIDTH-1], {(HIGH_WIDTH - 1){~high_full[DIFFERENCE_WIDTH-1]}}}
                : high_full[HIGH_WIDTH-1:0];

  // Start the next predict term
  assign next_predict = odd
                        ? PREDICT_WIDTH'({sample_wide[DIFFERENCE_WIDTH-2:0], 1'b1} - predict_wide)
                        : PREDICT_WIDTH'(sample);

endmodule
