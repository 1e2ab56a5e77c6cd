#!/usr/bin/env python3
# Changed cones of two netlists

import argparse
import glob
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
MACRO_LIBERTY = os.path.join(PLATFORM, "lib", "NLDM", "fakeregfile_128x64.lib")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile)")
WIDTH = 512


class ConeError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Read each cell's output functions and input pins from Liberty; the Vt
# flavours share their functions, so one flavour stands for all
def read_functions(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = re.sub(r"_ASAP7_75t_[A-Z]+$", "", match.group(1))
                    cells.setdefault(cell, {"inputs": set(), "outputs": {}})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    direction = match.group(1)
                    if direction == "input":
                        cells[cell]["inputs"].add(pin)
                    else:
                        cells[cell]["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and direction == "output":
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def base_name(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


# Name a register without the suffix of synthesis and with one underscore
# for each run of other characters, so that the names of synthesis and of
# the layout, whose escapes differ, meet
def plain_name(name):
    name = re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name.replace("\\", ""))
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


# Turn a Liberty function into a Python expression on bit vectors
def compile_function(text, pins):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression))
    unknown = names - set(pins)
    if unknown:
        raise ConeError(f"function {text!r} names unknown pins {sorted(unknown)}")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    return compile(f"({expression}) & MASK", "<liberty>", "eval")


class Model:
    def __init__(self, path, cells, constants):
        say(f"cone_diff: reading {path}")
        self.netlist = Netlist(path)
        self.cells = cells
        self.constants = constants
        self._order()

    def _order(self):
        netlist = self.netlist
        self.gates = []
        self.sources = {}
        self.points = {}
        driver = {}
        for instance in netlist.instances.values():
            name = base_name(instance.cell)
            if name not in self.cells:
                if re.match(r"(TAPCELL|FILLER|DECAP)", name):
                    continue
                raise ConeError(f"{self.netlist.path}: no Liberty function for cell {instance.cell}")
            library = self.cells[name]
            if SEQUENTIAL.match(name):
                # Registers, clock gates and macros cut the cones: outputs are
                # free, inputs are compared
                for pin, net in instance.pins.items():
                    bare = pin.split("[")[0]
                    if bare in library["outputs"]:
                        self.sources[net] = self._state_key(instance, pin, name)
                    elif not re.match(r"(CLK|CK|SE|SI|clk)", bare):
                        self.points[f"{plain_name(instance.name)}/{pin}"] = net
                continue
            outputs = [pin for pin in instance.pins if pin in library["outputs"]]
            for pin in outputs:
                function = library["outputs"][pin]
                if function is None:
                    raise ConeError(f"{instance.cell} pin {pin} has no function")
                driver[instance.pins[pin]] = (instance, pin, function)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.sources[port] = ("port", port)
            elif direction == "output":
                self.points[f"port/{port}"] = port
        self.driver = driver
        self.compiled = {}

    @staticmethod
    def _state_key(instance, pin, name):
        # A register's QN is the complement of the state that its name carries
        if name.startswith(("DFF", "SDF", "DHL", "DLL")):
            return ("state", plain_name(instance.name), pin.startswith("QN"))
        return ("pin", f"{plain_name(instance.name)}/{pin}", False)

    def evaluate(self, stimulus):
        values = {}
        mask = (1 << WIDTH) - 1
        for name, value in self.constants.items():
            values[name] = mask if value else 0

        def value_of(net, depth=0):
            if net in values:
                return values[net]
            if net in ("1'b0", "1'h0"):
                return 0
            if net in ("1'b1", "1'h1"):
                return mask
            if net in self.netlist.assigns:
                result = value_of(self.netlist.assigns[net], depth + 1)
            elif net in self.sources:
                key = self.sources[net]
                if key[0] == "state":
                    result = stimulus(("state", key[1]))
                    if key[2]:
                        result = ~result & mask
                else:
                    result = stimulus(key[:2])
            elif net in self.driver:
                instance, pin, function = self.driver[net]
                code = self.compiled.get((instance.cell, pin))
                if code is None:
                    library = self.cells[base_name(instance.cell)]
                    code = compile_function(function, library["inputs"])
                    self.compiled[(instance.cell, pin)] = code
                inputs = {}
                for other, other_net in instance.pins.items():
                    if other != pin and other in self.cells[base_name(instance.cell)]["inputs"]:
                        inputs[other] = value_of(other_net, depth + 1)
                result = eval(code, {"MASK": mask}, {"v": _Pins(inputs, instance)})
            else:
                result = stimulus(("floating", net))
            values[net] = result
            return result

        sys.setrecursionlimit(200000)
        return {point: value_of(net) for point, net in self.points.items()}


class _Pins(dict):
    def __init__(self, values, instance):
        super().__init__(values)
        self.instance = instance

    def __missing__(self, pin):
        raise ConeError(f"{self.instance.name} ({self.instance.cell}) leaves input {pin} unconnected")


def compare(first, second, rounds, seed):
    generator = random.Random(seed)
    drawn = {}

    # Draw sparse, even and dense values in turn, so that wide decodes such
    # as an address compare are hit too
    def draw(round_index):
        words = [generator.getrandbits(WIDTH) for _ in range(3)]
        if round_index % 3 == 1:
            return words[0] & words[1] & words[2]
        if round_index % 3 == 2:
            return words[0] | words[1] | words[2]
        return words[0]

    def stimulus(key):
        if key not in drawn:
            drawn[key] = [draw(index) for index in range(rounds)]
        return drawn[key][current[0]]

    current = [0]
    differing = {}
    only_first = sorted(set(first.points) - set(second.points))
    only_second = sorted(set(second.points) - set(first.points))
    common = sorted(set(first.points) & set(second.points))
    for round_index in range(rounds):
        current[0] = round_index
        values_first = first.evaluate(stimulus)
        values_second = second.evaluate(stimulus)
        for point in common:
            difference = values_first[point] ^ values_second[point]
            if difference:
                differing[point] = differing.get(point, 0) + bin(difference).count("1")
        say(f"cone_diff: round {round_index + 1} of {rounds}: {len(differing)} points differ")
    floating = sorted(key[1] for key in drawn if key[0] == "floating")
    return common, differing, only_first, only_second, floating


def main():
    parser = argparse.ArgumentParser(description="List the register inputs, clock gate enables, "
                                     "macro inputs and outputs whose functions differ between two netlists")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"],
                        help="input ports held at a constant, NAME=0 or NAME=1")
    parser.add_argument("--rounds", type=int, default=9)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect", nargs="*", help="the points that must differ, and no others")
    arguments = parser.parse_args()

    constants = {}
    for item in arguments.hold:
        name, value = item.split("=")
        constants[name] = int(value)
    cells = read_functions(LIBERTY + [MACRO_LIBERTY])
    first = Model(arguments.first, cells, constants)
    second = Model(arguments.second, cells, constants)
    common, differing, only_first, only_second, floating = compare(first, second, arguments.rounds, arguments.seed)

    say(f"cone_diff: {len(common)} points in both netlists, {WIDTH * arguments.rounds} random states each")
    for point in only_first:
        say(f"cone_diff: only in the first: {point}")
    for point in only_second:
        say(f"cone_diff: only in the second: {point}")
    for net in floating:
        say(f"cone_diff: undriven net read as random: {net}")
    for point, count in sorted(differing.items()):
        say(f"cone_diff: differs: {point} ({count} of {WIDTH * arguments.rounds} states)")
    if arguments.expect is not None:
        if sorted(differing) != sorted(arguments.expect):
            say("CONE DIFF FAIL: the differing points are not the expected ones")
            return 1
        say("CONE DIFF PASS: exactly the expected points differ")
        return 0
    say(f"cone_diff: {len(differing)} points differ")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ConeError as error:
        print(f"CONE DIFF ERROR: {error}", flush=True)
        sys.exit(2)
