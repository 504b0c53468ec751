===================================
r17: release run of 9450b14
===================================

r17 is ``make signoff NUM_CORES=10`` from a clean clone of commit 9450b14,
with an empty build folder and the lock beside the project, started as the
release run of release 1.2. It carries the fixes of r17's trials
(runs/r17_trials.rst) on the gated netlist of 40af3e6, whose synthesis and
placement it repeated exactly (``FLW-0967 clock gates: 124 of 176 split into
503 more copies``, the same as the trials on r16's placement).

The run was stopped once, in the shift-mode round of its ECO stage. It was
then resumed with the same command in the same clone and build folder. The
stamps of the stages up to routing matched their inputs' content, so make
started again at the ECO stage, whose stamp was missing, and ran it from its
start. The three functional rounds repeated the first reading to the last
digit (-1.527, -0.313, +0.046 and -0.104 ns). Everything after the routed
database therefore comes from one pass, but the run is not one uninterrupted
``make signoff``.

Stages
======

The stage times, read from the run's logs, are given in the following
table. Up to routing the machine was shared with two ECO trials and a CI
run; the resumed part shared it with the antenna trial and decks
(runs/r17_antenna_trial.rst).

==========  ===========  ==============================================
Stage       Time (s)     Result
==========  ===========  ==============================================
synth       164          158 inferred gates, as in r16
floorplan   36
place       714
cts         1,042        305 balance stages, 34 registers with a leaf
                         buffer of their own
grt         2,119        lane windows pass at both corners
route       5,109        0 router violations, lane windows pass
eco         9,067        three functional rounds and the shift-mode
                         round, resumed run
final       994
seal-fill   538
sign-off    3,294        the sign-off command's checks
==========  ===========  ==============================================

The tree stage read these lines::

   [INFO FLW-0964] 54 registers moved from branch nets to leaves, 34 given a leaf buffer of their own
   [INFO FLW-0968] core_clk: 2 stages in front of clkbuf_regs_0_core_clk, median of its 2746 registers 2.697 -> 2.894 ns, gated median 2.929 ns
   [INFO FLW-0959] core_clk: 305 balance stages (0 delay cells) on 689 pins

ECO
===

The functional rounds read as given in the following table (flow
extraction, slow for setup and fast for hold).

==========  ===========  ==========  ==========================================
Round       Setup (ns)   Hold (ns)   Moves
==========  ===========  ==========  ==========================================
before      -1.527       -0.040
func1       -0.313       -0.040      21 registers clocked later by a buffer,
                                     10 drivers sized up, 1 weak driver, 87
                                     chained rebuffer cells removed
func2       +0.046       -0.040      useful skew at line A's echo engine
                                     mac_product and line B's z registers
func        -0.104       -0.022      777 cells sized for power (FLW-0988),
                                     2,127 nets routed again; dropped by its
                                     own rule, func2's database kept
==========  ===========  ==========  ==========================================

The third round's power recovery handed func2's database on, as the trial
on r16's database had done at -0.080 ns::

   [WARNING FLW-0985] ECO: 5_4_eco_func ends at -0.104 ns against 0.046 ns before, so its input is kept

The shift-mode round then read the functional setup budget and placed its
delay cells within it::

   shift mode before the ECO:
   worst slack max 1.377
   worst slack min -3.056
   [INFO FLW-0973] ECO: functional setup slack read at 1306 endpoints
   [INFO FLW-0972] ECO: 1371 delay cells at 1165 hold endpoints, 6 held back by setup
   [INFO FLW-0970] ECO: 2534 nets to route again
   shift mode after the ECO:
   worst slack max 1.377
   worst slack min 0.146

Verdict
=======

The sign-off command's verdict on the final database was::

   SIGNOFF FAIL arneb_sru (not signed off): 26 passed; failed: rtl; open: routing, slack, record; not applicable: frozen, rebuilt, levels, faults

- rtl stopped before it compared anything: ``[[retimed]] registers:
  'u_core.u_line_?.u_slicer.d_ext?0?' matches no register of the RTL``. The
  pattern of 9450b14 used '?', which the command does not take as a
  wildcard, and the slicer's path, where the register does not sit (r16's
  check named u_core.u_line_a.d_ext[0] and u_core.u_line_b.d_ext[0]). The
  next commit lists those two names; the check run again on r17's build is
  given below.
- slack failed one item, setup at slow: -0.03797 ns at one of 20,066
  endpoints, line B's echo canceller decisions[31] to far_acc[25], a path of 42
  cells after the launching register. This record first said that no delay
  cell lies on it, and that the shift-mode round's re-routing moved it by
  0.084 ns from the +0.046 ns that the second functional round left. Both
  were wrong: +0.046 ns was that round's worst slack elsewhere, and this path
  read +0.59 ns on 5_4_eco_func.odb (OpenSTA at slow with the flow's SPEF;
  0.646 ns at decisions[31]'s output). The path in
  timing/func/slow_1p08V_125C/setup.rpt carries hold40171, an
  sg13g2_dlygate4sd3_1 of 0.655 ns right after decisions[31], which the
  shift-mode round's repair_timing -hold placed for a hold path that shares
  that net. That command reads setup in shift mode only, and it moved the
  net's functional load _128212_/A onto the buffer (its hold slack read
  0.1497 ns in functional mode on 5_4_eco_func.odb, under the round's margin
  of 0.15 ns; the shift-mode figure was not read). The flow's own
  extraction of the database after the shift-mode round reads the same
  -0.0380 ns on the same path (OpenSTA at slow on 5_route.odb with
  5_4_eco_after_slow.spef, and on 6_final.odb with the sign-off SPEF).
  694ac9d keeps repair_timing's hold buffers in that round off every net with
  less than 1.0 ns of functional setup slack. It is on the
  pending list.
- routing failed top_layer only, the 'tool:' row (34 nets above Metal5,
  the ports' TopMetal2 terminals over their bond pads).
- record failed 6 of 18 items (cell area, excepted and timed endpoints,
  power, synthesis cells, wire length), since runs/signoff.csv held
  release 1.1's figures; the file is renewed from this run (see Record).

Every other check passed: lock, design, placement, bench, size,
structure, antenna, parasitics, electrical (19 of 19), corners, grid,
coverage, equiv (6 of 6), macros, crossings, clocks (22 of 22), exceptions,
constrained, sdc, mutants, power (7 of 7), gatesim (16 of 16), ir, drc (the
kit's main rules and density; extra rules not run) and lvs (27 of 27).

The figures of the run (report.json) were these:

====================================  ===========================
Figure                                r17
====================================  ===========================
setup, func, slow                     -0.03797 ns
hold, func and shift, fast            +0.1456 ns
setup, shift, slow                    +1.377 ns
hold, func and shift, slow            +0.428 ns
power at the workload, typical        113.65 mW
IR drop, VDD                          0.696% (8.355 mV)
cell area                             1,392,345 um2
utilisation                           56.1%
wire length                           3,241,338 um
synthesis cells                       133,699
router violations, DRC violations     0, 0
====================================  ===========================

rtl on r17's build
------------------

With the two RTL names listed (commit 6e4ad01), a whole ``signoff run
signoff/arneb_sru.toml -D flow=BUILD --record`` on r17's build (its own out
folder; see Record) read::

   FAIL  rtl          7 of 8 items passed, 1995 s
           fail pending/registers: nothing fails under the pending row arneb_sru:rtl:registers: remove the row
           note: not a full proof: 302 of 30448 compare points rest on 20000 random cycles (u_core.u_line_a.u_dpll.centre_symbols[0], ...)

Every comparison item passed; the eighth item failed only because the
pending row of r16's miss was still listed, and it is removed. Of the 302
points that rest on the random cycles, 298 are registers that the proof
left undecided (the FSE's update_product, filter_low and filter_high, the
interpolators' and transmit ports' product, the slicers' square, the
precoders' feedback, the Viterbi branch and ring wr_frac registers, and
the DPLLs' centre_symbols), and 4 are the registers fed by the constant
d_ext[0] (d_now[0] and decisions[24] of both lines). Release 1.1's r15 left
222 of 30,586 points to the random cycles.

Power
=====

The power check at the workload (typical corner) read 113.65 mW, within the
goal of 130 mW, against release 1.1's 182.65 mW and r16's 109.73 mW. By
group (``python3 flow/power_groups.py`` on the run's sign-off folder):

=============  =================  ==========  ==========
Group          Release 1.1, r15   r16         r17
=============  =================  ==========  ==========
clock network  71.8               20.92       24.89
sequential     45.7               23.65       23.65
SRAMs          29.8               29.76       29.76
pads           26.1               26.12       26.12
combinational  9.2                9.29        9.23
leakage        0.08               0.09        0.08
total          182.65             109.73      113.65
=============  =================  ==========  ==========

The clock network grew by 3.97 mW over r16's: 3,929 tree buffers (2,903
sg13g2_buf_8 at 14.84 mW, 995 sg13g2_buf_4 at 8.40 mW) and 679 clock gates
(1.60 mW), where r16 had 176 gates. The gate copies of at most 16 registers
within 100 um add leaves, and the SRAM and gate clustering adds balance
buffers (247 sg13g2_buf_8 at 2.72 mW). By cell class::

   class                  cells  internal mW  switching mW  leakage uW  total mW      %
   tree buffer             3929       13.530         9.728         2.5    23.261   20.5
   clock gate               679        1.507         0.096         0.3     1.603    1.4
   flop                    9588       22.517         1.106         6.8    23.630   20.8
   delay: hold              236        0.078         0.016         0.1     0.094    0.1
   delay: hold_pin         1371        0.120         0.030         0.3     0.150    0.1
   logic                  66504        3.409         5.500         8.3     8.917    7.8
   SRAM                       6       29.672         0.087         0.8    29.760   26.2
   pad                       58        3.129        22.990         0.0    26.118   23.0

The shift-mode round's 1,371 delay cells draw 0.150 mW and the functional
hold cells 0.094 mW. The four echo SRAMs draw 7.28 to 7.32 mW each, since
the echo canceller reads them in every cycle, and each ring SRAM 0.29 mW.
Of the 8,447 core_clk flops, 5,701 are behind a clock gate.

Trees and windows
=================

``make check-clocks`` on the final database with the sign-off SPEF passed
every clock at both corners. core_clk read 2.266 to 2.841 ns at slow (skew
0.575 ns against 0.6 ns) and 0.975 to 1.244 ns at fast (0.269 ns); the
other clocks' skews were at most 0.232 ns at slow (tx_clk), and every
insertion at most 2.841 ns against 3.5 ns. The earliest core_clk sink is
line B's echo_ph0 SRAM clock, u_core.u_line_b.u_echo_ph0.u_macro/A_CLK. At
the tree stage that pin sat at the median of the registers and took no
balance stage under the rule that skips a lack under half a trunk stage;
at global route it arrived 0.29 ns early. The commit after 9450b14 gives
every early SRAM clock pin its stage.

``make check-windows`` passed every lane at both corners: receive margins
at least 0.691 ns at slow and 0.739 ns at fast, transmit at least 0.695 and
1.044 ns, and the lanes of a port within 0.045 ns at slow. The tables are
in the lane window note.

Antennas
========

The kit's antenna deck, made stricter as in release 1.1's record (no credit
for a diode that only a higher metal joins), was run on r17's filled GDS at
4 threads (90 minutes beside the sign-off). It marked four gate shapes in
Ant.b (Metal4 and each layer above), the B_ADDR[4] inputs of both of line
B's echo SRAMs, with no diode::

   (1892.62,2005.785) and (1892.62,2007.81)   m4_ratio 183.1   m2_ratio 76.8   sum 261.6
   (1892.62,1526.82) and (1892.62,1528.42)    m4_ratio 183.1   m2_ratio 76.7   sum 261.5

These are r16's B_ADDR[4] markers at the same places and ratios; their
charge lies on the Metal4 route of the one net that joins both macros.
r16's third marker, B_DIN[8] of echo_ph0 at 201.7 in the macro's own
Metal2, is gone: that net's route changed, and the deck reads its Metal2
ratio under 200. The diode fix of the commit after 9450b14, put on a copy of
r17's routed database, left no marker (runs/r17_antenna_trial.rst). r17
does not carry it.

Hand-off views
==============

``make handoff NUM_CORES=4`` in the same clone wrote the views of r17's
final database in 442 s, and every read-back passed::

   readback lef: MACRO arneb_sru 2587.000 x 2435.000 um, 38 pins, 34 signal pins at the database's shapes
   readback verilog: arneb_sru.v linked, 88808 instances as in the database, 88921 nets, 34 ports
   readback pg_verilog: arneb_sru.pg.v linked, 88808 instances as in the database, 38 ports, 177574 of 177574 supply pins connected
   readback liberty: arneb_sru_slow_1p08V_125C cell arneb_sru, 34 signal pins, 1.08 V, 125.0 C
   readback liberty: arneb_sru_typ_1p20V_25C cell arneb_sru, 34 signal pins, 1.20 V, 25.0 C
   readback liberty: arneb_sru_fast_1p32V_m40C cell arneb_sru, 34 signal pins, 1.32 V, -40.0 C
   readback spef: slow_1p08V_125C, C_UNIT 1.12 PF, 0 partially annotated nets, 194 drivers without parasitics
   readback spef: typ_1p20V_25C, C_UNIT 1 PF, 0 partially annotated nets, 194 drivers without parasitics
   readback spef: fast_1p32V_m40C, C_UNIT 0.88 PF, 0 partially annotated nets, 194 drivers without parasitics
   readback func: func.sdc read without warnings, 7 clocks (core_clk rxa_clk rxb_clk spi_sck tx_clk txa_clk txb_clk)
   readback shift: shift.sdc read without warnings, 3 clocks (core_clk txa_clk txb_clk)
   readback gds: top cell arneb_sru, extent 2587.000 x 2435.000 um inside the outline 2587.000 x 2435.000 um, 34 signal pins drawn and labelled at the abstract's shapes

Each corner's timing model is written in a session of its own.

Functional round after the shift-mode round (trial)
===================================================

One more functional round (flow/eco_func.tcl of 9450b14, sizing only, at 8
threads) was run on a copy of r17's database after the shift-mode round,
with that round's extraction, as a trial of the planned fix. The far_acc
endpoints of line B's echo canceller had no room for useful skew (their
hold would fall under the margin); it sized 2 cells up and clocked line
A's interpolator product[18] one buffer later, routed 6 nets again (0
router violations) and read::

   functional mode before the ECO:
   worst slack max -0.038
   worst slack min 0.146
   [INFO FLW-0986] ECO: 5_4_eco_func4 ends at -0.004 ns against -0.038 ns before
   worst slack min 0.145

So one round after the shift-mode round recovers 0.034 ns and still misses
by 0.004 ns (flow extraction). Shift-mode hold, the lane windows and the
sign-off were not run on the trial's database, and the round is not in the
flow.

Record
======

runs/signoff.csv was renewed by a whole ``signoff run
signoff/arneb_sru.toml -D flow=BUILD --record --out OUT`` on r17's build
from commit 6e4ad01 (its own out folder, 3,196 s for lvs, the last check).
It wrote 16 figures, among them power_mw 113.65, setup_slack_ns -0.03797,
hold_slack_ns 0.145581, cell_area_um2 1.39235e+06 and wire_length_um
3.2413e+06. Its verdict was::

   SIGNOFF FAIL arneb_sru (not signed off): 26 passed; failed: rtl, record; open: routing, slack; not applicable: frozen, rebuilt, levels, faults

Both failures are the pending rows of r16's misses, under which nothing
failed any more (``nothing fails under the pending row ...: remove the
row``): rtl passed every comparison item with the RTL names listed, and
record wrote the file instead of comparing. Both rows are removed. The
verdict with them removed was not run; the checks that it would read are
those above, with slack and the top_layer row open.

Layout
======

runs/r17_routed.png is the final database (``openroad -python -exit
flow/layout_picture.py``).
