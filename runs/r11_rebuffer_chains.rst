==================================================
r11: rebuffer chains after the clock tree
==================================================

r11's repair after the tree aimed 0.5 ns above zero, since r10 had lost
0.6 ns between that repair and global route. Its own log ended at +0.032 ns,
but the database that it wrote read -0.589 ns with placement parasitics, and
-1.221 ns with global-route parasitics. The worst path ran through 40 buf_1
rebuffer cells in a row, 5 ns of delay on line B's echo engine::

   2  0.156  0.142  0.239  4.994 ^ place32138/X (sg13g2_buf_8)
   2  0.011  0.183  0.322  5.316 ^ _272919_/Y (sg13g2_xnor2_1)
   1  0.003  0.040  0.164  5.479 ^ rebuffer39752/X (sg13g2_buf_1)
   ...
   1  0.004  0.042  0.107 10.338 ^ rebuffer39713/X (sg13g2_buf_1)
                         10.869 ^ u_core.u_line_b.u_echo.u_engine_ph1.z[1]$_DFFE_PN0P_/D

The placed database had no rebuffer cell. After the tree r10 had 55 (37 of
them in chains) and r11 457 (299 in chains), so the margin made the repair
string more of them. At global route r10 had 1,038 (321 in chains) and r11
1,178 (401 in chains).

Fix
===

After the repair, flow/post_cts.tcl removes every rebuffer cell that drives
or is driven by another one (flow/rebuffer_chains.tcl, shared with the ECO)
and repairs again with sizing only. The steps were tried on a copy of r11's
4_cts.odb, one after the other in one session.

==========================================  ==============  ==============
Step on r11's 4_cts.odb                     WNS (ns)        TNS (ns)
==========================================  ==============  ==============
As written, placement parasitics            -0.589          -5.065
328 chained rebuffer cells removed          -0.096          -0.167
Repair with sizing only, margin 0.5 ns      +0.013          0.000
Global route of that database               -0.793          -151.3
Global route of the database as written     -1.221          n/r
==========================================  ==============  ==============

r11 itself ran before this fix, so its global route started at -1.236 ns
(TNS -210) and its repair ended at -0.673 ns (TNS -38.4, 137 endpoints), on
line A's interpolator product[17].

The same removal after the global-route repair, tried on a copy of r11's
5_1_grt.odb, stopped openroad with a segmentation fault in
GlobalRouter::removeNet, called from remove_buffers once the session had
global routes. The chains of that stage are still removed by the first ECO
round, after detailed routing.

Global route against placement
==============================

The global-route estimate puts about twice the placement estimate's
capacitance on short nets (70,000 nets below 5 fF), 1.33 times from 5 to
10 fF and 1.1 times from 20 to 50 fF, on r11's database after the tree. On
r10's final database the extracted capacitance was 0.91 times the placement
estimate over all nets. The repair at global route therefore works against
capacitance that the routed wires do not have, which is part of the 0.6 ns
that setup loses there.
