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

The tables below are from r11 at commit f30fe41, the last complete
``make signoff``, on the sign-off parasitics of that run (Arneb-SRU run
record r11, clean run). Every row passes at both corners, with receive
margins of at least 0.579 ns and transmit margins of at least 0.689 ns.
Arrivals and differences are in ns.

3.1 Slow corner
---------------

The slow corner's rows are given in the following table.

====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
Port  Lane   Data    Data    Clock   Clock   Credit  Diff.   Diff.   Margin  Verdict
             early   late    early   late            early   late
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
rxa   data0  +0.767  +2.103  +1.295  +1.437  0.000   -0.669  +0.808  +0.692  pass
rxa   data1  +0.861  +2.213  +1.295  +1.437  0.000   -0.576  +0.918  +0.582  pass
rxa   frame  +0.840  +2.191  +1.294  +1.436  0.000   -0.596  +0.896  +0.604  pass
rxb   data0  +0.766  +2.101  +1.232  +1.370  0.000   -0.605  +0.869  +0.631  pass
rxb   data1  +0.809  +2.153  +1.232  +1.370  0.000   -0.562  +0.921  +0.579  pass
rxb   frame  +0.806  +2.150  +1.232  +1.370  0.000   -0.564  +0.918  +0.582  pass
txa   data0  +5.765  +6.773  +6.062  +6.734  0.160   -0.808  +0.551  +0.692  pass
txa   data1  +5.767  +6.778  +6.062  +6.734  0.160   -0.806  +0.556  +0.694  pass
txa   frame  +5.762  +6.767  +6.062  +6.734  0.160   -0.811  +0.545  +0.689  pass
txb   data0  +5.775  +6.781  +6.070  +6.743  0.162   -0.806  +0.550  +0.694  pass
txb   data1  +5.785  +6.805  +6.070  +6.743  0.162   -0.796  +0.574  +0.704  pass
txb   frame  +5.783  +6.800  +6.070  +6.743  0.162   -0.797  +0.568  +0.703  pass
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======

3.2 Fast corner
---------------

The fast corner's rows are given in the following table.

====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
Port  Lane   Data    Data    Clock   Clock   Credit  Diff.   Diff.   Margin  Verdict
             early   late    early   late            early   late
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
rxa   data0  +0.322  +1.293  +0.544  +0.603  0.000   -0.282  +0.749  +0.751  pass
rxa   data1  +0.359  +1.339  +0.544  +0.603  0.000   -0.244  +0.795  +0.705  pass
rxa   frame  +0.350  +1.328  +0.544  +0.603  0.000   -0.253  +0.785  +0.715  pass
rxb   data0  +0.321  +1.293  +0.530  +0.588  0.000   -0.267  +0.762  +0.738  pass
rxb   data1  +0.338  +1.315  +0.530  +0.588  0.000   -0.250  +0.784  +0.716  pass
rxb   frame  +0.336  +1.312  +0.530  +0.588  0.000   -0.252  +0.782  +0.718  pass
txa   data0  +2.251  +2.895  +2.380  +2.649  0.068   -0.330  +0.447  +1.053  pass
txa   data1  +2.252  +2.896  +2.380  +2.649  0.068   -0.329  +0.449  +1.051  pass
txa   frame  +2.251  +2.894  +2.380  +2.649  0.068   -0.330  +0.446  +1.054  pass
txb   data0  +2.257  +2.900  +2.385  +2.655  0.069   -0.329  +0.447  +1.053  pass
txb   data1  +2.261  +2.907  +2.385  +2.655  0.069   -0.325  +0.454  +1.046  pass
txb   frame  +2.261  +2.907  +2.385  +2.655  0.069   -0.325  +0.453  +1.047  pass
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======

3.3 Spread between lanes
------------------------

The spread between the lanes of each port is given in the following table,
in ns, against 0.4 ns.

====  =============  =============  ============  =============  =============  ============
Port  Slow early     Slow late      Slow margin   Fast early     Fast late      Fast margin
====  =============  =============  ============  =============  =============  ============
rxa   0.094          0.110          +0.290        0.037          0.046          +0.354
rxb   0.043          0.052          +0.348        0.018          0.022          +0.378
txa   0.005          0.011          +0.389        0.001          0.003          +0.397
txb   0.011          0.024          +0.376        0.003          0.007          +0.393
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
