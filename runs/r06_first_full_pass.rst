=============================================
r06: first full pass to a sealed, filled GDS
=============================================

The flow ran from commit b49baa9 (RTL of b27abda, before the DPLL review
fixes of 38fa04c) through routing, the final report, the GDS merge, the seal
ring and fill, with ``make route BUILD=build/full2`` and then the final and
seal-fill targets. Synthesis took 180 s, placement 728 s, the clock tree
310 s, global route 1,611 s, detailed route 4,538 s, the final report and
merge 981 s and the seal ring and fill 180 s, on 6 threads beside other jobs.

.. image:: r06_routed.png

Global route had no overflow (15.7% of the derated resources used), and
detailed route ended with no violation and no antenna violation:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Sign-off
========

``signoff run signoff/arneb_sru.toml -D flow=build/full2`` ran every check but
bench, coverage, mutants, gatesim, drc and lvs (the bench checks run in CI; drc
alone took 118 minutes on a placed test GDS and did not fit the run). The
verdict was SIGNOFF FAIL, with the misses in the following table.

===========  ======================================================  ==============================================
Check        Figure                                                  Cause, next step
===========  ======================================================  ==============================================
slack        setup func slow -1.006 ns (147 endpoints, TNS -32.2),  controller step registers into the equalizer
             hold shift -0.334 ns slow, -0.239 ns fast; shift        taps; shift-mode SPI toggle into its
             outputs to txb_clk -2.36 ns                             synchronizer; shift port budget against
                                                                     the forwarded clocks
electrical   32 slew pins (3.26 ns against 2.51), spi_miso pad       a 16-way root buffer on each equalizer line
             10.25 pF against 10 pF, fanout 16 on two clock roots    gate; spi_miso pad pin over the board load
grid         12 supply pins unconnected, so ir could not run             the receive lane delay cells were not
                                                                     global_connect-ed after insertion
routing      34 pad nets reported on TopMetal2                       the bond-pad connection above Metal5
crossings    4,190 crossings with no [[crossing]] entry              entries not written yet
structure    10 lockup latches not under [[allow]]                   entry not written yet
sdc          vcxo_ctrl output delay -2.46 ns against the pin;        budgets set against the mean register
             shift-mode port delays 2.44 to 18.44 ns                 arrival rather than the pin
rtl          254 registers differ from the RTL                       the layout predates the DPLL review fixes
goals        no bench figures in this run                            bench not in this run
record       runs/signoff.csv missing                                no --record run yet
===========  ======================================================  ==============================================

Passed: lock, design, size, placement, macros, equiv, antenna, parasitics,
corners, clocks (22 of 22), constrained, exceptions and power (180.3 mW).
Figures: utilisation 59.0% after routing, setup at fast +2.41 ns, hold at
slow +0.11 ns and at fast +0.05 ns in func mode, clock latency 2.46 ns.

The flow's own final report read a static drop of 5.37% on VDD and 2.83% on
VSS, against 3%, with the grid fed by the flow's default sources rather than
the supply pads. Not run: drc, lvs, gatesim, the project's own checks on
this layout (lane windows, clock trees, scan shift), and the hand-off views.
