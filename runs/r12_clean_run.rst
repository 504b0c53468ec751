==================================================
r12: make signoff with Booth multipliers
==================================================

``make signoff NUM_CORES=11`` ran on a fresh clone of commit fa31a27 with an
empty build folder, from synthesis to the sign-off command's verdict and the
project's own checks, without a stop. Against r11 it adds the Booth
multipliers (r11_booth_trial), the removal of rebuffer chains after the tree
with a repair that only sizes (r11_rebuffer_chains), and the ECO round that
removes only the chains on failing paths. It is the run of release 1.0.

Stage times
===========

The stage times are given in the following table, beside r11's (both at 11
threads).

==========  ==========  ==========
Stage       r11 (s)     r12 (s)
==========  ==========  ==========
synth       162         137
floorplan   40          26
place       794         518
cts         675         343
grt         2,688       648
route       4,211       3,939
eco         4,317       4,971
final       598         624
seal-fill   324         384
==========  ==========  ==========

Flow figures
============

Global route ended with no overflow and the detailed route with no
violation. The flow's own figures at slow, on its extraction scaled as
sign-off scales it, are given in the following table.

===================================  =================  ==================
Step                                 r11                r12
===================================  =================  ==================
after the tree (placement estimate)  -0.589 ns          +0.065 ns (1)
setup after global-route repair      -0.673 ns          -0.060 ns, 4 endp.
setup before the ECO                 -0.070 ns          -0.312 ns, TNS -4.30
after functional round 1             -0.198, dropped    -0.249 ns
after functional round 2             -0.073, dropped    -0.006 ns
shift hold before and after          -2.299 / +0.145    -2.270 / +0.148 ns
shift hold cells                     629 at 604 pins    682 at 658 pins
===================================  =================  ==================

(1) After 229 chained rebuffer cells were removed and the repair sized
again (FLW-0987).

The global-route figure matched the Booth trial's exactly. The routed
database read 0.25 ns worse than the global route, on two nets that
placement had already stretched::

   _273556_/Y (sg13g2_o21ai_1)  181 fF  slew 2.689  2.117 ns   line B echo engine_ph0 z
   _228171_/Y (sg13g2_nand2_1)  197 fF  slew 1.850  1.544 ns   line A echo pair_digits

The driver of the first sits 268 um from its loads, the second 408 um, both
in 4_cts.odb already. The first round could not buffer them: the repair on
a routed net has no estimate of its wire and stops with RSZ-0075
(makeBufferedNet failed), and the round's own slew step found no larger
o21ai cell (FLW-0982). The second round's sizing reached +0.046 ns in the
session against its margin of 0.05 ns, and -0.006 ns once its nets were
routed again and extracted.

Sign-off
========

The sign-off command ran on the sealed and filled GDS of the final
database. Its verdict::

   SIGNOFF FAIL arneb_sru (not signed off): 24 passed; failed: rtl,
   electrical, record; open: routing, slack; not applicable: lock, frozen,
   rebuilt, levels, faults

The checks that did not pass are given in the following table.

===========  ========================================================================
Check        r12
===========  ========================================================================
slack        func setup at slow -0.0074 ns, 2 of 19,350 endpoints, TNS -0.0079 ns,
             line B's echo engine_ph0 acc_high[16] to z[2]; hold +0.148 ns
electrical   27 pins over their slew limit at slow, worst _226577_/B 2.76 ns against
             2.507 ns, in both modes. Their drivers are o21ai_1 cells, which have no
             larger size, so the ECO's slew step left them (FLW-0982)
rtl          112 of 9,666 registers' next states differ from the RTL, all of them in
             the Viterbi decoders' high_metric arrays of both lines; 36 registers of
             the netlist have no partner
routing      top_layer: the 34 ports' TopMetal2 terminals over their bond pads, as
             in r10 and r11 (the 'tool:' row)
record       synth_cells 152,140 against 155,850, wire_length_um 3.41e6 against
             3.53e6, excepted_endpoints 1,320 against 1,316
===========  ========================================================================

drc, lvs (27 of 27), ir, power (181.1 mW), gatesim (16 of 16), equiv,
crossings, clocks, sdc, exceptions, mutants and coverage passed.

The rtl failure is new in r12, and the Booth mapping is the change that
brought it. r11's netlist named each line's high_metric (8 words of 18 bits)
as two 72-bit vectors, as r12's does, and its rtl check proved every
register. In r12 the squarer ahead of the add-compare-select
(``distance * distance``) is a Booth array, and the check reads the
registers that it feeds as undecided (295 points) and the high_metric
registers as different. A Yosys SAT miter of that squarer alone, with and
without the Booth pass, proved the two equal; the final netlist passes the
equiv check against the synthesized netlist and every gatesim run. The
failure stands until the netlist keeps the RTL's register names or the
check proves the registers.

The project's own checks all pass on the final layout with the sign-off
SPEF: lane windows at both corners (receive margins at least 0.533 ns,
lanes of a port within 0.071 ns, transmit margins at least 0.686 ns), clock
trees (core_clk skew 0.468 ns at slow and 0.241 ns at fast, insertion at
most 2.696 ns), floorplan, scan shift, the four-state check, and the
utilization after routing, 58.8% (fill and decap cells left out).

The hand-off views were written from r12's final database by ``make
handoff`` in the same clone, and every read-back passed (95,559 instances,
1,251 drivers without parasitics in each corner's SPEF).
