#!/usr/bin/env python3
# ==============================================================================
# detector_noise.py  Gardner detector statistics from the frame-level model
# ==============================================================================
"""Prints the mean and standard deviation of Gardner's error, with the plain
and with the compensated middle sample, and of the hop statistic |z1| - |z0|,
for a line held at set phase offsets.

The line runs on a flat channel with the echo at -40 dB, and its DPLL is held
still, without hops, so that the offset stays where the first re-centring put
it.
"""

import sys

import numpy as np

import sru_model as unit
import sru_system as system

OFFSETS = (0.0, 0.25, 0.5)
FRAMES = 400
SETTLE = 20


def held_still(self, y, d, z0, z1):
    """Records the pair and returns no error, which keeps P on A0."""
    self.pairs.append((z0, self.z1_prev, z1))
    return 0


def measure(offset):
    # The window's lag is added back, so that offset 0 reads the ring eight
    # samples behind W, which is the symbol centre of this channel.
    placed = unit.recentre_position
    lag = unit.WINDOW_LAG << 24
    unit.recentre_position = lambda index: (placed(index) + lag + int(offset * unit.A0)) & 0xFFFFFFFF
    unit.Dpll.pairs = []
    try:
        regenerator = system.Regenerator(channel=(1.0,), afe_ppm=(0.0, 0.0), vcxo_ppm=0.0,
                                         echo_db=-40.0, noise=0.005, seed=1)
        regenerator.run(FRAMES)
    finally:
        unit.recentre_position = placed
    pairs = regenerator.lines[0].dpll.pairs[SETTLE:]
    plain = np.array([(z0 * (before - z1)) >> 10 for z0, before, z1 in pairs])
    compensated = np.array([(unit.gardner_middle(z0, before, z1) * (before - z1)) >> 10
                            for z0, before, z1 in pairs])
    balance = np.array([abs(z1) - abs(z0) for z0, before, z1 in pairs])
    return plain, compensated, balance


def main():
    unit.Dpll.timing_error = held_still
    # No hop window closes, so the offset stays where it was put
    unit.HOP_PAIRS = FRAMES + 1
    print('offset  plain mean    std  ratio | compensated mean    std  ratio'
          ' | |z1|-|z0| mean   std  ratio')
    for offset in OFFSETS:
        plain, compensated, balance = measure(offset)
        print('%5.2f T %10.0f %6.0f %6.2f | %16.0f %6.0f %6.2f | %14.0f %5.0f %6.2f' % (
            offset, plain.mean(), plain.std(), abs(plain.mean()) / plain.std(),
            compensated.mean(), compensated.std(),
            abs(compensated.mean()) / compensated.std(),
            balance.mean(), balance.std(), balance.mean() / balance.std()))
    return 0


if __name__ == '__main__':
    sys.exit(main())
