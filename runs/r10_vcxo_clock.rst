==================================================
r10: vcxo_ctrl budget and the core_clk tree
==================================================

r09 gave the vcxo_ctrl launch register a leaf of its own from the root of
the core_clk register tree, so that its pad (4.5 ns at slow into the
board's 10 pF) met an output budget of one period from the ideal clock edge.
The register then sat 1.70 ns ahead of the tree's mean, and both the
sign-off port skew and the project's core_clk skew failed (r09 layout,
signoff --only clocks, with r09's constraints)::

   fail port_skew/func/slow_1p08V_125C/core_clk: 1.6983 ns (at most 0.5),
        u_core.u_ctrl.vcxo_ctrl$_DFF_PN0_/CLK at 0.7905, mean 2.489
   fail port_skew/shift/slow_1p08V_125C/core_clk: 1.6669 ns (at most 1.2)
   core_clk  slow  8433  0.791  2.818  3.5  2.028  0.6  FAIL   (clock report)

Cause and fix
=============

The requirements give vcxo_ctrl no budget. It is a density stream into the
board's loop filter, which no clock samples, and the tree's latency is
common to every bit, so only each bit's settling within its own period
counts. The budget now counts from the mean clock arrival at the registers
(``against = "mean"`` in signoff/arneb_sru.toml, and ``at_mean_arrival
core_clk`` in constraints/func.sdc), the same reference as the core's own
register paths. The reference register is the one nearest the mean, a few ps
off it at some corners, so each side of the window is 50 ps tighter than
[0, 0]; with -max 0.0 the sdc check failed at slow (``vcxo_ctrl: [0, 0] ns
against the mean clock arrival at slow_1p08V_125C (max above 0)``).

The launch leaf is gone from flow/post_cts.tcl. The register is placed at its
pad by flow/port_cells.tcl and clocked by the register tree like any other
core_clk register. No other clock change was made.

Before and after
================

The figures are given in the following table.

=====================================  ======================  ==============================
Item                                   r09                     after
=====================================  ======================  ==============================
sdc, vcxo_ctrl output budget           pass (pin timing)       pass, against the mean (r09's
                                                               layout, signoff --only sdc)
vcxo_ctrl register to its pad pin      570 um                  29 um (trial placement)
core_clk skew, slow                    2.028 ns (final)        0.375 ns (trial, clock tree,
                                                               placement parasitics)
core_clk insertion, slow               2.818 ns (final)        2.882 ns (same)
Port skew of the launch register       1.70 ns                 passes (r10's sign-off, clocks)
core_clk skew, final layout            2.028 / 0.911 ns        0.422 / 0.255 ns (r10, slow /
                                                               fast, sign-off SPEF)
=====================================  ======================  ==============================

The trial is the first run of commit 22ae032 (NUM_CORES=7) through the clock
tree; its clock report passed at slow and fast on placement parasitics. On
r10's final layout the sign-off command's clocks check passed every item in
both modes, and its sdc check passed.
