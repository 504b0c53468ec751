==========================================================
r17 antenna trial: diodes in front of long SRAM inputs
==========================================================

The kit's antenna deck, made stricter as for release 1.1 (no credit for a
diode that only a higher metal joins), marked six gate shapes inside line
B's echo SRAMs on r16's GDS (runs/r17_trials.rst): B_DIN[8] of echo_ph0 at
a Metal2 ratio of 200.8 in the macro's own Metal2, and B_ADDR[4] of both
echo SRAMs at a cumulative ratio of 261.5, 183.1 of it on the Metal4 route
of the one net that joins both macros. The router's own antenna repair does
not see either, since the SRAM abstracts give their pins no gate area.

This trial puts the fix of flow/sram_diodes.tcl on r17's routed database
(5_route_base.odb of the release run of 9450b14) and runs the same deck on
the result.

Change
======

``place_sram_diodes 150`` gives every SRAM input whose net spans more than
150 um (half-perimeter of its pins) one sg13g2_antennanp in front of the
pin, 2 um outside the macro's 40 um placement blockage, and connects it to
the net; detailed placement legalises it. Clock pins are left out. In the
flow it runs in the tree stage (flow/post_cts.tcl) before the repair
against the tree, so that global and detailed routing take each diode as a
sink of its net. In the trial, on a routed database, the fill cells were
taken out, the diodes placed, the 100 nets that they join unrouted and
routed again (global route incremental, detailed route), and the fill put
back, as the functional ECO rounds do (flow/eco_func.tcl). The script ran
at 4 threads beside the release run's ECO::

   load_design 5_route_base.odb 5_route.sdc
   remove_fillers
   global_route -start_incremental
   place_sram_diodes 150
   detailed_placement
   # the wires of each net that a diode joins are removed
   global_route -end_incremental
   detailed_route -droute_end_iter 64
   filler_placement $::env(FILL_CELLS)

The ORFS finish and GDS steps then wrote the trial's merged GDS, without
seal ring or fill, which add no metal that joins a gate.

Result
======

The trial read these lines::

   [INFO FLW-0948] sram_diodes: 140 antenna diodes on the 1530 SRAM data, address and control inputs, at nets spanning more than 150 um
   [INFO FLW-0949] trial: 100 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0994] diode trial: every signal net is routed

Detailed routing took 36 minutes at 4 threads (violations 7,761, 7,487,
7,470, 15, 0 over its iterations, as in the ECO rounds). The stricter deck
(``klayout -b -r strict.drc -rd threads=4``, 63 minutes) then marked no
shape in any of its categories, against the six shapes on r16's GDS. Both
of r16's inputs now carry a diode on their net: B_ADDR[4]'s net is one of
the 100, and B_DIN[8]'s net of line B's echo_ph0 spans 394 um, so the
charge in the macro's own Metal2 is also held by a diode.

Each diode adds 1.1 fF of pin capacitance (the slow corner's Liberty) and
the wire to it. The trial's timing, power and windows were not read, and
its database was not signed off.

Not run
=======

The same deck on r17's own filled GDS, the baseline without diodes, marked
four shapes: B_ADDR[4] of both line B echo SRAMs at 261.5 and 261.6
(runs/r17_release_run.rst). The trial's timing, power, lane windows and
sign-off were not run. The fix is in the flow from the commit after
9450b14 and goes into the next full run; release 1.2's run r17 does not
carry it.
