# Layout checks

import argparse
import json
import os
import re
import subprocess
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
]

UTILIZATION_START = 52.0
SLVT_LIMIT = 28.0
RESERVED_LAYER = "M7"
RESERVED_EVERY = 3
GDS_LAYER = {"M7": 70}
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

failures = []


def say(text):
    print(text, flush=True)


def check(condition, text):
    say(("PASS " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


def load(def_file):
    db = odb.dbDatabase.create()
    for lef in LEF_FILES:
        odb.read_lef(db, os.path.join(PLATFORM, lef))
    if odb.read_def(db.getTech(), def_file) is None or db.getChip() is None:
        raise RuntimeError(f"{def_file} was not read")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# Utilization: standard cells, taps and macros over the core, without fill
# and decaps
def check_utilization(block):
    say("Utilization")
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not re.match(r"^(FILLER|DECAP)", master.getName()):
            cells += area
    check(core_area > 0, f"core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um")
    if core_area > 0:
        utilization = 100.0 * (cells + macros) / core_area
        say(f"INFO utilization {utilization:.2f}% ({cells:.1f} um2 of cells and taps, {macros:.1f} um2 of "
            f"macros, over {core_area:.1f} um2), {utilization - UTILIZATION_START:+.2f} points from the "
            f"starting {UTILIZATION_START:.0f}%")


# Threshold share: SLVT instances over all standard-cell instances that carry
# logic, so that taps, fill and decaps do not dilute it
def check_thresholds(block):
    say("Threshold voltage")
    counts = {"L": 0, "R": 0, "SL": 0}
    other = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock() or PHYSICAL_ONLY.match(name):
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if match:
            counts[match.group(1)] += 1
        else:
            other.append(name)
    total = sum(counts.values()) + len(other)
    check(total > 0 and not other, f"{total} logic instances, each of a known threshold"
          + (f" ({len(other)} unknown, such as {other[0]})" if other else ""))
    if total:
        share = 100.0 * counts["SL"] / total
        say(f"INFO LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
        check(share <= SLVT_LIMIT, f"SLVT share {share:.2f}% of instances, at most {SLVT_LIMIT:.0f}%")


# Every shape of a layer: signal wires and their vias, supply wires and their
# vias, pins, and cell and macro geometry
def via_boxes(shape, via_xy):
    via = shape.getTechVia()
    if via is None:
        via = shape.getBlockVia() if hasattr(shape, "getBlockVia") else shape.getVia()
    if via is None:
        raise RuntimeError("a via without a definition")
    x, y = via_xy
    return [(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes()]


def point(value):
    if isinstance(value, (list, tuple)):
        return value[0], value[1]
    return value.getX(), value.getY()


def layer_shapes(block, layer_names):
    shapes = []
    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                piece = odb.dbWirePathShape()
                while paths.getNextShape(piece):
                    shape = piece.shape
                    if shape.isVia():
                        for layer, *box in via_boxes(shape, point(shape.getViaXY())):
                            if layer in layer_names:
                                shapes.append((layer, name, "signal via", *box))
                    elif shape.getTechLayer().getName() in layer_names:
                        shapes.append((shape.getTechLayer().getName(), name, "signal wire",
                                       shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    for layer, *rect in via_boxes(box, point(box.getViaXY())):
                        if layer in layer_names:
                            shapes.append((layer, name, "supply via", *rect))
                elif box.getTechLayer().getName() in layer_names:
                    shapes.append((box.getTechLayer().getName(), name, "supply wire",
                                   box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for fill in block.getFills():
        layer = fill.getTechLayer()
        if layer.getName() in layer_names:
            rect = fill.getRect()
            shapes.append((layer.getName(), "fill", "fill", rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in layer_names:
                    shapes.append((layer.getName(), term.getNet().getName() if term.getNet() else term.getName(),
                                   "pin", box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Cell geometry on these layers, placed by each instance's transform
    masters_with_shapes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters_with_shapes:
            found = any(box.getTechLayer() is not None and box.getTechLayer().getName() in layer_names
                        for box in master.getObstructions())
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    found = found or any(box.getTechLayer() is not None and box.getTechLayer().getName()
                                         in layer_names for box in mpin.getGeometry())
            masters_with_shapes[master.getName()] = found
        if not masters_with_shapes[master.getName()]:
            continue
        transform = inst.getTransform()
        local = [(box, "cell obstruction") for box in master.getObstructions()]
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                local += [(box, "cell pin") for box in mpin.getGeometry()]
        for box, kind in local:
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in layer_names:
                continue
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            transform.apply(rect)
            shapes.append((layer.getName(), inst.getName(), kind, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return shapes


# Reserved tracks: every third track of the layer's grid, from the first,
# over the whole die. A shape conflicts when it lies on a reserved wire or
# closer to it than the layer's spacing.
def check_reserved_tracks(block, shapes):
    say(f"Reserved {RESERVED_LAYER} tracks")
    layer = block.getDataBase().getTech().findLayer(RESERVED_LAYER)
    die = block.getDieArea()
    grid = block.findTrackGrid(layer)
    check(grid is not None, f"{RESERVED_LAYER} has a track grid in the layout")
    if grid is None:
        return
    vertical = layer.getDirection() == "VERTICAL"
    tracks = grid.getGridX() if vertical else grid.getGridY()
    low, high = (die.xMin(), die.xMax()) if vertical else (die.yMin(), die.yMax())
    half = layer.getWidth() // 2
    reach = half + layer.getSpacing()
    reserved = [t for index, t in enumerate(tracks) if index % RESERVED_EVERY == 0 and low <= t - half and t + half <= high]
    check(len(reserved) > 0, f"{len(reserved)} of {len(tracks)} {RESERVED_LAYER} tracks reserved")

    import bisect
    hits = {}
    examples = {}
    for layer_name, owner, kind, x1, y1, x2, y2 in shapes:
        if layer_name != RESERVED_LAYER:
            continue
        start, end = (x1, x2) if vertical else (y1, y2)
        index = bisect.bisect_left(reserved, start - reach + 1)
        if index < len(reserved) and reserved[index] < end + reach:
            hits[kind] = hits.get(kind, 0) + 1
            examples.setdefault(kind, f"{owner} at {microns(block, reserved[index]):.3f} um")
    counted = sum(1 for shape in shapes if shape[0] == RESERVED_LAYER)
    say(f"INFO {counted} {RESERVED_LAYER} shapes of the block checked")
    for kind in ("signal wire", "signal via", "supply wire", "supply via", "pin", "cell pin", "cell obstruction", "fill"):
        check(kind not in hits, f"no {kind} on or beside a reserved track"
              + (f" ({hits[kind]} found, such as {examples[kind]})" if kind in hits else ""))


# The same tracks in the GDS, which also holds what the DEF does not, such
# as fill. KLayout reads the GDS in a Python of its own.
def check_gds_tracks(block, gds, selftest=False):
    layer = block.getDataBase().getTech().findLayer(RESERVED_LAYER)
    grid = block.findTrackGrid(layer)
    die = block.getDieArea()
    if layer.getDirection() != "VERTICAL" or grid is None or grid.getNumGridPatternsX() != 1:
        check(False, f"GDS {RESERVED_LAYER} check needs one vertical track pattern")
        return
    first, count, step = grid.getGridPatternX(0)
    command = [os.environ.get("PYTHON_EXE", "python3"), os.path.join(ROOT, "scripts", "gds_tracks.py"),
               "--layer", str(GDS_LAYER[RESERVED_LAYER]), "--half-width", str(layer.getWidth() // 2),
               "--spacing", str(layer.getSpacing()), "--every", str(RESERVED_EVERY)]
    if selftest:
        command.append("--selftest")
        say(f"Reserved {RESERVED_LAYER} tracks in a faulty GDS")
    else:
        command += ["--gds", gds, "--tracks", f"{first},{step},{count}",
                    "--die", f"{die.xMin()},{die.yMin()},{die.xMax()},{die.yMax()}",
                    "--dbu", str(1.0 / block.getDbUnitsPerMicron())]
        say(f"Reserved {RESERVED_LAYER} tracks in {gds}")
    result = subprocess.run(command, capture_output=True, text=True)
    verdicts = []
    for line in result.stdout.splitlines():
        if line.startswith(("PASS ", "FAIL ")):
            verdicts.append(line)
            check(line.startswith("PASS "), line[5:])
        else:
            say(line)
    if result.returncode != 0 and not verdicts or result.returncode != 0 and all(v.startswith("PASS") for v in verdicts):
        check(False, f"GDS check ran: status {result.returncode}, {result.stderr.strip()[-200:]}")


# Bump pads: a square pad on every point of the package's array that meets the
# die, with rows of the package's nets in turn from the lowest
def check_bump_pads(block, shapes, package):
    say("Bump pads")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pitch = int(round(package["bump_pitch_um"] * dbu))
    first_x, first_y = (int(round(value * dbu)) for value in package["first_bump_um"])
    half = int(round(package["pad_um"] * dbu / 2))
    layer_name = package["pad_layer"]
    nets = package["row_nets"]
    spacing = block.getDataBase().getTech().findLayer(layer_name).getSpacing()

    pads = 0
    foreign = []
    unfed = []
    row = 0
    y = die.yMin() + first_y
    while y - half < die.yMax():
        net = nets[row % len(nets)]
        x = die.xMin() + first_x
        while x - half < die.xMax():
            pads += 1
            own = 0
            for shape_layer, owner, kind, x1, y1, x2, y2 in shapes:
                if shape_layer != layer_name:
                    continue
                if x1 < x + half + spacing and x2 > x - half - spacing and y1 < y + half + spacing and y2 > y - half - spacing:
                    if owner != net:
                        foreign.append(f"{owner} {kind} under the {net} pad at ({x / dbu:.1f}, {y / dbu:.1f}) um")
                    elif x1 < x + half and x2 > x - half and y1 < y + half and y2 > y - half:
                        own += 1
            centre_on_die = die.xMin() <= x <= die.xMax() and die.yMin() <= y <= die.yMax()
            say(f"INFO {net} pad at ({x / dbu:.1f}, {y / dbu:.1f}) um: {own} {layer_name} shapes of its net"
                + ("" if centre_on_die else ", centre off the die"))
            if centre_on_die and own == 0:
                unfed.append(f"{net} pad at ({x / dbu:.1f}, {y / dbu:.1f}) um")
            x += pitch
        y += pitch
        row += 1
    check(pads > 0, f"{pads} pads meet the die")
    check(not foreign, f"{layer_name} under every pad carries the pad's net only"
          + (f" ({len(foreign)} foreign shapes, such as {foreign[0]})" if foreign else ""))
    check(not unfed, "every pad whose centre lies on the die lands on its own net"
          + (f" ({len(unfed)} do not, such as the {unfed[0]})" if unfed else ""))


def run(def_file, package_file, gds=None):
    say(f"Reading {def_file}")
    try:
        block = load(def_file)
        package = json.load(open(package_file))
    except (RuntimeError, OSError, ValueError) as error:
        check(False, f"inputs read: {error}")
        return
    say(f"INFO {block.getName()}: {len(block.getInsts())} instances, die "
        f"{microns(block, block.getDieArea().dx()):.3f} x {microns(block, block.getDieArea().dy()):.3f} um")
    check_utilization(block)
    check_thresholds(block)
    shapes = layer_shapes(block, {RESERVED_LAYER, package["pad_layer"]})
    check_reserved_tracks(block, shapes)
    if gds:
        check_gds_tracks(block, gds)
    else:
        say(f"INFO no GDS given, so the {RESERVED_LAYER} tracks were checked in the DEF alone")
    check_bump_pads(block, shapes, package)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="routed DEF")
    parser.add_argument("--gds", help="the routed GDS, for the reserved tracks")
    parser.add_argument("--package", default=os.path.join(ROOT, "flow", "package.json"))
    parser.add_argument("--selftest", action="store_true",
                        help="run on a small layout with one fault of each kind, which must fail")
    arguments = parser.parse_args()

    if arguments.selftest:
        cases = os.path.join(ROOT, "tests", "cases")
        run(os.path.join(cases, "layout_faults.def"), arguments.package)
        gds_failures = len(failures)
        check_gds_tracks(load(os.path.join(cases, "layout_faults.def")), None, selftest=True)
        if len(failures) != gds_failures:
            say("LAYOUT CHECKS SELF-TEST FAIL (the GDS check missed its planted wire)")
            sys.exit(1)
        expected = ["SLVT share", "no signal wire on or beside", "no supply wire on or beside",
                    "carries the pad's net only", "lands on its own net"]
        missed = [text for text in expected if not any(text in failure for failure in failures)]
        clean = [failure for failure in failures if not any(text in failure for text in expected)]
        say(f"Self-test: the faulty layout failed {len(failures)} checks")
        if missed or clean:
            say(f"LAYOUT CHECKS SELF-TEST FAIL (not caught: {missed}, unexpected: {clean})")
            sys.exit(1)
        say("LAYOUT CHECKS SELF-TEST PASS")
        sys.exit(0)

    if not arguments.def_file:
        parser.error("--def is needed")
    run(arguments.def_file, arguments.package, arguments.gds)
    if failures:
        say(f"LAYOUT CHECKS FAIL ({len(failures)} failed)")
        sys.exit(1)
    say("LAYOUT CHECKS PASS")


main()
