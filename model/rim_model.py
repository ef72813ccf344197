import math
from dataclasses import dataclass, replace

# SIZES
NUM_RB = 96
RB_SIZE = 12
RBS = 273
SUBCARRIERS = RBS * RB_SIZE
BAND_START_MAX = RBS - NUM_RB
MAX_ANTENNAS = 8
MACROS = NUM_RB // 32
MACRO_WORDS = 256
PHASE_MASK = (1 << 24) - 1
SEED_OFFSET = 1600
RESIDUAL_MAX = (1 << 24) - 1
COUNT_MAX = 255
SEQUENCE_MASK = (1 << 31) - 1
MEAN_RBS = 64
MEAN_SHIFT = 6
ERROR_SUM_BITS = 18
ERROR_SUM_SHIFT = 7


# FIXED POINT

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def round14(value):
    return (value + (1 << 13)) >> 14


def amag(i, q):
    i = abs(i)
    q = abs(q)
    return max(i, q) + (min(i, q) >> 1)


def norm(i, q):
    shift = 0
    while not (-512 <= i >> shift <= 511 and -512 <= q >> shift <= 511):
        shift += 1
    return i >> shift, q >> shift


def conj_multiply(left, right):
    return (left[0] * right[0] + left[1] * right[1],
            left[1] * right[0] - left[0] * right[1])


def unpack_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


# SINE TABLE

SINE_TABLE = tuple(math.floor(16384 * math.sin(math.pi * i / 512) + 0.5)
                   for i in range(257))


def cos_sin(phase):
    index = (phase >> 14) & 0x3FF
    quadrant = index >> 8
    near = SINE_TABLE[index & 0xFF]
    far = SINE_TABLE[256 - (index & 0xFF)]
    if quadrant == 0:
        return far, near
    if quadrant == 1:
        return -near, far
    if quadrant == 2:
        return -far, -near
    return near, -far


# ROTATORS AND QPSK

def rotate_forward(xi, xq, c, s):
    return sat16(round14(xi * c - xq * s)), sat16(round14(xi * s + xq * c))


def rotate_inverse(ci, cq, c, s):
    return sat16(round14(ci * c + cq * s)), sat16(round14(cq * c - ci * s))


def qpsk_derotate(yi, yq, a, b):
    return a * yi + b * yq, a * yq - b * yi


def qpsk_rebuild(wi, wq, a, b):
    return a * wi - b * wq, a * wq + b * wi


# GOLD SEQUENCE

def c_init(slot, symbol, nid):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * nid + 1) + 2 * nid) % (1 << 31)


def step_x1(state, count):
    for _ in range(count):
        new = (state ^ (state >> 3)) & 1
        state = (state >> 1) | (new << 30)
    return state


def step_x2(state, count):
    for _ in range(count):
        new = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
        state = (state >> 1) | (new << 30)
    return state


def seed_states(slot, symbol, nid, band_start):
    steps = SEED_OFFSET + 24 * band_start
    return step_x1(1, steps), step_x2(c_init(slot, symbol, nid), steps)


class SequenceGenerator:
    def __init__(self):
        self.x1 = 0
        self.x2 = 0

    def load(self, x1, x2):
        self.x1 = x1 & SEQUENCE_MASK
        self.x2 = x2 & SEQUENCE_MASK

    def next_signs(self):
        c0 = (self.x1 ^ self.x2) & 1
        c1 = ((self.x1 ^ self.x2) >> 1) & 1
        self.x1 = step_x1(self.x1, 2)
        self.x2 = step_x2(self.x2, 2)
        return 1 - 2 * c0, 1 - 2 * c1


# ESTIMATE WORD

def pack_word(ci, cq, residual, count):
    return ((count & 0xFF) << 56) | ((residual & RESIDUAL_MAX) << 32) \
        | ((cq & 0xFFFF) << 16) | (ci & 0xFFFF)


def unpack_word(word):
    return (signed(word, 16), signed(word >> 16, 16),
            (word >> 32) & RESIDUAL_MAX, (word >> 56) & 0xFF)


def channel_sample(rb_sum):
    return sat16((85 * rb_sum + 1024) >> 11)


def residual_sample(residual_sum):
    return min((85 * residual_sum + (1 << 17)) >> 18, RESIDUAL_MAX)


def write_back(word, sum_i, sum_q, residual_sum, mu):
    ci, cq, residual, count = unpack_word(word)
    step = min(count, mu)
    ci += (channel_sample(sum_i) - ci) >> step
    cq += (channel_sample(sum_q) - cq) >> step
    residual += (residual_sample(residual_sum) - residual) >> step
    return pack_word(ci, cq, residual, min(count + 1, COUNT_MAX))


class EstimateStore:
    def __init__(self):
        self.macros = [[0] * MACRO_WORDS for _ in range(MACROS)]

    @staticmethod
    def location(antenna, rb):
        return rb // 32, 32 * antenna + rb % 32

    def read(self, antenna, rb):
        macro, address = self.location(antenna, rb)
        return self.macros[macro][address]

    def write(self, antenna, rb, word):
        macro, address = self.location(antenna, rb)
        self.macros[macro][address] = word

    def clear(self):
        for macro in self.macros:
            macro[:] = [0] * MACRO_WORDS


# DELAY LOOP

def discriminator(f_now, f_previous):
    pi, pq = norm(*conj_multiply(f_now, f_previous))
    if pi >= 0:
        return pq
    return 511 if pq >= 0 else -512


def slope_correction(error, gain):
    return (1024 * error) >> gain


def signed_slope(slope):
    return signed(slope, 24)


def mean_slope(rb_slopes):
    first = NUM_RB - MEAN_RBS
    base = rb_slopes[first]
    spread = sum(signed_slope(slope - base) for slope in rb_slopes[first:NUM_RB])
    return (base + (spread >> MEAN_SHIFT)) & PHASE_MASK


def tracked_slope(slope, error_sum, gain):
    return (slope - ((1024 * error_sum) >> (gain + ERROR_SUM_SHIFT))) & PHASE_MASK


def stored_power(ci, cq):
    return ci * ci + cq * cq


def power_test(ci, cq, residual, count):
    return count >= 1 and stored_power(ci, cq) > 128 * residual


# CONFIGURATION AND CONTEXT

@dataclass
class Config:
    enable: int = 0
    band: int = 0
    antennas: int = 7
    smooth: int = 3
    loop: int = 0x00010502
    delay: int = 0
    scramble: int = 0
    symmask: int = 0x0003
    symlen: int = 35677


@dataclass
class Context:
    valid: bool
    symbol: int
    enable: int
    band_start: int
    num_ant: int
    mu: int
    gain_acq: int
    gain_trk: int
    track_en: int
    delay: int
    flush_seq: int
    x1: int
    x2: int


def applied_band_start(band):
    return min(band & 0xFF, BAND_START_MAX)


def symbol_context(config, partition, slot, symbol, flush_seq):
    band_start = applied_band_start(config.band)
    x1, x2 = seed_states(slot, symbol, config.scramble & 0xFFFF, band_start)
    return Context(
        valid=True,
        symbol=symbol,
        enable=(config.enable >> partition) & (config.symmask >> symbol) & 1,
        band_start=band_start,
        num_ant=config.antennas & 7,
        mu=config.smooth & 0xF,
        gain_acq=config.loop & 0xF,
        gain_trk=(config.loop >> 8) & 0xF,
        track_en=(config.loop >> 16) & 1,
        delay=config.delay & PHASE_MASK,
        flush_seq=flush_seq & 0xF,
        x1=x1,
        x2=x2)


class TopConfiguration:
    def __init__(self):
        self.reset()

    def reset(self):
        self.applied = Config()
        self.loaded = False
        self.flush_seq = 0

    def load(self, config, flush=False):
        # A new band start or NID makes the load a flush, as does the first load
        # after a core reset, because stored channels belong to one of each.
        changed = ((config.band & 0xFF) != (self.applied.band & 0xFF)
                   or (config.scramble & 0xFFFF) != (self.applied.scramble & 0xFFFF))
        if flush or changed or not self.loaded:
            self.flush_seq = (self.flush_seq + 1) & 0xF
        self.applied = replace(config)
        self.loaded = True

    def context(self, partition, slot, symbol):
        return symbol_context(self.applied, partition, slot, symbol, self.flush_seq)


# PARTITION

IDLE, IN_SYMBOL, RESYNC = range(3)


@dataclass
class AntennaSymbolRecord:
    antenna: int
    completed: bool
    acquisition: bool
    start_slope: int
    saved_slope: int
    rb_slopes: list
    qualified: list
    errors: list
    error_sum: int


class Partition:
    def __init__(self):
        self.store = EstimateStore()
        self.sequence = SequenceGenerator()
        self.reset()

    # resets and flush

    def reset(self):
        self.store.clear()
        self.saved_slopes = [0] * MAX_ANTENNAS
        self.acquisition = [True] * MAX_ANTENNAS
        self.flush_seq = 0
        self.state = IDLE
        self.context = None
        self.events = []
        self.records = []

    def flush(self, context):
        self.store.clear()
        self.saved_slopes = [context.delay] * MAX_ANTENNAS
        self.acquisition = [True] * MAX_ANTENNAS
        self.flush_seq = context.flush_seq

    def idle_cycle(self, context):
        if self.state != IN_SYMBOL and context is not None and context.valid \
                and context.flush_seq != self.flush_seq:
            self.flush(context)

    # stream

    def beat(self, data, last, user, context):
        if user & 1:
            if self.state == IN_SYMBOL:
                self._framing_event()
            self._start_symbol((user >> 1) & 0xF, context)
        elif self.state != IN_SYMBOL:
            if self.state == IDLE:
                self.events.append("frame_err")
                self.state = RESYNC
            return data

        subcarrier = self.subcarrier
        if last != (subcarrier == SUBCARRIERS - 1):
            self._framing_event()
            self.state = RESYNC
            return data

        output = data
        if self.cancel and self.band_first <= subcarrier < self.band_end:
            output = self._band_beat(data, subcarrier - self.band_first)

        if last:
            self._close_antenna_symbol(completed=True)
            self.antenna += 1
            if self.antenna > self.num_ant:
                self.state = IDLE
            else:
                self._open_antenna_symbol()
        else:
            self.subcarrier += 1
        return output

    def _framing_event(self):
        self.events.append("frame_err")
        if self.state == IN_SYMBOL:
            self._close_antenna_symbol(completed=False)

    def _start_symbol(self, symbol, context):
        hit = context is not None and context.valid and context.symbol == symbol
        if not hit:
            self.events.append("ctx_miss")
        self.context = replace(context) if context is not None else None
        self.hit = hit
        self.num_ant = context.num_ant if context is not None else 0
        self.antenna = 0
        self.state = IN_SYMBOL
        self._open_antenna_symbol()

    def _open_antenna_symbol(self):
        context = self.context
        self.subcarrier = 0
        self.cancel = bool(self.hit and context.enable)
        if not self.cancel:
            return
        self.band_first = RB_SIZE * context.band_start
        self.band_end = self.band_first + RB_SIZE * NUM_RB
        self.in_acquisition = self.acquisition[self.antenna]
        start = self.saved_slopes[self.antenna]
        self.rb_slopes = [start, start]
        self.qualified = []
        self.errors = []
        self.error_sum = 0

    def _close_antenna_symbol(self, completed):
        if not self.cancel:
            return
        antenna = self.antenna
        if completed:
            if self.in_acquisition:
                saved = mean_slope(self.rb_slopes)
            else:
                saved = tracked_slope(self.rb_slopes[0], self.error_sum, self.context.gain_trk)
            self.saved_slopes[antenna] = saved
            self.acquisition[antenna] = False
        self.records.append(AntennaSymbolRecord(
            antenna, completed, self.in_acquisition, self.rb_slopes[0],
            self.saved_slopes[antenna],
            list(self.rb_slopes), list(self.qualified), list(self.errors), self.error_sum))
        self.cancel = False

    # datapath of one band beat

    def _band_beat(self, data, k):
        rb, beat_in_rb = divmod(k, RB_SIZE)

        # phase and sequence
        if k == 0:
            self.phase = 0
            self.sequence.load(self.context.x1, self.context.x2)
        else:
            self.phase = (self.phase + self.rb_slopes[rb]) & PHASE_MASK
        c, s = cos_sin(self.phase)
        a, b = self.sequence.next_signs()

        # estimate read at the first beat of the RB
        if beat_in_rb == 0:
            self.current_word = self.store.read(self.antenna, rb)
            self.current = unpack_word(self.current_word)
            self.sum_i = 0
            self.sum_q = 0
            self.sum_mag = 0
            self.sum_residual = 0
        ci, cq = self.current[0], self.current[1]

        # rotator 1, QPSK and correlator
        xi, xq = unpack_sample(data)
        yi, yq = rotate_forward(xi, xq, c, s)
        zi, zq = qpsk_derotate(yi, yq, a, b)
        self.sum_i += zi
        self.sum_q += zq
        self.sum_mag += amag(zi, zq)

        # rotator 2 and subtract
        wi, wq = rotate_inverse(ci, cq, c, s)
        ri, rq = qpsk_rebuild(wi, wq, a, b)
        oi = sat16(xi - ri)
        oq = sat16(xq - rq)
        self.sum_residual += oi * oi + oq * oq

        if beat_in_rb == RB_SIZE - 1:
            self._close_rb(rb)
        return pack_sample(oi, oq)

    def _close_rb(self, rb):
        ci, cq, residual, count = self.current
        rb_sum = (self.sum_i, self.sum_q)

        # qualification and discriminator input
        if self.in_acquisition:
            qualified = 2 * amag(*rb_sum) > self.sum_mag
            estimate = norm(*rb_sum)
        else:
            qualified = power_test(ci, cq, residual, count)
            estimate = conj_multiply(norm(*rb_sum), norm(ci, cq))
        folded = norm(*estimate)

        # error of the pair
        error = None
        if rb >= 1 and self.context.track_en and qualified and self.qualified[-1]:
            error = discriminator(folded, self.folded_previous)
        self.errors.append(error)
        self.folded_previous = folded

        # slope for RB rb + 2, or the error sum
        slope = self.rb_slopes[rb + 1]
        if error is not None and self.in_acquisition:
            slope = (slope - slope_correction(error, self.context.gain_acq)) & PHASE_MASK
        elif error is not None:
            self.error_sum = signed(self.error_sum + 2 * error + 1, ERROR_SUM_BITS)
        self.rb_slopes.append(slope)
        self.qualified.append(qualified)

        # write-back
        if not self.in_acquisition:
            word = write_back(self.current_word, self.sum_i,
                              self.sum_q, self.sum_residual, self.context.mu)
            self.store.write(self.antenna, rb, word)

    # helpers for tests and case generation

    def stored_word(self, antenna, rb):
        return self.store.read(antenna, rb)


def run_symbol(partition, context, user_symbol, beats):
    partition.idle_cycle(context)
    outputs = []
    for index, data in enumerate(beats):
        user = ((user_symbol & 0xF) << 1) | (1 if index == 0 else 0)
        last = index % SUBCARRIERS == SUBCARRIERS - 1
        outputs.append(partition.beat(data, last, user, context))
    return outputs
