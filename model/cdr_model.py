import math
from dataclasses import dataclass, field

CROSSINGS_PER_WORD = 6
SAMPLES_PER_WORD = 16
RECORD_EDGES = 4096
RECORD_WORDS = 32768
DEAD_CYCLES = 3

CAUSE_EDGES = 0
CAUSE_WORDS = 1
CAUSE_ABORT = 2

COMMAND_NONE = 0
COMMAND_ARM = 1
COMMAND_ABORT = 2
COMMAND_PROGRAM = 3

MASK20 = (1 << 20) - 1
S_MAX = (1 << 32) - 1
G_ONE = 1 << 24
G_MIN = 1 << 23
G_MAX = 3 << 23


class UncertainOutcome(Exception):
    pass


# configuration

def reciprocal(ui):
    return (1 << 40) // ui


@dataclass(frozen=True)
class Config:
    lower: int = 0x60
    mid: int = 0x80
    upper: int = 0xA0
    kp: int = 0x20
    ki: int = 0x10
    ui: int = 0

    @classmethod
    def from_registers(cls, levels, gains, ui):
        return cls(levels & 0xFF, (levels >> 8) & 0xFF, (levels >> 16) & 0xFF,
                   gains & 0xFF, (gains >> 8) & 0xFF, ui & 0xFFFFFF)

    @property
    def levels_register(self):
        return self.lower | self.mid << 8 | self.upper << 16

    @property
    def gains_register(self):
        return self.kp | self.ki << 8

    @property
    def recip(self):
        return reciprocal(self.ui)

    @property
    def levels(self):
        return (self.lower, self.mid, self.upper)

    def usable(self):
        return self.ui >= 16384 and self.lower < self.mid <= self.upper


# front end

@dataclass(frozen=True)
class Crossing:
    index: int
    before: int
    after: int


@dataclass(frozen=True)
class Edge:
    rising: bool
    crossing: Crossing | None
    qualified_at: int


def fraction(rising, before, after, mid):
    if rising:
        return 64 * (after - mid) // (after - before)
    return 64 * (mid - after) // (before - after)


def edge_time(edge, mid, first_sample):
    """Time in 1/64 sample from the record's first sample, or None when the edge is dropped."""
    crossing = edge.crossing
    if crossing is None:
        return None
    offset = crossing.index - first_sample
    if offset < 1:
        return None
    return 64 * offset - fraction(edge.rising, crossing.before, crossing.after, mid)


class FrontEnd:
    def __init__(self):
        self.state = 0
        self.last = None
        self.last_high = None
        self.next_index = 0
        self.rising = None
        self.falling = None

    def quiet(self, samples, levels):
        # shortcut for speed: a word that repeats the last sample changes no state
        last = self.last
        if last is None or samples.count(last) != SAMPLES_PER_WORD:
            return False
        lower, mid, upper = levels
        if (last >= mid) != self.last_high:
            return False
        if last >= upper:
            return self.state == 1
        if last <= lower:
            return self.state == 0
        return True

    def take_word(self, samples, levels):
        if self.quiet(samples, levels):
            self.next_index += SAMPLES_PER_WORD
            return []

        lower, mid, upper = levels
        state = self.state
        last = self.last
        last_high = self.last_high
        index = self.next_index
        rising = self.rising
        falling = self.falling
        edges = []
        for sample in samples:
            high = sample >= mid
            if last_high is not None and high != last_high:
                if high:
                    rising = Crossing(index, last, sample)
                else:
                    falling = Crossing(index, last, sample)
            if state == 0 and sample >= upper:
                state = 1
                edges.append(Edge(True, rising, index))
            elif state == 1 and sample <= lower:
                state = 0
                edges.append(Edge(False, falling, index))
            last = sample
            last_high = high
            index += 1

        self.state = state
        self.last = last
        self.last_high = last_high
        self.next_index = index
        self.rising = rising
        self.falling = falling
        return edges


# compaction and entries

def compact(times, limit=CROSSINGS_PER_WORD):
    """First `limit` kept edges of a word and whether the word had more."""
    return times[:limit], len(times) > limit


def entry(rising, dropped, time):
    return 1 << 31 | int(rising) << 30 | int(dropped) << 29 | time


def entry_time(value):
    return value & ((1 << 25) - 1)


def entry_rising(value):
    return bool(value >> 30 & 1)


def entry_dropped(value):
    return bool(value >> 29 & 1)


# golden pll

def signed20(value):
    value &= MASK20
    return value - (1 << 20) if value >> 19 else value


def saturate16(value):
    return max(-32768, min(32767, value))


def tie_from_error(error, g, ui):
    u = error * ((1 << 25) - g) // (1 << 24)
    return saturate16(u * ui // (1 << 28))


@dataclass
class LoopState:
    r: int = 0
    g: int = G_ONE


def loop_step(state, d, config):
    """One edge of the recurrence. Returns (e, tie) and updates the state in place."""
    s = min(d * config.recip // (1 << 16), S_MAX)
    w = (s * state.g // (1 << 20)) & MASK20
    error = signed20(state.r + w)
    tie = tie_from_error(error, state.g, config.ui)
    state.r = error - error * config.kp // (1 << 8)
    state.g = min(max(state.g - error * config.ki // (1 << 12), G_MIN), G_MAX)
    return error, tie


def golden_pll(times, config, trace=None):
    ties = []
    state = LoopState()
    for k, time in enumerate(times):
        if k == 0:
            ties.append(0)
        else:
            error, tie = loop_step(state, time - times[k - 1], config)
            ties.append(tie)
        if trace is not None:
            trace.append((state.r, state.g))
    return ties


# stream

def trailer(count, cause, dropped):
    return count | cause << 13 | int(dropped) << 15


def packet(ties, cause, dropped):
    """Beats of one record as (tdata, tkeep, tlast)."""
    beats = []
    for first in range(0, len(ties), 4):
        lanes = ties[first:first + 4]
        data = 0
        keep = 0
        for lane, tie in enumerate(lanes):
            data |= (tie & 0xFFFF) << (16 * lane)
            keep |= 0b11 << (2 * lane)
        beats.append((data, keep, 0))
    beats.append((trailer(len(ties), cause, dropped), 0xFF, 1))
    return beats


def beat_value(beat):
    data, keep, last = beat
    return last << 72 | keep << 64 | data


# records and halves

@dataclass
class Record:
    number: int
    half: int
    config: Config
    start_cycle: int
    first_sample: int
    words: int = 0
    entries: list = field(default_factory=list)
    dropped: bool = False
    cause: int | None = None
    last_cycle: int | None = None
    last_word_kept: int = 0
    last_word_captured: int = 0

    @property
    def times(self):
        return [entry_time(value) for value in self.entries]

    def ties(self):
        return golden_pll(self.times, self.config)

    def beats(self):
        return packet(self.ties(), self.cause, self.dropped)


@dataclass
class StoreTiming:
    """Bounds on when the loop and the stream release a record.

    The model is not cycle accurate after capture, so a half is only known to be
    free after the latest release and only known to be busy before the earliest.
    """
    loop_slack: int = 200
    release_slack: int = 200
    stream_cycles_per_beat: int = 4
    free_at: list = field(default_factory=lambda: [None, None])
    busy_until: list = field(default_factory=lambda: [None, None])
    tie_free_latest: int = -(1 << 40)
    tie_free_earliest: int = -(1 << 40)

    def record_ended(self, record):
        count = len(record.entries)
        beats = math.ceil(count / 4) + 1
        start_latest = max(record.last_cycle, self.tie_free_latest)
        start_earliest = max(record.last_cycle, self.tie_free_earliest)
        loop_latest = start_latest + 4 * count + self.loop_slack
        self.free_at[record.half] = loop_latest + self.release_slack
        self.busy_until[record.half] = start_earliest + 4 * count
        self.tie_free_latest = (loop_latest + beats * self.stream_cycles_per_beat
                                + self.release_slack)
        self.tie_free_earliest = start_earliest + 4 * count + beats

    def half_free(self, half, cycle):
        if self.free_at[half] is None or cycle >= self.free_at[half]:
            return True
        if cycle < self.busy_until[half]:
            return False
        raise UncertainOutcome(f"half {'AB'[half]} at cycle {cycle} may or may not be free "
                               f"(busy until {self.busy_until[half]}, free at {self.free_at[half]})")

    def certain_free_at(self, half):
        return self.free_at[half] or 0


# stimulus

@dataclass(frozen=True)
class Line:
    command: int = COMMAND_NONE
    argument: int = 0
    record_start: bool = False
    valid: bool = False
    data: bytes = bytes(SAMPLES_PER_WORD)

    @property
    def value(self):
        return (self.command << 140 | self.argument << 136 | int(self.record_start) << 129
                | int(self.valid) << 128 | int.from_bytes(self.data, "little"))

    @classmethod
    def from_value(cls, value):
        return cls(value >> 140 & 0xF, value >> 136 & 0xF, bool(value >> 129 & 1),
                   bool(value >> 128 & 1), (value & ((1 << 128) - 1)).to_bytes(16, "little"))


@dataclass
class Counters:
    ignored_starts: int = 0
    records: int = 0
    dropped_words: int = 0

    def ignore(self):
        self.ignored_starts = min(self.ignored_starts + 1, 0xFFFF)

    def accept(self):
        self.records = (self.records + 1) & 0xFFFF

    def drop(self):
        self.dropped_words = min(self.dropped_words + 1, 0xFFFF)


class Model:
    """Block from stimulus lines to stream beats.

    `configs` are the configuration sets of the case, set 0 being armed before line 0.
    A command given on line c reaches the clk_in family at cycle c + landing_delay.
    """

    def __init__(self, configs, landing_delay=100, timing=None):
        self.configs = list(configs)
        self.landing_delay = landing_delay
        self.timing = timing or StoreTiming()
        self.frontend = FrontEnd()
        self.counters = Counters()
        self.pending = self.configs[0]
        self.armed = True
        self.record = None
        self.records = []
        self.next_half = 0
        self.dead_until = -1
        self.held_levels = None
        self.landings = {}
        self.cycle = 0
        self.word_times = []

    # commands

    def schedule(self, line):
        if line.command in (COMMAND_ARM, COMMAND_ABORT):
            landing = self.cycle + self.landing_delay
            self.landings.setdefault(landing, []).append((line.command, line.argument))

    def land_arm(self, argument):
        self.pending = self.configs[argument]
        self.armed = True

    # record control

    def start_allowed(self, line):
        if not (line.valid and self.armed and self.record is None):
            return False
        if self.cycle <= self.dead_until:
            return False
        return self.timing.half_free(self.next_half, self.cycle)

    def start_record(self, first_sample):
        self.counters.accept()
        self.record = Record(len(self.records), self.next_half, self.pending, self.cycle,
                             first_sample, last_cycle=self.cycle)
        self.records.append(self.record)
        self.next_half ^= 1

    def end_record(self, cause, last_cycle):
        record = self.record
        record.cause = cause
        record.last_cycle = last_cycle
        self.dead_until = last_cycle + DEAD_CYCLES
        self.held_levels = record.config.levels if cause == CAUSE_EDGES else None
        self.timing.record_ended(record)
        self.record = None

    def capture_word(self, edges):
        record = self.record
        mid = record.config.mid
        kept = []
        for edge in edges:
            time = edge_time(edge, mid, record.first_sample)
            if time is not None:
                kept.append((edge.rising, time))
        captured, dropped = compact(kept)
        if dropped:
            record.dropped = True
            self.counters.drop()

        record.words += 1
        record.last_cycle = self.cycle
        record.last_word_kept = len(kept)
        record.last_word_captured = 0
        for rising, time in captured:
            record.entries.append(entry(rising, dropped, time))
            record.last_word_captured += 1
            if len(record.entries) == RECORD_EDGES:
                self.end_record(CAUSE_EDGES, self.cycle)
                return
        if record.words == RECORD_WORDS:
            self.end_record(CAUSE_WORDS, self.cycle)

    # one clk_in cycle

    def step(self, line):
        self.schedule(line)
        landed = self.landings.pop(self.cycle, [])
        aborted = any(command == COMMAND_ABORT for command, argument in landed)
        if aborted:
            self.armed = False

        if self.record is not None:
            levels = self.record.config.levels
        elif self.held_levels is not None and self.cycle <= self.dead_until:
            levels = self.held_levels
        else:
            levels = self.pending.levels
        first_sample = self.frontend.next_index
        edges = self.frontend.take_word(line.data, levels) if line.valid else []

        if line.record_start:
            if self.start_allowed(line):
                self.start_record(first_sample)
            else:
                self.counters.ignore()

        if self.record is not None and line.valid:
            self.capture_word(edges)

        # the word that meets an abort still belongs to the record and keeps its own end cause
        if aborted and self.record is not None:
            self.end_record(CAUSE_ABORT, self.record.last_cycle)
            self.dead_until = self.cycle + DEAD_CYCLES

        # an arm landing with an accepted start leaves that record on the old set
        for command, argument in landed:
            if command == COMMAND_ARM:
                self.land_arm(argument)

        self.cycle += 1

    def run(self, lines):
        for line in lines:
            self.step(line)
        return self

    def finish(self):
        """Lands the commands still in flight after the last line."""
        while self.landings:
            self.step(Line())
        return self

    # results

    def finished_records(self):
        return [record for record in self.records if record.cause is not None]

    def beats(self):
        beats = []
        for record in self.finished_records():
            beats.extend(record.beats())
        return beats


def simulate(lines, configs, landing_delay=100):
    return Model(configs, landing_delay).run(lines).finish()
