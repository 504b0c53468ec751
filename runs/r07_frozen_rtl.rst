=============================================
r07: first full pass of the frozen RTL
=============================================

The flow ran from commit 0afec14, whose RTL is that of the freeze (169bd26),
with ``make seal-fill BUILD=build/full4 NUM_CORES=12``. It carries the fixes
listed in r06: the equalizer's local step size, test_mode left free in the
flow, repair_design at 80% of the slew and capacitance limits, the clock
fanout split, the lane delay supplies, and the port budgets against the pin
edge. Synthesis took 236 s, the floorplan 48 s, placement 737 s, the clock
tree with its repair 334 s and global route with its repair 3,344 s.

Synthesis
=========

Synthesis of the frozen RTL gave the cells in the following table (Liberty
areas, typical corner).

=====================  ======  ============
Kind                   Cells   Area (um2)
=====================  ======  ============
Logic                  78,124  1,098,138
of which flip-flops    9,560   468,333
Buffers                77,695  773,412
SRAM macros            6       484,043
Pad cells              58      835,200
=====================  ======  ============

Clock tree
==========

The split step of flow/post_cts.tcl took the two equalizer line-gate roots
below the fanout limit:

::

   [INFO FLW-0960] clkbuf_0_u_core.u_line_a.u_fse.line_clk: 16 loads shared with clkbuf_0_u_core.u_line_a.u_fse.line_clk_split2
   [INFO FLW-0961] 4 clock buffers over a fanout of 8 split
   [INFO FLW-0957] core_clk: median register arrival 2.816 ns over 8419 registers
   [INFO FLW-0959] core_clk: 256 balance buffers on 28 pins

Global route
============

Global route had no overflow, with 15.8% of the derated resources used
(Metal2 40.1%, Metal3 32.0%). The repair after it ended at -1.455 ns on
txa_data[0] with 117 endpoints short by the global-route estimate; the
transmit lane paths are the artefact of two corners in one session, and the
flow now leaves them to sign-off. Antenna repair ended with no violation.

Detailed route
==============

The first detailed route converged to no violation in 3,472 s, and then
stopped in the stock antenna repair after it:

::

   [INFO GRT-0012] Found 5 antenna violations.
   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [ERROR DPL-0036] Detailed placement failed.

The fill and decap cells, placed before detailed routing since r07, left no
room for the diodes. The repair now runs in flow/post_route.tcl, which takes
the fill out around each round (commit b10bd2b). The route stage was run
again on the same global-route database with that change.

ECO trial on the r06 database
=============================

The shift-mode hold ECO (flow/eco.tcl) was tried on a copy of r06's routed
database, with 3 threads. Its first version extracted the parasitics in the
same session, which rewrote the wires, and detailed routing then stopped on
them:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1558.08, 1950.06) end=(1559.02, 1950.61), layer Metal2 on net net4149

With the extraction in a session of its own (flow/extract.tcl), the repair
inserted 25 hold buffers, 169 nets were routed again to no violation, and an
antenna round added 5 diodes. The figures of the shift mode, with the AFE
lanes held low, are given in the following table.

================  ==============  ==============
Shift mode        Before the ECO  After the ECO
================  ==============  ==============
Setup WNS (ns)    +2.293          +2.300
Hold WNS (ns)     -2.175          -0.132
Hold TNS (ns)     -8.605          -0.132
================  ==============  ==============

The one endpoint left had been repaired to +0.03 ns by the estimate, so the
ECO's hold margin is now 0.15 ns. The trial was not taken on to a GDS.
