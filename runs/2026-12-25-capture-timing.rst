=========================
Capture timing at 115 MHz
=========================

Scan capture runs with ``test_mode`` high and ``scan_en`` low. Neither sign-off mode holds those
values, because mode ``func`` holds ``test_mode`` low and mode ``shift`` holds ``scan_en`` high, so
the integration notes' statement that capture may run at 115 MHz had no timing behind it.
``constraints/capture.sdc`` now gives capture the functional period of 8.695 ns and the functional
port budgets, and ``make path-groups`` times it beside the two sign-off modes. With ``test_mode``
high the reset synchronizer is bypassed and ``rst_n`` reaches every reset pin directly, so the
capture constraints bound ``rst_n`` to one period and drop its hold check, as mode ``shift`` does.

The run used the release 1.0 layout. The RTL with the memory test stops at placement, because the
constraints do not yet time its new ports (71 constraints leave paths untimed), so the
tree of commit ``b0e6715`` was built with ``make gds THREADS=4 ROUTE_THREADS=4``. The router's
extraction of that build has the SHA-256 of the released ``xdn.spef``
(``915adf3c...``), and its ``func`` and ``shift`` slacks equal those in the release candidate's
record, so it is the released layout. Sign-off's parasitics came from
``signoff run signoff/xdn.toml --only parasitics`` (``PASS parasitics 3 of 3 items``), and
``make path-groups`` ran on them with this commit's Makefile and constraints.

Results
=======

Worst slack of each group in ns, slow / fast:

=======  =============  =============  =============  ================
group    func setup     func hold      capture setup  capture hold
=======  =============  =============  =============  ================
in2reg   1.215 / 3.535  0.284 / 0.080  1.215 / 3.535  0.284 / 0.080
reg2reg  0.783 / 5.400  0.288 / 0.092  0.783 / 5.400  0.288 / 0.092
reg2mem  2.146 / 6.070  0.163 / 0.048  2.146 / 6.070  0.163 / 0.048
mem2reg  0.919 / 5.659  4.372 / 1.536  0.919 / 5.659  4.372 / 1.536
reg2out  2.200 / 3.418  0.445 / 0.146  2.200 / 3.418  0.445 / 0.146
reset    4.258 / 6.723  1.107 / 0.413  2.039 / 5.904  no path
=======  =============  =============  =============  ================

Every clocked group reads the same slack and the same worst path in capture as in ``func``,
because ``test_mode`` reaches only the synchronizer's bypass multiplexer and ``scan_en`` is low in
both. Only the reset group changes. It starts at ``rst_n`` instead of ``u_reset_sync/stage2_q``,
has no removal path, and matches mode ``shift`` (2.039 ns at slow), whose bound it shares:

.. code-block:: text

   path groups: capture at slow, .../so_capture/parasitics/slow_1p08V_125C.spef
   path groups: 12558 register clock pins, 37670 data pins, 12558 reset pins
   path groups: reg2reg setup setup 0.783 u_noise_est/word_sum[0]$_DFF_PP0_/Q u_noise_est/sum[25]$_DFF_PP0_/D
   path groups: reset setup recovery 2.039 rst_n u_dwt_fwd/fwd_l1_s0_sample[12]$_DFF_PP0_/RESET_B
   path groups: reset hold - no path - -

Capture meets at 115 MHz at both corners, with +0.783 ns of setup at slow and +0.048 ns of hold
at fast, so the integration notes keep 115 MHz for capture and give these figures. The bad layout
in ``tests/cases/path_groups_bad`` still fails the run with the capture constraints, on its
missing memory groups.

Not checked
===========

* The figures come from the router's timer on sign-off's parasitics. Sign-off itself does not
  time capture.
* ``scan_en`` is held constant in every timed mode, so its fall from shift to capture and its rise
  afterwards are not timed.
* The capture case must be timed again on the layout with the memory test, once its ports have
  budgets in the functional constraints and the same budgets in ``constraints/capture.sdc``.
