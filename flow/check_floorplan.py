# Floorplan and scan check

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
import spares  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_128x64.lef",
]

UTILIZATION = 52.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
FROZEN_DIE = ["0", "0", "131.868", "171.450"]
FROZEN_CORE = ["2.16", "2.16", "129.708", "169.290"]
CHAINS = 16
WEST_SHARE = 0.36
MIDDLE_REACH_UM = 10.0
CLOCK_PORTS = {"clk", "rst_n", "reg_clk", "reg_rst_n"}

# Inputs of each spare kind, tied low, sixteen to a tie cell
SPARE_INPUTS = {"inv": "A", "buf": "A", "nand2": "AB", "nor2": "AB", "aoi21": ("A1", "A2", "B"),
                "oai21": ("A1", "A2", "B"), "xor2": "AB", "xnor2": "AB", "ao22": ("A1", "A2", "B1", "B2"),
                "sdff": ("CLK", "D", "SE", "SI"), "icg": ("CLK", "ENA", "SE")}

failures = []
open_items = []

# Project keys of the pending list that this check owns
OWN_KEYS = {"utilization"}
pending = {}
passed_keys = set()


def read_pending(path):
    for line in open(path):
        words = line.split(None, 1)
        if words and words[0] in OWN_KEYS:
            pending[words[0]] = words[1].strip() if len(words) > 1 else ""


def check(condition, text, key=None):
    if condition:
        print("PASS " + text)
        if key:
            passed_keys.add(key)
    elif key in pending:
        print(f"OPEN {text} (pending: {pending[key]})")
        open_items.append(text)
    else:
        print("FAIL " + text)
        failures.append(text)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(def_file):
    db = odb.dbDatabase.create()
    for lef in LEF_FILES:
        odb.read_lef(db, os.path.join(PLATFORM, lef))
    odb.read_def(db.getTech(), def_file)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


# Settings of the flow
def check_settings(settings):
    print("Settings")
    check(settings.get("MIN_ROUTING_LAYER") == "M2", "signals route from M2 (MIN_ROUTING_LAYER)")
    check(settings.get("MAX_ROUTING_LAYER") == "M7", "signals route up to M7 (MAX_ROUTING_LAYER)")
    check(settings.get("DIE_AREA", "").split() == FROZEN_DIE and
          settings.get("CORE_AREA", "").split() == FROZEN_CORE,
          f"outline frozen at die {' '.join(FROZEN_DIE)} and core {' '.join(FROZEN_CORE)} um (DIE_AREA, CORE_AREA)")
    check(float(settings.get("DIE_ASPECT_RATIO", 0)) == ASPECT, "outline 1.3 high to 1 wide (DIE_ASPECT_RATIO)")
    check(settings.get("ASAP7_USE_VT", "").split()[:1] == ["LVT"], "LVT is the first threshold (ASAP7_USE_VT)")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        check(float(settings.get(name, 0)) > 0, f"macros keep rows away ({name})")


# Outline and utilization at the floorplan
# Area of the spare groups that the clock tree stage will add: one group on
# each point of the lattice, and a tenth more for the groups that the spare
# script adds where the lattice leaves row points out of reach
def spare_estimate(block, settings):
    db = block.getDataBase()
    core = block.getCoreArea()
    pitch = float(settings["SPARE_PITCH_UM"])
    columns = int(microns(block, core.dx()) / pitch) + 1
    lines = int(microns(block, core.dy()) / pitch) + 1
    points = sum(len(range(line % 2, columns + 1, 2)) for line in range(lines + 1))
    group = sum(count * area(block, db.findMaster(master)) for master, count in spares.KINDS.values())
    inputs = sum(count * len(SPARE_INPUTS[kind]) for kind, (_, count) in spares.KINDS.items())
    group += -(-inputs // 16) * area(block, db.findMaster(spares.TIE_MASTER))
    return points, 1.1 * points * group


def check_outline(block, placed, settings):
    print("Outline")
    die = block.getDieArea()
    core = block.getCoreArea()
    ratio = die.dy() / die.dx()
    check(abs(ratio - ASPECT) <= ASPECT_TOLERANCE,
          f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, height over width {ratio:.3f}")
    cells = sum(area(block, inst.getMaster()) for inst in block.getInsts())
    points, spare_area = spare_estimate(block, settings)
    cells += spare_area
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    utilization = 100.0 * cells / core_area
    check(utilization <= UTILIZATION,
          f"utilization {utilization:.2f}% of a core {microns(block, core.dx()):.3f} x "
          f"{microns(block, core.dy()):.3f} um (cells, taps and macros, and {spare_area:.1f} um2 for the spares "
          f"of {points} lattice points and a tenth more), starting utilization at most {UTILIZATION:.0f}%",
          key="utilization")


# Macros: rows, columns, orientation and keep-outs
def check_macros(block, settings):
    print("Macros")
    core = block.getCoreArea()
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            region = int(re.search(r"u_staging\D*(\d+)", plain(inst.getName())).group(1))
            macros[region] = inst
    check(sorted(macros) == list(range(8)), f"one macro for each of the regions 0 to 7 ({len(macros)} found)")
    if sorted(macros) != list(range(8)):
        return
    band = core.dy() / 4
    for region, inst in sorted(macros.items()):
        box = inst.getBBox()
        expected = "MY" if region % 2 == 0 else "R0"
        check(inst.getOrient() == expected, f"region {region} macro in {inst.getOrient()}, {expected} wanted")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"region {region} macro is fixed")
        row = region // 2
        low = core.yMin() + row * band
        check(low - 1 <= box.yMin() and box.yMax() <= low + band + 1,
              f"region {region} macro within the band of row {row}")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
              and box.yMax() <= core.yMax(), f"region {region} macro inside the core")
    west = {macros[region].getBBox().xMin() for region in range(0, 8, 2)}
    east = {macros[region].getBBox().xMin() for region in range(1, 8, 2)}
    check(len(west) == 1 and len(east) == 1 and min(west) < min(east),
          "even regions in the west column, odd regions in the east column")
    reach = max(inst.getBBox().xMax() for inst in macros.values()) - core.xMin()
    check(reach <= WEST_SHARE * core.dx(),
          f"macros end {100.0 * reach / core.dx():.1f}% of the core width from its west edge")
    boxes = [inst.getBBox() for inst in macros.values()]
    overlaps = sum(1 for i, a in enumerate(boxes) for b in boxes[i + 1:]
                   if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax())
    check(overlaps == 0, "no two macros overlap")

    # Keep-outs: no standard cell within the halo of a macro
    halo_x = int(float(settings["MACRO_ROWS_HALO_X"]) * block.getDbUnitsPerMicron())
    halo_y = int(float(settings["MACRO_ROWS_HALO_Y"]) * block.getDbUnitsPerMicron())
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for macro in boxes:
            if (cell.xMin() < macro.xMax() + halo_x and macro.xMin() - halo_x < cell.xMax()
                    and cell.yMin() < macro.yMax() + halo_y and macro.yMin() - halo_y < cell.yMax()):
                intruders.append(inst.getName())
    check(not intruders, f"no cell inside a macro's keep-out ({len(intruders)} found"
          + (f", such as {intruders[0]})" if intruders else ")"))


# Pins: sides, order and layers
def check_pins(block):
    print("Pins")
    die = block.getDieArea()
    core = block.getCoreArea()
    middle = (die.xMin() + die.xMax()) / 2
    reach = MIDDLE_REACH_UM * block.getDbUnitsPerMicron()
    sides = {"west": [], "east": [], "south": [], "other": []}
    region_spans = {}
    wrong_layer = []
    far_from_middle = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        pins = term.getBPins()
        if not pins or not pins[0].getBoxes():
            sides["other"].append(name)
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        if box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        elif box.yMin() <= die.yMin():
            side = "south"
        else:
            side = "other"
        sides[side].append(name)
        if name.startswith("rgn_"):
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            region = bit // 64 if name.startswith("rgn_tdata") else bit
            low, high = region_spans.get(region, (y, y))
            region_spans[region] = (min(low, y), max(high, y))
            if side != "west":
                sides["other"].append(name)
            if layer not in ("M4", "M6"):
                wrong_layer.append(name)
        elif name.startswith("list_"):
            if side != "east":
                sides["other"].append(name)
            if layer not in ("M4", "M6"):
                wrong_layer.append(name)
        else:
            if side != "south":
                sides["other"].append(name)
            if layer != "M5":
                wrong_layer.append(name)
            if name in CLOCK_PORTS and abs(x - middle) > reach:
                far_from_middle.append(name)
    astray = sides["other"]
    check(not astray, f"region pins west, list pins east, all others south ({len(astray)} astray"
          + (f", such as {astray[0]})" if astray else ")"))
    check(not wrong_layer, f"pins on M4 and M6 west and east, on M5 south ({len(wrong_layer)} on other layers)")
    check(not far_from_middle, f"clocks and resets within {MIDDLE_REACH_UM} um of the middle of the south edge")
    band = core.dy() / 8
    order = all(region_spans[region][1] < region_spans[region + 1][0] for region in range(7))
    inside = all(core.yMin() + region * band <= region_spans[region][0]
                 and region_spans[region][1] <= core.yMin() + (region + 1) * band for region in range(8))
    check(len(region_spans) == 8 and order and inside, "region pins in region order, each within its band")


# Reserved M7 tracks
def check_m7(block):
    print("Reserved M7 tracks")
    tech = block.getDataBase().getTech()
    layer = tech.findLayer("M7")
    die = block.getDieArea()
    half = layer.getWidth() // 2
    tracks = block.findTrackGrid(layer).getGridX()
    reserved = [x for index, x in enumerate(tracks) if index % 3 == 0 and die.xMin() <= x - half and x + half <= die.xMax()]
    blocked = set()
    others = 0
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() != "M7":
            continue
        centre = (box.xMin() + box.xMax()) // 2
        if box.xMax() - box.xMin() == 2 * half and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            blocked.add(centre)
        else:
            others += 1
    missing = [x for x in reserved if x not in blocked]
    check(not missing and len(blocked) == len(reserved) and others == 0,
          f"{len(blocked)} blockages cover every third M7 track over the whole die "
          f"({len(missing)} tracks open, {others} other M7 blockages)")

    # No supply shape on a reserved track
    reserved_set = sorted(reserved)
    hits = 0
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                shapes = box.getViaBoxes([]) if box.isVia() else [box]
                for shape in shapes:
                    if shape.getTechLayer().getName() != "M7":
                        continue
                    for x in reserved_set:
                        if shape.xMin() < x + half + layer.getSpacing() and x - half - layer.getSpacing() < shape.xMax():
                            hits += 1
                            break
    check(hits == 0, f"no supply shape on or next to a reserved M7 track ({hits} found)")


# Scan chains
def clock_root(block, net, depth=0):
    if depth > 64 or net is None:
        return None
    for term in net.getBTerms():
        return term.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if plain(inst.getName()).startswith("u_reg_clk_mux"):
            return "register"
        if master.startswith("ICG"):
            return clock_root(block, inst.findITerm("CLK").getNet(), depth + 1)
        if master.startswith(("BUF", "INV", "CKINV", "HB")):
            return clock_root(block, inst.findITerm("A").getNet(), depth + 1)
        return None
    return None


def scan_load(net):
    # The next SI pin, or the gate before scan_out, behind buffers that repair may have added
    nets = [net]
    for _ in range(16):
        following = []
        for current in nets:
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if pin == "SI" or inst.getName().startswith("scan_out_gate"):
                    return iterm
                if inst.getMaster().getName().startswith(("BUF", "HB")):
                    following.append(inst.findITerm("Y").getNet())
        nets = [n for n in following if n is not None]
    return None


def reaches_port(net, port):
    # Whether a net drives the port, directly or through the port buffer
    for _ in range(4):
        if net is None:
            return False
        if any(term.getName() == port for term in net.getBTerms()):
            return True
        buffers = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()
                   and iterm.getInst().getMaster().getName().startswith("BUF")]
        if len(buffers) != 1:
            return False
        net = buffers[0].findITerm("Y").getNet()
    return False


def spare_flop(inst):
    # A spare flop stays off the chains, with its clock on a tie cell of its group
    if not re.match(r"spare_g[0-9]+_sdff_[0-9]+$", inst.getName()):
        return False
    net = inst.findITerm("CLK").getNet()
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    return len(drivers) == 1 and drivers[0].getMaster().getName().startswith("TIELO")


def check_chains(block):
    print("Scan chains")
    flops = {inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("SDFH") and not spare_flop(inst)}
    stitched = set()
    for chain in range(CHAINS):
        term = block.findBTerm(f"scan_in[{chain}]")
        net = term.getNet() if term else None
        members = []
        domains = set()
        ended = False
        steps = 0
        while net is not None and steps < 100000:
            steps += 1
            load = scan_load(net)
            if load is None:
                break
            inst = load.getInst()
            if load.getMTerm().getName() == "SI":
                members.append(inst.getName())
                domains.add(clock_root(block, inst.findITerm("CLK").getNet()))
                net = inst.findITerm("QN").getNet()
            else:
                ended = reaches_port(inst.findITerm("Y").getNet(), f"scan_out[{chain}]")
                break
        stitched.update(members)
        last = plain(members[-1]) if members else ""
        check(ended and members and len(domains) == 1 and None not in domains and "tap" not in domains
              and "meta_q" not in last,
              f"chain {chain}: scan_in to scan_out through {len(members)} flops of "
              f"{'/'.join(sorted(str(d) for d in domains)) or 'no'} domain")
    check(stitched == flops, f"every scan flop on a chain ({len(flops - stitched)} of {len(flops)} left out)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", default="2_floorplan.def")
    parser.add_argument("--placed", default="3_place.def")
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()
    read_pending(arguments.pending)

    settings = read_settings(arguments.config)
    check_settings(settings)
    floorplan_db, floorplan = load(os.path.join(arguments.results, arguments.floorplan))
    placed_db, placed = load(os.path.join(arguments.results, arguments.placed))
    check_outline(floorplan, placed, settings)
    check_macros(placed, settings)
    check_pins(placed)
    check_m7(placed)
    check_chains(placed)

    # A pending row must name a check that fails
    for key in sorted(passed_keys & set(pending)):
        check(False, f"the pending list names {key}, which passes: remove the row")

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} of the checks above")
        sys.exit(1)
    if open_items:
        print(f"FLOORPLAN CHECK OPEN: {len(open_items)} of the checks above failed and stand on the pending list")
        return
    print("FLOORPLAN CHECK PASSED")


main()
