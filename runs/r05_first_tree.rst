=============================================
r05: first clock tree and global route
=============================================

The flow ran from commit b0724f2 (the RTL of d7b3402) through the clock tree
and global routing, with ``make route BUILD=build/full1``. Synthesis took
163 s, placement 724 s and the clock tree with its repair 1,021 s. The run
was stopped during the global-route antenna repair, which had run for over an
hour without a line of output.

Clock tree
==========

The tree builder gave the SRAM clock pins and the clock gates fed from the
trunk a tree of their own, 0.6 to 1.3 ns earlier than the registers at slow.
The balance step of flow/post_cts.tcl brought each to the median register
arrival:

::

   [INFO FLW-0957] core_clk: median register arrival 2.800 ns over 7853 registers
   [INFO FLW-0958] core_clk: u_core.u_line_a.u_echo_ph0.u_macro/A_CLK was 1.329 ns early, 12 stages, now +0.014 ns
   [INFO FLW-0959] core_clk: 262 balance buffers on 28 pins

The clock report (flow/report_clocks.tcl, parasitics estimated from placement,
not extracted) gave the following insertion and skew.

========  ===================  ===================  =====================
Clock     Slow insertion (ns)  Fast insertion (ns)  Skew slow / fast (ns)
========  ===================  ===================  =====================
core_clk  2.893                1.615                0.357 / 0.337
rxa_clk   1.692                0.880                0.250 / 0.158
rxb_clk   1.614                0.808                0.155 / 0.078
tx_clk    1.798                0.912                0.291 / 0.204
spi_sck   1.063                0.506                0.009 / 0.012
========  ===================  ===================  =====================

Timing after the tree
=====================

The flow's repair after the tree ended with 16 endpoints at -1.583 ns, all
on the transmit lanes. Timed alone at slow, the same database has no setup
miss (worst core_clk path +0.97 ns, an echo SRAM read into its register), and
at fast the worst hold is +0.03 ns, the flow's hold margin. The lane misses
come from both corners being loaded in one session, where the forwarded
clock's latency mixes slow and fast delays. Timed one corner at a time the
transmit lanes have +2.3 ns. The repair spent 832 s on them at the tree and
1,060 s at global route, without effect.

The receive lanes sat at -1.40 ns (data minus clock, early edge) at slow,
against the 1.5 ns window, because the capture clock passes the test mux and
the tree while the lanes go straight from the pads to the registers.

Global route
============

Global routing finished in 332 s with no overflow:

::

   Metal2          348107        139120           39.96%             0 /  0 /  0
   Metal3          610235        191970           31.46%             0 /  0 /  0
   Metal4          859171         75722            8.81%             0 /  0 /  0
   Metal5         1044531         38727            3.71%             0 /  0 /  0
   [WARNING GRT-0281] Net scan_en_core has a large fanout of 8956 terminals.

The scan enable reached every scan flop on one unbuffered net. func.sdc held
scan_en at 0 by case analysis in the flow as well, and a constant net gets no
buffer tree from repair_design. The antenna repair then stalled on that net.

Fixes that followed
===================

======================================  ==========================================
Cause                                   Fix (commit)
======================================  ==========================================
scan_en net unbuffered                  scan_en free in the flow's timing, held
                                        by case analysis at sign-off (a73d780)
Receive window near -1.5 ns at slow     one delay cell in front of each capture
                                        register after the tree (be2ff4d)
Flow repair chasing transmit lanes      not changed; judged one corner at a time
======================================  ==========================================

Not reached in this run: detailed routing, the final database, GDS and every
sign-off check after placement.
