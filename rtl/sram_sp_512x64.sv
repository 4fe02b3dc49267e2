// Coefficient bank wrapper

module sram_sp_512x64 #(
  parameter bit READ_REGISTER = xdn_grade_pkg::BANK_READ_REGISTER
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic [8:0]              addr,
  input  logic [63:0]             wdata,
  input  logic [63:0]             wmask,
  output logic [63:0]             rdata,
  input  logic                    test_rst_n,
  input  mem_test_pkg::test_bus_t test_bus,
  output logic                    test_fail
);

  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic [63:0] bist_data;
  logic [63:0] bist_mask;
  logic [63:0] macro_rdata;
  logic [63:0] read_capture;

  mem_test_sp u_test_port (
    .clk                (clk),
    .rst_n              (test_rst_n),
    .test_bus           (test_bus),
    .rdata              (macro_rdata),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_mask          (bist_mask),
    .test_fail          (test_fail)
  );

  // Clock the test port from the functional clock net and select the slow read delay
  // A gated test clock would be timed from the functional clock pin, which sits earlier on the tree.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask)
  );

  // Capture the read data beside the pins
  // These flops take no reset, because the memory test holds the functional reset while it runs and
  // compares on the macro outputs ahead of them. They load every cycle, so the word read at one edge
  // is held through the cycle after the next, whatever the bank does at that edge.
  always_ff @(posedge clk) begin
    read_capture <= macro_rdata;
  end

  assign rdata = READ_REGISTER ? read_capture : macro_rdata;

endmodule
