#!/usr/bin/env python3
"""Generator of the reference cases. Every file in tests/cases/ is written by this script."""

import argparse
import math
import pathlib
from dataclasses import dataclass, replace

import numpy as np

import rim_model as rim

SUBCARRIER_SPACING = 30e3
FRAME_SYMBOLS = 20 * 14
CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# AGGRESSOR SEQUENCE

def gold_sequence(cinit, length):
    x1 = [0] * (length + 31)
    x2 = [0] * (length + 31)
    x1[0] = 1
    for n in range(31):
        x2[n] = (cinit >> n) & 1
    for n in range(length):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n] ^ x2[n] for n in range(length)]


def reference_symbols(slot, symbol, nid):
    bits = gold_sequence(rim.c_init(slot, symbol, nid),
                         rim.SEED_OFFSET + 2 * rim.SUBCARRIERS)
    bits = np.array(bits[rim.SEED_OFFSET:], dtype=np.int64)
    return (1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])


# CHANNEL

def multipath_channel(rng, antennas, spread):
    taps = 3
    delays = rng.uniform(0.0, spread, size=(antennas, taps))
    gains = (rng.normal(size=(antennas, taps)) + 1j * rng.normal(size=(antennas, taps)))
    gains *= np.exp(-np.arange(taps) / 1.5)
    power = np.abs(gains) ** 2
    delays -= (power * delays).sum(axis=1, keepdims=True) / power.sum(axis=1, keepdims=True)
    centre = (np.arange(rim.RBS) * rim.RB_SIZE + 5.5) * SUBCARRIER_SPACING
    response = np.einsum("at,atf->af", gains,
                         np.exp(-2j * np.pi * delays[:, :, None] * centre[None, None, :]))
    response /= np.sqrt(np.mean(np.abs(response) ** 2, axis=1, keepdims=True))
    return response


# CASE DESCRIPTION

@dataclass
class Case:
    name: str
    config: rim.Config
    symbols: int
    true_delay: float
    amplitude: float = 4000.0
    data_db: float = -25.0
    noise_db: float = -45.0
    spread: float = 150e-9
    seed: int = 1
    second: rim.Config = None
    second_symbol: int = 0
    second_flush: int = 0
    pattern: str = "smooth"
    drift: float = 0.0
    first_air: int = 0
    cuts: tuple = ()
    early_tlasts: tuple = ()
    loops: tuple = ()
    rb0_levels: tuple = ()
    stream: int = 0          # the entry of rb0_levels that the stimulus takes
    burst_symbols: tuple = ()
    burst_beats: int = 24
    threshold_rbs: tuple = ()
    threshold_symbol: int = 0


def delay_to_slope(delay):
    return round(SUBCARRIER_SPACING * delay * (1 << 24)) % (1 << 24)


def slope_to_ns(slope):
    return rim.signed_slope(slope) / (1 << 24) / SUBCARRIER_SPACING * 1e9


def second_config(case):
    # The bench writes only these five registers for the second configuration
    second = case.second
    return replace(case.config, enable=second.enable, band=second.band, smooth=second.smooth,
                   loop=second.loop, scramble=second.scramble)


def config_words(case):
    first = case.config
    second = second_config(case) if case.second else first
    return [first.enable, first.band, first.antennas, first.smooth, first.loop,
            first.delay, first.scramble, first.symmask, first.symlen,
            case.symbols, case.second_symbol if case.second else 0,
            second.enable, second.band, second.smooth, second.loop,
            second.scramble, case.second_flush if case.second else 0] \
        + ([case.first_air] if case.first_air else [])


def channel_pattern(case, rng, channel):
    if case.pattern == "fullscale":
        # Unit channels near the axes, so the stored channel parts reach about 29,000 in either sign
        rb = np.arange(rim.RBS)
        angle = np.pi / 2 * (rb % 4) + rng.uniform(-0.08, 0.08, size=(channel.shape[0], rim.RBS))
        return np.exp(1j * angle)
    if case.pattern == "flat":
        # Every RB between 0.8 and 1.2 of the amplitude, with the phase of the multipath channel
        return np.exp(1j * np.angle(channel)) * rng.uniform(0.8, 1.2, size=channel.shape)
    if case.threshold_rbs:
        # The RB after each threshold RB carries no interference, so only the pair before it can qualify
        start = rim.applied_band_start(case.config.band)
        pattern = channel.copy()
        for rb in case.threshold_rbs:
            pattern[:, start + rb + 1] = 0.0
        return pattern
    if case.pattern != "adjacent":
        return channel
    pattern = channel.copy()
    odd = np.arange(rim.RBS) % 2 == 1
    pattern[:, odd] *= 0.06
    pattern[:, ::7] *= 2.2
    pattern[:, 5::11] = 0.0
    return pattern


# STIMULUS

def air_symbol(case, k):
    air = (case.first_air + k) % FRAME_SYMBOLS
    return air // 14, air % 14


def stimulus(case, turns=None):
    rng = np.random.default_rng(case.seed)
    antennas = case.config.antennas + 1
    channel = channel_pattern(case, rng, multipath_channel(rng, antennas, case.spread))
    if case.rb0_levels:
        # Antenna 0's band RB 0 is real, at its stream's multiple of the uplink's rms
        channel[0, rim.applied_band_start(case.config.band)] = \
            case.rb0_levels[case.stream] * 10 ** (case.data_db / 20)
    subcarrier = np.arange(rim.SUBCARRIERS)
    data_level = case.amplitude * 10 ** (case.data_db / 20)
    noise_level = case.amplitude * 10 ** (case.noise_db / 20)
    constellation = np.array([-3, -1, 1, 3]) / np.sqrt(10)

    symbols = []
    for k in range(case.symbols):
        config = second_config(case) if case.second and k >= case.second_symbol else case.config
        sequence = reference_symbols(*air_symbol(case, k), config.scramble & 0xFFFF)
        true_slope = SUBCARRIER_SPACING * (case.true_delay + k * case.drift)
        ramp = np.exp(-2j * np.pi * np.mod(true_slope * subcarrier, 1.0))
        antenna_symbols = []
        for antenna in range(antennas):
            gain = np.repeat(channel[antenna], rim.RB_SIZE)
            if turns and k >= case.threshold_symbol:
                start = rim.applied_band_start(config.band)
                for rb, factor in turns.items():
                    gain[rim.RB_SIZE * (start + rb):rim.RB_SIZE * (start + rb + 1)] *= factor
            interference = case.amplitude * gain * sequence / np.sqrt(2) * ramp

            # A burst symbol repeats the first beats of the symbol, each time with new data and noise
            size = case.burst_beats if k in case.burst_symbols else rim.SUBCARRIERS
            repeats = rim.SUBCARRIERS // size if k in case.burst_symbols else 1
            interference = np.tile(interference[:size], repeats)
            data = data_level * (rng.choice(constellation, size * repeats)
                                 + 1j * rng.choice(constellation, size * repeats))
            noise = noise_level / np.sqrt(2) * (rng.normal(size=size * repeats)
                                                + 1j * rng.normal(size=size * repeats))
            total = interference + data + noise
            quantised = np.round(total.real) + 1j * np.round(total.imag)
            if np.max(np.abs(quantised.real)) > 32767 or np.max(np.abs(quantised.imag)) > 32767:
                raise ValueError(f"{case.name}: stimulus clips")
            antenna_symbols.append((quantised, interference))
        symbols.append(framing_fault(case, k, rng, antenna_symbols, data_level, noise_level, constellation))
    return symbols


def framing_fault(case, k, rng, antenna_symbols, data_level, noise_level, constellation):
    # The beats of an antenna-symbol cut short come first and carry data and noise of their own, drawn
    # after those of the whole symbol. An early tlast keeps the symbol's own beats up to it.
    lengths, antennas = cut_segments(case, k)
    if early_tlast(case, k):
        return [(quantised[:length], interference[:length]) for length, (quantised, interference)
                in zip(lengths, antenna_symbols)]
    prefix = []
    for length, antenna in zip(lengths, antennas):
        interference = antenna_symbols[antenna][1][:length]
        data = data_level * (rng.choice(constellation, length) + 1j * rng.choice(constellation, length))
        noise = noise_level / np.sqrt(2) * (rng.normal(size=length) + 1j * rng.normal(size=length))
        total = interference + data + noise
        quantised = np.round(total.real) + 1j * np.round(total.imag)
        if np.max(np.abs(quantised.real)) > 32767 or np.max(np.abs(quantised.imag)) > 32767:
            raise ValueError(f"{case.name}: stimulus clips")
        prefix.append((quantised, interference))
    return prefix + antenna_symbols


# FRAMING FAULTS
# A cut (symbol, antenna, rb, beats) streams the symbol up to the last beat of band RB rb of that
# antenna and the given number of beats of the next RB, then starts the whole symbol again with an
# SOS. An early tlast (symbol, antenna, beats) ends that antenna-symbol on its beat and the symbol
# with it.

def restart_cut(case, k):
    return next((cut[1:] for cut in case.cuts if cut[0] == k), None)


def early_tlast(case, k):
    return next((early[1:] for early in case.early_tlasts if early[0] == k), None)


def cut_segments(case, k):
    # Lengths and antennas of the beats that come before the whole symbol, or make up all of it
    cut = restart_cut(case, k)
    early = early_tlast(case, k)
    if cut:
        antenna, rb, beats = cut
        last = rim.RB_SIZE * (rim.applied_band_start(case.config.band) + rb + 1) + beats
    elif early:
        antenna, last = early
    else:
        return [], []
    return [rim.SUBCARRIERS] * antenna + [last], list(range(antenna + 1))


def framed(case):
    return bool(case.burst_symbols or case.cuts or case.early_tlasts)


def beat_flags(case, k, beats):
    # (tlast, tuser) of every beat. A burst symbol restarts with an SOS every burst_beats beats.
    symbol = air_symbol(case, k)[1]
    if k in case.burst_symbols:
        return [(0, symbol << 1 | (n % case.burst_beats == 0)) for n in range(beats)]
    lengths = cut_segments(case, k)[0]
    flags = []
    for index, length in enumerate(lengths):
        # The SOS of the restart ends the antenna-symbol that was cut, so that one has no tlast
        closes = index < len(lengths) - 1 or early_tlast(case, k) is not None
        flags += [(int(closes and n == length - 1), symbol << 1 | (n == 0 and not flags))
                  for n in range(length)]
    if early_tlast(case, k):
        return flags
    whole = beats - len(flags)
    return flags + [(int(n % rim.SUBCARRIERS == rim.SUBCARRIERS - 1), symbol << 1 | (n == 0))
                    for n in range(whole)]


def run_beats(partition, context, words, flags):
    partition.idle_cycle(context)
    return [partition.beat(data, last, user, context) for data, (last, user) in zip(words, flags)]


def to_words(samples):
    i = samples.real.astype(np.int64) & 0xFFFF
    q = samples.imag.astype(np.int64) & 0xFFFF
    return [int(word) for word in (q << 16) | i]


def from_words(words):
    words = np.array(words, dtype=np.int64)
    i = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    q = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return i + 1j * q


# MODEL RUN

def lowest_enabled(enable):
    for partition in range(8):
        if (enable >> partition) & 1:
            return partition
    return 0


def run_case(case, verbose=True, turns=None):
    if case.rb0_levels:
        return run_streams(case, verbose)
    return run_stream(case, verbose, turns)


def run_stream(case, verbose=True, turns=None, partition=None):
    stimulus_symbols = stimulus(case, turns)
    if partition is None:
        partition = rim.Partition()
    inputs = []
    outputs = []
    occasions = []

    top = rim.TopConfiguration()
    top.load(case.config, flush=True)
    for k, antenna_symbols in enumerate(stimulus_symbols):
        if case.second is not None and k == case.second_symbol:
            top.load(second_config(case), flush=bool(case.second_flush))
        if case.loops and k > 0 and case.loops[k] != case.loops[k - 1]:
            top.load(replace(top.applied, loop=case.loops[k]))
        context = top.context(lowest_enabled(top.applied.enable), *air_symbol(case, k))
        words = []
        for quantised, _ in antenna_symbols:
            words += to_words(quantised)
        records_before = len(partition.records)
        result = run_beats(partition, context, words, beat_flags(case, k, len(words)))
        inputs += words
        outputs += result
        records = partition.records[records_before:]
        true_slope = delay_to_slope(case.true_delay + k * case.drift)
        if k in case.burst_symbols:
            if verbose:
                counts = [rim.unpack_word(partition.stored_word(0, rb))[3] for rb in range(3)]
                print(f"{case.name:9s} symbol {k} {rim.SUBCARRIERS // case.burst_beats} restarts of"
                      f" {case.burst_beats} beats, counts of RBs 0 to 2 now {counts[0]}, {counts[1]}, {counts[2]}")
            continue

        # Depth and loop figures of the whole antenna-symbols only
        lengths = cut_segments(case, k)[0]
        whole = antenna_symbols[len(lengths):]
        first = sum(lengths)
        if early_tlast(case, k):
            whole = antenna_symbols[:len(lengths) - 1]
            first = 0
        # The cut RB of cutpower holds count 1 and has no pair, because that case tests the restart's own RB 0
        if restart_cut(case, k) and not case.rb0_levels:
            check_cut(case, k, records, context)
        if verbose and lengths:
            print(format_cut(case, k, records))

        samples = from_words(result)
        band = slice(rim.RB_SIZE * context.band_start,
                     rim.RB_SIZE * (context.band_start + rim.NUM_RB))
        for antenna, (quantised, interference) in enumerate(whole):
            offset = first + antenna * rim.SUBCARRIERS
            out = samples[offset:offset + rim.SUBCARRIERS]
            residual = out[band] - quantised[band] + interference[band]
            depth = 10 * math.log10(np.sum(np.abs(residual) ** 2)
                                    / np.sum(np.abs(interference[band]) ** 2))
            record = next((r for r in reversed(records) if r.antenna == antenna), None)
            occasion = {"symbol": k, "antenna": antenna, "depth": depth,
                        "cancelled": record is not None}
            if record is not None:
                occasion["mode"] = "acq" if record.acquisition else "trk"
                occasion["slope_error"] = slope_to_ns((record.saved_slope - true_slope) & rim.PHASE_MASK)
                occasion["qualified"] = sum(record.qualified)
                occasion["error_sum"] = record.error_sum
                occasion["count"] = rim.unpack_word(partition.stored_word(antenna, rim.NUM_RB // 2))[3]
            occasions.append(occasion)
            if verbose:
                print(format_occasion(case.name, occasion))
                if record is not None and record.acquisition:
                    print(format_pull_in(case.name, record, true_slope))

    return inputs, outputs, occasions, partition


# POWER TEST AT ITS THRESHOLD
# A threshold RB turns and changes level from threshold_symbol on, so that its smoothed residual
# power nears its stored channel power. The turn is searched until the test at the next occasion
# passes or fails by less than the weight of bit 2 of the power operand. The turn also gives the
# pair's error a large value, so the decision moves the saved slope.

def threshold_words(case, turns):
    short = replace(case, symbols=case.threshold_symbol + 1)
    _, _, _, partition = run_case(short, verbose=False, turns=turns)
    return {rb: rim.unpack_word(partition.stored_word(0, rb)) for rb in turns}


def power_margin(word):
    ci, cq, residual, _ = word
    margin = rim.stored_power(ci, cq) - 128 * residual
    weight = 4 * ((ci if ci & 4 else 0) + (cq if cq & 4 else 0))
    return margin, weight


def near_threshold(word):
    margin, weight = power_margin(word)
    return (margin > 0) != (margin - weight > 0)


def bit2_cleared_power(ci, cq):
    return (ci & ~4) * ci + (cq & ~4) * cq


def threshold_turns(case, verbose=True):
    turns = {}
    for level in (1.0, 0.98, 1.02, 0.96, 1.04, 0.94, 1.06, 0.92, 1.08):
        open_rbs = [rb for rb in case.threshold_rbs if rb not in turns]
        if not open_rbs:
            break

        # Bisection on the turn, then small steps either side of the crossing
        low = {rb: 0.2 for rb in open_rbs}
        high = {rb: 1.4 for rb in open_rbs}
        for _ in range(30):
            middle = {rb: (low[rb] + high[rb]) / 2 for rb in open_rbs}
            trial = {rb: level * np.exp(1j * middle[rb]) for rb in open_rbs}
            for rb, word in threshold_words(case, trial).items():
                if power_margin(word)[0] > 0:
                    low[rb] = middle[rb]
                else:
                    high[rb] = middle[rb]
        for step in range(41):
            offset = (step // 2) * 2e-5 * (1 if step % 2 else -1)
            trial = {rb: level * np.exp(1j * (low[rb] + offset)) for rb in open_rbs if rb not in turns}
            if not trial:
                break
            for rb, word in threshold_words(case, trial).items():
                if near_threshold(word):
                    turns[rb] = trial[rb]
    missing = set(case.threshold_rbs) - set(turns)
    if missing:
        raise ValueError(f"{case.name}: no turn puts RBs {sorted(missing)} at the threshold")

    for rb, word in sorted(threshold_words(case, turns).items()):
        margin, weight = power_margin(word)
        if verbose:
            print(f"{case.name:9s} RB {rb:2d} level {abs(turns[rb]):.2f} turned"
                  f" {math.degrees(np.angle(turns[rb])):8.4f} deg: channel power"
                  f" {rim.stored_power(word[0], word[1])}, 128 R {128 * word[2]}, margin {margin},"
                  f" bit 2 weight {weight}")
    return turns


def check_threshold_case(case, turns, outputs):
    # The same case with bit 2 of each channel part cleared in the power operand must give other outputs
    original = rim.stored_power
    rim.stored_power = bit2_cleared_power
    try:
        _, changed, _, _ = run_case(case, verbose=False, turns=turns)
    finally:
        rim.stored_power = original
    differ = sum(a != b for a, b in zip(outputs, changed))
    if differ == 0:
        raise ValueError(f"{case.name}: bit 2 of the power operand changes no output")
    return differ


def format_occasion(name, occasion):
    text = f"{name:9s} symbol {occasion['symbol']} antenna {occasion['antenna']}"
    if not occasion["cancelled"]:
        return text + f" uncancelled        depth {occasion['depth']:7.2f} dB"
    return (text + f" {occasion['mode']} count {occasion['count']:3d}"
            f" depth {occasion['depth']:7.2f} dB slope error {occasion['slope_error']:8.2f} ns"
            f" qualified {occasion['qualified']:2d}/{rim.NUM_RB} error sum {occasion['error_sum']:5d}")


def check_cut(case, k, records, context):
    # The cut RB's pair must count, and in tracking its 2 e + 1 added to the restarted antenna 0's error
    # sum must move that antenna's saved slope, so that a result handed to the restart changes the outputs.
    antenna, rb, _ = restart_cut(case, k)
    cut = next(index for index, record in enumerate(records) if not record.completed)
    error = records[cut].errors[rb]
    if error is None or error == 0:
        raise ValueError(f"{case.name}: band RB {rb} cut in symbol {k} has a pair error of {error}")
    if records[cut].acquisition:
        return
    restart = next(record for record in records[cut + 1:] if record.antenna == 0)
    moved = rim.tracked_slope(restart.start_slope,
                              rim.signed(restart.error_sum + 2 * error + 1, rim.ERROR_SUM_BITS),
                              context.gain_trk)
    if moved == restart.saved_slope:
        raise ValueError(f"{case.name}: the pair of band RB {rb} cut in symbol {k} would not move the"
                         f" saved slope of the restart's antenna 0")


def format_cut(case, k, records):
    cut = restart_cut(case, k)
    early = early_tlast(case, k)
    record = next(r for r in records if not r.completed)
    mode = "acq" if record.acquisition else "trk"
    if early:
        return (f"{case.name:9s} symbol {k} antenna {early[0]} {mode} ends in a tlast on beat {early[1]},"
                f" the rest of the symbol is left out")
    antenna, rb, beats = cut
    error = record.errors[rb] if rb < len(record.errors) else None
    return (f"{case.name:9s} symbol {k} antenna {antenna} {mode} cut after band RB {rb} and {beats}"
            f" beats by the SOS of a whole symbol: pair error {error}, error sum dropped"
            f" {record.error_sum}")


def format_pull_in(name, record, true_slope):
    points = [0, 2, 4, 8, 16, 32, 64, rim.NUM_RB - 1]
    errors = " ".join(f"{slope_to_ns((record.rb_slopes[rb] - true_slope) & rim.PHASE_MASK):.0f}"
                      for rb in points)
    return (f"{name:9s}   slope error in ns at RB {' '.join(map(str, points))}: {errors},"
            f" saved mean {slope_to_ns((record.saved_slope - true_slope) & rim.PHASE_MASK):.1f}")


# POWER TEST AFTER A RESTART
# An SOS one beat into a band RB, at band start 0, loads "held" with RB 0's word in the cycle after the
# cut RB's. A tracker whose four power steps ran on from the cut RB's would give RB 0 the old sum
# 2 CI (CI >>> 8) 256 + CQ^2. A case with rb0_levels gives each stream its own level of antenna 0's band
# RB 0, and every stream must put 128 R at or above the true sum and below the old one.

def old_power_sum(ci, cq):
    return 2 * ci * (ci >> 8) * 256 + cq * cq


class RestartProbe(rim.Partition):
    # Keeps the word and the pair error of band RB 0 after such a restart, and with old_power gives that
    # RB's tracking test the old tracker's sum
    def __init__(self, old_power=False):
        self.old_power = old_power
        self.restarts = []
        self.pending = False
        super().__init__()

    def beat(self, data, last, user, context):
        if user & 1:
            self.pending = (self.state == rim.IN_SYMBOL and self.cancel and self.band_first == 0
                            and 0 < self.subcarrier <= self.band_end
                            and self.subcarrier % rim.RB_SIZE == 1)
        return super().beat(data, last, user, context)

    def _close_rb(self, rb):
        if not self.pending or self.in_acquisition or self.antenna != 0:
            super()._close_rb(rb)
        elif rb == 0:
            true_power = rim.stored_power
            if self.old_power:
                rim.stored_power = old_power_sum
            try:
                super()._close_rb(rb)
            finally:
                rim.stored_power = true_power
            self.restarts.append({"word": self.current, "qualified": self.qualified[-1]})
        else:
            super()._close_rb(rb)
            self.restarts[-1]["error"] = self.errors[-1]
            self.pending = False


def restart_figures(case, stream, probe):
    if len(probe.restarts) != len(case.cuts):
        raise ValueError(f"{case.name} stream {stream}: {len(probe.restarts)} tracking restarts one beat into"
                         f" a band RB, expected {len(case.cuts)}")
    ci, cq, residual, count = probe.restarts[0]["word"]
    return {"count": count, "true": rim.stored_power(ci, cq), "limit": 128 * residual,
            "old": old_power_sum(ci, cq)}


def run_streams(case, verbose=True):
    # Stream p takes rb0_levels[p], and the case files hold the beats of streams 0 to 7 one after the other.
    # The model is run again with the old sum in RB 0's test, which must change the outputs of every stream.
    inputs = []
    outputs = []
    first = None
    for stream, level in enumerate(case.rb0_levels):
        variant = replace(case, stream=stream)
        probe = RestartProbe()
        result = run_stream(variant, verbose and stream == 0, partition=probe)
        old = RestartProbe(old_power=True)
        _, old_outputs, _, _ = run_stream(variant, False, partition=old)
        figures = restart_figures(variant, stream, probe)
        error = old.restarts[0].get("error")
        changed = [n for n, (a, b) in enumerate(zip(result[1], old_outputs)) if a != b]
        starts = np.cumsum([symbol_beats(case, k) for k in range(case.symbols)])
        symbol = int(np.searchsorted(starts, changed[0], side="right")) if changed else None
        sensitive = figures["count"] >= 1 and figures["true"] <= figures["limit"] < figures["old"]
        print(f"{case.name:9s} stream {stream} RB 0 at {level:.2f} of the uplink, count {figures['count']}:"
              f" CI^2 + CQ^2 {figures['true']}, 128 R {figures['limit']}, old sum {figures['old']},"
              f" pair (0, 1) error with the old sum {error}, {len(changed)} output beats changed from"
              f" symbol {symbol} on")
        if not sensitive:
            raise ValueError(f"{case.name} stream {stream}: 128 R does not lie between the true and the old sum")
        if probe.restarts[0]["qualified"] or not old.restarts[0]["qualified"] or error is None:
            raise ValueError(f"{case.name} stream {stream}: the old sum does not add pair (0, 1)")
        if not changed:
            raise ValueError(f"{case.name} stream {stream}: the old sum changes no output")
        inputs += result[0]
        outputs += result[1]
        if first is None:
            first = result
    return inputs, outputs, first[2], first[3]


def summary(case, occasions):
    last_symbol = case.symbols - 1
    final = [o for o in occasions if o["symbol"] == last_symbol]
    depth = max(o["depth"] for o in final)
    slopes = [abs(o["slope_error"]) for o in final if o["cancelled"]]
    slope = max(slopes) if slopes else float("nan")
    return (f"SUMMARY {case.name}: last symbol worst depth {depth:.1f} dB,"
            f" worst slope error {slope:.1f} ns")


# CASES

def base_config(**fields):
    config = rim.Config(enable=0xFF, band=40, antennas=0, smooth=3, loop=0x00010502,
                        delay=0, scramble=0, symmask=0x3FFF, symlen=3600)
    return replace(config, **fields)


def cases():
    return [
        Case("converge", base_config(band=40, scramble=421, delay=delay_to_slope(3.0e-6)),
             symbols=6, true_delay=3.1e-6, seed=11),
        Case("band0", base_config(band=0, antennas=1, scramble=77, symlen=6900,
                                  delay=delay_to_slope(1.0e-6)),
             symbols=3, true_delay=1.05e-6, seed=21),
        Case("bandmid", base_config(band=100, antennas=1, scramble=1001, symlen=6900,
                                    delay=delay_to_slope(2.0e-6)),
             symbols=3, true_delay=1.9e-6, seed=22),
        Case("band177", base_config(band=177, antennas=1, scramble=65535, symlen=6900,
                                    delay=delay_to_slope(0.5e-6)),
             symbols=3, true_delay=0.6e-6, seed=23),
        Case("adjacent", base_config(band=60, smooth=2, scramble=300, symmask=0x3FFB,
                                     delay=delay_to_slope(1.5e-6)),
             symbols=5, true_delay=1.5e-6, seed=31, pattern="adjacent"),
        Case("pullin", base_config(band=90, scramble=512, delay=delay_to_slope(4.4e-6)),
             symbols=6, true_delay=4.8e-6, seed=41),
        Case("reconfig", base_config(band=40, scramble=421, delay=delay_to_slope(2.5e-6)),
             symbols=6, true_delay=2.5e-6, seed=51,
             second=base_config(band=230, scramble=903, smooth=2, loop=0x00010402),
             second_symbol=3, second_flush=0),
        Case("workload", base_config(enable=0xFF, band=88, antennas=7, scramble=123,
                                     symlen=26600, delay=delay_to_slope(2.0e-6)),
             symbols=3, true_delay=2.05e-6, seed=61),
        Case("fullscale", base_config(band=40, scramble=345, loop=0x00000502),
             symbols=4, true_delay=0.0, seed=81, amplitude=41000.0, data_db=-60.0, noise_db=-70.0,
             pattern="fullscale"),
        Case("track177", base_config(band=177, scramble=2047, delay=delay_to_slope(0.8e-6)),
             symbols=6, true_delay=0.85e-6, seed=91),
        Case("gains177", base_config(band=177, scramble=600, symlen=3285, delay=delay_to_slope(0.8e-6)),
             symbols=6, true_delay=0.85e-6, seed=101,
             second=base_config(band=177, scramble=600, smooth=2, loop=0x00010303),
             second_symbol=4, second_flush=0),
        Case("long", base_config(band=0, scramble=1234, symlen=3284, delay=delay_to_slope(2.1e-6)),
             symbols=16, true_delay=2.2e-6, seed=71, drift=0.02e-9),
        Case("threshold", base_config(band=30, scramble=808, symlen=3290, delay=delay_to_slope(1.2e-6)),
             symbols=5, true_delay=1.25e-6, seed=111, threshold_rbs=(6, 18, 30, 42, 54, 66, 78, 90),
             threshold_symbol=2),
        Case("restarts", base_config(band=0, scramble=4321, symlen=3290, delay=delay_to_slope(0.9e-6)),
             symbols=4, true_delay=0.95e-6, seed=121, burst_symbols=(1, 2)),
        Case("slot19", base_config(band=60, scramble=999, symlen=3640, delay=delay_to_slope(1.8e-6)),
             symbols=4, true_delay=1.85e-6, seed=131, first_air=19 * 14 + 11),
        Case("cuttrack", base_config(band=0, antennas=1, smooth=2, scramble=2718, symlen=10700,
                                     delay=delay_to_slope(1.0e-6)),
             symbols=8, true_delay=1.05e-6, seed=141, cuts=((3, 1, 9, 0), (4, 1, 45, 3), (5, 1, 58, 7))),
        Case("cutacq", base_config(band=0, antennas=1, smooth=2, scramble=3141, symlen=7400,
                                   delay=delay_to_slope(1.2e-6)),
             symbols=8, true_delay=1.25e-6, seed=151, cuts=((0, 0, 5, 0), (4, 0, 40, 3)),
             second=base_config(band=0, antennas=1, smooth=2, scramble=3141), second_symbol=4,
             second_flush=1),
        Case("cutwrite", base_config(band=0, antennas=1, smooth=2, scramble=1414, symlen=11000,
                                     delay=delay_to_slope(0.7e-6)),
             symbols=8, true_delay=0.75e-6, seed=161, cuts=((1, 1, 20, 0), (5, 1, 50, 3)),
             early_tlasts=((0, 1, 500), (4, 1, 900)),
             second=base_config(band=0, antennas=1, smooth=2, scramble=1414), second_symbol=4,
             second_flush=1),
        Case("cutcount", base_config(band=0, antennas=1, smooth=2, scramble=2236, symlen=7800,
                                     delay=delay_to_slope(0.9e-6)),
             symbols=10, true_delay=0.95e-6, seed=181,
             cuts=((3, 0, 20, 1), (4, 0, 66, 2), (5, 0, 33, 0), (8, 0, 9, 3), (9, 0, 84, 4)),
             early_tlasts=((1, 0, 809), (2, 0, 255), (6, 0, 1026), (7, 0, 122)),
             second=base_config(band=0, antennas=1, smooth=2, scramble=2236), second_symbol=5,
             second_flush=1),
        Case("trackgap177", base_config(band=177, antennas=1, smooth=2, scramble=1732, symlen=6560,
                                        delay=delay_to_slope(0.8e-6)),
             symbols=8, true_delay=0.85e-6, seed=171, loops=(0x00010502, 0x00000502) * 4),
        Case("cutpower", base_config(band=0, antennas=1, smooth=2, scramble=1618, symlen=6900,
                                     delay=delay_to_slope(0.8e-6)),
             symbols=5, true_delay=0.85e-6, seed=191, amplitude=7500.0, data_db=-12.9, pattern="flat",
             cuts=((2, 0, 10, 1),), rb0_levels=(0.76, 0.81, 0.86, 0.91, 0.96, 1.01, 1.06, 1.11)),
    ]


def symbol_beats(case, k):
    antennas = case.config.antennas + 1
    if k in case.burst_symbols:
        return antennas * (rim.SUBCARRIERS // case.burst_beats) * case.burst_beats
    lengths = cut_segments(case, k)[0]
    if early_tlast(case, k):
        return sum(lengths)
    return sum(lengths) + antennas * rim.SUBCARRIERS


def symbol_flags(case):
    # One word a beat for framed cases: tuser in bits 4:0, tlast in bit 5 and the first beat of each
    # case symbol in bit 6
    words = []
    for k in range(case.symbols):
        beats = symbol_beats(case, k)
        words += [(n == 0) << 6 | last << 5 | user
                  for n, (last, user) in enumerate(beat_flags(case, k, beats))]
    return words


def write_case(case, inputs, outputs, directory):
    directory.mkdir(parents=True, exist_ok=True)
    files = [("cfg", config_words(case)), ("in", inputs), ("out", outputs)]
    if framed(case):
        files.append(("user", symbol_flags(case)))
    if case.loops:
        files.append(("loop", case.loops))
    if case.rb0_levels:
        streams = len(case.rb0_levels)
        files.append(("stream", [n * len(inputs) // streams for n in range(streams)]))
    for suffix, words in files:
        path = directory / f"{case.name}.{suffix}.hex"
        path.write_text("".join(f"{int(word) & 0xFFFFFFFF:08x}\n" for word in words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write, all when empty")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    parser.add_argument("--quiet", action="store_true")
    trial = parser.add_argument_group("trial runs, which print figures and write no files")
    trial.add_argument("--symbols", type=int)
    trial.add_argument("--loop", type=lambda text: int(text, 0), help="LOOP word, e.g. 0x00010802")
    trial.add_argument("--drift", type=float, help="delay drift in ns per symbol")
    arguments = parser.parse_args()
    overrides = {}
    if arguments.symbols is not None:
        overrides["symbols"] = arguments.symbols
    if arguments.drift is not None:
        overrides["drift"] = arguments.drift * 1e-9

    for case in cases():
        if arguments.names and case.name not in arguments.names:
            continue
        if arguments.loop is not None:
            overrides["config"] = replace(case.config, loop=arguments.loop)
        case = replace(case, **overrides)
        turns = threshold_turns(case, not arguments.quiet) if case.threshold_rbs else None
        inputs, outputs, occasions, _ = run_case(case, verbose=not arguments.quiet, turns=turns)
        if turns:
            differ = check_threshold_case(case, turns, outputs)
            print(f"{case.name:9s} bit 2 of the power operand cleared changes {differ} output beats")
        if not overrides:
            write_case(case, inputs, outputs, arguments.out)
        print(summary(case, occasions))


if __name__ == "__main__":
    main()
