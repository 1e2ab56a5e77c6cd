# Transaction-level model of the block

from collections import namedtuple
from dataclasses import dataclass, field

import merge

REGIONS = 8
SLOTS = 4
SURVIVOR_CAP = 32
ALLOCATION_TIMEOUT_START = 96
IDLE_INVALIDATE = 1024
COUNTER_MAX = 0xFFFF

ID_ADDRESS = 0x000
ID_VALUE = 0x4D524703

# Region words are placed by the cycle at which the pins present them. The RTL adds the
# same few cycles of pipeline to every decision, so a decision that falls within GUARD
# cycles of a time-out, an idle expiry or a slot release is reported as timing dependent.
GUARD = 8
RELEASE_WINDOW = 64

# Nominal list timing from a launch at pin cycle L, taken from the latency budget. It only
# places slot releases, which decide no-slot refusals.
HEADER_AFTER_LAUNCH = 5
FIRST_DATA_AFTER_LAUNCH = 10

RegionWord = namedtuple("RegionWord", "cycle region tuser tlast data")

COUNTER_ADDRESSES = (
    [("FRAME_ERR", r, 0x080 + 4 * r) for r in range(REGIONS)]
    + [("OVERFLOW", r, 0x0A0 + 4 * r) for r in range(REGIONS)]
    + [("LATE_FRAMES", None, 0x0C0), ("DUP_FRAMES", None, 0x0C4),
       ("NOSLOT_FRAMES", None, 0x0C8), ("TIMEOUT_EVENTS", None, 0x0CC),
       ("TRUNC_EVENTS", None, 0x0D0), ("BIST_LOST", None, 0x0D4),
       ("EVENTS_OUT", None, 0x0D8)]
)


def signed10(value):
    value &= 0x3FF
    return value - 0x400 if value & 0x200 else value


def pt_of(data):
    return (data >> 48) & 0xFFFF


def eta_of(data):
    return signed10(data >> 38)


def phi_of(data):
    return (data >> 28) & 0x3FF


@dataclass
class Settings:
    eta_lo: list = field(default_factory=lambda: [-512] * REGIONS)
    eta_hi: list = field(default_factory=lambda: [511] * REGIONS)
    phi_lo: list = field(default_factory=lambda: [0] * REGIONS)
    phi_hi: list = field(default_factory=lambda: [1023] * REGIONS)
    depth: int = 128
    timeout: int = 256

    def copy(self):
        return Settings(list(self.eta_lo), list(self.eta_hi), list(self.phi_lo),
                        list(self.phi_hi), self.depth, self.timeout)

    def write(self, address, value):
        """Apply one register write to this set, as the staging set takes it."""
        if address == 0x008:
            self.depth = min(max(value & 0xFF, 1), 128)
        elif address == 0x00C:
            self.timeout = min(max(value & 0x1FF, 96), 256)
        elif 0x040 <= address < 0x080 and address % 4 == 0:
            region = (address - 0x040) // 8
            if address % 8 == 0:
                self.eta_lo[region] = signed10(value)
                self.eta_hi[region] = signed10(value >> 16)
            else:
                self.phi_lo[region] = value & 0x3FF
                self.phi_hi[region] = (value >> 16) & 0x3FF

    def passes(self, region, data):
        eta = eta_of(data)
        phi = phi_of(data)
        if not self.eta_lo[region] <= eta <= self.eta_hi[region]:
            return False
        low = self.phi_lo[region]
        high = self.phi_hi[region]
        if low <= high:
            return low <= phi <= high
        return phi >= low or phi <= high


@dataclass
class FrameRecord:
    survivors: list = field(default_factory=list)
    count: int = 0
    overflow: bool = False
    error: bool = False
    l1_flags: int = 0
    committed: bool = False


@dataclass
class Slot:
    index: int
    event: int
    allocated: int
    settings: Settings
    frames: dict = field(default_factory=dict)
    first_commit: int = None
    last_word: int = None
    launched: int = None
    released: int = None

    def expiry(self):
        start = self.allocated + ALLOCATION_TIMEOUT_START
        if self.first_commit is not None:
            start = min(start, self.first_commit)
        return start + self.settings.timeout

    def committed_regions(self):
        return [r for r, rec in self.frames.items() if rec.committed]


@dataclass
class ListFrame:
    event: int
    depth: int
    candidates: list
    missing: int
    overflow: int
    frame_error: int
    l1_flags: int
    truncated: bool
    launched: int
    by_timeout: bool
    survivors: int

    def incomplete(self):
        return int(self.missing != 0)

    def header(self):
        # The header keeps the depth modulo 128, so a depth of 128 reads as 0.
        return self.incomplete() << 16 | (self.depth % 128) << 8 | self.event

    def trailer(self, count=None, aborted=False):
        return ((len(self.candidates) if count is None else count)
                | self.missing << 16
                | self.overflow << 24
                | self.frame_error << 32
                | self.l1_flags << 40
                | int(self.truncated) << 48
                | int(aborted) << 49)

    def data_beats(self):
        beats = []
        for i in range(0, len(self.candidates), 2):
            high = self.candidates[i]
            low = self.candidates[i + 1] if i + 1 < len(self.candidates) else 0
            beats.append((0, 0, high << 64 | low))
        return beats

    def beats(self):
        """List beats as (tuser, tlast, tdata) tuples."""
        return [(1, 0, self.header())] + self.data_beats() + [(0, 1, self.trailer())]

    def aborted_beats(self, data_sent):
        """Beats of the frame when a BIST run closes it after data_sent data beats.

        The header left before the run, so it is the header of the whole frame. The
        trailer keeps the event's fields, counts the candidates already sent and sets
        the aborted bit.
        """
        data = self.data_beats()
        if not 0 <= data_sent <= len(data):
            raise ValueError(f"a frame of {len(data)} data beats cannot be aborted after {data_sent}")
        sent = min(2 * data_sent, len(self.candidates))
        return ([(1, 0, self.header())] + data[:data_sent]
                + [(0, 1, self.trailer(count=sent, aborted=True))])


class FrontEnd:
    def __init__(self, region):
        self.region = region
        self.state = "idle"
        self.slot = None
        self.record = None
        self.cancelled_event = None


class Block:
    """Region words in, list frames out, with the block's counters."""

    def __init__(self, settings=None, commits=()):
        self.initial_settings = (settings or Settings()).copy()
        self.commits = sorted(commits, key=lambda item: item[0])
        self.front_ends = [FrontEnd(r) for r in range(REGIONS)]
        self.slots = [None] * SLOTS
        self.order = []
        self.newest = None
        self.refused = None
        self.last_word = None
        self.list_free = 0
        self.recent_timeouts = []
        self.counters = {"FRAME_ERR": [0] * REGIONS, "OVERFLOW": [0] * REGIONS,
                         "LATE_FRAMES": 0, "DUP_FRAMES": 0, "NOSLOT_FRAMES": 0,
                         "TIMEOUT_EVENTS": 0, "TRUNC_EVENTS": 0, "BIST_LOST": 0,
                         "EVENTS_OUT": 0}
        self.frames = []
        self.uncertain = []

    # Counters

    def count(self, name, region=None):
        if region is None:
            if name == "EVENTS_OUT":
                self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF
            else:
                self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)
        else:
            self.counters[name][region] = min(self.counters[name][region] + 1, COUNTER_MAX)

    def register_values(self):
        """ID and the counter registers as (address, value) after the run."""
        values = [(ID_ADDRESS, ID_VALUE)]
        for name, region, address in COUNTER_ADDRESSES:
            value = self.counters[name] if region is None else self.counters[name][region]
            values.append((address, value))
        return values

    # Run

    def run(self, words):
        by_cycle = {}
        for w in words:
            by_cycle.setdefault(w.cycle, []).append(w)
        cycles = sorted(by_cycle)
        if not cycles:
            return self.frames
        cycle = cycles[0]
        last = cycles[-1]
        while cycle <= last or self.pending():
            batch = by_cycle.get(cycle)
            if batch:
                self.take_words(cycle, sorted(batch, key=lambda w: w.region))
            self.launch(cycle)
            cycle += 1
        return self.frames

    def pending(self):
        return any(s is not None and s.launched is None for s in self.slots)

    def settings_at(self, cycle):
        current = self.initial_settings
        for start, settings in self.commits:
            if start <= cycle:
                current = settings
        return current

    # Front ends

    def take_words(self, cycle, batch):
        if self.last_word is not None:
            idle = cycle - self.last_word - 1
            if abs(idle - IDLE_INVALIDATE) <= GUARD:
                self.note(cycle, f"idle gap of {idle} cycles is near the {IDLE_INVALIDATE}-cycle expiry")
            if idle >= IDLE_INVALIDATE:
                self.newest = None
                self.refused = None
        self.last_word = cycle
        for w in batch:
            self.take_word(self.front_ends[w.region], w)

    def take_word(self, fe, w):
        r = fe.region
        if fe.state == "discard" and fe.cancelled_event is not None:
            self.check_after_timeout(w.cycle, fe.cancelled_event)
        if fe.state == "open":
            fe.slot.last_word = w.cycle

        if w.tuser:
            if fe.state == "open":
                self.commit(fe, w.cycle, error=True, l1_flags=0)
            fe.state = "idle"
            fe.cancelled_event = None
            self.admit(fe, w.cycle, w.data & 0xFF)
            if w.tlast:
                if fe.state == "open":
                    self.commit(fe, w.cycle, error=True, l1_flags=0)
                else:
                    fe.state = "idle"
            return

        if fe.state == "idle":
            self.count("FRAME_ERR", r)
            return
        if fe.state == "discard":
            if w.tlast:
                fe.state = "idle"
                fe.cancelled_event = None
            return

        record = fe.record
        if w.tlast:
            error = (w.data & 0xFFFF) != record.count
            self.commit(fe, w.cycle, error=error, l1_flags=(w.data >> 16) & 0xFF)
            return
        record.count = (record.count + 1) & 0xFFFF
        if fe.slot.settings.passes(r, w.data):
            if len(record.survivors) < SURVIVOR_CAP:
                record.survivors.append(w.data)
            else:
                record.overflow = True

    def commit(self, fe, cycle, error, l1_flags):
        record = fe.record
        record.error = error
        record.l1_flags = l1_flags
        record.committed = True
        slot = fe.slot
        if slot.first_commit is None:
            slot.first_commit = cycle
        slot.last_word = cycle
        if error:
            self.count("FRAME_ERR", fe.region)
        if record.overflow:
            self.count("OVERFLOW", fe.region)
        fe.state = "idle"
        fe.slot = None
        fe.record = None

    # Admission

    def admit(self, fe, cycle, number):
        r = fe.region
        self.check_after_timeout(cycle, number)
        held = [s for s in self.slots if s is not None and s.launched is None and s.event == number]
        if held:
            slot = held[0]
            if r in slot.frames:
                self.count("DUP_FRAMES")
                fe.state = "discard"
                return
            self.join(fe, slot, cycle)
            return
        if self.newest is not None and not 1 <= (number - self.newest) % 256 <= 127:
            # A late frame of the last refused event counts as refused.
            if self.refused is not None and number == self.refused:
                self.count("NOSLOT_FRAMES")
            else:
                self.count("LATE_FRAMES")
            fe.state = "discard"
            return
        self.newest = number
        index = self.free_slot(cycle, number)
        if index is None:
            self.count("NOSLOT_FRAMES")
            self.refused = number
            fe.state = "discard"
            return
        slot = Slot(index, number, cycle, self.settings_at(cycle).copy())
        self.slots[index] = slot
        self.order.append(slot)
        self.join(fe, slot, cycle)

    def join(self, fe, slot, cycle):
        fe.state = "open"
        fe.slot = slot
        fe.record = FrameRecord()
        slot.frames[fe.region] = fe.record
        slot.last_word = cycle

    def free_slot(self, cycle, number):
        def free(index, at):
            s = self.slots[index]
            return s is None or (s.released is not None and s.released <= at)

        now = [i for i in range(SLOTS) if free(i, cycle)]
        early = [i for i in range(SLOTS) if free(i, cycle - RELEASE_WINDOW)]
        late = [i for i in range(SLOTS) if free(i, cycle + RELEASE_WINDOW)]
        if (now and not early) or (not now and late):
            self.note(cycle, f"slot for event {number} depends on when a list frame ends")
        if not now:
            return None
        for i in now:
            if self.slots[i] is not None:
                self.slots[i] = None
        return now[0]

    # Launch

    def launch(self, cycle):
        waiting = [s for s in self.order if s.launched is None]
        if not waiting:
            return
        slot = waiting[0]
        complete = len(slot.committed_regions()) == REGIONS
        expired = cycle >= slot.expiry()
        if not complete and not expired:
            return
        by_timeout = not complete
        if by_timeout:
            if slot.last_word is not None and cycle - slot.last_word <= GUARD:
                self.note(cycle, f"time-out of event {slot.event} falls near one of its words")
            self.recent_timeouts.append((slot.event, cycle))
            self.count("TIMEOUT_EVENTS")
        slot.launched = cycle

        for fe in self.front_ends:
            if fe.state == "open" and fe.slot is slot:
                del slot.frames[fe.region]
                fe.state = "discard"
                fe.slot = None
                fe.record = None
                fe.cancelled_event = slot.event
                self.count("LATE_FRAMES")

        self.frames.append(self.build_frame(slot, cycle, by_timeout))
        self.order.remove(slot)

    def check_after_timeout(self, cycle, event):
        self.recent_timeouts = [(e, c) for e, c in self.recent_timeouts if cycle - c <= GUARD]
        for e, c in self.recent_timeouts:
            if e == event:
                self.note(cycle, f"word of event {event} falls near its time-out launch")

    # Merge and list framing

    def build_frame(self, slot, cycle, by_timeout):
        streams = []
        missing = overflow = frame_error = l1_flags = 0
        total = 0
        for r in range(REGIONS):
            record = slot.frames.get(r)
            if record is None or not record.committed:
                missing |= 1 << r
                streams.append(merge.pack_pairs([]))
                continue
            overflow |= int(record.overflow) << r
            frame_error |= int(record.error) << r
            l1_flags |= record.l1_flags
            total += len(record.survivors)
            streams.append(merge.pack_pairs([merge.candidate(d) for d in record.survivors]))

        depth = slot.settings.depth
        count = min(depth, total)
        root = merge.merge_tree(streams)

        # Take pairs until the depth is reached, then flush the rest of the event.
        taken = []
        for pair in root:
            if len(taken) >= count:
                break
            taken.extend(pair)
        cands = [c for c in taken[:count]]
        assert all(c & merge.VALID for c in cands), "null candidate inside the frame"

        truncated = total > depth
        if truncated:
            self.count("TRUNC_EVENTS")
        self.count("EVENTS_OUT")

        frame = ListFrame(event=slot.event, depth=depth, candidates=[merge.word(c) for c in cands],
                          missing=missing, overflow=overflow, frame_error=frame_error,
                          l1_flags=l1_flags, truncated=truncated, launched=cycle,
                          by_timeout=by_timeout, survivors=total)

        # Place the frame on the list output to find when its slot is free again.
        header = max(cycle + HEADER_AFTER_LAUNCH, self.list_free)
        if count:
            first = max(cycle + FIRST_DATA_AFTER_LAUNCH, header + 1)
            trailer = first + (count + 1) // 2
        else:
            trailer = header + 1
        self.list_free = trailer + 1
        slot.released = trailer + 1
        return frame

    def note(self, cycle, text):
        self.uncertain.append((cycle, text))


def expected_beats(frames):
    return [beat for frame in frames for beat in frame.beats()]
