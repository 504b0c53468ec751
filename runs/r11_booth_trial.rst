==================================================
r11: Booth multipliers, a trial to global route
==================================================

With the rebuffer chains removed (runs/r11_rebuffer_chains.rst), r11's
setup at global route is bound by logic depth. Its worst path, line A's
interpolator acc[4] to product[17], is the 20 x 14 bit multiply of the Farrow
pass: 40 cells of 0.1 to 0.33 ns each, with wires of 4 to 48 fF, and 0.29 ns
of the core_clk tree's skew against it (launch 2.842 ns, capture 2.555 ns).
The echo engines' multiply-accumulate paths and the equalizer taps come next.

Trial
=====

Yosys's Booth pass maps each multiply to radix-4 Booth partial products
(``SYNTH_ARGS = -booth``), which halves the rows of the adder tree. The trial
ran commit 4dcd69e with that argument from synthesis to placement, then took
commit fc3d5fe's chain removal after the tree and ran to global route, with
4 threads beside r11. The RTL, the outline and every other setting are r11's.

Each placed database was timed with placement parasitics and the functional
SDC, and each endpoint's worst slack grouped by unit. The repair after the
tree is the flow's own; the global-route figures are the flow's repair log.

=======================================  ==================  ==================
Item                                     r11                 Booth trial
=======================================  ==================  ==================
Cell area after synthesis                3,207,732 um2       3,203,104 um2
Cells after synthesis                    156,620             152,168
Placed: worst setup, TNS                 -0.403 ns, -8.42    -0.259 ns, -0.50
Placed: endpoints within 0.3 ns          340                 72
Placed: line A interpolator product      +0.065 ns           +0.180 ns
Placed: line A echo ph1 SRAM B_DIN       -0.403 ns           +0.291 ns
Placed: line B equalizer taps            -0.157 ns           +0.311 ns
After the tree                           -0.589 ns (5)       +0.065 ns (6)    
Global route, before its repair          -1.236 ns, -210     -0.989 ns, -55.1
Global route, after its repair           -0.673 ns, -38.4    -0.060 ns, -0.4
Endpoints missing after that repair      137                 4
=======================================  ==================  ==================

(5) The database as written, chains kept. (6) The repair log's last line
after 229 chained cells were removed.

Line A's echo far_acc is the one unit that placed worse in the trial
(-0.259 ns against +0.420 ns), and its bit 26 is the worst endpoint after
the global-route repair.

Result
======

flow/config.mk now sets ``SYNTH_ARGS = -booth``. The trial did not route,
so its detailed-route and sign-off figures wait for the next clean run. The
netlist changes with it, so equivalence, gate-level simulation and scan are
judged again in that run.
