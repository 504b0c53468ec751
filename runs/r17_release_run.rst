===================================
r17: release run of 9450b14
===================================

r17 is ``make signoff NUM_CORES=10`` from a clean clone of commit 9450b14,
with an empty build folder and the lock beside the project, started as the
release run of release 1.2. It carries the fixes of r17's trials
(runs/r17_trials.rst) on the gated netlist of 40af3e6, whose synthesis and
placement it repeated exactly (``FLW-0967 clock gates: 124 of 176 split into
503 more copies``, the same as the trials on r16's placement). This record
gives the run as far as it was read.

Stages
======

The stage times, read from the run's log on a machine shared with two ECO
trials and a CI run, are given in the following table.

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
eco         not finished three functional rounds read, shift round not
==========  ===========  ==============================================

The tree stage read these lines::

   [INFO FLW-0964] 54 registers moved from branch nets to leaves, 34 given a leaf buffer of their own
   [INFO FLW-0968] core_clk: 2 stages in front of clkbuf_regs_0_core_clk, median of its 2746 registers 2.697 -> 2.894 ns, gated median 2.929 ns
   [INFO FLW-0959] core_clk: 305 balance stages (0 delay cells) on 689 pins

Trees
=====

The clock tree report (``make check-clocks``) on the routed database
(5_route_base.odb) with the ECO's own extraction at both corners passed
every clock. core_clk read 2.266 to 2.846 ns at slow (skew 0.580 ns against
0.6 ns) and 0.975 to 1.246 ns at fast (0.271 ns), against r16's 0.823 ns at
slow. Its earliest sinks are line B's echo SRAM clocks, which at the tree
stage sat at the median of the registers (-0.002 and -0.019 ns) and so took
no stage under the rule that skips a lack under half a trunk stage. At
global route (its own parasitic estimate) they arrived 0.29 ns before the
median (2.600 ns), and the skew there read 0.600 ns against 0.453 ns in
trial g2, which gave those pins one stage each. The rule costs the margin
that g2 had, and the next change of the balance should give the SRAM clocks
their stage whatever their lack.

Timing before the ECO
=====================

The first functional ECO round read the routed database at -1.527 ns of
setup and -0.040 ns of functional hold (flow extraction, slow and fast)::

   functional mode before the ECO:
   worst slack max -1.527
   worst slack min -0.040

The functional rounds then read as given in the following table (flow
extraction, slow for setup and fast for hold).

==========  ===========  ==========  ==========================================
Round       Setup (ns)   Hold (ns)   Moves
==========  ===========  ==========  ==========================================
func1       -0.313       -0.040      21 registers clocked later by a buffer,
                                     10 drivers sized up, 1 weak driver, 87
                                     chained rebuffer cells removed
func2       +0.046       -0.040      useful skew at line A's echo engine
                                     mac_product and line B's z registers
func        -0.104       -0.022      777 cells sized for power (FLW-0988),
                                     2,127 nets routed again; dropped by its
                                     own rule, func2's database kept
==========  ===========  ==========  ==========================================

Not read
========

The third round's power recovery sized 777 cells, and once those nets were
routed again and extracted the round read -0.104 ns, so it handed func2's
database on, as the trial on r16's database had done at -0.080 ns::

   [WARNING FLW-0985] ECO: 5_4_eco_func ends at -0.104 ns against 0.046 ns before, so its input is kept

The run was stopped in the shift-mode round that followed, so that round's
result, the final database, the seal and fill, the sign-off command's
verdict and the project's own checks were not read. The build folder keeps
the results up to the third round. The hand-off views of release 1.2 and the
renewal of runs/signoff.csv wait for a run that reaches its verdict. Power
recovery after routing is twice dropped by the round's own rule; it needs a
wider setup margin or a round of its own.
