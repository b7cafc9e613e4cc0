"""Mogote-TAG reference model at transaction level: link words in, host memory out."""

import argparse
import dataclasses
import math
import random
import sys
import zlib
from collections import deque
from dataclasses import dataclass, field

# Frame format
SYNC_WORD = 0xA55A
TAG_BITS = 48
TAG_MASK = (1 << TAG_BITS) - 1
SAMPLE_WORDS = 14
FULL_MASK = (1 << SAMPLE_WORDS) - 1
FRAME_WORDS = 4
WORD_BITS = 128
WORD_MASK = (1 << WORD_BITS) - 1
FRAME_BYTES = 64

# Frame lock
LOCK_FRAMES = 2
UNLOCK_FRAMES = 4

# Frame FIFO
FIFO_DEPTH = 12
XOFF_MARK = FIFO_DEPTH - 4

# Merge
CHANNELS = 4
PICK_BITS = 13
PATH_SLOTS = 3

# Ring
RING_ROWS = 512
ROW_WORDS = 16
CHECKPOINT_ROWS = 16
CHECKPOINT_REACH = 480
ROW_BYTES = 64

# Drain
BEAT_BYTES = 32
BURST_BYTES = 512
DRAIN_ROWS_PER_CYCLE = 0.5

# Clocks
CORE_GHZ = 1.0625
CROSSING_CYCLES = 3

# Register reset values
KEY_INTERVAL_RESET = 32
STALL_LIMIT_RESET = 4096
PRE_ROWS_RESET = 64
POST_ROWS_RESET = 64


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Frames

def build_frame(tag, samples):
    if len(samples) != SAMPLE_WORDS:
        raise ValueError("a frame carries exactly 14 sample words")
    frame = (tag & TAG_MASK) | (SYNC_WORD << TAG_BITS)
    for index, sample in enumerate(samples):
        frame |= (sample & 0xFFFFFFFF) << (64 + 32 * index)
    return frame


def frame_tag(frame):
    return frame & TAG_MASK


def frame_sync(frame):
    return (frame >> TAG_BITS) & 0xFFFF


def frame_samples(frame):
    return tuple((frame >> (64 + 32 * index)) & 0xFFFFFFFF for index in range(SAMPLE_WORDS))


def frame_crc(frame):
    return zlib.crc32(frame.to_bytes(FRAME_BYTES, "little"))


def frame_words(frame, check=None):
    """Split a frame into its four (word, check field) pairs, the CRC on word 3."""
    crc = frame_crc(frame) if check is None else check
    words = [(frame >> (WORD_BITS * index)) & WORD_MASK for index in range(FRAME_WORDS)]
    return [(word, crc if index == FRAME_WORDS - 1 else 0) for index, word in enumerate(words)]


def join_words(words):
    frame = 0
    for index, word in enumerate(words):
        frame |= (word & WORD_MASK) << (WORD_BITS * index)
    return frame


# Link input

@dataclass
class LinkWord:
    time: int
    data: int
    check: int


@dataclass
class LinkReset:
    time: int
    length: int = 16


class FrameLock:
    """Hunt, check and lock on one link, one valid word at a time."""

    HUNT = "hunt"
    CHECK = "check"
    LOCKED = "locked"

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = self.HUNT
        self.candidate = []
        self.good_run = 0
        self.bad_run = 0
        self.mark_next = True

    def push(self, data, check):
        """Take one valid word and return the events it causes."""
        if self.state == self.HUNT and not self.candidate:
            if (data >> TAG_BITS) & 0xFFFF != SYNC_WORD:
                return []
        self.candidate.append(data)
        if len(self.candidate) < FRAME_WORDS:
            return []

        frame = join_words(self.candidate)
        self.candidate = []
        good = frame_sync(frame) == SYNC_WORD and frame_crc(frame) == check

        if self.state != self.LOCKED:
            if not good:
                self.state = self.HUNT
                self.good_run = 0
                return []
            self.good_run += 1
            if self.good_run < LOCK_FRAMES:
                self.state = self.CHECK
                return []
            self.state = self.LOCKED
            self.bad_run = 0
            self.mark_next = True
            return [("lock",)]

        if good:
            self.bad_run = 0
            first = self.mark_next
            self.mark_next = False
            return [("frame", frame, first)]

        self.bad_run += 1
        self.mark_next = True
        events = [("bad",)]
        if self.bad_run == UNLOCK_FRAMES:
            self.reset()
            events.append(("lock_loss",))
        return events


def core_cycle(link_time):
    """Core cycle at which a link-side event is seen by the core side."""
    return math.ceil(link_time * CORE_GHZ) + CROSSING_CYCLES


def link_timeline(link_events):
    """Run frame lock over one link and return its core-side events in order.

    Each event is (core cycle, kind, payload). A reset drops the words sent
    while it is asserted, returns the lock to hunt and flushes the FIFO.
    """
    lock = FrameLock()
    timeline = []
    counts = {"bad": 0, "lock_loss": 0, "frames": 0}
    reset_until = -1
    for event in sorted(link_events, key=lambda item: item.time):
        if isinstance(event, LinkReset):
            lock.reset()
            reset_until = event.time + event.length
            timeline.append((core_cycle(event.time), "reset", None))
            continue
        if event.time < reset_until:
            continue
        cycle = core_cycle(event.time)
        for result in lock.push(event.data, event.check):
            kind = result[0]
            if kind == "frame":
                counts["frames"] += 1
                timeline.append((cycle, "frame", (result[1], result[2])))
            elif kind == "lock":
                timeline.append((cycle, "lock", None))
            elif kind == "bad":
                counts["bad"] += 1
            elif kind == "lock_loss":
                counts["lock_loss"] += 1
                timeline.append((cycle, "unlock", None))
    return timeline, counts


# Records

@dataclass(frozen=True)
class Record:
    tag: int
    mask: int
    words: tuple
    channel: int = 0

    @property
    def key(self):
        return self.mask == FULL_MASK

    @property
    def length(self):
        return 2 + len(self.words)

    def with_channel(self, channel):
        return Record(self.tag, self.mask, self.words, channel)

    def to_words(self):
        high = (self.tag >> 32) | (self.mask << 16) | (self.channel << 30)
        return [self.tag & 0xFFFFFFFF, high] + list(self.words)

    def to_int(self):
        value = 0
        for index, word in enumerate(self.to_words()):
            value |= word << (32 * index)
        return value

    @classmethod
    def from_words(cls, words):
        tag = words[0] | ((words[1] & 0xFFFF) << 32)
        mask = (words[1] >> 16) & FULL_MASK
        channel = (words[1] >> 30) & 0x3
        count = bin(mask).count("1")
        return cls(tag, mask, tuple(words[2:2 + count]), channel)


def record_length(header_high):
    return 2 + bin((header_high >> 16) & FULL_MASK).count("1")


class Compressor:
    """Delta compressor of one partition, one frame at a time."""

    def __init__(self):
        self.previous = None
        self.since_key = 0
        self.was_enabled = False

    def take(self, frame, first, enable, rekey, key_interval):
        if not enable:
            self.was_enabled = False
            return None
        samples = frame_samples(frame)
        key = first or rekey or not self.was_enabled or self.previous is None
        self.was_enabled = True
        if self.since_key + 1 >= max(key_interval, 1):
            key = True
        mask = 0
        changed = []
        if not key:
            for index, (sample, previous) in enumerate(zip(samples, self.previous)):
                if sample != previous:
                    mask |= 1 << index
                    changed.append(sample ^ previous)
            key = mask == FULL_MASK
        self.previous = samples
        if key:
            self.since_key = 0
            return Record(frame_tag(frame), FULL_MASK, samples)
        self.since_key += 1
        return Record(frame_tag(frame), mask, tuple(changed))


# Merge order

def pick_before(first, second):
    difference = signed(first.tag - second.tag, PICK_BITS)
    return difference < 0 or (difference == 0 and first.channel < second.channel)


def pick(heads):
    best = heads[0]
    for head in heads[1:]:
        if pick_before(head, best):
            best = head
    return best


def behind(tag, channel, last_tag, last_channel):
    difference = signed(tag - last_tag, TAG_BITS)
    return difference < 0 or (difference == 0 and channel < last_channel)


# Ring

@dataclass
class Placement:
    record: Record
    row: int
    offset: int


class Ring:
    """Packer, ring rows, checkpoints and protection, with rows counted from core reset.

    A row is named by its sequence number since reset; its ring row is the
    sequence number modulo 512.
    """

    def __init__(self):
        self.rows = [None] * RING_ROWS
        self.current = 0
        self.buffer = []
        self.first_header = {}
        self.checkpoints = {}
        self.last_key_row = {}
        self.placements = []
        self.begin_row(0, set())

    def begin_row(self, row, in_step):
        self.current = row
        self.buffer = []
        if row % CHECKPOINT_ROWS:
            return
        starts = [self.last_key_row[channel] for channel in in_step if channel in self.last_key_row]
        if starts:
            key_checkpoint = min(starts) // CHECKPOINT_ROWS * CHECKPOINT_ROWS
        else:
            key_checkpoint = row
        self.checkpoints[row] = key_checkpoint

    @property
    def written(self):
        return self.current

    def row_free(self, protected_from):
        """True when writing the current row overwrites no protected row."""
        if protected_from is None:
            return True
        return self.current - RING_ROWS < protected_from

    def write_row(self, in_step):
        words = self.buffer + [0] * (ROW_WORDS - len(self.buffer))
        data = 0
        for index, word in enumerate(words):
            data |= word << (32 * index)
        self.rows[self.current % RING_ROWS] = (self.current, data)
        finished = self.current
        self.begin_row(self.current + 1, in_step)
        return finished

    def place(self, record, in_step):
        """Pack one record and return the rows it completed."""
        if record.key:
            self.last_key_row[record.channel] = self.current
        self.first_header.setdefault(self.current, len(self.buffer))
        self.placements.append(Placement(record, self.current, len(self.buffer)))
        finished = []
        for word in record.to_words():
            self.buffer.append(word)
            if len(self.buffer) == ROW_WORDS:
                finished.append(self.write_row(in_step))
        return finished

    def flush(self, in_step):
        """Write the partial row, if any, and return its number and words used.

        The row stays open and is written again in full once it fills.
        """
        if not self.buffer:
            return None
        used = len(self.buffer)
        words = self.buffer + [0] * (ROW_WORDS - used)
        data = 0
        for index, word in enumerate(words):
            data |= word << (32 * index)
        self.rows[self.current % RING_ROWS] = (self.current, data)
        return self.current, used

    def read(self, row):
        entry = self.rows[row % RING_ROWS]
        if entry is None or entry[0] != row:
            raise RuntimeError(f"row {row} is no longer in the ring")
        return entry[1]

    def in_reach(self, checkpoint, trigger_row):
        return 0 <= checkpoint <= trigger_row and trigger_row - checkpoint <= CHECKPOINT_REACH


# Host buffer

class HostBuffer:
    """Circular host buffer written by the drain and read by the host."""

    def __init__(self, base, size, reader="when_full"):
        """reader is "eager", "when_full" or "manual" (only on a host_read command)."""
        if base % BURST_BYTES or size % BURST_BYTES:
            raise ValueError("HOST_BASE and HOST_SIZE must be multiples of 512")
        self.base = base
        self.size = size
        self.memory = bytearray(size)
        self.head = 0
        self.tail = 0
        self.reader = reader
        self.log = []
        self.received = []

    def used(self):
        return (self.head - self.tail) % self.size if self.size else 0

    def can_write(self):
        if not self.size:
            return False
        if self.size - self.used() > ROW_BYTES:
            return True
        if self.reader == "when_full":
            self.consume()
            return self.size - self.used() > ROW_BYTES
        return False

    def write_row(self, data):
        offset = self.head
        payload = data.to_bytes(ROW_BYTES, "little")
        self.memory[offset:offset + ROW_BYTES] = payload
        self.log.append((offset, payload))
        self.head = (self.head + ROW_BYTES) % self.size
        if self.reader == "eager":
            self.consume()
        return offset

    def consume(self):
        while self.tail != self.head:
            self.received.append(bytes(self.memory[self.tail:self.tail + ROW_BYTES]))
            self.tail = (self.tail + ROW_BYTES) % self.size

    def read(self, offset, rows):
        """Rows as the host reads them from memory, wrapping at HOST_SIZE."""
        result = []
        for index in range(rows):
            start = (offset + ROW_BYTES * index) % self.size
            result.append(bytes(self.memory[start:start + ROW_BYTES]))
        return result


def plan_bursts(base, size, offset, rows):
    """Longest legal INCR bursts for rows written from a host offset.

    The RTL may issue shorter bursts when rows are not yet in the ring, so a
    testbench compares memory contents and the burst rules, not this split.
    """
    bursts = []
    while rows:
        room = (BURST_BYTES - offset % BURST_BYTES) // ROW_BYTES
        count = min(room, rows, (size - offset) // ROW_BYTES)
        beats = count * ROW_BYTES // BEAT_BYTES
        bursts.append((base + offset, beats - 1))
        offset = (offset + count * ROW_BYTES) % size
        rows -= count
    return bursts


# Window

@dataclass
class Window:
    trigger_cycle: int
    trigger_row: int
    requested_row: int
    first_row: int
    ref_incomplete: bool
    host_offset: int
    log_start: int
    first_offset: int = 0
    last_row: int = -1
    last_words: int = 0
    closed: bool = False
    drained: bool = False

    @property
    def rows(self):
        return max(self.last_row - self.first_row + 1, 0)

    def registers(self):
        return {
            "WIN_FIRST": (self.first_row % RING_ROWS) | (self.first_offset << 16),
            "WIN_LAST": (self.last_row % RING_ROWS) | (self.last_words << 16),
            "WIN_ROWS": self.rows,
            "WIN_HOST": self.host_offset,
        }


@dataclass
class Settings:
    chan_enable: int = 0
    key_interval: int = KEY_INTERVAL_RESET
    stall_limit: int = STALL_LIMIT_RESET
    pre_rows: int = PRE_ROWS_RESET
    post_rows: int = POST_ROWS_RESET
    host_base: int = 0
    host_size: int = 0


@dataclass
class ChannelState:
    fifo: deque = field(default_factory=deque)
    path: deque = field(default_factory=deque)
    compressor: Compressor = field(default_factory=Compressor)
    locked: bool = False
    taking_part: bool = False
    joining: bool = False
    stalled: bool = False
    stall_timer: int = 0
    timeline: list = field(default_factory=list)
    next_event: int = 0


class TagModel:
    """The block from link words to host memory, stepped one core cycle at a time.

    It is exact in content and order, and approximate in time. Abstracted: the
    frame FIFO has no depth limit and XOFF does not delay the links, so a
    backlog is read as five or more frames waiting on the core side and no
    overflow happens. A link event reaches the core a fixed three cycles
    later, register writes and the trigger act in the cycle they are given,
    AXI4 handshakes complete at once with OKAY, bank conflicts are not
    modelled and the drain moves one row every second cycle.
    """

    def __init__(self, settings, link_events, commands=(), host_reader="when_full"):
        self.settings = dataclasses.replace(settings)
        self.channels = [ChannelState() for _ in range(CHANNELS)]
        self.counts = []
        for channel, events in enumerate(link_events):
            timeline, counts = link_timeline(events)
            self.channels[channel].timeline = timeline
            self.counts.append(counts)
        self.commands = sorted(commands, key=lambda item: item[0])
        self.next_command = 0
        self.ring = Ring()
        self.host = HostBuffer(settings.host_base, settings.host_size, host_reader)
        self.cycle = 0
        self.started = False
        self.first_lock_cycle = None
        self.last_merged = None
        self.armed = False
        self.window = None
        self.windows = []
        self.drain_row = None
        self.drain_credit = 0.0
        self.close_pending = False
        self.merged = []
        self.discards = [0] * CHANNELS
        self.stalls = [0] * CHANNELS
        self.order_faults = 0
        self.full_cycles = 0
        self.activity = 0

    # Commands and link events

    def apply_command(self, name, value):
        if name == "enable":
            self.settings.chan_enable = value
        elif name == "key_interval":
            self.settings.key_interval = value
        elif name == "stall_limit":
            self.settings.stall_limit = value
        elif name == "arm":
            self.armed = True
        elif name == "trigger":
            self.fire()
        elif name == "close":
            if self.window is not None and not self.window.closed:
                self.close_pending = True
        elif name == "host_read":
            self.host.consume()
        else:
            raise ValueError(f"unknown command {name}")

    def apply_link_events(self, channel):
        state = self.channels[channel]
        while state.next_event < len(state.timeline) and state.timeline[state.next_event][0] <= self.cycle:
            _, kind, payload = state.timeline[state.next_event]
            state.next_event += 1
            self.activity += 1
            if kind == "frame":
                state.fifo.append(payload)
            elif kind == "lock":
                state.locked = True
            elif kind == "unlock":
                state.locked = False
            elif kind == "reset":
                state.locked = False
                state.fifo.clear()

    # Merge

    def in_step(self):
        return {channel for channel, state in enumerate(self.channels)
                if state.taking_part and not state.joining}

    def update_taking_part(self):
        for channel, state in enumerate(self.channels):
            enabled = bool(self.settings.chan_enable >> channel & 1)
            if not (enabled and state.locked):
                state.stalled = False
            if state.stalled and state.path:
                state.stalled = False
            wanted = enabled and state.locked and not state.stalled
            if wanted and not state.taking_part:
                state.joining = True
                state.stall_timer = 0
            if not wanted:
                state.joining = False
            state.taking_part = wanted

    def check_start(self):
        """Start wait, counted from the first cycle at which an enabled channel is locked."""
        enabled = [channel for channel in range(CHANNELS) if self.settings.chan_enable >> channel & 1]
        locked = [channel for channel in enabled if self.channels[channel].locked]
        if locked and self.first_lock_cycle is None:
            self.first_lock_cycle = self.cycle
        if enabled and len(locked) == len(enabled):
            self.started = True
        elif self.first_lock_cycle is not None and self.cycle - self.first_lock_cycle >= self.settings.stall_limit:
            self.started = True

    def discard_idle(self):
        for channel, state in enumerate(self.channels):
            if not state.taking_part and not state.stalled and state.path:
                state.path.popleft()
                self.discards[channel] += 1
                self.activity += 1

    def merge(self):
        participants = [channel for channel, state in enumerate(self.channels) if state.taking_part]
        if not participants:
            return
        discarded = False
        for channel in participants:
            state = self.channels[channel]
            if not state.joining or not state.path:
                continue
            head = state.path[0]
            late = self.last_merged is not None and behind(head.tag, channel, *self.last_merged)
            if late or not head.key:
                state.path.popleft()
                self.discards[channel] += 1
                discarded = True
        if discarded:
            self.activity += 1
            return
        if any(not self.channels[channel].path for channel in participants):
            return
        if not self.ring.row_free(self.drain_row):
            self.full_cycles += 1
            return

        chosen = pick([self.channels[channel].path[0] for channel in participants])
        state = self.channels[chosen.channel]
        state.path.popleft()
        state.joining = False
        self.activity += 1
        if self.last_merged is not None and behind(chosen.tag, chosen.channel, *self.last_merged):
            self.order_faults += 1
        self.last_merged = (chosen.tag, chosen.channel)
        self.merged.append(chosen)
        for row in self.ring.place(chosen, self.in_step()):
            self.row_written(row)

    def update_stall_timers(self):
        """Stall timers, which run only after the start.

        A timer counts while its channel has no head and another taking-part
        channel with a head backs up, holds otherwise, and restarts when its
        channel has a head or stops taking part.
        """
        backlog = {channel for channel, state in enumerate(self.channels)
                   if state.taking_part and state.path and len(state.fifo) >= XOFF_MARK}
        for channel, state in enumerate(self.channels):
            if not state.taking_part or state.path:
                state.stall_timer = 0
                continue
            if not (backlog - {channel}):
                continue
            state.stall_timer += 1
            if state.stall_timer >= self.settings.stall_limit:
                state.stalled = True
                state.taking_part = False
                state.joining = False
                state.stall_timer = 0
                self.stalls[channel] += 1

    def compress(self):
        for channel, state in enumerate(self.channels):
            if len(state.path) >= PATH_SLOTS or not state.fifo:
                continue
            frame, first = state.fifo.popleft()
            self.activity += 1
            enabled = bool(self.settings.chan_enable >> channel & 1)
            record = state.compressor.take(frame, first, enabled, state.joining, self.settings.key_interval)
            if record is not None:
                state.path.append(record.with_channel(channel))

    # Trigger, window and drain

    def fire(self):
        if not self.armed or self.window is not None:
            return
        self.armed = False
        trigger_row = self.ring.current
        requested = trigger_row - self.settings.pre_rows
        checkpoint = math.floor(requested / CHECKPOINT_ROWS) * CHECKPOINT_ROWS
        start = self.ring.checkpoints.get(checkpoint) if checkpoint >= 0 else None
        incomplete = start is None or not self.ring.in_reach(start, trigger_row)
        if incomplete:
            oldest = max(trigger_row - CHECKPOINT_REACH, 0)
            start = math.ceil(oldest / CHECKPOINT_ROWS) * CHECKPOINT_ROWS
        self.window = Window(self.cycle, trigger_row, requested, start, incomplete,
                             self.host.head, len(self.host.log))
        self.windows.append(self.window)
        self.drain_row = start
        if self.settings.post_rows == 0:
            self.close_pending = True

    def row_written(self, row):
        window = self.window
        if window is not None and not window.closed and row == window.trigger_row + self.settings.post_rows:
            self.close_pending = True

    def close(self):
        if not self.ring.row_free(self.drain_row):
            return
        window = self.window
        flushed = self.ring.flush(self.in_step())
        if flushed is None:
            window.last_row = self.ring.current - 1
            window.last_words = ROW_WORDS
        else:
            window.last_row, window.last_words = flushed
        window.first_offset = self.ring.first_header.get(window.first_row, 0)
        window.closed = True
        self.close_pending = False
        self.activity += 1

    def drain(self):
        window = self.window
        if window is None:
            return
        self.drain_credit = min(self.drain_credit + DRAIN_ROWS_PER_CYCLE, 1.0)
        end = window.last_row if window.closed else self.ring.written - 1
        if self.drain_credit >= 1.0 and self.drain_row <= end and self.host.can_write():
            self.host.write_row(self.ring.read(self.drain_row))
            self.drain_row += 1
            self.drain_credit -= 1.0
            self.activity += 1
        if window.closed and self.drain_row > window.last_row:
            window.drained = True
            self.window = None
            self.drain_row = None

    # Stepping

    def pending(self):
        links = any(state.next_event < len(state.timeline) for state in self.channels)
        return links or self.next_command < len(self.commands)

    def step(self):
        while self.next_command < len(self.commands) and self.commands[self.next_command][0] <= self.cycle:
            _, name, value = self.commands[self.next_command]
            self.next_command += 1
            self.activity += 1
            self.apply_command(name, value)
        for channel in range(CHANNELS):
            self.apply_link_events(channel)

        self.update_taking_part()
        if not self.started:
            self.check_start()
        self.discard_idle()
        if self.started:
            self.merge()
            self.update_stall_timers()
        if self.close_pending:
            self.close()
        self.drain()
        self.compress()
        self.cycle += 1

    def run(self, max_cycles=10_000_000):
        """Step until no input is left and nothing has moved for a stall limit and more.

        Records that are still queued then wait for traffic that never comes,
        as they would in the block.
        """
        quiet_since = 0
        while self.pending() or self.cycle - quiet_since <= self.settings.stall_limit + 16:
            if self.cycle >= max_cycles:
                raise RuntimeError(f"model did not settle within {max_cycles} cycles")
            before = self.activity
            self.step()
            if self.activity != before:
                quiet_since = self.cycle
        return self


# Decoder

@dataclass
class Decoded:
    record: Record
    row: int
    offset: int
    samples: tuple


def row_words(row_bytes):
    return [int.from_bytes(row_bytes[4 * index:4 * index + 4], "little") for index in range(ROW_WORDS)]


def parse_rows(rows, first_offset, last_words):
    """Split drained rows into records, starting at the reported first header.

    Only the last row can hold padding: a row flushed at a close is written
    again in full once it fills, and the last row's words are given.
    """
    words = [row_words(row) for row in rows]
    positions = []
    for row in range(len(words)):
        first = first_offset if row == 0 else 0
        limit = last_words if row == len(words) - 1 else ROW_WORDS
        positions.extend((row, offset) for offset in range(first, limit))

    def word_at(cursor):
        row, offset = positions[cursor]
        return words[row][offset]

    records = []
    cursor = 0
    while cursor < len(positions):
        row, offset = positions[cursor]
        if cursor + 2 > len(positions):
            raise ValueError(f"header at row {row} word {offset} runs past the last word")
        
        length = record_length(word_at(cursor + 1))
        if cursor + length > len(positions):
            raise ValueError(f"record at row {row} word {offset} runs past the last word")
        body = [word_at(place) for place in range(cursor, cursor + length)]
        records.append((Record.from_words(body), row, offset))
        cursor += length
    return records


def decode_window(rows, first_offset, last_words):
    """Parse a drained window and rebuild every channel's samples.

    A delta record whose channel has had no key record yet in the window
    decodes to None.
    """
    current = {}
    decoded = []
    for record, row, offset in parse_rows(rows, first_offset, last_words):
        if record.key:
            samples = record.words
        elif current.get(record.channel) is None:
            samples = None
        else:
            changed = iter(record.words)
            samples = tuple(previous ^ next(changed) if record.mask >> index & 1 else previous
                            for index, previous in enumerate(current[record.channel]))
        current[record.channel] = samples
        decoded.append(Decoded(record, row, offset, samples))
    return decoded


def window_rows(model, window):
    """The window's rows as the host received them, in drain order."""
    return [payload for _, payload in model.host.log[window.log_start:window.log_start + window.rows]]


# Checks

def check_window(model, window, rows, source):
    """Compare a drained window with the model's own placements and the source frames.

    Returns a list of faults, empty when the window is right.
    """
    faults = []
    try:
        decoded = decode_window(rows, window.first_offset, window.last_words)
    except ValueError as error:
        return [f"parse: {error}"]

    start = (window.first_row, window.first_offset)
    end = (window.last_row, window.last_words)
    expected = [placement for placement in model.ring.placements
                if start <= (placement.row, placement.offset) < end]
    if len(decoded) != len(expected):
        faults.append(f"{len(decoded)} records decoded, {len(expected)} placed in the window")
    for item, placement in zip(decoded, expected):
        if item.record != placement.record:
            faults.append(f"row {placement.row} word {placement.offset}: record differs")
            break

    previous = None
    for item in decoded:
        key = (item.record.tag, item.record.channel)
        if previous is not None and behind(*key, *previous):
            faults.append(f"order: tag {key[0]} channel {key[1]} after tag {previous[0]} channel {previous[1]}")
        previous = key

    requested_row = max(window.requested_row, 0)
    for item in decoded:
        truth = source.get((item.record.channel, item.record.tag))
        row = window.first_row + item.row
        if item.samples is None:
            if row >= requested_row and not window.ref_incomplete:
                faults.append(f"channel {item.record.channel} tag {item.record.tag}: no reference")
        elif truth != item.samples:
            faults.append(f"channel {item.record.channel} tag {item.record.tag}: samples differ")
    return faults


# Scenario

def random_samples(rng, previous, change):
    return tuple(rng.getrandbits(32) if previous is None or rng.random() < change else word
                 for word in (previous or (0,) * SAMPLE_WORDS))


def link_from_frames(frames, skew=0, gaps=None):
    """Valid words for (tag, samples, good) frames sent back to back from a link cycle.

    gaps maps a frame index to idle link cycles sent before it.
    """
    events = []
    time = skew
    for index, (tag, samples, good) in enumerate(frames):
        time += (gaps or {}).get(index, 0)
        frame = build_frame(tag, samples)
        check = frame_crc(frame) ^ (0 if good else 1)
        for data, word_check in frame_words(frame, check):
            events.append(LinkWord(time, data, word_check))
            time += 1
    return events


def make_frames(rng, channel, frames, bad=(), change=0.115, tag_step=4, start_tag=1000):
    """Two lock frames and then frames whose sample words change with the given chance.

    Returns the frames for link_from_frames and the delivered samples by
    (channel, tag).
    """
    result = []
    source = {}
    previous = None
    for index in range(frames + LOCK_FRAMES):
        tag = (start_tag + tag_step * index + channel) & TAG_MASK
        previous = random_samples(rng, previous, change)
        good = index - LOCK_FRAMES not in bad
        if good and index >= LOCK_FRAMES:
            source[(channel, tag)] = previous
        result.append((tag, previous, good))
    return result, source


def scenario(seed=1, frames=600, skews=(0, 8, 16, 24), bad_frames=3, key_interval=32,
             pre_rows=64, post_rows=64, host_size=8192, trigger_at=None):
    rng = random.Random(seed)
    links = []
    source = {}
    for channel in range(CHANNELS):
        bad = set(rng.sample(range(10, frames), bad_frames)) if bad_frames else set()
        sent, samples = make_frames(rng, channel, frames, bad)
        links.append(link_from_frames(sent, skews[channel]))
        source.update(samples)
    settings = Settings(chan_enable=0xF, key_interval=key_interval, pre_rows=pre_rows,
                        post_rows=post_rows, host_base=0x10_0000_0000, host_size=host_size)
    if trigger_at is None:
        trigger_at = core_cycle(frames * FRAME_WORDS // 2)
    commands = [(0, "arm", None), (trigger_at, "trigger", None)]
    return TagModel(settings, links, commands), source


def summary(model, source):
    lines = []
    records = model.merged
    keys = sum(record.key for record in records)
    words = sum(record.length for record in records)
    ratio = 16 * len(records) / words if words else 0.0
    lines.append(f"cycles {model.cycle}, records merged {len(records)} ({keys} key), "
                 f"compression {ratio:.2f}:1, rows written {model.ring.written}")
    for channel in range(CHANNELS):
        counts = model.counts[channel]
        lines.append(f"channel {channel}: frames {counts['frames']}, bad {counts['bad']}, "
                     f"lock losses {counts['lock_loss']}, discards {model.discards[channel]}, "
                     f"stalls {model.stalls[channel]}")
    lines.append(f"order faults {model.order_faults}, ring full cycles {model.full_cycles}")
    failed = False
    for number, window in enumerate(model.windows):
        registers = window.registers()
        lines.append(f"window {number}: trigger row {window.trigger_row}, first row {window.first_row} "
                     f"offset {window.first_offset}, last row {window.last_row} words {window.last_words}, "
                     f"rows {window.rows}, host offset {window.host_offset:#x}, "
                     f"REF_INCOMPLETE {int(window.ref_incomplete)}, WIN_FIRST {registers['WIN_FIRST']:#010x}")
        faults = check_window(model, window, window_rows(model, window), source)
        lines.append(f"window {number}: {'PASS' if not faults else 'FAIL'}, {len(faults)} faults")
        lines.extend(f"  {fault}" for fault in faults[:10])
        failed |= bool(faults)
    if not model.windows:
        lines.append("no window was opened")
        failed = True
    return lines, failed


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a random Mogote-TAG scenario through the reference model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=600, help="frames per link after lock")
    parser.add_argument("--skew", default="0,8,16,24", help="arrival skew of each link in link cycles")
    parser.add_argument("--bad", type=int, default=3, help="frames per link sent with a wrong CRC")
    parser.add_argument("--key-interval", type=int, default=32)
    parser.add_argument("--pre", type=int, default=64)
    parser.add_argument("--post", type=int, default=64)
    parser.add_argument("--host-size", type=int, default=8192)
    options = parser.parse_args(argv)
    skews = tuple(int(value) for value in options.skew.split(","))
    if len(skews) != CHANNELS:
        parser.error("--skew takes four values")
    model, source = scenario(options.seed, options.frames, skews, options.bad, options.key_interval,
                             options.pre, options.post, options.host_size)
    model.run()
    lines, failed = summary(model, source)
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
