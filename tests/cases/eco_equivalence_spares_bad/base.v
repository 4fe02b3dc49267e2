// Base netlist: one register and an unused spare flop and OR gate, their inputs tied low
module xdn (clk, rst_n, a, y);
  input clk;
  input rst_n;
  input a;
  output y;
  wire spare_low;
  wire spare_flag;

  sg13g2_tielo spare_a_tie0 (.L_LO(spare_low));
  sg13g2_dfrbpq_1 spare_a_flop0 (.CLK(clk), .RESET_B(rst_n), .D(spare_low), .Q(spare_flag));
  sg13g2_or2_1 spare_a_or20 (.A(spare_low), .B(spare_low));
  sg13g2_dfrbpq_1 held_reg (.CLK(clk), .RESET_B(rst_n), .D(a), .Q(y));
endmodule
