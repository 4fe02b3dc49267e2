// Bank row mask proof

// Keep the fault-free behaviour of the project's macro model
// That model picks its fault from plusargs and strings, which the prover cannot read. Both clock
// pins carry clk in the wrapper, so the test multiplexer leaves out the clock.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [512];
  logic [63:0] read_data;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [63:0] data;
  logic [63:0] mask;
  logic [63:0] stored;

  // Select the test or the functional inputs
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Write with the bit mask, write through, or read
  assign stored = (memory[address] & ~mask) | (data & mask);

  always_ff @(posedge A_CLK) begin
    if (enable && write) begin
      memory[address] <= stored;
      if (read) begin
        read_data <= stored;
      end
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

endmodule

module bank_row_mask #(
  parameter bit FLIP_READS = 1'b1
) (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  row,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic [8:0]  flip;
  logic [8:0]  probe;
  logic [8:0]  flipped_row;
  logic [63:0] plain_rdata;
  logic [63:0] flipped_rdata;
  logic        probe_matched;
  logic        read_matched;
  logic        started = 1'b0;

  // Hold any flip mask and any probed row
  // Neither register has an initial value, so the prover starts them free.
  always_ff @(posedge clk) begin
    flip <= flip;
    probe <= probe;
  end

  // Bank as coef_mem builds it, with the test bus idle
  sram_sp_512x64 u_plain (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .addr       (row),
    .wdata      (wdata),
    .wmask      (wmask),
    .rdata      (plain_rdata),
    .test_rst_n (1'b1),
    .test_bus   ('0),
    .test_fail  ()
  );

  // Same bank with the row flipped on every access
  assign flipped_row = FLIP_READS || write ? row ^ flip : row;

  sram_sp_512x64 u_flipped (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .addr       (flipped_row),
    .wdata      (wdata),
    .wmask      (wmask),
    .rdata      (flipped_rdata),
    .test_rst_n (1'b1),
    .test_bus   ('0),
    .test_fail  ()
  );

  // Mark the probed row once a full write matches it, and the read data after a read of it
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (enable && write && row == probe && &wmask) begin
      probe_matched <= 1'b1;
    end
    if (enable && !write) begin
      read_matched <= row == probe && probe_matched;
    end
  end

  // Start from any contents
  // The probed row may start matched, with the same word at the row in one bank and at the
  // flipped row in the other, or not matched, with any words.
  always_comb begin
    if (!started) begin
      assume (!probe_matched || u_plain.u_macro.memory[probe] == u_flipped.u_macro.memory[probe ^ flip]);
      assume (!read_matched);
    end
  end

  // Check that the matched row and the read data agree
  always_comb begin
    if (started) begin
      assert (!probe_matched || u_plain.u_macro.memory[probe] == u_flipped.u_macro.memory[probe ^ flip]);
      assert (!read_matched || plain_rdata == flipped_rdata);
    end
  end

endmodule
