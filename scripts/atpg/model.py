# Test model of a flat netlist

import gzip
import itertools
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import kit
from netlist import Netlist

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFHQN")
RESET_FLOP = re.compile(r"^DFFASRHQN")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")

# Element kinds shared with the engine
GATE, COPY, LATCH = 0, 1, 2
ROLE_CLOCK, ROLE_FREE, ROLE_HELD, ROLE_SCAN_ENABLE, ROLE_SCAN_IN = 0, 1, 2, 3, 4


class ModelError(Exception):
    pass


# Liberty functions

def _tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']", text)


def _parse(text, pins):
    # Parse a Liberty function into a callable over a dict of pin values
    tokens = _tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda v: not inner(v)
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ModelError(f"unbalanced function {text}")
            node = inner
        elif token in ("0", "1"):
            constant = token == "1"
            node = lambda v: constant
        else:
            if token not in pins:
                raise ModelError(f"function {text} names unknown pin {token}")
            node = lambda v, name=token: v[name]
        while peek() == "'":
            take()
            node = (lambda inner: lambda v: not inner(v))(node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = primary()
            node = (lambda a, b: lambda v: a(v) and b(v))(node, right)
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            right = conjunction()
            node = (lambda a, b: lambda v: a(v) != b(v))(node, right)
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            node = (lambda a, b: lambda v: a(v) or b(v))(node, right)
        return node

    result = disjunction()
    if position != len(tokens):
        raise ModelError(f"unread function {text}")
    return result


def truth_table(function, inputs):
    table = []
    for index in range(1 << len(inputs)):
        values = {pin: bool(index >> bit & 1) for bit, pin in enumerate(inputs)}
        table.append(bool(function(values)))
    return table


def primes(table, count):
    # Prime implicants of the ones of a truth table, as (mask, value) cubes
    ones = {index for index, value in enumerate(table) if value}
    if not ones:
        return []
    full = (1 << count) - 1
    cubes = {(full, index) for index in ones}
    found = set()
    while cubes:
        merged = set()
        used = set()
        listed = sorted(cubes)
        for first, second in itertools.combinations(listed, 2):
            if first[0] != second[0]:
                continue
            difference = first[1] ^ second[1]
            if difference and difference & (difference - 1) == 0:
                merged.add((first[0] & ~difference, first[1] & ~difference))
                used.add(first)
                used.add(second)
        found |= cubes - used
        cubes = merged
    return sorted(found)


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    name = SUFFIX.sub("", match.group(1))
                    cell = self.cells.setdefault(name, {"pins": {}, "functions": {}})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and pin:
                    cell["pins"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell["functions"][pin] = match.group(1)

    def cell(self, name):
        base = SUFFIX.sub("", name)
        if base not in self.cells:
            raise ModelError(f"no Liberty cell {base}")
        return self.cells[base]


def kit_library():
    return Library(kit.corner_liberty("TT"))


# Netlist model

class Model:
    def __init__(self, netlist_path, protocol, library):
        self.protocol = protocol
        self.black_boxes = set(protocol.get("black_boxes", []))
        self.library = library
        self.netlist = Netlist(netlist_path)
        self.path = os.path.abspath(netlist_path)
        self.nets = []
        self.index = {}
        self.gates = []
        self.functions = []
        self.function_index = {}
        self.scan_flops = []
        self.other_flops = []
        self.x_sources = []
        self.inputs = []
        self.outputs = []
        self.faults = []
        self.pin_net = {}
        self.macro_inputs = []
        self.floating = []
        self._build()

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.nets)
            self.nets.append(name)
        return self.index[name]

    def function(self, table, count):
        key = (count, tuple(table))
        if key not in self.function_index:
            ones = primes(table, count)
            zeros = primes([not value for value in table], count)
            self.function_index[key] = len(self.functions)
            self.functions.append((count, ones, zeros, table))
        return self.function_index[key]

    def _macro_output(self, instance, pin):
        return self.library.cell(instance.cell)["pins"].get(pin.split("[")[0]) == "output"

    def _direction(self, instance):
        if instance.cell in self.black_boxes:
            return None
        return self.library.cell(instance.cell)["pins"]

    def _build(self):
        netlist = self.netlist
        for name, direction in netlist.ports.items():
            self.net(name)
        resolve = dict(netlist.assigns)

        def root(name):
            seen = 0
            while name in resolve and seen < 64:
                name = resolve[name]
                seen += 1
            return name

        # Loads of each net, to decide where a pin gets a branch of its own
        fanout = {}
        for instance in netlist.instances.values():
            pins = self._direction(instance)
            for pin, net in instance.pins.items():
                if pins is None:
                    if self._macro_output(instance, pin):
                        continue
                    fanout[root(net)] = fanout.get(root(net), 0) + 1
                elif pins.get(pin) == "input":
                    fanout[root(net)] = fanout.get(root(net), 0) + 1
        for name, direction in netlist.ports.items():
            if direction == "output":
                fanout[root(name)] = fanout.get(root(name), 0) + 1
        for target, source in netlist.assigns.items():
            if target in netlist.ports and netlist.ports[target] == "output":
                self.outputs_assigned = True

        def input_net(instance, pin):
            # A pin on a net with more than one load reads a branch of its own
            stem = root(instance.pins[pin])
            stem_id = self.net(stem)
            if fanout.get(stem, 0) < 2:
                self.pin_net[(instance.name, pin)] = stem_id
                return stem_id
            branch = self.net(f"{stem}>{instance.name}/{pin}")
            self.gates.append((COPY, -1, branch, [stem_id], instance.name, pin))
            self.pin_net[(instance.name, pin)] = branch
            return branch

        def output_net(instance, pin):
            if pin in instance.pins:
                net = self.net(root(instance.pins[pin]))
            else:
                net = self.net(f"{instance.name}/{pin}")
            self.pin_net[(instance.name, pin)] = net
            return net

        for instance in netlist.instances.values():
            if instance.cell in self.black_boxes:
                for pin, net in instance.pins.items():
                    if self._macro_output(instance, pin):
                        self.x_sources.append(self.net(root(net)))
                    else:
                        self.macro_inputs.append((instance.name, self.net(root(net))))
                continue
            cell = self.library.cell(instance.cell)
            pins = cell["pins"]
            inputs = sorted(pin for pin, direction in pins.items() if direction == "input")
            outputs = sorted(pin for pin, direction in pins.items() if direction == "output")
            for pin in inputs:
                if pin not in instance.pins:
                    floating = self.net(f"{instance.name}/{pin}")
                    self.floating.append(floating)
                    instance.pins[pin] = f"{instance.name}/{pin}"
            cell_name = instance.cell
            if SCAN_FLOP.match(cell_name):
                nets = {pin: input_net(instance, pin) for pin in ("D", "SI", "SE", "CLK")}
                nets["QN"] = output_net(instance, "QN")
                self.scan_flops.append((instance.name, nets))
            elif PLAIN_FLOP.match(cell_name) or RESET_FLOP.match(cell_name):
                nets = {pin: input_net(instance, pin) for pin in inputs}
                nets["QN"] = output_net(instance, "QN")
                self.other_flops.append((instance.name, nets))
            elif CLOCK_GATE.match(cell_name):
                # The enable latch, then the AND with the clock
                ins = [input_net(instance, pin) for pin in ("CLK", "ENA", "SE")]
                held = self.net(f"{instance.name}/IQ")
                self.gates.append((LATCH, -1, held, ins, instance.name, "IQ"))
                and_function = self.function([False, False, False, True], 2)
                self.gates.append((GATE, and_function, output_net(instance, "GCLK"), [ins[0], held],
                                   instance.name, "GCLK"))
            else:
                ins = [input_net(instance, pin) for pin in inputs]
                for pin in outputs:
                    text = cell["functions"].get(pin)
                    if text is None:
                        raise ModelError(f"{instance.cell} pin {pin} has no function")
                    table = truth_table(_parse(text, set(inputs)), inputs)
                    self.gates.append((GATE, self.function(table, len(inputs)), output_net(instance, pin),
                                       ins, instance.name, pin))
            for pin in inputs + outputs:
                self.faults.append((instance.name, instance.cell, pin))
        for name, direction in netlist.ports.items():
            if direction == "input":
                self.inputs.append(name)
            else:
                self.outputs.append(name)
        self.output_nets = {name: self.net(root(name)) for name in self.outputs}
        self._order()

    def _order(self):
        # Sort the gates so that each follows the drivers of its inputs
        driver = {}
        for position, gate in enumerate(self.gates):
            if gate[2] in driver:
                raise ModelError(f"net {self.nets[gate[2]]} has two drivers")
            driver[gate[2]] = position
        order = []
        state = [0] * len(self.gates)
        for start in range(len(self.gates)):
            if state[start]:
                continue
            stack = [(start, 0)]
            while stack:
                position, next_input = stack.pop()
                if next_input == 0:
                    if state[position] == 2:
                        continue
                    state[position] = 1
                inputs = self.gates[position][3]
                if next_input < len(inputs):
                    stack.append((position, next_input + 1))
                    source = driver.get(inputs[next_input])
                    if source is not None:
                        if state[source] == 1:
                            raise ModelError(f"combinational loop through {self.gates[source][4]}")
                        if state[source] == 0:
                            stack.append((source, 0))
                    continue
                state[position] = 2
                order.append(position)
        self.gates = [self.gates[position] for position in order]


    # Inputs by role

    def roles(self):
        protocol = self.protocol
        held = protocol.get("held", {})
        shift = protocol.get("shift", {})
        roles = []
        for name in self.inputs:
            base = name.split("[")[0]
            if name == protocol["clock"]:
                roles.append((name, ROLE_CLOCK, 0, 0))
            elif name == protocol["scan_enable"]:
                roles.append((name, ROLE_SCAN_ENABLE, 1, 0))
            elif base == "scan_in":
                roles.append((name, ROLE_SCAN_IN, 0, 0))
            elif name in held:
                roles.append((name, ROLE_HELD, int(held[name]), int(held[name])))
            else:
                roles.append((name, ROLE_FREE, int(shift.get(name, 0)), 0))
        return roles

    # Scan chains from the ports

    def trace_chains(self):
        driver = {gate[2]: gate for gate in self.gates}
        loads = {}
        for gate in self.gates:
            for position, net in enumerate(gate[3]):
                loads.setdefault(net, []).append((gate, position))
        si_flop = {}
        for number, (name, nets) in enumerate(self.scan_flops):
            si_flop[nets["SI"]] = number
        cells = {name: instance.cell for name, instance in self.netlist.instances.items()}
        test_mode = self.index.get(self.protocol.get("test_mode", "test_mode"))
        out_port = {net: name for name, net in self.output_nets.items()}

        def follow(start):
            # Walk buffers, inverters and the scan_out gate to SI pins and ports
            found = []
            pending = [(start, 0)]
            seen = set()
            while pending:
                net, parity = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in si_flop:
                    found.append(("flop", si_flop[net], parity))
                if net in out_port:
                    found.append(("port", out_port[net], parity))
                for gate, position in loads.get(net, []):
                    kind, _, out, ins, instance, _ = gate
                    if kind == COPY:
                        pending.append((out, parity))
                        continue
                    if kind != GATE:
                        continue
                    cell = cells[instance]
                    if BUFFER.match(cell):
                        pending.append((out, parity))
                    elif INVERTER.match(cell):
                        pending.append((out, parity ^ 1))
                    elif cell.startswith("AND2") and test_mode is not None:
                        other = ins[1 - position]
                        if self._reaches(other, test_mode, driver):
                            pending.append((out, parity))
            return found

        chains = []
        for index in range(self.protocol["chains"]):
            scan_in = self.index[f"scan_in[{index}]"]
            flops = []
            net = scan_in
            scan_out = f"scan_out[{index}]"
            out_parity = None
            for _ in range(len(self.scan_flops) + 1):
                found = follow(net)
                ports = [item for item in found if item[0] == "port" and item[1] == scan_out]
                stages = [item for item in found if item[0] == "flop"]
                if ports and not stages:
                    out_parity = ports[0][2]
                    break
                if len(stages) != 1:
                    raise ModelError(f"chain {index} forks or ends after {len(flops)} flops")
                _, number, parity = stages[0]
                flops.append((number, parity))
                net = self.scan_flops[number][1]["QN"]
            if out_parity is None:
                raise ModelError(f"chain {index} does not reach {scan_out}")
            chains.append({"index": index, "scan_in": f"scan_in[{index}]", "scan_out": scan_out,
                           "flops": flops, "out_inversion": out_parity})
        return chains

    def _reaches(self, net, target, driver):
        # True when a net is the target behind buffers, or behind an even
        # number of inverters, as repair leaves on long nets
        parity = 0
        for _ in range(32):
            if net == target:
                return parity == 0
            gate = driver.get(net)
            if gate is None or gate[0] not in (GATE, COPY):
                return False
            if gate[0] == GATE:
                cell = self.netlist.instances[gate[4]].cell
                if INVERTER.match(cell):
                    parity ^= 1
                elif not BUFFER.match(cell):
                    return False
            net = gate[3][0]
        return False
