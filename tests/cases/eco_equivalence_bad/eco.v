// ECO netlist: a new register ORed into the released next state
module xdn (clk, rst_n, a, y);
  input clk;
  input rst_n;
  input a;
  output y;
  wire flag;
  wire next;

  sg13g2_dfrbpq_1 flag_reg (.CLK(clk), .RESET_B(rst_n), .D(a), .Q(flag));
  sg13g2_or2_1 eco1_patch (.A(a), .B(flag), .X(next));
  sg13g2_dfrbpq_1 held_reg (.CLK(clk), .RESET_B(rst_n), .D(next), .Q(y));
endmodule
