// Forward wavelet engine

module dwt_fwd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        z_valid,
  input  logic [12:0] z_data,
  input  logic        z_start,
  input  logic        z_pass,
  input  logic        z_bypass,
  output logic        word_valid,
  output logic [10:0] word_addr,
  output logic [63:0] word_data,
  output logic [1:0]  word_level,
  output logic [3:0]  word_band,
  output logic        word_pass,
  output logic        word_bypass,
  output logic        window_done,
  output logic        done_pass,
  input  logic        test_rst_n,
  input  mem_test_pkg::test_bus_t test_bus,
  output logic        test_fail
);

  localparam logic [10:0] L1_LAST_ADDRESS = 11'd1199;
  localparam logic [10:0] L2_FIRST_ADDRESS = 11'd1200;
  localparam logic [10:0] L2_LAST_ADDRESS = 11'd1499;
  localparam logic [10:0] L3_FIRST_ADDRESS = 11'd1500;
  localparam logic [10:0] L3_LAST_ADDRESS = 11'd1599;

  logic               window_pass;
  logic               window_bypass;

  logic [6:0]         read_column;
  logic [31:0]        line_rdata;
  logic               fwd_l1_s0_valid;
  logic [12:0]        fwd_l1_s0_sample;
  logic               fwd_l1_s1_valid;
  logic [12:0]        fwd_l1_s1_sample;
  logic [31:0]        fwd_l1_s1_state;

  logic               l1_window_first;
  logic [6:0]         l1_predict_column;
  logic [14:0]        l1_predict_next;
  logic               l1_update_valid;
  logic [16:0]        l1_update_next;
  logic [16:0]        fwd_l1_s2_update;
  logic [14:0]        fwd_l1_s2_predict;
  logic [6:0]         fwd_l1_s2_column;
  logic               l1_valid;
  logic signed [15:0] l1_ll;
  logic signed [15:0] l1_hl;
  logic signed [15:0] l1_lh;
  logic signed [15:0] l1_hh;

  logic               l2_window_first;
  logic [17:0]        l2_predict_state;
  logic [17:0]        l2_predict_next;
  logic [17:0]        l2_predict_last;
  logic               l2_update_valid;
  logic [18:0]        l2_update_state;
  logic [18:0]        l2_update_next;
  logic               l2_valid;
  logic signed [15:0] l2_ll;
  logic signed [15:0] l2_hl;
  logic signed [15:0] l2_lh;
  logic signed [15:0] l2_hh;

  logic               l3_window_first;
  logic [17:0]        l3_predict_state;
  logic [17:0]        l3_predict_next;
  logic [17:0]        l3_predict_last;
  logic               l3_update_valid;
  logic [18:0]        l3_update_state;
  logic [18:0]        l3_update_next;
  logic               l3_valid;
  logic signed [15:0] l3_ll;
  logic signed [15:0] l3_hl;
  logic signed [15:0] l3_lh;
  logic signed [15:0] l3_hh;

  logic [1:0]         l1_lane;
  logic               l1_complete;
  logic [1:0]         l1_band;
  logic [3:0]         l1_lane_load;
  logic [3:0]         l1_lane_clk;
  logic [63:0]        l1_word;
  logic [10:0]        l1_address;

  logic [1:0]         l2_lane;
  logic               l2_complete;
  logic [2:0]         l2_lane_load;
  logic [2:0]         l2_lane_clk;
  logic               l2_out_clk;
  logic [63:0]        l2_out_hl;
  logic [63:0]        l2_out_lh;
  logic [63:0]        l2_out_hh;
  logic               l2_full;
  logic [1:0]         l2_band;
  logic [63:0]        l2_word;
  logic [10:0]        l2_address;

  logic               l3_word_clk;
  logic [63:0]        l3_word;
  logic               l3_full;
  logic [10:0]        l3_address;

  logic               l1_select;
  logic               l2_select;
  logic               l3_select;

  // Latch the pass of the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pass <= 1'b0;
      window_bypass <= 1'b0;
    end else if (z_valid && z_start) begin
      window_pass <= z_pass;
      window_bypass <= z_bypass;
    end
  end

  // Read the column state as the pixel arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_column <= '0;
    end else if (z_valid) begin
      if (read_column == 7'd79) begin
        read_column <= '0;
      end else begin
        read_column <= read_column + 1'b1;
      end
    end
  end

  sram_tp_256x32 u_line_buffer (
    .clk        (clk),
    .read       (z_valid),
    .read_addr  ({1'b0, read_column}),
    .rdata      (line_rdata),
    .write      (l1_update_valid),
    .write_addr ({1'b0, fwd_l1_s2_column}),
    .wdata      ({l1_update_next, fwd_l1_s2_predict}),
    .test_rst_n (test_rst_n),
    .test_bus   (test_bus),
    .test_fail  (test_fail)
  );

  // Carry the pixel while the line buffer reads
  // The read data is captured with no logic in front, because the macro's clock-to-output
  // takes most of the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_l1_s0_valid <= 1'b0;
      fwd_l1_s0_sample <= '0;
      fwd_l1_s1_valid <= 1'b0;
      fwd_l1_s1_sample <= '0;
      fwd_l1_s1_state <= '0;
    end else begin
      fwd_l1_s0_valid <= z_valid;
      fwd_l1_s0_sample <= z_data;
      fwd_l1_s1_valid <= fwd_l1_s0_valid;
      fwd_l1_s1_sample <= fwd_l1_s0_sample;
      fwd_l1_s1_state <= line_rdata;
    end
  end

  // Level 1 on the stabilized window
  // Its values stay inside 16 bits for any 13-bit input, so it does without saturation.
  fwd_level #(
    .COLUMNS       (80),
    .SAMPLE_WIDTH  (14),
    .PREDICT_WIDTH (15),
    .LOW_WIDTH     (15),
    .HIGH_WIDTH    (14),
    .SATURATE      (1'b0)
  ) u_level1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .predict_valid  (fwd_l1_s1_valid),
    .predict_sample ({1'b0, fwd_l1_s1_sample}),
    .predict_state  (fwd_l1_s1_state[14:0]),
    .window_first   (l1_window_first),
    .predict_column (l1_predict_column),
    .predict_next   (l1_predict_next),
    .update_valid   (l1_update_valid),
    .update_state   (fwd_l1_s2_update),
    .update_sample  (fwd_l1_s2_predict[13:0]),
    .update_next    (l1_update_next),
    .position_valid (l1_valid),
    .position_ll    (l1_ll),
    .position_hl    (l1_hl),
    .position_lh    (l1_lh),
    .position_hh    (l1_hh)
  );

  // Hold the column word for the update stage, which writes it back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_l1_s2_update <= '0;
      fwd_l1_s2_predict <= '0;
      fwd_l1_s2_column <= '0;
    end else begin
      fwd_l1_s2_update <= fwd_l1_s1_state[31:15];
      fwd_l1_s2_predict <= l1_predict_next;
      fwd_l1_s2_column <= l1_predict_column;
    end
  end

  // Level 2 on LL1
  // The predict terms shift in the predict stage and the update terms one cycle later in the
  // update stage, so each array reads its head and writes its tail in the same cycle. The
  // update stage takes the even sample from the predict term it has just written.
  fwd_column_state #(
    .COLUMNS (40),
    .WIDTH   (18)
  ) u_level2_predict_state (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .shift    (l1_valid),
    .shift_in (l2_predict_next),
    .head     (l2_predict_state),
    .tail     (l2_predict_last)
  );

  fwd_column_state #(
    .COLUMNS (40),
    .WIDTH   (19)
  ) u_level2_update_state (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .shift    (l2_update_valid),
    .shift_in (l2_update_next),
    .head     (l2_update_state),
    .tail     ()
  );

  fwd_level #(
    .COLUMNS       (40),
    .SAMPLE_WIDTH  (16),
    .PREDICT_WIDTH (18),
    .LOW_WIDTH     (16),
    .HIGH_WIDTH    (16),
    .SATURATE      (1'b1)
  ) u_level2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .predict_valid  (l1_valid),
    .predict_sample (l1_ll),
    .predict_state  (l2_predict_state),
    .window_first   (l2_window_first),
    .predict_column (),
    .predict_next   (l2_predict_next),
    .update_valid   (l2_update_valid),
    .update_state   (l2_update_state),
    .update_sample  (l2_predict_last[15:0]),
    .update_next    (l2_update_next),
    .position_valid (l2_valid),
    .position_ll    (l2_ll),
    .position_hl    (l2_hl),
    .position_lh    (l2_lh),
    .position_hh    (l2_hh)
  );

  // Level 3 on LL2
  fwd_column_state #(
    .COLUMNS (20),
    .WIDTH   (18)
  ) u_level3_predict_state (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .shift    (l2_valid),
    .shift_in (l3_predict_next),
    .head     (l3_predict_state),
    .tail     (l3_predict_last)
  );

  fwd_column_state #(
    .COLUMNS (20),
    .WIDTH   (19)
  ) u_level3_update_state (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .shift    (l3_update_valid),
    .shift_in (l3_update_next),
    .head     (l3_update_state),
    .tail     ()
  );

  fwd_level #(
    .COLUMNS       (20),
    .SAMPLE_WIDTH  (16),
    .PREDICT_WIDTH (18),
    .LOW_WIDTH     (16),
    .HIGH_WIDTH    (16),
    .SATURATE      (1'b1)
  ) u_level3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .predict_valid  (l2_valid),
    .predict_sample (l2_ll),
    .predict_state  (l3_predict_state),
    .window_first   (l3_window_first),
    .predict_column (),
    .predict_next   (l3_predict_next),
    .update_valid   (l3_update_valid),
    .update_state   (l3_update_state),
    .update_sample  (l3_predict_last[15:0]),
    .update_next    (l3_update_next),
    .position_valid (l3_valid),
    .position_ll    (l3_ll),
    .position_hl    (l3_hl),
    .position_lh    (l3_lh),
    .position_hh    (l3_hh)
  );

  // Gather level 1 four positions a word
  // The merge sends the three words in the three cycles from the fourth position on, reading
  // the gather directly. The next position comes two cycles after the fourth at the earliest,
  // so lane 0 changes only after the last word has been taken.
  assign l1_complete = l1_valid && (l1_lane == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_lane <= '0;
    end else if (l1_valid) begin
      l1_lane <= l1_lane + 1'b1;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_l1_lane
    logic [15:0] lh;
    logic [15:0] hh;

    assign l1_lane_load[lane] = l1_valid && (l1_lane == 2'(lane));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (l1_lane_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (l1_lane_clk[lane])
    );

    always_ff @(posedge l1_lane_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        lh <= '0;
        hh <= '0;
      end else begin
        lh <= l1_lh;
        hh <= l1_hh;
      end
    end
  end

  // Keep HL of the first three lanes only, the fourth goes out as it arrives
  for (genvar lane = 0; lane < 3; lane++) begin : g_l1_hl
    logic [15:0] hl;

    always_ff @(posedge l1_lane_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        hl <= '0;
      end else begin
        hl <= l1_hl;
      end
    end
  end

  // Step through the three bands of a level-1 group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_band <= '0;
    end else if (l1_select) begin
      if (l1_band == 2'd2) begin
        l1_band <= '0;
      end else begin
        l1_band <= l1_band + 1'b1;
      end
    end
  end

  always_comb begin
    case (l1_band)
      2'd0: l1_word = {l1_hl, g_l1_hl[2].hl, g_l1_hl[1].hl, g_l1_hl[0].hl};
      2'd1: l1_word = {g_l1_lane[3].lh, g_l1_lane[2].lh, g_l1_lane[1].lh, g_l1_lane[0].lh};
      default: l1_word = {g_l1_lane[3].hh, g_l1_lane[2].hh, g_l1_lane[1].hh, g_l1_lane[0].hh};
    endcase
  end

  // Gather level 2 and hand each group to its output words
  assign l2_complete = l2_valid && (l2_lane == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_lane <= '0;
    end else if (l2_valid) begin
      l2_lane <= l2_lane + 1'b1;
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_l2_lane
    logic [15:0] hl;
    logic [15:0] lh;
    logic [15:0] hh;

    assign l2_lane_load[lane] = l2_valid && (l2_lane == 2'(lane));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (l2_lane_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (l2_lane_clk[lane])
    );

    always_ff @(posedge l2_lane_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        hl <= '0;
        lh <= '0;
        hh <= '0;
      end else begin
        hl <= l2_hl;
        lh <= l2_lh;
        hh <= l2_hh;
      end
    end
  end

  clock_gate u_l2_out_gate (
    .clk         (clk),
    .enable      (l2_complete),
    .test_enable (scan_en),
    .gated_clk   (l2_out_clk)
  );

  always_ff @(posedge l2_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_out_hl <= '0;
      l2_out_lh <= '0;
      l2_out_hh <= '0;
    end else begin
      l2_out_hl <= {l2_hl, g_l2_lane[2].hl, g_l2_lane[1].hl, g_l2_lane[0].hl};
      l2_out_lh <= {l2_lh, g_l2_lane[2].lh, g_l2_lane[1].lh, g_l2_lane[0].lh};
      l2_out_hh <= {l2_hh, g_l2_lane[2].hh, g_l2_lane[1].hh, g_l2_lane[0].hh};
    end
  end

  // Track the level-2 words still to send
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_full <= 1'b0;
      l2_band <= '0;
    end else if (l2_complete) begin
      l2_full <= 1'b1;
      l2_band <= '0;
    end else if (l2_select) begin
      if (l2_band == 2'd2) begin
        l2_full <= 1'b0;
        l2_band <= '0;
      end else begin
        l2_band <= l2_band + 1'b1;
      end
    end
  end

  always_comb begin
    case (l2_band)
      2'd0: l2_word = l2_out_hl;
      2'd1: l2_word = l2_out_lh;
      default: l2_word = l2_out_hh;
    endcase
  end

  // Hold a level-3 position as one word
  // One word is enough. Level-3 positions come at least 8 cycles apart, in which levels 1 and
  // 2 take at most 7 slots, except positions 8 and 9 of a row, which can come on consecutive
  // cycles. Level 2's last group of that row is sent by then, because level 3 trails
  // level 2 by 4 cycles, and level 1's burst is over.
  clock_gate u_l3_word_gate (
    .clk         (clk),
    .enable      (l3_valid),
    .test_enable (scan_en),
    .gated_clk   (l3_word_clk)
  );

  always_ff @(posedge l3_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      l3_word <= '0;
    end else begin
      l3_word <= {l3_hh, l3_lh, l3_hl, l3_ll};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l3_full <= 1'b0;
    end else if (l3_valid) begin
      l3_full <= 1'b1;
    end else if (l3_select) begin
      l3_full <= 1'b0;
    end
  end

  // Merge the levels, finest first
  assign l1_select = l1_complete || (l1_band != 2'd0);
  assign l2_select = !l1_select && l2_full;
  assign l3_select = !l1_select && !l2_full && l3_full;

  // Count home addresses per level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_address <= '0;
      l2_address <= L2_FIRST_ADDRESS;
      l3_address <= L3_FIRST_ADDRESS;
    end else begin
      if (l1_select) begin
        if (l1_address == L1_LAST_ADDRESS) begin
          l1_address <= '0;
        end else begin
          l1_address <= l1_address + 1'b1;
        end
      end
      if (l2_select) begin
        if (l2_address == L2_LAST_ADDRESS) begin
          l2_address <= L2_FIRST_ADDRESS;
        end else begin
          l2_address <= l2_address + 1'b1;
        end
      end
      if (l3_select) begin
        if (l3_address == L3_LAST_ADDRESS) begin
          l3_address <= L3_FIRST_ADDRESS;
        end else begin
          l3_address <= l3_address + 1'b1;
        end
      end
    end
  end

  // Register the word stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_addr <= '0;
      word_data <= '0;
      word_level <= '0;
      word_band <= '0;
      window_done <= 1'b0;
    end else begin
      word_valid <= l1_select || l2_select || l3_select;
      window_done <= word_valid && (word_addr == L3_LAST_ADDRESS);
      if (l1_select) begin
        word_addr <= l1_address;
        word_data <= l1_word;
        word_level <= 2'd1;
        word_band <= {2'b00, l1_band};
      end else if (l2_select) begin
        word_addr <= l2_address;
        word_data <= l2_word;
        word_level <= 2'd2;
        word_band <= 4'd3 + {2'b00, l2_band};
      end else begin
        word_addr <= l3_address;
        word_data <= l3_word;
        word_level <= 2'd3;
        word_band <= 4'd6;
      end
    end
  end

  // Take the pass of a window with its first word
  // Level 1 always sends the first word, long after the window's own start and long before
  // the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pass <= 1'b0;
      word_bypass <= 1'b0;
    end else if (l1_complete && (l1_address == '0)) begin
      word_pass <= window_pass;
      word_bypass <= window_bypass;
    end
  end

  assign done_pass = word_pass;

  // Check framing, gathers and window order
  a_window_start: assert property (@(posedge clk) disable iff (!rst_n)
    !fwd_l1_s1_valid || (l1_window_first == $past(z_start, 2)));

  a_line_buffer_ports: assert property (@(posedge clk) disable iff (!rst_n)
    !(z_valid && l1_update_valid) || (read_column != fwd_l1_s2_column));

  a_level2_start: assert property (@(posedge clk) disable iff (!rst_n)
    !(l1_valid && l2_window_first) || ((l1_lane == 2'd0) && (l1_address == '0)));

  a_level3_start: assert property (@(posedge clk) disable iff (!rst_n)
    !(l2_valid && l3_window_first) || ((l2_lane == 2'd0) && (l2_address == L2_FIRST_ADDRESS)));

  a_l1_gather_kept: assert property (@(posedge clk) disable iff (!rst_n)
    !l1_valid || (l1_band != 2'd1));

  a_l1_burst_free: assert property (@(posedge clk) disable iff (!rst_n)
    !l1_complete || (l1_band == 2'd0));

  a_l2_gather_kept: assert property (@(posedge clk) disable iff (!rst_n)
    !l2_complete || !l2_full || (l2_select && (l2_band == 2'd2)));

  a_l3_word_kept: assert property (@(posedge clk) disable iff (!rst_n)
    !l3_valid || !l3_full || l3_select);

  a_window_order: assert property (@(posedge clk) disable iff (!rst_n)
    !(l1_complete && (l1_address == '0))
    || ((l2_address == L2_FIRST_ADDRESS) && (l3_address == L3_FIRST_ADDRESS) && !l2_full
        && !l3_full));

  a_window_last: assert property (@(posedge clk) disable iff (!rst_n)
    !(l3_select && (l3_address == L3_LAST_ADDRESS))
    || ((l1_address == '0) && (l1_band == 2'd0) && (l2_address == L2_FIRST_ADDRESS) && !l2_full));

endmodule
