// Column state shift register

module fwd_column_state #(
  parameter int COLUMNS = 40,
  parameter int WIDTH = 37
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             shift,
  input  logic [WIDTH-1:0] shift_in,
  output logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] tail
);

  logic             state_clk;
  logic [WIDTH-1:0] words [COLUMNS];

  // Gate the array on its write enable
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // Shift once a sample
  // Columns are visited in a fixed cycle, so the word a sample writes is read back exactly
  // COLUMNS samples later and needs no address.
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < COLUMNS; index++) begin
        words[index] <= '0;
      end
    end else begin
      words[0] <= shift_in;
      for (int index = 1; index < COLUMNS; index++) begin
        words[index] <= words[index-1];
      end
    end
  end

  assign head = words[COLUMNS-1];
  assign tail = words[0];

endmodule
