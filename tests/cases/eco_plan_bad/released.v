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

 wire both;
 wire held_a;
 wire held_b;
 wire sum;

 sg13g2_and2_1 u_and (.A(in_a), .B(in_b), .X(both));
 sg13g2_sdfrbpq_1 \u_core/held_a$_DFF_PP0_  (.Q(held_a), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in), .D(both), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core/held_b$_DFF_PP0_  (.Q(held_b), .CLK(clk), .RESET_B(rst_n), .SCD(held_a), .D(in_b), .SCE(scan_en));
 sg13g2_xor2_1 u_sum (.A(held_a), .B(held_b), .X(sum));
 sg13g2_sdfrbpq_1 \u_core/out_y$_DFF_PP0_  (.Q(out_y), .CLK(clk), .RESET_B(rst_n), .SCD(held_b), .D(sum), .SCE(scan_en));
 sg13g2_buf_1 u_scan_out (.A(out_y), .X(scan_out));
endmodule
