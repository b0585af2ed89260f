#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import numpy as np

from cdr_model import (COMMAND_ABORT, COMMAND_ARM, COMMAND_PROGRAM, CROSSINGS_PER_WORD,
                       RECORD_EDGES, RECORD_WORDS, SAMPLES_PER_WORD, Config, Line, Model,
                       UncertainOutcome, beat_value, entry_rising, entry_time)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# A command is taken to reach the clk_in family between the first and the last
# of these delays after its line. Every case gives the same result for each.
LANDING_DELAYS = (4, 40, 150, 400, 800, 1500)
COMMAND_WINDOW = max(LANDING_DELAYS) + 16
LEAD_IN = 16

# The testbench reaches line 0 of every case after the same setup sequence, so the parity
# of a line gives its clk_div2 phase. The dead time is checked after a last word in each phase.
DEAD_TIME_PARITY = {"records": 1, "stress": 0}

QUIET = 24
LOW = 24
HIGH = 232


# waveforms

def quantize(values, noise=0.0, rng=None):
    if noise:
        values = values + rng.normal(0.0, noise, len(values))
    return np.clip(np.rint(values), 0, 255).astype(np.uint8)


def prbs(order, count, seed=1):
    taps = {7: (7, 6), 31: (31, 28)}[order]
    state = seed
    bits = []
    for _ in range(count):
        bit = (state >> (taps[0] - 1) ^ state >> (taps[1] - 1)) & 1
        state = (state << 1 | bit) & ((1 << taps[0]) - 1)
        bits.append(bit)
    return bits


def runs_from_bits(bits):
    runs = []
    length = 1
    for previous, bit in zip(bits, bits[1:]):
        if bit == previous:
            length += 1
        else:
            runs.append(length)
            length = 1
    runs.append(length)
    return runs


def nrz(runs, ui, rise, length, start=8.0, low=LOW, high=HIGH, jitter=0.0, shape="trapezoid",
        rng=None):
    """Samples of an NRZ waveform that starts low and toggles after each run (in UI)."""
    edges = start + np.concatenate(([0.0], np.cumsum(runs[:-1]))) * ui
    if jitter:
        edges = np.sort(edges + rng.normal(0.0, jitter * ui, len(edges)))
    time = np.arange(length, dtype=float)

    # edges more than two back have settled, so only five around each sample are summed
    first = np.maximum(np.searchsorted(edges, time, side="right") - 3, 0)
    level = (first % 2).astype(float)
    for offset in range(5):
        index = first + offset
        valid = index < len(edges)
        index = np.minimum(index, len(edges) - 1)
        ramp = np.clip((time - edges[index]) / rise + 0.5, 0.0, 1.0)
        if shape == "sine":
            ramp = 0.5 - 0.5 * np.cos(np.pi * ramp)
        sign = np.where(index % 2 == 0, 1.0, -1.0)
        level += np.where(valid, sign * ramp, 0.0)
    return low + (high - low) * level


def sine(period, amplitude, length, center=128.0, phase=0.0):
    time = np.arange(length, dtype=float)
    return center + amplitude * np.sin(2 * np.pi * time / period + phase)


def words_of(samples):
    samples = np.asarray(samples, dtype=np.uint8)
    usable = len(samples) - len(samples) % SAMPLES_PER_WORD
    return [bytes(samples[k:k + SAMPLES_PER_WORD]) for k in range(0, usable, SAMPLES_PER_WORD)]


def peak_levels(count):
    """High or low per sample for `count` words of N level changes each, none at sample 0."""
    base, extra = divmod(SAMPLES_PER_WORD, CROSSINGS_PER_WORD)
    runs = [base + 1] * extra + [base] * (CROSSINGS_PER_WORD - extra)
    changes = np.zeros((count, SAMPLES_PER_WORD), dtype=int)
    changes[:, 1 + np.cumsum([0] + runs[:-1])] = 1
    return np.cumsum(changes.ravel()) % 2 == 1


QUIET_WORD = bytes([QUIET] * SAMPLES_PER_WORD)


# case building

class Case:
    def __init__(self, name, configs, seed):
        assert all(settings.usable() for settings in configs)
        self.name = name
        self.configs = configs
        self.rng = np.random.default_rng(seed)
        self.random = random.Random(seed)
        self.lines = []
        self.model = Model(configs, landing_delay=max(LANDING_DELAYS))
        self.kept = {}
        self.dead_time_ends = []

    @property
    def cycle(self):
        return len(self.lines)

    @property
    def capturing(self):
        return self.model.record is not None

    def emit(self, line):
        self.lines.append(line)
        self.model.step(line)

        # kept edges of every record word, by record
        record = self.model.records[-1] if self.model.records else None
        if line.valid and record is not None and record.last_cycle == self.cycle - 1:
            self.kept.setdefault(record.number, []).append(record.last_word_kept)

    def word(self, data, record_start=False, command=0, argument=0):
        self.emit(Line(command, argument, record_start, True, data))

    def gap(self, count=1, record_start=False):
        for _ in range(count):
            garbage = bytes(self.random.randrange(256) for _ in range(SAMPLES_PER_WORD))
            self.emit(Line(record_start=record_start, valid=False, data=garbage))

    def words(self, data, gaps=None):
        for index, value in enumerate(data):
            if gaps and index in gaps:
                self.gap(gaps[index])
            self.word(value)

    def quiet(self, count):
        for _ in range(count):
            self.word(QUIET_WORD)

    def start(self, data=QUIET_WORD):
        records = len(self.model.records)
        self.word(data, record_start=True)
        assert len(self.model.records) == records + 1, f"{self.name}: start at {self.cycle - 1} ignored"

    def ignored_start(self, data=QUIET_WORD, valid=True):
        ignored = self.model.counters.ignored_starts
        if valid:
            self.word(data, record_start=True)
        else:
            self.gap(record_start=True)
        assert self.model.counters.ignored_starts == ignored + 1

    def dead_time(self, source):
        """Offers record_start in each cycle after the last word of a record until one is accepted."""
        ended = self.model.records[-1]
        ignored = self.model.counters.ignored_starts
        offsets = []
        counts = []
        while self.model.records[-1] is ended and len(offsets) < 8:
            offsets.append(self.cycle - ended.last_cycle)
            self.word(next(source), record_start=True)
            counts.append(self.model.counters.ignored_starts - ignored)
        assert offsets == [1, 2, 3, 4], f"{self.name}: starts at {offsets} after the last word"
        assert counts == [1, 2, 3, 3], f"{self.name}: ignored starts counted as {counts}"
        assert ended.last_cycle % 2 == DEAD_TIME_PARITY[self.name], (
            f"{self.name}: last word at cycle {ended.last_cycle}")
        self.dead_time_ends.append(ended.last_cycle)

    def command(self, command, argument=0, data=QUIET_WORD):
        self.word(data, command=command, argument=argument)

    def quiet_command(self, command, argument=0):
        self.command(command, argument)
        self.quiet(COMMAND_WINDOW)

    def until_end(self, source):
        """Feeds words from `source` until the record being captured ends."""
        while self.capturing:
            self.word(next(source))

    def until_half_free(self, source=None):
        model = self.model
        ready = max(model.timing.certain_free_at(model.next_half), model.dead_until + 1)
        while self.cycle < ready:
            self.word(next(source) if source else QUIET_WORD)

    def finish(self):
        self.quiet(32)
        assert not self.capturing, f"{self.name}: a record is still being captured"
        assert not self.model.landings

    def check_word_loads(self):
        loads = [count for kept in self.kept.values() for count in kept]
        assert CROSSINGS_PER_WORD in loads, f"{self.name}: no word with exactly N kept edges"
        assert max(loads) > CROSSINGS_PER_WORD, f"{self.name}: no word with more than N kept edges"


def stream(words, tail=QUIET_WORD):
    yield from words
    while True:
        yield tail


def cycle_words(words):
    while True:
        yield from words


def peak_words():
    return cycle_words(words_of(np.where(peak_levels(2), HIGH, LOW)))


# results

def evaluate(lines, configs, delay):
    model = Model(configs, landing_delay=delay).run(lines).finish()
    return model.beats(), model.counters, model


def check_timing(case):
    reference = None
    for delay in LANDING_DELAYS:
        try:
            beats, counters, model = evaluate(case.lines, case.configs, delay)
        except UncertainOutcome as error:
            raise SystemExit(f"{case.name}: landing delay {delay}: {error}")
        records = [(record.half, record.start_cycle, record.entries) for record in model.records]
        result = (beats, counters, records)
        if reference is None:
            reference = result
        elif result != reference:
            raise SystemExit(f"{case.name}: result depends on the landing delay ({delay})")
    return reference


def write_case(case):
    beats, counters, records = check_timing(case)
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)

    info = [len(case.lines), len(beats), len(case.configs), counters.ignored_starts,
            counters.records, counters.dropped_words, LEAD_IN, 0]
    for index in range(4):
        if index < len(case.configs):
            settings = case.configs[index]
            info += [settings.levels_register, settings.gains_register, settings.ui]
        else:
            info += [0, 0, 0]

    (folder / "info.hex").write_text("".join(f"{value:08x}\n" for value in info))
    (folder / "stim.hex").write_text("".join(f"{line.value:036x}\n" for line in case.lines))
    (folder / "expect.hex").write_text("".join(f"{beat_value(beat):019x}\n" for beat in beats))

    # edge store contents, for the entry check
    table = []
    first = 0
    for half, start, entries in records:
        table.append(f"{half:08x}{start:08x}{first:08x}{len(entries):08x}\n")
        first += len(entries)
    (folder / "records.hex").write_text("".join(table))
    (folder / "entries.hex").write_text("".join(f"{value:08x}\n" for _, _, entries in records for value in entries))
    return beats, counters


def read_case(name):
    folder = CASES / name
    info = [int(text, 16) for text in (folder / "info.hex").read_text().split()]
    configs = [Config.from_registers(*info[8 + 3 * k:11 + 3 * k]) for k in range(info[2])]
    lines = [Line.from_value(int(text, 16)) for text in (folder / "stim.hex").read_text().split()]
    beats = [int(text, 16) for text in (folder / "expect.hex").read_text().split()]
    return info, configs, lines, beats


def ui_register(samples):
    return round(samples * 16384)


# cases

def basic():
    ui = 5.3
    settings = Config(ui=ui_register(ui))
    case = Case("basic", [settings], seed=11)
    runs = runs_from_bits(prbs(7, 80000))
    samples = quantize(nrz(runs, ui * 1.001, 2.5, 80000 * 6, jitter=0.02, shape="sine",
                           rng=case.rng), noise=1.5, rng=case.rng)
    source = stream(words_of(samples))

    case.quiet(64)
    case.start(next(source))
    case.until_end(source)
    case.words([next(source) for _ in range(40)])
    case.start(next(source))
    case.until_end(source)
    case.until_half_free(source)
    case.start(next(source))
    case.until_end(source)
    case.finish()
    return case


def peak_source(case):
    """Words of N edges, with the levels of every sample drawn at random."""
    levels = peak_levels(256)
    while True:
        low = case.rng.integers(8, 91, levels.size)
        high = case.rng.integers(170, 251, levels.size)
        yield from words_of(np.where(levels, high, low))


def workload():
    settings = Config(ui=ui_register(2.0))
    case = Case("workload", [settings], seed=12)
    peak = peak_source(case)

    case.quiet(16)
    case.words([next(peak) for _ in range(16)])
    case.start(next(peak))
    case.until_end(peak)
    case.words([next(peak) for _ in range(3)])
    case.start(next(peak))
    case.until_end(peak)
    case.until_half_free(peak)
    case.start(next(peak))
    case.until_end(peak)

    case.until_half_free(peak)
    case.start(next(peak))
    case.words([next(peak) for _ in range(255)])

    # the abort window is idle (adc_valid low), so every word of the record keeps its N edges
    case.emit(Line(COMMAND_ABORT))
    case.gap(COMMAND_WINDOW)
    case.finish()
    assert [len(record.entries) for record in case.model.records] == (
        [RECORD_EDGES] * 3 + [256 * CROSSINGS_PER_WORD])
    assert all(set(kept) == {CROSSINGS_PER_WORD} for kept in case.kept.values())
    assert case.model.counters.dropped_words == 0
    return case


def offset_runs(rng, preamble=600, blocks=40):
    runs = [1] * preamble
    for _ in range(blocks):
        long_runs = list(range(1, 32))
        rng.shuffle(long_runs)
        for length in long_runs:
            runs += [length, int(rng.integers(1, 3)), int(rng.integers(1, 3))]
    return runs


def offset_samples(ui, offset, rng, preamble=600, blocks=40):
    runs = offset_runs(rng, preamble, blocks)
    length = int(sum(runs) * ui * (1 + offset)) + 64
    return quantize(nrz(runs, ui * (1 + offset), 2.0, length, low=16, high=240))


OFFSET_UI = 6.0
OFFSET_CONFIG = Config(kp=32, ki=64, ui=ui_register(OFFSET_UI))


def offset():
    case = Case("offset", [OFFSET_CONFIG], seed=13)
    for frequency_offset in (0.005, 0.02):
        source = stream(words_of(offset_samples(OFFSET_UI, frequency_offset, case.rng)))
        case.quiet(16)
        case.until_half_free()
        case.start(next(source))
        case.until_end(source)
    case.finish()
    return case


def prbs_source(case, ui, bits=60000, rise=1.5, seed=1, order=7, jitter=0.02, noise=1.0,
                shape="trapezoid"):
    runs = runs_from_bits(prbs(order, bits, seed))
    length = int(bits * ui) + 64
    samples = quantize(nrz(runs, ui, rise, length, jitter=jitter, shape=shape, rng=case.rng),
                       noise=noise, rng=case.rng)
    return stream(words_of(samples))


def records():
    settings = Config(ui=ui_register(2.8))
    case = Case("records", [settings], seed=14)

    # empty record to the word limit, with a start during it
    case.quiet(8)
    case.ignored_start(valid=False)
    case.quiet(8)
    case.start()
    case.quiet(100)
    case.ignored_start()
    case.until_end(stream([]))

    # empty record cut by an abort, then a start while disarmed
    case.quiet(8)
    case.start()
    case.quiet_command(COMMAND_ABORT)
    case.ignored_start()
    case.quiet(8)
    case.quiet_command(COMMAND_ARM, 0)

    # starts during a capture, then the edge limit inside a word
    source = prbs_source(case, 2.8, seed=0x35)
    case.start(next(source))
    case.words([next(source) for _ in range(200)])
    case.ignored_start(next(source))
    case.words([next(source) for _ in range(300)])
    case.ignored_start(next(source))
    case.ignored_start(next(source))
    record = case.model.record
    while (len(record.entries) < RECORD_EDGES - 24
           or (RECORD_EDGES - len(record.entries)) % CROSSINGS_PER_WORD == 0):
        case.word(next(source))
    case.word(QUIET_WORD)
    peak = peak_words()
    case.until_end(peak)
    assert record.cause == 0 and len(record.entries) == RECORD_EDGES
    assert 0 < record.last_word_captured < record.last_word_kept <= CROSSINGS_PER_WORD

    # dead time: three cycles ignored, the fourth accepted
    case.dead_time(peak)
    assert case.model.records[-1].start_cycle == record.last_cycle + 4

    # abort with edges up to the earliest landing
    case.words([next(peak) for _ in range(20)])
    case.words([next(source) for _ in range(400)])
    case.command(COMMAND_ABORT, data=next(source))
    case.quiet(COMMAND_WINDOW)
    waiting = case.model.records[-1]

    # 17 edges in half A while the record in half B waits for the stream
    # the last TIE opens a new TIE store row, and the abort line lies far enough ahead of the earliest take
    # of half B that a landing within 40 cycles declares both halves at once
    case.quiet_command(COMMAND_ARM, 0)
    case.until_half_free()
    case.start()
    pulses = [QUIET] * 2 + [HIGH] * 4 + [QUIET] * 4 + [HIGH] * 4 + [QUIET] * 2
    case.words([bytes(pulses)] * 4 + [bytes([QUIET] * 8 + [HIGH] * 8)])
    abort_cycle = case.cycle
    case.command(COMMAND_ABORT, data=bytes([HIGH] * 16))
    case.words([bytes([HIGH] * 16)] * COMMAND_WINDOW)
    short = case.model.records[-1]
    assert waiting.half == 1 and short.half == 0 and short.cause == 2
    assert len(short.entries) == 17
    assert len(short.entries) != len(waiting.entries)
    assert abort_cycle + LANDING_DELAYS[1] < record.last_cycle + 4 * RECORD_EDGES + RECORD_EDGES // 4
    case.finish()
    return case


def level_word(rng, lower, mid, upper):
    choices = [16, lower - 1, lower, lower + 1, mid - 1, mid, mid + 1, upper, upper + 1, 220]
    samples = []
    while len(samples) < SAMPLES_PER_WORD:
        samples += [int(rng.choice(choices))] * int(rng.integers(1, 7))
    return bytes(samples[:SAMPLES_PER_WORD])


def level_source(case, settings):
    lower, mid, upper = settings.levels
    equal_times = bytes([16, 16, mid, lower, lower, 16, mid, mid, lower, 16, lower - 1, mid,
                         mid - 1, lower, 220, lower])
    while True:
        for _ in range(12):
            yield level_word(case.rng, lower, mid, upper)
        yield equal_times
        for _ in range(4):
            yield QUIET_WORD


def config():
    sets = [Config(ui=ui_register(3.1)),
            Config(lower=80, mid=150, upper=150, kp=48, ki=40, ui=ui_register(2.9)),
            Config(lower=70, mid=110, upper=190, kp=24, ki=8, ui=ui_register(3.3)),
            Config(lower=100, mid=120, upper=140, kp=64, ki=96, ui=ui_register(3.0))]
    case = Case("config", sets, seed=15)

    # record on set 0 ended by an abort
    case.quiet(16)
    source = prbs_source(case, 3.1, seed=0x11)
    case.start(next(source))
    while len(case.model.record.entries) < 2000:
        case.word(next(source))
    case.quiet(8)
    case.quiet_command(COMMAND_ABORT)
    first = case.model.records[0]

    # new set armed while the first record is in the loop
    case.quiet_command(COMMAND_ARM, 1)
    assert case.cycle < first.last_cycle + 4 * len(first.entries)
    levels = level_source(case, sets[1])
    case.start(next(levels))
    case.words([next(levels) for _ in range(4)])
    arm_cycle = case.cycle
    case.command(COMMAND_ARM, 2, data=next(levels))
    case.until_end(levels)
    assert case.model.records[1].last_cycle > arm_cycle + COMMAND_WINDOW

    # registers written without an arm change nothing
    case.quiet(8)
    case.quiet_command(COMMAND_PROGRAM, 3)

    # one arm serves the next two records, and a start while the next half is busy is ignored
    source = prbs_source(case, 3.3, seed=0x2D, rise=2.5, shape="sine")
    case.until_half_free()
    case.start(next(source))
    case.until_end(source)
    case.quiet(8)
    case.ignored_start()
    case.until_half_free()
    case.start(next(source))
    case.until_end(source)

    # abort with no record disarms only
    case.quiet(8)
    case.quiet_command(COMMAND_ABORT)
    case.ignored_start()
    case.finish()
    assert [record.config for record in case.model.records] == [sets[0], sets[1], sets[2], sets[2]]
    case.check_word_loads()
    return case


def random_gaps(case, count, every=9, longest=3):
    return {index: int(case.rng.integers(1, longest + 1))
            for index in range(1, count) if case.rng.random() < 1 / every}


def stress():
    settings = Config(ui=ui_register(7.3))
    case = Case("stress", [settings], seed=16)
    high = 200

    def toggles(count, first=0):
        samples = [24] * first + ([high, 24] * 8)[:count]
        return samples + samples[-1:] * (SAMPLES_PER_WORD - len(samples))

    # slow edge crossing mid before the record and qualifying in it
    case.quiet(8)
    slow = words_of(quantize(sine(1200, 45, 1200 * 4, phase=-np.pi / 2)))
    case.words(slow[:22])
    case.start(slow[22])
    case.words(slow[23:75])
    noisy = words_of(quantize(sine(1200, 45, 1200 * 3, phase=-np.pi / 2), noise=2.5, rng=case.rng))
    case.words(noisy, gaps=random_gaps(case, len(noisy)))
    case.quiet(8)
    case.quiet_command(COMMAND_ABORT)
    case.quiet_command(COMMAND_ARM, 0)

    # record to the word limit, opening with a pair that straddles its first sample
    case.start(bytes(toggles(CROSSINGS_PER_WORD + 1)))
    long_record = case.model.record
    case.word(bytes([high] * 8 + [24] * 8))
    case.quiet(20)

    # words with more than N edges, and with exactly N
    bursts = [toggles(16),
              toggles(CROSSINGS_PER_WORD + 1),
              toggles(CROSSINGS_PER_WORD, first=1),
              toggles(CROSSINGS_PER_WORD + 2),
              toggles(CROSSINGS_PER_WORD + 4),
              toggles(15, first=1),
              toggles(CROSSINGS_PER_WORD),
              [24] * 4 + [high] * 11 + [127],
              [high] * 12 + [127] + [24] * 3]
    for burst in bursts:
        case.word(bytes(burst))
        case.quiet(3)

    # edges on word boundaries, some with gaps inside the crossing pair
    boundary = [([24] * 16, [high] * 16, 0),
                ([high] * 16, [24] * 16, 2),
                ([24] * 15 + [120], [140, high] + [high] * 14, 0),
                ([high] * 14 + [high, 128], [60] + [24] * 15, 1),
                ([24] * 16, [128] + [high] * 15, 3),
                ([high] * 15 + [129], [127, 90] + [24] * 14, 0)]
    for before, after, gap in boundary:
        case.word(bytes(before))
        case.gap(gap)
        case.word(bytes(after))
        case.quiet(2)

    # slow noisy edges with gaps
    case.quiet(8)
    noisy = words_of(quantize(sine(1200, 45, 1200 * 14, phase=-np.pi / 2), noise=2.5,
                              rng=case.rng))
    case.words(noisy, gaps=random_gaps(case, len(noisy)))
    case.quiet(8)

    # jittered data with slow ramps and gaps
    runs = runs_from_bits(prbs(31, 4000, seed=0x5A5A5A5))
    data = words_of(quantize(nrz(runs, 7.3, 4.0, int(4000 * 7.3), jitter=0.03, rng=case.rng),
                             noise=2.0, rng=case.rng))
    case.words(data, gaps=random_gaps(case, len(data), every=12))

    # slow edge whose crossing lies 3,000 valid words before its qualifying word, with gaps between
    case.quiet(8)
    shelf = (settings.mid + settings.upper) // 2
    case.word(bytes([QUIET] * 9 + [shelf] * 7))
    crossing_word = long_record.words - 1
    case.words([bytes([shelf] * 16)] * 2999, gaps=random_gaps(case, 2999, every=400, longest=2))
    captured = len(long_record.entries)
    case.word(bytes([shelf] * 5 + [high] * 11))
    slow_edge = long_record.entries[-1]
    assert len(long_record.entries) == captured + 1 and long_record.words - 1 - crossing_word == 3000
    assert entry_rising(slow_edge) and entry_time(slow_edge) >> 10 == crossing_word
    case.word(bytes([high] * 3 + [QUIET] * 13))

    # edges in the final words
    while long_record.words < RECORD_WORDS - 8:
        case.word(QUIET_WORD)
    case.until_end(peak_words())
    assert long_record.cause == 1 and long_record.last_word_kept == CROSSINGS_PER_WORD

    # dead time after an edge limit, in the other pair phase
    peak = peak_words()
    span = -(-RECORD_EDGES // CROSSINGS_PER_WORD)
    case.until_half_free()
    case.quiet(max(case.model.timing.certain_free_at(long_record.half) - span - 3 - case.cycle, 0))
    if (case.cycle + span - 1) % 2 != DEAD_TIME_PARITY[case.name]:
        case.quiet(1)
    case.start(next(peak))
    edge_record = case.model.record
    case.until_end(peak)
    assert edge_record.cause == 0 and edge_record.last_cycle == edge_record.start_cycle + span - 1
    case.dead_time(peak)
    case.until_end(peak)
    case.finish()
    case.check_word_loads()
    return case


CASE_BUILDERS = [basic, workload, offset, records, config, stress]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()
    builders = [builder for builder in CASE_BUILDERS
                if not arguments.names or builder.__name__ in arguments.names]
    ends = {}
    for builder in builders:
        case = builder()
        beats, counters = write_case(case)
        ends[case.name] = case.dead_time_ends
        print(f"{case.name:10} {len(case.lines):6} cycles {len(beats):5} beats "
              f"records {counters.records} ignored {counters.ignored_starts} "
              f"dropped words {counters.dropped_words}")

    # dead time in both pair phases
    if set(DEAD_TIME_PARITY) <= set(ends):
        parities = {end % 2 for name in DEAD_TIME_PARITY for end in ends[name]}
        assert parities == {0, 1}, f"dead time checked after last words of parity {parities} only"


if __name__ == "__main__":
    sys.exit(main())
