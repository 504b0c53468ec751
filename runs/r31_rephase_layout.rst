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

ECO
===

The functional ECO rounds read as follows, on the flow's extraction at slow
(hold before the shift-mode round).

================  ===========  ==========  ==========  ==================================
Point             Setup (ns)   TNS (ns)    Hold (ns)   Note
================  ===========  ==========  ==========  ==================================
before the ECO    -0.781       -14.107     -0.144      release 1.3 (r20) read -0.349
after round 1     -0.733       -13.387     -0.101      the repair's own estimate -0.124
after round 2     -0.796       -11.507     -0.120      worse, so the flow kept round 1
after round 3     -0.786       -75.167     -0.074      worse, so the flow kept round 1
after shift hold  -0.717       -13.021     +0.148      1,680 delay cells, shift mode
after round 4     -0.778       -11.507     +0.148      worse, so the flow kept its input
================  ===========  ==========  ==========  ==================================

The ECO stage (6,518 s) ends at -0.717 ns of setup and +0.148 ns of hold
over both modes, on the flow's extraction.

The ECO does not close setup, so r31 cannot sign off. Of the 32 endpoints
that round 1's useful-skew step took up, 29 are line A's echo engines
(mac_product of both phases, 14), its SRAM read registers (14) and phase-0
write enable, two are the enables of one clock gate and its copy, and one
is line B's bend_product[0][26] of the re-phase.
Line B's engines, which are the same RTL, do not appear.

Cause
=====

The worst path of the routed database, timed with placement parasitics,
ends at line A's phase-1 mac_product[30] at -0.404 ns. It starts at the
pair_digits register at (826, 1387) um, below the phase-1 SRAM, crosses
that SRAM to the multiplier rows in the channel at about (500, 1860), and
crosses it again to mac_product at (818, 1410): two hops of about 500 um,
each with its buffers. The same path of line B stays within (1611..1845,
1459..1622) um and passes at +0.310 ns. In the global-routed database line
A's phase-1 engine (its named registers) spreads over 831 x 1,194 um,
against 529 x 571 um for line B's. The global placer keeps the replica's
multiplier in the channel but pulls its input and output registers below
the SRAM, towards the accumulator and the equalizer, so line A's update
and replica paths cross the macro twice. The paths that release 1.3
closed from -0.349 ns now start at -0.781 ns. The re-phase adds logic to
the channel that both lines share alike, so it explains the crowding but
not the difference between the lines, which comes from where the global
placer put line A's registers.

The mean position of each register group after placement (3_place.odb,
cell origins in um) is given in the following table. Line B's engines sit
in the open core between the two lines' SRAM stacks, beside their SRAMs'
inner ends, and line A's straddle its phase-1 SRAM at the west edge.

===============================  ======  =============  =============
Registers                        Cells   Line A         Line B
===============================  ======  =============  =============
u_echo.pair_digits               28      (571, 1805)    (1588, 1610)
u_engine_ph0.mac_product         64      (717, 1525)    (1715, 1430)
u_engine_ph1.mac_product         64      (728, 1398)    (1860, 1457)
u_engine_ph0.coef_line           132     (790, 1889)    (1577, 1831)
u_echo_ph0.rd_data               64      (758, 1883)    (1692, 1781)
u_echo_ph1.rd_data               64      (752, 1743)    (1667, 1648)
u_echo.x_line                    100     (545, 1266)    (1397, 1820)
u_echo.staged                    220     (810, 1964)    (1661, 1885)
===============================  ======  =============  =============

The phase-1 SRAMs span y = 1,625 to 1,762 um (line A x = 340 to 1,043,
line B x = 1,741 to 2,444), and the channels y = 1,762 to 2,136 um.

Not done
========

A placement of the echo engines' registers in their own channel, by a
region that also takes their logic cone (flat synthesis names only the
registers), would be the next step. It was not tried in this run.

The power round then stopped the run by design: its new chain stages read
setup -0.717 -> -0.706 ns and hold 0.148 -> 0.103 ns, and it ends in an
error while any timing miss is left (FLW-0993). The final database, the
seal ring and fill, and the sign-off command did not run, so r31 has no
power, IR drop, DRC, LVS, clock tree or gate-level figures.

The routed layout is shown in r31_routed.png (``flow/layout_picture.py`` on
5_route.odb).
