# ==============================================================================
# sru_model.py  Bit-true arithmetic of the Arneb-SRU units
# ==============================================================================

from collections import deque

import numpy as np

EQ_TAPS = 8
ECHO_TAPS = 160
TRACEBACK = 20
PRECODER_TAPS = 8
A0 = 66646044
RING_NOMINAL = 8


# ==============================================================================
# Fixed-point helpers
# ==============================================================================

def wrap(value, bits):
    """Two's complement wrap of an integer to the given width."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    """Signed saturation to the given width."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, limit):
    """Symmetric clamp to -limit..limit."""
    return max(-limit, min(limit, value))


# ==============================================================================
# CIC decimator
# ==============================================================================

class Cic:
    """Three integrators at the word rate, three combs at R = 4, 22-bit wrap.

    word(w) takes a 16-bit signed receive word and returns the 16-bit signed
    decimated sample on every fourth word, or None. Each stage adds the value
    of the stage before it in the same word, so the cascade has no delay
    between stages.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.integrator = [0, 0, 0]
        self.comb = [0, 0, 0]
        self.phase = 0
        self.discard = 3

    def word(self, word):
        value = word
        for stage in range(3):
            self.integrator[stage] = wrap(self.integrator[stage] + value, 22)
            value = self.integrator[stage]

        self.phase = (self.phase + 1) & 3
        if self.phase:
            return None

        for stage in range(3):
            delayed = self.comb[stage]
            self.comb[stage] = value
            value = wrap(value - delayed, 22)

        if self.discard:
            self.discard -= 1
            return None
        return sat(value >> 6, 16)


# ==============================================================================
# Ring occupancy and timing decisions
# ==============================================================================

OCC_NOMINAL = RING_NOMINAL * 256
OCC_LOW = 7 * 128
OCC_HIGH = 27 * 128
FORCE_LOW = 4 * 256
FORCE_HIGH = 13 * 256
OCC_SLIP_FWD = 2688
OCC_SLIP_BACK = 1408

# One symbol in Q8.8, rounded from A0 >> 16 rather than truncated
OCC_SYMBOL = 1017


def write_fraction(cycles):
    """wr_frac[10:0] from F, the core cycles since the last pop (F saturates at 255)."""
    return (min(cycles, 255) * 189) >> 5


def occupancy(wr_index, wr_frac, position):
    """Occupancy O, signed Q8.8 samples, from W[7:0], wr_frac and P (Q8.24)."""
    return wrap((wr_index << 8) + wr_frac - (position >> 16), 16)


def ring_decision(occ):
    """'recentre', 'fwd', 'back' or None for an occupancy in Q8.8."""
    if occ < OCC_LOW or occ > OCC_HIGH:
        return 'recentre'
    if occ > OCC_SLIP_FWD:
        return 'fwd'
    if occ < OCC_SLIP_BACK:
        return 'back'
    return None


def recentre_position(wr_index):
    """P (Q8.24) that puts the read position eight samples behind W."""
    return ((wr_index - RING_NOMINAL) & 0xFF) << 24


def recentre_symbols(occ):
    """Whole symbols j that bring an occupancy (Q8.8) nearest to 8.0 samples."""
    return ((occ - OCC_NOMINAL) * 129 + (1 << 16)) >> 17


def recentre_move(position, occ):
    """P + j A0, modulo 2^32."""
    return (position + recentre_symbols(occ) * A0) & 0xFFFFFFFF


# ==============================================================================
# Cubic interpolator
# ==============================================================================

def interpolate(x_m1, x_0, x_1, x_2, mu):
    """Cubic Lagrange output (16-bit signed) from four 16-bit samples, mu Q0.12."""
    c1 = -2 * x_m1 - 3 * x_0 + 6 * x_1 - x_2
    c2 = 3 * x_m1 - 6 * x_0 + 3 * x_1
    c3 = -x_m1 + 3 * x_0 - 3 * x_1 + x_2
    t2 = ((c3 * mu) >> 12) + c2
    t1 = ((t2 * mu) >> 12) + c1
    t0 = (t1 * mu) >> 12
    return sat(x_0 + ((t0 * 10923) >> 16), 16)


# Samples by which the interpolator's window lies behind the position
WINDOW_LAG = 2


def window_index(position):
    """Ring word of x[0] for a position P (unsigned Q8.24)."""
    return ((position >> 24) - WINDOW_LAG) & 0xFF


def interpolate_at(ring, position):
    """Output for position P (unsigned Q8.24) from a 256-entry ring."""
    index = window_index(position)
    mu = (position >> 12) & 0xFFF
    return interpolate(ring[(index - 1) & 0xFF], ring[index],
                       ring[(index + 1) & 0xFF], ring[(index + 2) & 0xFF], mu)


def half_advance_position(position, advance):
    """Position of s1: P + (Adv >> 1), Q8.24 modulo 2^32."""
    return (position + (advance >> 1)) & 0xFFFFFFFF


# ==============================================================================
# DPLL
# ==============================================================================

LOCK_FRAMES = 128
GAIN_SHIFT = 4
ACQUIRE_LIMIT = A0 >> 8
TRACK_LIMIT = A0 >> 18
PULL_IN_STEP = A0 >> 14
PULL_SHIFT = 7
INTEGRATOR_BOUND = A0 >> 13
HALF_SYMBOL = A0 >> 1
HOP_PAIRS = 32
RESTART_FRAMES = 2048
PULL_FRAMES = 512
MOVE_FRAMES = 128
MOVE_LIMIT = 3 * MOVE_FRAMES


def gardner_middle(z0, z1_before, z1):
    """Gardner's middle sample less 19/32 of its two neighbours, 16-bit saturated."""
    return sat(z0 - ((19 * (z1_before + z1)) >> 5), 16)


class Dpll:
    """Timing error detector, limiter, PI filter and NCO of one line.

    State in the specification's formats: position P unsigned Q8.24,
    integrator I signed, bounded to +-(A0 >> 13), advance Adv Q3.24.
    first_centre is set by the reset and cleared by the first re-centring,
    which alone places P against W because P then holds no phase. Out of
    lock the hop windows sum |z1| - |z0| over HOP_PAIRS pairs each, and a
    re-centring starts a new window. The frame that gains lock adds the mean
    proportional term of the lock count to I. The loop then pulls in with
    the acquisition limit until the mean proportional term of a window of
    LOCK_FRAMES frames lies within the tracking limit, and tracks after that.
    restart_count counts the frames out of lock that keep their hop window,
    and restart is set by the frame that reaches RESTART_FRAMES, for the
    equalizer update of the next frame. In lock the occupancy at the tick is
    summed over windows of MOVE_FRAMES frames, and phase_moved is set at a
    tick that closes a window more than MOVE_LIMIT from the reference, the
    last window that closed during a retrain.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.position = 0
        self.integrator = 0
        self.advance = A0
        self.y_prev = 0
        self.d_prev = 0
        self.z1_prev = 0
        self.first_centre = True
        self.lock = False
        self.lock_count = 0
        self.gained = False
        self.tracking = False
        self.settle_count = 0
        self.pull_sum = 0
        self.slip = None
        self.occupancy = 0
        self.average = 0
        self.hop_count = HOP_PAIRS
        self.balance = 0
        self.hop_due = False
        self.restart_count = 0
        self.restart = False
        self.move_sum = 0
        self.move_count = 0
        self.move_ref = None
        self.phase_moved = False
        self.pull_frames = 0

    @property
    def pull_in(self):
        """In lock, not yet tracking and within PULL_FRAMES frames of the gain:
        the equalizer takes a smaller step and the echo retrain's count holds."""
        return self.lock and not self.tracking and self.pull_frames < PULL_FRAMES

    def frame_start(self, wr_index, wr_frac, recentre_request=False,
                    force_fwd=False, force_back=False, starved=False, pair=(0, 0),
                    retrain=False):
        """Occupancy and decision at the tick.

        Returns (O in Q8.8, decision, pos_s0, pos_s1). A re-centre replaces
        P for this frame, by whole symbols unless it is the first since reset.
        A slip moves only the position of the next frame. A starved ring
        makes no slip, and a force request at that tick is lost. A forced
        slip that would leave 4.0 to 13.0 samples is dropped and the
        occupancy decides instead, because the re-centre that follows would
        move P back without the echo taps. pair is the latest echo-cancelled
        pair (z0, z1), latched at the end of the previous frame; it enters
        the hop window.
        """
        occ = occupancy(wr_index, wr_frac, self.position)
        decision = ring_decision(occ)
        forced_fwd = force_fwd and not force_back and occ - OCC_SYMBOL >= FORCE_LOW
        forced_back = force_back and not force_fwd and occ + OCC_SYMBOL <= FORCE_HIGH
        if recentre_request:
            decision = 'recentre'
        elif decision != 'recentre' and (forced_fwd or forced_back):
            decision = 'fwd' if forced_fwd else 'back'
        if starved and decision != 'recentre':
            decision = None

        self.occupancy = occ
        if decision == 'recentre':
            self.hop_count = HOP_PAIRS
            self.balance = 0
            self.hop_due = False
            self.restart_count = 0
        elif self.lock:
            self.hop_count = HOP_PAIRS
            self.balance = 0
        else:
            self.balance += abs(pair[1]) - abs(pair[0])
            self.hop_count -= 1
            if self.hop_count == 0:
                self.hop_due = self.balance < 0
                self.hop_count = HOP_PAIRS
                self.balance = 0

        if decision == 'recentre':
            if self.first_centre:
                self.position = recentre_position(wr_index)
            else:
                self.position = recentre_move(self.position, occ)
            self.first_centre = False
            self.slip = None
            self.lock = False
            self.lock_count = 0
            self.tracking = False
            self.settle_count = 0
            self.pull_sum = 0
        else:
            self.slip = decision

        self.phase_move(occ, decision, retrain)
        pos_s0 = self.position
        pos_s1 = half_advance_position(self.position, self.advance)
        return occ, decision, pos_s0, pos_s1

    def phase_move(self, occ, decision, retrain):
        """Window of the occupancy in lock; retrain is the line's retrain
        state at the tick. A slip, a re-centring or a frame out of lock drops
        the window and the reference."""
        self.phase_moved = False
        if not self.lock or decision in ('fwd', 'back', 'recentre'):
            self.move_sum = 0
            self.move_count = 0
            self.move_ref = None
            return
        self.move_sum += occ
        self.move_count += 1
        if self.move_count < MOVE_FRAMES:
            return
        if retrain or self.move_ref is None:
            self.move_ref = self.move_sum
        elif abs(self.move_sum - self.move_ref) > MOVE_LIMIT:
            self.move_ref = self.move_sum
            self.phase_moved = True
        self.move_sum = 0
        self.move_count = 0

    def timing_error(self, y, d, z0, z1):
        """Mueller and Muller error in lock, Gardner's out of lock.

        y (Q6.10) and d (odd) are the slicer's of this frame, z0 and z1 the
        echo-cancelled pair of the previous frame. Gardner's middle sample
        has 19/32 of its neighbours taken off.
        """
        if self.lock:
            return y * self.d_prev - self.y_prev * d
        middle = gardner_middle(z0, self.z1_prev, z1)
        return (middle * (self.z1_prev - z1)) >> 10

    def update_lock(self, mse, lock_threshold):
        """Lock counter of one frame. Returns True in the frame that gains lock."""
        if self.lock:
            self.lock_count = self.lock_count + 1 if mse > lock_threshold else 0
        else:
            self.lock_count = self.lock_count + 1 if mse < lock_threshold else 0
        if self.lock_count >= LOCK_FRAMES:
            self.lock = not self.lock
            self.lock_count = 0
            return self.lock
        return False

    def update(self, y, d, mse, kp, ki, lock_threshold, z0=0, z1=0, train=False):
        """Frame update after the slicer's decision. Returns P of the next frame.

        The lock state after this frame's count picks the detector, the
        limit and the gains. Out of lock the proportional term is 16 times
        Gardner's error averaged over about four frames, and the integrator
        holds. In lock KP and KI apply. While the loop pulls in, the
        proportional term keeps the acquisition limit and the integrator
        step is held to A0 >> 14; in tracking both are held to the tracking
        limit. A frame out of lock with a non-zero lock count, or with TRAIN
        set, discards the hop window and any hop due, because the phase is
        then either good or not being acquired. Such a frame, and every
        frame in lock, also clears the restart count.
        """
        self.gained = self.update_lock(mse, lock_threshold)
        if self.gained or not self.lock:
            self.pull_frames = 0
        elif self.pull_frames < PULL_FRAMES:
            self.pull_frames += 1
        if not self.lock:
            self.tracking = False
            self.settle_count = 0
        limit = TRACK_LIMIT if self.tracking else ACQUIRE_LIMIT
        step_limit = TRACK_LIMIT if self.tracking else PULL_IN_STEP

        error = self.timing_error(y, d, z0, z1)
        self.y_prev = y
        self.d_prev = d
        self.z1_prev = z1

        if self.lock:
            self.average = 0
            proportional = clamp((error << GAIN_SHIFT) >> kp, limit)
            if self.gained:
                self.integrator = clamp(self.integrator + (self.pull_sum >> PULL_SHIFT),
                                        INTEGRATOR_BOUND)
                self.pull_sum = 0
            else:
                step = clamp((error << GAIN_SHIFT) >> ki, step_limit)
                self.integrator = clamp(self.integrator + step, INTEGRATOR_BOUND)
                if not self.tracking:
                    self.settle(proportional)
        else:
            self.average += (error - self.average) >> 2
            proportional = clamp(self.average << GAIN_SHIFT, limit)
            self.pull_sum = self.pull_sum + proportional if self.lock_count else 0
        self.advance = A0 + self.integrator + proportional

        if train or (not self.lock and self.lock_count != 0):
            self.hop_count = HOP_PAIRS
            self.balance = 0
            self.hop_due = False

        # Acquisition restart after RESTART_FRAMES frames without a lock count
        self.restart = False
        if train or self.lock or self.lock_count != 0:
            self.restart_count = 0
        else:
            self.restart_count += 1
            if self.restart_count == RESTART_FRAMES:
                self.restart = True
                self.restart_count = 0

        step = self.advance
        if self.slip == 'fwd':
            step += A0
        elif self.slip == 'back':
            step -= A0
        elif self.hop_due:
            if not self.lock:
                step += HALF_SYMBOL if self.occupancy >= OCC_NOMINAL else -HALF_SYMBOL
            self.hop_due = False
        self.position = (self.position + step) & 0xFFFFFFFF
        self.slip = None
        return self.position

    def settle(self, proportional):
        """Pull-in windows of LOCK_FRAMES frames: tracking once a window's mean
        proportional term lies within the tracking limit."""
        self.pull_sum += proportional
        self.settle_count += 1
        if self.settle_count == LOCK_FRAMES:
            self.tracking = abs(self.pull_sum >> PULL_SHIFT) <= TRACK_LIMIT
            self.settle_count = 0
            self.pull_sum = 0

    @property
    def frequency(self):
        """DPLL_FREQ: I >>> 8 as a 16-bit signed value."""
        return wrap(self.integrator >> 8, 16)


# ==============================================================================
# Echo engine
# ==============================================================================

ECHO_LOOKAHEAD = 4
ECHO_WORDS = ECHO_TAPS + ECHO_LOOKAHEAD
SETTLE_FRAMES = 5
MSE_SETTLE_FRAMES = 128
CLEAR_FRAMES = 1024
SILENT_LEVEL = 1024
LEVEL_SHIFT = 6
NEAR_LOCK = 3
ECHO_DELAY = 5
LAG_WINDOW = 3
LAG_TAIL = 3
LAG_SHIFT = 8
FAR_END_TAPS = 4
FAR_END_MU = 10
FAR_END_RESET = ((0, 512, 512, 0), (0, 1024, 0, 0))

# Re-phase of the replica out of lock, occupancies in Q8.8 samples
REPHASE_FRAMES = 32
REPHASE_MIN = 64
REPHASE_STEADY = 32
REPHASE_MAX = 1008
HALF_SYMBOL_RATIO = 129


def round_shift(value, shift):
    """value >>> shift, rounded to nearest (ties up)."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def echo_word(coefficient, x):
    """32-bit SRAM word from a 22-bit coefficient and a 10-bit x."""
    return ((coefficient & 0x3FFFFF) << 10) | (x & 0x3FF)


def echo_fields(word):
    """(coefficient, x) of a 32-bit SRAM word, both signed."""
    return wrap(word >> 10, 22), wrap(word, 10)


def echo_frame(words, x_new, sample, error, mu, slip=None):
    """One frame of one phase engine.

    words   SRAM words 0..163 as read (32-bit)
    x_new   precoder word of the previous frame, signed Q5.5
    sample  s0 or s1 of this frame, 16-bit signed
    error   this phase's update error e_p, or None when it is not valid
    mu      update shift (tracking or retrain)
    slip    None, 'fwd' or 'back'
    Returns (new words 0..163, replica r, z), r and z 16-bit signed.
    """
    words = np.asarray(words, dtype=np.int64)
    x_old = ((words & 0x3FF) ^ 0x200) - 0x200
    coefficients = (((words >> 10) & 0x3FFFFF) ^ 0x200000) - 0x200000
    coefficients = coefficients[:ECHO_TAPS]
    x_cur = np.concatenate(([x_new], x_old[:-1]))

    total = int(np.dot(coefficients, x_cur[:ECHO_TAPS]))
    replica = sat(total >> 12, 16)
    z = sat(sample - replica, 16)

    # Coefficient update or slip shift
    if slip == 'fwd':
        updated = np.concatenate((coefficients[1:], [0]))
    elif slip == 'back':
        updated = np.concatenate(([0], coefficients[:-1]))
    elif error is None:
        updated = coefficients
    else:
        product = error * x_old[ECHO_LOOKAHEAD:]
        if mu:
            product = (product + (1 << (mu - 1))) >> mu
        updated = np.clip(coefficients + product, -(1 << 21), (1 << 21) - 1)

    updated = np.concatenate((updated, np.zeros(ECHO_WORDS - ECHO_TAPS, np.int64)))
    new_words = ((updated & 0x3FFFFF) << 10) | (x_cur & 0x3FF)
    return [int(word) for word in new_words], replica, z


def rephase_coefficients(coefficients, shift):
    """Coefficients of one interleaved T/2 response moved by shift.

    coefficients is (c0, c1), each ECHO_TAPS long, so that h[2k + p] =
    c_p[k]. shift is the occupancy the replica was fitted at less the
    present one, Q8.8 samples within +-REPHASE_MAX. With n + f / 256 the
    shift in T/2 and a, b, c, d = h[j+n-1 .. j+n+2] (zero outside the
    taps), h'[j] = b + f (c - b) + f (1 - f) / 4 ((b + c) - (a + d)), the
    weight of the bend in 1/4096 and one rounding.
    """
    moved = (shift * HALF_SYMBOL_RATIO) >> 8
    whole = moved >> 8
    fraction = moved & 0xFF
    weight = (fraction * (256 - fraction)) >> 6
    response = [0] * 4 + [value for pair in zip(*coefficients) for value in pair] + [0] * 4

    def at(index):
        return response[index + 4]

    result = []
    for j in range(2 * ECHO_TAPS):
        a, b, c, d = (at(j + whole + offset) for offset in (-1, 0, 1, 2))
        total = 16 * fraction * (c - b) + weight * ((b + c) - (a + d)) + 2048
        result.append(sat(b + (total >> 12), 22))
    return result[0::2], result[1::2]


def history_lags(x_new, words, tail):
    """Lag sums of the transmit history over the window of three frames back.

    x_new and words give xcur[0..164], tail the three words that left the
    history before (xcur[165..167]). Returns R[l] = sum over i = 3..162 of
    xcur[i] * xcur[i + l] for l = 1..5, in Q5.5 squared.
    """
    x_old = [wrap(word, 10) for word in words]
    x_cur = [x_new] + x_old + list(tail)
    return [sum(x_cur[i] * x_cur[i + lag] for i in range(LAG_WINDOW, LAG_WINDOW + ECHO_TAPS))
            for lag in range(1, ECHO_DELAY + 1)]


def delay_correction(applied, shifts, lags):
    """Replica change at the error's sample from the five updates made since.

    applied[j] and shifts[j] are the error and MU of the update j + 1 passes
    back (0 where none was made), lags the latched R[l] >>> LAG_SHIFT.
    """
    return sum(round_shift(error * lag, mu + 12 - LAG_SHIFT)
               for error, mu, lag in zip(applied, shifts, lags))


class FarEndEstimate:
    """Four-tap estimate of one phase's far-end signal from the decisions."""

    def __init__(self, phase):
        self.reset_taps = FAR_END_RESET[phase]
        self.reset()

    def reset(self):
        self.taps = list(self.reset_taps)

    def error(self, sample, decisions):
        """e_p from z_p of frame m-4 and d[q], d[q-1], d[q-2], d[q-3]; updates f_p."""
        estimate = sum(f * d for f, d in zip(self.taps, decisions))
        error = sat(sample - estimate, 16)
        self.taps = [sat(f + round_shift(error * d, FAR_END_MU), 16)
                     for f, d in zip(self.taps, decisions)]
        return error


class EchoCanceller:
    """Both phase engines of one line with their SRAM contents.

    frame() runs the pass of a frame with the errors that decide() made in
    the frame before, which belong to the samples of five frames earlier.
    The coefficients have taken five updates since those samples, so
    decide() takes the replica change that those updates make at the
    error's sample off the error, and the loop updates as an LMS without
    delay.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.words = [[0] * ECHO_WORDS, [0] * ECHO_WORDS]
        self.estimates = [FarEndEstimate(0), FarEndEstimate(1)]
        self.decisions = [0] * FAR_END_TAPS
        self.errors = [None, None]
        self.hold = 0
        self.replica = [0, 0]
        self.tail = [0] * LAG_TAIL
        self.lag_sums = [0] * ECHO_DELAY
        self.applied = [[0] * ECHO_DELAY, [0] * ECHO_DELAY]
        self.shifts = [0] * ECHO_DELAY
        self.correction = [0, 0]
        self.mse_settle = MSE_SETTLE_FRAMES
        self.far_count = 0
        self.trained = False
        self.level = 0
        self.reference = None
        self.mark = None
        self.window = REPHASE_FRAMES
        self.rephased = False

    @property
    def silent(self):
        """Mean |z1| below one level: the far end sends nothing to judge by."""
        return self.level >> LEVEL_SHIFT < SILENT_LEVEL

    def gate(self, lock, train, mse, lock_threshold, recentre=False):
        """(update, clear) of this frame's pass from the line's state at its start.

        lock and mse are the line's after the previous frame. Out of lock the
        canceller updates while the MSE lies below 3 x LOCK_THR, where the
        decisions are sound, once the MSE has had MSE_SETTLE_FRAMES frames
        since a reset or re-centring to leave the value it held. Out of lock
        a count rises in each frame with the MSE at or above that and falls
        in each frame below it, and the replica is cleared when it reaches
        CLEAR_FRAMES. The count holds while the line is silent, and it stays at
        zero from TRAIN until the next lock.
        """
        near = mse < NEAR_LOCK * lock_threshold
        if recentre:
            self.mse_settle = MSE_SETTLE_FRAMES
        update = lock or train or (near and self.mse_settle == 0)
        if self.mse_settle:
            self.mse_settle -= 1
        if train:
            self.trained = True
        elif lock:
            self.trained = False
        if lock or train or self.trained:
            self.far_count = 0
        elif self.silent:
            pass
        elif near:
            self.far_count = max(0, self.far_count - 1)
        else:
            self.far_count += 1
        clear = self.far_count == CLEAR_FRAMES
        if clear:
            self.far_count = 0
        return update, clear

    def follow_phase(self, occ, slip, recentre, clear, adapting):
        """Re-phase shift of this frame's pass, or None.

        The reference is the occupancy at which the replica fits. It follows
        the occupancy in every frame whose pass may update, moves with the
        coefficients in a slip frame and is dropped by a re-centring. Every
        REPHASE_FRAMES frames the occupancy is compared with that of the
        window before, and a window that closes steady out of an update,
        REPHASE_MIN or more from the reference, re-phases the replica if
        TRAIN fitted it and the line has not locked since.
        """
        shift = None
        self.window -= 1
        closing = self.window == 0
        if closing:
            self.window = REPHASE_FRAMES
        if recentre:
            self.reference = None
            self.mark = None
            self.window = REPHASE_FRAMES
            return None
        if slip:
            if self.reference is not None:
                self.reference += -OCC_SYMBOL if slip == 'fwd' else OCC_SYMBOL
            self.mark = None
            self.window = REPHASE_FRAMES
            return None
        if adapting:
            self.reference = occ
        elif (closing and not clear and self.trained
              and self.reference is not None and self.mark is not None
              and abs(occ - self.mark) < REPHASE_STEADY
              and abs(self.reference - occ) >= REPHASE_MIN):
            shift = max(-REPHASE_MAX, min(REPHASE_MAX, self.reference - occ))
            self.reference -= shift
        if closing:
            self.mark = occ
        return shift

    def frame(self, x_new, s0, s1, mu, slip=None, recentre=False, update=True, clear=False,
              occ=None):
        """Returns (z0, z1) of this frame. update and clear come from gate(),
        occ is the occupancy at the tick (None leaves the replica's phase
        alone)."""
        # Hold off updates in the event frame and the five after it, whose
        # errors belong to the old alignment.
        if slip or recentre or clear:
            self.hold = 1 + SETTLE_FRAMES
        shift = None
        if occ is not None:
            shift = self.follow_phase(occ, slip, recentre, clear, update and not self.hold)
        self.rephased = shift is not None
        if self.rephased:
            self.hold = 1 + SETTLE_FRAMES
        errors = self.errors if update and not self.hold else [None, None]

        # Correction for the next pass's error
        lags = [value >> LAG_SHIFT for value in self.lag_sums]
        self.shifts = [mu] + self.shifts[:-1]
        for phase in range(2):
            error = errors[phase]
            self.applied[phase] = [0 if error is None else error] + self.applied[phase][:-1]
            self.correction[phase] = delay_correction(self.applied[phase], self.shifts, lags)

        words_read = self.words[0]
        z = []
        for phase, sample in enumerate((s0, s1)):
            words, replica, error = echo_frame(self.words[phase], x_new, sample,
                                               errors[phase], mu, slip)
            if clear:
                words = [word & 0x3FF for word in words]
            self.words[phase] = words
            self.replica[phase] = replica
            z.append(error)

        if self.rephased:
            moved = rephase_coefficients((self.coefficients(0), self.coefficients(1)), shift)
            for phase in range(2):
                history = [word & 0x3FF for word in self.words[phase]]
                self.words[phase] = [echo_word(value, x) for value, x in
                                     zip(list(moved[phase]) + [0] * ECHO_LOOKAHEAD, history)]

        self.level += abs(z[1]) - (self.level >> LEVEL_SHIFT)
        self.lag_sums = history_lags(x_new, words_read, self.tail)
        self.tail = [wrap(words_read[ECHO_WORDS - 1], 10)] + self.tail[:-1]

        if self.hold:
            self.hold -= 1
        return z[0], z[1]

    def decide(self, d, z0, z1, train=False):
        """Update errors from the slicer's decision and z0, z1 of frame m-4.

        In TRAIN the error is z itself and the far-end estimate stands still.
        Either error then has the correction of the pass taken off.
        """
        self.decisions = [d] + self.decisions[:-1]
        if train:
            errors = [z0, z1]
        else:
            errors = [self.estimates[0].error(z0, self.decisions),
                      self.estimates[1].error(z1, self.decisions)]
        self.errors = [sat(error - correction, 16)
                       for error, correction in zip(errors, self.correction)]

    def coefficients(self, phase):
        return [echo_fields(word)[0] for word in self.words[phase][:ECHO_TAPS]]


# ==============================================================================
# Equalizer
# ==============================================================================

class Equalizer:
    """EQ_TAPS fractionally spaced taps, Q2.14, with its delay line.

    The tap update subtracts the step because the slicer's error is output
    minus decision.
    """

    def __init__(self, taps=EQ_TAPS):
        self.taps = taps
        self.reset()

    def reset(self):
        self.restart()
        self.line = [0] * self.taps

    def restart(self):
        """Taps back to a unit cursor; the delay line keeps its samples."""
        self.weights = [0] * self.taps
        self.weights[4] = 16384

    def output(self, z0, z1):
        """Shift in the pair of the previous frame; y signed 18-bit Q6.10."""
        self.line = [z1, z0] + self.line[:-2]
        total = sum(w * s for w, s in zip(self.weights, self.line))
        return sat(total >> 14, 18)

    def update(self, error, mu):
        """Tap update with the slicer's error (signed Q.10) and FSE_MU."""
        self.weights = [sat(w - round_shift(error * s, mu), 16)
                        for w, s in zip(self.weights, self.line)]


# ==============================================================================
# Slicer
# ==============================================================================

def fse_step(fse_mu, pull_in):
    """FSE_MU, or a 16 times smaller step while the DPLL pulls in."""
    return min(fse_mu + 4, 31) if pull_in else fse_mu


def slice_symbol(y):
    """(d, dm, e) from y (Q6.10): extended decision, modulo decision, error."""
    d = 2 * (y >> 11) + 1
    e = y - 1024 * d
    dm = ((d + 16) & 31) - 16
    return d, dm, e


MSE_ACC_BITS = 23


def mse_update(acc, error):
    """23-bit accumulator after one slicer error; acc is 64 times the MSE."""
    acc = acc + ((error * error) >> 4) - (acc >> 6)
    assert 0 <= acc < (1 << MSE_ACC_BITS)
    return acc


def mse_value(acc):
    """MSE register, Q.16 levels squared."""
    return min(65535, acc >> 6)


# ==============================================================================
# Trellis code
# ==============================================================================

def encode_label(state, payload):
    """(label L, next state) from the encoder state and payload {b2,b1,b0}."""
    u = payload & 1
    y0 = u ^ (state >> 3) ^ (state >> 1) ^ state
    label = ((payload >> 1) << 2) | (u << 1) | (y0 & 1)
    return label, (u << 3) | (state >> 1)


def label_level(label):
    return 2 * label - 15


def level_payload(level):
    """Payload {b2,b1,b0} that a level carries (b0 = y1)."""
    label = (level + 15) >> 1
    return ((label >> 2) << 1) | ((label >> 1) & 1)


class TrellisEncoder:
    def __init__(self):
        self.state = 0

    def level(self, payload):
        label, self.state = encode_label(self.state, payload)
        return label_level(label)


def branch_metrics(y):
    """Per subset j: (bm, m) for the decoder input y (signed Q6.10)."""
    ym = ((y + 16384) & 32767) - 16384
    result = []
    for subset in range(4):
        t = ((ym - (2 * subset - 15) * 1024 + 4096) & 8191) - 4096
        metric = (abs(t) >> 5) ** 2
        point = (((ym - t) // 1024 + 15 - 2 * subset) // 8) & 3
        result.append((metric, point))
    return result


def branch_subset(predecessor, u):
    y0 = u ^ (predecessor >> 3) ^ (predecessor >> 1) ^ predecessor
    return 2 * u + (y0 & 1)


class TrellisDecoder:
    """16-state Viterbi decoder, traceback depth TRACEBACK symbols.

    symbol(y) takes one equalizer output and returns the payload of the
    symbol TRACEBACK earlier, or None while the first 21 symbols enter.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.metrics = [0] * 16
        self.history = deque(maxlen=TRACEBACK + 1)

    def symbol(self, y):
        branches = branch_metrics(y)
        metrics = []
        decisions = []
        for state in range(16):
            u = state >> 3
            base = (state & 7) << 1
            best = None
            for last in (0, 1):
                predecessor = base | last
                candidate = (self.metrics[predecessor]
                             + branches[branch_subset(predecessor, u)][0])
                if best is None or candidate < best:
                    best = candidate
                    decision = last
            metrics.append(best)
            decisions.append(decision)

        smallest = min(metrics)
        self.metrics = [metric - smallest for metric in metrics]
        self.history.append((decisions, [point for _, point in branches]))
        if len(self.history) <= TRACEBACK:
            return None
        return self.traceback()

    def traceback(self):
        state = self.metrics.index(min(self.metrics))
        for back in range(TRACEBACK):
            decisions = self.history[TRACEBACK - back][0]
            state = ((state & 7) << 1) | decisions[state]

        decisions, points = self.history[0]
        u = state >> 3
        predecessor = ((state & 7) << 1) | decisions[state]
        point = points[branch_subset(predecessor, u)]
        return (point << 1) | u


# ==============================================================================
# Transmitter
# ==============================================================================

class Transmitter:
    """Trellis encoder and Tomlinson-Harashima precoder.

    word(payload, precoder) takes {b2,b1,b0} and p[1..8] (signed Q3.8) and
    returns x, signed 10-bit Q5.5.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.encoder = TrellisEncoder()
        self.history = [0] * PRECODER_TAPS

    def word(self, payload, precoder=(0,) * PRECODER_TAPS):
        level = self.encoder.level(payload)
        feedback = sum((p * x) >> 8 for p, x in zip(precoder, self.history))
        x = wrap(level * 32 - feedback, 10)
        self.history = [x] + self.history[:-1]
        return x


# ==============================================================================
# Shaping filter
# ==============================================================================

SHAPING_TAPS = (
    0, -415, -944, -1503, -1967, -2186, -2007, -1303,
    0, 1899, 4301, 7028, 9834, 12431, 14536, 15908,
    16384, 15908, 14536, 12431, 9834, 7028, 4301, 1899,
    0, -1303, -2007, -2186, -1967, -1503, -944, 0,
)


def shape(history):
    """Eight 16-bit outputs of one symbol from x[j], x[j-1], x[j-2], x[j-3]."""
    return [sat(sum(SHAPING_TAPS[8 * m + phase] * history[m] for m in range(4)) >> 9, 16)
            for phase in range(8)]


class ShapingFilter:
    def __init__(self):
        self.history = [0, 0, 0, 0]

    def symbol(self, x):
        self.history = [x] + self.history[:-1]
        return shape(self.history)


# ==============================================================================
# Serializer
# ==============================================================================

def lane_bits(word):
    """(lane 0, lane 1) for each of a word's eight clocks, first sent first."""
    value = word & 0xFFFF
    return [((value >> (15 - i)) & 1, (value >> (7 - i)) & 1) for i in range(8)]


def cut_word(word, bits_sent):
    """The word that the AFE takes when a reset clears the lanes after bits_sent bits."""
    high = 0
    low = 0
    for i, (lane0, lane1) in enumerate(lane_bits(word)):
        kept = i < bits_sent
        high = (high << 1) | (lane0 if kept else 0)
        low = (low << 1) | (lane1 if kept else 0)
    return wrap((high << 8) | low, 16)


# ==============================================================================
# VCXO loop and density modulator
# ==============================================================================

VCXO_SAVE_FRAMES = 64
VCXO_FRACTION_BITS = 8
VCXO_INTEGRATOR_BITS = 24
VCXO_NOMINAL = RING_NOMINAL * 256
VCXO_TARGET_FRAMES = 256


class VcxoLoop:
    """PI filter from line A's occupancy to the modulator input u.

    tick() is called at the end of each line A frame. hold (line A in reset
    or not in lock) stops the filter and drives u from the integrator alone.
    fault freezes the filter and drives u from the older saved integrator
    until a frame in which lock rises without a fault, when the integrator
    restarts from it. Every rise of lock restarts the target at the occupancy
    of that frame. slip is line A's slip of this frame ('fwd', 'back' or
    None). It moves the target by one symbol with the occupancy and leaves
    the integrator and proportional term out of that step, because O was
    measured before the slip.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.integrator = 0
        self.u = 32768
        self.saved = [0, 0]
        self.save_count = 0
        self.frozen = False
        self.lock_prev = False
        self.target = VCXO_NOMINAL
        self.target_count = 0

    def tick(self, occ, kp, ki, enable=True, hold=False, fault=False, lock=True,
             slip=None):
        rising = lock and not self.lock_prev
        self.lock_prev = lock
        if not enable:
            self.u = 32768
            return self.u

        # Frozen after a fault
        if fault:
            self.frozen = True
        if self.frozen:
            if fault or not rising:
                self.u = max(0, min(65535, 32768 + (self.saved[1] >> VCXO_FRACTION_BITS)))
                return self.u
            self.frozen = False
            self.integrator = self.saved[1]

        if hold:
            self.u = 32768 + (self.integrator >> VCXO_FRACTION_BITS)
            return self.u

        # Target
        if rising:
            self.target = occ
            self.target_count = 0
        else:
            self.target_count = (self.target_count + 1) % VCXO_TARGET_FRAMES
            if self.target_count == 0 and self.target != VCXO_NOMINAL:
                self.target += 1 if self.target < VCXO_NOMINAL else -1
        if slip == 'fwd':
            self.target = wrap(self.target - OCC_SYMBOL, 16)
        elif slip == 'back':
            self.target = wrap(self.target + OCC_SYMBOL, 16)

        # PI filter
        error = occ - self.target
        if slip:
            proportional = 0
        else:
            proportional = sat(error << kp, 16)
            self.integrator = sat(self.integrator + (error << ki), VCXO_INTEGRATOR_BITS)
        self.u = max(0, min(65535, 32768 + (self.integrator >> VCXO_FRACTION_BITS)
                            + proportional))

        self.save_count += 1
        if self.save_count == VCXO_SAVE_FRAMES:
            self.save_count = 0
            self.saved = [self.integrator, self.saved[0]]
        return self.u


class DensityModulator:
    """First-order modulator: acc = acc + u (16 bits), output the carry."""

    def __init__(self):
        self.acc = 0

    def bits(self, u, cycles):
        result = []
        for _ in range(cycles):
            self.acc += u
            result.append(self.acc >> 16)
            self.acc &= 0xFFFF
        return result

    def carries(self, u, cycles):
        total = self.acc + u * cycles
        self.acc = total & 0xFFFF
        return total >> 16
