==================================================
r10: transmit lane windows, cause and placement
==================================================

r09 read the transmit lanes up to +1.894 ns after their forwarded clock's
falling edge at slow, against the window of +/-1.5 ns, where r07 had read at
most +1.10 ns. Each lane and forwarded clock of r07 and r09 was compared cell
by cell on the final databases, at slow and fast with the sign-off SPEF of
each run, one corner to a session.

Cause
=====

The forwarded clocks did not change between the two runs. The data lanes
got 0.45 to 0.80 ns slower at slow, because their launch registers ended 250
to 670 um of wire from their pads with no driver between. r07's registers sat
next to their pads, each with an sg13g2_buf_8 in front of the pad. The flow's
SDC had false-pathed the lane outputs after r07 (under FLOW_SCAN_FREE), so
timing-driven global placement no longer pulled the registers to the pads.
Both runs agree up to the first timing-driven step, where the worst slack
that the placer saw changed::

   r07 3_3_place_gp.log   [INFO GPL-0106] Timing-driven: worst slack -3.4923344e-09
   r09 3_3_place_gp.log   [INFO GPL-0106] Timing-driven: worst slack -1.8208506e-09

The path to txb_data[0] at slow, from the port branch (trimmed)::

   r07   0.397  tx_data[0]/Q (sg13g2_sdfrbpq_2)
         0.163  place34252/X (sg13g2_buf_8)
         4.473  u_pad_txb_data0/pad (slew 0.077 ns at c2p)
   r09   0.864  tx_data[0]/Q (sg13g2_sdfrbpq_1, 652 um to the pad)
         4.954  u_pad_txb_data0/pad (slew 1.032 ns at c2p)

The lanes' late figures at slow are given in the following table (ns). The
clock side took 3.943 to 3.962 ns in both runs.

=========  =================  ==========  ==========  ===========
Lane       Register to pad    CLK to Q    Pad         Late figure
           (um), r07 / r09    r07 / r09   r07 / r09   r07 / r09
=========  =================  ==========  ==========  ===========
txa data0  330 / 657          0.35 / 0.84 4.48 / 4.93 1.06 / 1.86
txa data1  260 / 371          0.34 / 0.67 4.47 / 4.76 1.04 / 1.49
txa frame  298 / 434          0.34 / 0.85 4.47 / 4.93 1.04 / 1.84
txb data0  82 / 652           0.40 / 0.86 4.47 / 4.95 1.10 / 1.89
txb data1  156 / 439          0.34 / 0.80 4.48 / 4.88 1.04 / 1.75
txb frame  174 / 344          0.34 / 0.82 4.48 / 4.90 1.04 / 1.79
=========  =================  ==========  ==========  ===========

A second fault was found on the way, present in both runs. Neither layout
holds the forwarded clock's delay cell (u_fwd_clk.u_delay), which the RTL
puts behind the inverter to match the register's clock-to-output. ORFS's
global placement removes every buffer when it is timing-driven
(``[INFO RSZ-0026] Removed 2 buffers.`` in both runs), and the floorplan's
dont_touch had been released by then. Without it both windows sat late:
r07 from -0.07 to +1.10 ns at slow, centred 0.5 ns off.

Fix
===

The window is now set by placement, not left to the placer.

- flow/place_keep.tcl holds both delay cells through global placement.
- flow/port_cells.tcl, after global placement, puts each lane's launch
  register, and the forwarded clock's delay cell and inverter, at their own
  pads, so lane and clock leave the core on wires of about 25 um. Buffers
  that timing-driven placement put between register and pad go. The tree
  step's port branch then lands among them.
- A buffer beside each launch register takes its other loads. The scan
  chain is stitched before the move, and in the first trial txa_frame's Q
  still drove a 600 um wire to the next flop's SCD, which made that lane
  0.8 ns later than the others at slow.
- From the clock tree on, the lane and forwarded-clock nets are dont_touch,
  so no repair or ECO round buffers them.
- The window report runs after cts, grt, route and each ECO round, one
  corner to a session, into build/flow/windows/.
- tests/check_floorplan.py, in CI, fails a placement whose transmit or
  vcxo_ctrl pad is not driven by its own register or delay cell within 80 um.
  r09's placement fails it on 11 items.

The delay cell (sg13g2_dlygate4sd3_1) adds about 0.7 ns at slow and 0.3 ns
at fast to the clock side, which brings the lanes near the centre of the
window at both corners. The window's width comes from the pads: 5% on-chip
variation on a 4.5 ns pad delay, early on one side and late on the other,
plus the pad's rise and fall difference, spreads each lane over about
1.5 ns at slow.

Before and after
================

The first trial (commit 22ae032, NUM_CORES=7, from synthesis) placed the
cells as above without the load buffer. Its window report after the clock
tree, on placement parasitics, is compared with r09's final figures in the
following table (ns, early to late).

=========  ==================  ==================  ==================  ==================
Lane       r09 slow (final)    trial slow (cts)    r09 fast (final)    trial fast (cts)
=========  ==================  ==================  ==================  ==================
txa data0  +0.230 to +1.854    -0.682 to +0.843    +0.093 to +0.932    -0.278 to +0.560
txa data1  +0.061 to +1.489    -0.757 to +0.684    +0.036 to +0.819    -0.308 to +0.499
txa frame  +0.222 to +1.844    -0.312 to +1.702    +0.086 to +0.921    -0.147 to +0.858
txb data0  +0.245 to +1.894    -0.663 to +0.873    +0.096 to +0.942    -0.270 to +0.572
txb data1  +0.179 to +1.749    -0.731 to +0.728    +0.072 to +0.896    -0.297 to +0.517
txb frame  +0.196 to +1.789    -0.392 to +1.498    +0.078 to +0.907    -0.174 to +0.790
=========  ==================  ==================  ==================  ==================

The data lanes sat within 0.1 ns of the window's centre at slow and 0.15 ns
at fast. The frame lanes were late because of the chain wire above, which
the load buffer removes.

r10, from a clean checkout with every fix above, reported the windows after
each stage. The transmit rows at slow and fast are given in the following
table (ns, early to late, worst lane of each port, and the margin to the
nearer edge). After the route the figures are on the flow's extracted SPEF,
scaled as sign-off scales it; before it, on placement parasitics. The
transmit lane and clock nets were untouched from the tree on, so the route's
figures held through the first functional ECO round exactly.

=========  ====  ==================  ======  ==================  ======
Stage      Port  slow                margin  fast                margin
=========  ====  ==================  ======  ==================  ======
cts, grt   txa   -0.807 to +0.598    +0.693  -0.328 to +0.470    +1.030
cts, grt   txb   -0.808 to +0.583    +0.692  -0.328 to +0.463    +1.037
route      txa   -0.807 to +0.573    +0.693  -0.330 to +0.454    +1.046
route      txb   -0.810 to +0.562    +0.690  -0.330 to +0.450    +1.050
ECO 1      both  as route            as      as route            as
=========  ====  ==================  ======  ==================  ======

Each lane now sits within 0.13 ns of the window's centre at slow and 0.07 ns
at fast, and the lanes of one port within 0.03 ns of each other. The
receive windows were not changed.
