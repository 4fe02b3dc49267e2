module xdn (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;

 sg13g2_sdfrbpq_1 \u_chain/flop0  (.CLK(clk),
    .D(net2),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .Q(net1));
 sg13g2_buf_1 repeater0 (.A(net1),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \u_chain/flop1  (.CLK(clk),
    .D(net2),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .Q(scan_out[1]));
 sg13g2_sdfrbpq_1 \u_chain/flop2  (.CLK(clk),
    .D(net1),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .Q(net2));
endmodule
