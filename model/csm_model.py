"""Reference model of the Vitebsk-CSM lane receivers and merge."""

import copy
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF

# STREAM CONSTANTS
KIND_A = 0
KIND_B = 1
KIND_PPS = 2
KIND_MARKER = 3

CHUNK_WORDS = 120
CHUNK_HALF_WORDS = 2 * CHUNK_WORDS
CHUNK_BITS = 32 * CHUNK_WORDS
PPS_WORDS = 32
PPS_HALF_WORDS = 2 * PPS_WORDS
SLICES = 8
FRAME_START = 0x8000

# STORE DEPTH
DESC_ENTRIES = 8             # chunk slots in each lane's store, as built


def deskew_window(entries=DESC_ENTRIES):
    """Lines W by which a lane can be held back and kept."""
    return (entries - 3) // 2


def drop_depth(entries=DESC_ENTRIES):
    """Depth difference at which a lane is dropped by the deskew window."""
    return deskew_window(entries) + 2


def full_store_lines(entries=DESC_ENTRIES):
    """Whole lines that an unread store holds when the next line start finds it full."""
    return entries // 2


# REGISTER MAP
REG = {
    "ID": 0x000,
    "CTRL": 0x004,
    "STATUS": 0x008,
    "ERROR": 0x00C,
    "PIC_WIDTH": 0x010,
    "XMIT_DELAY": 0x014,
    "DEC_DELAY": 0x018,
    "PACE_START": 0x01C,
    "LINE_TOTAL": 0x020,
    "LINE_ACTIVE": 0x024,
    "DRAIN_BITS": 0x028,
    "RB_SIZE": 0x02C,
    "LOW_WATERMARK": 0x030,
    "FRAME_LINES": 0x034,
    "FRAME_COUNT": 0x040,
}
for _n in range(4):
    REG[f"DROP_COUNT{_n}"] = 0x050 + 4 * _n
    REG[f"BAD_COUNT{_n}"] = 0x060 + 4 * _n
for _s in range(SLICES):
    REG[f"FULLNESS{_s}"] = 0x080 + 4 * _s

ID_VALUE = 0x43534D32

# Reset value and writable bits of each register that holds state.
RESET_VALUE = {
    "ID": (ID_VALUE, 0),
    "CTRL": (0x000000F0, 0x00001FF1),
    "ERROR": (0, 0),
    "PIC_WIDTH": (3840, 0xFFFF),
    "XMIT_DELAY": (512, 0x3FF),
    "DEC_DELAY": (1024, 0xFFFF),
    "PACE_START": (4096, 0xFFFF),
    "LINE_TOTAL": (2000, 0xFFF),
    "LINE_ACTIVE": (1920, 0xFFF),
    "DRAIN_BITS": (2, 0xF),
    "RB_SIZE": (32768, 0xFFFFF),
    "LOW_WATERMARK": (4096, 0xFFFFF),
    "FRAME_LINES": (720, 0xFFF),
    "FRAME_COUNT": (0, 0),
}
for _n in range(4):
    RESET_VALUE[f"DROP_COUNT{_n}"] = (0, 0)
    RESET_VALUE[f"BAD_COUNT{_n}"] = (0, 0)
for _s in range(SLICES):
    RESET_VALUE[f"FULLNESS{_s}"] = (0, 0)

# ERROR fields
def error_skew(lane):
    return 1 << lane


def error_pps(lane):
    return 1 << (4 + lane)


def error_underflow(slot):
    return 1 << (8 + slot)


def error_bad_chunk(lane):
    return 1 << (16 + lane)


def error_overflow(lane):
    return 1 << (20 + lane)


ERROR_SKEW = 0x0000000F
ERROR_WORD_DROP = 0x00000010
ERROR_PPS = 0x000000E0
ERROR_UNDERFLOW = 0x0000FF00
ERROR_BAD_CHUNK = 0x000F0000
ERROR_OVERFLOW = 0x00F00000
ERROR_ALL = 0x00FFFFFF


# W1C FLAGS
def flag_range(events, clear, read):
    """Fewest and most values, 0 or 1, of one ERROR bit at a read after a W1C clear of it.

    events holds an (earliest, latest) window in ns for the core edge of each event, and clear
    and read one each for the edges of the clear and the read. An event on the edge of the clear
    wins over it, and a read returns the value held just before its own edge. rst_n clears the
    bit as a W1C write does, and CTRL.core_reset and lane resets leave it.
    """
    low = high = 0
    for earliest, latest in events:
        low |= earliest >= clear[1] and latest < read[0]
        high |= latest >= clear[0] and earliest < read[1]
    return low, high


# CONTENT
def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x045D9F3B) & MASK32
    value ^= value >> 16
    value = (value * 0x045D9F3B) & MASK32
    value ^= value >> 16
    return value


def content_seed(frame, lane, kind, line, index):
    return (((frame & 0xFF) << 24) | ((lane & 3) << 22) | ((kind & 3) << 20)
            | ((line & 0xFFF) << 8) | (index & 0xFF))


def half_word(frame, lane, kind, line, index):
    """Half-word that a lane sends at one position of the test content.

    Every lane of a frame carries the same PPS, so PPS content is keyed to
    lane 0 and line 0.
    """
    if kind == KIND_PPS:
        lane, line = 0, 0
    return mix32(content_seed(frame, lane, kind, line, index)) >> 16


# LANE PROGRAM
OP_END, OP_PERIOD, OP_AT, OP_WORD, OP_SEND, OP_IDLE, OP_STOP, OP_REPEAT = range(8)


@dataclass
class Command:
    op: int
    gap: int = 4                 # quarter lane cycles from one half-word to the next
    frame: int = 0
    line: int = 0
    kind: int = 0
    count: int = 0
    start: int = 0
    flip_index: int = 0
    arg: int = 0


@dataclass
class HalfWord:
    time_ns: float
    ctrl: int
    data: int
    ident: tuple = None          # (frame, lane, kind, line, index) of test content


class LaneProgram:
    """Commands that the testbench's lane driver carries out in order."""

    def __init__(self, lane, period_ps, phase_ps=0):
        self.lane = lane
        self.period_ps = period_ps
        self.phase_ps = phase_ps
        self.commands = [Command(OP_PERIOD, arg=((phase_ps & 0xFFFF) << 16) | period_ps)]

    def at(self, time_ns, late_ok=False):
        self.commands.append(Command(OP_AT, arg=int(round(time_ns)), flip_index=int(late_ok)))

    def word(self, ctrl, data):
        self.commands.append(Command(OP_WORD, arg=((ctrl & 3) << 16) | (data & 0xFFFF)))

    def frame_start(self, unused_bits=0):
        self.word(KIND_MARKER, FRAME_START | (unused_bits & 0x7FFF))

    def line_start(self, number, unused_bits=0):
        self.word(KIND_MARKER, (number & 0xFFF) | ((unused_bits & 7) << 12))

    def send(self, kind, frame, line, count, gap=4, start=0, flip_index=0, flip_mask=0):
        self.commands.append(Command(OP_SEND, gap=gap, frame=frame, line=line, kind=kind,
                                     count=count, start=start, flip_index=flip_index,
                                     arg=flip_mask & 0xFFFF))

    def pps(self, frame, count=PPS_HALF_WORDS, gap=4, flip_index=0, flip_mask=0):
        self.send(KIND_PPS, frame, 0, count, gap, 0, flip_index, flip_mask)

    def idle(self, time_ns):
        self.commands.append(Command(OP_IDLE, arg=int(round(time_ns))))

    def stop(self, time_ns):
        self.commands.append(Command(OP_STOP, arg=int(round(time_ns))))

    def repeat(self, body, times):
        """Send the last body commands again, until they have been sent times times."""
        loop = self.commands[-body:] if body > 0 else []
        if not any(c.op in (OP_WORD, OP_SEND) for c in loop):
            raise ValueError("a repeated body needs commands that send")
        if any(c.op in (OP_AT, OP_REPEAT, OP_PERIOD) for c in loop):
            raise ValueError("a repeated body holds no absolute time or nested repeat")
        self.commands.append(Command(OP_REPEAT, count=body, arg=times))

    def expand(self):
        """Half-words with the times of the rising edges that take them.

        The timing follows the driver: a half-word is placed on a rising
        edge, SEND spaces its half-words by gap/4 cycles, AT waits for the
        first edge at or after its time and STOP holds the clock low.
        """
        period = self.period_ps / 1000.0
        edge = self.phase_ps / 1000.0 + period / 2
        out = []
        position = 0
        repeats = 0
        while position < len(self.commands):
            command = self.commands[position]
            position += 1
            if command.op == OP_REPEAT:
                repeats += 1
                if repeats < command.arg:
                    position -= command.count + 1
                else:
                    repeats = 0
            elif command.op == OP_AT:
                if edge > command.arg + period and not command.flip_index:
                    raise ValueError(f"lane {self.lane} traffic overruns its schedule at {command.arg} ns")
                while edge < command.arg:
                    edge += period
            elif command.op == OP_IDLE:
                target = edge + command.arg
                while edge < target:
                    edge += period
            elif command.op == OP_STOP:
                edge += command.arg
            elif command.op == OP_WORD:
                ctrl = (command.arg >> 16) & 3
                out.append(HalfWord(edge, ctrl, command.arg & 0xFFFF))
                edge += period
            elif command.op == OP_SEND:
                accumulated = 0
                for sent in range(command.count):
                    index = (command.start + sent) & 0xFF
                    data = half_word(command.frame, self.lane, command.kind, command.line, index)
                    if command.arg and index == command.flip_index:
                        data ^= command.arg
                    ident = (command.frame, self.lane, command.kind, command.line, index)
                    if command.arg and index == command.flip_index:
                        ident = None
                    out.append(HalfWord(edge, command.kind, data, ident))
                    accumulated += command.gap
                    edge += period * (accumulated // 4)
                    accumulated %= 4
        return out


# RECEIVER
@dataclass
class Word:
    data: int
    idents: tuple


PAD_WORD = Word(0, ())


@dataclass
class Chunk:
    kind: int
    words: list = field(default_factory=list)
    closed: bool = False
    bad: bool = False
    early: bool = False          # closed before its 120th word

    def full_words(self):
        return self.words + [PAD_WORD] * (CHUNK_WORDS - len(self.words))


@dataclass
class Line:
    number: int
    chunks: dict = field(default_factory=dict)
    time_ns: float = None        # entry of its line-start marker into the elastic buffer


@dataclass
class LaneFrame:
    pps: list = field(default_factory=list)
    lines: list = field(default_factory=list)
    ended: bool = False          # a later frame-start marker arrived

    def pps_words(self):
        return [w.data for w in self.pps] + [0] * (PPS_WORDS - len(self.pps))


BUFFER_WORDS = 8
QUIET_CYCLES = 20                # lane silence around a core clock stop, in core cycles
RESET_SPREAD_NS = 200.0          # a register write takes effect up to this long after its script time

# RECEIVE TIMING
# The core reads a word on the second to fourth core edge after the lane edge on which it enters
# its elastic buffer, and at the earliest one edge after the word before it. The word's drop or
# bad chunk is counted on the third core edge after that read, and bad chunks count one a cycle.
READ_EDGES = (2, 4)
COUNT_EDGES = 3


@dataclass
class LaneEvents:
    """Resets and core clock stops that a lane's receiver sees, in ns.

    A reset is (start, end, spread): it takes effect between start and start + spread, so the
    lane's state must not change in that time, and it ends by end. A core clock stop is
    (start, end).

    unread_from is the time from which no chunk is read any more (the merge is off), so the
    store fills and the full-store rule applies.
    """
    resets: list = field(default_factory=list)
    core_stops: list = field(default_factory=list)
    unread_from: float = None


class Receiver:
    """Packing, chunk length and line rules of one lane, with its counters."""

    def __init__(self, line_total=2000, core_period_ns=11.574, events=None, lane_period_ns=13.329,
                 desc_entries=DESC_ENTRIES):
        self.line_total = line_total
        self.desc_entries = desc_entries
        self.timeout_ns = line_total * core_period_ns
        self.core_period_ns = core_period_ns
        self.lane_period_ns = lane_period_ns
        self.events = events or LaneEvents()
        self.frames = []
        self.frame = None
        self.line = None
        self.chunk = None
        self.pending = None
        self.in_pps = False
        self.timed_out = False       # the line ended by the time-out, so words wait for a marker
        self.last_time = None
        self.now = 0.0
        self.slots_used = 0
        self.buffer_words = 0        # words that entered while the core clock was stopped
        self.buffer_stop = None      # the core clock stop that they entered in
        self.lost_words = 0
        self.overflow = False
        self.dropped_words = 0
        self.bad_chunks = 0
        self.drop_times = []         # lane edge of each dropped word
        self.drop_windows = []       # (earliest, latest] time of the core edge that counts each drop
        self.bad_windows = []
        self.read_window = None      # core edges that can read the last word to enter the buffer
        self.event_window = None     # core edges that can count what the word or event at hand causes
        self.held_until = None       # lane edge on which a held marker enters the buffer

    def run(self, half_words):
        resets = sorted(self.events.resets)
        for position, item in enumerate(half_words):
            while resets and resets[0][0] <= item.time_ns:
                start, _, spread = resets.pop(0)
                self.check_settled(half_words[position:], start, spread)
                self.reset(start, spread)
            if any(start <= item.time_ns <= end + RESET_SPREAD_NS for start, end, _ in self.events.resets):
                if item.ctrl == KIND_MARKER and item.data & FRAME_START:
                    raise ValueError(f"a frame-start marker at {item.time_ns:.1f} ns falls in a reset")
                continue
            self.take(item)
        for start, _, spread in resets:
            self.reset(start, spread)
        self.finish()
        return self

    def state(self):
        return (len(self.frames), self.line.number if self.line else None, self.open_chunk(),
                self.dropped_words, self.bad_chunks)

    def check_settled(self, rest, start, spread):
        """The lane must keep its chunk state while a reset may take effect."""
        probe = copy.deepcopy(self)
        for item in rest:
            if item.time_ns > start + spread:
                break
            probe.take(item)
        if probe.state() != self.state():
            raise ValueError(f"lane state changes within {spread:.0f} ns of a reset at {start:.1f} ns")

    # COUNTERS
    # Every drop is also an event of ERROR.word_drop, which a saturated or cleared DROP_COUNT
    # does not hold back.
    def count_drop(self):
        self.dropped_words += 1
        self.drop_times.append(self.now)
        self.drop_windows.append(self.event_window)

    def count_bad(self):
        earliest, latest = self.event_window
        if self.bad_windows:
            earliest = max(earliest, self.bad_windows[-1][0] + self.core_period_ns)
            latest = max(latest, self.bad_windows[-1][1] + self.core_period_ns)
        self.bad_chunks += 1
        self.bad_windows.append((earliest, latest))

    def counts_at(self, time_ns):
        """DROP_COUNT and BAD_COUNT events counted by a time, before any clear. No event may be
        open at that time."""
        counts = []
        for windows in (self.drop_windows, self.bad_windows):
            if any(earliest < time_ns < latest for earliest, latest in windows):
                raise ValueError(f"a count is open at {time_ns:.1f} ns")
            counts.append(sum(latest <= time_ns for _, latest in windows))
        return tuple(counts)

    # RECEIVE TIMING
    def core_edges_after(self, time_ns, first, last):
        """Earliest and latest time of the first-th and last-th core edge after time_ns. A core
        clock stop has no edges, so a word that enters during one waits for its end."""
        for start, end in self.events.core_stops:
            if start <= time_ns <= end:
                time_ns = end
        return (time_ns + (first - 1) * self.core_period_ns, time_ns + last * self.core_period_ns)

    def enter(self, time_ns):
        """A word enters the elastic buffer: its read follows the read of the word before it."""
        earliest, latest = self.core_edges_after(time_ns, *READ_EDGES)
        if self.read_window is not None:
            earliest = max(earliest, self.read_window[0] + self.core_period_ns)
            latest = max(latest, self.read_window[1] + self.core_period_ns)
        self.read_window = (earliest, latest)
        self.event_window = (earliest + COUNT_EDGES * self.core_period_ns,
                             latest + COUNT_EDGES * self.core_period_ns)

    # RESETS AND THE FULL STORE
    def open_chunk(self):
        """A chunk is open from its line-start marker or first slice B word until it closes."""
        if self.line is None or self.timed_out:
            return False
        chunk_b = self.line.chunks.get(KIND_B)
        if chunk_b is not None:
            return not chunk_b.closed
        chunk_a = self.line.chunks.get(KIND_A)
        return chunk_a is None or not chunk_a.closed

    def wait_for_frame(self):
        self.frame = None
        self.line = None
        self.chunk = None
        self.timed_out = False
        self.slots_used = 0

    def reset(self, start, spread=RESET_SPREAD_NS):
        # The reset takes effect within spread, and its bad chunk counts two core edges later.
        self.now = start
        self.event_window = (start, start + spread + 2 * self.core_period_ns)
        self.read_window = None
        self.held_until = None
        if self.open_chunk():
            self.count_bad()
        if self.frame is not None:
            self.frame.ended = True
        self.pending = None
        self.wait_for_frame()

    def room(self, slots):
        """Take store slots while nothing is read. False when the store is full, which drops
        the lane."""
        if self.events.unread_from is None or self.now < self.events.unread_from:
            return True
        if self.slots_used + slots > self.desc_entries:
            if self.frame is not None:
                self.frame.ended = True
            self.wait_for_frame()
            return False
        self.slots_used += slots
        return True

    def pad_slice_b(self):
        """A line that has not started its slice B chunk needs a slot for the pad chunk."""
        return (self.line is not None and not self.timed_out and KIND_B not in self.line.chunks)

    # ELASTIC BUFFER
    def enters(self, time_ns, marker=False):
        """Whether a word that reaches the elastic buffer at time_ns enters it. The core does not
        read the buffer while its clock is stopped."""
        stop = next(((start, end) for start, end in self.events.core_stops
                     if start - QUIET_CYCLES * self.core_period_ns <= time_ns
                     <= end + QUIET_CYCLES * self.core_period_ns), None)
        if stop is None:
            self.buffer_words = 0
            self.enter(time_ns)
            return True
        start, end = stop
        if not start <= time_ns <= end:
            raise ValueError(f"a word enters the elastic buffer at {time_ns:.1f} ns, "
                             "too close to a core clock stop")
        # The core empties the buffer after each stop.
        if stop != self.buffer_stop:
            self.buffer_stop = stop
            self.buffer_words = 0
        self.buffer_words += 1
        if self.buffer_words <= BUFFER_WORDS:
            self.enter(time_ns)
            return True
        if marker:
            raise ValueError("a marker lost in the elastic buffer is not modeled")
        self.lost_words += 1
        self.overflow = True
        return False

    # PACKING
    def take(self, item):
        if self.last_time is not None and self.line_waits():
            if item.time_ns - self.last_time > self.timeout_ns:
                self.now = self.last_time + self.timeout_ns
                self.time_out()
        self.last_time = item.time_ns
        self.now = item.time_ns

        if item.ctrl == KIND_MARKER:
            # A marker that ends a pairing, or comes right behind such a marker, is held in the
            # receiver until the next lane edge.
            held = self.pending is not None or self.held_until == item.time_ns
            self.flush_pair()
            entry = item.time_ns + self.lane_period_ns if held else item.time_ns
            self.held_until = entry if held else None
            if not self.enters(entry, marker=True):
                return
            if self.frame is None and not item.data & FRAME_START:
                return
            self.timed_out = False
            if item.data & FRAME_START:
                if not self.room(int(self.pad_slice_b())):
                    return
                self.end_line()
                if self.frame is not None:
                    self.frame.ended = True
                self.frame = LaneFrame()
                self.frames.append(self.frame)
                self.in_pps = True
            else:
                if not self.room(1 + int(self.pad_slice_b())):
                    return
                self.end_line()
                self.in_pps = False
                self.line = Line(item.data & 0xFFF, time_ns=entry)
                self.frame.lines.append(self.line)
            return

        if self.frame is None:
            return
        if self.pending is not None and self.pending[0] != item.ctrl:
            self.flush_pair()
        if self.pending is None:
            self.pending = (item.ctrl, item.data, item.ident)
            return
        kind, first, first_ident = self.pending
        self.pending = None
        self.store(kind, Word(((first << 16) | item.data) & MASK32, (first_ident, item.ident)))

    def flush_pair(self):
        if self.pending is not None:
            kind, first, first_ident = self.pending
            self.pending = None
            self.store(kind, Word((first << 16) & MASK32, (first_ident,)))

    def line_waits(self):
        """A line whose slice B chunk is not complete ends when the lane falls silent."""
        if self.line is None:
            return False
        chunk = self.line.chunks.get(KIND_B)
        return chunk is None or not chunk.closed

    def time_out(self):
        # The half-word waiting for its pair stays in the receiver and leaves after the line.
        # The core counts LINE_TOTAL idle cycles from the cycle after the last read, and the
        # bad chunks of the time-out follow two edges later.
        earliest, latest = self.read_window
        delay = (self.line_total + 4) * self.core_period_ns
        self.event_window = (earliest + delay, latest + delay)
        if not self.room(int(self.pad_slice_b())):
            return
        self.end_line()
        self.timed_out = True

    def store(self, kind, word):
        if not self.enters(self.now) or self.frame is None:
            return
        if self.timed_out:
            self.count_drop()
            return
        if kind == KIND_PPS:
            if self.line is not None:
                raise ValueError("PPS half-word inside a line is not modeled")
            if len(self.frame.pps) < PPS_WORDS:
                self.frame.pps.append(word)
            else:
                self.count_drop()
            return
        if self.line is None:
            self.count_drop()
            return
        if kind == KIND_B and self.pad_slice_b() and not self.room(1):
            self.count_drop()
            return
        if self.chunk is not None and self.chunk.kind != kind:
            self.close_chunk()
        if kind == KIND_B and KIND_A not in self.line.chunks:
            self.line.chunks[KIND_A] = self.pad_chunk(KIND_A)
        if kind in self.line.chunks and self.line.chunks[kind] is not self.chunk:
            if kind == KIND_A or self.line.chunks[kind].closed:
                raise ValueError("second chunk of one slice in a line is not modeled")
        if self.chunk is None or self.chunk.kind != kind:
            self.chunk = Chunk(kind)
            self.line.chunks[kind] = self.chunk
        if len(self.chunk.words) < CHUNK_WORDS:
            self.chunk.words.append(word)
            if len(self.chunk.words) == CHUNK_WORDS:
                self.chunk.closed = True
        else:
            self.count_drop()

    def close_chunk(self):
        if self.chunk is not None and not self.chunk.closed:
            self.chunk.closed = True
            self.chunk.bad = True
            self.chunk.early = True
            self.count_bad()
        self.chunk = None

    def pad_chunk(self, kind):
        self.count_bad()
        return Chunk(kind, closed=True, bad=True)

    def end_line(self):
        self.close_chunk()
        if self.line is not None:
            for kind in (KIND_A, KIND_B):
                if kind not in self.line.chunks:
                    self.line.chunks[kind] = self.pad_chunk(kind)
        self.line = None

    def finish(self):
        # A line still open at the end of the traffic ends by the time-out, and a half-word
        # still waiting for its pair never leaves the receiver.
        if self.line_waits():
            self.time_out()
        self.pending = None
        self.end_line()


# DESKEW
def drop_ns(frame, entries=DESC_ENTRIES):
    """Time at which a lane frame of which no line has been sent reaches the drop depth, so
    that a lane still at depth 0 is dropped, or None if it never does."""
    depth = drop_depth(entries)
    if len(frame.lines) < depth:
        return None
    return frame.lines[depth - 1].time_ns


# MERGE
MODE_EXACT = 0
MODE_PAD = 1


@dataclass
class OutChunk:
    lane: int
    kind: int
    line: int
    words: list
    mode: int
    measure: bool = False
    window: tuple = None         # cycles from the frame's first word to this chunk's first word


@dataclass
class OutWord:
    data: int
    sof: bool = False
    eol: bool = False


@dataclass
class Registers:
    frame_lines: int = 720
    pic_width: int = 3840
    xmit_delay: int = 512
    dec_delay: int = 1024


@dataclass
class FramePlan:
    """Lane frames that make up one merged frame.

    lanes maps a lane to the index of its stored frame, or to None when the
    lane is not live. pad_from maps a live lane that is reset or dropped in
    the frame to (line, slice) of its first chunk that is not granted before.
    That chunk and the rest of the lane's frame are pad, not counted as bad.
    """
    lanes: dict
    pad_from: dict = field(default_factory=dict)
    measure: bool = False
    windows: dict = field(default_factory=dict)    # (line, slot) to (earliest, latest or None)


@dataclass
class MergedFrame:
    items: list
    skipped_bad: dict
    pps_mismatch: int
    pps_compared: bool


def rewrite_pps(words, regs):
    out = list(words)
    out[2] = ((regs.pic_width & 0xFFFF) << 16) | (out[2] & 0xFFFF)
    out[4] = ((regs.xmit_delay & 0x3FF) << 16) | (regs.dec_delay & 0xFFFF)
    return out


def merge_frame(receivers, plan, regs):
    """Expected output of one merged frame."""
    live = {lane: receivers[lane].frames[index]
            for lane, index in plan.lanes.items() if index is not None}
    items = []

    if 0 in live:
        original = live[0].pps_words()
    else:
        original = [0] * PPS_WORDS
    mismatch = 0
    for lane in (1, 2, 3):
        if 0 in live and lane in live and live[lane].pps_words() != original:
            mismatch |= error_pps(lane)
    sent = rewrite_pps(original, regs)
    for index, data in enumerate(sent):
        items.append(OutWord(data, sof=index == 0, eol=index == PPS_WORDS - 1))

    pointer = {lane: 0 for lane in live}
    skipped_bad = {lane: 0 for lane in range(4)}
    for number in range(regs.frame_lines):
        for lane in range(4):
            chunks = None
            padded_bad = False
            if lane in live:
                frame = live[lane]
                lines = frame.lines
                while pointer[lane] < len(lines) and lines[pointer[lane]].number < number:
                    pointer[lane] += 1
                if pointer[lane] < len(lines):
                    line = lines[pointer[lane]]
                    if line.number == number:
                        chunks = line.chunks
                        pointer[lane] += 1
                    else:
                        padded_bad = True
                elif not frame.ended and lane not in plan.pad_from:
                    raise ValueError(f"lane {lane} never completes line {number}")
            for kind in (KIND_A, KIND_B):
                left = lane in plan.pad_from and (number, kind) >= plan.pad_from[lane]
                if chunks is not None and not left:
                    words = chunks[kind].full_words()
                    mode = MODE_EXACT
                else:
                    words = [PAD_WORD] * CHUNK_WORDS
                    mode = MODE_PAD
                    if padded_bad and not left:
                        skipped_bad[lane] += 1
                items.append(OutChunk(lane, kind, number, words, mode, plan.measure,
                                      plan.windows.get((number, 2 * lane + kind))))
    return MergedFrame(items, skipped_bad, mismatch, 0 in live)


# RATE BUFFER
def room_cycle(fullness, rb_size, drain_bits, line_total, line_active, frame_lines):
    """First line timer cycle in which a slice has room for a chunk.

    fullness is the slice's fullness when the timer starts. Cycle 0 is the
    first cycle of line 0, and the fullness of cycle n has been drained in
    the drain cycles before it.
    """
    cycle = 0
    while fullness + CHUNK_BITS > rb_size:
        if cycle >= frame_lines * line_total:
            raise ValueError("the slice never has room while the timer runs")
        if cycle % line_total < line_active:
            fullness = 0 if fullness < drain_bits else fullness - drain_bits
        cycle += 1
    return cycle


def flat_words(items):
    """Output words and flags in order."""
    out = []
    for item in items:
        if isinstance(item, OutWord):
            out.append((item.data, item.sof, item.eol))
        else:
            last = item.lane == 3 and item.kind == KIND_B
            for index, word in enumerate(item.words):
                out.append((word.data, False, last and index == CHUNK_WORDS - 1))
    return out
