// Input queue entry proof of the fast grade

module input_queue_empty #(
  parameter bit FREE_ALLOWANCES = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  input  logic        trailer_sent,
  input  logic        free_hdr_allow,
  input  logic        free_cfg_allow,
  input  logic        inv_drained,
  input  logic [5:0]  inv_l1_rows
);

  localparam logic [2:0] PARSE_INDEX = 3'd2;
  localparam logic [2:0] PARSE_WINDOW = 3'd5;

  logic       s_axis_tready;
  logic       tile_open;
  logic [1:0] tiles_in_flight;
  logic       hdr_allow;
  logic       cfg_allow;
  logic       reference_window;
  logic       past_valid;
  logic       started = 1'b0;

  // Parser of the grade
  axis_in #(
    .INPUT_PIN_REGISTER (1'b1)
  ) u_axis_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .hdr_allow      (hdr_allow),
    .cfg_allow      (cfg_allow),
    .inv_drained    (inv_drained),
    .inv_l1_rows    (inv_l1_rows),
    .pix_valid      (),
    .pix_data       (),
    .pix_start      (),
    .pix_pass       (),
    .pix_bypass     (),
    .cfg_we         (),
    .cfg_addr       (),
    .cfg_wdata      (),
    .cfg_done       (),
    .tile_open      (tile_open),
    .header_done    (),
    .hdr_index      (),
    .hdr_no_ref     (),
    .hdr_len_error  (),
    .flag_ref_short (),
    .flag_ref_long  (),
    .flag_cur_short (),
    .flag_cur_long  (),
    .flag_stray     ()
  );

  // Count tiles in flight as tile_ctrl does, with a tile leaving at any time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_in_flight <= 2'd0;
    end else begin
      tiles_in_flight <= tiles_in_flight + 2'(tile_open) - 2'(trailer_sent);
    end
  end

  // Let the allowances change at any time in the failing variant
  assign hdr_allow = FREE_ALLOWANCES ? free_hdr_allow : tiles_in_flight != 2'd2;
  assign cfg_allow = FREE_ALLOWANCES ? free_cfg_allow : tiles_in_flight == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      past_valid <= 1'b0;
    end else begin
      past_valid <= 1'b1;
    end
  end

  // Start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started || !rst_n);
  end

  // Hold each beat until it is taken, and let a tile leave only while one is in flight
  always_ff @(posedge clk) begin
    if (rst_n && past_valid && $past(rst_n) && $past(s_axis_tvalid && !s_axis_tready)) begin
      assume (s_axis_tvalid && s_axis_tdata == $past(s_axis_tdata) && s_axis_tuser == $past(s_axis_tuser) &&
              s_axis_tlast == $past(s_axis_tlast));
    end
  end

  always_comb begin
    assume (!trailer_sent || tiles_in_flight != 2'd0);
  end

  // Keep the inverse's progress from falling back inside a reference window
  // The inverse finishes the tile before this one during its reference window, which sets inv_drained
  // as it clears the row count, and a current pass that clears inv_drained starts only after it.
  assign reference_window = u_axis_in.parser.state == PARSE_WINDOW && !u_axis_in.parser.pass;

  always_ff @(posedge clk) begin
    if (rst_n && past_valid && $past(rst_n) && reference_window && $past(reference_window)) begin
      assume (inv_drained || (!$past(inv_drained) && inv_l1_rows >= $past(inv_l1_rows)));
    end
  end

  // Check that no beat ever waits behind a held beat, with the facts that the induction needs
  always_comb begin
    if (rst_n) begin
      assert (!u_axis_in.queued_valid);
      assert (!(u_axis_in.held_valid && s_axis_tready));
      assert (tiles_in_flight != 2'd3);
      assert (!tile_open || u_axis_in.parser.state == PARSE_INDEX ||
              (reference_window && u_axis_in.parser.row == 7'd0 && u_axis_in.parser.column == 7'd0 &&
               !u_axis_in.parser.padding));
    end
  end

endmodule
