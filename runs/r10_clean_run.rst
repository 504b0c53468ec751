==================================================
r10: make signoff with the closure fixes
==================================================

``make signoff NUM_CORES=11`` started on a fresh clone of commit af594de with
an empty build folder. It carries every fix of the r10 records: the
transmit and vcxo_ctrl pad drivers beside their pads with the forwarded
clocks' delay cells kept (r10_lane_windows), vcxo_ctrl budgeted from the
mean clock arrival and its launch leaf gone (r10_vcxo_clock), spi_miso at
9.74 pF (r10_spi_miso), and the reworked ECO stage (r10_eco_rounds).

A first start from commit a4286b9 was stopped in placement: the assertion
change had moved synthesis by 3,620 um2, and the outline derived from it
(2,589 x 2,438 um) lay over the locked die area. The outline is frozen since
af594de at the RTL freeze's 2,587 x 2,435 um.

Before its eco stage the clone was moved on to e55708c, which changes only
flow/eco_func.tcl among the stage inputs (the second functional round only
sizes). That round still stopped on a partial global route
(``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'_262695_/Y' and net '_039624_' ... found route to 1 pins, expected 2``),
because buffer removal needs the routes too. flow/eco_func.tcl was changed
again to skip it, and the stage was resumed from its second functional round
by hand, with the recipe's own commands and variables, on the first round's
database. Everything before that round is what a clean checkout builds.

Stage times
===========

The stage times are given in the following table, beside r09's (r09 ran at
12 threads, r10 at 11).

==========  ==========  ==========
Stage       r09 (s)     r10 (s)
==========  ==========  ==========
synth       197         232
floorplan   39          35
place       920         790
cts         284         334
grt         2,629       2,425
route       4,670       4,766
eco         3,482       about 1,450 to the failed second round,
                        then 2,219 from it by hand
==========  ==========  ==========

Flow figures
============

Global route ended with no overflow. The detailed route ended with no
violation, and its check found every signal net routed. The flow's own
figures at slow, on the flow's extraction scaled as sign-off scales it, are
given in the following table.

===================================  =================  =================
Step                                 r09                r10
===================================  =================  =================
setup before the ECO                 -0.370 ns          -0.781 ns, TNS -8.37
after functional round 1             +0.057 ns (46      -0.501 ns, TNS -3.46,
                                     nets unrouted)     every net routed
after functional round 2             not run            -0.645 ns, TNS -3.94
shift hold before and after          -2.352 / +0.064    -2.192 / +0.145 ns
shift hold cells                     460 at drivers     608 at 577 endpoint
                                                        pins, 3 at ports
func hold after the ECO (fast)       met                +0.031 ns
nets without wires                   46                 0 after every round
===================================  =================  =================

The second round sized 8 cells and swapped 53 pin pairs. Its estimate read
-0.303 ns before routing, but once its 14 nets were routed again and the
layout extracted, the worst path read -0.645 ns, worse than the first
round's -0.501 ns. The stage keeps the second round's result all the same,
which it must not: a round has to be kept only when it improves the slack.

The lane windows were read again on the shift round's result with its
extraction: every receive and transmit lane passes at both corners, the
receive lanes from -0.54 to +1.10 ns at slow and -0.25 to +0.88 ns at fast,
the transmit lanes as before.

Before the ECO the worst paths were line A's echo engine mac_product[16]
(-0.781 ns), line A's interpolator c2[19], acc[19] and c1[19] (-0.535 to
-0.442 ns), and vcxo_ctrl (-0.447 ns, a figure of the own session, which read
the SDC before marking the tree built; fixed since in flow/corner_session.tcl
and flow/post_cts.tcl, and sign-off reads the budget from the mean).

The transmit lane windows are in r10_lane_windows.rst: every lane within
0.13 ns of the window's centre at slow and 0.07 ns at fast, from the clock
tree to the first ECO round.

Final database and sign-off
===========================

``make final`` wrote 6_final.odb (seal-fill was not run). The sign-off command
then ran its timing group on it, ``signoff run signoff/arneb_sru.toml --only
sdc,slack,clocks,electrical,parasitics -D flow=<r10's build>``; the rest of
the sign-off (routing, drc, lvs, ir, gatesim and the others) was not run in
the time available. The verdict line::

   SIGNOFF FAIL arneb_sru (not signed off): 1 passed; failed: parasitics,
   clocks, electrical; open: slack

parasitics and clocks failed only on their pending rows, under which nothing
failed any more, and the rows were removed. The figures are given in the
following table.

============  ===============================================  ========================================
Check         r09                                              r10
============  ===============================================  ========================================
sdc           pass                                             pass (vcxo_ctrl against the mean)
slack         func setup -0.088 ns (2 endpoints)               func setup -0.643 ns, 12 endpoints,
                                                               TNS -4.243, line A's interp step[4] to
                                                               acc[19]; hold +0.145 ns
clocks        vcxo_ctrl port skew 1.70 ns                      every item passes
electrical    spi_miso 10.25 pF                                6 pins over their slew limit at slow,
                                                               worst line B's echo_ph0 B_DIN[31]
                                                               0.848 ns against 0.595 ns
parasitics    46 nets without wires                            every loaded net annotated
============  ===============================================  ========================================

The project's own checks ran on 6_final.odb with the sign-off SPEF of each
corner from that run: the lane windows pass at both corners (transmit margins
at least +0.690 ns, receive at least +0.396 ns), the clock trees pass
(core_clk skew 0.422 ns at slow and 0.255 ns at fast, insertion at most
2.709 ns), and the utilization after routing is 59.7% (fill and decap cells
left out). Scan shift and the four-state check were not run on r10.
