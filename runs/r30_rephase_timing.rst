=====================================================
r30: the echo re-phase's step at placement
=====================================================

Command
=======

A clean clone of 0941c61 with an empty build folder, then::

   make signoff NUM_CORES=14

The run was stopped in the tree stage's repair, which read -0.677 ns at
line A's rephase_bend after 1,780 iterations with 1,525 endpoints still
failing. Its placed database (3_place.odb with 3_place.sdc) was timed in
an OpenROAD session of its own: the slow Liberty of the cells, pads and
SRAMs, the platform's setRC.tcl, ``estimate_parasitics -placement``, ideal
clocks, and ``report_checks`` to each group of the re-phase's registers.
The same was run on the placed database of r31 (172e4cd).

Cause
=====

0941c61 moves the response selection a cycle ahead into staging registers,
so that the bend's late operand is only word k+2 from ph0's read register.
The bend registers still missed by up to 0.658 ns. The path reported to
bit 45 (phase 1), the repair's worst endpoint after the tree, did not start
at the SRAM register. It started at the whole register, decoded whole == 1 through an inverter and a NOR, and fanned out
through four buffers to the 22 choices of the late word before the second
carry-save level and the 24-bit adder:

.. code-block:: text

   u_echo.whole[0]$_DFF_PN0_/Q          0.316
   _348549_/Y (sg13g2_nor2_1)           0.989
   place54898/X (sg13g2_buf_1)          2.187   fan-out of whole == 1
   _349251_/Y (sg13g2_a21oi_1)          2.340   late word choice
   ...                                          carry-save, 24-bit adder
   u_echo.rephase_bend[0][45]/D         7.580   required 7.275, slack -0.305

The registers of the base, the held base and the products failed by up to
0.34 ns on another path, from line A's DPLL occupancy through the
re-phase decision (the steadiness and distance comparisons) to about 400
enable multiplexers.

Fix
===

172e4cd sets late_word (whole == 1) with the bend weight in cycle 3 and
loads the whole re-phase pipeline in cycles 4 and 5 of every pass and then
while the pass re-phases, so that its enable comes from registers. The two
extra loads are flushed before the first write in cycle 8. The arithmetic
and the write cycle are unchanged: the echo unit bench passes bit for bit
against the model, and the trainphase cases lock after the same frames.

Result
======

The worst slack of each group at placement is given in the following
table (slow corner, ideal clocks, placement parasitics).

==================  ===========  ===========
Endpoints           r30 (ns)     r31 (ns)
==================  ===========  ===========
rephase_bend        -0.658       +0.179
rephase_base        -0.340       +2.789
rephase_held        -0.125       +1.770
staged              +0.215       +1.381
rephase_step        +0.010       +0.259
step_product        -0.259       -0.459
bend_product        -0.349       -0.305
rephase_coef        +0.034       +0.009
echo SRAM B_DIN     -0.760       -1.131
==================  ===========  ===========

The re-phase's step is no longer the worst path. The products in cycle
k+6 stay at -0.3 to -0.46 ns, from the weight and fraction registers
through the Booth rows and the product's adder. The worst paths of r31's
placement are the echo update's write into the SRAMs (B_DIN, up to -1.13
ns on line A's phase-0 SRAM) and the replica's mac_product (-0.85 ns), the
paths that the ECO stage closed in release 1.3 from -0.349 ns. The update's
write now passes one more multiplexer, the re-phase's choice of its own
coefficient, after the coef_zero one. Whether the flow's repairs and the
ECO close these is read in r31.
