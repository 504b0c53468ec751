==================================================
r09: make signoff from a clean checkout to verdict
==================================================

``make signoff NUM_CORES=12`` ran on a fresh clone of commit b3d53d5 with an
empty build folder, and reached the sign-off command's verdict and the
project's own checks. Before its seal-fill stage the clone was moved on to
commit 971b110, which changes only flow/fill.py, the testbench,
signoff/pending and the README. None of them is an input of an earlier
stage, so every result up to the final database is what a clean checkout of
971b110 builds. The sign-off run read the gap fill and the new testbench.

The run took 3.70 h from synthesis to the filled GDS, the sign-off command
2,483 s more, and the project's own checks about five minutes. The kit's extra DRC rules were left out
(``extra_rules = false``), as a release run of this size does.

Stage times
===========

The stage times are given in the following table, beside r08's.

==========  ==========  ==========
Stage       r08 (s)     r09 (s)
==========  ==========  ==========
synth       273         197
floorplan   49          39
place       965         920
cts         234         284
grt         2,999       2,629
route       4,285       4,670
eco         3,031       3,482
final       877         725
seal-fill   172         385
==========  ==========  ==========

The eco stage now holds two rounds. The functional round (flow/eco_func.tcl)
removed 261 chained rebuffer cells, sized 4 drivers, buffered the pins over
their limits and repaired setup, and routed 114 nets again. The shift round
(flow/eco.tcl) found 532 hold endpoints, inserted 460 buffers and routed 893
nets again. The flow's own figures, on SPEF scaled as sign-off scales it::

   functional round   worst slack max -0.370 -> +0.057, tns 0
   shift round        worst slack min -2.352 -> +0.064

The post-tree script moved 18 registers from branch nets to leaves, among
them line A's echo engine acc_low[12], the 208 ps pin of r08, and gave the
vcxo_ctrl launch register its own leaf from the register tree's root.

Sign-off
========

The verdict line was::

   SIGNOFF FAIL arneb_sru (not signed off): 22 passed; failed: routing, lvs,
   parasitics; open: slack, clocks, electrical, record; not applicable: lock,
   frozen, rebuilt, levels, faults

The results are given in the following table, beside r08's.

============  ===============================  ===============================
Check         r08                              r09
============  ===============================  ===============================
slack         func setup -0.281 ns (14),       func setup -0.088 ns (2, line B
              vcxo_ctrl -0.318 ns, shift hold  echo_ph0 rd_data to its SRAM's
              -0.253 ns                        B_DIN); vcxo_ctrl and shift
                                               hold met
electrical    5 slew pins, ring SRAM 94 fF,    spi_miso 10.25 pF only
              spi_miso 10.25 pF
clocks        3 clock pins at typical,         clock slew met; port skew of
              worst 208 ps                     vcxo_ctrl's register 1.70 ns
                                               (0.5 allowed)
parasitics    pass                             46 nets without wires
gatesim       recentre fails from ones         16 of 16
drc           not run (r07: metal density)     pass, 2,154 s
lvs           27 of 27                         46 opens
routing       top_layer (bond pads)            46 opens, top_layer
============  ===============================  ===============================

bench, coverage, mutants (27 of 30, 17 of 20), design, size, structure,
antenna, placement, corners, crossings, equiv, grid, macros, constrained,
exceptions, sdc, power, rtl, ir and goals passed. lock is N/A in a clone
outside the project's own folder.

The worst func path at slow::

   u_core.u_line_b.u_echo_ph0.rd_data[1]$_DFF_P_/Q
     -> u_core.u_line_b.u_echo_ph0.u_macro/B_DIN[28]
   data arrival 10.140 ns, required 10.052 ns (SRAM setup 0.558 ns)
   slack -0.088 ns

Causes
======

The 46 nets without wires are the nets that the functional round merged
when it removed the rebuffer chains. Their wires and guides were cleared
before the incremental router started, so that it would not try to join
the two routed halves, and a pin of each was reconnected to mark it. The
router does not take up a net that has no guides, so those that no later
repair touched were never routed. The round now moves a merged net's pins
to a new net, which the router takes up as new. Run again on r09's routed
database with four threads, the round left no net without wires (47 merged
nets routed), and the flow then read -0.293 ns of setup (TNS -5.61 ns),
where r09's +0.057 ns had counted no wire on those nets.

The vcxo_ctrl launch leaf met the output budget (vcxo_ctrl passes at every
corner), but its clock now arrives 1.70 ns ahead of the tree's mean, and the
sign-off command holds port registers to the skew limit. The budget of this
output and the skew limit cannot both be met by the clock alone: with the
register on the tree, r08 missed the output by 0.318 ns.

The gatesim miss of r08 was the testbench's. From all ones the chip's
transmit pins show one word before the first reset, which the line models
take into their echo history; the run then follows another valid course,
in which line B, whose far end is loop-timed and stops with tx_clk, needs
505 symbols to lock again against a budget of 400. The bench now gives
line B 640 symbols after a stop of tx_clk and keeps 400 for line A, and a
status that is read after its limit fails the wait. r08's record named line
A; STATUS 0x0001 shows line A in lock and line B out of it.

Own checks
==========

``make own-signoff`` gave 3 passed, 2 failed::

   FAIL check-windows
     FAIL: lane window txa data0 slow: +0.230 to +1.854 ns, limit +/-1.5 ns
     FAIL: lane window txb data0 slow: +0.245 to +1.894 ns, limit +/-1.5 ns
     (and txa frame, txb data1, txb frame at slow)
   FAIL check-clocks
     FAIL: clock skew core_clk slow: 2.028 ns, limit 0.6 ns
     FAIL: clock skew core_clk fast: 0.911 ns, limit 0.6 ns
   PASS check-floorplan   (utilization 0.549 placed, four chains of 2,375
                           to 2,376 flops)
   PASS check-scan
   PASS check-fourstate

The receive lanes pass at both corners (-0.830 to +1.011 ns, lanes within
0.113 ns), and the transmit lanes pass at fast (+0.036 to +0.942 ns). At slow
the transmit lanes come late by up to 0.394 ns; r07 read at most +1.10 ns,
and r08's own checks did not run, so the change that moved them is not yet
known. The core_clk skew comes from the vcxo_ctrl leaf (earliest sink
0.791 ns, latest 2.818 ns); every other clock is within 0.170 ns, and every
insertion delay within 3.5 ns.

Not run or not judged
=====================

The kit's extra DRC rule set was not run. Utilization after routing was not
read. The hand-off views
were not written from r09. The fixed ECO round was tried on r09's database
only, not through a clean run.

Record
======

The sign-off command was run again on r09's build with ``--record``, from
the project's own folder, and wrote runs/signoff.csv (16 figures, setup
slack -0.0876 ns, power 181.49 mW). With the pending rows of 36acec3 every
failure of that run stood under a row but the record row itself, which has
been removed::

   SIGNOFF FAIL arneb_sru (not signed off): 23 passed; failed: record; open:
   routing, lvs, parasitics, slack, clocks, electrical
