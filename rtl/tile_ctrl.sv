// Tile sequencing and status

module tile_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tile_open,
  input  logic        header_done,
  input  logic [15:0] hdr_index,
  input  logic        hdr_no_ref,
  input  logic        hdr_len_error,
  input  logic        flag_ref_short,
  input  logic        flag_ref_long,
  input  logic        flag_cur_short,
  input  logic        flag_cur_long,
  input  logic        flag_stray,
  input  logic        gain_low,
  input  logic        cur_start,
  input  logic        mean_valid,
  input  logic [15:0] mean_value,
  input  logic        trailer_sent,
  output logic        hdr_allow,
  output logic        cfg_allow,
  output logic        short_error,
  output logic [15:0] out_index,
  output logic [15:0] out_flags,
  output logic [15:0] out_mean
);

  localparam int FLAG_REF_SHORT = 0;
  localparam int FLAG_REF_LONG = 1;
  localparam int FLAG_CUR_SHORT = 2;
  localparam int FLAG_CUR_LONG = 3;
  localparam int FLAG_HDR_LEN = 4;
  localparam int FLAG_GAIN_LOW = 5;
  localparam int FLAG_NO_REF = 6;
  localparam int FLAG_STRAY = 7;

  logic [1:0]  tiles_in_flight;
  logic        open_set;
  logic        frame_set;
  logic        current_set;
  logic        output_set;
  logic        stray_pending;
  logic [15:0] tile_index [2];
  logic [7:0]  tile_flags [2];
  logic [15:0] tile_mean [2];
  logic [7:0]  framing_flags;

  // Collect the flags of the tile being framed
  always_comb begin
    framing_flags = '0;
    framing_flags[FLAG_REF_SHORT] = flag_ref_short;
    framing_flags[FLAG_REF_LONG] = flag_ref_long;
    framing_flags[FLAG_CUR_SHORT] = flag_cur_short;
    framing_flags[FLAG_CUR_LONG] = flag_cur_long;
    framing_flags[FLAG_HDR_LEN] = header_done && hdr_len_error;
    framing_flags[FLAG_GAIN_LOW] = header_done && gain_low;
    framing_flags[FLAG_NO_REF] = header_done && hdr_no_ref;
  end

  // Count tiles in flight and track the set of each stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_in_flight <= 2'd0;
      open_set <= 1'b0;
      frame_set <= 1'b0;
      current_set <= 1'b0;
      output_set <= 1'b0;
      stray_pending <= 1'b0;
    end else begin
      tiles_in_flight <= tiles_in_flight + 2'(tile_open) - 2'(trailer_sent);
      if (tile_open) begin
        open_set <= !open_set;
        frame_set <= open_set;
      end
      if (cur_start) begin
        current_set <= frame_set;
      end
      if (trailer_sent) begin
        output_set <= !output_set;
      end
      stray_pending <= !tile_open && (stray_pending || flag_stray);
    end
  end

  // Keep the fields of both sets
  // A one-beat header opens and finishes in the same cycle, so the header fields go to the opening set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int set = 0; set < 2; set++) begin
        tile_index[set] <= 16'd0;
        tile_flags[set] <= 8'd0;
        tile_mean[set] <= 16'd0;
      end
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (tile_open && open_set == 1'(set)) begin
          tile_index[set] <= header_done ? hdr_index : 16'd0;
          tile_flags[set] <= framing_flags;
          tile_flags[set][FLAG_STRAY] <= stray_pending || flag_stray;
          tile_mean[set] <= 16'd0;
        end else begin
          if (!tile_open && frame_set == 1'(set)) begin
            if (header_done) begin
              tile_index[set] <= hdr_index;
            end
            tile_flags[set] <= tile_flags[set] | framing_flags;
          end
          if (mean_valid && current_set == 1'(set)) begin
            tile_mean[set] <= mean_value;
          end
        end
      end
    end
  end

  assign hdr_allow = tiles_in_flight != 2'd2;
  assign cfg_allow = tiles_in_flight == 2'd0;
  assign short_error = tile_flags[current_set][FLAG_REF_SHORT] || tile_flags[current_set][FLAG_CUR_SHORT];
  assign out_index = tile_index[output_set];
  assign out_flags = {8'd0, tile_flags[output_set]};
  assign out_mean = tile_mean[output_set];

  // Check the in-flight bound
  assert property (@(posedge clk) disable iff (!rst_n) !tile_open || tiles_in_flight != 2'd2)
    else $error("tile opened while two tiles are in flight");
  assert property (@(posedge clk) disable iff (!rst_n) !trailer_sent || tiles_in_flight != 2'd0)
    else $error("trailer sent with no tile in flight");

endmodule
