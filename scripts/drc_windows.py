#!/usr/bin/env python3
# DRC window coverage

import argparse
import glob
import json
import multiprocessing
import os
import sys
import tempfile

import klayout.db as db

DIE_WINDOWS = 252
COLUMNS, ROWS = 14, 18
JOBS = int(os.environ.get("DRC_WINDOW_JOBS", "4"))


def window_centre(path):
    # The middle of the small shapes' spread, trimmed by 1% at each end. A
    # window holds every shape that touches it, so long wires reach out of it
    # and a median leans inwards at the die's edge.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    micron = int(round(1.0 / layout.dbu))
    xs = []
    ys = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = False
        for polygon in region.with_bbox_width(0, micron, False).with_bbox_height(0, micron, False).each():
            centre = polygon.bbox().center()
            xs.append(centre.x)
            ys.append(centre.y)
    if len(xs) < 100:
        raise ValueError(f"{path} holds {len(xs)} small shapes, too few to place it")
    xs.sort()
    ys.sort()
    trim = len(xs) // 100
    return ((xs[trim] + xs[-1 - trim]) / 2 * layout.dbu, (ys[trim] + ys[-1 - trim]) / 2 * layout.dbu)


def read_run(folder):
    # Windows and judged markers of one sign-off run of the DRC check
    windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not windows:
        raise ValueError(f"{folder} holds no DRC windows")
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        raise ValueError(f"{folder} has no report.json")
    check = json.load(open(report))["checks"].get("drc")
    if check is None:
        raise ValueError(f"{report} has no DRC check")
    failed = [item["name"] for item in check["items"] if item["status"] != "pass"]
    with multiprocessing.Pool(JOBS) as pool:
        centres = pool.map(window_centre, windows)
    return centres, check["status"], failed


def distinct(centres, reach=3.0):
    # Window centres that lie within reach of each other are one window
    found = []
    for x, y in centres:
        if not any(abs(x - fx) < reach and abs(y - fy) < reach for fx, fy in found):
            found.append((x, y))
    return found


def main():
    parser = argparse.ArgumentParser(description="Count the die's DRC windows that sign-off runs have checked.")
    parser.add_argument("runs", nargs="*", help="output folders of sign-off runs of the DRC check")
    parser.add_argument("--selftest", action="store_true", help="see the count fail on an empty run folder")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um, to name the unchecked windows on the deck's 14 x 18 grid")
    arguments = parser.parse_args()

    if arguments.selftest:
        with tempfile.TemporaryDirectory() as folder:
            try:
                read_run(folder)
            except ValueError as error:
                print(f"selftest: an empty folder fails ({error})")
                print("SELFTEST PASS")
                return 0
        print("SELFTEST FAIL: an empty folder was counted")
        return 1

    if not arguments.runs:
        parser.error("name at least one run folder")
    every = []
    status = 0
    for folder in arguments.runs:
        try:
            centres, verdict, failed = read_run(folder)
        except ValueError as error:
            print(f"FAIL {error}")
            status = 1
            continue
        every.extend(centres)
        print(f"{os.path.basename(folder.rstrip('/'))}: {len(centres)} windows, DRC {verdict}"
              + (f", failed {', '.join(failed)}" if failed else ""))
        if verdict != "pass":
            status = 1
    union = distinct(every)
    print(f"windows checked at least once: {len(union)} of {DIE_WINDOWS} ({100.0 * len(union) / DIE_WINDOWS:.1f}%)")

    # Name the unchecked windows by column and row, counted from the die's
    # lower left corner, since the deck's 10 um windows are centred on that
    # grid
    if every and arguments.die:
        width, height = arguments.die
        tiles = {(int(x // (width / COLUMNS)), int(y // (height / ROWS))) for x, y in every}
        unchecked = [(column, row) for row in range(ROWS) for column in range(COLUMNS) if (column, row) not in tiles]
        print(f"windows by grid: {len(tiles)} of {COLUMNS * ROWS} checked")
        if unchecked:
            print("unchecked (column, row): " + " ".join(f"({column},{row})" for column, row in unchecked))
    return status


if __name__ == "__main__":
    sys.exit(main())
