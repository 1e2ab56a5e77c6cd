# Unit tests of the reference model

import os
import random
import tempfile
import unittest

import check_merge
import cycle_model
import merge
import mrg_model
import vectors
from mrg_model import REGIONS, RegionWord


def data_word(pt, eta=0, phi=0, rest=0):
    return (pt & 0xFFFF) << 48 | (eta & 0x3FF) << 38 | (phi & 0x3FF) << 28 | rest


def frame(region, cycle, number, datas, count=None, l1_flags=0):
    words = [RegionWord(cycle, region, 1, 0, number)]
    for i, d in enumerate(datas):
        words.append(RegionWord(cycle + 1 + i, region, 0, 0, d))
    count = len(datas) if count is None else count
    words.append(RegionWord(cycle + 1 + len(datas), region, 0, 1, l1_flags << 16 | count))
    return words


def event(cycle, number, per_region, skip=()):
    words = []
    for r in range(REGIONS):
        if r not in skip:
            words += frame(r, cycle, number, per_region.get(r, []))
    return words


def run(words, settings=None):
    block = mrg_model.Block(settings)
    frames = block.run(words)
    return block, frames


def pts(frame_out):
    return [d >> 48 for d in frame_out.candidates]


class FilterTest(unittest.TestCase):
    def test_eta_window_is_signed(self):
        print("eta window, signed")
        settings = mrg_model.Settings()
        settings.eta_lo[0] = -3
        settings.eta_hi[0] = 5
        datas = [data_word(9, eta=-4), data_word(8, eta=-3), data_word(7, eta=5),
                 data_word(6, eta=6), data_word(5, eta=-512)]
        _, frames = run(event(10, 1, {0: datas}), settings)
        self.assertEqual(pts(frames[0]), [8, 7])

    def test_phi_window_through_zero(self):
        print("phi window through zero")
        settings = mrg_model.Settings()
        settings.phi_lo[2] = 1000
        settings.phi_hi[2] = 20
        settings.phi_lo[3] = 100
        settings.phi_hi[3] = 200
        region2 = [data_word(90 - i, phi=p) for i, p in enumerate([999, 1000, 1023, 0, 20, 21])]
        region3 = [data_word(50 - i, phi=p) for i, p in enumerate([99, 100, 200, 201, 0])]
        _, frames = run(event(10, 1, {2: region2, 3: region3}), settings)
        self.assertEqual(pts(frames[0]), [89, 88, 87, 86, 49, 48])

    def test_register_writes_clamp(self):
        print("register clamping")
        settings = mrg_model.Settings()
        settings.write(0x008, 0)
        settings.write(0x00C, 40)
        settings.write(0x048, 0x03F0_0010)
        self.assertEqual((settings.depth, settings.timeout), (1, 96))
        self.assertEqual((settings.eta_lo[1], settings.eta_hi[1]), (16, -16))
        settings.write(0x008, 0x1FF)
        settings.write(0x00C, 0x1FF)
        self.assertEqual((settings.depth, settings.timeout), (128, 256))


class FrontEndTest(unittest.TestCase):
    def test_survivor_cap(self):
        print("survivor cap at 32")
        datas = [data_word(1000 - i) for i in range(40)]
        block, frames = run(event(10, 1, {4: datas}))
        self.assertEqual(pts(frames[0]), list(range(1000, 968, -1)))
        self.assertEqual(frames[0].overflow, 1 << 4)
        self.assertEqual(block.counters["OVERFLOW"][4], 1)

    def test_count_mismatch(self):
        print("trailer count mismatch")
        words = event(10, 1, {}, skip=(6,)) + frame(6, 10, 1, [data_word(5)], count=2)
        block, frames = run(words)
        self.assertEqual(frames[0].frame_error, 1 << 6)
        self.assertEqual(pts(frames[0]), [5])
        self.assertEqual(block.counters["FRAME_ERR"][6], 1)

    def test_header_while_open(self):
        print("header while a frame is open")
        words = event(10, 1, {}, skip=(2,))
        words += [RegionWord(10, 2, 1, 0, 1), RegionWord(11, 2, 0, 0, data_word(77))]
        words += event(200, 5, {}, skip=(2,)) + frame(2, 200, 5, [data_word(3)])
        block, frames = run(words)
        self.assertEqual([f.event for f in frames], [1, 5])
        self.assertEqual(frames[0].frame_error, 1 << 2)
        self.assertEqual(pts(frames[0]), [77])
        self.assertEqual(frames[1].frame_error, 0)
        self.assertEqual(block.counters["FRAME_ERR"][2], 1)

    def test_header_and_trailer_in_one_word(self):
        print("tuser and tlast together")
        words = event(10, 1, {}, skip=(3,)) + [RegionWord(10, 3, 1, 1, 0x5A << 16 | 1)]
        block, frames = run(words)
        self.assertEqual(frames[0].missing, 0)
        self.assertEqual(frames[0].l1_flags, 0)
        self.assertEqual(frames[0].frame_error, 1 << 3)
        self.assertEqual(block.counters["FRAME_ERR"][3], 1)

    def test_stray_words(self):
        print("words outside a frame")
        words = [RegionWord(5, 1, 0, 0, data_word(9)), RegionWord(6, 1, 0, 1, 0)]
        words += event(10, 1, {1: [data_word(4)]})
        block, frames = run(words)
        self.assertEqual(block.counters["FRAME_ERR"][1], 2)
        self.assertEqual(frames[0].frame_error, 0)
        self.assertEqual(pts(frames[0]), [4])


class AdmissionTest(unittest.TestCase):
    def test_duplicate(self):
        print("duplicate frame")
        words = frame(0, 10, 1, [data_word(8)]) + frame(0, 20, 1, [data_word(9)])
        words += event(40, 1, {}, skip=(0,))
        block, frames = run(words)
        self.assertEqual(pts(frames[0]), [8])
        self.assertEqual(block.counters["DUP_FRAMES"], 1)

    def test_late(self):
        print("late frame")
        words = event(10, 100, {}) + event(200, 99, {0: [data_word(5)]}) + event(400, 228, {})
        block, frames = run(words)
        self.assertEqual([f.event for f in frames], [100])
        self.assertEqual(block.counters["LATE_FRAMES"], 16)

    def test_no_slot_and_refused_number(self):
        print("no free slot, refused number")
        words = []
        for i in range(5):
            words += event(10 + 10 * i, 4 * i, {0: [data_word(i + 1)]}, skip=(7,))
        words += event(1000, 20, {})
        block, frames = run(words)
        self.assertEqual([f.event for f in frames], [0, 4, 8, 12, 20])
        self.assertEqual(block.counters["NOSLOT_FRAMES"], 7)
        self.assertEqual(block.counters["TIMEOUT_EVENTS"], 4)
        self.assertEqual(block.uncertain, [])

    def test_refused_number_after_newer_event(self):
        print("straggler of a refused event after a newer one")
        words = []
        for i in range(5):
            words += event(10 + 10 * i, 4 * i, {0: [data_word(i + 1)]}, skip=(7,))
        words += frame(0, 700, 20, [data_word(9)])
        words += frame(1, 710, 16, [data_word(9)])
        block, frames = run(words)
        self.assertEqual(block.counters["NOSLOT_FRAMES"], 8)
        self.assertEqual(block.counters["LATE_FRAMES"], 0)

    def test_new_numbers_in_one_cycle(self):
        print("several new numbers in one cycle, region order")
        words = frame(0, 10, 8, []) + frame(1, 10, 12, [])
        words += event(20, 8, {}, skip=(0, 1)) + event(120, 12, {}, skip=(1,))
        block, frames = run(words)
        self.assertEqual([f.event for f in frames], [8, 12])
        self.assertEqual(frames[0].missing, 0x02)

        words = frame(0, 10, 12, []) + frame(1, 10, 8, [])
        words += frame(0, 20, 8, []) + frame(1, 20, 12, [])
        block, frames = run(words)
        self.assertEqual(block.counters["LATE_FRAMES"], 2)
        self.assertEqual([f.event for f in frames], [12])

    def test_newest_invalid_after_idle(self):
        print("newest-event register expires after 1024 idle cycles")
        first = event(10, 100, {})
        end = max(w.cycle for w in first)
        block, frames = run(first + event(end + 1 + 1100, 50, {}))
        self.assertEqual([f.event for f in frames], [100, 50])
        block, frames = run(first + event(end + 1 + 1000, 50, {}))
        self.assertEqual([f.event for f in frames], [100])
        self.assertEqual(block.counters["LATE_FRAMES"], 8)


class LaunchTest(unittest.TestCase):
    def test_timeout_from_first_trailer(self):
        print("time-out from the first trailer")
        block, frames = run(event(10, 1, {}, skip=(5,)))
        self.assertEqual(frames[0].launched, 11 + 256)
        self.assertTrue(frames[0].by_timeout)
        self.assertEqual(frames[0].missing, 1 << 5)

    def test_timeout_from_allocation(self):
        print("time-out from allocation plus 96")
        words = [RegionWord(10, r, 1, 0, 1) for r in range(REGIONS)]
        words += [RegionWord(200, r, 0, 1, 0) for r in range(REGIONS - 1)]
        block, frames = run(words)
        self.assertEqual(frames[0].launched, 10 + 96 + 256)
        self.assertEqual(frames[0].missing, 1 << 7)
        self.assertEqual(block.counters["TIMEOUT_EVENTS"], 1)

    def test_cancelled_frame(self):
        print("frame open at launch is cancelled")
        words = event(10, 1, {}, skip=(4,))
        words += [RegionWord(12, 4, 1, 0, 1), RegionWord(13, 4, 0, 0, data_word(50))]
        words += [RegionWord(400, 4, 0, 0, data_word(40)), RegionWord(401, 4, 0, 1, 2)]
        block, frames = run(words)
        self.assertEqual(frames[0].missing, 1 << 4)
        self.assertEqual(frames[0].candidates, [])
        self.assertEqual(block.counters["LATE_FRAMES"], 1)
        self.assertEqual(block.counters["FRAME_ERR"][4], 0)

    def test_trailer_in_launch_cycle_commits(self):
        print("trailer in the time-out cycle")
        words = event(10, 1, {}, skip=(3,))
        words += [RegionWord(12, 3, 1, 0, 1), RegionWord(11 + 256, 3, 0, 1, 0)]
        block, frames = run(words)
        self.assertEqual(frames[0].missing, 0)

    def test_launch_in_allocation_order(self):
        print("younger event waits for the older")
        words = event(10, 1, {}, skip=(2,)) + event(20, 5, {0: [data_word(3)]})
        block, frames = run(words)
        self.assertEqual([f.event for f in frames], [1, 5])
        self.assertEqual(frames[1].launched, frames[0].launched + 1)


class OutputTest(unittest.TestCase):
    def test_header_depth_and_odd_tail(self):
        print("list framing, odd count, depth 128 reads as 0")
        settings = mrg_model.Settings()
        settings.depth = 7
        regions = {r: [data_word(100 * r + 50 - i) for i in range(3)] for r in range(REGIONS)}
        _, frames = run(event(10, 9, regions), settings)
        beats = frames[0].beats()
        self.assertEqual(beats[0], (1, 0, 7 << 8 | 9))
        self.assertEqual(frames[0].incomplete(), 0)
        self.assertEqual(len(beats), 1 + 4 + 1)
        self.assertEqual(beats[4][2] & ((1 << 64) - 1), 0)
        self.assertEqual(beats[4][2] >> 64, data_word(550))
        self.assertEqual(beats[5][2], 7 | 1 << 48)

        _, frames = run(event(10, 9, {}))
        self.assertEqual(frames[0].beats(), [(1, 0, 9), (0, 1, 0)])

    def test_trailer_fields(self):
        print("trailer fields")
        words = event(10, 3, {}, skip=(1, 6))
        words += frame(6, 10, 3, [data_word(1)], count=5, l1_flags=0x81)
        words += frame(1, 10, 3, [data_word(900 - i) for i in range(33)], l1_flags=0x10)
        _, frames = run(words)
        trailer = frames[0].beats()[-1][2]
        self.assertEqual(trailer & 0xFFFF, 33)
        self.assertEqual((trailer >> 24) & 0xFF, 0x02)
        self.assertEqual((trailer >> 32) & 0xFF, 0x40)
        self.assertEqual((trailer >> 40) & 0xFF, 0x91)
        self.assertEqual(trailer >> 48, 0)


class IncompleteTest(unittest.TestCase):
    def header_bit(self, frame_out):
        return (frame_out.beats()[0][2] >> 16) & 1

    def test_complete_event(self):
        print("incomplete bit clear when every region commits")
        _, frames = run(event(10, 1, {0: [data_word(5)], 7: [data_word(6)]}))
        self.assertEqual(frames[0].missing, 0)
        self.assertEqual(self.header_bit(frames[0]), 0)
        self.assertEqual(frames[0].beats()[0][2], 1)

    def test_timeout_event(self):
        print("incomplete bit set by a dead region")
        _, frames = run(event(10, 3, {0: [data_word(5)]}, skip=(6,)))
        self.assertTrue(frames[0].by_timeout)
        self.assertEqual(self.header_bit(frames[0]), 1)
        self.assertEqual(frames[0].beats()[0][2], 1 << 16 | 3)

    def test_cancelled_frame(self):
        print("incomplete bit set by a frame cancelled at launch")
        words = event(10, 1, {}, skip=(4,))
        words += [RegionWord(12, 4, 1, 0, 1), RegionWord(13, 4, 0, 0, data_word(50))]
        words += [RegionWord(400, 4, 0, 1, 1)]
        _, frames = run(words)
        self.assertEqual(frames[0].missing, 1 << 4)
        self.assertEqual(self.header_bit(frames[0]), 1)

    def test_every_region_missing(self):
        print("incomplete bit set when no region commits")
        words = [RegionWord(10, 2, 1, 0, 9), RegionWord(11, 2, 0, 0, data_word(50))]
        _, frames = run(words)
        self.assertEqual(frames[0].missing, 0xFF)
        self.assertEqual(self.header_bit(frames[0]), 1)

    def test_framing_error_is_not_missing(self):
        print("incomplete bit clear for a header and trailer in one word")
        words = event(10, 1, {}, skip=(5,)) + [RegionWord(10, 5, 1, 1, 0x33 << 16 | 1)]
        _, frames = run(words)
        self.assertEqual(frames[0].frame_error, 1 << 5)
        self.assertEqual(self.header_bit(frames[0]), 0)

    def test_trailer_in_launch_cycle(self):
        print("incomplete bit clear when the last trailer commits in the launch cycle")
        words = event(10, 1, {}, skip=(3,))
        words += [RegionWord(12, 3, 1, 0, 1), RegionWord(11 + 256, 3, 0, 1, 0)]
        _, frames = run(words)
        self.assertEqual(self.header_bit(frames[0]), 0)
        words[-1] = RegionWord(12 + 256, 3, 0, 1, 0)
        _, frames = run(words)
        self.assertEqual(self.header_bit(frames[0]), 1)

    def test_aborted_frame(self):
        print("aborted frame keeps the incomplete bit of its header")
        regions = {r: [data_word(100 * r + 50 - i) for i in range(3)] for r in range(REGIONS)}
        _, frames = run(event(10, 9, regions, skip=(7,)))
        full = frames[0].beats()
        for sent in range(len(full) - 1):
            beats = frames[0].aborted_beats(sent)
            self.assertEqual(beats[0], full[0])
            self.assertEqual((beats[0][2] >> 16) & 1, 1)
            self.assertEqual(beats[1:-1], full[1:1 + sent])
            trailer = beats[-1][2]
            self.assertEqual(trailer & 0xFFFF, min(2 * sent, 21))
            self.assertEqual((trailer >> 16) & 0xFF, 1 << 7)
            self.assertEqual(trailer >> 49, 1)
        with self.assertRaises(ValueError):
            frames[0].aborted_beats(len(full))

    def test_header_bit_matches_trailer(self):
        print("incomplete bit is the OR of the missing field in every vector frame")
        words = [vectors.parse_stimulus_line(vectors.stimulus_line(w))
                 for w in sorted(vectors.build().words, key=lambda w: (w.cycle, w.region))]
        block, frames = run(words)
        self.assertEqual(sum(f.incomplete() for f in frames), 6)
        for f in frames:
            beats = f.beats()
            header, trailer = beats[0][2], beats[-1][2]
            self.assertEqual((header >> 16) & 1, int((trailer >> 16) & 0xFF != 0), f.event)
            self.assertEqual(header >> 17, 0)

    def test_id_register(self):
        print("ID reads 0x4D524703, ahead of the counters")
        block, _ = run(event(10, 1, {}))
        values = block.register_values()
        self.assertEqual(values[0], (0x000, 0x4D524703))
        self.assertEqual([a for a, _ in values[1:]], [a for _, _, a in mrg_model.COUNTER_ADDRESSES])


class MergeTest(unittest.TestCase):
    def test_directed_node_cases(self):
        print("node: directed cases")
        for name, a, b in check_merge.DIRECTED:
            problem = check_merge.check_node(check_merge.pt_candidates(a),
                                             check_merge.pt_candidates(b))
            self.assertIsNone(problem, name)

    def test_random_node_cases(self):
        print("node: random stream pairs against a sort")
        rng = random.Random(3)
        for _ in range(300):
            a = check_merge.random_region(rng, rng.randint(0, 33), rng.choice([4, 65536]))
            b = check_merge.random_region(rng, rng.randint(0, 33), rng.choice([4, 65536]))
            self.assertIsNone(check_merge.check_node(a, b))

    def test_tree_against_sort(self):
        print("tree: cut at the depth against a sort")
        rng = random.Random(4)
        for _ in range(100):
            regions = [check_merge.random_region(rng, rng.randint(0, 32), rng.choice([8, 65536]))
                       for _ in range(REGIONS)]
            self.assertIsNone(check_merge.check_tree(regions, rng.randint(1, 128)))

    def test_tree_check_rejects_bad_order(self):
        print("tree check rejects a swapped output")
        regions = [[merge.candidate(data_word(10 * r + 5))] for r in range(REGIONS)]
        original = merge.merge_tree

        def swapped(streams):
            pairs = original(streams)
            return [pairs[1], pairs[0]] + pairs[2:]

        merge.merge_tree = swapped
        try:
            self.assertIsNotNone(check_merge.check_tree(regions, 8))
        finally:
            merge.merge_tree = original


class CycleModelTest(unittest.TestCase):
    def test_latency_budget(self):
        print("cycle model: first candidate 10 cycles after the last trailer")
        result = cycle_model.simulate(2, 96, 4, seed=2)
        rule, raw = result.latencies()
        self.assertEqual(raw, [10, 10, 10, 10])

    def test_depth_one_stalls(self):
        print("cycle model: depth 1 stalls more than depth 2")
        one = cycle_model.simulate(1, 144, 8, seed=2)
        two = cycle_model.simulate(2, 96, 8, seed=2)
        self.assertGreater(sum(one.stalls()), sum(two.stalls()) + 50)

    def test_agrees_with_transaction_model(self):
        print("cycle model: same beats as the transaction model")
        result = cycle_model.simulate(3, 96, 6, seed=4, skew_max=5)
        words = []
        for e in result.events:
            for r in range(REGIONS):
                cycles = [c for c, _ in e.data[r]]
                header = (cycles[0] if cycles else e.trailers[r]) - 1
                words.append(RegionWord(header, r, 1, 0, e.number))
                words += [RegionWord(c, r, 0, 0, d) for c, d in e.data[r]]
                words.append(RegionWord(e.trailers[r], r, 0, 1, len(e.data[r])))
        _, frames = run(words)
        self.assertEqual(len(frames), len(result.events))
        for f, e in zip(frames, result.events):
            want = [b[2] for b in f.beats()[1:-1]]
            got = [b[3] for b in e.beats if not b[1] and not b[2]]
            self.assertEqual(got, want)


class VectorTest(unittest.TestCase):
    def test_line_formats(self):
        print("vector line formats")
        w = RegionWord(0x123456, 5, 1, 0, 0xFEDCBA9876543210)
        line = vectors.stimulus_line(w)
        self.assertEqual(line, "12345652fedcba9876543210")
        self.assertEqual(vectors.parse_stimulus_line(line), w)
        beat = (0, 1, 1 << 127 | 5)
        line = vectors.expected_line(beat)
        self.assertEqual(len(line), 33)
        self.assertEqual(line[0], "4")
        self.assertEqual(vectors.parse_expected_line(line), beat)

    def test_committed_vectors_are_current(self):
        print("committed vectors match the generator")
        with tempfile.TemporaryDirectory() as scratch:
            vectors.generate(scratch, quiet=True)
            for name in (vectors.STIMULUS, vectors.EXPECTED, vectors.COUNTERS):
                with open(os.path.join(scratch, name)) as fresh, \
                        open(os.path.join(vectors.CASES, name)) as committed:
                    self.assertEqual(fresh.read(), committed.read(), name)


if __name__ == "__main__":
    unittest.main(verbosity=1)
