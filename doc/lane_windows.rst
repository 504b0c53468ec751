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

The tables below are from r15 at commit c0907c0, the clean ``make
signoff`` of release 1.1, on the sign-off parasitics of that run (Arneb-SRU
run record r15, clean run). Every row passes at both corners, with receive
margins of at least 0.571 ns and transmit margins of at least 0.690 ns.
Arrivals and differences are in ns.

3.1 Slow corner
---------------

The slow corner's rows are given in the following table.

====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
Port  Lane   Data    Data    Clock   Clock   Credit  Diff.   Diff.   Margin  Verdict
             early   late    early   late            early   late
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
rxa   data0  +0.802  +2.144  +1.359  +1.514  0.000   -0.713  +0.785  +0.715  pass
rxa   data1  +0.848  +2.198  +1.359  +1.514  0.000   -0.666  +0.839  +0.661  pass
rxa   frame  +0.908  +2.266  +1.359  +1.514  0.000   -0.607  +0.907  +0.593  pass
rxb   data0  +0.747  +2.080  +1.207  +1.339  0.000   -0.592  +0.873  +0.627  pass
rxb   data1  +0.779  +2.116  +1.207  +1.339  0.000   -0.559  +0.909  +0.591  pass
rxb   frame  +0.795  +2.136  +1.206  +1.338  0.000   -0.543  +0.929  +0.571  pass
txa   data0  +5.760  +6.769  +6.053  +6.722  0.157   -0.804  +0.558  +0.696  pass
txa   data1  +5.756  +6.761  +6.053  +6.722  0.157   -0.809  +0.550  +0.691  pass
txa   frame  +5.755  +6.758  +6.053  +6.722  0.157   -0.810  +0.548  +0.690  pass
txb   data0  +5.761  +6.760  +6.059  +6.728  0.159   -0.808  +0.543  +0.692  pass
txb   data1  +5.760  +6.759  +6.059  +6.728  0.159   -0.809  +0.542  +0.691  pass
txb   frame  +5.772  +6.782  +6.059  +6.728  0.159   -0.798  +0.565  +0.702  pass
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======

3.2 Fast corner
---------------

The fast corner's rows are given in the following table.

====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
Port  Lane   Data    Data    Clock   Clock   Credit  Diff.   Diff.   Margin  Verdict
             early   late    early   late            early   late
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
rxa   data0  +0.334  +1.309  +0.581  +0.645  0.000   -0.311  +0.729  +0.771  pass
rxa   data1  +0.354  +1.333  +0.580  +0.644  0.000   -0.291  +0.752  +0.748  pass
rxa   frame  +0.376  +1.360  +0.581  +0.645  0.000   -0.269  +0.779  +0.721  pass
rxb   data0  +0.314  +1.283  +0.518  +0.574  0.000   -0.260  +0.765  +0.735  pass
rxb   data1  +0.326  +1.299  +0.518  +0.574  0.000   -0.248  +0.781  +0.719  pass
rxb   frame  +0.332  +1.307  +0.517  +0.573  0.000   -0.241  +0.790  +0.710  pass
txa   data0  +2.252  +2.897  +2.378  +2.647  0.068   -0.327  +0.451  +1.049  pass
txa   data1  +2.250  +2.893  +2.378  +2.647  0.068   -0.329  +0.447  +1.053  pass
txa   frame  +2.250  +2.893  +2.378  +2.647  0.068   -0.329  +0.447  +1.053  pass
txb   data0  +2.254  +2.895  +2.382  +2.651  0.068   -0.329  +0.445  +1.055  pass
txb   data1  +2.253  +2.894  +2.382  +2.651  0.068   -0.330  +0.444  +1.056  pass
txb   frame  +2.258  +2.902  +2.382  +2.651  0.068   -0.325  +0.452  +1.048  pass
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======

3.3 Spread between lanes
------------------------

The spread between the lanes of each port is given in the following table,
in ns, against 0.4 ns.

====  =============  =============  ============  =============  =============  ============
Port  Slow early     Slow late      Slow margin   Fast early     Fast late      Fast margin
====  =============  =============  ============  =============  =============  ============
rxa   0.106          0.122          +0.278        0.042          0.051          +0.349
rxb   0.049          0.056          +0.344        0.019          0.025          +0.375
txa   0.005          0.011          +0.389        0.002          0.004          +0.396
txb   0.012          0.024          +0.376        0.005          0.009          +0.391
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
