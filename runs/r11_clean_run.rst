==================================================
r11: make signoff with the ring floorplan
==================================================

``make signoff NUM_CORES=11`` ran on a fresh clone of commit f30fe41 with an
empty build folder, from synthesis to the sign-off command's verdict and the
project's own checks, without a stop. It carries the vcxo_ctrl budget at the
pin (r11_vcxo_budget), the rings halo to halo under phase 1
(r11_ring_floorplan), the repair after the tree aimed 0.5 ns above zero, the
ECO round that hands its input on when it ends worse, and the shift-hold
buffers at SRAM pins (r11_eco_trials). The chain removal after the tree
(r11_rebuffer_chains) and the Booth multipliers (r11_booth_trial) came after
it and are not in r11.

Stage times
===========

The stage times are given in the following table, beside r10's (both at 11
threads).

==========  ==========  ==========
Stage       r10 (s)     r11 (s)
==========  ==========  ==========
synth       232         162
floorplan   35          40
place       790         794
cts         334         675
grt         2,425       2,688
route       4,766       4,211
eco         3,669 (1)   4,317
final       n/r         598
seal-fill   not run     324
==========  ==========  ==========

(1) About 1,450 s to its failed second round, then 2,219 s resumed by hand.

Flow figures
============

Global route ended with no overflow and the detailed route with no
violation, and every signal net was routed after each step. The flow's own
figures at slow, on its extraction scaled as sign-off scales it, are given
in the following table.

===================================  =================  =================
Step                                 r10                r11
===================================  =================  =================
setup after global-route repair      -0.598 ns          -0.673 ns (2)
setup before the ECO                 -0.781 ns          -0.070 ns, TNS -0.081
after functional round 1             -0.501 ns          -0.198 ns, dropped
after functional round 2             -0.645 ns          -0.073 ns, dropped
shift hold before and after          -2.192 / +0.145    -2.299 / +0.145 ns
shift hold cells                     608 at 577 pins    629 at 604 pins
===================================  =================  =================

(2) Global-route parasitics, about twice the placement estimate on short
nets (r11_rebuffer_chains); the routed wires read 0.6 ns better.

Both functional rounds ended worse than their input, so the stage handed on
the routed database (FLW-0985). The first removed all 470 chained rebuffer
cells and repaired with buffering. The second only sized.

The transmit lanes sat from -0.81 to +0.57 ns of their window's centre at
slow and -0.33 to +0.45 ns at fast after the route, as in r10, and every
stage's window report passed.

A trial on a copy of r11's routed database removed only the 17 chained
rebuffer cells on paths within 0.05 ns of a miss (flow/eco_func.tcl since
r11), with the first round's repair. It ended at -0.074 ns, worse than its
input, and was dropped too.

Sign-off
========

The sign-off command ran on the sealed and filled GDS of the final database.
Its verdict::

   SIGNOFF FAIL arneb_sru (not signed off): 24 passed; failed: routing, lvs,
   electrical, record; open: slack; not applicable: lock, frozen, rebuilt,
   levels, faults

lvs and electrical failed only on their pending rows, under which nothing
failed any more (every LVS item passes, and no pin is over its slew limit).
routing failed on its stale opens row and on top_layer, whose 'tool:' row
stays (the 34 ports' TopMetal2 terminals over their bond pads, as in r10).
record failed on excepted_endpoints (1,316 against r09's 1,318), and was
recorded again from r11. lock is not applicable in a clone outside the
project's folder, and passes in it. The figures are given in the following
table.

============  ===============================================  ==============================================
Check         r10                                              r11
============  ===============================================  ==============================================
slack         func setup -0.643 ns, 12 endpoints; hold +0.145  func setup -0.070 ns, 3 endpoints, TNS -0.081
                                                               ns; hold +0.145 ns
electrical    6 pins over their slew limit                     every item passes
routing       not run                                          no open; top_layer as in r10
lvs           not run (r09: 46 opens)                          27 of 28, the stale row only
drc           not run (r09: pass)                              pass (main rules and density)
ir, power     not run (r09: pass, 181.5 mW)                    pass, 182.4 mW
gatesim       not run (r09: 16 of 16)                          16 of 16
clocks, sdc   pass                                             pass
============  ===============================================  ==============================================

The worst path runs from line A's echo pair_digits[7] to engine_ph1's
mac_product[17] through 11 chained rebuffer cells (1.1 ns) and ends in a
nor2b_2 that drives 164 fF into the register (0.82 ns). The other two
failing endpoints are on the same engine.

The project's own checks all pass on the final layout with the sign-off
SPEF: lane windows at both corners (receive margins at least 0.579 ns and
lanes of a port within 0.110 ns, transmit margins at least 0.689 ns), clock trees (core_clk skew 0.457 ns at slow and
0.301 ns at fast, insertion at most 2.666 ns), floorplan, scan shift, the
four-state check, and the utilization after routing, 60.0% (fill and decap
cells left out).

The hand-off views were written from r11's final database by
``make handoff-views`` at commit 30dbc30's scripts, and every read-back
passed, the Liberty models included (an inverting arc from tx_clk on each
forwarded clock, 7.58 ns falling into 15 pF at slow).
