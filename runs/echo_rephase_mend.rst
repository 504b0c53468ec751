=============================================
Echo replica phase after TRAIN: mend
=============================================

After TRAIN with the far end silent, a line whose echo needs TRAIN stayed
out of lock when the far end's phase lay about half a symbol from the phase
at which the replica was trained. The RTL before the mend is commit 369d6bc
(release 1.3's RTL, f741387), and the mend is commits 067700f and d904add.
Run r26 lays the mended RTL out (runs/r26_rephase_run.rst).

Cause
=====

The canceller forms z = s - r on the interpolator's samples, at the DPLL's
sampling phase, so a replica that TRAIN fits cancels the echo only near the
phase at which it was fitted. When the far end starts, the DPLL moves the
sampling phase to the far end's, by up to about 0.7 symbol with a hop. At a
move of half a symbol the replica leaves a residual about as strong as the
echo, and an echo above about -24 dB then keeps the MSE above 3 x LOCK_THR.
Out of lock the canceller updates only below that level, and the clear's
count is held from TRAIN to the next lock, so nothing brought the replica to
the new phase.

The reference model showed the fault as the ports did (model/echo_faults.py
phase, seed 1, 3,000 frames after TRAIN, the recovery table's path at
-22.1 dB, echo delay 0):

==================  ============  ===================  ==============
Far end A (model)   Move          Median MSE, end      Lock
==================  ============  ===================  ==============
0.30                0.59 symbol   19,915               none
0.41                0.70 symbol   21,562               none
==================  ============  ===================  ==============

Mend
====

The echo path is band-limited well inside the T/2 sampling rate, so the T/2
response that the two phases' coefficients form, h[2k + p] = c_p[k], can be
moved to another phase by interpolation. The occupancy O, with its write
fraction, places the sampling instant against the transmit frame, so its
change gives the DPLL's move. The canceller now keeps the
occupancy O_R at which its replica fits and, from TRAIN to the next lock,
rewrites every coefficient at the DPLL's phase once the phase has held
within 1/8 sample for 32 frames and lies a quarter of a sample or more from
O_R (specification section 4.5). Whole T/2 steps, as a hop makes, move the
taps exactly, and the fraction is interpolated linearly.

The re-phase first acted in every frame out of lock (067700f). Over the
model's recovery cases that changed only the framing disturbances of seed 4:
a replica that the disturbed updates in lock had built was moved twice, and
line A locked 1,960 frames after clean input instead of 864 (the other lines
from 478 to 1,095, against 448 to 1,110). d904add limits the re-phase to a
replica that TRAIN fitted, from TRAIN to the next lock, which is where the
fault lies, and every other out-of-lock case keeps the behaviour of 369d6bc.
The repeated-word, diverged-replica and disturbance tables of the
specification were run again on the model of 067700f; the first two were
unchanged, and d904add takes the disturbance cases back to 369d6bc's rule.

Results
=======

Frames from the end of TRAIN to lock in the reference model after the mend
(model/echo_faults.py phase, seed 1, 4,000 frames at most):

===============================================  ================  ==============
Runs                                             Moves (symbols)   Frames to lock
===============================================  ================  ==============
-22.1, -24.0 dB, 8 delays, far end 0.20 to 0.41  0.48 to 0.69      389 to 657
--port, -22.1, -24.0 dB, 8 delays, 5 phases      0.50 to 0.71      364 to 671
--eq-taps 16, -22.1, -24.0 dB, 4 delays          0.48 to 0.69      390 to 660
-20, -18, -16 dB, delay 0, far end -0.26         0.03              379 to 462
-20, -18, -16 dB, delay 0, far end 0.30, 0.41    0.59 to 0.70      447 to 947
===============================================  ================  ==============

Three runs hopped to -0.30 symbol and locked after 618 to 660 frames. The
recovery table's TRAIN rows of section 4.2 were run again: TRAIN with both
far ends silent at -27 dB, 1,077 to 1,241 frames (1,078 to 1,241 before);
-24 dB with far end A from the end of TRAIN, 389 and 409 (2,998 and 4,017
before); the same with far end A 1,200 frames later, 370 frames from its
start (2,468 before).

The echo unit bench's vectors (tests/cases/echo_line.hex) gained 1,400
frames of occupancy moves, with re-phases by whole shifts of -2 to 1 T/2, a
clamp, a slip and a re-centring, and moves that must not re-phase: too
small, unsteady, without a reference, and after a lock. The bench passes on
the RTL. Its bad input LAG_OCCUPANCY fails at frame 4,449, a rounding
constant of 127 in place of 128 in a copy of the RTL fails at frame 4,266,
and the re-phase without its TRAIN condition fails at frame 5,358.

Not run or not changed
======================

- Review finding V2 (a re-centring by whole symbols after a receive reset)
  is not mended: a re-centring drops O_R.
- The model runs use seed 1 only, and the disturbance, repeated-word and
  diverged-replica tables were not run again on d904add, whose rule leaves
  them to 369d6bc's behaviour.
