==================================================
r11: ECO trials on r10's database
==================================================

Two faults of r10's ECO stage were mended and tried on copies of r10's
databases before r11 reached its ECO.

Shift-hold delays at SRAM pins
==============================

Four of r10's six slew misses at slow were SRAM inputs driven by the shift
hold ECO's delay cells (sg13g2_dlygate4sd3_1), which sat at the SRAM's
origin rather than at its pin::

   u_core.u_line_b.u_echo_ph0.u_macro/B_DIN[31]   0.595  0.848  -0.253 (VIOLATED)
   u_core.u_line_b.u_ring.u_sram.u_macro/A_ADDR[3] 0.595  0.789  -0.194 (VIOLATED)

   hold_pin41616  sg13g2_dlygate4sd3_1  1484.16 1954.26   (B_DIN[31], macro at 1542.8 1954.26)

flow/eco.tcl now puts each chain at the endpoint pin's own location and ends
a chain at an SRAM pin with an sg13g2_buf_4 beside the pin. The shift ECO
was run again on a copy of r10's 5_4_eco_func.odb (4 threads).

====================================  ===================  ===================
Item                                  r10                  trial
====================================  ===================  ===================
Shift hold after the ECO              +0.145 ns            +0.146 ns
Delay cells                           608 at 577 pins      608 at 577 pins
Buffers at SRAM pins                  none                 19
SRAM pins over their slew limit       4                    0
Other pins over their slew limit      2 (_261520_ net)     2 (the same)
====================================  ===================  ===================

The two left are on the net around line A's ring (runs/r11_ring_floorplan.rst).

A round that makes setup worse
==============================

r10's second functional round read -0.303 ns before routing and -0.645 ns
once routed, against -0.501 ns after the first round. flow/eco_func.tcl now
compares the worst setup slack after its extraction with that of its input,
and where it is worse, hands on its input database and parasitics unchanged
(FLW-0985). The comparison was tried in a stub session with a worse result:
the input's database and its three SPEF files were copied to the round's
output names.
