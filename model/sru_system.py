# ==============================================================================
# sru_system.py  Frame-level model of both lines and far ends
# ==============================================================================

import math

import numpy as np

import sru_model as unit

SYMBOL_PERIOD = 3.0 / 2.32e6
CORE_PERIOD = 7.5e-9
AFE_WORD_RATE = 12.288e6
WORD_TIME = 8 / (8 * AFE_WORD_RATE)
SYNC_CYCLES = 3
POP_LATENCY = 4 * CORE_PERIOD
MISSING_CYCLES = 255
TX_DEPARTURE = 3.625
ROLL_OFF = 0.5
PULSE_SPAN = 8
CIC_DELAY_WORDS = 4.5
LEVEL_LSB = 1024
EQUALIZER_TAPS = unit.EQ_TAPS


# ==============================================================================
# Register defaults
# ==============================================================================

class Registers:
    """Line and controller settings, decoded from their register words."""

    def __init__(self, echo_step=0x10DF, fse_step=0x0013, dpll_gain=0x00A2,
                 lock_thr=0x1000, vcxo_cfg=0x08A1, echo_ctrl=0x0000, precoder=(0,) * 8):
        self.echo_track = echo_step & 0xF
        self.echo_retrain = (echo_step >> 4) & 0xF
        self.retrain_frames = ((echo_step >> 8) & 0xFF) * 16
        self.fse_mu = fse_step & 0x1F
        self.dpll_kp = dpll_gain & 0xF
        self.dpll_ki = (dpll_gain >> 4) & 0xF
        self.lock_thr = lock_thr
        self.echo_train = bool(echo_ctrl & 1)
        self.vcxo_enable = bool(vcxo_cfg & 1)
        self.vcxo_kp = (vcxo_cfg >> 4) & 0xF
        self.vcxo_ki = (vcxo_cfg >> 8) & 0xF
        self.precoder = tuple(unit.wrap(p, 12) for p in precoder)


# ==============================================================================
# Far end and channel
# ==============================================================================

def raised_cosine(t):
    """Raised cosine pulse, roll-off 0.5, t in symbols."""
    t = np.asarray(t, dtype=float)
    near_edge = np.abs(np.abs(2 * ROLL_OFF * t) - 1) < 1e-9
    denominator = np.where(near_edge, 1.0, 1 - (2 * ROLL_OFF * t) ** 2)
    pulse = np.sinc(t) * np.cos(math.pi * ROLL_OFF * t) / denominator
    edge = math.pi / 4 * np.sinc(1 / (2 * ROLL_OFF))
    pulse = np.where(near_edge, edge, pulse)
    return np.where(np.abs(t) < PULSE_SPAN, pulse, 0.0)


class PulseTrain:
    """Sum of symbols through a pulse of T/2-spaced taps, evaluated at times."""

    def __init__(self, taps, delay=0.0):
        self.taps = np.asarray(taps, dtype=float)
        self.delay = delay
        self.times = []
        self.values = []

    def add(self, time, value):
        self.times.append(time)
        self.values.append(value)

    def evaluate(self, sample_times):
        if not self.times:
            return np.zeros(len(sample_times))
        times = np.asarray(self.times)
        values = np.asarray(self.values, dtype=float)
        span = (PULSE_SPAN + self.delay / SYMBOL_PERIOD + len(self.taps) / 2 + 1)
        first = np.searchsorted(times, sample_times[0] - span * SYMBOL_PERIOD)
        last = np.searchsorted(times, sample_times[-1] + PULSE_SPAN * SYMBOL_PERIOD)
        if last <= first:
            return np.zeros(len(sample_times))
        offset = ((sample_times[:, None] - times[None, first:last] - self.delay)
                  / SYMBOL_PERIOD)
        result = np.zeros(len(sample_times))
        for index, tap in enumerate(self.taps):
            if tap:
                pulse = raised_cosine(offset - index / 2)
                result += tap * (pulse @ values[first:last])
        return result


class FarEnd:
    """PRBS payload, trellis encoder and levels of one far-end transmitter."""

    def __init__(self, seed):
        self.prbs = Prbs(seed)
        self.encoder = unit.TrellisEncoder()
        self.payload = []
        self.levels = []

    def next_symbol(self, silent=False):
        if silent:
            self.payload.append(-1)
            self.levels.append(0)
            return 0
        payload = self.prbs.bits(3)
        self.payload.append(payload)
        level = self.encoder.level(payload)
        self.levels.append(level)
        return level


class Prbs:
    """PRBS-23 (x^23 + x^18 + 1), three bits a symbol, b2 first."""

    def __init__(self, seed=0x7FFFFF):
        self.state = seed & 0x7FFFFF or 1

    def bit(self):
        new = ((self.state >> 22) ^ (self.state >> 17)) & 1
        self.state = ((self.state << 1) | new) & 0x7FFFFF
        return new

    def bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bit()
        return value


# ==============================================================================
# Receive port, ring and line
# ==============================================================================

class ReceivePort:
    """AFE sampling of the analog sum, 16-bit words and the CIC.

    A second CIC runs on the echo alone, so that the line can interpolate the
    true echo at its own sampling positions and measure the residual.
    """

    def __init__(self, ppm, far_train, echo_train, noise, seed, phase=0.0):
        self.rate = AFE_WORD_RATE * (1 + ppm * 1e-6)
        self.far_train = far_train
        self.echo_train = echo_train
        self.noise = noise
        self.random = np.random.default_rng(seed)
        self.cic = unit.Cic()
        self.echo_cic = unit.Cic()
        self.next_word = 0
        self.phase = phase
        self.outages = []
        self.lost = set()

    def in_reset(self, time):
        return any(start <= time < end for start, end in self.outages)

    def words_until(self, time):
        """Samples up to a time: list of (sample, echo sample, pop time, centre time)."""
        last = math.floor(time * self.rate - self.phase)
        if last < self.next_word:
            return []
        index = np.arange(self.next_word, last + 1)
        self.next_word = last + 1
        times = (index + self.phase) / self.rate
        echo = self.echo_train.evaluate(times)
        analog = self.far_train.evaluate(times) + echo
        analog += self.noise * self.random.standard_normal(len(times))
        words = np.clip(np.round(analog * LEVEL_LSB), -32768, 32767).astype(int)
        echo_words = np.clip(np.round(echo * LEVEL_LSB), -32768, 32767).astype(int)

        samples = []
        for number, word, echo_word, word_time in zip(index.tolist(), words.tolist(),
                                                      echo_words.tolist(), times.tolist()):
            if self.in_reset(word_time):
                self.cic.reset()
                self.echo_cic.reset()
                continue
            if number in self.lost:
                continue
            sample = self.cic.word(word)
            echo_sample = self.echo_cic.word(echo_word)
            if sample is not None:
                centre = word_time - CIC_DELAY_WORDS / self.rate
                samples.append((sample, echo_sample,
                                word_time + WORD_TIME + POP_LATENCY, centre))
        return samples


class Line:
    """One sru_line at frame level, driven by its receive port."""

    def __init__(self, name, registers, port):
        self.name = name
        self.registers = registers
        self.port = port
        self.ring = [0] * 256
        self.echo_ring = [0] * 256
        self.ring_time = [0.0] * 256
        self.wr_index = 0
        self.last_pop_cycle = -1000
        self.dpll = unit.Dpll()
        self.echo = unit.EchoCanceller()
        self.equalizer = unit.Equalizer(EQUALIZER_TAPS)
        self.decoder = unit.TrellisDecoder()
        self.transmitter = unit.Transmitter()
        self.mse_acc = 0
        self.z_pair = (0, 0)
        self.x_prev = 0
        self.retrain = 0
        self.recentre_request = True
        self.missing = False
        self.payload_out = None
        self.in_reset = False
        self.log = []

    def reset(self):
        """Soft reset of the line's core part; the ring index and samples stay."""
        self.dpll.reset()
        self.echo.reset()
        self.equalizer.reset()
        self.decoder.reset()
        self.transmitter.reset()
        self.mse_acc = 0
        self.z_pair = (0, 0)
        self.x_prev = 0
        self.retrain = 0
        self.recentre_request = True
        self.payload_out = None

    def idle_frame(self, tick_time):
        """A frame tick while the line is held in reset: no word is sent."""
        self.fill_ring(tick_time)
        self.reset()
        self.log.append(dict(occ=0, decision=None, missing=False, y=0, d=1, error=0,
                             mse=0, lock=False, payload=None, x=0, s1_time=tick_time,
                             freq=0, retrain=0, restart=False, replica=(0, 0), echo=(0, 0),
                             s=(0, 0), errors=(None, None), reset=True))
        return 0

    def fill_ring(self, tick_time):
        for sample, echo_sample, pop_time, centre in self.port.words_until(tick_time):
            self.ring[self.wr_index] = sample
            self.echo_ring[self.wr_index] = echo_sample
            self.ring_time[self.wr_index] = centre
            self.wr_index = (self.wr_index + 1) & 0xFF
            self.last_pop_cycle = math.ceil(pop_time / CORE_PERIOD)

    def position_time(self, position):
        index = unit.window_index(position)
        fraction = (position & 0xFFFFFF) / (1 << 24)
        start = self.ring_time[index]
        step = self.ring_time[(index + 1) & 0xFF] - start
        return start + fraction * step

    def frame(self, tick_time, payload_in, force=None):
        """One frame from the tick. Returns the transmit word x of the frame."""
        regs = self.registers
        self.fill_ring(tick_time)
        tick_cycle = math.ceil(tick_time / CORE_PERIOD) + SYNC_CYCLES
        since_pop = tick_cycle - self.last_pop_cycle
        frac = unit.write_fraction(since_pop)

        # Missing samples stop slips and re-centre once they resume
        if since_pop >= MISSING_CYCLES:
            self.missing = True
        elif self.missing:
            self.missing = False
            self.recentre_request = True
        missing = self.missing

        # Tick decisions
        occ, decision, pos_s0, pos_s1 = self.dpll.frame_start(
            self.wr_index, frac, self.recentre_request,
            force == 'fwd', force == 'back', missing, self.z_pair, self.retrain != 0)
        self.recentre_request = False
        recentre = decision == 'recentre'
        slip = decision if decision in ('fwd', 'back') else None
        restarted = self.retrain and (slip or recentre) or self.dpll.phase_moved
        if restarted:
            self.retrain = regs.retrain_frames

        # Interpolator and echo pass
        s0 = unit.interpolate_at(self.ring, pos_s0)
        s1 = unit.interpolate_at(self.ring, pos_s1)
        echo_true = (unit.interpolate_at(self.echo_ring, pos_s0),
                     unit.interpolate_at(self.echo_ring, pos_s1))
        train = regs.echo_train
        lock = self.dpll.lock
        mu = regs.echo_retrain if self.retrain and lock or train else regs.echo_track
        update, clear = self.echo.gate(lock, train, unit.mse_value(self.mse_acc),
                                       regs.lock_thr, recentre)
        z_pair = self.echo.frame(self.x_prev, s0, s1, mu, slip, recentre, update, clear, occ)
        if self.retrain and (restarted or not self.dpll.pull_in):
            self.retrain -= 1

        # Equalizer, slicer, decoder and DPLL
        y = self.equalizer.output(*self.z_pair)
        d, dm, error = unit.slice_symbol(y)
        restart = self.dpll.restart
        if restart:
            self.equalizer.restart()
        else:
            self.equalizer.update(error, unit.fse_step(regs.fse_mu, self.dpll.pull_in))
        self.echo.decide(d, self.equalizer.line[7], self.equalizer.line[6], train)
        self.mse_acc = unit.mse_update(self.mse_acc, error)
        mse = unit.mse_value(self.mse_acc)
        payload = self.decoder.symbol(y)
        self.dpll.update(y, d, mse, regs.dpll_kp, regs.dpll_ki, regs.lock_thr,
                         *self.z_pair, train=train)
        if self.dpll.gained:
            self.retrain = regs.retrain_frames
        self.z_pair = z_pair

        # Transmitter
        x = self.transmitter.word(payload_in if payload_in is not None else 0,
                                  regs.precoder)
        self.x_prev = x
        self.payload_out = payload

        self.log.append(dict(occ=occ, decision=decision, missing=missing, y=y, d=d,
                             error=error, mse=mse, lock=self.dpll.lock, payload=payload,
                             x=x, s1_time=self.position_time(pos_s1),
                             freq=self.dpll.integrator, retrain=self.retrain,
                             tracking=self.dpll.tracking, advance=self.dpll.advance,
                             restart=restart,
                             replica=tuple(self.echo.replica), echo=echo_true,
                             s=(s0, s1), errors=tuple(self.echo.errors), train=train,
                             rephased=self.echo.rephased, reset=False))
        return x


# ==============================================================================
# Regenerator with two far ends
# ==============================================================================

DEFAULT_CHANNEL = (0.8741, 0.2185, -0.1049, 0.0437)
ECHO_SHAPE = tuple(0.8 ** i * (-1) ** (i // 3) for i in range(40))


def pulse_power(taps):
    """Mean power of a T/2 tap pulse train per unit symbol power."""
    total = 0.0
    offsets = np.arange(-PULSE_SPAN - 25, PULSE_SPAN + 26)
    for start in np.linspace(0, 1, 64, endpoint=False):
        pulse = sum(tap * raised_cosine(start + offsets - index / 2)
                    for index, tap in enumerate(taps))
        total += float(np.sum(pulse ** 2))
    return total / 64


def echo_path(level_db, channel=DEFAULT_CHANNEL, shape=ECHO_SHAPE):
    """Echo taps scaled to level_db of the far-end signal's power."""
    scale = math.sqrt(10 ** (level_db / 10) * pulse_power(channel) / pulse_power(shape))
    return tuple(scale * tap for tap in shape)


class Regenerator:
    """Line A and line B with far end A free-running and far end B loop-timed.

    Far end A is the timing reference. Far end B sends one symbol for each
    transmit tick, LOOP_DELAY plus phase_b symbols later, plus ramp_b symbols
    a frame.
    Our transmit word of frame n leaves the pins TX_DEPARTURE symbols after
    tick n and returns as echo.
    """

    LOOP_DELAY = 10.0
    ECHO_DELAY = 6.0

    def __init__(self, registers=None, afe_ppm=(50.0, 50.0), vcxo_ppm=-50.0,
                 channel=DEFAULT_CHANNEL, echo_db=-35.0, noise=0.01,
                 phase_a=0.3, phase_b=0.3, seed=1, vcxo_pull=100.0, start_time=20.0,
                 ramp_b=0.0, silent_frames=0):
        self.registers = registers or Registers()
        self.vcxo_ppm = vcxo_ppm
        self.vcxo_pull = vcxo_pull
        self.ramp_b = ramp_b
        self.loop_delay = self.LOOP_DELAY + phase_b
        self.silent_frames = silent_frames
        self.tick_times = []
        self.line_resets = []
        echo = echo_path(echo_db, channel)
        self.far = [FarEnd(0x1234 + seed), FarEnd(0x5678 + seed)]
        self.far_train = [PulseTrain(channel), PulseTrain(channel)]
        self.echo_train = [PulseTrain(echo, self.ECHO_DELAY * SYMBOL_PERIOD),
                           PulseTrain(echo, self.ECHO_DELAY * SYMBOL_PERIOD)]
        self.ports = [ReceivePort(afe_ppm[k], self.far_train[k], self.echo_train[k],
                                  noise, seed + 17 * k, phase=0.37 * k)
                      for k in range(2)]
        self.lines = [Line('A', self.registers, self.ports[0]),
                      Line('B', self.registers, self.ports[1])]
        self.vcxo = unit.VcxoLoop()
        self.modulator = unit.DensityModulator()
        self.far_times = [[], []]
        self.far_b_count = 0
        self.tick_time = start_time * SYMBOL_PERIOD
        self.tick_period = SYMBOL_PERIOD / (1 + vcxo_ppm * 1e-6)
        self.far_a_next = (phase_a - 12.0) * SYMBOL_PERIOD
        for k in range(-int(start_time) - 12, 0):
            self.send_far_b(self.tick_time + k * self.tick_period)
        self.vcxo_log = []

    def send_far_b(self, tick_time):
        time = tick_time + (self.loop_delay + self.ramp_b * self.far_b_count) * SYMBOL_PERIOD
        self.far_b_count += 1
        self.far_times[1].append(time)
        silent = len(self.tick_times) < self.silent_frames
        self.far_train[1].add(time, self.far[1].next_symbol(silent))

    def send_far_a(self, until):
        while self.far_a_next <= until + (PULSE_SPAN + 2) * SYMBOL_PERIOD:
            self.far_times[0].append(self.far_a_next)
            silent = len(self.tick_times) < self.silent_frames
            self.far_train[0].add(self.far_a_next, self.far[0].next_symbol(silent))
            self.far_a_next += SYMBOL_PERIOD

    def outage(self, line, first_frame, frames):
        """Holds a line's receive port in reset from a frame tick for a number of frames."""
        start = self.tick_time + (first_frame - len(self.tick_times)) * self.tick_period
        self.ports[line].outages.append((start, start + frames * self.tick_period))
        self.outage_frames = (first_frame, first_frame + frames)

    def lose_words(self, line, frame, words):
        """A framing disturbance: the port loses words from a frame tick on."""
        start = self.tick_time + (frame - len(self.tick_times)) * self.tick_period
        first = math.floor(start * self.ports[line].rate - self.ports[line].phase)
        self.ports[line].lost.update(range(first, first + words))

    def reset_line(self, line, first_frame, frames):
        """Holds a line's soft reset over a range of frame ticks."""
        self.line_resets.append((line, first_frame, first_frame + frames))

    def run(self, frames, force=None):
        regs = self.registers
        line_a, line_b = self.lines
        for _ in range(frames):
            n = len(self.tick_times)
            tick = self.tick_time
            self.tick_times.append(tick)
            self.send_far_a(tick)
            self.send_far_b(tick)

            forced = force.get(n, (None, None)) if force else (None, None)
            payload_a = line_a.payload_out
            payload_b = line_b.payload_out
            resets = [any(first <= n < last for line, first, last in self.line_resets
                          if line == k) for k in range(2)]
            x_a = (line_a.idle_frame(tick) if resets[0]
                   else line_a.frame(tick, payload_b, forced[0]))
            x_b = (line_b.idle_frame(tick) if resets[1]
                   else line_b.frame(tick, payload_a, forced[1]))
            departure = tick + TX_DEPARTURE * SYMBOL_PERIOD
            self.echo_train[0].add(departure, x_a / 32)
            self.echo_train[1].add(departure, x_b / 32)

            # VCXO loop on line A's occupancy
            entry = line_a.log[-1]
            slip = entry['decision'] if entry['decision'] in ('fwd', 'back') else None
            port_reset = self.ports[0].in_reset(tick)
            fault = port_reset or entry['missing'] or entry['decision'] == 'recentre'
            u = self.vcxo.tick(entry['occ'], regs.vcxo_kp, regs.vcxo_ki, regs.vcxo_enable,
                               hold=resets[0] or not line_a.dpll.lock, fault=fault,
                               lock=line_a.dpll.lock, slip=slip)
            cycles = round(self.tick_period / CORE_PERIOD)
            density = self.modulator.carries(u, cycles) / cycles
            pull = self.vcxo_pull * (2 * density - 1)
            self.tick_period = SYMBOL_PERIOD / (1 + (self.vcxo_ppm + pull) * 1e-6)
            self.vcxo_log.append(dict(u=u, ppm=self.vcxo_ppm + pull, fault=fault,
                                      integrator=self.vcxo.integrator,
                                      frozen=self.vcxo.frozen))
            self.tick_time += self.tick_period


# ==============================================================================
# Measurements
# ==============================================================================

def phase_errors(system, line):
    """On-time sample instant against the nearest far-end symbol, in symbols."""
    far_times = np.asarray(system.far_times[line])
    result = []
    for entry in system.lines[line].log:
        time = entry['s1_time']
        index = np.searchsorted(far_times, time)
        index = min(max(index, 1), len(far_times) - 1)
        nearest = min(index - 1, index, key=lambda k: abs(time - far_times[k]))
        result.append((time - far_times[nearest]) / SYMBOL_PERIOD)
    return np.asarray(result)


def regenerated_payload(system, line):
    """Payload carried by the transmit words of a line (zero precoder)."""
    return [unit.level_payload(entry['x'] // 32) for entry in system.lines[line].log]


def payload_alignment(sent, received, window=64):
    """Per frame, the far-end symbol index that a transmitted payload matches.

    A frame is matched when the 'window' frames starting at it equal the
    far-end payload at one offset; the result is -1 where none matches.
    """
    sent = np.asarray(sent)
    received = np.asarray(received)
    result = np.full(len(received), -1)
    offset = None
    for frame in range(len(received) - window):
        chunk = received[frame:frame + window]
        if offset is None or not _matches(sent, chunk, frame - offset):
            offset = None
            for start in range(max(0, frame - 80), min(len(sent) - window, frame + 80)):
                if np.array_equal(sent[start:start + window], chunk):
                    offset = frame - start
                    break
        if offset is not None:
            result[frame] = frame - offset
    return result


def _matches(sent, chunk, start):
    return 0 <= start and start + len(chunk) <= len(sent) and np.array_equal(
        sent[start:start + len(chunk)], chunk)
