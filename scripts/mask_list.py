#!/usr/bin/env python3
# Mask list of a metal revision

import argparse
import collections
import csv
import os
import re
import shutil
import struct
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "komatiite_mrg")
DEFAULT_BASE = os.path.join(RESULTS, "base", "6_final.gds")
DEFAULT_FINAL = os.path.join(RESULTS, "patch", "6_final.gds")
DEFAULT_ALLOWED = "M1,M2,M3,M4,V1,V2,V3"
COLUMNS = ["layer", "datatype", "name", "base_shapes", "final_shapes", "xor_polygons", "xor_area_um2",
           "text_changes", "state", "allowed", "verdict"]


class MaskError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Layer names: the platform's layer properties name every layer the cells
# use, and its LEF/DEF layer map adds the die area that the flow writes
def read_layer_names(platform):
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    for path in (properties, technology):
        if not os.path.exists(path):
            raise MaskError(f"{path}: missing")
    names = {}
    for entry in ElementTree.parse(properties).iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)@", source)
        if not match:
            continue
        text = (entry.findtext("name") or "").strip()
        text = re.sub(r"^\d+\s*/\s*\d+\s+", "", text)
        if text:
            names[(int(match.group(1)), int(match.group(2)))] = text
    for mapping in ElementTree.parse(technology).iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", mapping.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise MaskError(f"no layer names in {properties} or {technology}")
    return names


def base_name(name):
    return re.split(r"[ .]", name, maxsplit=1)[0] if name else ""


def resolve_allowed(text, names):
    allowed = [word.strip() for word in text.split(",") if word.strip()]
    known = {base_name(name) for name in names.values()}
    unknown = [word for word in allowed if word not in known]
    if not allowed or unknown:
        raise MaskError(f"--allowed names {', '.join(unknown) or 'nothing'}, which the layer map does not hold")
    return set(allowed)


# GDS header dates: the modification and access times of the BGNLIB record
def header_dates(path):
    with open(path, "rb") as handle:
        head = handle.read(64)
    offset = 0
    while offset + 4 <= len(head):
        length, record = struct.unpack(">HH", head[offset:offset + 4])
        if record == 0x0102 and length == 28:
            return struct.unpack(">12H", head[offset + 4:offset + 28])
        if length < 4:
            break
        offset += length
    raise MaskError(f"{path}: no BGNLIB record at the start")


def read_layout(path):
    if not os.path.exists(path):
        raise MaskError(f"{path}: missing")
    started = time.time()
    layout = db.Layout()
    layout.read(path)
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        raise MaskError(f"{path}: {len(tops)} top cells, one wanted")
    say(f"masks: read {path} in {time.time() - started:.1f} s, top cell {layout.cell(tops[0]).name}, "
        f"{layout.cells()} cells")
    return layout


# Flat shape count of every layer, from the number of placements of each
# cell under the top
def flat_counts(layout):
    placements = collections.Counter({layout.top_cell().cell_index(): 1})
    for index in layout.each_cell_top_down():
        times = placements[index]
        if not times:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += times * instance.size()
    counts = collections.Counter()
    for index, times in placements.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layer] += cell.shapes(layer).size() * times
    return counts


def has_texts(layout, layer):
    return any(next(iter(cell.shapes(layer).each(db.Shapes.STexts)), None) is not None
               for cell in layout.each_cell())


def flat_texts(layout, layer):
    found = collections.Counter()
    if layer is None or not has_texts(layout, layer):
        return found
    for text in db.Texts(layout.top_cell().begin_shapes_rec(layer)).each():
        found[(text.string, text.x, text.y)] += 1
    return found


class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.region = db.Region()

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.region.insert(obj)


# XOR of one layer over the whole die, tile by tile. Each tile's result is
# clipped to the tile and merged again at the end, so a polygon across a
# tile border counts once.
def xor_layer(base, final, base_layer, final_layer, tile_um, threads):
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.input("base", base.top_cell().begin_shapes_rec(base_layer))
    processor.input("final", final.top_cell().begin_shapes_rec(final_layer))
    difference = Difference()
    processor.output("difference", difference)
    processor.queue("_output(difference, base ^ final, true)")
    processor.execute("mask XOR")
    difference.region.merge()
    return difference.region.count(), difference.region.area() * base.dbu * base.dbu


def compare(base, final, names, allowed, tile_um, threads):
    if abs(base.dbu - final.dbu) > 1e-12:
        raise MaskError(f"database units differ: {base.dbu} and {final.dbu} um")
    base_layers = {(info.layer, info.datatype): index for index in base.layer_indexes()
                   for info in [base.get_info(index)]}
    final_layers = {(info.layer, info.datatype): index for index in final.layer_indexes()
                    for info in [final.get_info(index)]}
    base_counts = flat_counts(base)
    final_counts = flat_counts(final)

    rows = []
    say(f"  {'layer':>7}  {'name':18} {'base':>9} {'final':>9} {'XOR':>6} {'texts':>6}  state")
    for key in sorted(set(base_layers) | set(final_layers)):
        started = time.time()
        base_layer = base_layers.get(key)
        final_layer = final_layers.get(key)
        if base_layer is None:
            base_layer = base_layers[key] = base.layer(*key)
        if final_layer is None:
            final_layer = final_layers[key] = final.layer(*key)
        polygons, area = xor_layer(base, final, base_layer, final_layer, tile_um, threads)
        base_texts = flat_texts(base, base_layer)
        final_texts = flat_texts(final, final_layer)
        text_changes = sum(((base_texts - final_texts) + (final_texts - base_texts)).values())
        name = names.get(key, "")
        changed = polygons > 0 or text_changes > 0
        permitted = base_name(name) in allowed
        row = {"layer": key[0], "datatype": key[1], "name": name,
               "base_shapes": base_counts[base_layer], "final_shapes": final_counts[final_layer],
               "xor_polygons": polygons, "xor_area_um2": f"{area:.6f}", "text_changes": text_changes,
               "state": "changed" if changed else "equal", "allowed": "yes" if permitted else "no",
               "verdict": "fail" if changed and not permitted else "pass"}
        rows.append(row)
        say(f"  {key[0]:>4}/{key[1]:<3} {name or '(unnamed)':18} {row['base_shapes']:9d} {row['final_shapes']:9d} "
            f"{polygons:6d} {text_changes:6d}  {row['state']}"
            + (" (allowed)" if changed and permitted else "") + (" FAIL" if row["verdict"] == "fail" else "")
            + f"  {time.time() - started:.1f} s")
    return rows


def label(row):
    return f"{row['layer']}/{row['datatype']} {row['name'] or '(unnamed)'}"


def write_csv(rows, path, note):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    partial = path + ".partial"
    with open(partial, "w", newline="") as handle:
        handle.write(note + "\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    os.replace(partial, path)
    say(f"masks: wrote {path}")


def shown(path):
    absolute = os.path.abspath(path)
    return os.path.relpath(absolute, ROOT) if absolute.startswith(ROOT + os.sep) else path


# Compare two files and judge every layer; returns the rows and the
# offending layers
def run(base_path, final_path, names, allowed, tile_um, threads, base=None):
    for path in (base_path, final_path):
        if not os.path.exists(path):
            raise MaskError(f"{path}: missing")
    if os.path.samefile(base_path, final_path):
        raise MaskError(f"{base_path} is given as both files, so nothing would be compared")
    started = time.time()
    if base is None:
        base = read_layout(base_path)
    final = read_layout(final_path)
    if base.top_cell().name != final.top_cell().name:
        say(f"masks: note that the top cells are named {base.top_cell().name} and {final.top_cell().name}")
    say(f"masks: XOR of every layer in {tile_um:g} um tiles on {threads} threads")
    rows = compare(base, final, names, allowed, tile_um, threads)
    changed = [row for row in rows if row["state"] == "changed"]
    offending = [row for row in rows if row["verdict"] == "fail"]
    say(f"masks: {len(rows)} layers, {len(changed)} changed"
        + (f" ({', '.join(label(row) for row in changed)})" if changed else "")
        + f", in {time.time() - started:.0f} s")
    return rows, offending


# Self-test layout where the routed one is missing: every cell of the kit's
# LVT library in a row, with a few M3 and M5 wires and labels above them
def draw_layout(path):
    library = os.path.join(PLATFORM, "gds", "asap7sc7p5t_28_L_220121a.gds")
    if not os.path.exists(library):
        raise MaskError(f"{library}: missing")
    layout = db.Layout()
    layout.read(library)
    cells = [layout.cell(index) for index in layout.each_top_cell()]
    top = layout.create_cell("selftest_top")
    x = 0
    for cell in sorted(cells, key=lambda cell: cell.name):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x - cell.bbox().left, 0)))
        x += cell.bbox().width()
    micron = int(round(1 / layout.dbu))
    for row in range(4):
        y = row * micron // 4
        top.shapes(layout.layer(30, 0)).insert(db.Box(0, y, x, y + micron // 40))
        top.shapes(layout.layer(50, 0)).insert(db.Box(row * 3 * micron, -micron, row * 3 * micron + micron // 20,
                                                      2 * micron))
    for layer in ((40, 2), (50, 2)):
        top.shapes(layout.layer(*layer)).insert(db.Text(f"selftest_{layer[0]}", db.Trans(micron, micron)))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


def named_layer(names, wanted):
    for key, name in names.items():
        if name == wanted:
            return key
    raise MaskError(f"the layer map names no layer '{wanted}'")


# Move one shape of a layer: the largest in the top cell, or the first in the
# cell with the fewest placements
def move_shape(layout, key, in_cell, distance_um):
    layer = layout.find_layer(*key)
    if layer is None:
        raise MaskError(f"no layer {key[0]}/{key[1]} to move a shape on")
    if in_cell:
        placements = collections.Counter()
        for instance in layout.top_cell().each_inst():
            placements[instance.cell_index] += instance.size()
        holders = [index for index in placements if not layout.cell(index).shapes(layer).is_empty()]
        if not holders:
            raise MaskError(f"no placed cell holds layer {key[0]}/{key[1]}")
        cell = layout.cell(min(holders, key=lambda index: (placements[index], layout.cell(index).name)))
        shape = next(iter(cell.shapes(layer).each()))
    else:
        cell = layout.top_cell()
        shape = max(cell.shapes(layer).each(), key=lambda shape: shape.bbox().area(), default=None)
        if shape is None:
            raise MaskError(f"the top cell holds no shape on {key[0]}/{key[1]}")
    before = shape.dbbox()
    shape.transform(db.Trans(int(round(distance_um / layout.dbu)), int(round(distance_um / layout.dbu))))
    return f"{cell.name} {key[0]}/{key[1]} {before} by {distance_um} um"


def date(fields):
    return "{:04d}-{:02d}-{:02d} {:02d}:{:02d}:{:02d}".format(*fields[:6])


def copy_with_dates(source, path):
    # Copy the file byte for byte and write other dates into its BGNLIB record
    shutil.copyfile(source, path)
    old = header_dates(source)
    new = (2001, 2, 3, 4, 5, 6) * 2 if old[:6] != (2001, 2, 3, 4, 5, 6) else (2002, 3, 4, 5, 6, 7) * 2
    with open(path, "r+b") as handle:
        head = handle.read(64)
        offset = head.index(struct.pack(">HH", 28, 0x0102))
        handle.seek(offset + 4)
        handle.write(struct.pack(">12H", *new))
    return old, header_dates(path)


def selftest(source, work, names, allowed, tile_um, threads):
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    try:
        if not os.path.exists(source):
            say(f"self-test: {source} is missing, so the self-test draws its own layout of the kit's cells")
            source = os.path.join(work, "drawn.gds")
            draw_layout(source)
        metal3 = named_layer(names, "M3 drawing")
        metal5 = named_layer(names, "M5 drawing")
        label5 = named_layer(names, "M5 label")
        gate = named_layer(names, "Gate drawing")
        base = read_layout(source)
    except (MaskError, OSError, RuntimeError) as error:
        return [f"no self-test: {error}"]

    failures = []
    same = os.path.join(work, "dates.gds")
    try:
        old, new = copy_with_dates(source, same)
        say(f"self-test: {same} is a copy dated {date(new)}, the source {date(old)}")
    except (MaskError, OSError, ValueError) as error:
        return [f"no copy with other dates: {error}"]

    # Build each faulty copy from the source, one edit set at a time
    def edited(name, edits):
        path = os.path.join(work, name)
        layout = db.Layout()
        layout.read(source)
        for key, in_cell in edits:
            say(f"self-test: moved {move_shape(layout, key, in_cell, 1.0 if not in_cell else 0.1)}")
        layout.write(path)
        return path

    cases = [
        ("the same layout with other header dates", lambda: same, True, set()),
        ("one M3 shape of the top moved", lambda: edited("metal3.gds", [(metal3, False)]), True, {metal3}),
        ("one gate shape in a cell, one M5 shape and one M5 label of the top moved",
         lambda: edited("base_metal5.gds", [(gate, True), (metal5, False), (label5, False)]), False,
         {gate, metal5, label5}),
    ]
    for text, make, passes, expected in cases:
        say(f"self-test: {text}")
        try:
            rows, offending = run(source, make(), names, allowed, tile_um, threads, base=base)
        except (MaskError, OSError, RuntimeError) as error:
            failures.append(f"{text}: the comparison can't run ({error})")
            continue
        changed = {(row["layer"], row["datatype"]) for row in rows if row["state"] == "changed"}
        named = {(row["layer"], row["datatype"]) for row in offending}
        wanted_named = set() if passes else expected
        if (not offending) == passes and changed == expected and named == wanted_named:
            say(f"self-test: {text}: {'passes' if passes else 'fails'} as it must, changed "
                f"{', '.join(label(row) for row in rows if row['state'] == 'changed') or 'nothing'}")
        else:
            failures.append(f"{text}: {'fails' if offending else 'passes'} with "
                            f"{sorted(changed) or 'nothing'} changed and {sorted(named) or 'nothing'} named, "
                            f"expected {'pass' if passes else 'fail'} with {sorted(expected) or 'nothing'} changed")

    # Remove the copies, which are as large as the layout
    for name in ("dates.gds", "metal3.gds", "base_metal5.gds"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer and hold every layer "
                                                 "outside the metal revision's to the base layout.")
    parser.add_argument("--base", default=DEFAULT_BASE, help="GDS of the base layers' own layout")
    parser.add_argument("--final", default=DEFAULT_FINAL, help="GDS of the revised layout")
    parser.add_argument("--out", help="CSV to write the mask list to")
    parser.add_argument("--allowed", default=DEFAULT_ALLOWED,
                        help=f"layers that the revision may change, by the layer map's names (default {DEFAULT_ALLOWED})")
    parser.add_argument("--command", default="scripts/mask_list.py", help="command named in the CSV's first line")
    parser.add_argument("--tile-um", type=float, default=40.0)
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--platform", default=PLATFORM, help="the ASAP7 platform folder, for its layer map")
    parser.add_argument("--selftest", action="store_true",
                        help="compare edited copies of --base, each of which must give its verdict")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "masks", "selftest"))
    arguments = parser.parse_args()

    try:
        names = read_layer_names(arguments.platform)
        allowed = resolve_allowed(arguments.allowed, names)
    except (MaskError, OSError, ElementTree.ParseError) as error:
        say(f"FAIL the mask list can't run: {error}")
        say("MASK LIST FAIL")
        return 1
    say(f"masks: {len(names)} layers in the layer map, revision allowed on {', '.join(sorted(allowed))}")

    if arguments.selftest:
        failures = selftest(arguments.base, os.path.abspath(arguments.work), names, allowed,
                            arguments.tile_um, arguments.threads)
        for failure in failures:
            say(f"FAIL {failure}")
        say("MASK LIST SELF-TEST " + ("FAIL" if failures else "PASS"))
        return 1 if failures else 0

    try:
        rows, offending = run(arguments.base, arguments.final, names, allowed, arguments.tile_um, arguments.threads)
        if arguments.out:
            write_csv(rows, arguments.out, f"# Generated by {arguments.command} from {shown(arguments.base)} "
                                           f"and {shown(arguments.final)}; do not edit")
    except (MaskError, OSError, RuntimeError) as error:
        say(f"FAIL the mask list can't run: {error}")
        say("MASK LIST FAIL")
        return 1
    if offending:
        say(f"FAIL layers outside {', '.join(sorted(allowed))} changed: {', '.join(label(row) for row in offending)}")
    else:
        say(f"PASS no layer outside {', '.join(sorted(allowed))} changed")
    say("MASK LIST " + ("FAIL" if offending else "PASS"))
    return 1 if offending else 0


if __name__ == "__main__":
    sys.exit(main())
