// Level-3 flush proof

// Column state as a plain register file
// It behaves as inv_column_state does, with each column's clock gate turned into an enable.
module inv_column_state #(
  parameter int COLUMNS = 20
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

  logic [4:0]  read_column;
  logic [31:0] columns [COLUMNS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_column <= '0;
      columns <= '{default: '0};
    end else begin
      if (read) begin
        read_column <= read_address[4:0];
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
      if (read_column == 5'(column)) begin
        read_data = columns[column];
      end
    end
  end

endmodule

module level3_flush (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        detail_ready,
  input  logic [63:0] detail_words,
  input  logic        out_allow
);

  localparam int COLUMNS = 20;
  localparam logic [6:0] LAST_COLUMN = 7'd19;

  logic started = 1'b0;

  // Real and mutated level 3, each with its own column state, wired as in dwt_inv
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

  inv_level #(.LEVEL (3), .POSITIONS (10)) u_real (
    .clk, .rst_n, .detail_ready, .detail_words ({128'd0, detail_words}), .detail_release (), .low_valid (1'b1),
    .low_data (16'd0), .low_pop (), .state_read (real_read), .state_read_address (real_read_address),
    .state_read_data (real_read_data), .state_write (real_write), .state_write_address (real_write_address),
    .state_write_data (real_write_data), .out_allow, .out_reserve (), .out_valid (), .out_data (), .out_last ()
  );

  inv_column_state #(.COLUMNS (COLUMNS)) u_real_state (
    .clk, .rst_n, .scan_en (1'b0), .read (real_read), .read_address (real_read_address),
    .read_data (real_read_data), .write (real_write), .write_address (real_write_address),
    .write_data (real_write_data)
  );

  inv_level #(.LEVEL (3), .POSITIONS (10)) u_mutant (
    .clk, .rst_n, .detail_ready, .detail_words ({128'd0, detail_words}), .detail_release (), .low_valid (1'b1),
    .low_data (16'd0), .low_pop (), .state_read (mutant_read), .state_read_address (mutant_read_address),
    .state_read_data (mutant_read_data), .state_write (mutant_write),
    .state_write_address (mutant_write_address), .state_write_data (mutant_write_data), .out_allow,
    .out_reserve (), .out_valid (), .out_data (), .out_last ()
  );

  inv_column_state #(.COLUMNS (COLUMNS)) u_mutant_state (
    .clk, .rst_n, .scan_en (1'b0), .read (mutant_read), .read_address (mutant_read_address),
    .read_data (mutant_read_data), .write (mutant_write), .write_address (mutant_write_address),
    .write_data (mutant_write_data)
  );

  // Start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Carry the column of each stage's state read
  // Carry each slot's step and the column of its state read down the pipeline
  logic [5:0] step [1:4];
  logic [4:0] state_column [3:4];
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
      state_column[3] <= u_real_state.read_column;
      state_column[4] <= state_column[3];
      first_step_s4 <= u_real.inv_s3_first_step;
      out_column <= u_real.inv_s4_column;
    end
  end

  // Count the pixels reserved since reset, and carry each reservation to its pixel
  logic [4:0] reserved;
  logic       reserve_delay [1:5];
  logic [6:0] reserve_column [1:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      reserve_delay <= '{default: '0};
      reserve_column <= '{default: '0};
    end else begin
      if (u_real.out_reserve) begin
        reserved <= reserved == 5'(LAST_COLUMN) ? '0 : reserved + 5'd1;
      end
      reserve_delay[1] <= u_real.out_reserve;
      reserve_column[1] <= u_real.inv_s0_column;
      for (int stage = 2; stage <= 5; stage++) begin
        reserve_delay[stage] <= reserve_delay[stage-1];
        reserve_column[stage] <= reserve_column[stage-1];
      end
    end
  end

  // Check that pixels are reserved in column order and come out five cycles later
  always_comb begin
    if (started && rst_n) begin
      if (u_real.inv_s0_phase_b || u_real.inv_s0_step != '0) begin
        assert (7'(reserved) == u_real.inv_s0_column);
      end else begin
        assert (reserved == '0);
      end
      assert (reserve_delay[1] == (u_real.inv_s1_valid && u_real.inv_s1_emit));
      assert (reserve_delay[2] == (u_real.inv_s2_valid && u_real.inv_s2_emit));
      assert (reserve_delay[3] == (u_real.inv_s3_valid && u_real.inv_s3_emit));
      assert (reserve_delay[4] == (u_real.inv_s4_valid && u_real.inv_s4_emit));
      assert (reserve_column[1] == u_real.inv_s1_column && reserve_column[2] == u_real.inv_s2_column);
      assert (reserve_column[3] == u_real.inv_s3_column && reserve_column[4] == u_real.inv_s4_column);
      assert (u_real.out_valid == reserve_delay[5]);
      if (u_real.out_valid) begin
        assert (out_column == reserve_column[5]);
      end
    end
  end

  // Check that each stage's flags belong to its slot
  logic       stage_valid [1:4];
  logic       stage_phase_b [1:4];
  logic       stage_first_step [1:4];
  logic       stage_emit [1:4];
  logic       stage_closing [1:4];

  always_comb begin
    stage_valid = '{u_real.inv_s1_valid, u_real.inv_s2_valid, u_real.inv_s3_valid, u_real.inv_s4_valid};
    stage_phase_b = '{u_real.inv_s1_phase_b, u_real.inv_s2_phase_b, u_real.inv_s3_phase_b, u_real.inv_s4_phase_b};
    stage_first_step = '{u_real.inv_s1_first_step, u_real.inv_s2_first_step, u_real.inv_s3_first_step,
                         first_step_s4};
    stage_emit = '{u_real.inv_s1_emit, u_real.inv_s2_emit, u_real.inv_s3_emit, u_real.inv_s4_emit};
    stage_closing = '{u_real.inv_s1_closing, u_real.inv_s2_closing, u_real.inv_s3_closing,
                      u_real.inv_s4_closing};
    if (started && rst_n) begin
      for (int stage = 1; stage <= 4; stage++) begin
        assert (step[stage] <= 6'd10);
        assert (!stage_valid[stage] || stage_first_step[stage] == (step[stage] == 6'd0));
        assert (stage_emit[stage] == (stage_phase_b[stage] || step[stage] != 6'd0));
        assert (stage_closing[stage] == (step[stage] == 6'd10));
        assert (step[stage] != 6'd10 || stage_phase_b[stage]);
      end
    end
  end

  // Check the real sequencer's range
  always_comb begin
    if (started) begin
      assert (u_real.inv_s0_step <= 6'd10);
      assert (u_real.inv_s0_step != 6'd10 || u_real.inv_s0_phase_b);
      assert (u_real.inv_s0_column <= LAST_COLUMN);
      assert (u_real.inv_s1_column <= LAST_COLUMN && u_real.inv_s2_column <= LAST_COLUMN);
      assert (u_real.inv_s3_column <= LAST_COLUMN && u_real.inv_s4_column <= LAST_COLUMN);
      assert (u_real_state.read_column <= 5'(LAST_COLUMN));
      if (u_real.inv_s2_valid && (u_real.inv_s2_phase_b || !u_real.inv_s2_first_step)) begin
        assert (u_real_state.read_column == 5'(u_real.inv_s2_column));
      end
      if (u_real.inv_s3_valid && (u_real.inv_s3_phase_b || !u_real.inv_s3_first_step)) begin
        assert (state_column[3] == 5'(u_real.inv_s3_column));
      end
      if (u_real.inv_s4_valid && (u_real.inv_s4_phase_b || !first_step_s4)) begin
        assert (state_column[4] == 5'(u_real.inv_s4_column));
      end
    end
  end

  // Check that the copies agree but in column 19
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
      assert (u_real.inv_s1_low_s == u_mutant.inv_s1_low_s);
      assert (u_real.inv_s1_low_d == u_mutant.inv_s1_low_d);
      assert (u_real.inv_s1_high_s == u_mutant.inv_s1_high_s);
      assert (u_real.inv_s1_high_d == u_mutant.inv_s1_high_d);
      assert (u_real.inv_s2_valid == u_mutant.inv_s2_valid);
      assert (u_real.inv_s2_phase_b == u_mutant.inv_s2_phase_b);
      assert (u_real.inv_s2_first_step == u_mutant.inv_s2_first_step);
      assert (u_real.inv_s2_emit == u_mutant.inv_s2_emit);
      assert (u_real.inv_s2_closing == u_mutant.inv_s2_closing);
      assert (u_real.inv_s2_column == u_mutant.inv_s2_column);
      assert (u_real.inv_s2_low_e == u_mutant.inv_s2_low_e);
      assert (u_real.inv_s2_low_ep == u_mutant.inv_s2_low_ep);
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
      assert (u_real.inv_s4_valid == u_mutant.inv_s4_valid);
      assert (u_real.inv_s4_phase_b == u_mutant.inv_s4_phase_b);
      assert (u_real.inv_s4_emit == u_mutant.inv_s4_emit);
      assert (u_real.inv_s4_closing == u_mutant.inv_s4_closing);
      assert (u_real.inv_s4_column == u_mutant.inv_s4_column);
      assert (u_real.inv_s5_valid == u_mutant.inv_s5_valid);
      assert (u_real_state.read_column == u_mutant_state.read_column);
      if (u_real.inv_s3_column != LAST_COLUMN) begin
        assert (u_real.inv_s3_low == u_mutant.inv_s3_low && u_real.inv_s3_high == u_mutant.inv_s3_high);
      end
      if (state_column[3] != 5'(LAST_COLUMN)) begin
        assert (u_real.inv_s3_state_high == u_mutant.inv_s3_state_high);
        assert (u_real.inv_s3_state_even == u_mutant.inv_s3_state_even);
      end
      if (state_column[4] != 5'(LAST_COLUMN)) begin
        assert (u_real.inv_s4_state_high == u_mutant.inv_s4_state_high);
        assert (u_real.inv_s4_state_even == u_mutant.inv_s4_state_even);
      end
      if (u_real.inv_s4_valid && u_real.inv_s4_column != LAST_COLUMN) begin
        assert (u_real.inv_s4_even == u_mutant.inv_s4_even && u_real.inv_s4_high == u_mutant.inv_s4_high);
      end
      for (int column = 0; column < COLUMNS; column++) begin
        if (7'(column) != LAST_COLUMN) begin
          assert (u_real_state.columns[column] == u_mutant_state.columns[column]);
        end
      end
    end
  end

  // Check every output that leaves the level, with pixel data equal outside column 19
  always_comb begin
    if (started) begin
      assert (u_real.detail_release == u_mutant.detail_release);
      assert (u_real.low_pop == u_mutant.low_pop);
      assert (u_real.out_reserve == u_mutant.out_reserve);
      assert (u_real.out_valid == u_mutant.out_valid);
      assert (u_real.out_last == u_mutant.out_last);
      assert (real_write == mutant_write && real_write_address == mutant_write_address);
      if (real_write && real_write_address != 8'(LAST_COLUMN)) begin
        assert (real_write_data == mutant_write_data);
      end
      if (u_real.out_valid && out_column != LAST_COLUMN) begin
        assert (u_real.out_data == u_mutant.out_data);
      end
    end
  end

endmodule
