# Functional TAP test

import collections
import re

from model import GATE, COPY, LATCH

# IEEE 1149.1 controller, next state for tms 0 and tms 1
NEXT = {
    "test_logic_reset": ("run_test_idle", "test_logic_reset"),
    "run_test_idle": ("run_test_idle", "select_dr"),
    "select_dr": ("capture_dr", "select_ir"),
    "capture_dr": ("shift_dr", "exit1_dr"),
    "shift_dr": ("shift_dr", "exit1_dr"),
    "exit1_dr": ("pause_dr", "update_dr"),
    "pause_dr": ("pause_dr", "exit2_dr"),
    "exit2_dr": ("shift_dr", "update_dr"),
    "update_dr": ("run_test_idle", "select_dr"),
    "select_ir": ("capture_ir", "test_logic_reset"),
    "capture_ir": ("shift_ir", "exit1_ir"),
    "shift_ir": ("shift_ir", "exit1_ir"),
    "exit1_ir": ("pause_ir", "update_ir"),
    "pause_ir": ("pause_ir", "exit2_ir"),
    "exit2_ir": ("shift_ir", "update_ir"),
    "update_ir": ("run_test_idle", "select_dr"),
}
SHIFT_STATES = ("shift_ir", "shift_dr")

# A vector drives trst_n, tck, tms, tdi and clk, in that order, and compares
# tdo and tdo_en. A clock column holds P for a pulse, and a compare column X
# where the bit is not compared.
DRIVE = ("trst_n", "tck", "tms", "tdi", "clk")
COMPARE = ("tdo", "tdo_en")
VECTOR = re.compile(r"^[01][0P][01][01][0P] [01X][01X]$")


class TapError(Exception):
    pass


def bits_of(value, count):
    # Least significant bit first, the order in which a register leaves on tdo
    return [value >> position & 1 for position in range(count)]


def code_bits(text):
    # Instruction codes are written most significant bit first
    return [int(character) for character in reversed(text)]


# Reference model from the standard and the interface document

class Reference:
    def __init__(self, spec, status_word):
        self.ir_capture = code_bits(spec["ir_capture"])
        self.idcode = bits_of(int(spec["idcode"], 16), 32)
        self.codes = {name: code_bits(code) for name, code in spec["instructions"].items()}
        self.status = bits_of(status_word, spec["status_length"])
        self.reset()

    def reset(self):
        self.state = "test_logic_reset"
        self.instruction = list(self.codes["IDCODE"])
        self.request = 0
        self.tdo = None
        self.tdo_en = 0
        self.ir = None
        self.dr = None

    def selected(self):
        for name, code in self.codes.items():
            if code == self.instruction:
                return name
        return "BYPASS"

    def falling(self):
        state = self.state
        if state == "test_logic_reset":
            self.instruction = list(self.codes["IDCODE"])
            self.request = 0
        elif state == "update_ir":
            self.instruction = list(self.ir)
        elif state == "update_dr" and self.selected() == "BIST_CTRL":
            self.request = self.dr[0]
        self.tdo_en = 1 if state in SHIFT_STATES else 0
        if state == "shift_ir":
            self.tdo = self.ir[0]
        elif state == "shift_dr":
            self.tdo = self.dr[0]
        else:
            self.tdo = None

    def rising(self, tms, tdi):
        state = self.state
        if state == "capture_ir":
            self.ir = list(self.ir_capture)
        elif state == "shift_ir":
            self.ir = self.ir[1:] + [tdi]
        elif state == "capture_dr":
            name = self.selected()
            if name == "IDCODE":
                self.dr = list(self.idcode)
            elif name == "BIST_CTRL":
                self.dr = [self.request]
            elif name == "BIST_STATUS":
                self.dr = list(self.status)
            else:
                self.dr = [0]
        elif state == "shift_dr":
            self.dr = self.dr[1:] + [tdi]
        self.state = NEXT[state][tms]


# Program builder

class Program:
    def __init__(self, spec, status_word):
        self.reference = Reference(spec, status_word)
        self.vectors = []
        self.pulsed = False
        self.covered = set()
        self.states = set()

    @property
    def state(self):
        return self.reference.state

    def cycle(self, tms=0, tdi=0, trst_n=1, tck=True, clk=False):
        reference = self.reference
        if self.pulsed:
            reference.falling()
        if not trst_n:
            reference.reset()
        self.states.add(reference.state)
        tdo = reference.tdo if reference.tdo_en else None
        compare = ("X" if tdo is None else str(tdo)) + str(reference.tdo_en)
        if tck and trst_n:
            self.covered.add((reference.state, tms))
            reference.rising(tms, tdi)
        self.vectors.append(f"{trst_n}{'P' if tck else '0'}{tms}{tdi}{'P' if clk else '0'} {compare}")
        self.pulsed = tck

    def move(self, target):
        # Shortest walk of the controller to a state
        paths = {self.state: []}
        pending = collections.deque([self.state])
        while pending:
            state = pending.popleft()
            for tms in (0, 1):
                following = NEXT[state][tms]
                if following not in paths:
                    paths[following] = paths[state] + [tms]
                    pending.append(following)
        for tms in paths[target]:
            self.cycle(tms)

    def walk(self, tms_bits):
        for tms in tms_bits:
            self.cycle(tms)

    def shift(self, tdi_bits):
        # The last bit leaves for Exit1
        if self.state not in SHIFT_STATES:
            raise TapError(f"shift from {self.state}")
        for position, tdi in enumerate(tdi_bits):
            self.cycle(1 if position == len(tdi_bits) - 1 else 0, tdi)

    def ir_scan(self, code, lead=(), finish="run_test_idle"):
        # Lead bits leave on tdo after the captured value, so that the path
        # from tdi through the register is seen too
        self.move("shift_ir")
        self.shift(list(lead) + code_bits(code))
        self.move("update_ir")
        self.move(finish)

    def dr_scan(self, tdi_bits, finish="run_test_idle"):
        self.move("shift_dr")
        self.shift(tdi_bits)
        self.move("update_dr")
        self.move(finish)

    def reset_by_pin(self):
        self.cycle(0, trst_n=0, tck=False)
        self.cycle(0, trst_n=0)

    def check(self):
        missing = sorted((state, tms) for state in NEXT for tms in (0, 1) if (state, tms) not in self.covered)
        if missing:
            raise TapError(f"the program leaves transitions untaken: {missing}")
        unseen = sorted(set(NEXT) - self.states)
        if unseen:
            raise TapError(f"the program strobes no vector in {unseen}")


def alternating(count, phase=0, run=1):
    return [(position // run + phase) % 2 for position in range(count)]


def register_lengths(spec):
    return {"IDCODE": 32, "BIST_CTRL": 1, "BIST_STATUS": spec["status_length"], "BYPASS": 1}


def paused_scan(program, first, second, finish="run_test_idle"):
    # Capture, Pause-DR, then two shifts around a second pause, so that the
    # register holds the captured word and then the first shift's data
    program.move("capture_dr")
    program.walk([1, 0, 1, 0])
    program.shift(first)
    program.walk([0, 1, 0])
    program.shift(second)
    program.move("update_dr")
    program.move(finish)


def status_scan(program, spec):
    # The status word, then its complement from tdi, each held in Pause-DR
    length = spec["status_length"]
    status = program.reference.status
    paused_scan(program, [1 - bit for bit in status], alternating(length, 1))


def full_program(spec, status_word, request_at_end):
    program = Program(spec, status_word)
    codes = spec["instructions"]
    lengths = register_lengths(spec)
    identity = program.reference.idcode

    # Reset by the pin with tck running, then five ones in Test-Logic-Reset
    program.reset_by_pin()
    program.walk([1, 1, 1, 1, 1, 0, 0])

    # IDCODE from reset, then 32 bits of tdi behind it
    program.move("shift_dr")
    program.shift(alternating(32, 0, 2) + alternating(32, 1))

    # Update-DR to Select-DR, Capture-DR to Exit1-DR, and the register held in
    # Pause-DR with the IDCODE and then with its complement
    program.walk([1, 1, 0, 1, 0, 0, 1, 0])
    program.shift([1 - bit for bit in identity])
    program.walk([0, 1, 0])
    program.shift(alternating(32, 0))
    program.walk([0, 1, 1, 0])

    # IR path, held in Pause-IR with complementary words, into BYPASS
    program.move("shift_ir")
    program.shift([1, 1])
    program.walk([0, 0, 1, 0])
    program.shift([1, 1, 0, 0])
    program.walk([0, 1, 0])
    program.shift([1, 1, 1, 1])
    program.walk([0, 1, 1, 1])
    program.dr_scan([1, 0, 1], finish="select_dr")

    # Capture-IR straight to Exit1-IR loads the captured IDCODE
    program.walk([1, 0, 1, 1, 0])
    program.dr_scan(alternating(34, 1))

    # Every code with its register: lead bits, captured value, and the tdi
    # data behind the register held in Pause-DR. The request is read and set
    # under BIST_CTRL, and every other code's Update-DR offers it the value
    # that it does not have.
    for number in range(16):
        code = format(number, "04b")
        name = next((key for key, value in codes.items() if value == code), "BYPASS")
        lead = [1 - bit for bit in code_bits(code)]
        program.ir_scan(code, lead=lead, finish="select_dr" if number % 2 else "run_test_idle")
        length = min(lengths[name], 12)
        offered = 1 if code <= codes["BIST_CTRL"] else 0
        paused_scan(program, alternating(length, number % 2), [1 - offered, offered])

    # BIST request read, written 0 and 1 and read back each time
    program.ir_scan(codes["BIST_CTRL"])
    for value in (0, 1):
        program.dr_scan([value])

    # Five ones to Test-Logic-Reset clear the request and select IDCODE. The
    # IR still holds the complement of IDCODE, and the instruction must stay
    # IDCODE through Run-Test/Idle and Update-DR.
    complement = "".join("1" if bit == "0" else "0" for bit in codes["IDCODE"])
    program.ir_scan(complement)
    program.walk([1, 1, 1, 1, 1, 0])
    program.dr_scan(alternating(8, 1))
    program.dr_scan(alternating(8, 0))
    program.ir_scan(codes["BIST_CTRL"])
    program.dr_scan([1])

    # Update-DR of another instruction leaves the request alone
    program.ir_scan(codes["IDCODE"])
    program.dr_scan([0] * 32)
    program.ir_scan(codes["BIST_CTRL"])
    program.dr_scan([1])

    # trst_n in Shift-DR with every instruction bit opposite to IDCODE, the
    # request set, tdo at 1 and tdo_en high. No falling edge of tck comes in
    # Test-Logic-Reset, so only the asynchronous reset clears the registers.
    # A state flop left unset there gives Capture-IR, Pause-IR or Select-DR,
    # and tms 0, 0, 1, 0 then gives tdo_en another sequence than from
    # Test-Logic-Reset. The scans after it read the instruction and the
    # request back.
    program.ir_scan(complement)
    program.move("shift_dr")
    program.cycle(0, 1)
    program.cycle(0, 0, trst_n=0, tck=False)
    program.walk([0, 0, 1, 0])
    program.dr_scan(alternating(8, 0))
    program.ir_scan(codes["BIST_CTRL"])
    program.dr_scan([1])

    # trst_n again in Exit2-DR, whose code 0x0 needs every state flop set.
    # A flop left unset gives Capture-IR, Update-IR, Pause-IR or Select-DR,
    # which tms 1, 0, 0, 1, 0 tells apart from Test-Logic-Reset by tdo_en.
    program.ir_scan(complement)
    program.move("exit2_dr")
    program.cycle(0, 0, trst_n=0, tck=False)
    program.walk([1, 0, 0, 1, 0])
    program.dr_scan(alternating(8, 1))
    program.ir_scan(codes["BIST_CTRL"])
    program.dr_scan([1])

    # BIST status and its complement
    program.ir_scan(codes["BIST_STATUS"])
    status_scan(program, spec)

    # Request for the core, then one clk pulse with tck stopped
    program.ir_scan(codes["BIST_CTRL"])
    program.dr_scan([request_at_end])
    program.cycle(0, tck=False, clk=True)
    program.check()
    return program


def short_program(spec, status_word, request_at_end):
    program = Program(spec, status_word)
    codes = spec["instructions"]
    program.reset_by_pin()
    program.walk([1, 0])

    # The captures whose logic the status word reaches, with the other word
    program.dr_scan(alternating(12, 1))
    program.ir_scan("1" * len(codes["IDCODE"]))
    program.dr_scan([1, 0])
    program.ir_scan(codes["BIST_STATUS"])
    status_scan(program, spec)
    program.ir_scan(codes["BIST_CTRL"])
    program.dr_scan([1 - request_at_end])
    program.dr_scan([request_at_end])
    program.cycle(0, tck=False, clk=True)

    # End in Shift-DR with tdo at 1. The next load holds trst_n low, which
    # must clear tdo, and the first capture pattern compares it.
    program.move("shift_dr")
    program.cycle(0, 1)
    program.cycle(0, 1)
    return program


def build_programs(spec):
    # The full program with one status word and the request ending high, then
    # a short one with the complementary word and the request ending low
    mask = (1 << spec["status_length"]) - 1
    word = int(spec["status_word"], 16) & mask
    programs = []
    for number, (builder, status, request) in enumerate(((full_program, word, 1), (short_program, ~word & mask, 0))):
        program = builder(spec, status, request)
        load = {name: status >> bit & 1 for bit, name in enumerate(spec["status_flops"])}
        load[spec["request_flop"]] = 1 - request
        programs.append({"name": f"tap {'full' if number == 0 else 'short'}", "vectors": program.vectors,
                         "load": load, "observe": {spec["request_flop"]: request}})
    return programs


def literal_programs(spec):
    programs = []
    for number, entry in enumerate(spec["programs"]):
        for vector in entry["vectors"]:
            if not VECTOR.match(vector):
                raise TapError(f"program {number}: vector '{vector}' is not of the form {''.join(DRIVE)} {''.join(COMPARE)}")
        programs.append({"name": entry.get("name", f"tap {number}"), "vectors": list(entry["vectors"]),
                         "load": dict(entry.get("load", {})), "observe": dict(entry.get("observe", {}))})
    return programs


def programs_of(spec):
    return literal_programs(spec) if "programs" in spec else build_programs(spec)


# Sequential fault simulation of the cone that tck clocks, all faults at
# once: lane 0 is the fault-free machine and lane k the k-th fault. Two
# rails a net, as in the engine: one holds the lanes surely 1, zero those
# surely 0, neither an unknown.

class Cone:
    def __init__(self, design, spec, chain_flops, other_state, observed):
        self.design = design
        self.spec = spec
        flops = dict(design.scan_flops + design.other_flops)
        self.flop_nets = flops
        driver = {gate[2]: gate for gate in design.gates}
        loads = collections.defaultdict(list)
        for gate in design.gates:
            for net in gate[3]:
                loads[net].append(gate)

        # Flops clocked from tck, and the chain flops that the program observes
        clock = design.index[spec["tck"]]
        reached = {clock}
        pending = [clock]
        while pending:
            net = pending.pop()
            for gate in loads[net]:
                if gate[0] != LATCH and gate[2] not in reached:
                    reached.add(gate[2])
                    pending.append(gate[2])
        self.tck_flops = sorted(name for name, nets in flops.items()
                                if nets["CLK"] in reached and name not in chain_flops)
        self.clock_nets = reached
        self.observed = sorted(set(observed))
        for name in self.observed:
            if name not in chain_flops:
                raise TapError(f"observed flop {name} is not on a chain")
        self.simulated = self.tck_flops + self.observed
        if not self.tck_flops:
            raise TapError(f"no flop is clocked from {spec['tck']}")

        # Fan-in of every simulated pin and of the compared outputs
        roots = [net for name in self.simulated for pin, net in flops[name].items() if pin != "QN"]
        roots += [design.output_nets[spec[name]] for name in COMPARE]
        cone = set()
        while roots:
            net = roots.pop()
            if net in cone:
                continue
            cone.add(net)
            gate = driver.get(net)
            if gate is not None:
                roots.extend(gate[3])
        cone.update(flops[name]["QN"] for name in self.simulated)
        self.gates = [gate for gate in design.gates if gate[2] in cone]

        # Nets that set or reset a flop of the cone without a clock
        roots = [nets[pin] for nets in (flops[name] for name in self.simulated)
                 for pin in ("SETN", "RESETN") if pin in nets]
        self.reset_nets = set()
        while roots:
            net = roots.pop()
            if net in self.reset_nets:
                continue
            self.reset_nets.add(net)
            gate = driver.get(net)
            if gate is not None:
                roots.extend(gate[3])
        self.nets = sorted(cone)
        self.slot = {net: position for position, net in enumerate(self.nets)}
        driven = {gate[2] for gate in self.gates}

        # Sources and their kind
        qn_flop = {nets["QN"]: name for name, nets in flops.items()}
        inputs = set(design.inputs)
        self.port_slots = {}
        self.chain_sources = {}
        self.fixed_sources = {}
        self.state_slots = {}
        for net in self.nets:
            if net in driven:
                continue
            name = design.nets[net]
            if net in qn_flop and qn_flop[net] in self.simulated:
                self.state_slots[qn_flop[net]] = self.slot[net]
            elif net in qn_flop and qn_flop[net] in chain_flops:
                self.chain_sources[qn_flop[net]] = self.slot[net]
            elif net in qn_flop:
                value = other_state.get(qn_flop[net], 2)
                self.fixed_sources[self.slot[net]] = 2 if value == 2 else 1 - value
            elif name in inputs:
                self.port_slots[name] = self.slot[net]
            else:
                self.fixed_sources[self.slot[net]] = 2
        for name in ("trst_n", "tck", "tms", "tdi"):
            if spec[name] not in self.port_slots:
                raise TapError(f"port {spec[name]} does not reach the TAP")
        self.compare_slots = [self.slot[design.output_nets[spec[name]]] for name in COMPARE]
        self.clock_slots = sorted({self.slot[flops[name]["CLK"]] for name in self.simulated})
        self.latches = [index for index, gate in enumerate(self.gates) if gate[0] == LATCH]
        self.pins = []
        for name in self.simulated:
            nets = flops[name]
            self.pins.append({pin: self.slot[net] for pin, net in nets.items() if net in self.slot})

    def instances(self):
        # Every cell that drives or loads a net of the cone
        names = {gate[4] for gate in self.gates}
        names.update(self.simulated)
        return names

    def compile(self, masked):
        # One function that evaluates the cone in order; a net with faults on
        # it is forced in their lanes right after it is computed
        lines = ["def evaluate(o, z, latch_o, latch_z, masks):"]

        def force(slot):
            if slot in masked:
                lines.append(f"    keep, one, zero = masks[{slot}]")
                lines.append(f"    o[{slot}] = (o[{slot}] & keep) | one")
                lines.append(f"    z[{slot}] = (z[{slot}] & keep) | zero")

        functions = self.design.functions
        for index, (kind, function, out, ins, _, _) in enumerate(self.gates):
            target = self.slot[out]
            slots = [self.slot[net] for net in ins]
            if kind == COPY:
                lines.append(f"    o[{target}] = o[{slots[0]}]; z[{target}] = z[{slots[0]}]")
            elif kind == LATCH:
                clock, enable, test = slots
                lines.append(f"    eo = o[{enable}] | o[{test}]; ez = z[{enable}] & z[{test}]")
                lines.append(f"    ho = latch_o[{index}]; hz = latch_z[{index}]")
                lines.append(f"    o[{target}] = (z[{clock}] & eo) | (o[{clock}] & ho) | (eo & ho)")
                lines.append(f"    z[{target}] = (z[{clock}] & ez) | (o[{clock}] & hz) | (ez & hz)")
            else:
                count, ones, zeros, _ = functions[function]

                def side(cubes):
                    terms = []
                    for mask, value in cubes:
                        literals = [f"{'o' if value >> bit & 1 else 'z'}[{slots[bit]}]"
                                    for bit in range(count) if mask >> bit & 1]
                        terms.append("(" + " & ".join(literals) + ")" if literals else "ALL")
                    return " | ".join(terms) if terms else "0"

                lines.append(f"    o[{target}] = {side(ones)}")
                lines.append(f"    z[{target}] = {side(zeros)}")
            force(target)
        lines.append("    return None")
        return "\n".join(lines)


def mux(select, high, low):
    # Two-rail 2-to-1 choice, with the consensus term so that equal inputs
    # give a known output under an unknown select
    so, sz = select
    ho, hz = high
    lo, lz = low
    return ((so & ho) | (sz & lo) | (ho & lo), (so & hz) | (sz & lz) | (hz & lz))


class Machine:
    def __init__(self, cone, faults, power_up=None):
        self.cone = cone
        self.lanes = len(faults) + 1
        self.full = (1 << self.lanes) - 1
        full = self.full

        # Fault masks by slot: lanes kept, lanes forced to 1, lanes forced to 0
        forced = collections.defaultdict(lambda: [0, 0])
        for lane, (slot, value, *_) in enumerate(faults, start=1):
            forced[slot][0 if value else 1] |= 1 << lane
        self.masks = {slot: (full ^ (one | zero), one, zero) for slot, (one, zero) in forced.items()}
        namespace = {"ALL": full}
        exec(cone.compile(set(self.masks)), namespace)
        self.evaluate = namespace["evaluate"]
        size = len(cone.nets)
        self.o = [0] * size
        self.z = [0] * size
        self.latch_o = [0] * len(cone.gates)
        self.latch_z = [0] * len(cone.gates)
        self.previous = None
        start = (0, 0) if power_up is None else (full, 0) if power_up else (0, full)
        self.state = [start] * len(cone.simulated)
        self.constant = {}

    def load(self, load):
        # Chain flops hold their load, 0 unless the program names them, since
        # clk stays low until the last vector; QN is the complement
        full = self.full
        self.constant = dict(self.cone.fixed_sources)
        for name, slot in self.cone.chain_sources.items():
            self.constant[slot] = 1 - load.get(name, 0)
        for position, name in enumerate(self.cone.simulated):
            if name in self.cone.observed:
                self.state[position] = (full, 0) if load.get(name, 0) else (0, full)

    def _sources(self, ports):
        full = self.full
        o, z = self.o, self.z
        for slot, value in self.constant.items():
            o[slot], z[slot] = (full, 0) if value == 1 else (0, full) if value == 0 else (0, 0)
        for name, slot in self.cone.port_slots.items():
            value = ports.get(name, 0)
            o[slot], z[slot] = (full, 0) if value else (0, full)
        for position, name in enumerate(self.cone.simulated):
            slot = self.cone.pins[position].get("QN")
            if slot is not None:
                state_o, state_z = self.state[position]
                o[slot], z[slot] = state_z, state_o
        for slot, (keep, one, zero) in self.masks.items():
            o[slot] = (o[slot] & keep) | one
            z[slot] = (z[slot] & keep) | zero

    def _asynchronous(self, position, value):
        pins = self.cone.pins[position]
        full = self.full
        o, z = self.o, self.z
        if "RESETN" in pins:
            slot = pins["RESETN"]
            value = mux((o[slot], z[slot]), value, (0, full))
        if "SETN" in pins:
            slot = pins["SETN"]
            value = mux((o[slot], z[slot]), value, (full, 0))
        return value

    def apply(self, ports):
        # Evaluate, take the clock edges against the last settled values,
        # apply the asynchronous pins, and settle again
        self._sources(ports)
        self.evaluate(self.o, self.z, self.latch_o, self.latch_z, self.masks)
        previous = self.previous
        o, z = self.o, self.z
        changed = False
        for position, pins in enumerate(self.cone.pins):
            state = self.state[position]
            new = state
            if previous is not None:
                before_o, before_z = previous
                clock = pins["CLK"]
                edge = (before_z[clock] & o[clock], before_o[clock] | z[clock])
                data = (before_o[pins["D"]], before_z[pins["D"]]) if "D" in pins else (0, 0)
                if "SE" in pins:
                    data = mux((before_o[pins["SE"]], before_z[pins["SE"]]),
                               (before_o[pins["SI"]], before_z[pins["SI"]]), data)
                new = mux(edge, data, state)
            new = self._asynchronous(position, new)
            if new != state:
                self.state[position] = new
                changed = True
        settled = 0
        while changed:
            settled += 1
            if settled > 4:
                raise TapError("the asynchronous pins do not settle")
            clocks = [(o[slot], z[slot]) for slot in self.cone.clock_slots]
            self._sources(ports)
            self.evaluate(o, z, self.latch_o, self.latch_z, self.masks)
            if clocks != [(o[slot], z[slot]) for slot in self.cone.clock_slots]:
                raise TapError("a clock of the TAP depends on the state of a flop it clocks")
            changed = False
            for position in range(len(self.state)):
                new = self._asynchronous(position, self.state[position])
                if new != self.state[position]:
                    self.state[position] = new
                    changed = True
        for index in self.cone.latches:
            slot = self.cone.slot[self.cone.gates[index][2]]
            self.latch_o[index], self.latch_z[index] = o[slot], z[slot]
        self.previous = (list(o), list(z))

    def values(self, slot):
        return self.o[slot], self.z[slot]


def run_program(machine, program, held, shift):
    # Lanes detected and possibly detected by one program, and the fault-free
    # values at the compared outputs and observed flops
    cone = machine.cone
    spec = cone.spec
    faulty = machine.full & ~1
    detected = 0
    possible = 0
    good = []

    def judge(value_o, value_z, expected, where):
        nonlocal detected, possible
        if expected == "X":
            return
        good_value = 1 if value_o & 1 else 0 if value_z & 1 else None
        if good_value is None or str(good_value) != expected:
            raise TapError(f"{program['name']}: the fault-free netlist gives "
                           f"{'X' if good_value is None else good_value} at {where}, the program expects {expected}")
        detected |= (value_z if good_value else value_o) & faulty
        possible |= faulty & ~(value_o | value_z)

    # The load leaves trst_n low and tck stopped
    machine.load(program["load"])
    machine.apply(shift)
    pulsed = False
    previous_drive = None
    for number, vector in enumerate(program["vectors"]):
        drive, compare = vector.split()
        trst_n, tck, tms, tdi, clk = drive
        ports = dict(held)
        if pulsed:
            ports.update({spec["trst_n"]: previous_drive[0], spec["tms"]: previous_drive[1],
                          spec["tdi"]: previous_drive[2]})
            machine.apply(ports)
        ports.update({spec["trst_n"]: int(trst_n), spec["tms"]: int(tms), spec["tdi"]: int(tdi)})
        machine.apply(ports)
        row = ""
        for column, slot in enumerate(cone.compare_slots):
            value_o, value_z = machine.values(slot)
            row += "1" if value_o & 1 else "0" if value_z & 1 else "X"
            judge(value_o, value_z, compare[column], f"vector {number} {spec[COMPARE[column]]}")
        good.append(row)
        if tck == "P" or clk == "P":
            pulse = dict(ports)
            if tck == "P":
                pulse[spec["tck"]] = 1
            if clk == "P":
                pulse[spec["clk"]] = 1
            machine.apply(pulse)
        pulsed = tck == "P" or clk == "P"
        previous_drive = (int(trst_n), int(tms), int(tdi))

    # Chain flops that the last clk pulse loaded, compared at the unload
    observed = {}
    for name, expected in program["observe"].items():
        value_o, value_z = machine.state[cone.simulated.index(name)]
        observed[name] = 1 if value_o & 1 else 0 if value_z & 1 else None
        judge(value_o, value_z, str(expected), f"the unload of {name}")
    return detected & ~1, possible & ~detected & ~1, good, observed


def lanes(mask):
    found = []
    lane = 0
    while mask:
        if mask & 1:
            found.append(lane)
        mask >>= 1
        lane += 1
    return found


def fault_site(cone, net, value):
    # Slot and kind of a fault's net: on the tck network, on the reset
    # network, or elsewhere
    kind = "clock" if net in cone.clock_nets else "reset" if net in cone.reset_nets else "data"
    return cone.slot[net], value, kind


def judge_faults(cone, programs, faults, held, shift):
    # Each program from an unknown power-up state; then the faults left
    # possibly detected with every flop of the cone powering up at 0, and
    # again at 1, its state kept from one program to the next. A fault that
    # stops a clock or a reset leaves its flops at their power-up value, so
    # it counts as detected when both runs detect it.
    verdicts = {}
    goods = []
    for number, program in enumerate(programs):
        machine = Machine(cone, faults)
        detected, possible, good, observed = run_program(machine, program, held, shift)
        goods.append((good, observed))
        for lane in lanes(detected):
            verdicts.setdefault(lane - 1, ("detected", number, "simulated"))
        for lane in lanes(possible):
            if lane - 1 not in verdicts:
                verdicts[lane - 1] = ("possible", None, "simulated")

    # The next load holds trst_n low with tck stopped, and the first capture
    # pattern compares tdo and tdo_en. A flop whose reset a fault breaks keeps
    # what the last program left in it, which that compare can see.
    machine.apply(shift)
    for slot in cone.compare_slots:
        value_o, value_z = machine.values(slot)
        if not (value_o | value_z) & 1:
            continue
        differ = (value_z if value_o & 1 else value_o) & ~1
        for lane in lanes(differ):
            if verdicts.get(lane - 1, ("",))[0] != "detected":
                verdicts[lane - 1] = ("detected", len(programs), "next capture")
    open_lanes = [index for index, verdict in sorted(verdicts.items())
                  if verdict[0] == "possible" and faults[index][2] in ("clock", "reset")]
    if open_lanes:
        subset = [faults[index] for index in open_lanes]
        firsts = []
        for power_up in (0, 1):
            machine = Machine(cone, subset, power_up)
            first = {}
            for number, program in enumerate(programs):
                detected, _, _, _ = run_program(machine, program, held, shift)
                for lane in lanes(detected):
                    first.setdefault(lane - 1, number)
            firsts.append(first)
        for position, index in enumerate(open_lanes):
            if position in firsts[0] and position in firsts[1]:
                verdicts[index] = ("detected", max(firsts[0][position], firsts[1][position]), "power-up")
    return verdicts, goods


# Names of the structures that a fault sits in

def structure_of(cone, instance):
    # The simulated flop, or the registers whose next state the cell feeds
    if instance in cone.simulated:
        return register_name(instance)
    return cone.feeds.get(instance, "other")


def register_name(flop):
    name = re.sub(r"__\d+__$|_\d+_$", "", flop)
    return name


def attach_feeds(cone):
    # For each cell of the cone, the registers and outputs that it reaches
    design = cone.design
    loads = collections.defaultdict(list)
    for gate in cone.gates:
        for net in gate[3]:
            loads[net].append(gate)
    pin_owner = collections.defaultdict(set)
    for name in cone.simulated:
        for pin, net in cone.flop_nets[name].items():
            if pin != "QN":
                pin_owner[net].add(register_name(name))
    for name in COMPARE:
        pin_owner[design.output_nets[cone.spec[name]]].add(cone.spec[name])
    reach = {}
    for gate in reversed(cone.gates):
        found = set(pin_owner.get(gate[2], ()))
        for load in loads.get(gate[2], ()):
            found |= reach.get(load[2], set())
        reach[gate[2]] = found
    cone.feeds = {}
    for gate in cone.gates:
        names = sorted(reach.get(gate[2], ()))
        label = " and ".join(names[:3]) + (" and more" if len(names) > 3 else "")
        cone.feeds.setdefault(gate[4], label or "nothing compared")
