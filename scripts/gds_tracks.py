# Reserved tracks in the GDS

import argparse
import sys

import klayout.db as kdb

LABEL_DATATYPES = {2}


def reserved_hits(layout, layer, tracks, die, half_width, spacing, every, dbu):
    # Shapes of every drawn datatype of the layer, flattened from the top
    # cell, that meet a window on a reserved track as wide as a wire and its
    # spacing on both sides
    top = layout.top_cells()[0]
    shapes = kdb.Region()
    datatypes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == layer and info.datatype not in LABEL_DATATYPES:
            datatypes.append(info.datatype)
            shapes.insert(top.begin_shapes_rec(index))
    print(f"INFO {top.name}: {shapes.count()} shapes on layer {layer} (datatypes {sorted(datatypes)}), "
          f"GDS unit {layout.dbu} um")

    first, step, count = tracks
    x1, y1, x2, y2 = die
    scale = dbu / layout.dbu
    reach = half_width + spacing
    windows = kdb.Region()
    reserved = 0
    for index in range(count):
        x = first + index * step
        if index % every or x - half_width < x1 or x + half_width > x2:
            continue
        reserved += 1
        windows.insert(kdb.Box(int((x - reach) * scale) + 1, int(y1 * scale), int((x + reach) * scale) - 1,
                               int(y2 * scale)))
    print(f"INFO {reserved} reserved tracks")
    hits = shapes & windows
    boxes = [polygon.bbox() for polygon in hits.each()]
    return reserved, [f"({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) to "
                      f"({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}) um" for box in boxes]


def faulty_layout(layer):
    # One wire on the first reserved track and one on the free track beside
    # it, in a GDS unit of 1 nm
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("faulty")
    index = layout.layer(layer, 0)
    top.shapes(index).insert(kdb.Box(208 - 16, 1000, 208 + 16, 5000))
    top.shapes(index).insert(kdb.Box(272 - 16, 1000, 272 + 16, 5000))
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--layer", type=int, required=True, help="GDS layer number of the reserved layer")
    parser.add_argument("--tracks", help="first track, step and count in database units")
    parser.add_argument("--die", help="die box x1,y1,x2,y2 in database units")
    parser.add_argument("--half-width", type=int, required=True)
    parser.add_argument("--spacing", type=int, required=True)
    parser.add_argument("--every", type=int, default=3)
    parser.add_argument("--dbu", type=float, default=0.001, help="microns per database unit of the DEF")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    if arguments.selftest:
        reserved, hits = reserved_hits(faulty_layout(arguments.layer), arguments.layer, (16, 64, 100),
                                       (0, 0, 6400, 6000), arguments.half_width, arguments.spacing,
                                       arguments.every, 0.001)
        print(f"INFO self-test: {len(hits)} hits on the faulty layout, such as {hits[:1]}")
        verdict = "PASS" if len(hits) == 1 and hits[0].startswith("(0.192,") else "FAIL"
        print(f"{verdict} the GDS check finds the one wire on a reserved track")
        sys.exit(0 if verdict == "PASS" else 1)

    layout = kdb.Layout()
    layout.read(arguments.gds)
    if len(layout.top_cells()) != 1:
        print(f"FAIL GDS read: {len(layout.top_cells())} top cells in {arguments.gds}")
        sys.exit(1)
    reserved, hits = reserved_hits(layout, arguments.layer, [int(value) for value in arguments.tracks.split(",")],
                                   [int(value) for value in arguments.die.split(",")], arguments.half_width,
                                   arguments.spacing, arguments.every, arguments.dbu)
    if reserved and not hits:
        print(f"PASS no GDS shape on layer {arguments.layer} on or beside a reserved track")
        sys.exit(0)
    print(f"FAIL no GDS shape on layer {arguments.layer} on or beside a reserved track "
          f"({len(hits)} found" + (f", such as {hits[0]})" if hits else ")"))
    for hit in hits[:5]:
        print(f"INFO   {hit}")
    sys.exit(1)


main()
