First synthesis and the curve size
==================================

The first synthesis of the full RTL, with 64 curve entries, gave 58,700 cells, 13,043 of them
registers, and 1,862,061 um2 including the six macros (about 1,069,000 um2 of standard cells). Its
worst slack was -1.17 ns by ideal clocks and fan-out wires, before any repair, on the blend's
multiply (``u_blend/blend_s1_select`` to ``blend_s2_scaled_low``). The synthesis estimate of the
layout met the clock with 0.33 ns to spare. That is almost twice the 31,000 cells of the estimate,
and the cell area is about twice the plan's 530,000 um2.

The curve's entry count is the size knob that the requirements name (32 to 128 accepted), so the
design was synthesized at 32, 64 and 128 entries from one copy of the RTL under ``build/``, with only
``CURVE_ENTRIES`` in ``rtl/xdn.sv`` changed. That copy already had the smaller blend that followed the
first synthesis.

Cells by unit
-------------

Registers and area are those at 32 entries. Areas are standard cells as synthesized, before the scan
swap. The macros are the four coefficient banks in ``u_coef_mem`` and one line buffer in each engine.

====================  ======  ======  ======  =========  ==============
unit                  32      64      128     registers  cell area um2
====================  ======  ======  ======  =========  ==============
``u_axis_in``          1,061   1,061   1,024        160          15,582
``u_config_regs``      1,101   1,107   1,102        325          22,366
``u_tile_ctrl``          331     330     335         87           6,269
``u_stabilizer``       3,204   3,167   3,189        262          41,214
``u_dwt_fwd``          8,828   8,856   8,848      3,768         233,990
``u_coef_mem``         3,358   3,369   3,361        790          61,236
``u_gain_curve``       2,893   5,757  11,421        432          43,683
``u_blend``            8,780   9,200   9,395        773         114,026
``u_noise_est``        2,064   2,062   2,059        462          37,455
``u_dwt_inv``         12,439  12,417  12,420      4,100         282,482
``u_inv_stabilizer``   5,810   5,829   5,808        429          72,534
``u_axis_out``         2,704   2,704   2,701        584          47,158
top level                223     204     204          2           2,050
standard cells        52,796  56,063  61,867     12,174         980,046
with the macros       52,802  56,069  61,873
====================  ======  ======  ======  =========  ==============

==================================  ===========  ===========  ===========
figure                              32 entries   64 entries   128 entries
==================================  ===========  ===========  ===========
registers                           12,174       12,562       13,334
cell area, um2                      980,046      1,025,158    1,108,796
worst slack before repair, ns       -1.26        -1.38        -1.42
layout estimate, slack ns           0.25         0.00         0.18
core at 56%, mm2 (estimate)         3.48         3.57         3.74
==================================  ===========  ===========  ===========

The core figure counts every flop at its scan cell's area and adds the 792,943 um2 of macros. The curve
costs about 90 cells an entry, so no entry count reaches the 31,000 cells of the estimate: the
engines, the blend and the inverse stabilizer set the size. 32 entries is the count nearest the
estimate and was chosen. ``rtl/xdn.sv`` and ``flow/settings.tcl`` both hold 32, and the floorplan
stage stops if the netlist's curve holds another number of entries.

Later synthesis runs of the changing RTL gave 52,680 to 55,723 cells at 32 entries. ``make synth``
writes the table of each run to ``build/synth/units.rpt``.

What was not checked
--------------------

Only the 32-entry netlist was placed. The 64- and 128-entry cores are computed from the synthesized
area, not laid out.
