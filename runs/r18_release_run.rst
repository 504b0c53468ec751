======================================================
r18: release run of 694ac9d (stopped before a verdict)
======================================================

Command
=======

A clean clone of 694ac9d with an empty build folder, beside the sign-off
command's lock, then::

   make signoff NUM_CORES=14 SIGNOFF_ARGS=--record

on a 15-core machine. Beside it ran, at lower priority, r17s's fourth-round
trial (8 threads, 60 minutes), the routing check alone on r17's build (one
core) and one CI run.
The run was stopped during the sign-off command's run, and its build folder
was not kept, so r18 has no verdict and no views. Its figures are the
flow's own (OpenSTA at slow with the flow's extraction), not sign-off's.

Stages
======

=========  ======  ===============================================================
Stage      Time    Reading
=========  ======  ===============================================================
synth      178 s
floorplan  35 s
place      746 s
cts        1366 s  FLW-0948: 153 antenna diodes on the 1,530 SRAM data, address
                   and control inputs, at nets spanning more than 150 um
grt        2074 s  transmit lane windows pass at both corners
route      4668 s  transmit lane windows pass at both corners
eco        8979 s  five rounds, below
final      705 s
seal-fill  331 s   seal ring: die 2587 x 2435 um at (0, 0)
=========  ======  ===============================================================

ECO stage, functional rounds (the flow's extraction, slow corner)::

   [INFO FLW-0986] ECO: 5_4_eco_func1 ends at -0.328 ns against -1.354 ns before
   [INFO FLW-0986] ECO: 5_4_eco_func2 ends at 0.074 ns against -0.328 ns before
   [INFO FLW-0988] ECO: 802 cells sized for power
   [WARNING FLW-0985] ECO: 5_4_eco_func ends at -0.070 ns against 0.074 ns before, so its input is kept
   [INFO FLW-0973] ECO: functional setup slack read at 1303 endpoints
   [INFO FLW-0977] ECO: 19067 nets within 1.0 ns of a functional setup miss

The shift-mode round, with the nets above closed to repair_timing's hold
buffers (none of the listed names went unfound)::

   [INFO FLW-0972] ECO: 1358 delay cells at 1154 hold endpoints, 1 held back by setup
   [INFO FLW-0982] ECO: 19067 nets closed to hold buffers for functional setup
   [INFO RSZ-0046] Found 50 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 54 hold buffers.
   [INFO FLW-0970] ECO: 2515 nets to route again
   [INFO FLW-0994] shift ECO: every signal net is routed
   shift mode after the ECO: worst slack max 1.384, min 0.143, tns min 0.000

and the functional reading of its routed database, at the start of the
fourth functional round::

   functional mode before the ECO: worst slack max 0.068, min 0.143, tns max 0.000
   [INFO FLW-0994] functional ECO (5_4_eco_func4): every signal net is routed
   [INFO FLW-0986] ECO: 5_4_eco_func4 ends at 0.068 ns against 0.068 ns before

r17's shift-mode round left -0.038 ns in functional mode; r18's leaves
+0.068 ns. The transmit lane windows pass at both corners after every
round. r17 read -0.313 and +0.046 ns after its first two rounds. The power
recovery round dropped itself a third time (r16 -0.080 ns, r17 -0.104 ns,
r18 -0.070 ns).

The sign-off command's run had begun (its electrical check passed 19 of
19 items) when the run was stopped. Not read: the sign-off verdict, the
project's own checks, the hand-off views and the stricter antenna deck on
the filled GDS. The RTL has changed since (runs/line_fault_mends.rst), so
the next release run is of the mended RTL, not a repeat of r18.
