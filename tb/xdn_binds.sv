// Interface check binds

// Bind the checks into the RTL for the assertion runs only
// The sign-off bench also runs on netlists, which have none of these modules, so design.json
// does not list this file.

bind dwt_fwd line_buffer_checks #(.COLUMNS(80), .MIN_GAP(77)) u_line_buffer_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .read         (z_valid),
  .read_column  ({1'b0, read_column}),
  .read_updates (1'b1),
  .write        (l1_update_valid),
  .write_column ({1'b0, fwd_l1_s2_column})
);

bind inv_level line_buffer_checks #(.COLUMNS(2 * POSITIONS), .MIN_GAP(LEVEL == 1 ? 69 : 1)) u_line_buffer_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .read         (state_read),
  .read_column  (state_read_address),
  .read_updates (!inv_s1_phase_b),
  .write        (state_write),
  .write_column (state_write_address)
);

bind coef_mem coef_bank_checks u_bank_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .bank_reference (bank_reference),
  .bank_write     (bank_write),
  .bank_inverse   (bank_inverse),
  .head_target    (head_target),
  .cur_start      (cur_start),
  .blend_in_valid (blend_in_valid),
  .blend_in_pass  (blend_in_pass),
  .blend_in_addr  (blend_in_addr)
);

bind coef_mem bank_read_checks u_bank_read_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .bank_enable (bank_enable),
  .bank_write  (bank_write),
  .bank_rows   ({bank_row[3], bank_row[2], bank_row[1], bank_row[0]})
);

bind noise_est noise_swap_checks u_noise_swap_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .cur_start      (cur_start),
  .state          (state),
  .window_end     (window_end),
  .tile_pending   (tile_pending),
  .levels_pending (levels_pending),
  .divider_busy   (divider_busy)
);

bind xdn config_checks u_config_checks (
  .clk       (clk),
  .rst_n     (core_rst_n),
  .cfg_we    (cfg_we),
  .cfg_allow (cfg_allow),
  .tile_open (tile_open)
);

bind axis_in input_ready_checks u_input_ready_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .s_axis_tready (tready_q),
  .held_valid    (held_valid),
  .state         (parser.state),
  .pass          (parser.pass),
  .padding       (parser.padding),
  .row           (parser.row),
  .inv_drained   (inv_drained),
  .inv_l1_rows   (inv_l1_rows)
);
