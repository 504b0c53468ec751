#!/usr/bin/env python3
# ==============================================================================
# acquisition_starts.py  First acquisition from random starts
# ==============================================================================
"""Runs the frame-level model from a reset of both lines over many random
starts and prints, for each line, the frame of the first lock, the restarts
and the longest restart count that a line reached before it locked.

Start k draws the far-end phases and the payload seed from its own
generator. Without --channel the pulse is the plain raised cosine, with no
noise, no echo and every rate nominal.
"""

import argparse
import json
import sys
from multiprocessing import Pool

import numpy as np

import sru_model as unit
import sru_system as system

STEP = 100


def start_settings(index, channel):
    draw = np.random.default_rng(1000003 + index)
    settings = dict(phase_a=float(draw.uniform(0, 1)), phase_b=float(draw.uniform(0, 1)),
                    seed=int(draw.integers(1, 1 << 20)))
    if channel:
        offsets = np.random.default_rng(7000 + index)
        ppm = float(offsets.uniform(-30, 30))
        settings.update(afe_ppm=(ppm, ppm), vcxo_ppm=float(offsets.uniform(-70, 70)),
                        echo_db=-35.0, noise=0.01)
    else:
        settings.update(afe_ppm=(0.0, 0.0), vcxo_ppm=0.0, channel=(1.0,), noise=0.0)
    return settings


def prepare(restart):
    """Each worker records the longest restart count once per DPLL."""
    if not restart:
        unit.RESTART_FRAMES = 1 << 30
    original = unit.Dpll.update

    def update(self, *args, **kwargs):
        result = original(self, *args, **kwargs)
        self.longest_count = max(getattr(self, 'longest_count', 0), self.restart_count)
        return result

    unit.Dpll.update = update


def run_start(job):
    index, channel, frames = job
    regenerator = system.Regenerator(**start_settings(index, channel))
    if not channel:
        for train in regenerator.echo_train:
            train.taps = np.zeros_like(train.taps)
    locks = [None, None]
    done = 0
    while done < frames and None in locks:
        regenerator.run(STEP)
        done += STEP
        locks = [next((n for n, entry in enumerate(line.log) if entry['lock']), None)
                 for line in regenerator.lines]
    return dict(start=index, locks=locks, frames=done,
                mse=[line.log[-1]['mse'] for line in regenerator.lines],
                restarts=[[n for n, entry in enumerate(line.log) if entry.get('restart')]
                          for line in regenerator.lines],
                longest=[getattr(line.dpll, 'longest_count', 0) for line in regenerator.lines])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--first', type=int, default=0)
    parser.add_argument('--starts', type=int, default=300)
    parser.add_argument('--only', help='comma-separated start numbers, instead of a range')
    parser.add_argument('--frames', type=int, default=6000)
    parser.add_argument('--channel', action='store_true',
                        help='default channel, echo at -35 dB, noise of 0.01 level, '
                             'AFE and VCXO offsets within 30 and 70 ppm')
    parser.add_argument('--no-restart', action='store_true',
                        help='the same starts without the acquisition restart')
    parser.add_argument('--jobs', type=int, default=6)
    options = parser.parse_args()

    if options.only:
        starts = [int(index) for index in options.only.split(',')]
    else:
        starts = range(options.first, options.first + options.starts)
    jobs = [(index, options.channel, options.frames) for index in starts]
    results = []
    with Pool(options.jobs, prepare, (not options.no_restart,)) as pool:
        for result in pool.imap_unordered(run_start, jobs):
            results.append(result)
            if None in result['locks'] or any(result['restarts']):
                print(json.dumps(result), flush=True)

    locks = [result['locks'][line] for result in results for line in range(2)]
    locked = [frame for frame in locks if frame is not None]
    plain = [result['longest'][line] for result in results for line in range(2)
             if result['locks'][line] is not None and not result['restarts'][line]]
    restarted = sum(1 for result in results for line in range(2) if result['restarts'][line])
    print('starts %d, lines not locked %d, lines restarted %d' % (
        len(results), len(locks) - len(locked), restarted))
    if locked:
        print('first lock: median %d, 99th percentile %d, latest %d' % (
            np.median(locked), np.percentile(locked, 99), max(locked)))
    if plain:
        print('longest restart count of a line that locked without a restart: %d' % max(plain))
    return 0


if __name__ == '__main__':
    sys.exit(main())
