// Sequential saturating divider

module divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [27:0] dividend,
  input  logic [15:0] divisor,

  output logic        busy,
  output logic        done,
  output logic [15:0] quotient
);

  // Working registers, clocked only while a division runs
  logic        work_clk;
  logic [15:0] remainder;
  logic [15:0] shift;
  logic [15:0] held_divisor;
  logic [4:0]  steps;

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (start || steps != 5'd0),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // Saturate when the quotient needs more than 16 bits
  // A divisor of 0 always lands here, so it gives 65535 like any other overflow.
  logic overflow;

  assign overflow = {4'h0, dividend[27:16]} >= divisor;

  // Take one quotient bit a cycle
  // The dividend's low half shifts out of the top of the register as quotient bits shift in.
  logic [16:0] trial;
  logic [16:0] difference;

  assign trial      = {remainder, shift[15]};
  assign difference = trial - {1'b0, held_divisor};

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder    <= '0;
      shift        <= '0;
      held_divisor <= '0;
      steps        <= '0;
    end else if (start) begin
      remainder    <= overflow ? 16'h0000 : {4'h0, dividend[27:16]};
      shift        <= overflow ? 16'hFFFF : dividend[15:0];
      held_divisor <= divisor;
      steps        <= overflow ? 5'd0 : 5'd16;
    end else begin
      remainder <= difference[16] ? trial[15:0] : difference[15:0];
      shift     <= {shift[14:0], ~difference[16]};
      steps     <= steps - 5'd1;
    end
  end

  // Flag the quotient
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= start ? overflow : steps == 5'd1;
    end
  end

  assign busy     = steps != 5'd0;
  assign quotient = shift;

endmodule
