#!/usr/bin/env python3
# Directed vectors for the top-level testbench
#
# tests/cases/model_stimulus.hex holds one region word a line, 96 bits as 24 hex digits:
#   bits 95..72  cycle[23:0], the rising edge of clk that takes the word, where 0 is the
#                first edge at which the block takes region words after reset
#   bit  71      0
#   bits 70..68  region[2:0]
#   bits 67..66  0
#   bit  65      tuser
#   bit  64      tlast
#   bits 63..0   data[63:0]
# Lines are sorted by cycle, then region. A line of 24 F digits ends the file.
#
# tests/cases/model_expected.hex holds one list beat a line, 132 bits as 33 hex digits:
#   bit  131     tuser
#   bit  130     tlast
#   bits 129..128  0
#   bits 127..0  data[127:0]
# Beats are in output order, idle cycles left out. A line of 33 F digits ends the file.
#
# tests/cases/model_counters.hex holds ID and the counter registers at the end, 48 bits as 12
# hex digits: bits 47..44 zero, bits 43..32 address[11:0], bits 31..0 value. A line of 12 F
# digits ends the file.
#
# Every line starting with // is a comment, which $readmemh skips.

import argparse
import os
import random
import sys

import mrg_model
from mrg_model import REGIONS, RegionWord

PERIOD = 96
WINDOW = 96
SEED = 7

# The testbench reads at most this many lines of each file.
MAX_LINES = 16384

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
STIMULUS = "model_stimulus.hex"
EXPECTED = "model_expected.hex"
COUNTERS = "model_counters.hex"


def stimulus_line(w):
    value = (w.cycle << 72 | w.region << 68 | w.tuser << 65 | w.tlast << 64
             | (w.data & ((1 << 64) - 1)))
    return f"{value:024x}"


def parse_stimulus_line(line):
    value = int(line, 16)
    return RegionWord(value >> 72, (value >> 68) & 7, (value >> 65) & 1, (value >> 64) & 1,
                      value & ((1 << 64) - 1))


def expected_line(beat):
    tuser, tlast, data = beat
    return f"{tuser << 131 | tlast << 130 | data:033x}"


def parse_expected_line(line):
    value = int(line, 16)
    return (value >> 131) & 1, (value >> 130) & 1, value & ((1 << 128) - 1)


class Stimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.words = []
        self.cycle = 8
        self.number = 2
        self.skew = [self.rng.randint(0, 3) for _ in range(REGIONS)]
        self.log = []

    # Words

    def candidates(self, lengths):
        """Sorted data words for each region, with pT unique across the event."""
        values = self.rng.sample(range(1, 1 << 16), sum(lengths))
        out = []
        for length in lengths:
            pts = sorted(values[:length], reverse=True)
            values = values[length:]
            out.append([pt << 48 | self.rng.getrandbits(48) for pt in pts])
        return out

    def header(self, cycle, region, number):
        junk = self.rng.getrandbits(56) << 8
        self.words.append(RegionWord(cycle, region, 1, 0, junk | number))

    def trailer(self, cycle, region, count, l1_flags=0):
        junk = self.rng.getrandbits(40) << 24
        self.words.append(RegionWord(cycle, region, 0, 1, junk | l1_flags << 16 | count & 0xFFFF))

    def data(self, cycle, region, word):
        self.words.append(RegionWord(cycle, region, 0, 0, word))

    def frame(self, region, number, cycles, words, count=None, l1_flags=0, trailer=True):
        """Header, data words and trailer at the given cycles."""
        self.header(cycles[0], region, number)
        for c, w in zip(cycles[1:], words):
            self.data(c, region, w)
        if trailer:
            self.trailer(cycles[len(words) + 1], region, len(words) if count is None else count,
                         l1_flags)

    def spread(self, base, region, length, first=0, last=WINDOW):
        """Cycles for a frame of the given data length inside this region's window."""
        start = base + self.skew[region]
        return sorted(start + c for c in self.rng.sample(range(first, last), length + 2))

    def l1_flags(self):
        return self.rng.getrandbits(8) if self.rng.random() < 0.15 else 0

    def next_event(self, step=4):
        number = self.number
        self.number = (self.number + step) % 256
        return number

    # Regular events, one every 96 cycles

    def regular(self, lengths, note="", **special):
        base = self.cycle
        number = self.next_event()
        words = self.candidates(lengths)
        for r in range(REGIONS):
            mode = special.get(f"region{r}")
            cycles = self.spread(base, r, lengths[r], last=WINDOW - 1 if mode == "stray" else WINDOW)
            count = None
            l1 = self.l1_flags()
            if mode == "count":
                count = lengths[r] + self.rng.choice([-1, 1, 7]) if lengths[r] else 3
            if mode == "header_and_trailer":
                self.words.append(RegionWord(cycles[0], r, 1, 1, number))
                continue
            if mode == "stray":
                self.data(cycles[-1] + 1, r, self.rng.getrandbits(64))
            self.frame(r, number, cycles, words[r], count=count, l1_flags=l1,
                       trailer=mode != "no_trailer")
        self.log.append(f"event {number:3d} at {base}: lengths {lengths} {note}".rstrip())
        self.cycle += PERIOD
        return number

    def random_lengths(self):
        lengths = []
        for _ in range(REGIONS):
            pick = self.rng.random()
            if pick < 0.12:
                lengths.append(0)
            elif pick < 0.67:
                lengths.append(self.rng.randint(1, 4))
            elif pick < 0.92:
                lengths.append(self.rng.randint(5, 16))
            elif pick < 0.98:
                lengths.append(self.rng.randint(17, 40))
            else:
                lengths.append(self.rng.randint(41, 94))
        return lengths

    def pause(self, cycles):
        self.cycle += cycles

    # Admission cases

    def new_numbers_in_region_order(self):
        """Region 0 opens event k and region 1 opens event k+4 in one cycle."""
        base = self.cycle
        first = self.next_event()
        second = self.next_event()
        words = self.candidates([3, 2, 4, 1, 5, 2, 0, 3])
        self.frame(0, first, [base + 4 + k for k in range(5)], words[0])
        self.frame(1, second, [base + 4 + k for k in range(4)], words[1])
        for r in range(2, REGIONS):
            self.frame(r, first, self.spread(base, r, len(words[r]), first=6, last=40), words[r])
        later = self.candidates([2, 0, 1, 6, 2, 3, 1, 2])
        for r in range(REGIONS):
            if r != 1:
                self.frame(r, second, self.spread(base + PERIOD, r, len(later[r]), last=40), later[r])
        self.log.append(f"events {first} and {second} opened in one cycle by regions 0 and 1")
        self.cycle += 2 * PERIOD

    def new_numbers_against_region_order(self):
        """Region 0 opens event k+4 while region 1 opens event k, which is then late."""
        base = self.cycle
        late = self.next_event()
        newer = self.next_event()
        words = self.candidates([2, 3, 1, 1, 2, 2, 2, 1])
        self.frame(0, newer, [base + 4 + k for k in range(4)], words[0])
        self.frame(1, late, [base + 4 + k for k in range(5)], words[1])
        for r in range(2, REGIONS):
            self.frame(r, late, self.spread(base, r, len(words[r]), first=6, last=40), words[r])
        later = self.candidates([0, 2, 3, 1, 4, 1, 0, 2])
        for r in range(1, REGIONS):
            self.frame(r, newer, self.spread(base + PERIOD, r, len(later[r]), last=40), later[r])
        self.log.append(f"event {newer} by region 0 and {late} by region 1 in one cycle, {late} late")
        self.cycle += 2 * PERIOD

    def no_slot(self):
        """Five events while region 7 is silent; the fifth finds no slot."""
        base = self.cycle
        for i in range(5):
            number = self.next_event()
            words = self.candidates([1, 2, 1, 0, 3, 1, 2, 0])
            start = base + 12 * i
            for r in range(REGIONS - 1):
                cycles = [start + r + k for k in range(len(words[r]) + 2)]
                self.frame(r, number, cycles, words[r])
            self.log.append(f"event {number} without region 7" + (", no slot" if i == 4 else ""))
        self.cycle += 700

    def duplicate(self):
        """Region 3 sends its frame of one event twice."""
        base = self.cycle
        number = self.next_event()
        lengths = [4, 2, 6, 3, 1, 7, 2, 5]
        words = self.candidates(lengths)
        for r in range(REGIONS):
            if r == 3:
                self.frame(r, number, self.spread(base, r, 3, first=0, last=8), words[r])
                extra = self.candidates([2])[0]
                self.frame(r, number, self.spread(base, r, 2, first=10, last=18), extra)
            else:
                self.frame(r, number, self.spread(base, r, lengths[r], first=30, last=WINDOW),
                           words[r])
        self.log.append(f"event {number} with a duplicate frame from region 3")
        self.cycle += PERIOD

    def cancelled(self):
        """Region 5 holds its frame open past the time-out launch."""
        base = self.cycle
        number = self.next_event()
        lengths = [2, 1, 3, 0, 2, 5, 1, 2]
        words = self.candidates(lengths)
        for r in range(REGIONS):
            if r == 5:
                self.header(base + 1, r, number)
                for k, w in enumerate(words[r][:3]):
                    self.data(base + 3 + 2 * k, r, w)
                for k, w in enumerate(words[r][3:]):
                    self.data(base + 400 + k, r, w)
                self.trailer(base + 410, r, lengths[r])
            else:
                self.frame(r, number, self.spread(base, r, lengths[r], last=30), words[r])
        self.log.append(f"event {number} launched by time-out with region 5 still open")
        self.cycle += 600

    def idle_restart(self):
        """No words for 1,200 cycles, then an event number that would otherwise be late."""
        self.cycle += 1200
        self.number = (self.number - 40) % 256
        self.log.append(f"idle for 1200 cycles, restart at event {self.number}")


def build(seed=SEED, events=96):
    stim = Stimulus(seed)
    rng = stim.rng

    # Deal every frame length around the survivor cap, and a spread up to 94
    lengths_left = list(range(0, 35)) + [40, 47, 63, 64, 65, 80, 93, 94]
    rng.shuffle(lengths_left)

    def next_lengths():
        lengths = stim.random_lengths()
        for r in range(REGIONS):
            if lengths_left and rng.random() < 0.1:
                lengths[r] = lengths_left.pop()
        return lengths

    specials = {
        5: lambda: stim.regular([0] * REGIONS, "no survivors"),
        9: lambda: stim.regular([94] * REGIONS, "every frame 94 words"),
        13: lambda: stim.regular(next_lengths(), "count mismatch in region 2", region2="count"),
        17: lambda: stim.regular(next_lengths(), "region 4 without trailer", region4="no_trailer"),
        21: lambda: stim.regular(next_lengths(), "header and trailer in one word on region 6",
                                 region6="header_and_trailer"),
        25: lambda: stim.regular(next_lengths(), "stray word after region 1", region1="stray"),
        30: stim.duplicate,
        34: lambda: (stim.pause(300), stim.new_numbers_in_region_order(), stim.pause(400)),
        40: stim.new_numbers_against_region_order,
        46: lambda: (stim.pause(300), stim.no_slot()),
        52: lambda: (stim.pause(300), stim.cancelled()),
        58: stim.idle_restart,
    }
    for i in range(events):
        if i in specials:
            specials[i]()
        elif i % 8 == 3:
            stim.regular([rng.randint(17, 24) for _ in range(REGIONS)], "truncated")
        else:
            stim.regular(next_lengths())
    while lengths_left:
        stim.regular(next_lengths())
    return stim


def check_words(words):
    seen = set()
    for w in words:
        assert (w.cycle, w.region) not in seen, f"two words on region {w.region} at {w.cycle}"
        seen.add((w.cycle, w.region))
        assert 0 <= w.cycle < 0xFFFFFF


def write(path, first_line, lines, width):
    assert len(lines) + 2 <= MAX_LINES, f"{os.path.basename(path)} is too long"
    with open(path, "w") as out:
        out.write(first_line + "\n")
        for line in lines:
            out.write(line + "\n")
        out.write("f" * width + "\n")


def generate(directory, seed=SEED, events=96, quiet=False):
    say = (lambda *a: None) if quiet else print
    stim = build(seed, events)
    words = sorted(stim.words, key=lambda w: (w.cycle, w.region))
    check_words(words)
    say(f"built {len(words)} region words up to cycle {words[-1].cycle}")

    block = mrg_model.Block()
    frames = block.run(words)
    if block.uncertain:
        for cycle, text in block.uncertain:
            say(f"timing dependent at {cycle}: {text}")
        raise SystemExit("vectors hold a timing-dependent decision")
    beats = mrg_model.expected_beats(frames)
    say(f"model gives {len(frames)} list frames, {len(beats)} beats")

    origin = f"// Generated by model/vectors.py with seed {seed}; do not edit."
    write(os.path.join(directory, STIMULUS), origin, [stimulus_line(w) for w in words], 24)
    write(os.path.join(directory, EXPECTED), origin, [expected_line(b) for b in beats], 33)
    write(os.path.join(directory, COUNTERS), origin,
          [f"{address:04x}{value:08x}" for address, value in block.register_values()], 12)
    return stim, block, frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--events", type=int, default=96)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    stim, block, frames = generate(args.out, args.seed, args.events)
    if args.verbose:
        for line in stim.log:
            print(line)
    truncated = sum(f.truncated for f in frames)
    odd = sum(len(f.candidates) % 2 for f in frames)
    print(f"frames: {len(frames)}, truncated {truncated}, odd counts {odd}, "
          f"by time-out {sum(f.by_timeout for f in frames)}, "
          f"incomplete {sum(f.incomplete() for f in frames)}, "
          f"empty {sum(not f.candidates for f in frames)}")
    for address, value in block.register_values():
        if value:
            shown = f"{value:#x}" if address == mrg_model.ID_ADDRESS else value
            print(f"register 0x{address:03x} = {shown}")
    print(f"wrote {STIMULUS}, {EXPECTED} and {COUNTERS} in {os.path.normpath(args.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
