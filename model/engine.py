from dataclasses import dataclass, field

from .fp import NEGATIVE_ZERO, bf16_round, bf16_widen, fp32_add

MALFORMED, DISABLED, NOT_MEMBER, DUPLICATE, CONFLICT, SAME_STREAM, FLUSHED = range(7)
CAUSES = ("MALFORMED", "DISABLED", "NOT_MEMBER", "DUPLICATE", "CONFLICT", "SAME_STREAM", "FLUSHED")

FP32, BF16 = 0, 1
STREAMS = 4
SLICES = 4
ENTRIES = 32
GROUPS = 64
COUNT_LIMIT = 0xFFFF
ID_VALUE = 0x4D410001

GROUP_BASE = 0x000
STATUS = 0x200
DROP_COUNT_BASE = 0x204
OPEN_LINES_BASE = 0x220
ENTRY_FLUSH = 0x230
ENTRY_FREE = 0x234
ID = 0x238

HELD_CLOSED = "flushed"


def line_hash(line):
    folded = (line ^ (line >> 7) ^ (line >> 14) ^ (line >> 21)) & 0x7F
    return folded ^ ((line >> 28) & 0x3F)


def slice_of(line):
    return line_hash(line) & 0x3


def entry_of(line):
    return line_hash(line) >> 2


def rank_of(mask, port):
    return bin(mask & ((1 << port) - 1)).count("1")


def elements(beats, format):
    """The line's elements as FP32 patterns, element 0 first."""
    width = 32 if format == FP32 else 16
    per_beat = 256 // width
    values = [(beats[index // per_beat] >> (width * (index % per_beat))) & ((1 << width) - 1)
              for index in range(2 * per_beat)]
    return values if format == FP32 else [bf16_widen(value) for value in values]


def pack(values, format):
    """Two 256-bit beats from the finished sums of a line."""
    width = 32 if format == FP32 else 16
    if format == BF16:
        values = [bf16_round(value) for value in values]
    per_beat = 256 // width
    return [sum(value << (width * index) for index, value in enumerate(values[beat * per_beat:(beat + 1) * per_beat]))
            for beat in range(2)]


@dataclass
class Beat:
    data: int
    port: int
    group: int
    addr: int
    last: int


@dataclass
class Result:
    slice: int
    line: int
    group: int
    format: int
    beats: list


@dataclass
class Drop:
    stream: int
    cause: int
    line: int
    port: int


@dataclass
class Line:
    line: int
    group: int
    format: int
    mask: int
    next_rank: int = 0
    streams: set = field(default_factory=set)
    parked: dict = field(default_factory=dict)
    sums: list = field(default_factory=list)

    @property
    def members(self):
        return bin(self.mask).count("1")


class Engine:
    """Contributions are decided in the order in which their last beats are given to beat(). The hardware
    decides contributions that meet in one cycle in a free order, so a test that depends on that order gives
    the beats here in the order that it expects."""

    def __init__(self):
        self.table = [0] * GROUPS
        self.core_reset()

    def core_reset(self):
        """Clears lines, streams, counters and status. The group table keeps its contents."""
        self.entries = [[None] * ENTRIES for _ in range(SLICES)]
        self.pending = [[] for _ in range(STREAMS)]
        self.forwarded = [0] * STREAMS
        self.counts = [0] * len(CAUSES)
        self.status = 0
        self.results = []
        self.drops = []

    def beat(self, stream, beat):
        """One beat accepted on a stream. Returns the results and drops that it caused."""
        if not self.pending[stream]:
            self.forwarded[stream] = self.table[beat.group]
        self.pending[stream].append(beat)
        if not beat.last:
            return []
        beats, self.pending[stream] = self.pending[stream], []
        first_results, first_drops = len(self.results), len(self.drops)
        if self._well_formed(beats):
            self._decide(stream, beats, self.forwarded[stream])
        else:
            self._drop(stream, MALFORMED, beats[0].addr >> 6, beats[0].port)
        return self.results[first_results:] + self.drops[first_drops:]

    def contribute(self, stream, port, group, line, beats):
        """Both beats of a well-formed contribution."""
        first = self.beat(stream, Beat(beats[0], port, group, line << 6, 0))
        return first + self.beat(stream, Beat(beats[1], port, group, (line << 6) + 32, 1))

    @staticmethod
    def _well_formed(beats):
        if len(beats) != 2:
            return False
        first, second = beats
        return (not first.last and not (first.addr >> 5) & 1 and second.last and (second.addr >> 5) & 1
                and first.port == second.port and first.group == second.group and first.addr >> 6 == second.addr >> 6)

    def _drop(self, stream, cause, line, port):
        self.counts[cause] = min(self.counts[cause] + 1, COUNT_LIMIT)
        self.status |= 1 << cause
        self.drops.append(Drop(stream, cause, line, port))

    def _decide(self, stream, beats, word):
        port, group, line = beats[0].port, beats[0].group, beats[0].addr >> 6
        where = slice_of(line), entry_of(line)
        held = self.entries[where[0]][where[1]]
        if held == HELD_CLOSED:
            return self._drop(stream, FLUSHED, line, port)
        if held is None:
            mask = word & 0xFFFFFFFF
            if not (word >> 33) & 1:
                return self._drop(stream, DISABLED, line, port)
            if not (mask >> port) & 1:
                return self._drop(stream, NOT_MEMBER, line, port)
            held = Line(line, group, (word >> 32) & 1, mask)
            self.entries[where[0]][where[1]] = held
        else:
            if line != held.line or group != held.group:
                return self._drop(stream, CONFLICT, line, port)
            if not (held.mask >> port) & 1:
                return self._drop(stream, NOT_MEMBER, line, port)
        rank = rank_of(held.mask, port)
        if rank < held.next_rank or rank in held.parked:
            return self._drop(stream, DUPLICATE, line, port)
        if stream in held.streams:
            return self._drop(stream, SAME_STREAM, line, port)
        held.streams.add(stream)
        held.parked[rank] = [beat.data for beat in beats]
        while held.next_rank in held.parked:
            self._add(held, held.parked.pop(held.next_rank))
        if held.next_rank == held.members:
            self.results.append(Result(where[0], line, group, held.format, pack(held.sums, held.format)))
            self.entries[where[0]][where[1]] = None

    @staticmethod
    def _add(held, beats):
        values = elements(beats, held.format)
        if held.next_rank == 0:
            held.sums = [fp32_add(value, NEGATIVE_ZERO) for value in values]
        else:
            held.sums = [fp32_add(total, value) for total, value in zip(held.sums, values)]
        held.next_rank += 1

    def flush(self, slice, entry):
        self.entries[slice][entry] = HELD_CLOSED

    def free(self, slice, entry):
        if self.entries[slice][entry] == HELD_CLOSED:
            self.entries[slice][entry] = None

    def open_lines(self, slice):
        return sum(isinstance(held, Line) for held in self.entries[slice])

    def write(self, addr, data, strobe=0xF):
        """An AXI4-Lite write. The byte strobes are honoured on the group table only."""
        word = addr & 0xFFC
        if word < STATUS:
            group, shift = word >> 3, 32 * ((word >> 2) & 1)
            bits = sum(0xFF << (8 * byte) for byte in range(4) if (strobe >> byte) & 1) << shift
            self.table[group] = (self.table[group] & ~bits) | ((data << shift) & bits)
        elif word == STATUS:
            self.status &= ~data
        elif DROP_COUNT_BASE <= word < OPEN_LINES_BASE:
            self.counts[(word - DROP_COUNT_BASE) >> 2] = 0
        elif word == ENTRY_FLUSH:
            self.flush((data >> 5) & 0x3, data & 0x1F)
        elif word == ENTRY_FREE:
            self.free((data >> 5) & 0x3, data & 0x1F)

    def read(self, addr):
        word = addr & 0xFFC
        if word < STATUS:
            return (self.table[word >> 3] >> (32 * ((word >> 2) & 1))) & 0xFFFFFFFF
        if word == STATUS:
            return self.status
        if DROP_COUNT_BASE <= word < OPEN_LINES_BASE:
            return self.counts[(word - DROP_COUNT_BASE) >> 2]
        if OPEN_LINES_BASE <= word < ENTRY_FLUSH:
            return self.open_lines((word - OPEN_LINES_BASE) >> 2)
        if word == ID:
            return ID_VALUE
        return 0
