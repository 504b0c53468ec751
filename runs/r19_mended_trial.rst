==========================================
r19: the mended RTL to its routed database
==========================================

Command
=======

A clean clone of 6501aa0, the RTL of 8fae7db with the outline derived
again, with an empty build folder, then::

   make seal-fill NUM_CORES=14

The run was stopped in its ECO stage, in the first functional round. The
echo canceller's clear gained its holds afterwards (69ecdc5), so r19's
stages are not those of the next release run. Its figures are the flow's
own (OpenSTA at slow with the flow's extraction), not sign-off's.

Stages
======

The stages that ended are given in the following table. The machine was
shared with CI-like runs and the model's random starts, so the times are
long.

=========  ======  =================================================================
Stage      Time    Reading
=========  ======  =================================================================
synth      431 s
floorplan  60 s    design area 1,915,228 um2, 53% of the core
place      1452 s
cts        1080 s  transmit lane windows pass at both corners
grt        1374 s  overflow 0 on Metal2 to Metal5 (Metal2 42.4%, Metal3 33.3% used);
                   lane windows pass at both corners
route      3751 s  0 violations after the third search pass (19, 2, 0); 59% of the
                   core after routing; lane windows pass at both corners
=========  ======  =================================================================

Before the ECO, the routed database reads::

   functional mode before the ECO:
   worst slack max -0.314
   worst slack min -0.084
   tns max -0.688

against -1.354 ns of setup before r18's ECO on the smaller die. The first
functional round then clocked 5 registers later by a buffer, among them
line A's echo engine Booth digits, and had not ended when the run was
stopped.

runs/r19_routed.png is the routed database (``openroad -python -exit
flow/layout_picture.py``): the die of 2,668 x 2,510 um with the echo SRAM
pairs at the north edge and the rings below them.

Not run: the ECO stage to its end, the final stage, seal ring and fill, and
sign-off.
