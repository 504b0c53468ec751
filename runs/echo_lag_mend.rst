===========================================
Echo replica lag after a first lock: mend
===========================================

After a first lock at +100 ppm the echo replica lagged the sampling phase by
more than the budget of 0.0078 T (specification section 3.5). The bench's
offsets run now measures the lag at the ports, and it fails on the RTL
before the mend (commit 76c3c34) and passes on the mended RTL (commit
f741387). The mend is not yet laid out.

Cause
=====

The frame that gains lock adds the mean of 127 Gardner terms to the
integrator, and that mean is off by up to about 40 ppm. While the integrator
removed the error, the equalizer, which adapts on the same slicer error, took
up the phase error itself, so Mueller and Muller's detector on the
equalizer's output saw almost none of it. The proportional term then did not
hold the phase, and the sampling phase ramped against the transmit frame at
the rate of the integrator's error. In the reference model at -100 ppm
(seed 2, line B) the window means of the proportional term stayed near zero
while the integrator was 2,300 off, the loop was declared tracking one window
after lock, and the phase moved 0.011 T over the next 500 frames, after the
retrain had ended. A type-2 loop's settling after lock and the slow wander of
the equalizer and DPLL pair in tracking moved the phase in the same way in
other starts.

Mend
====

Three rules were tried one at a time and together in copies of the reference
model (the copies are not kept), at +-100 ppm, each against the largest lag of
model/echo_phase.py's measure. The table gives the seeds of each set.

==========================================================  ======  ===========
Rules in the model (EQ_TAPS 8)                              Seeds   Largest lag
==========================================================  ======  ===========
none (RTL before the mend)                                  1-4     0.0102 T
retrain held through the pull-in                            1-6     0.0073 T
retrain on a phase move of 3/256 sample                     1-6     0.0084 T
equalizer held in the pull-in, retrain on a phase move      1-20    0.0083 T
all three, equalizer held for the whole pull-in             1-20    0.0057 T
all three, step 16 times smaller for 512 frames at most     1-20    0.0058 T
==========================================================  ======  ===========

Neither rule alone met the budget in every start.

The equalizer held for the whole pull-in failed the bench's lookahead run:
line B did not track for 1,000 frames, its MSE reached 1,346 during the
forced slips and two payload symbols were decoded wrong after them. Freezing
or slowing the equalizer for the whole pull-in gave the same miss, and
neither the held retrain nor the phase-move retrain did (copies of the RTL
with one rule taken out). A step 16 times smaller instead of none, and a
pull-in phase of at most 512 frames, pass the lookahead run and keep the
lag within the budget. The mend is therefore:

- a pull-in phase of at most 512 frames after the gain of lock, ending at
  tracking, in which the equalizer takes FSE_MU + 4 and the echo retrain's
  count holds (sections 3.5, 4.2 and 5.1);
- in lock, windows of 128 frames of the occupancy at the tick; a window's
  mean more than 3/256 sample from the last window of a retrain restarts the
  retrain (section 3.5).

Results
=======

The bench's offsets run ends with two passes of 2,400 frames, both AFEs 50 ppm
one way and tx_clk and both far ends 50 ppm the other, noise of 8 LSB rms.
It reads OCCUPANCY and STATUS over SPI, averages the occupancy over 64-frame
bins, and runs the follower of section 3.5. Figures are largest lags.

=============================  ================  ================
Offsets run, seed 1            Before (76c3c34)  After (f741387)
=============================  ================  ================
+100 ppm, line A               0.0056 T          0.0027 T
+100 ppm, line B               **0.0085 T**      0.0016 T
-100 ppm, line A               0.0022 T          0.0025 T
-100 ppm, line B               0.0042 T          0.0019 T
=============================  ================  ================

The reference model (model/echo_phase.py lag, seeds 1 to 20, 2,400 frames)
gives a largest lag of 0.0058 T at EQ_TAPS = 8 and 0.0072 T at EQ_TAPS = 16,
against 0.0102 T before at EQ_TAPS = 8. tests/test_model.py checks seed 1 at
both offsets, no longer as an expected failure.

Unchecked and open
==================

- The bench measures the lag at EQ_TAPS = 8 only. EQ_TAPS = 16 rests on the
  model, where its margin is smaller (0.0072 T).
- The bench's occupancy reads carry about 0.0005 T of error after averaging,
  so the bench's figures are within that of the model's exact ones.
- Line B's MSE on a repeated transmit word (payload 0 from far end A, 30
  frames after lock) reaches 2,267 in the model, against 1,756 before,
  because its retrain at MU = 13 now lasts through the pull-in. The line
  keeps lock and the replica stays below 1,100. The model test of that MSE
  against 2,048 is kept as an expected failure.
- With the VCXO pulling 70 ppm (the pull-in table of section 3.5) the lag
  still exceeds the budget on one line in two of the three model runs, as
  the VCXO's pull moves the phase against the transmit frame.
