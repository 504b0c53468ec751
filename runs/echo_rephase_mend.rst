=============================================
Echo replica phase after TRAIN: mend
=============================================

After TRAIN with the far end silent, a line whose echo needs TRAIN stayed
out of lock when the far end's phase lay about half a symbol from the phase
at which the replica was trained. The RTL before the mend is commit 369d6bc
(release 1.3's RTL, f741387). The mend is commits 067700f, d904add, 652fec6,
b97aef1, 3730224 and 9c09f87, and run r29 lays it out (runs/runs.rst).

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

The bench's trainphase cases on 369d6bc, echo of 0.05 of the word at the
word spacing (-22.1 dB), TRAIN in frames 13 to 712:

==========  ========  ============  ============================  ================
Line        EQ_TAPS   Move          MSE from frame 500 after      Lock in 4,000
                                    TRAIN                         frames
==========  ========  ============  ============================  ================
A           8         0.60 symbol   15,958 to 24,439              none
B           8         0.70 symbol   16,679 to 26,143              none
A           16        0.60 symbol   17,276 to 25,151              none
B           16        0.70 symbol   17,341 to 26,929              none
==========  ========  ============  ============================  ================

The reference model gave the same (model/echo_faults.py phase, seed 1,
recovery table's path at -22.1 dB, delay 0): far end A at 0.30 and 0.41,
moves of 0.59 and 0.70 symbol, median MSE 19,915 and 21,562, no lock in
3,000 frames.

Mend
====

The echo path is band-limited well inside the T/2 sampling rate, so the T/2
response that the two phases' coefficients form, h[2k + p] = c_p[k], can be
moved to another phase by interpolation. The occupancy O, with its write
fraction, places the sampling instant against the transmit frame, so its
change gives the DPLL's move. The canceller now keeps the occupancy O_R at
which its replica fits and, from TRAIN to the next lock, rewrites every
coefficient at the DPLL's phase once the phase has held within 1/8 sample
for 32 frames and lies a quarter of a sample or more from O_R
(specification section 4.5). Whole T/2 steps, as a hop makes, move the taps
exactly, and the fraction is interpolated.

Three steps were taken on the way:

- 067700f re-phased in every frame out of lock with a linear step. In the
  model's framing disturbances of seed 4 (no echo path) it moved a replica
  that the disturbed updates in lock had built, and line A locked 1,960
  frames after clean input instead of 864 (the other lines 478 to 1,095,
  against 448 to 1,110). The repeated-word and diverged-replica tables of
  the specification were unchanged.
- d904add limits the re-phase to a replica that TRAIN fitted, from TRAIN to
  the next lock, which leaves every other out-of-lock case to 369d6bc's
  behaviour. r25 (067700f) and r26 (d904add) were stopped before routing.
- 652fec6 adds the bend term. With the linear step alone, an echo of -12 dB,
  which locks at the trained phase after 1,395 frames, did not lock in
  4,000 frames after a move to -0.29 symbol. The step's error against an
  exactly moved echo (model/echo_faults.py step, raised-cosine pulse on the
  recovery table's path, worst of eight starting phases):

  ==============  ==========  ======  =============  ==============
  Move (symbol)   Left alone  Linear  Linear + bend  Cubic Lagrange
  ==============  ==========  ======  =============  ==============
  0.05            -21.7 dB    -27.5   -36.4          -37.7
  0.10            -15.7       -22.4   -31.6          -32.4
  0.20            -9.7        -18.9   -28.4          -28.5
  0.25            -7.8        -18.5   -28.1          -28.1
  ==============  ==========  ======  =============  ==============

  b97aef1 multiplies by the 8-bit fraction and shifts after, with the same
  sum.
- Run r27 (8eaa61e) read -2.453 ns at slow after the tree stage's repair,
  with 1,254 failing endpoints and the worst at line A's rephase_coef: the
  two products and their sum with the base and the rounding did not fit
  one cycle. 3730224 takes the products in cycle k+6 and the sum in cycle
  k+7, and a re-phase pass writes word k in cycle k+8, so its last write
  falls in cycle 171 and its frame is 172 cycles long, the limit. The
  arithmetic, and so every figure below, is unchanged.
- Run r28 (adf199d) read -0.597 ns after the tree stage's repair, the worst
  path ending at line A's rephase_bend: two cycle comparisons, the
  selection and three adders in series. 9c09f87 registers the word flags a
  cycle ahead and carry-saves the bend and the step's final sum ahead of
  one adder each, again with the same arithmetic.
- Run r29 (9c09f87) read -0.467 ns after the tree stage's repair, 853
  endpoints failing, the worst still at line A's rephase_bend. It stopped in
  global routing and its build was lost, so its paths were never reported
  in full.
- 19bb934 and 0941c61 select the words from the coefficient delay a cycle
  ahead into staging registers, so that only word k+2 comes straight from
  the SRAM read register, and drop the fourth delay stage. Run r30 of
  0941c61 still read -0.658 ns at rephase_bend after placement. The path
  report showed the cause: the path starts at the whole register and
  decodes whole == 1 ahead of the fan-out to the late word's 22 choices.
  The enables of the re-phase registers also ran from the DPLL's occupancy
  through the re-phase decision (-0.34 ns at rephase_base). 172e4cd
  registers the choice (late_word) and loads the pipeline in cycles 4 and
  5 of every pass and then while the pass re-phases, so its enable comes
  from registers (runs/r30_rephase_timing.rst).

Results
=======

The trainphase cases on b97aef1, 3730224 and 172e4cd pass alike: line A locks 465 and line B 546
frames after TRAIN, with the far ends found 0.596 and 0.705 symbol from the
trained phase, and at EQ_TAPS = 16 after 478 and 508 frames (`make
check-trainphase`, with `EQ_TAPS=16`).

Frames from the end of TRAIN to lock in the reference model of b97aef1
(model/echo_faults.py phase, seed 1, 4,000 frames at most):

===============================================  ================  ==============
Runs                                             Moves (symbols)   Frames to lock
===============================================  ================  ==============
-22.1, -24.0 dB, 8 delays, far end 0.20 to 0.41  0.48 to 0.69      387 to 530
--port, -22.1, -24.0 dB, 8 delays, 5 phases      0.50 to 0.71      364 to 595
--eq-taps 16, -22.1, -24.0 dB, 4 delays          0.48 to 0.69      389 to 544
-20, -18, -16 dB, delay 0, far end -0.26         0.03              379 to 462
-20, -18, -16 dB, delay 0, far end 0.30, 0.41    0.59 to 0.70      434 to 752
-12 dB, delay 0, far end -0.26, 0.30, 0.41       0.04, 0.60, -0.29 1,395, 1,189, 1,932
-10 dB, delay 0, far end -0.26, 0.30, 0.41       0.05, 0.61, -0.28 none, 2,536, none
===============================================  ================  ==============

The recovery table's TRAIN rows were run again: TRAIN with both far ends
silent at -27 dB, 1,077 to 1,241 frames (1,078 to 1,241 before); -24 dB with
far end A from the end of TRAIN, 387 and 421 (2,998 and 4,017 before); the
same with far end A 1,200 frames later, 366 frames from its start (2,468
before), after six re-phases of about one T/2 each during the silence.

The echo unit bench's vectors (tests/cases/echo_line.hex) gained 1,400
frames of occupancy moves, with re-phases by whole shifts of -2 to 1 T/2, a
clamp, a slip and a re-centring, and moves that must not re-phase: too
small, unsteady, without a reference, and after a lock. The bench passes.
Its bad input LAG_OCCUPANCY fails at frame 4,449, and so do copies of the RTL with a
rounding constant of 127 for 128 (linear step, frame 4,266), without the
TRAIN condition (frame 5,358) and without d in the bend (frame 4,257).

The re-phase added 878 flops and its datapath. The netlist of 3730224 has
cells of 1,633,568 um2 against 1,426,882 um2 for 369d6bc, which would start
at 58.2% in release 1.3's outline. The outline was derived again at 52%: a
die of 2,785 x 2,616 um, over the die-area goal (signoff/pending).

Not run or not changed
======================

- Review finding V2 (a re-centring by whole symbols after a receive reset)
  is not mended, and the review of the re-phase (design review, section 9)
  found the case at -22.1 dB that does not relock (E1).
- TRAIN with both far ends silent fits almost none of the echo (L1, E3).
- The model runs use seed 1 only. The disturbance, repeated-word and
  diverged-replica tables were not run again on d904add or later, whose rule
  leaves them to 369d6bc's behaviour.
- The trainphase cases were not run on a netlist, and the mended RTL has
  no finished layout: r29's figures stop at the tree stage.
