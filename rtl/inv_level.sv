// Inverse transform level

module inv_level #(
  parameter int LEVEL     = 1,
  parameter int POSITIONS = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         detail_ready,
  input  logic [191:0] detail_words,
  output logic         detail_release,
  input  logic         low_valid,
  input  logic [15:0]  low_data,
  output logic         low_pop,
  output logic         state_read,
  output logic [7:0]   state_read_address,
  input  logic [31:0]  state_read_data,
  output logic         state_write,
  output logic [7:0]   state_write_address,
  output logic [31:0]  state_write_data,
  input  logic         out_allow,
  output logic         out_reserve,
  output logic         out_valid,
  output logic [15:0]  out_data,
  output logic         out_last
);

  localparam int COLUMNS = 2 * POSITIONS;
  localparam bit CROP = LEVEL == 1;
  localparam logic [6:0] LAST_COLUMN = 7'(COLUMNS - 1);
  localparam logic [5:0] LAST_STEP = 6'(POSITIONS - 1);
  localparam logic [5:0] FINAL_STEP = 6'(POSITIONS);

  // Level-1 window: rows and columns 8 to 71
  // Phase B of step n gives row 2n and phase A gives row 2n-1, so only steps 4 to 35 need a
  // phase B and steps 5 to 36 emit in phase A. The final pass gives row 79 and is left out.
  localparam logic [6:0] CROP_FIRST_COLUMN = 7'd8;
  localparam logic [6:0] CROP_LAST_COLUMN = 7'd71;
  localparam logic [5:0] CROP_FIRST_B_STEP = 6'd4;
  localparam logic [5:0] CROP_LAST_B_STEP = 6'd35;
  localparam logic [5:0] CROP_FIRST_A_STEP = 6'd5;
  localparam logic [5:0] CROP_LAST_A_STEP = 6'd36;

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Sequencer
  logic [5:0] inv_s0_step;
  logic       inv_s0_phase_b;
  logic [6:0] inv_s0_column;

  logic       final_pass;
  logic       first_step;
  logic       load;
  logic       flush;
  logic [1:0] lane;
  logic       group_end;
  logic       in_columns;
  logic       emit;
  logic       last;
  logic       has_phase_b;
  logic [6:0] end_column;
  logic       issue;

  // Decode the current slot
  assign final_pass = inv_s0_step == FINAL_STEP;
  assign first_step = inv_s0_step == '0;
  assign load = !inv_s0_phase_b
                && (inv_s0_column == '0 || (inv_s0_column[0] && inv_s0_column != LAST_COLUMN));
  assign flush = !inv_s0_phase_b && inv_s0_column == LAST_COLUMN;
  assign lane = inv_s0_column[2:1] + 2'(inv_s0_column[0]);
  assign group_end = LEVEL == 3 || lane == 2'd3;
  assign in_columns = inv_s0_column >= CROP_FIRST_COLUMN && inv_s0_column <= CROP_LAST_COLUMN;

  always_comb begin
    if (CROP) begin
      emit = in_columns
             && (inv_s0_phase_b
                 || (inv_s0_step >= CROP_FIRST_A_STEP && inv_s0_step <= CROP_LAST_A_STEP));
      last = !inv_s0_phase_b && inv_s0_step == CROP_LAST_A_STEP
             && inv_s0_column == CROP_LAST_COLUMN;
      has_phase_b = inv_s0_step >= CROP_FIRST_B_STEP && inv_s0_step <= CROP_LAST_B_STEP;
      end_column = inv_s0_phase_b ? CROP_LAST_COLUMN : LAST_COLUMN;
    end else begin
      emit = inv_s0_phase_b || !first_step;
      last = 1'b0;
      has_phase_b = 1'b1;
      end_column = LAST_COLUMN;
    end
  end

  // Issue when inputs and output room are there
  // Every slot issued runs to the end without a stall, so the conditions are checked here once.
  assign issue = (!load || (detail_ready && (LEVEL == 3 || low_valid))) && (!emit || out_allow);
  assign detail_release = issue && load && group_end;
  assign low_pop = issue && load && LEVEL != 3;
  assign out_reserve = issue && emit;

  // Step through phase A, phase B and the final pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_s0_step <= '0;
      inv_s0_phase_b <= 1'b0;
      inv_s0_column <= '0;
    end else if (issue) begin
      if (inv_s0_column != end_column) begin
        inv_s0_column <= inv_s0_column + 7'd1;
      end else if (!inv_s0_phase_b) begin
        if (has_phase_b) begin
          inv_s0_phase_b <= 1'b1;
          inv_s0_column <= CROP ? CROP_FIRST_COLUMN : '0;
        end else begin
          inv_s0_step <= (inv_s0_step == LAST_STEP) ? '0 : inv_s0_step + 6'd1;
          inv_s0_column <= '0;
        end
      end else begin
        inv_s0_column <= '0;
        if (final_pass) begin
          inv_s0_step <= '0;
          inv_s0_phase_b <= 1'b0;
        end else if (inv_s0_step == LAST_STEP) begin
          inv_s0_step <= FINAL_STEP;
        end else begin
          inv_s0_step <= inv_s0_step + 6'd1;
          inv_s0_phase_b <= 1'b0;
        end
      end
    end
  end

  // Select the position's four coefficients
  logic signed [15:0] low_s_in;
  logic signed [15:0] low_d_in;
  logic signed [15:0] high_s_in;
  logic signed [15:0] high_d_in;

  always_comb begin
    if (LEVEL == 3) begin
      low_s_in = detail_words[15:0];
      low_d_in = detail_words[31:16];
      high_s_in = detail_words[47:32];
      high_d_in = detail_words[63:48];
    end else begin
      low_s_in = low_data;
      low_d_in = detail_words[16*lane +: 16];
      high_s_in = detail_words[64 + 16*lane +: 16];
      high_d_in = detail_words[128 + 16*lane +: 16];
    end
  end

  // Stage 1: loaded position
  // The closing flag marks the final pass at levels 2 and 3 and the tile's last pixel at
  // level 1, which has no final pass.
  logic               inv_s1_valid;
  logic               inv_s1_load;
  logic               inv_s1_first_position;
  logic               inv_s1_flush;
  logic               inv_s1_phase_b;
  logic               inv_s1_first_step;
  logic               inv_s1_emit;
  logic               inv_s1_closing;
  logic [6:0]         inv_s1_column;
  logic signed [15:0] inv_s1_low_s;
  logic signed [15:0] inv_s1_low_d;
  logic signed [15:0] inv_s1_high_s;
  logic signed [15:0] inv_s1_high_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_s1_valid <= 1'b0;
      inv_s1_load <= 1'b0;
      inv_s1_first_position <= 1'b0;
      inv_s1_flush <= 1'b0;
      inv_s1_phase_b <= 1'b0;
      inv_s1_first_step <= 1'b0;
      inv_s1_emit <= 1'b0;
      inv_s1_closing <= 1'b0;
      inv_s1_column <= '0;
    end else begin
      inv_s1_valid <= issue;
      inv_s1_load <= issue && load;
      inv_s1_first_position <= inv_s0_column == '0;
      inv_s1_flush <= flush;
      inv_s1_phase_b <= inv_s0_phase_b;
      inv_s1_first_step <= first_step;
      inv_s1_emit <= emit;
      inv_s1_closing <= CROP ? last : final_pass;
      inv_s1_column <= inv_s0_column;
    end
  end

  // Capture the position on a load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_s1_low_s <= '0;
      inv_s1_low_d <= '0;
      inv_s1_high_s <= '0;
      inv_s1_high_d <= '0;
    end else if (issue && load) begin
      inv_s1_low_s <= low_s_in;
      inv_s1_low_d <= low_d_in;
      inv_s1_high_s <= high_s_in;
      inv_s1_high_d <= high_d_in;
    end
  end

  // Read the column state
  // The data arrive while the slot is in stage 2 and are captured with it into stage 3.
  assign state_read = inv_s1_valid && (inv_s1_phase_b || !inv_s1_first_step);
  assign state_read_address = 8'(inv_s1_column);

  // Stage 2: even samples of the row
  // x[2k] = sat16(s - ((dp + d + 2) >> 2)) is computed as (4s + 1 - dp - d) >> 2, which is equal
  // and needs a single carry chain. The left edge repeats d in place of dp.
  logic               inv_s2_valid;
  logic               inv_s2_flush;
  logic               inv_s2_phase_b;
  logic               inv_s2_first_step;
  logic               inv_s2_emit;
  logic               inv_s2_closing;
  logic [6:0]         inv_s2_column;
  logic signed [15:0] inv_s2_low_e;
  logic signed [15:0] inv_s2_low_ep;
  logic signed [15:0] inv_s2_low_d;
  logic signed [15:0] inv_s2_low_dp;
  logic signed [15:0] inv_s2_high_e;
  logic signed [15:0] inv_s2_high_ep;
  logic signed [15:0] inv_s2_high_d;
  logic signed [15:0] inv_s2_high_dp;
  logic signed [15:0] low_left_d;
  logic signed [15:0] high_left_d;
  logic signed [18:0] low_even_sum;
  logic signed [18:0] high_even_sum;

  assign low_left_d = inv_s1_first_position ? inv_s1_low_d : inv_s2_low_d;
  assign high_left_d = inv_s1_first_position ? inv_s1_high_d : inv_s2_high_d;
  assign low_even_sum = (19'(inv_s1_low_s) <<< 2) + 19'sd1 - 19'(low_left_d)
                        - 19'(inv_s1_low_d);
  assign high_even_sum = (19'(inv_s1_high_s) <<< 2) + 19'sd1 - 19'(high_left_d)
                         - 19'(inv_s1_high_d);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_s2_valid <= 1'b0;
      inv_s2_flush <= 1'b0;
      inv_s2_phase_b <= 1'b0;
      inv_s2_first_step <= 1'b0;
      inv_s2_emit <= 1'b0;
      inv_s2_closing <= 1'b0;
      inv_s2_column <= '0;
    end else begin
      inv_s2_valid <= inv_s1_valid;
      inv_s2_flush <= inv_s1_flush;
      inv_s2_phase_b <= inv_s1_phase_b;
      inv_s2_first_step <= inv_s1_first_step;
      inv_s2_emit <= inv_s1_emit;
      inv_s2_closing <= inv_s1_closing;
      inv_s2_column <= inv_s1_column;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_s2_low_e <= '0;
      inv_s2_low_ep <= '0;
      inv_s2_low_d <= '0;
      inv_s2_low_dp <= '0;
      inv_s2_high_e <= '0;
      inv_s2_high_ep <= '0;
      inv_s2_high_d <= '0;
      inv_s2_high_dp <= '0;
    end else if (inv_s1_load) begin
      inv_s2_low_e <= sat16(low_even_sum >>> 2);
      inv_s2_low_ep <= inv_s2_low_e;
      inv_s2_low_d <= inv_s1_low_d;
      inv_s2_low_dp <= inv_s2_low_d;
      inv_s2_high_e <= sat16(high_even_sum >>> 2);
      inv_s2_high_ep <= inv_s2_high_e;
      inv_s2_high_d <= inv_s1_high_d;
      inv_s2_high_dp <= inv_s2_high_d;
    end
  end

  // Stage 3: columns of L and H, and the column state
  // x[2k-1] = sat16(dp + ((ep + e) >> 1)) is computed as (2dp + ep + e) >> 1. The last column
  // repeats the last even sample, which gives sat16(d + e). The state is captured straight from
  // the memory.
  logic               inv_s3_valid;
  logic               inv_s3_phase_b;
  logic               inv_s3_first_step;
  logic               inv_s3_emit;
  logic               inv_s3_closing;
  logic [6:0]         inv_s3_column;
  logic signed [15:0] inv_s3_low;
  logic signed [15:0] inv_s3_high;
  logic signed [15:0] inv_s3_state_high;
  logic signed [15:0] inv_s3_state_even;
  logic signed [15:0] low_odd_d;
  logic signed [15:0] low_odd_e;
  logic signed [15:0] high_odd_d;
  logic signed [15:0] high_odd_e;
  logic signed [18:0] low_odd_sum;
  logic signed [18:0] high_odd_sum;

  assign low_odd_d = inv_s2_flush ? inv_s2_low_d : inv_s2_low_dp;
  assign low_odd_e = inv_s2_flush ? inv_s2_low_e : inv_s2_low_ep;
  assign high_odd_d = inv_s2_flush ? inv_s2_high_d : inv_s2_high_dp;
  assign high_odd_e = inv_s2_flush ? inv_s2_high_e : inv_s2_high_ep;
  assign low_odd_sum = (19'(low_odd_d) <<< 1) + 19'(low_odd_e) + 19'(inv_s2_low_e);
  assign high_odd_sum = (19'(high_odd_d) <<< 1) + 19'(high_odd_e) + 19'(inv_s2_high_e);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_s3_valid <= 1'b0;
      inv_s3_phase_b <= 1'b0;
      inv_s3_first_step <= 1'b0;
      inv_s3_emit <= 1'b0;
      inv_s3_closing <= 1'b0;
      inv_s3_column <= '0;
      inv_s3_low <= '0;
      inv_s3_high <= '0;
      inv_s3_state_high <= '0;
      inv_s3_state_even <= '0;
    end else begin
      inv_s3_valid <= inv_s2_valid;
      inv_s3_phase_b <= inv_s2_phase_b;
      inv_s3_first_step <= inv_s2_first_step;
      inv_s3_emit <= inv_s2_emit;
      inv_s3_closing <= inv_s2_closing;
      inv_s3_column <= inv_s2_column;
      inv_s3_low <= inv_s2_column[0] ? sat16(low_odd_sum >>> 1) : inv_s2_low_e;
      inv_s3_high <= inv_s2_column[0] ? sat16(high_odd_sum >>> 1) : inv_s2_high_e;
      inv_s3_state_high <= state_read_data[31:16];
      inv_s3_state_even <= state_read_data[15:0];
    end
  end

  // Stage 4: even output row
  // The same rewrite gives (4L + 1 - Hp - H) >> 2. The first row pair has no previous H, and
  // the edge rule uses its own H in its place.
  logic               inv_s4_valid;
  logic               inv_s4_phase_b;
  logic               inv_s4_emit;
  logic               inv_s4_closing;
  logic [6:0]         inv_s4_column;
  logic signed [15:0] inv_s4_even;
  logic signed [15:0] inv_s4_high;
  logic signed [15:0] inv_s4_state_high;
  logic signed [15:0] inv_s4_state_even;
  logic signed [15:0] previous_high;
  logic signed [18:0] even_sum;

  assign previous_high = inv_s3_first_step ? inv_s3_high : inv_s3_state_high;
  assign even_sum = (19'(inv_s3_low) <<< 2) + 19'sd1 - 19'(previous_high) - 19'(inv_s3_high);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_s4_valid <= 1'b0;
      inv_s4_phase_b <= 1'b0;
      inv_s4_emit <= 1'b0;
      inv_s4_closing <= 1'b0;
      inv_s4_column <= '0;
      inv_s4_even <= '0;
      inv_s4_high <= '0;
      inv_s4_state_high <= '0;
      inv_s4_state_even <= '0;
    end else begin
      inv_s4_valid <= inv_s3_valid;
      inv_s4_phase_b <= inv_s3_phase_b;
      inv_s4_emit <= inv_s3_emit;
      inv_s4_closing <= inv_s3_closing;
      inv_s4_column <= inv_s3_column;
      inv_s4_even <= sat16(even_sum >>> 2);
      inv_s4_high <= inv_s3_high;
      inv_s4_state_high <= inv_s3_state_high;
      inv_s4_state_even <= inv_s3_state_even;
    end
  end

  // Write the new column state in phase A
  assign state_write = inv_s4_valid && !inv_s4_phase_b;
  assign state_write_address = 8'(inv_s4_column);
  assign state_write_data = {inv_s4_high, inv_s4_even};

  // Stage 5: output row
  // Phase A gives the odd row between the stored and the new even row, phase B gives the
  // stored even row, and the final pass gives sat16(H + x) for the last row.
  logic               inv_s5_valid;
  logic [15:0]        inv_s5_data;
  logic               final_row;
  logic signed [15:0] odd_third;
  logic signed [18:0] odd_sum;
  logic signed [15:0] row_value;

  assign final_row = !CROP && inv_s4_closing;
  assign odd_third = final_row ? inv_s4_state_even : inv_s4_even;
  assign odd_sum = (19'(inv_s4_state_high) <<< 1) + 19'(inv_s4_state_even) + 19'(odd_third);
  assign row_value = (inv_s4_phase_b && !final_row) ? inv_s4_state_even : sat16(odd_sum >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_s5_valid <= 1'b0;
      inv_s5_data <= '0;
    end else begin
      inv_s5_valid <= inv_s4_valid && inv_s4_emit;
      inv_s5_data <= row_value;
    end
  end

  assign out_valid = inv_s5_valid;
  assign out_data = inv_s5_data;

  // Mark the tile's last pixel at level 1 only
  if (CROP) begin : g_last
    logic inv_s5_last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        inv_s5_last <= 1'b0;
      end else begin
        inv_s5_last <= inv_s4_valid && inv_s4_closing;
      end
    end

    assign out_last = inv_s5_last;
  end else begin : g_no_last
    assign out_last = 1'b0;
  end

  // Check the slot stream
  assert property (@(posedge clk) disable iff (!rst_n) !(out_last && !out_valid))
    else $error("inv_level: last pixel flag without a pixel");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(state_read && state_write && state_read_address == state_write_address))
    else $error("inv_level: column state read and written in one cycle");

endmodule
