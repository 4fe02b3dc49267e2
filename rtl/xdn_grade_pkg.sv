// Speed grade of the block
// xdn, xdn_compact and xdn_eco1 are built without a define and have the structure of release 1.1 at
// 115 MHz. The 130 MHz grade xdn_fast is built with XDN_GRADE_FAST defined (designs/xdn_fast.json and
// its synthesis), which selects the registers and pipeline stages that its shorter period needs. Each
// unit takes its value as a parameter whose default comes from here, so that a unit bench can set it.

package xdn_grade_pkg;

`ifdef XDN_GRADE_FAST
  localparam bit GRADE_FAST = 1'b1;
`else
  localparam bit GRADE_FAST = 1'b0;
`endif

  // West stream inputs registered beside their pins, with one more skid entry (axis_in)
  localparam bit INPUT_PIN_REGISTER = GRADE_FAST;
  // Two-entry output register beside the east pins, enabled by m_axis_tready (axis_out)
  localparam bit OUTPUT_REGISTER = GRADE_FAST;
  // Each coefficient bank's read data registered beside its pins, the bank mux in the next cycle (coef_mem)
  localparam bit BANK_READ_REGISTER = GRADE_FAST;
  // Line buffers' read data registered beside their pins (dwt_fwd, dwt_inv)
  localparam bit LINE_READ_REGISTER = GRADE_FAST;
  // Memory test compare held in sticky flops beside the read pins, one per few bits (mem_test_sp, mem_test_tp)
  localparam bit STICKY_COMPARE = GRADE_FAST;
  // Pipeline latencies in cycles: stabilizer at most 10, blend at most 8
  localparam int STABILIZER_LATENCY = GRADE_FAST ? 7 : 6;
  localparam int BLEND_LATENCY = GRADE_FAST ? 5 : 4;

endpackage
