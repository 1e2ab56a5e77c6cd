# Flat netlist reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def plain(name):
    # Escaped names lose their backslash, and bus bits their inner spaces
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        self.loads = {}
        self.drivers = {}
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        position = 0

        def statement():
            nonlocal position
            start = position
            while position < len(tokens) and tokens[position] != ";":
                position += 1
            position += 1
            return tokens[start:position - 1]

        modules = 0
        while position < len(tokens):
            words = statement()
            if not words:
                continue
            head = words[0]
            if head == "module":
                modules += 1
                self.top = plain(words[1])
            elif head in ("input", "output", "inout"):
                self._declare(head, words[1:])
            elif head in ("wire", "supply0", "supply1"):
                continue
            elif head == "endmodule":
                if len(words) > 1:
                    position -= len(words)
                    words = statement()
                continue
            elif head == "assign":
                if len(words) != 4 or words[2] != "=":
                    raise NetlistError(f"{path}: unread assignment {' '.join(words)}")
                self.assigns[plain(words[1])] = plain(words[3])
            else:
                self._instance(words)
        if modules != 1:
            raise NetlistError(f"{path}: {modules} modules, a flat netlist has one")

    def _declare(self, direction, words):
        width = None
        names = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "[":
                msb = int(words[index + 1])
                lsb = int(words[index + 3])
                width = (msb, lsb)
                index += 5
                continue
            if word != ",":
                names.append(plain(word))
            index += 1
        for name in names:
            if width:
                high, low = max(width), min(width)
                for bit in range(low, high + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def _instance(self, words):
        if len(words) < 3 or words[2] != "(" or words[-1] != ")":
            raise NetlistError(f"{self.path}: unread statement {' '.join(words[:6])}")
        cell = plain(words[0])
        name = plain(words[1])
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise NetlistError(f"{self.path}: instance {name} has a connection that is not by name")
            pin = words[index + 1]
            if words[index + 3] == ")":
                index += 4
                continue

            # Split a concatenation into bits, the first item being the top bit
            if words[index + 3] == "{":
                end = words.index("}", index + 3)
                nets = [plain(word) for word in words[index + 4:end] if word != ","]
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                if words[end + 1] != ")":
                    raise NetlistError(f"{self.path}: instance {name} pin {pin} is not read")
                index = end + 2
                continue
            if words[index + 4] != ")":
                raise NetlistError(f"{self.path}: instance {name} pin {pin} is not one net")
            pins[pin] = plain(words[index + 3])
            index += 5
        self.instances[name] = Instance(name, cell, pins)

    def connect(self, output_pins):
        # Build loads and drivers once the output pins of every cell are known
        self.loads = {}
        self.drivers = {}
        for instance in self.instances.values():
            outputs = output_pins(instance.cell)
            if outputs is None:
                raise NetlistError(f"{self.path}: no pin directions for cell {instance.cell}")
            for pin, net in instance.pins.items():
                if pin in outputs or pin.split("[")[0] in outputs:
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for target, source in self.assigns.items():
            self.loads.setdefault(source, []).append((None, target))


def output_pins_from_liberty(paths):
    # Output pins of each cell, read from Liberty files
    outputs = {}
    for path in paths:
        opener = open
        if path.endswith(".gz"):
            import gzip
            opener = gzip.open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs
