import collections
import json
import re
import sys

import odb

import flowdb


def tcl(design, script):
    """Run Tcl in the session, and stop the step at its first error: evalTclString only returns the message."""
    design.evalTclString(f"set func_eco_status [catch {{{script}}} func_eco_message]")
    if design.evalTclString("set func_eco_status") != "0":
        flowdb.fail(design.evalTclString("set func_eco_message"))


def changed_pins(path):
    """Register input pins that equiv_simple could not prove equal, as (instance, pin)."""
    pins = []
    with open(path) as handle:
        for line in handle:
            match = re.search(r"Unproven \$equiv \S+ \\(\S+)_gold ", line)
            if match:
                pins.append(tuple(match.group(1).rsplit(".", 1)))
    return pins


def function_name(master_name):
    """Cell function without drive strength and threshold flavour: AO21x1_ASAP7_75t_R gives AO21."""
    return re.sub(r"x\d*(p\d+)?f?_ASAP7_75t_[A-Z]+$", "", master_name)


class Netlist:
    """The patched synthesis as Yosys writes it in JSON: bits are numbers, constants strings."""

    def __init__(self, path, top):
        modules = json.load(open(path))["modules"]
        self.cut_types = {name for name, module in modules.items() if "blackbox" in module.get("attributes", {})}
        module = modules[top]
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for bit in bits:
                        self.driver[bit] = (name, pin)
        self.port_bits = {}
        for name, port in module["ports"].items():
            if port["direction"] != "input":
                continue
            for index, bit in enumerate(port["bits"]):
                self.port_bits[bit] = f"{name}[{index}]" if len(port["bits"]) > 1 else name

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, bits[0]) for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input"]

    def cone(self, bit):
        """Combinational cells behind a bit, leaves first."""
        order = []
        seen = set()
        stack = [(bit, False)]
        while stack:
            bit, expanded = stack.pop()
            if isinstance(bit, str) or bit in self.port_bits:
                continue
            name, _ = self.driver[bit]
            if self.cells[name]["type"] in self.cut_types:
                continue
            if expanded:
                if name not in seen:
                    seen.add(name)
                    order.append(name)
                continue
            if name in seen:
                continue
            stack.append((bit, True))
            for _, input_bit in self.inputs(name):
                stack.append((input_bit, False))
        return order


class Database:
    """Nets of the released database, traced back through buffers for comparing cells by their inputs."""

    def __init__(self, design, block):
        self.design = design
        self.block = block
        self.insts = {flowdb.plain_name(inst): inst for inst in block.getInsts()}
        self.ports = {flowdb.plain_name(bterm): bterm for bterm in block.getBTerms()}
        self.roots = {}

    def is_buffer(self, inst):
        return self.design.isBuffer(inst.getMaster())

    def root(self, net):
        start = net
        while net.getId() not in self.roots:
            output = flowdb.driver(net)
            if output is None or not self.is_buffer(output.getInst()):
                break
            source = [iterm for iterm in output.getInst().getITerms() if iterm.isInputSignal()][0].getNet()
            if source is None:
                break
            net = source
        root = self.roots.get(net.getId(), net)
        self.roots[start.getId()] = root
        return root

    def port_net(self, name):
        """The net after the port's own buffers, where the released logic reads the port."""
        net = self.ports[name].getNet()
        while True:
            loads = flowdb.sinks(net)
            if len(loads) != 1 or not self.is_buffer(loads[0].getInst()):
                return net
            following = loads[0].getInst().getFirstOutput().getNet()
            if following is None:
                return net
            net = following

    def output_net(self, inst_name, pin):
        inst = self.insts[inst_name]
        iterm = inst.findITerm(pin)
        net = iterm.getNet()
        if net is None:
            net = flowdb.new_net(self.block, f"{inst.getName()}_{pin}")
            iterm.connect(net)
        return net

    def gate_key(self, function, inputs):
        return (function, tuple(sorted((pin, self.root(net).getId()) for pin, net in inputs)))

    def gate_index(self):
        """Every single-output combinational cell by its function and the roots of its input nets."""
        index = {}
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isFiller() or master.getType() != "CORE" or self.design.isSequential(master):
                continue
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
            inputs = [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in inst.getITerms() if iterm.isInputSignal()]
            if len(outputs) != 1 or outputs[0].getNet() is None or any(net is None for _, net in inputs):
                continue
            if any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms()):
                continue
            index.setdefault(self.gate_key(function_name(master.getName()), inputs), outputs[0].getNet())
        return index


def sweep(block, design, nets, removed):
    """Remove cells whose outputs drive nothing, from the given nets backwards. Returns the names of the nets
    that lost a load and still stand, and of those removed."""
    # Nets go by name, because one net can come up more than once after it has been destroyed.
    pending = [net.getName() for net in nets]
    thinned = set()
    destroyed = set()
    while pending:
        net = block.findNet(pending.pop())
        if net is None:
            continue
        if net.getBTerms() or flowdb.sinks(net):
            thinned.add(net.getName())
            continue
        thinned.discard(net.getName())
        output = flowdb.driver(net)
        if output is None:
            destroyed.add(net.getName())
            odb.dbNet_destroy(net)
            continue
        inst = output.getInst()
        master = inst.getMaster()
        if design.isSequential(master) or any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms()):
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if any(flowdb.sinks(other) or other.getBTerms() for other in outputs):
            continue
        pending += [iterm.getNet().getName() for iterm in inst.getITerms()
                    if iterm.isInputSignal() and iterm.getNet() is not None]
        removed.append((inst.getName(), master.getName()))
        odb.dbInst_destroy(inst)
        for dead in outputs:
            destroyed.add(dead.getName())
            odb.dbNet_destroy(dead)
    return thinned, destroyed


def pin_point(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def place_near(block, new_insts, registers):
    """Each new cell at the mean of its nets' fixed points and of the new cells beside it."""
    new_ids = {inst.getId() for inst in new_insts}
    nets = {}
    for inst in new_insts:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial():
                nets[net.getId()] = net
    fixed = {}
    members = {}
    for net_id, net in nets.items():
        points = []
        output = flowdb.driver(net)
        if output is not None and output.getInst().getId() not in new_ids:
            points.append(pin_point(output))
        for iterm in net.getITerms():
            if flowdb.plain_name(iterm.getInst()) in registers:
                points.append(pin_point(iterm))
        fixed[net_id] = points
        members[net_id] = [iterm.getInst().getId() for iterm in net.getITerms() if iterm.getInst().getId() in new_ids]

    core = block.getCoreArea()
    centre = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
    position = {}
    for inst in new_insts:
        points = [point for iterm in inst.getITerms() if iterm.getNet() is not None
                  for point in fixed.get(iterm.getNet().getId(), [])]
        position[inst.getId()] = tuple(sum(axis) / len(points) for axis in zip(*points)) if points else centre
    for _ in range(40):
        following = {}
        for inst in new_insts:
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getId() not in fixed:
                    continue
                points += fixed[net.getId()]
                points += [position[other] for other in members[net.getId()] if other != inst.getId()]
            following[inst.getId()] = tuple(sum(axis) / len(points) for axis in zip(*points)) if points else centre
        position = following

    for inst in new_insts:
        master = inst.getMaster()
        x, y = position[inst.getId()]
        x = min(max(int(x - master.getWidth() / 2), core.xMin()), core.xMax() - master.getWidth())
        y = min(max(int(y - master.getHeight() / 2), core.yMin()), core.yMax() - master.getHeight())
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")


def legalize(design, block, released):
    """Legal sites for the cells that the released database lacks, every released cell locked in place."""
    locked = []
    for inst in block.getInsts():
        if inst.getName() in released and inst.getPlacementStatus() in ("PLACED", "FIRM"):
            locked.append((inst, inst.getPlacementStatus()))
            inst.setPlacementStatus("LOCKED")
    tcl(design, "detailed_placement")
    for inst, status in locked:
        inst.setPlacementStatus(status)
    tcl(design, "check_placement -verbose")


def main():
    start, status_path, netlist_path, output = sys.argv[1:5]
    prefix = flowdb.settings("FUNC_ECO")
    reports = flowdb.settings("REPORTS")
    design, block = flowdb.open_block(start)
    tcl(design, """
        source flow/scripts/load.tcl
        source $::env(KIT_RC)
        set_dont_use $::env(KIT_DONT_USE)
    """)

    pins = changed_pins(status_path)
    if not pins:
        flowdb.fail(f"{status_path} names no changed register")
    netlist = Netlist(netlist_path, "gate")
    database = Database(design, block)

    # CHANGED REGISTERS
    # Only next-state inputs of flip-flops that the database holds under the same name are patched.
    flops = {name for name, cell in netlist.cells.items() if cell["type"] in netlist.cut_types}
    missing = sorted(name for name in flops if name not in database.insts)
    if missing:
        flowdb.fail(f"{len(missing)} registers of the patched synthesis are not in the database, {missing[0]} first")
    dropped = sorted(name for name, inst in database.insts.items()
                     if design.isSequential(inst.getMaster()) and name not in flops)
    if dropped:
        flowdb.fail(f"{len(dropped)} registers of the database are not in the patched synthesis, {dropped[0]} first")
    for name, pin in pins:
        if name not in flops or pin != "D" or not design.isSequential(database.insts[name].getMaster()):
            flowdb.fail(f"the patch changes {name}/{pin}, which is not the data input of a flip-flop")

    # FILLERS
    # Every filler leaves for now. The fill stage puts back each released filler whose sites stay free.
    fillers = [inst for inst in block.getInsts() if inst.getMaster().isFiller()]
    for inst in fillers:
        odb.dbInst_destroy(inst)
    print(f"{len(fillers)} fillers taken out")
    released = {inst.getName() for inst in block.getInsts()}

    tcl(design, """
        set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
          -clock $::env(CTS_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
        set_global_routing_layer_adjustment $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) $::env(ROUTE_ADJUSTMENT)
        global_route -start_incremental
    """)

    # NEW CONES
    # A cell of the new cone that the database already holds, with the same function on the same nets
    # (through buffers), is shared rather than copied, and buffers of the new cone are left out.
    index = database.gate_index()
    nets = {}
    new_insts = []
    shared = []
    counter = collections.Counter()

    def net_of(bit):
        if bit in nets:
            return nets[bit]
        if isinstance(bit, str):
            flowdb.fail(f"constant {bit} at a cell input: the patched synthesis should tie it")
        if bit in netlist.port_bits:
            net = database.port_net(netlist.port_bits[bit])
        else:
            name, pin = netlist.driver[bit]
            net = database.output_net(name, pin)
        nets[bit] = net
        return net

    for name, pin in pins:
        register_bit = netlist.cells[name]["connections"][pin][0]
        for cell_name in netlist.cone(register_bit):
            cell = netlist.cells[cell_name]
            (output_pin, output_bits), = [(p, b) for p, b in cell["connections"].items()
                                         if cell["port_directions"][p] == "output"]
            if output_bits[0] in nets:
                continue
            inputs = [(input_pin, net_of(bit)) for input_pin, bit in netlist.inputs(cell_name)]
            master = block.getDb().findMaster(cell["type"])
            if master is None:
                flowdb.fail(f"no master {cell['type']} in the database")
            if design.isBuffer(master):
                nets[output_bits[0]] = inputs[0][1]
                continue
            key = database.gate_key(function_name(cell["type"]), inputs)
            if key in index:
                nets[output_bits[0]] = index[key]
                shared.append(cell_name)
                continue
            counter["cell"] += 1
            inst = odb.dbInst_create(block, master, f"{prefix}_cell_{counter['cell']}")
            for input_pin, net in inputs:
                inst.findITerm(input_pin).connect(net)
            net = flowdb.new_net(block, f"{prefix}_net_{counter['cell']}")
            inst.findITerm(output_pin).connect(net)
            nets[output_bits[0]] = net
            index[key] = net
            new_insts.append(inst)

    # DATA INPUTS
    # The scan-replaced flip-flop keeps its scan input and enable. Only its data input changes net.
    old_nets = []
    rewired = []
    for name, pin in pins:
        iterm = database.insts[name].findITerm(pin)
        old = iterm.getNet()
        new = net_of(netlist.cells[name]["connections"][pin][0])
        if old is not None and old.getId() == new.getId():
            continue
        if old is not None:
            iterm.disconnect()
            old_nets.append(old)
        iterm.connect(new)
        rewired.append((name, old.getName() if old is not None else "-", new.getName()))

    # DEAD CELLS
    removed = []
    thinned, destroyed = sweep(block, design, old_nets, removed)

    # PLACEMENT
    registers = {name for name, _ in pins}
    place_near(block, new_insts, registers)
    legalize(design, block, released)

    # NEW CONES ON PLACEMENT
    # The new cones are sized and buffered on placement parasitics before routing, and the ECO rounds repair
    # what is left on extracted ones. Every released cell, and every net that no new cell touches, is
    # dont_touch meanwhile.
    open_nets = {iterm.getNet().getId() for inst in new_insts for iterm in inst.getITerms()
                 if iterm.getNet() is not None}
    held = []
    for inst in block.getInsts():
        if inst.getName() in released and not inst.isDoNotTouch():
            inst.setDoNotTouch(True)
            held.append(inst)
    for net in block.getNets():
        if net.getId() not in open_nets and not net.isSpecial() and not net.isDoNotTouch():
            net.setDoNotTouch(True)
            held.append(net)
    tcl(design, """
        set ::clock_tree_built 1
        read_sdc $::env(FLOW_SDC)
        estimate_parasitics -placement
        repair_design
        repair_timing -setup -setup_margin $::env(FUNC_ECO_SETUP_MARGIN) -verbose
        set stage func_eco_patch
        set parasitics placement
        source flow/scripts/timing_report.tcl
    """)
    for item in held:
        item.setDoNotTouch(False)
    legalize(design, block, released)
    new_insts = [inst for inst in block.getInsts() if inst.getName() not in released]

    # WIRES
    # Nets that gained or lost a pin lose their wires and are routed again. Every other net keeps its wires.
    touched = {}
    for inst in new_insts:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and not iterm.getNet().isSpecial():
                touched[iterm.getNet().getName()] = iterm.getNet()
    for name in [new_name for _, _, new_name in rewired] + sorted(thinned):
        if block.findNet(name) is not None:
            touched[name] = block.findNet(name)
    for net in touched.values():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())

    tcl(design, "global_route -end_incremental -verbose "
                "-congestion_report_file $::env(REPORTS)/func_eco_groute_congestion.rpt")

    # REPORT
    lines = [f"registers changed    {len(pins)}",
             f"cells added          {len(new_insts)}",
             f"cells shared         {len(shared)}",
             f"cells removed        {len(removed)}",
             f"fillers taken out    {len(fillers)}",
             f"nets rewired         {len(touched)}",
             f"nets removed         {len(destroyed)}", ""]
    lines += ["registers and their data nets (old, new):"]
    lines += [f"  {name} {old} -> {new}" for name, old, new in rewired]
    lines += ["", "cells added:"]
    lines += [f"  {inst.getName()} {inst.getMaster().getName()}" for inst in new_insts]
    lines += ["", "cells removed:"]
    lines += [f"  {name} {master}" for name, master in removed]
    lines += ["", "nets rewired:"]
    lines += [f"  {name}" for name in sorted(touched)]
    lines += ["", "nets removed:"]
    lines += [f"  {name}" for name in sorted(destroyed)]
    report = "\n".join(lines) + "\n"
    print("\n".join(lines[:8]))
    with open(f"{reports}/func_eco_patch.txt", "w") as handle:
        handle.write(report)

    flowdb.write_block(design, output)


if __name__ == "__main__":
    main()
