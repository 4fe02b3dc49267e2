// Inverse stabilizer unit testbench

module inv_stabilizer_tb;

  import unit_bench_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;

  logic        in_valid = 1'b0;
  logic [15:0] in_z = '0;
  logic        in_last = 1'b0;
  logic [31:0] inv_scale = 32'h0800_0000;
  logic [15:0] inv_gain = 16'h8000;
  logic [31:0] offset = 32'h0000_0600;

  logic        out_valid;
  logic [15:0] out_data;
  logic        out_last;

  inv_stabilizer dut (.*);

  always #5 clk = ~clk;

  // Expected outputs in order
  typedef struct {
    longint      stamp;
    logic [15:0] z;
    logic [15:0] x;
    logic        last;
  } expect_t;

  expect_t expected[$];

  // Check every output against the oldest expected value
  always @(posedge clk) begin
    edges = edges + 1;
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        unexpected_output();
      end else begin
        expect_t item;
        item = expected.pop_front();
        check_latency(item.stamp);
        if (out_data == item.x && out_last == item.last) begin
          passed++;
        end else begin
          mismatch($sformatf("z=%04h inv_scale=%08h inv_gain=%04h offset=%08h: x %0d last %0b, expected %0d %0b",
                             item.z, inv_scale, inv_gain, offset, out_data, out_last, item.x, item.last));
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
    int    z;
    int    last;
    int    x;
    int    value_scale;
    int    value_gain;
    int    value_offset;

    file = open_vectors();

    // Reset for four cycles
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    while ($fscanf(file, "%h", kind) == 1) begin
      if (kind == 0) begin
        count = $fscanf(file, "%h %h %h", value_scale, value_gain, value_offset);

        // Drain the pipeline before the registers change
        @(negedge clk);
        in_valid <= 1'b0;
        while (expected.size() != 0) @(negedge clk);
        inv_scale <= value_scale;
        inv_gain  <= value_gain[15:0];
        offset    <= value_offset;
        repeat (3) @(negedge clk);
        settings++;
      end else begin
        count = $fscanf(file, "%h %h %h %h", gap, z, last, x);
        repeat (gap) begin
          @(negedge clk);
          in_valid <= 1'b0;
          in_z     <= 16'($urandom);
          in_last  <= 1'($urandom);
        end
        @(negedge clk);
        in_valid <= 1'b1;
        in_z     <= z[15:0];
        in_last  <= last[0];
        expected.push_back('{edges + 1, z[15:0], x[15:0], last[0]});
      end
    end
    $fclose(file);

    // Let the last values out
    @(negedge clk);
    in_valid <= 1'b0;
    repeat (20) @(negedge clk);

    check_drained(expected.size(), "values");
    $display("inv_stabilizer: %0d register settings", settings);
    report_latency("inv_stabilizer");
    finish_bench("inv_stabilizer");
  end

endmodule
