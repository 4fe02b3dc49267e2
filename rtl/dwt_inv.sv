// Inverse wavelet engine

module dwt_inv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        inv_req,
  output logic [10:0] inv_addr,
  output logic [1:0]  inv_tag,
  input  logic        inv_gnt,
  input  logic        inv_rvalid,
  input  logic [63:0] inv_rdata,
  input  logic [1:0]  inv_rtag,
  output logic        pix_valid,
  output logic [15:0] pix_data,
  output logic        pix_last,
  input  logic        pix_allow,
  input  logic        test_rst_n,
  input  mem_test_pkg::test_bus_t test_bus,
  output logic        test_fail
);

  logic         release_l1;
  logic         release_l2;
  logic         release_l3;
  logic         ready_l1;
  logic         ready_l2;
  logic         ready_l3;
  logic [191:0] words_l1;
  logic [191:0] words_l2;
  logic [63:0]  words_l3;

  // Buffer sizes
  // Level 1 holds two groups so that it never waits at a group boundary. Levels 2 and 3 run
  // about four times faster than level 1 needs and may wait there.
  localparam int SLOTS_L1 = 6;
  localparam int SLOTS_L2 = 3;
  localparam int SLOTS_L3 = 2;

  // Read requests
  inv_fetch #(
    .SLOTS_L1 (SLOTS_L1),
    .SLOTS_L2 (SLOTS_L2),
    .SLOTS_L3 (SLOTS_L3)
  ) u_fetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .inv_req    (inv_req),
    .inv_addr   (inv_addr),
    .inv_tag    (inv_tag),
    .inv_gnt    (inv_gnt),
    .release_l1 (release_l1),
    .release_l2 (release_l2),
    .release_l3 (release_l3)
  );

  // Returned words, one buffer a level
  inv_word_buffer #(
    .GROUP (3),
    .SLOTS (SLOTS_L1),
    .TAG   (2'd1)
  ) u_words_l1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .return_valid  (inv_rvalid),
    .return_tag    (inv_rtag),
    .return_data   (inv_rdata),
    .release_group (release_l1),
    .group_ready   (ready_l1),
    .group_words   (words_l1)
  );

  inv_word_buffer #(
    .GROUP (3),
    .SLOTS (SLOTS_L2),
    .TAG   (2'd2)
  ) u_words_l2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .return_valid  (inv_rvalid),
    .return_tag    (inv_rtag),
    .return_data   (inv_rdata),
    .release_group (release_l2),
    .group_ready   (ready_l2),
    .group_words   (words_l2)
  );

  inv_word_buffer #(
    .GROUP (1),
    .SLOTS (SLOTS_L3),
    .TAG   (2'd3)
  ) u_words_l3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .return_valid  (inv_rvalid),
    .return_tag    (inv_rtag),
    .return_data   (inv_rdata),
    .release_group (release_l3),
    .group_ready   (ready_l3),
    .group_words   (words_l3)
  );

  // Level 3
  logic        l3_state_read;
  logic [7:0]  l3_state_read_address;
  logic [31:0] l3_state_read_data;
  logic        l3_state_write;
  logic [7:0]  l3_state_write_address;
  logic [31:0] l3_state_write_data;
  logic        l3_room;
  logic        l3_reserve;
  logic        l3_valid;
  logic [15:0] l3_data;
  logic        l3_last;
  logic        l3_pop;

  inv_level #(
    .LEVEL     (3),
    .POSITIONS (10)
  ) u_inv_l3 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .detail_ready        (ready_l3),
    .detail_words        ({128'd0, words_l3}),
    .detail_release      (release_l3),
    .low_valid           (1'b1),
    .low_data            (16'd0),
    .low_pop             (l3_pop),
    .state_read          (l3_state_read),
    .state_read_address  (l3_state_read_address),
    .state_read_data     (l3_state_read_data),
    .state_write         (l3_state_write),
    .state_write_address (l3_state_write_address),
    .state_write_data    (l3_state_write_data),
    .out_allow           (l3_room),
    .out_reserve         (l3_reserve),
    .out_valid           (l3_valid),
    .out_data            (l3_data),
    .out_last            (l3_last)
  );

  inv_column_state #(
    .COLUMNS (20)
  ) u_state_l3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (l3_state_read),
    .read_address  (l3_state_read_address),
    .read_data     (l3_state_read_data),
    .write         (l3_state_write),
    .write_address (l3_state_write_address),
    .write_data    (l3_state_write_data)
  );

  // LL2 from level 3 to level 2
  // Each LL FIFO covers the producer's credit loop of about six cycles at the rate the
  // consumer takes LL, one value every second cycle of its phase A.
  logic        l2_low_valid;
  logic [15:0] l2_low_data;
  logic        l2_pop;

  inv_fifo #(
    .DEPTH (4)
  ) u_low_l2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .reserve    (l3_reserve),
    .room       (l3_room),
    .push       (l3_valid),
    .push_data  (l3_data),
    .pop        (l2_pop),
    .head_valid (l2_low_valid),
    .head_data  (l2_low_data)
  );

  // Level 2
  logic        l2_state_read;
  logic [7:0]  l2_state_read_address;
  logic [31:0] l2_state_read_data;
  logic        l2_state_write;
  logic [7:0]  l2_state_write_address;
  logic [31:0] l2_state_write_data;
  logic        l2_room;
  logic        l2_reserve;
  logic        l2_valid;
  logic [15:0] l2_data;
  logic        l2_last;

  inv_level #(
    .LEVEL     (2),
    .POSITIONS (20)
  ) u_inv_l2 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .detail_ready        (ready_l2),
    .detail_words        (words_l2),
    .detail_release      (release_l2),
    .low_valid           (l2_low_valid),
    .low_data            (l2_low_data),
    .low_pop             (l2_pop),
    .state_read          (l2_state_read),
    .state_read_address  (l2_state_read_address),
    .state_read_data     (l2_state_read_data),
    .state_write         (l2_state_write),
    .state_write_address (l2_state_write_address),
    .state_write_data    (l2_state_write_data),
    .out_allow           (l2_room),
    .out_reserve         (l2_reserve),
    .out_valid           (l2_valid),
    .out_data            (l2_data),
    .out_last            (l2_last)
  );

  inv_column_state #(
    .COLUMNS (40)
  ) u_state_l2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read          (l2_state_read),
    .read_address  (l2_state_read_address),
    .read_data     (l2_state_read_data),
    .write         (l2_state_write),
    .write_address (l2_state_write_address),
    .write_data    (l2_state_write_data)
  );

  // LL1 from level 2 to level 1
  logic        l1_low_valid;
  logic [15:0] l1_low_data;
  logic        l1_pop;

  inv_fifo #(
    .DEPTH (6)
  ) u_low_l1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .reserve    (l2_reserve),
    .room       (l2_room),
    .push       (l2_valid),
    .push_data  (l2_data),
    .pop        (l1_pop),
    .head_valid (l1_low_valid),
    .head_data  (l1_low_data)
  );

  // Level 1 with its state in the line-buffer macro
  logic        l1_state_read;
  logic [7:0]  l1_state_read_address;
  logic [31:0] l1_state_read_data;
  logic        l1_state_write;
  logic [7:0]  l1_state_write_address;
  logic [31:0] l1_state_write_data;
  logic        l1_reserve;

  inv_level #(
    .LEVEL     (1),
    .POSITIONS (40)
  ) u_inv_l1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .detail_ready        (ready_l1),
    .detail_words        (words_l1),
    .detail_release      (release_l1),
    .low_valid           (l1_low_valid),
    .low_data            (l1_low_data),
    .low_pop             (l1_pop),
    .state_read          (l1_state_read),
    .state_read_address  (l1_state_read_address),
    .state_read_data     (l1_state_read_data),
    .state_write         (l1_state_write),
    .state_write_address (l1_state_write_address),
    .state_write_data    (l1_state_write_data),
    .out_allow           (pix_allow),
    .out_reserve         (l1_reserve),
    .out_valid           (pix_valid),
    .out_data            (pix_data),
    .out_last            (pix_last)
  );

  sram_tp_256x32 u_line_buffer (
    .clk        (clk),
    .read       (l1_state_read),
    .read_addr  (l1_state_read_address),
    .rdata      (l1_state_read_data),
    .write      (l1_state_write),
    .write_addr (l1_state_write_address),
    .wdata      (l1_state_write_data),
    .test_rst_n (test_rst_n),
    .test_bus   (test_bus),
    .test_fail  (test_fail)
  );

  // Check the level handshakes
  assert property (@(posedge clk) disable iff (!rst_n) !(l3_pop || l3_last || l2_last))
    else $error("dwt_inv: level 2 or 3 used a level-1 signal");
  assert property (@(posedge clk) disable iff (!rst_n) !(l1_reserve && !pix_allow))
    else $error("dwt_inv: pixel started while pix_allow was low");

endmodule
