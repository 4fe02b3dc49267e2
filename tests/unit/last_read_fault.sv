// Fault in the last read of the memory test

// March C- reads every word five times in each of its two backgrounds, so the last read of a memory
// is its (10 x WORDS)th read through the test port, whatever the address order of the final r0. The
// word addressed by that read loses one bit just before the edge that reads it, so no earlier read
// of the test can see the fault. A read after it means that the count is wrong, and the run fails.

/* verilator lint_off UNUSEDSIGNAL */

module last_read_fault #(
  parameter int WORDS = 512,
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 9
) (
  input logic                    clock,
  input logic                    test_enable_a,
  input logic                    enable_a,
  input logic                    write_a,
  input logic                    read_a,
  input logic [ADDRESS_BITS-1:0] address_a,
  input logic                    test_enable_b,
  input logic                    enable_b,
  input logic                    write_b,
  input logic                    read_b,
  input logic [ADDRESS_BITS-1:0] address_b
);

  localparam int READS_PER_WORD = 10;
  localparam longint LAST_READ = longint'(READS_PER_WORD) * WORDS;

  // The names are declared outside the initial block, since a block with declarations of its own
  // adds a level to %m in some simulators.
  string  own_path;
  string  instance_name;
  string  macro_path;
  string  place;
  bit     armed;
  bit     injected;
  int     flip_bit;
  longint reads;

  // Match the end of the macro's path at a name boundary
  function automatic bit names_macro(string path, string wanted);
    int start;

    if (wanted.len() == 0 || wanted.len() > path.len()) begin
      return 1'b0;
    end
    start = path.len() - wanted.len();
    return path.substr(start, path.len() - 1) == wanted && (start == 0 || path[start - 1] == ".");
  endfunction

  // Arm the fault in the macro that the plusarg names
  initial begin
    own_path = $sformatf("%m");
    instance_name = "u_last_read_fault";
    if (!names_macro(own_path, instance_name)) begin
      $fatal(1, "last read fault: %s is not named %s", own_path, instance_name);
    end
    macro_path = own_path.substr(0, own_path.len() - instance_name.len() - 2);
    place = "";
    flip_bit = WIDTH - 1;
    reads = 0;
    injected = 1'b0;
    void'($value$plusargs("last_read_fault=%s", place));
    void'($value$plusargs("last_read_fault_bit=%d", flip_bit));
    armed = names_macro(macro_path, place);
    if (armed && (flip_bit < 0 || flip_bit >= WIDTH)) begin
      $fatal(1, "last read fault: bit %0d is outside the %0d-bit word of %s", flip_bit, WIDTH, macro_path);
    end
  end

  // Count the test port's reads, and corrupt the word of the last one before its edge
  // The test port's inputs come from registers on the rising edge, so they are settled at the falling one.
  always @(negedge clock) begin
    logic                    read_now;
    logic [ADDRESS_BITS-1:0] word;

    read_now = 1'b0;
    word = '0;
    if (test_enable_a && enable_a && read_a && !write_a) begin
      read_now = 1'b1;
      word = address_a;
    end else if (test_enable_b && enable_b && read_b && !write_b) begin
      read_now = 1'b1;
      word = address_b;
    end
    if (armed && read_now) begin
      reads++;
      if (injected) begin
        $error("last read fault: %s made read %0d, after the read that should have been its last", macro_path,
               reads);
      end else if (reads == LAST_READ) begin
        u_macro.memory[word][flip_bit] = ~u_macro.memory[word][flip_bit];
        injected = 1'b1;
        $display("memory fault in %s: bit %0d of word %0d flips before read %0d, the last of the test", macro_path,
                 flip_bit, word, reads);
      end
    end
  end

endmodule

/* verilator lint_on UNUSEDSIGNAL */

// Place a copy in every memory model
bind RM_IHPSG13_1P_512x64_c2_bm_bist last_read_fault #(
  .WORDS        (512),
  .WIDTH        (64),
  .ADDRESS_BITS (9)
) u_last_read_fault (
  .clock         (clock),
  .test_enable_a (A_BIST_EN),
  .enable_a      (enable),
  .write_a       (write),
  .read_a        (read),
  .address_a     (address),
  .test_enable_b (1'b0),
  .enable_b      (1'b0),
  .write_b       (1'b0),
  .read_b        (1'b0),
  .address_b     (9'd0)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist last_read_fault #(
  .WORDS        (256),
  .WIDTH        (32),
  .ADDRESS_BITS (8)
) u_last_read_fault (
  .clock         (clock_a),
  .test_enable_a (A_BIST_EN),
  .enable_a      (enable_a),
  .write_a       (write_a),
  .read_a        (read_a),
  .address_a     (address_a),
  .test_enable_b (B_BIST_EN),
  .enable_b      (enable_b),
  .write_b       (write_b),
  .read_b        (read_b),
  .address_b     (address_b)
);
