==========================================
Line faults at the ports: bench and model
==========================================

Four faults were shown at the ports of the design laid out in r17 and r18
(RTL of 4d54816 and earlier). Each has a bench run that fails on that RTL
and passes on the mended one, and the reference model shows each before and
after. The mends change the specification (sections 3.3, 3.4, 3.5, 4.2, 4.3,
5.1), the interface, the reference model and the RTL. None of them has been
laid out yet. The RTL of all four mends is that of commit 69ecdc5.

Runs
====

Bench runs are ``signoff run signoff/arneb_sru.toml --only design,bench``
(Verilator). "Before" is the RTL of 4d54816, except where a row names a copy
with one mend taken out. "After" is the mended RTL (commit 6501aa0 and
later, where the whole bench passes 19 of 19 items).

=============  ===============================================  ===============================================
Run            Before                                           After
=============  ===============================================  ===============================================
lookahead      MSE up to 2,952 and 18,326, not below LOCK_THR   MSE at most 1,157 on line B; lock kept, no
               in 68 of 160 reads; STATUS 0x0061, lock lost     re-centring, payload clean after the FORCEs
steadyword     line A released: line B MSE 4,874 after 15       passes: line B keeps lock through line A's
               reads; payload 0 on line A: line B MSE 4,983     reset and through 200 reads of payload 0
relock         after echo training: no lock within 800          passes: lock 453 symbols after the training,
               symbols; after the framing faults: STATUS        449 after the framing faults
               0x0006, no lock within 1,000 symbols
acquire        seed 531, copy with the restart disabled:        line A locks after 2,320 symbols, about 270
               STATUS 0x0006, no lock within 2,700 symbols,     after its restart; line B after 206
               line A MSE 23,281
=============  ===============================================  ===============================================

Ring read ahead of the writer
=============================

A forward slip forced from 8.0 to 8.6 samples left 4.0 to 4.6 samples at the
next tick. When the last pop came 1 to 25 core cycles before that tick, the
last word of s1's window was word W, not yet written, and s1 took the sample
of 256 samples earlier. A copy of the bench with a monitor on every ring read
(not part of the testbench) counted 34 stale reads in 165 forced slips, at
occupancies of 4.12 to 4.24 with the last pop 10 to 24 cycles before the
tick. With the interpolator's window two samples behind the position it
counted none in 168.

That alone did not pass the lookahead run. A FORCE allowed from 7.97 samples
landed at 3.988 samples (1021 in Q8.8) one tick later, because the occupancy
moves by a few hundredths of a sample from tick to tick, and the re-centring
below 4.0 cleared line B's lock::

   BENCH FAIL lookahead at 1389.8 us: FORCEs every few frames: MSE up to 99 and 20876, not below LOCK_THR in 40 of 160 reads
   BENCH FAIL lookahead at 1393.4 us: FORCEs every few frames: EVENTS 0x000b, a line re-centred

The re-centre limits moved to 3.5 and 13.5 samples, and the FORCE limits
stayed at 4.0 and 13.0. The run then passed with the occupancy down to 1021
and no re-centring.

Repeated transmit word
======================

With every word of the transmit history equal, the common mode of the echo
update loop had a gain of 160 x 15^2 x 2^-13 / 4 = 1.10 a frame at the
retrain shift against the bound of 2 sin(pi/22) = 0.285 for an error five
frames late. The canceller now takes the move of its last five updates out
of each error, which makes the loop an LMS without delay, stable below a
gain of 2 (1.25 at worst, for words of magnitude 16 at MU = 13). In the reference model
(model/echo_faults.py, seeds 1 to 4), line B was out of lock in 492 of 700
frames with line A held in reset and in 445 of 700 with payload 0 before the
mend, and in none after it.

Frozen replica out of lock
==========================

Out of lock the coefficients never changed, so a replica made wrong by
framing disturbances while the line was in lock, or trained by TRAIN at a
stale phase, kept the MSE just above LOCK_THR. The canceller now also
updates out of lock while the MSE is below 3 x LOCK_THR, and clears a
replica that keeps the MSE above it for 1,024 frames more than below.

The first form of that clear counted the frames of a silent far end and of
a long acquisition after TRAIN. In the reference model a replica trained
for an echo of -24 dB, which the line needs to lock at all, was wiped 1,023
frames into a silence of 1,200 frames after TRAIN, or 1,207 frames into the
acquisition, and the line never locked; without the clear it locked after
2,468 to 4,017 frames. A silent far end did not read an MSE of 65,535 once
the equalizer had adapted on the noise (20,655 to 47,468 after a long lock),
so the MSE cannot tell silence from a bad replica. The count now holds while
a running level of z1 lies below one level, and stays at zero from the end
of TRAIN until the next lock. The same runs then lock 2,468, 2,998 and
4,017 frames after the far end starts, and a line silent for 1,500 frames
after 1,000 frames of lock relocks 351 frames after the far end returns
(model/echo_faults.py strong). The diverged-replica runs keep their
figures.

First acquisition that never ends
=================================

Of 9,000 random starts of the reference model (flat channel), 13 lines had
not locked after 1,500 frames and 11 never locked in 6,000. In each, the
DPLL sat at the right phase and the equalizer had adapted on random
decisions into taps under which the eye stays closed. After 2,048 frames out
of lock with a zero lock count the equalizer now returns to its reset taps,
and every restarted line locked 197 to 381 frames later
(model/acquisition_starts.py, at the merge of the mends; the specification,
section 3.5, gives the figures of the combined model).

In the testbench the stuck start came from line A. At the given power-up
start, payload seeds 1 to 1,558 of the bench's generator gave two stuck
starts (214 and 531) on the copy without the restart.

Not checked, or weak
====================

* The bench's runs take 54 to 74 s together, over the 40 s that gate-level
  simulation and mutants assume.
* The relock run's echo-training part does not fail on the RTL with only
  the window mend (lock 568 symbols after training), so it shows the frozen
  replica only together with the framing part.
* LOCK_SYMBOLS (640 symbols for a first lock from any phase) is the bench's
  own bound. At the acquire run's start, seed 696 locked after 654 symbols.
* The lookahead run judges few of its spaced FORCEs, since its placing
  tolerance overlaps the band near 7.97 samples where it judges none.
* Timing, area and power of the mended RTL are known only from synthesis.
  The netlist grew by about 17,000 cells, and the outline was derived again.
