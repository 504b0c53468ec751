==================================================
r10: ECO rounds, opens and the setup misses
==================================================

r09 failed routing, lvs and parasitics on 46 nets without wires, and its
sign-off read one setup miss of -0.088 ns into line B's echo_ph0 SRAM. The
ECO stage was reworked and tried on a copy of r09's routed database
(5_route_base.odb, make eco at NUM_CORES=4), before r10 ran it from a clean
checkout.

Opens
=====

The functional round removes chains of rebuffer cells that repair had strung
at global route (261 on r09). Each removal merges two nets, which lose their
wires and guides, and the incremental router does not take up a net without
guides, so 46 of them were never routed. Since f61ca27 such a net's pins move
to a new net, which the router routes. Each ECO round and the detailed route
stage now also stop when a signal net with two or more pins has no wire
(flow/route_check.tcl). On r09's final database that check fails as it
should::

   [ERROR FLW-0993] test: 46 nets without wires after detailed routing

and on the trial's first functional round it passes::

   [INFO FLW-0994] functional ECO (5_4_eco_func1): every signal net is routed

Setup
=====

Two separate causes were read from the paths.

r09's sign-off miss starts at line B's echo_ph0 rd_data[1] and reaches B_DIN
through the coefficient update, which is combinational by design. The path
carries a 0.681 ns delay cell that the shift-mode hold round put on the
register's output net, ahead of all its loads, to mend a scan input behind
them (+0.131 ns at fast before that round, under its 0.15 ns margin)::

   0.386   2.991 v u_core.u_line_b.u_echo_ph0.rd_data[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   0.681   3.674 v hold41760/X (sg13g2_dlygate4sd3_1)
   0.263   3.937 v place36240/X (sg13g2_buf_2)
   ...
          10.140 ^ u_core.u_line_b.u_echo_ph0.u_macro/B_DIN[28]
                   -0.088   slack (VIOLATED)

That round timed shift mode only, so it could not see the functional path.
Hold delays of the shift round now go at each failing endpoint's own pin
(flow/eco.tcl), where no other path passes, and the stock repair takes only
what is left (ports).

With the 46 nets routed, r09's database read -0.293 ns in the flow on a
different path, line A's interp product[4] to s0[11], through a merged net
whose driver (fanout41551, sg13g2_buf_1, 0.714 ns into 115 fF) had been
repaired while the net had no extracted parasitics. A second functional
round now sizes on the extracted wires of the first. Buffering in that round
stopped on a net whose global route the first round had left partial
(``RSZ-0074 ... found route to 1 pins, expected 4``), so the second round
only sizes and swaps pins.

Before and after
================

The flow's own figures at slow, on SPEF scaled as sign-off scales it, are
given in the following table.

==================================  ======================  ======================
Step                                r09's ECO stage         trial on r09's route
==================================  ======================  ======================
functional round 1, before          -0.370 ns               -0.370 ns
functional round 1, after           +0.057 ns (46 nets      -0.293 ns (every net
                                    without wires)          routed)
functional round 2, after           not run                 -0.135 ns, TNS -0.165
shift hold, before                  -2.352 ns               -2.350 ns
shift hold, after                   +0.064 ns               +0.097 ns, TNS 0
shift hold cells                    460 (at drivers)        562 at 532 endpoint
                                                            pins, 4 at ports
nets without wires after the stage  46                      0
==================================  ======================  ======================

The trial's second round sized 9 cells and swapped 19 pin pairs, and its
estimate read +0.051 ns before routing. Two paths stay after it, line A's
echo engine acc_low[2] to low_carry (-0.135 ns) and line A's echo_ph0
B_DIN[13] (-0.030 ns). Both run through long nets that the first round left
unbuffered (a nand2_2 into 202 fF and an a21oi_2 into 166 fF on the first),
which a round that only sizes cannot mend. Line B's B_DIN[28], r09's miss,
reads +0.038 ns. Buffering in the second round needs global routes that the
first round's incremental router leaves whole, which is not solved here.

r10 runs the same stage from a clean checkout; its record gives the figures.
