==============================================================
r24: release 1.3 rebuilt from an empty build folder
==============================================================

Command
=======

A clean clone of 958e59f with an empty build folder, then::

   make signoff NUM_CORES=12

958e59f holds the design, constraints and flow of c4f95c2 (release 1.3).
The commits between them change only documents, run records,
runs/signoff.csv and signoff/pending. The run was not given ``--record``,
so the sign-off command held its figures to r23's in runs/signoff.csv.
r23 itself resumed r20's build at the power round, and r20's stages up to
the ECO ran at 14 threads, so this is the first run of release 1.3 from
nothing. The machine also ran CI, the unit benches and the extra DRC
rules of r23d beside it.

Stages
======

Each stage ended, as given in the following table.

=========  ======  ================================================================
Stage      Time    Reading
=========  ======  ================================================================
synth      116 s
floorplan  26 s
place      640 s
cts        968 s
grt        1880 s  overflow 0 on Metal2 to Metal5 (Metal2 42.74%, Metal3 33.79%)
route      3152 s  0 violations; lane windows pass at both corners
eco        5336 s  round 2 ends at +0.062 ns, round 3 at -0.084 ns (dropped),
                   shift-mode round with 1,707 delay cells, round 4 at +0.059 ns
eco-power  656 s   105 stages as sg13g2_buf_4, 157 nets routed again; setup
                   +0.059 -> +0.058 ns, hold +0.147 -> +0.110 ns (flow's extraction)
final      421 s
seal-fill  252 s
sign-off   2520 s  SIGNOFF OPEN, 29 passed, only the 'tool:' row open
own        -       6 passed, 0 failed
=========  ======  ================================================================

Every ECO reading is the one that r20 and r23 printed.

Result
======

The final database equals r23's byte for byte, and the filled GDS has the
same content:

.. code-block:: text

   eb1f91a8d11c...9110406  6_final.odb   (r24 and r23, SHA-256)
   strmcmp r24/6_final_filled.gds r23/6_final_filled.gds   -> no difference, exit 0
   strmcmp r24/6_final_filled.gds r24/6_final.gds          -> "Layer 1/22 is not
                                                              present in layout b", exit 1

The two GDS files have the same size (226,156,282 bytes) but differ in
bytes, among them the write times that the library and each cell record
carry, which strmcmp does not compare. The second comparison shows that strmcmp reports a difference when there is
one.

The sign-off figures are r23's, as given in the following table.

===============================  ===============  ===============
Figure                           r23              r24
===============================  ===============  ===============
Verdict                          OPEN, 28 passed  OPEN, 29 passed
Setup, func, slow (ns)           +0.0581          +0.0581
Hold, fast over both modes (ns)  +0.1101          +0.1101
Power at the workload (mW)       129.83           129.83
IR drop, VDD                     0.827%           0.827%
Utilization after routing        60.46%           60.46%
Mutants caught                   29 of 30, 18/20  29 of 30, 18/20
Gate-level simulation            24 of 24         24 of 24
record                           written          18 of 18 within margins
===============================  ===============  ===============

r24 passes one check more than r23 because r23 wrote runs/signoff.csv with
``--record`` and r24 compared against it. The survivors are 11, 97 and 101,
as in r23.

Not run
=======

``make handoff`` was not run on r24, since its final database is r23's,
whose views were written and read back. ``signoff run --release`` was not
run, since the 'tool:' row stays open.
