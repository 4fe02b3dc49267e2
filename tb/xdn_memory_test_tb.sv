// Xdn memory test bench for injected memory faults

`timescale 1ns / 1ps

// The clock period comes from a plusarg, so no delay is a constant
/* verilator lint_off ZERODLY */

module xdn_memory_test_tb;

  localparam int RESET_CYCLES = 3;
  localparam int SYNC_EDGES = 2;
  localparam int SETTLE_CYCLES = 4;

  // Memory test timing, in clock edges
  // The specification gives no latency for the reset hold to take effect or to let go, so the
  // streams must be in reset from HOLD_EDGES on and s_axis_tready must be back within RELEASE_EDGES.
  // A test stopped within ABORT_EDGES has made no read, so it leaves every fail bit cleared.
  localparam int TEST_EDGES = 10245;
  localparam int HOLD_EDGES = 4;
  localparam int DONE_HELD_CYCLES = 8;
  localparam int DONE_FALL_EDGES = 3;
  localparam int RELEASE_EDGES = 8;
  localparam int LOW_CYCLES = 3;
  localparam int ABORT_EDGES = 200;
  localparam int WATCHDOG_CYCLES = 30000;

  // Design ports
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  scan_out;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        mbist_run;
  logic        mbist_done;
  logic [5:0]  mbist_fail;
  logic [15:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        m_axis_tready;

  xdn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_run     (mbist_run),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Run options
  bit         raise_at_release;
  real        period_ns;
  real        half_period;
  real        sample_delay;
  logic [5:0] expected_fail;
  longint     cycle;

  // Stop at the first fault
  task automatic fail(string message);
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    $finish;
    forever begin
      @(negedge clk);
    end
  endtask

  // Wait for the check point of the next cycle
  // Inputs change just after the falling edge, and outputs are read a quarter period later.
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("run exceeded its cycle budget");
    end
  endtask

  task automatic sample();
    #(sample_delay);
    if ($isunknown({mbist_done, mbist_fail, s_axis_tready, m_axis_tvalid})) begin
      fail($sformatf("unknown output: mbist_done=%b mbist_fail=%b s_axis_tready=%b m_axis_tvalid=%b", mbist_done,
                     mbist_fail, s_axis_tready, m_axis_tvalid));
    end
  endtask

  // Run one test to its end and check its result
  // Raised together with the release of rst_n, mbist_run is first sampled on the third edge, because
  // every register stays in reset through the first two.
  task automatic full_test(logic [5:0] fail_bits, bit with_release);
    longint start;
    int first_sample;
    int edges;
    int hold_seen;

    next_cycle();
    if (with_release) begin
      rst_n = 1'b1;
    end
    mbist_run = 1'b1;
    start = cycle;
    first_sample = with_release ? SYNC_EDGES : 0;
    hold_seen = -1;
    sample();
    $display("mbist_run raised at cycle %0d%s, expecting mbist_fail=%06b", start,
             with_release ? " as rst_n was released" : "", fail_bits);

    // Count edges from the first after the rise of mbist_run
    for (edges = 0; edges <= first_sample + TEST_EDGES; edges++) begin
      next_cycle();
      sample();
      if (hold_seen < 0 && edges >= first_sample && !s_axis_tready && !m_axis_tvalid) begin
        hold_seen = edges - first_sample;
      end
      if (edges >= first_sample + HOLD_EDGES && (s_axis_tready || m_axis_tvalid)) begin
        fail($sformatf("s_axis_tready=%b m_axis_tvalid=%b %0d edges into the memory test", s_axis_tready,
                       m_axis_tvalid, edges - first_sample));
      end
      if (mbist_done && edges < first_sample + TEST_EDGES) begin
        fail($sformatf("mbist_done rose %0d edges after the edge that sampled mbist_run high, not %0d",
                       edges - first_sample, TEST_EDGES));
      end
    end
    if (!mbist_done) begin
      fail($sformatf("mbist_done is still low %0d edges after the edge that sampled mbist_run high", TEST_EDGES));
    end
    $display("mbist_done rose %0d edges after the edge that sampled mbist_run high, streams held from edge %0d",
             TEST_EDGES, hold_seen);
    if (mbist_fail != fail_bits) begin
      fail($sformatf("mbist_fail=%06b at the end of the test, expected %06b", mbist_fail, fail_bits));
    end

    // Hold the result while mbist_run stays high
    repeat (DONE_HELD_CYCLES) begin
      next_cycle();
      sample();
      if (!mbist_done || mbist_fail != fail_bits) begin
        fail($sformatf("result changed while mbist_run was high: mbist_done=%b mbist_fail=%06b", mbist_done,
                       mbist_fail));
      end
    end

    // Lower mbist_run; the fail bits stay and the block leaves reset
    next_cycle();
    mbist_run = 1'b0;
    sample();
    for (edges = 0; edges <= RELEASE_EDGES; edges++) begin
      next_cycle();
      sample();
      if (mbist_done && edges >= DONE_FALL_EDGES) begin
        fail($sformatf("mbist_done still high %0d edges after the edge that sampled mbist_run low", edges));
      end
      if (mbist_fail != fail_bits) begin
        fail($sformatf("mbist_fail changed to %06b after mbist_run fell", mbist_fail));
      end
    end
    if (!s_axis_tready) begin
      fail($sformatf("s_axis_tready still low %0d edges after the edge that sampled mbist_run low", RELEASE_EDGES));
    end
    $display("mbist_run lowered: mbist_done fell and s_axis_tready rose, mbist_fail kept at %06b", mbist_fail);
  endtask

  // Start a test and stop it while it only writes
  task automatic aborted_test();
    next_cycle();
    mbist_run = 1'b1;
    sample();
    repeat (ABORT_EDGES) begin
      next_cycle();
      sample();
      if (mbist_done) begin
        fail("mbist_done rose in a test that was stopped early");
      end
    end
    mbist_run = 1'b0;
    repeat (RELEASE_EDGES) begin
      next_cycle();
      sample();
      if (mbist_done) begin
        fail("mbist_done rose after a test was stopped early");
      end
    end
    if (mbist_fail != 6'b000000) begin
      fail($sformatf("mbist_fail=%06b after a new test stopped in its first element, which reads nothing",
                     mbist_fail));
    end
    $display("new test stopped after %0d edges: mbist_done low, mbist_fail cleared", ABORT_EDGES);
  endtask

  initial begin
    cycle = 0;
    period_ns = 8.695;
    expected_fail = 6'b000000;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("expect_fail=%b", expected_fail));
    raise_at_release = $test$plusargs("raise_at_release") != 0;
    half_period = period_ns / 2.0;
    sample_delay = period_ns / 4.0;
    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    mbist_run = 1'b0;
    s_axis_tdata = 16'h0000;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;

    // Start the clock and pulse the reset before its first edge
    fork
      forever begin
        #(half_period);
        clk = ~clk;
      end
      begin
        #(sample_delay);
        rst_n = 1'b0;
        #(sample_delay / 2.0);
        rst_n = 1'b1;
      end
    join_none

    // Reset, and release it before the test or with it
    next_cycle();
    rst_n = 1'b0;
    repeat (RESET_CYCLES - 1) begin
      next_cycle();
    end
    if (!raise_at_release) begin
      next_cycle();
      rst_n = 1'b1;
      repeat (SYNC_EDGES + SETTLE_CYCLES) begin
        next_cycle();
      end
      sample();
      if (mbist_done || mbist_fail != 6'b000000) begin
        fail($sformatf("mbist_done=%b mbist_fail=%06b after reset", mbist_done, mbist_fail));
      end
    end

    // Test, then show that the next test clears the fail bits
    full_test(expected_fail, raise_at_release);
    repeat (LOW_CYCLES) begin
      next_cycle();
    end
    aborted_test();
    $display("memory test result %06b as expected", expected_fail);
    $display("BENCH PASS");
    $finish;
  end

endmodule
