// Write-back queue level shift proof of the 130 MHz grade

// Leave each bank's read data to the proof script, which makes it free
// The proof ties the mutant's read data to the real copy's and checks that both copies drive
// their banks alike, so a free value stands for any bank content.
module sram_sp_512x64 #(
  parameter bit READ_REGISTER = 1'b0
) (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  logic        test_rst_n,
  input  mem_test_pkg::test_bus_t test_bus,
  output logic        test_fail
);

endmodule

module queue_level_shift_fast #(
  parameter int QUEUE_LIMIT = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [10:0] word_addr,
  input  logic [63:0] word_data,
  input  logic [1:0]  word_level,
  input  logic [3:0]  word_band,
  input  logic        word_pass,
  input  logic        word_bypass,
  input  logic        cur_start,
  input  logic        blend_out_valid,
  input  logic [63:0] blend_out_data,
  input  logic [10:0] blend_out_addr,
  input  logic [1:0]  blend_out_level,
  input  logic        blend_out_pass,
  input  logic        inv_req,
  input  logic [10:0] inv_addr,
  input  logic [1:0]  inv_tag
);

  logic started = 1'b0;

  // Real and mutated memory on the same inputs
  coef_mem u_real (
    .clk, .rst_n, .word_valid, .word_addr, .word_data, .word_level, .word_band, .word_pass, .word_bypass,
    .cur_start, .blend_in_valid (), .blend_in_cur (), .blend_in_ref (), .blend_in_band (),
    .blend_in_bypass (), .blend_in_addr (), .blend_in_level (), .blend_in_pass (), .blend_out_valid,
    .blend_out_data, .blend_out_addr, .blend_out_level, .blend_out_pass, .inv_req, .inv_addr, .inv_tag,
    .inv_gnt (), .inv_rvalid (), .inv_rdata (), .inv_rtag (), .inv_drained (), .inv_l1_rows (),
    .test_rst_n (rst_n), .test_bus ('0), .test_fail ()
  );

  coef_mem_mutant u_mutant (
    .clk, .rst_n, .word_valid, .word_addr, .word_data, .word_level, .word_band, .word_pass, .word_bypass,
    .cur_start, .blend_in_valid (), .blend_in_cur (), .blend_in_ref (), .blend_in_band (),
    .blend_in_bypass (), .blend_in_addr (), .blend_in_level (), .blend_in_pass (), .blend_out_valid,
    .blend_out_data, .blend_out_addr, .blend_out_level, .blend_out_pass, .inv_req, .inv_addr, .inv_tag,
    .inv_gnt (), .inv_rvalid (), .inv_rdata (), .inv_rtag (), .inv_drained (), .inv_l1_rows (),
    .test_rst_n (rst_n), .test_bus ('0), .test_fail ()
  );

  // Start in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Keep to the premise that coef_mem asserts
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (u_real.queue_count <= 3'(QUEUE_LIMIT));
  end

  // Check that both copies agree on every output and every bank port
  always_comb begin
    if (rst_n && started) begin
      assert (u_real.blend_in_valid == u_mutant.blend_in_valid);
      assert (u_real.blend_in_cur == u_mutant.blend_in_cur);
      assert (u_real.blend_in_ref == u_mutant.blend_in_ref);
      assert (u_real.blend_in_band == u_mutant.blend_in_band);
      assert (u_real.blend_in_bypass == u_mutant.blend_in_bypass);
      assert (u_real.blend_in_addr == u_mutant.blend_in_addr);
      assert (u_real.blend_in_level == u_mutant.blend_in_level);
      assert (u_real.blend_in_pass == u_mutant.blend_in_pass);
      assert (u_real.inv_gnt == u_mutant.inv_gnt);
      assert (u_real.inv_rvalid == u_mutant.inv_rvalid);
      assert (u_real.inv_rdata == u_mutant.inv_rdata);
      assert (u_real.inv_rtag == u_mutant.inv_rtag);
      assert (u_real.inv_drained == u_mutant.inv_drained);
      assert (u_real.inv_l1_rows == u_mutant.inv_l1_rows);
      assert (u_real.bank_enable == u_mutant.bank_enable);
      assert (u_real.bank_write == u_mutant.bank_write);
      for (int bank = 0; bank < 4; bank++) begin
        assert (u_real.bank_row[bank] == u_mutant.bank_row[bank]);
      end
    end
  end

  // Check that the stored state agrees, but for the levels of empty queue entries
  always_comb begin
    if (rst_n && started) begin
      assert (u_real.cm_s0_valid == u_mutant.cm_s0_valid);
      assert (u_real.cm_s0_addr == u_mutant.cm_s0_addr);
      assert (u_real.cm_s0_data == u_mutant.cm_s0_data);
      assert (u_real.cm_s0_level == u_mutant.cm_s0_level);
      assert (u_real.cm_s0_band == u_mutant.cm_s0_band);
      assert (u_real.cm_s0_pass == u_mutant.cm_s0_pass);
      assert (u_real.cm_s0_bypass == u_mutant.cm_s0_bypass);
      assert (u_real.cm_s0_reference_bank == u_mutant.cm_s0_reference_bank);
      assert (u_real.cm_s1_valid == u_mutant.cm_s1_valid);
      assert (u_real.cm_s1_addr == u_mutant.cm_s1_addr);
      assert (u_real.cm_s1_data == u_mutant.cm_s1_data);
      assert (u_real.cm_s1_level == u_mutant.cm_s1_level);
      assert (u_real.cm_s1_band == u_mutant.cm_s1_band);
      assert (u_real.cm_s1_pass == u_mutant.cm_s1_pass);
      assert (u_real.cm_s1_bypass == u_mutant.cm_s1_bypass);
      assert (u_real.queue_count == u_mutant.queue_count);
      assert (u_real.head_target == u_mutant.head_target);
      assert (u_real.head_target == (u_real.queue_count != 3'd0 ? 4'b0001 << u_real.queue_addr[0][1:0] : 4'd0));
      assert (u_real.inv_s1_valid == u_mutant.inv_s1_valid);
      assert (u_real.inv_s1_tag == u_mutant.inv_s1_tag);
      assert (u_real.inv_s2_valid == u_mutant.inv_s2_valid);
      assert (u_real.inv_s2_tag == u_mutant.inv_s2_tag);
      assert (u_real.cur_count == u_mutant.cur_count);
      assert (u_real.inv_count == u_mutant.inv_count);
      assert (u_real.inv_l1_words == u_mutant.inv_l1_words);
      for (int lane = 0; lane < 4; lane++) begin
        assert (u_real.cm_s1_select[lane] == u_mutant.cm_s1_select[lane]);
        assert (u_real.inv_s1_select[lane] == u_mutant.inv_s1_select[lane]);
        assert (u_real.inv_s2_select[lane] == u_mutant.inv_s2_select[lane]);
      end
      for (int level = 1; level <= 3; level++) begin
        assert (u_real.written_limit[level] == u_mutant.written_limit[level]);
      end
      for (int entry = 0; entry < 5; entry++) begin
        assert (u_real.queue_data[entry] == u_mutant.queue_data[entry]);
        assert (u_real.queue_addr[entry] == u_mutant.queue_addr[entry]);
        assert (u_real.queue_pass[entry] == u_mutant.queue_pass[entry]);
        if (3'(entry) < u_real.queue_count) begin
          assert (u_real.queue_level[entry] == u_mutant.queue_level[entry]);
        end
      end
    end
  end

endmodule
