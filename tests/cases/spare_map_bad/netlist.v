// Pipeline registers of the 130 MHz grade with three spare flops and a spare gate. spare_stab_flop5
// carries stab_s7_saturated with three loads and spare_tile_flop0 a register of the tile controller,
// written as a bit of an escaped bus, while spare_stab_flop4 is unused and drives only the next scan
// input.
module spares (clk, d, scan_en, q);
  input clk;
  input d;
  input scan_en;
  output [3:0] q;
  wire s0;
  wire s1;
  wire s2;
  wire s3;
  wire s4;
  wire s5;
  wire s6;
  wire s7;
  wire s8;
  wire s9;
  wire s10;
  wire s11;
  wire s12;
  wire tie;
  wire spare_stab_flop4_scan;
  wire \u_stabilizer/stab_s7_saturated ;
  wire [0:0] \u_tile_ctrl/tile_saturated ;
  wire \u_tile_ctrl/_166_ ;
  sg13g2_dfrbpq_1 \u_stabilizer/stab_s0_valid$_DFF_PP0_  (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(s0));
  sg13g2_dfrbpq_1 \u_stabilizer/stab_s1_valid$_DFF_PP0_  (.CLK(clk), .D(s0), .RESET_B(1'b1), .Q(s1));
  sg13g2_dfrbpq_1 \u_stabilizer/stab_s2_valid$_DFF_PP0_  (.CLK(clk), .D(s1), .RESET_B(1'b1), .Q(s2));
  sg13g2_dfrbpq_1 \u_stabilizer/stab_s3_valid$_DFF_PP0_  (.CLK(clk), .D(s2), .RESET_B(1'b1), .Q(s3));
  sg13g2_dfrbpq_1 \u_stabilizer/stab_s4_valid$_DFF_PP0_  (.CLK(clk), .D(s3), .RESET_B(1'b1), .Q(s4));
  sg13g2_dfrbpq_1 \u_stabilizer/stab_s5_valid$_DFF_PP0_  (.CLK(clk), .D(s4), .RESET_B(1'b1), .Q(s5));
  sg13g2_dfrbpq_1 \u_stabilizer/stab_s6_valid$_DFF_PP0_  (.CLK(clk), .D(s5), .RESET_B(1'b1), .Q(s6));
  sg13g2_dfrbpq_1 \u_stabilizer/stab_s7_valid$_DFF_PP0_  (.CLK(clk), .D(s6), .RESET_B(1'b1), .Q(s7));
  sg13g2_dfrbpq_1 \u_blend/blend_s1_valid$_DFF_PP0_  (.CLK(clk), .D(s7), .RESET_B(1'b1), .Q(s8));
  sg13g2_dfrbpq_1 \u_blend/blend_s2_valid$_DFF_PP0_  (.CLK(clk), .D(s8), .RESET_B(1'b1), .Q(s9));
  sg13g2_dfrbpq_1 \u_blend/blend_s3_valid$_DFF_PP0_  (.CLK(clk), .D(s9), .RESET_B(1'b1), .Q(s10));
  sg13g2_dfrbpq_1 \u_blend/blend_s4_valid$_DFF_PP0_  (.CLK(clk), .D(s10), .RESET_B(1'b1), .Q(s11));
  sg13g2_dfrbpq_1 \u_blend/blend_s5_valid$_DFF_PP0_  (.CLK(clk), .D(s11), .RESET_B(1'b1), .Q(s12));
  sg13g2_tielo spare_stab_tie0 (.L_LO(tie));
  sg13g2_sdfrbp_1 spare_stab_flop4 (.CLK(clk), .D(tie), .RESET_B(1'b1), .SCD(s12), .SCE(scan_en),
    .Q(spare_stab_flop4_scan));
  sg13g2_sdfrbp_1 spare_stab_flop5 (.CLK(clk), .D(s6), .RESET_B(1'b1), .SCD(spare_stab_flop4_scan), .SCE(scan_en),
    .Q(\u_stabilizer/stab_s7_saturated ));
  sg13g2_sdfrbp_1 spare_tile_flop0 (.CLK(clk), .D(s12), .RESET_B(1'b1), .SCD(\u_stabilizer/stab_s7_saturated ),
    .SCE(scan_en), .Q(\u_tile_ctrl/tile_saturated [0]));
  sg13g2_and2_1 spare_r3c2_and20 (.A(\u_stabilizer/stab_s7_saturated ), .B(s12), .X(\u_tile_ctrl/_166_ ));
  sg13g2_nand2_1 leaf0 (.A(\u_stabilizer/stab_s7_saturated ), .B(d), .Y(q[0]));
  sg13g2_nand2_1 leaf1 (.A(\u_tile_ctrl/_166_ ), .B(d), .Y(q[1]));
  sg13g2_nand2_1 leaf2 (.A(\u_tile_ctrl/tile_saturated [0]), .B(d), .Y(q[2]));
  sg13g2_nand2_1 leaf3 (.A(spare_stab_flop4_scan), .B(d), .Y(q[3]));
endmodule
