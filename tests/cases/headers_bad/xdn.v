module xdn (clk);
 input clk;
endmodule
