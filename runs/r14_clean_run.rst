==================================================
r14: make signoff with the RTL's register names
==================================================

``make signoff NUM_CORES=11`` ran on a fresh clone of commit 07c25ee with an
empty build folder, from synthesis to the sign-off command's verdict and the
project's own checks, without a stop. Against r12 it adds the synthesis
change that keeps the Viterbi units' metric registers under the RTL's names
(71a5df1) and the ECO of b5d7fbd (useful skew, buffers beside drivers
without a larger cell). r13, the same run on 71a5df1, was stopped in global
routing because that commit still carried the rtl pending row, under which
nothing would have failed.

Register names
==============

r12's rtl check (netlist against the RTL) failed on 112 of 9,666 registers,
all in the Viterbi units' high_metric arrays. Yosys infers each array (8
words of 18 bits, written as a shift register) as a memory, and its widening
pass stores it as two words of 72 bits, so the netlist's high_metric[1][0]
to [1][17] were paired with the RTL's bits of the same names, which hold
other words. The Booth squarer ahead of them left the check no proof to pair
them by. The synthesis hook now maps the Viterbi unit's memories to
registers before the memory passes, so that each word keeps its own name
(high_metric[0..7][0..17]). The netlist has 151,749 cells of 3,154,838 um2
against 152,168 of 3,203,104 um2 before, as ABC's mapping moves with any
change of its input.

The check was first run on that commit's synthesized netlist alone
(``signoff run --only rtl`` with the synthesis database as the final one)::

   FAIL  rtl          7 of 8 items passed, 655 s
         fail pending/*: nothing fails under the pending row arneb_sru:rtl: remove the row

so the row was removed (07c25ee) before this run.

Stage times
===========

The stage times are given in the following table, beside r12's (both at 11
threads).

==========  ==========  ==========
Stage       r12 (s)     r14 (s)
==========  ==========  ==========
synth       137         156
floorplan   26          28
place       518         545
cts         343         508
grt         648         1,065
route       3,939       3,291
eco         4,971       3,510
final       624         619
==========  ==========  ==========

Flow figures
============

Global route ended with no overflow and the detailed route with no
violation. The flow's own figures at slow are given in the following table.

===================================  =================  ==================
Step                                 r12                r14
===================================  =================  ==================
after the tree (placement estimate)  +0.065 ns          -0.398 ns (1)
setup after global-route repair      -0.060 ns          -0.876 ns, TNS -30.7
setup before the ECO                 -0.312 ns          -0.147 ns, TNS -1.69
after functional round 1             -0.249 ns          -0.317 ns, dropped
after functional round 2             -0.006 ns          -0.060 ns, 1 endp.
shift hold before and after          -2.270 / +0.148    -2.227 / +0.143 ns
shift hold cells                     682 at 658 pins    610 at 583 pins
===================================  =================  ==================

(1) After 426 chained rebuffer cells were removed and the repair sized
again (FLW-0987).

The worst path after the tree and at every later step is line A's
interpolator multiply (``acc * gain``, 20 by 14 bits), from gain[3] to
product[20]. Its data path is 6.96 ns on the routed database, with a final
adder of about 20 NAND stages, and its capture register is clocked 0.13 ns
before the launch register. The new netlist maps that multiply with other
cells, and after the tree the endpoint read -0.398 ns against r12's
+0.534 ns. Placement differs as well, so the report does not split the
0.93 ns between mapping and layout.

The first functional round removed 6 chained rebuffer cells and ended worse,
so its input was handed on, and only the second round acted. It clocked 13
registers later by one buffer each, product[20] among them, and sized 22
drivers for slew::

   [INFO FLW-0997] ECO: useful skew at u_core.u_line_a.u_interp.product[20]$_DFF_P_/D, setup -0.043 ns, clock 2.610 ns
   [INFO FLW-0998] ECO: 13 registers clocked later by a buffer
   [INFO FLW-0986] ECO: 5_4_eco_func ends at -0.060 ns against -0.147 ns before

Three pins behind one driver (_260029_) stayed over their slew limit.

Sign-off
========

The sign-off command ran on the sealed and filled GDS of the final
database. Its verdict::

   SIGNOFF FAIL arneb_sru (not signed off): 25 passed; failed: slack,
   electrical, record; open: routing; not applicable: lock, frozen,
   rebuilt, levels, faults

The checks that did not pass are given in the following table.

===========  ========================================================================
Check        r14
===========  ========================================================================
slack        func setup at slow -0.0593 ns, 1 of 19,349 endpoints, line A's
             interpolator gain[3] to product[20]; hold +0.143 ns over both modes
electrical   3 pins over their slew limit at slow behind _260029_/Y, worst
             _260032_/A 2.682 ns against 2.507 ns, in both modes
routing      top_layer: the 34 ports' TopMetal2 terminals over their bond pads, as
             in r10 to r12 (the 'tool:' row), core_clk at 1339, 105 um
record       excepted_endpoints 1,318 against 1,320 recorded from r12
===========  ========================================================================

The rtl check passed 7 of 7 items, so the comparison of the netlist with the
RTL holds since the naming change. drc, lvs (27 of 27), ir (1.20%), power
(182.6 mW), gatesim (16 of 16), equiv, crossings, clocks, sdc, exceptions,
antenna, mutants and coverage passed. The lock check reads N/A in a clone
outside the project's own folder. The slack and electrical rows had been
removed after r12b, a trial on r12's database, so their misses count as
failures here. They stand in signoff/pending again with r14's figures, and
the record's figures were renewed from r14 (``--only
size,constrained,exceptions,slack --record``).

The project's own checks all pass on the final layout with the sign-off
SPEF, as given in the following table.

================================  =============================================
Check                             r14
================================  =============================================
receive lane windows              margins at least 0.571 ns (slow), 0.710 ns
                                  (fast); lanes of a port within 0.122 ns
transmit lane windows             -0.810 to +0.565 ns at slow, -0.330 to
                                  +0.452 ns at fast, margins at least 0.690 ns
clock trees                       core_clk skew 0.506 ns at slow, 0.301 ns at
                                  fast; insertion at most 2.699 ns; other
                                  clocks' skew at most 0.193 ns
floorplan, scan shift, four-state pass
utilization after routing         59.0% (fill and decap cells left out)
================================  =============================================

core_clk's skew rose from r12's 0.468 ns at slow because its earliest sink
arrives sooner (2.193 ns against 2.227 ns), while the latest stays at
2.699 ns (2.696 ns in r12). The useful-skew buffers only delay registers up
to the clock's latest sink, so the earlier sink comes from this run's tree.

The run took 208 minutes, sign-off and own checks included. The hand-off
views were not written from r14.

Third round (r14c)
==================

A third functional round ran on a copy of r14's 5_4_eco_func.odb and its
extraction, with the same script and settings, at 4 threads. It clocked
product[20] one buffer later again and sized two drivers::

   [INFO FLW-0997] ECO: useful skew at u_core.u_line_a.u_interp.product[20]$_DFF_P_/D, setup 0.011 ns, clock 2.705 ns
   [INFO FLW-0983] ECO: 2 drivers sized up for slew or capacitance
   [INFO FLW-0986] ECO: 5_4_eco_func3 ends at 0.050 ns against -0.060 ns before

The sign-off command's slack and electrical checks on that database (taken
as the final one, so without the shift-mode ECO, the final stage, seal ring
or fill) read setup in func at slow +0.0500 ns (the same path), func hold at
fast +0.006 ns, and 19 of 19 electrical items. Shift hold failed there
(-2.227 ns) because the shift-mode ECO had not run on it. The ECO stage now
has three functional rounds (d33b7f8).

r14d took that database on through the shift-mode ECO (612 delay cells at
585 hold endpoints, shift hold -2.227 to +0.143 ns), the final stage, seal
ring and fill in a copy of r14's build at 11 threads, and then the whole
sign-off command::

   SIGNOFF FAIL arneb_sru (not signed off): 27 passed; failed: slack,
   electrical; open: routing; not applicable: frozen, rebuilt, levels, faults

slack and electrical failed only on their pending rows, under which nothing
failed: setup in func at slow +0.0504 ns (the same path), hold +0.143 ns
over both modes, and every electrical item met. rtl, drc, lvs (27
of 27), ir, record and every other check passed, and routing kept only its
'tool:' row. Both rows were therefore removed. r14d is not a clean run: its
stages up to the second ECO round are r14's, and its third round ran at 4
threads.
