// Forward lifting update step

module fwd_update #(
  parameter int SAMPLE_WIDTH = 16,
  parameter int HIGH_WIDTH = 16,
  parameter int LOW_WIDTH = 16,
  parameter bit SATURATE = 1'b1
) (
  input  logic signed [SAMPLE_WIDTH+2:0] update,
  input  logic signed [HIGH_WIDTH-1:0]   high,
  input  logic signed [SAMPLE_WIDTH-1:0] sample,
  input  logic                           first,
  input  logic                           mirror,
  output logic signed [LOW_WIDTH-1:0]    low,
  output logic signed [SAMPLE_WIDTH+2:0] next_update
);

  localparam int UPDATE_WIDTH = SAMPLE_WIDTH + 3;
  localparam int SUM_WIDTH = UPDATE_WIDTH + 1;
  localparam int SHIFTED_WIDTH = SUM_WIDTH - 2;

  logic signed [HIGH_WIDTH:0]      high_step;
  logic signed [SUM_WIDTH-1:0]     low_sum;
  logic signed [SHIFTED_WIDTH-1:0] low_full;
  logic                            overflow;

  // Form the approximation
  // The update term holds 4 x[2k] + d[k-1] + 2, and d[-1] = d[0] doubles the first detail.
  assign high_step = mirror ? {high, 1'b0} : {high[HIGH_WIDTH-1], high};
  assign low_sum = SUM_WIDTH'(update) + SUM_WIDTH'(high_step);
  assign low_full = SHIFTED_WIDTH'(low_sum >>> 2);

  // Saturate the approximation
  assign overflow = SATURATE
                    && (low_full[SHIFTED_WIDTH-1:LOW_WIDTH-1]
                        != {(SHIFTED_WIDTH - LOW_WIDTH + 1){low_full[SHIFTED_WIDTH-1]}});
  assign low = overflow
               ? {low_full[SHIFTED_WIDTH-1], {(LOW_WIDTH - 1){~low_full[SHIFTED_WIDTH-1]}}}
               : low_full[LOW_WIDTH-1:0];

  // Start the next update term from the even sample
  assign next_update = {sample[SAMPLE_WIDTH-1], sample, 2'b10} + (first ? '0 : UPDATE_WIDTH'(high));

endmodule
