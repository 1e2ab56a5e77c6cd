# Routed layout check

import argparse
import os
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
]
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}

failures = []


def check(condition, text):
    print(("PASS " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


def shapes_of(wire):
    # Yields the layer and corners of every wire segment, via cut and via pad
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x = path_shape.point.getX()
                y = path_shape.point.getY()
                for box in via.getBoxes():
                    yield (box.getTechLayer().getName(),
                           (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            else:
                yield (shape.getTechLayer().getName(),
                       (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reserved-phase", type=int, default=0,
                        help="index modulo 3 of the reserved M7 tracks")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    for lef in LEF_FILES:
        odb.read_lef(db, os.path.join(PLATFORM, lef))
    odb.read_def(db.getTech(), arguments.def_file)
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer("M7")
    die = block.getDieArea()
    half = layer.getWidth() // 2
    spacing = layer.getSpacing()
    tracks = block.findTrackGrid(layer).getGridX()
    reserved = [x for index, x in enumerate(tracks)
                if index % 3 == arguments.reserved_phase and die.xMin() <= x - half and x + half <= die.xMax()]
    print(f"Routed check of {os.path.basename(arguments.def_file)}: {len(reserved)} reserved M7 tracks")

    # Walk every signal and clock wire once
    on_reserved = []
    above = []
    outside = 0
    nets = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        nets += 1
        for layer_name, box in shapes_of(wire):
            if layer_name.startswith("M") and layer_name not in SIGNAL_LAYERS:
                above.append(net.getName())
            x_min, y_min, x_max, y_max = box
            if not (die.xMin() <= x_min and x_max <= die.xMax() and die.yMin() <= y_min and y_max <= die.yMax()):
                outside += 1
            if layer_name != "M7":
                continue
            for x in reserved:
                if x_min < x + half + spacing and x - half - spacing < x_max:
                    on_reserved.append(net.getName())
                    break
    print(f"Routed check: {nets} routed signal and clock nets")
    check(not on_reserved, f"no signal shape on or next to a reserved M7 track "
                           f"({len(on_reserved)} found{': ' + ', '.join(sorted(set(on_reserved))[:5]) if on_reserved else ''})")
    check(not above, f"no signal shape above M7 ({len(above)} found)")
    check(outside == 0, f"every signal shape inside the die ({outside} outside)")

    if failures:
        print(f"ROUTED CHECK FAILED: {len(failures)} of the checks above")
        sys.exit(1)
    print("ROUTED CHECK PASSED")


main()
