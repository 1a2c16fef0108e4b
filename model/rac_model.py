"""Reference model of the Eufaula-RAC line word stream."""

import math
import zlib
from dataclasses import dataclass, field
from fractions import Fraction
from functools import lru_cache

import numpy as np

SF_CYCLES = 256
QUARTERS = 4
CHANNELS = 4
WORD_BYTES = 40
LINE_BYTES = QUARTERS * WORD_BYTES
MAX_WORDS = 240
C_BITS = 14
LEGAL_SLOTS = (8, 10, 20, 40)

OWNER_OVERHEAD = 0xFE
OWNER_IDLE = 0xFF
STUFF_BYTE = 0x55

# Words a channel may be behind on requests before one misses its line cycle.
# The four-word buffer in front of the crossbar sets this, and it is the 3 of
# the k + 3 calendar rule.
REQUEST_SLACK = 3

CLOCK_PERIOD_PS = Fraction("677.9")
SUPERFRAME_NS = SF_CYCLES * CLOCK_PERIOD_PS / 1000

STUFF_WORD = bytes([STUFF_BYTE]) * WORD_BYTES
ZERO_WORD = bytes(WORD_BYTES)


# Configuration

@dataclass(frozen=True)
class ChannelConfig:
    enable: bool = False
    c: int = 0
    n: int = 0

    @property
    def word(self):
        return (int(self.enable) << 31) | (self.c << 16) | self.n

    @classmethod
    def from_word(cls, word):
        return cls(bool(word >> 31 & 1), word >> 16 & 0x3FFF, word & 0xFF)


def pack_entry(owners):
    if len(owners) != QUARTERS:
        raise ValueError("an entry has four quarters")
    return sum((owner & 0xFF) << (8 * q) for q, owner in enumerate(owners))


def unpack_entry(entry):
    return [entry >> (8 * q) & 0xFF for q in range(QUARTERS)]


def is_channel(owner):
    return owner < CHANNELS


@dataclass(frozen=True)
class Config:
    fec_block: int
    fec_parity: int
    channels: tuple
    calendar: tuple

    def __post_init__(self):
        object.__setattr__(self, "channels", tuple(self.channels))
        object.__setattr__(self, "calendar", tuple(self.calendar))
        if len(self.channels) != CHANNELS:
            raise ValueError("need four channel configurations")
        if len(self.calendar) != SF_CYCLES:
            raise ValueError("need 256 calendar entries")

    @property
    def fec_word(self):
        return self.fec_block | (self.fec_parity << 16)

    @classmethod
    def from_words(cls, fec_word, chan_words, calendar):
        return cls(fec_word & 0x1FF, fec_word >> 16 & 0xFF,
                   [ChannelConfig.from_word(w) for w in chan_words], calendar)

    def is_parity(self, entry):
        return entry % self.fec_block >= self.fec_block - self.fec_parity

    def owners(self, entry):
        return unpack_entry(self.calendar[entry])

    def validate(self, slots):
        if slots not in LEGAL_SLOTS:
            raise ValueError(f"P = {slots} is not one of {LEGAL_SLOTS}")
        block, parity = self.fec_block, self.fec_parity
        if not 1 <= block <= SF_CYCLES or SF_CYCLES % block:
            raise ValueError(f"B = {block} does not divide 256")
        if parity >= block:
            raise ValueError(f"G = {parity} is not less than B = {block}")
        for number, channel in enumerate(self.channels):
            if channel.n > MAX_WORDS:
                raise ValueError(f"channel {number}: N = {channel.n} is over 240")
            if channel.c >= 1 << C_BITS or channel.c > channel.n * slots:
                raise ValueError(f"channel {number}: C = {channel.c} is over N P")


# Throughput arithmetic

def client_slots(rate_gbps, slots):
    """Data slots per superframe that carry a client of the given rate."""
    slot_bytes = WORD_BYTES // slots
    return math.ceil(Fraction(rate_gbps) * SUPERFRAME_NS / (8 * slot_bytes))


def client_quarters(c, slots):
    return math.ceil(Fraction(c, slots))


def payload_gbps(c, slots):
    """Client bytes that C data slots carry, as a rate in Gb/s."""
    return c * (WORD_BYTES // slots) * 8 / SUPERFRAME_NS


# Client byte streams

def client_bytes(channel, start, count):
    """Bytes start .. start + count - 1 of the client stream of a channel."""
    if count <= 0:
        return b""
    first = start // 4
    last = (start + count - 1) // 4
    index = np.arange(first, last + 1, dtype=np.uint64)
    offset = np.uint64(channel * 0x7F4A7C15 + 0x01234567)
    value = (index * np.uint64(0x9E3779B1) + offset) & np.uint64(0xFFFFFFFF)
    raw = value.astype("<u4").tobytes()
    skip = start - 4 * first
    return raw[skip:skip + count]


# Sigma-delta mapping

@lru_cache(maxsize=64)
def data_slot_mask(c, n, slots):
    """Data flag of every slot of a superframe, indexed [word][slot]."""
    if n == 0:
        return np.zeros((0, slots), dtype=bool)
    total = n * slots
    index = np.arange(total + 1, dtype=np.int64)
    crossings = (index * c) // total
    mask = np.diff(crossings) == 1
    mask.setflags(write=False)
    return mask.reshape(n, slots)


def map_superframe(channel, config, slots, start, written=None):
    """Words that the mapper writes for one superframe.

    Returns the written words and the position in the byte stream after them.
    """
    cfg = config.channels[channel]
    if not cfg.enable or cfg.n == 0:
        return [], start
    count = cfg.n if written is None else max(0, min(written, cfg.n))
    slot_bytes = WORD_BYTES // slots
    mask = data_slot_mask(cfg.c, cfg.n, slots)[:count]
    byte_mask = np.repeat(mask.reshape(-1), slot_bytes)
    used = int(byte_mask.sum())
    words = np.full(count * WORD_BYTES, STUFF_BYTE, dtype=np.uint8)
    words[byte_mask] = np.frombuffer(client_bytes(channel, start, used), dtype=np.uint8)
    raw = words.tobytes()
    return [raw[w * WORD_BYTES:(w + 1) * WORD_BYTES] for w in range(count)], start + used


# Calendar rule checker

@dataclass
class CalendarReport:
    counts: list
    n_mismatch: list
    bursts: list = field(default_factory=list)
    tails: list = field(default_factory=list)
    unknown: list = field(default_factory=list)

    @property
    def rule_break(self):
        return bool(self.bursts or self.tails or self.unknown)

    @property
    def ok(self):
        return not self.rule_break and not any(self.n_mismatch)


def quarter_counts(config):
    """Quarters of each channel in each entry, parity entries counted as empty."""
    counts = np.zeros((CHANNELS, SF_CYCLES), dtype=np.int64)
    for entry in range(SF_CYCLES):
        if config.is_parity(entry):
            continue
        for owner in config.owners(entry):
            if is_channel(owner):
                counts[owner, entry] += 1
    return counts


def check_calendar(config):
    """Both parts of the calendar rule, the N check and the owner codes.

    Part 1 is reported as (channel, first entry, entries, quarters) for every
    entry that ends a window of k entries with more than k + 3 quarters.
    Part 2 is reported as (channel, first entry, entries, quarters) for every
    tail of the superframe with more quarters than entries.
    """
    counts = quarter_counts(config)
    totals = [int(row.sum()) for row in counts]
    mismatch = [totals[k] != config.channels[k].n for k in range(CHANNELS)]
    report = CalendarReport(totals, mismatch)

    for channel in range(CHANNELS):
        excess = counts[channel] - 1

        # Part 1, largest window sum ending at each entry
        best = 0
        start = 0
        for entry in range(SF_CYCLES):
            if best <= 0:
                best = 0
                start = entry
            best += int(excess[entry])
            if best > REQUEST_SLACK:
                length = entry - start + 1
                report.bursts.append((channel, start, length, best + length))

        # Part 2, every tail of the superframe
        tail = 0
        for entry in range(SF_CYCLES - 1, -1, -1):
            tail += int(excess[entry])
            if tail > 0:
                length = SF_CYCLES - entry
                report.tails.append((channel, entry, length, tail + length))

    for entry in range(SF_CYCLES):
        if config.is_parity(entry):
            continue
        for quarter, owner in enumerate(config.owners(entry)):
            if not is_channel(owner) and owner not in (OWNER_OVERHEAD, OWNER_IDLE):
                report.unknown.append((entry, quarter, owner))
    return report


# Line model

@dataclass
class LineCycle:
    valid: bool
    data: bytes

    @property
    def crc(self):
        return crc32(self.data + bytes([int(self.valid)]))


@dataclass
class SuperframeResult:
    config: Config
    cycles: list
    late: list = field(default_factory=lambda: [0] * CHANNELS)
    underrun: list = field(default_factory=lambda: [0] * CHANNELS)
    n_mismatch: list = field(default_factory=lambda: [False] * CHANNELS)
    rule_break: bool = False


def crc32(data):
    return zlib.crc32(data) & 0xFFFFFFFF


class LineModel:
    """Line word stream from reset, one superframe at a time.

    The byte streams and the request backlog carry over from one call of
    run() to the next, so a rate change is two calls with two configurations.
    """

    def __init__(self, slots=40, slack=REQUEST_SLACK):
        self.slots = slots
        self.slack = slack
        self.superframe = 0
        self.position = [0] * CHANNELS
        self.last_request = [-(1 << 30)] * CHANNELS

    def run(self, config, superframes=1, written=None):
        """Run superframes with one configuration.

        written maps (superframe, channel) to the number of words that the
        mapper had written when that superframe began, for underrun runs.
        The superframe number counts from the first after reset.
        """
        config.validate(self.slots)
        report = check_calendar(config)
        results = []
        for _ in range(superframes):
            result = self._superframe(config, written or {})
            result.rule_break = report.rule_break
            result.n_mismatch = [bool(report.n_mismatch[k]) for k in range(CHANNELS)]
            results.append(result)
            self.superframe += 1
        return results

    def _superframe(self, config, written):
        words = []
        for channel in range(CHANNELS):
            count = written.get((self.superframe, channel))
            mapped, self.position[channel] = map_superframe(
                channel, config, self.slots, self.position[channel], count)
            words.append(mapped)

        result = SuperframeResult(config, [])
        reads = [0] * CHANNELS
        base = self.superframe * SF_CYCLES
        for entry in range(SF_CYCLES):
            if config.is_parity(entry):
                result.cycles.append(LineCycle(False, bytes(LINE_BYTES)))
                continue

            now = base + entry
            quarters = []
            valid = False
            for owner in config.owners(entry):
                if not is_channel(owner):
                    valid |= owner == OWNER_OVERHEAD
                    quarters.append(ZERO_WORD)
                    continue
                valid = True

                # One request a cycle for each channel, in calendar order
                issue = max(self.last_request[owner] + 1, now)
                self.last_request[owner] = issue
                read = reads[owner]
                reads[owner] += 1
                if read >= len(words[owner]):
                    result.underrun[owner] += 1
                if issue - now > self.slack:
                    result.late[owner] += 1
                    quarters.append(ZERO_WORD)
                elif read < len(words[owner]):
                    quarters.append(words[owner][read])
                else:
                    quarters.append(STUFF_WORD)

            data = b"".join(quarters) if valid else bytes(LINE_BYTES)
            result.cycles.append(LineCycle(valid, data))
        return result


def expected_crcs(results):
    return [cycle.crc for result in results for cycle in result.cycles]


# Demapper

@dataclass
class DemapReport:
    streams: list
    underrun_words: list = field(default_factory=list)
    zero_words: list = field(default_factory=list)
    bad_stuff: list = field(default_factory=list)
    invalid_words: list = field(default_factory=list)


def demap(cycles, schedule, slots=40):
    """Recover each channel's byte stream from a line word stream.

    cycles starts at entry 0 of the first superframe of schedule, which lists
    one Config for each superframe. An all-stuff word in place of data is
    taken as an underrun and an all-zero word as a late word. A data word
    that happens to equal one of them would be read wrongly, which the
    test streams make vanishingly rare.
    """
    slot_bytes = WORD_BYTES // slots
    streams = [bytearray() for _ in range(CHANNELS)]
    report = DemapReport(streams)
    if len(cycles) < len(schedule) * SF_CYCLES:
        raise ValueError("line stream is shorter than the schedule")

    for superframe, config in enumerate(schedule):
        reads = [0] * CHANNELS
        for entry in range(SF_CYCLES):
            if config.is_parity(entry):
                continue
            cycle = cycles[superframe * SF_CYCLES + entry]
            for quarter, owner in enumerate(config.owners(entry)):
                if not is_channel(owner):
                    continue
                where = (superframe, entry, quarter, owner)
                read = reads[owner]
                reads[owner] += 1
                if not cycle.valid:
                    report.invalid_words.append(where)
                    continue
                cfg = config.channels[owner]
                word = cycle.data[quarter * WORD_BYTES:(quarter + 1) * WORD_BYTES]
                if read >= cfg.n or not cfg.enable:
                    if word != STUFF_WORD:
                        report.bad_stuff.append(where)
                    continue

                mask = np.repeat(data_slot_mask(cfg.c, cfg.n, slots)[read], slot_bytes)
                if not mask.any():
                    if word != STUFF_WORD:
                        report.bad_stuff.append(where)
                    continue
                if word == STUFF_WORD:
                    report.underrun_words.append(where)
                    continue
                if word == ZERO_WORD:
                    report.zero_words.append(where)
                    continue
                raw = np.frombuffer(word, dtype=np.uint8)
                if np.any(raw[~mask] != STUFF_BYTE):
                    report.bad_stuff.append(where)
                streams[owner] += raw[mask].tobytes()
    return report
