# ==============================================================================
# test_model.py  Invariants of the bit-true reference model
# ==============================================================================

import copy
import filecmp
import os
import random
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import numpy as np
import pytest

import acquisition_starts
import echo_faults
import echo_phase
import gen_cases
import sru_model as unit
import sru_system as system


# ==============================================================================
# Receive path
# ==============================================================================

def test_cic_dc_gain_and_discard():
    cic = unit.Cic()
    outputs = [cic.word(1000) for _ in range(64)]
    samples = [value for value in outputs if value is not None]
    assert len(samples) == 16 - 3
    assert samples[-1] == 1000


def test_cic_wraps_and_saturates():
    cic = unit.Cic()
    samples = [cic.word(32767) for _ in range(400)]
    assert [value for value in samples if value is not None][-1] == 32767
    cic = unit.Cic()
    samples = [cic.word(-32768) for _ in range(400)]
    assert [value for value in samples if value is not None][-1] == -32768


def test_interpolator_end_points_and_cubic():
    assert unit.interpolate(5, -700, 900, 40, 0) == -700
    cubic = [((k - 3) ** 3) * 50 - 200 * k for k in range(4)]
    for mu in (0, 1024, 2048, 3072, 4095):
        exact = ((mu / 4096 - 2) ** 3) * 50 - 200 * (mu / 4096 + 1)
        assert abs(unit.interpolate(*cubic, mu) - exact) <= 2


def test_window_reads_only_samples_counted_at_the_tick():
    # Lowest occupancy without a re-centring and the largest advance. The
    # newest word read stays below W until the last pop is 66 cycles old.
    advance = unit.A0 + unit.INTEGRATOR_BOUND + unit.ACQUIRE_LIMIT
    reached = set()
    for cycles in range(67):
        fraction = unit.write_fraction(cycles)
        for low in range(0, 1 << 24, 1 << 14):
            position = (100 << 24) | low
            for index in range(102, 109):
                if unit.ring_decision(unit.occupancy(index, fraction, position)) == 'recentre':
                    continue
                s1 = unit.half_advance_position(position, advance)
                newest = (unit.window_index(s1) + 2) & 0xFF
                if newest >= index:
                    reached.add(cycles)
    assert reached == {66}


def test_recentre_and_slip_hysteresis():
    for frac in (0, 128, 255):
        for wr_index in (0, 7, 200):
            position = unit.recentre_position(wr_index)
            occ = unit.occupancy(wr_index, frac, position)
            assert 2048 <= occ < 2304
            assert unit.ring_decision(occ) is None
    slip = unit.A0 >> 16
    assert unit.ring_decision(unit.OCC_SLIP_FWD + 1 - slip) is None
    assert unit.OCC_SLIP_FWD + 1 - slip >= unit.OCC_SLIP_BACK + 256
    assert unit.ring_decision(unit.OCC_SLIP_BACK - 1 + slip) is None
    assert unit.ring_decision(895) == 'recentre'
    assert unit.ring_decision(896) == 'back'
    assert unit.ring_decision(3457) == 'recentre'
    assert unit.ring_decision(3456) == 'fwd'
    assert unit.ring_decision(2689) == 'fwd'
    assert unit.ring_decision(1407) == 'back'
    assert unit.ring_decision(9 * 256 + slip) == 'fwd'


def test_recentre_moves_whole_symbols():
    for occ in list(range(-32768, 32768, 97)) + [1023, 3329]:
        symbols = unit.recentre_symbols(occ)
        assert symbols == round((occ - unit.OCC_NOMINAL) * 129 / (1 << 17))
        position = (123 << 24) + 0x5A5A5A
        moved = unit.recentre_move(position, occ)
        assert (moved - position - symbols * unit.A0) % (1 << 32) == 0
        left = occ - (symbols * unit.A0 >> 16)
        assert abs(left - unit.OCC_NOMINAL) <= 540
        assert unit.ring_decision(left) is None


def test_first_recentre_after_reset_uses_write_index():
    dpll = unit.Dpll()
    dpll.position = 0x12345678
    _, decision, pos_s0, _ = dpll.frame_start(100, 0, recentre_request=True)
    assert decision == 'recentre' and pos_s0 == unit.recentre_position(100)

    dpll.position = unit.recentre_position(100) + 0x00ABCDEF
    occ, decision, pos_s0, _ = dpll.frame_start(100, 0, recentre_request=True)
    assert decision == 'recentre' and pos_s0 == unit.recentre_move(
        unit.recentre_position(100) + 0x00ABCDEF, occ)
    dpll.position = unit.recentre_position(100) + (7 << 24) + 0x00ABCDEF
    occ, decision, pos_s0, _ = dpll.frame_start(100, 0)
    assert decision == 'recentre' and unit.recentre_symbols(occ) == -2
    assert pos_s0 & 0xFFFFFF == (0x00ABCDEF - 2 * unit.A0) & 0xFFFFFF

    dpll.reset()
    dpll.position = 0x12345678
    _, _, pos_s0, _ = dpll.frame_start(100, 0, recentre_request=True)
    assert pos_s0 == unit.recentre_position(100)


def test_dpll_slip_moves_next_position():
    dpll = unit.Dpll()
    dpll.position = unit.recentre_position(100)
    _, decision, pos_s0, _ = dpll.frame_start(100, 0, force_fwd=True)
    assert decision == 'fwd' and pos_s0 == unit.recentre_position(100)
    dpll.update(0, 1, 0xFFFF, 2, 8, 0x400)
    assert dpll.position == (pos_s0 + 2 * unit.A0) & 0xFFFFFFFF
    dpll.position = unit.recentre_position(100)
    _, decision, _, _ = dpll.frame_start(100, 0, force_fwd=True, force_back=True)
    assert decision is None


def test_starved_ring_makes_no_slip():
    dpll = unit.Dpll()
    dpll.position = unit.recentre_position(100)
    _, decision, _, _ = dpll.frame_start(100, 0, force_back=True, starved=True)
    assert decision is None and dpll.slip is None
    dpll.position = unit.recentre_position(100) - (4 << 24)
    occ, decision, _, _ = dpll.frame_start(100, 0, starved=True)
    assert occ > unit.OCC_SLIP_FWD and decision is None
    dpll.position = unit.recentre_position(100) + (5 << 24)
    _, decision, _, _ = dpll.frame_start(100, 0, starved=True)
    assert decision == 'recentre'


def test_force_dropped_outside_window():
    def decide(occ, force_fwd=False, force_back=False):
        dpll = unit.Dpll()
        dpll.position = ((100 * 256 - occ) << 16) & 0xFFFFFFFF
        measured, decision, _, _ = dpll.frame_start(100, 0, force_fwd=force_fwd,
                                                    force_back=force_back)
        assert measured == occ
        return decision

    assert decide(2041, force_fwd=True) == 'fwd'
    assert decide(2040, force_fwd=True) is None
    assert decide(1400, force_fwd=True) == 'back'
    assert decide(2311, force_back=True) == 'back'
    assert decide(2312, force_back=True) is None
    assert decide(2700, force_back=True) == 'fwd'
    assert decide(1000, force_fwd=True) == 'back'
    assert decide(895, force_fwd=True) == 'recentre'


def test_detector_follows_lock():
    dpll = unit.Dpll()
    dpll.y_prev, dpll.d_prev, dpll.z1_prev = 1000, 3, -2000
    middle = 3000 - ((19 * (-2000 + 1000)) >> 5)
    assert dpll.timing_error(5000, 7, 3000, 1000) == (middle * -3000) >> 10
    dpll.lock = True
    assert dpll.timing_error(5000, 7, 3000, 1000) == 5000 * 3 - 1000 * 7

    dpll = unit.Dpll()
    dpll.z1_prev = 1024
    dpll.update(0, 1, 0, 0, 0, 0x400, 600, -1024)
    assert dpll.z1_prev == -1024
    assert dpll.advance - unit.A0 - dpll.integrator == ((600 * 2048 >> 10) >> 2) << 4


def test_detectors_agree_on_a_late_phase():
    """A rising edge sampled late gives a negative error from both."""
    dpll = unit.Dpll()
    dpll.z1_prev = -7 * 1024
    gardner = dpll.timing_error(0, 1, 1024, 7 * 1024)
    dpll.lock = True
    dpll.y_prev, dpll.d_prev = -7 * 1024 + 300, -7
    decision = dpll.timing_error(7 * 1024 + 300, 7, 0, 0)
    assert gardner < 0 and decision < 0


def test_dpll_limiter():
    dpll = unit.Dpll()
    dpll.z1_prev = 32767
    dpll.update(0, 1, 0xFFFF, 0, 0, 0x400, 32767, -32768)
    assert dpll.advance - unit.A0 - dpll.integrator == unit.A0 >> 8
    assert dpll.integrator == 0

    # Pull-in keeps the acquisition limit, with the wider integrator step
    dpll.lock = True
    dpll.y_prev, dpll.d_prev = 0, 15
    dpll.update(131071, 1, 0, 0, 0, 0x400)
    assert dpll.advance - unit.A0 - dpll.integrator == unit.A0 >> 8
    assert dpll.integrator == unit.A0 >> 14

    dpll.integrator = 0
    dpll.tracking = True
    dpll.y_prev, dpll.d_prev = 0, 15
    dpll.update(131071, 1, 0, 0, 0, 0x400)
    assert dpll.advance - unit.A0 - dpll.integrator == unit.A0 >> 18
    assert dpll.integrator == unit.A0 >> 18


def test_gardner_middle_removes_neighbours():
    assert unit.gardner_middle(0, 1024, 1024) == -1216
    assert unit.gardner_middle(32767, -32768, -32768) == 32767
    assert unit.gardner_middle(-32768, 32767, 32767) == -32768
    # On-time neighbours of one sign and the middle on the pulse leave little
    pulse_middle = (608 * (7 + 5))
    assert abs(unit.gardner_middle(pulse_middle, 7 * 1024, 5 * 1024)) < 64


def test_integrator_holds_out_of_lock_and_is_bounded():
    dpll = unit.Dpll()
    dpll.z1_prev = 20000
    for frame in range(50):
        dpll.update(0, 1, 0xFFFF, 2, 0, 0x400, 30000, -20000)
        dpll.z1_prev = 20000
    assert dpll.integrator == 0

    dpll.lock = True
    for frame in range(40):
        dpll.y_prev, dpll.d_prev = 0, 15
        dpll.update(100000, 1, 0, 2, 0, 0x400)
    assert dpll.integrator == unit.A0 >> 13
    assert dpll.frequency == (unit.A0 >> 13) >> 8
    for frame in range(80):
        dpll.y_prev, dpll.d_prev = 0, -15
        dpll.update(100000, 1, 0, 2, 0, 0x400)
    assert dpll.integrator == -(unit.A0 >> 13)


def test_hop_after_recentre_when_middle_is_stronger():
    for nudge, direction in ((0, 1), (1 << 16, -1)):
        dpll = unit.Dpll()
        dpll.frame_start(100, 0, recentre_request=True)
        dpll.frame_start(100, 0, recentre_request=True)
        moves = []
        for frame in range(unit.HOP_PAIRS):
            dpll.update(0, 1, 0xFFFF, 2, 10, 0x400)
            dpll.position = (dpll.position - dpll.advance + nudge * (frame == unit.HOP_PAIRS - 1)) & 0xFFFFFFFF
            dpll.frame_start(100, 0, pair=(9000, -3000))
            moves.append(dpll.hop_due)
        assert moves == [False] * (unit.HOP_PAIRS - 1) + [True]
        assert (dpll.occupancy >= 2048) == (direction > 0)
        before = dpll.position
        dpll.update(0, 1, 0xFFFF, 2, 15, 0x400)
        step = (dpll.position - before - dpll.advance) & 0xFFFFFFFF
        assert step == (unit.HALF_SYMBOL * direction) & 0xFFFFFFFF
        assert not dpll.hop_due

    dpll = unit.Dpll()
    dpll.frame_start(100, 0, recentre_request=True)
    for frame in range(2 * unit.HOP_PAIRS):
        dpll.frame_start(100, 0, pair=(3000, -9000))
        assert not dpll.hop_due


def test_write_fraction_runs_on_past_one_sample():
    assert unit.write_fraction(43) == 253
    assert unit.write_fraction(44) == 259
    assert unit.write_fraction(255) == 1506
    assert unit.write_fraction(1000) == 1506
    # A late sample leaves the occupancy where the arrival rate puts it
    position = 100 << 24
    for cycles in range(44, 256):
        occ = unit.occupancy(108, unit.write_fraction(cycles), position)
        assert occ == 8 * 256 + ((cycles * 189) >> 5)


def test_lock_needs_128_frames_strictly_below():
    dpll = unit.Dpll()
    for frame in range(200):
        dpll.update_lock(0x400, 0x400)
    assert not dpll.lock
    gained = [dpll.update_lock(0x3FF, 0x400) for frame in range(128)]
    assert dpll.lock and gained == [False] * 127 + [True]

    for frame in range(200):
        dpll.update_lock(0x400, 0x400)
    assert dpll.lock
    for frame in range(128):
        dpll.update_lock(0x401, 0x400)
    assert not dpll.lock


def test_recentre_clears_lock():
    dpll = unit.Dpll()
    dpll.lock, dpll.lock_count = True, 50
    dpll.position = unit.recentre_position(100)
    _, decision, _, _ = dpll.frame_start(100, 0, recentre_request=True)
    assert decision == 'recentre' and not dpll.lock and dpll.lock_count == 0

    dpll.lock = True
    dpll.position = unit.recentre_position(100)
    _, decision, _, _ = dpll.frame_start(100, 0, force_fwd=True)
    assert decision == 'fwd' and dpll.lock


def test_no_hop_while_the_lock_count_runs():
    for mse, hop in ((0x3FF, False), (0x400, True)):
        dpll = unit.Dpll()
        dpll.frame_start(100, 0, recentre_request=True)
        dpll.frame_start(100, 0, recentre_request=True)
        for frame in range(unit.HOP_PAIRS):
            dpll.update(0, 1, mse, 2, 10, 0x400)
            dpll.position = (dpll.position - dpll.advance) & 0xFFFFFFFF
            dpll.frame_start(100, 0, pair=(9000, -3000))
        before = dpll.position
        dpll.update(0, 1, mse, 2, 10, 0x400)
        step = (dpll.position - before - dpll.advance) & 0xFFFFFFFF
        assert (step == unit.HALF_SYMBOL) == hop
        assert dpll.lock_count == (33 if not hop else 0)


def test_no_hop_window_in_train():
    dpll = unit.Dpll()
    dpll.frame_start(100, 0, recentre_request=True)
    dpll.frame_start(100, 0, recentre_request=True)
    for frame in range(3 * unit.HOP_PAIRS):
        before = dpll.position
        dpll.update(0, 1, 0xFFFF, 2, 10, 0x400, train=True)
        assert (dpll.position - before - dpll.advance) & 0xFFFFFFFF == 0
        dpll.position = (dpll.position - dpll.advance) & 0xFFFFFFFF
        dpll.frame_start(100, 0, pair=(9000, -3000))


def test_lock_loads_integrator_and_pull_in_ends_in_tracking():
    dpll = unit.Dpll()
    dpll.z1_prev = -1024
    proportional = []
    for frame in range(128):
        z1 = 1024 if frame % 2 == 0 else -1024
        z0 = -100 if z1 > 0 else 100
        dpll.update(0, 1, 0, 2, 10, 0x400, z0, z1)
        proportional.append(dpll.advance - unit.A0 - dpll.integrator)
    assert dpll.gained and not dpll.tracking
    assert dpll.integrator == sum(proportional[:127]) >> unit.PULL_SHIFT != 0

    # Mean within the tracking limit after one window of 128 frames
    for frame in range(128):
        assert not dpll.tracking
        dpll.y_prev, dpll.d_prev = 0, 1
        dpll.update(0, 1, 0, 2, 10, 0x400)
    assert dpll.tracking

    # A re-centring drops tracking with lock
    dpll.position = unit.recentre_position(100)
    dpll.frame_start(100, 0, recentre_request=True)
    assert not dpll.lock and not dpll.tracking and dpll.pull_sum == 0


ECHO_PHASE_LIMIT = 0.0078


def first_frame(log, key):
    return next(n for n, entry in enumerate(log) if entry[key])


def test_first_lock_at_100_ppm_keeps_the_echo_phase():
    for ppm, tracking in ((100.0, (645, 1213)), (-100.0, (1178, 1067))):
        regenerator = system.Regenerator(afe_ppm=(ppm, ppm), vcxo_ppm=0.0, seed=1)
        regenerator.run(2400)
        for line in range(2):
            log = regenerator.lines[line].log
            assert first_frame(log, 'tracking') == tracking[line]
            assert echo_phase.replica_lag(regenerator, line) <= ECHO_PHASE_LIMIT
        u = np.array([entry['u'] for entry in regenerator.vcxo_log])
        assert not np.any((u == 0) | (u == 65535))


def test_pull_in_after_a_poor_transfer_at_the_bench_offsets():
    # Seed 9 adds about 2,300 less than the line's offset at lock at +30 ppm,
    # and about 1,800 more at -30 ppm.
    for ppm, vcxo, transfer, lock, tracking in ((30.0, -70.0, -268, 472, 1112),
                                                (-30.0, 70.0, -187, 464, 592)):
        regenerator = system.Regenerator(afe_ppm=(ppm, ppm), vcxo_ppm=vcxo, seed=9)
        regenerator.run(1900)
        log = regenerator.lines[0].log
        assert first_frame(log, 'lock') == lock
        assert log[lock]['freq'] == transfer
        assert first_frame(log, 'tracking') == tracking


def test_negative_window_before_lock_makes_no_hop():
    original = unit.Dpll.frame_start
    calls = []

    def frame_start(self, *args, **kwargs):
        result = original(self, *args, **kwargs)
        if self is regenerator.lines[0].dpll:
            calls.append(self.lock_count)
            if len(calls) == 513:
                self.hop_due = True
        return result

    unit.Dpll.frame_start = frame_start
    try:
        regenerator = system.Regenerator(afe_ppm=(0.0, 0.0), vcxo_ppm=0.0, seed=1)
        regenerator.run(700)
    finally:
        unit.Dpll.frame_start = original
    log = regenerator.lines[0].log
    assert calls[512] != 0
    lock = [entry['lock'] for entry in log]
    first = lock.index(True)
    assert first <= 519 and all(lock[first:])
    assert all(abs(entry['occ'] - log[512]['occ']) < 128 for entry in log[512:])


def test_train_with_silent_far_end_makes_no_hop():
    regenerator = system.Regenerator(registers=system.Registers(echo_ctrl=1),
                                     afe_ppm=(0.0, 0.0), vcxo_ppm=0.0, echo_db=0.0,
                                     silent_frames=600, seed=1)
    regenerator.run(600)
    occupancy = [entry['occ'] for entry in regenerator.lines[0].log[1:]]
    assert max(occupancy) - min(occupancy) < 256


def test_restart_count_runs_only_without_a_lock_count():
    dpll = unit.Dpll()
    for frame in range(unit.RESTART_FRAMES - 1):
        dpll.update(0, 1, 0xFFFF, 2, 10, 0x400)
        assert not dpll.restart
    dpll.update(0, 1, 0, 2, 10, 0x400)
    assert dpll.restart_count == 0 and not dpll.restart
    for frame in range(unit.RESTART_FRAMES - 1):
        dpll.update(0, 1, 0xFFFF, 2, 10, 0x400, train=frame == 100)
    assert dpll.restart_count == unit.RESTART_FRAMES - 1 - 101
    dpll.position = unit.recentre_position(100)
    dpll.frame_start(100, 0, recentre_request=True)
    dpll.update(0, 1, 0xFFFF, 2, 10, 0x400)
    assert dpll.restart_count == 1
    for frame in range(unit.RESTART_FRAMES - 1):
        dpll.update(0, 1, 0xFFFF, 2, 10, 0x400)
    assert dpll.restart and dpll.restart_count == 0
    dpll.update(0, 1, 0xFFFF, 2, 10, 0x400)
    assert not dpll.restart and dpll.restart_count == 1


def sending_echo():
    """Canceller whose mean |z1| is that of a far end sending, eight levels."""
    echo = unit.EchoCanceller()
    echo.level = 8 * 1024 << unit.LEVEL_SHIFT
    return echo


def test_replica_clear_and_restart_count_apart_after_a_loss_of_lock():
    # Frames in the line's order: the pass's gate takes the state after the
    # frame before, and a restart set by one frame's update acts in the next.
    dpll = unit.Dpll()
    echo = sending_echo()
    threshold = 0x1000
    mse = 0
    lost = None
    clears = []
    restarts = []
    for frame in range(3000):
        _, clear = echo.gate(dpll.lock, False, mse, threshold)
        restart = dpll.restart
        mse = 0 if frame < 300 else 0xFFFF
        locked = dpll.lock
        dpll.update(0, 1, mse, 2, 10, threshold)
        if locked and not dpll.lock:
            lost = frame
        if clear:
            clears.append(frame - lost)
        if restart:
            restarts.append(frame - lost)
    assert lost == 300 + unit.LOCK_FRAMES - 1
    assert clears == [unit.CLEAR_FRAMES, 2 * unit.CLEAR_FRAMES]
    assert restarts == [unit.RESTART_FRAMES]


def test_stuck_first_acquisition_locks_after_a_restart():
    # Line B's equalizer adapts on random decisions while its phase is pulled
    # in, and the taps it reaches keep the decisions random at the right phase.
    regenerator = system.Regenerator(**acquisition_starts.start_settings(8574, False))
    for train in regenerator.echo_train:
        train.taps = np.zeros_like(train.taps)
    regenerator.run(2000)
    without = copy.deepcopy(regenerator)
    frames = unit.RESTART_FRAMES
    unit.RESTART_FRAMES = 1 << 30
    try:
        without.run(1000)
    finally:
        unit.RESTART_FRAMES = frames
    log = without.lines[1].log
    assert not any(entry['lock'] for entry in log)
    assert min(entry['mse'] for entry in log[500:]) > 16000

    regenerator.run(400)
    line_a, line_b = (line.log for line in regenerator.lines)
    assert first_frame(line_a, 'lock') == 297 and not any(e['restart'] for e in line_a)
    assert [n for n, entry in enumerate(line_b) if entry['restart']] == [2053]
    assert first_frame(line_b, 'lock') == 2322 and all(e['lock'] for e in line_b[2322:])


# ==============================================================================
# Echo canceller
# ==============================================================================

def test_echo_word_fields():
    for coefficient, x in ((-(1 << 21), -512), ((1 << 21) - 1, 511), (-3, 7)):
        assert unit.echo_fields(unit.echo_word(coefficient, x)) == (coefficient, x)


def train_echo(frames, far_levels=None, update=True, train=True, mu=13, seed=3):
    """Echo canceller in the line's pipeline on a known path.

    Returns the canceller and the echo and residual powers of the last 500
    frames. far_levels adds an undistorted far-end signal.
    """
    rng = random.Random(seed)
    path = [0] * unit.ECHO_TAPS
    for k, value in ((0, 60000), (1, -30000), (5, 16000), (40, -8000), (159, 2000)):
        path[k] = value
    echo = unit.EchoCanceller()
    history = [0] * unit.ECHO_TAPS
    levels = [0] * 8
    pairs = [(0, 0)] * 5
    residual = echo_power = 0
    for frame in range(frames):
        history = [32 * rng.choice(range(-15, 16, 2))] + history[:-1]
        if far_levels:
            levels = [rng.choice(range(-15, 16, 2))] + levels[:-1]
        sample = sum(c * x for c, x in zip(path, history)) >> 12
        far_0 = 512 * (levels[0] + levels[1])
        far_1 = 1024 * levels[0]
        z0, z1 = echo.frame(history[0], sample + far_0, sample + far_1, mu, update=update)
        pairs = [(z0, z1)] + pairs[:-1]

        # Slicer of this frame decides the symbol of three frames earlier
        if frame >= 3:
            echo.decide(levels[3] if far_levels else 1, *pairs[4], train=train)
        if frame >= frames - 500:
            residual += (z1 - far_1) ** 2
            echo_power += sample * sample
    return echo, residual, echo_power


def test_echo_trains_without_far_end():
    echo, residual, echo_power = train_echo(2000)
    assert residual * 1000 < echo_power
    assert echo.estimates[1].taps == [0, 1024, 0, 0]


def test_echo_converges_with_far_end_removed():
    echo, residual, echo_power = train_echo(3000, far_levels=True, train=False)
    assert residual * 1000 < echo_power
    assert abs(echo.estimates[1].taps[1] - 1024) < 16


def test_echo_holds_without_update():
    echo, residual, echo_power = train_echo(300, far_levels=True, update=False, train=False)
    assert all(word >> 10 == 0 for word in echo.words[0])
    assert residual == echo_power


def test_echo_slip_shift_and_x_history():
    words = [unit.echo_word(10 * k if k < unit.ECHO_TAPS else 0, k)
             for k in range(unit.ECHO_WORDS)]
    forward, _, _ = unit.echo_frame(words, 99, 0, 500, 13, 'fwd')
    fields = [unit.echo_fields(word) for word in forward]
    assert [c for c, _ in fields] == [10 * (k + 1) for k in range(159)] + [0] * 5
    assert [x for _, x in fields] == [99] + list(range(163))
    back, _, _ = unit.echo_frame(words, 99, 0, 500, 13, 'back')
    assert [unit.echo_fields(word)[0] for word in back] == [0] + [10 * k for k in range(159)] + [0] * 4


def test_echo_update_pairs_with_word_k_plus_4():
    words = [unit.echo_word(0, 0)] * unit.ECHO_WORDS
    words[4] = unit.echo_word(0, 3)
    updated, _, _ = unit.echo_frame(words, 0, 0, 1 << 13, 13)
    assert [unit.echo_fields(word)[0] for word in updated[:6]] == [3, 0, 0, 0, 0, 0]


def test_echo_first_update_six_frames_after_slip():
    echo = unit.EchoCanceller()
    for frame in range(unit.ECHO_WORDS):
        echo.frame(32, 0, 0, 13, update=False)
    changed = []
    for frame in range(10):
        before = echo.coefficients(1)
        echo.errors = [4096, 4096]
        slip = 'back' if frame == 2 else None
        echo.frame(32, 0, 0, 13, slip=slip)
        if slip:
            before = [0] + before[:-1]
        changed.append(echo.coefficients(1) != before)
    assert changed == [True, True, False, False, False, False, False, False, True, True]


def test_echo_update_rounds_to_nearest():
    words = [unit.echo_word(0, 1)] * unit.ECHO_WORDS
    for error, expected in ((-1, 0), (1, 0), (16384, 1), (-16384, 0), (-16385, -1)):
        updated, replica, z = unit.echo_frame(words, 1, 0, error, 15)
        assert replica == 0 and z == 0
        assert unit.echo_fields(updated[0])[0] == expected


def test_delay_correction_is_the_replica_change_since_the_sample():
    # The error of pass q + 1 belongs to the samples of frame q - 4, whose
    # replica took the coefficients from before pass q - 4. The correction of
    # pass q is the change that the five updates of passes q - 4 to q made to
    # that replica, within the rounding of each tap's update.
    rng = random.Random(5)
    echo = unit.EchoCanceller()
    after = []
    differences = []
    for frame in range(300):
        echo.frame(rng.randint(-512, 511), 0, 0, 13 + frame % 3)
        echo.decide(1, rng.randint(-3000, 3000), rng.randint(-3000, 3000), train=True)
        after.append(echo.coefficients(1))
        if frame >= 10:
            window = [unit.echo_fields(word)[1] for word in echo.words[1][4:4 + unit.ECHO_TAPS]]
            change = sum((new - old) * x for new, old, x in zip(after[-1], after[-6], window))
            differences.append(echo.correction[1] - change / 4096)
    assert max(abs(value) for value in differences) <= 8
    assert sum(abs(value) for value in differences) / len(differences) <= 2


def test_repeated_word_common_mode_settles_at_the_retrain_step():
    # x = -480 in every word makes one mode of gain 1.10 at MU = 13, which the
    # five-frame delay of the error alone would make grow by 1.2 a frame.
    for x in (-480, -512):
        echo = unit.EchoCanceller()
        for frame in range(unit.ECHO_WORDS):
            echo.frame(x, 0, 0, 13, update=False)
        pairs = [(0, 0)] * 5
        replicas = []
        for frame in range(120):
            sample = 3000 if frame < 60 else 0
            z0, z1 = echo.frame(x, sample, sample, 13)
            pairs = [(z0, z1)] + pairs[:-1]
            echo.decide(1, *pairs[4], train=True)
            replicas.append(echo.replica[1])
        # The first update reaches the replica six frames after its sample and
        # overshoots by the gain's excess over 1, 25% at x = -512.
        assert max(abs(value) for value in replicas) <= 3800
        assert all(abs(value - 3000) <= 60 for value in replicas[10:66])
        assert all(abs(value) <= 60 for value in replicas[70:])


def test_out_of_lock_gate_and_clear():
    echo = sending_echo()
    threshold = 0x1000
    near = 3 * threshold - 1
    # After reset the MSE needs 128 frames before an update out of lock
    gates = [echo.gate(False, False, near, threshold) for _ in range(130)]
    assert [update for update, _ in gates[:128]] == [False] * 128
    assert gates[128] == (True, False)
    assert echo.gate(True, False, 60000, threshold) == (True, False)
    assert echo.gate(False, True, 60000, threshold) == (True, False)
    assert echo.gate(False, False, near, threshold, recentre=True) == (False, False)

    # Far from LOCK_THR out of lock the count rises, near it the count falls,
    # and the clear comes when far frames lead by 1,024
    echo = sending_echo()
    far = [echo.gate(False, False, 3 * threshold, threshold) for _ in range(2048)]
    assert [n for n, (_, clear) in enumerate(far) if clear] == [1023, 2047]
    assert not any(update for update, _ in far)
    for mse, frames in ((3 * threshold, 600), (near, 100), (3 * threshold, 523)):
        assert not any(echo.gate(False, False, mse, threshold)[1] for _ in range(frames))
    assert echo.gate(False, False, 3 * threshold, threshold) == (False, True)
    for _ in range(1000):
        echo.gate(False, False, 3 * threshold, threshold)
    echo.gate(True, False, 3 * threshold, threshold)
    assert not any(echo.gate(False, False, 3 * threshold, threshold)[1] for _ in range(1023))


def test_clear_count_holds_while_silent_and_from_train_to_lock():
    threshold = 0x1000
    far = 3 * threshold

    # Silent frames hold the count, also at the frame due to clear
    echo = sending_echo()
    assert not any(echo.gate(False, False, far, threshold)[1] for _ in range(1023))
    echo.level = (unit.SILENT_LEVEL << unit.LEVEL_SHIFT) - 1
    assert echo.silent
    assert not any(echo.gate(False, False, far, threshold)[1] for _ in range(3000))
    assert not any(echo.gate(False, False, 0, threshold)[1] for _ in range(100))
    assert echo.far_count == 1023
    echo.level = unit.SILENT_LEVEL << unit.LEVEL_SHIFT
    assert not echo.silent
    assert echo.gate(False, False, far, threshold) == (False, True)

    # From TRAIN to the next lock the count stays at zero
    echo = sending_echo()
    echo.gate(False, True, far, threshold)
    assert not any(echo.gate(False, False, far, threshold)[1] for _ in range(3000))
    assert echo.far_count == 0
    echo.gate(True, False, 600, threshold)
    far_frames = [echo.gate(False, False, far, threshold)[1] for _ in range(1024)]
    assert far_frames.index(True) == 1023


def test_z1_level_follows_the_mean_size_of_z1():
    echo = unit.EchoCanceller()
    assert echo.silent
    for _ in range(600):
        echo.frame(0, 0, -3000, 15, update=False)
    assert echo.level >> unit.LEVEL_SHIFT == 3000 and not echo.silent
    for _ in range(2000):
        echo.frame(0, 0, -32768, 15, update=False)
    assert echo.level >> unit.LEVEL_SHIFT == 32768 and echo.level < 1 << 22


def test_cleared_replica_keeps_the_history():
    words = [unit.echo_word(-77 if k < unit.ECHO_TAPS else 0, k - 100)
             for k in range(unit.ECHO_WORDS)]
    echo = unit.EchoCanceller()
    echo.words = [list(words), list(words)]
    echo.frame(5, 0, 0, 15, update=False, clear=True)
    for phase in range(2):
        assert echo.coefficients(phase) == [0] * unit.ECHO_TAPS
        assert [unit.echo_fields(word)[1] for word in echo.words[phase]] == (
            [5] + [k - 100 for k in range(unit.ECHO_WORDS - 1)])


def test_line_b_holds_lock_on_a_repeated_transmit_word():
    for case in ('reset', 'payload 0'):
        out, _, replica = echo_faults.repeated_word(1, case)
        assert out == 0 and replica < 2048
    out, mse, _ = echo_faults.repeated_word(1, 'pattern', (0, 7))
    assert out == 0 and mse < 2048


@pytest.mark.xfail(strict=True, reason="line B's MSE reaches 2,553 on payload 0 (seed 2), because its "
                   "retrain at MU = 13 lasts through the pull-in")
def test_line_b_keeps_a_low_mse_on_a_repeated_transmit_word():
    for seed in range(1, 5):
        for case in ('reset', 'payload 0'):
            _, mse, _ = echo_faults.repeated_word(seed, case)
            assert mse < 2048


def test_lines_lock_again_after_framing_disturbances():
    frames = echo_faults.disturbed(1, 1300)
    assert all(frame is not None and frame <= 1200 for frame in frames)


def test_diverged_replica_is_cleared_and_line_relocks():
    lost, frames, clears, restarts = echo_faults.diverged(2, 1700)
    assert lost is not None and lost < 200
    assert frames is not None and frames <= 1500
    assert clears == [1074] and restarts == []


def test_diverged_replica_relocks_after_the_acquisition_restart():
    # Seed 3 stays out of lock after the first clear, and the reset taps bring it back
    lost, frames, clears, restarts = echo_faults.diverged(3, 2500)
    assert lost == 161
    assert clears == [1024, 2048] and restarts == [2048]
    assert frames == 2316


def test_trained_replica_survives_a_silent_far_end():
    # The echo keeps the MSE above 3 x LOCK_THR without the replica, and far
    # end A starts 1,200 frames after TRAIN. The hops of the silence re-phase
    # the replica by whole T/2 steps.
    clears, lock, trained_largest, largest = echo_faults.strong_echo_trained(1, 1200, 1700)
    assert clears == []
    assert lock is not None and 1200 < lock <= 1600
    assert trained_largest > 4096 and largest > 4096


def test_line_locks_after_train_and_a_move_of_over_half_a_symbol():
    # Far end A 0.58 symbol from the trained phase, echo of 0.05 of the word
    job = (1, -22.1, 0.0, 0.3, False, False, 1000)
    _, _, _, _, early, moved, lock, _, _ = echo_faults.trained_at_phase(job)
    assert 0.5 < moved < 0.7
    assert lock is not None and lock <= 700


def test_rephase_moves_whole_steps_exactly_and_interpolates_the_rest():
    c0 = [0] * unit.ECHO_TAPS
    c1 = [0] * unit.ECHO_TAPS
    c0[10], c1[10], c0[11] = 1000, -600, 200
    # One T/2 is 508.47 Q8.8 samples: 509 and -508 give a whole T/2 each way
    moved = unit.rephase_coefficients((c0, c1), 509)
    assert moved[0][10] == -600 and moved[1][10] == 200 and moved[1][9] == 1000
    moved = unit.rephase_coefficients((c0, c1), -508)
    assert moved[1][10] == 1000 and moved[0][11] == -600 and moved[1][11] == 200
    # 254 gives 127/256 of a T/2 and a bend weight of 255/4096:
    # 1000 + (16 x 127 x -1600 + 255 x (400 - 200) + 2048) >> 12 = 219
    moved = unit.rephase_coefficients((c0, c1), 254)
    assert moved[0][10] == 219 and moved[1][10] == -290 and moved[1][9] == 596
    assert moved[0][11] == 151 and moved[0][9] == -62 and moved[0][:9] == [0] * 9


def test_line_locks_after_train_at_a_stale_phase():
    frames, largest = echo_faults.trained(1, 1300)
    assert 0.025 < largest < 0.05
    assert frames is not None and frames <= 1200


def test_far_end_estimate_steps_at_fe_mu():
    estimate = unit.FarEndEstimate(1)
    error = estimate.error(-1024 + 512, [3, -1, 5, 7])
    assert error == 512
    assert estimate.taps == [2, 1024, 3, 4]
    assert unit.FarEndEstimate(0).taps == [0, 512, 512, 0]


# ==============================================================================
# Equalizer, slicer and decoder
# ==============================================================================

def test_equalizer_reset_is_cursor_only():
    equalizer = unit.Equalizer()
    outputs = [equalizer.output(1000 + k, 2000 + k) for k in range(3)]
    assert outputs == [0, 0, 2000]


def test_equalizer_update_reduces_error():
    equalizer = unit.Equalizer()
    for k in range(3):
        y = equalizer.output(3000, 6000)
    _, _, error = unit.slice_symbol(y)
    equalizer.update(error, 16)
    y_after = sum(w * s for w, s in zip(equalizer.weights, equalizer.line)) >> 14
    assert abs(y_after - 1024 * unit.slice_symbol(y)[0]) < abs(error)


def test_slicer_ranges():
    for y in range(-131072, 131072, 37):
        d, dm, e = unit.slice_symbol(y)
        assert d % 2 == 1 and -1024 <= e < 1024 and -15 <= dm <= 15
        assert (d - dm) % 32 == 0


def test_mse_accumulator_settles():
    acc = 0
    for _ in range(2000):
        acc = unit.mse_update(acc, -1024)
    assert unit.mse_value(acc) == 65535
    acc = 0
    for _ in range(2000):
        acc = unit.mse_update(acc, 64)
    assert unit.mse_value(acc) == 256
    acc = 0
    for _ in range(2000):
        acc = unit.mse_update(acc, 5)
    assert unit.mse_value(acc) == 1


def test_trellis_round_trip_with_modulo_offsets():
    rng = random.Random(7)
    encoder = unit.TrellisEncoder()
    decoder = unit.TrellisDecoder()
    sent = [rng.randrange(8) for _ in range(400)]
    decoded = []
    for payload in sent:
        y = 1024 * encoder.level(payload) + rng.randint(-300, 300)
        y += 32768 * rng.choice((-1, 0, 1))
        result = decoder.symbol(y)
        assert max(decoder.metrics) < (1 << 18)
        if result is not None:
            decoded.append(result)
    assert decoded == sent[:len(decoded)] and len(decoded) == 400 - unit.TRACEBACK


def test_trellis_corrects_an_error():
    rng = random.Random(11)
    encoder = unit.TrellisEncoder()
    decoder = unit.TrellisDecoder()
    sent = [rng.randrange(8) for _ in range(200)]
    decoded = []
    for n, payload in enumerate(sent):
        y = 1024 * encoder.level(payload)
        if n == 100:
            y += 1300
        result = decoder.symbol(y)
        if result is not None:
            decoded.append(result)
    assert decoded == sent[:len(decoded)]


# ==============================================================================
# Transmit path and VCXO loop
# ==============================================================================

def test_precoder_zero_is_level():
    transmitter = unit.Transmitter()
    encoder = unit.TrellisEncoder()
    for payload in range(8):
        assert transmitter.word(payload) == 32 * encoder.level(payload)


def test_precoder_modulo_relation():
    rng = random.Random(5)
    precoder = (160, -90, 40, -20, 10, -6, 3, -1)
    transmitter = unit.Transmitter()
    encoder = unit.TrellisEncoder()
    history = [0] * 8
    for _ in range(300):
        payload = rng.randrange(8)
        x = transmitter.word(payload, precoder)
        level = encoder.level(payload)
        feedback = sum((p * h) >> 8 for p, h in zip(precoder, history))
        assert -512 <= x < 512 and (x + feedback - 32 * level) % 1024 == 0
        history = [x] + history[:-1]


def test_shaping_peak_and_zero_crossings():
    shaping = unit.ShapingFilter()
    outputs = [shaping.symbol(x) for x in (32 * 7, 0, 0, 0)]
    assert outputs[2][0] == 1024 * 7
    assert outputs[1][0] == 0 and outputs[3][0] == 0


def test_transmit_word_cut_by_reset():
    # Phase-0 word of x = -480, cut two bits in by the TX reset, from the
    # resets run with every lock wait split
    assert unit.cut_word(-15360, 8) == -15360
    assert unit.cut_word(-15360, 2) == -16384
    assert unit.cut_word(-15360, 0) == 0
    sent = unit.shape([-480, -352, 96, 480])
    taken = unit.shape([unit.cut_word(-15360, 2) >> 5, -352, 96, 480])
    assert sent[1:6] == [844, -1228, -3142, -4917, -6589]
    assert taken[1:6] == [870, -1169, -3048, -4795, -6452]
    assert sent[0] == taken[0]
    assert all(a != b for a, b in zip(sent[1:], taken[1:]))


def test_vcxo_sign_and_modulator_density():
    loop = unit.VcxoLoop()
    assert loop.tick(2048, 10, 8) == 32768
    assert loop.tick(2048 + 8, 10, 8) > 32768
    loop = unit.VcxoLoop()
    loop.tick(2048, 10, 8)
    assert loop.tick(2048 - 8, 10, 8) < 32768
    modulator = unit.DensityModulator()
    assert sum(modulator.bits(12345, 65536)) == 12345
    assert unit.DensityModulator().carries(40000, 65536) == 40000


def test_vcxo_target_starts_at_lock_and_moves_to_nominal():
    loop = unit.VcxoLoop()
    assert loop.tick(2100, 10, 8, hold=True, lock=False) == 32768
    assert loop.tick(2100, 10, 8) == 32768 and loop.target == 2100
    for frame in range(1, 256 * 3 + 1):
        loop.tick(loop.target, 10, 8)
        assert loop.target == 2100 - frame // 256
    loop = unit.VcxoLoop()
    loop.tick(2046, 10, 8)
    for frame in range(256 * 4):
        loop.tick(loop.target, 10, 8)
    assert loop.target == 2048


def test_vcxo_fault_uses_older_saved_value():
    loop = unit.VcxoLoop()
    for _ in range(200):
        loop.tick(loop.target + 16, 10, 8)
    older = loop.saved[1]
    assert loop.tick(1000, 10, 8, fault=True, lock=False) == 32768 + (older >> 8)
    assert loop.tick(2300, 10, 8, lock=False) == 32768 + (older >> 8)
    loop.tick(2300, 10, 8, lock=True)
    assert loop.target == 2300 and loop.integrator == older


def test_vcxo_fault_in_a_rising_frame_stays_frozen():
    loop = unit.VcxoLoop()
    for _ in range(200):
        loop.tick(loop.target + 16, 10, 8)
    older = loop.saved[1]
    loop.tick(1000, 10, 8, fault=True, lock=False)
    assert loop.tick(2300, 10, 8, fault=True, lock=True) == 32768 + (older >> 8)
    assert loop.frozen
    assert loop.tick(2300, 10, 8, lock=True) == 32768 + (older >> 8)
    loop.tick(2300, 10, 8, lock=False)
    loop.tick(2300, 10, 8, lock=True)
    assert not loop.frozen and loop.target == 2300


def test_vcxo_hold_drops_proportional_term():
    loop = unit.VcxoLoop()
    for _ in range(100):
        locked = loop.tick(loop.target + 4, 10, 8)
    integral = 32768 + (loop.integrator >> 8)
    assert locked == integral + (4 << 10)
    assert loop.tick(2500, 10, 8, hold=True, lock=False) == integral
    assert loop.tick(1500, 10, 8, hold=True, lock=False) == integral


def test_vcxo_slip_moves_target_only():
    loop = unit.VcxoLoop()
    for _ in range(100):
        loop.tick(loop.target + 4, 10, 8)
    target = loop.target
    integrator = loop.integrator
    save_count = loop.save_count
    u = loop.tick(target + 4, 10, 8, slip='fwd')
    assert loop.target == target - 1017 and loop.integrator == integrator
    assert u == 32768 + (integrator >> 8)
    assert loop.save_count == (save_count + 1) % unit.VCXO_SAVE_FRAMES
    loop.tick(loop.target, 10, 8, slip='back')
    assert loop.target == target and loop.integrator == integrator

    loop = unit.VcxoLoop()
    loop.tick(2100, 10, 8, lock=False, hold=True)
    assert loop.tick(2100, 10, 8, slip='back') == 32768
    assert loop.target == 2100 + 1017
    loop.tick(2100, 10, 8, hold=True, lock=False, slip='fwd')
    assert loop.target == 2100 + 1017
    loop.tick(2100, 10, 8, fault=True, lock=False, slip='fwd')
    assert loop.target == 2100 + 1017


# ==============================================================================
# Generated vectors
# ==============================================================================

def test_echo_line_case_clears_after_its_silences():
    _, clears = gen_cases.echo_line_rows(random.Random(2026))
    assert clears == [1632, 4003]


def test_cases_are_current():
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.main(scratch)
        cases = os.path.join(ROOT, 'tests', 'cases')
        names = sorted(os.listdir(scratch))
        match, mismatch, errors = filecmp.cmpfiles(scratch, cases, names, shallow=False)
        assert not mismatch and not errors


if __name__ == '__main__':
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith('test_') and callable(test):
            try:
                test()
                print('PASS', name)
            except Exception as error:
                failures += 1
                print('FAIL', name, repr(error))
    sys.exit(1 if failures else 0)
