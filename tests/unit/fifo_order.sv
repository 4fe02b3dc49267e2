// LL FIFO order proof

// One LL FIFO fed with its push count, so each value tells its place in the stream
module fifo_stream #(
  parameter int DEPTH = 4,
  parameter logic PUSH_ON_CREDIT = 1'b1
) (
  input  logic clk,
  input  logic started,
  input  logic reserve,
  input  logic push,
  input  logic pop,
  input  logic rst_n
);

  localparam int CW = $clog2(DEPTH + 1);

  logic [15:0] pushed = '0;
  logic [15:0] popped = '0;
  logic        reserve_q = 1'b0;
  logic        push_q = 1'b0;
  logic        pop_q = 1'b0;
  logic        rst_q = 1'b0;
  logic        room;
  logic        head_valid;
  logic [15:0] head_data;

  // Change the inputs on the falling edge only
  always_ff @(negedge clk) begin
    reserve_q <= reserve;
    push_q <= push;
    pop_q <= pop;
    rst_q <= rst_n && started;
  end

  inv_fifo #(.DEPTH (DEPTH)) u_fifo (
    .clk, .rst_n (rst_q), .scan_en (1'b0), .reserve (reserve_q), .room, .push (push_q), .push_data (pushed),
    .pop (pop_q), .head_valid, .head_data
  );

  // Number the pushed values and count the pops
  always_ff @(posedge clk or negedge rst_q) begin
    if (!rst_q) begin
      pushed <= '0;
      popped <= '0;
    end else begin
      if (push_q) begin
        pushed <= pushed + 16'd1;
      end
      if (pop_q) begin
        popped <= popped + 16'd1;
      end
    end
  end

  // Keep to the credit rules that the FIFO asserts
  always_comb begin
    if (PUSH_ON_CREDIT) begin
      assume (!(push_q && u_fifo.count == CW'(DEPTH)));
      assume (!(push_q && u_fifo.count >= u_fifo.committed));
    end
    assume (!(pop_q && !head_valid));
    assume (!(reserve_q && !room));
  end

  // Check that the FIFO holds the values in push order and pops them in that order
  always_comb begin
    if (rst_q) begin
      assert (u_fifo.count <= CW'(DEPTH));
      assert (32'(u_fifo.read_pointer) < DEPTH && 32'(u_fifo.write_pointer) < DEPTH);
      assert (16'(u_fifo.count) == pushed - popped);
      assert (32'(u_fifo.write_pointer) == (32'(u_fifo.read_pointer) + 32'(u_fifo.count)) % DEPTH);
      for (int offset = 0; offset < DEPTH; offset++) begin
        if (CW'(offset) < u_fifo.count) begin
          assert (u_fifo.entries[(32'(u_fifo.read_pointer) + offset) % DEPTH] == popped + 16'(offset));
        end
      end
      if (!clk && pop_q) begin
        assert (head_data == popped);
      end
    end
  end

endmodule

module fifo_order #(
  parameter logic PUSH_ON_CREDIT = 1'b1
) (
  input  logic reserve_l2,
  input  logic push_l2,
  input  logic pop_l2,
  input  logic reserve_l1,
  input  logic push_l1,
  input  logic pop_l1,
  input  logic rst_n
);

  (* gclk *) logic global_clock;
  logic clk = 1'b0;
  logic started = 1'b0;

  // Toggle the clock on every solver step, so that the entries' clock gates run as latches
  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Both LL FIFOs of dwt_inv
  fifo_stream #(.DEPTH (4), .PUSH_ON_CREDIT (PUSH_ON_CREDIT)) u_l2 (
    .clk, .started, .reserve (reserve_l2), .push (push_l2), .pop (pop_l2), .rst_n
  );

  fifo_stream #(.DEPTH (6), .PUSH_ON_CREDIT (PUSH_ON_CREDIT)) u_l1 (
    .clk, .started, .reserve (reserve_l1), .push (push_l1), .pop (pop_l1), .rst_n
  );

endmodule
