=====================================================
r31: layout of the RTL with the echo re-phase
=====================================================

Command
=======

A clean clone of 172e4cd with an empty build folder, then::

   make signoff NUM_CORES=14

172e4cd holds the echo re-phase with its step staged and its enable
registered (runs/r30_rephase_timing.rst), and the outline derived for the
re-phase at 52% (a die of 2,785 x 2,616 um). The machine also ran the
bench, the trainphase cases and ``make ci`` of 172e4cd beside it, at lower
priority.

Stages
======

The stages that ended are given in the following table.

=========  ======  ================================================================
Stage      Time    Reading
=========  ======  ================================================================
synth      164 s   cells 1,647,353 um2 with 12,382 flops at scan area, 52.33%
                   of the outline's core
floorplan  32 s
place      649 s   re-phase registers pass (+0.179 ns at rephase_bend with
                   placement parasitics and ideal clocks)
cts        1669 s  repair after the tree ends at -0.524 ns, TNS -6.9 ns over
                   783 endpoints, the worst at line A's mac_product
grt        3387 s  overflow 0 (Metal2 45.20%, Metal3 37.42%); the repair ends at
                   -1.241 ns on global-route parasitics, 601 endpoints failing
route      3302 s  0 violations, 60% of the core; lane windows pass at both
                   corners (12 of 12 lanes each)
=========  ======  ================================================================

Before the ECO the routed database read -0.781 ns of setup at slow on the
flow's extraction, with a TNS of -14.107 ns, and -0.144 ns of hold before
the shift-mode round. The failing endpoints are line A's echo engines
(mac_product of both phases), line A's SRAM read registers, and the write
data and enable of line A's phase-0 SRAM. Line B's engines, which are the
same RTL, pass. In the global-routed database line A's phase-1 engine
spreads over 831 x 1,194 um, down past its SRAM, against 529 x 571 um for
line B's (cell origins of the instances named after the engine). The first
functional ECO round took the worst to -0.124 ns on its own estimate.

The routed layout is shown in r31_routed.png (``flow/layout_picture.py`` on
5_route.odb).
