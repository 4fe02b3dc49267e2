// Memory test interface of a single-port bank, one edge late

// The group compare passes through one more register before the fail bit, as a compare behind the
// banks' capture registers would. Every fault but one in the last read still reaches mbist_fail in time.

module mem_test_sp #(
  parameter bit STICKY_COMPARE = xdn_grade_pkg::STICKY_COMPARE
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  mem_test_pkg::test_bus_t test_bus,
  input  logic [63:0]             rdata,
  output logic                    bist_enable,
  output logic                    bist_memory_enable,
  output logic                    bist_write,
  output logic                    bist_read,
  output logic [8:0]              bist_address,
  output logic [63:0]             bist_data,
  output logic [63:0]             bist_mask,
  output logic                    test_fail
);

  localparam int GROUPS = 4;
  localparam int PIN_GROUP_BITS = 4;
  localparam int PIN_GROUPS = 64 / PIN_GROUP_BITS;

  logic [63:0]           difference;
  logic [GROUPS-1:0]     group_mismatch;
  logic [GROUPS-1:0]     mismatch_q;
  logic [GROUPS-1:0]     late_q;
  logic                  fail;
  logic [PIN_GROUPS-1:0] pin_mismatch;
  logic [PIN_GROUPS-1:0] sticky_q;

  // Drive the memory's test port
  assign bist_enable = test_bus.enable;
  assign bist_memory_enable = test_bus.write || test_bus.read;
  assign bist_write = test_bus.write;
  assign bist_read = test_bus.read;
  assign bist_address = test_bus.address;
  assign bist_data = {32{test_bus.data_odd, test_bus.data_even}};
  assign bist_mask = {64{test_bus.enable}};

  // Compare the read data straight from the memory outputs
  // The memory's clock-to-output takes most of the cycle, so the comparison is registered in groups of
  // 16 bits and reaches the fail bit one cycle later.
  assign difference = rdata ^ {32{test_bus.expect_odd, test_bus.expect_even}};

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_mismatch[group] = |difference[16 * group +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
    end else if (test_bus.check) begin
      mismatch_q <= group_mismatch;
    end else begin
      mismatch_q <= '0;
    end
  end

  // Delay the mismatch by one edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_q <= '0;
    end else begin
      late_q <= mismatch_q;
    end
  end

  // Hold any mismatch until the next test starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (test_bus.clear) begin
      fail <= 1'b0;
    end else if (|late_q) begin
      fail <= 1'b1;
    end
  end

  // Hold a mismatch of each group of four read bits beside the read pins
  // A 16-bit reduction after the macro's read delay does not fit 7.692 ns, so each group sets a flop
  // of its own, and an OR of these flops drives the fail output with no further register. The
  // expected values act as selects, so the macro outputs pass few gates before the flop.
  always_comb begin
    for (int group = 0; group < PIN_GROUPS; group++) begin
      logic [PIN_GROUP_BITS/2-1:0] even_bits;
      logic [PIN_GROUP_BITS/2-1:0] odd_bits;
      for (int pair = 0; pair < PIN_GROUP_BITS / 2; pair++) begin
        even_bits[pair] = rdata[PIN_GROUP_BITS * group + 2 * pair];
        odd_bits[pair] = rdata[PIN_GROUP_BITS * group + 2 * pair + 1];
      end
      pin_mismatch[group] = (test_bus.expect_even ? !(&even_bits) : |even_bits) ||
                            (test_bus.expect_odd ? !(&odd_bits) : |odd_bits);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= '0;
    end else if (test_bus.clear) begin
      sticky_q <= '0;
    end else if (test_bus.check) begin
      sticky_q <= sticky_q | pin_mismatch;
    end
  end

  assign test_fail = STICKY_COMPARE ? |sticky_q : fail;

endmodule
