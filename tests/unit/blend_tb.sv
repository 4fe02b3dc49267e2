// Blend unit testbench

module blend_tb #(
  parameter int CURVE_ENTRIES = 64,
  parameter int LATENCY       = xdn_grade_pkg::BLEND_LATENCY
);

  import unit_bench_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             scan_en = 1'b0;

  logic             in_valid = 1'b0;
  logic [63:0]      in_cur = '0;
  logic [63:0]      in_ref = '0;
  logic [3:0]       in_band = '0;
  logic             in_bypass = 1'b0;
  logic [10:0]      in_addr = '0;
  logic [1:0]       in_level = '0;
  logic             in_pass = 1'b0;
  logic [9:0][15:0] inv_noise = '0;

  logic             curve_write = 1'b0;
  logic [6:0]       curve_write_index = '0;
  logic [11:0]      curve_write_data = '0;
  logic [3:0][6:0]  curve_index;
  logic [3:0][11:0] curve_entry;

  logic             out_valid;
  logic [63:0]      out_data;
  logic [10:0]      out_addr;
  logic [1:0]       out_level;
  logic             out_pass;

  blend #(
    .CURVE_ENTRIES (CURVE_ENTRIES),
    .LATENCY       (LATENCY)
  ) dut (.*);

  gain_curve #(
    .CURVE_ENTRIES (CURVE_ENTRIES),
    .BLEND_LATENCY (LATENCY)
  ) u_curve (
    .write_enable (curve_write),
    .write_index  (curve_write_index),
    .write_data   (curve_write_data),
    .read_index   (curve_index),
    .read_entry   (curve_entry),
    .*
  );

  always #5 clk = ~clk;

  // Expected words in order
  typedef struct {
    longint      stamp;
    logic [63:0] cur;
    logic [63:0] ref_data;
    logic [3:0]  band;
    logic        bypass;
    logic [63:0] data;
    logic [10:0] addr;
    logic [1:0]  level;
    logic        pass;
  } expect_t;

  expect_t expected[$];

  // Check every output against the oldest expected word
  always @(posedge clk) begin
    edges = edges + 1;
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        unexpected_output();
      end else begin
        expect_t item;
        item = expected.pop_front();
        check_latency(item.stamp);
        if (out_data == item.data && out_addr == item.addr && out_level == item.level
            && out_pass == item.pass) begin
          passed++;
        end else begin
          mismatch($sformatf("cur=%016h ref=%016h band=%0d level=%0d bypass=%0b: out %016h addr %03h level %0d pass %0b, expected %016h %03h %0d %0b",
                             item.cur, item.ref_data, item.band, item.level, item.bypass, out_data,
                             out_addr, out_level, out_pass, item.data, item.addr, item.level, item.pass));
        end
      end
    end
  end

  // Drive the vectors
  initial begin
    int          file;
    int          kind;
    int          count;
    int          gap;
    int          writes = 0;
    int          noise_sets = 0;
    int          value;
    logic [63:0] cur;
    logic [63:0] ref_data;
    int          band;
    int          level;
    int          bypass;
    int          addr;
    int          pass_bit;
    logic [63:0] data;
    int          index;

    file = open_vectors();
    $display("blend: %0d curve entries, built for %0d cycles", CURVE_ENTRIES, LATENCY);

    // Reset for four cycles, from a falling edge of rst_n so that gated registers clear too
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    while ($fscanf(file, "%h", kind) == 1) begin
      if (kind == 0) begin
        // Change the levels only while the pipeline is empty
        @(negedge clk);
        in_valid <= 1'b0;
        while (expected.size() != 0) @(negedge clk);
        for (int band_index = 0; band_index < 10; band_index++) begin
          count = $fscanf(file, "%h", value);
          inv_noise[band_index] <= value[15:0];
        end
        noise_sets++;
      end else if (kind == 2) begin
        // Write the curve only while the pipeline is empty
        count = $fscanf(file, "%h %h", index, value);
        @(negedge clk);
        in_valid <= 1'b0;
        while (expected.size() != 0) @(negedge clk);
        curve_write       <= 1'b1;
        curve_write_index <= index[6:0];
        curve_write_data  <= value[11:0];
        @(negedge clk);
        curve_write       <= 1'b0;
        curve_write_index <= 7'($urandom);
        curve_write_data  <= 12'($urandom);
        writes++;
      end else begin
        count = $fscanf(file, "%h %h %h %h %h %h %h %h %h", gap, cur, ref_data, band, level,
                        bypass, addr, pass_bit, data);
        repeat (gap) begin
          @(negedge clk);
          in_valid  <= 1'b0;
          in_cur    <= {$urandom, $urandom};
          in_ref    <= {$urandom, $urandom};
          in_band   <= 4'($urandom);
          in_bypass <= 1'($urandom);
          in_addr   <= 11'($urandom);
          in_level  <= 2'($urandom);
          in_pass   <= 1'($urandom);
        end
        @(negedge clk);
        in_valid  <= 1'b1;
        in_cur    <= cur;
        in_ref    <= bypass[0] ? {$urandom, $urandom} : ref_data;
        in_band   <= band[3:0];
        in_bypass <= bypass[0];
        in_addr   <= addr[10:0];
        in_level  <= level[1:0];
        in_pass   <= pass_bit[0];
        expected.push_back('{edges + 1, cur, ref_data, band[3:0], bypass[0], data, addr[10:0],
                             level[1:0], pass_bit[0]});
      end
    end
    $fclose(file);

    // Let the last words out
    @(negedge clk);
    in_valid <= 1'b0;
    repeat (20) @(negedge clk);

    check_drained(expected.size(), "words");
    $display("blend: %0d curve writes, %0d level sets", writes, noise_sets);
    report_latency("blend");
    if (latency != LATENCY) begin
      mismatch($sformatf("latency %0d cycles, built for %0d", latency, LATENCY));
    end
    finish_bench("blend");
  end

endmodule
