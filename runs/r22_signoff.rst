===================================================
r21 and r22: sign-off of r20's layout to a verdict
===================================================

Command
=======

r20's clone, brought to a later main commit whose RTL, constraints and flow
equal f741387's, and r20's build folder, then::

   make signoff NUM_CORES=14 SIGNOFF_ARGS=--record

Every stage hash matched r20's, so make began at sign-off and the sign-off
command read r20's final database. r21 ran with the testbench of c5e05b7 and
r22 with that of 8440e75. Each took about 75 minutes, the project's own
checks included.

r21
===

r21's verdict was SIGNOFF FAIL with 26 checks passed::

   FAIL  gatesim      22 of 24 items passed, 1535 s
         fail synth/test=steadyword: fails from seed2: BENCH FAIL steadyword at 817.8 us:
         line A released: line A payload not found on line B transmit (5052 words,
         603 symbols, 8 invalid, 0 relocks)
   FAIL  goals        3 of 4 items passed, 0 s
         fail power_mw: 130.44 (at most 130)

The same steadyword failure came from the final netlist and, with
``+verilator+rand+reset+2 +verilator+seed+2``, from the RTL bench. The run
holds line A in reset during line B's retrain and releases it, then gave
line A's payload about 214 symbols to appear on line B's transmit: 80 status
reads and 100 symbols. Acquisition from reset may take up to the bench's
LOCK_SYMBOLS of 640 symbols, and from seed 2's start it took longer than
214. The run now waits for LOCK_A for up to LOCK_SYMBOLS before it looks for
the payload (8440e75). Line A then locks 326 to 371 symbols after the watch
from each of seeds 1 to 6 and the all-ones start, and each such run passes.

r22
===

r22's verdict was SIGNOFF FAIL with 27 checks passed. The only failure was
the power goal, and the routing check's top_layer item stays open under its
'tool:' row::

   FAIL  goals        3 of 4 items passed, 0 s
         fail power_mw: 130.44 (at most 130)
   OPEN  routing      5 of 6 items passed, 1957 s
   SIGNOFF FAIL arneb_sru (not signed off): 27 passed; failed: goals; open: routing

The other results are given in the following table.

==============  ===========  ===============================================================
Check           Items        Reading
==============  ===========  ===============================================================
slack           36 of 36     setup +0.0585 ns at slow in func, hold +0.1470 ns
bench           19 of 19
gatesim         24 of 24     every run on the synthesized and the final netlist
coverage        4 of 4       100% of 1,743 lines, 99.643% of 840 branches
mutants         2 of 2       29 of 30, and 18 of 20 in control
ir              2 of 2       0.830% on VDD (9.96 mV), 0.608% on VSS
drc, lvs        3, 26        pass
rtl             7 of 7       521 of 35,650 compare points rest on 20,000 random cycles
power           7 of 7       130.44 mW at the workload, typical corner
own checks      6 of 6       windows, clocks (core_clk skew 0.407 ns at slow), floorplan,
                             scan, four-state, utilization
==============  ===========  ===============================================================

Power
=====

The workload's power rose by 16.8 mW over r17's 113.65 mW. By group
(``python3 flow/power_groups.py`` on the sign-off folder):

=============  ==========  ==========
Group          r17 (mW)    r22 (mW)
=============  ==========  ==========
clock network  24.89       30.90
sequential     23.65       28.66
SRAMs          29.76       29.82
pads           26.12       26.90
combinational  9.23        14.15
leakage        0.08        0.08
total          113.65      130.44
=============  ==========  ==========

Most of the rise is the line-fault mends' echo canceller, whose flops went
from 854 to 1,649 a line for the delay correction and the out-of-lock
update, with 11,322 flops and 4,604 tree buffers in all against 9,588 and
3,929 in r17. The last functional ECO round, which sizes cells down for
power, read -0.084 ns of setup and was dropped, as in r16 and r17.

The 302 sg13g2_buf_8 and 81 sg13g2_buf_4 stages of the clock balance chains
draw 3.8 mW: 10 uW for each sg13g2_buf_8 and 5 uW for each sg13g2_buf_4,
each with a fanout of one on core_clk. 105 of the sg13g2_buf_8 stages lie
inside a chain and drive only its next stage. On a copy of r22's final
database with its sign-off SPEFs, those 105 cells as sg13g2_buf_4 read
129.83 mW against 130.44 mW with the sign-off command's activity, setup
+0.0585 ns at slow as before, and hold 0.1137 ns against 0.1470 ns at fast.
The two ring SRAM clocks came 124 and 135 ps later at slow, still within the
registers' spread of 2.743 to 3.170 ns, and the echo SRAM clocks moved by 5
ps at most. Run r23 adds that change as a scripted stage after the ECO
(runs/r23_power_eco.rst).
