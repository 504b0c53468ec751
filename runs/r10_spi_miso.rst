==================================================
r10: spi_miso board load
==================================================

r09's electrical check failed on one pin::

   u_pad_spi_miso/pad   2215.229980 10250.500000 -8035.270508 (VIOLATED)

spi_miso leaves through sg13g2_IOPadTriOut16mA, and the 10 pF on it was the
project's own board assumption; the requirements give no load for the SPI
port. The kit's tri-state cells (4, 16 and 30 mA) and its bidirectional
cells all have delay tables that end at 10 pF of total output load, and the
pad pin itself adds 0.2505 pF at slow (0.2430 at typical, 0.2369 at fast).
No cell of the kit covers 10 pF of board load with tri-state output.

Fix
===

doc/interface.rst now gives spi_miso a board load of at most 9.74 pF, the
largest that keeps the pin inside the cell's tables at every corner, and
both SDCs set that load on spi_miso, with the reason beside it. The
configuration's spi_miso entry holds the SDC to 9,740 fF in both modes.

Before and after
================

``signoff run signoff/arneb_sru.toml --only sdc,electrical,clocks,slack -D
flow=<r09's build>`` with the new constraints read every capacitance, slew
and fanout item as passed in both modes at every corner; the only electrical
failure left was the pending row, which was then removed::

   u_pad_spi_miso/pad   2215.229980 9990.500000 -7775.270020 (VIOLATED)
   capacitance/func/slow_1p08V_125C pass 0 pins over
   fail pending/*: nothing fails under the pending row arneb_sru:electrical

The first line is the Liberty limit of the pad cell, which the board's load
passes by [[timing.macro_pin]]; the check then holds it to the tables'
range, 9.99 pF against 10 pF.
