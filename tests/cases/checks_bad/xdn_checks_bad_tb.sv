// Interface checks on bad stimuli

`timescale 1ns / 1ps

module xdn_checks_bad_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Line buffer
  logic       read = 1'b0;
  logic [7:0] read_column = '0;
  logic       read_updates = 1'b1;
  logic       write = 1'b0;
  logic [7:0] write_column = '0;

  // Coefficient banks and the blend input
  logic [3:0]  bank_reference = '0;
  logic [3:0]  bank_write = '0;
  logic [3:0]  bank_inverse = '0;
  logic [3:0]  head_target = '0;
  logic        cur_start = 1'b0;
  logic        blend_in_valid = 1'b0;
  logic        blend_in_pass = 1'b0;
  logic [10:0] blend_in_addr = '0;
  logic [3:0]  bank_enable = '0;
  logic [3:0][8:0] bank_rows = '0;

  // Noise estimator
  logic [1:0] noise_state = '0;
  logic       window_end = 1'b0;
  logic       tile_pending = 1'b0;
  logic       levels_pending = 1'b0;
  logic       divider_busy = 1'b0;

  // Configuration
  logic cfg_we = 1'b0;
  logic cfg_allow = 1'b1;
  logic tile_open = 1'b0;

  // Input parser
  logic       s_axis_tready = 1'b0;
  logic       held_valid = 1'b0;
  logic [2:0] parse_state = '0;
  logic       pass = 1'b0;
  logic       padding = 1'b0;
  logic [6:0] row = '0;
  logic       inv_drained = 1'b1;
  logic [5:0] inv_l1_rows = '0;

  line_buffer_checks #(.COLUMNS(80), .MIN_GAP(10)) u_line_buffer_checks (.*);

  coef_bank_checks u_bank_checks (.*);

  bank_read_checks u_bank_read_checks (.*);

  noise_swap_checks u_noise_swap_checks (
    .clk            (clk),
    .rst_n          (rst_n),
    .cur_start      (cur_start),
    .state          (noise_state),
    .window_end     (window_end),
    .tile_pending   (tile_pending),
    .levels_pending (levels_pending),
    .divider_busy   (divider_busy)
  );

  config_checks u_config_checks (.*);

  input_ready_checks u_input_ready_checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tready (s_axis_tready),
    .held_valid    (held_valid),
    .state         (parse_state),
    .pass          (pass),
    .padding       (padding),
    .row           (row),
    .inv_drained   (inv_drained),
    .inv_l1_rows   (inv_l1_rows)
  );

  always #5 clk = !clk;

  // Hold the stimulus for one cycle, then clear it
  task automatic step();
    @(posedge clk);
    #1;
    read = 1'b0;
    write = 1'b0;
    bank_reference = '0;
    bank_write = '0;
    bank_inverse = '0;
    bank_enable = '0;
    head_target = '0;
    cur_start = 1'b0;
    blend_in_valid = 1'b0;
    noise_state = '0;
    window_end = 1'b0;
    tile_pending = 1'b0;
    levels_pending = 1'b0;
    divider_busy = 1'b0;
    cfg_we = 1'b0;
    cfg_allow = 1'b1;
    tile_open = 1'b0;
    s_axis_tready = 1'b0;
    held_valid = 1'b0;
    parse_state = '0;
    padding = 1'b0;
    row = '0;
    inv_drained = 1'b1;
    inv_l1_rows = '0;
  endtask

  initial begin
    repeat (3) step();
    rst_n = 1'b1;
    step();

    // Read column 5 again before its write-back
    $display("bad: column read before its write-back");
    read = 1'b1;
    read_column = 8'd5;
    step();
    read = 1'b1;
    step();
    write = 1'b1;
    write_column = 8'd5;
    step();

    // Read column 5 three cycles after its write
    $display("bad: column read close after its write");
    step();
    step();
    read = 1'b1;
    read_updates = 1'b0;
    step();

    // Write a bank beside a reference read
    $display("bad: write beside a reference read");
    bank_reference = 4'b0010;
    head_target = 4'b0010;
    bank_write = 4'b0010;
    step();

    // Grant an inverse read while a write-back waits for the bank
    $display("bad: inverse read before a waiting write-back");
    head_target = 4'b0100;
    bank_inverse = 4'b0100;
    step();

    // Read a row of bank 3 that no write has reached since reset
    $display("bad: bank read of an unwritten row");
    bank_enable = 4'b1000;
    bank_rows[3] = 9'd37;
    step();

    // Send a current word before its pass, then start a pass inside another
    $display("bad: current word outside its pass");
    blend_in_valid = 1'b1;
    blend_in_pass = 1'b1;
    blend_in_addr = 11'd12;
    step();
    $display("bad: current pass inside the previous one");
    cur_start = 1'b1;
    step();
    cur_start = 1'b1;
    step();

    // Swap the noise levels while a band division runs
    $display("bad: level swap during the divider run");
    cur_start = 1'b1;
    noise_state = 2'd3;
    divider_busy = 1'b1;
    step();

    // Write a register while a tile is in flight
    $display("bad: configuration write during a tile");
    cfg_we = 1'b1;
    cfg_allow = 1'b0;
    step();

    // Raise the ready with a held beat, while padding and before the rows are read
    $display("bad: ready with a held beat");
    s_axis_tready = 1'b1;
    held_valid = 1'b1;
    step();
    $display("bad: ready while padding");
    s_axis_tready = 1'b1;
    parse_state = 3'd5;
    padding = 1'b1;
    step();
    $display("bad: ready for reference row 20 with 9 rows read");
    s_axis_tready = 1'b1;
    parse_state = 3'd5;
    pass = 1'b0;
    row = 7'd20;
    inv_drained = 1'b0;
    inv_l1_rows = 6'd9;
    step();

    repeat (2) step();
    $display("bad stimuli done");
    $finish;
  end

endmodule
