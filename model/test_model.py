import numpy as np
import pytest

import gen_cases
from cdr_model import (CAUSE_ABORT, CAUSE_EDGES, CAUSE_WORDS, COMMAND_ABORT, COMMAND_ARM,
                       CROSSINGS_PER_WORD, G_ONE, RECORD_EDGES, RECORD_WORDS, Config,
                       FrontEnd, Line, LoopState, Model,
                       StoreTiming, UncertainOutcome, beat_value, entry, entry_dropped,
                       entry_rising, entry_time, fraction, golden_pll, loop_step, packet,
                       tie_from_error, trailer)

LEVELS = (0x60, 0x80, 0xA0)
CONFIG = Config(ui=131072)
QUIET = [24] * 16
HIGH = 200


def word(samples, record_start=False, command=0, argument=0):
    return Line(command, argument, record_start, True, bytes(samples))


def gap(record_start=False):
    return Line(record_start=record_start, valid=False, data=bytes(range(16)))


def run(lines, configs=(CONFIG,), delay=0):
    return Model(list(configs), landing_delay=delay).run(lines).finish()


def record_of(lines, **options):
    model = run(lines, **options)
    assert len(model.records) == 1
    return model.records[0], model


def times(record):
    return [entry_time(value) for value in record.entries]


def toggles(count, first=0):
    """Word after low samples whose level changes at `count` samples from sample `first` on."""
    samples = [24] * first + ([HIGH, 24] * 8)[:count]
    return samples + samples[-1:] * (16 - len(samples))


def crossing_pair(rising):
    return (24, HIGH) if rising else (HIGH, 24)


# hysteresis and crossings

def test_hysteresis_levels_are_inclusive_and_hold_between():
    frontend = FrontEnd()
    edges = frontend.take_word(bytes([96, 130, 159, 160, 130, 97, 96, 159, 150, 97, 95, 161, 0,
                                      0, 0, 0]), LEVELS)
    assert [(edge.rising, edge.qualified_at) for edge in edges] == [
        (True, 3), (False, 6), (True, 11), (False, 12)]
    assert frontend.state == 0


def test_hysteresis_state_carries_across_words():
    frontend = FrontEnd()
    assert len(frontend.take_word(bytes([24] * 8 + [HIGH] * 8), LEVELS)) == 1
    assert frontend.take_word(bytes([130] * 16), LEVELS) == []
    edges = frontend.take_word(bytes([130] * 4 + [96] * 12), LEVELS)
    assert [(edge.rising, edge.qualified_at) for edge in edges] == [(False, 36)]


def test_rising_crossing_includes_sample_at_mid():
    frontend = FrontEnd()
    edges = frontend.take_word(bytes([24, 128, 200] + [200] * 13), LEVELS)
    crossing = edges[0].crossing
    assert (crossing.index, crossing.before, crossing.after) == (1, 24, 128)
    assert fraction(True, 24, 128, 128) == 0


def test_previous_sample_at_mid_is_not_a_rising_crossing():
    frontend = FrontEnd()
    edges = frontend.take_word(bytes([24, 127, 128, 200] + [200] * 12), LEVELS)
    assert (edges[0].qualified_at, edges[0].crossing.index) == (3, 2)


def test_previous_comparison_is_kept_across_level_change():
    frontend = FrontEnd()
    frontend.take_word(bytes([24] * 15 + [130]), (0x60, 0x80, 0xA0))
    frontend.take_word(bytes([135] * 16), (0x60, 0x8C, 0xA0))
    assert (frontend.falling.index, frontend.falling.before, frontend.falling.after) == (16, 130, 135)

    frontend = FrontEnd()
    frontend.take_word(bytes([24] * 8 + [130] * 8), (0x60, 0x80, 0xA0))
    frontend.take_word(bytes([130] * 16), (0x60, 0x8C, 0xA0))
    assert frontend.falling.index == 16


def test_falling_crossing_from_mid_has_fraction_64():
    frontend = FrontEnd()
    edges = frontend.take_word(bytes([24, 200, 128, 24] + [24] * 12), LEVELS)
    falling = edges[1]
    assert not falling.rising
    assert (falling.crossing.index, falling.crossing.before) == (3, 128)
    assert fraction(False, 128, 24, 128) == 64


def test_fraction_hand_values():
    assert fraction(True, 24, 200, 128) == 26
    assert fraction(True, 127, 128, 128) == 0
    assert fraction(True, 127, 255, 128) == 63
    assert fraction(True, 0, 255, 128) == 31
    assert fraction(False, 200, 24, 128) == 37
    assert fraction(False, 129, 127, 128) == 32


def test_falling_fraction_can_be_zero():
    assert fraction(False, 200, 127, 128) == 0


def test_equal_times_with_mid_equal_to_upper():
    config = Config(lower=80, mid=150, upper=150, ui=131072)
    lines = [word(QUIET), word([24, 24, 150, 80] + [24] * 12, record_start=True)]
    record, _ = record_of(lines, configs=[config])
    assert times(record) == [128, 128]
    assert [entry_rising(value) for value in record.entries] == [True, False]


def test_last_crossing_before_qualification_times_the_edge():
    samples = [24, 130, 120, 131, 125, 129, 150, 161] + [200] * 8
    lines = [word(QUIET), word(samples, record_start=True)]
    record, _ = record_of(lines)
    assert times(record) == [64 * 5 - fraction(True, 125, 129, 128)]


def test_slow_edge_crossing_carried_across_words():
    lines = [word(QUIET), word(QUIET, record_start=True), word([24] * 10 + [120, 130] + [140] * 4),
             word([150] * 16), word([155] * 16), word([158] * 8 + [161] * 8)]
    record, _ = record_of(lines)
    assert times(record) == [1024 + 64 * 11 - fraction(True, 120, 130, 128)]


def test_adc_valid_gap_inside_crossing_pair():
    plain = [word(QUIET), word(QUIET, record_start=True), word([24] * 15 + [110]),
             word([150, 200] + [200] * 14)]
    gapped = plain[:3] + [gap(), gap(record_start=False)] + plain[3:]
    first, _ = record_of(plain)
    second, _ = record_of(gapped)
    assert times(first) == times(second) == [2048 - fraction(True, 110, 150, 128)]


def test_invalid_cycle_data_is_ignored():
    lines = [word(QUIET), word(QUIET, record_start=True), gap(), word([24] * 8 + [HIGH] * 8)]
    lines[2] = Line(valid=False, data=bytes([HIGH, 24] * 8))
    record, _ = record_of(lines)
    assert times(record) == [1024 + 64 * 8 - fraction(True, 24, HIGH, 128)]


# drop rule and compaction

def test_pair_straddling_first_sample_is_dropped():
    lines = [word(QUIET), word([HIGH, 24, HIGH] + [HIGH] * 13, record_start=True)]
    record, _ = record_of(lines)
    assert [entry_rising(value) for value in record.entries] == [False, True]
    assert times(record)[0] == 64 - fraction(False, HIGH, 24, 128)


def test_crossing_before_record_qualified_in_it_is_dropped():
    lines = [word([24] * 14 + [120, 140]), word([150] * 4 + [HIGH] * 12, record_start=True)]
    record, _ = record_of(lines)
    assert record.entries == []


def test_crossing_at_sample_zero_of_later_word_is_kept():
    lines = [word(QUIET), word(QUIET, record_start=True), word([HIGH] * 16)]
    record, _ = record_of(lines)
    assert times(record) == [1024 - fraction(True, 24, HIGH, 128)]


def test_dropped_edges_do_not_count_towards_n():
    lines = [word(QUIET), word(toggles(CROSSINGS_PER_WORD + 1), record_start=True)]
    record, model = record_of(lines)
    assert len(record.entries) == CROSSINGS_PER_WORD
    assert not any(entry_dropped(value) for value in record.entries)
    assert model.counters.dropped_words == 0


def test_more_than_n_edges_sets_dropped_flag():
    lines = [word(QUIET), word(QUIET, record_start=True), word(toggles(16)),
             word(toggles(CROSSINGS_PER_WORD))]
    record, model = record_of(lines)
    last = CROSSINGS_PER_WORD - 1
    rising = last % 2 == 0
    assert len(record.entries) == 2 * CROSSINGS_PER_WORD
    assert all(entry_dropped(value) for value in record.entries[:CROSSINGS_PER_WORD])
    assert not any(entry_dropped(value) for value in record.entries[CROSSINGS_PER_WORD:])
    assert times(record)[last] == 1024 + 64 * last - fraction(rising, *crossing_pair(rising), 128)
    assert model.counters.dropped_words == 1
    assert record.dropped


def test_entry_layout():
    value = entry(True, True, (5 << 10) | (3 << 6) | 17)
    assert value == 0xE0000000 | 5 << 10 | 3 << 6 | 17
    assert entry_time(value) == 5 * 1024 + 3 * 64 + 17
    assert entry(False, False, 0) == 0x80000000


# record control

def peak_words(count):
    levels = gen_cases.peak_levels(count)
    return [word(data) for data in gen_cases.words_of(np.where(levels, HIGH, 24))]


# the opening word has two edges, so the edge limit falls inside a peak word for N of 6 to 8
OPENING = toggles(2, first=14)
OPENING_REST = (RECORD_EDGES - 2) % CROSSINGS_PER_WORD
LIMIT_WORDS = (RECORD_EDGES - 2 + CROSSINGS_PER_WORD - 1) // CROSSINGS_PER_WORD


def test_edge_limit_inside_a_word():
    lines = [word(QUIET), word(OPENING, record_start=True)]
    lines += peak_words(LIMIT_WORDS + 8)
    record, model = record_of(lines)
    assert len(record.entries) == RECORD_EDGES
    assert record.cause == CAUSE_EDGES
    assert record.words == 1 + LIMIT_WORDS
    assert (record.last_word_captured, record.last_word_kept) == (OPENING_REST, CROSSINGS_PER_WORD)


def test_word_limit_and_empty_record():
    lines = [word(QUIET, record_start=True)] + [word(QUIET)] * (RECORD_WORDS + 10)
    record, model = record_of(lines)
    assert (record.words, record.cause, record.entries) == (RECORD_WORDS, CAUSE_WORDS, [])
    assert model.beats() == [(trailer(0, CAUSE_WORDS, False), 0xFF, 1)]


def test_edges_and_words_in_one_word_give_edges():
    filled = (RECORD_EDGES - 1) // CROSSINGS_PER_WORD
    peaks = peak_words(filled)
    filler = word([peaks[-1].data[-1]] * 16)
    lines = [word(QUIET), word(QUIET, record_start=True)] + peaks
    lines += [filler] * (RECORD_WORDS - 2 - filled) + peak_words(1)
    record, _ = record_of(lines)
    assert (record.words, len(record.entries), record.cause) == (
        RECORD_WORDS, RECORD_EDGES, CAUSE_EDGES)


def full_record():
    lines = [word(QUIET), word(OPENING, record_start=True)]
    return lines + peak_words(LIMIT_WORDS)


def test_dead_time_is_three_cycles():
    head = full_record()
    model = run(head)
    end = model.records[0].last_cycle
    assert end == len(head) - 1
    tail = [word(QUIET, record_start=True)] * 4
    model = run(head + tail)
    assert model.counters.ignored_starts == 3
    assert model.records[1].start_cycle == end + 4
    assert model.records[1].half == 1


def test_start_with_adc_valid_low_is_ignored():
    model = run([word(QUIET), gap(record_start=True), word(QUIET)])
    assert (model.counters.ignored_starts, model.counters.records) == (1, 0)


def test_start_during_capture_is_ignored():
    lines = [word(QUIET), word(QUIET, record_start=True)] + [word(QUIET, record_start=True)] * 3
    model = run(lines)
    assert (model.counters.ignored_starts, model.counters.records) == (3, 1)


def test_start_while_half_busy_is_ignored():
    lines = full_record()
    end = len(lines) - 1
    lines += [word(QUIET)] * 9 + [word(QUIET, record_start=True), word(QUIET)]
    lines += [word(QUIET, command=COMMAND_ABORT)] + [word(QUIET)] * 10
    lines += [word(QUIET, command=COMMAND_ARM)] + [word(QUIET)] * 10
    lines += [word(QUIET, record_start=True)]
    model = run(lines, delay=2)
    assert (model.counters.records, model.counters.ignored_starts) == (2, 1)

    busy = lines + [word(QUIET)] * (end + 4 * RECORD_EDGES - len(lines) - 1)
    model = run(busy + [word(QUIET, record_start=True)], delay=2)
    assert (model.counters.records, model.counters.ignored_starts) == (2, 2)

    with pytest.raises(UncertainOutcome):
        run(busy + [word(QUIET)] * 100 + [word(QUIET, record_start=True)], delay=2)

    free = busy + [word(QUIET)] * 401 + [word(QUIET, record_start=True)]
    model = run(free, delay=2)
    assert (model.counters.records, model.records[-1].half) == (3, 0)


def test_half_timing_bounds():
    timing = StoreTiming()
    record = type("R", (), {})()
    record.half, record.last_cycle, record.entries = 0, 1000, [0] * 100
    timing.record_ended(record)
    assert timing.half_free(0, 999 + 400) is False
    assert timing.half_free(0, 1000 + 400 + 400) is True
    with pytest.raises(UncertainOutcome):
        timing.half_free(0, 1000 + 400 + 100)


def test_abort_during_record_sends_trailer_and_disarms():
    lines = [word(QUIET), word(QUIET, record_start=True), word([HIGH] * 16),
             word(QUIET, command=COMMAND_ABORT)] + [word(QUIET)] * 5
    lines += [word(QUIET, record_start=True)]
    model = run(lines, delay=2)
    record = model.records[0]
    assert (len(record.entries), record.cause) == (2, CAUSE_ABORT)
    assert model.beats()[-1] == (trailer(2, CAUSE_ABORT, False), 0xFF, 1)
    assert not model.armed
    assert model.counters.ignored_starts == 1


def test_abort_without_record_only_disarms():
    lines = [word(QUIET, command=COMMAND_ABORT)] + [word(QUIET)] * 4
    lines += [word(QUIET, record_start=True)] + [word(QUIET)] * 4
    model = run(lines, delay=2)
    assert model.beats() == []
    assert (model.counters.ignored_starts, model.counters.records) == (1, 0)


def test_abort_meeting_start_comes_first():
    lines = [word(QUIET, command=COMMAND_ABORT), word(QUIET), word(QUIET, record_start=True)]
    model = run(lines, delay=2)
    assert (model.counters.ignored_starts, model.counters.records) == (1, 0)


def test_abort_meeting_last_word_keeps_its_cause():
    lines = [word(QUIET, record_start=True)] + [word(QUIET)] * (RECORD_WORDS + 1)
    lines[RECORD_WORDS - 3] = word(QUIET, command=COMMAND_ABORT)
    model = run(lines, delay=2)
    assert model.records[0].last_cycle == RECORD_WORDS - 1
    assert model.records[0].cause == CAUSE_WORDS
    assert not model.armed


def test_abort_keeps_the_word_it_meets():
    lines = [word(QUIET), word(QUIET, record_start=True, command=COMMAND_ABORT)]
    lines += [word([HIGH] * 16)] + [word(QUIET)] * 3
    model = run(lines, delay=1)
    record = model.records[0]
    assert (record.words, len(record.entries), record.cause) == (2, 1, CAUSE_ABORT)


def test_arm_during_capture_applies_to_next_record():
    other = Config(lower=50, mid=100, upper=220, kp=10, ki=20, ui=100000)
    lines = [word(QUIET), word(QUIET, record_start=True)]
    words = (RECORD_EDGES + CROSSINGS_PER_WORD - 1) // CROSSINGS_PER_WORD
    lines += [word(QUIET, command=COMMAND_ARM, argument=1)] + peak_words(words + 8)
    lines += [word(QUIET)] * 8 + [word(QUIET, record_start=True)] + [word(QUIET)] * 4
    model = run(lines, configs=[CONFIG, other], delay=3)
    assert [record.config for record in model.records] == [CONFIG, other]
    first = model.records[0]
    assert first.entries[0] == entry(True, False, 2048 + 64 - fraction(True, 24, HIGH, 128))
    assert len(first.entries) == RECORD_EDGES

    # last entry, inside the final peak word
    levels = gen_cases.peak_levels(words)
    position = np.flatnonzero(np.diff(levels))[RECORD_EDGES - 1] + 1
    rising = bool(levels[position])
    assert entry_time(first.entries[-1]) == (
        1024 * 2 + 64 * position - fraction(rising, *crossing_pair(rising), 128))


def test_arm_meeting_start_leaves_old_settings():
    other = Config(lower=50, mid=100, upper=220, ui=100000)
    lines = [word(QUIET, command=COMMAND_ARM, argument=1), word(QUIET), word(QUIET),
             word(QUIET, record_start=True)] + [word(QUIET)] * 4
    model = run(lines, configs=[CONFIG, other], delay=3)
    assert model.records[0].config == CONFIG
    assert model.pending == other


def test_one_arm_serves_several_records():
    lines = [word(QUIET)]
    for _ in range(3):
        lines += [word(OPENING, record_start=True)] + peak_words(LIMIT_WORDS)
        lines += [word(QUIET)] * 20000
    model = run(lines)
    assert [record.cause for record in model.records] == [CAUSE_EDGES] * 3
    assert [record.half for record in model.records] == [0, 1, 0]


def test_records_counter_wraps_and_ignored_saturates():
    model = Model([CONFIG])
    model.counters.records = 0xFFFF
    model.counters.accept()
    model.counters.ignored_starts = 0xFFFF
    model.counters.ignore()
    model.counters.dropped_words = 0xFFFF
    model.counters.drop()
    assert (model.counters.records, model.counters.ignored_starts,
            model.counters.dropped_words) == (0, 0xFFFF, 0xFFFF)


# golden pll

def test_first_edge_gives_zero_and_resets_state():
    trace = []
    assert golden_pll([12345], CONFIG, trace) == [0]
    assert trace == [(0, G_ONE)]


def test_loop_hand_steps():
    assert CONFIG.recip == 1 << 23
    state = LoopState()
    assert loop_step(state, 512, CONFIG) == (0, 0)
    assert (state.r, state.g) == (0, G_ONE)
    assert loop_step(state, 520, CONFIG) == (16384, 8)
    assert (state.r, state.g) == (14336, G_ONE - 64)
    assert loop_step(state, 508, CONFIG) == (6140, 2)
    assert (state.r, state.g) == (5373, G_ONE - 87)
    assert loop_step(state, 504, CONFIG) == (-11017, -6)
    assert (state.r, state.g) == (-9639, G_ONE - 43)


def test_negative_error_rounds_towards_minus_infinity():
    assert tie_from_error(-1, G_ONE, 16384) == -1
    assert tie_from_error(1, G_ONE, 16384) == 0


def test_step_saturates():
    config = Config(ui=16384, kp=0, ki=0)
    assert config.recip == 1 << 26
    state = LoopState()
    assert loop_step(state, (1 << 25) - 1, config)[0] == -16
    state = LoopState()
    assert loop_step(state, 1 << 22, config)[0] == -16
    state = LoopState()
    assert loop_step(state, (1 << 22) - 1, config)[0] == -16384


def test_frequency_clamps():
    config = Config(ui=131072, kp=0, ki=255)
    state = LoopState(r=0, g=(1 << 23) + 10)
    assert loop_step(state, 410, config)[0] == 419840
    assert state.g == 1 << 23
    state = LoopState(r=0, g=(3 << 23) - 10)
    assert loop_step(state, 205, config)[0] == -418817
    assert state.g == 3 << 23


def test_tie_uses_two_minus_g():
    assert tie_from_error(1 << 16, 3 << 22, 1 << 17) == 40
    assert tie_from_error(1 << 16, 5 << 22, 1 << 17) == 24


def test_tie_saturates():
    assert tie_from_error((1 << 19) - 1, 1 << 23, (1 << 24) - 1) == 32767
    assert tie_from_error(-(1 << 19), 1 << 23, (1 << 24) - 1) == -32768
    assert tie_from_error((1 << 19) - 1, G_ONE, (1 << 24) - 1) == 32767
    assert tie_from_error(1 << 18, G_ONE, (1 << 24) - 1) == 16383


# stream

def test_trailer_layout():
    assert trailer(4096, CAUSE_EDGES, True) == 0x9000
    assert trailer(5, CAUSE_ABORT, False) == 0x4005
    assert trailer(0, CAUSE_WORDS, False) == 0x2000
    assert beat_value((0x9000, 0xFF, 1)) == 0x1FF0000000000009000


def test_partial_beat_keeps():
    beats = packet([1, -2, 3, -4, 5], CAUSE_ABORT, False)
    assert beats == [(0xFFFC0003FFFE0001, 0xFF, 0), (0x0005, 0x03, 0),
                     (0x4005, 0xFF, 1)]
    assert [keep for _, keep, _ in packet([0] * 7, 0, False)] == [0xFF, 0x3F, 0xFF]
    assert [keep for _, keep, _ in packet([0] * 8, 0, False)] == [0xFF, 0xFF, 0xFF]
    assert packet([], CAUSE_WORDS, False) == [(0x2000, 0xFF, 1)]


def test_stimulus_line_layout():
    line = Line(COMMAND_ARM, 2, True, True, bytes(range(16)))
    assert f"{line.value:036x}" == "1203" + "0f0e0d0c0b0a09080706050403020100"
    assert Line.from_value(line.value) == line
    assert f"{Line(COMMAND_ABORT, valid=True).value:036x}" == "2001" + "0" * 32


# loop lock with a frequency offset

@pytest.mark.parametrize("frequency_offset", [0.005, 0.02, -0.005, -0.02])
def test_lock_with_frequency_offset(frequency_offset):
    rng = np.random.default_rng(7)
    ui = gen_cases.OFFSET_UI
    samples = gen_cases.offset_samples(ui, frequency_offset, rng, preamble=600, blocks=24)
    lines = [word(QUIET)]
    data = gen_cases.words_of(samples)
    lines += [word(data[0], record_start=True)] + [word(value) for value in data[1:]]
    lines += [word(QUIET)] * 8 + [word(QUIET, command=COMMAND_ABORT)] + [word(QUIET)] * 8
    record = run(lines, configs=[gen_cases.OFFSET_CONFIG], delay=2).records[0]
    ties = record.ties()
    steps = np.diff(times(record)) / 64 / (ui * (1 + frequency_offset))
    assert len(ties) > 2000
    assert max(np.rint(steps)) == 31
    assert max(abs(tie) for tie in ties[1024:]) <= 1


# generated cases

@pytest.mark.parametrize("name", [builder.__name__ for builder in gen_cases.CASE_BUILDERS])
def test_case_files_match_model(name):
    folder = gen_cases.CASES / name
    for file_name, digits in (("info.hex", 8), ("stim.hex", 36), ("expect.hex", 19)):
        text = (folder / file_name).read_text()
        assert text.endswith("\n")
        assert all(len(line) == digits for line in text.split("\n")[:-1])

    info, configs, lines, beats = gen_cases.read_case(name)
    assert len(info) == 20
    assert (info[0], info[1]) == (len(lines), len(beats))
    model = Model(configs, landing_delay=100).run(lines).finish()
    assert [beat_value(beat) for beat in model.beats()] == beats
    counters = model.counters
    assert info[3:6] == [counters.ignored_starts, counters.records, counters.dropped_words]
    assert all(record.cause is not None for record in model.records)

    table = [int(text, 16) for text in (folder / "records.hex").read_text().split()]
    entries = [int(text, 16) for text in (folder / "entries.hex").read_text().split()]
    first = 0
    assert len(table) == len(model.records)
    for line, record in zip(table, model.records):
        assert line == record.half << 96 | record.start_cycle << 64 | first << 32 | len(record.entries)
        assert entries[first:first + len(record.entries)] == record.entries
        first += len(record.entries)
    assert len(entries) == first
