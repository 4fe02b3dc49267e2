// Inverse LL FIFO

module inv_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reserve,
  output logic        room,
  input  logic        push,
  input  logic [15:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [15:0] head_data
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [PW-1:0] write_pointer;
  logic [PW-1:0] read_pointer;
  logic [CW-1:0] count;
  logic [CW-1:0] committed;
  logic [15:0]   entries [DEPTH];

  // Track stored and promised entries
  // A producer reserves an entry when it issues the slot that will fill it, so the FIFO never
  // has to refuse a push.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      committed <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == PW'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == PW'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + CW'(push) - CW'(pop);
      committed <= committed + CW'(reserve) - CW'(pop);
    end
  end

  assign room = committed < CW'(DEPTH);
  assign head_valid = count != '0;
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == PW'(i)) begin
        head_data = entries[i];
      end
    end
  end

  // Store entries behind their own clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [15:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == PW'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= push_data;
      end
    end

    assign entries[i] = entry_q;
  end

  // Check the credit accounting
  assert property (@(posedge clk) disable iff (!rst_n) !(push && count == CW'(DEPTH)))
    else $error("inv_fifo: push into a full FIFO");
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == '0))
    else $error("inv_fifo: pop from an empty FIFO");
  assert property (@(posedge clk) disable iff (!rst_n) !(reserve && !room))
    else $error("inv_fifo: reservation without room");
  assert property (@(posedge clk) disable iff (!rst_n) count <= committed)
    else $error("inv_fifo: more entries than reservations");

endmodule
