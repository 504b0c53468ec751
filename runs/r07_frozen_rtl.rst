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
again on the same global-route database with that change, whose stamps were
set by hand so that the earlier stages were kept. It took 4,525 s: the
router converged to no violation, one antenna round placed 8 diodes, and the
second route ended with no violation and no antenna violation. The final
stage took 781 s and the seal ring and fill 149 s.

.. image:: r07_routed.png

The flow's own final report read a static drop of 3.31% on VDD and 2.22% on
VSS at its vectorless 393 mW, with the grid fed by the flow's default
sources.

Sign-off
========

The sign-off command was run from commit f463959's configuration and
constraints on this layout (``-D flow=build/full4``), in parts: the timing
and logic checks, the grid, power and drop checks, equivalence, routing and
lvs.
The project's lane window, clock tree and scan shift checks were run on the
same layout with the sign-off's extracted parasitics. The results are given
in the following table.

============  =======  ===========================================================
Check         Verdict  Figure
============  =======  ===========================================================
slack         fail     setup func slow -0.569 ns (45 endpoints); vcxo_ctrl output
                       -0.299 ns; hold shift -2.30 ns slow (13 endpoints)
electrical    fail     11 slew pins (ring SRAM A_ADDR[1] 0.785 ns against 0.595);
                       echo acc_high[0] Q 343 fF; spi_miso pad 10.25 pF
clocks        fail     one clock pin at 226 ps against 150 ps at typical
structure     pass     10 lockup latches listed
crossings     pass     every crossing listed by scheme
sdc           pass     port budgets against the pin edge
constrained   pass
exceptions    pass
corners       pass
parasitics    pass
placement     pass
macros        pass
size          pass
grid          pass     the lane delay cells' supplies are tied
antenna       pass
power         pass     180.3 mW on the workload run
ir            pass     1.18% on VDD (14.2 mV), 0.92% on VSS, fed from the pads
equiv         pass
rtl           pass     the layout is the frozen RTL's
routing       open     rules, opens, shorts pass; top_layer counts the 34 bond pads'
                       TopMetal2 shapes (listed with a 'tool:' reason)
lvs           pass     27 of 27 items, 2,796 s
lane windows  pass     receive -0.60 to +1.11 ns slow, -0.25 to +0.88 ns fast;
                       transmit -0.07 to +1.10 ns; lanes within 0.22 ns
clock trees   pass     core_clk 2.246 to 2.744 ns at slow (skew 0.498 ns); every
                       other clock within 1.54 ns and 0.22 ns
scan shift    pass     four chains of 2,375 to 2,376 flops shifted through
============  =======  ===========================================================

The setup miss lies on a chain of about 30 rebuffer cells (sg13g2_buf_1)
that repair_timing strung on the echo engine's multiply path and then could
not mend; the next run removes such chains after each repair. The shift hold
misses are those that the ECO stage mends, which r07 did not run. The
vcxo_ctrl and spi_miso misses come from the 10 pF board load on a 16 mA pad
(4.5 ns at slow); the 30 mA pad cells are the next step for both.

The project's own reports read 1,201 drivers of the layout without
parasitics in the sign-off SPEF (those were timed with no wire load), which
is not yet explained.

``make handoff BUILD=build/full4`` then wrote the GDS, netlist, abstract LEF,
the Liberty and SPEF of each corner and both SDCs in 230 s. The views were
not read back or checked.

Not run on this layout: drc, gatesim, bench, coverage and mutants (the last
three run in CI on the same RTL), and the ECO stage.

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

Worst paths
===========

The sign-off's slack items for setup and hold in each mode and at each
corner:

::

   setup/func/slow_1p08V_125C: -0.56909 ns (at least 0), u_core.u_line_b.u_echo.pair_digits[4]$_DFFE_PP_/Q to u_core.u_line_b.u_echo.u_engine_ph1.mac_product[7]$_DFF_P_/D; 45 of 193
   hold/func/slow_1p08V_125C: 0.1217 ns (at least 0), u_core.u_line_b.u_ring.held_sample[12]$_DFFE_PN0P_/Q to u_core.u_line_b.u_ring.u_sram.u_macro/A_DIN[12]
   setup/func/typ_1p20V_25C: 2.4736 ns (at least 0), u_core.u_line_b.u_echo.pair_digits[4]$_DFFE_PP_/Q to u_core.u_line_b.u_echo.u_engine_ph1.mac_product[7]$_DFF_P_/D
   hold/func/typ_1p20V_25C: 0.080305 ns (at least 0), u_core.u_line_b.u_ring.held_sample[12]$_DFFE_PN0P_/Q to u_core.u_line_b.u_ring.u_sram.u_macro/A_DIN[12]
   setup/func/fast_1p32V_m40C: 3.3358 ns (at least 0), rxa_frame to u_core.u_line_a.u_rx_port.cap_frame$_DFF_P_/D
   hold/func/fast_1p32V_m40C: 0.029892 ns (at least 0), u_core.u_line_a.u_echo.u_engine_ph1.low_carry$_SDFF_PP0_/Q to u_core.u_line_a.u_echo.u_engine_ph1.acc_high[0]$_SDFF_PP0_/D
   setup/shift/slow_1p08V_125C: 15.561 ns (at least 0), scan_lockup_1_3/Q to u_core.u_line_a.u_rx_fifo.mem[0][0]$_DFFE_PP_/SCD
   hold/shift/slow_1p08V_125C: -2.3009 ns (at least 0), scan_in[1] to u_core.u_line_a.u_fse.g_tap[4].tap[15]$_DFF_PN0_/SCD; 13 of 19329 endpoints miss, by 8.253 ns in all
   setup/shift/typ_1p20V_25C: 16.905 ns (at least 0), scan_lockup_1_3/Q to u_core.u_line_a.u_rx_fifo.mem[0][0]$_DFFE_PP_/SCD
   hold/shift/typ_1p20V_25C: -1.5271 ns (at least 0), scan_in[1] to u_core.u_line_a.u_fse.g_tap[4].tap[15]$_DFF_PN0_/SCD; 22 of 19329 endpoints miss, by 6.277 ns in all
   setup/shift/fast_1p32V_m40C: 17.711 ns (at least 0), scan_lockup_1_3/Q to u_core.u_line_a.u_rx_fifo.mem[0][0]$_DFFE_PP_/SCD
   hold/shift/fast_1p32V_m40C: -1.089 ns (at least 0), scan_in[1] to u_core.u_line_a.u_fse.g_tap[4].tap[15]$_DFF_PN0_/SCD; 58 of 19329 endpoints miss, by 6.876 ns in all
