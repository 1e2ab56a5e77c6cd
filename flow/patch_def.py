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
              "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef")]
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


# Size and pin rectangles of every cell and macro, on M1 to M4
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
            elif macro and pin and layer in ("M1", "M2", "M3", "M4") and words[0] == "RECT":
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
def drop_pin_vias(net, lost, design, cells, required=True):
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
        if not match and "RECT" not in statement:
            layer = statement.split()[0]
            last = None
            for point in re.findall(r"\(\s*([^)]*)\)", statement):
                values = point.split()
                if len(values) < 2:
                    continue
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                if on_pin(layer, x, y):
                    raise PatchError(f"net {net.name}: wire {statement} lies on a pin that leaves it")
        kept.append(statement)
    if required and lost and dropped == 0:
        raise PatchError(f"net {net.name}: no via found on the pins that leave it")
    return kept, dropped


# Leave out the vias, patches and short wires of M1 to M3 that lie within
# a reach of a pin
def clear_pin(routing, pin, design, cells, reach=150):
    instance, name = pin
    master, origin, orient = design.components[instance]
    boxes = [placed_rect(rect, origin, orient, cells[master]["size"], design.units)
             for layer, *rect in cells[master]["pins"].get(name, [])]

    def near(x, y):
        return any(x1 - reach <= x <= x2 + reach and y1 - reach <= y <= y2 + reach for x1, y1, x2, y2 in boxes)

    kept = []
    for statement in routing:
        layer = statement.split()[0]
        points = [tuple(int(value) for value in point.split()[:2])
                  for point in re.findall(r"\(\s*(-?\d+ -?\d+)[^)]*\)", statement.split(" RECT ")[0])]
        if layer in ("M1", "M2", "M3") and points and all(near(*point) for point in points[:2]):
            continue
        kept.append(statement)
    return kept


def via_layers(layer, via):
    # The two layers that a via joins, from its name (VIA23 joins M2 and M3)
    match = re.match(r"VIA(\d)(\d)", via)
    if not match:
        raise PatchError(f"via {via} names no layers")
    return f"M{match.group(1)}", f"M{match.group(2)}"


# Split a net's wiring into elements: each straight piece of wire, each via
# and each patch of metal, with the points where it meets other elements
def wire_elements(net):
    elements = []
    for statement in net.routing:
        tokens = re.findall(r"\(\s*[^)]*\)|\S+", statement)
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if token == "TAPER" else 2
                continue
            if token.startswith("("):
                values = token.strip("() ").split()
                last = points[-1] if points else None
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif token == "RECT":
                elements.append({"kind": "rect", "layer": layer, "points": [points[-1]],
                                 "text": f"{layer} ( {points[-1][0]} {points[-1][1]} ) RECT {tokens[index + 1]}"})
                index += 1
            else:
                lower, upper = via_layers(layer, token)
                x, y = points[-1]
                elements.append({"kind": "via", "layers": (lower, upper), "points": [(x, y)],
                                 "text": f"{layer} ( {x} {y} ) {token}"})
            index += 1
        for first, second in zip(points, points[1:]):
            elements.append({"kind": "wire", "layer": layer, "points": [first, second]})
    return elements


# Cut each piece of wire where another element of its layer meets it
def split_wires(elements):
    nodes = {}
    for element in elements:
        for layer in element.get("layers", (element.get("layer"),)):
            for point in element["points"]:
                nodes.setdefault(layer, set()).add(point)
    pieces = []
    for element in elements:
        if element["kind"] != "wire":
            pieces.append(element)
            continue
        (x1, y1), (x2, y2) = element["points"]
        inside = sorted(point for point in nodes[element["layer"]]
                        if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)
                        and (x1 == x2 == point[0] or y1 == y2 == point[1]))
        if (x1, y1) > (x2, y2):
            inside.reverse()
        for first, second in zip(inside, inside[1:]):
            if first != second:
                pieces.append({"kind": "wire", "layer": element["layer"], "points": [first, second]})
    return pieces


# Remove the wire that leads only to pins which left the net, piece by piece
# from each open end. Only M1 to M4 may lose wire, so that the upper masks
# stay as made: a dead branch that reaches higher stops the patch.
def prune_dead_ends(net, kept_pins, design, cells):
    terminals = []
    for instance, pin in kept_pins:
        if instance == "PIN":
            raise PatchError(f"net {net.name} reaches a port, whose wire is not pruned")
        master, origin, orient = design.components[instance]
        for layer, *rect in cells[master]["pins"].get(pin, []):
            terminals.append((layer, placed_rect(rect, origin, orient, cells[master]["size"], design.units)))

    def terminal(layer, point):
        return any(box_layer == layer and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
                   for box_layer, box in terminals)

    pieces = split_wires(wire_elements(net))
    ends = {}
    for number, piece in enumerate(pieces):
        for node in piece_nodes(piece):
            ends.setdefault(node, set()).add(number)
    alive = set(range(len(pieces)))
    removed = []
    changed = True
    while changed:
        changed = False
        for (layer, point), members in ends.items():
            live = members & alive
            if not live or terminal(layer, point):
                continue
            solid = [number for number in live if pieces[number]["kind"] != "rect"]
            if len(solid) > 1:
                continue
            for number in solid or live:
                alive.discard(number)
                removed.append(pieces[number])
            changed = True
    # The wire that stays must still join every pin that stays: a pin that
    # left may have been where two parts of the net met
    parent = {number: number for number in alive}

    def root(number):
        while parent[number] != number:
            parent[number] = parent[parent[number]]
            number = parent[number]
        return number

    for node, members in ends.items():
        live = sorted(members & alive)
        for number in live[1:]:
            parent[root(number)] = root(live[0])
    joined = set()
    for layer, box in terminals:
        for (node_layer, point), members in ends.items():
            if node_layer == layer and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]:
                joined |= {root(number) for number in members & alive}
    if len(joined) > 1:
        raise PatchError(f"net {net.name}: a pin that left it joined parts of its wire, which now fall apart "
                         f"into {len(joined)} pieces")
    upper = [piece for piece in removed if (set(piece.get("layers", ())) | {piece.get("layer")}) & UPPER_LAYERS]
    if upper:
        raise PatchError(f"net {net.name}: the wire to a pin that left it runs on "
                         f"{sorted((set(upper[0].get('layers', ())) | {upper[0].get('layer')}) & UPPER_LAYERS)}, "
                         f"which the patch may not change, so a dead end would remain")
    if not removed:
        return net.routing, 0
    routing = []
    for number in sorted(alive):
        piece = pieces[number]
        if piece["kind"] == "wire":
            (x1, y1), (x2, y2) = piece["points"]
            routing.append(f"{piece['layer']} ( {x1} {y1} ) ( {x2} {y2} )")
        else:
            routing.append(piece["text"])
    return routing, len(removed)


def piece_nodes(piece):
    layers = piece["layers"] if piece["kind"] == "via" else (piece["layer"],)
    return {(layer, point) for layer in layers for point in piece["points"]}


# The wire that a net keeps from the base layout: without the vias onto the
# pins that left it and without the wire that led only to them
def kept_wire(net, lost, kept_pins, design, cells):
    held = Net(net.name, [], [], net.routing)
    held.routing, dropped = drop_pin_vias(held, lost, design, cells)
    routing, pruned = prune_dead_ends(held, kept_pins, design, cells)
    return routing, dropped, pruned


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
            kept_pins = [pin for pin in net.pins if pin in base.nets[name].pins]
            routing, dropped, pruned = kept_wire(base.nets[name], lost, kept_pins, base, cells)
            held = Net(name, [], [], routing)
            if anchor:
                # Leave the anchor pin open to the router, which finds no
                # access to it past held metal of another net's name. The
                # splice puts that metal back.
                held.routing = clear_pin(held.routing, anchor, base, cells)
            say(f"{name}: wire above M4 held, {dropped} vias dropped and {pruned} pieces of dead wire removed "
                f"on {len(lost)} pins that left it"
                + (f", {len(gained)} new pins joined at {anchor[0]}/{anchor[1]}" if anchor else ""))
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
            kept_pins = [pin for pin in net.pins if pin in base.nets[name].pins]
            kept, _, _ = kept_wire(base.nets[name], lost, kept_pins, base, cells)
            # The router may land on the anchor pin where the kept wire does
            wire = kept + [statement for statement in wire if " ".join(statement.split()) not in
                           {" ".join(other.split()) for other in kept}]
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
