==================================================
r15: make signoff with three functional ECO rounds
==================================================

``make signoff NUM_CORES=11`` ran on a fresh clone of commit c0907c0 with an
empty build folder, from synthesis to the sign-off command's verdict and the
project's own checks, without a stop. Against r14 it adds the third
functional ECO round (d33b7f8). Every stage up to the detailed route wrote
the same databases as r14 (5_2_route.odb has the same checksum), so r14's
figures for those stages stand, and the run differs from r14 from the ECO
stage on.

Stage times
===========

The stage times are given in the following table, beside r14's (both at 11
threads). r15 shared the machine with other jobs from the detailed route
on, which lengthened route, eco and sign-off.

==========  ==========  ==========
Stage       r14 (s)     r15 (s)
==========  ==========  ==========
synth       156         167
floorplan   28          30
place       545         600
cts         508         556
grt         1,065       1,146
route       3,291       3,499
eco         3,510       4,268
final       619         625
seal-fill   not given   380
==========  ==========  ==========

The whole run, sign-off and own checks included, took 242 minutes.

ECO rounds
==========

The first two functional rounds repeated r14's: the first ended worse and
its input was handed on, and the second clocked 13 registers later by one
buffer each and sized 22 drivers. The third round, the one that r14c tried
on a copy of r14's database at 4 threads, did the same at 11 threads::

   [WARNING FLW-0985] ECO: 5_4_eco_func1 ends at -0.317 ns against -0.147 ns before, so its input is kept
   [INFO FLW-0986] ECO: 5_4_eco_func2 ends at -0.060 ns against -0.147 ns before
   [INFO FLW-0997] ECO: useful skew at u_core.u_line_a.u_interp.product[20]$_DFF_P_/D, setup 0.011 ns, clock 2.705 ns
   [INFO FLW-0983] ECO: 2 drivers sized up for slew or capacitance
   [INFO FLW-0986] ECO: 5_4_eco_func ends at 0.050 ns against -0.060 ns before
   [INFO FLW-0972] ECO: 612 delay cells at 585 hold endpoints

The lane window report after each round passed at both corners.

Sign-off
========

The sign-off command ran on the sealed and filled GDS of the final
database. Its verdict::

   SIGNOFF OPEN arneb_sru (not signed off): 28 passed; open: routing; not
   applicable: lock, frozen, rebuilt, levels, faults

The one item open is the routing check's top_layer, the 'tool:' row in
signoff/pending. It read the same 34 ports' TopMetal2 terminals over their
bond pads as in r11, r12 and r14 (core_clk at 1339, 105 um). The lock check
reads N/A in a clone outside the project's own folder, and passes in the
project's checkout. The main figures are given in the following table.

===================================  ==================  ==================
Figure                               r14                 r15
===================================  ==================  ==================
setup, func, slow                    -0.0593 ns          +0.0504 ns
hold, both modes (fast)              +0.1428 ns          +0.1427 ns
setup, shift, slow                   not given           +1.380 ns
electrical                           3 slew pins over    19 of 19 items
rtl (netlist against the RTL)        7 of 7              7 of 7
lvs                                  27 of 27            27 of 27
IR drop                              1.20%               1.20%
power (workload)                     182.6 mW            182.6 mW
gatesim                              16 of 16            16 of 16
mutants                              27 of 30, 18 of 20  27 of 30, 18 of 20
===================================  ==================  ==================

The worst setup path is still line A's interpolator multiply, from gain[3]
to product[20], whose capture register the ECO clocks two buffers later.
drc, equiv, crossings, clocks, sdc, exceptions, antenna, record and the rest
passed. The record check passed 18 of 18 items against runs/signoff.csv as
r14 left it, and the file was then renewed from r15 (``--only
size,constrained,exceptions,slack --record``).

The project's own checks (``make own-signoff``) passed 6 of 6 on the final
layout with the sign-off SPEF, as given in the following table.

================================  =============================================
Check                             r15
================================  =============================================
receive lane windows              margins at least 0.571 ns (slow), 0.710 ns
                                  (fast); lanes of a port within 0.122 ns
transmit lane windows             -0.810 to +0.565 ns at slow, -0.330 to
                                  +0.452 ns at fast, margins at least 0.690 ns
clock trees                       core_clk skew 0.507 ns at slow, 0.301 ns at
                                  fast; insertion at most 2.701 ns; other
                                  clocks' skew at most 0.193 ns
floorplan, scan shift, four-state pass
utilization after routing         59.0% (fill and decap cells left out)
================================  =============================================

The lane windows are the same as r14's to the picosecond, since the ECO
keeps its rounds off the lane and forwarded-clock nets. core_clk's latest
sink moved from 2.699 ns to 2.701 ns with the third round's skew buffer.

Hand-off views
==============

``make handoff NUM_CORES=3`` then wrote the views from the same build's
final database in 378 s, and each read-back passed::

   readback lef: MACRO arneb_sru 2587.000 x 2435.000 um, 38 pins, 34 signal pins at the database's shapes
   readback verilog: arneb_sru.v linked, 96289 instances as in the database, 95352 nets, 34 ports
   readback pg_verilog: arneb_sru.pg.v linked, 96289 instances as in the database, 38 ports, 192536 of 192536 supply pins connected
   readback liberty: arneb_sru_slow_1p08V_125C cell arneb_sru, 34 signal pins, 1.08 V, 125.0 C
   readback liberty: arneb_sru_typ_1p20V_25C cell arneb_sru, 34 signal pins, 1.20 V, 25.0 C
   readback liberty: arneb_sru_fast_1p32V_m40C cell arneb_sru, 34 signal pins, 1.32 V, -40.0 C
   readback spef: slow_1p08V_125C, C_UNIT 1.12 PF, 0 partially annotated nets, 1304 drivers without parasitics
   readback func: func.sdc read without warnings, 7 clocks (core_clk rxa_clk rxb_clk spi_sck tx_clk txa_clk txb_clk)
   readback shift: shift.sdc read without warnings, 3 clocks (core_clk txa_clk txb_clk)
   readback gds: top cell arneb_sru, extent 2587.000 x 2435.000 um inside the outline 2587.000 x 2435.000 um, 34 signal pins drawn and labelled at the abstract's shapes

These views are release 1.1. ``make test-handoff`` then failed the
read-back on each bad view, as it must::

   FAIL: readback lef: PIN txa_clk has no shape TopMetal2 70.000 958.000 140.000 1028.000 (has {TopMetal2 1000.000 1000.000 1070.000 1070.000})
   FAIL: readback gds: pin txa_clk: TopMetal2 covers 154.0 of 4900.0 um2 of the pin
   FAIL: readback func: .../bad_handoff/func.sdc gives 2 warnings
   check-handoff failed the bad views for each fault

``make test-own-signoff`` on the same build passed 5 of 5: each of the
window report (constraints and layout), clock tree report, floorplan check
and scan shift failed its bad input.

Later bench
===========

Commit 3a51ff7 adds two bench checks, which catch mutants 27 and 107. The
sign-off command's function checks of that commit ran on r15's netlists
(``--only design,bench,coverage,mutants,gatesim``, 3 cores): design, bench,
coverage and gatesim (16 of 16) passed, and mutants caught 28 of 30 and 19
of 20. The bench's runs took 50 s in all on the loaded machine.

Stricter antenna deck
=====================

The sign-off command notes that the pads' inputs are not checked for
antennas, since the pad LEF has no gate area. The kit's antenna deck, made
stricter so that it credits no diode that only a higher metal joins, was
run on the filled GDS of r14d (50 minutes at 3 threads) and of r15 (48
minutes at 2 threads). Both gave the same six gate shapes, and none at a
pad. They belong to three inputs: one near the west end of each of line A's
two echo SRAMs (two shapes each, at x = 350 um) and one of the register
u_core.u_line_a.u_echo.x_line[0][2] (two shapes, at x = 446 um), with these
ratios against the limit of 200 and no diode::

   Ant.b_Metal2  polygon (350.05,1965.81;350.18,1966.37)  m2_ratio 200.80  sum_m1_m2 201.71
   Ant.b_Metal3  polygon (446.09,1690.38;446.22,1691.38)  m3_ratio 196.13  sum_m1_m3 200.33

The two SRAM inputs read the same ratio, so the charge may lie in the
macro's own pin metal. This was not traced further. These markers are not a
sign-off item. They are listed in the README as a weakness, and were not
repaired.

Not run
=======

The kit's extra DRC rule set (decks.extra_rules is false). ``signoff run
--release``, which allows nothing open.
