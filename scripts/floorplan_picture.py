# Floorplan picture

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

import numpy

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as pyplot
from matplotlib.lines import Line2D
from matplotlib.patches import Patch, Rectangle

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACRO = "fakeregfile_128x64"
BIN_UM = 1.5
PIN_TICK_UM = 3.5
# Nets with more pins than this (clock roots, resets, scan enable) tell
# nothing about which unit a cell belongs to
NEIGHBOUR_NET_LIMIT = 40

# Drawn classes: legend label and colour
CLASSES = {
    "region": ("region inputs", "#4c72b0"),
    "staging": ("staging logic", "#64b5cd"),
    "reader": ("readers", "#8172b2"),
    "leaf": ("merge leaves", "#2f8f3a"),
    "middle": ("merge middle", "#9ccc3c"),
    "root": ("merge root", "#f0a020"),
    "list": ("list output", "#d0413e"),
    "sequencer": ("sequencer", "#e07bc0"),
    "regs": ("registers", "#8c5a3c"),
    "mbist": ("BIST", "#f2d64b"),
    "tap": ("TAP", "#1f1f7a"),
    "clock": ("clock tree, resets", "#202020"),
    "scan": ("scan buffers", "#8a8a8a"),
    "hold": ("hold buffers", "#c8c8c8"),
}
LOGIC_UNITS = [name for name in CLASSES if name not in ("clock", "scan", "hold")]

# Cell rules, first match wins: a unit, an own class drawn apart from the
# units, "inherit" for cells that synthesis named by number, "skip" for fill
CELL_RULES = [
    (r"spare_g\d+_[a-z0-9]+_\d+$", "spare"),
    (r"u_region_in_", "region"),
    (r"u_staging_", "staging"),
    (r"u_reader_", "reader"),
    (r"u_leaf_", "leaf"),
    (r"u_middle_", "middle"),
    (r"u_root_", "root"),
    (r"u_list_out_", "list"),
    (r"u_sequencer_", "sequencer"),
    (r"u_regs_", "regs"),
    (r"u_mbist_", "mbist"),
    (r"u_tap_", "tap"),
    (r"u_(core|reg)_rst_|u_reg_clk_mux_|clkbuf_", "clock"),
    (r"scan_en_true_buffer_|scan_en_inverter|scan_out_(gate|buffer)_", "scan"),
    (r"hold\d+$", "hold"),
    (r"_\d+_(_\d+)?$|rebuffer\d+$|remap\d+$|input\d+$|output\d+$|load_slew\d+$|clockgate__\d+$", "inherit"),
    (r"FILLER_|TAP_TAPCELL_|PHY_EDGE_ROW_", "skip"),
]
SKIP_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Pin interfaces: legend label, colour and name pattern
INTERFACES = [
    ("region", "rgn_* region inputs", "#4c72b0", r"rgn_"),
    ("list", "list_* output", "#d0413e", r"list_"),
    ("axil", "axil_* register port", "#8c5a3c", r"axil_"),
    ("clock", "clocks and resets", "#202020", r"(clk|reg_clk|rst_n|reg_rst_n)$"),
    ("test", "test and scan", "#8a8a8a", r"(scan_en|test_mode|scan_in|scan_out)\b"),
    ("tap", "TAP", "#1f1f7a", r"(tck|tms|tdi|tdo|tdo_en|trst_n)$"),
]
# The unit behind each interface, which a cell tied only to a port takes
INTERFACE_UNITS = {"region": "region", "list": "list", "axil": "regs", "tap": "tap"}
SUPPLY_COLOURS = {"VDD": "#c00000", "VSS": "#0040d0"}
SPARE_NAME = re.compile(r"spare_g(\d+)_[a-z0-9]+_\d+$")
SPARE_COLOUR = "#00a0a0"


def say(text):
    print(text, flush=True)


class LayoutError(Exception):
    pass


def read_def(path):
    units = die = None
    rows = []
    components = pins = nets = None
    section = None
    statement = ""
    net_pins = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", stripped)]
                elif stripped.startswith("ROW "):
                    rows.append(stripped.split())
                elif re.match(r"COMPONENTS\s+\d+", stripped):
                    section, components = "COMPONENTS", []
                elif re.match(r"PINS\s+\d+", stripped):
                    section, pins = "PINS", []
                elif re.match(r"NETS\s+\d+", stripped):
                    section, nets = "NETS", []
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            # Gather components and pins statement by statement
            if section in ("COMPONENTS", "PINS"):
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                (components if section == "COMPONENTS" else pins).append(statement)
                statement = ""
                continue

            # Take only the connections of each net, not its wiring
            if stripped.startswith("- "):
                net_pins = []
                nets.append(net_pins)
                collecting = True
                stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
            elif not collecting or not stripped.startswith("("):
                collecting = False
                continue
            head = re.split(r"[+;]", stripped, maxsplit=1)
            net_pins.extend("PIN:" + pin if name == "PIN" else name
                            for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))
            if len(head) > 1:
                collecting = False

    missing = [name for name, value in (("UNITS", units), ("DIEAREA", die), ("ROW", rows or None),
                                        ("COMPONENTS", components), ("PINS", pins), ("NETS", nets))
               if value is None]
    if missing:
        raise LayoutError(f"{path} has no {', '.join(missing)} section")
    return units, die, rows, components, pins, nets


def parse_components(statements, units):
    cells = []
    for statement in statements:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                         statement)
        if not match:
            raise LayoutError(f"unplaced or unreadable component: {statement.strip()[:80]}")
        name, master = match.group(1), match.group(2)
        cells.append((name, master, int(match.group(4)) / units, int(match.group(5)) / units, match.group(6)))
    return cells


def parse_pins(statements, units):
    pins = []
    for statement in statements:
        name = re.match(r"\s*-\s+(\S+)", statement).group(1)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not place:
            raise LayoutError(f"pin {name} is not placed")
        x, y = int(place.group(2)) / units, int(place.group(3)) / units
        boxes = [(layer, *(int(value) / units for value in corners))
                 for layer, *corners in re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                   statement)]
        pins.append((name, x, y, boxes))
    return pins


def classify(cells, nets, ports):
    rules = [(re.compile(pattern), kind) for pattern, kind in CELL_RULES]
    drawn = {}
    unit = {}
    unmatched = []
    for name, master, *_ in cells:
        if master == MACRO:
            continue
        kind = next((kind for pattern, kind in rules if pattern.match(name)), None)
        if kind is None:
            unmatched.append(f"{name} ({master})")
            continue
        if kind == "skip":
            if not SKIP_MASTERS.match(master):
                unmatched.append(f"{name} ({master}) is named as fill but is not a fill, decap or tap cell")
            continue
        if kind == "spare":
            continue
        drawn[name] = kind
        if kind in LOGIC_UNITS:
            unit[name] = kind
    if unmatched:
        raise LayoutError(f"{len(unmatched)} cells match no unit rule, first {unmatched[:5]}")

    # Ports stand for the unit behind their interface
    for port, kind in ports.items():
        unit["PIN:" + port] = kind

    # Give every cell without a unit in its name the unit that most of its
    # neighbours have, one ring of neighbours a round, on small nets first
    # and then on any net
    rounds = 0
    for limit in (NEIGHBOUR_NET_LIMIT, None):
        groups = [[name for name in net if name in drawn or name in unit] for net in nets
                  if limit is None or len(net) <= limit]
        groups = [group for group in groups if len(group) > 1]
        while True:
            votes = {}
            for group in groups:
                present = Counter(unit[name] for name in group if name in unit)
                if not present:
                    continue
                for name in group:
                    if name not in unit:
                        votes.setdefault(name, Counter()).update(present)
            if not votes:
                break
            rounds += 1
            for name, count in votes.items():
                unit[name] = max(sorted(count), key=count.get)

    orphans = [name for name, kind in drawn.items() if kind == "inherit" and name not in unit]
    if orphans:
        raise LayoutError(f"{len(orphans)} cells named by number have no neighbour in any unit, first {orphans[:5]}")
    inherited = Counter(unit[name] for name, kind in drawn.items() if kind == "inherit")
    return {name: unit[name] if kind == "inherit" else kind for name, kind in drawn.items()}, inherited, rounds


def pin_interface(name):
    for key, _, _, pattern in INTERFACES:
        if re.match(pattern, name):
            return key
    return None


def bump_pads(package, die):
    pitch = package["bump_pitch_um"]
    first_x, first_y = package["first_bump_um"]
    half = package["pad_um"] / 2
    nets = package["row_nets"]
    pads = []
    y, row = die[1] + first_y, 0
    while y - half < die[3]:
        x = die[0] + first_x
        while x - half < die[2]:
            feeds = x <= die[2] and y <= die[3]
            pads.append((nets[row % len(nets)], x, y, feeds))
            x += pitch
        y += pitch
        row += 1
    return pads, half


def spare_groups(cells, sizes):
    # Each group is marked at the mean centre of its cells
    members = {}
    for name, master, x, y, orient in cells:
        match = SPARE_NAME.match(name)
        if not match:
            continue
        if master not in sizes:
            raise LayoutError(f"spare {name} is a {master}, whose size no LEF gives")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        members.setdefault(int(match.group(1)), []).append((x + width / 2, y + height / 2))
    return [(number, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points), len(points))
            for number, points in sorted(members.items())]


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        if not os.path.exists(path):
            raise LayoutError(f"{path}: missing")
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def draw(out_path, die, core, cells, classes, macros, pins, pads, pad_half, straps, groups, title):
    figure = pyplot.figure(figsize=(6.8, 6.0), dpi=100)
    axes = figure.add_axes([0.01, 0.01, 0.62, 0.93])
    axes.set_aspect("equal")
    axes.set_axis_off()

    # Cells, binned, each bin in the colour of the class most of its cells have
    keys = list(CLASSES)
    columns = int(numpy.ceil((die[2] - die[0]) / BIN_UM))
    lines = int(numpy.ceil((die[3] - die[1]) / BIN_UM))
    counts = numpy.zeros((len(keys), lines, columns), dtype=numpy.int32)
    for name, master, x, y, _ in cells:
        kind = classes.get(name)
        if kind is None:
            continue
        column = min(int((x - die[0]) / BIN_UM), columns - 1)
        line = min(int((y - die[1]) / BIN_UM), lines - 1)
        counts[keys.index(kind), line, column] += 1
    palette = numpy.array([matplotlib.colors.to_rgba(CLASSES[key][1]) for key in keys])
    image = palette[counts.argmax(axis=0)]
    image[counts.sum(axis=0) == 0] = (1, 1, 1, 0)
    axes.imshow(image, origin="lower", extent=(die[0], die[0] + columns * BIN_UM, die[1], die[1] + lines * BIN_UM),
                interpolation="nearest", zorder=1)

    # Outlines and supply straps
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, lw=1.2, ec="black", zorder=5))
    axes.add_patch(Rectangle((core[0], core[1]), core[2] - core[0], core[3] - core[1], fill=False, lw=0.8, ec="#505050",
                             ls=(0, (4, 2)), zorder=5))
    for net, x1, y1, x2, y2 in straps:
        axes.add_patch(Rectangle((x1, y1), x2 - x1, y2 - y1, lw=0, fc=SUPPLY_COLOURS[net], alpha=0.15, zorder=0))

    # Staging macros, each numbered by its region in its longest stretch that
    # no bump pad covers
    for region, x, y, width, height in macros:
        axes.add_patch(Rectangle((x, y), width, height, fc="#5a5a5a", ec="black", lw=0.8, zorder=3))
        covered = sorted((max(y, pad_y - pad_half), min(y + height, pad_y + pad_half)) for _, pad_x, pad_y, _ in pads
                         if abs(pad_x - (x + width / 2)) < pad_half + width / 2 and pad_y - pad_half < y + height
                         and pad_y + pad_half > y)
        stretches, start = [], y
        for low, high in covered:
            stretches.append((start, low))
            start = max(start, high)
        stretches.append((start, y + height))
        low, high = max(stretches, key=lambda stretch: stretch[1] - stretch[0])
        axes.text(x + width / 2, (low + high) / 2, str(region), color="white", ha="center", va="center", fontsize=10,
                  fontweight="bold", zorder=10)

    # Pin ticks, outward from their edge
    colours = {key: colour for key, _, colour, _ in INTERFACES}
    for name, interface, x, y in pins:
        if x <= die[0] + 0.5:
            end = (x - PIN_TICK_UM, y)
        elif x >= die[2] - 0.5:
            end = (x + PIN_TICK_UM, y)
        elif y <= die[1] + 0.5:
            end = (x, y - PIN_TICK_UM)
        else:
            end = (x, y + PIN_TICK_UM)
        axes.plot([x, end[0]], [y, end[1]], color=colours[interface], lw=0.7, solid_capstyle="butt", zorder=6)

    # Bump pads: the ones whose centre lies on the die feed the rails
    for net, x, y, feeds in pads:
        colour = SUPPLY_COLOURS[net]
        axes.add_patch(Rectangle((x - pad_half, y - pad_half), 2 * pad_half, 2 * pad_half, fc="white",
                                 alpha=0.45 if feeds else 0.3, ec="none", zorder=7))
        axes.add_patch(Rectangle((x - pad_half, y - pad_half), 2 * pad_half, 2 * pad_half, fill=False, ec=colour,
                                 lw=1.6 if feeds else 1.0, ls="solid" if feeds else (0, (2, 2)), zorder=8))
        label_y = y if feeds else (y - pad_half + die[3]) / 2
        axes.text(x, label_y, net, color=colour, ha="center", va="center", fontsize=7, fontweight="bold", zorder=9)

    # Spare groups, numbered
    for number, x, y, _ in groups:
        axes.plot(x, y, marker="D", markersize=10, mfc="white", mec=SPARE_COLOUR, mew=1.0, zorder=11)
        axes.text(x, y, str(number), color="black", ha="center", va="center", fontsize=5, fontweight="bold", zorder=12)

    margin = PIN_TICK_UM + 2
    top = max([die[3]] + [y + pad_half for _, _, y, _ in pads])
    axes.set_xlim(die[0] - margin, die[2] + margin)
    axes.set_ylim(die[1] - margin, top + 1)

    # Legend
    units_present = [key for key in keys if (counts[keys.index(key)].sum() > 0)]
    cell_handles = [Patch(fc=CLASSES[key][1], ec="none", label=CLASSES[key][0]) for key in units_present]
    cell_handles.append(Patch(fc="#5a5a5a", ec="black", label="staging macro, region number"))
    if groups:
        cell_handles.append(Line2D([], [], ls="none", marker="D", markersize=6, mfc="white", mec=SPARE_COLOUR,
                                   mew=0.9, label=f"spare group, number ({len(groups)})"))
    pin_handles = [Line2D([], [], color=colour, lw=2.5, label=label) for key, label, colour, _ in INTERFACES
                   if any(interface == key for _, interface, _, _ in pins)]
    supply_handles = [Patch(fc="white", ec=SUPPLY_COLOURS[net], lw=1.6, label=f"{net} bump pad, feeds the rail")
                      for net in SUPPLY_COLOURS]
    supply_handles.append(Patch(fc="white", ec="#606060", lw=1.0, ls=(0, (2, 2)), label="pad centred off the die"))
    supply_handles += [Patch(fc=SUPPLY_COLOURS[net], alpha=0.3, label=f"{net} M9 straps") for net in SUPPLY_COLOURS]
    supply_handles.append(Line2D([], [], color="#505050", lw=0.8, ls=(0, (4, 2)), label="core outline"))
    legend_y = 0.97
    cell_heading = f"Cells, most in each {BIN_UM:g} um square"
    for heading, handles in ((cell_heading, cell_handles), ("Pins", pin_handles), ("Supply", supply_handles)):
        legend = figure.legend(handles=handles, title=heading, loc="upper left", bbox_to_anchor=(0.64, legend_y),
                               fontsize=7.5, title_fontsize=8.5, frameon=False, handlelength=1.4, labelspacing=0.25,
                               alignment="left")
        figure.canvas.draw()
        box = legend.get_window_extent().transformed(figure.transFigure.inverted())
        legend_y = box.y0 - 0.005
    figure.suptitle(title, x=0.02, y=0.99, ha="left", fontsize=9)
    figure.savefig(out_path, dpi=100)
    pyplot.close(figure)


def macro_size(lef_path):
    text = open(lef_path).read()
    size = re.search(r"MACRO\s+" + MACRO + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not size:
        raise LayoutError(f"{lef_path} gives no SIZE for {MACRO}")
    return float(size.group(1)), float(size.group(2))


def make_picture(arguments):
    say(f"floorplan picture: reading {arguments.def_file}")
    units, die_dbu, rows, component_statements, pin_statements, nets = read_def(arguments.def_file)
    die = [value / units for value in die_dbu]
    cells = parse_components(component_statements, units)
    pins = parse_pins(pin_statements, units)
    package = json.load(open(arguments.package))
    width, height = macro_size(arguments.macro_lef)

    # Core outline from the rows; a row is one site high
    row_y = sorted({int(row[4]) for row in rows})
    pitch = min(b - a for a, b in zip(row_y, row_y[1:])) if len(row_y) > 1 else 270
    core = [min(int(row[3]) for row in rows) / units, row_y[0] / units,
            max(int(row[3]) + int(row[7]) * int(row[11]) for row in rows) / units, (row_y[-1] + pitch) / units]
    say(f"floorplan picture: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
        f"core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um")

    # Staging macros and their regions
    macros = []
    for name, master, x, y, orient in cells:
        if master != MACRO:
            continue
        region = re.match(r"u_staging_+(\d+)_", name)
        if not region:
            raise LayoutError(f"macro {name} names no region")
        turned = orient in ("E", "W", "FE", "FW")
        macros.append((int(region.group(1)), x, y) + ((height, width) if turned else (width, height)))
    macros.sort()
    if [region for region, *_ in macros] != list(range(8)):
        raise LayoutError(f"expected staging macros of regions 0 to 7, found {[region for region, *_ in macros]}")
    for region, x, y, _, _ in macros:
        say(f"  macro region {region} at ({x:.2f}, {y:.2f}) um")

    # Signal pins by interface, supply pins as straps
    placed_pins = []
    straps = []
    unknown = []
    for name, x, y, boxes in pins:
        if name in SUPPLY_COLOURS:
            straps += [(name, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in boxes if layer == "M9"]
            continue
        interface = pin_interface(name)
        if interface is None:
            unknown.append(name)
            continue
        placed_pins.append((name, interface, x, y))
    if unknown:
        raise LayoutError(f"{len(unknown)} pins match no interface, first {unknown[:5]}")
    by_interface = Counter(interface for _, interface, _, _ in placed_pins)
    say(f"floorplan picture: {len(placed_pins)} signal pins, {len(straps)} M9 strap pieces of VDD and VSS")
    for key, label, _, _ in INTERFACES:
        say(f"  {label:22s} {by_interface[key]:4d}")

    port_units = {name: INTERFACE_UNITS[interface] for name, interface, _, _ in placed_pins if interface in INTERFACE_UNITS}
    classes, inherited, rounds = classify(cells, nets, port_units)
    drawn = Counter(classes.values())
    say(f"floorplan picture: {len(classes)} cells drawn, {sum(inherited.values())} of them placed in a unit "
        f"by their neighbours over {rounds} rounds, {len(cells) - len(classes) - len(macros)} fill, decap and tap cells left out")
    for key, (label, _) in CLASSES.items():
        extra = f" ({inherited[key]} by neighbours)" if inherited[key] else ""
        say(f"  {label:20s} {drawn[key]:6d}{extra}")

    pads, pad_half = bump_pads(package, die)
    for net in SUPPLY_COLOURS:
        feeding = sum(1 for pad in pads if pad[0] == net and pad[3])
        past = sum(1 for pad in pads if pad[0] == net and not pad[3])
        say(f"  {net} bump pads {feeding} feeding, {past} past the die's edge")

    groups = spare_groups(cells, cell_sizes(arguments.cell_lef))
    if groups:
        say(f"floorplan picture: {len(groups)} spare groups of {min(group[3] for group in groups)} to "
            f"{max(group[3] for group in groups)} cells")
    else:
        say("floorplan picture: no spare groups")

    draw(arguments.out, die, core, cells, classes, macros, placed_pins, pads, pad_half, straps, groups,
         arguments.title)
    size = os.path.getsize(arguments.out)
    say(f"floorplan picture: wrote {arguments.out} ({size // 1024} KB)")
    if size >= arguments.max_kb * 1024:
        raise LayoutError(f"{arguments.out} is {size // 1024} KB, more than {arguments.max_kb} KB")


SMALL_DEF = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
{components}PINS 2 ;
    - rgn_tvalid[0] + NET rgn_tvalid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5000 ) N ;
    - list_tvalid + NET list_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 79958 5000 ) N ;
END PINS
NETS 2 ;
    - rgn_tvalid[0] ( PIN rgn_tvalid[0] ) ( u_region_in_0__valid_q D ) + USE SIGNAL ;
    - net1 ( u_region_in_0__valid_q QN ) ( {anonymous} A ) + USE SIGNAL ;
END NETS
END DESIGN
"""
SMALL_COMPONENTS = """COMPONENTS 13 ;
    - u_region_in_0__valid_q SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - {anonymous} INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - spare_g01_inv_1 INVx1_ASAP7_75t_L + FIXED ( 30000 1080 ) N ;
    - spare_g01_tie_1 TIELOx1_ASAP7_75t_L + FIXED ( 30162 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
""" + "".join(f"    - u_staging__{region}___u_sram_u_macro {MACRO} + FIXED ( {2000 + 9000 * region} 4000 ) N ;\n"
              for region in range(8)) + "END COMPONENTS\n"


def selftest(arguments):
    # Run the script on a small good DEF and on faulty copies, each of which
    # must end with its own message and a non-zero exit
    work = arguments.work or tempfile.mkdtemp(prefix="floorplan_picture_")
    os.makedirs(work, exist_ok=True)
    cases = [
        ("good", SMALL_DEF.format(components=SMALL_COMPONENTS.format(anonymous="_000001_"), anonymous="_000001_"), None),
        ("no COMPONENTS", SMALL_DEF.format(components="", anonymous="_000001_"), "no COMPONENTS section"),
        ("unnamed unit", SMALL_DEF.format(components=SMALL_COMPONENTS.format(anonymous="mystery_cell"),
                                          anonymous="mystery_cell"), "match no unit rule"),
    ]
    failures = 0
    for index, (case, text, expected) in enumerate(cases):
        def_path = os.path.join(work, f"case_{index}.def")
        with open(def_path, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, os.path.abspath(__file__), "--def", def_path,
                                 "--out", os.path.join(work, f"case_{index}.png")],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        if expected is None:
            passed = result.returncode == 0
            say(f"selftest: {case} DEF {'drawn' if passed else 'FAILED'} (exit {result.returncode})")
        else:
            passed = result.returncode != 0 and expected in output
            say(f"selftest: {case} DEF {'refused' if passed else 'NOT refused as expected'} "
                f"(exit {result.returncode}): {output.strip().splitlines()[-1] if output.strip() else 'no output'}")
        if not passed:
            failures += 1
            say(output)
    say(f"selftest: {'PASS' if not failures else 'FAIL'}, {len(cases) - failures} of {len(cases)} cases as expected")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(
        description="Draw the floorplan of a layout: die and core, the staging macros with their regions, "
                    "cells by unit, pins by interface and the bump pads. doc/floorplan.png is generated by "
                    "this script, through make -f scripts/views.mk floorplan-picture.")
    parser.add_argument("--def", dest="def_file",
                        default=os.path.join(ROOT, "build/flow/results/asap7/komatiite_mrg/base/6_final.def"))
    parser.add_argument("--package", default=os.path.join(ROOT, "flow/package.json"))
    parser.add_argument("--macro-lef", default=os.path.join(PLATFORM, "lef", MACRO + ".lef"))
    parser.add_argument("--cell-lef", nargs="+",
                        default=[os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                                 for vt in ("L", "R", "SL")],
                        help="the kit's cell LEF files, which give the size of the spares")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc/floorplan.png"))
    parser.add_argument("--title", default="Komatiite-MRG floorplan")
    parser.add_argument("--max-kb", type=int, default=300)
    parser.add_argument("--selftest", action="store_true", help="show the script refusing faulty DEFs")
    parser.add_argument("--work", help="folder for the self-test's files")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments)
    try:
        make_picture(arguments)
    except (LayoutError, OSError, KeyError, ValueError) as error:
        say(f"floorplan picture: FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
