#!/usr/bin/env python3
# ==============================================================================
# echo_faults.py  Line lock on repeated words, disturbances and TRAIN
# ==============================================================================
"""Line B on a repeated or periodic transmit word, and both lines after
framing disturbances or after TRAIN at a stale phase, for seeds 1 to 4."""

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

    # Frames of line B's clears
    clears = []
    gate = echo.gate

    def watched_gate(*args, **kwargs):
        update, clear = gate(*args, **kwargs)
        if clear:
            clears.append(len(regenerator.lines[1].log) - start)
        return update, clear
    echo.gate = watched_gate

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
    print_diverged(seeds)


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
    sys.exit(main())
