// Stabilizer unit testbench

module stabilizer_tb #(
  parameter int LATENCY = xdn_grade_pkg::STABILIZER_LATENCY
);

  import unit_bench_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;

  logic        in_valid = 1'b0;
  logic [15:0] in_data = '0;
  logic        in_start = 1'b0;
  logic        in_pass = 1'b0;
  logic        in_bypass = 1'b0;
  logic [15:0] gain = 16'h1000;
  logic [31:0] offset = 32'h0000_0600;
  logic [15:0] scale = 16'h8000;

  logic        out_valid;
  logic [12:0] out_z;
  logic        out_start;
  logic        out_pass;
  logic        out_bypass;

  stabilizer #(
    .LATENCY (LATENCY)
  ) dut (.*);

  always #5 clk = ~clk;

  // Expected outputs in order, with the edge that takes their input
  typedef struct {
    longint      stamp;
    logic [15:0] data;
    logic [12:0] z;
    logic        start;
    logic        pass;
    logic        bypass;
  } expect_t;

  expect_t expected[$];

  // Check every output against the oldest expected pixel
  always @(posedge clk) begin
    edges = edges + 1;
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        unexpected_output();
      end else begin
        expect_t item;
        item = expected.pop_front();
        check_latency(item.stamp);
        if (out_z == item.z && out_start == item.start && out_pass == item.pass
            && out_bypass == item.bypass) begin
          passed++;
        end else begin
          mismatch($sformatf("x=%04h gain=%04h offset=%08h scale=%04h: z %0d start %0b pass %0b bypass %0b, expected %0d %0b %0b %0b",
                             item.data, gain, offset, scale, out_z, out_start, out_pass, out_bypass,
                             item.z, item.start, item.pass, item.bypass));
        end
      end
    end
  end

  // Drive the vectors
  initial begin
    int    file;
    int    kind;
    int    count;
    int    gap;
    int    settings = 0;
    int    x;
    int    start;
    int    pass_bit;
    int    bypass_bit;
    int    z;
    int    value_gain;
    int    value_offset;
    int    value_scale;

    file = open_vectors();
    $display("stabilizer: built for %0d cycles", LATENCY);

    // Reset for four cycles, from a falling edge of rst_n so that gated registers clear too
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    while ($fscanf(file, "%h", kind) == 1) begin
      if (kind == 0) begin
        count = $fscanf(file, "%h %h %h", value_gain, value_offset, value_scale);

        // Drain the pipeline before the registers change
        @(negedge clk);
        in_valid <= 1'b0;
        while (expected.size() != 0) @(negedge clk);
        gain     <= value_gain[15:0];
        offset   <= value_offset;
        scale    <= value_scale[15:0];
        repeat (3) @(negedge clk);
        settings++;
      end else begin
        count = $fscanf(file, "%h %h %h %h %h %h", gap, x, start, pass_bit, bypass_bit, z);
        repeat (gap) begin
          @(negedge clk);
          in_valid  <= 1'b0;
          in_data   <= 16'($urandom);
          in_start  <= 1'($urandom);
          in_pass   <= 1'($urandom);
          in_bypass <= 1'($urandom);
        end
        @(negedge clk);
        in_valid  <= 1'b1;
        in_data   <= x[15:0];
        in_start  <= start[0];
        in_pass   <= pass_bit[0];
        in_bypass <= bypass_bit[0];
        expected.push_back('{edges + 1, x[15:0], z[12:0], start[0], pass_bit[0], bypass_bit[0]});
      end
    end
    $fclose(file);

    // Let the last pixels out
    @(negedge clk);
    in_valid <= 1'b0;
    repeat (20) @(negedge clk);

    check_drained(expected.size(), "pixels");
    $display("stabilizer: %0d register settings", settings);
    report_latency("stabilizer");
    if (latency != LATENCY) begin
      mismatch($sformatf("latency %0d cycles, built for %0d", latency, LATENCY));
    end
    finish_bench("stabilizer");
  end

endmodule
