// Level-1 first-step proof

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

  logic [80*32-1:0] contents;

  always_ff @(posedge clk) begin
    for (int column = 0; column < 80; column++) begin
      if (read && read_addr == 8'(column)) begin
        rdata <= contents[32*column +: 32];
      end
      if (write && write_addr == 8'(column)) begin
        contents[32*column +: 32] <= wdata;
      end
    end
  end

endmodule

module level1_first_step #(
  parameter logic MARK_STEP0 = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         detail_ready,
  input  logic [191:0] detail_words,
  input  logic         low_valid,
  input  logic [15:0]  low_data,
  input  logic         out_allow
);

  localparam int COLUMNS = 80;

  logic started = 1'b0;

  // Real and mutated level 1, each with its own line buffer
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

  inv_level #(.LEVEL (1), .POSITIONS (40)) u_real (
    .clk, .rst_n, .detail_ready, .detail_words, .detail_release (), .low_valid, .low_data, .low_pop (),
    .state_read (real_read), .state_read_address (real_read_address), .state_read_data (real_read_data),
    .state_write (real_write), .state_write_address (real_write_address), .state_write_data (real_write_data),
    .out_allow, .out_reserve (), .out_valid (), .out_data (), .out_last ()
  );

  sram_tp_256x32 u_real_buffer (
    .clk, .read (real_read), .read_addr (real_read_address), .rdata (real_read_data), .write (real_write),
    .write_addr (real_write_address), .wdata (real_write_data)
  );

  inv_level #(.LEVEL (1), .POSITIONS (40)) u_mutant (
    .clk, .rst_n, .detail_ready, .detail_words, .detail_release (), .low_valid, .low_data, .low_pop (),
    .state_read (mutant_read), .state_read_address (mutant_read_address), .state_read_data (mutant_read_data),
    .state_write (mutant_write), .state_write_address (mutant_write_address),
    .state_write_data (mutant_write_data), .out_allow, .out_reserve (), .out_valid (), .out_data (), .out_last ()
  );

  sram_tp_256x32 u_mutant_buffer (
    .clk, .read (mutant_read), .read_addr (mutant_read_address), .rdata (mutant_read_data),
    .write (mutant_write), .write_addr (mutant_write_address), .wdata (mutant_write_data)
  );

  // Start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Give both line buffers the same unknown content at power-up
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_real_buffer.contents == u_mutant_buffer.contents);
      assume (real_read_data == mutant_read_data);
    end
  end

  // Carry the step of each slot down the pipeline
  logic [5:0] step [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '{default: '0};
    end else begin
      step[1] <= u_real.inv_s0_step;
      step[2] <= step[1];
      step[3] <= step[2];
      step[4] <= step[3];
    end
  end

  // Mark where the two copies may hold different values
  // A column's even half differs after a step-0 write until step 1 rewrites it. The read data
  // differ after a read that only the mutant makes.
  logic [COLUMNS-1:0] dirty = '0;
  logic               read_even_differs = 1'b0;
  logic               read_high_differs = 1'b0;
  logic               s3_even_differs;
  logic               s3_high_differs;
  logic               s4_state_even_differs;
  logic               s4_state_high_differs;
  logic               s4_even_differs;
  logic               s5_differs;

  // Keep the line buffer's marks through a reset, as the line buffer keeps its content
  always_ff @(posedge clk) begin
    if (real_read) begin
      read_even_differs <= dirty[real_read_address];
      read_high_differs <= 1'b0;
    end else if (mutant_read) begin
      read_even_differs <= MARK_STEP0;
      read_high_differs <= MARK_STEP0;
    end
    if (real_write) begin
      dirty[real_write_address] <= s4_even_differs;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_even_differs <= 1'b0;
      s3_high_differs <= 1'b0;
      s4_state_even_differs <= 1'b0;
      s4_state_high_differs <= 1'b0;
      s4_even_differs <= 1'b0;
      s5_differs <= 1'b0;
    end else begin
      s3_even_differs <= read_even_differs;
      s3_high_differs <= read_high_differs;
      s4_state_even_differs <= s3_even_differs;
      s4_state_high_differs <= s3_high_differs;
      s4_even_differs <= (MARK_STEP0 && u_real.inv_s3_first_step) || s3_high_differs;
      s5_differs <= u_real.inv_s4_phase_b ? s4_state_even_differs
                                          : s4_state_even_differs || s4_state_high_differs || s4_even_differs;
    end
  end

  // Give the slot that the sequencer issues after a slot
  function automatic logic [13:0] successor(input logic [5:0] slot_step, input logic slot_phase_b,
                                            input logic [6:0] slot_column);
    if (slot_column != (slot_phase_b ? 7'd71 : 7'd79)) begin
      return {slot_step, slot_phase_b, slot_column + 7'd1};
    end else if (!slot_phase_b && slot_step >= 6'd4 && slot_step <= 6'd35) begin
      return {slot_step, 1'b1, 7'd8};
    end else begin
      return {slot_step == 6'd39 ? 6'd0 : slot_step + 6'd1, 1'b0, 7'd0};
    end
  endfunction

  // Tell whether a slot gives a pixel of the cropped window
  function automatic logic emits(input logic [13:0] position);
    return position[6:0] >= 7'd8 && position[6:0] <= 7'd71
           && (position[7] || (position[13:8] >= 6'd5 && position[13:8] <= 6'd36));
  endfunction

  // Check that each stage holds the slot issued before the one above it
  // A stage without a valid slot holds the same slot as the stage above, since the sequencer
  // moves only when it issues.
  logic [13:0] slot [0:4];
  logic        slot_valid [1:4];
  logic        slot_emit [1:4];

  always_comb begin
    slot[0] = {u_real.inv_s0_step, u_real.inv_s0_phase_b, u_real.inv_s0_column};
    slot[1] = {step[1], u_real.inv_s1_phase_b, u_real.inv_s1_column};
    slot[2] = {step[2], u_real.inv_s2_phase_b, u_real.inv_s2_column};
    slot[3] = {step[3], u_real.inv_s3_phase_b, u_real.inv_s3_column};
    slot[4] = {step[4], u_real.inv_s4_phase_b, u_real.inv_s4_column};
    slot_valid[1] = u_real.inv_s1_valid;
    slot_valid[2] = u_real.inv_s2_valid;
    slot_valid[3] = u_real.inv_s3_valid;
    slot_valid[4] = u_real.inv_s4_valid;
    slot_emit[1] = u_real.inv_s1_emit;
    slot_emit[2] = u_real.inv_s2_emit;
    slot_emit[3] = u_real.inv_s3_emit;
    slot_emit[4] = u_real.inv_s4_emit;
    if (started) begin
      for (int stage = 1; stage <= 4; stage++) begin
        assert (slot_emit[stage] == emits(slot[stage]));
        if (slot[stage][7]) begin
          assert (slot[stage][13:8] >= 6'd4 && slot[stage][13:8] <= 6'd35);
          assert (slot[stage][6:0] >= 7'd8 && slot[stage][6:0] <= 7'd71);
        end
        if (slot_valid[stage]) begin
          assert (slot[stage-1] == successor(slot[stage][13:8], slot[stage][7], slot[stage][6:0]));
        end else begin
          assert (slot[stage-1] == slot[stage]);
        end
      end
    end
  end

  // Check the real sequencer's range
  always_comb begin
    if (started) begin
      assert (u_real.inv_s0_step <= 6'd39);
      assert (u_real.inv_s0_column <= 7'd79);
      assert (u_real.inv_s1_column <= 7'd79 && u_real.inv_s2_column <= 7'd79);
      assert (u_real.inv_s3_column <= 7'd79 && u_real.inv_s4_column <= 7'd79);
      assert (step[1] <= 6'd39 && step[2] <= 6'd39 && step[3] <= 6'd39 && step[4] <= 6'd39);
      if (u_real.inv_s0_phase_b) begin
        assert (u_real.inv_s0_step >= 6'd4 && u_real.inv_s0_step <= 6'd35);
        assert (u_real.inv_s0_column >= 7'd8 && u_real.inv_s0_column <= 7'd71);
      end
      if (real_read || real_write || mutant_read) begin
        assert (real_read_address < 8'(COLUMNS) && real_write_address < 8'(COLUMNS));
      end
    end
  end

  // Check that a dirty column waits for its step-1 write
  always_comb begin
    if (started) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (dirty[column]) begin
          assert (u_real.inv_s0_step == 6'd0
                  || (u_real.inv_s0_step == 6'd1 && u_real.inv_s0_column <= 7'(column))
                  || (u_real.inv_s1_valid && step[1] == 6'd1 && u_real.inv_s1_column == 7'(column))
                  || (u_real.inv_s2_valid && step[2] == 6'd1 && u_real.inv_s2_column == 7'(column))
                  || (u_real.inv_s3_valid && step[3] == 6'd1 && u_real.inv_s3_column == 7'(column))
                  || (u_real.inv_s4_valid && step[4] == 6'd1 && u_real.inv_s4_column == 7'(column)));
        end
      end
    end
  end

  // Check that a valid slot carries a mark only from step 0 or 1
  // The read of column 79 in step 39 may see a mark when the sequencer has already wrapped to
  // step 0, so it is let through here. It is neither emitted nor does it write a marked value.
  logic read_wrap [2:4];

  always_comb begin
    read_wrap[2] = step[2] == 6'd39 && u_real.inv_s2_column == 7'd79;
    read_wrap[3] = step[3] == 6'd39 && u_real.inv_s3_column == 7'd79;
    read_wrap[4] = step[4] == 6'd39 && u_real.inv_s4_column == 7'd79;
    if (started) begin
      if (u_real.inv_s2_valid) begin
        assert (read_high_differs == (step[2] == 6'd0));
        assert (!read_even_differs || step[2] <= 6'd1 || read_wrap[2]);
      end
      if (u_real.inv_s3_valid) begin
        assert (s3_high_differs == (step[3] == 6'd0));
        assert (!s3_even_differs || step[3] <= 6'd1 || read_wrap[3]);
      end
      if (u_real.inv_s4_valid) begin
        assert (s4_state_high_differs == (step[4] == 6'd0));
        assert (!s4_state_even_differs || step[4] <= 6'd1 || read_wrap[4]);
        assert (!s4_even_differs || step[4] == 6'd0);
      end
    end
  end

  // Check that the copies agree in control and where no difference is marked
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
      assert (u_real.inv_s1_emit == u_mutant.inv_s1_emit);
      assert (u_real.inv_s1_closing == u_mutant.inv_s1_closing);
      assert (u_real.inv_s1_column == u_mutant.inv_s1_column);
      assert (u_real.inv_s1_low_s == u_mutant.inv_s1_low_s);
      assert (u_real.inv_s1_low_d == u_mutant.inv_s1_low_d);
      assert (u_real.inv_s1_high_s == u_mutant.inv_s1_high_s);
      assert (u_real.inv_s1_high_d == u_mutant.inv_s1_high_d);
      assert (u_real.inv_s2_valid == u_mutant.inv_s2_valid);
      assert (u_real.inv_s2_flush == u_mutant.inv_s2_flush);
      assert (u_real.inv_s2_phase_b == u_mutant.inv_s2_phase_b);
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
      assert (u_real.inv_s3_emit == u_mutant.inv_s3_emit);
      assert (u_real.inv_s3_closing == u_mutant.inv_s3_closing);
      assert (u_real.inv_s3_column == u_mutant.inv_s3_column);
      assert (u_real.inv_s3_low == u_mutant.inv_s3_low);
      assert (u_real.inv_s3_high == u_mutant.inv_s3_high);
      assert (u_real.inv_s4_valid == u_mutant.inv_s4_valid);
      assert (u_real.inv_s4_phase_b == u_mutant.inv_s4_phase_b);
      assert (u_real.inv_s4_emit == u_mutant.inv_s4_emit);
      assert (u_real.inv_s4_closing == u_mutant.inv_s4_closing);
      assert (u_real.inv_s4_column == u_mutant.inv_s4_column);
      assert (u_real.inv_s4_high == u_mutant.inv_s4_high);
      assert (u_real.inv_s5_valid == u_mutant.inv_s5_valid);
      assert (u_real.g_last.inv_s5_last == u_mutant.g_last.inv_s5_last);
      assert (!u_mutant.inv_s2_first_step && !u_mutant.inv_s3_first_step);
      assert (!u_real.inv_s1_valid || u_real.inv_s1_first_step == (step[1] == 6'd0));
      assert (!u_real.inv_s2_valid || u_real.inv_s2_first_step == (step[2] == 6'd0));
      assert (!u_real.inv_s3_valid || u_real.inv_s3_first_step == (step[3] == 6'd0));
      assert (s3_high_differs || u_real.inv_s3_state_high == u_mutant.inv_s3_state_high);
      assert (s3_even_differs || u_real.inv_s3_state_even == u_mutant.inv_s3_state_even);
      assert (s4_state_high_differs || u_real.inv_s4_state_high == u_mutant.inv_s4_state_high);
      assert (s4_state_even_differs || u_real.inv_s4_state_even == u_mutant.inv_s4_state_even);
      assert (s4_even_differs || u_real.inv_s4_even == u_mutant.inv_s4_even);
      assert (s5_differs || u_real.inv_s5_data == u_mutant.inv_s5_data);
      assert (read_high_differs || real_read_data[31:16] == mutant_read_data[31:16]);
      assert (read_even_differs || real_read_data[15:0] == mutant_read_data[15:0]);
      for (int column = 0; column < COLUMNS; column++) begin
        assert (u_real_buffer.contents[32*column+16 +: 16] == u_mutant_buffer.contents[32*column+16 +: 16]);
        assert (dirty[column]
                || u_real_buffer.contents[32*column +: 16] == u_mutant_buffer.contents[32*column +: 16]);
      end
    end
  end

  // Check that the mutant reads only in step 0 where the real copy does not
  always_comb begin
    if (started) begin
      assert (mutant_read == (real_read || (u_real.inv_s1_valid && step[1] == 6'd0 && !u_real.inv_s1_phase_b)));
      assert (mutant_read_address == real_read_address);
      assert (mutant_write == real_write && mutant_write_address == real_write_address);
      assert (mutant_write_data[31:16] == real_write_data[31:16]);
    end
  end

  // Check every output that leaves the level
  always_comb begin
    if (started) begin
      assert (u_real.detail_release == u_mutant.detail_release);
      assert (u_real.low_pop == u_mutant.low_pop);
      assert (u_real.out_reserve == u_mutant.out_reserve);
      assert (u_real.out_valid == u_mutant.out_valid);
      assert (u_real.out_last == u_mutant.out_last);
      assert (!u_real.out_valid || !s5_differs);
      assert (!u_real.out_valid || u_real.out_data == u_mutant.out_data);
    end
  end

endmodule
