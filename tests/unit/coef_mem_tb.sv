// Coefficient memory testbench

`timescale 1ns / 1ps

module coef_mem_tb #(
  parameter bit READ_REGISTER = xdn_grade_pkg::BANK_READ_REGISTER
);

  import unit_bench_pkg::*;

  localparam int WINDOW_PIXELS = 6400;
  localparam int WORDS = 1600;
  localparam int FORWARD_LATENCY = 20;
  localparam longint STALL_LIMIT = 100000;
  localparam int READ_LATENCY = READ_REGISTER ? 3 : 2;
  localparam int WORD_LATENCY = 3;

  // Hold bank 0 long enough that the write-back queue fills, one cycle short of an overflow
  // With the read register the queue has a fifth entry and the reference read takes the bank a cycle
  // earlier, so the hold is two cycles longer there.
  localparam int QUEUE_HOG = READ_REGISTER ? 16 : 14;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        word_valid;
  logic [10:0] word_addr;
  logic [63:0] word_data;
  logic [1:0]  word_level;
  logic [3:0]  word_band;
  logic        word_pass;
  logic        word_bypass;
  logic        cur_start;
  logic        blend_in_valid;
  logic [63:0] blend_in_cur;
  logic [63:0] blend_in_ref;
  logic [3:0]  blend_in_band;
  logic        blend_in_bypass;
  logic [10:0] blend_in_addr;
  logic [1:0]  blend_in_level;
  logic        blend_in_pass;
  logic        blend_out_valid;
  logic [63:0] blend_out_data;
  logic [10:0] blend_out_addr;
  logic [1:0]  blend_out_level;
  logic        blend_out_pass;
  logic        inv_req;
  logic [10:0] inv_addr;
  logic [1:0]  inv_tag;
  logic        inv_gnt;
  logic        inv_rvalid;
  logic [63:0] inv_rdata;
  logic [1:0]  inv_rtag;
  logic        inv_drained;
  logic [5:0]  inv_l1_rows;
  logic        test_rst_n;
  logic [3:0]  test_fail;

  mem_test_pkg::test_bus_t test_bus;
  mem_test_pkg::test_bus_t bench_test_bus;
  mem_test_pkg::test_bus_t sequencer_bus;
  logic        mbist_run;
  logic        mbist_done;

  coef_mem #(
    .READ_REGISTER (READ_REGISTER)
  ) dut (.*);

  assign test_rst_n = rst_n;

  // Memory test sequencer, which drives the banks' test ports in a memory test run
  mem_test u_sequencer (
    .clk       (clk),
    .rst_n     (test_rst_n),
    .mbist_run (mbist_run),
    .hold      (),
    .done      (mbist_done),
    .test_bus  (sequencer_bus)
  );

  assign test_bus = memory_test ? sequencer_bus : bench_test_bus;

  always #5 clk = ~clk;

  // A word of the forward schedule
  typedef struct {
    int trigger;
    int addr;
    int level;
  } schedule_t;

  typedef struct {
    longint ready;
    int     addr;
    int     level;
    int     tile;
    bit     pass;
    bit     bypass;
  } pending_t;

  typedef struct {
    bit          valid;
    logic [63:0] data;
    logic [10:0] addr;
    logic [1:0]  level;
    bit          pass;
  } blend_stage_t;

  // Memory test timing
  // The sequencer samples mbist_run on the first edge and raises done 10,245 edges later. Each bank
  // is read 5,120 times, and the fault goes into the bank's read data at the last of them.
  localparam int TEST_EDGES = 10245;
  localparam int TEST_READS = 5120;
  localparam int FAULT_BIT = 37;

  // Run options
  bit     memory_test;
  int     fault_bank;
  int     tiles;
  int     blend_latency;
  int     inverse_share;
  string  bad;

  // Schedule and scoreboard
  schedule_t   schedule [WORDS];
  pending_t    pending [$];
  blend_stage_t blend_pipe [8];
  logic [63:0] reference_words [2][WORDS];
  logic [63:0] blended_words [2][WORDS];
  bit          no_ref [64];
  longint      last_progress;

  // Input side
  int  window;
  int  position;
  int  schedule_index;
  int  words_sent;
  int  current_tile;
  int  hog_left;
  int  hog_length;

  // Inverse side
  int  inverse_tile;
  bit  inverse_active;
  int  next_address [1:3];
  int  tags_due [$];
  longint due_cycle [$];
  longint word_cycle [$];
  int  word_address [$];
  int  due_addr [$];
  int  due_tile [$];
  int  inverse_tiles_done;
  bit  request_granted;

  // Event counts
  int  reference_reads;
  int  inverse_grants;
  int  reference_writes;
  int  queued_writes;
  int  rule3_stalls;
  int  rule2_waits;

  function automatic logic [63:0] random_word();
    return {next_random(), next_random()};
  endfunction

  function automatic logic [63:0] blend_word(logic [63:0] current, logic [63:0] reference);
    return current ^ {reference[31:0], reference[63:32]} ^ 64'h5A5A_0F0F_3C3C_9696;
  endfunction

  // Build the word order of one window from the forward engine's row dependencies
  task automatic build_schedule();
    int count;
    count = 0;
    for (int row = 0; row < 40; row++) begin
      for (int group = 0; group < 10; group++) begin
        for (int band = 0; band < 3; band++) begin
          schedule[count] = '{(2 * row + 2) * 80 + 8 * group + 8, (row * 10 + group) * 3 + band, 1};
          count++;
        end
      end
    end
    for (int row = 0; row < 20; row++) begin
      for (int group = 0; group < 5; group++) begin
        for (int band = 0; band < 3; band++) begin
          schedule[count] = '{(4 * row + 6) * 80 + 16 * group + 16, 1200 + (row * 5 + group) * 3 + band, 2};
          count++;
        end
      end
    end
    for (int row = 0; row < 10; row++) begin
      for (int column = 0; column < 10; column++) begin
        schedule[count] = '{(8 * row + 14) * 80 + 32 * column + 32, 1500 + row * 10 + column, 3};
        count++;
      end
    end

    // Sort by trigger, keeping address order within a level
    for (int outer = 1; outer < WORDS; outer++) begin
      schedule_t item;
      int inner;
      item = schedule[outer];
      inner = outer - 1;
      while (inner >= 0 && (schedule[inner].trigger > item.trigger ||
                            (schedule[inner].trigger == item.trigger && schedule[inner].addr > item.addr))) begin
        schedule[inner + 1] = schedule[inner];
        inner--;
      end
      schedule[inner + 1] = item;
    end
  endtask

  // Hand a window's words to the merge
  task automatic release_words(int up_to, bit window_ended, longint end_cycle);
    bit pass;
    int tile;
    pass = window % 2 == 1;
    tile = window / 2;
    while (schedule_index < WORDS && (window_ended || schedule[schedule_index].trigger <= up_to)) begin
      pending_t item;
      item.addr = schedule[schedule_index].addr;
      item.level = schedule[schedule_index].level;
      item.tile = tile;
      item.pass = pass;
      item.bypass = !pass || no_ref[tile];
      if (window_ended && schedule[schedule_index].trigger > WINDOW_PIXELS - 1) begin
        item.ready = end_cycle + longint'(schedule[schedule_index].trigger - (WINDOW_PIXELS - 1)) + FORWARD_LATENCY;
      end else begin
        item.ready = cycle + FORWARD_LATENCY;
      end
      pending.push_back(item);
      schedule_index++;
    end
  endtask

  initial begin
    tiles = 6;
    blend_latency = 6;
    inverse_share = 6;
    bad = "";
    void'($value$plusargs("tiles=%d", tiles));
    void'($value$plusargs("blend_latency=%d", blend_latency));
    void'($value$plusargs("inverse_share=%d", inverse_share));
    void'($value$plusargs("bad=%s", bad));
    memory_test = $test$plusargs("memory_test");
    fault_bank = -1;
    void'($value$plusargs("fault_bank=%d", fault_bank));
    if (seed_random(32'h2545_F491)) begin
      blend_latency = 3 + int'(random_state[7:4]) % 6;
    end
    for (int tile = 0; tile < 64; tile++) begin
      no_ref[tile] = tile == 0 || next_random() % 4 == 0;
    end
    $display("coef_mem_tb: %0d tiles, blend latency %0d, inverse share %0d/8, read register %0d%s", tiles,
             blend_latency, inverse_share, READ_REGISTER, bad == "" ? "" : {", bad stimulus ", bad});
    build_schedule();

    rst_n = 1'b0;
    word_valid = 1'b0;
    word_addr = '0;
    word_data = '0;
    word_level = '0;
    word_band = '0;
    word_pass = 1'b0;
    word_bypass = 1'b0;
    cur_start = 1'b0;
    blend_out_valid = 1'b0;
    blend_out_data = '0;
    blend_out_addr = '0;
    blend_out_level = '0;
    blend_out_pass = 1'b0;
    inv_req = 1'b0;
    inv_addr = '0;
    inv_tag = '0;
    bench_test_bus = '0;
    mbist_run = 1'b0;
    for (int stage = 0; stage < 8; stage++) begin
      blend_pipe[stage].valid = 1'b0;
    end
    cycle = 0;
    last_progress = 0;
    errors = 0;
    window = 0;
    position = 0;
    schedule_index = 0;
    words_sent = 0;
    current_tile = -1;
    hog_left = 0;
    inverse_tile = 0;
    inverse_active = 1'b0;
    inverse_tiles_done = 0;
    request_granted = 1'b0;
    reference_reads = 0;
    inverse_grants = 0;
    reference_writes = 0;
    queued_writes = 0;
    rule3_stalls = 0;
    rule2_waits = 0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    if (memory_test) begin
      run_memory_test();
      report_verdict("coef_mem_tb");
    end
    if ($test$plusargs("compare_sweep")) begin
      run_compare_sweep();
      report_verdict("coef_mem_tb");
    end

    forever begin
      @(negedge clk);
      drive_cycle();
      #2;
      check_cycle();
      cycle++;
    end
  end

  // Flip one read bit of a bank for one cycle
  logic flipped_bit;

  task automatic flip_read_bit(int bank, bit enable);
    case (bank)
      0: begin
        flipped_bit = ~dut.u_bank0.macro_rdata[FAULT_BIT];
        if (enable) force dut.u_bank0.macro_rdata[FAULT_BIT] = flipped_bit;
        else release dut.u_bank0.macro_rdata[FAULT_BIT];
      end
      1: begin
        flipped_bit = ~dut.u_bank1.macro_rdata[FAULT_BIT];
        if (enable) force dut.u_bank1.macro_rdata[FAULT_BIT] = flipped_bit;
        else release dut.u_bank1.macro_rdata[FAULT_BIT];
      end
      2: begin
        flipped_bit = ~dut.u_bank2.macro_rdata[FAULT_BIT];
        if (enable) force dut.u_bank2.macro_rdata[FAULT_BIT] = flipped_bit;
        else release dut.u_bank2.macro_rdata[FAULT_BIT];
      end
      3: begin
        flipped_bit = ~dut.u_bank3.macro_rdata[FAULT_BIT];
        if (enable) force dut.u_bank3.macro_rdata[FAULT_BIT] = flipped_bit;
        else release dut.u_bank3.macro_rdata[FAULT_BIT];
      end
      default: begin
      end
    endcase
  endtask

  // Run the memory test on the banks, with a fault in the last read of one bank if asked
  task automatic run_memory_test();
    int     edges;
    int     reads;
    int     fail_edge;
    int     done_edge;
    logic [3:0] expected;

    // The bad stimulus memory_clean expects no fail bit despite the fault
    expected = fault_bank >= 0 && bad != "memory_clean" ? 4'b0001 << fault_bank : 4'd0;
    $display("coef_mem_tb: memory test, read register %0d, fault in the last read of bank %0d", READ_REGISTER,
             fault_bank);
    mbist_run = 1'b1;
    reads = 0;
    fail_edge = -1;
    done_edge = -1;
    for (edges = 0; edges <= TEST_EDGES + 4; edges++) begin
      @(negedge clk);
      cycle++;
      flip_read_bit(fault_bank, 1'b0);
      if (sequencer_bus.check) begin
        reads++;
        if (reads == TEST_READS) begin
          flip_read_bit(fault_bank, 1'b1);
        end
      end
      if (fail_edge < 0 && test_fail != 4'd0) begin
        fail_edge = edges;
      end
      if (done_edge < 0 && mbist_done) begin
        done_edge = edges;
        assert (test_fail == expected)
          else $error("memory test result %04b when done rose, expected %04b", test_fail, expected);
      end
    end

    if (reads != TEST_READS) begin
      error($sformatf("%0d reads checked, expected %0d", reads, TEST_READS));
    end
    assert (done_edge == TEST_EDGES)
      else $error("memory test done %0d edges after mbist_run was sampled, expected %0d", done_edge, TEST_EDGES);
    assert (test_fail == expected)
      else $error("memory test result %04b after the test, expected %04b", test_fail, expected);
    if (fault_bank >= 0) begin
      $display("coef_mem_tb: done %0d edges after mbist_run was sampled, fail bit from edge %0d, %0d before done",
               done_edge, fail_edge, done_edge - fail_edge);
    end else begin
      $display("coef_mem_tb: done %0d edges after mbist_run was sampled, no fail bit", done_edge);
    end
  endtask

  // Compare every value of every group of four read bits against both backgrounds and their complements
  // Each bank's read data are forced to the expected word but one group, and the fail bits must show
  // whether that group differs two edges after the check.
  task automatic run_compare_sweep();
    logic [63:0] expected_word;
    logic [63:0] read_word;
    int          cases;

    cases = 0;
    for (int background = 0; background < 4; background++) begin
      expected_word = {32{background[1], background[0]}};
      for (int group = 0; group < 16; group++) begin
        for (int value = 0; value < 16; value++) begin
          read_word = expected_word;
          read_word[4 * group +: 4] = 4'(value);
          @(negedge clk);
          bench_test_bus = '0;
          bench_test_bus.clear = 1'b1;
          @(negedge clk);
          force dut.u_bank0.macro_rdata = read_word;
          force dut.u_bank1.macro_rdata = read_word;
          force dut.u_bank2.macro_rdata = read_word;
          force dut.u_bank3.macro_rdata = read_word;
          bench_test_bus = '0;
          bench_test_bus.check = 1'b1;
          bench_test_bus.expect_even = background[0];
          bench_test_bus.expect_odd = background[1];
          @(negedge clk);
          bench_test_bus = '0;
          @(negedge clk);
          assert (test_fail == {4{read_word != expected_word}})
            else $error("compare of group %0d value %h against background %0d gave fail bits %04b", group,
                        value, background, test_fail);
          release dut.u_bank0.macro_rdata;
          release dut.u_bank1.macro_rdata;
          release dut.u_bank2.macro_rdata;
          release dut.u_bank3.macro_rdata;
          cases++;
        end
      end
    end
    $display("coef_mem_tb: %0d compares of one group of four read bits", cases);
  endtask

  // Drive the word stream, the blend and the inverse requests
  task automatic drive_cycle();
    int best;

    cur_start = 1'b0;

    // Leave the memory test idle
    // The bad stimulus test_compare strobes the compare alone, which must raise a fail bit.
    bench_test_bus.check = bad == "test_compare";

    // Advance the input position, held per row in reference windows
    if (window < 2 * tiles) begin
      if (position == 0 && schedule_index != 0 && schedule_index < WORDS) begin
        error("schedule pointer out of step");
      end
      if (window % 2 == 0 && !row_allowed(position / 80, inv_drained, inv_l1_rows) && bad != "rule3") begin
        rule3_stalls++;
      end else if (next_random() % 16 != 0) begin
        if (position == 0 && window % 2 == 1) begin
          cur_start = 1'b1;
        end
        release_words(position, 1'b0, 0);
        position++;
        if (position == WINDOW_PIXELS) begin
          release_words(position, 1'b1, cycle);
          position = 0;
          schedule_index = 0;
          window++;
        end
      end
    end

    // Merge one ready word, lowest level first
    word_valid = 1'b0;
    best = -1;
    foreach (pending[index]) begin
      if (pending[index].ready <= cycle) begin
        if (best < 0 || pending[index].level < pending[best].level) begin
          best = index;
        end
      end
    end
    if (hog_left > 0) begin
      word_valid = 1'b1;
      word_addr = 11'(1500 + 4 * (hog_length - hog_left));
      word_level = 2'd3;
      word_band = 4'd6;
      word_pass = 1'b1;
      word_bypass = 1'b0;
      word_data = random_word();
      hog_left--;
    end else if (bad == "rule1" && cycle == 40) begin
      word_valid = 1'b1;
      word_addr = 11'd7;
      word_level = 2'd1;
      word_band = 4'd1;
      word_pass = 1'b1;
      word_bypass = 1'b0;
      word_data = random_word();
    end else if (best >= 0) begin
      pending_t item;
      item = pending[best];
      pending.delete(best);
      word_valid = 1'b1;
      word_addr = 11'(item.addr);
      word_level = 2'(item.level);
      word_band = item.level == 3 ? 4'd6 : 4'(3 * (item.level - 1) + item.addr % 3);
      word_pass = item.pass;
      word_bypass = item.bypass;
      word_data = random_word();
      if (!item.pass) begin
        reference_words[item.tile % 2][item.addr] = word_data;
      end
      words_sent++;
    end

    // Return blended words after a fixed latency
    blend_out_valid = blend_pipe[blend_latency - 1].valid;
    blend_out_data = blend_pipe[blend_latency - 1].data;
    blend_out_addr = blend_pipe[blend_latency - 1].addr;
    blend_out_level = blend_pipe[blend_latency - 1].level;
    blend_out_pass = blend_pipe[blend_latency - 1].pass;
    for (int stage = 7; stage > 0; stage--) begin
      blend_pipe[stage] = blend_pipe[stage - 1];
    end
    blend_pipe[0].valid = blend_in_valid;

    // Keep one burst word in twelve in the blend, so a few write-backs wait behind a busy bank
    if (bad == "rule4wait" && current_tile == 1 && blend_in_valid && blend_in_pass && blend_in_level == 2'd3 &&
        blend_in_addr < 11'd1600 && (blend_in_addr - 11'd1500) % 48 != 0) begin
      blend_pipe[0].valid = 1'b0;
    end
    blend_pipe[0].data = blend_in_bypass ? blend_in_cur : blend_word(blend_in_cur, blend_in_ref);
    blend_pipe[0].addr = blend_in_addr;
    blend_pipe[0].level = blend_in_level;
    blend_pipe[0].pass = blend_in_pass;

    // Request inverse reads in level order 3, 2, 1, interleaved at random
    if (request_granted) begin
      inv_req = 1'b0;
      request_granted = 1'b0;
    end
    if (!inv_req && inverse_active && int'(next_random() % 8) < inverse_share) begin
      int level;
      int draw;
      draw = int'(next_random() % 8);
      if (next_address[3] < 1600 && (draw < 4 || next_address[2] >= 1500)) begin
        level = 3;
      end else if (next_address[2] < 1500 && (draw < 6 || next_address[1] >= 1199)) begin
        level = 2;
      end else if (next_address[1] < 1199 || (next_address[2] >= 1500 && next_address[3] >= 1600)) begin
        level = 1;
      end else begin
        level = next_address[3] < 1600 ? 3 : 2;
      end
      inv_req = 1'b1;
      inv_addr = 11'(next_address[level]);
      inv_tag = 2'(next_random());
    end
  endtask

  // Check the outputs before the rising edge
  task automatic check_cycle();

    // Check that each word reaches the blend a fixed count after it arrives
    if (word_valid) begin
      word_cycle.push_back(cycle + WORD_LATENCY);
      word_address.push_back(int'(word_addr));
    end
    if (blend_in_valid) begin
      if (word_cycle.size() == 0 || word_cycle[0] != cycle || word_address[0] != int'(blend_in_addr)) begin
        error($sformatf("word %0d reached the blend other than %0d cycles after it arrived", blend_in_addr,
                        WORD_LATENCY));
      end
      if (word_cycle.size() > 0) begin
        void'(word_cycle.pop_front());
        void'(word_address.pop_front());
      end
    end else if (word_cycle.size() > 0 && word_cycle[0] <= cycle) begin
      error($sformatf("word %0d did not reach the blend %0d cycles after it arrived", word_address[0], WORD_LATENCY));
      void'(word_cycle.pop_front());
      void'(word_address.pop_front());
    end

    // Track the inverse's tile
    if (cur_start) begin
      if (inverse_active) begin
        error("current pass started before the previous inverse finished");
      end
      inverse_active = 1'b1;
      current_tile++;
      if ((bad == "rule4" || bad == "rule4wait") && current_tile == 1) begin
        hog_length = 25;
        hog_left = 25;
      end else if (bad == "queue4" && current_tile == 1) begin
        hog_length = QUEUE_HOG;
        hog_left = QUEUE_HOG;
      end
      for (int level = 1; level <= 3; level++) begin
        next_address[level] = level_base(level);
      end
    end

    // Check the reference handed to the blend
    if (blend_in_valid && blend_in_pass && !blend_in_bypass) begin
      if (blend_in_ref != reference_words[current_tile % 2][blend_in_addr]) begin
        error($sformatf("reference of word %0d: got %016h, expected %016h", blend_in_addr, blend_in_ref,
                        reference_words[current_tile % 2][blend_in_addr]));
      end
    end
    if (blend_in_valid && blend_in_pass) begin
      blended_words[current_tile % 2][blend_in_addr] = blend_in_bypass ? blend_in_cur :
                                                       blend_word(blend_in_cur, blend_in_ref);
    end

    // Check that no memory test fail bit rises
    assert (test_fail == 4'd0) else $error("memory test fail bits %04b without a test", test_fail);

    // Count the events that the assertions check
    if (dut.cm_s0_reference) begin
      reference_reads++;
    end
    if (dut.head_write && !dut.queue_pass[0]) begin
      reference_writes++;
    end
    if (blend_out_valid) begin
      queued_writes++;
    end
    if (inv_req && !dut.inverse_allowed) begin
      rule2_waits++;
    end

    // Take a grant and expect its data after the read latency
    if (inv_req && inv_gnt) begin
      inverse_grants++;
      due_cycle.push_back(cycle + READ_LATENCY);
      due_addr.push_back(int'(inv_addr));
      due_tile.push_back(inverse_tile);
      tags_due.push_back(int'(inv_tag));
      for (int level = 1; level <= 3; level++) begin
        if (next_address[level] == int'(inv_addr)) begin
          next_address[level]++;
        end
      end
      if (inv_addr == 11'd1199) begin
        inverse_active = 1'b0;
        inverse_tile++;
        inverse_tiles_done++;
        last_progress = cycle;
      end
      request_granted = 1'b1;
    end

    // Check the returned data
    if (due_cycle.size() > 0 && due_cycle[0] == cycle) begin
      if (!inv_rvalid) begin
        error($sformatf("no read data %0d cycles after the grant of word %0d", READ_LATENCY, due_addr[0]));
      end else if (inv_rtag != 2'(tags_due[0]) ||
                   inv_rdata != blended_words[due_tile[0] % 2][due_addr[0]]) begin
        error($sformatf("read of word %0d: got tag %0d data %016h, expected tag %0d data %016h", due_addr[0],
                        inv_rtag, inv_rdata, tags_due[0], blended_words[due_tile[0] % 2][due_addr[0]]));
      end
      void'(due_cycle.pop_front());
      void'(due_addr.pop_front());
      void'(due_tile.pop_front());
      void'(tags_due.pop_front());
    end else if (inv_rvalid) begin
      error($sformatf("read data without a grant %0d cycles before", READ_LATENCY));
    end

    // Finish after the last tile's inverse
    if (inverse_tiles_done == tiles) begin
      $display("coef_mem_tb: %0d cycles, %0d words, %0d tiles read back", cycle, words_sent, inverse_tiles_done);
      $display("coef_mem_tb: %0d reference reads, %0d reference writes, %0d write-backs, %0d inverse grants",
               reference_reads, reference_writes, queued_writes, inverse_grants);
      $display("coef_mem_tb: %0d input cycles held by rule 3, %0d request cycles held by rule 2", rule3_stalls,
               rule2_waits);
      $display("coef_mem_tb: words reach the blend %0d cycles after they arrive, inverse reads return %0d cycles after the grant",
               WORD_LATENCY, READ_LATENCY);
      report_verdict("coef_mem_tb");
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      error("no progress");
      $finish;
    end
  endtask

endmodule
