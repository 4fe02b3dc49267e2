// Inverse column state registers

module inv_column_state #(
  parameter int COLUMNS = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  localparam int AW = $clog2(COLUMNS);

  logic [AW-1:0] read_column;
  logic [31:0]   columns [COLUMNS];

  // Register the read address
  // The data then come out in the cycle after the read, as from the line-buffer macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_column <= '0;
    end else if (read) begin
      read_column <= read_address[AW-1:0];
    end
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < COLUMNS; i++) begin
      if (read_column == AW'(i)) begin
        read_data = columns[i];
      end
    end
  end

  // Store each column behind its own clock gate
  for (genvar i = 0; i < COLUMNS; i++) begin : g_column
    logic        column_clk;
    logic [31:0] column_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_address == 8'(i)),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
      if (!rst_n) begin
        column_q <= '0;
      end else begin
        column_q <= write_data;
      end
    end

    assign columns[i] = column_q;
  end

  // Check the column range
  assert property (@(posedge clk) disable iff (!rst_n) !(read && read_address >= 8'(COLUMNS)))
    else $error("inv_column_state: read beyond the last column");
  assert property (@(posedge clk) disable iff (!rst_n) !(write && write_address >= 8'(COLUMNS)))
    else $error("inv_column_state: write beyond the last column");

endmodule
