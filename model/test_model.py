import math

import pytest

import rim_model as rim


# REFERENCE IMPLEMENTATIONS

def gold_bits(cinit, length):
    x1 = [1] + [0] * (length + 30)
    x2 = [(cinit >> n) & 1 for n in range(31)] + [0] * length
    for n in range(length):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n] + x2[n]) % 2 for n in range(length)]


def polynomial_power(exponent, modulus):
    result, base = 1, 2
    while exponent:
        if exponent & 1:
            result = polynomial_multiply(result, base, modulus)
        base = polynomial_multiply(base, base, modulus)
        exponent >>= 1
    return result


def polynomial_multiply(left, right, modulus):
    product = 0
    while right:
        if right & 1:
            product ^= left
        right >>= 1
        left <<= 1
        if left >> 31 & 1:
            left ^= modulus
    return product


def jumped_state(initial, steps, modulus):
    # x(n) is the parity of (x^n mod p) against the initial state, so a state
    # stepped by any count comes from 31 polynomial powers
    state = 0
    for bit in range(31):
        coefficients = polynomial_power(steps + bit, modulus)
        state |= (bin(coefficients & initial).count("1") & 1) << bit
    return state


X1_POLYNOMIAL = (1 << 31) | (1 << 3) | 1
X2_POLYNOMIAL = (1 << 31) | (1 << 3) | (1 << 2) | (1 << 1) | 1


# SINE TABLE

def check_sine_table(table):
    assert len(table) == 257
    assert table[0] == 0 and table[128] == 11585 and table[256] == 16384
    assert all(a <= b for a, b in zip(table, table[1:]))
    for i, value in enumerate(table):
        assert abs(value - 16384 * math.sin(math.pi * i / 512)) <= 0.5


def check_folding(cos_sin):
    quarter = 1 << 22
    for index in range(1024):
        phase = index << 14
        c, s = cos_sin(phase)
        assert abs(c - 16384 * math.cos(2 * math.pi * index / 1024)) <= 0.5
        assert abs(s - 16384 * math.sin(2 * math.pi * index / 1024)) <= 0.5
        assert cos_sin((phase + quarter) & rim.PHASE_MASK) == (-s, c)
        assert cos_sin((-phase) & rim.PHASE_MASK) == (c, -s)
        assert cos_sin(phase | 0x3FFF) == (c, s)


def test_sine_table():
    check_sine_table(rim.SINE_TABLE)


def test_sine_table_rejects_truncated_entries():
    with pytest.raises(AssertionError):
        check_sine_table([math.floor(16384 * math.sin(math.pi * i / 512)) for i in range(257)])


def test_quarter_wave_folding():
    check_folding(rim.cos_sin)


def test_folding_rejects_swapped_quadrant():
    def swapped(phase):
        c, s = rim.cos_sin(phase)
        return (s, c) if (phase >> 22) & 3 == 1 else (c, s)
    with pytest.raises(AssertionError):
        check_folding(swapped)


# ROUNDING AND ROTATORS

def test_round14_and_sat16():
    assert [rim.round14(v) for v in (8191, 8192, -8192, -8193, 3 << 14)] == [0, 1, 0, -1, 3]
    assert rim.sat16(40000) == 32767 and rim.sat16(-40000) == -32768
    assert rim.rotate_forward(100, 0, 11585, 11585) == (71, 71)
    assert rim.rotate_forward(32767, 32767, 11585, 11585) == (0, 32767)
    assert rim.rotate_inverse(100, 0, 11585, 11585) == (71, -71)
    assert rim.qpsk_derotate(-32768, -32768, -1, -1) == (65536, 0)
    assert rim.qpsk_rebuild(-32768, -32768, -1, 1) == (65536, 0)
    assert rim.signed(65536, 18) == 65536


# GOLD SEQUENCE

@pytest.mark.parametrize("slot, symbol, nid, expected", [
    (0, 0, 0, 131072),
    (1, 2, 5, 24510474),
    (0, 13, 1, (1 << 17) * 14 * 3 + 2),
    (19, 13, 65535, ((1 << 17) * 280 * 131071 + 131070) % (1 << 31)),
])
def test_c_init(slot, symbol, nid, expected):
    assert rim.c_init(slot, symbol, nid) == expected


def test_c_init_rejects_symbol_without_offset():
    def without_offset(slot, symbol, nid):
        return ((1 << 17) * (14 * slot + symbol) * (2 * nid + 1) + 2 * nid) % (1 << 31)
    with pytest.raises(AssertionError):
        assert without_offset(1, 2, 5) == 24510474


def check_seed_states(seed_states, slot, symbol, nid, start):
    steps = 1600 + 24 * start
    x1, x2 = seed_states(slot, symbol, nid, start)
    cinit = rim.c_init(slot, symbol, nid)
    assert x1 == jumped_state(1, steps, X1_POLYNOMIAL)
    assert x2 == jumped_state(cinit, steps, X2_POLYNOMIAL)
    sequence = rim.SequenceGenerator()
    sequence.load(x1, x2)
    bits = gold_bits(cinit, steps + 64)[steps:]
    for pair in range(32):
        a, b = sequence.next_signs()
        assert (a, b) == (1 - 2 * bits[2 * pair], 1 - 2 * bits[2 * pair + 1])


@pytest.mark.parametrize("slot, symbol, nid, start", [
    (0, 0, 0, 0), (0, 1, 421, 40), (3, 7, 1001, 100), (19, 13, 65535, 177),
])
def test_seed_states_against_bit_serial_sequence(slot, symbol, nid, start):
    check_seed_states(rim.seed_states, slot, symbol, nid, start)


def test_seed_check_rejects_short_stepping():
    def short(slot, symbol, nid, start):
        return rim.seed_states(slot, symbol, nid, start - 1)
    with pytest.raises(AssertionError):
        check_seed_states(short, 0, 1, 421, 40)


def test_known_answer_x1_start():
    # x1(31) = x1(3) + x1(0) = 1, and x1(34) = x1(6) + x1(3) = 0
    assert rim.step_x1(1, 1) == 1 << 30
    assert rim.step_x1(1, 4) >> 27 == 0b0001
    assert rim.step_x1(1, 31) == jumped_state(1, 31, X1_POLYNOMIAL)


def check_load_flushes(top_class):
    top = top_class()
    config = rim.Config(enable=1, band=200, scramble=421, delay=100)
    flushes = []
    for load in (config,
                 rim.replace(config, delay=200, loop=0x00010402, smooth=2, enable=3),
                 rim.replace(config, band=230),
                 rim.replace(config, band=176),
                 rim.replace(config, band=176, scramble=422),
                 rim.replace(config, band=176, scramble=422 + (1 << 16)),
                 rim.replace(config, band=176, scramble=422)):
        before = top.flush_seq
        top.load(load)
        flushes.append(top.flush_seq != before)
    assert flushes == [True, False, True, True, True, False, False]
    top.load(top.applied, flush=True)
    assert top.context(0, 0, 1).flush_seq == 5
    top.reset()
    top.load(rim.Config())
    assert top.flush_seq == 1


def test_load_flushes_on_band_or_nid_change():
    check_load_flushes(rim.TopConfiguration)


def test_load_flush_check_rejects_clamped_band():
    class Clamped(rim.TopConfiguration):
        def load(self, config, flush=False):
            changed = (rim.applied_band_start(config.band) != rim.applied_band_start(self.applied.band)
                       or (config.scramble & 0xFFFF) != (self.applied.scramble & 0xFFFF))
            if flush or changed or not self.loaded:
                self.flush_seq = (self.flush_seq + 1) & 0xF
            self.applied = config
            self.loaded = True
    with pytest.raises(AssertionError):
        check_load_flushes(Clamped)


def test_context_fields():
    config = rim.Config(enable=0b0100, band=230, antennas=1, smooth=2, loop=0x00010403,
                        delay=0x123456, scramble=9, symmask=0b0101)
    context = rim.symbol_context(config, 2, 0, 2, 5)
    assert context.band_start == 177
    assert context.enable == 1
    assert rim.symbol_context(config, 2, 0, 1, 5).enable == 0
    assert rim.symbol_context(config, 1, 0, 2, 5).enable == 0
    assert (context.mu, context.gain_acq, context.gain_trk, context.track_en) == (2, 3, 4, 1)


# WRITE-BACK ARITHMETIC

def check_channel_scale(numerator):
    assert abs(numerator * 24 / 2048 - 1) < 0.005
    for rb_sum in range(-(1 << 20), 1 << 20, 4099):
        sample = rim.sat16((numerator * rb_sum + 1024) >> 11)
        if abs(rb_sum / 24) < 32000:
            assert abs(sample - rb_sum / 24) <= 0.005 * abs(rb_sum / 24) + 1


def test_channel_scale():
    check_channel_scale(85)
    assert rim.channel_sample(24 * 1000) == round(85 * 24 * 1000 / 2048)


def test_channel_scale_rejects_one_twelfth():
    with pytest.raises(AssertionError):
        check_channel_scale(170)


def check_residual_field(residual_sample):
    full_scale = 12 * 2 * 32768 ** 2
    assert residual_sample(full_scale) == 8355840
    assert residual_sample(12 * 256 * 1000) == 996
    assert residual_sample((1 << 36)) == rim.RESIDUAL_MAX
    assert residual_sample((1 << 40)) <= rim.RESIDUAL_MAX


def test_residual_field():
    check_residual_field(rim.residual_sample)


def test_residual_field_rejects_missing_clamp():
    with pytest.raises(AssertionError):
        check_residual_field(lambda total: (85 * total + (1 << 17)) >> 18)


def test_word_layout_and_store_address():
    word = rim.pack_word(-1, 2, 3, 4)
    assert word == 0x04_000003_0002_FFFF
    assert rim.unpack_word(word) == (-1, 2, 3, 4)
    assert rim.EstimateStore.location(3, 70) == (2, 102)
    assert rim.EstimateStore.location(7, 31) == (0, 255)


def test_smoothing_steps():
    word = rim.write_back(0, 24 * 800, -24 * 400, 12 * 256 * 100, 3)
    assert rim.unpack_word(word) == (797, -398, 100, 1)
    word = rim.write_back(rim.pack_word(800, 0, 0, 1), 0, 0, 0, 3)
    assert rim.unpack_word(word) == (400, 0, 0, 2)
    word = rim.write_back(rim.pack_word(800, 0, 0, 200), 0, 0, 0, 3)
    assert rim.unpack_word(word) == (700, 0, 0, 201)
    word = rim.write_back(rim.pack_word(-800, 0, 0, 255), 0, 0, 0, 2)
    assert rim.unpack_word(word) == (-600, 0, 0, 255)


# POWER TEST

def check_power_test(power_test):
    # 1,000,000 against 128 R of 999,936 and 1,000,064, equal powers, and a word never written
    assert power_test(1000, 0, 7812, 1)
    assert not power_test(1000, 0, 7813, 1)
    assert not power_test(16, 0, 2, 3)
    assert not power_test(8, 0, 0, 0)
    assert power_test(-600, -800, 7812, 255)


def test_power_test():
    check_power_test(rim.power_test)


def test_power_check_rejects_test_at_or_above():
    def at_or_above(ci, cq, residual, count):
        return count >= 1 and rim.stored_power(ci, cq) >= 128 * residual

    with pytest.raises(AssertionError):
        check_power_test(at_or_above)


# DELAY LOOP ARITHMETIC

def test_norm():
    assert rim.norm(511, -512) == (511, -512)
    assert rim.norm(512, 0) == (256, 0)
    assert rim.norm(-513, 3) == (-257, 1)
    assert rim.norm(100000, -7) == (390, -1)


def test_discriminator_sign_and_limits():
    assert rim.discriminator((400, 40), (400, 0)) > 0
    assert rim.discriminator((400, -40), (400, 0)) < 0
    assert rim.discriminator((-400, 1), (400, 0)) == 511
    assert rim.discriminator((-400, -1), (400, 0)) == -512
    assert rim.slope_correction(-3, 5) == -96
    assert rim.slope_correction(1, 12) == 0
    assert rim.slope_correction(-1, 12) == -1


def unwrapped_slopes(first, steps, noise):
    # RBs before the mean window and the two pending slopes get unrelated values
    slopes = [(first * 7 + 12345 * rb) & rim.PHASE_MASK for rb in range(rim.NUM_RB - 64)]
    value = first
    for rb in range(64):
        slopes.append(value & rim.PHASE_MASK)
        value += steps + noise[rb % len(noise)]
    slopes += [0x800000, 0x7FFFFF]
    return slopes


def check_mean_slope(mean_slope):
    cases = [
        (1000, 0, [0]),
        (1000, 3, [0, -7, 5]),
        ((1 << 23) - 200, 9, [0, 1, -3]),
        (-(1 << 23) + 50, -4, [2, -1]),
        (-10, 1, [0, -1, 0, -2]),
        (0, -1, [0]),
    ]
    for first, steps, noise in cases:
        slopes = unwrapped_slopes(first, steps, noise)
        unwrapped = [first]
        for rb in range(63):
            unwrapped.append(unwrapped[-1] + steps + noise[rb % len(noise)])
        expected = math.floor(sum(unwrapped) / 64) & rim.PHASE_MASK
        assert mean_slope(slopes) == expected


def test_mean_slope():
    check_mean_slope(rim.mean_slope)


@pytest.mark.parametrize("broken", [
    lambda slopes: slopes[rim.NUM_RB + 1],
    lambda slopes: (sum(slopes[rim.NUM_RB - 64:rim.NUM_RB]) >> 6) & rim.PHASE_MASK,
    lambda slopes: (sum(slopes[rim.NUM_RB - 64:rim.NUM_RB]) // 64 + 1) & rim.PHASE_MASK,
])
def test_mean_slope_check_rejects_other_rules(broken):
    with pytest.raises(AssertionError):
        check_mean_slope(broken)


def check_tracked_slope(tracked_slope):
    for slope, error_sum, gain in [(5000, -36, 5), (5000, 36, 5), (5000, 1, 5), (5000, -1, 5),
                                   (rim.PHASE_MASK - 3, -300, 4), (10, 48640, 0),
                                   (10, -48640, 15), (0x800000, 700, 2)]:
        expected = (slope - math.floor(1024 * error_sum / 2 ** (gain + 7))) & rim.PHASE_MASK
        assert tracked_slope(slope, error_sum, gain) == expected
    assert tracked_slope(5000, -36, 5) == 5009


def test_tracked_slope():
    check_tracked_slope(rim.tracked_slope)


def test_tracked_slope_check_rejects_missing_sum_shift():
    with pytest.raises(AssertionError):
        check_tracked_slope(lambda slope, error_sum, gain:
                            (slope - ((1024 * error_sum) >> gain)) & rim.PHASE_MASK)


# PARTITION

def tone_symbol(slot, symbol, nid, band_start, rb, channel, slope_index):
    steps = 1600 + 24 * band_start
    bits = gold_bits(rim.c_init(slot, symbol, nid), steps + 2 * rim.RB_SIZE * rim.NUM_RB)[steps:]
    beats = [0] * rim.SUBCARRIERS
    wanted = []
    for k in range(rim.RB_SIZE * rb, rim.RB_SIZE * (rb + 1)):
        q = complex(1 - 2 * bits[2 * k], 1 - 2 * bits[2 * k + 1])
        value = channel * q / math.sqrt(2) * complex(math.cos(2 * math.pi * slope_index * k / 1024),
                                                    -math.sin(2 * math.pi * slope_index * k / 1024))
        i, q = round(value.real), round(value.imag)
        beats[rim.RB_SIZE * band_start + k] = rim.pack_sample(i, q)
        wanted.append(complex(i, q))
    return beats, wanted


def cancel_single_rb(band_start=30, rb=10, slope_index=5):
    config = rim.Config(enable=1, band=band_start, antennas=0, smooth=3, loop=0x00000502,
                        delay=slope_index << 14, scramble=77, symmask=0x3FFF)
    partition = rim.Partition()
    for symbol in range(3):
        context = rim.symbol_context(config, 0, 0, symbol, 1)
        beats, wanted = tone_symbol(0, symbol, 77, band_start, rb, complex(3000, -1800), slope_index)
        outputs = rim.run_symbol(partition, context, symbol, beats)
    first = rim.RB_SIZE * (band_start + rb)
    residual = [complex(*rim.unpack_sample(word)) for word in outputs[first:first + rim.RB_SIZE]]
    return residual, wanted, partition


def check_unit_gain(residual, wanted):
    # 85/2048 is 0.39% below 1/24, so exactly that share of the input is left
    for out, x in zip(residual, wanted):
        assert abs(out - x * 8 / 2048) <= 2.5


def test_unit_gain_reconstruction():
    residual, wanted, partition = cancel_single_rb()
    check_unit_gain(residual, wanted)
    power = sum(abs(x) ** 2 for x in wanted)
    assert 10 * math.log10(sum(abs(r) ** 2 for r in residual) / power) < -40
    assert rim.unpack_word(partition.stored_word(0, 10))[3] == 2
    assert partition.stored_word(0, 11) == rim.pack_word(0, 0, 0, 2)


def test_unit_gain_rejects_gain_of_two(monkeypatch):
    original = rim.write_back

    def doubled(word, sum_i, sum_q, residual_sum, mu):
        return original(word, 2 * sum_i, 2 * sum_q, residual_sum, mu)

    monkeypatch.setattr(rim, "write_back", doubled)
    residual, wanted, _ = cancel_single_rb()
    with pytest.raises(AssertionError):
        check_unit_gain(residual, wanted)


def test_acquisition_then_tracking_per_antenna():
    config = rim.Config(enable=1, band=0, antennas=1, smooth=3, loop=0x00010502,
                        delay=1234, scramble=5, symmask=0b110)
    partition = rim.Partition()
    silence = [rim.pack_sample(100, -100)] * (2 * rim.SUBCARRIERS)
    for symbol in range(3):
        context = rim.symbol_context(config, 0, 0, symbol, 1)
        rim.run_symbol(partition, context, symbol, silence)
        if symbol == 0:
            assert partition.acquisition[:2] == [True, True]
            assert partition.saved_slopes[:2] == [1234, 1234]
        if symbol == 1:
            assert partition.acquisition[:3] == [False, False, True]
            assert all(partition.stored_word(0, rb) == 0 for rb in range(rim.NUM_RB))
    assert rim.unpack_word(partition.stored_word(1, 95))[3] == 1
    assert [r.acquisition for r in partition.records] == [True, True, False, False]


def test_update_takes_effect_two_rbs_later():
    config = rim.Config(enable=1, band=0, antennas=0, loop=0x00010501, delay=0,
                        scramble=3, symmask=1)
    partition = rim.Partition()
    context = rim.symbol_context(config, 0, 0, 0, 1)
    beats, _ = tone_symbol(0, 0, 3, 0, 0, complex(2000, 0), 0)
    ramp = []
    for rb in range(rim.NUM_RB):
        rb_beats, _ = tone_symbol(0, 0, 3, 0, rb, complex(2000, 0), 8)
        ramp.append(rb_beats[rim.RB_SIZE * rb:rim.RB_SIZE * (rb + 1)])
    beats = sum(ramp, []) + beats[rim.RB_SIZE * rim.NUM_RB:]
    rim.run_symbol(partition, context, 0, beats)
    slopes = partition.records[0].rb_slopes
    assert slopes[0] == slopes[1] == slopes[2] == 0
    assert slopes[3] != 0
    assert len(slopes) == rim.NUM_RB + 2
    assert partition.saved_slopes[0] == rim.mean_slope(slopes)


def band_ramp_symbol(slot, symbol, nid, band_start, channel, slope):
    # The channel's phase wanders from RB to RB, as a delay spread makes it do
    steps = 1600 + 24 * band_start
    bits = gold_bits(rim.c_init(slot, symbol, nid), steps + 2 * rim.RB_SIZE * rim.NUM_RB)[steps:]
    beats = [0] * rim.SUBCARRIERS
    for k in range(rim.RB_SIZE * rim.NUM_RB):
        q = complex(1 - 2 * bits[2 * k], 1 - 2 * bits[2 * k + 1])
        turns = slope * k / (1 << 24) + 0.05 * math.sin(math.pi * (k // rim.RB_SIZE) / 16)
        value = channel * q / math.sqrt(2) * complex(math.cos(2 * math.pi * turns),
                                                    -math.sin(2 * math.pi * turns))
        beats[rim.RB_SIZE * band_start + k] = rim.pack_sample(round(value.real), round(value.imag))
    return beats


def run_ramp_symbols(slopes, loop=0x00010502, band_start=20):
    config = rim.Config(enable=1, band=band_start, antennas=0, loop=loop, delay=slopes[0],
                        scramble=9, symmask=0x3FFF)
    top = rim.TopConfiguration()
    top.load(config)
    partition = rim.Partition()
    for symbol, slope in enumerate(slopes):
        beats = band_ramp_symbol(0, symbol, 9, band_start, complex(2500, 1200), slope)
        rim.run_symbol(partition, top.context(0, 0, symbol), symbol, beats)
    return partition


def check_acquisition_record(record):
    slopes = record.rb_slopes
    window = slopes[rim.NUM_RB - 64:rim.NUM_RB]
    offsets = [rim.signed_slope(slope - window[0]) for slope in window]
    assert record.acquisition and record.completed
    assert record.saved_slope == (window[0] + math.floor(sum(offsets) / 64)) & rim.PHASE_MASK
    assert any(error is not None for error in record.errors)
    assert record.error_sum == 0


def test_acquisition_saves_mean_slope():
    partition = run_ramp_symbols([0x30000 - 3000])
    record = partition.records[0]
    window = [rim.signed_slope(slope - 0x30000) for slope in record.rb_slopes[rim.NUM_RB - 64:rim.NUM_RB]]
    check_acquisition_record(record)
    assert abs(rim.signed_slope(record.saved_slope - 0x30000)) < (max(window) - min(window)) / 4


def test_acquisition_check_rejects_last_slope():
    partition = run_ramp_symbols([0x30000 - 3000])
    record = partition.records[0]
    record.saved_slope = record.rb_slopes[-1]
    assert record.rb_slopes[-1] != rim.mean_slope(record.rb_slopes)
    with pytest.raises(AssertionError):
        check_acquisition_record(record)


def check_tracking_record(record, gain, target):
    start = record.start_slope
    assert not record.acquisition and record.completed
    assert record.rb_slopes == [start] * (rim.NUM_RB + 2)
    pairs = [error for error in record.errors if error is not None]
    assert len(pairs) == rim.NUM_RB - 1
    unbiased = sum(2 * error + 1 for error in pairs)
    assert record.error_sum == unbiased
    expected = (start - math.floor(1024 * unbiased / 2 ** (gain + 7))) & rim.PHASE_MASK
    assert record.saved_slope == expected
    moved = rim.signed_slope(record.saved_slope - start) / rim.signed_slope(target - start)
    assert 0.03 < moved < 0.3


def test_tracking_moves_slope_once_per_symbol():
    drift = 4096
    partition = run_ramp_symbols([0x30000, 0x30000, 0x30000, 0x30000 + drift])
    record = partition.records[3]
    check_tracking_record(record, 5, 0x30000 + drift)
    assert partition.saved_slopes[0] == record.saved_slope


def test_tracking_check_rejects_update_within_band(monkeypatch):
    # slope updates per RB in tracking, as the acquisition does
    original = rim.Partition._close_rb

    def per_rb(self, rb):
        original(self, rb)
        error = self.errors[-1]
        if not self.in_acquisition and error is not None:
            self.rb_slopes[-1] = (self.rb_slopes[-1]
                                  - rim.slope_correction(error, self.context.gain_trk)) & rim.PHASE_MASK

    monkeypatch.setattr(rim.Partition, "_close_rb", per_rb)
    partition = run_ramp_symbols([0x30000, 0x30000, 0x30000, 0x30000 + 4096])
    with pytest.raises(AssertionError):
        check_tracking_record(partition.records[3], 5, 0x30000 + 4096)


def test_tracking_check_rejects_missing_sum_shift(monkeypatch):
    monkeypatch.setattr(rim, "tracked_slope", lambda slope, error_sum, gain:
                        (slope - ((1024 * error_sum) >> gain)) & rim.PHASE_MASK)
    partition = run_ramp_symbols([0x30000, 0x30000, 0x30000, 0x30000 + 4096])
    with pytest.raises(AssertionError):
        check_tracking_record(partition.records[3], 5, 0x30000 + 4096)


def test_band_change_flushes_partition():
    config = rim.Config(enable=1, band=20, antennas=0, delay=0x30000, scramble=9, symmask=0x3FFF)
    top = rim.TopConfiguration()
    partition = rim.Partition()
    for symbol, band in enumerate([20, 20, 20, 20, 21]):
        top.load(rim.replace(config, band=band))
        beats = band_ramp_symbol(0, symbol, 9, band, complex(2500, 1200), 0x30000)
        outputs = rim.run_symbol(partition, top.context(0, 0, symbol), symbol, beats)
    assert [record.acquisition for record in partition.records] == [True, False, False, False, True]
    assert outputs == beats
    assert all(partition.stored_word(0, rb) == 0 for rb in range(rim.NUM_RB))
