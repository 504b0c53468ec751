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

The tables below are from r23 at commit c4f95c2, the run of release 1.3
(``make signoff``), on the sign-off parasitics of that run (Arneb-SRU run
record r23, power round). Every row passes at both corners, with receive
margins of at least 0.609 ns and transmit margins of at least 0.692 ns.
Release 1.2's run r17 read at least 0.691 and 0.695 ns. Arrivals and
differences are in ns.

3.1 Slow corner
---------------

The slow corner's rows are given in the following table.

====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
Port  Lane   Data    Data    Clock   Clock   Credit  Diff.   Diff.   Margin  Verdict
             early   late    early   late            early   late
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
rxa   data0  +0.767  +2.102  +1.322  +1.471  0.000   -0.704  +0.781  +0.719  pass
rxa   data1  +0.805  +2.149  +1.322  +1.471  0.000   -0.665  +0.827  +0.673  pass
rxa   frame  +0.847  +2.197  +1.322  +1.471  0.000   -0.624  +0.875  +0.625  pass
rxb   data0  +0.809  +2.153  +1.412  +1.568  0.000   -0.759  +0.740  +0.741  pass
rxb   data1  +0.868  +2.220  +1.413  +1.568  0.000   -0.701  +0.807  +0.693  pass
rxb   frame  +0.946  +2.304  +1.413  +1.569  0.000   -0.623  +0.891  +0.609  pass
txa   data0  +5.981  +7.021  +6.275  +6.981  0.195   -0.806  +0.551  +0.694  pass
txa   data1  +5.990  +7.040  +6.275  +6.981  0.195   -0.797  +0.571  +0.703  pass
txa   frame  +5.990  +7.040  +6.275  +6.981  0.195   -0.796  +0.570  +0.704  pass
txb   data0  +5.980  +7.025  +6.271  +6.977  0.194   -0.803  +0.560  +0.697  pass
txb   data1  +5.975  +7.014  +6.271  +6.977  0.194   -0.808  +0.550  +0.692  pass
txb   frame  +5.976  +7.017  +6.271  +6.977  0.194   -0.806  +0.552  +0.694  pass
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======

3.2 Fast corner
---------------

The fast corner's rows are given in the following table.

====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
Port  Lane   Data    Data    Clock   Clock   Credit  Diff.   Diff.   Margin  Verdict
             early   late    early   late            early   late
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======
rxa   data0  +0.322  +1.294  +0.546  +0.606  0.000   -0.284  +0.748  +0.752  pass
rxa   data1  +0.337  +1.313  +0.546  +0.606  0.000   -0.269  +0.766  +0.734  pass
rxa   frame  +0.355  +1.334  +0.546  +0.606  0.000   -0.251  +0.787  +0.713  pass
rxb   data0  +0.337  +1.313  +0.578  +0.642  0.000   -0.305  +0.735  +0.765  pass
rxb   data1  +0.360  +1.341  +0.579  +0.642  0.000   -0.282  +0.762  +0.738  pass
rxb   frame  +0.389  +1.377  +0.579  +0.642  0.000   -0.253  +0.798  +0.702  pass
txa   data0  +2.307  +2.958  +2.435  +2.712  0.076   -0.329  +0.447  +1.053  pass
txa   data1  +2.310  +2.964  +2.435  +2.712  0.076   -0.326  +0.453  +1.047  pass
txa   frame  +2.311  +2.965  +2.435  +2.712  0.076   -0.325  +0.454  +1.046  pass
txb   data0  +2.304  +2.956  +2.431  +2.707  0.076   -0.327  +0.450  +1.050  pass
txb   data1  +2.302  +2.952  +2.431  +2.707  0.076   -0.330  +0.446  +1.054  pass
txb   frame  +2.303  +2.953  +2.431  +2.707  0.076   -0.329  +0.447  +1.053  pass
====  =====  ======  ======  ======  ======  ======  ======  ======  ======  =======

3.3 Spread between lanes
------------------------

The spread between the lanes of each port is given in the following table,
in ns, against 0.4 ns.

====  =============  =============  ============  =============  =============  ============
Port  Slow early     Slow late      Slow margin   Fast early     Fast late      Fast margin
====  =============  =============  ============  =============  =============  ============
rxa   0.080          0.094          +0.306        0.033          0.039          +0.361
rxb   0.137          0.151          +0.249        0.052          0.063          +0.337
txa   0.010          0.020          +0.380        0.004          0.007          +0.393
txb   0.005          0.010          +0.390        0.002          0.004          +0.396
====  =============  =============  ============  =============  =============  ============

The transmit lanes of r09 missed the window at slow by up to 0.394 ns
(txb data0 at +1.894 ns), because their launch registers had drifted from
their pads and the forwarded clocks' delay cells were gone (Arneb-SRU run
record r10, lane windows). Since r10 every transmit row sits within 0.13 ns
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
