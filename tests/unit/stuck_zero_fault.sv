// Stuck-at-0 cell of a memory

// One cell of the memory named by +stuck_zero_fault reads 0 whatever was written to it, bit 0 of word
// 0 unless +stuck_zero_bit and +stuck_zero_word name another. The models' own faults read 1 where 0
// is expected or flip a whole word, so this is the only fault that shows an even bit reading 0 where
// the test expects 1.

/* verilator lint_off UNUSEDSIGNAL */

module stuck_zero_fault #(
  parameter int WORDS = 512,
  parameter int WIDTH = 64
) (
  input logic             clock,
  ref   logic [WIDTH-1:0] memory [WORDS]
);

  // The names are declared outside the initial block, since a block with declarations of its own
  // adds a level to %m in some simulators.
  string own_path;
  string instance_name;
  string macro_path;
  string place;
  bit    armed;
  int    stuck_bit;
  int    stuck_word;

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
    instance_name = "u_stuck_zero_fault";
    if (!names_macro(own_path, instance_name)) begin
      $fatal(1, "stuck-at-0 fault: %s is not named %s", own_path, instance_name);
    end
    macro_path = own_path.substr(0, own_path.len() - instance_name.len() - 2);
    place = "";
    stuck_bit = 0;
    stuck_word = 0;
    void'($value$plusargs("stuck_zero_fault=%s", place));
    void'($value$plusargs("stuck_zero_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_zero_word=%d", stuck_word));
    armed = names_macro(macro_path, place);
    if (armed && (stuck_bit < 0 || stuck_bit >= WIDTH || stuck_word < 0 || stuck_word >= WORDS)) begin
      $fatal(1, "stuck-at-0 fault: bit %0d of word %0d is outside the %0d words of %0d bits of %s", stuck_bit,
             stuck_word, WORDS, WIDTH, macro_path);
    end
    if (armed) begin
      $display("memory fault in %s: bit %0d of word %0d stuck at 0", macro_path, stuck_bit, stuck_word);
    end
  end

  // Clear the cell between edges, so that every read finds it at 0
  // The array is passed by reference, since the macro's instance name is escaped in a flattened netlist.
  always @(negedge clock) begin
    if (armed) begin
      memory[stuck_word][stuck_bit] = 1'b0;
    end
  end

endmodule

/* verilator lint_on UNUSEDSIGNAL */

// Place a copy in every memory model
bind RM_IHPSG13_1P_512x64_c2_bm_bist stuck_zero_fault #(
  .WORDS (512),
  .WIDTH (64)
) u_stuck_zero_fault (
  .clock  (clock),
  .memory (memory)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist stuck_zero_fault #(
  .WORDS (256),
  .WIDTH (32)
) u_stuck_zero_fault (
  .clock  (clock_a),
  .memory (memory)
);
