module xdn (clk, rst_n, scan_en, test_mode, in_a, in_b, scan_in, out_y, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input in_a;
 input in_b;
 input scan_in;
 output out_y;
 output scan_out;

 wire either;
 wire held_a;
 wire held_b;
 wire held_c;
 wire sum;
 wire mixed;

 sg13g2_or2_1 u_or (.A(in_a), .B(in_b), .X(either));
 sg13g2_dfrbpq_1 \u_core/held_a$_DFF_PP0_  (.Q(held_a), .CLK(clk), .RESET_B(rst_n), .D(either));
 sg13g2_dfrbpq_1 \u_core/held_b$_DFF_PP0_  (.Q(held_b), .CLK(clk), .RESET_B(rst_n), .D(in_b));
 sg13g2_dfrbpq_1 \u_core/held_c$_DFF_PP0_  (.Q(held_c), .CLK(clk), .RESET_B(rst_n), .D(in_a));
 sg13g2_xor2_1 u_sum (.A(held_a), .B(held_b), .X(sum));
 sg13g2_xor2_1 u_mixed (.A(sum), .B(held_c), .X(mixed));
 sg13g2_dfrbpq_1 \u_core/out_y$_DFF_PP0_  (.Q(out_y), .CLK(clk), .RESET_B(rst_n), .D(mixed));
 sg13g2_tielo u_scan_out (.L_LO(scan_out));
endmodule
