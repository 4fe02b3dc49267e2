// Inverse detail word buffer

module inv_word_buffer #(
  parameter int         GROUP = 3,
  parameter int         SLOTS = 6,
  parameter logic [1:0] TAG   = 2'd1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                return_valid,
  input  logic [1:0]          return_tag,
  input  logic [63:0]         return_data,
  input  logic                release_group,
  output logic                group_ready,
  output logic [64*GROUP-1:0] group_words
);

  localparam int GROUPS = SLOTS / GROUP;
  localparam int SW = $clog2(SLOTS);
  localparam int FW = $clog2(SLOTS + 1);
  localparam int GW = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  logic          write;
  logic [SW-1:0] write_slot;
  logic [GW-1:0] read_group;
  logic [FW-1:0] filled;
  logic [63:0]   slots [SLOTS];

  assign write = return_valid && return_tag == TAG;

  // Advance the write pointer and the fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      filled <= '0;
    end else begin
      if (write) begin
        write_slot <= (write_slot == SW'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
      end
      filled <= filled + FW'(write) - (release_group ? FW'(GROUP) : '0);
    end
  end

  // Advance the read group when there is more than one
  if (GROUPS > 1) begin : g_read_group
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_group <= '0;
      end else if (release_group) begin
        read_group <= (read_group == GW'(GROUPS - 1)) ? '0 : read_group + 1'b1;
      end
    end
  end else begin : g_single_group
    assign read_group = '0;
  end

  assign group_ready = filled >= FW'(GROUP);

  // Store words behind their own clock gates
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        slot_clk;
    logic [63:0] word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_slot == SW'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= return_data;
      end
    end

    assign slots[i] = word_q;
  end

  // Present the oldest complete group
  for (genvar b = 0; b < GROUP; b++) begin : g_band
    logic [63:0] word;

    always_comb begin
      word = slots[b];
      for (int g = 1; g < GROUPS; g++) begin
        if (read_group == GW'(g)) begin
          word = slots[g * GROUP + b];
        end
      end
    end

    assign group_words[64*b +: 64] = word;
  end

  // Check the fill level
  assert property (@(posedge clk) disable iff (!rst_n) !(write && filled == FW'(SLOTS)))
    else $error("inv_word_buffer: word returned into a full buffer");
  assert property (@(posedge clk) disable iff (!rst_n) !(release_group && !group_ready))
    else $error("inv_word_buffer: group released before it was complete");

endmodule
