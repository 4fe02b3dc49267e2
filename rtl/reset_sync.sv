// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic hold,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // Assert asynchronously and release after two edges
  // hold asserts the reset through the same two flops, so its release is timed like rst_in_n's.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= !hold;
      stage2_q <= stage1_q;
    end
  end

  // Bypass the synchronizer so that the tester drives every reset pin
  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
