module xdn (clk, d, q);
  input clk;
  input d;
  output q;
  wire a;
  wire b;
  sg13g2_dfrbpq_1 \u_blend/kept$_DFF_PP0_  (.Q(a),
    .CLK(clk),
    .RESET_B(d),
    .D(d));
  sg13g2_buf_1 _1_ (.X(q),
    .A(a));
  sg13g2_dfrbpq_1 \u_blend/dead$_DFF_PP0_  (.Q(b),
    .CLK(clk),
    .RESET_B(d),
    .D(d));
endmodule
