#!/usr/bin/env python3
# ==============================================================================
# echo_faults.py  Line lock on repeated words, disturbances and TRAIN
# ==============================================================================
"""Line B on a repeated or periodic transmit word, both lines after framing
disturbances or after TRAIN at a stale phase, for seeds 1 to 4, and line A
after TRAIN on a strong echo."""

import itertools
import random
import sys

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
DIVERGED = (1792, -1100)
DIVERGED_RUN = 5000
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


def strong_echo_line(seed, gap):
    """Line A at the end of TRAIN on an echo of TRAIN_SHAPE at STRONG_ECHO_DB,
    which keeps the MSE above 3 x LOCK_THR without a replica. Far end B sends
    from the start, far end A from gap frames after TRAIN."""
    line_registers = system.Registers(echo_ctrl=1)
    regenerator = FarBSending(afe_ppm=(0.0, 0.0), vcxo_ppm=0.0, seed=seed, echo_db=-200.0,
                              noise=NOISE, silent_frames=TRAIN_FRAMES + gap)
    echo = system.echo_path(STRONG_ECHO_DB, shape=TRAIN_SHAPE)
    regenerator.echo_train[0] = system.PulseTrain(echo, regenerator.ECHO_DELAY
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
    sys.exit(main())
