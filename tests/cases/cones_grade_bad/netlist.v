// Curve index register of each grade: stage 2 reaches the output, stage 3 reaches nothing
module xdn (clk, d, q);
  input clk;
  input d;
  output q;
  wire a;
  wire b;
  sg13g2_dfrbpq_1 \u_blend/blend_s2_index[0][0]$_DFF_PP0_  (.Q(a),
    .CLK(clk),
    .RESET_B(d),
    .D(d));
  sg13g2_buf_1 _1_ (.X(q),
    .A(a));
  sg13g2_dfrbpq_1 \u_blend/blend_s3_index[0][0]$_DFF_PP0_  (.Q(b),
    .CLK(clk),
    .RESET_B(d),
    .D(d));
endmodule
