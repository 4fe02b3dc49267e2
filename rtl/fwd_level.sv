// Forward transform level

module fwd_level #(
  parameter int  COLUMNS = 40,
  parameter int  SAMPLE_WIDTH = 16,
  parameter int  PREDICT_WIDTH = 18,
  parameter int  LOW_WIDTH = 16,
  parameter int  HIGH_WIDTH = 16,
  parameter bit  SATURATE = 1'b1,
  localparam int INDEX_WIDTH = $clog2(COLUMNS),
  localparam int UPDATE_WIDTH = SAMPLE_WIDTH + 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            predict_valid,
  input  logic signed [SAMPLE_WIDTH-1:0]  predict_sample,
  input  logic signed [PREDICT_WIDTH-1:0] predict_state,
  output logic                            window_first,
  output logic [INDEX_WIDTH-1:0]          predict_column,
  output logic signed [PREDICT_WIDTH-1:0] predict_next,
  output logic                            update_valid,
  input  logic signed [UPDATE_WIDTH-1:0]  update_state,
  input  logic signed [SAMPLE_WIDTH-1:0]  update_sample,
  output logic signed [UPDATE_WIDTH-1:0]  update_next,
  output logic                            position_valid,
  output logic signed [15:0]              position_ll,
  output logic signed [15:0]              position_hl,
  output logic signed [15:0]              position_lh,
  output logic signed [15:0]              position_hh
);

  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(COLUMNS - 1);
  localparam logic [INDEX_WIDTH-1:0] MIRROR_INDEX = INDEX_WIDTH'(2);

  logic [INDEX_WIDTH-1:0]         column_count;
  logic [INDEX_WIDTH-1:0]         row_count;
  logic                           down_first;
  logic                           down_odd;
  logic                           down_last;
  logic                           down_mirror;
  logic                           across_first;
  logic                           across_odd;
  logic                           across_last;
  logic                           across_mirror;
  logic signed [HIGH_WIDTH-1:0]   column_high;
  logic signed [LOW_WIDTH-1:0]    column_low;
  logic signed [UPDATE_WIDTH-1:0] column_next_update;

  logic                           fwd_column_valid;
  logic signed [HIGH_WIDTH-1:0]   fwd_column_high;
  logic                           fwd_column_first;
  logic                           fwd_column_odd;
  logic                           fwd_column_mirror;
  logic                           fwd_column_emit;
  logic                           fwd_column_across_first;
  logic                           fwd_column_across_odd;
  logic                           fwd_column_across_last;
  logic                           fwd_column_across_mirror;

  logic                           fwd_vertical_valid;
  logic signed [LOW_WIDTH-1:0]    fwd_vertical_low;
  logic signed [HIGH_WIDTH-1:0]   fwd_vertical_high;
  logic                           fwd_vertical_first;
  logic                           fwd_vertical_odd;
  logic                           fwd_vertical_last;
  logic                           fwd_vertical_mirror;

  logic                           predict_load;
  logic                           predict_clk;
  logic signed [LOW_WIDTH+1:0]    low_predict;
  logic signed [HIGH_WIDTH+1:0]   high_predict;
  logic signed [LOW_WIDTH+1:0]    low_next_predict;
  logic signed [HIGH_WIDTH+1:0]   high_next_predict;
  logic signed [15:0]             row_hl;
  logic signed [15:0]             row_hh;

  logic                           fwd_row_emit;
  logic                           fwd_row_load;
  logic                           fwd_row_first;
  logic                           fwd_row_mirror;
  logic signed [15:0]             fwd_row_hl;
  logic signed [15:0]             fwd_row_hh;

  logic                           update_clk;
  logic signed [LOW_WIDTH+2:0]    low_update;
  logic signed [HIGH_WIDTH+2:0]   high_update;
  logic signed [LOW_WIDTH+2:0]    low_next_update;
  logic signed [HIGH_WIDTH+2:0]   high_next_update;
  logic signed [15:0]             row_ll;
  logic signed [15:0]             row_lh;

  // Count samples in raster order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_count <= '0;
      row_count <= '0;
    end else if (predict_valid) begin
      if (column_count == LAST_INDEX) begin
        column_count <= '0;
        if (row_count == LAST_INDEX) begin
          row_count <= '0;
        end else begin
          row_count <= row_count + 1'b1;
        end
      end else begin
        column_count <= column_count + 1'b1;
      end
    end
  end

  // Place the sample down its column and across its row
  assign down_first = (row_count == '0);
  assign down_last = (row_count == LAST_INDEX);
  assign down_odd = row_count[0] && !down_last;
  assign down_mirror = (row_count == MIRROR_INDEX);
  assign across_first = (column_count == '0);
  assign across_last = (column_count == LAST_INDEX);
  assign across_odd = column_count[0] && !across_last;
  assign across_mirror = (column_count == MIRROR_INDEX);
  assign window_first = down_first && across_first;
  assign predict_column = column_count;

  // Predict down the column
  fwd_predict #(
    .SAMPLE_WIDTH  (SAMPLE_WIDTH),
    .PREDICT_WIDTH (PREDICT_WIDTH),
    .HIGH_WIDTH    (HIGH_WIDTH),
    .SATURATE      (SATURATE)
  ) u_column_predict (
    .sample       (predict_sample),
    .predict      (predict_state),
    .odd          (down_odd),
    .last         (down_last),
    .high         (column_high),
    .next_predict (predict_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_column_valid <= 1'b0;
      fwd_column_high <= '0;
      fwd_column_first <= 1'b0;
      fwd_column_odd <= 1'b0;
      fwd_column_mirror <= 1'b0;
      fwd_column_emit <= 1'b0;
      fwd_column_across_first <= 1'b0;
      fwd_column_across_odd <= 1'b0;
      fwd_column_across_last <= 1'b0;
      fwd_column_across_mirror <= 1'b0;
    end else begin
      fwd_column_valid <= predict_valid;
      fwd_column_high <= column_high;
      fwd_column_first <= down_first;
      fwd_column_odd <= down_odd;
      fwd_column_mirror <= down_mirror;
      fwd_column_emit <= !down_first && !down_odd;
      fwd_column_across_first <= across_first;
      fwd_column_across_odd <= across_odd;
      fwd_column_across_last <= across_last;
      fwd_column_across_mirror <= across_mirror;
    end
  end

  // Update down the column
  // An odd row passes the update term through, and the last row's word is never read again.
  assign update_valid = fwd_column_valid;

  fwd_update #(
    .SAMPLE_WIDTH (SAMPLE_WIDTH),
    .HIGH_WIDTH   (HIGH_WIDTH),
    .LOW_WIDTH    (LOW_WIDTH),
    .SATURATE     (SATURATE)
  ) u_column_update (
    .update      (update_state),
    .high        (fwd_column_high),
    .sample      (update_sample),
    .first       (fwd_column_first),
    .mirror      (fwd_column_mirror),
    .low         (column_low),
    .next_update (column_next_update)
  );

  assign update_next = fwd_column_odd ? update_state : column_next_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_vertical_valid <= 1'b0;
      fwd_vertical_low <= '0;
      fwd_vertical_high <= '0;
      fwd_vertical_first <= 1'b0;
      fwd_vertical_odd <= 1'b0;
      fwd_vertical_last <= 1'b0;
      fwd_vertical_mirror <= 1'b0;
    end else begin
      fwd_vertical_valid <= fwd_column_valid && fwd_column_emit;
      fwd_vertical_low <= column_low;
      fwd_vertical_high <= fwd_column_high;
      fwd_vertical_first <= fwd_column_across_first;
      fwd_vertical_odd <= fwd_column_across_odd;
      fwd_vertical_last <= fwd_column_across_last;
      fwd_vertical_mirror <= fwd_column_across_mirror;
    end
  end

  // Predict along the row of both vertical bands
  fwd_predict #(
    .SAMPLE_WIDTH  (LOW_WIDTH),
    .PREDICT_WIDTH (LOW_WIDTH + 2),
    .HIGH_WIDTH    (16),
    .SATURATE      (SATURATE)
  ) u_low_predict (
    .sample       (fwd_vertical_low),
    .predict      (low_predict),
    .odd          (fwd_vertical_odd),
    .last         (fwd_vertical_last),
    .high         (row_hl),
    .next_predict (low_next_predict)
  );

  fwd_predict #(
    .SAMPLE_WIDTH  (HIGH_WIDTH),
    .PREDICT_WIDTH (HIGH_WIDTH + 2),
    .HIGH_WIDTH    (16),
    .SATURATE      (SATURATE)
  ) u_high_predict (
    .sample       (fwd_vertical_high),
    .predict      (high_predict),
    .odd          (fwd_vertical_odd),
    .last         (fwd_vertical_last),
    .high         (row_hh),
    .next_predict (high_next_predict)
  );

  assign predict_load = fwd_vertical_valid && !fwd_vertical_last;

  clock_gate u_predict_gate (
    .clk         (clk),
    .enable      (predict_load),
    .test_enable (scan_en),
    .gated_clk   (predict_clk)
  );

  always_ff @(posedge predict_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_predict <= '0;
      high_predict <= '0;
    end else begin
      low_predict <= low_next_predict;
      high_predict <= high_next_predict;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_row_emit <= 1'b0;
      fwd_row_load <= 1'b0;
      fwd_row_first <= 1'b0;
      fwd_row_mirror <= 1'b0;
      fwd_row_hl <= '0;
      fwd_row_hh <= '0;
    end else begin
      fwd_row_emit <= fwd_vertical_valid && !fwd_vertical_first && !fwd_vertical_odd;
      fwd_row_load <= fwd_vertical_valid && !fwd_vertical_odd && !fwd_vertical_last;
      fwd_row_first <= fwd_vertical_first;
      fwd_row_mirror <= fwd_vertical_mirror;
      fwd_row_hl <= row_hl;
      fwd_row_hh <= row_hh;
    end
  end

  // Update along the row
  // The predict registers took the even sample one cycle earlier, and the next sample can
  // change them only at the end of this cycle. The last sample of a row follows the one
  // before it by at least one cycle, so it finds the update term already advanced.
  fwd_update #(
    .SAMPLE_WIDTH (LOW_WIDTH),
    .HIGH_WIDTH   (16),
    .LOW_WIDTH    (16),
    .SATURATE     (SATURATE)
  ) u_low_update (
    .update      (low_update),
    .high        (fwd_row_hl),
    .sample      (low_predict[LOW_WIDTH-1:0]),
    .first       (fwd_row_first),
    .mirror      (fwd_row_mirror),
    .low         (row_ll),
    .next_update (low_next_update)
  );

  fwd_update #(
    .SAMPLE_WIDTH (HIGH_WIDTH),
    .HIGH_WIDTH   (16),
    .LOW_WIDTH    (16),
    .SATURATE     (SATURATE)
  ) u_high_update (
    .update      (high_update),
    .high        (fwd_row_hh),
    .sample      (high_predict[HIGH_WIDTH-1:0]),
    .first       (fwd_row_first),
    .mirror      (fwd_row_mirror),
    .low         (row_lh),
    .next_update (high_next_update)
  );

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (fwd_row_load),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_update <= '0;
      high_update <= '0;
    end else begin
      low_update <= low_next_update;
      high_update <= high_next_update;
    end
  end

  // Register the position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      position_ll <= '0;
      position_hl <= '0;
      position_lh <= '0;
      position_hh <= '0;
    end else begin
      position_valid <= fwd_row_emit;
      position_ll <= row_ll;
      position_hl <= fwd_row_hl;
      position_lh <= row_lh;
      position_hh <= fwd_row_hh;
    end
  end

endmodule
