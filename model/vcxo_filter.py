#!/usr/bin/env python3
# ==============================================================================
# vcxo_filter.py  Board loop filter of vcxo_ctrl, margin and ripple
# ==============================================================================
"""The board's RC filter between vcxo_ctrl and the VCXO, checked against the
VCXO loop of the reference model. Exits with 1 when the filter's lag at
crossover or the quantization ripple at the VCXO exceeds its bound."""

import argparse
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import sru_model as unit
import sru_system as system

# ==============================================================================
# Design figures
# ==============================================================================

CORE_PERIOD = system.CORE_PERIOD
FRAME_CYCLES = 172
FRAME_RATE = 1.0 / system.SYMBOL_PERIOD
SAMPLES_PER_FRAME = unit.A0 / 2 ** 24
OCCUPANCY_LSB = 256
KP = system.Registers().vcxo_kp
KI = system.Registers().vcxo_ki

# The pad swings from IOVSS to IOVDD (voh 3.3 V, vol 0 in the kit's pad
# Liberty), and the loop was designed for +/-100 ppm over that swing.
IOVDD = 3.3
PULL = 100.0
VCXO_GAIN = 2 * PULL / IOVDD
U_LSB_PPM = 2 * PULL / 65536
A0_UNIT_PPM = 1e6 / unit.A0

# The specification gives no input impedance or modulation bandwidth for the
# VCXO, so both are assumed minimums.
LOAD = 100e3
VCXO_BANDWIDTH = 50e3

R1 = 1.0e3
C1 = 12e-9
R2 = 2.2e3
C2 = 4.7e-9
RES_TOLERANCE = 0.01
CAP_TOLERANCE = 0.05

# Bounds
LAG_LIMIT = 5.0
RIPPLE_LIMIT = 16 * U_LSB_PPM

# Bench offsets: VCXO -/+50 ppm, line A's far end +/-20 ppm
BENCH_PULL = 70.0
SYSTEM_OFFSETS = (30.0, -70.0)
SYSTEM_FRAMES = 2400
SYSTEM_SEED = 1

STEP_FROM = 50.0
STEP_TO = -50.0
SETTLE_LSB = 2


# ==============================================================================
# Filter
# ==============================================================================

def ladder(r1, c1, r2, c2, load=LOAD):
    """State space of pad -> r1 -> c1 -> r2 -> c2 || load, states (v1, v2)."""
    a = np.array([[-(1 / r1 + 1 / r2) / c1, 1 / (r2 * c1)],
                  [1 / (r2 * c2), -(1 / r2 + 1 / load) / c2]])
    b = np.array([1 / (r1 * c1), 0.0])
    return a, b


def dc_gain(a, b):
    return np.linalg.solve(-a, b)[1]


def response(a, b, frequency):
    s = 2j * math.pi * frequency
    return np.linalg.solve(s * np.eye(2) - a, b)[1]


def corner(a, b):
    """-3 dB frequency of v2 against its DC value."""
    target = dc_gain(a, b) / math.sqrt(2)
    low, high = 1.0, 1e8
    for _ in range(200):
        middle = math.sqrt(low * high)
        if abs(response(a, b, middle)) > target:
            low = middle
        else:
            high = middle
    return middle


def delay(a, b):
    """Group delay at DC."""
    step = 1.0
    return -np.angle(response(a, b, step)) / (2 * math.pi * step)


def discretize(a, b, period):
    """Exact update over one period of a held input."""
    values, vectors = np.linalg.eig(a)
    ad = (vectors @ np.diag(np.exp(values * period)) @ np.linalg.inv(vectors)).real
    bd = np.linalg.solve(a, (ad - np.eye(2)) @ b)
    return ad, bd


class FrameFilter:
    """The filter stepped one frame of core cycles at a time, keeping v2 after every cycle."""

    def __init__(self, a, b):
        self.ad, self.bd = discretize(a, b, CORE_PERIOD)
        self.matrices = {}
        self.state = np.zeros(2)

    def prepare(self, cycles):
        powers = [np.eye(2)]
        for _ in range(cycles):
            powers.append(self.ad @ powers[-1])
        powers = np.array(powers)
        steps = powers[:cycles] @ self.bd
        drive = np.zeros((cycles, cycles))
        for k in range(cycles):
            drive[k, :k + 1] = steps[k::-1, 1]
        return powers[1:, 1, :], drive, powers[cycles], steps[::-1].T

    def frame(self, volts):
        cycles = len(volts)
        if cycles not in self.matrices:
            self.matrices[cycles] = self.prepare(cycles)
        free, drive, end, last = self.matrices[cycles]
        output = free @ self.state + drive @ volts
        self.state = end @ self.state + last @ volts
        return output


class Filter:
    def __init__(self, r1, c1, r2, c2):
        self.a, self.b = ladder(r1, c1, r2, c2)
        self.gain = dc_gain(self.a, self.b)
        self.ad, self.bd = discretize(self.a, self.b, CORE_PERIOD)

    def normalized(self, frequency):
        return response(self.a, self.b, frequency) / self.gain

    def frame_filter(self):
        return FrameFilter(self.a, self.b)


# ==============================================================================
# Modulator
# ==============================================================================

def modulator_bits(u, cycles, acc=0):
    """{vcxo_ctrl, acc} <= acc + u, one carry a core cycle."""
    total = acc + u * np.arange(1, cycles + 1, dtype=np.int64)
    bits = (total >> 16) - ((total - u) >> 16)
    return bits.astype(float), int(total[-1] & 0xFFFF)


def idle_ripple(filt, u):
    """Peak-to-peak v2 for a constant u, from one period of the bit pattern."""
    period = 65536 // math.gcd(u, 65536)
    bits, _ = modulator_bits(u, period)
    z = np.exp(2j * math.pi * np.fft.fftfreq(period))
    (a00, a01), (a10, a11) = filt.ad
    determinant = (z - a00) * (z - a11) - a01 * a10
    transfer = (a10 * filt.bd[0] + (z - a00) * filt.bd[1]) / determinant
    volts = np.real(np.fft.ifft(np.fft.fft(IOVDD * bits) * transfer))
    return volts.max() - volts.min()


def held_ripple(filt, u, periods=2):
    """The same ripple stepped in the time domain from the DC level, a check of idle_ripple."""
    period = 65536 // math.gcd(u, 65536)
    slow = -1 / max(np.linalg.eigvals(filt.a).real)
    settle = int(12 * slow / CORE_PERIOD)
    frames = (settle + periods * period) // FRAME_CYCLES + 1
    stepper = filt.frame_filter()
    stepper.state = np.linalg.solve(-filt.a, filt.b) * IOVDD * u / 65536
    acc = 0
    outputs = []
    for _ in range(frames):
        bits, acc = modulator_bits(u, FRAME_CYCLES, acc)
        outputs.append(stepper.frame(IOVDD * bits))
    volts = np.concatenate(outputs)[-period * periods:]
    return volts.max() - volts.min()


def density_for_pull(ppm, gain):
    return (ppm / VCXO_GAIN + IOVDD / 2) / (gain * IOVDD)


def sweep_points(low, high):
    points = set(range(low, high + 1, 61))
    points.update(range(1, 33))
    points.update(range(65504, 65536))
    for q in range(2, 9):
        for p in range(1, q):
            centre = round(65536 * p / q)
            points.update(range(centre - 16, centre + 17))
    return sorted(u for u in points if low <= u <= high)


# ==============================================================================
# Loop
# ==============================================================================

def loop_gain(frequency, filt=None):
    """Open loop at a frequency in Hz, one frame from u to the VCXO as in the RTL."""
    z = np.exp(2j * math.pi * frequency / FRAME_RATE)
    gain = filt.gain if filt else 1.0
    plant = OCCUPANCY_LSB * SAMPLES_PER_FRAME * 2 * PULL * 1e-6 / 65536 * gain
    controller = 2 ** KP + 2 ** (KI - unit.VCXO_FRACTION_BITS) * z / (z - 1)
    value = plant * controller / (z * (z - 1))
    if filt:
        value *= filt.normalized(frequency)
    return value


def single_rc(lag, bare_margin, resistance):
    """A lone RC into the same load with the given lag at crossover.

    The ladder's second section is made negligible, with its pole near 1e17 Hz.
    """
    low, high = 1e-10, 1e-6
    for _ in range(80):
        capacitance = math.sqrt(low * high)
        filt = Filter(resistance, capacitance, 1e-3, 1e-15)
        if bare_margin - crossover(filt)[1] > lag:
            high = capacitance
        else:
            low = capacitance
    return filt


def crossover(filt=None):
    low, high = 1.0, FRAME_RATE / 4
    for _ in range(200):
        middle = math.sqrt(low * high)
        if abs(loop_gain(middle, filt)) > 1:
            low = middle
        else:
            high = middle
    margin = 180 + math.degrees(np.angle(loop_gain(middle, filt)))
    return middle, margin


# ==============================================================================
# Model runs
# ==============================================================================

class FilteredModulator(unit.DensityModulator):
    """The model's modulator with the board filter after it.

    carries() returns the frame's mean VCXO voltage as a count of carries, so
    the model's pull of 100 ppm x (2 density - 1) becomes the VCXO gain times
    the voltage.
    """

    def __init__(self, filt):
        super().__init__()
        self.voltage = filt.frame_filter()
        self.control = filt.frame_filter()
        self.log = []

    def carries(self, u, cycles):
        bits, self.acc = modulator_bits(u, cycles, self.acc)
        volts = self.voltage.frame(IOVDD * bits)
        held = self.control.frame(np.full(cycles, IOVDD * u / 65536))
        quantization = volts - held
        self.log.append((quantization.min(), quantization.max()))
        return cycles * volts.mean() / IOVDD


def ring_step(filt=None, settle=5000, after=3000):
    """The model's VCXO loop on a noiseless ring, VCXO stepped by 100 ppm.

    Returns the largest occupancy error in samples and the frames to settle
    within SETTLE_LSB.
    """
    loop = unit.VcxoLoop()
    modulator = FilteredModulator(filt) if filt else unit.DensityModulator()
    occupancy = 2048.5
    offset = STEP_FROM
    pulls = [0.0, 0.0]
    errors = []
    for frame in range(settle + after):
        if frame == settle:
            offset = STEP_TO

        # u changes at the end of its frame, so it moves the ring a frame later
        occupancy -= OCCUPANCY_LSB * SAMPLES_PER_FRAME * (offset + pulls[0]) * 1e-6
        u = loop.tick(math.floor(occupancy), KP, KI)
        if frame >= settle:
            errors.append(math.floor(occupancy) - loop.target)
        density = modulator.carries(u, FRAME_CYCLES) / FRAME_CYCLES
        pulls = [pulls[1], PULL * (2 * density - 1)]
    errors = np.abs(np.array(errors))
    outside = np.nonzero(errors > SETTLE_LSB)[0]
    settled = int(outside[-1]) + 1 if len(outside) else 0
    if settled >= after - 100:
        raise RuntimeError("ring step did not settle")
    return errors.max() / OCCUPANCY_LSB, settled


def system_run(filt=None):
    """The frame-level model at the bench's offsets, with or without the filter."""
    afe, vcxo = SYSTEM_OFFSETS
    regenerator = system.Regenerator(afe_ppm=(afe, afe), vcxo_ppm=vcxo, seed=SYSTEM_SEED)
    if filt:
        regenerator.modulator = FilteredModulator(filt)
    regenerator.run(SYSTEM_FRAMES)
    result = {}
    for name, line in zip('AB', regenerator.lines):
        lock = [entry['lock'] for entry in line.log]
        tracking = [entry.get('tracking', False) for entry in line.log]
        if True not in lock:
            raise RuntimeError(f"line {name} never locked")
        first = lock.index(True)
        result['lock_' + name] = first
        result['tracking_' + name] = (tracking.index(True) - first) if True in tracking else None
        result['slips_' + name] = sum(entry['decision'] in ('fwd', 'back', 'recentre')
                                      for entry in line.log[first:])
    first = result['lock_A']
    u = np.array([entry['u'] for entry in regenerator.vcxo_log[first:]])
    ppm = np.array([entry['ppm'] for entry in regenerator.vcxo_log[first:]])
    result['u_range'] = (int(u.min()), int(u.max()))
    mean = np.convolve(ppm, np.ones(256) / 256, mode='valid')
    result['fast_ppm'] = float(np.std(ppm[128:128 + len(mean)] - mean))
    if filt:
        steady = regenerator.modulator.log[first + 256:]
        low = min(entry[0] for entry in steady)
        high = max(entry[1] for entry in steady)
        result['frame_ripple'] = high - low
    return result


# ==============================================================================
# Report
# ==============================================================================

def check_modulator():
    """The RTL arithmetic here against the model's own modulator."""
    for u in (1, 12345, 32768, 54321, 65535):
        model = unit.DensityModulator()
        expected = model.bits(u, 3 * FRAME_CYCLES)
        bits, acc = modulator_bits(u, 3 * FRAME_CYCLES)
        if list(bits.astype(int)) != expected or acc != model.acc:
            raise RuntimeError(f"modulator bits differ from the model's at u = {u}")


def evaluate(filt, bare_margin, points):
    result = {}
    result['corner'] = corner(filt.a, filt.b)
    result['delay'] = delay(filt.a, filt.b)
    result['poles'] = sorted(-np.linalg.eigvals(filt.a).real / (2 * math.pi))
    result['crossover'], result['margin'] = crossover(filt)
    result['lag'] = bare_margin - result['margin']
    result['vcxo_lag'] = math.degrees(math.atan(result['crossover'] / VCXO_BANDWIDTH))
    result['sweep'] = sorted(((idle_ripple(filt, u), u) for u in points), reverse=True)
    result['ripple'], result['worst_u'] = result['sweep'][0]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--corner-factor', type=float, default=1.0,
                        help='divides both capacitors, so the corner moves up by this factor')
    args = parser.parse_args()

    check_modulator()
    factor = args.corner_factor
    nominal = Filter(R1, C1 / factor, R2, C2 / factor)
    bare_crossover, bare_margin = crossover()

    # Loop in the model
    bare_step = ring_step()
    filtered_step = ring_step(nominal)
    bare_system = system_run()
    filtered_system = system_run(nominal)

    # The model runs one sign of the bench's offsets, and the other mirrors u.
    used = bare_system['u_range'] + filtered_system['u_range']
    low = max(1, min(min(used), 65536 - max(used)))
    high = min(65535, max(max(used), 65536 - min(used)))
    steady = (math.ceil(65536 * density_for_pull(-BENCH_PULL, nominal.gain)),
              math.floor(65536 * density_for_pull(BENCH_PULL, nominal.gain)))

    # Ripple and margin
    # The tolerance corners take the nominal sweep's twenty worst points.
    results = {'nominal': evaluate(nominal, bare_margin, sweep_points(low, high))}
    first = results['nominal']
    worst_points = [u for _, u in first['sweep'][:20]]
    for name, sign in (('low', -1), ('high', 1)):
        resistance = 1 + sign * RES_TOLERANCE
        capacitance = (1 + sign * CAP_TOLERANCE) / factor
        corner_filter = Filter(R1 * resistance, C1 * capacitance, R2 * resistance,
                               C2 * capacitance)
        results[name] = evaluate(corner_filter, bare_margin, worst_points)
    middle = max((r, u) for r, u in first['sweep'] if steady[0] <= u <= steady[1])

    timed = held_ripple(nominal, first['worst_u'])
    if abs(timed - first['ripple']) > 0.02 * first['ripple']:
        raise RuntimeError(f"time-domain ripple {timed * 1e3:.4f} mV against "
                           f"{first['ripple'] * 1e3:.4f} mV from the pattern's spectrum")
    frame_ppm = filtered_system['frame_ripple'] * VCXO_GAIN
    single = single_rc(first['lag'], bare_margin, R1 + R2)
    single_ripple = max(idle_ripple(single, u) for u in (1, 21845, 32769, 65535))
    top = -PULL + 2 * PULL * nominal.gain
    pulse_phase = IOVDD * CORE_PERIOD * VCXO_GAIN * 1e-6 * nominal.gain

    # Filter
    print(f"Filter   R1 {R1 / 1e3:.2f} kohm  C1 {C1 / factor * 1e9:.2f} nF  "
          f"R2 {R2 / 1e3:.2f} kohm  C2 {C2 / factor * 1e9:.2f} nF  "
          f"load {LOAD / 1e3:.0f} kohm (assumed)")
    print(f"         poles {first['poles'][0] / 1e3:.2f} and {first['poles'][1] / 1e3:.2f} kHz, "
          f"-3 dB at {first['corner'] / 1e3:.2f} kHz, DC gain {nominal.gain:.4f}, "
          f"delay {first['delay'] * 1e6:.1f} us")
    print(f"         swing {IOVDD} V, VCXO gain {VCXO_GAIN:.1f} ppm/V, "
          f"one LSB of u {U_LSB_PPM:.5f} ppm, one unit of A0 {A0_UNIT_PPM:.4f} ppm")
    print(f"         pull {-PULL:+.1f} to {top:+.1f} ppm, one pulse moves the VCXO's phase "
          f"{pulse_phase * 1e12:.2f} ps ({pulse_phase / system.SYMBOL_PERIOD:.2e} T)")
    print()

    # Loop and ripple
    print(f"Quantization ripple at the VCXO for a held u from {low} to {high}")
    print(f"{'Case':<10}{'Crossover':>12}{'Margin':>10}{'Lag':>8}"
          f"{'Ripple':>11}{'':>10}{'':>9}{'Worst u':>10}")
    print(f"{'':<10}{'Hz':>12}{'deg':>10}{'deg':>8}{'mV p-p':>11}{'ppm p-p':>10}"
          f"{'LSB u':>9}")
    print(f"{'none':<10}{bare_crossover:>12.1f}{bare_margin:>10.2f}")
    for name, result in results.items():
        ppm = result['ripple'] * VCXO_GAIN
        print(f"{name:<10}{result['crossover']:>12.1f}{result['margin']:>10.2f}"
              f"{result['lag']:>8.2f}{result['ripple'] * 1e3:>11.4f}{ppm:>10.4f}"
              f"{ppm / U_LSB_PPM:>9.2f}{result['worst_u']:>10d}")
    print(f"Bounds: lag at most {LAG_LIMIT:.1f} deg, ripple at most "
          f"{RIPPLE_LIMIT:.4f} ppm ({RIPPLE_LIMIT / U_LSB_PPM:.0f} LSB of u)")
    print(f"low and high: R {-RES_TOLERANCE:+.0%} and {RES_TOLERANCE:+.0%}, "
          f"C {-CAP_TOLERANCE:+.0%} and {CAP_TOLERANCE:+.0%} together")
    total = max(result['lag'] + result['vcxo_lag'] for result in results.values())
    print(f"VCXO modulation bandwidth {VCXO_BANDWIDTH / 1e3:.0f} kHz (assumed) adds "
          f"{first['vcxo_lag']:.2f} deg, lag with it at most {total:.2f} deg")
    print(f"Held u from {steady[0]} to {steady[1]} (+/-{BENCH_PULL:.0f} ppm): "
          f"{middle[0] * 1e3:.4f} mV, {middle[0] * VCXO_GAIN:.4f} ppm at u = {middle[1]}")
    print(f"u changing each frame as in the model run: "
          f"{filtered_system['frame_ripple'] * 1e3:.4f} mV, {frame_ppm:.4f} ppm")
    print(f"Time-domain check at u = {first['worst_u']}: {timed * 1e3:.4f} mV")
    print(f"Single RC at the same lag ({(R1 + R2) / 1e3:.1f} kohm): "
          f"{single_ripple * 1e3:.4f} mV, {single_ripple * VCXO_GAIN:.4f} ppm")
    print()

    # Settling
    print(f"Step of the VCXO by {STEP_FROM - STEP_TO:.0f} ppm, noiseless ring")
    print(f"{'':<10}{'Largest error':>16}{'Settled within':>18}")
    for name, (peak, frames) in (('none', bare_step), ('filter', filtered_step)):
        print(f"{name:<10}{peak:>10.4f} samp{frames:>10d} frames  "
              f"(+/-{SETTLE_LSB} LSB)")
    print()

    afe, vcxo = SYSTEM_OFFSETS
    print(f"Model run, AFEs {afe:+.0f} ppm, VCXO {vcxo:+.0f} ppm, seed {SYSTEM_SEED}, "
          f"{SYSTEM_FRAMES} frames")
    print(f"{'':<10}{'Lock A':>8}{'Lock B':>8}{'Tracks A':>10}{'Tracks B':>10}"
          f"{'Slips':>7}{'u in lock':>16}{'Fast ppm rms':>14}")
    for name, result in (('none', bare_system), ('filter', filtered_system)):
        tracks = [str(result['tracking_' + k]) if result['tracking_' + k] is not None
                  else 'no' for k in 'AB']
        print(f"{name:<10}{result['lock_A']:>8d}{result['lock_B']:>8d}{tracks[0]:>10}"
              f"{tracks[1]:>10}{result['slips_A'] + result['slips_B']:>7d}"
              f"{result['u_range'][0]:>8d}-{result['u_range'][1]:<7d}"
              f"{result['fast_ppm']:>14.3f}")
    print()

    failures = []
    figures = [frame_ppm] + [value for result in results.values()
                             for value in (result['lag'], result['vcxo_lag'], result['ripple'])]
    if not all(math.isfinite(value) for value in figures):
        failures.append("a lag or ripple figure is not a number")
    for name, result in results.items():
        lag = result['lag'] + result['vcxo_lag']
        if lag > LAG_LIMIT:
            failures.append(f"{name}: lag {lag:.2f} deg with the VCXO's over {LAG_LIMIT} deg")
        if result['ripple'] * VCXO_GAIN > RIPPLE_LIMIT:
            failures.append(f"{name}: ripple {result['ripple'] * VCXO_GAIN:.4f} ppm over "
                            f"{RIPPLE_LIMIT:.4f} ppm")
    if frame_ppm > RIPPLE_LIMIT:
        failures.append(f"model run: ripple {frame_ppm:.4f} ppm over {RIPPLE_LIMIT:.4f} ppm")
    if filtered_system['slips_A'] or filtered_system['slips_B']:
        failures.append("model run with the filter: slip or re-centring after lock")
    for failure in failures:
        print("FAIL " + failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
