// Word buffer fill proof

// Pass the clock through, since the proof reads only the counters
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

module word_buffer_fill (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        return_valid,
  input  logic [1:0]  return_tag,
  input  logic [63:0] return_data,
  input  logic        release_group
);

  logic         group_ready;
  logic [191:0] group_words;
  logic [2:0]   written;
  logic         started = 1'b0;

  // Level-2 buffer as dwt_inv builds it
  inv_word_buffer #(
    .GROUP (3),
    .SLOTS (3),
    .TAG   (2'd2)
  ) u_words (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .return_valid  (return_valid),
    .return_tag    (return_tag),
    .return_data   (return_data),
    .release_group (release_group),
    .group_ready   (group_ready),
    .group_words   (group_words)
  );

  // Start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Keep to what dwt_inv does
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!(release_group && !group_ready));
    assume (!(return_valid && return_tag == 2'd2 && u_words.filled == 2'd3));
  end

  // Mark the slots written since reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (u_words.write) begin
      written[u_words.write_slot] <= 1'b1;
    end
  end

  // Check that a ready group holds no word from before reset
  always_comb begin
    if (rst_n) begin
      assert (&written || (written == 3'((1 << u_words.write_slot) - 1) && u_words.filled == 2'(u_words.write_slot)));
      assert (!group_ready || &written);
    end
  end

endmodule
