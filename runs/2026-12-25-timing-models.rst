========================================
Timing models from sign-off's extraction
========================================

Release 1.0 wrote both Liberty models from the router's single extraction and checked them
against the flat block timed on the same file. The check allowed 0.1 ns, and the models read
hold up to 0.075 ns optimistic at the slow corner on the west inputs. This record moves each
model and its flat reference to sign-off's extraction of that corner, traces what is left of the
difference, and fits each input's early load so that hold agrees.

Runs
====

The release 1.0 layout was rebuilt with ``make gds THREADS=4``, from the RTL of commit
``b0e6715`` (``RTL_FILES`` naming an export of its ``rtl/``) and the flow of commit
``320fe6f``. The RTL of ``320fe6f``, which holds the memory test, stopped at placement, because
its new ports had no budgets yet (71 constraints leaving paths untimed). The rebuilt layout gives the release figures: setup +0.896 ns and hold
+0.069 ns on the router's extraction, 2,091,400 um2. Sign-off's extraction came from
``signoff run signoff/xdn.toml --only parasitics --out build/so_models``, which passed in 132 s
and wrote the maximum-RC and minimum-RC SPEF files. ``make views SIGNOFF_DIR=build/so_models``
then wrote the views and ran their checks, once with release 1.0's model generation and once
after each change below.

Cause
=====

Sign-off extracts the port wires with about three times the router's resistance, and scales
their capacitance by 1.12 at maximum RC and 0.88 at minimum RC:

=======================  ============  ==============  ==============
``s_axis_tdata[9]``      router        sign-off, max   sign-off, min
=======================  ============  ==============  ==============
resistance, sum          1.04 kohm     2.93 kohm       2.93 kohm
capacitance              0.344 pF      0.380 pF        0.299 pF
=======================  ============  ==============  ==============

Written from and compared on sign-off's files, the models read hold 0.127 ns optimistic and
setup 0.162 ns pessimistic on ``s_axis_tdata[9]`` at the slow corner, and five checks failed the
0.1 ns tolerance.

The cause is the length of these wires. The first cell on each of ``s_axis_tdata[0]`` to
``s_axis_tdata[11]`` is a ``rebuffer`` cell that timing repair placed beside the loads, 750 to
1,870 um from the pin (``u_axis_in/rebuffer667`` of bit 9 stands at x = 1,860 um). Bits 12 to
15, ``tvalid``, ``tuser`` and ``tlast`` have their input buffers within 16 um of the pin. A Liberty
model gives such a wire as one pin capacitance, which the harness's ``sg13g2_buf_4`` charges at
once. In the flat block the wire's resistance shields its far end, so the driver is faster and
the wire slower. The hold path of bit 9 at the slow corner, before the fit:

::

  flat   0.3821  0.4296  0.2323  2.4443 v drive_s_axis_tdata_9/X (sg13g2_buf_4)
                 0.9890  0.4403  2.8846 v u_xdn/u_axis_in/rebuffer667/A (sg13g2_buf_1)
                                 2.0769   slack (MET)
  model  0.3821  0.4939  0.4499  2.6619 v drive_s_axis_tdata_9/X (sg13g2_buf_4)
                         0.4076  0.4576   library hold time
                                 2.2043   slack (MET)

The driver takes 0.218 ns longer into the lumped wire. The model's check tables, made with an
ideal ramp at the pin, give back 0.090 ns of it, which leaves 0.127 ns.

The other listed sources are small. On the 45 ports whose wires are short, the model and the
flat block agreed within 0.2 ps in hold and 3.5 ps in setup in every state of this record. Both
views there share the 5% derates, the clock insertion from an ideal ``clk`` and the table
interpolation, so these sources add no more than that.

Fix
===

``flow/timing_model.tcl`` now reads the SPEF of its corner that sign-off wrote
(``xdn_slow.spef`` or ``xdn_fast.spef`` of the hand-off), and the harness reads the same file
for the flat block. After writing the model, the same session times every input with a hold
path three ways: with an ideal slew swept over the index of the check tables, through the
constraints' driving cell on the extracted wire, and through that cell into lumped copies of the
wire at 5% to 100% of its capacitance, which ``scripts/model_loads.py`` writes. The script finds
for each input and edge the lumped load at which the model's hold slack equals the flat
block's, and writes it as the minimum of the pin's capacitance range. The maximum stays the
whole wire, which the chip's load and slew checks and setup read.

::

  pin("s_axis_tdata[9]") {
    capacitance : 0.3822;
    rise_capacitance_range (0.264552, 0.382195);
    fall_capacitance_range (0.258543, 0.382126);

The fitted load is 68% to 91% of the long wires' capacitance at the slow corner and 58% to 82%
at the fast corner. With it, the same hold path reads 2.0769 ns in both views.

The harness comparison now judges each check by the side of its error, with the bounds that
these models meet: 0.010 ns optimistic in setup and hold, 0.010 ns pessimistic in hold and
0.200 ns pessimistic in setup. ``tests/cases/model_bad`` gained a hold 0.015 ns optimistic and a
setup 0.250 ns pessimistic, and ``make checks-bad`` looks for both failures.

Results
=======

Worst difference of the model's harness slack from the flat block's, model less flat, in ns
(positive is optimistic):

=================================  ========================  ==================  ==================  ==================
models                             hold, slow                setup, slow         hold, fast          setup, fast
=================================  ========================  ==================  ==================  ==================
release 1.0, router's extraction   +0.075 tdata[9]           -0.081 tdata[9]     +0.045 tdata[9]     -0.057 tdata[9]
sign-off's extraction              +0.127 tdata[9]           -0.162 tdata[9]     +0.045 tdata[9]     -0.059 tdata[9]
sign-off's, early loads fitted     +0.0002 m_axis_tdata[3]   -0.162 tdata[9]     +0.0001 tdata[12]   -0.059 tdata[9]
                                   -0.0002 tdata[3]                              -0.0002 tdata[5]
=================================  ========================  ==================  ==================  ==================

``tdata[n]`` stands for ``s_axis_tdata[n]``. These are the inputs that differ by more than 5 ps
in some state, with setup first and hold second:

=================  ================  ================  ================  ================  ================  ================
input              slow, 1.0         slow, sign-off    slow, fitted      fast, 1.0         fast, sign-off    fast, fitted
=================  ================  ================  ================  ================  ================  ================
``tdata[0]``       -0.017 +0.015     -0.034 +0.032     -0.034 0.000      -0.013 +0.013     -0.023 +0.020     -0.023 0.000
``tdata[1]``       -0.014 +0.013     -0.021 +0.019     -0.021 0.000      -0.010 +0.010     -0.015 +0.014     -0.015 0.000
``tdata[2]``       -0.044 +0.040     -0.077 +0.068     -0.077 0.000      -0.034 +0.028     -0.039 +0.031     -0.039 0.000
``tdata[3]``       -0.013 +0.012     -0.020 +0.018     -0.020 0.000      -0.011 +0.010     -0.013 +0.011     -0.013 0.000
``tdata[4]``       -0.058 +0.056     -0.084 +0.078     -0.084 0.000      -0.046 +0.038     -0.046 +0.036     -0.046 0.000
``tdata[5]``       -0.020 +0.018     -0.021 +0.019     -0.021 0.000      -0.016 +0.015     -0.013 +0.012     -0.013 0.000
``tdata[6]``       -0.014 +0.013     -0.032 +0.031     -0.032 0.000      -0.012 +0.011     -0.022 +0.019     -0.022 0.000
``tdata[7]``       -0.070 +0.066     -0.144 +0.113     -0.144 0.000      -0.049 +0.039     -0.052 +0.040     -0.052 0.000
``tdata[8]``       -0.053 +0.051     -0.122 +0.099     -0.122 0.000      -0.043 +0.035     -0.051 +0.039     -0.051 0.000
``tdata[9]``       -0.081 +0.075     -0.162 +0.127     -0.162 0.000      -0.057 +0.045     -0.059 +0.045     -0.059 0.000
``tdata[10]``      -0.043 +0.039     -0.060 +0.055     -0.060 0.000      -0.034 +0.028     -0.034 +0.026     -0.034 0.000
``tdata[11]``      -0.014 +0.013     -0.018 +0.016     -0.018 0.000      -0.011 +0.011     -0.012 +0.011     -0.012 0.000
=================  ================  ================  ================  ================  ================  ================

``make views`` passed the abstract, model and generator-line checks with the fitted models, and
``make views-bad`` still rejected the swapped model (113 differences) and the block without its
parasitics.

Other drivers
=============

The fit holds for the driver of the port limits. The harness was also timed by hand with each
input driven by another buffer, in both views, without changing the models:

==================  ===================  ===================  ==============================
driver              hold, slow           hold, fast           setup, slow
==================  ===================  ===================  ==============================
``sg13g2_buf_1``    -0.297 tdata[9]      -0.086 tdata[4]      -0.200 tdata[9]
``sg13g2_buf_2``    -0.074 tdata[4]      -0.019 tdata[4]      -0.202 tdata[9]
``sg13g2_buf_4``    within 0.0002        within 0.0002        -0.162 tdata[9]
``sg13g2_buf_8``    +0.022 tdata[4]      +0.007 tdata[4]      -0.101 tdata[9]
``sg13g2_buf_16``   +0.015 tdata[10]     +0.004 tdata[5]      -0.062 tdata[9]
==================  ===================  ===================  ==============================

A stronger driver sees less of the wire than the fitted load, so hold reads up to 0.022 ns
optimistic. The integration notes advise flat timing with sign-off's SPEF for these inputs where
the chip drives them harder than an ``sg13g2_buf_4``.

Not run or open
===============

- ``check-handoff-netlist`` failed in every ``make views`` of this record, because the run in
  ``build/so_models`` checked the parasitics only and has no verdict of PASS. No whole sign-off
  was run.
- ``make checks-bad`` stopped at ``coef_mem_bad``, whose unit bench does not build against the
  memory-test RTL of ``320fe6f``. The ``model_bad`` and ``headers_bad`` lines were run by hand
  and failed as they should. The lines after ``coef_mem_bad`` were not run.
- The fit and the harness use the same timer and the same driving cell, so the harness confirms
  the models under the port limits' conditions only. A clock driven with a slew at the chip and
  timers other than the router's were not tried. A timer that ignores capacitance ranges reads
  the whole wire and hold as optimistic as before the fit.
- The long wires themselves stay. An input buffer beside each of the twelve pins would shorten
  them, but that changes the layout, which this record leaves as it is.
