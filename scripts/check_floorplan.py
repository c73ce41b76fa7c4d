"""Floorplan and scan checks of a placed level against the specification's targets and the flow's settings."""

import collections
import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

# TARGETS
# Utilization is of standard cells over the core less its blocks, at placement before repair.
TARGETS = {
    "bow_slice": {"utilization": 0.62, "utilization_tolerance": 0.02, "chains": 4},
    "pisgah_bow": {"channel_um": 10.0, "chains": 4, "control_reach_um": 15.0},
}
EDGE_TOLERANCE_UM = 0.01


class Checks:
    def __init__(self):
        self.failed = []

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<12} {detail}", flush=True)
        if not passed:
            self.failed.append(name)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        raise KeyError(f"setting {name} is missing")
    return value


def plain(obj):
    return obj.getName().replace("\\", "")


def bus_bit(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def is_block(inst):
    return inst.getMaster().isBlock()


def is_physical_only(inst):
    return inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# LOADING
# A placed database, or a DEF with the LEFs named in CHECK_LEFS (the bad inputs under tests/cases).
def load(path):
    tech = Tech()
    design = Design(tech)
    if path.endswith(".def"):
        lefs = [setting("KIT_TECH_LEF")] + setting("KIT_CELL_LEFS").split() + os.environ.get("CHECK_LEFS", "").split()
        for lef in lefs:
            design.evalTclString(f"read_lef {lef}")
        design.evalTclString(f"read_def {path}")
    else:
        design.readDb(path)
    return tech, design, design.getBlock()


# PARTITIONS
# At the top, the partition for slice N is the instance whose sl_data its slcN_data ports drive, through the
# slice input register and the port buffers once they are in.
def partitions(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "bow_slice":
            continue
        iterm = inst.findITerm("sl_data[0]")
        net = iterm.getNet() if iterm else None
        for _ in range(8):
            if net is None:
                break
            for bterm in net.getBTerms():
                match = re.match(r"slc(\d)_data", plain(bterm))
                if match:
                    found[int(match.group(1))] = inst
            driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
            if driver is None:
                break
            data = driver.getInst().findITerm("D")
            if data is not None:
                net = data.getNet()
            elif is_repeater(driver.getInst()):
                net = next(other for other in driver.getInst().getITerms() if other.isInputSignal()).getNet()
            else:
                break
    return found


def utilization(checks, block, level, dbu):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cells = blocks = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if is_block(inst):
            blocks += area
        elif not is_physical_only(inst):
            cells += area
    value = cells / (core_area - blocks)
    target = TARGETS[level].get("utilization")
    if target is None:
        checks.item("utilization", True, f"{100 * value:.1f}% of the core less its blocks (no target at this level)")
        return
    tolerance = TARGETS[level]["utilization_tolerance"]
    flow = float(setting("FLOORPLAN_UTILIZATION"))
    passed = abs(value - target) <= tolerance and abs(flow - target) < 1e-6
    checks.item("utilization", passed, f"{100 * value:.1f}% of the core (target {100 * target:.0f}% within "
                f"{100 * tolerance:.0f} points), FLOORPLAN_UTILIZATION {flow}")


def keepouts(checks, block, dbu):
    blocks = [inst for inst in block.getInsts() if is_block(inst)]
    if not blocks:
        checks.item("keep-outs", True, "no macros or partitions at this level")
        return
    halo = round(float(setting("FLOORPLAN_HALO")) * dbu)
    core = block.getCoreArea()
    zones = []
    for inst in blocks:
        box = inst.getBBox()
        zones.append((plain(inst), max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                      min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))
    intruders = []
    for inst in block.getInsts():
        if is_block(inst) or inst.getPlacementStatus() == "NONE":
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
                intruders.append(f"{plain(inst)} in the halo of {name}")
                break
    uncovered = []
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for name, x0, y0, x1, y1 in zones:
        if not any(b.xMin() <= x0 and b.yMin() <= y0 and b.xMax() >= x1 and b.yMax() >= y1 for b in blockages):
            uncovered.append(name)
    detail = f"{len(zones)} blocks with a {halo / dbu} um halo: {len(intruders)} cells inside a halo"
    detail += f", {len(uncovered)} halos without a placement blockage"
    for text in (intruders + [f"no blockage over the halo of {name}" for name in uncovered])[:10]:
        detail += f"\n              {text}"
    checks.item("keep-outs", not intruders and not uncovered, detail)


# PINS
def side(block, bterm):
    pins = bterm.getBPins()
    if not pins or pins[0].getPlacementStatus() == "NONE":
        return None, None
    die = block.getDieArea()
    box = bterm.getBBox()
    tolerance = round(EDGE_TOLERANCE_UM * block.getDbUnitsPerMicron())
    x, y = centre(box)
    if box.xMin() - die.xMin() <= tolerance:
        return "west", y
    if die.xMax() - box.xMax() <= tolerance:
        return "east", y
    if box.yMin() - die.yMin() <= tolerance:
        return "south", x
    if die.yMax() - box.yMax() <= tolerance:
        return "north", x
    return "inside", None


def ports(block, pattern):
    return [bterm for bterm in block.getBTerms() if re.fullmatch(pattern, plain(bterm))]


def pin_rule(block, misses, pattern, edge, low=None, high=None, ordered=False):
    """Every port matching the pattern on the edge, within [low, high] along it, in bit order if asked."""
    found = ports(block, pattern)
    if not found:
        misses.append(f"no port matches {pattern}")
        return 0
    dbu = block.getDbUnitsPerMicron()
    places = []
    for bterm in found:
        where, along = side(block, bterm)
        if where != edge:
            misses.append(f"{plain(bterm)} is on the {where or 'unplaced'} side, not {edge}")
            continue
        if low is not None and not low - EDGE_TOLERANCE_UM * dbu <= along <= high + EDGE_TOLERANCE_UM * dbu:
            misses.append(f"{plain(bterm)} at {along / dbu:.2f} um lies outside {low / dbu:.2f} to {high / dbu:.2f}")
        places.append((bus_bit(plain(bterm)), along))
    if ordered:
        by_bus = collections.defaultdict(list)
        for (bus, bit), along in places:
            by_bus[bus].append((bit, along))
        for bus, bits in by_bus.items():
            bits.sort()
            for (bit, along), (next_bit, next_along) in zip(bits, bits[1:]):
                if next_along <= along:
                    misses.append(f"{bus}[{next_bit}] does not follow {bus}[{bit}] along the {edge} edge")
                    break
    return len(found)


def pins(checks, block, level, parts):
    misses = []
    count = 0
    if level == "bow_slice":
        count += pin_rule(block, misses, r"sl_data\[\d+\]", "west", ordered=True)
        count += pin_rule(block, misses, r"clk_slc|rst_slc_n", "west")
        count += pin_rule(block, misses, r"eb_data\[\d+\]", "east", ordered=True)
        count += pin_rule(block, misses, r"eb_valid|eb_marker|cfg_.*|sts_.*|clk_core|rst_core_n", "east")
        count += pin_rule(block, misses, r"test_mode|scan_en|scan_in.*|scan_out.*", "east")
        rules = "slice pins west in wire order, eb_ east in bit order, the rest east"
    else:
        if sorted(parts) != [0, 1, 2, 3]:
            checks.item("pins", False, f"partitions found for slices {sorted(parts)}, not 0 to 3")
            return
        for slice_index, inst in parts.items():
            box = inst.getBBox()
            count += pin_rule(block, misses, rf"slc{slice_index}_data\[\d+\]", "west", box.yMin(), box.yMax(),
                              ordered=True)
            count += pin_rule(block, misses, rf"clk_slc{slice_index}|rst_slc{slice_index}_n", "west", box.yMin(),
                              box.yMax())
            for lane in (2 * slice_index, 2 * slice_index + 1):
                count += pin_rule(block, misses, rf"ln{lane}_(data|hdr)\[\d+\]", "east", box.yMin(), box.yMax())
        middle = (parts[1].getBBox().yMax() + parts[2].getBBox().yMin()) / 2
        reach = (parts[2].getBBox().yMin() - parts[1].getBBox().yMax()) / 2
        count += pin_rule(block, misses, r"clk_core", "east", middle - reach, middle + reach)
        count += pin_rule(block, misses, r"clk_ser|rst_ser_n|rst_core_n", "east")
        count += pin_rule(block, misses, r"st_.*", "south")
        count += pin_rule(block, misses, r"clk_test|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "south")
        rules = ("slice ports west at their partition in wire order, lanes east at their band, clk_core east "
                 "in the channel between slices 1 and 2, status and test south")
    detail = f"{count} ports: {rules}; {len(misses)} misses"
    for text in misses[:10]:
        detail += f"\n              {text}"
    checks.item("pins", not misses, detail)


# MACRO ORIENTATION
# A macro's signal pins must face the standard cells that they connect to: of the connected cells that lie
# beside the macro, more lie on its pin side than on the opposite one. A partition keeps its slice pins west.
def orientation(checks, block, parts):
    dbu = block.getDbUnitsPerMicron()
    misses = []
    macros = 0
    for inst in block.getInsts():
        if not is_block(inst):
            continue
        box = inst.getBBox()
        if inst.getMaster().getName() == "bow_slice":
            iterm = inst.findITerm("sl_data[0]")
            x, _ = centre(iterm.getBBox())
            if x - box.xMin() > (box.xMax() - box.xMin()) / 2:
                misses.append(f"{plain(inst)} ({inst.getOrient()}) has its slice pins east")
            continue
        macros += 1
        pin_sides = collections.Counter()
        logic_sides = collections.Counter()
        unplaced = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                continue
            x, _ = centre(iterm.getBBox())
            pin_sides["west" if x < (box.xMin() + box.xMax()) / 2 else "east"] += 1
            for other in iterm.getNet().getITerms():
                cell = other.getInst()
                if cell == inst or is_block(cell):
                    continue
                if cell.getPlacementStatus() == "NONE":
                    unplaced += 1
                    continue
                cx, _ = centre(cell.getBBox())
                if cx < box.xMin():
                    logic_sides["west"] += 1
                elif cx > box.xMax():
                    logic_sides["east"] += 1
        pin_side = pin_sides.most_common(1)[0][0]
        facing = logic_sides.most_common(1)[0][0] if logic_sides else None
        if unplaced:
            misses.append(f"{plain(inst)}: {unplaced} connected cells are not placed yet")
        elif facing != pin_side:
            misses.append(f"{plain(inst)} ({inst.getOrient()}) has its pins {pin_side}, its logic lies {facing} "
                          f"({logic_sides['west']} west, {logic_sides['east']} east)")
    if not macros and not parts:
        checks.item("orientation", True, "no macros or partitions at this level")
        return
    detail = f"{macros} macros with pins facing their logic, partitions with slice pins west; {len(misses)} misses"
    for text in misses[:10]:
        detail += f"\n              {text}"
    checks.item("orientation", not misses, detail)


# SCAN CHAINS
def clock_source(block, iterm, trace_pins):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        inputs = [plain(bterm) for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return inputs[0]
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            return None
        source = None
        for pin in trace_pins:
            candidate = driver.getInst().findITerm(pin)
            if candidate is not None and candidate.isInputSignal():
                source = candidate
                break
        if source is None:
            return None
        net = source.getNet()
    return None


def is_repeater(inst):
    master = inst.getMaster()
    inputs = [mterm for mterm in master.getMTerms() if mterm.getIoType() == "INPUT"
              and mterm.getSigType() not in ("POWER", "GROUND")]
    outputs = [mterm for mterm in master.getMTerms() if mterm.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and re.match(r"(BUF|INV|HB)", master.getName()) is not None


def through_repeaters(net):
    """Nets reached from a net through buffers and inverters, the net itself first."""
    found = [net]
    index = 0
    while index < len(found):
        for iterm in found[index].getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_repeater(inst):
                out = next(other for other in inst.getITerms() if other.isOutputSignal())
                if out.getNet() is not None and out.getNet() not in found:
                    found.append(out.getNet())
        index += 1
    return found


def chains(checks, block, level, parts):
    scan_prefix = setting("KIT_SCAN_REPLACE").split(":")
    plain_prefix, scan_master = scan_prefix[0], scan_prefix[1]
    in_pin = setting("KIT_SCAN_IN_PIN")
    out_pin = setting("KIT_SCAN_OUT_PIN")
    clock_pin = setting("KIT_CLOCK_PIN")
    trace_pins = setting("SCAN_CLOCK_PINS").split()
    bits = [int(bit) for bit in setting("SCAN_BITS").split()]
    scan_in, scan_out = setting("SCAN_IN"), setting("SCAN_OUT")
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith(scan_master)}
    left_plain = [plain(inst) for inst in block.getInsts() if inst.getMaster().getName().startswith(plain_prefix)]
    misses = []
    if left_plain:
        misses.append(f"{len(left_plain)} flops were not replaced by scan flops, e.g. {left_plain[0]}")
    if len(bits) != TARGETS[level]["chains"]:
        misses.append(f"SCAN_BITS names {len(bits)} chains, not {TARGETS[level]['chains']}")

    on_chain = collections.Counter()
    rows = []
    for bit in bits:
        head = block.findBTerm(f"{scan_in}[{bit}]")
        tail = block.findBTerm(f"{scan_out}[{bit}]")
        if head is None or tail is None or head.getNet() is None:
            misses.append(f"chain {bit} has no {scan_in}[{bit}] or {scan_out}[{bit}] port")
            continue
        net = head.getNet()
        domains = collections.Counter()
        length = 0
        ended = False
        for _ in range(len(flops) + 1):
            reached = through_repeaters(net)
            if any(tail in reached_net.getBTerms() for reached_net in reached):
                ended = True
                break
            sinks = [iterm.getInst() for reached_net in reached for iterm in reached_net.getITerms()
                     if iterm.getMTerm().getName() == in_pin and iterm.getInst().getName() in flops]
            if len(sinks) != 1:
                misses.append(f"chain {bit} forks or breaks after {length} flops ({len(sinks)} scan inputs follow)")
                break
            flop = sinks[0]
            on_chain[flop.getName()] += 1
            domains[clock_source(block, flop.findITerm(clock_pin), trace_pins)] += 1
            length += 1
            net = flop.findITerm(out_pin).getNet()
            if net is None:
                misses.append(f"chain {bit} stops at {plain(flop)}, whose {out_pin} drives nothing")
                break
        if not ended:
            if not length:
                misses.append(f"chain {bit} is not stitched")
            continue
        if len(domains) != 1:
            misses.append(f"chain {bit} mixes clock domains {dict(domains)}")
        rows.append(f"chain {bit}: {length} flops on {next(iter(domains)) if domains else 'no clock'}")

    # The partitions' chains pass from the top's ports to theirs, through a lead-in of the top's own flops of one
    # clock domain where the flow stitched one.
    for slice_index, inst in parts.items():
        for chain in range(4):
            bit = 4 * slice_index + chain
            head = block.findBTerm(f"{scan_in}[{bit}]")
            tail = block.findBTerm(f"{scan_out}[{bit}]")
            pin_in = inst.findITerm(f"scan_in[{chain}]")
            pin_out = inst.findITerm(f"scan_out[{chain}]")
            net = head.getNet() if head is not None else None
            lead_in = collections.Counter()
            reached_pin = False
            for _ in range(len(flops) + 1):
                if net is None or pin_in is None:
                    break
                reached = through_repeaters(net)
                if pin_in.getNet() in reached:
                    reached_pin = True
                    break
                sinks = [iterm.getInst() for reached_net in reached for iterm in reached_net.getITerms()
                         if iterm.getMTerm().getName() == in_pin and iterm.getInst().getName() in flops]
                if len(sinks) != 1:
                    break
                on_chain[sinks[0].getName()] += 1
                lead_in[clock_source(block, sinks[0].findITerm(clock_pin), trace_pins)] += 1
                net = sinks[0].findITerm(out_pin).getNet()
            if not reached_pin:
                misses.append(f"{scan_in}[{bit}] does not reach {plain(inst)}/scan_in[{chain}]")
            elif len(lead_in) > 1:
                misses.append(f"the lead-in of {scan_in}[{bit}] mixes clock domains {dict(lead_in)}")
            elif lead_in:
                rows.append(f"chain {bit}: lead-in of {sum(lead_in.values())} flops on {next(iter(lead_in))} "
                            f"into {plain(inst)}/scan_in[{chain}]")
            if tail is None or pin_out is None or pin_out.getNet() is None \
                    or not any(tail in net.getBTerms() for net in through_repeaters(pin_out.getNet())):
                misses.append(f"{plain(inst)}/scan_out[{chain}] does not reach {scan_out}[{bit}]")

    unchained = [plain(flops[name]) for name in flops if on_chain[name] == 0]
    twice = [plain(flops[name]) for name in flops if on_chain[name] > 1]
    if unchained:
        misses.append(f"{len(unchained)} scan flops are on no chain, e.g. {unchained[0]}")
    if twice:
        misses.append(f"{len(twice)} scan flops are on two chains, e.g. {twice[0]}")
    lead_ins = sum(1 for row in rows if "lead-in" in row)
    detail = (f"{len(rows) - lead_ins} chains and {lead_ins} lead-ins over {len(flops)} scan flops, one clock domain "
              f"each; {len(misses)} misses")
    for text in rows + misses[:10]:
        detail += f"\n              {text}"
    checks.item("chains", not misses, detail)


# ROUTING LAYERS
def layers(checks, block, level):
    with open(f"signoff/{level}.limits.toml", "rb") as handle:
        routing = tomllib.load(handle)["routing"]
    tech = block.getDb().getTech()
    top = tech.findLayer(routing["top_layer"])
    supply = routing["top_supply_layer"]
    misses = []
    if setting("ROUTE_TOP_LAYER", "") != routing["top_layer"]:
        misses.append(f"ROUTE_TOP_LAYER is {setting('ROUTE_TOP_LAYER', 'unset')}, not {routing['top_layer']}")
    if setting("PDN_PIN_LAYER", "") != supply:
        misses.append(f"PDN_PIN_LAYER is {setting('PDN_PIN_LAYER', 'unset')}, not {supply}")
    high_pins = 0
    supply_layers = collections.Counter()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers[layer.getName()] += 1
                elif layer.getRoutingLevel() > top.getRoutingLevel():
                    high_pins += 1
    if high_pins:
        misses.append(f"{high_pins} signal pins lie above {top.getName()}")
    if not supply_layers:
        misses.append("the level has no supply pins yet")
    elif set(supply_layers) != {supply}:
        misses.append(f"supply pins on {sorted(supply_layers)}, not {supply} alone")
    high_wires = 0
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                high_wires += 1
                break
    if high_wires:
        misses.append(f"{high_wires} signal nets are routed above {top.getName()}")
    detail = (f"signals up to {top.getName()}, supply pins on {supply}; {routed} routed nets; "
              f"{len(misses)} misses")
    for text in misses:
        detail += f"\n              {text}"
    checks.item("layers", not misses, detail)


def channels(checks, block, level, parts):
    limit = TARGETS[level].get("channel_um")
    if limit is None:
        checks.item("channels", True, "no partitions at this level")
        return
    dbu = block.getDbUnitsPerMicron()
    boxes = [parts[index].getBBox() for index in sorted(parts)]
    gaps = [(later.yMin() - earlier.yMax()) / dbu for earlier, later in zip(boxes, boxes[1:])]
    flow = float(setting("FLOORPLAN_CHANNEL"))
    passed = len(boxes) == 4 and all(0 <= gap <= limit for gap in gaps) and flow <= limit
    checks.item("channels", passed, f"gaps between slices 0 to 3: {', '.join(f'{gap:.2f}' for gap in gaps)} um "
                f"(at most {limit}), FLOORPLAN_CHANNEL {flow}")


# OUTLINE
# Each strip is the narrowest that its setting allows once the partitions' corners sit on their 2.16 um grid,
# and the encoder segment is its setting to the site. The FIFO column is flush with the core's east edge.
BLOCK_GRID_UM = 2.16


def outline(checks, block, level, parts):
    if level != "pisgah_bow":
        checks.item("outline", True, "no strips at this level")
        return
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    halo = float(setting("FLOORPLAN_HALO"))
    site = float(setting("KIT_SITE_WIDTH"))
    boxes = [parts[index].getBBox() for index in sorted(parts)]
    macros = collections.defaultdict(list)
    for inst in block.getInsts():
        if is_block(inst) and inst.getMaster().getName() != "bow_slice":
            macros[inst.getMaster().getName()].append(inst.getBBox())
    deskew_east = max(box.xMax() for box in macros["fakeregfile_64x64"]) / dbu
    fifo_west = min(box.xMin() for box in macros["fakeregfile_128x64"]) / dbu
    fifo_east = max(box.xMax() for box in macros["fakeregfile_128x64"]) / dbu
    strips = [
        ("west strip", min(box.xMin() for box in boxes) / dbu - halo - core.xMin() / dbu, "FLOORPLAN_WEST_STRIP",
         BLOCK_GRID_UM),
        ("south strip", boxes[0].yMin() / dbu - halo - core.yMin() / dbu, "FLOORPLAN_SOUTH_STRIP", BLOCK_GRID_UM),
        ("north strip", core.yMax() / dbu - boxes[-1].yMax() / dbu - halo, "FLOORPLAN_NORTH_STRIP", BLOCK_GRID_UM),
        ("encoder segment", fifo_west - halo - deskew_east - halo, "FLOORPLAN_ENCODER_SEGMENT", site),
    ]
    misses = []
    rows = []
    for name, width, key, step in strips:
        target = float(setting(key))
        rows.append(f"{name} {width:.3f} um ({key} {target})")
        if not target - EDGE_TOLERANCE_UM <= width < target + step - EDGE_TOLERANCE_UM:
            misses.append(f"{name} is {width:.3f} um, not the narrowest step of {step} um from {target} um")
    if len({box.xMin() for box in boxes}) != 1:
        misses.append("the partitions do not share their west edge")
    if abs(fifo_east - core.xMax() / dbu) > site:
        misses.append(f"the FIFO column ends at {fifo_east:.3f} um, not at the core's east edge")
    width, height = die.dx() / dbu, die.dy() / dbu
    detail = f"die {width:.3f} x {height:.3f} um, {width * height:.0f} um2; {', '.join(rows)}; {len(misses)} misses"
    for text in misses:
        detail += f"\n              {text}"
    checks.item("outline", not misses, detail)


# TAPS IN SHORT ROWS
# The tap insertion's end caps are tap cells. A row segment too short for taps of its own holds one at each end.
def taps(checks, block, level):
    dbu = block.getDbUnitsPerMicron()
    short = 2 * float(setting("KIT_TAP_DISTANCE")) * dbu
    by_row = collections.defaultdict(list)
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE_WELLTAP":
            box = inst.getBBox()
            by_row[box.yMin()].append((box.xMin(), box.xMax()))
    segments = 0
    misses = []
    for row in block.getRows():
        box = row.getBBox()
        if box.dx() >= short:
            continue
        segments += 1
        inside = [span for span in by_row[box.yMin()] if span[0] >= box.xMin() and span[1] <= box.xMax()]
        west = any(left == box.xMin() for left, _ in inside)
        east = any(right == box.xMax() for _, right in inside)
        if not (west and east):
            misses.append(f"row {row.getName()} ({box.xMin() / dbu:.3f} to {box.xMax() / dbu:.3f} um at "
                          f"{box.yMin() / dbu:.3f} um) lacks a tap at its {'west' if not west else 'east'} end")
    detail = f"{segments} row segments under {short / dbu:.0f} um, each with a tap at both ends; {len(misses)} misses"
    for text in misses[:10]:
        detail += f"\n              {text}"
    checks.item("taps", not misses, detail)


# REGISTER GROUPS
# The plan puts each band's read-pointer copy in its own band east of the partitions, the rest of the deskew
# control at the clk_core pin between slices 1 and 2, and configuration and status east of slice 0 and south of
# its band or of its lower FIFO macro.
GROUPS = [
    (r"^u_deskew_ctrl\.u_pointer(\d)\.", "pointer"),
    (r"^u_deskew_ctrl\.", "deskew_ctrl"),
    (r"^u_(config|status)\.", "config_status"),
]


def register_groups(checks, block, level, parts):
    reach = TARGETS[level].get("control_reach_um")
    if reach is None:
        checks.item("groups", True, "no register groups at this level")
        return
    dbu = block.getDbUnitsPerMicron()
    clock = block.findBTerm("clk_core")
    clock_y = centre(clock.getBPins()[0].getBBox())[1] / dbu
    east = max(parts[index].getBBox().xMax() for index in parts) / dbu
    # Configuration and status lie south of slice 0, or with the compact outline's south strip, south of the
    # band's lower FIFO macro.
    status_top = parts[0].getBBox().yMin() / dbu
    if setting("FLOORPLAN_STATUS_BOX", "south") == "band":
        status_top = min(inst.getBBox().yMin() for inst in block.getInsts()
                         if inst.getMaster().getName() == "fakeregfile_128x64") / dbu
    counts = collections.Counter()
    misses = []
    for inst in block.getInsts():
        name = plain(inst)
        for pattern, group in GROUPS:
            found = re.match(pattern, name)
            if not found:
                continue
            x, y = (value / dbu for value in centre(inst.getBBox()))
            if group == "pointer":
                band = parts[int(found.group(1))].getBBox()
                placed = band.yMin() / dbu <= y <= band.yMax() / dbu and x > east
                group = f"pointer{found.group(1)}"
            elif group == "deskew_ctrl":
                placed = abs(y - clock_y) <= reach and x > east
            else:
                placed = y < status_top and x > east
            counts[group] += 1
            if not placed:
                misses.append(f"{name} of {group} at ({x:.2f}, {y:.2f})")
            break
    expected = ["pointer0", "pointer1", "pointer2", "pointer3", "deskew_ctrl", "config_status"]
    empty = [group for group in expected if not counts[group]]
    passed = not misses and not empty
    detail = ", ".join(f"{group} {counts[group]}" for group in expected)
    if empty:
        detail += f"; no registers in {', '.join(empty)}"
    if misses:
        detail += f"; {len(misses)} out of place, first {misses[0]}"
    checks.item("groups", passed, detail)


def main():
    level = setting("LEVEL")
    if level not in TARGETS:
        print(f"FAIL  level        no targets for {level}")
        sys.exit(1)
    _tech, _design, block = load(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    print(f"floorplan check of {level} on {sys.argv[1]}", flush=True)
    checks = Checks()
    parts = partitions(block)
    wanted = os.environ.get("CHECK_LIST", "utilization outline taps keep-outs pins orientation chains layers channels "
                            "groups").split()
    for name, run in [("utilization", lambda: utilization(checks, block, level, dbu)),
                      ("outline", lambda: outline(checks, block, level, parts)),
                      ("taps", lambda: taps(checks, block, level)),
                      ("keep-outs", lambda: keepouts(checks, block, dbu)),
                      ("pins", lambda: pins(checks, block, level, parts)),
                      ("orientation", lambda: orientation(checks, block, parts)),
                      ("chains", lambda: chains(checks, block, level, parts)),
                      ("layers", lambda: layers(checks, block, level)),
                      ("channels", lambda: channels(checks, block, level, parts)),
                      ("groups", lambda: register_groups(checks, block, level, parts))]:
        if name not in wanted:
            continue
        try:
            run()
        except Exception as error:  # a check that can't run fails
            checks.item(name, False, f"could not run: {type(error).__name__}: {error}")
    if checks.failed:
        print(f"floorplan check FAILED: {', '.join(checks.failed)}")
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
