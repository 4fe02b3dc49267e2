// Reference-short flag reset proof

module ref_short_reset #(
  parameter logic CHECKED_LEVEL = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  input  logic        hdr_allow,
  input  logic        cfg_allow,
  input  logic        inv_drained,
  input  logic [5:0]  inv_l1_rows
);

  // Parser with every output left open
  axis_in u_axis_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (),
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
    .tile_open      (),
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

  // Check the flag's next value while reset is asserted
  always_comb begin
    if (rst_n == CHECKED_LEVEL) begin
      assert (!(u_axis_in.outcome.window_short && !u_axis_in.parser.pass));
    end
  end

endmodule
