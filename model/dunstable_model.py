# Dunstable-MDL reference model: bit-exact datapath, lock-in, bias integrator and LMS pass, plus a modulator plant

from collections import deque, namedtuple

import numpy as np

SHOT_SAMPLES = 1024
CAPTURE_WORDS = 512
TABLE_ENTRIES = 512
FIR_TAPS = 6
UNITY_TAP = 1024
IDLE_LANE_CODE = 0x800


# integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def clamp(value, low, high):
    return max(low, min(high, value))


# memory word layouts

def bank_sample(words, n):
    return (words[n >> 1] >> (16 * (n & 1))) & 0xFFFF


def pack_bank(samples):
    assert len(samples) == SHOT_SAMPLES
    return [(samples[2 * w + 1] << 16) | samples[2 * w] for w in range(SHOT_SAMPLES // 2)]


def pack_table_entry(value, slope):
    return ((value & 0xFFFF) << 16) | (slope & 0xFFFF)


def pack_fifo_entry(even_code, odd_code):
    return (odd_code << 12) | even_code


def pack_monitor(samples):
    return [(samples[2 * j + 1] << 16) | samples[2 * j] for j in range(len(samples) // 2)]


def unpack_monitor(words):
    samples = []
    for word in words:
        samples.append(word & 0xFFF)
        samples.append((word >> 16) & 0xFFF)
    return samples


# linearizer

def linearize(lintab, s):
    entry = lintab[s >> 7]
    value = entry >> 16
    slope = to_signed(entry, 16)
    return value + ((slope * (s & 0x7F)) >> 7)


class Pilot:
    def __init__(self):
        self.enabled = False
        self.half = 16
        self.amplitude = 0
        self.count = 0

    def step(self, restart):
        if restart:
            self.count = 0
        if self.enabled and self.half != 0:
            dither = self.amplitude if self.count < self.half else -self.amplitude
        else:
            dither = 0

        # wrap on >= so that a smaller H written mid-period cannot run the count away
        self.count += 1
        if self.count >= 2 * self.half:
            self.count = 0
        return dither


# predistortion FIR

class Fir:
    def __init__(self, taps=FIR_TAPS):
        self.taps = taps
        self.active = [UNITY_TAP] + [0] * (taps - 1)
        self.shadow = list(self.active)
        self.commit_pending = False
        self.history = [0] * taps

    def host_write_shadow(self, tap, value, lms_enabled=False):
        if lms_enabled or self.commit_pending:
            return False
        self.shadow[tap] = to_signed(value, 12)
        return True

    def host_commit(self, lms_enabled=False):
        if lms_enabled or self.commit_pending:
            return False
        self.commit_pending = True
        return True

    def engine_write(self, taps):
        self.shadow = [to_signed(w, 12) for w in taps]
        self.commit_pending = True

    def reset(self):
        self.history = [0] * self.taps

    def step(self, x, shot_start):
        if shot_start and self.commit_pending:
            self.active = list(self.shadow)
            self.commit_pending = False

        self.history = [x] + self.history[:-1]
        y = sum(w * h for w, h in zip(self.active, self.history))
        return clamp((y + 8192) >> 14, 0, 4095)


# lock-in and divider

QUOTIENT_BITS = 15
LockinResult = namedtuple("LockinResult", "i q p quot dark")


def lockin(samples, half):
    period = 2 * half
    shift = half // 2
    i_sum = 0
    q_sum = 0
    p_sum = 0
    for j, m in enumerate(samples):
        i_sum += m if j % period < half else -m
        q_sum += m if (j + shift) % period < half else -m
        p_sum += m
    return i_sum, q_sum, p_sum


def divide(numerator, power):
    # one quotient bit per step, non-restoring; |numerator| <= power keeps the quotient within 15 bits
    assert power > 0 and abs(numerator) <= power
    remainder = abs(numerator) << 14
    quotient = 0
    for bit in range(QUOTIENT_BITS - 1, -1, -1):
        if remainder >= 0:
            remainder -= power << bit
        else:
            remainder += power << bit
        quotient = (quotient << 1) | (1 if remainder >= 0 else 0)
    return -quotient if numerator < 0 else quotient


def window_starts(record_length, offset, half, periods):
    if half == 0 or periods == 0:
        return []
    size = 2 * half * periods
    starts = []
    if offset + size <= SHOT_SAMPLES and offset + size <= record_length:
        starts.append((offset, "shot"))
    start = SHOT_SAMPLES + offset
    while start + size <= record_length:
        starts.append((start, "idle"))
        start += size
    return starts


# bias integrator

class BiasTracker:
    def __init__(self):
        self.enabled = False
        self.gain = 0
        self.negate = False
        self.minimum = -32768
        self.maximum = 32767
        self.floor = 0
        self.half = 16
        self.periods = 1
        self.offset = 0
        self.setpoints = [0, 0, 0, 0]
        self.idle_setpoint = 0
        self.acc = 0
        self.dark_seen = False
        self.clamp_seen = False
        self.last = LockinResult(0, 0, 0, 0, False)

    @property
    def bias(self):
        return self.acc >> 8

    def write(self, value):
        self.acc = to_signed(value, 16) << 8

    def window(self, samples, setpoint):
        i_sum, q_sum, p_sum = lockin(samples, self.half)
        dark = p_sum == 0 or p_sum < self.floor * 256
        quot = 0 if dark else divide(i_sum, p_sum)
        self.last = LockinResult(i_sum, q_sum, p_sum, quot, dark)
        if dark:
            self.dark_seen = True
            return self.last
        if not self.enabled:
            return self.last

        error = quot - to_signed(setpoint, 16)
        step = error >> self.gain
        if self.negate:
            step = -step

        # the sum is formed one bit wider than acc, so it is clamped before it can wrap
        total = self.acc + step
        if total >> 8 > self.maximum:
            self.acc = self.maximum << 8
            self.clamp_seen = True
        elif total >> 8 < self.minimum:
            self.acc = self.minimum << 8
            self.clamp_seen = True
        else:
            self.acc = total
        return self.last

    def record(self, samples, bank):
        results = []
        for start, kind in window_starts(len(samples), self.offset, self.half, self.periods):
            setpoint = self.setpoints[bank] if kind == "shot" else self.idle_setpoint
            size = 2 * self.half * self.periods
            results.append((kind, self.window(samples[start:start + size], setpoint)))
        return results


# drive datapath

Stream = namedtuple("Stream", "s x code")


class Datapath:
    def __init__(self, lintab, banks, taps=FIR_TAPS, tracker=None):
        assert len(lintab) == TABLE_ENTRIES
        self.lintab = list(lintab)
        self.banks = [list(words) for words in banks]
        self.fir = Fir(taps)
        self.pilot = Pilot()
        self.tracker = tracker if tracker is not None else BiasTracker()
        self.idle_level = 0
        self.bias_in_use = 0

    def write_bias(self, value):
        self.tracker.write(value)
        self.bias_in_use = self.tracker.bias

    def reset(self):
        self.fir.reset()
        self.pilot.count = 0

    def issue(self, s, shot_start):
        if shot_start:
            self.bias_in_use = self.tracker.bias
        dither = self.pilot.step(shot_start)
        x = clamp(linearize(self.lintab, s) + self.bias_in_use + dither, 0, 65535)
        return x, self.fir.step(x, shot_start)

    def idle(self, count):
        xs = []
        codes = []
        for _ in range(count):
            x, code = self.issue(self.idle_level, False)
            xs.append(x)
            codes.append(code)
        return Stream([self.idle_level] * count, xs, codes)

    def shot(self, bank):
        words = self.banks[bank]
        ss = []
        xs = []
        codes = []
        for n in range(SHOT_SAMPLES):
            s = bank_sample(words, n)
            x, code = self.issue(s, n == 0)
            ss.append(s)
            xs.append(x)
            codes.append(code)
        return Stream(ss, xs, codes)


# LMS pass

LmsResult = namedtuple("LmsResult", "error accumulators deltas taps lms_error")


def lms_pass(drive_s, drive_x, monitor, align, scale, mu, active):
    assert len(drive_s) == CAPTURE_WORDS and len(drive_x) == CAPTURE_WORDS
    assert len(monitor) == SHOT_SAMPLES and 0 <= align < CAPTURE_WORDS

    error = []
    for i in range(CAPTURE_WORDS):
        scaled = (monitor[i + align] * scale) >> 8
        error.append(saturate(drive_s[i] - scaled, 16))
    halved = [x >> 1 for x in drive_x]

    accumulators = []
    deltas = []
    taps = []
    for k, weight in enumerate(active):
        acc = sum(error[i] * halved[i - k] for i in range(k, CAPTURE_WORDS))
        assert -(1 << 40) <= acc < 1 << 40
        delta = (acc + (1 << (19 + mu))) >> (20 + mu)
        accumulators.append(acc)
        deltas.append(delta)
        taps.append(saturate(weight + delta, 12))

    lms_error = min((1 << 32) - 1, sum(abs(e) for e in error))
    return LmsResult(error, accumulators, deltas, taps, lms_error)


# monitor record timing

# ECO 1: the record starts from the light toggle's flip. A rising-edge and a falling-edge
# synchroniser both sample the toggle, and the first edge of either kind that sees the flip
# sets the record's phase. The record's first sample is that edge's sample C + 1 periods
# later, so the light-to-record delay spreads over the longer MON_CLK half cycle.
MON_PERIOD_NS = 20.0


def first_edge_after(time_ns, first_edge_ns, period_ns):
    steps = np.floor((time_ns - first_edge_ns) / period_ns) + 1
    return first_edge_ns + steps * period_ns


def record_start_ns(flip_ns, c, period_ns=MON_PERIOD_NS, high_ns=MON_PERIOD_NS / 2, rise_ns=0.0):
    """Time of the record's first sample for a flip at flip_ns; MON_CLK rises at rise_ns + k * period_ns
    and falls high_ns later. A flip exactly on an edge is taken by the next one."""
    rise = first_edge_after(flip_ns, rise_ns, period_ns)
    fall = first_edge_after(flip_ns, rise_ns + high_ns, period_ns)
    return min(rise, fall) + (c + 1) * period_ns


def alignment_gain(frequency_hz, spreads_ns):
    """Gain of a plant response averaged over independent uniform alignment spreads"""
    gain = 1.0
    for spread in spreads_ns:
        gain *= np.sinc(frequency_hz * spread * 1e-9)
    return float(gain)


# modulator and monitor plant

# raised-sine modulator, quadrature at mid-scale
VPI_CODES = 3072.0
MID_CODE = 2048.0

# photodiode, amplifier and ADC
SAMPLE_NS = 10.0
DELAY_SAMPLES = 6
TAU_NS = 5.0
SAMPLE_PHASE = 0.5
ADC_DARK = 64.0
ADC_SPAN = 3800.0


def inverse_transfer(s):
    light = s / 65536.0
    code = MID_CODE + VPI_CODES / np.pi * np.arcsin(2.0 * light - 1.0)
    return 16.0 * code


def build_lintab():
    ends = [int(np.floor(inverse_transfer(128 * j) + 0.5)) for j in range(TABLE_ENTRIES + 1)]
    return [pack_table_entry(ends[j], ends[j + 1] - ends[j]) for j in range(TABLE_ENTRIES)]


class Plant:
    def __init__(self, bias_error=0.0, delay=DELAY_SAMPLES, tau_ns=TAU_NS, noise=0.0, seed=1):
        self.bias_error = bias_error
        self.decay = np.exp(-SAMPLE_NS / tau_ns)
        self.sample_decay = np.exp(-SAMPLE_PHASE * SAMPLE_NS / tau_ns)
        self.noise = noise
        self.rng = np.random.default_rng(seed)
        rest = float(self.transfer(IDLE_LANE_CODE))
        self.line = deque([rest] * delay)
        self.state = rest

    def transfer(self, code):
        phase = np.pi / 2 + np.pi * (np.asarray(code, dtype=float) - MID_CODE + self.bias_error) / VPI_CODES
        return (1.0 - np.cos(phase)) / 2.0

    def run(self, codes):
        light = self.transfer(codes)
        sampled = np.empty(len(light))

        # each ADC sample falls SAMPLE_PHASE into a held DAC sample, after the optical delay
        for n, level in enumerate(light):
            self.line.append(float(level))
            held = self.line.popleft()
            sampled[n] = held + (self.state - held) * self.sample_decay
            self.state = held + (self.state - held) * self.decay

        adc = ADC_DARK + ADC_SPAN * sampled
        if self.noise:
            adc = adc + self.rng.normal(0.0, self.noise, len(adc))
        return np.clip(np.floor(adc + 0.5), 0, 4095).astype(int)

    def run_pairs(self, codes):
        return self.run(codes).reshape(-1, 2)


def shot_cycle(datapath, plant, bank, idle_samples):
    shot = datapath.shot(bank)
    idle = datapath.idle(idle_samples)
    monitor = plant.run(shot.code + idle.code).tolist()
    windows = datapath.tracker.record(monitor, bank)
    return shot, monitor, windows
