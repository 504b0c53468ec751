==============================
Arneb-SRU Design Review
==============================

1. Scope
========

The plan was reviewed twice before design work, each time from the
requirements and the plan alone, by reviewers who had no part in it. The
reviews worked concrete cases through the plan and reported only faults with a
failing case. The plan was then fixed, and the specification carries the
fixes. The reference model then found faults in the revised arithmetic, and the
specification as revised again was reviewed once more in the same way, and
the change to the DPLL's acquisition was reviewed with the reference model,
as were the mends of four faults seen at the ports (section 7), the
replica's pull-in phase (section 8) and its re-phase after TRAIN (section 9).
Every finding below names the test or run that covers it. A covering bench run that
still fails stands in ``signoff/pending``; where no test is in place yet, the row
says so.

2. First review
===============

The findings of the first review are given in the following table.

====  ========  ======================================================  ==========================================================  ===============================================
Case  Severity  Failing case                                            Fix                                                         Covered by
====  ========  ======================================================  ==========================================================  ===============================================
R1    serious   The VCXO was steered from line A's DPLL frequency       A VCXO loop on line A's ring occupancy against 8.0          bench run ``offsets`` (+50 and -50 ppm,
                word, which never sees tx_clk. With the AFE at +25 ppm  samples, with a PI filter driving vcxo_ctrl (specification  lock, no slip, no lost or repeated symbol)
                and the VCXO at -20 ppm, line A slips every 14 ms.      section 8.2).
R2    serious   A slip frame with three T/2 samples needs two passes    Every frame processes exactly two samples. Slips are whole  bench run ``slips`` (forced slips both
                of one echo SRAM, 331 cycles against 172.               symbols at the ring's limits (see S1).                      ways, symbol_cycles at most 172)
R3    serious   Nothing owned the ring occupancy. A 10 us transmit      The ring re-centres to 8 samples after each reset kind,     bench run ``recentre`` (each reset kind,
                reset leaves 7.7 symbols more latency (39 symbols).     after tick or sample time-outs and outside its window       missing ticks and samples, occupancy
                                                                        (now 3.5 to 13.5, see M7), and relocks before the echo      out of window; regen_symbols after)
                                                                        retrains.
R4    serious   The die outline left 215 um for 340 um of seal ring,    A 340 um margin on each side around the 52% core (the die   tests/check_floorplan.py in CI; DRC with
                bond pads, I/O cells and core ring.                     now follows the synthesized area: specification 9.1).       seal ring and fill in the full run
R5    serious   The DPLL loop latency was counted on the wrong frame.   Counted from the slicer decision to the first               SVA assertion in sru_line (at most 344
                                                                        interpolation that uses its phase.                          cycles), active in every bench run
m1    minor     SPI reads need time to cross into core_clk and back,    One dummy byte before read data, MISO launched on the       bench run ``regmap``; func timing of
                and a falling-edge MISO launch leaves no margin.        rising edge.                                                spi_miso
m2    minor     The transmit window was one-sided at slow.              A delay cell in the forwarded-clock path matched to the     per-lane window report (later stage)
                                                                        launch register's clock-to-output.
m3    minor     A blocked echo engine channel stretches SRAM nets.      Engine channels open and at least 290 um wide.              tests/check_floorplan.py; placed picture
m4    minor     Slips had no hysteresis.                                Thresholds 5.5 and 10.5 samples with a 3.97-sample step     bench run ``slips`` (line B swayed across 10.5)
                                                                        leave a sample of hysteresis (see S2).
m5    minor     A transmit-port reset made a false frame tick.          The tick toggle is reset by rst_n alone and ignored during  bench run ``resets`` (TX reset in traffic)
                                                                        the TX reset and three cycles after.
m6    minor     A line A reset stepped the VCXO under line B.           The modulator input holds during the reset and until lock.  bench run ``resets`` (line B payload)
m7    minor     spi_cs_n reset the SPI bit counter in shift mode.       That reset is gated off by test_mode.                       scan shift simulation (later stage)
m8    minor     spi_mosi hold with a long spi_sck tree.                 A short spi_sck tree.                                       fast-corner hold in func (later stage)
====  ========  ======================================================  ==========================================================  ===============================================

3. Second review
================

The second review worked five cases through the plan. Each held for the plan
as written. They are given in the following table.

====  ========  ======================================================  ==========================================================  ===============================================
Case  Severity  Failing case                                            Fix                                                         Covered by
====  ========  ======================================================  ==========================================================  ===============================================
S1    serious   A T/2 slip left the equalizer's delay line on the       Slips are whole symbols, made only at the ring's limits.    bench run ``slips`` (line stays in lock,
                other sample parity, so tap 4 held a mid-symbol         The equalizer always sees consecutive T/2 samples of the    only the slipped symbol differs)
                sample and the line dropped.                            same parity, and the echo coefficients move one tap.
S2    serious   The slip measure used the integer write index, which    The occupancy adds the fraction of a sample since the last  bench run ``slips`` (line B swayed across 10.5)
                ramps by a whole sample every 36 frames against a T/16  write, and the slip thresholds keep a sample of
                hysteresis, so a quarter of resting phases slip back    hysteresis.
                and forth.
S3    serious   A 160-tap LMS cannot follow a T/256 phase step a        The tracking limit is derived from the echo canceller's     reference model run (phase ramp at the
                frame; at T/8 the cancellation falls to about 15 dB.    time constant: T/262,144 a frame in lock, T/256 only        tracking limit); no bench run yet
                                                                        while acquiring.
S4    serious   A receive port A reset feeds false occupancy errors     The PI filter freezes at once and the modulator uses the    bench run ``resets`` (VCXO_U after the
                into the VCXO loop before loss of lock, and the         integrator value saved at least 64 frames earlier, until    reset equals the saved value)
                modulator then holds a wrong value.                     line A relocks.
S5    serious   Nothing initialized the echo SRAMs, so an unknown       A clearing pass writes zero to every used word after rst_n  four-state simulation; bench run
                error spreads through every word in four-state          and after a line reset, before frame ticks are accepted.    ``resets`` (STATUS clearing bits)
                simulation and a mid-pass reset leaves a mixed state.
====  ========  ======================================================  ==========================================================  ===============================================

4. Reference model
==================

The reference model, run at frame level on both lines before the RTL was
complete, found the faults in the following table. Each was fixed in the
specification before the RTL was finished.

====  ========  ======================================================  ==========================================================  ==========================================
Case  Severity  Failing case                                            Fix                                                         Covered by
====  ========  ======================================================  ==========================================================  ==========================================
M1    serious   An echo update driven by the cancelled sample, which    The update error has a decision-directed far-end estimate   tests/test_model.py; echo unit vectors
                still holds the far-end signal, leaves the echo at      removed, formed for the pair of frame m-4, and paired with
                about -13 dB and swamps the receivers.                  the transmit word of that frame.
M2    serious   The equalizer update climbed the error.                 The update subtracts the product.                           bench run ``workload`` (lock, payload)
M3    serious   Updates on random decisions during acquisition build    Echo updates run in lock, in TRAIN while the far end is     tests/test_model.py; echo unit bench
                a replica as strong as the far-end signal.              silent, and out of lock only while the MSE is below 3 x
                                                                        LOCK_THR, from 128 frames after a reset or re-centring.
M4    serious   The far-end estimate's step of 2^-6 is unstable (loop   FE_MU = 10 (loop gain 0.33).                                tests/test_model.py
                gain 5.3 against a bound of 2).
M5    serious   A VCXO step when the loop closes, which line B cannot   The target starts at the occupancy at lock and moves at     bench run ``offsets``
                follow in lock, and integrator wind-up at a rail.       the tracking limit; the integrator is clamped.
M6    minor     The MSE rounded to zero below 0.25 level rms.           A 23-bit accumulator, read in Q.16.                         tests/test_model.py
M7    minor     A forced back slip from 8.3 samples left the 12.0       Upper re-centre limit 13.5 (13.0 at first, see V1).         bench run ``slips``
                window and re-centred.
M8    minor     During a sample gap the ring slipped back every frame.  No slip after 256 cycles without a sample.                  DPLL unit bench; bench run ``recentre``
====  ========  ======================================================  ==========================================================  ==========================================

5. Review of the revised specification
======================================

The specification with the fixes above was reviewed from the requirements, the
specification and the interface alone. The findings are given in the following
table. V1, V4, V5, V6, V7 and V8 are fixed, and V3 for the phase move. V3's
fix, the re-phase of a trained replica (specification section 4.5), changed
the architecture and was reviewed in turn (section 9). V2 stays open, because
the re-phase does not act across a re-centring, and so does V3's training
with both far ends silent (L1).

====  ========  ======================================================  ==========================================================  ==========================================
Case  Severity  Failing case                                            Fix                                                         Covered by
====  ========  ======================================================  ==========================================================  ==========================================
V1    serious   A forced forward slip from 7.0 samples lands at 3.03,   A FORCE whose slip would leave 4.0 to 13.0 is dropped, and  DPLL unit bench (model vectors); bench
                below 4.0, so the next tick re-centres back by one      the line re-centres only below 3.5 or above 13.5, since a   runs ``slips`` and ``lookahead`` (near
                symbol while the coefficients stay one tap off, and     slip allowed from 7.97 samples can land a few hundredths    8.0 only)
                the line never relocks.                                 below 4.0 in the next tick.
V2    serious   A re-centring by whole symbols after a receive reset    Open. The line relocks after a receive reset, and the       bench run ``resets`` (relock after each
                can leave the DPLL pulling to the far-end phase a       retrain from the relock rebuilds the replica, but the       receive reset); model/echo_phase.py rx-
                symbol away, with the coefficients unshifted.           coefficients are not shifted by the j symbols by which the  reset (one-symbol move, residual echo
                                                                        relock lies from the old phase. The pass reads four words   until the retrain); no test of the
                                                                        ahead, which covers a shift of a few taps but not the j of  coefficient alignment yet
                                                                        a long stop, and the far-end phase after a receive reset
                                                                        is known only modulo a symbol. In the model run, line B
                                                                        rested at 9.91 samples, a receive reset of 40 frames left
                                                                        it at 5.93 samples, one symbol from its old phase, and the
                                                                        residual echo rose from about -1 dB to +2.5 dB of the echo
                                                                        until the retrain. At the model's echo of -35 dB the line
                                                                        relocked 296 frames after the re-centring. By reasoning,
                                                                        an echo within about 3 dB of the level that alone keeps
                                                                        the MSE above LOCK_THR (about -31 dB) would have held the
                                                                        line out of lock while the canceller updated only in lock.
                                                                        It now also updates out of lock while the MSE is below 3 x
                                                                        LOCK_THR; that case has not been run again. The re-phase
                                                                        of section 4.5 does not mend it: a re-centring drops the
                                                                        replica's reference, and the re-phase acts only from TRAIN
                                                                        to the next lock. Row E1 gives the case at an echo of
                                                                        -22.1 dB, where the line does not relock, and a variant
                                                                        that would.
V3    serious   TRAIN with a silent far end trains the replica at an    Fixed for the phase move. No hop window runs while TRAIN    bench run relock (trainphase cases: TRAIN
                arbitrary phase, which the DPLL then moves by up to     is set (see F3), so the DPLL no longer hops the phase at    on each line, moves of 0.60 and 0.70
                T/2.                                                    which the replica trains. From TRAIN to the next lock the   symbol; EQ_TAPS 16 by make check-
                                                                        canceller keeps the occupancy at which the replica fits     trainphase EQ_TAPS=16); echo unit bench
                                                                        and, once the DPLL holds a phase a quarter of a sample or   (re-phase frames and shifts, model
                                                                        more away from it for 32 frames, rewrites every             vectors); tests/test_model.py (lock after
                                                                        coefficient at the new phase: whole T/2 steps exactly and   TRAIN and a 0.58 symbol move, whole and
                                                                        the fraction by linear interpolation of the T/2 response    fractional shifts, no hop in 600 frames of
                                                                        (specification section 4.5). In the model every line        TRAIN with a silent far end); DPLL unit
                                                                        locked after TRAIN at -22.1 and -24 dB over eight echo      bench (window discarded under TRAIN);
                                                                        delays, on the table's path and at the word spacing and at  model/echo_faults.py phase, --port and
                                                                        both EQ_TAPS values, for moves of 0.48 to 0.71 symbol, and  --eq-taps 16
                                                                        up to -12 dB, the strongest echo that locks at the trained
                                                                        phase (specification section 4.2). Before, an echo above
                                                                        about -24 dB kept the line out of lock after a move of
                                                                        half a symbol or more. An echo as strong as the far-end
                                                                        signal is beyond TRAIN itself: in the model run with both
                                                                        far ends silent for 1,500 frames the replica reached only
                                                                        -6.2 dB of the echo, because each line transmits the other
                                                                        line's payload, which decisions on a silent line's samples
                                                                        turn into low levels (the echo fell from 6,480 to about
                                                                        1,500 rms). That leaves a residual of about -6 dB of the
                                                                        far-end signal's power, which keeps a line out of lock at
                                                                        any phase. That part stays open as L1.
V4    serious   The VCXO target does not follow a slip of line A, so u  The target moves by the slip, and that tick's error drives  controller unit bench (target moved by
                rails for about 9,600 frames and drags the phase at 19  neither term.                                               1017 in ten slips, IV unchanged by a slip
                times the tracking limit.                                                                                           step)
V5    serious   In lock only the proportional term is held to the       Fixed with F2. The integrator holds out of lock, so no      DPLL unit bench (integrator held, loaded
                tracking limit; a detector offset of 0.01 T at the      Gardner error reaches it. The frame that gains lock adds    at lock, pull-in step and bound, tracking
                handover ramps the phase at 11 times the limit.         the mean proportional term of the lock count to it, and     after a quiet window); tests/test_model.py
                                                                        the loop pulls in with the acquisition limit and            (first lock at +100 and -100 ppm)
                                                                        integrator steps of up to A0 >> 14 until a 128-frame
                                                                        window of proportional terms has a mean within A0 >> 18.
                                                                        Only then do the tracking limits apply, and the integrator
                                                                        stays bounded to A0 >> 13 (122 ppm).
V6    minor     A sample gap of 152 to 255 cycles still makes a false   The fraction term of the occupancy runs on past one         DPLL unit bench (late samples of 44 to 254
                back slip.                                              sample, up to 5.9 samples at F = 255, so a late sample      cycles, model vectors);
                                                                        leaves O where the sample rate puts it.                     tests/test_model.py
V7    minor     MU = 0 left the rounding term undefined.                No rounding term at a zero shift (specification section     unit benches (MU = 0 cases)
                                                                        4.2).
V8    minor     FORCE against an automatic slip, a re-centring or a     Outcomes added to the interface's section 4.                DPLL unit bench (model vectors);
                sample gap had no stated outcome.                                                                                   controller unit bench
====  ========  ======================================================  ==========================================================  ==========================================

6. Review of the revised acquisition
====================================

The change to the DPLL's acquisition (compensated Gardner detector, half-symbol
hop, bounded integrator) was reviewed with the reference model. The findings
are given in the following table, and all four are fixed.

====  ========  ======================================================  ==========================================================  ==========================================
Case  Severity  Failing case                                            Fix                                                         Covered by
====  ========  ======================================================  ==========================================================  ==========================================
F1    serious   A hop window that closes at the symbol centre is        A window is kept only in frames out of lock whose lock      tests/test_model.py (hop at frame 512
                negative in about 7% of windows (0.26 x sqrt(32) =      count is zero after the update and with TRAIN clear. Every  forced in the model run, no hop with the
                1.47 deviations). Model at 0 ppm, seed 1: a window      other frame discards it and any hop due, so a hop is made   count running); DPLL unit bench (model
                closing at frame 323 with a lock count of 123 hops (O   only with the lock count at zero (specification section     vectors, a negative window after the
                8.09 to 6.13, phase +0.060 T to -0.444 T), lock is      3.5).                                                       re-centring at frame 700)
                declared at frame 327 on the stale MSE, echo and VCXO
                adapt on random decisions, lock is lost at frame 462
                and the line never relocks.
F2    serious   After a line reset the integrator is 0. At a true       The frame that gains lock adds the mean proportional term   tests/test_model.py (first lock at +100
                offset of 100 ppm the frame that gains lock holds the   of the lock count to the integrator. The loop then pulls    and -100 ppm, a strict expected failure:
                proportional term and each integrator step to 254,      in with T/256 and integrator steps of up to A0 >> 14 until  line B lags 0.0098 T at +100 ppm against
                leaving 6,411 a frame uncorrected (25 times the         the mean proportional term of a 128-frame window lies       0.0078 T; no VCXO rail); DPLL unit bench
                tracking limit). With KI = 10 the integrator needs      within A0 >> 18. The retrain and the VCXO loop still start  (load at lock, pull-in, tracking, model
                over 1,000 frames, the VCXO loop pulls the VCXO to its  at lock, because the loaded frequency holds the phase.      vectors)
                rail for about 900 frames, and the echo phase moves by  Largest replica lag after the first retrain at +100 and
                0.025 T (line A) and 0.016 T (line B) after lock.       -100 ppm: 0.0065 T (was 0.0161 T) against 0.0078 T.
F3    serious   Hops toggle the phase during TRAIN with a silent far    No hop window runs while TRAIN is set.                      tests/test_model.py (600 frames of TRAIN,
                end (model: 16 hops in 1,200 frames, O toggling                                                                     O within one sample); DPLL unit bench
                between 8.45 and 6.45).                                                                                             (model vectors, the window closing at
                                                                                                                                    frame 64 has TRAIN set)
F4    minor     The specification gave "a phase within a quarter        Hop text rewritten, hops out of lock stated in section      tests/test_model.py (cases current); DPLL
                symbol gives no hop", which F1 contradicts, and         3.3, the missing sample defined once in section 3.3 as      and equalizer vectors
                limited hops to the one after a re-centring. It         built (F at 255, from the 255th cycle after the last pop),
                counted a missing sample as 256 cycles since the last   and the model follows the RTL with EQ_TAPS = 8 and 255
                write, while the ring flags it at F = 255, counted      cycles. Cases regenerated.
                from the pop. The model still had EQ_TAPS = 12 against
                8 in the RTL.
====  ========  ======================================================  ==========================================================  ==========================================

7. Review of the line-fault mends
=================================

The mends of four faults seen at the ports (the interpolator's window behind
the position, the echo canceller's delay correction, its updates out of lock
and its clear, and the acquisition restart) were reviewed once from the
requirements, the specification and the interface, with the reference model
to work cases. The findings are given in the following table.

====  ========  ======================================================  ==========================================================  ==========================================
Case  Severity  Failing case                                            Fix                                                         Covered by
====  ========  ======================================================  ==========================================================  ==========================================
L1    serious   With both far ends silent, as in the activation         Open. TRAIN trains only as far as the transmitted words     model runs only; bench run relock (TRAIN
                procedure, the transmitter sends levels of +-1 (x =     allow. A training pattern on the transmitter would be a     with the other line active)
                +-32) in 795 of 830 TRAIN frames, so the rounded        new feature of the line interface. With the far end of the
                update at MU = 13 is zero unless the error reaches      other line active, as in the relock run, TRAIN works.
                128. At an echo of -24 dB the residual after TRAIN is
                57 of 59 LSB rms, and the line does not lock in 3,000
                frames (model, seeds 1 to 3).
L2    serious   The clear counted frames of a silent far end and of a   The clear's count holds while the line is silent (a         tests/test_model.py (a trained replica
                long acquisition after TRAIN, so a replica trained for  running level of z1 below one level) and stays at zero      through 1,200 frames of silence); echo
                an echo of -24 dB was wiped 1,023 frames into a         from the end of TRAIN until the next lock (specification    unit bench
                silence after TRAIN, or 1,207 frames into the           section 4.2). A silent far end does not read an MSE of
                acquisition, and the line never locked (model, seeds 1  65,535 once the equalizer has adapted on noise, so the
                and 2; without the clear it locked after 2,468 to       level of z1 judges silence instead.
                4,017 frames).
L3    serious   The model tests and the specification's model figures   Every figure and test derived again on the combined model   tests/test_model.py in CI
                had been pinned on each mend alone, and four tests      (specification sections 3.5, 4.2, 4.3 and 8.2).
                failed on the merged model.
L4    minor     The diverged-replica figures of section 4.2 (seed 3     Rewritten from the combined model: seeds 1 to 4 relock.     tests/test_model.py (seed 3 pinned)
                never relocking) no longer held on the combined model.
L5    minor     The text of section 3.5 named a lag miss that its own   Table and text from the combined model. The miss that it    tests/test_model.py; bench run offsets
                table did not show.                                     showed (0.0098 T at +100 ppm) is mended by the pull-in
                                                                        phase (section 8).
L6    minor     Random decisions give an MSE of about 21,800, so a      The range of LOCK_THR is stated in the interface.           none; a register range
                LOCK_THR above 7,281 lets the out-of-lock update run
                on them, and above 21,845 the clear never fires.
L7    minor     Neither the echo clear nor the acquisition restart      None. Both are checked through the lock times that follow   bench runs relock and acquire; DPLL and
                shows in a status or event bit, so their frame counts   them, and the unit benches check the counts. An event bit   echo unit benches
                cannot be checked at the ports.                         would be a new feature.
L8    minor     A slip inside a retrain restarts the count from the     Stated in the interface (section 4).                        none; a documented outcome
                RETRAIN_LEN set then, which the interface did not
                state.
L9    minor     Two sentences gave wrong figures: the slip window's     Corrected.                                                  none
                upper limit and the gain at x = -512.
====  ========  ======================================================  ==========================================================  ==========================================

8. Review of the pull-in phase
==============================

The mend of the replica's lag after a first lock (the DPLL's pull-in phase
with its smaller equalizer step and held retrain count, and the retrain on a
phase move) was reviewed once from the requirements, the specification, the
interface and the RTL, with the reference model and the testbench to work
cases. The findings are given in the following table.

====  ========  ======================================================  ==========================================================  ==========================================
Case  Severity  Failing case                                            Fix                                                         Covered by
====  ========  ======================================================  ==========================================================  ==========================================
P1    serious   The bench run slips expected the retrain to end 64      The interface gives the bounds that the ports can see       bench run slips
                frames after the gain of lock and after a slip. The     (64 + 1 to 64 + 512 frames after the gain with
                held count moved both ends, and the interface named     RETRAIN_LEN = 4), and the run checks them.
                an end that no register shows, since the pull-in
                phase is not visible at the ports.
P2    serious   The phase-move retrain starts every 400 to 1,000        Open. The drift is the equalizer and the DPLL trading the   tests/test_model.py (strict expected
                frames in normal tracking, so a line is at MU = 13 in   sampling phase in tracking, at a rate near the budget's.    failure, seeds 1 to 4);
                22% to 47% of frames, and always with the VCXO loop     Anchoring the equalizer's timing, or a retrain step that    model/echo_phase.py retrains
                disabled and far end A 30 ppm from the VCXO. A          is stable on a repeated word, would be new work on the
                repeated transmit word during a retrain then raises     DPLL and the canceller. The line keeps lock in every case
                the MSE to 1,300 to 2,550 (model, seeds 1 to 4),        run.
                against 270 to 1,760 before.
P3    minor     A slip inside the pull-in phase: the RTL counts the     The specification and the model follow the RTL: the frame   none; model only
                slip's frame as the first of the new retrain, the       of the restart counts.
                model did not, so their retrains ended one frame apart.
P4    minor     The repeated-word table of section 4.3 and the          Table from model/echo_faults.py, the expected failure       tests/test_model.py
                expected failure's figure were those of an earlier      covers seeds 1 to 4 with the worst figure (2,553, seed 2).
                rule.
====  ========  ======================================================  ==========================================================  ==========================================

The review also found the following sound: the frame whose lock and tracking
state each rule takes, in the RTL and the model alike; the window's reset at
slips, re-centrings and frames out of lock; the width of the occupancy sums;
RETRAIN_LEN = 0; an ECHO_STEP write during the pull-in phase; the step's
saturation at 31; and the lag budget over seeds 21 to 26 and over runs of
4,800 frames. The DPLL unit bench does not check the pull-in phase or the
phase move.

9. Review of the replica re-phase
=================================

The re-phase of a trained replica (specification section 4.5) was reviewed
once from the requirements, the specification, the interface and the RTL,
with the reference model to work cases, on the rule of commit d904add
(linear step). The bend term that followed changes only the step's accuracy.
The findings are given in the following table, and the review's model
scripts are not kept in the repository.

====  ========  ======================================================  ==========================================================  ==========================================
Case  Severity  Failing case                                            Fix                                                         Covered by
====  ========  ======================================================  ==========================================================  ==========================================
E1    serious   Line A in lock at an echo of -22.1 dB (seed 1, far end  Open, as V2. In seeds 2 to 5 the DPLL returned to the old   model runs of the review only
                0.30) has its receive port reset for 40 frames, 1,000   phase and the line relocked after 199 to 350 frames. A
                frames after lock. The DPLL settles one symbol from     variant that keeps O_R through every re-centring but the
                the old phase (O 1,568 before, 2,589 after), the re-    first after a reset of the line, lets the re-phase act
                centring has dropped O_R, the MSE stays at 10,000 to    from such a re-centring to the next lock, and holds O_R
                25,000 so no update is made, and the replica is         while a sample is missing relocked seed 1 after 379
                cleared every 1,024 frames. No relock in 5,000 frames.  frames. It widens the re-phase beyond TRAIN and is not
                                                                        made.
E2    minor     A receive reset of 40 frames 20 frames after TRAIN,     Open, as E1. The variant of E1 relocked after 457 frames.   model runs of the review only
                before the first lock: with O_R dropped no re-phase is
                made, and the line relocks 1,285 frames after the
                reset ends.
E3    serious   TRAIN with both far ends silent at -22.1 dB (seeds 1    Open, as L1: TRAIN needs the other line's far end to be     model runs of the review only
                to 3) and -24 dB (seed 1) leaves a residual of -0.2 to  sending. Section 4.2 says so.
                -0.6 dB of the echo, because line A's transmit word
                takes only four values (rms 37.1, seed 1). The re-
                phase has nothing to move, and the line does not lock
                in 3,000 frames.
E4    minor     The specification gave no echo level up to which TRAIN  Section 4.2 gives the range: up to -12 dB in seed 1, which  model/echo_faults.py phase --db -12 -10
                and the re-phase bring a line into lock. At -9 and -6   also locks at the trained phase; -10 dB does not lock at
                dB no line locks in 4,000 frames, because TRAIN's fit   the trained phase.
                leaves -14.6 dB of the echo at -9 dB.
E5    minor     Fractional re-phases add their errors: six linear       The bend term takes one step's error from about -18.5 to    model/echo_faults.py step
                steps in a row leave -9.2 dB of the echo and twenty     -28 dB (model/echo_faults.py step). A long run of
                -3.5 dB, worked offline. A silent far end makes re-     fractional re-phases has not been seen in any model run.
                phases, but those follow hops and are near whole T/2
                steps (14 in 8,000 silent frames, shifts of 503 to
                514), and the line locked after the silence.
====  ========  ======================================================  ==========================================================  ==========================================

The review also worked these cases without a failure: after TRAIN at
-22.1 dB, seeds 1 to 3, delays 0 and 0.5 and far end 0.30 and 0.41, lock 388
to 534 frames after TRAIN with one or two re-phases and no loss of lock in
2,500 frames; AFE +50 ppm and VCXO -50 ppm, lock 429 frames after TRAIN and
no slip after; 8,000 silent frames after TRAIN, lock 704 frames after the
far end started; the framing disturbances of seed 4 with the variant of E1,
864 and 783 frames as before the re-phase; and in the RTL, the occupancy
taken at the tick, the slip and re-centre flags seen by cycle 5, whole steps
of -2 to 1 covering the clamp, and no re-phase in a slip or clear frame.
Line B, the testbench and EQ_TAPS = 16 were not worked.
