// Gain curve unit testbench

module gain_curve_tb #(
  parameter int CURVE_ENTRIES = 64
);

  import unit_bench_pkg::*;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             scan_en = 1'b0;
  logic             write_enable = 1'b0;
  logic [6:0]       write_index = '0;
  logic [11:0]      write_data = '0;
  logic [3:0][6:0]  read_index = '0;
  logic [3:0][11:0] read_entry;

  gain_curve #(
    .CURVE_ENTRIES (CURVE_ENTRIES)
  ) dut (.*);

  always #5 clk = ~clk;

  // Drive the vectors
  // A read index is driven after a falling edge, and its entry must stand after the next rising
  // edge, so it is checked at the falling edge that follows.
  initial begin
    int               file;
    int               kind;
    int               count;
    int               index;
    int               value;
    int               writes = 0;
    int               reads = 0;
    logic [3:0][11:0] wanted;

    file = open_vectors();
    $display("gain_curve: %0d entries", CURVE_ENTRIES);

    // Reset for four cycles
    #1 rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    while ($fscanf(file, "%h", kind) == 1) begin
      if (kind == 0) begin
        count = $fscanf(file, "%h %h", index, value);
        write_enable <= 1'b1;
        write_index  <= index[6:0];
        write_data   <= value[11:0];
        read_index   <= {4{7'($urandom)}};
        @(negedge clk);
        write_enable <= 1'b0;
        write_index  <= 7'($urandom);
        write_data   <= 12'($urandom);
        writes++;
      end else begin
        for (int port = 0; port < 4; port++) begin
          count = $fscanf(file, "%h", index);
          read_index[port] <= index[6:0];
        end
        for (int port = 0; port < 4; port++) begin
          count = $fscanf(file, "%h", value);
          wanted[port] = value[11:0];
        end
        @(negedge clk);
        if (read_entry == wanted) begin
          passed++;
        end else begin
          mismatch($sformatf("index %h: entries %h, expected %h", read_index, read_entry, wanted));
        end
        reads++;
      end
    end
    $fclose(file);

    $display("gain_curve: %0d writes, %0d reads", writes, reads);
    finish_bench("gain_curve");
  end

endmodule
