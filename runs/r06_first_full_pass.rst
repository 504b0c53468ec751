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

===========  ======================================================  ================================================
Check        Figure                                                  Cause, next step
===========  ======================================================  ================================================
slack        setup func slow -1.006 ns (147 endpoints, TNS -32.2)    controller step register into the equalizer taps
             hold shift -0.334 ns slow, -0.239 ns fast               shift-mode SPI toggle into its synchronizer
             shift outputs to txb_clk -2.36 ns                       forwarded clocks strobed as data in shift mode
electrical   32 slew pins (3.26 ns against 2.51)                     nets behind test_mode, held constant in the flow,
                                                                     and routed wires longer than estimated
             spi_miso pad 10.25 pF against 10 pF                     spi_miso pad pin over the board load
             fanout 16 on two clock roots                            a 16-way root on each equalizer line gate
grid         12 supply pins unconnected, so ir could not run         lane delay cells set dont-touch before
                                                                     global_connect
routing      34 pad nets reported on TopMetal2                       the bond-pad connection above Metal5
crossings    4,190 crossings with no [[crossing]] entry              entries not written yet
structure    10 lockup latches not under [[allow]]                   entry not written yet
sdc          vcxo_ctrl output delay -2.46 ns against the pin         budgets set against the mean register
             shift-mode port delays 2.44 to 18.44 ns                 arrival rather than the pin
rtl          254 registers differ from the RTL                       the layout predates the DPLL review fixes
goals        no bench figures in this run                            bench not in this run
record       runs/signoff.csv missing                                no --record run yet
===========  ======================================================  ================================================

Passed: lock, design, size, placement, macros, equiv, antenna, parasitics,
corners, clocks (22 of 22), constrained, exceptions and power (180.3 mW).
Figures: utilisation 59.0% after routing, setup at fast +2.41 ns, hold at
slow +0.11 ns and at fast +0.05 ns in func mode, clock latency 2.46 ns.

The flow's own final report read a static drop of 5.37% on VDD and 2.83% on
VSS, against 3%, with the grid fed by the flow's default sources rather than
the supply pads. Not run: drc, lvs, gatesim, the project's own checks on
this layout (lane windows, clock trees, scan shift), and the hand-off views.

Fixes
=====

The following changes went into the next run (r07).

==========================  ====================================================================
Miss                        Change
==========================  ====================================================================
setup into the taps         the equalizer takes its step size with the error at the start of
                            the update pass, and shifts in the rounding cycle (RTL)
slew behind test_mode       the flow leaves test_mode free, as it does scan_en, so that its
                            nets are buffered; repair_design works to 80% of the limits
clock root fanout           a tree buffer over a fanout of 8 is split in two after the tree
lane delay supplies         global_connect runs before the delay cells are set dont-touch
spi_miso load               the SPI host's load is 5 pF (interface, section 1)
vcxo_ctrl and shift ports   budgets set against the clock's edge at its pin; the forwarded
                            clocks are generated clocks in shift mode too
crossings, latches          [[crossing]] entries by scheme and an [[allow]] for the latches
==========================  ====================================================================

The shift-mode hold misses and the TopMetal2 pad nets are not yet changed.

