// Line buffer wrapper

module sram_tp_256x32 (
  input  logic                    clk,
  input  logic                    read,
  input  logic [7:0]              read_addr,
  output logic [31:0]             rdata,
  input  logic                    write,
  input  logic [7:0]              write_addr,
  input  logic [31:0]             wdata,
  input  logic                    test_rst_n,
  input  mem_test_pkg::test_bus_t test_bus,
  output logic                    test_fail
);

  logic        bist_enable;
  logic        bist_read;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic [31:0] bist_data;
  logic [31:0] bist_mask;

  mem_test_tp u_test_port (
    .clk          (clk),
    .rst_n        (test_rst_n),
    .test_bus     (test_bus),
    .rdata        (rdata),
    .bist_enable  (bist_enable),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_mask    (bist_mask),
    .test_fail    (test_fail)
  );

  // Use port A for reads and port B for writes, in test as in function
  // Both test clocks share the functional clock net, as in the single-port wrapper.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read),
    .A_WEN       (1'b0),
    .A_REN       (read),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_read),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write),
    .B_WEN       (write),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_write),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  (bist_data),
    .B_BIST_BM   (bist_mask)
  );

endmodule
