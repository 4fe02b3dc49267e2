// generated-by: a hand-written netlist with two swapped scan inputs
module xdn (clk,
    rst_n,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;

 sg13g2_buf_1 input1 (.A(rst_n),
    .X(net1));
 sg13g2_sdfrbpq_1 \u_chain/flop0  (.CLK(clk),
    .D(net2),
    .RESET_B(net1),
    .SCD(scan_in[1]),
    .SCE(net2),
    .Q(scan_out[0]));
 sg13g2_sdfrbpq_1 \u_chain/flop1  (.CLK(clk),
    .D(net2),
    .RESET_B(net1),
    .SCD(scan_in[0]),
    .SCE(net2),
    .Q(scan_out[1]));
endmodule
