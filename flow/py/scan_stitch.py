import collections
import math
import sys

import odb

import flowdb


def clock_source(iterm, trace_pins):
    """Input port that a clock pin traces back to, through clock gates, buffers and muxes."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return flowdb.plain_name(ports[0])
        output = flowdb.driver(net)
        if output is None:
            return None
        inst = output.getInst()
        for pin in trace_pins:
            source = inst.findITerm(pin)
            if source is not None and source.isInputSignal():
                net = source.getNet()
                break
        else:
            return None
    return None


def successor(flop, out_pin, data_pin):
    """The flop whose data input the given flop drives, through at most three buffers or inverters."""
    found = set()
    nets = [flop.findITerm(out_pin).getNet()]
    for _ in range(4):
        following = []
        for net in nets:
            if net is None:
                continue
            for sink in flowdb.sinks(net):
                inst = sink.getInst()
                master = inst.getMaster()
                if sink.getMTerm().getName() == data_pin and inst.findITerm(out_pin) is not None:
                    found.add(inst.getName())
                elif flowdb.is_repeater(master):
                    following.append(inst.getFirstOutput().getNet())
        nets = following
    return found


def is_tie_or_buffer(inst):
    master = inst.getMaster()
    return flowdb.is_tie(master) or flowdb.is_repeater(master)


def prune(net):
    """Remove ties and buffers left driving nothing once a port has been taken off their net."""
    while net is not None and not net.getBTerms() and not flowdb.sinks(net):
        output = flowdb.driver(net)
        if output is None or not is_tie_or_buffer(output.getInst()):
            break
        inst = output.getInst()
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        print(f"removed {inst.getMaster().getName()} {inst.getName()}, left without a load")
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        net = inputs[0] if inputs else None


def snake(items, location, width, height):
    """Boustrophedon order over horizontal strips, south to north."""
    strips = max(1, round(math.sqrt(len(items) / 2.0 * height / max(width, 1))))
    strip_height = height / strips
    ordered = []
    for index in range(strips):
        strip = [item for item in items if min(int(location[item][1] / strip_height), strips - 1) == index]
        strip.sort(key=lambda item: location[item][0], reverse=bool(index % 2))
        ordered.extend(strip)
    return ordered


def loop(items, location, x_range, height):
    """Out along the west half of a column and back along its east half, so that the order starts and ends at
    the column's south edge, the end at its south-east corner."""
    if len(items) < 4:
        return sorted(items, key=lambda item: (location[item][1], location[item][0]))
    middle = sorted(location[item][0] for item in items)[len(items) // 2]
    west = [item for item in items if location[item][0] < middle]
    east = [item for item in items if location[item][0] >= middle]
    ordered = []
    for half, northward, width in ((west, True, middle - x_range[0]), (east, False, x_range[1] - middle)):
        strips = max(1, round(math.sqrt(len(half) / 2.0 * height / max(width, 1))))
        strip_height = height / strips
        indices = range(strips) if northward else range(strips - 1, -1, -1)
        for count, index in enumerate(indices):
            strip = [item for item in half if min(int(location[item][1] / strip_height), strips - 1) == index]
            # The last strip of the east half runs eastwards, so that the order ends in the south-east.
            eastward = (strips - 1 - count) % 2 == 0
            strip.sort(key=lambda item: location[item][0], reverse=not eastward)
            ordered.extend(strip)
    return ordered


def columns(items, location, count):
    """Items in count columns of equal size, west to east."""
    ranked = sorted(items, key=lambda item: location[item][0])
    size = len(ranked) / count
    parts = [ranked[round(index * size):round((index + 1) * size)] for index in range(count)]
    return parts


def share(counts, chains):
    """Chains for each domain in proportion to its flops, at least one each (largest remainder)."""
    total = sum(counts.values())
    exact = {domain: chains * count / total for domain, count in counts.items()}
    given = {domain: max(1, int(value)) for domain, value in exact.items()}
    while sum(given.values()) < chains:
        domain = max(exact, key=lambda name: exact[name] - given[name])
        given[domain] += 1
    while sum(given.values()) > chains:
        domain = max((name for name in given if given[name] > 1), key=lambda name: given[name] - exact[name])
        given[domain] -= 1
    return given


def main():
    design, block = flowdb.open_block(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    scan_prefix = flowdb.settings("KIT_SCAN_REPLACE").split(":")[1]
    in_pin = flowdb.settings("KIT_SCAN_IN_PIN")
    out_pin = flowdb.settings("KIT_SCAN_OUT_PIN")
    enable_pin = flowdb.settings("KIT_SCAN_ENABLE_PIN")
    clock_pin = flowdb.settings("KIT_CLOCK_PIN")
    trace_pins = flowdb.settings("SCAN_CLOCK_PINS").split()
    sync_first = flowdb.settings("SCAN_SYNC_FIRST").split()
    bits = [int(bit) for bit in flowdb.settings("SCAN_BITS").split()]
    scan_in = flowdb.settings("SCAN_IN")
    scan_out = flowdb.settings("SCAN_OUT")
    # Domain=INSTANCE/PIN: the level's flops of that domain are stitched ahead of a partition's scan input.
    lead_in = dict(entry.split("=", 1) for entry in flowdb.settings("SCAN_LEAD_IN", "").split())
    if lead_in:
        # The partition's own chain report says which of its chains each lead-in joins.
        partition_domains = {}
        with open(flowdb.settings("SCAN_PARTITION_REPORT")) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 3 and fields[0].isdigit() and fields[2].isdigit():
                    partition_domains[int(fields[0])] = fields[1]
        wanted = flowdb.settings("SCAN_PARTITION_DOMAIN")
        for source, pin_name in lead_in.items():
            bit = int(pin_name.rsplit("[", 1)[1].rstrip("]"))
            if partition_domains.get(bit) != wanted:
                flowdb.fail(f"lead-in of {source} joins partition chain {bit}, which is in "
                            f"{partition_domains.get(bit)}, not {wanted}")
    enable_net = block.findNet(flowdb.settings("SCAN_ENABLE"))
    if enable_net is None:
        flowdb.fail("the scan enable port has no net")

    # FLOPS AND THEIR DOMAINS
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith(scan_prefix)}
    if not flops:
        flowdb.fail("no scan flops")
    domain = {}
    for name, inst in flops.items():
        source = clock_source(inst.findITerm(clock_pin), trace_pins)
        if source is None:
            flowdb.fail(f"the clock of {flowdb.plain_name(inst)} traces to no input port")
        domain[name] = source
        if inst.getPlacementStatus() not in ("PLACED", "FIXED", "LOCKED", "FIRM"):
            flowdb.fail(f"{flowdb.plain_name(inst)} is not placed")

    # SYNCHRONIZER PAIRS
    # A first stage is followed in its chain by its own second stage, so that it feeds nothing else
    # and never ends a chain.
    follower = {}
    for name, inst in flops.items():
        if flowdb.matches(name, sync_first):
            found = successor(inst, out_pin, "D")
            if len(found) != 1 or next(iter(found)) not in flops:
                flowdb.fail(f"synchronizer first stage {flowdb.plain_name(inst)} has no single second stage")
            follower[name] = next(iter(found))
    followers = set(follower.values())
    if set(follower) & followers:
        flowdb.fail("a synchronizer second stage is also matched as a first stage")

    # CHAINS BY DOMAIN AND LOCATION
    die = block.getDieArea()
    location = {}
    for name, inst in flops.items():
        box = inst.getBBox()
        location[name] = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    items_by_domain = collections.defaultdict(list)
    for name in flops:
        if name not in followers:
            items_by_domain[domain[name]].append(name)
    counts = collections.Counter(source for source in domain.values() if source not in lead_in)
    if len(counts) > len(bits):
        flowdb.fail(f"{len(counts)} clock domains for {len(bits)} chains")
    given = share(counts, len(bits))

    # snake: one boustrophedon over the die, cut into the domain's chains. loop: the domain's flops in one column
    # a chain, each chain out along the west half of its column and back along the east half, so that every
    # chain ends at the south edge, where a level with its scan ports in the south-east corner has them.
    order = flowdb.settings("SCAN_ORDER", "snake")
    if order not in ("snake", "loop"):
        flowdb.fail(f"SCAN_ORDER {order} is neither snake nor loop")
    chains = []
    for source in sorted(counts):
        if order == "loop":
            for part in columns(items_by_domain[source], location, given[source]):
                xs = [location[item][0] for item in part]
                ordered = loop(part, location, (min(xs), max(xs)), die.dy() / dbu)
                chains.append((source, [[item] + ([follower[item]] if item in follower else []) for item in ordered]))
            continue
        ordered = snake(items_by_domain[source], location, die.dx() / dbu, die.dy() / dbu)
        expanded = []
        for item in ordered:
            expanded.append([item] + ([follower[item]] if item in follower else []))
        size = counts[source] / given[source]
        domain_chains = [[]]
        for group in expanded:
            if sum(len(kept) for kept in domain_chains[-1]) >= size and len(domain_chains) < given[source]:
                domain_chains.append([])
            domain_chains[-1].append(group)
        chains.extend((source, chain) for chain in domain_chains)

    # CHAIN ENDS AT THEIR OUTPUT PINS
    # The path from a chain's last flop to its scan output leaves the level, so each chain runs towards its
    # output pin: where that pin lies nearer the chain's first flop than its last, the chain is taken in the
    # other order, synchronizer pairs kept in theirs. The scan input's path ends at a flop and is the shorter.
    def pin_location(name):
        bterm = block.findBTerm(name)
        if bterm is None:
            flowdb.fail(f"no port {name}")
        box = bterm.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)

    def distance(point, name):
        return abs(location[name][0] - point[0]) + abs(location[name][1] - point[1])

    reversed_bits = []
    for index, (bit, (source, groups)) in enumerate(zip(bits, chains)):
        tail = pin_location(f"{scan_out}[{bit}]")
        if distance(tail, groups[0][0]) < distance(tail, groups[-1][-1]):
            groups = groups[::-1]
            reversed_bits.append(bit)
        chains[index] = (source, [name for group in groups for name in group])

    # The SDC times each scan bit against the clock of its chain, so the stitching must give that clock.
    expected = dict(entry.split("=", 1) for entry in flowdb.settings("SCAN_BIT_DOMAINS").split())
    for bit, (source, _) in zip(bits, chains):
        if expected.get(str(bit)) != source:
            flowdb.fail(f"chain {bit} is in {source}, but the SDC times it against {expected.get(str(bit))}")

    # LEAD-IN CHAINS
    # A partition's scan input keeps its net from the level's port, and the lead-in flops are spliced in
    # between, so that the chain stays in the partition's clock domain from the port to its end.
    lead_rows = []
    for source, pin_name in sorted(lead_in.items()):
        chain = []
        for item in snake(items_by_domain.get(source, []), location, die.dx() / dbu, die.dy() / dbu):
            chain.extend([item] + ([follower[item]] if item in follower else []))
        if not chain:
            flowdb.fail(f"no flop of domain {source} for the lead-in to {pin_name}")
        inst_name, _, pin = pin_name.partition("/")
        target_inst = block.findInst(inst_name)
        target = target_inst.findITerm(pin) if target_inst is not None else None
        if target is None or target.getNet() is None:
            flowdb.fail(f"lead-in pin {pin_name} is missing or unconnected")
        net = target.getNet()
        target.disconnect()
        wire = 0.0
        for index, name in enumerate(chain):
            inst = flops[name]
            inst.findITerm(in_pin).connect(net)
            if inst.findITerm(enable_pin).getNet() is None:
                inst.findITerm(enable_pin).connect(enable_net)
            out = inst.findITerm(out_pin)
            net = out.getNet()
            if net is None:
                net = flowdb.new_net(block, f"scan_lead_{flowdb.plain_name(target_inst)}_{index}")
                out.connect(net)
            if index:
                previous = location[chain[index - 1]]
                wire += abs(location[name][0] - previous[0]) + abs(location[name][1] - previous[1])
        if flowdb.matches(chain[-1], sync_first):
            flowdb.fail(f"the lead-in to {pin_name} ends on a synchronizer first stage")
        target.connect(net)
        lead_rows.append((pin_name, source, chain, wire))

    # STITCHING
    rows = []
    for bit, (source, chain) in zip(bits, chains):
        head = block.findBTerm(f"{scan_in}[{bit}]")
        tail = block.findBTerm(f"{scan_out}[{bit}]")
        if head is None or tail is None:
            flowdb.fail(f"no port {scan_in}[{bit}] or {scan_out}[{bit}]")
        net = head.getNet()
        if net is None:
            net = flowdb.new_net(block, f"{scan_in}[{bit}]")
            head.connect(net)
        wire = 0.0
        for index, name in enumerate(chain):
            inst = flops[name]
            inst.findITerm(in_pin).connect(net)
            if inst.findITerm(enable_pin).getNet() is None:
                inst.findITerm(enable_pin).connect(enable_net)
            out = inst.findITerm(out_pin)
            net = out.getNet()
            if net is None:
                net = flowdb.new_net(block, f"scan_{bit}_{index}")
                out.connect(net)
            if index:
                previous = location[chain[index - 1]]
                wire += abs(location[name][0] - previous[0]) + abs(location[name][1] - previous[1])
        if flowdb.matches(chain[-1], sync_first):
            flowdb.fail(f"chain {bit} ends on a synchronizer first stage")
        tie_net = tail.getNet()
        tail.disconnect()
        tail.connect(net)
        prune(tie_net)
        rows.append((bit, source, chain, wire))

    # CHECKS
    for name, inst in flops.items():
        if inst.findITerm(in_pin).getNet() is None or inst.findITerm(enable_pin).getNet() != enable_net:
            flowdb.fail(f"{flowdb.plain_name(inst)} is left out of the chains")
    if sum(len(chain) for _, _, chain, _ in rows + lead_rows) != len(flops):
        flowdb.fail("a flop sits in two chains")

    # REPORT
    lines = [f"chains {len(rows)}, scan flops {len(flops)}, synchronizer pairs kept together {len(follower)}",
             "taken towards the output pin: " + (" ".join(str(bit) for bit in reversed_bits) or "none"), ""]
    lines.append(f"{'bit':>3} {'domain':<12} {'flops':>6} {'wire_um':>9}  first -> last")
    for bit, source, chain, wire in rows:
        lines.append(f"{bit:>3} {source:<12} {len(chain):>6} {wire:>9.0f}  "
                     f"{flowdb.plain_name(flops[chain[0]])} -> {flowdb.plain_name(flops[chain[-1]])}")
    for pin_name, source, chain, wire in lead_rows:
        lines.append(f"{pin_name:>3} {source:<12} {len(chain):>6} {wire:>9.0f}  "
                     f"{flowdb.plain_name(flops[chain[0]])} -> {flowdb.plain_name(flops[chain[-1]])}")
    summary = "\n".join(lines)
    print(summary)
    with open(f"{flowdb.settings('REPORTS')}/scan_chains.txt", "w") as handle:
        handle.write(summary + "\n\n")
        for bit, source, chain, _ in rows:
            handle.write(f"chain {bit} {source} {scan_in}[{bit}] -> {scan_out}[{bit}]\n")
            handle.writelines(f"  {flowdb.plain_name(flops[name])}\n" for name in chain)
        for pin_name, source, chain, _ in lead_rows:
            handle.write(f"lead-in {source} -> {pin_name}\n")
            handle.writelines(f"  {flowdb.plain_name(flops[name])}\n" for name in chain)

    flowdb.write_block(design, sys.argv[2])


if __name__ == "__main__":
    main()
