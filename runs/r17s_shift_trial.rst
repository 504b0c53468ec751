======================================================
r17s: shift-mode ECO hold buffers and functional setup
======================================================

Change
======

r17's setup miss at slow (-0.03797 ns, line B's echo canceller
decisions[31] to far_acc[25]) lies on a path that carries hold40171, an
sg13g2_dlygate4sd3_1 of 0.655 ns right after decisions[31]
(timing/func/slow_1p08V_125C/setup.rpt of r17's sign-off). That cell is not
in 5_4_eco_func.odb, the last functional round's database, and is in
5_route.odb after the shift-mode round, so the shift-mode round's
``repair_timing -hold`` placed it. That command reads setup in shift mode
only. OpenSTA on 5_4_eco_func.odb at slow with the flow's SPEF (functional
mode) read:

::

   Q net: u_core.u_line_b.u_echo.decisions[31]  slack 0.645567
     u_core.u_line_b.u_echo.decisions[3]$_DFF_PN0_/SCD  max 6.758827  min 0.049415
     _128212_/A                                          max 0.645567  min 0.149721
   u_core.u_line_b.u_echo.far_acc[25]$_DFF_P_/D   9.37   8.78   0.59 (MET)

repair_timing moves every load of a net whose hold slack lies under its
margin (0.15 ns here) onto the new buffer, and it skips a net marked
dont-touch. 694ac9d has flow/setup_budget.tcl list every signal net whose
driver has less than 1.0 ns of functional setup slack (a delay cell takes up
to 0.7 ns, above the chains' guard of 0.15 ns), and flow/eco.tcl marks them
dont-touch while repair_timing -hold runs and clears the mark after it.

Trial
=====

On a copy of r17's 5_4_eco_func.odb and its SPEF, with 694ac9d's
setup_budget.tcl and its eco.tcl cut after the dont-touch marks are
cleared, plus a count of the new hold cells on closed nets (8 threads):

::

   [INFO FLW-0977] ECO: 19614 nets within 1.0 ns of a functional setup miss
   [INFO FLW-0972] ECO: 1371 delay cells at 1165 hold endpoints, 6 held back by setup
   [INFO FLW-0982] ECO: 19614 nets closed to hold buffers for functional setup
   [INFO RSZ-0046] Found 60 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 56 hold buffers.
   trial: 138 repair_timing hold buffers, 0 on closed nets
   worst slack min 0.150
     Qnet hold_pin38942/A
     Qnet u_core.u_line_b.u_echo.decisions[31]$_DFF_PN0_/Q
     Qnet _128212_/A

The decisions[31] net then drives its functional load directly and the
scan input through the round's own chain (hold_pin38942). The 138 counted
cells are repair_timing's 56 and the chains' SRAM drive buffers. Shift hold
reads +0.150 ns before routing, as in r17. A first attempt read the net
names back as Tcl lists, which drops the escapes (decisions\[31\]); 705
names were not found and FLW-0978 listed each. The committed script reads
each line by a pattern instead, and the trial above is with it.

Not run here: routing, extraction and the fourth functional round after the
shift-mode round; shift hold and functional setup after routing. r18, a
``make signoff`` of 694ac9d from a clean clone, runs all of them.

Fourth functional round
=======================

694ac9d's eco_func.tcl with ECO_REMOVE_CHAINS=0 and ECO_USEFUL_SKEW=0, as
the fourth round of its ECO stage runs it, on a copy of r17's 5_route.odb
(after r17's shift-mode round, hold40171 still in place) with
5_4_eco_after.spef (8 threads, 60 minutes on a machine shared with r18):

::

   functional mode before the ECO: worst slack max -0.038, min 0.146, tns max -0.038
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 7 instances.
   [INFO FLW-0998] ECO: 0 registers clocked later by a buffer
   [INFO FLW-0981] ECO: 5 nets to route again
   [INFO FLW-0994] functional ECO (5_4_eco_func4): every signal net is routed
   functional mode after the ECO: worst slack max 0.022, min 0.145, tns max 0.000
   [INFO FLW-0986] ECO: 5_4_eco_func4 ends at 0.022 ns against -0.038 ns before

The earlier trial of such a round, which still clocked one register later
(line A's interp product[18]), ended at -0.004 ns. Both figures are the
flow's extraction at slow, not sign-off's; shift hold was not read on
either result.
