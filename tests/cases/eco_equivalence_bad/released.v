// Released netlist: one register
module xdn (clk, rst_n, a, y);
  input clk;
  input rst_n;
  input a;
  output y;

  sg13g2_dfrbpq_1 held_reg (.CLK(clk), .RESET_B(rst_n), .D(a), .Q(y));
endmodule
