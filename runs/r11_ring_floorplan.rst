==================================================
r11: ring SRAMs halo to halo under phase 1
==================================================

r10's worst setup path (-0.643 ns at sign-off, line A's interpolator step[4]
to acc[19]) spent 1.38 ns in one sg13g2_xnor2_1 with a slew of 1.71 ns. Its
only load, a buffer, sat 238 um away on the other side of line A's ring SRAM,
and the routed net took 112 fF, 60 fF of it coupling (flow SPEF of r10's final
database)::

   1  133.7601  1.7130  1.3791  4.6494 ^ _261522_/Y (sg13g2_xnor2_1)
   7   68.8467  0.1254  0.5419  5.1913 ^ place32397/X (sg13g2_buf_8)

   _261522_   sg13g2_xnor2_1  560.64 1334.34   (in the 160 um ring gap)
   place32397 sg13g2_buf_8    558.72 1096.20   (below the ring, 340.74 to 757.38 x 1164.24 to 1283.02)

Cause
=====

The ring SRAMs stood in MX 160 um below phase 1, so their pins faced a gap
that the placer filled with interpolator and echo cells. The SRAMs block
Metal1 to Metal4, and Metal5 runs across them horizontally, so a net from the
gap to the logic below has no vertical track over the SRAM and is routed
around its end. The placement estimate draws the straight line, so neither
placement nor the repair after the tree saw the detour. Of r10's routed nets,
2,756 had a placement estimate above 30 fF, and one in ten of them routed at
more than 1.22 times it, up to 4.9 times (line B's engine_ph1 acc_low[15],
53 fF estimated, 262 fF extracted). The slew misses at _261520_/B and
_261518_/Y (2.73 ns against 2.51 ns) are on the same detour.

Fix
===

The rings now stand in R0 with their pins down, towards the interpolator,
DPLL and receive logic, halo to halo under phase 1 (flow/macros.tcl), so the
gap between them holds no row. The floorplan check requires it ("ring gap of
... can hold cells"), and its bad floorplan case (161 um) fails on it.

Before and after
================

Nets whose cells lie above and below one SRAM within its width were counted
on the placed databases (3_place.odb) of both runs, with the shortest way
round each SRAM's end.

=====================================  ==============  ==============
Item                                   r10             r11
=====================================  ==============  ==============
Nets across an SRAM                    261             143
Detour around the SRAM ends            106 mm          69 mm
Ring gap between the halos             80 um           1.56 um
=====================================  ==============  ==============

The 143 left in r11 cross a phase-1 SRAM, between the echo channel and the
cells under phase 1 beyond the ring's end (86 on line A, 55 on line B), and
two cross a phase-0 SRAM.
