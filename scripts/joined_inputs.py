#!/usr/bin/env python3
# Cells with inputs on one net

import argparse
import collections
import importlib.machinery
import importlib.util
import json
import os
import re
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
ATPG = os.path.join(HERE, "atpg")
sys.path.insert(0, HERE)
sys.path.insert(0, ATPG)
import model as test_model  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CONSTANTS = {"1'b0", "1'b1", "1'h0", "1'h1"}


def say(text):
    print(text, flush=True)


def root_of(netlist):
    def root(name):
        seen = 0
        while name in netlist.assigns and seen < 64:
            name = netlist.assigns[name]
            seen += 1
        return name
    return root


# A pin on a shared net is wasted when one of its stuck-at faults leaves the
# cell's function of its distinct nets unchanged
def wasted_pins(table, inputs, nets, group):
    distinct = sorted(set(nets.values()))
    wasted = []
    for pin in group:
        for value in (0, 1):
            same = True
            for index in range(1 << len(distinct)):
                values = {name: index >> distinct.index(nets[name]) & 1 for name in inputs}
                good = table[sum(values[name] << bit for bit, name in enumerate(inputs))]
                values[pin] = value
                bad = table[sum(values[name] << bit for bit, name in enumerate(inputs))]
                if good != bad:
                    same = False
                    break
            if same:
                wasted.append((pin, value))
    return wasted


def judge(netlist, library, black_boxes):
    root = root_of(netlist)
    constants = set(CONSTANTS)
    for instance in netlist.instances.values():
        if instance.cell.startswith("TIE"):
            constants.update(root(net) for net in instance.pins.values())
    tables = {}
    rows = collections.Counter()
    verdicts = {}
    cells = collections.Counter()
    joined_keys = []
    for instance in netlist.instances.values():
        if instance.cell in black_boxes:
            continue
        cell = library.cell(instance.cell)
        inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
        outputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "output")
        groups = collections.defaultdict(list)
        nets = {}
        for pin in inputs:
            net = instance.pins.get(pin)
            nets[pin] = pin if net is None or root(net) in constants else root(net)
            groups[nets[pin]].append(pin)
        joined = [pins for pins in groups.values() if len(pins) > 1]
        if not joined:
            continue
        kind = SUFFIX.sub("", instance.cell)
        cells[kind] += 1
        pattern = " ".join("=".join(group) for group in joined)
        keys = [(kind, "=".join(group), pattern) for group in joined]
        joined_keys.append(keys)
        for group, key in zip(joined, keys):
            rows[key] += 1
            if key in verdicts:
                continue
            functions = [cell["functions"].get(pin) for pin in outputs]
            if len(outputs) != 1 or functions[0] is None or not set(
                    re.findall(r"[A-Za-z_][A-Za-z0-9_]*", functions[0])) <= set(inputs):
                verdicts[key] = "not judged"
                continue
            if kind not in tables:
                tables[kind] = test_model.truth_table(test_model._parse(functions[0], set(inputs)), inputs)
            wasted = wasted_pins(tables[kind], inputs, nets, group)
            verdicts[key] = "wasted" if wasted else "needed"
    wasted_cells = sum(1 for keys in joined_keys if any(verdicts[key] == "wasted" for key in keys))
    return rows, verdicts, cells, wasted_cells


# Faults that the generator's in-cell proof marks, on a netlist without
# chains. The generator classes unused faults and faults at the value of a
# tie cell first, so these are left out here too.
def cell_redundant_faults(path, protocol):
    loader = importlib.machinery.SourceFileLoader("atpg_generator", os.path.join(ATPG, "atpg"))
    spec = importlib.util.spec_from_loader("atpg_generator", loader)
    generator = importlib.util.module_from_spec(spec)
    loader.exec_module(generator)
    design = test_model.Model(path, protocol, test_model.kit_library())
    faults = generator.Faults(design)
    marked = set(generator.local_redundancies(design, faults))

    # Nets that reach a flop, a macro or an output
    driver = {gate[2]: gate for gate in design.gates}
    pending = [net for _, nets in design.scan_flops + design.other_flops
               for pin, net in nets.items() if pin != "QN"]
    pending += [net for _, net in design.macro_inputs] + list(design.output_nets.values())
    live = set()
    while pending:
        net = pending.pop()
        if net in live:
            continue
        live.add(net)
        if net in driver:
            pending.extend(driver[net][3])

    # Nets that a tie cell holds, through the branches of its loads
    tied = {}
    for gate in design.gates:
        instance = design.netlist.instances.get(gate[4])
        if gate[0] == test_model.GATE and instance is not None and instance.cell.startswith("TIE"):
            tied[gate[2]] = 1 if instance.cell.startswith("TIEHI") else 0
    for gate in design.gates:
        if gate[0] == test_model.COPY and gate[3][0] in tied:
            tied[gate[2]] = tied[gate[3][0]]

    kept = set()
    for (instance, cell, pin, value, net), index in zip(faults.all, faults.class_of):
        if index in marked and net in live and tied.get(net) != value:
            kept.add(index)
    listed = sum(1 for index in faults.class_of if index in kept)
    return len(faults.all), len(faults.classes), len(kept), listed


def main():
    parser = argparse.ArgumentParser(description="Count the cells that have two or more inputs on one net")
    parser.add_argument("netlist")
    parser.add_argument("--protocol", default=os.path.join(ATPG, "komatiite_mrg.json"))
    parser.add_argument("--faults", action="store_true",
                        help="also count the faults that the generator proves redundant within their cell")
    parser.add_argument("--max-wasted", type=int, default=None,
                        help="fail when more joins than this are wasted")
    parser.add_argument("--json", help="write the counts to this file")
    arguments = parser.parse_args()

    # Read the netlist and the cell functions
    say(f"joined_inputs: reading {arguments.netlist}")
    try:
        protocol = json.load(open(arguments.protocol))
        netlist = Netlist(arguments.netlist)
        library = test_model.kit_library()
        rows, verdicts, cells, wasted_cells = judge(netlist, library, set(protocol.get("black_boxes", [])))
    except (OSError, ValueError, NetlistError, test_model.ModelError) as error:
        say(f"joined_inputs: cannot run: {error}")
        return 2
    if not netlist.instances:
        say(f"joined_inputs: cannot run: {arguments.netlist} has no instances")
        return 2

    # Table by cell and pins
    say(f"joined_inputs: {arguments.netlist}: {len(netlist.instances)} instances, "
        f"{sum(cells.values())} cells with inputs on one net")
    say(f"{'cell':<12} {'pins':<12} {'beside':<18} {'count':>7}  verdict")
    for key, count in sorted(rows.items(), key=lambda item: (-item[1], item[0])):
        kind, pins, pattern = key
        beside = " ".join(group for group in pattern.split() if group != pins) or "-"
        say(f"{kind:<12} {pins:<12} {beside:<18} {count:>7}  {verdicts[key]}")
    wasted_joins = sum(count for key, count in rows.items() if verdicts[key] == "wasted")
    needed = sum(count for key, count in rows.items() if verdicts[key] == "needed")
    unjudged = sum(count for key, count in rows.items() if verdicts[key] == "not judged")
    say(f"joined_inputs: wasted joins {wasted_joins} (in {wasted_cells} cells), needed joins {needed}, "
        f"not judged {unjudged}")
    result = {"instances": len(netlist.instances), "cells_joined": sum(cells.values()),
              "cells_wasted": wasted_cells, "wasted_joins": wasted_joins, "needed_joins": needed,
              "not_judged": unjudged,
              "rows": [{"cell": key[0], "pins": key[1], "joins": key[2], "count": count,
                        "verdict": verdicts[key]} for key, count in sorted(rows.items())]}

    # In-cell redundancy of the generator
    if arguments.faults:
        say("joined_inputs: building the fault model")
        try:
            listed, collapsed, marked, marked_listed = cell_redundant_faults(arguments.netlist, protocol)
        except (OSError, NetlistError, test_model.ModelError) as error:
            say(f"joined_inputs: cannot run the fault model: {error}")
            return 2
        say(f"joined_inputs: faults {listed} ({collapsed} collapsed), redundant within their cell "
            f"{marked_listed} ({marked} collapsed)")
        result.update({"faults": listed, "faults_collapsed": collapsed,
                       "cell_redundant_collapsed": marked, "cell_redundant_listed": marked_listed})

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
    if arguments.max_wasted is not None and wasted_joins > arguments.max_wasted:
        say(f"joined_inputs: FAIL: {wasted_joins} wasted joins, at most {arguments.max_wasted} allowed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
