# LEF abstract check

import argparse
import bisect
import os
import re
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit import PLATFORM, ROOT

TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef")]

RESERVED_LAYER = "M7"
RESERVED_EVERY = 3
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GRID_LAYERS = ["M8", "M9"]
SUPPLY = ("POWER", "GROUND")

# Edge and layers of each port, as the specification's pin table gives them
PIN_RULES = [
    (re.compile(r"^rgn_"), "west", {"M4", "M6"}),
    (re.compile(r"^list_"), "east", {"M4", "M6"}),
    (re.compile(r"^(VDD|VSS)$"), None, {"M9"}),
    (re.compile(r""), "south", {"M5"}),
]

failures = []


def say(text):
    print(text, flush=True)


def check(condition, text):
    say(("PASS " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


def read_layout(def_file):
    db = odb.dbDatabase.create()
    for lef in [TECH_LEF] + CELL_LEFS:
        odb.read_lef(db, lef)
    if odb.read_def(db.getTech(), def_file) is None or db.getChip() is None:
        raise RuntimeError(f"{def_file} was not read")
    return db.getChip().getBlock()


def read_abstract(lef_file, name):
    db = odb.dbDatabase.create()
    odb.read_lef(db, TECH_LEF)
    if not os.path.exists(lef_file):
        raise RuntimeError(f"{lef_file} is missing")
    library = odb.read_lef(db, lef_file)
    master = library.findMaster(name) if library else None
    if master is None:
        raise RuntimeError(f"{lef_file} holds no macro {name}")
    return master


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# Area of the wanted boxes that the cover boxes leave open, on a grid of
# every box edge, with one open box as an example
def open_area(wanted, cover):
    xs = sorted({b[0] for b in wanted + cover} | {b[2] for b in wanted + cover})
    ys = sorted({b[1] for b in wanted + cover} | {b[3] for b in wanted + cover})
    if len(xs) < 2 or len(ys) < 2:
        return 0, None
    column = {x: i for i, x in enumerate(xs)}
    row = {y: i for i, y in enumerate(ys)}
    need = numpy.zeros((len(ys) - 1, len(xs) - 1), dtype=bool)
    have = numpy.zeros_like(need)
    for grid, boxes in ((need, wanted), (have, cover)):
        for x1, y1, x2, y2 in boxes:
            if x1 < x2 and y1 < y2:
                grid[row[y1]:row[y2], column[x1]:column[x2]] = True
    missing = need & ~have
    if not missing.any():
        return 0, None
    widths = numpy.diff(numpy.array(xs, dtype=float))
    heights = numpy.diff(numpy.array(ys, dtype=float))
    area = float((missing * numpy.outer(heights, widths)).sum())
    j, i = numpy.argwhere(missing)[0]
    return area, (xs[i], ys[j], xs[i + 1], ys[j + 1])


def run(lef_file, def_file):
    say(f"Reading {def_file}")
    try:
        block = read_layout(def_file)
        say(f"Reading {lef_file}")
        master = read_abstract(lef_file, block.getName())
    except RuntimeError as error:
        check(False, f"inputs read: {error}")
        return
    tech = block.getDataBase().getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    shift_x, shift_y = die.xMin(), die.yMin()
    outline = (0, 0, die.dx(), die.dy())

    def um(value):
        return f"{value / dbu:.3f}"

    def where(box):
        return f"({um(box[0])}, {um(box[1])}) to ({um(box[2])}, {um(box[3])}) um"

    # Outline
    say("Outline")
    check(master.getWidth() == die.dx() and master.getHeight() == die.dy(),
          f"size {um(master.getWidth())} x {um(master.getHeight())} um equals the die, "
          f"{um(die.dx())} x {um(die.dy())} um")

    # Pins against the final layout
    say("Pins")
    layout_pins = {}
    for term in block.getBTerms():
        shapes = sorted((box.getTechLayer().getName(), (box.xMin() - shift_x, box.yMin() - shift_y,
                                                        box.xMax() - shift_x, box.yMax() - shift_y))
                        for pin in term.getBPins() for box in pin.getBoxes())
        layout_pins[term.getName()] = (term.getIoType(), term.getSigType(), shapes)
    abstract_pins = {}
    for term in master.getMTerms():
        shapes = sorted((box.getTechLayer().getName(), box_tuple(box))
                        for pin in term.getMPins() for box in pin.getGeometry())
        abstract_pins[term.getName()] = (term.getIoType(), term.getSigType(), shapes)
    missing = sorted(set(layout_pins) - set(abstract_pins))
    extra = sorted(set(abstract_pins) - set(layout_pins))
    check(not missing and not extra, f"{len(abstract_pins)} pins for {len(layout_pins)} ports"
          + (f" ({len(missing)} ports without a pin, such as {missing[0]})" if missing else "")
          + (f" ({len(extra)} pins without a port, such as {extra[0]})" if extra else ""))
    moved = [name for name in sorted(set(layout_pins) & set(abstract_pins))
             if layout_pins[name] != abstract_pins[name]]
    example = ""
    if moved:
        _, _, shapes = abstract_pins[moved[0]]
        example = f", such as {moved[0]} at {shapes[0][0]} {where(shapes[0][1])}"
    check(not moved, "every pin has the direction, use, layer and shapes of its port in the final DEF"
          + (f" ({len(moved)} differ{example})" if moved else ""))

    # Pins on their edges
    off_edge = []
    for name, (_, signal, shapes) in sorted(abstract_pins.items()):
        edge, layers = next((edge, layers) for pattern, edge, layers in PIN_RULES if pattern.search(name))
        for layer, box in shapes:
            inside = outline[0] <= box[0] and outline[1] <= box[1] and box[2] <= outline[2] and box[3] <= outline[3]
            touches = {"west": box[0] == outline[0], "east": box[2] == outline[2],
                       "south": box[1] == outline[1], None: True}[edge]
            if layer not in layers or not inside or not touches:
                off_edge.append(f"{name} on {layer} at {where(box)}, wanted on the {edge or 'top'} side on "
                                f"{' or '.join(sorted(layers))}")
    check(not off_edge, "every pin lies on its own edge and layer"
          + (f" ({len(off_edge)} do not, such as {off_edge[0]})" if off_edge else ""))

    # Reserved tracks, from the track grid of the final layout
    say(f"Reserved {RESERVED_LAYER} tracks")
    layer = tech.findLayer(RESERVED_LAYER)
    grid = block.findTrackGrid(layer)
    check(grid is not None, f"{RESERVED_LAYER} has a track grid in the final DEF")
    if grid is None:
        return
    vertical = layer.getDirection() == "VERTICAL"
    tracks = [t - (shift_x if vertical else shift_y) for t in (grid.getGridX() if vertical else grid.getGridY())]
    span = outline[2] if vertical else outline[3]
    half = layer.getWidth() // 2
    reach = half + layer.getSpacing()
    reserved = [t for index, t in enumerate(tracks) if index % RESERVED_EVERY == 0 and 0 <= t - half and t + half <= span]
    check(len(reserved) > 0, f"{len(reserved)} of {len(tracks)} {RESERVED_LAYER} tracks reserved")
    obstructions = {}
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            obstructions.setdefault(box.getTechLayer().getName(), []).append(box_tuple(box))
    pin_shapes = {}
    for name, (_, signal, shapes) in abstract_pins.items():
        for pin_layer, box in shapes:
            pin_shapes.setdefault(pin_layer, []).append(box)
    covered = []
    for kind, boxes in (("obstruction", obstructions.get(RESERVED_LAYER, [])), ("pin", pin_shapes.get(RESERVED_LAYER, []))):
        for box in boxes:
            start, end = (box[0], box[2]) if vertical else (box[1], box[3])
            index = bisect.bisect_left(reserved, start - reach + 1)
            if index < len(reserved) and reserved[index] < end + reach:
                covered.append(f"{kind} {where(box)} on the track at {um(reserved[index])} um")
    check(not covered, f"no obstruction or pin on a reserved track or within {um(layer.getSpacing())} um of it"
          + (f" ({len(covered)} found, such as the {covered[0]})" if covered else ""))

    # Obstructions: signal layers everywhere but at the pins and the
    # reserved tracks, the grid layer wherever the grid lies
    say("Obstructions")
    gaps = [(t - reach, 0, t + reach, outline[3]) if vertical else (0, t - reach, outline[2], t + reach)
            for t in reserved]
    for name in SIGNAL_LAYERS:
        spacing = tech.findLayer(name).getSpacing()
        openings = [(x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing)
                    for _, signal, shapes in layout_pins.values() if signal not in SUPPLY
                    for pin_layer, (x1, y1, x2, y2) in shapes if pin_layer == name]
        if name == RESERVED_LAYER:
            openings += gaps
        area, box = open_area([outline], obstructions.get(name, []) + openings)
        check(area == 0, f"{name} obstructed over the block outside the pins and reserved tracks"
              + (f" ({area / dbu / dbu:.3f} um2 open, such as {where(box)})" if area else ""))

    for name in GRID_LAYERS:
        grid_shapes = []
        for net in block.getNets():
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not box.isVia() and box.getTechLayer().getName() == name:
                        grid_shapes.append((box.xMin() - shift_x, box.yMin() - shift_y,
                                            box.xMax() - shift_x, box.yMax() - shift_y))
        check(len(grid_shapes) > 0, f"{len(grid_shapes)} {name} grid shapes in the final DEF")
        supply_pins = [box for _, signal, shapes in abstract_pins.values() if signal in SUPPLY
                       for pin_layer, box in shapes if pin_layer == name]
        area, box = open_area(grid_shapes, obstructions.get(name, []) + supply_pins)
        check(area == 0, f"every {name} grid shape lies under a supply pin or an obstruction"
              + (f" ({area / dbu / dbu:.3f} um2 open, such as {where(box)})" if area else ""))


def selftest(work):
    import lef_abstract

    cases = os.path.join(ROOT, "tests", "cases")
    layout = os.path.join(cases, "lef_views.def")
    os.makedirs(work, exist_ok=True)
    clean = os.path.join(work, "lef_views.lef")

    # Write the abstract of the small layout, which must pass
    say(f"Self-test: abstract of {layout}")
    lef_abstract.write_abstract(lef_abstract.load(layout, [TECH_LEF]), clean)
    run(clean, layout)
    if failures:
        say(f"LEF CHECK SELF-TEST FAIL (the clean abstract failed: {failures})")
        sys.exit(1)

    # Check a copy with a pin off its edge, a pin moved along its edge, a
    # reserved track covered, a hole in M3, an M8 strap left out and an M9
    # grid shape beside the pins left out
    faulty = os.path.join(cases, "lef_faults.lef")
    say(f"Self-test: {faulty}")
    run(faulty, layout)
    expected = ["has the direction, use, layer and shapes", "lies on its own edge", "on a reserved track",
                "M3 obstructed", "every M8 grid shape", "every M9 grid shape"]
    missed = [text for text in expected if not any(text in failure for failure in failures)]
    unexpected = [failure for failure in failures if not any(text in failure for text in expected)]
    say(f"Self-test: the faulty abstract failed {len(failures)} checks")
    if missed or unexpected:
        say(f"LEF CHECK SELF-TEST FAIL (not caught: {missed}, unexpected: {unexpected})")
        sys.exit(1)
    say("LEF CHECK SELF-TEST PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", help="LEF abstract")
    parser.add_argument("--def", dest="def_file", help="final DEF")
    parser.add_argument("--selftest", action="store_true",
                        help="pass on the abstract of a small layout and fail on a faulty copy")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "views", "selftest"))
    arguments = parser.parse_args()

    if arguments.selftest:
        selftest(arguments.work)
        sys.exit(0)
    if not arguments.lef or not arguments.def_file:
        parser.error("--lef and --def are needed")
    run(arguments.lef, arguments.def_file)
    if failures:
        say(f"LEF CHECK FAIL ({len(failures)} failed)")
        sys.exit(1)
    say("LEF CHECK PASS")


main()
