// Memory test interface of a two-port line buffer

module mem_test_tp #(
  parameter bit STICKY_COMPARE = xdn_grade_pkg::STICKY_COMPARE
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  mem_test_pkg::test_bus_t test_bus,
  input  logic [31:0]             rdata,
  output logic                    bist_enable,
  output logic                    bist_read,
  output logic                    bist_write,
  output logic [7:0]              bist_address,
  output logic [31:0]             bist_data,
  output logic [31:0]             bist_mask,
  output logic                    test_fail
);

  localparam int GROUPS = 2;
  localparam int PIN_GROUP_BITS = 4;
  localparam int PIN_GROUPS = 32 / PIN_GROUP_BITS;

  logic                  lower;
  logic [31:0]           difference;
  logic [GROUPS-1:0]     group_mismatch;
  logic [GROUPS-1:0]     mismatch_q;
  logic                  fail;
  logic [PIN_GROUPS-1:0] pin_mismatch;
  logic [PIN_GROUPS-1:0] sticky_q;

  // Act on the lower 256 addresses of the broadcast and idle above them
  assign lower = !test_bus.address[8];

  // Write on port B and read on port A, as the design uses them
  assign bist_enable = test_bus.enable;
  assign bist_read = test_bus.read && lower;
  assign bist_write = test_bus.write && lower;
  assign bist_address = test_bus.address[7:0];
  assign bist_data = {16{test_bus.data_odd, test_bus.data_even}};
  assign bist_mask = {32{test_bus.enable}};

  // Compare the read data straight from the memory outputs
  // The memory's clock-to-output takes most of the cycle, so the comparison is registered in groups of
  // 16 bits and reaches the fail bit one cycle later.
  assign difference = rdata ^ {16{test_bus.expect_odd, test_bus.expect_even}};

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_mismatch[group] = |difference[16 * group +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= '0;
    end else if (test_bus.check && !test_bus.check_upper) begin
      mismatch_q <= group_mismatch;
    end else begin
      mismatch_q <= '0;
    end
  end

  // Hold any mismatch until the next test starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (test_bus.clear) begin
      fail <= 1'b0;
    end else if (|mismatch_q) begin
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
    end else if (test_bus.check && !test_bus.check_upper) begin
      sticky_q <= sticky_q | pin_mismatch;
    end
  end

  assign test_fail = STICKY_COMPARE ? |sticky_q : fail;

endmodule
