#!/usr/bin/env python3
# Cycle model of readers, merge tree and list output

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass, field

import merge

REGIONS = 8
SLOTS = 4
SURVIVOR_CAP = 32
PREFETCH_CANDIDATES = 4
LATENCY_GOAL = 15

# Offsets from a word at the pins in cycle t, as the latency budget counts them: a survivor
# can be read from t+2, a trailer is committed at t+2 and the reader offers its first pair
# one cycle later, and the list output sees a launch at t+4.
WRITE_VISIBLE = 2
COMMIT_VISIBLE = 2
LAUNCH_VISIBLE = 4


@dataclass
class Pair:
    event: int
    high: int
    low: int
    last: bool = False
    top_index: int = 0


@dataclass
class Event:
    index: int
    number: int
    base: int
    data: list
    trailers: list
    depth: int = 128
    header_out: int = None
    first_out: int = None
    trailer_out: int = None
    beats: list = field(default_factory=list)

    def __post_init__(self):
        self.survivors = [d[:SURVIVOR_CAP] for d in self.data]
        self.total = sum(len(s) for s in self.survivors)
        self.count = min(self.depth, self.total)
        self.last_trailer = max(self.trailers)
        self.commit = [t + COMMIT_VISIBLE for t in self.trailers]
        self.launch_visible = self.last_trailer + LAUNCH_VISIBLE


class Reader:
    def __init__(self, region):
        self.region = region
        self.events = deque()
        self.queue = deque()
        self.packer = []
        self.inflight = None
        self.index = 0

    def used(self):
        return 2 * len(self.queue) + len(self.packer) + (1 if self.inflight else 0)

    def step(self, t, fifo, ready):
        r = self.region

        # Offer the head pair once its event is committed
        if self.queue and ready:
            pair = self.queue[0]
            event = pair.event
            if t > event.commit[r]:
                count = len(event.survivors[r])
                pair.last = pair.top_index >= count - 1
                fifo.append(self.queue.popleft())

        # Collect read data into pairs
        if self.inflight is not None:
            self.packer.append(self.inflight)
            self.inflight = None
            if len(self.packer) == 2:
                self.queue.append(self.make_pair(self.packer))
                self.packer = []

        if not self.events:
            return
        event = self.events[0]
        survivors = event.survivors[r]
        committed = t >= event.commit[r]

        # Close the event: pad an odd count, or send a null pair for no survivors
        if committed and self.index == len(survivors) and self.inflight is None:
            if not survivors:
                if len(self.queue) < 2:
                    self.queue.append(Pair(event, merge.NULL, merge.NULL, top_index=0))
                    self.next_event()
                return
            if self.packer:
                self.queue.append(self.make_pair(self.packer + [(event, len(survivors), merge.NULL)]))
                self.packer = []
            self.next_event()
            if not self.events:
                return
            event = self.events[0]
            survivors = event.survivors[r]
            committed = t >= event.commit[r]

        # Read one candidate a cycle; only the first two pairs before the commit
        i = self.index
        if i < len(survivors) and self.used() < PREFETCH_CANDIDATES:
            written, word = survivors[i]
            if t >= written + WRITE_VISIBLE and (committed or i < PREFETCH_CANDIDATES):
                self.inflight = (event, i, merge.candidate(word))
                self.index += 1

    def make_pair(self, parts):
        (event, _, high), (_, top, low) = parts
        return Pair(event, high, low, top_index=top)

    def next_event(self):
        self.events.popleft()
        self.index = 0

    def flush(self, event):
        self.queue = deque(p for p in self.queue if p.event is not event)
        if self.events and self.events[0] is event:
            self.packer = []
            self.inflight = None
            self.next_event()


class Node:
    def __init__(self, name, depth):
        self.name = name
        self.depth = depth
        self.fifo = {"a": deque(), "b": deque()}
        self.out = None
        self.core = merge.NodeCore()
        self.event = None

    def ready(self, side):
        return len(self.fifo[side]) < self.depth

    def step(self, downstream, side, ready):
        if self.out is not None and downstream is not None and ready:
            downstream.fifo[side].append(self.out)
            self.out = None
        if self.out is not None:
            return

        # Start an event with both first pairs
        if self.event is None:
            fa, fb = self.fifo["a"], self.fifo["b"]
            if fa and fb:
                pa, pb = fa.popleft(), fb.popleft()
                assert pa.event is pb.event, f"{self.name}: inputs on different events"
                self.event = pa.event
                upper = self.core.start((pa.high, pa.low), pa.last, (pb.high, pb.low), pb.last)
                self.out = Pair(self.event, *upper)
            return

        # Advance the selected input, or send the held pair at the end
        chosen = self.core.select()
        if chosen is None:
            self.out = Pair(self.event, *self.core.finish(), last=True)
            self.event = None
            return
        if not self.fifo[chosen]:
            return
        pair = self.fifo[chosen].popleft()
        assert pair.event is self.event, f"{self.name}: pair of another event"
        upper = self.core.advance(chosen, (pair.high, pair.low), pair.last)
        self.out = Pair(self.event, *upper)

    def flush(self, event):
        for side in "ab":
            self.fifo[side] = deque(p for p in self.fifo[side] if p.event is not event)
        if self.out is not None and self.out.event is event:
            self.out = None
        if self.event is event:
            self.event = None


class ListOutput:
    def __init__(self):
        self.queue = deque()
        self.open = None
        self.sent = 0
        self.ended = False
        self.flushed = False
        self.flush_request = None
        self.last_trailer_out = None

    def step(self, t, root):
        beat_cycle = t + 1
        frame = self.open

        # Trailer after the N-th candidate
        if frame is not None and self.sent >= frame.count:
            frame.trailer_out = beat_cycle
            frame.beats.append((beat_cycle, 0, 1, None))
            self.last_trailer_out = beat_cycle
            if not self.ended and not self.flushed:
                self.flush_request = frame
            self.open = None
            return

        # Header once the launch is seen and no frame is open
        if frame is None:
            if self.queue and self.queue[0].launch_visible <= t:
                frame = self.queue.popleft()
                frame.header_out = beat_cycle
                frame.beats.append((beat_cycle, 1, 0, None))
                self.open = frame
                self.sent = 0
                self.ended = False
                self.flushed = False
            return

        # Data beat from the root
        pair = root.out
        if pair is None or pair.event is not frame:
            return
        root.out = None
        if frame.first_out is None:
            frame.first_out = beat_cycle
        low = merge.word(pair.low) if self.sent + 1 < frame.count else 0
        frame.beats.append((beat_cycle, 0, 0, merge.word(pair.high) << 64 | low))
        self.sent += 2
        self.ended = pair.last
        if self.sent >= frame.count and not self.ended:
            self.flush_request = frame
            self.flushed = True


class Block:
    def __init__(self, depth):
        self.readers = [Reader(r) for r in range(REGIONS)]
        self.leaves = [Node(f"leaf{j}", depth) for j in range(4)]
        self.middles = [Node(f"middle{k}", depth) for k in range(2)]
        self.root = Node("root", depth)
        self.list_out = ListOutput()
        self.slot_free = [0] * SLOTS
        self.slot_event = [None] * SLOTS
        self.flush_pending = None

    def free_slot(self, t):
        for s in range(SLOTS):
            if self.slot_event[s] is None or (self.slot_event[s].trailer_out is not None
                                              and self.slot_event[s].trailer_out <= t):
                return s
        return None

    def admit(self, event, t):
        slot = self.free_slot(t)
        if slot is None:
            return False
        self.slot_event[slot] = event
        for reader in self.readers:
            reader.events.append(event)
        queue = self.list_out.queue
        if queue and queue[-1].launch_visible > event.launch_visible:
            event.launch_visible = queue[-1].launch_visible
        queue.append(event)
        return True

    def step(self, t):
        # Apply a flush issued in the previous cycle
        if self.flush_pending is not None:
            event = self.flush_pending
            for unit in self.readers + self.leaves + self.middles + [self.root]:
                unit.flush(event)
            self.flush_pending = None

        root_ready = {side: self.root.ready(side) for side in "ab"}
        middle_ready = [{side: m.ready(side) for side in "ab"} for m in self.middles]
        leaf_ready = [{side: n.ready(side) for side in "ab"} for n in self.leaves]

        # Downstream units first, so a pair moves one stage a cycle
        self.list_out.step(t, self.root)
        self.flush_pending = self.list_out.flush_request
        self.list_out.flush_request = None
        self.root.step(None, None, None)
        for k, middle in enumerate(self.middles):
            side = "ab"[k]
            middle.step(self.root, side, root_ready[side])
        for j, leaf in enumerate(self.leaves):
            side = "ab"[j % 2]
            leaf.step(self.middles[j // 2], side, middle_ready[j // 2][side])
        for r, reader in enumerate(self.readers):
            side = "ab"[r % 2]
            reader.step(t, self.leaves[r // 2].fifo[side], leaf_ready[r // 2][side])


# Workloads

def random_words(rng, count):
    words = [rng.getrandbits(64) for _ in range(count)]
    return sorted(words, key=lambda w: w >> 48, reverse=True)


def full_frame(rng, index):
    return 32


def long_short_frame(rng, index):
    return 94 if index % 2 == 0 else 1


def make_event(rng, index, base, data_words, skew):
    data = []
    trailers = []
    for r in range(REGIONS):
        start = base + skew[r]
        words = random_words(rng, data_words)
        data.append([(start + 1 + i, w) for i, w in enumerate(words)])
        trailers.append(start + 1 + data_words)
    return Event(index, (4 * index + 1) % 256, base, data, trailers)


def simulate(node_depth, period, events, frame_words=full_frame, seed=1, strict=True,
             skew_max=0, limit=None):
    """Offer events at the period; strict mode loses an event that finds no slot, the other
    mode holds the source until a slot is free, as a well-behaved sender would."""
    rng = random.Random(seed)
    skew = [rng.randint(0, skew_max) for _ in range(REGIONS)]
    block = Block(node_depth)
    delivered = []
    lost = 0
    next_index = 0
    earliest = 0
    t = 0
    limit = limit or (events * (period + 200) + 2000)
    while t < limit:
        if next_index < events and t >= earliest and t >= next_index * period:
            words = frame_words(rng, next_index)
            event = make_event(rng, next_index, t, words, skew)
            if block.admit(event, t):
                delivered.append(event)
                next_index += 1
                earliest = t + words + 2
            elif strict:
                lost += 1
                next_index += 1
                earliest = t + words + 2
        block.step(t)
        t += 1
        if next_index == events and all(e.trailer_out is not None for e in delivered):
            break
    done = [e for e in delivered if e.trailer_out is not None]
    return Result(node_depth, period, done, lost, events - len(done) - lost)


@dataclass
class Result:
    node_depth: int
    period: int
    events: list
    lost: int
    unfinished: int

    def mean_period(self, skip=0):
        headers = [e.header_out for e in self.events[skip:]]
        if len(headers) < 2:
            return float("nan")
        return (headers[-1] - headers[0]) / (len(headers) - 1)

    def latencies(self):
        """First-out latency from the later of the last trailer and the previous trailer beat."""
        rule = []
        raw = []
        previous = None
        for e in self.events:
            if e.first_out is not None:
                start = e.last_trailer if previous is None else max(e.last_trailer, previous)
                rule.append(e.first_out - start)
                raw.append(e.first_out - e.last_trailer)
            previous = e.trailer_out
        return rule, raw

    def stalls(self):
        """Idle cycles between an event's first data beat and its trailer beat."""
        return [e.trailer_out - e.first_out - (e.count + 1) // 2
                for e in self.events if e.first_out is not None]


def depth_table(depths, events, seed):
    rows = []
    for depth in depths:
        for period in ([96, 144] if depth == 1 else [96]):
            offered = simulate(depth, period, events, seed=seed)
            saturated = simulate(depth, 0, events, seed=seed, strict=False)
            rule, _ = offered.latencies()
            stalls = offered.stalls()
            fits = (offered.lost == 0 and offered.unfinished == 0
                    and offered.mean_period() <= period + 0.01
                    and saturated.mean_period(skip=8) <= period
                    and max(rule) <= LATENCY_GOAL)
            rows.append((depth, period, len(offered.events), offered.lost, offered.mean_period(),
                         max(rule), sum(stalls) / len(stalls), max(stalls),
                         saturated.mean_period(skip=8), "yes" if fits else "no"))
    return rows


def print_table(rows):
    header = ("depth", "offered", "events", "lost", "period", "latency", "stall mean",
              "stall max", "saturated", "fits")
    print("  ".join(f"{h:>10}" for h in header))
    for row in rows:
        cells = []
        for value in row:
            if isinstance(value, float):
                cells.append(f"{value:10.1f}")
            else:
                cells.append(f"{value!s:>10}")
        print("  ".join(cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--events", type=int, default=96)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depths", default="1,2,3,4")
    args = parser.parse_args()
    depths = [int(d) for d in args.depths.split(",")]

    print(f"workload: 8 regions of 32 candidates, random pT, {args.events} events")
    rows = depth_table(depths, args.events, args.seed)
    print_table(rows)

    print(f"\nframes alternating long and short (94 and 1 data words), one event every 96 cycles (144 at depth 1)")
    print(f"{'depth':>10}  {'offered':>10}  {'period':>10}  {'latency':>10}  {'raw max':>10}  {'lost':>10}")
    for depth in depths:
        period = 144 if depth == 1 else 96
        result = simulate(depth, period, args.events, frame_words=long_short_frame, seed=args.seed)
        rule, raw = result.latencies()
        print(f"{depth:>10}  {period:>10}  {result.mean_period():10.1f}  {max(rule):>10}  {max(raw):>10}  {result.lost:>10}")

    print()
    fitting = [f"depth {row[0]} at {row[1]} cycles" for row in rows if row[-1] == "yes"]
    print("fits:", ", ".join(fitting) or "none")
    return 0


if __name__ == "__main__":
    sys.exit(main())
