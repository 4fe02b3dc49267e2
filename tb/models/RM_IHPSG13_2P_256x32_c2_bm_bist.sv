// Two-port 256x32 memory model with fault injection

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  localparam int WORDS = 256;

  // Fault sites
  // Each fault shows in the solid background of March C-: the stuck bit in M1, the slow bit in M3,
  // the victim in M3 and the aliased word in M1.
  localparam logic [7:0] STUCK_WORD = 8'd200;
  localparam int         STUCK_BIT = 13;
  localparam logic       STUCK_VALUE = 1'b1;
  localparam logic [7:0] SLOW_WORD = 8'd90;
  localparam int         SLOW_BIT = 30;
  localparam logic [7:0] AGGRESSOR_WORD = 8'd220;
  localparam int         AGGRESSOR_BIT = 3;
  localparam logic [7:0] VICTIM_WORD = 8'd41;
  localparam int         VICTIM_BIT = 17;
  localparam logic [7:0] ALIAS_ADDRESS = 8'd19;
  localparam logic [7:0] ALIAS_WORD = 8'd230;

  typedef enum logic [2:0] {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_TRANSITION,
    FAULT_COUPLING,
    FAULT_ADDRESS
  } fault_t;

  fault_t      fault;
  logic [31:0] memory [WORDS];
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;

  // Test multiplexers on every input, the clocks included
  logic        clock_a;
  logic        enable_a;
  logic        write_a;
  logic        read_a;
  logic [7:0]  address_a;
  logic [31:0] data_a;
  logic [31:0] mask_a;
  logic        clock_b;
  logic        enable_b;
  logic        write_b;
  logic        read_b;
  logic [7:0]  address_b;
  logic [31:0] data_b;
  logic [31:0] mask_b;

  assign clock_a = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write_a = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read_a = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data_a = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask_a = A_BIST_EN ? A_BIST_BM : A_BM;

  assign clock_b = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign enable_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign write_b = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign read_b = B_BIST_EN ? B_BIST_REN : B_REN;
  assign address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign data_b = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign mask_b = B_BIST_EN ? B_BIST_BM : B_BM;

  // Match the end of this instance's path at a name boundary
  function automatic bit names_instance(string path, string place);
    int start;

    if (place.len() == 0 || place.len() > path.len()) begin
      return 1'b0;
    end
    start = path.len() - place.len();
    if (path.substr(start, path.len() - 1) != place) begin
      return 1'b0;
    end
    return start == 0 || path[start - 1] == ".";
  endfunction

  // Pick up this instance's fault
  // The names are declared outside the block, since a block with declarations of its own adds a
  // level to %m in some simulators.
  string path;
  string place;
  string kind;

  initial begin
    fault = FAULT_NONE;
    path = $sformatf("%m");
    place = "";
    kind = "";
    void'($value$plusargs("fault_at=%s", place));
    if (names_instance(path, place)) begin
      void'($value$plusargs("fault=%s", kind));
      case (kind)
        "stuck": begin
          fault = FAULT_STUCK;
          memory[STUCK_WORD][STUCK_BIT] = STUCK_VALUE;
          $display("memory fault in %s: bit %0d of word %0d stuck at %0d", path, STUCK_BIT, STUCK_WORD, STUCK_VALUE);
        end
        "transition": begin
          fault = FAULT_TRANSITION;
          $display("memory fault in %s: bit %0d of word %0d cannot fall", path, SLOW_BIT, SLOW_WORD);
        end
        "coupling": begin
          fault = FAULT_COUPLING;
          $display("memory fault in %s: a rise of bit %0d of word %0d sets bit %0d of word %0d", path,
                   AGGRESSOR_BIT, AGGRESSOR_WORD, VICTIM_BIT, VICTIM_WORD);
        end
        "address": begin
          fault = FAULT_ADDRESS;
          $display("memory fault in %s: address %0d reaches word %0d", path, ALIAS_ADDRESS, ALIAS_WORD);
        end
        default: begin
          $fatal(1, "memory fault in %s: unknown kind '%s'", path, kind);
        end
      endcase
    end
  end

  // Decode an address on either port
  function automatic logic [7:0] decoded(logic [7:0] given);
    if (fault == FAULT_ADDRESS && given == ALIAS_ADDRESS) begin
      return ALIAS_WORD;
    end
    return given;
  endfunction

  // Store a word as the faulty cells keep it
  function automatic logic [31:0] kept(logic [7:0] word, logic [31:0] previous, logic [31:0] written);
    logic [31:0] result;

    result = written;
    if (fault == FAULT_STUCK && word == STUCK_WORD) begin
      result[STUCK_BIT] = STUCK_VALUE;
    end
    if (fault == FAULT_TRANSITION && word == SLOW_WORD && previous[SLOW_BIT] === 1'b1) begin
      result[SLOW_BIT] = 1'b1;
    end
    return result;
  endfunction

  // Port A
  // A read on one port of a word that the other port writes at the same edge returns the old word.
  always @(posedge clock_a) begin
    logic [7:0]  word;
    logic [31:0] stored;

    word = decoded(address_a);
    if (enable_a && write_a) begin
      stored = kept(word, memory[word], (memory[word] & ~mask_a) | (data_a & mask_a));
      memory[word] <= stored;
      if (fault == FAULT_COUPLING && word == AGGRESSOR_WORD && memory[word][AGGRESSOR_BIT] === 1'b0
          && stored[AGGRESSOR_BIT] === 1'b1) begin
        memory[VICTIM_WORD][VICTIM_BIT] <= 1'b1;
      end
      if (read_a) begin
        read_data_a <= stored;
      end
    end else if (enable_a && read_a) begin
      read_data_a <= memory[word];
    end
  end

  // Port B
  always @(posedge clock_b) begin
    logic [7:0]  word;
    logic [31:0] stored;

    word = decoded(address_b);
    if (enable_b && write_b) begin
      stored = kept(word, memory[word], (memory[word] & ~mask_b) | (data_b & mask_b));
      memory[word] <= stored;
      if (fault == FAULT_COUPLING && word == AGGRESSOR_WORD && memory[word][AGGRESSOR_BIT] === 1'b0
          && stored[AGGRESSOR_BIT] === 1'b1) begin
        memory[VICTIM_WORD][VICTIM_BIT] <= 1'b1;
      end
      if (read_b) begin
        read_data_b <= stored;
      end
    end else if (enable_b && read_b) begin
      read_data_b <= memory[word];
    end
  end

  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

endmodule
