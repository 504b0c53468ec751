==============================
Arneb-SRU Integration
==============================

1. Die
======

Arneb-SRU is a two-line SHDSL regenerator on a standalone IHP SG13G2 die. The
die carries 58 pad cells in a ring, each with its 70 x 70 um bond pad outside
it, and the kit's seal ring around the edge. The figures below are read
from the final database of r23 (commit c4f95c2, release 1.3). The RTL with
the echo replica's re-phase (specification section 4.5) has its outline
derived again at 52%, a die of 2,785 x 2,616 um with the same pad ring
arrangement, and its final database is not yet read here.

The outline is given in the following table.

======================  ============================================  =============
Quantity                Value                                         Run
======================  ============================================  =============
Die                     2,668 x 2,510 um (6.697 mm2), origin at 0, 0  r23, c4f95c2
Core                    340.32 to 2,327.52 um in x, 340.20 to         r23, c4f95c2
                        2,169.72 um in y (1,987.20 x 1,829.52 um)
Bond pads               70 to 140 um from each die edge               r23, c4f95c2
I/O cells               140 to 320 um from each die edge              r23, c4f95c2
Bond pad pitch          90 um                                         r23, c4f95c2
======================  ============================================  =============

The seal ring follows the die outline, and the metal fill lies inside it.
The signal pins of the abstract are the bond pads on TopMetal2.

2. Pads
=======

2.1 Signal pads
---------------

Every signal passes through a kit I/O cell. The inputs use sg13g2_IOPadIn,
the transmit ports and vcxo_ctrl the 16 mA output cell, the scan outputs the
4 mA output cell and spi_miso the 16 mA tri-state cell. Every output was
timed into a board load of 10 pF, which the delay tables of each output
cell cover, except spi_miso. That load lies above the cells' own Liberty
max_capacitance at the slow corner (0.661 pF for sg13g2_IOPadOut4mA, 2.095 pF
for sg13g2_IOPadOut16mA and 2.215 pF for sg13g2_IOPadTriOut16mA, against
1.11, 4.21 and 4.21 pF at typical and 1.69, 6.50 and 6.50 pF at fast), so the board
must not add more than 10 pF to any output.

The tri-state cell's tables end at 10 pF on its pin, of which the cell itself
takes 0.25 pF, so spi_miso is characterized for a board load of at most
9.74 pF (Arneb-SRU Interface, section 1).

The pads are given by edge in the following tables, west and east from
bottom to top, south and north from left to right. The bond pad centre is
in um from the die origin (r23, c4f95c2).

The west edge carries line A.

===========  =======================  =========  ======  ==========  ============
Pad          Cell                     Direction  Drive   Board load  Bond pad
===========  =======================  =========  ======  ==========  ============
vdd_w0       sg13g2_IOPadVdd          supply     \-      \-          105, 670
vss_w0       sg13g2_IOPadVss          supply     \-      \-          105, 760
txa_frame    sg13g2_IOPadOut16mA      out        16 mA   10 pF       105, 850
txa_data[1]  sg13g2_IOPadOut16mA      out        16 mA   10 pF       105, 940
txa_clk      sg13g2_IOPadOut16mA      out        16 mA   10 pF       105, 1030
txa_data[0]  sg13g2_IOPadOut16mA      out        16 mA   10 pF       105, 1120
iovdd_w      sg13g2_IOPadIOVdd        supply     \-      \-          105, 1210
iovss_w      sg13g2_IOPadIOVss        supply     \-      \-          105, 1300
rxa_data[0]  sg13g2_IOPadIn           in         \-      \-          105, 1390
rxa_clk      sg13g2_IOPadIn           in         \-      \-          105, 1480
rxa_data[1]  sg13g2_IOPadIn           in         \-      \-          105, 1570
rxa_frame    sg13g2_IOPadIn           in         \-      \-          105, 1660
vss_w1       sg13g2_IOPadVss          supply     \-      \-          105, 1750
vdd_w1       sg13g2_IOPadVdd          supply     \-      \-          105, 1840
===========  =======================  =========  ======  ==========  ============

The east edge carries line B in the same order.

===========  =======================  =========  ======  ==========  ============
Pad          Cell                     Direction  Drive   Board load  Bond pad
===========  =======================  =========  ======  ==========  ============
vdd_e0       sg13g2_IOPadVdd          supply     \-      \-          2563, 670
vss_e0       sg13g2_IOPadVss          supply     \-      \-          2563, 760
txb_frame    sg13g2_IOPadOut16mA      out        16 mA   10 pF       2563, 850
txb_data[1]  sg13g2_IOPadOut16mA      out        16 mA   10 pF       2563, 940
txb_clk      sg13g2_IOPadOut16mA      out        16 mA   10 pF       2563, 1030
txb_data[0]  sg13g2_IOPadOut16mA      out        16 mA   10 pF       2563, 1120
iovdd_e      sg13g2_IOPadIOVdd        supply     \-      \-          2563, 1210
iovss_e      sg13g2_IOPadIOVss        supply     \-      \-          2563, 1300
rxb_data[0]  sg13g2_IOPadIn           in         \-      \-          2563, 1390
rxb_clk      sg13g2_IOPadIn           in         \-      \-          2563, 1480
rxb_data[1]  sg13g2_IOPadIn           in         \-      \-          2563, 1570
rxb_frame    sg13g2_IOPadIn           in         \-      \-          2563, 1660
vss_e1       sg13g2_IOPadVss          supply     \-      \-          2563, 1750
vdd_e1       sg13g2_IOPadVdd          supply     \-      \-          2563, 1840
===========  =======================  =========  ======  ==========  ============

The south edge carries the clocks, the reset, SPI and the VCXO control.

===========  =======================  =========  ======  ==========  ============
Pad          Cell                     Direction  Drive   Board load  Bond pad
===========  =======================  =========  ======  ==========  ============
vdd_s0       sg13g2_IOPadVdd          supply     \-      \-          749, 105
vss_s0       sg13g2_IOPadVss          supply     \-      \-          839, 105
spi_sck      sg13g2_IOPadIn           in         \-      \-          929, 105
spi_cs_n     sg13g2_IOPadIn           in         \-      \-          1019, 105
spi_mosi     sg13g2_IOPadIn           in         \-      \-          1109, 105
spi_miso     sg13g2_IOPadTriOut16mA   out, tri   16 mA   9.74 pF     1199, 105
iovdd_s      sg13g2_IOPadIOVdd        supply     \-      \-          1289, 105
core_clk     sg13g2_IOPadIn           in         \-      \-          1379, 105
tx_clk       sg13g2_IOPadIn           in         \-      \-          1469, 105
iovss_s      sg13g2_IOPadIOVss        supply     \-      \-          1559, 105
rst_n        sg13g2_IOPadIn           in         \-      \-          1649, 105
vcxo_ctrl    sg13g2_IOPadOut16mA      out        16 mA   10 pF       1739, 105
vss_s1       sg13g2_IOPadVss          supply     \-      \-          1829, 105
vdd_s1       sg13g2_IOPadVdd          supply     \-      \-          1919, 105
===========  =======================  =========  ======  ==========  ============

The north edge carries the test ports.

===========  =======================  =========  ======  ==========  ============
Pad          Cell                     Direction  Drive   Board load  Bond pad
===========  =======================  =========  ======  ==========  ============
vdd_n0       sg13g2_IOPadVdd          supply     \-      \-          659, 2405
vss_n0       sg13g2_IOPadVss          supply     \-      \-          749, 2405
scan_in[0]   sg13g2_IOPadIn           in         \-      \-          839, 2405
scan_in[1]   sg13g2_IOPadIn           in         \-      \-          929, 2405
scan_in[2]   sg13g2_IOPadIn           in         \-      \-          1019, 2405
scan_in[3]   sg13g2_IOPadIn           in         \-      \-          1109, 2405
test_mode    sg13g2_IOPadIn           in         \-      \-          1199, 2405
iovdd_n      sg13g2_IOPadIOVdd        supply     \-      \-          1289, 2405
iovss_n      sg13g2_IOPadIOVss        supply     \-      \-          1379, 2405
scan_en      sg13g2_IOPadIn           in         \-      \-          1469, 2405
scan_out[0]  sg13g2_IOPadOut4mA       out        4 mA    10 pF       1559, 2405
scan_out[1]  sg13g2_IOPadOut4mA       out        4 mA    10 pF       1649, 2405
scan_out[2]  sg13g2_IOPadOut4mA       out        4 mA    10 pF       1739, 2405
scan_out[3]  sg13g2_IOPadOut4mA       out        4 mA    10 pF       1829, 2405
vss_n1       sg13g2_IOPadVss          supply     \-      \-          1919, 2405
vdd_n1       sg13g2_IOPadVdd          supply     \-      \-          2009, 2405
===========  =======================  =========  ======  ==========  ============

2.2 Supplies
------------

The core runs from VDD at 1.2 V and the I/O cells from IOVDD at 3.3 V. Each
edge carries two VDD, two VSS, one IOVDD and one IOVSS pad, and every supply
pad feeds the core ring, from which the TopMetal1 and TopMetal2 grid runs.
The timing corners take VDD from 1.08 to 1.32 V and IOVDD from 3.0 to 3.6 V.

The static drop of r23 (commit c4f95c2, release 1.3) is given in the
following table. It was computed by the sign-off's ir check from the supply
pads with the power of the bench's workload, 129.83 mW for the die, the
pads' own current left out. Release 1.2's r17 read 0.696% on VDD at 113.65
mW.

======  ====  ==========  ==========  ==============================  ===========  =======
Rail    Pads  Worst (mV)  Worst (%)   Worst at                        Limit (%)    Verdict
======  ====  ==========  ==========  ==============================  ===========  =======
VDD     8     9.92        0.827       a core_clk tree buffer at       3            pass
                                      (1091.48, 1424.61) um
VSS     8     7.27        0.606       a gated clock buffer at         3            pass
                                      (856.76, 1277.34) um
======  ====  ==========  ==========  ==============================  ===========  =======

IOVDD and IOVSS feed only the pad cells and were not part of the drop
analysis.

3. Clocks
=========

Each clock enters through its own input pad and gets its own tree. The
clocks are given in the following table.

=========  ================================  ==========  ==========  ==========================
Clock      Source                            Frequency   Period      Pad
=========  ================================  ==========  ==========  ==========================
core_clk   board                             133.33 MHz  7.5 ns      core_clk, south
rxa_clk    line A AFE, forwarded with lanes  98.304 MHz  10.1725 ns  rxa_clk, west
rxb_clk    line B AFE, forwarded with lanes  98.304 MHz  10.1725 ns  rxb_clk, east
tx_clk     board VCXO                        49.49 MHz   20.206 ns   tx_clk, south
spi_sck    SPI host, mode 0                  20 MHz max  50 ns       spi_sck, south
txa_clk    tx_clk inverted, to line A AFE    49.49 MHz   20.206 ns   txa_clk, west (output)
txb_clk    tx_clk inverted, to line B AFE    49.49 MHz   20.206 ns   txb_clk, east (output)
=========  ================================  ==========  ==========  ==========================

Every clock was timed with an uncertainty of 225 ps for setup and 50 ps for
hold, and every input with a transition of 1.0 ns at its pad. The
uncertainty stands for the source's jitter and the margin of the tree
together, so a source whose cycle-to-cycle jitter approaches 225 ps leaves
no margin for the rest. Insertion delay from each pad is at most 3.5 ns.
In r23 (commit c4f95c2, release 1.3) core_clk reached its sinks from 2.612
to 3.019 ns at the slow corner (skew 0.407 ns) and from 1.115 to 1.306 ns
at the fast corner (0.192 ns), and the other trees at most 1.978 ns at slow
with skews of at most 0.314 ns. The windows of the AFE
lanes against their clocks are given in the Arneb-SRU Lane Windows,
section 3.

4. Resets
=========

The pad reset rst_n is active low and asynchronous. It asserts every
domain's reset at once and is released through a synchronizer in each
domain, so each domain leaves reset on its own clock after rst_n rises, and
its clock must run for the release to take effect. The SPI logic is reset by
rst_n directly, and a transaction started while rst_n is low is ignored.

Each soft reset is a bit of the RESET register, set and released by SPI
writes. The minimum length of each reset is given in the following table.

==============  ==============================================  =============
Reset           Domain                                          Minimum
==============  ==============================================  =============
rst_n           every domain, then the clearing passes          1 us
LINE_A, LINE_B  core_clk part of the line                       16 core_clk
RX_A, RX_B      the receive port                                16 core_clk
TX              both transmit ports and the tick counter        16 core_clk
==============  ==============================================  =============

A soft reset takes at least 24 spi_sck periods (1.2 us) between the write
that sets it and the write that releases it, so every soft reset meets its
minimum. While the TX reset is asserted the transmit lanes and frame strobes
are low and the forwarded clocks keep running. After a reset of receive port
A, the VCXO loop freezes and drives the modulator from an integrator value
saved before the reset, until line A's DPLL reports lock again.

5. VCXO control
===============

vcxo_ctrl is a density stream at core_clk from a first-order modulator,
whose 16-bit input u comes from the loop on line A's ring occupancy. A
higher density raises the VCXO frequency. The loop was designed for a VCXO
whose pull spans +/-100 ppm over the density range from 0 to 1, with u =
32768 at the centre, and its defaults (KP = 10, KI = 8) then give a natural
frequency of 1.8e-3 rad a frame (about 220 Hz at 773.333 kbaud) with a
damping of about 0.9. A different pull changes the loop gain in proportion.

vcxo_ctrl changes 2.0 ns to 9.5 ns after each rising edge of core_clk at its
pin, into the board's 10 pF. The tree's latency of 2.3 to 2.6 ns at slow is
common to every bit, so each bit lasts one period.

The board filters the stream into the VCXO's control voltage with a passive
second-order RC ladder, derived in the Arneb-SRU Specification, section 8.2.
The parts, and the VCXO that the derivation assumes, are given in the
following table.

=========================  ===========================  ==========================================
Item                       Value                        Placement or source
=========================  ===========================  ==========================================
R1                         1.0 kohm, 1%                 at the vcxo_ctrl pin, from the pin to C1
C1                         12 nF, C0G, 5%               at the node of R1 and R2, to ground
R2                         2.2 kohm, 1%                 from C1 to C2
C2                         4.7 nF, C0G, 5%              at the VCXO's control input, to ground
VCXO pull                  +/-100 ppm over 0 to 3.3 V   the loop's design (60.6 ppm/V)
VCXO control input         at least 100 kohm            assumed
VCXO modulation bandwidth  at least 50 kHz              assumed
=========================  ===========================  ==========================================

With these parts the loop crosses over at 396 Hz with a phase margin of 69.1
degrees, 4.2 degrees below the loop's own, and the quantization ripple at the
VCXO is at most 0.71 mV (0.043 ppm) at nominal values. R1 sits at the pin, so
the output cell drives the resistor, at most 3.3 mA, and its load stays within
the 10 pF for which vcxo_ctrl was timed. An X7R capacitor's value moves with
the control voltage, which would move the filter's poles with u, so C0G parts
are used.

The control voltage follows IOVDD. The supply corners (3.0 to 3.6 V) move
the loop gain by -9 to +9%, and IOVDD noise below the filter's corner
reaches the VCXO at 60.6 ppm/V times the density (0.03 ppm per mV at
mid-scale). A VCXO input below 100 kohm lowers the loop gain and the top of
the pull, which is +93.8 ppm at 100 kohm. A VCXO with less than 50 kHz of
modulation bandwidth adds more than 0.45 degrees at crossover, and the total
may then exceed the 5 degrees that the derivation allows.

6. SPI
======

The SPI slave works in mode 0, MSB first, at up to 20 MHz. The timing at the
pins is given in the following table, against the rising edge of spi_sck at
its pin.

==================================================  ====================
Parameter                                           Value
==================================================  ====================
spi_sck period                                      at least 50 ns
spi_mosi and spi_cs_n change after the rising edge  0 to 20 ns
spi_miso changes after the rising edge              0 to 25 ns
spi_miso enabled after spi_cs_n falls               within two periods
spi_miso released after spi_cs_n rises              within two periods
spi_cs_n high between transactions                  at least 4 periods
spi_sck while spi_cs_n falls                        low
Register written after the 24th rising edge         within 8 core_clk
==================================================  ====================

A read returns D15 after the 16th rising edge, so the host samples D15 on
the 17th rising edge and D0 on the 32nd. spi_miso is high impedance while
spi_cs_n is high.

7. Test mode and scan
=====================

In operation test_mode and scan_en are held low. For a scan shift the tester
holds test_mode and scan_en high, holds rst_n high and the AFE receive lanes
and frame strobes low, and clocks every register from the core_clk pad at
25 MHz. It drives scan_in, spi_mosi, spi_cs_n and the test controls, and
strobes scan_out and the other outputs, within 16 ns of the core_clk edge at
the pin. Every register but a synchronizer's first stage is a scan flop, and
a lockup latch sits wherever a chain passes from one clock tree to another.
Since release 1.2 most core_clk registers are clocked through clock gates
that synthesis infers from their enables, and scan_en holds every gate
open, so a shift needs no other setting.

The chains of r23 (commit c4f95c2, release 1.3) are given in the following
table. Each was shifted through on the routed netlist in simulation
(``make check-scan``), with 257 or 258 bits a chain.

=====  ==========  ===========  ======
Chain  Input       Output       Flops
=====  ==========  ===========  ======
0      scan_in[0]  scan_out[0]  2,816
1      scan_in[1]  scan_out[1]  2,816
2      scan_in[2]  scan_out[2]  2,816
3      scan_in[3]  scan_out[3]  2,817
=====  ==========  ===========  ======

8. Hand-off views
=================

``make handoff`` writes the views from the final database, and each view is
read back by the tool that takes it. The read-back compares each view with
the final database's outline, ports and cells, and the target fails if any
read-back fails. It is a read-back of the views, not a second sign-off.
``make test-handoff`` runs the read-back on an abstract whose txa_clk pin
has moved off its bond pad and on constraints with a query that matches
nothing, and requires the LEF, GDS and SDC read-backs to fail on them.

The views of r23's final database (commit c4f95c2, release 1.3, written by
``make handoff`` in the same checkout) and their read-back are given in the
following table.

=================================  ============================================  =======================================================
View                               Written by                                    Read back on r23
=================================  ============================================  =======================================================
arneb_sru.gds                      the flow's seal ring and metal fill stage     KLayout: one top cell, 2,668 x 2,510 um inside the
                                                                                 abstract's outline, 34 signal pins drawn on TopMetal2
                                                                                 and labelled at the abstract's shapes
arneb_sru.v                        OpenROAD, without supply pins                 OpenROAD: linked, 113,568 instances as in the database
arneb_sru.pg.v                     OpenROAD, with supply pins                    OpenROAD: linked, 38 ports, 227,094 of 227,094 supply
                                                                                 pins connected
arneb_sru.lef                      OpenROAD abstract                             OpenROAD: 2,668 x 2,510 um, 38 pins, 34 signal pins at
                                                                                 the database's shapes
arneb_sru_slow_1p08V_125C.lib,     OpenSTA timing model, one session a corner    OpenSTA: cell arneb_sru with its 34 signal pins at
typ_1p20V_25C, fast_1p32V_m40C                                                   the corner's voltage and temperature, no warning, and
                                                                                 an inverting arc from tx_clk on txa_clk and txb_clk
arneb_sru_slow_1p08V_125C.spef,    OpenRCX with the kit's rules, capacitance     OpenSTA on arneb_sru.v: no net partly annotated,
typ_1p20V_25C, fast_1p32V_m40C     at 1.12, 1 and 0.88 times nominal             194 drivers without parasitics, C_UNIT 1.12, 1 and
                                                                                 0.88 pF
func.sdc, shift.sdc                the project's constraints, unchanged          OpenSTA on arneb_sru.v: read without warnings, with
                                                                                 every clock that each file creates
=================================  ============================================  =======================================================

Release 1.2's views (r17, commit 9450b14) read back the same way, with
88,808 instances on a die of 2,587 x 2,435 um, and release 1.1's (r15,
commit c0907c0) with 96,289 instances and 1,304 drivers without
parasitics.

The functional constraints create the forwarded clocks on the ports txa_clk
and txb_clk, so OpenSTA's model writer relates those two pins to themselves,
and its reader drops such groups. After each model is written, the two
generated clocks are therefore removed, and each pin's timing is replaced by
an inverting arc from tx_clk. Its delays are the late arrivals of tx_clk's
edges at the pin, with the derates, at each of the model's load points, and
the transitions are the writer's own. The Liberty read-back requires that arc
on both pins at every corner.

The netlists leave out the cells without a signal pin (fillers, decaps,
taps, I/O fillers and corners). Each SPEF is the same extraction as the
sign-off's for its corner, and on r09 the three files equal the sign-off's
apart from their date line. The abstract's supply pins are the core grid's
TopMetal1 and TopMetal2 stripes.

Both constraint files stand alone. They source no other file, so a
receiving tool reads them as they are.

9. Open items
=============

The design is not signed off. Release 1.3 (commit c4f95c2, run r23)
carries the views above. Its RTL mends five faults seen at the ports of
release 1.2's design, and its sign-off verdict is SIGNOFF OPEN with only
the routing check's top layer open: setup at slow +0.0581 ns, hold +0.1101
ns, and 129.83 mW at the workload against the goal of at most 130 mW.
The kit's extra DRC rule set, which the sign-off run leaves out, found no
marker in release 1.3's filled GDS when run alone (r23d). Release 1.2
(commit 9450b14, run r17) read SIGNOFF FAIL and release 1.1 (commit
c0907c0, run r15) SIGNOFF OPEN. The open items are given in the following
table.

===========================  ==============================================================
Item                         State
===========================  ==============================================================
Routing check, top layer     the 34 ports' TopMetal2 terminals over their bond pads are
                             counted as nets above Metal5, a fault of the check (r11 to r23)
Power at the workload        129.83 mW against at most 130 mW, after a power round that
                             gives the clock balance chains' inner stages sg13g2_buf_4;
                             the line-fault mends added 16.8 mW
rtl check                    passes; 521 of 35,650 compare points rest on 64 random runs of
                             20,000 cycles, not proved
VCXO loop filter             values in section 5, for a VCXO whose control input (at least
                             100 kohm) and modulation bandwidth (at least 50 kHz) are
                             assumed, not specified
===========================  ==============================================================

In release 1.1 setup in func at slow is met by +0.0504 ns, hold by +0.143
ns over both modes, and every electrical item, with the rtl, drc and lvs
checks passing. The rtl check proves 9,486 of 9,708 registers' next states,
and 222 of its 30,586 compare points (line A's precoder feedback[0..2] and
219 more) rest on 64 random runs of 20,000 cycles, not on a proof.
Release 1.0 (commit fa31a27, r12's views) left setup, slew and the rtl
check open.
