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

The tables below are from r12 at commit fa31a27, the clean ``make
signoff`` of release 1.0, on the sign-off parasitics of that run (Arneb-SRU
run record r12, clean run). Every row passes at both corners, with receive
margins of at least 0.533 ns and transmit margins of at least 0.686 ns.
Arrivals and differences are in ns.

3.1 Slow corner
---------------

The slow corner's rows are given in the following table.

====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
Port  Lane   Data    Data    Clock   Clock   Credit  Diff.   Diff.   Margin  Verdict
             early   late    early   late            early   late
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
rxa   data0  +0.806  +2.148  +1.372  +1.524  0.000   -0.718  +0.777  +0.723  pass
rxa   data1  +0.829  +2.179  +1.372  +1.524  0.000   -0.695  +0.807  +0.693  pass
rxa   frame  +0.833  +2.184  +1.372  +1.524  0.000   -0.691  +0.812  +0.688  pass
rxb   data0  +0.771  +2.107  +1.211  +1.345  0.000   -0.574  +0.896  +0.604  pass
rxb   data1  +0.829  +2.178  +1.211  +1.345  0.000   -0.516  +0.967  +0.533  pass
rxb   frame  +0.829  +2.178  +1.211  +1.345  0.000   -0.516  +0.967  +0.533  pass
txa   data0  +5.762  +6.769  +6.063  +6.735  0.161   -0.812  +0.546  +0.688  pass
txa   data1  +5.769  +6.782  +6.063  +6.735  0.161   -0.805  +0.559  +0.695  pass
txa   frame  +5.760  +6.764  +6.063  +6.735  0.161   -0.814  +0.541  +0.686  pass
txb   data0  +5.792  +6.803  +6.081  +6.755  0.163   -0.800  +0.559  +0.700  pass
txb   data1  +5.780  +6.780  +6.081  +6.755  0.163   -0.812  +0.536  +0.688  pass
txb   frame  +5.789  +6.798  +6.081  +6.755  0.163   -0.803  +0.554  +0.697  pass
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======

3.2 Fast corner
---------------

The fast corner's rows are given in the following table.

====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
Port  Lane   Data    Data    Clock   Clock   Credit  Diff.   Diff.   Margin  Verdict
             early   late    early   late            early   late
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
rxa   data0  +0.335  +1.310  +0.580  +0.643  0.000   -0.308  +0.730  +0.770  pass
rxa   data1  +0.345  +1.322  +0.580  +0.643  0.000   -0.298  +0.742  +0.758  pass
rxa   frame  +0.347  +1.324  +0.580  +0.643  0.000   -0.296  +0.745  +0.755  pass
rxb   data0  +0.322  +1.294  +0.518  +0.575  0.000   -0.252  +0.776  +0.724  pass
rxb   data1  +0.347  +1.324  +0.518  +0.575  0.000   -0.228  +0.806  +0.694  pass
rxb   frame  +0.346  +1.323  +0.518  +0.575  0.000   -0.229  +0.805  +0.695  pass
txa   data0  +2.249  +2.892  +2.379  +2.648  0.068   -0.331  +0.445  +1.055  pass
txa   data1  +2.252  +2.897  +2.379  +2.648  0.068   -0.329  +0.450  +1.050  pass
txa   frame  +2.249  +2.891  +2.379  +2.648  0.068   -0.332  +0.444  +1.056  pass
txb   data0  +2.269  +2.915  +2.394  +2.665  0.070   -0.326  +0.451  +1.049  pass
txb   data1  +2.264  +2.907  +2.394  +2.665  0.070   -0.331  +0.443  +1.057  pass
txb   frame  +2.267  +2.912  +2.394  +2.665  0.070   -0.328  +0.448  +1.052  pass
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======

3.3 Spread between lanes
------------------------

The spread between the lanes of each port is given in the following table,
in ns, against 0.4 ns.

====  =============  =============  ============  =============  =============  ============
Port  Slow early     Slow late      Slow margin   Fast early     Fast late      Fast margin
====  =============  =============  ============  =============  =============  ============
rxa   0.027          0.035          +0.365        0.012          0.014          +0.386
rxb   0.058          0.071          +0.329        0.024          0.030          +0.370
txa   0.008          0.018          +0.382        0.003          0.006          +0.394
txb   0.011          0.023          +0.377        0.005          0.008          +0.392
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
