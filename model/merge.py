# Merge node and tree

NULL = 0
VALID = 1 << 64
WORD_MASK = (1 << 64) - 1
TREE_INPUTS = 8


def candidate(word):
    return VALID | (word & WORD_MASK)


def key(cand):
    # Sort key: the valid bit above the 16-bit pT, so a null sorts below every candidate.
    return cand >> 48


def word(cand):
    return cand & WORD_MASK


def compare_exchange(x, y):
    if key(x) >= key(y):
        return x, y
    return y, x


def merge_pairs(p, q):
    """Two-level bitonic merge of two sorted pairs into an upper and a lower pair."""
    high_0, low_0 = compare_exchange(p[0], q[1])
    high_1, low_1 = compare_exchange(p[1], q[0])
    upper = compare_exchange(high_0, high_1)
    lower = compare_exchange(low_0, low_1)
    return upper, lower


def pack_pairs(cands):
    """Pair a sorted candidate list the way a reader does."""
    if not cands:
        return [(NULL, NULL)]
    padded = list(cands) + [NULL] * (len(cands) % 2)
    return [(padded[i], padded[i + 1]) for i in range(0, len(padded), 2)]


class NodeCore:
    """Selection rule and held pair of one merge node, one output pair per call."""

    def start(self, pair_a, last_a, pair_b, last_b):
        upper, self.held = merge_pairs(pair_a, pair_b)
        self.current = {"a": pair_a, "b": pair_b}
        self.ended = {"a": last_a, "b": last_b}
        return upper

    def select(self):
        # Advance the input whose current pair has the larger tail, never an ended one.
        if self.ended["a"] and self.ended["b"]:
            return None
        if self.ended["a"]:
            return "b"
        if self.ended["b"]:
            return "a"
        if key(self.current["a"][1]) >= key(self.current["b"][1]):
            return "a"
        return "b"

    def advance(self, side, pair, last):
        upper, self.held = merge_pairs(pair, self.held)
        self.current[side] = pair
        self.ended[side] = last
        return upper

    def finish(self):
        return self.held


def merge_node(stream_a, stream_b):
    """Merge two pair streams of one event; each holds at least one pair."""
    core = NodeCore()
    inputs = {"a": list(stream_a), "b": list(stream_b)}
    taken = {"a": 1, "b": 1}
    out = [core.start(inputs["a"][0], len(inputs["a"]) == 1,
                      inputs["b"][0], len(inputs["b"]) == 1)]
    while True:
        side = core.select()
        if side is None:
            out.append(core.finish())
            return out
        pair = inputs[side][taken[side]]
        taken[side] += 1
        out.append(core.advance(side, pair, taken[side] == len(inputs[side])))


def merge_tree(streams):
    """Leaves, middle nodes and root over eight reader streams."""
    assert len(streams) == TREE_INPUTS
    level = list(streams)
    while len(level) > 1:
        level = [merge_node(level[2 * j], level[2 * j + 1]) for j in range(len(level) // 2)]
    return level[0]


def flatten(pairs):
    return [c for pair in pairs for c in pair]
