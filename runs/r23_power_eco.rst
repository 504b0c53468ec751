==========================================================
r23: the mended RTL with the power round, SIGNOFF OPEN
==========================================================

Command
=======

A clone of c4f95c2 beside a copy of r20's build folder, then::

   make signoff NUM_CORES=12 SIGNOFF_ARGS=--record
   make handoff NUM_CORES=2

The RTL, constraints and every flow script up to the ECO stage equal
f741387's, so each stage hash matched r20's and make began at the new power
round (``make eco-power``), then ran the final stage, the seal ring and
fill, the sign-off command and the project's own checks. The clone's files
were those of c4f95c2 before the commit was made. The machine ran CI
(27 min under load) and the stricter antenna deck beside it.

========== ======= ==============================================================
Stage      Time    Reading
========== ======= ==============================================================
eco-power  705 s   105 stages as sg13g2_buf_4, 157 nets routed again, 0
                   violations, no antenna violation; flow's extraction: setup
                   +0.059 -> +0.058 ns, hold +0.147 -> +0.110 ns; lane windows
                   pass at both corners
final      388 s
seal-fill  219 s
handoff    212 s   every read-back passes
========== ======= ==============================================================

The power round
===============

r22's sign-off read 130.44 mW at the workload against the goal of at most
130 mW (runs/r22_signoff.rst). A stage inside a clock balance chain drives
only the next stage, and an sg13g2_buf_8 there draws 10 uW where an
sg13g2_buf_4 draws 5 uW. flow/eco_power.tcl swaps each such stage in place
(the stage at the pin keeps its cell) and routes the chains' nets again.
The 239 chain ends moved as follows at slow, by the flow's extraction:

==================================  ==========  ==========  =========
Chain end                           Before (ns) After (ns)  Move (ps)
==================================  ==========  ==========  =========
line A ring SRAM A_CLK              2.785       2.914       +129
line B ring SRAM A_CLK              2.887       3.021       +134
latest clock gate (_334693__copy5)  2.738       2.874       +136
earliest move (_334712__copy6)      2.674       2.655       -19
==================================  ==========  ==========  =========

102 of the 239 ends moved by more than 5 ps. core_clk's earliest and
latest sinks are registers away from the chains, so its skew stays at
0.407 ns at slow.

Sign-off
========

The verdict is SIGNOFF OPEN, and only the routing check's top_layer item
is open, the 'tool:' row of signoff/pending::

   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN arneb_sru (not signed off): 28 passed; open: routing; not applicable:
   frozen, rebuilt, levels, faults, record
   6 passed, 0 failed

The results are given in the following table, r22's beside them.

============  ==============================  ==============================
Check         r22 (r20's database)            r23
============  ==============================  ==============================
setup, slow   +0.0585 ns                      +0.0581 ns (line B echo
                                              engine z_oldest[1] to error[19])
hold          +0.1470 ns                      +0.1101 ns at fast (line A
                                              Viterbi metric[39] to
                                              metric[3] scan input)
power         130.44 mW, goal failed          129.83 mW, goal passed
ir            0.830% VDD, 0.608% VSS          0.827% VDD, 0.606% VSS
gatesim       24 of 24                        24 of 24
drc, lvs      pass                            pass
rtl           7 of 7                          7 of 7 (521 of 35,650 points
                                              rest on random cycles)
coverage      100% lines, 99.643% branches    the same
mutants       29 of 30, 18 of 20              the same
own checks    6 of 6                          6 of 6
============  ==============================  ==============================

By group, from ``python3 flow/power_groups.py``, the clock network fell
from 30.90 to 30.29 mW and every other group stayed as in r22: sequential
28.66, SRAMs 29.82, pads 26.90, combinational 14.15 and leakage 0.08 mW.
The balance chains now draw 3.29 mW (197 sg13g2_buf_8 and 186
sg13g2_buf_4) against 3.83 mW. The goal is met by 0.17 mW.

The project's own checks on the final database: core_clk's insertion 2.612
to 3.019 ns and skew 0.407 ns at slow (0.192 ns at fast), the other clocks'
skews at most 0.314 ns (rxb_clk, slow); receive lane margins at least 0.609
ns at slow and 0.702 ns at fast, transmit at least 0.692 and 1.046 ns, and
the lanes of a port within 0.151 ns; four scan chains of 2,816 to 2,817
flops shift through; utilization after routing 60.5%.

Antennas
========

The kit's antenna deck, made stricter so that it credits no diode that only
a higher metal joins, ran on r23's filled GDS at 4 threads (31 minutes). It
marked one gate, two poly shapes at (1609.0, 911.8 to 914.2) um, the input
of hold_pin53786 (sg13g2_dlygate4sd1_1, a shift-mode hold cell in front of
line B's equalizer register tap_held[0] at its scan input), at a cumulative ratio of 202.0
against the limit of 200, 181.7 of it on Metal3. It was not repaired. The
sign-off command's antenna check passes, and r17's GDS had four such marks
at 261.5 on the SRAM inputs, which the diodes of bc5c081 now cover.

Not run
=======

``signoff run --release``, which allows nothing open; the kit's extra DRC
rule set; a `make signoff` of c4f95c2 from an empty build folder (the
stages before the power round come from r20's run of the same inputs).
