# Static drop maps

import argparse
import json
import os
import re
import sys
import tomllib

import numpy

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as pyplot
from matplotlib.patches import Rectangle

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACRO = "fakeregfile_128x64"
BIN_UM = 2.0


def say(text):
    print(text, flush=True)


def read_layout(def_file, macro_lef):
    # Die and macro outlines, read from the DEF's header and components
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(macro_lef).read())
    if not size:
        raise ValueError(f"{macro_lef} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    units = die = None
    macros = []
    statement = ""
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += line
                if ";" not in line:
                    continue
                match = re.search(r"-\s+(\S+)\s+" + MACRO + r"\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement, re.S)
                if match:
                    x, y = float(match.group(2)) / units, float(match.group(3)) / units
                    turned = match.group(4) in ("E", "W", "FE", "FW")
                    macros.append((match.group(1), x, y) + ((height, width) if turned else (width, height)))
                statement = ""
    if units is None or die is None:
        raise ValueError(f"{def_file} gives no units or die area")
    return [value / units for value in die], macros


def read_voltages(path):
    names = []
    points = []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header[:1] != ["Instance"] or "Voltage" not in header:
            raise ValueError(f"{path} is not a voltage table")
        x_column = header.index("X location")
        y_column = header.index("Y location")
        v_column = header.index("Voltage")
        for line in handle:
            fields = line.rstrip("\n").split(",")
            names.append(fields[0])
            points.append((float(fields[x_column]), float(fields[y_column]), float(fields[v_column])))
    if not points:
        raise ValueError(f"{path} holds no voltages")
    return names, numpy.array(points)


def run_feed_counts(run):
    # Feed points of each rail that the run's report states, if it does
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        return {}
    return {net: int(count) for net, count in re.findall(r"(VDD|VSS) at the (\d+) points", open(path).read())}


def pads_of(net, die, package):
    # Bump pads of the rail that meet the die
    x1, y1, x2, y2 = die
    pitch = package["bump_pitch_um"]
    half = package["pad_um"] / 2
    pads = []
    row = 0
    y = y1 + package["first_bump_um"][1]
    while y - half < y2:
        if package["row_nets"][row % len(package["row_nets"])] == net:
            x = x1 + package["first_bump_um"][0]
            while x - half < x2:
                pads.append((x, y))
                x += pitch
        y += pitch
        row += 1
    return pads, half


def draw(net, run_name, names, points, die, macros, package, sources, volts, limit_pct, out):
    x1, y1, x2, y2 = die
    drop = (volts - points[:, 2]) if net == "VDD" else points[:, 2]
    drop_mv = drop * 1000.0
    worst = int(numpy.argmax(drop_mv))
    worst_mv = drop_mv[worst]
    worst_pct = 100.0 * drop[worst] / volts
    say(f"{net}: {len(points)} points, worst {worst_mv:.1f} mV ({worst_pct:.2f}%) at {names[worst]} "
        f"({points[worst, 0]:.1f}, {points[worst, 1]:.1f}) um, mean {drop_mv.mean():.1f} mV")

    # Take the largest drop in each bin of the die
    columns = int(numpy.ceil((x2 - x1) / BIN_UM))
    rows = int(numpy.ceil((y2 - y1) / BIN_UM))
    grid = numpy.full((rows, columns), -numpy.inf)
    ix = numpy.clip(((points[:, 0] - x1) / BIN_UM).astype(int), 0, columns - 1)
    iy = numpy.clip(((points[:, 1] - y1) / BIN_UM).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (iy, ix), drop_mv)

    # Spread each macro's figure over its footprint, as the solver spreads its power
    by_name = dict(zip(names, drop_mv))
    for name, mx, my, mw, mh in macros:
        if name in by_name:
            rows_in = slice(int((my - y1) / BIN_UM), int(numpy.ceil((my + mh - y1) / BIN_UM)))
            columns_in = slice(int((mx - x1) / BIN_UM), int(numpy.ceil((mx + mw - x1) / BIN_UM)))
            grid[rows_in, columns_in] = numpy.maximum(grid[rows_in, columns_in], by_name[name])
    grid[numpy.isinf(grid)] = numpy.nan

    # Scale the colours to the worst drop or the limit, whichever is higher
    limit_mv = limit_pct / 100.0 * volts * 1000.0
    figure, axes = pyplot.subplots(figsize=(4.6, 6.0), dpi=100)
    colors = matplotlib.colormaps["viridis"].with_extremes(bad="lightgrey")
    image = axes.imshow(grid, origin="lower", extent=(x1, x2, y1, y2), cmap=colors,
                        vmin=0.0, vmax=max(worst_mv, limit_mv), interpolation="nearest")
    bar = figure.colorbar(image, ax=axes, fraction=0.05, pad=0.03)
    bar.set_label("static drop (mV)")
    bar.ax.axhline(limit_mv, color="red", linewidth=1.5)
    bar.ax.text(1.6, limit_mv, f"limit\n{limit_mv:.1f}", color="red", fontsize=6, va="center",
                transform=bar.ax.get_yaxis_transform())

    # Mark the macros, the rail's bump pads and feed points, and the worst point
    for index, (_, mx, my, mw, mh) in enumerate(macros):
        axes.add_patch(Rectangle((mx, my), mw, mh, fill=False, edgecolor="white", linewidth=0.8,
                                 label="SRAM macro" if index == 0 else None))
    pads, half = pads_of(net, die, package)
    for index, (px, py) in enumerate(pads):
        axes.add_patch(Rectangle((px - half, py - half), 2 * half, 2 * half, fill=False, edgecolor="orange",
                                 linewidth=1.2, linestyle="--", label=f"{net} bump pad" if index == 0 else None))
    if sources:
        feeds = numpy.array([(x, y) for _, x, y in sources])
        axes.plot(feeds[:, 0], feeds[:, 1], ".", color="orange", markersize=2, label="feed point")
    axes.plot(points[worst, 0], points[worst, 1], "*", color="red", markersize=11, markeredgecolor="white",
              label=f"worst, {worst_mv:.1f} mV")

    axes.set_xlim(x1, x2)
    axes.set_ylim(y1, y2)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{net} static drop, run {run_name}\nworst {worst_mv:.1f} mV ({worst_pct:.2f}% of {volts:g} V), "
                   f"limit {limit_pct:g}%", fontsize=9)
    axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.1), ncol=2, fontsize=7, facecolor="silver")
    axes.tick_params(labelsize=7)
    figure.tight_layout()
    figure.savefig(out, metadata={"Software": None})
    pyplot.close(figure)
    say(f"Wrote {out} ({os.path.getsize(out)} bytes)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of a whole sign-off run, holding ir/")
    parser.add_argument("--name", required=True, help="name of the run, for the captions")
    parser.add_argument("--def", dest="def_file", required=True, help="the run's final DEF")
    parser.add_argument("--out", required=True, help="folder for ir_vdd.png and ir_vss.png")
    parser.add_argument("--package", default=os.path.join(ROOT, "flow", "package.json"))
    parser.add_argument("--power", default=os.path.join(ROOT, "signoff", "komatiite_mrg.power.toml"))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "komatiite_mrg.limits.toml"))
    parser.add_argument("--volts", type=float, default=0.63, help="supply at the corner of the drop analysis")
    arguments = parser.parse_args()

    try:
        die, macros = read_layout(arguments.def_file, os.path.join(PLATFORM, "lef", MACRO + ".lef"))
        package = json.load(open(arguments.package))
        sources = tomllib.load(open(arguments.power, "rb"))["power"]["sources"]
        limit_pct = tomllib.load(open(arguments.limits, "rb"))["limits"]["ir_drop_pct"]
        say(f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(macros)} macros, limit {limit_pct}%")
        if not macros:
            raise ValueError(f"no {MACRO} in {arguments.def_file}")

        # Draw the feed points only as the run used them
        counts = run_feed_counts(arguments.run)
        for net in ("VDD", "VSS"):
            listed = len(sources.get(net, []))
            if net not in counts:
                say(f"NOTE the run's report does not state the {net} feed points, so the {listed} of "
                    f"{arguments.power} are drawn unconfirmed")
            elif counts[net] != listed:
                raise ValueError(f"the run fed {net} at {counts[net]} points and {arguments.power} lists {listed}; "
                                 "give the power sources of the run with --power")
        os.makedirs(arguments.out, exist_ok=True)
        for net in ("VDD", "VSS"):
            names, points = read_voltages(os.path.join(arguments.run, "ir", f"{net}.voltage.csv"))
            draw(net, arguments.name, names, points, die, macros, package, sources.get(net, []),
                 arguments.volts, limit_pct, os.path.join(arguments.out, f"ir_{net.lower()}.png"))
    except (OSError, ValueError, KeyError, IndexError) as error:
        say(f"IR MAPS FAIL ({error})")
        sys.exit(1)
    say("IR MAPS DONE")


main()
