#!/usr/bin/env python3
# Routing of a metal-only patch

import argparse
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", name) for name in
             ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
              "asap7sc7p5t_28_SL_1x_220121a.lef")]
UPPER_LAYERS = {"M5", "M6", "M7", "M8", "M9", "Pad"}
HELD_PREFIX = "patch_held_"


class PatchError(Exception):
    pass


def say(text):
    print(f"patch_def: {text}", flush=True)


# Default wire widths of the routing layers, in microns
def read_widths(path):
    widths = {}
    layer = None
    kind = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer, kind = words[1], None
        elif layer and len(words) >= 2 and words[0] == "TYPE":
            kind = words[1]
        elif layer and kind == "ROUTING" and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif layer and words[:2] == ["END", layer]:
            layer = None
    return widths


# Size and M1 and M2 pin rectangles of every cell
def read_cells(paths):
    cells = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"size": None, "pins": {}}
            elif macro and words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                cells[macro]["pins"][pin] = []
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and layer in ("M1", "M2") and words[0] == "RECT":
                cells[macro]["pins"][pin].append((layer,) + tuple(float(value) for value in words[1:5]))
            elif macro and pin and words[:2] == ["END", pin]:
                pin = layer = None
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return cells


# Place a cell's rectangle as the DEF orients it, in database units
def placed_rect(rect, origin, orient, size, units):
    width, height = size
    x1, y1, x2, y2 = rect
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient not in ("N", "FS", "S", "FN"):
        raise PatchError(f"orientation {orient} is not handled")
    return (origin[0] + round(x1 * units), origin[1] + round(y1 * units),
            origin[0] + round(x2 * units), origin[1] + round(y2 * units))


class Net:
    def __init__(self, name, pins, properties, routing):
        self.name = name
        self.pins = pins
        self.properties = properties
        self.routing = routing

    def text(self):
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in self.pins)
        head = f"    - {self.name} {pins}".rstrip() + " " + " ".join(self.properties)
        if not self.routing:
            return head.rstrip() + " ;\n"
        lines = [head.rstrip()]
        for index, statement in enumerate(self.routing):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + statement)
        return "\n".join(lines) + " ;\n"


def parse_net(text):
    body = text.strip()
    if not body.startswith("- ") or not body.endswith(";"):
        raise PatchError(f"unread net entry {body[:80]}")
    body = body[2:-1].strip()
    parts = body.split("+ ROUTED", 1)
    head = parts[0]
    routing = []
    if len(parts) == 2:
        routing = [statement.strip() for statement in re.split(r"\bNEW\b", parts[1]) if statement.strip()]
    name = head.split()[0]
    connection_text, _, properties = head[len(name):].partition("+")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connection_text)
    properties = ["+" + item.rstrip() for item in ("+" + properties).split("+")[1:]] if properties else []
    if any(re.search(r"\b(ROUTED|FIXED|COVER|NOSHIELD)\b", item) for item in properties):
        raise PatchError(f"net {name} has wiring that is not handled")
    return Net(name, pins, properties, routing)


class Design:
    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().splitlines(keepends=True)
        self._index()

    def _index(self):
        self.nets = {}
        self.order = []
        self.components = {}
        section = None
        entry = []
        for number, line in enumerate(self.lines):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(text.split()[3])
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                self.nets_start = number
                continue
            if text.startswith("END NETS"):
                self.nets_end = number
                section = None
                continue
            if text.startswith("END COMPONENTS") or text.startswith("SPECIALNETS "):
                section = None
                if text.startswith("SPECIALNETS "):
                    self.special_start = number
                continue
            if text.startswith("END SPECIALNETS"):
                self.special_end = number
            if section == "components" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", text)
                if match:
                    self.components[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))),
                                                       match.group(5))
            elif section == "nets":
                entry.append(line)
                if text.endswith(";"):
                    net = parse_net("".join(entry))
                    self.nets[net.name] = net
                    self.order.append(net.name)
                    entry = []
        if entry:
            raise PatchError(f"{self.path}: unterminated net entry")

    def write(self, path, nets, specials=()):
        out = []
        out.extend(self.lines[:self.special_start])
        count = int(self.lines[self.special_start].split()[1]) + len(specials)
        out.append(f"SPECIALNETS {count} ;\n")
        out.extend(self.lines[self.special_start + 1:self.special_end])
        out.extend(specials)
        out.extend(self.lines[self.special_end:self.nets_start])
        out.append(f"NETS {len(nets)} ;\n")
        for net in nets:
            out.append(net.text())
        out.extend(self.lines[self.nets_end:])
        with open(path, "w") as handle:
            handle.writelines(out)


def upper_layers(net):
    return {statement.split()[0] for statement in net.routing} & UPPER_LAYERS


# Turn a net's regular wiring into special wiring of a held net: each wire
# gets its layer's default width and half of it as extension at both ends
def held_text(net, widths, units):
    statements = []
    rects = []
    for statement in net.routing:
        tokens = re.findall(r"\(\s*[^)]*\)|\S+", statement)
        layer = tokens[0]
        width = round(widths[layer] * units)
        points = []
        vias = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if token == "TAPER" else 2
                continue
            if token.startswith("("):
                values = token.strip("() ").split()
                if len(values) != 2:
                    raise PatchError(f"net {net.name}: point {token} is not handled")
                last = points[-1] if points else None
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif token == "RECT":
                box = [int(value) for value in tokens[index + 1].strip("() ").split()]
                x, y = points[-1]
                rects.append(f"+ RECT {layer} ( {x + box[0]} {y + box[1]} ) ( {x + box[2]} {y + box[3]} )")
                index += 1
            else:
                vias.append((points[-1], token))
            index += 1
        if len(points) > 1:
            extension = width // 2
            path = " ".join(f"( {x} {y} {extension} )" for x, y in points)
            statements.append(f"{layer} {width} {path}")
        for (x, y), via in vias:
            statements.append(f"{layer} 0 ( {x} {y} ) {via}")
    lines = [f"    - {HELD_PREFIX}{net.name}"]
    for index, statement in enumerate(statements):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + statement)
    for rect in rects:
        lines.append("      " + rect)
    return "\n".join(lines) + " ;\n"


def read_patch(path):
    rows = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(",")
        if fields[0] == "change":
            continue
        if len(fields) != 8:
            raise PatchError(f"{path}: unread line {line}")
        rows.append(fields)
    return rows


def touched_nets(rows):
    names = set()
    for change, instance, group, kind, master, pin, net, old_net in rows:
        if net != old_net:
            names.add(net)
            if old_net:
                names.add(old_net)
    return names


# Remove the vias that land on pins which have left the net. A wire that
# runs on a pin's own layer over the pin is not handled.
def drop_pin_vias(net, lost, design, cells):
    boxes = []
    for instance, pin in lost:
        master, origin, orient = design.components[instance]
        cell = cells.get(master)
        if cell is None or pin not in cell["pins"]:
            raise PatchError(f"no pin shape of {master}/{pin}")
        for layer, *rect in cell["pins"][pin]:
            boxes.append((layer, placed_rect(rect, origin, orient, cell["size"], design.units)))

    def on_pin(layer, x, y):
        return any(box_layer == layer and x1 <= x <= x2 and y1 <= y <= y2
                   for box_layer, (x1, y1, x2, y2) in boxes)

    kept = []
    dropped = 0
    for statement in net.routing:
        match = re.fullmatch(r"(M1|M2) \( (-?\d+) (-?\d+) \) (VIA\S+)", statement)
        if match and on_pin(match.group(1), int(match.group(2)), int(match.group(3))):
            dropped += 1
            continue
        if not match:
            layer = statement.split()[0]
            points = [tuple(int(value) if value != "*" else None for value in point.split())
                      for point in re.findall(r"\(\s*([^)]*)\)", statement) if "RECT" not in statement]
            for point in points:
                if len(point) == 2 and None not in point and on_pin(layer, *point):
                    raise PatchError(f"net {net.name}: wire {statement} lies on a pin that leaves it")
        kept.append(statement)
    if lost and dropped == 0:
        raise PatchError(f"net {net.name}: no via found on the pins that leave it")
    return kept, dropped


def centre(design, instance):
    return design.components[instance][1]


def plan(base, edited, rows):
    plans = {}
    for name in sorted(touched_nets(rows)):
        before = base.nets.get(name)
        after = edited.nets.get(name)
        if after is None:
            raise PatchError(f"touched net {name} is not in the edited design")
        if before is None:
            plans[name] = ("new", None, [], [])
            continue
        lost = [pin for pin in before.pins if pin not in after.pins]
        gained = [pin for pin in after.pins if pin not in before.pins]
        if upper_layers(before):
            kept_pins = [pin for pin in after.pins if pin in before.pins]
            if not kept_pins:
                raise PatchError(f"net {name} keeps wire above M4 but none of its pins")
            # Join the new pins at the kept pin nearest to them
            anchor = None
            if gained:
                targets = [centre(edited, instance) for instance, _ in gained]
                anchor = min(kept_pins, key=lambda pin: min(math.dist(centre(edited, pin[0]), target)
                                                            for target in targets))
            plans[name] = ("kept", anchor, lost, gained)
        else:
            plans[name] = ("rerouted", None, lost, gained)
    return plans


def scratch(arguments):
    rows = read_patch(arguments.patch)
    base = Design(arguments.base)
    edited = Design(arguments.edited)
    widths = read_widths(TECH_LEF)
    cells = read_cells(CELL_LEFS)
    plans = plan(base, edited, rows)
    nets = []
    specials = []
    routed = []
    neighbours = 0
    for name in edited.order:
        net = edited.nets[name]
        if name not in plans:
            # Hold the wires of every other net, which the router would
            # otherwise move to make way, also far from the patch where a held
            # wire leaves a false violation
            if net.routing:
                specials.append(held_text(net, widths, edited.units))
                neighbours += 1
            else:
                nets.append(net)
            continue
        kind, anchor, lost, gained = plans[name]
        if kind == "kept":
            held = Net(name, [], [], base.nets[name].routing)
            held.routing, dropped = drop_pin_vias(held, lost, base, cells)
            say(f"{name}: wire above M4 held, {dropped} vias dropped on {len(lost)} pins that left it, "
                f"{len(gained)} new pins joined at {anchor[0]}/{anchor[1] if anchor else ''}"
                if anchor else f"{name}: wire above M4 held, {dropped} vias dropped on {len(lost)} pins that left it")
            specials.append(held_text(held, widths, base.units))
            if gained:
                nets.append(Net(name, [anchor] + gained, net.properties, []))
                routed.append(name)
        else:
            say(f"{name}: {kind}, {len(net.pins)} pins")
            nets.append(Net(name, net.pins, net.properties, []))
            routed.append(name)
    edited.write(arguments.out, nets, specials)
    with open(arguments.routed_list, "w") as handle:
        handle.write("\n".join(routed) + "\n")
    with open(arguments.stubs, "w") as handle:
        handle.write("\n".join(name for name, (kind, _, lost, _) in plans.items() if kind == "kept" and lost) + "\n")
    say(f"wrote {arguments.out}: {len(routed)} nets to route, {len(specials) - neighbours} patched nets and "
        f"{neighbours} other nets held")
    return 0


def splice(arguments):
    rows = read_patch(arguments.patch)
    base = Design(arguments.base)
    edited = Design(arguments.edited)
    routed = Design(arguments.routed)
    scratch_design = Design(arguments.scratch)
    cells = read_cells(CELL_LEFS)
    plans = plan(base, edited, rows)

    # Every net that the patch does not touch must have come through the
    # router unchanged
    moved = [name for name in scratch_design.order
             if name not in plans and (name not in routed.nets
                                       or routed.nets[name].routing != scratch_design.nets[name].routing)]
    if moved:
        raise PatchError(f"the router changed {len(moved)} nets that the patch does not touch: {moved[:10]}")

    nets = []
    for name in edited.order:
        net = edited.nets[name]
        if name not in plans:
            nets.append(net)
            continue
        kind, anchor, lost, gained = plans[name]
        wire = routed.nets[name].routing if name in routed.nets else []
        if kind == "kept":
            kept, _ = drop_pin_vias(Net(name, [], [], base.nets[name].routing), lost, base, cells)
            wire = kept + wire
        if not wire:
            raise PatchError(f"net {name} has no wire after routing")
        nets.append(Net(name, net.pins, net.properties, wire))
        upper = upper_layers(Net(name, [], [], wire)) - upper_layers(base.nets.get(name, Net(name, [], [], [])))
        if kind != "kept" and upper_layers(Net(name, [], [], wire)):
            raise PatchError(f"net {name} was routed on {sorted(upper_layers(Net(name, [], [], wire)))}")
        if upper:
            raise PatchError(f"net {name} gained wire on {sorted(upper)}")
    edited.write(arguments.out, nets)
    say(f"wrote {arguments.out}: {len(plans)} nets patched")
    return 0


# Give the base layout's constraints the cell names of the final layout. The
# base wrote them before its cells took plain names, as flow/rename.tcl gives
# them (a bracket that the database escaped becomes two underscores).
def constraints(arguments):
    design = Design(arguments.edited)
    text = open(arguments.sdc).read()
    renamed = {}

    def rename(match):
        instance, pin = match.group(1).rsplit("/", 1)
        bare = re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", instance)
        candidates = [re.sub(r"[^A-Za-z0-9_]", "_", bare),
                      re.sub(r"[^A-Za-z0-9_]", "_", re.sub(r"([\[\]])", r"\\\1", bare))]
        found = [name for name in candidates if name in design.components]
        if not found:
            raise PatchError(f"no cell of the layout is named as {instance}")
        renamed[instance] = found[0]
        return "get_pins {" + found[0] + "/" + pin + "}"

    text = re.sub(r"get_pins \{([^}]*)\}", rename, text)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    for old, new in sorted(renamed.items()):
        say(f"{old} is {new}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Build the design in which the patch's nets are routed, "
                                     "with the base wires that must stay held, and splice the routes back")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("scratch")
    first.add_argument("--base", required=True, help="DEF of the base layout")
    first.add_argument("--edited", required=True, help="DEF with the patch's connections and the base wires")
    first.add_argument("--patch", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--routed-list", required=True, help="file that lists the nets to route")
    first.add_argument("--stubs", required=True, help="file that lists the nets that may keep a dead end")
    second = commands.add_parser("splice")
    second.add_argument("--base", required=True)
    second.add_argument("--edited", required=True)
    second.add_argument("--patch", required=True)
    second.add_argument("--scratch", required=True, help="the scratch DEF before routing")
    second.add_argument("--routed", required=True, help="the scratch DEF after routing")
    second.add_argument("--out", required=True)
    third = commands.add_parser("sdc")
    third.add_argument("--edited", required=True)
    third.add_argument("--sdc", required=True, help="constraints of the base layout")
    third.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return {"scratch": scratch, "splice": splice, "sdc": constraints}[arguments.command](arguments)
    except PatchError as error:
        print(f"PATCH ERROR: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
