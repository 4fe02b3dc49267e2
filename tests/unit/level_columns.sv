// Level column spread proof

// Column state as a plain register file
// It behaves as inv_column_state does, with each column's clock gate turned into an enable.
module inv_column_state #(
  parameter int COLUMNS = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  localparam int AW = $clog2(COLUMNS);

  logic [AW-1:0] read_column;
  logic [31:0]   columns [COLUMNS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_column <= '0;
      columns <= '{default: '0};
    end else begin
      if (read) begin
        read_column <= read_address[AW-1:0];
      end
      for (int column = 0; column < COLUMNS; column++) begin
        if (write && write_address == 8'(column)) begin
          columns[column] <= write_data;
        end
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (read_column == AW'(column)) begin
        read_data = columns[column];
      end
    end
  end

endmodule

// Line buffer as a register file of the 80 columns
// Like the macro, it registers the read data and holds them until the next read.
module sram_tp_256x32 (
  input  logic        clk,
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [31:0] rdata,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [31:0] wdata
);

  logic [31:0] columns [80];

  always_ff @(posedge clk) begin
    for (int column = 0; column < 80; column++) begin
      if (read && read_addr == 8'(column)) begin
        rdata <= columns[column];
      end
      if (write && write_addr == 8'(column)) begin
        columns[column] <= wdata;
      end
    end
  end

endmodule

// Level 2 or 1 fed with LL that differs only from position FIRST_POSITION on
module level_columns #(
  parameter int LEVEL = 2,
  parameter int FIRST_POSITION = 19,
  parameter int FREE_POSITION = FIRST_POSITION
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         detail_ready,
  input  logic [191:0] detail_words,
  input  logic         low_valid,
  input  logic [15:0]  low_data,
  input  logic [15:0]  mutant_low_data,
  input  logic         out_allow
);

  localparam int POSITIONS = LEVEL == 1 ? 40 : 20;
  localparam int COLUMNS = 2 * POSITIONS;
  localparam bit CROP = LEVEL == 1;
  localparam logic [5:0] LAST_POSITION = 6'(POSITIONS - 1);
  localparam logic [6:0] LAST_COLUMN = 7'(COLUMNS - 1);
  localparam logic [5:0] FINAL_STEP = CROP ? 6'd39 : 6'(POSITIONS);
  localparam logic [6:0] FIRST_COLUMN = 7'(2 * FIRST_POSITION - 1);

  logic started = 1'b0;

  // Two copies of the level, each with its own column state
  logic        real_read;
  logic [7:0]  real_read_address;
  logic [31:0] real_read_data;
  logic        real_write;
  logic [7:0]  real_write_address;
  logic [31:0] real_write_data;
  logic        mutant_read;
  logic [7:0]  mutant_read_address;
  logic [31:0] mutant_read_data;
  logic        mutant_write;
  logic [7:0]  mutant_write_address;
  logic [31:0] mutant_write_data;

  inv_level #(.LEVEL (LEVEL), .POSITIONS (POSITIONS)) u_real (
    .clk, .rst_n, .detail_ready, .detail_words, .detail_release (), .low_valid, .low_data, .low_pop (),
    .state_read (real_read), .state_read_address (real_read_address), .state_read_data (real_read_data),
    .state_write (real_write), .state_write_address (real_write_address), .state_write_data (real_write_data),
    .out_allow, .out_reserve (), .out_valid (), .out_data (), .out_last ()
  );

  inv_level #(.LEVEL (LEVEL), .POSITIONS (POSITIONS)) u_mutant (
    .clk, .rst_n, .detail_ready, .detail_words, .detail_release (), .low_valid, .low_data (mutant_low_data),
    .low_pop (), .state_read (mutant_read), .state_read_address (mutant_read_address),
    .state_read_data (mutant_read_data), .state_write (mutant_write),
    .state_write_address (mutant_write_address), .state_write_data (mutant_write_data), .out_allow,
    .out_reserve (), .out_valid (), .out_data (), .out_last ()
  );

  // Give the column whose state the read data hold
  logic [6:0] read_column;

  logic [31:0] real_columns [COLUMNS];
  logic [31:0] mutant_columns [COLUMNS];

  if (LEVEL == 1) begin : g_line_buffer
    sram_tp_256x32 u_real_state (
      .clk, .read (real_read), .read_addr (real_read_address), .rdata (real_read_data), .write (real_write),
      .write_addr (real_write_address), .wdata (real_write_data)
    );

    sram_tp_256x32 u_mutant_state (
      .clk, .read (mutant_read), .read_addr (mutant_read_address), .rdata (mutant_read_data),
      .write (mutant_write), .write_addr (mutant_write_address), .wdata (mutant_write_data)
    );

    assign real_columns = u_real_state.columns[0:COLUMNS-1];
    assign mutant_columns = u_mutant_state.columns[0:COLUMNS-1];

    // Keep the last read column, which the line buffer holds through a reset
    logic [6:0] last_read = '0;

    always_ff @(posedge clk) begin
      if (real_read) begin
        last_read <= real_read_address[6:0];
      end
    end

    assign read_column = last_read;
  end else begin : g_registers
    inv_column_state #(.COLUMNS (COLUMNS)) u_real_state (
      .clk, .rst_n, .scan_en (1'b0), .read (real_read), .read_address (real_read_address),
      .read_data (real_read_data), .write (real_write), .write_address (real_write_address),
      .write_data (real_write_data)
    );

    inv_column_state #(.COLUMNS (COLUMNS)) u_mutant_state (
      .clk, .rst_n, .scan_en (1'b0), .read (mutant_read), .read_address (mutant_read_address),
      .read_data (mutant_read_data), .write (mutant_write), .write_address (mutant_write_address),
      .write_data (mutant_write_data)
    );

    assign real_columns = u_real_state.columns;
    assign mutant_columns = u_mutant_state.columns;
    assign read_column = 7'(u_real_state.read_column);

    always_comb begin
      if (started) begin
        assert (u_real_state.read_column == u_mutant_state.read_column);
      end
    end
  end

  // Give both line buffers the same unknown content at power-up, and let LL differ only where
  // a late position is loaded
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (real_read_data == mutant_read_data);
      assume (real_columns == mutant_columns);
    end
    if (u_real.low_pop && load_position(u_real.inv_s0_column) < 6'(FREE_POSITION)) begin
      assume (mutant_low_data == low_data);
    end
  end

  // Start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Give the position that a column loads, and the last position loaded up to a column
  function automatic logic [5:0] load_position(input logic [6:0] column);
    return 6'((column + 7'd1) >> 1);
  endfunction

  function automatic logic [5:0] last_loaded(input logic [6:0] column);
    return column == LAST_COLUMN ? LAST_POSITION : load_position(column);
  endfunction

  // Track the positions held by the even-sample registers
  logic [5:0] last_position;
  logic [5:0] previous_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_position <= LAST_POSITION;
      previous_position <= LAST_POSITION - 6'd1;
    end else if (u_real.inv_s1_load) begin
      last_position <= load_position(u_real.inv_s1_column);
      previous_position <= last_position;
    end
  end

  // Carry each slot's step and the column of its state read down the pipeline
  logic [5:0] step [1:4];
  logic [6:0] state_column [3:4];
  logic       first_step_s4;
  logic [6:0] out_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '{default: '0};
      state_column <= '{default: '0};
      first_step_s4 <= 1'b0;
      out_column <= '0;
    end else begin
      step[1] <= u_real.inv_s0_step;
      step[2] <= step[1];
      step[3] <= step[2];
      step[4] <= step[3];
      state_column[3] <= read_column;
      state_column[4] <= state_column[3];
      first_step_s4 <= u_real.inv_s3_first_step;
      out_column <= u_real.inv_s4_column;
    end
  end

  // Count LL pops and pixels reserved since reset, and carry each reservation to its pixel
  logic [5:0] pops;
  logic [6:0] reserved;
  logic       reserve_delay [1:5];
  logic [6:0] reserve_column [1:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pops <= '0;
      reserved <= '0;
      reserve_delay <= '{default: '0};
      reserve_column <= '{default: '0};
    end else begin
      if (u_real.low_pop) begin
        pops <= pops == LAST_POSITION ? '0 : pops + 6'd1;
      end
      if (u_real.out_reserve) begin
        reserved <= reserved == LAST_COLUMN ? '0 : reserved + 7'd1;
      end
      reserve_delay[1] <= u_real.out_reserve;
      reserve_column[1] <= u_real.inv_s0_column;
      for (int stage = 2; stage <= 5; stage++) begin
        reserve_delay[stage] <= reserve_delay[stage-1];
        reserve_column[stage] <= reserve_column[stage-1];
      end
    end
  end

  // Check the sequencer and the flags of each stage
  logic [5:0] stage_step [0:4];
  logic       stage_valid [1:4];
  logic       stage_phase_b [0:4];
  logic       stage_first_step [1:4];
  logic       stage_emit [1:4];
  logic [6:0] stage_column [0:4];
  logic       stage_reads [1:4];

  always_comb begin
    stage_step = '{u_real.inv_s0_step, step[1], step[2], step[3], step[4]};
    stage_valid = '{u_real.inv_s1_valid, u_real.inv_s2_valid, u_real.inv_s3_valid, u_real.inv_s4_valid};
    stage_phase_b = '{u_real.inv_s0_phase_b, u_real.inv_s1_phase_b, u_real.inv_s2_phase_b, u_real.inv_s3_phase_b,
                      u_real.inv_s4_phase_b};
    stage_first_step = '{u_real.inv_s1_first_step, u_real.inv_s2_first_step, u_real.inv_s3_first_step,
                         first_step_s4};
    stage_emit = '{u_real.inv_s1_emit, u_real.inv_s2_emit, u_real.inv_s3_emit, u_real.inv_s4_emit};
    stage_column = '{u_real.inv_s0_column, u_real.inv_s1_column, u_real.inv_s2_column, u_real.inv_s3_column,
                     u_real.inv_s4_column};
    for (int stage = 1; stage <= 4; stage++) begin
      stage_reads[stage] = stage_valid[stage] && (stage_phase_b[stage] || !stage_first_step[stage]);
    end
    if (started && rst_n) begin
      for (int stage = 0; stage <= 4; stage++) begin
        assert (stage_step[stage] <= FINAL_STEP);
        assert (stage_column[stage] <= LAST_COLUMN);
        if (CROP) begin
          if (stage_phase_b[stage]) begin
            assert (stage_step[stage] >= 6'd4 && stage_step[stage] <= 6'd35);
            assert (stage_column[stage] >= 7'd8 && stage_column[stage] <= 7'd71);
          end
        end else begin
          assert (stage_step[stage] != FINAL_STEP || stage_phase_b[stage]);
        end
      end
      for (int stage = 1; stage <= 4; stage++) begin
        if (stage_valid[stage]) begin
          assert (stage_first_step[stage] == (stage_step[stage] == 6'd0));
        end
        if (CROP) begin
          assert (stage_emit[stage] == (stage_column[stage] >= 7'd8 && stage_column[stage] <= 7'd71
                                        && (stage_phase_b[stage] || (stage_step[stage] >= 6'd5
                                                                     && stage_step[stage] <= 6'd36))));
        end else begin
          assert (stage_emit[stage] == (stage_phase_b[stage] || stage_step[stage] != 6'd0));
        end
      end
      if (stage_reads[2]) begin
        assert (read_column == u_real.inv_s2_column);
      end
      if (stage_reads[3]) begin
        assert (state_column[3] == u_real.inv_s3_column);
      end
      if (stage_reads[4]) begin
        assert (state_column[4] == u_real.inv_s4_column);
      end
    end
  end

  // Check which positions the even-sample registers hold
  always_comb begin
    if (started && rst_n) begin
      assert (previous_position == (last_position == '0 ? LAST_POSITION : last_position - 6'd1));
      assert (last_position <= LAST_POSITION);
      if (u_real.inv_s2_valid && !u_real.inv_s2_phase_b) begin
        assert (last_position == last_loaded(u_real.inv_s2_column));
      end
      if (u_real.inv_s1_valid && !u_real.inv_s1_phase_b && !u_real.inv_s1_load) begin
        assert (last_position == last_loaded(u_real.inv_s1_column));
      end
      if (!(u_real.inv_s1_valid && u_real.inv_s1_load)) begin
        if (u_real.inv_s0_phase_b || u_real.inv_s0_column == '0) begin
          assert (last_position == LAST_POSITION);
        end else begin
          assert (last_position == last_loaded(u_real.inv_s0_column - 7'd1));
        end
      end
    end
  end

  // Check that LL is popped and pixels are reserved in column order, each pixel five cycles later
  always_comb begin
    if (started && rst_n) begin
      if (u_real.low_pop) begin
        assert (load_position(u_real.inv_s0_column) == pops);
      end
      if (u_real.inv_s0_phase_b || u_real.inv_s0_column == '0
          || last_loaded(u_real.inv_s0_column - 7'd1) == LAST_POSITION) begin
        assert (pops == '0);
      end else begin
        assert (pops == last_loaded(u_real.inv_s0_column - 7'd1) + 6'd1);
      end
      if (!CROP) begin
        if (u_real.inv_s0_phase_b || u_real.inv_s0_step != '0) begin
          assert (reserved == u_real.inv_s0_column);
        end else begin
          assert (reserved == '0);
        end
      end
      for (int stage = 1; stage <= 4; stage++) begin
        assert (reserve_delay[stage] == (stage_valid[stage] && stage_emit[stage]));
        assert (reserve_column[stage] == stage_column[stage]);
      end
      assert (u_real.out_valid == reserve_delay[5]);
      if (u_real.out_valid) begin
        assert (out_column == reserve_column[5]);
      end
    end
  end

  // Check that the copies agree in control, and in data outside the late columns
  always_comb begin
    if (started) begin
      assert (u_real.inv_s0_step == u_mutant.inv_s0_step);
      assert (u_real.inv_s0_phase_b == u_mutant.inv_s0_phase_b);
      assert (u_real.inv_s0_column == u_mutant.inv_s0_column);
      assert (u_real.inv_s1_valid == u_mutant.inv_s1_valid);
      assert (u_real.inv_s1_load == u_mutant.inv_s1_load);
      assert (u_real.inv_s1_first_position == u_mutant.inv_s1_first_position);
      assert (u_real.inv_s1_flush == u_mutant.inv_s1_flush);
      assert (u_real.inv_s1_phase_b == u_mutant.inv_s1_phase_b);
      assert (u_real.inv_s1_first_step == u_mutant.inv_s1_first_step);
      assert (u_real.inv_s1_emit == u_mutant.inv_s1_emit);
      assert (u_real.inv_s1_closing == u_mutant.inv_s1_closing);
      assert (u_real.inv_s1_column == u_mutant.inv_s1_column);
      assert (u_real.inv_s1_low_d == u_mutant.inv_s1_low_d);
      assert (u_real.inv_s1_high_s == u_mutant.inv_s1_high_s);
      assert (u_real.inv_s1_high_d == u_mutant.inv_s1_high_d);
      assert (u_real.inv_s2_valid == u_mutant.inv_s2_valid);
      assert (u_real.inv_s2_flush == u_mutant.inv_s2_flush);
      assert (u_real.inv_s2_phase_b == u_mutant.inv_s2_phase_b);
      assert (u_real.inv_s2_first_step == u_mutant.inv_s2_first_step);
      assert (u_real.inv_s2_emit == u_mutant.inv_s2_emit);
      assert (u_real.inv_s2_closing == u_mutant.inv_s2_closing);
      assert (u_real.inv_s2_column == u_mutant.inv_s2_column);
      assert (u_real.inv_s2_low_d == u_mutant.inv_s2_low_d);
      assert (u_real.inv_s2_low_dp == u_mutant.inv_s2_low_dp);
      assert (u_real.inv_s2_high_e == u_mutant.inv_s2_high_e);
      assert (u_real.inv_s2_high_ep == u_mutant.inv_s2_high_ep);
      assert (u_real.inv_s2_high_d == u_mutant.inv_s2_high_d);
      assert (u_real.inv_s2_high_dp == u_mutant.inv_s2_high_dp);
      assert (u_real.inv_s3_valid == u_mutant.inv_s3_valid);
      assert (u_real.inv_s3_phase_b == u_mutant.inv_s3_phase_b);
      assert (u_real.inv_s3_first_step == u_mutant.inv_s3_first_step);
      assert (u_real.inv_s3_emit == u_mutant.inv_s3_emit);
      assert (u_real.inv_s3_closing == u_mutant.inv_s3_closing);
      assert (u_real.inv_s3_column == u_mutant.inv_s3_column);
      assert (u_real.inv_s3_high == u_mutant.inv_s3_high);
      assert (u_real.inv_s3_state_high == u_mutant.inv_s3_state_high);
      assert (u_real.inv_s4_valid == u_mutant.inv_s4_valid);
      assert (u_real.inv_s4_phase_b == u_mutant.inv_s4_phase_b);
      assert (u_real.inv_s4_emit == u_mutant.inv_s4_emit);
      assert (u_real.inv_s4_closing == u_mutant.inv_s4_closing);
      assert (u_real.inv_s4_column == u_mutant.inv_s4_column);
      assert (u_real.inv_s4_high == u_mutant.inv_s4_high);
      assert (u_real.inv_s4_state_high == u_mutant.inv_s4_state_high);
      assert (u_real.inv_s5_valid == u_mutant.inv_s5_valid);
      assert (real_read_data[31:16] == mutant_read_data[31:16]);
      if (read_column < FIRST_COLUMN) begin
        assert (real_read_data[15:0] == mutant_read_data[15:0]);
      end
      if (u_real.inv_s1_valid && u_real.inv_s1_load ? load_position(u_real.inv_s1_column) < 6'(FIRST_POSITION)
                                                    : last_position < 6'(FIRST_POSITION)) begin
        assert (u_real.inv_s1_low_s == u_mutant.inv_s1_low_s);
      end
      if (last_position < 6'(FIRST_POSITION)) begin
        assert (u_real.inv_s2_low_e == u_mutant.inv_s2_low_e);
      end
      if (previous_position < 6'(FIRST_POSITION)) begin
        assert (u_real.inv_s2_low_ep == u_mutant.inv_s2_low_ep);
      end
      if (u_real.inv_s3_valid && !u_real.inv_s3_phase_b && u_real.inv_s3_column < FIRST_COLUMN) begin
        assert (u_real.inv_s3_low == u_mutant.inv_s3_low);
      end
      if (state_column[3] < FIRST_COLUMN) begin
        assert (u_real.inv_s3_state_even == u_mutant.inv_s3_state_even);
      end
      if (state_column[4] < FIRST_COLUMN) begin
        assert (u_real.inv_s4_state_even == u_mutant.inv_s4_state_even);
      end
      if (u_real.inv_s4_valid && !u_real.inv_s4_phase_b && u_real.inv_s4_column < FIRST_COLUMN) begin
        assert (u_real.inv_s4_even == u_mutant.inv_s4_even);
      end
      for (int column = 0; column < COLUMNS; column++) begin
        assert (real_columns[column][31:16] == mutant_columns[column][31:16]);
        if (7'(column) < FIRST_COLUMN) begin
          assert (real_columns[column][15:0] == mutant_columns[column][15:0]);
        end
      end
    end
  end

  // Check every output, with pixel data equal outside the late columns
  always_comb begin
    if (started) begin
      assert (u_real.detail_release == u_mutant.detail_release);
      assert (u_real.low_pop == u_mutant.low_pop);
      assert (u_real.out_reserve == u_mutant.out_reserve);
      assert (u_real.out_valid == u_mutant.out_valid);
      assert (u_real.out_last == u_mutant.out_last);
      assert (real_read == mutant_read && real_read_address == mutant_read_address);
      assert (real_write == mutant_write && real_write_address == mutant_write_address);
      assert (real_write_data[31:16] == mutant_write_data[31:16]);
      if (real_write && real_write_address < 8'(FIRST_COLUMN)) begin
        assert (real_write_data[15:0] == mutant_write_data[15:0]);
      end
      if (u_real.out_valid && out_column < FIRST_COLUMN) begin
        assert (u_real.out_data == u_mutant.out_data);
      end
      if (CROP && u_real.out_valid) begin
        assert (out_column >= 7'd8 && out_column <= 7'd71);
      end
    end
  end

endmodule
