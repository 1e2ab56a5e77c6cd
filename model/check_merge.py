#!/usr/bin/env python3
# Merge rule against a plain sort

import argparse
import random
import sys

import merge
import mrg_model

# Failing cases of the old node rules, with the order that a sort gives.
DIRECTED = [
    ("head-pair rule", [10, 9, 8, 1], [7, 6, 5, 4]),
    ("empty held pair", [10, 8], [9, 7]),
    ("odd region", [9], [8, 7, 6, 5]),
]


def pt_candidates(values):
    return [merge.candidate(v << 48) for v in values]


def node_keys(a, b):
    out = merge.merge_node(merge.pack_pairs(a), merge.pack_pairs(b))
    return [merge.key(c) for c in merge.flatten(out)]


def check_node(a, b):
    """Return None when the node's output equals a sort of both inputs."""
    got = node_keys(a, b)
    want = sorted((merge.key(c) for c in merge.flatten(merge.pack_pairs(a) + merge.pack_pairs(b))),
                  reverse=True)
    if got != want:
        return f"got {got}, want {want}"
    return None


def check_tree(regions, depth):
    """Return None when the tree, cut at the depth, agrees with a sort of all survivors."""
    streams = [merge.pack_pairs(region) for region in regions]
    root = merge.flatten(merge.merge_tree(streams))
    everything = sorted((c for r in regions for c in r), key=merge.key, reverse=True)
    count = min(depth, len(everything))
    got = root[:count]
    want = everything[:count]
    if [merge.key(c) for c in got] != [merge.key(c) for c in want]:
        return "keys differ from the sort"
    if any(not c & merge.VALID for c in got):
        return "null candidate inside the cut"
    if count:
        cut = merge.key(want[-1])
        above_got = sorted(c for c in got if merge.key(c) > cut)
        above_want = sorted(c for c in want if merge.key(c) > cut)
        if above_got != above_want:
            return "words above the cut differ"
        at_cut = [c for c in everything if merge.key(c) == cut]
        for c in got:
            if merge.key(c) == cut and c not in at_cut:
                return "word at the cut is not a candidate of that key"
    if len(set(got)) != len(got) and len(set(everything)) == len(everything):
        return "a candidate appears twice"
    return None


def random_region(rng, size, pt_range):
    cands = []
    for _ in range(size):
        pt = rng.randrange(pt_range)
        rest = rng.getrandbits(48)
        cands.append(merge.candidate(pt << 48 | rest))
    return sorted(cands, key=merge.key, reverse=True)


def run(pairs, events, seed):
    rng = random.Random(seed)
    failures = 0

    print("directed node cases")
    for name, a, b in DIRECTED:
        problem = check_node(pt_candidates(a), pt_candidates(b))
        print(f"  {name}: {'FAIL ' + problem if problem else 'ok'}")
        failures += problem is not None

    print(f"random node cases: {pairs} stream pairs of 0 to 33 candidates")
    bad = 0
    for i in range(pairs):
        pt_range = rng.choice([8, 64, 65536])
        a = random_region(rng, rng.randint(0, 33), pt_range)
        b = random_region(rng, rng.randint(0, 33), pt_range)
        problem = check_node(a, b)
        if problem:
            bad += 1
            if bad <= 3:
                print(f"  pair {i} FAIL {problem}")
    print(f"  {pairs - bad} of {pairs} sorted")
    failures += bad

    print(f"random tree cases: {events} events of 0 to 32 survivors a region, depth 1 to 128")
    bad = 0
    for i in range(events):
        pt_range = rng.choice([16, 256, 65536])
        regions = [random_region(rng, rng.choice([0, rng.randint(0, 32), 32]), pt_range)
                   for _ in range(mrg_model.REGIONS)]
        depth = rng.choice([1, 2, 7, 128, rng.randint(1, 128)])
        problem = check_tree(regions, depth)
        if problem:
            bad += 1
            if bad <= 3:
                print(f"  event {i} depth {depth} FAIL {problem}")
    print(f"  {events - bad} of {events} agree with the sort")
    failures += bad
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pairs", type=int, default=5000)
    parser.add_argument("--events", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    failures = run(args.pairs, args.events, args.seed)
    print("MERGE CHECK", "PASS" if failures == 0 else f"FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
