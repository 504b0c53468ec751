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

The tables below are from r17 at commit 9450b14, the release run of
release 1.2 (``make signoff``), on the sign-off
parasitics of that run (Arneb-SRU run record r17, release run). Every row
passes at both corners, with receive margins of at least 0.691 ns and
transmit margins of at least 0.695 ns. Release 1.1's run r15 read at least
0.571 and 0.690 ns. Arrivals and differences are in ns.

3.1 Slow corner
---------------

The slow corner's rows are given in the following table.

====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
Port  Lane   Data    Data    Clock   Clock   Credit  Diff.   Diff.   Margin  Verdict
             early   late    early   late            early   late
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
rxa   data0  +0.762  +2.097  +1.333  +1.489  0.000   -0.727  +0.764  +0.736  pass
rxa   data1  +0.800  +2.142  +1.333  +1.489  0.000   -0.688  +0.809  +0.691  pass
rxa   frame  +0.775  +2.112  +1.333  +1.489  0.000   -0.714  +0.778  +0.722  pass
rxb   data0  +0.848  +2.197  +1.389  +1.541  0.000   -0.693  +0.808  +0.692  pass
rxb   data1  +0.819  +2.166  +1.390  +1.541  0.000   -0.722  +0.776  +0.724  pass
rxb   frame  +0.842  +2.191  +1.390  +1.541  0.000   -0.700  +0.801  +0.699  pass
txa   data0  +5.852  +6.876  +6.134  +6.811  0.166   -0.794  +0.577  +0.706  pass
txa   data1  +5.846  +6.865  +6.134  +6.811  0.166   -0.800  +0.566  +0.700  pass
txa   frame  +5.851  +6.874  +6.134  +6.811  0.166   -0.795  +0.575  +0.705  pass
txb   data0  +5.802  +6.808  +6.096  +6.769  0.162   -0.805  +0.550  +0.695  pass
txb   data1  +5.803  +6.810  +6.096  +6.769  0.162   -0.804  +0.552  +0.696  pass
txb   frame  +5.810  +6.825  +6.096  +6.769  0.162   -0.797  +0.567  +0.703  pass
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======

3.2 Fast corner
---------------

The fast corner's rows are given in the following table.

====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
Port  Lane   Data    Data    Clock   Clock   Credit  Diff.   Diff.   Margin  Verdict
             early   late    early   late            early   late
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
rxa   data0  +0.318  +1.290  +0.549  +0.610  0.000   -0.291  +0.741  +0.759  pass
rxa   data1  +0.332  +1.307  +0.549  +0.610  0.000   -0.278  +0.758  +0.742  pass
rxa   frame  +0.325  +1.298  +0.549  +0.610  0.000   -0.285  +0.749  +0.751  pass
rxb   data0  +0.352  +1.331  +0.570  +0.632  0.000   -0.280  +0.761  +0.739  pass
rxb   data1  +0.341  +1.318  +0.570  +0.633  0.000   -0.291  +0.748  +0.752  pass
rxb   frame  +0.351  +1.328  +0.570  +0.633  0.000   -0.282  +0.758  +0.742  pass
txa   data0  +2.252  +2.898  +2.375  +2.644  0.067   -0.324  +0.455  +1.045  pass
txa   data1  +2.250  +2.894  +2.375  +2.644  0.067   -0.327  +0.452  +1.048  pass
txa   frame  +2.252  +2.898  +2.375  +2.644  0.067   -0.324  +0.456  +1.044  pass
txb   data0  +2.234  +2.874  +2.362  +2.629  0.066   -0.328  +0.447  +1.053  pass
txb   data1  +2.234  +2.875  +2.362  +2.629  0.066   -0.328  +0.447  +1.053  pass
txb   frame  +2.237  +2.880  +2.362  +2.629  0.066   -0.325  +0.453  +1.047  pass
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======

3.3 Spread between lanes
------------------------

The spread between the lanes of each port is given in the following table,
in ns, against 0.4 ns.

====  =============  =============  ============  =============  =============  ============
Port  Slow early     Slow late      Slow margin   Fast early     Fast late      Fast margin
====  =============  =============  ============  =============  =============  ============
rxa   0.038          0.045          +0.355        0.014          0.017          +0.383
rxb   0.029          0.032          +0.368        0.011          0.013          +0.387
txa   0.005          0.011          +0.389        0.002          0.004          +0.396
txb   0.008          0.017          +0.383        0.003          0.006          +0.394
====  =============  =============  ============  =============  =============  ============

The transmit lanes of r09 missed the window at slow by up to 0.394 ns
(txb data0 at +1.894 ns), because their launch registers had drifted from
their pads and the forwarded clocks' delay cells were gone (Arneb-SRU run
record r10, lane windows). Since r10 every transmit row sits within 0.12 ns
of the window's centre.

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
