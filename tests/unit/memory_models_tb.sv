// Memory models against the kit's behavioural models

`timescale 1ns / 1ps

module memory_models_tb;

  localparam int SWEEPS = 4;
  localparam int RANDOM_STEPS = 20000;
  localparam int NEAR_WORDS = 8;

  // Single-port inputs, shared by both models
  logic        single_clock;
  logic        single_bist_clock;
  logic        single_bist_enable;
  logic        single_enable [2];
  logic        single_write [2];
  logic        single_read [2];
  logic [8:0]  single_address [2];
  logic [63:0] single_data [2];
  logic [63:0] single_mask [2];
  logic [63:0] single_model_out;
  logic [63:0] single_kit_out;

  // Two-port inputs, index 0 functional and 1 test, for ports A and B
  logic        dual_clock [2];
  logic        dual_bist_clock [2];
  logic        dual_bist_enable [2];
  logic        dual_enable [2][2];
  logic        dual_write [2][2];
  logic        dual_read [2][2];
  logic [7:0]  dual_address [2][2];
  logic [31:0] dual_data [2][2];
  logic [31:0] dual_mask [2][2];
  logic [31:0] dual_model_out [2];
  logic [31:0] dual_kit_out [2];

  int          step;
  int          compared;
  logic [31:0] random_state;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_single (
    .A_CLK       (single_clock),
    .A_MEN       (single_enable[0]),
    .A_WEN       (single_write[0]),
    .A_REN       (single_read[0]),
    .A_ADDR      (single_address[0]),
    .A_DIN       (single_data[0]),
    .A_DLY       (1'b1),
    .A_DOUT      (single_model_out),
    .A_BM        (single_mask[0]),
    .A_BIST_CLK  (single_bist_clock),
    .A_BIST_EN   (single_bist_enable),
    .A_BIST_MEN  (single_enable[1]),
    .A_BIST_WEN  (single_write[1]),
    .A_BIST_REN  (single_read[1]),
    .A_BIST_ADDR (single_address[1]),
    .A_BIST_DIN  (single_data[1]),
    .A_BIST_BM   (single_mask[1])
  );

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) u_single_kit (
    .A_CLK       (single_clock),
    .A_MEN       (single_enable[0]),
    .A_WEN       (single_write[0]),
    .A_REN       (single_read[0]),
    .A_ADDR      (single_address[0]),
    .A_DIN       (single_data[0]),
    .A_DLY       (1'b1),
    .A_DOUT      (single_kit_out),
    .A_BM        (single_mask[0]),
    .A_BIST_CLK  (single_bist_clock),
    .A_BIST_EN   (single_bist_enable),
    .A_BIST_MEN  (single_enable[1]),
    .A_BIST_WEN  (single_write[1]),
    .A_BIST_REN  (single_read[1]),
    .A_BIST_ADDR (single_address[1]),
    .A_BIST_DIN  (single_data[1]),
    .A_BIST_BM   (single_mask[1])
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_dual (
    .A_CLK       (dual_clock[0]),
    .A_MEN       (dual_enable[0][0]),
    .A_WEN       (dual_write[0][0]),
    .A_REN       (dual_read[0][0]),
    .A_ADDR      (dual_address[0][0]),
    .A_DIN       (dual_data[0][0]),
    .A_DLY       (1'b1),
    .A_DOUT      (dual_model_out[0]),
    .A_BM        (dual_mask[0][0]),
    .A_BIST_CLK  (dual_bist_clock[0]),
    .A_BIST_EN   (dual_bist_enable[0]),
    .A_BIST_MEN  (dual_enable[0][1]),
    .A_BIST_WEN  (dual_write[0][1]),
    .A_BIST_REN  (dual_read[0][1]),
    .A_BIST_ADDR (dual_address[0][1]),
    .A_BIST_DIN  (dual_data[0][1]),
    .A_BIST_BM   (dual_mask[0][1]),
    .B_CLK       (dual_clock[1]),
    .B_MEN       (dual_enable[1][0]),
    .B_WEN       (dual_write[1][0]),
    .B_REN       (dual_read[1][0]),
    .B_ADDR      (dual_address[1][0]),
    .B_DIN       (dual_data[1][0]),
    .B_DLY       (1'b1),
    .B_DOUT      (dual_model_out[1]),
    .B_BM        (dual_mask[1][0]),
    .B_BIST_CLK  (dual_bist_clock[1]),
    .B_BIST_EN   (dual_bist_enable[1]),
    .B_BIST_MEN  (dual_enable[1][1]),
    .B_BIST_WEN  (dual_write[1][1]),
    .B_BIST_REN  (dual_read[1][1]),
    .B_BIST_ADDR (dual_address[1][1]),
    .B_BIST_DIN  (dual_data[1][1]),
    .B_BIST_BM   (dual_mask[1][1])
  );

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_dual_kit (
    .A_CLK       (dual_clock[0]),
    .A_MEN       (dual_enable[0][0]),
    .A_WEN       (dual_write[0][0]),
    .A_REN       (dual_read[0][0]),
    .A_ADDR      (dual_address[0][0]),
    .A_DIN       (dual_data[0][0]),
    .A_DLY       (1'b1),
    .A_DOUT      (dual_kit_out[0]),
    .A_BM        (dual_mask[0][0]),
    .A_BIST_CLK  (dual_bist_clock[0]),
    .A_BIST_EN   (dual_bist_enable[0]),
    .A_BIST_MEN  (dual_enable[0][1]),
    .A_BIST_WEN  (dual_write[0][1]),
    .A_BIST_REN  (dual_read[0][1]),
    .A_BIST_ADDR (dual_address[0][1]),
    .A_BIST_DIN  (dual_data[0][1]),
    .A_BIST_BM   (dual_mask[0][1]),
    .B_CLK       (dual_clock[1]),
    .B_MEN       (dual_enable[1][0]),
    .B_WEN       (dual_write[1][0]),
    .B_REN       (dual_read[1][0]),
    .B_ADDR      (dual_address[1][0]),
    .B_DIN       (dual_data[1][0]),
    .B_DLY       (1'b1),
    .B_DOUT      (dual_kit_out[1]),
    .B_BM        (dual_mask[1][0]),
    .B_BIST_CLK  (dual_bist_clock[1]),
    .B_BIST_EN   (dual_bist_enable[1]),
    .B_BIST_MEN  (dual_enable[1][1]),
    .B_BIST_WEN  (dual_write[1][1]),
    .B_BIST_REN  (dual_read[1][1]),
    .B_BIST_ADDR (dual_address[1][1]),
    .B_BIST_DIN  (dual_data[1][1]),
    .B_BIST_BM   (dual_mask[1][1])
  );

  // Draw a pseudo-random word
  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  // Draw a mask: all bits, none, or a random mix
  function automatic logic [63:0] random_mask();
    logic [31:0] pick;
    pick = next_random() & 32'hF;
    if (pick < 10) begin
      return '1;
    end
    if (pick < 12) begin
      return '0;
    end
    return {next_random(), next_random()};
  endfunction

  // Pulse the chosen clock pins with every input settled
  // Inputs change only while every clock pin is low, so no test enable change makes an edge.
  task automatic pulse(bit single_functional, bit single_test, bit [1:0] dual_functional, bit [1:0] dual_test);
    #3;
    single_clock = single_functional;
    single_bist_clock = single_test;
    for (int port = 0; port < 2; port++) begin
      dual_clock[port] = dual_functional[port];
      dual_bist_clock[port] = dual_test[port];
    end
    #3;
    single_clock = 1'b0;
    single_bist_clock = 1'b0;
    for (int port = 0; port < 2; port++) begin
      dual_clock[port] = 1'b0;
      dual_bist_clock[port] = 1'b0;
    end
    #3;
    if (single_model_out !== single_kit_out) begin
      $display("BENCH FAIL: single-port output %h differs from the kit's %h at step %0d", single_model_out,
               single_kit_out, step);
      $finish;
    end
    for (int port = 0; port < 2; port++) begin
      if (dual_model_out[port] !== dual_kit_out[port]) begin
        $display("BENCH FAIL: two-port output %s %h differs from the kit's %h at step %0d", port ? "B" : "A",
                 dual_model_out[port], dual_kit_out[port], step);
        $finish;
      end
    end
    compared++;
    #1;
    step++;
  endtask

  // Set every input to an idle value
  task automatic idle_inputs();
    for (int side = 0; side < 2; side++) begin
      single_enable[side] = 1'b0;
      single_write[side] = 1'b0;
      single_read[side] = 1'b0;
      single_address[side] = '0;
      single_data[side] = '0;
      single_mask[side] = '1;
      for (int port = 0; port < 2; port++) begin
        dual_enable[port][side] = 1'b0;
        dual_write[port][side] = 1'b0;
        dual_read[port][side] = 1'b0;
        dual_address[port][side] = '0;
        dual_data[port][side] = '0;
        dual_mask[port][side] = '1;
      end
    end
  endtask

  // Write every word, then read every word, on the side that the test enable picks
  task automatic sweep(bit side, logic [63:0] pattern);
    idle_inputs();
    single_bist_enable = side;
    dual_bist_enable[0] = side;
    dual_bist_enable[1] = side;
    for (int word = 0; word < 512; word++) begin
      single_enable[side] = 1'b1;
      single_write[side] = 1'b1;
      single_address[side] = 9'(word);
      single_data[side] = pattern ^ {55'd0, 9'(word)};
      dual_enable[1][side] = 1'b1;
      dual_write[1][side] = 1'b1;
      dual_address[1][side] = 8'(word);
      dual_data[1][side] = pattern[31:0] ^ {24'd0, 8'(word)};
      pulse(!side, side, {!side, 1'b0}, {side, 1'b0});
    end
    idle_inputs();
    for (int word = 0; word < 512; word++) begin
      single_enable[side] = 1'b1;
      single_read[side] = 1'b1;
      single_address[side] = 9'(word);
      dual_enable[0][side] = 1'b1;
      dual_read[0][side] = 1'b1;
      dual_address[0][side] = 8'(word);
      pulse(!side, side, {1'b0, !side}, {1'b0, side});
    end
  endtask

  // Drive one random step on both memories
  task automatic random_step();
    logic [31:0] draw;
    logic [63:0] mask;
    bit [1:0] dual_functional;
    bit [1:0] dual_test;

    draw = next_random();
    single_bist_enable = draw[0];
    dual_bist_enable[0] = draw[1];
    dual_bist_enable[1] = draw[2];
    for (int side = 0; side < 2; side++) begin
      draw = next_random();
      single_enable[side] = draw[3:0] != 4'd0;
      single_write[side] = draw[4];
      single_read[side] = draw[5];
      single_address[side] = draw[6] ? 9'(draw[15:7]) : 9'(draw[10:7] % NEAR_WORDS);
      single_data[side] = {next_random(), next_random()};
      single_mask[side] = random_mask();
      for (int port = 0; port < 2; port++) begin
        draw = next_random();
        dual_enable[port][side] = draw[3:0] != 4'd0;
        dual_write[port][side] = draw[4];
        dual_read[port][side] = draw[5];
        dual_address[port][side] = draw[6] ? 8'(draw[14:7]) : 8'(draw[10:7] % NEAR_WORDS);
        dual_data[port][side] = next_random();
        mask = random_mask();
        dual_mask[port][side] = mask[31:0];
      end
    end

    // Keep both ports from writing one word at one edge, where either model's result is a race
    if (dual_address[0][dual_bist_enable[0]] == dual_address[1][dual_bist_enable[1]]) begin
      dual_write[0][dual_bist_enable[0]] = 1'b0;
    end

    draw = next_random();
    dual_functional = draw[1:0];
    dual_test = draw[3:2];
    pulse(draw[4], draw[5], dual_functional, dual_test);
  endtask

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ 32'(seed);
    step = 0;
    compared = 0;
    single_clock = 1'b0;
    single_bist_clock = 1'b0;
    single_bist_enable = 1'b0;
    for (int port = 0; port < 2; port++) begin
      dual_clock[port] = 1'b0;
      dual_bist_clock[port] = 1'b0;
      dual_bist_enable[port] = 1'b0;
    end
    idle_inputs();

    // Read before any write, so unknown words must match too
    single_enable[0] = 1'b1;
    single_read[0] = 1'b1;
    dual_enable[0][0] = 1'b1;
    dual_read[0][0] = 1'b1;
    pulse(1'b1, 1'b0, 2'b01, 2'b00);

    // Sweep every word through each side, then mix at random
    for (int sweep_index = 0; sweep_index < SWEEPS; sweep_index++) begin
      $display("sweep %0d on the %s side", sweep_index, sweep_index[0] ? "test" : "functional");
      sweep(sweep_index[0], sweep_index[1] ? '1 : 64'hA5A5_5A5A_0F0F_F0F0);
    end
    $display("%0d random steps", RANDOM_STEPS);
    repeat (RANDOM_STEPS) begin
      random_step();
    end
    $display("%0d steps compared, the models equal the kit's", compared);
    $display("BENCH PASS");
    $finish;
  end

endmodule
