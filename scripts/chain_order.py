#!/usr/bin/env python3
# Scan chain order

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"]

# Cells whose outputs do not follow their inputs within a cycle. A scan flop's
# QN is a source of the fan-in graph, the others end a cone unseen.
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeregfile)")
SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|INV|HB)")
SPARE = re.compile(r"^spare_g\d+_")
RESET_PORTS = ("rst_n", "reg_rst_n")


class OrderError(Exception):
    pass


def say(text):
    print(text, flush=True)


def read_directions(folder):
    # Output pins of every cell of the kit, from its LEF views
    outputs = {}
    for name in LEF_FILES:
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            raise OrderError(f"{path}: missing")
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                outputs[cell] = set()
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin and words[1] == "OUTPUT":
                outputs[cell].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                cell = None
    return outputs


def read_design(path, lef_folder):
    say(f"chain order: reading {path}")
    design = netlist_reader.Netlist(path)
    outputs = read_directions(lef_folder)
    design.connect(outputs.get)
    flops = sorted(name for name, instance in design.instances.items()
                   if SCAN_FLOP.match(instance.cell) and not SPARE.match(name))
    say(f"chain order: {len(design.instances)} instances, {len(flops)} scan flops")
    return design, flops, outputs


def fan_in(design, flops, outputs):
    # For every scan flop, the scan flops whose outputs reach its D input
    # through combinational cells alone, as a bit set over the flop list, and
    # whether a reset port reaches it so, which marks a synchronous reset
    index = {name: bit for bit, name in enumerate(flops)}
    reset_bit = 1 << len(flops)
    memo = {port: reset_bit for port in RESET_PORTS}

    def inputs_of(instance):
        driven = outputs.get(instance.cell, set())
        return [net for pin, net in instance.pins.items() if pin not in driven]

    def sources(net):
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            drivers = design.drivers.get(current, [])
            if not drivers:
                memo[current] = 0
                continue
            instance = drivers[0][0]
            if SEQUENTIAL.match(instance.cell):
                memo[current] = 1 << index[instance.name] if instance.name in index else 0
                continue
            if not expanded:
                # A loop of combinational cells is cut where it closes
                open_nets.add(current)
                stack.append((current, True))
                stack.extend((input_net, False) for input_net in inputs_of(instance)
                             if input_net not in memo and input_net not in open_nets)
                continue
            value = 0
            for input_net in inputs_of(instance):
                value |= memo.get(input_net, 0)
            memo[current] = value
            open_nets.discard(current)
        return memo[net]

    cones = {}
    resets = {}
    for name in flops:
        data = design.instances[name].pins.get("D")
        cone = sources(data) if data else 0
        resets[name] = bool(cone & reset_bit)
        cones[name] = cone & ~(1 << index[name]) & (reset_bit - 1)
    say(f"chain order: {sum(resets.values())} of {len(flops)} scan flops have a synchronous reset")
    return cones, index, resets


def trace_chains(design, flops):
    # Each chain from its scan_in port to its last flop, following SI back
    # through repeaters
    flop_set = set(flops)
    successor = {}
    starts = {}
    for name in flops:
        net = design.instances[name].pins.get("SI")
        for _step in range(32):
            if net is None:
                raise OrderError(f"{name}/SI is open")
            port = re.match(r"scan_in\[(\d+)\]$", net)
            if port and net in design.ports:
                starts[int(port.group(1))] = name
                break
            drivers = design.drivers.get(net, [])
            if not drivers:
                raise OrderError(f"{name}/SI reaches net {net}, which nothing drives")
            instance, _pin = drivers[0]
            if instance.name in flop_set:
                if instance.name in successor:
                    raise OrderError(f"{instance.name} feeds the SI pins of two flops")
                successor[instance.name] = name
                break
            if not REPEATER.match(instance.cell):
                raise OrderError(f"{name}/SI reaches {instance.name} ({instance.cell})")
            net = instance.pins.get("A")
        else:
            raise OrderError(f"{name}/SI: no flop or scan_in within 32 repeaters")
    chains = {}
    for chain, first in sorted(starts.items()):
        order = [first]
        while order[-1] in successor:
            order.append(successor[order[-1]])
        chains[chain] = order
    placed = sum(len(order) for order in chains.values())
    if placed != len(flops):
        raise OrderError(f"the chains hold {placed} of {len(flops)} scan flops")
    return chains


def out_of_order(order, leaves, cones, index, resets):
    # Pairs on one chain where a flop of the fan-in of a flop without reset
    # comes after it, within its leaf and across leaves, and the flops that
    # have such a pair
    position = {name: place for place, name in enumerate(order)}
    members = 0
    for name in order:
        members |= 1 << index[name]
    counts = collections.Counter()
    for name in order:
        if resets[name]:
            continue
        late = False
        for bit in bits(cones[name] & members):
            other = FLOP_NAMES[bit]
            counts["related"] += 1
            if position[other] > position[name]:
                counts["leaf" if leaves[other] == leaves[name] else "across"] += 1
                late = True
        counts["flops"] += late
    return counts


def bits(value):
    while value:
        low = value & -value
        yield low.bit_length() - 1
        value ^= low


FLOP_NAMES = []


def strong_components(nodes, loads):
    # Tarjan's strongly connected components, without recursion
    number = {}
    low = {}
    stack = []
    on_stack = set()
    components = []
    counter = 0
    for root in nodes:
        if root in number:
            continue
        work = [(root, iter(loads[root]))]
        number[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            advanced = False
            for child in children:
                if child not in number:
                    number[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(loads[child])))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], number[child])
            if advanced:
                continue
            work.pop()
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] == number[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                components.append(component)
    return components


def loop_breakers(component, waiting, loads):
    # A small set of flops whose removal leaves a loop-free component: strip
    # the flops that no loop passes through, then take the flop with the most
    # loop edges in both directions, and repeat
    inside = set(component)
    before = {name: waiting[name] & inside for name in component}
    after = {name: loads[name] & inside for name in component}
    breakers = set()
    while inside:
        stripped = True
        while stripped:
            stripped = False
            for name in list(inside):
                if not before[name] or not after[name]:
                    inside.discard(name)
                    for other in after[name]:
                        before[other].discard(name)
                    for other in before[name]:
                        after[other].discard(name)
                    stripped = True
        if not inside:
            break
        chosen = max(sorted(inside), key=lambda name: len(before[name]) * len(after[name]))
        breakers.add(chosen)
        inside.discard(chosen)
        for other in after[chosen]:
            before[other].discard(chosen)
        for other in before[chosen]:
            after[other].discard(chosen)
    return breakers


def order_chain(walk, leaves, cones, index, resets):
    # Order the flops of each leaf of a chain, as the walk along the tree
    # meets them, so that the flops in the fan-in of a flop without reset
    # come before it. The leaves keep the walk's order. Loops cannot all be
    # ordered: in each loop a few flops are picked whose fan-in may come
    # later, so that as few flops as possible see a later one. Among the flops
    # that are free to go, the walk's order stands.
    order = []
    breakers = 0
    start = 0
    while start < len(walk):
        end = start
        while end < len(walk) and leaves[walk[end]] == leaves[walk[start]]:
            end += 1
        segment = walk[start:end]
        members = 0
        for name in segment:
            members |= 1 << index[name]
        waiting = {name: set() if resets[name] else {FLOP_NAMES[bit] for bit in bits(cones[name] & members)}
                   for name in segment}
        loads = collections.defaultdict(set)
        for name, before in waiting.items():
            for other in before:
                loads[other].add(name)
        for component in strong_components(segment, loads):
            if len(component) > 1:
                found = loop_breakers(component, waiting, loads)
                for name in found:
                    waiting[name] -= set(component)
                breakers += len(found)
        left = list(segment)
        while left:
            chosen = next((name for name in left if not waiting[name]), None)
            if chosen is None:
                raise OrderError("a leaf still holds a loop once its breakers are freed")
            order.append(chosen)
            left.remove(chosen)
            for load in loads[chosen]:
                waiting[load].discard(chosen)
        start = end
    return order, breakers


def leaf_breaks(order, leaves):
    return sum(1 for first, second in zip(order, order[1:]) if leaves[first] != leaves[second])


def summary(counts):
    return (f"{counts['related']} fan-in pairs of flops without reset, {counts['leaf']} out of order within a leaf "
            f"and {counts['across']} across leaves, {counts['flops']} flops with fan-in after them")


def command_rank(arguments):
    design, flops, outputs = read_design(arguments.netlist, arguments.lef)
    FLOP_NAMES[:] = flops
    cones, index, resets = fan_in(design, flops, outputs)
    # The database may escape brackets that the netlist writes plain
    plain_names = {name.replace("\\", ""): name for name in flops}
    walks = collections.defaultdict(list)
    leaves = {}
    given = {}
    for line in open(arguments.walk):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            raise OrderError(f"{arguments.walk}: unread line {line.strip()}")
        chain, walked, leaf = words
        name = plain_names.get(walked.replace("\\", ""))
        if name is None:
            raise OrderError(f"{arguments.walk}: {walked} is no scan flop of {arguments.netlist}")
        walks[int(chain)].append(name)
        leaves[name] = leaf
        given[name] = walked
    if len(leaves) != len(flops):
        raise OrderError(f"the walk names {len(leaves)} of {len(flops)} scan flops")
    walked = collections.Counter()
    ordered = collections.Counter()
    breakers = 0
    with open(arguments.out, "w") as handle:
        for chain, walk in sorted(walks.items()):
            order, broken = order_chain(walk, leaves, cones, index, resets)
            walked.update(out_of_order(walk, leaves, cones, index, resets))
            ordered.update(out_of_order(order, leaves, cones, index, resets))
            breakers += broken
            for rank, name in enumerate(order):
                handle.write(f"{given[name]} {chain} {rank}\n")
    say(f"chain order: as walked, {summary(walked)}")
    say(f"chain order: ordered, {summary(ordered)}; loops broken at {breakers} flops")


def command_report(arguments):
    design, flops, outputs = read_design(arguments.netlist, arguments.lef)
    FLOP_NAMES[:] = flops
    cones, index, resets = fan_in(design, flops, outputs)
    chains = trace_chains(design, flops)
    leaves = {name: design.instances[name].pins.get("CLK") for name in flops}
    totals = collections.Counter()
    for chain, order in chains.items():
        counts = out_of_order(order, leaves, cones, index, resets)
        totals.update(counts)
        say(f"chain order: chain {chain}: {len(order)} flops, {summary(counts)}")
    say(f"chain order: {len(chains)} chains, {summary(totals)}")
    if arguments.most is not None:
        if totals["leaf"] > arguments.most:
            say(f"CHAIN ORDER FAIL: {totals['leaf']} pairs out of order within a leaf, at most {arguments.most} allowed")
            return 1
        say(f"CHAIN ORDER PASS: {totals['leaf']} pairs out of order within a leaf, at most {arguments.most} allowed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Order the flops of each leaf of the scan chains after their "
                                     "fan-in, or count the pairs out of order in a stitched netlist")
    parser.add_argument("--lef", default=os.path.join(PLATFORM, "lef"), help="folder of the kit's LEF views")
    commands = parser.add_subparsers(dest="command", required=True)
    rank = commands.add_parser("rank", help="write each flop's chain and place from the walk along the tree")
    rank.add_argument("--netlist", required=True)
    rank.add_argument("--walk", required=True, help="lines of chain, flop and leaf clock net, in walk order")
    rank.add_argument("--out", required=True)
    report = commands.add_parser("report", help="count the pairs out of order on the stitched chains")
    report.add_argument("--netlist", required=True)
    report.add_argument("--most", type=int, help="fail above this many pairs out of order within a leaf")
    arguments = parser.parse_args()
    try:
        if arguments.command == "rank":
            command_rank(arguments)
            return 0
        return command_report(arguments)
    except (OrderError, netlist_reader.NetlistError, OSError) as error:
        say(f"CHAIN ORDER FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
