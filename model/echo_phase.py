#!/usr/bin/env python3
# ==============================================================================
# echo_phase.py  Echo replica against the sampling phase, TRAIN and resets
# ==============================================================================
"""Residual echo, sampling phase and lock of one line after TRAIN or after a
receive reset, every 100 or 50 frames, and the replica's lag after a first
lock at +-100 ppm."""

import math
import multiprocessing
import sys

import numpy as np

import sru_model as unit
import sru_system as system

TRAIN_ECHO_DB = 0.0
TRAIN_FRAMES = 1500
TRAIN_RUN = 2500
RESET_FRAME = 800
RESET_FRAMES = 40
RESET_RUN = 2000
LAG_RUN = 2400
RETRAIN_RUN = 4000
RETRAIN_FROM = 1500
RETRAIN_FRAMES = 385
TRACK_FRAMES = 1540


def held_in_train(update):
    def held(self, *args, train=False, **kwargs):
        update(self, *args, train=train, **kwargs)
        if train:
            proportional = self.advance - unit.A0 - self.integrator
            self.advance -= proportional
            self.average = 0
            self.position = (self.position - proportional) & 0xFFFFFFFF
        return self.position
    return held


def independent_payload(word):
    source = system.Prbs(0x2A5C0F)

    def transmit(self, payload, precoder=(0,) * unit.PRECODER_TAPS):
        return word(self, source.bits(3), precoder)
    return transmit


def report(regenerator, line, step):
    log = regenerator.lines[line].log
    phase = np.array([(entry['s1_time'] - tick) / system.SYMBOL_PERIOD
                      for entry, tick in zip(log, regenerator.tick_times)])
    replica = np.array([entry['replica'] for entry in log], dtype=float)
    echo = np.array([entry['echo'] for entry in log], dtype=float)
    for n, entry in enumerate(log):
        if entry['decision'] == 'recentre' and n > 0 and log[n - 1]['decision'] != 'recentre':
            print(f"re-centring at frame {n}, occupancy {entry['occ'] / 256:.2f}")
    print(f"line {'AB'[line]}   frames   echo rms   residual echo   phase     occupancy    MSE   lock")
    for start in range(0, len(log), step):
        part = slice(start, start + step)
        residual = np.mean((echo[part] - replica[part]) ** 2) / max(np.mean(echo[part] ** 2), 1e-9)
        mse = np.mean([entry['mse'] for entry in log[part]])
        lock = sum(entry['lock'] for entry in log[part])
        occupancy = np.median([entry['occ'] for entry in log[part]]) / 256
        print(f"        {start:6d}   {math.sqrt(np.mean(echo[part] ** 2)):8.0f}   "
              f"{10 * math.log10(max(residual, 1e-12)):8.1f} dB   {np.median(phase[part]):+.3f} T   "
              f"{occupancy:6.2f}     {mse:6.0f}   {lock:4d}")


def replica_lag(regenerator, line):
    """Largest lag of the echo replica behind the line's sampling phase, in T.

    The replica follows the sampling phase against the transmit frame as a
    first-order loop with the canceller's time constant, 385 frames during a
    retrain and 1,540 after it. Only frames after the first retrain count.
    """
    log = regenerator.lines[line].log
    phase = [(entry['s1_time'] - tick) / system.SYMBOL_PERIOD
             for entry, tick in zip(log, regenerator.tick_times)]
    first = next(n for n, entry in enumerate(log) if entry['lock'])
    follower = phase[first]
    worst = 0.0
    for n in range(first, len(log)):
        follower += (phase[n] - follower) / (RETRAIN_FRAMES if log[n]['retrain'] else TRACK_FRAMES)
        if not log[n]['retrain']:
            worst = max(worst, abs(phase[n] - follower))
    return worst


def lag_start(args):
    ppm, seed, taps = args
    unit.Equalizer.__init__.__defaults__ = (taps,)
    regenerator = system.Regenerator(afe_ppm=(ppm, ppm), vcxo_ppm=0.0, seed=seed)
    regenerator.run(LAG_RUN)
    return ppm, seed, [replica_lag(regenerator, line) for line in range(2)]


def run_lag(first, last, taps, processes):
    starts = [(ppm, seed, taps) for ppm in (100.0, -100.0) for seed in range(first, last + 1)]
    worst = (0.0, None)
    with multiprocessing.Pool(processes) as pool:
        for ppm, seed, lags in pool.imap(lag_start, starts):
            print(f"{ppm:+6.0f} ppm  seed {seed:3d}   line A {lags[0]:.4f} T   line B {lags[1]:.4f} T")
            worst = max(worst, (max(lags), (ppm, seed)))
    print(f"largest lag {worst[0]:.4f} T ({worst[1][0]:+.0f} ppm, seed {worst[1][1]}), EQ_TAPS {taps}")


def run_retrains(afe_ppm, vcxo_ppm, seed, vcxo_off):
    registers = system.Registers(vcxo_cfg=0x08A0) if vcxo_off else system.Registers()
    regenerator = system.Regenerator(registers=registers, afe_ppm=(afe_ppm, afe_ppm),
                                     vcxo_ppm=vcxo_ppm, seed=seed)
    moves = [[], []]
    for _ in range(RETRAIN_RUN):
        regenerator.run(1)
        for line in range(2):
            if regenerator.lines[line].dpll.phase_moved:
                moves[line].append(len(regenerator.tick_times) - 1)
    for line in range(2):
        log = regenerator.lines[line].log[RETRAIN_FROM:]
        share = sum(1 for entry in log if entry['retrain']) / len(log)
        mse = np.mean([entry['mse'] for entry in log])
        print(f"line {'AB'[line]}  phase-move retrains in frames {moves[line]}, "
              f"in retrain {100 * share:.0f}% of frames {RETRAIN_FROM} to {RETRAIN_RUN}, mean MSE {mse:.0f}")


def run_train(hold, prbs):
    if hold:
        unit.Dpll.update = held_in_train(unit.Dpll.update)
    if prbs:
        unit.Transmitter.word = independent_payload(unit.Transmitter.word)
    registers = system.Registers(echo_ctrl=1)
    regenerator = system.Regenerator(registers=registers, afe_ppm=(0.0, 0.0), vcxo_ppm=0.0,
                                     echo_db=TRAIN_ECHO_DB, silent_frames=TRAIN_FRAMES, seed=1)
    regenerator.run(TRAIN_FRAMES)
    registers.echo_train = False
    regenerator.run(TRAIN_RUN - TRAIN_FRAMES)
    report(regenerator, 0, 100)


def run_rx_reset():
    regenerator = system.Regenerator(phase_b=-0.15, seed=1)
    regenerator.run(RESET_FRAME)
    regenerator.outage(1, RESET_FRAME, RESET_FRAMES)
    regenerator.run(RESET_RUN - RESET_FRAME)
    report(regenerator, 1, 50)


USAGE = """usage: echo_phase.py train [--hold] [--prbs] | rx-reset | lag FIRST LAST TAPS [PROCESSES]
       echo_phase.py retrains AFE_PPM VCXO_PPM SEED [--vcxo-off]

train     TRAIN with an echo as strong as the far-end signal, far ends silent
          for 1,500 frames, then running
--hold    drops the DPLL's proportional term while TRAIN is set
--prbs    each line transmits an independent PRBS, not the other line's payload
rx-reset  line B resting near 9.9 samples, receive port B in reset for 40 frames
lag       largest lag of each line's replica over 2,400 frames from reset, both
          AFEs at +100 and at -100 ppm, seeds FIRST to LAST, EQ_TAPS TAPS
retrains  retrains started by a phase move over 4,000 frames, and the share of
          frames in retrain from frame 1,500; --vcxo-off clears VCXO_CFG.ENABLE

Neither --hold nor --prbs is in the RTL."""


if __name__ == '__main__':
    if sys.argv[1:2] == ['train']:
        run_train('--hold' in sys.argv[2:], '--prbs' in sys.argv[2:])
    elif sys.argv[1:2] == ['rx-reset']:
        run_rx_reset()
    elif sys.argv[1:2] == ['retrains'] and len(sys.argv) in (5, 6):
        run_retrains(float(sys.argv[2]), float(sys.argv[3]), int(sys.argv[4]),
                     sys.argv[5:] == ['--vcxo-off'])
    elif sys.argv[1:2] == ['lag'] and len(sys.argv) in (5, 6):
        run_lag(int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4]),
                int(sys.argv[5]) if len(sys.argv) == 6 else 4)
    else:
        sys.exit(USAGE)
