// Single-port 512x64 memory model with fault injection

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int WORDS = 512;

  // Fault sites
  // Each fault shows in the solid background of March C-: the stuck bit in M2, the slow bit in M2,
  // the victim in M1 and the aliased word in M1.
  localparam logic [8:0] STUCK_WORD = 9'd301;
  localparam int         STUCK_BIT = 37;
  localparam logic       STUCK_VALUE = 1'b0;
  localparam logic [8:0] SLOW_WORD = 9'd150;
  localparam int         SLOW_BIT = 22;
  localparam logic [8:0] AGGRESSOR_WORD = 9'd100;
  localparam int         AGGRESSOR_BIT = 5;
  localparam logic [8:0] VICTIM_WORD = 9'd400;
  localparam int         VICTIM_BIT = 58;
  localparam logic [8:0] ALIAS_ADDRESS = 9'd77;
  localparam logic [8:0] ALIAS_WORD = 9'd300;

  typedef enum logic [2:0] {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_TRANSITION,
    FAULT_COUPLING,
    FAULT_ADDRESS
  } fault_t;

  fault_t      fault;
  logic [63:0] memory [WORDS];
  logic [63:0] read_data;

  // Test multiplexer on every input, the clock included
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [63:0] data;
  logic [63:0] mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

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
          $display("memory fault in %s: bit %0d of word %0d cannot rise", path, SLOW_BIT, SLOW_WORD);
        end
        "coupling": begin
          fault = FAULT_COUPLING;
          $display("memory fault in %s: a rise of bit %0d of word %0d inverts bit %0d of word %0d", path,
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

  // Decode the address
  function automatic logic [8:0] decoded(logic [8:0] given);
    if (fault == FAULT_ADDRESS && given == ALIAS_ADDRESS) begin
      return ALIAS_WORD;
    end
    return given;
  endfunction

  // Store a word as the faulty cells keep it
  function automatic logic [63:0] kept(logic [8:0] word, logic [63:0] previous, logic [63:0] written);
    logic [63:0] result;

    result = written;
    if (fault == FAULT_STUCK && word == STUCK_WORD) begin
      result[STUCK_BIT] = STUCK_VALUE;
    end
    if (fault == FAULT_TRANSITION && word == SLOW_WORD && previous[SLOW_BIT] === 1'b0) begin
      result[SLOW_BIT] = 1'b0;
    end
    return result;
  endfunction

  // Write with the bit mask, write through, or read
  always @(posedge clock) begin
    logic [8:0]  word;
    logic [63:0] stored;

    word = decoded(address);
    if (enable && write) begin
      stored = kept(word, memory[word], (memory[word] & ~mask) | (data & mask));
      memory[word] <= stored;
      if (fault == FAULT_COUPLING && word == AGGRESSOR_WORD && memory[word][AGGRESSOR_BIT] === 1'b0
          && stored[AGGRESSOR_BIT] === 1'b1) begin
        memory[VICTIM_WORD][VICTIM_BIT] <= ~memory[VICTIM_WORD][VICTIM_BIT];
      end
      if (read) begin
        read_data <= stored;
      end
    end else if (enable && read) begin
      read_data <= memory[word];
    end
  end

  assign A_DOUT = read_data;

endmodule
