// Common unit testbench code

package unit_bench_pkg;

  // Vector file
  function automatic int open_vectors();
    string path;
    int    file;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    return file;
  endfunction

  // Check counts of the vector benches
  int passed = 0;
  int failed = 0;

  // Count a failed check, printing only the first twenty
  function automatic void mismatch(string message);
    failed++;
    if (failed <= 20) begin
      $display("ERROR %s", message);
    end
  endfunction

  // Print the counts and end the run
  task automatic finish_bench(string unit);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "%s bench failed", unit);
    end
    $finish;
  endtask

  // Pipeline latency
  // A bench drives on the falling edge, so an input driven after rising edge E-1 stands for the
  // input register loaded at E-1. An output seen at edge F was loaded at F-1, so the latency is
  // F - E cycles.
  longint edges = 0;
  longint latency = -1;
  int     latency_errors = 0;

  // Hold every output to the latency of the first
  function automatic void check_latency(longint stamp);
    if (latency < 0) begin
      latency = edges - stamp;
    end else if (edges - stamp != latency) begin
      latency_errors++;
      $display("ERROR edge %0d: latency %0d, earlier %0d", edges, edges - stamp, latency);
    end
  endfunction

  function automatic void unexpected_output();
    failed++;
    $display("ERROR edge %0d: output with nothing expected", edges);
  endfunction

  // Count what never came out
  function automatic void check_drained(int left, string items);
    if (left != 0) begin
      failed += left;
      $display("ERROR %0d %s never came out", left, items);
    end
  endfunction

  function automatic void report_latency(string unit);
    if (latency_errors == 0 && latency >= 0) begin
      $display("latency %s %0d cycles", unit, latency);
    end else begin
      failed++;
      $display("ERROR latency not fixed");
    end
  endfunction

  // Random numbers of the control benches
  logic [31:0] random_state;

  // Start the sequence, or take it from +seed= and return 1
  function automatic bit seed_random(logic [31:0] first);
    random_state = first;
    if (!$value$plusargs("seed=%d", random_state)) begin
      return 1'b0;
    end
    random_state = random_state * 32'h9E37_79B9 + 32'h1;
    return 1'b1;
  endfunction

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // Errors of the control benches
  // A bench sets error_note to name the place beyond the cycle.
  longint cycle = 0;
  int     errors = 0;
  string  error_note = "";

  task automatic error(string message);
    errors++;
    $display("ERROR: %s (cycle %0d%s)", message, cycle, error_note);
    if (errors > 10) begin
      $finish;
    end
  endtask

  // Print the verdict and end the run
  task automatic report_verdict(string bench);
    if (errors == 0) begin
      $display("%s: PASS", bench);
    end else begin
      $display("%s: FAIL with %0d errors", bench, errors);
    end
    $finish;
  endtask

  // Coefficient addresses
  // Words 0 to 1199 hold level 1, 1200 to 1499 level 2 and 1500 to 1599 level 3.
  function automatic int level_of(logic [10:0] address);
    if (address < 11'd1200) begin
      return 1;
    end
    if (address < 11'd1500) begin
      return 2;
    end
    return 3;
  endfunction

  function automatic int level_base(int level);
    return (level == 1) ? 0 : (level == 2) ? 1200 : 1500;
  endfunction

  // Rule-3 hold of a reference row
  // A row waits until the inverse has read the level-1 rows of the previous tile that it overwrites.
  function automatic bit row_allowed(int row, logic drained, logic [5:0] rows);
    int need;
    need = row == 79 ? 40 : row / 2;
    return drained || int'(rows) >= need;
  endfunction

endpackage
