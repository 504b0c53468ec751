=====================================
Arneb-SRU Specification
=====================================

1. Design
=========

Arneb-SRU is a two-line SHDSL regenerator on a standalone IHP SG13G2 die. It
receives 16-TCPAM at 773.333 kbaud (T = 1293.1 ns) on line A and line B,
decodes both, and transmits each line's payload on the other line. The part is
a timing slave: line A's recovered timing steers the board VCXO, and the VCXO
clock (tx_clk) times transmit on both lines.

The die is one flat level, ``arneb_sru``. It holds the pad cells and one core
instance ``u_core`` of ``sru_core``. There is no hardened partition, so flat
timing is the sign-off timing.

The main rates are given in the following table.

=============================  ===================  ===========================================
Quantity                       Value                Derivation
=============================  ===================  ===========================================
Symbol rate                    773.333 kbaud        2.312 Mb/s at 3 bits a symbol, with framing
core_clk cycles per symbol     172.41               133.33 MHz x T
Symbol frame                   172 core cycles      the schedule that every line finishes in
AFE receive word               16 bits / 8 rxa_clk  2 lanes x 8 bits, 12.288 MS/s
Decimated sample rate          3.072 MS/s           4:1 CIC, 3.97241 samples a symbol
Core cycles per ring sample    43.40                133.33 MHz / 3.072 MS/s
Transmit sample rate           6.187 MS/s           8x shaping, 8 tx_clk a sample
AFE transmit word              16 bits / 8 tx_clk   2 lanes x 8 bits
=============================  ===================  ===========================================

2. Units and frame pipeline
===========================

2.1 Units
---------

Each line is one instance of ``sru_line`` (``u_line_a``, ``u_line_b``). The
units are listed in the following table.

==================  ==============================  =================  ======================================================
Unit                Module                          Domain             Function
==================  ==============================  =================  ======================================================
AFE receive port    sru_rx_port, sru_cic            rxa_clk, rxb_clk   lane capture, word framing, 4:1 CIC, FIFO write
Sample ring         sru_ring                        core_clk           decimated samples into the 1P SRAM, interpolator reads
Interpolator        sru_interp                      core_clk           cubic Farrow, two T/2 outputs a frame
DPLL                sru_dpll                        core_clk           timing error detector, PI filter, NCO, step limiter
Echo canceller      sru_echo                        core_clk           two phase engines, one per 2P SRAM, delay-corrected LMS
Equalizer           sru_fse                         core_clk           EQ_TAPS taps at T/2, LMS
Modulo slicer       sru_slicer                      core_clk           decisions of the precoded constellation
Trellis decoder     sru_viterbi                     core_clk           16 states, traceback depth 20 symbols
Transmitter         sru_tx                          core_clk           trellis encoder, Tomlinson-Harashima precoder
AFE transmit port   sru_tx_port                     tx_clk             FIFO read, 8x polyphase shaping, serializer
Controller          sru_ctrl, sru_spi               core_clk, spi_sck  registers, frame control, VCXO loop
Clocks and resets   sru_clk_rst                     all                test clock muxes, reset synchronizers, tick
==================  ==============================  =================  ======================================================

Wrappers keep every special structure the same everywhere: ``sru_sram_2p`` and
``sru_sram_1p`` (kit SRAMs, BIST tied off, A_DLY and B_DLY tied to 1),
``sru_clock_gate`` (sg13g2_slgcp_1, test enable on scan_en), ``sru_clock_mux``
(test clock selection), ``sru_sync`` (two-flop synchronizer),
``sru_reset_sync`` (asynchronous assertion, synchronized release) and
``sru_async_fifo`` (Gray pointers, depth 8).

The sizing parameter is ``EQ_TAPS`` in ``sru_pkg`` (8 to 16, set to 8 in
section 9.1).

2.2 Frame schedule
------------------

Both lines run one 172-cycle frame per transmit symbol. The frame starts on the
transmit symbol tick, which the tx_clk domain makes every 64 tx_clk and sends to
core_clk through a toggle synchronizer. Because one tx_clk times both lines,
both lines start their frames in the same core cycle. Cycle 0 is the cycle in
which ``frame_start`` is high.

The units form a frame pipeline. In frame n:

* the ring occupancy is measured at cycle 0 (section 3.3);
* the interpolator delivers the two T/2 samples of the frame, s0 at the
  position P[n] given by the DPLL and s1 half a symbol later;
* the echo engines compute the replicas r0 and r1 from the transmit history
  and update their coefficients with the errors formed in frame n-1, which
  belong to the samples of frame n-5 (section 4.2);
* the echo-cancelled pair z0 = s0 - r0 and z1 = s1 - r1 is latched at the end
  of the frame;
* the equalizer shifts in the pair of frame n-1, computes its output, and the
  slicer and trellis decoder decide the symbol whose cursor sample (tap 4) is
  then in place, which is symbol n-3 of the interpolator's count (n-1 entered,
  minus the two-symbol cursor delay);
* the DPLL takes the slicer's decision and computes P[n+1];
* the transmitter encodes and precodes one payload symbol of the other line and
  writes it to the transmit FIFO; the same word enters the echo history at the
  start of frame n+1.

Every unit reports done, and the frame ends when the last unit is done. The echo
pass is the longest: 164 reads in cycles 1 to 164 and the last write in cycle
170, so the pass reports done in cycle 170 and FRAME_MAX reads 171. A re-phase
pass (section 4.5) writes one cycle later, ends in cycle 171, and makes a
frame of 172 cycles, the frame's limit. The
controller records the longest frame (cycles from frame_start to the last done,
inclusive of cycle 0) in FRAME_MAX. A frame tick that arrives before the
previous frame has ended sets the line's overrun event, and the new frame is
started once the previous one ends.

2.3 Latency budgets
-------------------

The regeneration latency, from one line's receive pins to the other line's
transmit pins, must stay within 36 symbol periods. Its budget is given in the
following table.

=============================================  =======
Stage                                          Symbols
=============================================  =======
Receive port, CIC and FIFO                     0.4
Ring occupancy and interpolator window lag     2.5
Wait for the frame tick                        1.0
Echo frame                                     1.0
Equalizer cursor (tap 4 at T/2)                2.0
Equalizer, slicer and decoder frame            1.0
Trellis traceback                              20.0
Transmitter frame                              1.0
Transmit FIFO                                  0.5
Shaping filter group delay (32 taps)           2.0
Serializer and pads                            0.1
Total                                          31.5
=============================================  =======

The ring's row holds the nominal occupancy of 8.0 samples and the two samples
by which the interpolator's window lies behind the position (section 3.3).

The DPLL loop latency, from a slicer decision to the first interpolation that
uses the phase computed from it, must stay within two symbols (344 core
cycles). A decision is made early in frame m and the interpolator uses P[m+1]
at the start of frame m+1, so the latency is one frame (172 cycles) less the
decision's cycle plus the interpolator's first read. The equalizer's cursor
delay lies before the decision and enters the loop filter's design, not this
budget. An assertion in ``sru_line`` fails above 344 cycles.

3. Receive path
===============

3.1 AFE receive port
--------------------

Both lanes and the frame strobe are captured on the rising edge of the port's
clock by registers next to their pads. A word is 16 bits sent MSB first over 8
clocks: lane 0 carries bits 15 to 8 and lane 1 bits 7 to 0, and the frame
strobe is high during the first bit (bits 15 and 7). The word is a two's
complement sample at 12.288 MS/s. A word starts only on a high frame strobe; a
frame strobe inside a word restarts the word.

3.2 CIC decimator
-----------------

The CIC has three integrators at the word rate and three combs at one quarter
of it (R = 4, M = 1), in 22-bit two's complement arithmetic that wraps. Its DC
gain is 64, so the output is ``sat16(v >>> 6)``, where v is the last comb's
output and sat16 clips to -32768..32767. One decimated sample (3.072 MS/s) is
written to the receive FIFO for every fourth word. The first three outputs
after a reset of the port are discarded while the combs fill.

3.3 Ring and occupancy
----------------------

The ring is the single-port 256 x 32 SRAM. Word a holds a decimated sample in
bits 15:0, bits 31:16 are written as zero. The ring pops the receive FIFO in
the first cycle in which it is not empty, and counts the sample at that pop:
the write index W increments modulo 256 and a count F of core cycles since the
pop restarts at 0 (saturating at 255). F also restarts at 0 when the ring's
clearing pass ends, so the first frame after a reset of the line finds no
missing sample. A sample is missing while F stands at
255, which is from the 255th cycle after the last pop. The sample waits in a
holding register until a cycle without an interpolator read, and is then
written at word W - 1, the index before the increment. Counting at the pop
keeps the write delay out of the occupancy measure. The occupancy at a frame
tick, in Q8.8 samples, is ::

    O = ((W << 8) + ((F * 189) >> 5)) - (P >> 16)  (mod 2^16, signed)

where P is the DPLL position (section 3.5). The second term is the part of a
sample that has arrived since the last write (189/32 = 5.906 per cycle, 256
per 43.4 cycles), so the measure moves smoothly between writes instead of in
whole-sample steps. The term is not clipped at one sample. A late sample
therefore leaves O where the sample rate puts it, and makes no slip, until F
reaches 255. The term is then 1,506 (5.9 samples), and the rule for missing
samples below takes over.

The nominal occupancy is 8.0 samples. At each tick:

* if O is below 3.5 or above 13.5, the line re-centres: P moves by the
  whole number of symbols j that brings the occupancy nearest to 8.0,
  P = P + j A0 with j = ((O - 2048) * 129 + 2^16) >>> 17, the recentre event
  is set, and lock is cleared (the echo retrain runs from the relock,
  section 4.4);
* otherwise, if O is above 10.5, the line slips forward: P advances by one
  extra symbol (A0) in this frame, so one received symbol is skipped;
* otherwise, if O is below 5.5, the line slips back: P goes back by one symbol,
  so one received symbol is repeated.

A slip moves O by 3.97 samples, which leaves at least 1.0 sample of hysteresis
to the opposite threshold, so a line resting anywhere between the thresholds
never slips, and an automatic slip never calls for another. A slip forced by
FORCE from near the nominal occupancy leaves the slip window, so the next tick
makes the opposite automatic slip: a forced forward slip skips one symbol and
then repeats one. A FORCE whose slip would take the occupancy below 4.0 or
above 13.0 (a forward slip from below 7.97 samples, a back slip from above
9.03) is dropped, because a re-centring would follow and move the position
back without moving the echo coefficients. The re-centre limits lie half a
sample outside that range, because the occupancy moves by a few hundredths of
a sample from one tick to the next (a core cycle of tick jitter is 0.023
sample), so a forced slip that lands near 4.0 or 13.0 must not re-centre in
the next frame. The upper limits lie above 12.0 samples so that a back slip
forced from up to 9.03 samples stays inside them. No slip is made while a
sample is missing, because the
occupancy then falls by a symbol every frame and only a re-centring on the
samples' return can restore it. Apart from the half-symbol hops out of lock,
each of which moves O towards 8.0 (section 3.5), the DPLL moves P by at most
T/256 a frame, so O can leave the slip window only when samples stop.

Moving by whole symbols keeps the sampling phase against the far-end symbols
wherever the sample stream itself is unbroken (a transmit-port reset, missing
ticks, an occupancy out of the window), so the line relocks at once. After a
reset of the line, where P holds no phase, the re-centring sets
P = ((W - 8) mod 256) << 24 instead.

The line also re-centres on the first frame after a reset of the line, its
receive port or the transmit ports, when no tick has come for 512 core cycles,
and after a sample has been missing (the next frame after samples resume).
While a sample is missing, such a re-centring waits for the samples' return.

Every ring word that the interpolator reads must hold the current sample. A
sample popped after the tick can land in a read burst and is then written
after it, so only the samples counted at the tick, up to word W - 1, are
relied on. The interpolator's window lies two samples behind the position
(section 3.4), so the newest word of a frame is x[2] of s1, at the integer
part of P + (Adv >> 1), and it lies behind W when W - P > Adv/2. With the
limits of section 3.5, Adv is at most A0 + (A0 >> 13) + (A0 >> 8) =
66,914,515, so Adv/2 is at most 1.9942 samples. P enters O truncated to
Q8.8, so W - P > (O - ((F * 189) >> 5) - 1) / 256. Every tick that does not
re-centre has O of at least 896, and a re-centring leaves O between about
6.0 and 10.0 samples. The condition therefore holds at every occupancy that
the rules allow, forced slips included, while (F * 189) >> 5 is at most 384,
that is while the last pop lies at most 65 core cycles before the tick.

The receive port delivers a sample every 32 cycles of its clock, which is
43.40 core cycles, and the crossing rounds each arrival to a core cycle and
adds up to one cycle of jitter, so consecutive pops lie 42 to 45 cycles apart
(a monitor on the testbench's workload run, not part of the testbench, saw 43
to 44). In steady
flow F is therefore at most 44 and the fraction term at most 259 (1.01
samples), which leaves s1's position at least 0.49 samples behind W. A sample
late by up to 21 core cycles is still covered. A longer gap means that the
samples have stopped. The newest word can then be one of the previous lap, and
from 255 cycles the rules for missing samples take over. A window one sample
behind the position would need F of at most 21, which the pops' spacing does
not allow, so two samples is the smallest lag that holds.

At the other end, the oldest word read lies at most 18 samples behind W (O up
to 13.5, and x[-1] of s0 three samples below the integer part of P), far
inside the ring. The first frame after a reset re-centres to
P = (W - 8) << 24 and reads words W - 11 to W - 7, each of which holds a
sample popped since the clearing pass or the zero that the pass wrote.

After a receive-port reset or a gap in the samples, and after a reset of the
line, the phase is arbitrary, and the line must acquire it again (section
3.5).

3.4 Interpolator
----------------

The interpolator computes each output by cubic Lagrange interpolation over
ring samples x[-1], x[0], x[1], x[2] at addresses i-1 .. i+2, where i is the
integer part of the position less 2 and mu the position's fraction (top 12
bits, Q0.12). The window thus lies two samples behind the position, which
keeps every word read behind the writer (section 3.3). With ::

    C1 = -2 x[-1] - 3 x[0] + 6 x[1] - x[2]
    C2 =  3 x[-1] - 6 x[0] + 3 x[1]
    C3 = -x[-1] + 3 x[0] - 3 x[1] + x[2]

the output is ::

    t2 = ((C3 * mu) >>> 12) + C2
    t1 = ((t2 * mu) >>> 12) + C1
    t0 = (t1 * mu) >>> 12
    y  = sat16(x[0] + ((t0 * 10923) >>> 16))

s0 is taken at P[n], s1 at P[n] + (Adv[n] >> 1), where Adv[n] = A0 + I + Pc
is the advance computed in frame n-1, without a slip's or hop's offset
(section 3.5). s1 is the on-time sample; s0 lies half a
symbol before it.

3.5 DPLL
--------

The NCO position P is unsigned Q8.24 in ring samples. The nominal advance is
A0 = 66,646,044 (3.9724138 samples a symbol, Q3.24). Each frame, after the
slicer's decision:

* in lock the timing error is Mueller and Muller's,
  e = y[m] * d[m-1] - y[m-1] * d[m], where y is the equalizer output in Q.10
  and d the slicer's extended decision (an odd integer);
* out of lock it is Gardner's, on the latest echo-cancelled pair (z0, z1 of
  frame m-1) and the on-time sample before it (z1 of frame m-2), with 19/32
  of the two on-time samples taken off the middle one::

      c = sat16(z0(m-1) - ((19 * (z1(m-2) + z1(m-1))) >>> 5))
      e = (c * (z1(m-2) - z1(m-1))) >>> 10

* the limit L is A0 >> 8 (T/256 a frame) until the loop tracks, and
  A0 >> 18 (T/262,144 a frame) while it tracks;
* the integrator step limit Li is A0 >> 14 until the loop tracks, and
  A0 >> 18 while it tracks;
* out of lock the error is averaged, g = g + ((e - g) >>> 2), the
  proportional term is Pc = clamp(g <<< 4, L), and the integrator I holds;
* in lock g = 0 and Pc = clamp((e <<< 4) >>> KP, L) (KP and KI from
  DPLL_GAIN, so each gain spans 2^4 down to 2^-11);
* in the frame that gains lock I = clamp(I + (S >>> 7), A0 >> 13), where S
  is the sum of the proportional terms of the lock count (see below), and in
  every other frame in lock I = clamp(I + clamp((e <<< 4) >>> KI, Li), A0 >> 13);
* the advance is Adv = A0 + I + Pc, and P[m+1] = P[m] + Adv, plus or minus A0
  in a slip frame, or plus or minus A0 >> 1 in a hop frame.

The decision-directed detector needs an open eye, so it acquires only from a
phase near the on-time phase. Gardner's detector works on the raw T/2 samples
and pulls in from any phase, with the same sign as Mueller and Mueller's for a
late sampling phase. Once the line is in lock, the equalizer has opened the
eye and the decision-directed detector, which has far less self-noise, takes
over.

Gardner's error carries a large pattern term. With a middle sample near
p(T/2) (z1(m-2) + z1(m-1)), where p(T/2) is about 0.6 for the raised-cosine
pulse, the product holds p(T/2) (z1(m-2)^2 - z1(m-1)^2), which has zero mean
whatever the phase and is most of the error's variance. Taking 19/32 of the
neighbours off the middle sample removes it without moving the detector's
zero. The error is then still too noisy for the limit, which would clip its
noise and with it most of the pull, so the proportional term works on an
average over about four frames. The integrator is not driven by Gardner's
error at all, because its sum over a few hundred frames is a random walk that
reaches several hundred ppm, and the phase error that the proportional term
then needs to hold against it keeps the MSE above LOCK_THR. The following
table gives the detector's statistics in a run of the reference model on a
flat channel with the DPLL held still (model/detector_noise.py).

=================================  ============  ==================
Statistic                          Plain middle  Compensated middle
=================================  ============  ==================
Standard deviation at the centre   64,600        20,700
Mean over deviation at T/4 late    0.24          0.52
=================================  ============  ==================

Gardner's detector has no pull near half a symbol from the symbol centre, and
a re-centring after a break in the stream can leave the phase there. Out of
lock the DPLL therefore sums ``abs(z1) - abs(z0)`` over windows of 32 pairs,
one pair each frame at the tick (the latest pair, latched in the frame
before), and the on-time sample is the larger one on average. A window takes
the pair at each tick at which the line is out of lock, so its first pair
after a loss of lock is that of the next tick. If a window's
sum is negative, the update of the frame that closes it is a hop frame: P
moves by an extra half symbol, forward if O is at least 8.0 and back
otherwise, so that O moves towards 8.0. A hop waits for a frame without a
slip, and a re-centring cancels it.

In the run of the reference model above, one pair's ``abs(z1) - abs(z0)`` has
a mean of 0.26 times its deviation at the centre and -0.26 times at half a
symbol, so over 32 pairs the sum takes the wrong sign in about one window in
fourteen at either phase. At half a symbol the next window corrects it. At the
centre a false hop moves a line that is about to lock to the dead phase, where
the MSE, which lags by tens of frames, can still let it lock. A window is
therefore kept only in frames out of lock whose lock count is zero after the
frame's update (an MSE not below LOCK_THR) and in which ECHO_CTRL.TRAIN is
clear. Every other frame discards the window and any hop due, and a new window
starts at the next tick, as it does after a re-centring. A hop is thus made
only with the lock count at zero. While TRAIN is set the far end is silent, so
the sums carry no timing, and a hop would only move the phase at which the
replica is being trained.

Lock is declared when the slicer's mean square error (MSE, section 5.2) has
been strictly below LOCK_THR for 128 consecutive frames, and lost when it has
been strictly above for 128 consecutive frames. A re-centring clears lock at
once, so the line acquires again with the wide limit. The integrator and g
are cleared by a reset of the line. The integrator keeps its value through a
loss of lock and a re-centring, and the next gain of lock adds to it.

The equalizer adapts from the first frame (section 5.1), also on the random
decisions of a line whose phase is still being acquired. A long acquisition,
such as a run of hops between the two phases about T/4 from the centre, can
leave its taps so far from the channel's that the eye stays closed once the
phase is right. The decisions then stay random, their errors give the update
no pull back, and Gardner's detector and the hop windows hold a phase that is
already right. Nothing then moves the line towards lock, and the DPLL
therefore restarts the acquisition. A restart count runs in every frame that
keeps its hop window (out of lock, a lock count of zero after the frame's
update and ECHO_CTRL.TRAIN clear), and every other frame and a re-centring
clear it. The frame that completes 2,048 such frames clears the count, and in
the next frame the equalizer's update writes the reset taps instead of the
updated ones. The phase, I, g, the hop window, the MSE and the echo canceller
keep their state, because the phase is right by then. A restart of a line that
was about to lock therefore only delays its lock. While TRAIN is set no
restart is made, and the count starts afresh when TRAIN is cleared.

The count runs after a loss of lock as well as in a first acquisition. The
echo canceller's clear (section 4.2) keeps a count of its own, from the MSE
against 3 x LOCK_THR, and neither count clears the other. While the far end
sends and the MSE stays at or above 3 x LOCK_THR after a loss of lock, the
replica is cleared in the 1,024th frame out of lock and in every 1,024th frame
after it, and the equalizer is restarted in the 2,048th, the frame of the
second clear. Frames with the MSE below 3 x LOCK_THR but not below LOCK_THR
delay the clear and not the restart. A line whose replica and equalizer have
both gone wrong therefore gets both, the reset taps 2,048 frames after the
loss of lock and a cleared replica once the frames far from LOCK_THR lead by
1,024.

The following table gives first acquisitions from random starts of the
reference model (model/acquisition_starts.py), each with its own far-end
phases and payload seed. The flat runs have the plain raised-cosine pulse, no
noise, no echo and nominal rates. The channel runs have the model's default
channel, echo at -35 dB, noise of 0.01 level, and AFE and VCXO offsets drawn
within 30 and 70 ppm. The longest count is the largest restart count that a
line reached before it locked without a restart, and 2,048 lies well above it.

=====================================  ======  ===============  =================  =============
Run                                    Starts  Lines restarted  Latest first lock  Longest count
=====================================  ======  ===============  =================  =============
flat, starts 0 to 8,999                9,000   12               2,331              1,033
channel, starts 100,000 to 100,599     600     8                2,386              1,170
=====================================  ======  ===============  =================  =============

Every line locked, and each restarted line locked after a single restart, from
261 to 334 frames after it. With the restart taken out (option --no-restart),
18 of the 20 restarted lines stay out of lock for 6,000 frames with an MSE of
16,400 to 26,000 at the end, and the other two lock after 2,452 and 3,170
frames. The model tests (tests/test_model.py) check flat start 8,574 exactly.
Its line B stays out of lock through frame 3,000 without the restart, with the
MSE above 16,000 from frame 500, and with it restarts in frame 2,053 and locks
in frame 2,322. Its line A locks in frame 297 without a restart.

The integrator holds out of lock, so while Gardner's detector holds the phase
the mean of Pc is the part of the line's frequency offset that I does not
carry. The DPLL sums the proportional terms while the lock count runs: S = S +
Pc in each frame out of lock whose count is non-zero after the frame's update,
and S = 0 in every other frame out of lock. The frame that gains lock adds the
mean of those 127 frames, S >>> 7, to the integrator. The loop then pulls in:
Pc keeps the limit of T/256 and the integrator steps by up to A0 >> 14, so the
phase holds while the integrator settles. Held to the tracking limit from the
frame of lock, the proportional term would leave up to 6,411 of a 100 ppm
offset uncorrected in every frame and ramp the phase at 25 times the tracking
limit. The pull-in runs in windows of 128 frames from the frame after the
gain, with S cleared at the gain and at the start of each window and S = S +
Pc in each frame. The loop tracks from the frame after a window whose mean,
S >>> 7, lies within -(A0 >> 18) to A0 >> 18. Loss of lock and a re-centring
end tracking and clear S. The echo retrain and the VCXO loop start in the
frame that gains lock (sections 4.2 and 8.2).

The mean of 127 Gardner terms is a noisy estimate of the line's offset. Over
seeds 1 to 13 of the reference model with line A's AFE at +30 ppm against its
far end and the VCXO at -70 ppm, the error of the added frequency on line A
has an rms value of about 2,070 (31 ppm) and reaches -4,178 (seed 2). While
the integrator removes that error, the proportional term must hold the phase
against it. The equalizer adapts on the same slicer error and can take up a
slow phase error itself, and Mueller and Muller's detector, which works on
the equalizer's output, then no longer sees it. The sampling phase would
then ramp against the transmit frame at the rate of the integrator's error,
and the echo replica would fall behind. The DPLL therefore marks the first
512 frames after a gain of lock, up to the frame in which the loop tracks, as
the pull-in phase. In the frames that start in it the
equalizer takes a step 16 times smaller (section 5.1) and the echo retrain's
count holds (section 4.2). A frame starts in the pull-in phase when the loop
is in lock and not tracking after the previous frame's update and fewer than
512 frames have been updated since the gain.

The integrator follows the ratio of the far end's symbol rate to the AFE's
sample rate. The AFE crystals and the far end's clock are taken to lie within
50 ppm of nominal, and line B's far end follows the VCXO, which the VCXO loop
holds to line A's far end. A line's true offset is therefore at most 100 ppm
(6,665 in units of A0), and the integrator is bounded to A0 >> 13 = 8,135
(122 ppm), which leaves 22 ppm for the VCXO's swing while its loop settles.
DPLL_FREQ then reads -32 to 31.

The tracking limit follows from the echo canceller. In tracking, the echo
coefficients have a time constant of about 1,500 frames (section 4.3). A
sustained phase ramp of r T a frame then leaves the replica r x 1,500 T behind.
At the band centre (1/4T) the residual echo is 2 sin(pi phi / 4) of the echo
for a lag of phi T, so a residual of -38 dB allows phi = 0.0078 and r = 5.2e-6.
T/262,144 = 3.8e-6 lies within it. T/256 serves acquisition and the pull-in.
While the loop tracks, the integrator step is held to the same A0 >> 18, so
the ramp that the integrator adds grows by at most T/262,144 a frame.

The limit bounds the ramp that Pc can make, but not the ramp that an
integrator error left after the pull-in makes, which Pc can hold only up to
A0 >> 18. The DPLL therefore watches the sampling phase against the transmit
frame itself. That phase is the occupancy O at the tick, so in lock the DPLL
sums O over windows of 128 frames, in every frame that starts in lock and has
no slip or re-centring. Any other frame drops the window and its reference.
At the tick that closes a window the sum becomes the reference if the line's
retrain runs (STATUS.RETRAIN) or there is no reference. Otherwise, if the sum
lies more than 384 from the reference (a mean of 3/256 of a sample, 0.003 T),
the sum becomes the reference and the echo retrain restarts in that frame, as
at a slip inside a retrain (section 4.2). The replica then follows the moved
phase at the retrain's step.

The equalizer and the DPLL also trade the sampling phase slowly in tracking,
at a rate near the budget's, so the phase-move retrain is not rare. In runs of
the reference model over 4,000 frames (model/echo_phase.py retrains), it
starts every 400 to 1,000 frames at nominal rates, and a line is in retrain in
22% to 31% of frames 1,500 to 4,000 (seeds 1 to 3), and in 10% to 47% at the
offsets of the table below. With the VCXO loop disabled and the VCXO 30 ppm
from far end A (retrains 0 -30 1 --vcxo-off), line A's phase ramps without
end, and its retrain restarts every 256 frames and never ends. A retrain
runs at MU = 13, whose gain on a repeated transmit word lies above 1 (section
4.3), so such a payload during a retrain raises the MSE, which is an open
weakness (design review section 8).

A first lock at the largest offset must keep the replica within that budget.
The following table gives the largest lag of the replica behind the sampling
phase after the first retrain, from a reset of both lines with both AFEs at
+100 or -100 ppm and the VCXO at nominal, in a run of the reference model over
2,400 frames (tests/test_model.py). The replica is taken to follow the phase
as a first-order loop with the canceller's time constant, 385 frames while
the retrain runs and 1,540 frames after it.

========  ===========  ===========  ======================
Offset    Line A lag   Line B lag   Tracking from (A, B)
========  ===========  ===========  ======================
+100 ppm  0.0041 T     0.0026 T     frames 645 and 1,213
-100 ppm  0.0023 T     0.0050 T     frames 1,178 and 1,067
========  ===========  ===========  ======================

Over the far-end phases and payloads of seeds 1 to 20 at both offsets
(model/echo_phase.py lag), the largest lag is 0.0058 T at EQ_TAPS = 8 and 0.0072 T at
EQ_TAPS = 16.

Line B's far end follows the VCXO. While the VCXO loop pulls, line B's own
frequency moves, and the integrator, stepping by 1/256 of the proportional
term, follows a drift of D a frame only with a mean proportional term of about
256 D. Line B therefore tracks once the VCXO's frequency moves by less than
about one unit of A0 a frame, which after a pull of 70 ppm can take thousands
of frames. The line stays in lock meanwhile, with the limits of the pull-in.

The following table gives the pull-in at the offsets of the testbench's offsets
run, where the AFEs lie 30 ppm from line A's far end and the VCXO 70 ppm from
it. Frames are counted from lock. The model runs start from a reset of both
lines and last 2,600 frames (2,400 for seed 1), and tests/test_model.py checks
line A's frames of seed 9 exactly. The lag is the largest lag of the replica
after the first retrain, as in the table above.

=====================  ============  ===============  ============  ============  ==========  ==========
Offsets (AFE, VCXO)    Run           Added frequency  Line A        Line B        Line A lag  Line B lag
                                     error, line A    tracks after  tracks after
=====================  ============  ===============  ============  ============  ==========  ==========
+30 ppm, -70 ppm       model seed 1  -23              768 frames    384 frames    0.0030 T    0.0095 T
+30 ppm, -70 ppm       model seed 9  -2,267           640 frames    1,280 frames  0.0045 T    0.0037 T
-30 ppm, +70 ppm       model seed 9  +1,812           128 frames    640 frames    0.0103 T    0.0035 T
=====================  ============  ===============  ============  ============  ==========  ==========

At these offsets the lag can exceed the budget of 0.0078 T, because the
VCXO's pull of 70 ppm moves line A's sampling phase against the transmit frame
while the VCXO loop settles, and line B's far end moves with the VCXO. With
the VCXO at nominal and line A's AFE at +30 ppm (seed 1, 1,600 frames) the
lags are 0.0013 T and 0.0026 T.


4. Echo canceller
=================

4.1 Engines and SRAM words
--------------------------

The echo canceller spans 160 symbols at T/2. SRAM ph0 serves sample s0 and
SRAM ph1 sample s1, each through its own engine. Word k holds the coefficient
c[k] in bits 31:10 (signed, 7 fraction bits in sample LSBs per unit of x) and a
transmit word x in bits 9:0 (signed Q5.5, the precoder's output). Words 0 to
159 carry coefficients. Words 160 to 163 carry only the older end of the
transmit history (their coefficient field is always zero), and words 164 to
255 are never used.

In frame n the engine reads word k on port A in cycle k + 1 (k = 0..163) and
writes word k (k = 0..163) on port B at most 6 cycles after the read of word
min(k + 4, 163). The read and the write of one word never meet in one cycle. The x that
pairs with c[k] in this frame is ::

    xcur[0] = x_new                  (the precoder word of frame n-1)
    xcur[k] = xold[k-1]              (k >= 1, the x read from word k-1)

and the replica and echo-cancelled sample are ::

    r = sat16((sum over k = 0..159 of c[k] * xcur[k]) >>> 12)     (40-bit sum)
    z = sat16(s - r)

Word k is written back as {c'[k], xcur[k]}, so x moves one word along each
frame. The x read from word 163 leaves the history, and the last three such
words are held in registers as xcur[165..167] for the lag sums of section
4.2. Those sums take the x of the pass and the held words in cycles 7 to 171,
after the pass has reported done, and the corrections that use them are
formed in cycles 6 to 18 of the next pass.

4.2 Update error
----------------

The echo-cancelled samples still hold the whole far-end signal, which is far
stronger than the echo. An update driven by z alone converges only to about
-13 dB at any usable step size, so the update error has the far-end signal
removed first, from the slicer's decisions.

When the slicer decides symbol q in frame m, its on-time sample is z1 of frame
m-3 (section 5.1), and the pair of frame m-4 holds the on-time sample of
symbol q-1 (z1) and the sample half a symbol before it (z0), which lies
between symbols q-2 and q-1 and so also carries symbol q through the pulse's
tail. The error is therefore formed for the pair of frame m-4, where every
symbol that reaches both samples has been decided. For each phase p the
canceller keeps a four-tap far-end estimate f_p[j] (signed 16-bit, sample LSBs
per level) over the extended decisions d[q-j]::

    est_p = sum over j = 0..3 of f_p[j] * d[q - j]
    e_p   = sat16(z_p(m-4) - est_p)
    f_p'[j] = sat16(f_p[j] + ((e_p * d[q - j] + 2^(FE_MU-1)) >>> FE_MU))

with FE_MU = 10, which keeps the estimate's loop gain (4 x 85 / 2^FE_MU = 0.33)
well inside its stability bound of 2. The estimate is updated in every frame
with a decision, in lock or not, except while ECHO_CTRL.TRAIN is set. After a
reset of the line f_1 = {0, 1024, 0, 0} and f_0 = {0, 512, 512, 0}, which
match an undistorted pulse, and every decision before the first is taken as 0.
e_p is the error of frame m-4 and drives the coefficient update of the pass in
frame m+1, five frames after the samples.

By then the passes of frames m-4 to m have updated the coefficients, and the
replica at the samples of frame m-4 has moved with them. An error taken
without that move makes a loop that corrects five frames late, which a
repeated transmit word drives unstable (section 4.3). The pass of frame m
therefore forms ::

    R[l]   = sum over i = 3..162 of xcur[i] * xcur[i + l]                        (l = 1..5)
    corr_p = sum over l = 1..5 of (u_p[l] * (R[l] >>> 8) + 2^(MU[l]+3)) >>> (MU[l] + 4)
    e'_p   = sat16(e_p - corr_p)

where R[l] is taken over the history of the pass of frame m-1, u_p[l] and
MU[l] are the error and the shift of the update made by the pass of frame
m+1-l, and u_p[l] = 0 where that pass made no update. R[l] pairs the history
of frame m-4 with that of frame m-4-l, so corr_p is the move of the replica at
the samples of frame m-4, within the rounding of each tap's update, and e'_p
is the error that the coefficients of frame m+1 leave there. The x that c[k]
paired with in frame m-4 is the x read from word k + 4 in frame m+1
(xold[k+4]), so ::

    c'[k] = sat22(c[k] + ((e'_p * xold[k+4] + 2^(MU-1)) >>> MU))     (k = 0..159)

with rounding to nearest, because a floor biases every coefficient by half a
step each frame. With MU = 0 no rounding term is added, and the same holds for
FE_MU and FSE_MU. MU is ECHO_STEP's retrain shift during a retrain in lock and
while ECHO_CTRL.TRAIN is set, and its tracking shift otherwise.

Decisions are random while the eye is closed, and an update driven by them
builds a replica as strong as the far-end signal. The MSE shows whether they
are sound, and the pass of a frame updates the coefficients in these cases:

* in lock;
* out of lock, while the MSE of the frame before is below 3 x LOCK_THR,
  except within 128 frames of a reset of the line or of a re-centring;
* while ECHO_CTRL.TRAIN is set.

Below 3 x LOCK_THR (0.43 level rms at the default) the decisions are nearly
all right, and the misadjustment at the tracking shift, 0.05 of the error's
power (section 4.3), stays below 0.15 x LOCK_THR. The MSE follows the
decisions with a time constant of 64 frames. After a reset it starts from
zero, and after a re-centring it holds its value from lock, so for about 90
frames it reads low while the decisions are random, and the 128 frames cover
that. Out of lock these updates repair a replica that went wrong while the line
was in lock, or one that TRAIN fitted at another phase and the re-phase has
moved to the new one (section 4.5), until the MSE falls
below LOCK_THR and the line locks again.

A replica that keeps the decisions random cannot be repaired that way, and
the MSE of such a line still dips below 3 x LOCK_THR from time to time. Out
of lock with TRAIN clear, a count therefore rises by one in each frame whose
MSE is at or above 3 x LOCK_THR and falls by one, down to zero, in each frame
below it. When it reaches 1,024, the pass of that frame writes zero to every
coefficient and keeps the transmit history, the five frames after it make no
update, and the count starts again from zero. A line whose MSE lies mostly
below the threshold keeps its replica.

Lock and TRAIN hold the count at zero, and it stays at zero from the frame in
which TRAIN is cleared until the line next gains lock. A line that needs TRAIN
(below) keeps the MSE above 3 x LOCK_THR until the trained replica, re-phased
to the far end's phase (section 4.5), has brought it into lock, which takes a
few hundred frames. Without that replica it cannot lock at
all. A replica that TRAIN itself spoils, for example with
the far end sending, is therefore kept until the next lock, and such a line
needs TRAIN again or a reset of the line. The count also holds, neither rising nor falling, in
every frame in which the line is silent. The canceller keeps a level of z1 ::

    Z = Z + abs(z1) - (Z >>> 6)        (22-bit unsigned, after each pass, 0 after a reset)

and the line is silent while Z >>> 6 lies below 1,024, one level. A far end
that sends gives about eight levels, and a silent one leaves only the residual
echo and the noise. A silent frame carries no far-end signal by which to judge
the replica, and the MSE is no guide to silence, because the equalizer adapts
on the noise and brings the MSE of a silent line down towards that of random
decisions. Like the update gate, the count takes the lock state, the MSE and
the level after the frame before.

A retrain runs for RETRAIN_LEN x 16 frames from each frame in which lock is
gained, and its count holds in the frames that start in the DPLL's pull-in
phase (section 3.5), so that it ends RETRAIN_LEN x 16 frames after that phase.
A slip or a re-centring inside a retrain, and a phase move that the DPLL sees
outside one (section 3.5), restart its count, and the frame of the restart
counts as the first of the new retrain even in the pull-in phase. A pass takes
its update gate in cycle 5, before the frame's decision, so it follows the
lock state and the MSE of the frame before. The pass of the frame that gains
lock is therefore judged as out of lock, the pass of the frame that loses lock
still updates as in lock, and the retrain's passes are those from the gain to
RETRAIN_LEN x 16 frames after the pull-in phase. No update is made in a frame
whose error is not valid: before the first decision, in a slip frame, and for
the five frames after a slip or a re-centring, whose errors belong to the old
alignment.

An echo that keeps the MSE at or above 3 x LOCK_THR leaves the canceller
without sound decisions, so the line never locks. For such a line the
canceller is trained first, during activation while the far end is silent:
while ECHO_CTRL.TRAIN is set, every frame updates with e_p = z_p(m-4),
corrected as above, and the retrain shift, whatever the lock state, and the
far-end estimate is not updated.

The replica fits the echo only near the phase at which it was trained, and when
the far end starts the DPLL moves the phase to the far end's, by up to about
0.7 symbol with a hop. Left at the trained phase, the replica would then keep
an echo above about -24 dB from being cancelled, and the MSE above 3 x
LOCK_THR. The canceller therefore re-phases the replica to the DPLL's phase
(section 4.5) as soon as the phase holds still, the MSE falls below 3 x
LOCK_THR, and the updates take over.

The following table gives the frames from the end of TRAIN to lock in runs of
the reference model (model/echo_faults.py phase, seed 1, TRAIN from frame 0
for 830 frames or, with --port, from frame 13 for 700 frames). Each row covers
eight echo delays T/8 apart, or four with --eq-taps 16. Echo levels are in dB
of the far-end signal's power, because the largest tap that gives a level
depends on the path (0.041 of the word is -22.6 dB at the word spacing and
-23.8 dB on the table's path).

=====================  ==================  =================  ================  ==============
Echo                   Levels              Far end A          Move after TRAIN  Frames to lock
=====================  ==================  =================  ================  ==============
table's path           -22.1 dB, -24.0 dB  0.20, 0.30, 0.41   0.48 to 0.69      387 to 530
word spacing (--port)  -22.1 dB, -24.0 dB  0.28 to 0.48       0.50 to 0.71      364 to 595
table's path, EQ 16    -22.1 dB, -24.0 dB  0.20, 0.30, 0.41   0.48 to 0.69      389 to 544
table's path, delay 0  -20 to -16 dB       -0.26              0.03              379 to 462
table's path, delay 0  -20 to -16 dB       0.30, 0.41         0.59 to 0.70      434 to 752
table's path, delay 0  -12 dB              -0.26, 0.30, 0.41  0.04 to 0.60      1,189 to 1,932
=====================  ==================  =================  ================  ==============

A move is given in symbols from the trained phase. In four runs, three at
-22.1 dB and one at -12 dB, a hop took the phase to -0.29 or -0.30 symbol
instead, and those lines locked after 529 to 1,932 frames. At -10 dB the line does not lock in 4,000 frames at the
trained phase, so -12 dB is about the strongest echo that TRAIN fits well
enough for lock. Before the re-phase, an echo of -22.1 dB with far end A at
0.30 or 0.41 kept the line out of lock for the 3,000 frames of the run.
TRAIN needs the other line's far end to be sending, because the transmitter
sends that line's payload. With both far ends silent it sends a few low
levels, TRAIN then fits almost none of the echo, and the line does not lock
at any phase (review row L1).

The recovery out of lock is given in the following table, from runs of the
reference model with no echo path and noise of 8 LSB rms unless stated, for
seeds 1 to 4 (model/echo_faults.py). In the TRAIN rows far end A starts at the
model's default phase, 0.58 to 0.59 symbol from the phase at which line A's
replica was trained (model/echo_faults.py phase, far-end phase 0.30).

================  ============================================================
Frames to lock    Case
================  ============================================================
448 to 1,110      60 framing disturbances in 300 frames, each losing one or two
                  receive words on a random line, then clean input, counted
                  from the end of the disturbances on both lines
1,077 to 1,241    TRAIN for 830 frames with both far ends silent and an echo
                  path of 0, 0.3, 1.0, 0.6, -0.2, 0.1, 0.05 at -27 dB (largest
                  tap 0.028 of the word), then the far ends started, counted
                  from the end of TRAIN
387 and 421       TRAIN for 830 frames on line A with the same path at -24 dB,
                  which keeps the MSE above 3 x LOCK_THR without a replica,
                  far end B sending throughout and far end A from the end of
                  TRAIN, seeds 1 and 2, counted from the end of TRAIN
366               The same with far end A started 1,200 frames after the end
                  of TRAIN, seed 1, counted from its start
320               The first of these, seed 1, with far end A silent for 1,500
                  frames from 1,000 frames after lock, counted from the end of
                  the silence
================  ============================================================

None of the runs at -24 dB clears the replica. In the last, line A loses lock
145 frames into the silence, and its z1 level (Z >>> 6) reads 8,591 before
the silence and 239 to 660 from its 200th frame on.

A replica that has diverged is dropped by the clear. With every coefficient
of line B set to 1,792 for s0 and -1,100 for s1 30 frames after lock, the
common mode that a diverging update builds on a repeated word, line B loses
lock 134 to 215 frames later and locks again 1,377, 1,352, 2,316 and 1,468
frames after that in seeds 1 to 4 (model/echo_faults.py). In seeds 1, 2 and 4
one clear, made 1,054 to 1,212 frames after the loss of lock, is enough. In
seed 3 the clear made after 1,024 frames leaves the decisions random, and the
line locks 268 frames after the acquisition restart (section 3.5), which sets
the equalizer's reset taps 2,048 frames after the loss of lock. Without the
restart (model/echo_faults.py diverged --no-restart) seed 3 stays out of lock
to the end of the run of 5,000 frames, with its replica cleared every 1,024
frames, because the canceller does not restore the equalizer.

4.3 Step sizes
--------------

One step of a coefficient, in true units, is 2^-MU / 4 times e times x. Along
each eigenvector of the correlation matrix of the 160-word history, the update
moves the replica by lambda x 2^-MU / 4 of the error a frame, where lambda is
the eigenvalue. With x uniform over -16..16 (power 85) every eigenvalue lies
near 85, so the tracking default MU = 15 gives a time constant of about 1/(85
x 2^-15 / 4) = 1,540 frames with a misadjustment of 0.05 of the error's power,
and the retrain default MU = 13 about 385 frames with a misadjustment of 0.2.
The far-end signal is removed from e, so the step's misadjustment noise scales
with the residual echo and the line noise rather than with the far-end signal.
A retrain lasts RETRAIN_LEN x 16 frames after the DPLL's pull-in phase.

A payload that repeats one word, or that makes x periodic, gathers the
history's power into a few eigenvalues, the largest up to 160 times the power
of x. A repeated x = -480 (-15, payload 0 with zero PRECODER registers)
gives 36,000, and x = -512 (-16), which a nonzero PRECODER can give, 40,960.
An update with an error five frames old is stable only below a gain of 2 sin(pi/22) =
0.285 a frame, which MU = 13 exceeds with 1.25 and MU = 15 with 0.31 at
x = -512. The correction of section 4.2 removes the delay, and the loop is
then stable for gains below 2, and it does not overshoot for gains up to 1. The largest
gain, 40,960 x 2^-MU / 4, is 1.25 at MU = 13, so both shifts must be at least
13. A shift of 12 gives 2.5, which diverges on such a payload.

The following table gives line B with a repeated or periodic transmit word in
runs of the reference model (model/echo_faults.py). Both lines are in lock
with no echo path and noise of 8 LSB rms, and the case starts 30 frames
after the later lock, while line B's retrain runs at MU = 13.

======  =============  =======  ========  ================================================
Seeds   Frames out of  Largest  Largest   Transmit word of line B
        lock (of 700)  MSE      replica
======  =============  =======  ========  ================================================
1 to 4  0              949      819       line A held in reset for 100 frames
1 to 4  0              2,553    1,152     payload 0 from far end A (x = -480)
1       0              378      351       payload 5 repeated
1       0              1,500    827       payload 0, 7 repeated
1       0              928      961       payload 0, 0, 7, 7 repeated
1       0              638      694       payload 0, PRECODER 160, -90, 40, -20, 10, -6, 3, -1
1       0              379      539       payload 3, 4, 1 repeated, PRECODER p[1] = -256
======  =============  =======  ========  ================================================

The case starts inside line B's pull-in phase (section 3.5), so its retrain
at MU = 13 runs through the pull-in and the 256 frames after it, and its
equalizer takes the smaller step. On payload 0 the MSE therefore rises to
about 2,500, against about 1,750 with a retrain of 256 frames from the gain,
and stays below LOCK_THR.

4.4 Slips and clearing
----------------------

In a forward-slip frame every coefficient moves down one tap
(c[k] <- c[k+1], c[159] <- 0); in a back-slip frame up one tap
(c[k] <- c[k-1], c[0] <- 0). No update is made in a slip frame, and x moves as
in every frame. The far-end estimate is kept. A slip keeps the sampling phase
against the transmit frame, so it needs no retrain.

A re-centring moves the sampling phase by an arbitrary fraction of a sample.
It clears lock, so the updates in lock stop, out of lock none is made for 128
frames (section 4.2), and a retrain runs from the relock.

After rst_n and after a reset of the line, the engines write zero to words 0
to 163 of both SRAMs (164 cycles), and the ring writes zero to all 256 of its
words (256 cycles), and the line ignores frame ticks until both passes have
ended. A reset in mid-pass restarts them. The held history words, the lag
sums and the errors of the last five updates are cleared by the reset. The
replica and every sample the interpolator can read are therefore defined
after every reset; without the ring's pass, the first frames after a reset
would read words that were never written.

The ring pops nothing during its pass, so samples that arrive meanwhile wait
in the receive FIFO. When the pass ends they are popped and dropped, without
being counted, until the FIFO first runs empty. Counted, they would arrive as
a burst just after the first re-centring and slip the line forward.

4.5 Replica phase
-----------------

The replica fits the echo at the sampling phase of the passes that updated
it. Out of lock no update is made while the MSE is at or above 3 x LOCK_THR
(section 4.2), and the DPLL can then move the phase far from the replica, as
it does when the far end starts after TRAIN. The canceller therefore keeps
the occupancy O_R at which the replica fits, in Q8.8 samples like O, and
from TRAIN to the next lock re-phases the coefficients once the DPLL has
moved away from O_R and holds still. O_R is taken in cycle 5 of every pass,
as the following table gives.

=========================================================  ====================================
Frame                                                      O_R after the frame
=========================================================  ====================================
Reset                                                      none
Re-centring                                                none
Forward slip / back slip                                   O_R - 1,017 / O_R + 1,017
Update gate open and no hold (a pass that may update)      O of the frame
Re-phase                                                   O_R - S
Any other                                                  unchanged
=========================================================  ====================================

A slip moves the coefficients by one tap (section 4.4) and the phase by one
symbol, 1,017 in Q8.8 samples, so the replica keeps its fit. A re-centring
follows a reset or a break in the sample stream and moves the phase by an
arbitrary fraction of a sample, after which O no longer tells where the
replica fits.

Every 32nd frame closes a window, counted from the reset, the last slip and
the last re-centring, and its O becomes the mark M of the next window. A
slip or a re-centring drops M. The pass of a closing frame re-phases the
replica when all of the following hold:

* the replica is TRAIN's: ECHO_CTRL.TRAIN is set in this pass, or was set
  in an earlier pass and no pass since has been taken in lock;
* the update gate is closed or a hold is running (no update may be made);
* the frame makes no slip, re-centring or clear;
* O_R and M are both set;
* abs(O - M) < 32, so the phase has held within 1/8 sample for 32 frames;
* abs(O_R - O) >= 64, a quarter of a sample.

The shift and its parts in T/2 (1.986 samples) are ::

    S = clamp(O_R - O, 1008)              (Q8.8 samples, taken in cycle 1)
    D = (S * 129) >>> 8                   (1/256 of T/2, taken in cycle 2)
    n = D >>> 8                           (-2 .. 1)
    f = D & 255
    w = (f * (256 - f)) >>> 6             (taken in cycle 3)

T/2 is 1.9862 samples, and 129/256 lies within 0.1% of its inverse. With
h[2k + p] = c_p[k] for k = 0..159 and h = 0 elsewhere, and for each word k
and phase p ::

    a, b, c, d = h[2k+p+n-1], h[2k+p+n], h[2k+p+n+1], h[2k+p+n+2]
    c_p'[k] = sat22(b + ((16 * f * (c - b) + w * ((b + c) - (a + d)) + 2048) >>> 12))

the pass writes c_p'[k] to word k of SRAM ph<p> in place of the update.
This is the linear step b + f (c - b) / 256 with f (1 - f) / 4 of the
bend of the four neighbours added, which for a raised-cosine echo comes
within 1 dB of a cubic Lagrange step. Whole T/2 steps move the taps
exactly, as a hop does, and only the fraction is interpolated. A move beyond
the clamp of 3.94 samples is completed by the next window. The replica of the
re-phase frame is formed from the old coefficients, x moves as in every
frame, and the frame and the five after it make no update. The pass
selects words k-2 to k+1 of both SRAMs in cycle k + 4, from the engines'
coefficient delay and the SRAM read registers, and holds them in staging
registers. Word k+2 of ph0 reaches its read register only in cycle k + 5
and joins them there. The step and the bend are formed in cycle k + 5, the
products in cycle k + 6 and their sum in cycle k + 7, and word k is written
in cycle k + 8, one cycle later than an update pass. Its last write falls in
cycle 171, and its frame is 172 cycles long (section 2.2).

Elsewhere out of lock the replica was last updated in lock, and the clear
(section 4.2) drops one that no longer fits. Updates in lock on disturbed
samples can also build a replica that fits nothing, and moving it delays the
relock. In the model's framing disturbances of section 4.2, seed 4, a
re-phase out of every loss of lock took line A 1,960 frames to lock instead
of 864.

A silent far end after TRAIN gives the DPLL no timing, and its hop windows and Gardner's
detector then move the phase at random. The replica follows those moves as
well, mostly by whole T/2 steps. In the model run of section 4.2 with far end
A starting 1,200 frames after TRAIN, the silence made six re-phases, each of about
one T/2 after a hop, and the line locked 366 frames after the far end
started.

5. Equalizer, slicer and decoder
================================

5.1 Equalizer
-------------

The delay line holds EQ_TAPS echo-cancelled samples, newest first. Each frame
it shifts by two: s[i] <- s[i-2], s[1] <- z0, s[0] <- z1 of the previous
frame. Tap 4 then holds the on-time sample of an earlier symbol (the cursor).
The taps w[i] are signed 16-bit Q2.14; after a reset of the line w[4] = 16384
and all others 0. The update of a restart frame (section 3.5) writes these
reset taps instead of the updated ones. The output is ::

    y = sat18((sum over i of w[i] * s[i]) >>> 14)        (Q6.10 levels)

and after the slicer the taps are updated with its error e, by rounding to
nearest::

    w'[i] = sat16(w[i] - ((e * s[i] + 2^(FSE_MU-1)) >>> FSE_MU))

One multiplier serves the filter and one the update, for all taps. FSE_MU is
taken with the error at the start of the update pass, so one pass uses one
step size. In a frame that starts in the DPLL's pull-in phase (section 3.5)
the pass takes FSE_MU + 4, at most 31, in its place, so that the equalizer
takes up the phase error far more slowly than the loop removes it.

5.2 Slicer
----------

The slicer gives the extended decision d = 2 floor(y / 2048) + 1 (an odd
integer, 8-bit signed), the error e = y - 1024 d (Q.10, -1024..1023) and the
modulo decision dm = ((d + 16) mod 32) - 16. The mean square error is kept in a
23-bit accumulator so that small errors are not lost::

    sq  = (e * e) >>> 4                      (Q.16 levels squared)
    acc = acc + sq - (acc >>> 6)
    MSE = min(65535, acc >>> 6)              (Q.16 levels squared)

Random decisions give about 21,800 (1/3 level squared), and decisions hold well
below 4,096 (0.25 level rms), the default LOCK_THR.

5.3 Trellis code and decoder
----------------------------

A symbol carries three payload bits b2 b1 b0. The encoder has 16 states
S = {u[n-1], u[n-2], u[n-3], u[n-4]} (bit 3 first). With u = b0::

    y1 = u
    y0 = u ^ S[3] ^ S[1] ^ S[0]
    S' = {u, S[3], S[2], S[1]}
    label L = {b2, b1, y1, y0},  level v = 2 L - 15

The subset j = 2 y1 + y0 holds the levels 8 m + 2 j - 15, m = 0..3, so points
of one subset lie 8 apart and the received value can be judged modulo 8 for
the branch metric. For each subset, with ym = y reduced modulo 32768 into
-16384..16383::

    t   = ym - (2 j - 15) * 1024, reduced modulo 8192 into -4096..4095
    bm  = (|t| >> 5)^2                        (15 bits)
    m   = index of the nearest point, ((ym - t) / 1024 + 15 - 2 j) / 8 mod 4

The decoder keeps 16 path metrics (18 bits, normalized by subtracting the
smallest each symbol). A state {u, a, b, c} has predecessors {a, b, c, 0} and
{a, b, c, 1}; the one with the smaller sum wins, the 0 predecessor on a tie,
and its last bit is the state's decision. After each symbol n the decoder
traces back from the best state (smallest metric, lowest index on a tie)
through the decisions of symbols n down to n-19, which gives the state after
symbol n-20; its bit 3 is u of symbol n-20. b2 b1 are the m stored for that
symbol and the subset of the traced branch. The payload symbol of symbol n-20
is {b2, b1, b0 = u}.

6. Transmit path
================

6.1 Transmitter
---------------

In every frame the transmitter takes the payload symbol that the other line's
decoder gave in the previous frame (zero when the other decoder gave none in
that frame, or gave it while this line was in reset), encodes it as in
section 5.3 and precodes it::

    x[n] = (v * 32 - sum over k = 1..8 of ((p[k] * x[n-k]) >>> 8)) mod 1024

as a 10-bit two's complement word, which wraps the value modulo 32 into
-16..16 (Q5.5). p[k] are the PRECODER registers (signed 12-bit, Q3.8), zero
after reset. The word goes to the transmit FIFO and to both echo engines.

6.2 AFE transmit port
---------------------

The port counts tx_clk 0 to 63 in each symbol, in step with the tick
generator. At count 32 it pops one word from the FIFO (zero when the FIFO is
empty, which sets the underrun event). The shaping filter is a 32-tap raised
cosine (roll-off 0.5) at 8 samples a symbol, in 8 phases of 4 taps. At phase q
(0..7) of symbol j the output is ::

    out = sat16((sum over m = 0..3 of h[8 m + q] * x[j - m]) >>> 9)

with h (Q1.14)::

    0, -415, -944, -1503, -1967, -2186, -2007, -1303,
    0, 1899, 4301, 7028, 9834, 12431, 14536, 15908,
    16384, 15908, 14536, 12431, 9834, 7028, 4301, 1899,
    0, -1303, -2007, -2186, -1967, -1503, -944, 0

so a symbol's peak (h[16]) is 1024 v at phase 0, two symbols after its word
entered, and the filter has no intersymbol interference at the peaks. The
serializer sends each output word as the receive word is framed (lane 0 bits
15 to 8, lane 1 bits 7 to 0, MSB first, frame high in the first bit), one bit
each tx_clk, launched on the rising edge of tx_clk by registers next to the
pads. The forwarded clock txa_clk (txb_clk) is tx_clk inverted, through a delay
cell matched to the launch register's clock-to-output, so each lane changes
near the forwarded clock's falling edge.

7. Clocks, crossings and resets
===============================

7.1 Clocks
----------

=======================  ================  ==========  ========================================
Clock                    Source            Period      Reaches
=======================  ================  ==========  ========================================
core_clk                 south pad         7.5 ns      DSP units, controller, SRAMs
rxa_clk, rxb_clk         west, east pads   10.1725 ns  own receive port up to its FIFO write
tx_clk                   south pad (VCXO)  20.206 ns   both transmit ports, tick generator
txa_clk, txb_clk         output ports      20.206 ns   forwarded clocks, inverted tx_clk
spi_sck                  south pad         50 ns       SPI shift register and holding registers
=======================  ================  ==========  ========================================

Insertion delay from each pad is at most 3.5 ns. Skew is at most 0.6 ns on
core_clk and 0.5 ns on every other clock.

Synthesis gates the core_clk registers of the DSP units and the controller:
every group of at least 8 register bits that share an enable gets one
sg13g2_slgcp_1, as the equalizer's own gates are built. A smaller group, and
every register of the ports, FIFOs, synchronizers, SPI shift side and clock
and reset unit, keeps its enable as logic.

7.2 Crossings
-------------

==================  ============  ========================================  =============================================
From                To            Data                                      Scheme
==================  ============  ========================================  =============================================
rxa_clk, rxb_clk    core_clk      decimated samples                         asynchronous FIFO, Gray pointers, depth 8
core_clk            tx_clk        precoder words, one a symbol              asynchronous FIFO, Gray pointers, depth 8
tx_clk              core_clk      frame tick                                toggle and two-flop synchronizer
spi_sck             core_clk      address, write data, request              held data, qualified by a synchronized toggle
core_clk            spi_sck       read data                                 held data, qualified by the returned toggle
rx, tx events       core_clk      receive overflow, transmit underrun       toggle and two-flop synchronizer
rst_n, soft resets  every domain  reset                                     asynchronous assertion, synchronized release
==================  ============  ========================================  =============================================

A FIFO whose other side is in reset is held empty: each side's pointers are
reset by its own reset or by the other side's, brought in through a reset
synchronizer.

7.3 Resets
----------

The pad reset rst_n resets every domain. Each soft reset is a bit of the RESET
register and holds its domain in reset while the bit is one. The following
table gives what each reset does and its minimum length.

==============  ===============================================  ==============================================================  =============
Reset           Domain                                           Effect                                                          Minimum
==============  ===============================================  ==============================================================  =============
rst_n           all                                              every register, then the clearing passes                        1 us
LINE_A, LINE_B  core_clk part of the line                        ring and echo (then their clearing passes), DPLL,               16 core_clk
                                                                 equalizer, decoder, transmitter; receive FIFO read side
                                                                 held empty
RX_A, RX_B      the receive port                                 capture, framing, CIC, FIFO write side; read side held empty    16 core_clk
TX              both transmit ports and the tick counter         FIFO read side, shaping, serializer; lanes held low             16 core_clk
==============  ===============================================  ==============================================================  =============

Each minimum covers three cycles of the slowest clock that the reset must
clear through its synchronizers. A soft reset is set and released by SPI
writes, which take at least 24 spi_sck periods (1.2 us), so every soft reset
meets its minimum. The frame-tick toggle is reset by rst_n alone, so that a
transmit-port reset makes no false tick, and the core ignores the tick
synchronizer while the TX reset is asserted and for three cycles after it.
After a receive-port reset, line A's VCXO loop is frozen (section 8.2).

The SPI domain has no free-running clock. Its logic is reset asynchronously by
rst_n, and its bit counter by spi_cs_n high; the spi_cs_n reset is gated off by
test_mode so that scan can shift through those registers.

No port accepts a transfer while the logic behind it is in reset: the receive
port drops words, the transmit port sends zeros with the frame strobe low, and
the SPI slave ignores a transaction started while rst_n is low.

The serializer takes its reset asynchronously, so a TX reset or rst_n cuts the
transmit word that is on the lanes when it asserts (Arneb-SRU Interface,
section 2.2). A cut phase-0 word taken as whole would give the AFE a false
level.

7.4 Modes
---------

In ``func``, test_mode and scan_en are held at 0. In ``shift``, test_mode and
scan_en are held at 1, every register is clocked from the core_clk pad at
25 MHz through the test clock muxes, and the reset synchronizers are bypassed.
Every register but a synchronizer's first stage is a scan flop, and scan_en
holds every clock gate open. Four chains run from scan_in[3:0] to
scan_out[3:0], ordered by location, with a lockup latch wherever a chain
passes from one functional clock tree to another.
The tester drives scan_in, spi_mosi, spi_cs_n and the test controls, and
strobes scan_out and the other outputs, within 16 ns (40% of the period) of
the core_clk edge at the pin. It holds rst_n high and the AFE receive lanes
and frame strobes low while it shifts.

8. Controller
=============

8.1 Frame control
-----------------

The tick synchronizer's output starts a frame in both lines (section 2.2). The
controller measures each frame and keeps FRAME_MAX.

8.2 VCXO loop
-------------

The loop holds line A's occupancy at a target that starts where the occupancy
stands when the loop starts (the first frame of line A's lock) and then moves
towards 8.0 samples by 1/256 sample every 256 frames. Starting at the measured
occupancy avoids a step of the VCXO when the loop closes, which line B, whose
far end follows our transmit clock, would have to follow. Moving the target no
faster than 3.8e-6 T a frame keeps line A's sampling phase against the
transmit frame within the echo canceller's tracking limit (section 3.5).

When line A slips, the target moves with the occupancy by one symbol (down by
1017 for a forward slip, up by 1017 for a back slip) in the slip's tick, and
that tick's error drives neither the integrator nor the proportional term,
which is zero in that step, so a slip does not pull the VCXO.

The error is ev = O - target (Q8.8). With KP and KI from VCXO_CFG::

    pterm = clamp(ev <<< KP, -32768, 32767)
    IV    = clamp(IV + (ev <<< KI), -2^23, 2^23 - 1)       (8 fraction bits)
    u     = clamp(32768 + (IV >>> 8) + pterm, 0, 65535)

The loop steps when line A's frame ends, and u takes its new value three core
cycles later. A frame that a reset of line A cuts short makes no step.

The integrator's clamp keeps it from winding up while u is at a rail. A
first-order density modulator at core_clk, acc = acc + u (16 bits), drives
vcxo_ctrl with its carry. A higher density raises the VCXO frequency, which
empties the ring faster, so a positive error raises u. The loop gain is set by
the VCXO pull: at +/-100 ppm over the density range, one unit of u moves the
occupancy by 3.1e-6 LSB a frame. The defaults KP = 10 and KI = 8 then give a
natural frequency of 1.8e-3 rad a frame with a damping of about 0.9, and a
100 ppm frequency step moves the occupancy by at most about 0.22 sample, well
inside the slip window. That excursion also moves line A's sampling phase
against the transmit frame by up to 0.055 T, far beyond the echo canceller's
budget of 0.0078 T, so a first lock that needs a large pull of the VCXO
leaves the replica behind on both lines (section 3.5). The loop is enabled by VCXO_CFG; disabled, u is 32768.
While line A is in reset, and from a loss of lock until its DPLL reports lock
again, the modulator input is 32768 + (IV >>> 8), without the proportional
term, which would otherwise hold a single frame's error.

On a reset of receive port A, a missing sample on line A or a re-centring of
line A (other than the one that follows a reset of line A itself, while the
loop is already held), the PI filter freezes at once and the modulator is driven from the
integrator value saved at least 64 frames earlier (a value saved every 64
loop steps, and the one before it kept, with the steps counted from rst_n over
every frame in which the loop steps, and not restarted when the loop starts
again at a new lock), until line A's DPLL reports lock again in a frame with no fault.
Decisions lag the samples by several frames, so a value from before the fault
is used, not one that the fault has already moved.

The board turns vcxo_ctrl into the VCXO's control voltage with a passive
second-order RC ladder. R1 runs from the pin to C1, and R2 from C1 to C2,
which sits at the VCXO's control input. The stream swings from 0 to IOVDD
(3.3 V, the output cell's high level in the kit's pad Liberty), so the pull
of +/-100 ppm over the density range is a VCXO gain of 60.6 ppm/V, and one
LSB of u is 0.0031 ppm. The specification gives no input impedance or
modulation bandwidth for the VCXO, and at least 100 kohm and 50 kHz are
assumed. The ladder and that load divide the voltage by 0.969, which scales
the loop gain by the same factor and limits the pull to -100 to +93.8 ppm.

Without the filter the loop crosses over at 408 Hz with a phase margin of
73.3 degrees, counting the frame that u takes to reach the VCXO. The filter
and the VCXO's own bandwidth may take at most 5 degrees of that margin, less
than a single pole at ten times the crossover frequency would take.

The filter's output carries the modulator's quantization noise. The stream
never runs more than one pulse ahead of or behind its mean, and the largest
ripple of the sweep below is one lone pulse (IOVDD for one core cycle) through
the filter, at either end of u's range. Near the middle of the range the
pattern's phase moves by half a pulse, and the ripple is half as large. The
ripple falls as the filter's time constants grow and the lag at crossover
rises with them, so one is traded against the other. At the same lag a single
RC leaves 0.91 mV both at the ends and at mid-scale, against 0.71 mV and 0.35
mV for the ladder below.

The ripple must stay within the four lowest bits of u (16 LSB, 0.049 ppm).
That is 1/64 of the step that one LSB of occupancy makes through the
proportional term (3.1 ppm), and 1/78 of the 3.8 ppm that a DPLL like line
B's follows in tracking (T/262,144 a frame). Whatever the filter, one pulse
moves the VCXO's phase by only 1.5 ps (1.1e-6 T).

At the bench's offsets (VCXO at -50 or +50 ppm, line A's far end at +20 or
-20 ppm) the loop holds u near 10,145 or 57,488. The occupancy moves by up to
one core cycle (5.9 LSB) from frame to frame as the tick falls among the core
cycles, and 2^KP turns that into a swing of the VCXO of about 8 ppm rms. The
swing takes u to both ends of its range, so the bound is applied at the ends.

Poles at 7.7 and 27.3 kHz take 4.2 degrees at crossover and leave 0.043 ppm at
the ends. C0G capacitors are used because their value does not move with the
control voltage. With the capacitors at +/-5% and the resistors at +/-1%, the
lag reaches 4.5 degrees (4.9 with the VCXO's 50 kHz) and the ripple
0.0455 ppm. The filter and its results are given in the following table,
computed by model/vcxo_filter.py from the design's numbers.

==============================================  ==============================================
Quantity                                        Value
==============================================  ==============================================
Order                                           second, passive RC ladder
R1, C1                                          1.0 kohm, 12 nF C0G
R2, C2                                          2.2 kohm, 4.7 nF C0G
Load, the VCXO's control input                  100 kohm (assumed)
Poles, -3 dB corner                             7.7 and 27.3 kHz, 7.2 kHz
DC gain, delay                                  0.969, 26.5 us (20 frames)
Crossover and phase margin, without filter      408 Hz, 73.3 degrees
Crossover and phase margin, with filter         396 Hz, 69.1 degrees (68.8 at high tolerance)
Ripple at the ends of u                         0.71 mV, 0.043 ppm (14 LSB of u)
Ripple, u held within +/-70 ppm                 0.35 mV, 0.021 ppm (at u = 32,769)
Ripple, u of the model run below                0.24 mV, 0.015 ppm
==============================================  ==============================================

For a step of the VCXO by 100 ppm on a noiseless ring, the filter raises the
occupancy's largest error from 0.090 to 0.094 sample. The loop settles to
within 2 LSB after 2,473 frames without the filter and 2,451 with it, so any
added settling is below what the ring's quantization shows. In the reference
model at AFE +30 ppm and VCXO -70 ppm (seed 1, 2,400 frames), the filter
leaves line A's lock at frame 531 and line B's at 445, with tracking 256 and
640 frames after lock and no slip, and it brings the fast part of the VCXO's
frequency from 7.8 to 0.96 ppm rms.

The script takes the modulator's arithmetic from the RTL and the loop from
the reference model. It fails when the lag or the ripple exceeds its bound at
nominal values or at either tolerance corner. The figures leave out the
output cell's resistance and the difference between the pad's rise and fall.

9. Floorplan and power
======================

9.1 Outline
-----------

The core is sized from the synthesized area at a starting utilization of 52%,
counting cells and macros over the core. Each flop counts at the area of its
scan flop, because scan replacement follows, and the buffers that synthesis
leaves are not counted, because placement buffers the nets anew. The RTL with
the echo replica's re-phase (commit 3730224) gives 1.634 mm2 of cells
(12,200 flops), and the six SRAMs take 0.484 mm2, so the core needs
4.072 mm2. At an aspect ratio of 0.92 (height over width), rounded up to the
site width and the row height, the core is 2,104.32 x 1,935.36 um, from
340.32 to 2,444.64 um in x and from 340.20 to 2,275.56 um in y. Each side of
the die adds 340 um: the seal ring and the 70 x 70 um bond pads in a 140 um
band, the 180 um I/O cells and a 20 um core ring. The die is therefore
2,785 x 2,616 um (7.286 mm2), rounded up to the micron, over the goal of at
most 6.70 mm2. The goal is the outline of the RTL before the re-phase
(2,668 x 2,510 um, from 1.405 mm2 of cells and 11,156 flops at commit
8fae7db). The re-phase added 878 flops and 0.207 mm2 of cells, against the
1.427 mm2 that synthesis gives today for the RTL before it (commit 369d6bc).
The frozen RTL's 1.254 mm2 of cells (9,560 flops) had given a die of
2,587 x 2,435 um at the same 52% (r09, commit 971b110). The outline is frozen
from one netlist, so that small changes of synthesis do not move the die.
The first synthesis, before the RTL freeze, had given 2,548 x 2,401 um.

The plan's estimate of 33,000 cells proved low. The first synthesis gave 71,162
logic cells (8,931 flops) with EQ_TAPS = 12, mostly in the echo engines'
multipliers, the trellis decoder's survivor memory and the equalizer, so the
plan's size is corrected to the synthesized one. EQ_TAPS is set to 8, the
value within 8 to 16 that comes nearest the plan's count.

9.2 Placement
-------------

Line A lies in the west half and line B in the east half, so each line's
receive and transmit logic sits next to its own pins and only the regenerated
payload crosses the die. Each line's echo SRAM pair lies at the north edge:
ph0 in R0 with its pins down at the top, ph1 in MX with its pins up below it,
and the engine channel of at least 290 um between them open for placement. The
ring SRAMs lie in R0 with their pins down, halo to halo under ph1, line A's at
the west edge and line B's at the east edge. No cell fits between a ring and
its ph1, because a net between cells on either side of an SRAM must route
around it. Macros keep a 40 um halo, and only narrow gaps, such as the one
between the two ph0 SRAMs, carry soft placement blockages.

The pads are placed by edge: line A's ports on the west, line B's on the east,
clocks, reset, SPI and the VCXO control on the south, and the test ports on the
north. Each edge also carries two VDD, two VSS, one IOVDD and one IOVSS pad,
with an I/O filler between every pair of pads.

The cells that drive the transmit and VCXO pads are placed beside their pads
once global placement has run: each lane's launch register, the forwarded
clock's delay cell and inverter, and the vcxo_ctrl register, within 80 um of
the pad's core-side pin. Lane and forwarded clock then leave the core on wires
of the same short length. The scan chain is stitched before that move, so a
buffer beside each such register takes every load other than its pad.

9.3 Power
---------

The core ring and grid use TopMetal1 (vertical) and TopMetal2 (horizontal).
Metal5 straps cross each SRAM's Metal4 supply pins. Every supply pad feeds the
ring. Signals route on Metal1 to Metal5. The static drop limit is 3% on each of
VDD and VSS.

9.4 Clock trees
---------------

Each clock gets its tree from its own pad. The transmit lanes and forwarded
clock of each transmit port share one leaf buffer placed among them, and so
do the capture registers of each receive port, so that the lanes of a port
see one clock arrival. One delay cell in front of each receive capture
register (about 0.7 ns at slow and 0.3 ns at fast) centres the receive
window at both corners.

A transmit lane reaches its pin through the launch register's clock-to-output
and the pad, and the forwarded clock through the inverter, the delay cell and
an identical pad. The delay cell (sg13g2_dlygate4sd3_1, about 0.7 ns at slow
and 0.3 ns at fast) stands in for the clock-to-output, so each lane sits near
the centre of its window at both corners. The window's width comes from the
pads: 5% on-chip variation on a 4.5 ns pad delay, early on one side and late
on the other, and the pad's rise and fall difference spread a lane over about
1.5 ns at slow and 0.8 ns at fast. The lane and forwarded-clock nets are kept
out of every repair from the clock tree on.

The tree's cells are chosen from its loads. A leaf buffer drives at most
eight clock pins (Liberty's fanout limit) within a cluster 50 um across:
eight register clock pins of 3.0 fF and about 10 fF of wire, some 35 fF,
which sg13g2_buf_4 drives with a slew under 0.1 ns at slow. Above the leaves
the builder lays an H-tree with one sg13g2_buf_8 every 100 um, so that a
trunk stage drives 100 um of wire (about 15 fF) and one buffer input (8.7
fF). sg13g2_buf_8 is also the root of every tree, the trees behind the clock
gates included. The SRAM clock pins and the clock gates are clustered like
the registers, eight within 50 um. The builder's dummy loads, cells that
balance its branches and drive nothing, are left out. The levels of core_clk and their delays are
given in the following table.

=========================  =================  ===============  =============  ============
Level                      Cell               Load             Stages         Slow (ns)
=========================  =================  ===============  =============  ============
Pad and test clock mux     IOPadIn, mux2      one root         2              0.53
Roots                      sg13g2_buf_8       one segment      2              0.3
Trunk                      sg13g2_buf_8       100 um, 1 input  13 to 14       0.125 each
Gate (gated registers)     sg13g2_slgcp_1     its tree root    1              0.25
Leaf                       sg13g2_buf_4       8 pins, 50 um    1              0.3
Insertion                                                                     2.9 to 3.2
=========================  =================  ===============  =============  ============

Every trunk path has the same length, so skew comes from the leaves' loads,
the last trunk level's fanout and the gates. About 0.5 ns is expected at slow
and 0.3 ns at fast, against 0.6 ns. At fast every delay is about half. In
the trials of r16 the clock network's power at the workload falls from
71.8 mW with release 1.1's sg13g2_buf_16 tree to about 20 mW.

Synthesis gates most core_clk registers (section 7.1). Before the tree is
built, each gate is copied until every copy clocks at most 16 registers
within 100 um, and every gate and copy is placed at the centre of its
registers, so that each gated register sits one gate and one small subtree
below the tree that feeds the gates. A group wider than 100 um is cut at the
widest gap across its longer side, so that two separate clusters get a gate
each. In r16 one gate of line A's echo engine clocked seven registers 280 um
from its other thirteen, its copy sat between them with its subtree's root
230 um away, and those registers arrived 0.6 ns after the median once
routed. The gated registers arrive about 0.3 ns after the registers of the
plain tree, and the plain tree gets a chain of its own buffer in front of
its root that brings its median to theirs. The SRAM clock pins and the gates
are fed from a shallower tree of their own, which gets a chain in front of
its root up to its latest pin, and each pin a chain up to the median of all
core_clk registers. Scan lockup latches behind a gate count with its
registers. A chain is placed at its pin, ends in one stage of the tree's own
buffer, and takes a delay cell (sg13g2_dlygate4sd3_1) while more than one
delay cell's step is missing. A gate whose registers already arrive after
the median gets none. After the ECO, every sg13g2_buf_8 stage inside a chain
becomes an sg13g2_buf_4, because it drives only the next stage and then
draws half the internal power. The stage at the pin keeps its cell, and each
pin's arrival moves by at most about 0.14 ns at slow, within the spread of
the registers.

The tree builder can hang a register straight on a branch net. Such a
register joins the nearest leaf buffer of the same tree and under the same
gate where one lies within 50 um or within half its branch wire, and
otherwise gets an sg13g2_buf_4 of its own, so that every register sees one
leaf stage. In r16 the registers left on branch nets arrived up to 0.25 ns
before the median once routed. No buffer on a clock net drives more than
eight pins.

After routing, a register that misses setup or comes within 0.05 ns of it
while its own output paths keep 0.3 ns and its hold 0.2 ns can get one
sg13g2_buf_1 at its clock pin. The buffer stays only where the register's
late clock arrival stays within the latest late arrival among the sinks of
the same clock, which holds the tree's insertion delay and skew to within a
few picoseconds of their values before.

The vcxo_ctrl launch register is placed next to its pad and clocked by the
register tree like any other core_clk register. The density stream feeds the
board's loop filter, which no clock samples, and the tree's latency is common
to every bit. Pads are timed at their pins, so the output budget is one
period plus 2.0 ns from the rising edge of core_clk at its pin, which is about
one period from the register's own clock. The pad takes about 4.3 ns at slow
into the board's 10 pF.
