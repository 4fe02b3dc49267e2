// Wavelet-domain X-ray denoiser

module xdn (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_run,
  output logic        mbist_done,
  output logic [5:0]  mbist_fail,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int CURVE_ENTRIES = 32;
  localparam int ISTAB_LATENCY = 8;

  logic core_rst_n;
  logic test_rst_n;
  logic functional_hold;

  // Reset release
  // The memory test holds the functional logic in reset while it runs.
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .hold      (functional_hold),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_test_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .hold      (1'b0),
    .rst_out_n (test_rst_n)
  );

  // Memory test sequencer
  mem_test_pkg::test_bus_t test_bus;
  logic [3:0]              bank_fail;
  logic                    fwd_line_fail;
  logic                    inv_line_fail;

  mem_test u_mem_test (
    .clk       (clk),
    .rst_n     (test_rst_n),
    .mbist_run (mbist_run),
    .hold      (functional_hold),
    .done      (mbist_done),
    .test_bus  (test_bus)
  );

  assign mbist_fail = {inv_line_fail, fwd_line_fail, bank_fail};

  // Scan outputs until the chains are stitched
  assign scan_out = 8'd0;

  // Input parser and framing
  logic        hdr_allow;
  logic        cfg_allow;
  logic        inv_drained;
  logic [5:0]  inv_l1_rows;
  logic        pix_valid;
  logic [15:0] pix_data;
  logic        pix_start;
  logic        pix_pass;
  logic        pix_bypass;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [15:0] cfg_wdata;
  logic        cfg_done;
  logic        tile_open;
  logic        header_done;
  logic [15:0] hdr_index;
  logic        hdr_no_ref;
  logic        hdr_len_error;
  logic        flag_ref_short;
  logic        flag_ref_long;
  logic        flag_cur_short;
  logic        flag_cur_long;
  logic        flag_stray;

  axis_in u_axis_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .hdr_allow      (hdr_allow),
    .cfg_allow      (cfg_allow),
    .inv_drained    (inv_drained),
    .inv_l1_rows    (inv_l1_rows),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_start      (pix_start),
    .pix_pass       (pix_pass),
    .pix_bypass     (pix_bypass),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .tile_open      (tile_open),
    .header_done    (header_done),
    .hdr_index      (hdr_index),
    .hdr_no_ref     (hdr_no_ref),
    .hdr_len_error  (hdr_len_error),
    .flag_ref_short (flag_ref_short),
    .flag_ref_long  (flag_ref_long),
    .flag_cur_short (flag_cur_short),
    .flag_cur_long  (flag_cur_long),
    .flag_stray     (flag_stray)
  );

  // Mark the first pixel of a current window
  logic cur_start;

  assign cur_start = pix_valid & pix_start & pix_pass;

  // Configuration registers
  logic [15:0]  gain;
  logic [31:0]  offset;
  logic [15:0]  scale;
  logic [31:0]  inv_scale;
  logic [15:0]  inv_gain;
  logic [15:0]  noise_min;
  logic [159:0] noise_factor;
  logic         noise_mean_we;
  logic [15:0]  noise_mean_value;
  logic         gain_low;
  logic         curve_we;
  logic [6:0]   curve_index;
  logic [11:0]  curve_data;

  config_regs #(
    .CURVE_ENTRIES (CURVE_ENTRIES)
  ) u_config_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .gain             (gain),
    .offset           (offset),
    .scale            (scale),
    .inv_scale        (inv_scale),
    .inv_gain         (inv_gain),
    .noise_min        (noise_min),
    .noise_factor     (noise_factor),
    .noise_mean_we    (noise_mean_we),
    .noise_mean_value (noise_mean_value),
    .gain_low         (gain_low),
    .curve_we         (curve_we),
    .curve_index      (curve_index),
    .curve_data       (curve_data)
  );

  // Tile sequencing and trailer fields
  logic        short_error;
  logic        mean_valid;
  logic [15:0] mean_value;
  logic        trailer_sent;
  logic [15:0] out_index;
  logic [15:0] out_flags;
  logic [15:0] out_mean;

  tile_ctrl u_tile_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tile_open      (tile_open),
    .header_done    (header_done),
    .hdr_index      (hdr_index),
    .hdr_no_ref     (hdr_no_ref),
    .hdr_len_error  (hdr_len_error),
    .flag_ref_short (flag_ref_short),
    .flag_ref_long  (flag_ref_long),
    .flag_cur_short (flag_cur_short),
    .flag_cur_long  (flag_cur_long),
    .flag_stray     (flag_stray),
    .gain_low       (gain_low),
    .cur_start      (cur_start),
    .mean_valid     (mean_valid),
    .mean_value     (mean_value),
    .trailer_sent   (trailer_sent),
    .hdr_allow      (hdr_allow),
    .cfg_allow      (cfg_allow),
    .short_error    (short_error),
    .out_index      (out_index),
    .out_flags      (out_flags),
    .out_mean       (out_mean)
  );

  // Variance stabilizer
  logic        z_valid;
  logic [12:0] z_data;
  logic        z_start;
  logic        z_pass;
  logic        z_bypass;

  stabilizer u_stabilizer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (pix_valid),
    .in_data    (pix_data),
    .in_start   (pix_start),
    .in_pass    (pix_pass),
    .in_bypass  (pix_bypass),
    .gain       (gain),
    .offset     (offset),
    .scale      (scale),
    .out_valid  (z_valid),
    .out_z      (z_data),
    .out_start  (z_start),
    .out_pass   (z_pass),
    .out_bypass (z_bypass)
  );

  // Forward transform
  logic        word_valid;
  logic [10:0] word_addr;
  logic [63:0] word_data;
  logic [1:0]  word_level;
  logic [3:0]  word_band;
  logic        word_pass;
  logic        word_bypass;
  logic        window_done;
  logic        done_pass;

  dwt_fwd u_dwt_fwd (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .z_valid     (z_valid),
    .z_data      (z_data),
    .z_start     (z_start),
    .z_pass      (z_pass),
    .z_bypass    (z_bypass),
    .word_valid  (word_valid),
    .word_addr   (word_addr),
    .word_data   (word_data),
    .word_level  (word_level),
    .word_band   (word_band),
    .word_pass   (word_pass),
    .word_bypass (word_bypass),
    .window_done (window_done),
    .done_pass   (done_pass),
    .test_rst_n  (test_rst_n),
    .test_bus    (test_bus),
    .test_fail   (fwd_line_fail)
  );

  // Coefficient memory
  logic        blend_in_valid;
  logic [63:0] blend_in_cur;
  logic [63:0] blend_in_ref;
  logic [3:0]  blend_in_band;
  logic        blend_in_bypass;
  logic [10:0] blend_in_addr;
  logic [1:0]  blend_in_level;
  logic        blend_in_pass;
  logic        blend_out_valid;
  logic [63:0] blend_out_data;
  logic [10:0] blend_out_addr;
  logic [1:0]  blend_out_level;
  logic        blend_out_pass;
  logic        inv_req;
  logic [10:0] inv_addr;
  logic [1:0]  inv_tag;
  logic        inv_gnt;
  logic        inv_rvalid;
  logic [63:0] inv_rdata;
  logic [1:0]  inv_rtag;

  coef_mem u_coef_mem (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .word_valid      (word_valid),
    .word_addr       (word_addr),
    .word_data       (word_data),
    .word_level      (word_level),
    .word_band       (word_band),
    .word_pass       (word_pass),
    .word_bypass     (word_bypass),
    .cur_start       (cur_start),
    .blend_in_valid  (blend_in_valid),
    .blend_in_cur    (blend_in_cur),
    .blend_in_ref    (blend_in_ref),
    .blend_in_band   (blend_in_band),
    .blend_in_bypass (blend_in_bypass),
    .blend_in_addr   (blend_in_addr),
    .blend_in_level  (blend_in_level),
    .blend_in_pass   (blend_in_pass),
    .blend_out_valid (blend_out_valid),
    .blend_out_data  (blend_out_data),
    .blend_out_addr  (blend_out_addr),
    .blend_out_level (blend_out_level),
    .blend_out_pass  (blend_out_pass),
    .inv_req         (inv_req),
    .inv_addr        (inv_addr),
    .inv_tag         (inv_tag),
    .inv_gnt         (inv_gnt),
    .inv_rvalid      (inv_rvalid),
    .inv_rdata       (inv_rdata),
    .inv_rtag        (inv_rtag),
    .inv_drained     (inv_drained),
    .inv_l1_rows     (inv_l1_rows),
    .test_rst_n      (test_rst_n),
    .test_bus        (test_bus),
    .test_fail       (bank_fail)
  );

  // Noise estimator
  logic [159:0] inv_noise;

  noise_est u_noise_est (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_level       (word_level),
    .word_band        (word_band),
    .word_pass        (word_pass),
    .word_data        (word_data),
    .window_done      (window_done),
    .done_pass        (done_pass),
    .cur_start        (cur_start),
    .short_error      (short_error),
    .cfg_done         (cfg_done),
    .noise_min        (noise_min),
    .noise_factor     (noise_factor),
    .noise_mean_we    (noise_mean_we),
    .noise_mean_value (noise_mean_value),
    .inv_noise        (inv_noise),
    .mean_valid       (mean_valid),
    .mean_value       (mean_value)
  );

  // Gain curve
  logic [3:0][6:0]  blend_curve_index;
  logic [3:0][11:0] blend_curve_entry;

  gain_curve #(
    .CURVE_ENTRIES (CURVE_ENTRIES)
  ) u_gain_curve (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_enable (curve_we),
    .write_index  (curve_index),
    .write_data   (curve_data),
    .read_index   (blend_curve_index),
    .read_entry   (blend_curve_entry)
  );

  // Blend
  blend #(
    .CURVE_ENTRIES (CURVE_ENTRIES)
  ) u_blend (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (blend_in_valid),
    .in_cur      (blend_in_cur),
    .in_ref      (blend_in_ref),
    .in_band     (blend_in_band),
    .in_bypass   (blend_in_bypass),
    .in_addr     (blend_in_addr),
    .in_level    (blend_in_level),
    .in_pass     (blend_in_pass),
    .inv_noise   (inv_noise),
    .curve_index (blend_curve_index),
    .curve_entry (blend_curve_entry),
    .out_valid   (blend_out_valid),
    .out_data    (blend_out_data),
    .out_addr    (blend_out_addr),
    .out_level   (blend_out_level),
    .out_pass    (blend_out_pass)
  );

  // Inverse transform
  logic        inv_pix_valid;
  logic [15:0] inv_pix_data;
  logic        inv_pix_last;
  logic        pix_allow;

  dwt_inv u_dwt_inv (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .inv_req    (inv_req),
    .inv_addr   (inv_addr),
    .inv_tag    (inv_tag),
    .inv_gnt    (inv_gnt),
    .inv_rvalid (inv_rvalid),
    .inv_rdata  (inv_rdata),
    .inv_rtag   (inv_rtag),
    .pix_valid  (inv_pix_valid),
    .pix_data   (inv_pix_data),
    .pix_last   (inv_pix_last),
    .pix_allow  (pix_allow),
    .test_rst_n (test_rst_n),
    .test_bus   (test_bus),
    .test_fail  (inv_line_fail)
  );

  // Inverse stabilizer
  logic        out_pix_valid;
  logic [15:0] out_pix_data;
  logic        out_pix_last;

  inv_stabilizer u_inv_stabilizer (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (inv_pix_valid),
    .in_z      (inv_pix_data),
    .in_last   (inv_pix_last),
    .inv_scale (inv_scale),
    .inv_gain  (inv_gain),
    .offset    (offset),
    .out_valid (out_pix_valid),
    .out_data  (out_pix_data),
    .out_last  (out_pix_last)
  );

  // Output stream and trailer
  axis_out #(
    .ISTAB_LATENCY (ISTAB_LATENCY)
  ) u_axis_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pix_valid     (out_pix_valid),
    .pix_data      (out_pix_data),
    .pix_last      (out_pix_last),
    .out_index     (out_index),
    .out_flags     (out_flags),
    .out_mean      (out_mean),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pix_allow     (pix_allow),
    .trailer_sent  (trailer_sent)
  );

endmodule
