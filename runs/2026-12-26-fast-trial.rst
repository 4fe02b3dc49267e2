Trial placement of the released RTL at 7.692 ns
================================================

The RTL of release 1.1, at the released parameter values, was placed at the 130 MHz grade's period of
7.692 ns in the outline of xdn, on commit 6db6a0e with the scripts of the next commit. Synthesis,
floorplan, scan swap, power grid and timed placement with its setup repair ran as for xdn, with scan
flops, clock gates, 5% OCV and 0.26 ns of setup uncertainty, and the endpoints were timed at the slow
corner on the placement's wire estimate::

    make CONFIG=xdn_fast RTL_DEFINES= BUILD=build/fast_trial THREADS=8 place
    make CONFIG=xdn_fast RTL_DEFINES= BUILD=build/fast_trial failing-paths FAILING_SLACK=0.3

The clocks are ideal at placement, so the memory clock lead of about 0.5 ns that the clock tree gives
the macros is not yet in these figures. The stage took 35 seconds.

    Floorplan: cells 1014988 um2, 1198199 um2 with scan flops, macros 792943 um2
    Floorplan: die 2316.48 x 1546.02 um, core 2297.28 x 1530.90 um, utilization 56.62%
    Floorplan: channel 752.22 um for 771690 um2 at 45.9%, bands 196.56 um
    Floorplan: u_coef_mem/u_bank0/u_macro MX at 323.52 204.12
    Floorplan: u_coef_mem/u_bank1/u_macro MX at 1208.64 204.12
    Floorplan: u_coef_mem/u_bank2/u_macro R0 at 323.52 1149.12
    Floorplan: u_coef_mem/u_bank3/u_macro R0 at 1208.64 1149.12
    Floorplan: u_dwt_fwd/u_line_buffer/u_macro MX at 405.12 7.56
    Floorplan: u_dwt_inv/u_line_buffer/u_macro R0 at 1208.64 1401.49
    Placement: worst slack max -0.589
    Placement: tns max -56.614
    Placement: worst slack min -0.691
    Placement: tns min -50.568
    Placement: Design area 2054546 um^2 58% utilization.

Failing and near endpoints
--------------------------

After the placement's setup repair, 144 endpoints fail, all of them on a coefficient bank's read data:
the memory test's 16-bit group compare into ``mismatch_q`` and the functional capture of the bank mux
(``blend_in_ref``, ``blend_in_cur``, ``inv_rdata``). The table lists every endpoint below 0.3 ns, grouped by
unit and class::

    failing paths: 200 endpoints in build/fast_trial/flow/reports/near.tsv
    unit                         class             endpoints  worst ns  worst endpoint
    u_coef_mem                   memory read             144    -0.589  u_coef_mem/u_bank0/u_test_port/mismatch_q[1]$_DFF_PP0_/D from u_coef_mem/u_bank0/u_macro/A_DOUT[22]
    u_stabilizer                 arithmetic stage         18     0.031  u_stabilizer/stab_s2_remainder[0]$_DFF_PP0_/D from u_stabilizer/stab_s1_radicand[26]$_DFF_PP0_/Q
    u_blend                      arithmetic stage         19     0.034  u_blend/blend_s4_data[31]$_DFF_PP0_/D from u_gain_curve/blend_s3_entry[12]$_DFF_PP0_/Q
    u_dwt_inv/u_line_buffer      memory read               2     0.103  u_dwt_inv/u_line_buffer/u_test_port/mismatch_q[0]$_DFF_PP0_/D from u_dwt_inv/u_line_buffer/u_macro/A_DOUT[7]
    u_dwt_fwd/u_line_buffer      memory read               2     0.141  u_dwt_fwd/u_line_buffer/u_test_port/mismatch_q[1]$_DFF_PP0_/D from u_dwt_fwd/u_line_buffer/u_macro/A_DOUT[17]
    u_axis_out                   port                      5     0.160  u_axis_out/m_axis_tdata[10]$_DFFE_PP0P_/D from m_axis_tready
    u_inv_stabilizer             arithmetic stage          9     0.164  u_inv_stabilizer/istab_s5_level[25]$_DFF_PP0_/D from u_inv_stabilizer/istab_s4_square_low[1]$_DFF_PP0_/Q
    u_axis_in                    port                      1     0.251  u_axis_in/parser[49]$_DFF_PP0_/D from s_axis_tlast
    
    class memory read         148 endpoints, worst -0.589 ns
    class arithmetic stage     46 endpoints, worst 0.031 ns
    class port                  6 endpoints, worst 0.160 ns

The synthesis estimate, before placement and repair, put the worst arithmetic stages at -1.55 ns
(``u_inv_stabilizer`` first stage rounding) and -1.45 ns (``u_stabilizer`` first stage radicand). The
placement's repair upsizes them to +0.03 ns, with no margin left for routing.

Conclusions for the RTL
-----------------------

- Bank reads: each bank's read data is registered beside its pins, and the bank mux moves to the next
  cycle. The memory test's compare moves into sticky flops beside the pins. Both are needed, since the
  failing paths are 0.6 ns short and the memory clock lead gives back only about 0.5 ns.
- Line buffers: their worst read path is the memory test compare at +0.10 ns, and no functional
  line buffer read is below 0.3 ns. Their functional read data are not registered at the pins. Their
  test compare takes the sticky flops of the banks.
- Arithmetic stages of the stabilizer and the blend: they pass only after upsizing, at +0.03 ns. The
  extra stage of the plan is taken in both. The inverse stabilizer is at +0.16 ns.
- Ports: the east outputs and the west inputs are at +0.16 and +0.25 ns on the estimate. The plan's
  pin registers are taken.
- Control: no control path is below 0.3 ns.
