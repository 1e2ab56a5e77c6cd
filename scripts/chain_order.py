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
    # through combinational cells alone, as a bit set over the flop list
    index = {name: bit for bit, name in enumerate(flops)}
    memo = {}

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
    for name in flops:
        data = design.instances[name].pins.get("D")
        cones[name] = sources(data) & ~(1 << index[name]) if data else 0
    return cones, index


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


def violations(order, cones, index):
    # Pairs on one chain where a flop of the fan-in comes after its load
    position = {name: place for place, name in enumerate(order)}
    members = 0
    for name in order:
        members |= 1 << index[name]
    pairs = 0
    related = 0
    for name in order:
        inside = cones[name] & members
        for bit in bits(inside):
            related += 1
            if position[FLOP_NAMES[bit]] > position[name]:
                pairs += 1
    return pairs, related


def late_loads(order, cones, index):
    # Flops with at least one flop of their fan-in after them on the chain
    position = {name: place for place, name in enumerate(order)}
    members = 0
    for name in order:
        members |= 1 << index[name]
    return sum(1 for name in order
               if any(position[FLOP_NAMES[bit]] > position[name] for bit in bits(cones[name] & members)))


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


def order_chain(walk, leaves, positions, cones, index):
    # Order one chain so that the flops of each flop's fan-in come first.
    # Loops cannot all be ordered: in each loop of the chain a few flops are
    # picked whose fan-in may come later, so that as few flops as possible
    # see a later one. Among the flops that are free to go, those of the
    # leaf in hand go first, so that neighbours share a leaf as far as the
    # order allows, then the nearest to the last one. Taking the earliest of
    # the walk instead made the chains a third longer.
    members = 0
    for name in walk:
        members |= 1 << index[name]
    walk_place = {name: place for place, name in enumerate(walk)}
    waiting = {name: set(FLOP_NAMES[bit] for bit in bits(cones[name] & members)) for name in walk}
    loads = collections.defaultdict(set)
    for name, before in waiting.items():
        for other in before:
            loads[other].add(name)
    breakers = set()
    for component in strong_components(walk, loads):
        if len(component) > 1:
            found = loop_breakers(component, waiting, loads)
            for name in found:
                waiting[name] -= set(component)
            breakers |= found
    left = set(walk)
    order = []
    leaf = None
    while left:
        free = [name for name in left if not waiting[name]]
        if not free:
            raise OrderError("the chain still holds a loop once its breakers are freed")
        if order:
            last = positions[order[-1]]
            chosen = min(free, key=lambda name: (leaves[name] != leaf, abs(positions[name][0] - last[0])
                                                 + abs(positions[name][1] - last[1]), walk_place[name]))
        else:
            chosen = min(free, key=lambda name: walk_place[name])
        order.append(chosen)
        left.discard(chosen)
        leaf = leaves[chosen]
        for load in loads[chosen]:
            waiting[load].discard(chosen)
    return order, len(breakers)


def leaf_breaks(order, leaves):
    return sum(1 for first, second in zip(order, order[1:]) if leaves[first] != leaves[second])


def chain_length(order, positions):
    return sum(abs(positions[first][0] - positions[second][0]) + abs(positions[first][1] - positions[second][1])
               for first, second in zip(order, order[1:]))


def command_rank(arguments):
    design, flops, outputs = read_design(arguments.netlist, arguments.lef)
    FLOP_NAMES[:] = flops
    cones, index = fan_in(design, flops, outputs)
    # The database may escape brackets that the netlist writes plain
    plain_names = {name.replace("\\", ""): name for name in flops}
    walks = collections.defaultdict(list)
    leaves = {}
    positions = {}
    given = {}
    for line in open(arguments.walk):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            raise OrderError(f"{arguments.walk}: unread line {line.strip()}")
        chain, walked, leaf, x, y = words
        name = plain_names.get(walked.replace("\\", ""))
        if name is None:
            raise OrderError(f"{arguments.walk}: {walked} is no scan flop of {arguments.netlist}")
        walks[int(chain)].append(name)
        leaves[name] = leaf
        positions[name] = (int(x), int(y))
        given[name] = walked
    if len(leaves) != len(flops):
        raise OrderError(f"the walk names {len(leaves)} of {len(flops)} scan flops")
    totals = collections.Counter()
    with open(arguments.out, "w") as handle:
        for chain, walk in sorted(walks.items()):
            before, related = violations(walk, cones, index)
            order, _breakers = order_chain(walk, leaves, positions, cones, index)
            after, _related = violations(order, cones, index)
            say(f"chain order: chain {chain}: {len(order)} flops, {related} fan-in pairs, out of order "
                f"{before} as walked, {after} ordered; leaf changes {leaf_breaks(walk, leaves)} as walked, "
                f"{leaf_breaks(order, leaves)} ordered")
            totals.update(related=related, before=before, after=after, walked_breaks=leaf_breaks(walk, leaves),
                          breaks=leaf_breaks(order, leaves), walked_length=chain_length(walk, positions),
                          length=chain_length(order, positions))
            for rank, name in enumerate(order):
                handle.write(f"{given[name]} {chain} {rank}\n")
    say(f"chain order: {totals['related']} fan-in pairs within chains, {totals['after']} out of order "
        f"({totals['before']} as walked), {totals['breaks']} leaf changes ({totals['walked_breaks']} as walked), "
        f"{totals['length'] / 1000:.0f} um between neighbours ({totals['walked_length'] / 1000:.0f} as walked)")


def command_report(arguments):
    design, flops, outputs = read_design(arguments.netlist, arguments.lef)
    FLOP_NAMES[:] = flops
    cones, index = fan_in(design, flops, outputs)
    chains = trace_chains(design, flops)
    total = 0
    related_total = 0
    late_total = 0
    for chain, order in chains.items():
        pairs, related = violations(order, cones, index)
        late = late_loads(order, cones, index)
        total += pairs
        related_total += related
        late_total += late
        say(f"chain order: chain {chain}: {len(order)} flops, {related} fan-in pairs, {pairs} out of order, "
            f"{late} flops with fan-in after them")
    say(f"chain order: {len(chains)} chains, {related_total} fan-in pairs within chains, {total} out of order, "
        f"{late_total} flops with fan-in after them")
    if arguments.most is not None:
        if total > arguments.most:
            say(f"CHAIN ORDER FAIL: {total} pairs out of order, at most {arguments.most} allowed")
            return 1
        say(f"CHAIN ORDER PASS: {total} pairs out of order, at most {arguments.most} allowed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Order scan chains after their flops' fan-in, or count "
                                     "the pairs out of order in a stitched netlist")
    parser.add_argument("--lef", default=os.path.join(PLATFORM, "lef"), help="folder of the kit's LEF views")
    commands = parser.add_subparsers(dest="command", required=True)
    rank = commands.add_parser("rank", help="write each flop's chain and place from the walk along the tree")
    rank.add_argument("--netlist", required=True)
    rank.add_argument("--walk", required=True, help="lines of chain, flop, leaf clock net and place, in walk order")
    rank.add_argument("--out", required=True)
    report = commands.add_parser("report", help="count the pairs out of order on the stitched chains")
    report.add_argument("--netlist", required=True)
    report.add_argument("--most", type=int, help="fail above this many pairs out of order")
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
