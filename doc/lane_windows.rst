==============================
Arneb-SRU Lane Windows
==============================

1. Windows
==========

Each AFE port of Arneb-SRU carries two lanes and a frame strobe beside its
forwarded clock. On the receive ports (rxa, rxb) every lane and the frame
strobe are captured by a register next to the pads, behind one delay cell,
and the port's capture registers share one leaf of its clock tree. On the
transmit ports (txa, txb) every lane and the frame strobe are launched on
the rising edge of tx_clk by a register next to the pads, and the forwarded
clock is tx_clk inverted through a delay cell matched to the register's
clock-to-output, so that each lane changes near the forwarded clock's
falling edge.

The windows are given in the following table. They hold at the slow and the
fast corner, on the final routed layout.

========  ========================================================  =========
Port      Figure                                                    Limit
========  ========================================================  =========
rxa, rxb  data arrival at each capture register less its clock      +/-1.5 ns
          arrival, every lane and the frame strobe
rxa, rxb  spread of that difference between the lanes of one port   0.4 ns
txa, txb  lane arrival at its pin less the forwarded clock's        +/-1.5 ns
          falling edge at its pin, every lane and the frame strobe
========  ========================================================  =========

The report also gives the spread between the lanes of each transmit port
and holds it to 0.4 ns.

2. Method
=========

The figures are taken by ``make lane-report``, one OpenROAD session for
each corner, because generated clocks mix their latencies when several
corners share a session. Each session reads the corner's Liberty of the
cells, pads and SRAMs, the final database and that corner's sign-off
parasitics, then the functional-mode constraints, with every clock
propagated and on-chip variation of 5% early and late on cells and nets.
The parasitics are extracted from the final database with the kit's RC
rules, with the wire capacitance at 1.12 times nominal for the slow corner
and 0.88 times for the fast one. A net whose pins are only partly annotated
stops the report.

The corners are given in the following table.

======  ===================================  ================  =============
Corner  Cells and pads                       SRAMs             Wires
======  ===================================  ================  =============
slow    1.08 V, 125 C (pads 3.0 V)           1.08 V, 125 C     maximum RC
fast    1.32 V, -40 C (pads 3.6 V)           1.32 V, -55 C     minimum RC
======  ===================================  ================  =============

Receive lanes are counted from their own pads. Their input delay is set to
zero, so the receive clock rises at its pad at time zero and the lane
changes at its pad at time zero. The early difference is the earliest data
at D less the latest clock at CLK, the late difference the latest data less
the earliest clock, over rising and falling data. Data and clock enter
through different pads and share no path.

Transmit lanes are counted from the rising tx_clk edge at its pad, to the
lane's pin and to the forwarded clock's pin, where the clock falls. A lane
and its forwarded clock share the clock path up to their branch, and the
early and late arrival at that branch differ only by the derates, so that
difference is credited back to both figures, as common path pessimism
removal does.

The margin of a row is the distance of its nearer difference to the edge of
the window. A negative margin fails the row, and the report prints a
``FAIL: lane window`` line for the lane and a ``FAIL: lane spread`` line for
a port.

3. Results
==========

The tables below are from r09 at commit 971b110, on the sign-off
parasitics of that run. The release run will replace them. On r10 (commit
af594de), whose transmit cells sit beside their pads, every row passes at both
corners, with transmit margins of at least 0.690 ns and receive margins of at
least 0.396 ns (Arneb-SRU run record r10, lane windows). Arrivals and
differences are in ns.

3.1 Slow corner
---------------

The slow corner's rows are given in the following table.

====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
Port  Lane   Data    Data    Clock   Clock   Credit  Diff.   Diff.   Margin  Verdict
             early   late    early   late            early   late
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
rxa   data0  +0.845  +2.194  +1.296  +1.440  0.000   -0.596  +0.898  +0.602  pass
rxa   data1  +0.907  +2.265  +1.296  +1.440  0.000   -0.533  +0.968  +0.532  pass
rxa   frame  +0.949  +2.307  +1.296  +1.440  0.000   -0.491  +1.011  +0.489  pass
rxb   data0  +0.754  +2.089  +1.425  +1.584  0.000   -0.830  +0.663  +0.670  pass
rxb   data1  +0.812  +2.157  +1.426  +1.585  0.000   -0.773  +0.732  +0.727  pass
rxb   frame  +0.846  +2.195  +1.426  +1.585  0.000   -0.738  +0.769  +0.731  pass
txa   data0  +6.103  +7.456  +5.443  +6.031  0.158   +0.230  +1.854  -0.354  FAIL
txa   data1  +5.934  +7.091  +5.443  +6.031  0.158   +0.061  +1.489  +0.011  pass
txa   frame  +6.095  +7.445  +5.443  +6.031  0.158   +0.222  +1.844  -0.344  FAIL
txb   data0  +6.138  +7.516  +5.463  +6.052  0.159   +0.245  +1.894  -0.394  FAIL
txb   data1  +6.072  +7.371  +5.463  +6.052  0.159   +0.179  +1.749  -0.249  FAIL
txb   frame  +6.089  +7.411  +5.463  +6.052  0.159   +0.196  +1.789  -0.289  FAIL
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======

3.2 Fast corner
---------------

The fast corner's rows are given in the following table.

====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
Port  Lane   Data    Data    Clock   Clock   Credit  Diff.   Diff.   Margin  Verdict
             early   late    early   late            early   late
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
rxa   data0  +0.352  +1.330  +0.551  +0.613  0.000   -0.261  +0.779  +0.721  pass
rxa   data1  +0.376  +1.359  +0.551  +0.613  0.000   -0.237  +0.808  +0.692  pass
rxa   frame  +0.391  +1.378  +0.551  +0.613  0.000   -0.221  +0.827  +0.673  pass
rxb   data0  +0.316  +1.286  +0.607  +0.673  0.000   -0.357  +0.679  +0.821  pass
rxb   data1  +0.338  +1.314  +0.607  +0.673  0.000   -0.335  +0.707  +0.793  pass
rxb   frame  +0.351  +1.329  +0.607  +0.673  0.000   -0.323  +0.722  +0.778  pass
txa   data0  +2.367  +3.111  +2.110  +2.343  0.069   +0.093  +0.932  +0.568  pass
txa   data1  +2.310  +2.999  +2.110  +2.343  0.069   +0.036  +0.819  +0.681  pass
txa   frame  +2.360  +3.101  +2.110  +2.343  0.069   +0.086  +0.921  +0.579  pass
txb   data0  +2.377  +3.128  +2.117  +2.350  0.069   +0.096  +0.942  +0.558  pass
txb   data1  +2.354  +3.082  +2.117  +2.350  0.069   +0.072  +0.896  +0.604  pass
txb   frame  +2.359  +3.093  +2.117  +2.350  0.069   +0.078  +0.907  +0.593  pass
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======

3.3 Spread between lanes
------------------------

The spread between the lanes of each port is given in the following table,
in ns, against 0.4 ns.

====  =============  =============  ============  =============  =============  ============
Port  Slow early     Slow late      Slow margin   Fast early     Fast late      Fast margin
====  =============  =============  ============  =============  =============  ============
rxa   0.104          0.113          +0.287        0.040          0.048          +0.352
rxb   0.092          0.106          +0.294        0.034          0.042          +0.358
txa   0.169          0.365          +0.035        0.057          0.113          +0.287
txb   0.066          0.145          +0.255        0.024          0.046          +0.354
====  =============  =============  ============  =============  =============  ============

3.4 Misses
----------

Five of the six transmit rows at the slow corner miss the window, the worst
being txb data0 at +1.894 ns against +1.5 ns. At that corner a lane's late
arrival at its pin lies 1.16 to 1.38 ns after its early arrival, against
0.59 ns for the forwarded clock's falling edge, so the late difference sets
the margin. The cause is not yet found (r07 read at most +1.10 ns). The
receive rows, the spreads and the fast corner pass. The sign-off parasitics
of r09 leave 1,283 drivers without parasitics, among them the 46 nets that
the functional ECO round left without wires.

4. Check of the report
======================

``make test-windows`` runs the report on constraints that slow two lane
pads, and ``make test-windows-layout`` on a copy of the final database in
which the txa data1 lane takes a detour of 2,400 um through a buffer placed
1,200 um from its launch register. The copy is read with parasitics
estimated from the placement, because its routed wires and the extracted
SPEF no longer match it. Both targets require the report to fail, and the
layout case requires that at the fast corner no lane but txa data1 fails.
On r09 the layout case gave the following lines at the fast corner::

   FAIL: lane window txa data1 fast: +1.173 to +2.635 ns, limit +/-1.5 ns
   FAIL: lane spread txa fast: 1.634 ns, limit 0.4 ns

With placement parasitics every transmit lane of r09 already fails at the
slow corner, so only the fast corner separates the detour from the layout.
