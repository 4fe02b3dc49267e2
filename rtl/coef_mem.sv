// Coefficient memory

module coef_mem #(
  parameter bit READ_REGISTER = xdn_grade_pkg::BANK_READ_REGISTER
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [10:0] word_addr,
  input  logic [63:0] word_data,
  input  logic [1:0]  word_level,
  input  logic [3:0]  word_band,
  input  logic        word_pass,
  input  logic        word_bypass,
  input  logic        cur_start,
  output logic        blend_in_valid,
  output logic [63:0] blend_in_cur,
  output logic [63:0] blend_in_ref,
  output logic [3:0]  blend_in_band,
  output logic        blend_in_bypass,
  output logic [10:0] blend_in_addr,
  output logic [1:0]  blend_in_level,
  output logic        blend_in_pass,
  input  logic        blend_out_valid,
  input  logic [63:0] blend_out_data,
  input  logic [10:0] blend_out_addr,
  input  logic [1:0]  blend_out_level,
  input  logic        blend_out_pass,
  input  logic        inv_req,
  input  logic [10:0] inv_addr,
  input  logic [1:0]  inv_tag,
  output logic        inv_gnt,
  output logic        inv_rvalid,
  output logic [63:0] inv_rdata,
  output logic [1:0]  inv_rtag,
  output logic        inv_drained,
  output logic [5:0]  inv_l1_rows,
  input  logic        test_rst_n,
  input  mem_test_pkg::test_bus_t test_bus,
  output logic [3:0]  test_fail
);

  localparam logic [10:0] LEVEL2_BASE = 11'd1200;
  localparam logic [10:0] LEVEL3_BASE = 11'd1500;
  localparam logic [10:0] LAST_LEVEL1 = 11'd1199;
  localparam logic [4:0]  LAST_ROW_WORD = 5'd29;
  // A reference read a cycle earlier puts the write-backs BLEND_LATENCY + 4 cycles behind the reads
  // of the same stream, against 7 in the released schedule, which meets the head's bank more often.
  // The queue takes a fifth entry there, so that the last one still stays empty.
  localparam int QUEUE_DEPTH = READ_REGISTER ? 5 : 4;
  localparam int WRITE_WAIT_LIMIT = 8;
  localparam int INVERSE_WAIT_LIMIT = 16;

  // Word stage 0, which presents the reference read
  logic        cm_s0_valid;
  logic [10:0] cm_s0_addr;
  logic [63:0] cm_s0_data;
  logic [1:0]  cm_s0_level;
  logic [3:0]  cm_s0_band;
  logic        cm_s0_pass;
  logic        cm_s0_bypass;
  logic        cm_s0_reference;
  logic [3:0]  cm_s0_reference_bank;

  // Word stage 1, which selects the bank output
  logic        cm_s1_valid;
  logic [10:0] cm_s1_addr;
  logic [63:0] cm_s1_data;
  logic [1:0]  cm_s1_level;
  logic [3:0]  cm_s1_band;
  logic        cm_s1_pass;
  logic        cm_s1_bypass;
  logic [3:0]  cm_s1_select [4];

  // Write-back queue, entry 0 at the head
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [10:0] queue_addr [QUEUE_DEPTH];
  logic [1:0]  queue_level [QUEUE_DEPTH];
  logic        queue_pass [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic [3:0]  head_target;
  logic [3:0]  head_target_next;
  logic        head_write;
  logic [2:0]  insert_position;
  logic [1:0]  head_bank_next;

  // Banks
  logic [3:0]  word_reference_bank;
  logic [8:0]  reference_row;
  logic [3:0]  bank_reference;
  logic [3:0]  bank_busy;
  logic [3:0]  bank_write;
  logic [3:0]  bank_inverse;
  logic [3:0]  bank_enable;
  logic [8:0]  bank_row [4];
  logic [63:0] bank_rdata [4];
  logic [63:0] reference_data;

  // Inverse port
  logic [1:0]  inverse_bank;
  logic        inverse_level1;
  logic        inverse_level2;
  logic        inverse_written;
  logic        inverse_tile_current;
  logic        inverse_allowed;
  logic        inv_s1_valid;
  logic [1:0]  inv_s1_tag;
  logic [3:0]  inv_s1_select [4];
  logic        inv_s2_valid;
  logic [1:0]  inv_s2_tag;
  logic [3:0]  inv_s2_select [4];
  logic        inverse_return_valid;
  logic [1:0]  inverse_return_tag;
  logic [3:0]  inverse_return_select [4];
  logic [63:0] inverse_data;

  // Progress counters
  logic [1:0]  cur_count;
  logic [1:0]  inv_count;
  logic [1:0]  cur_count_next;
  logic [1:0]  inv_count_next;
  logic [10:0] written_limit [1:3];
  logic [4:0]  inv_l1_words;
  logic        inverse_finished;

  // Register an arriving word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_s0_valid <= 1'b0;
      cm_s0_addr <= 11'd0;
      cm_s0_data <= 64'd0;
      cm_s0_level <= 2'd0;
      cm_s0_band <= 4'd0;
      cm_s0_pass <= 1'b0;
      cm_s0_bypass <= 1'b0;
      cm_s0_reference_bank <= 4'd0;
    end else begin
      cm_s0_valid <= word_valid;
      cm_s0_reference_bank <= word_reference_bank;
      if (word_valid) begin
        cm_s0_addr <= word_addr;
        cm_s0_data <= word_data;
        cm_s0_level <= word_level;
        cm_s0_band <= word_band;
        cm_s0_pass <= word_pass;
        cm_s0_bypass <= word_bypass;
      end
    end
  end

  assign word_reference_bank = word_valid && word_pass && !word_bypass ? 4'b0001 << word_addr[1:0] : 4'd0;
  assign cm_s0_reference = |cm_s0_reference_bank;

  // Carry the word while its bank reads
  // One select copy a lane keeps the fanout of each select flop at 16 mux gates. A bypassed word
  // reads no bank, so its select is empty and its reference is 0 rather than the stale output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_s1_valid <= 1'b0;
      cm_s1_addr <= 11'd0;
      cm_s1_data <= 64'd0;
      cm_s1_level <= 2'd0;
      cm_s1_band <= 4'd0;
      cm_s1_pass <= 1'b0;
      cm_s1_bypass <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        cm_s1_select[lane] <= 4'd1;
      end
    end else begin
      cm_s1_valid <= cm_s0_valid;
      if (cm_s0_valid) begin
        cm_s1_addr <= cm_s0_addr;
        cm_s1_data <= cm_s0_data;
        cm_s1_level <= cm_s0_level;
        cm_s1_band <= cm_s0_band;
        cm_s1_pass <= cm_s0_pass;
        cm_s1_bypass <= cm_s0_bypass;
        for (int lane = 0; lane < 4; lane++) begin
          cm_s1_select[lane] <= cm_s0_bypass ? 4'd0 : 4'b0001 << cm_s0_addr[1:0];
        end
      end
    end
  end

  // Select the reference bank output
  always_comb begin
    reference_data = 64'd0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        reference_data[16*lane +: 16] = reference_data[16*lane +: 16] |
                                        (bank_rdata[bank][16*lane +: 16] & {16{cm_s1_select[lane][bank]}});
      end
    end
  end

  // Hand the word and its reference to the blend
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_in_valid <= 1'b0;
      blend_in_cur <= 64'd0;
      blend_in_ref <= 64'd0;
      blend_in_band <= 4'd0;
      blend_in_bypass <= 1'b0;
      blend_in_addr <= 11'd0;
      blend_in_level <= 2'd0;
      blend_in_pass <= 1'b0;
    end else begin
      blend_in_valid <= cm_s1_valid;
      blend_in_ref <= reference_data;
      if (cm_s1_valid) begin
        blend_in_cur <= cm_s1_data;
        blend_in_band <= cm_s1_band;
        blend_in_bypass <= cm_s1_bypass;
        blend_in_addr <= cm_s1_addr;
        blend_in_level <= cm_s1_level;
        blend_in_pass <= cm_s1_pass;
      end
    end
  end

  // Arbitrate each bank
  // A reference read always wins, the queue head writes next, and an inverse read takes what is left.
  // Both bank claims come from one-hot registers, so the write decision is two gates deep.
  // With the read data captured at the pins, the reference read is issued from the arriving word, one
  // cycle ahead of stage 0, so that the word still reaches the blend three cycles after it arrives.
  // Its claim is then decoded from the forward engine's word flops, two gates more.
  assign inverse_bank = inv_addr[1:0];
  assign bank_reference = READ_REGISTER ? word_reference_bank : cm_s0_reference_bank;
  assign reference_row = READ_REGISTER ? word_addr[10:2] : cm_s0_addr[10:2];
  assign bank_busy = bank_reference | head_target;
  assign bank_write = head_target & ~bank_reference;
  assign head_write = |bank_write;

  // Allow an inverse read of a word the current pass has written
  assign inverse_level1 = inv_addr < LEVEL2_BASE;
  assign inverse_level2 = inv_addr < LEVEL3_BASE;
  assign inverse_written = inverse_level1 ? inv_addr < written_limit[1] :
                           inverse_level2 ? inv_addr < written_limit[2] : inv_addr < written_limit[3];
  assign inverse_tile_current = cur_count == inv_count + 2'd1;
  assign inverse_allowed = inverse_tile_current && inverse_written;
  assign inv_gnt = inv_req && inverse_allowed && !bank_busy[inverse_bank];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_inverse[bank] = inv_gnt && inverse_bank == 2'(bank);
      bank_enable[bank] = bank_reference[bank] || bank_write[bank] || bank_inverse[bank];
      if (bank_reference[bank]) begin
        bank_row[bank] = reference_row;
      end else if (head_target[bank]) begin
        bank_row[bank] = queue_addr[0][10:2];
      end else begin
        bank_row[bank] = inv_addr[10:2];
      end
    end
  end

  // Instantiate the banks
  sram_sp_512x64 #(
    .READ_REGISTER (READ_REGISTER)
  ) u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .addr       (bank_row[0]),
    .wdata      (queue_data[0]),
    .wmask      ({64{1'b1}}),
    .rdata      (bank_rdata[0]),
    .test_rst_n (test_rst_n),
    .test_bus   (test_bus),
    .test_fail  (test_fail[0])
  );

  sram_sp_512x64 #(
    .READ_REGISTER (READ_REGISTER)
  ) u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .addr       (bank_row[1]),
    .wdata      (queue_data[0]),
    .wmask      ({64{1'b1}}),
    .rdata      (bank_rdata[1]),
    .test_rst_n (test_rst_n),
    .test_bus   (test_bus),
    .test_fail  (test_fail[1])
  );

  sram_sp_512x64 #(
    .READ_REGISTER (READ_REGISTER)
  ) u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .addr       (bank_row[2]),
    .wdata      (queue_data[0]),
    .wmask      ({64{1'b1}}),
    .rdata      (bank_rdata[2]),
    .test_rst_n (test_rst_n),
    .test_bus   (test_bus),
    .test_fail  (test_fail[2])
  );

  sram_sp_512x64 #(
    .READ_REGISTER (READ_REGISTER)
  ) u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .addr       (bank_row[3]),
    .wdata      (queue_data[0]),
    .wmask      ({64{1'b1}}),
    .rdata      (bank_rdata[3]),
    .test_rst_n (test_rst_n),
    .test_bus   (test_bus),
    .test_fail  (test_fail[3])
  );

  // Queue the blended words
  assign insert_position = queue_count - 3'(head_write);

  // Find the bank of the next head
  always_comb begin
    if (blend_out_valid && insert_position == 3'd0) begin
      head_bank_next = blend_out_addr[1:0];
    end else if (head_write) begin
      head_bank_next = queue_addr[1][1:0];
    end else begin
      head_bank_next = queue_addr[0][1:0];
    end
    if (blend_out_valid || queue_count > 3'(head_write)) begin
      head_target_next = 4'b0001 << head_bank_next;
    end else begin
      head_target_next = 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_data[entry] <= 64'd0;
        queue_addr[entry] <= 11'd0;
        queue_level[entry] <= 2'd0;
        queue_pass[entry] <= 1'b0;
      end
      queue_count <= 3'd0;
      head_target <= 4'd0;
    end else begin
      head_target <= head_target_next;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (blend_out_valid && insert_position == 3'(entry)) begin
          queue_data[entry] <= blend_out_data;
          queue_addr[entry] <= blend_out_addr;
          queue_level[entry] <= blend_out_level;
          queue_pass[entry] <= blend_out_pass;
        end else if (head_write && entry < QUEUE_DEPTH - 1) begin
          queue_data[entry] <= queue_data[entry+1];
          queue_addr[entry] <= queue_addr[entry+1];
          queue_level[entry] <= queue_level[entry+1];
          queue_pass[entry] <= queue_pass[entry+1];
        end
      end
      queue_count <= queue_count + 3'(blend_out_valid) - 3'(head_write);
    end
  end

  // Check that the last entry is never filled
  // No bench run reaches the shift out of the last entry, so a run that fills it must stop here rather
  // than pass on an untested path.
  assert property (@(posedge clk) disable iff (!rst_n) queue_count < 3'(QUEUE_DEPTH))
    else $error("write-back queue holds %0d words", QUEUE_DEPTH);

  // Return inverse reads two cycles after the grant, or three with the read data captured at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_s1_valid <= 1'b0;
      inv_s1_tag <= 2'd0;
      for (int lane = 0; lane < 4; lane++) begin
        inv_s1_select[lane] <= 4'd1;
      end
    end else begin
      inv_s1_valid <= inv_gnt;
      if (inv_gnt) begin
        inv_s1_tag <= inv_tag;
        for (int lane = 0; lane < 4; lane++) begin
          inv_s1_select[lane] <= 4'b0001 << inverse_bank;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_s2_valid <= 1'b0;
      inv_s2_tag <= 2'd0;
      for (int lane = 0; lane < 4; lane++) begin
        inv_s2_select[lane] <= 4'd1;
      end
    end else begin
      inv_s2_valid <= inv_s1_valid;
      if (inv_s1_valid) begin
        inv_s2_tag <= inv_s1_tag;
        for (int lane = 0; lane < 4; lane++) begin
          inv_s2_select[lane] <= inv_s1_select[lane];
        end
      end
    end
  end

  assign inverse_return_valid = READ_REGISTER ? inv_s2_valid : inv_s1_valid;
  assign inverse_return_tag = READ_REGISTER ? inv_s2_tag : inv_s1_tag;
  assign inverse_return_select = READ_REGISTER ? inv_s2_select : inv_s1_select;

  always_comb begin
    inverse_data = 64'd0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        inverse_data[16*lane +: 16] = inverse_data[16*lane +: 16] |
                                      (bank_rdata[bank][16*lane +: 16] & {16{inverse_return_select[lane][bank]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_rvalid <= 1'b0;
      inv_rtag <= 2'd0;
      inv_rdata <= 64'd0;
    end else begin
      inv_rvalid <= inverse_return_valid;
      inv_rtag <= inverse_return_tag;
      inv_rdata <= inverse_data;
    end
  end

  // Count current passes and finished inverse tiles
  assign inverse_finished = inv_gnt && inv_addr == LAST_LEVEL1;
  assign cur_count_next = cur_count + 2'(cur_start);
  assign inv_count_next = inv_count + 2'(inverse_finished);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_count <= 2'd0;
      inv_count <= 2'd0;
      inv_drained <= 1'b1;
    end else begin
      cur_count <= cur_count_next;
      inv_count <= inv_count_next;
      inv_drained <= cur_count_next == inv_count_next;
    end
  end

  // Track the words written in the current pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_limit[1] <= 11'd0;
      written_limit[2] <= LEVEL2_BASE;
      written_limit[3] <= LEVEL3_BASE;
    end else if (cur_start) begin
      written_limit[1] <= 11'd0;
      written_limit[2] <= LEVEL2_BASE;
      written_limit[3] <= LEVEL3_BASE;
    end else if (head_write && queue_pass[0]) begin
      for (int level = 1; level <= 3; level++) begin
        if (queue_level[0] == 2'(level)) begin
          written_limit[level] <= queue_addr[0] + 11'd1;
        end
      end
    end
  end

  // Count the level-1 rows the inverse has read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inv_l1_rows <= 6'd0;
      inv_l1_words <= 5'd0;
    end else if (inverse_finished) begin
      inv_l1_rows <= 6'd0;
      inv_l1_words <= 5'd0;
    end else if (inv_gnt && inverse_level1) begin
      if (inv_l1_words == LAST_ROW_WORD) begin
        inv_l1_words <= 5'd0;
        inv_l1_rows <= inv_l1_rows + 6'd1;
      end else begin
        inv_l1_words <= inv_l1_words + 5'd1;
      end
    end
  end

  // Ordering checks
  // These registers feed only the assertions below, so synthesis removes them.
  logic [10:0] reference_limit [1:3];
  logic [10:0] inverse_read_limit [2:3];
  logic        reference_tail;
  logic        inverse_waiting;
  logic [4:0]  inverse_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_limit[1] <= 11'd0;
      reference_limit[2] <= LEVEL2_BASE;
      reference_limit[3] <= LEVEL3_BASE;
      inverse_read_limit[2] <= LEVEL2_BASE;
      inverse_read_limit[3] <= LEVEL3_BASE;
      reference_tail <= 1'b0;
      inverse_wait <= 5'd0;
    end else begin
      inverse_wait <= inverse_waiting ? inverse_wait + 5'd1 : 5'd0;
      if (head_write && !queue_pass[0]) begin
        for (int level = 1; level <= 3; level++) begin
          if (queue_level[0] == 2'(level)) begin
            reference_limit[level] <= queue_addr[0] + 11'd1;
          end
        end
      end
      if (inverse_finished) begin
        inverse_read_limit[2] <= LEVEL2_BASE;
        inverse_read_limit[3] <= LEVEL3_BASE;
      end else if (inv_gnt && !inverse_level1) begin
        if (inverse_level2) begin
          inverse_read_limit[2] <= inv_addr + 11'd1;
        end else begin
          inverse_read_limit[3] <= inv_addr + 11'd1;
        end
      end
      if (cur_start) begin
        reference_tail <= 1'b1;
      end else if (head_write && !queue_pass[0] && queue_addr[0] == 11'd0) begin
        reference_tail <= 1'b0;
      end
    end
  end

  assign inverse_waiting = inv_req && inverse_allowed && !inv_gnt;

  // Take the reference read in the cycle that it reaches the bank
  logic        reference_read;
  logic [10:0] reference_addr;
  logic [1:0]  reference_level;

  assign reference_read = READ_REGISTER ? |word_reference_bank : cm_s0_reference;
  assign reference_addr = READ_REGISTER ? word_addr : cm_s0_addr;
  assign reference_level = READ_REGISTER ? word_level : cm_s0_level;

  // Find reads of words that still wait in the queue
  logic reference_queued;
  logic inverse_queued;

  always_comb begin
    reference_queued = 1'b0;
    inverse_queued = 1'b0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (3'(entry) < queue_count && queue_addr[entry] == reference_addr) begin
        reference_queued = 1'b1;
      end
      if (3'(entry) < queue_count && queue_addr[entry] == inv_addr) begin
        inverse_queued = 1'b1;
      end
    end
  end

  // Tell whether the inverse has read a word of its tile
  function automatic logic inverse_has_read(input logic [10:0] address, input logic [1:0] level,
                                            input logic [5:0] rows, input logic [4:0] words,
                                            input logic [10:0] level2_limit, input logic [10:0] level3_limit);
    case (level)
      2'd1: return int'(address) < int'(rows) * 30 + int'(words);
      2'd2: return address < level2_limit;
      default: return address < level3_limit;
    endcase
  endfunction

  // Evaluate the ordering rules
  logic reference_written;
  logic reference_not_blended;
  logic rule1_holds;
  logic rule2_holds;
  logic previous_tile_read;
  logic rule3_holds;

  always_comb begin
    case (reference_level)
      2'd1: begin
        reference_written = reference_addr < reference_limit[1];
        reference_not_blended = reference_addr >= written_limit[1];
      end
      2'd2: begin
        reference_written = reference_addr < reference_limit[2];
        reference_not_blended = reference_addr >= written_limit[2];
      end
      2'd3: begin
        reference_written = reference_addr < reference_limit[3];
        reference_not_blended = reference_addr >= written_limit[3];
      end
      default: begin
        reference_written = 1'b0;
        reference_not_blended = 1'b0;
      end
    endcase
    rule1_holds = reference_written && reference_not_blended && !reference_queued;
    rule2_holds = inverse_tile_current && inverse_written && !inverse_queued;

    // Writes of a reference pass can trail the start of its own current pass, when the previous
    // tile must already be finished.
    previous_tile_read = cur_count == inv_count ||
                         inverse_has_read(queue_addr[0], queue_level[0], inv_l1_rows, inv_l1_words,
                                          inverse_read_limit[2], inverse_read_limit[3]);
    if (reference_tail && queue_addr[0] != 11'd0) begin
      rule3_holds = cur_count == inv_count || cur_count == inv_count + 2'd1;
    end else begin
      rule3_holds = previous_tile_read;
    end
  end

  // Rule 1: a reference read finds the word of the latest reference pass, not yet blended
  assert property (@(posedge clk) disable iff (!rst_n) !reference_read || rule1_holds)
    else $error("rule 1: reference read of word %0d before its reference write", reference_addr);

  // Rule 2: an inverse read finds a word blended in its own tile
  assert property (@(posedge clk) disable iff (!rst_n) !inv_gnt || rule2_holds)
    else $error("rule 2: inverse read of word %0d before its write-back", inv_addr);

  // Rule 3: a reference write replaces a word the previous tile's inverse has read
  assert property (@(posedge clk) disable iff (!rst_n) !(head_write && !queue_pass[0]) || rule3_holds)
    else $error("rule 3: reference write of word %0d before the inverse read it", queue_addr[0]);

  // Keep the head claim in step with the queue
  assert property (@(posedge clk) disable iff (!rst_n)
                   head_target == (queue_count != 3'd0 ? 4'b0001 << queue_addr[0][1:0] : 4'd0))
    else $error("write-back queue head claim out of step");

  // Rule 4: the queue never overflows and each stream waits a bounded time for its bank
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(blend_out_valid && queue_count == 3'(QUEUE_DEPTH) && !head_write))
    else $error("rule 4: write-back queue overflow");

  // Age every queued word
  // These registers feed only the assertion below, so synthesis removes them.
  logic [3:0] queue_age [QUEUE_DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_age[entry] <= 4'd0;
      end
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (blend_out_valid && insert_position == 3'(entry)) begin
          queue_age[entry] <= 4'd0;
        end else if (head_write && entry < QUEUE_DEPTH - 1) begin
          queue_age[entry] <= queue_age[entry+1] + 4'd1;
        end else if (queue_age[entry] != 4'd15) begin
          queue_age[entry] <= queue_age[entry] + 4'd1;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   queue_count == 3'd0 || queue_age[0] <= 4'(WRITE_WAIT_LIMIT))
    else $error("rule 4: write-back waited more than %0d cycles", WRITE_WAIT_LIMIT);

  assert property (@(posedge clk) disable iff (!rst_n) !inverse_waiting || inverse_wait < 5'(INVERSE_WAIT_LIMIT))
    else $error("rule 4: inverse read waited more than %0d cycles", INVERSE_WAIT_LIMIT);

endmodule
