// ECO netlist: the spare flop holds a new register, and the spare OR gate puts it into the base register's next state
module xdn (clk, rst_n, a, y);
  input clk;
  input rst_n;
  input a;
  output y;
  wire spare_low;
  wire flag;
  wire next;

  sg13g2_tielo spare_a_tie0 (.L_LO(spare_low));
  sg13g2_dfrbpq_1 spare_a_flop0 (.CLK(clk), .RESET_B(rst_n), .D(a), .Q(flag));
  sg13g2_or2_1 spare_a_or20 (.A(a), .B(flag), .X(next));
  sg13g2_dfrbpq_1 held_reg (.CLK(clk), .RESET_B(rst_n), .D(next), .Q(y));
endmodule
