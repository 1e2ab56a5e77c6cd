#!/usr/bin/env python3
# Scan patterns in STIL

import argparse
import json
import os
import re
import sys

SCRIPT = "scripts/stil.py"
TABLE = "scan"
RESET_GROUP = "chain_reset"
TAP_TABLE = "tap"
TAP_GROUPS = ("tap_held", "tap_drive", "tap_clocks", "tap_unstrobed", "tap_compare")
FLUSH_CYCLES = 4
DATA_WIDTH = 96
SCAN_DATA = ("0", "1")
EXPECT_DATA = {"0": "L", "1": "H", "X": "X"}
FROM_EXPECT = {"L": "0", "H": "1", "X": "X"}

ORDER_NOTE = """\
// Scan data are serial, in the order in which they are applied and strobed.
// The first character of a scan_in string is shifted in first and ends in the
// cell nearest scan_out. The first character of a scan_out string is strobed
// first and is the cell nearest scan_out. ScanCells run from scan_in to
// scan_out. A '!' before a cell marks a cell whose state is the inverse of
// the state before it (the previous cell or scan_in), and a '!' after the
// last cell an inversion from that cell to scan_out.
"""

RESET_NOTE = """\
// load_unload_reset shifts as load_unload does, but drives the chain_reset
// signals to their reset values in its first cycle, with scan_en still 1.
// It unloads the chain test.
"""

TAP_NOTE = """\
// A TAP pattern runs its vectors in the tap table after its load, with clk
// and tck stopped between them unless a vector pulses them. The next load's
// unload compares only the chain cells that the TAP vectors load.
"""


class StilError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Chain arithmetic

def load_parities(flops):
    # Parity from scan_in to the state of each flop: the wire's own
    # inversions, plus the QN of every flop passed on the way
    parities = []
    running = 0
    for position, flop in enumerate(flops):
        running ^= flop["si_inversion"] ^ (1 if position else 0)
        parities.append(running)
    return parities


def unload_parities(flops, out_inversion):
    # Parity from the state of each flop to scan_out
    parities = [0] * len(flops)
    running = 1 ^ out_inversion
    for position in range(len(flops) - 1, -1, -1):
        parities[position] = running
        running ^= 1 ^ flops[position]["si_inversion"]
    return parities


def serial_load(states, parities, length):
    # Padding first, then the states from the far end of the chain
    count = len(states)
    stream = ["0"] * (length - count)
    for cycle in range(length - count, length):
        position = length - 1 - cycle
        stream.append(str(int(states[position]) ^ parities[position]))
    return "".join(stream)


def serial_unload(states, parities, through, following, length):
    # The captured states leave first, the start of the next load after them
    count = len(states)
    stream = []
    for cycle in range(length):
        if cycle < count:
            state = states[count - 1 - cycle]
            value = "X" if state == "X" else str(int(state) ^ parities[count - 1 - cycle])
        elif following is None:
            value = "X"
        else:
            value = str(int(following[cycle - count]) ^ through)
        stream.append(value)
    return "".join(stream)


# Writer

def check_patterns(data):
    inputs = data["inputs"]
    outputs = data["outputs"]
    problems = [] if "clk" in inputs else ["input clk is missing"]
    scan_inputs = {chain["scan_in"] for chain in data["chains"]}
    scan_outputs = {chain["scan_out"] for chain in data["chains"]}
    for name in scan_inputs - set(inputs):
        problems.append(f"scan input {name} is not an input")
    for name in scan_outputs - set(outputs):
        problems.append(f"scan output {name} is not an output")
    shift_wanted = set(inputs) - {"clk"} - scan_inputs
    if set(data["shift"]) != shift_wanted:
        problems.append("shift values do not cover every input but clk and scan_in exactly")
    held_wanted = set(inputs) - {"clk"} - set(data["pi_order"])
    if set(data["capture_held"]) != held_wanted:
        problems.append("capture values do not cover every input outside pi_order but clk exactly")
    if "clk" in data["pi_order"] or set(data["pi_order"]) & scan_inputs:
        problems.append("pi_order holds clk or a scan input")
    if set(data["po_order"]) - set(outputs):
        problems.append("po_order names an output that is not declared")
    for values in (data["shift"], data["capture_held"]):
        if set(values.values()) - set(SCAN_DATA):
            problems.append("a held input is neither 0 nor 1")
    for index, chain in enumerate(data["chains"]):
        if chain["index"] != index:
            problems.append(f"chain {index} is numbered {chain['index']}")
        if not chain["flops"]:
            problems.append(f"chain {index} has no flops")
    for number, pattern in enumerate(data["patterns"]):
        if pattern["index"] != number:
            problems.append(f"pattern {number} is numbered {pattern['index']}")
            continue
        loads = pattern["load"]
        if len(loads) != len(data["chains"]):
            problems.append(f"pattern {number} loads {len(loads)} chains")
            continue
        for chain, load in zip(data["chains"], loads):
            if len(load) != len(chain["flops"]) or set(load) - set(SCAN_DATA):
                problems.append(f"pattern {number} chain {chain['index']} load is not {len(chain['flops'])} bits of 0 and 1")
        if pattern.get("kind") == "tap":
            problems += check_tap_pattern(data, pattern, number)
            continue
        if not pattern["capture"]:
            continue
        for chain, unload in zip(data["chains"], pattern["unload"]):
            if len(unload) != len(chain["flops"]) or set(unload) - set("01X"):
                problems.append(f"pattern {number} chain {chain['index']} unload is not {len(chain['flops'])} of 0, 1 and X")
        if len(pattern["pi"]) != len(data["pi_order"]) or set(pattern["pi"]) - set(SCAN_DATA):
            problems.append(f"pattern {number} capture inputs do not match pi_order")
        if len(pattern["po"]) != len(data["po_order"]) or set(pattern["po"]) - set("01X"):
            problems.append(f"pattern {number} expected outputs do not match po_order")
    if any(pattern.get("kind") == "tap" for pattern in data["patterns"]):
        problems += check_tap(data)
    problems += check_reset(data)
    if problems:
        raise StilError("; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else ""))


def unload_reset(data):
    # The values that the first cycle of a reset unload drives, the same for
    # every pattern that asks for one
    found = {tuple(sorted(pattern["unload_reset"].items())) for pattern in data["patterns"] if "unload_reset" in pattern}
    return dict(found.pop()) if len(found) == 1 else {} if not found else None


def check_reset(data):
    reset = unload_reset(data)
    if reset is None:
        return ["patterns ask for different reset cycles"]
    scan_inputs = {chain["scan_in"] for chain in data["chains"]}
    problems = []
    for name, value in reset.items():
        if name not in data["inputs"] or name == "clk" or name in scan_inputs:
            problems.append(f"the reset cycle drives {name}, which is not a data input")
        elif value not in SCAN_DATA:
            problems.append(f"the reset cycle drives {name} to {value}")
    return problems


TAP_VECTOR = re.compile(r"^[01][0P][01][01][0P] [01X][01X]$")


def check_tap(data):
    tap = data.get("tap")
    if not tap:
        return ["TAP patterns without the tap timing and ports"]
    problems = []
    drive = tap["drive"]
    if len(drive) != 5 or len(tap["compare"]) != 2 or drive[4] != "clk":
        problems.append("the TAP drives trst_n, tck, tms, tdi and clk and compares two outputs")
    if set(drive) - set(data["inputs"]) or set(tap["compare"]) - set(data["outputs"]):
        problems.append("a TAP port is not declared")
    if set(tap["held"]) != set(data["inputs"]) - set(drive) or set(tap["held"].values()) - set(SCAN_DATA):
        problems.append("the TAP's held values do not cover every other input with 0 or 1")
    if not 0 < tap["drive_ns"] < tap["strobe_ns"] < tap["rise_ns"] < tap["period_ns"]:
        problems.append("the TAP timing must drive, strobe and rise in that order within the period")
    return problems


def check_tap_pattern(data, pattern, number):
    problems = []
    if pattern["capture"] or not pattern.get("vectors"):
        problems.append(f"TAP pattern {number} needs vectors and no capture")
    for vector in pattern.get("vectors", []):
        if not TAP_VECTOR.match(vector):
            problems.append(f"TAP pattern {number} has the vector '{vector}'")
            break
    for chain, unload in zip(data["chains"], pattern.get("unload", [])):
        if len(unload) != len(chain["flops"]) or set(unload) - set("01X"):
            problems.append(f"TAP pattern {number} chain {chain['index']} unload is not {len(chain['flops'])} of 0, 1 and X")
    return problems


def unloaded_states(pattern, index):
    # What a pattern leaves in a chain: the captured states, the cells that
    # its TAP vectors load, or the load itself for the chain test
    return pattern["unload"][index] if "unload" in pattern else pattern["load"][index]


def quoted(name):
    return '"' + name + '"'


def expression(names, indent):
    return "'" + ("\n" + indent + "+ ").join(quoted(name) for name in names) + "'"


def wrapped(text, indent):
    lines = [text[start:start + DATA_WIDTH] for start in range(0, len(text), DATA_WIDTH)] or [""]
    return ("\n" + indent).join(lines)


def repeat(count, character):
    return f"\\r{count} {character}"


def held_string(inputs, values, clock_value="0"):
    return "".join(clock_value if name == "clk" else values.get(name, "0") for name in inputs)


def write_stil(data, path):
    check_patterns(data)
    inputs = data["inputs"]
    outputs = data["outputs"]
    chains = data["chains"]
    length = max(len(chain["flops"]) for chain in chains)
    scan_inputs = [chain["scan_in"] for chain in chains]
    scan_outputs = [chain["scan_out"] for chain in chains]
    reset = unload_reset(data)
    reset_names = [name for name in inputs if name in reset]
    out = []
    put = out.append

    # File head
    tap = data.get("tap") if any(pattern.get("kind") == "tap" for pattern in data["patterns"]) else None
    put("STIL 1.0;\n")
    put(ORDER_NOTE)
    if reset:
        put(RESET_NOTE)
    if tap:
        put(TAP_NOTE)
    put("\nHeader {\n")
    put(f'  Title "{data["design"]} scan patterns";\n')
    put(f'  Source "{data["netlist"]}";\n')
    put(f"  Ann {{* generated by {SCRIPT} from the patterns of netlist {data['netlist']} *}}\n")
    put("}\n\n")

    # Ports and groups
    put("Signals {\n")
    for name in inputs:
        put(f"  {quoted(name)} In" + (" { ScanIn; }\n" if name in scan_inputs else ";\n"))
    for name in outputs:
        put(f"  {quoted(name)} Out" + (" { ScanOut; }\n" if name in scan_outputs else ";\n"))
    put("}\n\n")
    groups = [("all_inputs", inputs), ("all_outputs", outputs), ("capture_inputs", data["pi_order"]),
              ("compared_outputs", data["po_order"]), ("scan_inputs", scan_inputs), ("scan_outputs", scan_outputs),
              (RESET_GROUP, reset_names)]
    if tap:
        groups += list(zip(TAP_GROUPS, tap_groups(data)))
    put("SignalGroups {\n")
    for name, members in groups:
        if members:
            put(f"  {quoted(name)} = {expression(members, '      ')};\n")
    put("}\n\n")

    # Chains from scan_in to scan_out
    put("ScanStructures {\n")
    for chain in chains:
        flops = chain["flops"]
        inverted_total = (load_parities(flops)[-1] ^ unload_parities(flops, chain["out_inversion"])[-1])
        put(f'  ScanChain "chain{chain["index"]}" {{\n')
        put(f"    ScanLength {len(flops)};\n")
        put(f"    ScanIn {quoted(chain['scan_in'])};\n")
        put(f"    ScanOut {quoted(chain['scan_out'])};\n")
        if inverted_total:
            put("    ScanInversion 1;\n")
        cells = []
        for position, flop in enumerate(flops):
            inverting = flop["si_inversion"] ^ (1 if position else 0)
            cells.append(("! " if inverting else "") + quoted(flop["name"]))
        if chain["out_inversion"] == 0:
            cells.append("!")
        put("    ScanCells\n      " + "\n      ".join(cells) + ";\n")
        put('    ScanMasterClock "clk";\n')
        put("  }\n")
    put("}\n\n")

    # One waveform table for shift and capture
    put("// clk falls again at the start of the next period, so each P cycle holds\n")
    put(f"// it high from {data['clock_rise_ns']} ns to the end of the period.\n")
    put("Timing {\n")
    put(f"  WaveformTable {quoted(TABLE)} {{\n")
    put(f"    Period '{data['period_ns']}ns';\n")
    put("    Waveforms {\n")
    put("      \"all_inputs\" { 01 { '0ns' D/U; } }\n")
    put(f"      \"all_outputs\" {{ LHX {{ '0ns' X; '{data['strobe_ns']}ns' L/H/X; }} }}\n")
    put(f"      \"clk\" {{ P {{ '0ns' D; '{data['clock_rise_ns']}ns' U; }} }}\n")
    put("    }\n")
    put("  }\n")
    if tap:
        put(f"  WaveformTable {quoted(TAP_TABLE)} {{\n")
        put(f"    Period '{tap['period_ns']}ns';\n")
        put("    Waveforms {\n")
        put("      \"tap_held\" { 01 { '0ns' D/U; } }\n")
        put(f"      \"tap_drive\" {{ 01 {{ '{tap['drive_ns']}ns' D/U; }} }}\n")
        put(f"      \"tap_clocks\" {{ 0P {{ '0ns' D; '{tap['rise_ns']}ns' D/U; }} }}\n")
        put("      \"tap_unstrobed\" { X { '0ns' X; } }\n")
        put(f"      \"tap_compare\" {{ LHX {{ '0ns' X; '{tap['strobe_ns']}ns' L/H/X; }} }}\n")
        put("    }\n")
        put("  }\n")
    put("}\n\n")

    put('PatternBurst "scan_burst" {\n  PatList { "scan_patterns"; }\n}\n\n')
    put('PatternExec {\n  PatternBurst "scan_burst";\n}\n\n')

    # Shift and capture, each cycle with inputs at 0 ns, the strobe and then
    # the clock's rising edge
    shift = held_string(inputs, data["shift"])
    capture = held_string(inputs, data["capture_held"])
    all_x = repeat(len(outputs), "X")
    put("Procedures {\n")
    put('  "load_unload" {\n')
    put(f"    W {quoted(TABLE)};\n")
    put(f'    C {{ "all_inputs" = {wrapped(shift, "      ")};\n      "all_outputs" = {all_x}; }}\n')
    put(f'    Shift {{ V {{ "clk" = P; "scan_inputs" = {repeat(len(chains), "#")}; '
        f'"scan_outputs" = {repeat(len(chains), "#")}; }} }}\n')
    put("  }\n")
    if reset:
        low = "".join(reset[name] for name in reset_names)
        high = "".join(data["shift"][name] for name in reset_names)
        scan = f'"scan_inputs" = {repeat(len(chains), "#")}; "scan_outputs" = {repeat(len(chains), "#")};'
        put('  "load_unload_reset" {\n')
        put(f"    W {quoted(TABLE)};\n")
        put(f'    C {{ "all_inputs" = {wrapped(shift, "      ")};\n      "all_outputs" = {all_x}; }}\n')
        put(f'    V {{ {quoted(RESET_GROUP)} = {low}; "clk" = P; {scan} }}\n')
        put(f'    Shift {{ V {{ {quoted(RESET_GROUP)} = {high}; "clk" = P; {scan} }} }}\n')
        put("  }\n")
    put('  "capture" {\n')
    put(f"    W {quoted(TABLE)};\n")
    put(f'    C {{ "all_inputs" = {wrapped(capture, "      ")};\n      "all_outputs" = {all_x}; }}\n')
    vector = ['"clk" = P;']
    if data["pi_order"]:
        vector.append(f'"capture_inputs" = {repeat(len(data["pi_order"]), "#")};')
    if data["po_order"]:
        vector.append(f'"compared_outputs" = {repeat(len(data["po_order"]), "#")};')
    put("    V { " + " ".join(vector) + " }\n")
    put("  }\n")
    put("}\n\n")

    # Flush the reset synchronizers, which stay out of the chains
    put("MacroDefs {\n")
    put('  "test_setup" {\n')
    put(f"    W {quoted(TABLE)};\n")
    put(f'    V {{ "all_inputs" = {wrapped(shift, "      ")};\n      "all_outputs" = {all_x}; }}\n')
    put(f'    Loop {FLUSH_CYCLES} {{ V {{ "clk" = P; }} }}\n')
    put("  }\n")
    put("}\n\n")

    # Patterns, each unload overlapping the next load
    inversion_in = [load_parities(chain["flops"]) for chain in chains]
    inversion_out = [unload_parities(chain["flops"], chain["out_inversion"]) for chain in chains]
    through = [inversion_in[index][-1] ^ inversion_out[index][-1] for index in range(len(chains))]
    patterns = data["patterns"]
    put('Pattern "scan_patterns" {\n')
    put(f"  W {quoted(TABLE)};\n")
    put('  "setup": Macro "test_setup";\n')
    previous = None
    for number in range(len(patterns) + 1):
        pattern = patterns[number] if number < len(patterns) else None
        if pattern:
            loads = [serial_load(state, inversion_in[index], length) for index, state in enumerate(pattern["load"])]
        else:
            loads = ["0" * length for _ in chains]
        unloads = []
        for index, chain in enumerate(chains):
            if previous is None:
                unloads.append(repeat(length, "X"))
                continue
            stream = serial_unload(unloaded_states(previous, index), inversion_out[index], through[index],
                                   loads[index], length)
            unloads.append("".join(EXPECT_DATA[value] for value in stream))
        procedure = "load_unload_reset" if previous is not None and "unload_reset" in previous else "load_unload"
        if pattern:
            put(f"  Ann {{* {pattern['kind']} *}}\n")
            put(f'  "pattern {number}": Call "{procedure}" {{\n')
        else:
            put(f'  "unload": Call "{procedure}" {{\n')
        for index, chain in enumerate(chains):
            put(f"    {quoted(chain['scan_in'])} = {wrapped(loads[index], '      ')};\n")
        for index, chain in enumerate(chains):
            put(f"    {quoted(chain['scan_out'])} = {wrapped(unloads[index], '      ')};\n")
        put("  }\n")
        if pattern and pattern.get("kind") == "tap":
            put_tap(put, data, pattern, number)
        if pattern and pattern["capture"]:
            put(f'  "capture {number}": Call "capture" {{\n')
            if data["pi_order"]:
                put(f'    "capture_inputs" = {wrapped(pattern["pi"], "      ")};\n')
            if data["po_order"]:
                expected = "".join(EXPECT_DATA[value] for value in pattern["po"])
                put(f'    "compared_outputs" = {wrapped(expected, "      ")};\n')
            put("  }\n")
        previous = pattern
    put("}\n")

    with open(path, "w") as handle:
        handle.write("".join(out))
    return len(patterns), length


def tap_groups(data):
    # Held inputs, drive, clocks, unstrobed outputs and compared outputs
    tap = data["tap"]
    trst_n, tck, tms, tdi, clk = tap["drive"]
    held = [name for name in data["inputs"] if name not in tap["drive"]]
    unstrobed = [name for name in data["outputs"] if name not in tap["compare"]]
    return held, [trst_n, tms, tdi], [tck, clk], unstrobed, list(tap["compare"])


def put_tap(put, data, pattern, number):
    held, _, _, unstrobed, _ = tap_groups(data)
    values = "".join(data["tap"]["held"][name] for name in held)
    put(f'  "tap {number}": W {quoted(TAP_TABLE)};\n')
    put(f'  C {{ "tap_held" = {wrapped(values, "      ")};\n      "tap_unstrobed" = {repeat(len(unstrobed), "X")}; }}\n')
    for vector in pattern["vectors"]:
        drive, compare = vector.split()
        expected = "".join(EXPECT_DATA[value] for value in compare)
        put(f'  V {{ "tap_drive" = {drive[0]}{drive[2]}{drive[3]}; "tap_clocks" = {drive[1]}{drive[4]}; '
            f'"tap_compare" = {expected}; }}\n')
    put(f"  W {quoted(TABLE)};\n")


# Reader

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*)
  | (?P<note>\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<quote>'[^']*')
  | (?P<mark>[{};=:!])
  | (?P<word>[^\s{};=:!"']+)
""", re.X | re.S)


class Statement:
    __slots__ = ("words", "block", "label", "offset")

    def __init__(self, words, block, label, offset):
        self.words = words
        self.block = block
        self.label = label
        self.offset = offset


class Reader:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.tokens = []
        self.offsets = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail(position, "unreadable text")
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            self.tokens.append(match.group())
            self.offsets.append(match.start())
        if position != len(self.text):
            self.fail(position, "unreadable text")
        self.position = 0

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise StilError(f"{self.path}:{line}: {message}")

    def block(self, nested):
        statements = []
        words = []
        label = None
        start = None
        while self.position < len(self.tokens):
            token = self.tokens[self.position]
            offset = self.offsets[self.position]
            self.position += 1
            if start is None:
                start = offset
            if token == "}":
                if not nested or words or label:
                    self.fail(offset, "unexpected '}'")
                return statements
            if token == ";":
                statements.append(Statement(words, None, label, start))
            elif token == "{":
                statements.append(Statement(words, self.block(True), label, start))
            elif token.startswith("{*"):
                if words != ["Ann"]:
                    self.fail(offset, "annotation outside an Ann statement")
                statements.append(Statement(["Ann", token[2:-2].strip()], None, label, start))
            elif token == ":" and len(words) == 1 and words[0].startswith('"') and label is None:
                label = words[0][1:-1]
                words = []
                continue
            else:
                words.append(token)
                continue
            words = []
            label = None
            start = None
        if nested or words:
            self.fail(len(self.text), "the file ends inside a statement")
        return statements


def unquote(word, what):
    if len(word) < 2 or not word.startswith('"') or not word.endswith('"'):
        raise StilError(f"{what}: a quoted name was expected, not {word}")
    return word[1:-1]


def time_ns(word):
    match = re.fullmatch(r"'(\d+(?:\.\d+)?)ns'", word)
    if not match:
        raise StilError(f"time {word} is not in ns")
    return float(match.group(1))


def data_string(words, what):
    # Vector data, wrapped over lines, with \rN repeats
    text = []
    index = 0
    while index < len(words):
        word = words[index]
        if word.startswith("\\r"):
            if not word[2:].isdigit() or index + 1 >= len(words):
                raise StilError(f"{what}: bad repeat {word}")
            text.append(words[index + 1] * int(word[2:]))
            index += 2
            continue
        text.append(word)
        index += 1
    return "".join(text)


def assignments(statements, what, allowed):
    # Statements of the form "name" = data;
    values = {}
    for statement in statements:
        words = statement.words
        if statement.block is not None or len(words) < 3 or words[1] != "=" or statement.label:
            raise StilError(f"{what}: unread statement {' '.join(words[:4])}")
        name = unquote(words[0], what)
        if name not in allowed or name in values:
            raise StilError(f"{what}: {name} is not expected here")
        values[name] = data_string(words[2:], what)
    return values


class Stil:
    def __init__(self):
        self.title = ""
        self.source = ""
        self.notes = []
        self.inputs = []
        self.outputs = []
        self.scan_inputs = []
        self.scan_outputs = []
        self.groups = {}
        self.chains = []
        self.period = None
        self.strobe = None
        self.clock_rise = None
        self.setup = {}
        self.flush_cycles = 0
        self.shift = {}
        self.capture = {}
        self.patterns = []
        self.final_load = []
        self.tap = None
        self.reset = {}
        self.reset_shift = {}

    @property
    def pi_order(self):
        return self.groups.get("capture_inputs", [])

    @property
    def po_order(self):
        return self.groups.get("compared_outputs", [])

    @property
    def length(self):
        return max(chain["length"] for chain in self.chains)

    def members(self, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.inputs or name in self.outputs:
            return [name]
        raise StilError(f"no signal or group {name}")


def read_stil(path):
    reader = Reader(path)
    statements = reader.block(False)
    stil = Stil()
    sections = [statement.words[0] if statement.words else "" for statement in statements]
    wanted = ["STIL", "Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "PatternBurst",
              "PatternExec", "Procedures", "MacroDefs", "Pattern"]
    if sections != wanted:
        raise StilError(f"{path}: blocks {sections}, expected {wanted}")
    if statements[0].words != ["STIL", "1.0"] or statements[0].block is not None:
        raise StilError(f"{path}: not STIL 1.0")
    read_header(stil, statements[1])
    read_signals(stil, statements[2])
    read_groups(stil, statements[3])
    read_chains(stil, statements[4])
    read_timing(stil, statements[5])
    read_burst(statements[6], statements[7])
    read_procedures(stil, statements[8])
    read_setup(stil, statements[9])
    read_patterns(stil, statements[10])
    return stil


def read_header(stil, statement):
    for item in statement.block:
        words = item.words
        if words[0] == "Title" and len(words) == 2:
            stil.title = unquote(words[1], "Title")
        elif words[0] == "Source" and len(words) == 2:
            stil.source = unquote(words[1], "Source")
        elif words[0] == "Ann":
            stil.notes.append(words[1])
        else:
            raise StilError(f"Header: unread statement {' '.join(words[:3])}")


def read_signals(stil, statement):
    for item in statement.block:
        words = item.words
        if len(words) != 2 or words[1] not in ("In", "Out"):
            raise StilError(f"Signals: unread statement {' '.join(words[:3])}")
        name = unquote(words[0], "Signals")
        (stil.inputs if words[1] == "In" else stil.outputs).append(name)
        if item.block is None:
            continue
        attribute = "ScanIn" if words[1] == "In" else "ScanOut"
        if len(item.block) != 1 or item.block[0].words != [attribute] or item.block[0].block is not None:
            raise StilError(f"Signals: {name} has attributes other than {attribute}")
        (stil.scan_inputs if words[1] == "In" else stil.scan_outputs).append(name)
    if len(set(stil.inputs + stil.outputs)) != len(stil.inputs) + len(stil.outputs):
        raise StilError("Signals: a name is declared twice")


def read_groups(stil, statement):
    known = set(stil.inputs + stil.outputs)
    for item in statement.block:
        words = item.words
        if item.block is not None or len(words) != 3 or words[1] != "=" or not words[2].startswith("'"):
            raise StilError(f"SignalGroups: unread statement {' '.join(words[:3])}")
        name = unquote(words[0], "SignalGroups")
        members = []
        for number, part in enumerate(re.split(r"\s*\+\s*", words[2][1:-1].strip())):
            member = unquote(part.strip(), f"group {name}")
            if member not in known:
                raise StilError(f"group {name}: {member} is not a signal")
            members.append(member)
        stil.groups[name] = members
    for name in ("all_inputs", "all_outputs", "scan_inputs", "scan_outputs"):
        if name not in stil.groups:
            raise StilError(f"SignalGroups: no group {name}")
    if stil.groups["all_inputs"] != stil.inputs or stil.groups["all_outputs"] != stil.outputs:
        raise StilError("SignalGroups: all_inputs or all_outputs differs from Signals")
    if stil.groups["scan_inputs"] != stil.scan_inputs or stil.groups["scan_outputs"] != stil.scan_outputs:
        raise StilError("SignalGroups: the scan groups differ from the scan signals")


def read_chains(stil, statement):
    for item in statement.block:
        if len(item.words) != 2 or item.words[0] != "ScanChain" or item.block is None:
            raise StilError(f"ScanStructures: unread statement {' '.join(item.words[:3])}")
        chain = {"name": unquote(item.words[1], "ScanChain"), "inversion": 0, "cells": [], "trailing": False}
        for entry in item.block:
            words = entry.words
            key = words[0]
            if key == "ScanLength" and len(words) == 2 and words[1].isdigit():
                chain["length"] = int(words[1])
            elif key in ("ScanIn", "ScanOut", "ScanMasterClock") and len(words) == 2:
                chain[key] = unquote(words[1], key)
            elif key == "ScanInversion" and words[1:] in (["0"], ["1"]):
                chain["inversion"] = int(words[1])
            elif key == "ScanCells":
                inverted = False
                for word in words[1:]:
                    if word == "!":
                        inverted = not inverted
                        continue
                    chain["cells"].append((unquote(word, "ScanCells"), inverted))
                    inverted = False
                chain["trailing"] = inverted
            else:
                raise StilError(f"ScanChain {chain['name']}: unread statement {' '.join(words[:3])}")
        for key in ("length", "ScanIn", "ScanOut", "ScanMasterClock"):
            if key not in chain:
                raise StilError(f"ScanChain {chain['name']}: no {key}")
        if chain["length"] != len(chain["cells"]):
            raise StilError(f"ScanChain {chain['name']}: ScanLength {chain['length']} and {len(chain['cells'])} cells")
        marks = sum(inverted for _, inverted in chain["cells"]) + chain["trailing"]
        if marks % 2 != chain["inversion"]:
            raise StilError(f"ScanChain {chain['name']}: ScanInversion disagrees with its cells")
        if chain["ScanIn"] not in stil.scan_inputs or chain["ScanOut"] not in stil.scan_outputs:
            raise StilError(f"ScanChain {chain['name']}: its ends are not scan signals")
        stil.chains.append(chain)
    if [chain["ScanIn"] for chain in stil.chains] != stil.scan_inputs:
        raise StilError("ScanStructures: chains and scan inputs are not in one order")
    if [chain["ScanOut"] for chain in stil.chains] != stil.scan_outputs:
        raise StilError("ScanStructures: chains and scan outputs are not in one order")


def table_forms(table):
    # Period and waveforms of one table, by signal or group and characters
    period = None
    forms = {}
    for item in table.block:
        if item.words[0] == "Period" and len(item.words) == 2:
            period = time_ns(item.words[1])
        elif item.words == ["Waveforms"]:
            for wave in item.block:
                target = unquote(wave.words[0], "Waveforms")
                if len(wave.words) != 1 or wave.block is None:
                    raise StilError(f"Waveforms: unread entry for {target}")
                for form in wave.block:
                    events = [(time_ns(event.words[0]), event.words[1]) for event in form.block]
                    forms[(target, form.words[0])] = events
        else:
            raise StilError(f"WaveformTable: unread statement {' '.join(item.words[:3])}")
    return period, forms


def read_timing(stil, statement):
    tables = statement.block
    names = [table.words for table in tables]
    scan_only = [["WaveformTable", quoted(TABLE)]]
    if names not in (scan_only, scan_only + [["WaveformTable", quoted(TAP_TABLE)]]):
        raise StilError(f"Timing: WaveformTable {TABLE} expected, and {TAP_TABLE} after it if any")
    stil.period, forms = table_forms(tables[0])
    if len(tables) == 2:
        read_tap_timing(stil, tables[1])
    inputs = forms.get(("all_inputs", "01"))
    outputs = forms.get(("all_outputs", "LHX"))
    clock = forms.get(("clk", "P"))
    if len(forms) != 3 or not inputs or not outputs or not clock:
        raise StilError("Timing: the waveforms are not those of all_inputs, all_outputs and clk")
    if inputs != [(0.0, "D/U")] or len(outputs) != 2 or outputs[0] != (0.0, "X") or outputs[1][1] != "L/H/X":
        raise StilError("Timing: inputs must change at 0 ns and outputs be strobed once")
    if len(clock) != 2 or clock[0] != (0.0, "D") or clock[1][1] != "U":
        raise StilError("Timing: the clock must be low at 0 ns and rise once")
    stil.strobe = outputs[1][0]
    stil.clock_rise = clock[1][0]
    if not stil.period or not 0 < stil.strobe < stil.clock_rise < stil.period:
        raise StilError("Timing: the strobe must come before the clock edge, within the period")


def read_tap_timing(stil, table):
    period, forms = table_forms(table)
    for name in TAP_GROUPS:
        if name not in stil.groups:
            raise StilError(f"SignalGroups: the tap table needs the group {name}")
    held, drive, clocks, unstrobed, compare = (stil.groups[name] for name in TAP_GROUPS)
    if sorted(held + drive + clocks) != sorted(stil.inputs) or sorted(unstrobed + compare) != sorted(stil.outputs):
        raise StilError("SignalGroups: the tap groups must split the inputs and the outputs")
    if len(drive) != 3 or len(clocks) != 2 or clocks[1] != "clk" or len(compare) != 2:
        raise StilError("SignalGroups: the tap table drives trst_n, tms and tdi, pulses tck and clk, and compares two outputs")
    wanted = {("tap_held", "01"), ("tap_drive", "01"), ("tap_clocks", "0P"), ("tap_unstrobed", "X"), ("tap_compare", "LHX")}
    if set(forms) != wanted:
        raise StilError("Timing: the tap table's waveforms are not those of its five groups")
    drive_at = forms[("tap_drive", "01")]
    clock_at = forms[("tap_clocks", "0P")]
    strobe_at = forms[("tap_compare", "LHX")]
    if (forms[("tap_held", "01")] != [(0.0, "D/U")] or forms[("tap_unstrobed", "X")] != [(0.0, "X")]
            or len(drive_at) != 1 or drive_at[0][1] != "D/U" or len(clock_at) != 2 or clock_at[0] != (0.0, "D")
            or clock_at[1][1] != "D/U" or len(strobe_at) != 2 or strobe_at[0] != (0.0, "X")
            or strobe_at[1][1] != "L/H/X"):
        raise StilError("Timing: the tap table must hold at 0 ns, drive once, strobe once and raise its clocks once")
    stil.tap = {"period": period, "drive": drive_at[0][0], "strobe": strobe_at[1][0], "rise": clock_at[1][0],
                "held_order": held, "drive_order": drive, "clock_order": clocks, "compare_order": compare}
    if not period or not 0 < stil.tap["drive"] < stil.tap["strobe"] < stil.tap["rise"] < period:
        raise StilError("Timing: the tap table must drive, strobe and rise in that order within its period")


def read_burst(burst, execute):
    if burst.words != ["PatternBurst", '"scan_burst"'] or len(burst.block) != 1:
        raise StilError("PatternBurst: unread block")
    patterns = burst.block[0]
    if patterns.words != ["PatList"] or len(patterns.block) != 1 or patterns.block[0].words != ['"scan_patterns"']:
        raise StilError("PatternBurst: the list must name scan_patterns alone")
    if execute.words != ["PatternExec"] or [item.words for item in execute.block] != [["PatternBurst", '"scan_burst"']]:
        raise StilError("PatternExec: unread block")


def held_values(stil, statement, what):
    # C { "all_inputs" = ...; "all_outputs" = ...; }
    values = assignments(statement.block, what, {"all_inputs", "all_outputs"})
    inputs = values.get("all_inputs", "")
    outputs = values.get("all_outputs", "")
    if len(inputs) != len(stil.inputs) or set(inputs) - set(SCAN_DATA):
        raise StilError(f"{what}: all_inputs needs {len(stil.inputs)} values of 0 and 1")
    if outputs != "X" * len(stil.outputs):
        raise StilError(f"{what}: all_outputs must be unstrobed")
    return dict(zip(stil.inputs, inputs))


def read_procedures(stil, statement):
    found = set()
    for item in statement.block:
        name = unquote(item.words[0], "Procedures")
        body = item.block
        if len(item.words) != 1 or body is None or name in found:
            raise StilError(f"Procedures: unread statement {name}")
        if not body or body[0].words != ["W", quoted(TABLE)]:
            raise StilError(f"procedure {name}: W {TABLE} must come first")
        if name == "load_unload":
            if len(body) != 3 or body[1].words != ["C"] or body[2].words != ["Shift"]:
                raise StilError("load_unload: C then Shift expected")
            stil.shift = held_values(stil, body[1], "load_unload")
            vectors = body[2].block
            if len(vectors) != 1 or vectors[0].words != ["V"]:
                raise StilError("load_unload: the Shift must hold one vector")
            wanted = {"clk": "P", "scan_inputs": "#" * len(stil.scan_inputs),
                      "scan_outputs": "#" * len(stil.scan_outputs)}
            if assignments(vectors[0].block, "load_unload", set(wanted)) != wanted:
                raise StilError("load_unload: the Shift vector must pulse clk and take every scan signal")
        elif name == "capture":
            if len(body) != 3 or body[1].words != ["C"] or body[2].words != ["V"]:
                raise StilError("capture: C then V expected")
            stil.capture = held_values(stil, body[1], "capture")
            wanted = {"clk": "P"}
            if stil.pi_order:
                wanted["capture_inputs"] = "#" * len(stil.pi_order)
            if stil.po_order:
                wanted["compared_outputs"] = "#" * len(stil.po_order)
            if assignments(body[2].block, "capture", set(wanted)) != wanted:
                raise StilError("capture: the vector must pulse clk and take the capture groups")
        elif name == "load_unload_reset":
            read_reset_procedure(stil, body)
        else:
            raise StilError(f"Procedures: unknown procedure {name}")
        found.add(name)
    if found - {"load_unload_reset"} != {"load_unload", "capture"}:
        raise StilError("Procedures: load_unload and capture are both needed")
    if stil.reset and stil.reset_shift != stil.shift:
        raise StilError("load_unload_reset: its held values differ from those of load_unload")
    for name in stil.scan_inputs:
        if stil.shift[name] != "0":
            raise StilError(f"load_unload: {name} must rest at 0 outside the Shift")
    if stil.shift["clk"] != "0" or stil.capture["clk"] != "0":
        raise StilError("the clock must rest low")


def read_reset_procedure(stil, body):
    # As load_unload, with one vector ahead of the Shift that drives the
    # chain_reset group and takes one bit of every scan signal
    if len(body) != 4 or body[1].words != ["C"] or body[2].words != ["V"] or body[3].words != ["Shift"]:
        raise StilError("load_unload_reset: C, V and Shift expected")
    if RESET_GROUP not in stil.groups:
        raise StilError(f"load_unload_reset: no group {RESET_GROUP}")
    names = stil.groups[RESET_GROUP]
    if set(names) & ({"clk"} | set(stil.scan_inputs)) or set(names) - set(stil.inputs):
        raise StilError(f"load_unload_reset: {RESET_GROUP} must hold data inputs only")
    stil.reset_shift = held_values(stil, body[1], "load_unload_reset")
    scan = {"clk": "P", "scan_inputs": "#" * len(stil.scan_inputs), "scan_outputs": "#" * len(stil.scan_outputs)}
    allowed = set(scan) | {RESET_GROUP}
    first = assignments(body[2].block, "load_unload_reset", allowed)
    vectors = body[3].block
    if len(vectors) != 1 or vectors[0].words != ["V"]:
        raise StilError("load_unload_reset: the Shift must hold one vector")
    rest = assignments(vectors[0].block, "load_unload_reset", allowed)
    for vector in (first, rest):
        values = vector.pop(RESET_GROUP, "")
        if vector != scan or len(values) != len(names) or set(values) - set(SCAN_DATA):
            raise StilError("load_unload_reset: each vector must drive the reset group, pulse clk and take every scan signal")
        vector[RESET_GROUP] = values
    if rest[RESET_GROUP] != "".join(stil.reset_shift[name] for name in names):
        raise StilError("load_unload_reset: the Shift must return the reset group to its shift values")
    stil.reset = dict(zip(names, first[RESET_GROUP]))


def read_setup(stil, statement):
    macros = statement.block
    if len(macros) != 1 or macros[0].words != ['"test_setup"']:
        raise StilError("MacroDefs: test_setup alone expected")
    body = macros[0].block
    if len(body) != 3 or body[0].words != ["W", quoted(TABLE)] or body[1].words != ["V"]:
        raise StilError("test_setup: W, V and Loop expected")
    stil.setup = held_values(stil, body[1], "test_setup")
    loop = body[2]
    if len(loop.words) != 2 or loop.words[0] != "Loop" or not loop.words[1].isdigit() or len(loop.block) != 1:
        raise StilError("test_setup: the flush must be one Loop of one vector")
    if loop.block[0].words != ["V"] or assignments(loop.block[0].block, "test_setup", {"clk"}) != {"clk": "P"}:
        raise StilError("test_setup: the flush vector must pulse clk alone")
    stil.flush_cycles = int(loop.words[1])


def mask(expected):
    # 1 where a bit is compared
    return "".join("0" if value == "X" else "1" for value in expected)


def read_patterns(stil, statement):
    body = statement.block
    if statement.words != ["Pattern", '"scan_patterns"'] or len(body) < 2:
        raise StilError("Pattern: scan_patterns expected")
    if body[0].words != ["W", quoted(TABLE)] or body[1].words != ["Macro", '"test_setup"'] or body[1].label != "setup":
        raise StilError("Pattern: W and the setup macro must come first")
    length = stil.length
    signals = set(stil.scan_inputs + stil.scan_outputs)
    kind = None
    current = None
    ended = False
    section = None
    for item in body[2:]:
        words = item.words
        if ended:
            raise StilError("Pattern: statements after the last unload")
        if section is not None:
            if words == ["W", quoted(TABLE)] and item.label is None:
                if not section["vectors"]:
                    raise StilError(f"tap {current['index']}: no vectors")
                current["tap"] = section
                section = None
            else:
                read_tap_statement(stil, item, section, current["index"])
            continue
        if words == ["W", quoted(TAP_TABLE)]:
            if (stil.tap is None or current is None or current["kind"] != "tap" or "tap" in current
                    or item.label != f"tap {current['index']}"):
                raise StilError(f"Pattern: unexpected tap section {item.label}")
            section = {"held": None, "vectors": []}
            continue
        if words[0] == "Ann" and item.label is None:
            kind = words[1]
            continue
        if words in (["Call", '"load_unload"'], ["Call", '"load_unload_reset"']) and item.block is not None:
            if words[1] == '"load_unload_reset"':
                if current is None or not stil.reset:
                    raise StilError(f"Pattern: {item.label} calls load_unload_reset with nothing to unload")
                current["unload_reset"] = dict(stil.reset)
            values = assignments(item.block, f"load_unload {item.label}", signals)
            if set(values) != signals:
                raise StilError(f"load_unload {item.label}: every scan signal needs data")
            for name, text in values.items():
                allowed = set(SCAN_DATA) if name in stil.scan_inputs else set(FROM_EXPECT)
                if len(text) != length or set(text) - allowed:
                    raise StilError(f"load_unload {item.label}: {name} needs {length} characters")
            unload = [[FROM_EXPECT[value] for value in values[name]] for name in stil.scan_outputs]
            unload = ["".join(stream) for stream in unload]
            if current is not None:
                current["scan_out"] = unload
                current["scan_out_mask"] = [mask(stream) for stream in unload]
            elif set("".join(unload)) != {"X"}:
                raise StilError("the first load_unload cannot strobe scan_out")
            loads = [values[name] for name in stil.scan_inputs]
            if item.label == "unload":
                stil.final_load = loads
                ended = True
                continue
            number = len(stil.patterns)
            if item.label != f"pattern {number}" or kind is None:
                raise StilError(f"Pattern: pattern {number} expected, after its Ann, not {item.label}")
            current = {"index": number, "kind": kind, "capture": False, "scan_in": loads,
                       "scan_out": None, "scan_out_mask": None, "pi": "", "po": "", "po_mask": ""}
            stil.patterns.append(current)
            kind = None
            continue
        if words == ["Call", '"capture"'] and item.block is not None:
            if current is None or item.label != f"capture {current['index']}" or current["capture"]:
                raise StilError(f"Pattern: unexpected capture {item.label}")
            wanted = set()
            if stil.pi_order:
                wanted.add("capture_inputs")
            if stil.po_order:
                wanted.add("compared_outputs")
            values = assignments(item.block, item.label, wanted)
            if set(values) != wanted:
                raise StilError(f"{item.label}: capture data missing")
            current["capture"] = True
            current["pi"] = values.get("capture_inputs", "")
            current["po"] = "".join(FROM_EXPECT.get(value, "?") for value in values.get("compared_outputs", ""))
            current["po_mask"] = mask(current["po"])
            if len(current["pi"]) != len(stil.pi_order) or set(current["pi"]) - set(SCAN_DATA):
                raise StilError(f"{item.label}: capture_inputs needs {len(stil.pi_order)} values of 0 and 1")
            if len(current["po"]) != len(stil.po_order) or "?" in current["po"]:
                raise StilError(f"{item.label}: compared_outputs needs {len(stil.po_order)} of L, H and X")
            continue
        raise StilError(f"Pattern: unread statement {' '.join(words[:3])}")
    if not ended:
        raise StilError("Pattern: the last unload is missing")
    for pattern in stil.patterns:
        if pattern["kind"] == "tap" and "tap" not in pattern:
            raise StilError(f"pattern {pattern['index']}: a TAP pattern without its vectors")


def read_tap_statement(stil, item, section, number):
    # The held values once, then one vector a tck cycle
    tap = stil.tap
    what = f"tap {number}"
    if item.label is not None or item.words not in (["C"], ["V"]) or item.block is None:
        raise StilError(f"{what}: unread statement {' '.join(item.words[:3])}")
    if item.words == ["C"]:
        if section["held"] is not None or section["vectors"]:
            raise StilError(f"{what}: the held values come once, before the vectors")
        values = assignments(item.block, what, {"tap_held", "tap_unstrobed"})
        held = values.get("tap_held", "")
        if len(held) != len(tap["held_order"]) or set(held) - set(SCAN_DATA):
            raise StilError(f"{what}: tap_held needs {len(tap['held_order'])} values of 0 and 1")
        if values.get("tap_unstrobed") != "X" * len(stil.groups["tap_unstrobed"]):
            raise StilError(f"{what}: tap_unstrobed must be unstrobed")
        section["held"] = dict(zip(tap["held_order"], held))
        return
    if section["held"] is None:
        raise StilError(f"{what}: a vector before the held values")
    values = assignments(item.block, what, {"tap_drive", "tap_clocks", "tap_compare"})
    drive = values.get("tap_drive", "")
    clocks = values.get("tap_clocks", "")
    compare = values.get("tap_compare", "")
    if (len(values) != 3 or len(drive) != 3 or set(drive) - set(SCAN_DATA) or len(clocks) != 2
            or set(clocks) - set("0P") or len(compare) != 2 or set(compare) - set(FROM_EXPECT)):
        raise StilError(f"{what}: vector {len(section['vectors'])} needs tap_drive, tap_clocks and tap_compare")
    expected = "".join(FROM_EXPECT[value] for value in compare)
    section["vectors"].append(f"{drive[0]}{clocks[0]}{drive[1]}{drive[2]}{clocks[1]} {expected}")


def cell_states(chain, stream, length):
    # States that a serial scan_in stream leaves in the chain's cells
    states = []
    parity = 0
    for position, (_, inverted) in enumerate(chain["cells"]):
        parity ^= inverted
        value = stream[length - 1 - position]
        states.append(str(int(value) ^ parity))
    return "".join(states)


def captured_states(chain, stream):
    # States that a scan_out stream expects in the cells, before shifting
    count = len(chain["cells"])
    parity = chain["trailing"]
    states = [None] * count
    for position in range(count - 1, -1, -1):
        value = stream[count - 1 - position]
        states[position] = "X" if value == "X" else str(int(value) ^ parity)
        parity ^= chain["cells"][position][1]
    return "".join(states)


# Round trip and the reader's refusals

def compare_with_patterns(stil, data):
    problems = []
    length = stil.length
    if len(stil.patterns) != len(data["patterns"]):
        problems.append(f"{len(stil.patterns)} patterns read, {len(data['patterns'])} written")
    names = [[cell for cell, _ in chain["cells"]] for chain in stil.chains]
    for index, chain in enumerate(data["chains"]):
        if names[index] != [flop["name"] for flop in chain["flops"]]:
            problems.append(f"chain {index}: cells differ")
    if stil.pi_order != data["pi_order"] or stil.po_order != data["po_order"]:
        problems.append("capture groups differ")
    for pattern, written in zip(stil.patterns, data["patterns"]):
        number = pattern["index"]
        for index, chain in enumerate(stil.chains):
            if cell_states(chain, pattern["scan_in"][index], length) != written["load"][index]:
                problems.append(f"pattern {number} chain {index}: load differs")
            wanted = unloaded_states(written, index)
            if captured_states(chain, pattern["scan_out"][index]) != wanted:
                problems.append(f"pattern {number} chain {index}: unload differs")
        if written.get("kind") == "tap" and (pattern["kind"] != "tap" or pattern["tap"]["vectors"] != written["vectors"]
                                             or pattern["tap"]["held"] != data["tap"]["held"]):
            problems.append(f"pattern {number}: TAP vectors or held values differ")
        if pattern.get("unload_reset") != written.get("unload_reset"):
            problems.append(f"pattern {number}: the reset cycle of its unload differs")
        if pattern["capture"] != written["capture"]:
            problems.append(f"pattern {number}: capture differs")
        elif pattern["capture"] and (pattern["pi"] != written["pi"] or pattern["po"] != written["po"]):
            problems.append(f"pattern {number}: capture data differ")
    return problems


def selftest(patterns_path, work):
    os.makedirs(work, exist_ok=True)
    data = json.load(open(patterns_path))
    path = os.path.join(work, "patterns.stil")
    say(f"self-test: writing {path}")
    write_stil(data, path)
    say("self-test: reading it back")
    problems = compare_with_patterns(read_stil(path), data)
    for problem in problems:
        say(f"round trip: {problem}")
    text = open(path).read()

    # Copies that the reader must refuse
    anchor = '  "setup": Macro "test_setup";\n'
    broken = {
        "an unknown statement": text.replace(anchor, anchor + '  Stop;\n', 1),
        "a short scan_in string": re.sub(r'("pattern 0": Call "load_unload" \{\n    "[^"]+" = )[01]', r"\1", text, count=1),
        "a second waveform table": text.replace("  WaveformTable", '  WaveformTable "extra" { Period \'10ns\'; }\n  WaveformTable', 1),
    }
    if '"load_unload_reset" {' in text:
        broken["a reset cycle that leaves the resets low"] = re.sub(
            r'(Shift \{ V \{ "chain_reset" = )1', r"\g<1>0", text, count=1)
    if '"tap_compare" = ' in text:
        broken["a TAP vector without its compare"] = re.sub(r' "tap_compare" = [LHX]+;', "", text, count=1)
    for case, copy in broken.items():
        if copy == text:
            problems.append(f"the copy with {case} could not be made")
            continue
        copy_path = os.path.join(work, "refused.stil")
        with open(copy_path, "w") as handle:
            handle.write(copy)
        try:
            read_stil(copy_path)
            problems.append(f"the reader took a copy with {case}")
        except StilError as error:
            say(f"self-test: a copy with {case} is refused: {error}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write scan patterns as STIL, or read such a file.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the STIL of a patterns.json")
    write.add_argument("--patterns", required=True)
    write.add_argument("--stil", required=True)
    read = commands.add_parser("read", help="read a STIL file and print what it holds")
    read.add_argument("--stil", required=True)
    test = commands.add_parser("selftest", help="round trip of a patterns.json, and copies the reader must refuse")
    test.add_argument("--patterns", required=True)
    test.add_argument("--work", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "write":
            data = json.load(open(arguments.patterns))
            os.makedirs(os.path.dirname(os.path.abspath(arguments.stil)), exist_ok=True)
            count, length = write_stil(data, arguments.stil)
            say(f"stil: {count} patterns of {len(data['chains'])} chains, {length} shifts each, in {arguments.stil}")
            say("STIL WRITE PASS")
        elif arguments.command == "read":
            stil = read_stil(arguments.stil)
            captures = sum(1 for pattern in stil.patterns if pattern["capture"])
            say(f"stil: {stil.title}, netlist {stil.source}")
            say(f"stil: {len(stil.inputs)} inputs, {len(stil.outputs)} outputs, {len(stil.chains)} chains "
                f"of at most {stil.length} cells, {len(stil.pi_order)} capture inputs, {len(stil.po_order)} compared outputs")
            say(f"stil: {len(stil.patterns)} patterns, {captures} with a capture")
            say("STIL READ PASS")
        else:
            problems = selftest(arguments.patterns, arguments.work)
            for problem in problems:
                say(f"FAIL {problem}")
            say("STIL SELF-TEST " + ("FAIL" if problems else "PASS"))
            sys.exit(1 if problems else 0)
    except (StilError, OSError, KeyError, ValueError) as error:
        say(f"FAIL {error}")
        say(f"STIL {arguments.command.upper()} FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
