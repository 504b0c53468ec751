#!/usr/bin/env python3
# ==============================================================================
# echo_faults.py  Line lock on repeated words, disturbances and TRAIN
# ==============================================================================
"""Line B on a repeated or periodic transmit word, both lines after framing
disturbances or after TRAIN at a stale phase, for seeds 1 to 4, and line A
after TRAIN on a strong echo, also against the phase at which far end A
starts."""

import argparse
import itertools
import math
import random
import sys
from multiprocessing import Pool

import numpy as np

import sru_model as unit
import sru_system as system

NOISE = 8 / 1024
SETTLE = 30
RUN = 700
DISTURBANCES = 60
DISTURB_FRAMES = 300
CLEAN_FRAMES = 2000
TRAIN_FRAMES = 830
TRAIN_RUN = 2000
TRAIN_ECHO_DB = -27.0
TRAIN_SHAPE = (0, 0.3, 1.0, 0.6, -0.2, 0.1, 0.05)
STRONG_ECHO_DB = -24.0
STRONG_GAPS = ((1, 0), (2, 0), (1, 1200))
STRONG_RUN = 6000
LOCKED_FRAMES = 1000
QUIET_FRAMES = 1500
QUIET_RUN = 3000
PHASE_ECHO_DB = (-27.0, -24.0, -23.0, -22.0)
PHASE_ECHO_DELAY = (0.0, 0.125, 0.25, 0.375, 0.5, 0.625, 0.75, 0.875)
PHASE_FAR = (0.2, 0.25, 0.3, 0.35, 0.41)
PORT_FAR = (0.28, 0.33, 0.38, 0.43, 0.48)
PHASE_RUN = 8000
PHASE_WINDOW = 300
PORT_TRAIN_START = 13
PORT_TRAIN_FRAMES = 700
DIVERGED = (1792, -1100)
DIVERGED_RUN = 5000
STEP_MOVES = (0.05, 0.1, 0.15, 0.2, 0.25)
PAYLOADS = {
    'payload 0': ((0,), (0,) * 8),
    'payload 5': ((5,), (0,) * 8),
    'payload 0, 7': ((0, 7), (0,) * 8),
    'payload 0, 0, 7, 7': ((0, 0, 7, 7), (0,) * 8),
    'payload 0, PRECODER 160 -90 40 -20 10 -6 3 -1': ((0,), (160, -90, 40, -20, 10, -6, 3, -1)),
    'payload 3, 4, 1, PRECODER -256': ((3, 4, 1), (-256, 0, 0, 0, 0, 0, 0, 0)),
}


def locked_pair(seed, registers=None):
    """Both lines locked, no echo, SETTLE frames after the later lock."""
    regenerator = system.Regenerator(registers=registers, afe_ppm=(0.0, 0.0), vcxo_ppm=0.0,
                                     seed=seed, echo_db=-200.0, noise=NOISE)
    while not all(line.dpll.lock for line in regenerator.lines):
        regenerator.run(1)
    regenerator.run(SETTLE)
    return regenerator


def fixed_payload(far_end, pattern):
    """Far end sends the payload pattern over and over from now on."""
    payloads = itertools.cycle(pattern)

    def next_symbol(silent=False):
        payload = next(payloads)
        far_end.payload.append(payload)
        level = far_end.encoder.level(payload)
        far_end.levels.append(level)
        return level
    far_end.next_symbol = next_symbol


def line_b_summary(regenerator, start):
    log = regenerator.lines[1].log[start:]
    return (sum(not entry['lock'] for entry in log), max(entry['mse'] for entry in log),
            max(max(abs(value) for value in entry['replica']) for entry in log))


def repeated_word(seed, case, pattern=(0,), precoder=(0,) * 8):
    """Line B's frames out of lock, largest MSE and replica while line A is
    held in reset for 100 frames ('reset') or far end A sends a pattern."""
    regenerator = locked_pair(seed, system.Registers(precoder=precoder))
    start = len(regenerator.tick_times)
    if case == 'reset':
        regenerator.reset_line(0, start, 100)
    else:
        fixed_payload(regenerator.far[0], pattern)
    regenerator.run(RUN)
    return line_b_summary(regenerator, start)


def first_lock(log):
    return next((n for n, entry in enumerate(log) if entry['lock']), None)


def disturbed(seed, frames=CLEAN_FRAMES):
    """Frames from clean input to the next lock of each line, after 60
    framing disturbances over 300 frames that lose one or two words each."""
    rng = random.Random(seed)
    regenerator = locked_pair(seed)
    start = len(regenerator.tick_times)
    for _ in range(DISTURBANCES):
        regenerator.lose_words(rng.randrange(2), start + rng.randrange(DISTURB_FRAMES),
                               rng.choice((1, 1, 2)))
    regenerator.run(DISTURB_FRAMES + frames)
    clean = start + DISTURB_FRAMES
    return [first_lock(line.log[clean:]) for line in regenerator.lines]


def trained(seed, frames=TRAIN_RUN):
    """Frames from the end of TRAIN to line A's lock. Line A has an echo of
    TRAIN_SHAPE, and both far ends stay silent while TRAIN is set."""
    line_registers = system.Registers(echo_ctrl=1)
    regenerator = system.Regenerator(afe_ppm=(0.0, 0.0), vcxo_ppm=0.0, seed=seed,
                                     echo_db=-200.0, noise=NOISE, silent_frames=TRAIN_FRAMES)
    echo = system.echo_path(TRAIN_ECHO_DB, shape=TRAIN_SHAPE)
    regenerator.echo_train[0] = system.PulseTrain(echo, regenerator.ECHO_DELAY
                                                  * system.SYMBOL_PERIOD)
    regenerator.ports[0].echo_train = regenerator.echo_train[0]
    regenerator.lines[0].registers = line_registers
    regenerator.run(TRAIN_FRAMES)
    line_registers.echo_train = False
    regenerator.run(frames)
    log = regenerator.lines[0].log[TRAIN_FRAMES:]
    return first_lock(log), max(abs(tap) for tap in echo)


class FarBSending(system.Regenerator):
    """Far end B sends from the first frame, whatever silent_frames says, and
    far end A is also silent over the frames of quiet."""

    quiet = range(0)

    def send_far_b(self, tick_time):
        silent_frames = self.silent_frames
        self.silent_frames = 0
        super().send_far_b(tick_time)
        self.silent_frames = silent_frames

    def send_far_a(self, until):
        silent_frames = self.silent_frames
        if len(self.tick_times) in self.quiet:
            self.silent_frames = len(self.tick_times) + 1
        super().send_far_a(until)
        self.silent_frames = silent_frames


def watch_clears(regenerator, line, start):
    """List that collects the frames, counted from start, of a line's clears."""
    clears = []
    echo = regenerator.lines[line].echo
    gate = echo.gate

    def watched_gate(*args, **kwargs):
        update, clear = gate(*args, **kwargs)
        if clear:
            clears.append(len(regenerator.lines[line].log) - start)
        return update, clear
    echo.gate = watched_gate
    return clears


def strong_echo_line(seed, gap, echo_db=STRONG_ECHO_DB, far_phase=0.3, delay=0.0):
    """Line A at the end of TRAIN on an echo of TRAIN_SHAPE at echo_db, delay
    symbols later than ECHO_DELAY. The default, STRONG_ECHO_DB, keeps the MSE
    above 3 x LOCK_THR without a replica. Far end B sends from the start, far
    end A from gap frames after TRAIN, at far_phase."""
    line_registers = system.Registers(echo_ctrl=1)
    regenerator = FarBSending(afe_ppm=(0.0, 0.0), vcxo_ppm=0.0, seed=seed, echo_db=-200.0,
                              noise=NOISE, silent_frames=TRAIN_FRAMES + gap, phase_a=far_phase)
    echo = system.echo_path(echo_db, shape=TRAIN_SHAPE)
    regenerator.echo_train[0] = system.PulseTrain(echo, (regenerator.ECHO_DELAY + delay)
                                                  * system.SYMBOL_PERIOD)
    regenerator.ports[0].echo_train = regenerator.echo_train[0]
    regenerator.lines[0].registers = line_registers
    regenerator.run(TRAIN_FRAMES)
    line_registers.echo_train = False
    return regenerator


def strong_echo_trained(seed, gap, frames=STRONG_RUN):
    """Line A's clears and first lock in frames from the end of TRAIN, and its
    largest coefficient at the end of TRAIN and at the end of the run."""
    regenerator = strong_echo_line(seed, gap)
    line = regenerator.lines[0]
    trained_largest = max(abs(value) for value in line.echo.coefficients(1))
    clears = watch_clears(regenerator, 0, TRAIN_FRAMES)
    regenerator.run(frames)
    return (clears, first_lock(line.log[TRAIN_FRAMES:]), trained_largest,
            max(abs(value) for value in line.echo.coefficients(1)))


def strong_echo_silent(seed, locked=LOCKED_FRAMES, quiet=QUIET_FRAMES, frames=QUIET_RUN):
    """Line A of strong_echo_line() with far end A sending from the end of
    TRAIN, silent for quiet frames from locked frames after the first lock.
    Returns the loss of lock and the clears in frames from the start of the
    silence, the relock in frames from its end, and the range of the z1
    level's mean |z1| before, within and after it (200 frames on)."""
    regenerator = strong_echo_line(seed, 0)
    line = regenerator.lines[0]
    while not line.dpll.lock:
        regenerator.run(1)
    regenerator.run(locked)
    start = len(regenerator.tick_times)
    regenerator.quiet = range(start, start + quiet)
    clears = watch_clears(regenerator, 0, start)
    levels = []
    for _ in range(quiet + frames):
        levels.append(line.echo.level >> unit.LEVEL_SHIFT)
        regenerator.run(1)
    log = line.log[start:]
    lost = next((n for n, entry in enumerate(log) if not entry['lock']), None)
    relock = first_lock(log[quiet:])
    ranges = [(min(part), max(part)) for part in
              (levels[:1], levels[200:quiet], levels[quiet + 200:])]
    return lost, clears, relock, ranges


class WordSpacedEcho:
    """Echo of the shaped transmit signal through TRAIN_SHAPE at the AFE word
    spacing (T/8), from two words and delay symbols back, with a largest tap
    of gain."""

    def __init__(self, gain, delay=0.0):
        word = system.SYMBOL_PERIOD / 8
        self.trains = [system.PulseTrain((gain * tap,), (2 + k) * word
                                         + delay * system.SYMBOL_PERIOD)
                       for k, tap in enumerate(TRAIN_SHAPE) if tap]

    def add(self, time, value):
        for train in self.trains:
            train.add(time, value)

    def evaluate(self, times):
        return sum(train.evaluate(times) for train in self.trains)


def word_spaced_gain(level_db):
    """Largest tap of a WordSpacedEcho at level_db of the power of a plain
    raised-cosine far end."""
    offsets = np.arange(-system.PULSE_SPAN - 2, system.PULSE_SPAN + 3)
    power = 0.0
    for start in np.linspace(0, 1, 64, endpoint=False):
        pulse = sum(tap * system.raised_cosine(start + offsets - k / 8)
                    for k, tap in enumerate(TRAIN_SHAPE))
        power += float(np.sum(pulse ** 2)) / 64
    return math.sqrt(10 ** (level_db / 10) * system.pulse_power((1.0,)) / power)


def port_echo_line(seed, echo_db, far_phase, delay=0.0):
    """Line A at the end of TRAIN on a WordSpacedEcho at echo_db, with plain
    raised-cosine far ends. TRAIN is set PORT_TRAIN_START frames after reset
    for PORT_TRAIN_FRAMES frames."""
    line_registers = system.Registers()
    regenerator = FarBSending(afe_ppm=(0.0, 0.0), vcxo_ppm=0.0, seed=seed, echo_db=-200.0,
                              noise=NOISE, channel=(1.0,), phase_a=far_phase,
                              silent_frames=PORT_TRAIN_START + PORT_TRAIN_FRAMES)
    regenerator.echo_train[0] = WordSpacedEcho(word_spaced_gain(echo_db), delay)
    regenerator.ports[0].echo_train = regenerator.echo_train[0]
    regenerator.lines[0].registers = line_registers
    regenerator.run(PORT_TRAIN_START)
    line_registers.echo_train = True
    regenerator.run(PORT_TRAIN_FRAMES)
    line_registers.echo_train = False
    return regenerator


def phase_move(regenerator, start, end):
    """Median phase of line A against the transmit frame over the
    PHASE_WINDOW frames before end, less that of the last frame of TRAIN, in
    symbols. A slip moves the coefficients too, so its symbol is taken off."""
    log = regenerator.lines[0].log
    phase = np.array([(entry['s1_time'] - tick) / system.SYMBOL_PERIOD
                      for entry, tick in zip(log, regenerator.tick_times)])
    for n in range(start, end):
        if log[n - 1]['decision'] in ('fwd', 'back'):
            phase[n:] -= round(phase[n] - phase[n - 1])
    return float(np.median(phase[max(start, end - PHASE_WINDOW):end]) - phase[start - 1])


def run_to_lock(regenerator, frames):
    """Runs up to frames frames and returns line A's first lock in them."""
    log = regenerator.lines[0].log
    start = len(log)
    lock = None
    while lock is None and len(log) - start < frames:
        regenerator.run(100)
        lock = first_lock(log[start:])
    return lock


def trained_at_phase(job):
    """Line A after TRAIN with far end A starting at far_phase: the phase
    move to 600 frames after TRAIN (or to an earlier lock) and to the first
    lock or the end of the run, the lock in frames from the end of TRAIN, and
    the median MSE before it. With repeat, a line out of lock has TRAIN
    repeated for TRAIN_FRAMES with far end A silent, and the lock after it
    follows."""
    seed, echo_db, delay, far_phase, port, repeat, frames = job
    if port:
        regenerator = port_echo_line(seed, echo_db, far_phase, delay)
    else:
        regenerator = strong_echo_line(seed, 0, echo_db, far_phase, delay)
    line = regenerator.lines[0]
    start = len(line.log)
    lock = run_to_lock(regenerator, frames)
    end = start + lock if lock is not None else len(line.log)
    early = phase_move(regenerator, start, min(end, start + 600))
    moved = phase_move(regenerator, start, end)
    mse = int(np.median([entry['mse'] for entry in line.log[max(start, end - PHASE_WINDOW):end]]))
    relock = None
    if repeat and lock is None:
        quiet = len(line.log)
        regenerator.quiet = range(quiet, quiet + TRAIN_FRAMES)
        line.registers.echo_train = True
        regenerator.run(TRAIN_FRAMES)
        line.registers.echo_train = False
        relock = run_to_lock(regenerator, frames)
    return echo_db, delay, far_phase, seed, early, moved, lock, mse, relock


def print_phase(arguments):
    parser = argparse.ArgumentParser(
        prog='echo_faults.py phase',
        description='Line A after TRAIN on an echo of TRAIN_SHAPE, far end B sending from '
                    'the start and far end A from the end of TRAIN, for each echo level, '
                    'echo delay, far-end phase and seed: the phase move of the DPLL and '
                    'the first lock.')
    parser.add_argument('--db', type=float, nargs='+', default=PHASE_ECHO_DB,
                        help="echo levels in dB of the far-end signal's power")
    parser.add_argument('--delay', type=float, nargs='+', default=PHASE_ECHO_DELAY,
                        help="symbols added to the echo path's delay")
    parser.add_argument('--far-phase', type=float, nargs='+',
                        help="far end A's phase in symbols (the Regenerator's phase_a), "
                             f'by default {PHASE_FAR}, or {PORT_FAR} with --port')
    parser.add_argument('--seeds', type=int, nargs='+', default=(1,))
    parser.add_argument('--frames', type=int, default=PHASE_RUN,
                        help='frames after TRAIN without lock before a run gives up')
    parser.add_argument('--repeat', action='store_true',
                        help='repeat TRAIN with far end A silent on a line out of lock')
    parser.add_argument('--port', action='store_true',
                        help='echo at the AFE word spacing (WordSpacedEcho), plain '
                             f'raised-cosine far ends, TRAIN from frame {PORT_TRAIN_START} '
                             f'for {PORT_TRAIN_FRAMES} frames')
    parser.add_argument('--eq-taps', type=int, default=unit.EQ_TAPS,
                        help='equalizer taps (EQ_TAPS)')
    parser.add_argument('--jobs', type=int, default=6)
    options = parser.parse_args(arguments)
    system.EQUALIZER_TAPS = options.eq_taps
    if options.far_phase is None:
        options.far_phase = PORT_FAR if options.port else PHASE_FAR

    jobs = [(seed, echo_db, delay, far_phase, options.port, options.repeat, options.frames)
            for echo_db in options.db for delay in options.delay
            for far_phase in options.far_phase for seed in options.seeds]
    with Pool(options.jobs) as pool:
        results = pool.map(trained_at_phase, jobs)
    print('Line A after TRAIN: phase move to frame 600 and to the first lock (or the end), '
          'frames to lock and median MSE before it')
    print('echo dB  largest tap  delay  far end A  seed  move 600  move lock     lock    MSE'
          + ('  lock after TRAIN again' if options.repeat else ''))
    for echo_db, delay, far_phase, seed, early, moved, lock, mse, relock in results:
        largest = (word_spaced_gain(echo_db) if options.port else
                   max(abs(tap) for tap in system.echo_path(echo_db, shape=TRAIN_SHAPE)))
        line = (f'{echo_db:7.1f}  {largest:11.4f}  {delay:5.3f}  {far_phase:9.2f}  {seed:4d}  '
                f'{early:8.2f}  {moved:9.2f}  {lock if lock is not None else "none":>7}  {mse:5d}')
        if options.repeat and lock is None:
            line += f'  {relock if relock is not None else "none":>23}'
        print(line)
    return 0


def step_errors(moves=STEP_MOVES, offsets=8):
    """Worst error power, in dB of the echo, of the re-phase step against an
    echo response moved exactly, for a raised-cosine pulse (ROLL_OFF)
    through TRAIN_SHAPE at T/8 spacing, two words late, sampled at T/2 from
    offsets starting phases over half a symbol. Rows give each move in
    symbols: left alone, the linear step and the linear step with the bend
    (section 4.5), and a cubic Lagrange step for reference."""
    def pulse(t):
        t = np.asarray(t, dtype=float)
        with np.errstate(divide='ignore', invalid='ignore'):
            shaped = np.sinc(t) * np.cos(np.pi * system.ROLL_OFF * t) / (1 - (2 * system.ROLL_OFF * t) ** 2)
        edge = np.isclose(np.abs(t), 1 / (2 * system.ROLL_OFF))
        return np.where(edge, np.pi / 4 * np.sinc(1 / (2 * system.ROLL_OFF)), shaped)

    def response(t):
        return sum(tap * pulse(t - (index + 2) / 8) for index, tap in enumerate(TRAIN_SHAPE))

    rows = []
    for move in moves:
        worst = [0.0] * 4
        for start in np.linspace(0.0, 0.5, offsets, endpoint=False):
            j = np.arange(-40, 360)
            old = response(start + j / 2)
            new = response(start + move + j / 2)
            f = 2 * move
            a, b, c, d = (np.roll(old, -shift) for shift in (-1, 0, 1, 2))
            linear = b + f * (c - b)
            bend = linear + f * (1 - f) / 4 * ((b + c) - (a + d))
            lagrange = (-f * (f - 1) * (f - 2) / 6 * a + (f + 1) * (f - 1) * (f - 2) / 2 * b
                        - (f + 1) * f * (f - 2) / 2 * c + (f + 1) * f * (f - 1) / 6 * d)
            window = slice(20, 300)
            power = np.sum(new[window] ** 2)
            for k, moved in enumerate((old, linear, bend, lagrange)):
                worst[k] = max(worst[k], np.sum((moved - new)[window] ** 2) / power)
        rows.append((move, [10 * math.log10(value) for value in worst]))
    return rows


def print_steps():
    print('Re-phase step error in dB of the echo, worst over 8 starting phases')
    print('move (symbols)  left alone  linear  linear + bend  cubic Lagrange')
    for move, errors in step_errors():
        print(f'{move:14.3f}  ' + '  '.join(f'{value:{width}.1f}' for value, width in
                                            zip(errors, (10, 6, 13, 14))))


def diverged(seed, frames=DIVERGED_RUN):
    """Line B after every coefficient of each phase is set to DIVERGED, the
    common mode that a diverging update on a repeated word builds, with random
    payloads. Returns the frame of the loss of lock, the frames from it to the
    next lock, and the replica clears and acquisition restarts counted from it."""
    regenerator = locked_pair(seed)
    echo = regenerator.lines[1].echo
    for phase, value in enumerate(DIVERGED):
        echo.words[phase] = [unit.echo_word(value if k < unit.ECHO_TAPS else 0,
                                            unit.echo_fields(word)[1])
                             for k, word in enumerate(echo.words[phase])]
    start = len(regenerator.tick_times)
    clears = watch_clears(regenerator, 1, start)
    regenerator.run(frames)
    log = regenerator.lines[1].log[start:]
    lost = next((n for n, entry in enumerate(log) if not entry['lock']), None)
    if lost is None:
        return None, None, [], []
    restarts = [n - lost for n, entry in enumerate(log) if entry['restart']]
    return lost, first_lock(log[lost:]), [n - lost for n in clears], restarts


def main():
    seeds = range(1, 5)
    print('Line B with a repeated transmit word, 700 frames from 30 frames after lock')
    print('seed  case                                              out of lock  MSE max  replica max')
    for seed in seeds:
        for case in ('reset', 'payload 0'):
            name = 'line A held in reset 100 frames' if case == 'reset' else case
            out, mse, replica = repeated_word(seed, case)
            print(f'{seed:4d}  {name:<48}  {out:11d}  {mse:7d}  {replica:11d}')
    for name, (pattern, precoder) in PAYLOADS.items():
        out, mse, replica = repeated_word(1, 'pattern', pattern, precoder)
        print(f'{1:4d}  {name:<48}  {out:11d}  {mse:7d}  {replica:11d}')

    print()
    print('Frames from clean input to lock, after 60 framing disturbances in 300 frames')
    for seed in seeds:
        line_a, line_b = disturbed(seed)
        print(f'seed {seed}  line A {line_a}  line B {line_b}')

    print()
    print(f'Frames from the end of TRAIN ({TRAIN_FRAMES} frames, far ends silent) to line A\'s lock')
    for seed in seeds:
        frames, largest = trained(seed)
        print(f'seed {seed}  {frames}  (largest echo tap {largest:.3f} of the word)')

    print()
    print_strong_echo()

    print()
    print_diverged(seeds)


def print_strong_echo():
    print(f'Line A after TRAIN on an echo at {STRONG_ECHO_DB:.0f} dB, far end B sending: '
          f'clears and first lock in frames from the end of TRAIN, of {STRONG_RUN}')
    for seed, gap in STRONG_GAPS:
        clears, lock, trained_largest, largest = strong_echo_trained(seed, gap)
        print(f'seed {seed}  far end A from frame {gap}  cleared {clears}  locks {lock}  '
              f'largest coefficient {trained_largest} after TRAIN, {largest} at the end')
    lost, clears, relock, ranges = strong_echo_silent(1)
    print(f'seed 1  far end A silent for {QUIET_FRAMES} frames from {LOCKED_FRAMES} frames after '
          f'lock: lost {lost}, cleared {clears} in the silence, locks {relock} frames after it, '
          f'mean |z1| {ranges[0][0]} before, {ranges[1][0]} to {ranges[1][1]} within, '
          f'{ranges[2][0]} to {ranges[2][1]} after')


def print_diverged(seeds):
    print(f'Line B with coefficients of {DIVERGED[0]} and {DIVERGED[1]}: frame of the loss of lock, '
          'then clears, restarts and the next lock in frames after it')
    for seed in seeds:
        lost, frames, clears, restarts = diverged(seed)
        print(f'seed {seed}  lost in frame {lost}, cleared {clears}, restarted {restarts}, '
              f'locks {frames} frames later')


if __name__ == '__main__':
    # The diverged-replica case alone, with --no-restart without the acquisition restart
    if sys.argv[1:2] == ['diverged']:
        if '--no-restart' in sys.argv[2:]:
            unit.RESTART_FRAMES = 1 << 30
        print_diverged(range(1, 5))
        sys.exit(0)
    if sys.argv[1:2] == ['strong']:
        print_strong_echo()
        sys.exit(0)
    if sys.argv[1:2] == ['phase']:
        sys.exit(print_phase(sys.argv[2:]))
    if sys.argv[1:2] == ['step']:
        print_steps()
        sys.exit(0)
    sys.exit(main())
