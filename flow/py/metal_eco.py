import sys

import odb

import flowdb
from func_eco_check import read_detached, wire_shapes


# QUERIES
def one(found, what):
    if len(found) != 1:
        flowdb.fail(f"{len(found)} matches for {what}, expected one")
    return found[0]


def master_is(inst, *kinds):
    name = inst.getMaster().getName()
    return any(name.startswith(kind + "x") for kind in kinds)


def driver_inst(net, what):
    iterm = flowdb.driver(net) if net is not None else None
    if iterm is None:
        flowdb.fail(f"{what} has no driving cell")
    return iterm.getInst()


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        flowdb.fail(f"{flowdb.plain_name(inst)}/{pin} is not connected")
    return iterm.getNet()


def source_net(net):
    """The net behind any chain of buffers that drives this one."""
    while True:
        cell = driver_inst(net, net.getName())
        if not master_is(cell, "BUF", "HB1", "HB2", "HB3", "HB4"):
            return net
        net = pin_net(cell, "A")


def register(block, prefix):
    return one([inst for inst in block.getInsts() if flowdb.plain_name(inst).startswith(prefix + "$")
                and inst.getMaster().isSequential()], f"register {prefix}")


def centre(block, inst):
    box = inst.getBBox()
    dbu = block.getDbUnitsPerMicron()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def distance_um(block, first, second):
    (x1, y1), (x2, y2) = centre(block, first), centre(block, second)
    return abs(x1 - x2) + abs(y1 - y2)


def move_pin(iterm, net):
    """Moves a pin onto a net. Spares and their tie nets are dont-touch, which bars the edit, so the flags are
    lifted for it and set again."""
    inst = iterm.getInst()
    held = [obj for obj in (inst, iterm.getNet(), net) if obj is not None and obj.isDoNotTouch()]
    for obj in held:
        obj.setDoNotTouch(False)
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)
    for obj in held:
        obj.setDoNotTouch(True)


def free_spare(block, kind, near):
    """The spare of a kind nearest a cell, among those whose outputs are still open, within the spares' reach."""
    spares = []
    for inst in block.getInsts():
        name = flowdb.plain_name(inst)
        if not name.startswith("spare_") or not master_is(inst, kind) or "_tie_" in name:
            continue
        if all(iterm.getNet() is None for iterm in inst.getITerms() if iterm.isOutputSignal()):
            spares.append(inst)
    if not spares:
        flowdb.fail(f"no free spare {kind} is left")
    nearest = min(spares, key=lambda inst: distance_um(block, inst, near))
    reach = float(flowdb.settings("SPARES_REACH_UM"))
    if distance_um(block, nearest, near) > reach:
        flowdb.fail(f"the nearest free spare {kind} lies {distance_um(block, nearest, near):.1f} um from "
                    f"{flowdb.plain_name(near)}, beyond the {reach:g} um that the spares promise")
    return nearest


# ECO2: TRAINING_FAILED MOVES ONLY AT A TRAINING'S END
# The register's next state is (C) and (evaluate ? chosen_failed : held), with C the reset level and not a
# training's launch. The launch is taken out of C by moving the AND2's launch input onto a spare tie-high.
def edit_eco2(block):
    failed = register(block, "u_config.training_failed")
    done = register(block, "u_config.training_done")
    evaluate = register(block, "u_config.evaluate")

    gate = driver_inst(pin_net(failed, "D"), "training_failed/D")
    if not master_is(gate, "OA211"):
        flowdb.fail(f"training_failed/D is driven by {gate.getMaster().getName()}, not an OA211")
    evaluate_low = pin_net(evaluate, "QN")
    if pin_net(gate, "A1") != evaluate_low:
        flowdb.fail("the OA211's A1 is not the evaluate register's QN")
    hold = driver_inst(pin_net(gate, "B"), "OA211/B")
    hold_inputs = {pin_net(hold, "A"), pin_net(hold, "B")}
    if not master_is(hold, "NAND2") or hold_inputs != {evaluate_low, pin_net(failed, "QN")}:
        flowdb.fail("the OA211's B is not NAND2 of evaluate's and training_failed's QN")

    level = driver_inst(pin_net(gate, "C"), "OA211/C")
    if not master_is(level, "AND2"):
        flowdb.fail(f"the OA211's C is driven by {level.getMaster().getName()}, not an AND2")
    reset_pins = [pin for pin in ("A", "B") if source_net(pin_net(level, pin)).getName() == "core_rst_n"]
    launch_pin = one([pin for pin in ("A", "B") if pin not in reset_pins], "the AND2's launch input")
    launch = pin_net(level, launch_pin)
    level_loads = [iterm for iterm in pin_net(gate, "C").getITerms() if iterm.isInputSignal()]
    if len(level_loads) != 1:
        flowdb.fail(f"the AND2 drives {len(level_loads)} pins, not the OA211's C alone")

    # training_done's next state must read the same launch level, which stays as it is.
    done_gate = driver_inst(pin_net(done, "D"), "training_done/D")
    if launch not in [iterm.getNet() for iterm in done_gate.getITerms() if iterm.isInputSignal()]:
        flowdb.fail("training_done's next state does not read the AND2's launch input")

    # The new tie net is dont-touch, as the spares' own tie nets are, so that no repair buffers it.
    tie = free_spare(block, "TIEHI", level)
    net = odb.dbNet_create(block, "eco2_launch_hold")
    net.setDoNotTouch(True)
    move_pin(tie.findITerm("H"), net)
    move_pin(level.findITerm(launch_pin), net)

    changes = [
        f"spare {flowdb.plain_name(tie)} {tie.getMaster().getName()} drives {flowdb.plain_name(level)}/{launch_pin}"
        f" ({distance_um(block, tie, level):.1f} um; {distance_um(block, tie, failed):.1f} um from"
        f" {flowdb.plain_name(failed)})",
        f"lifted {flowdb.plain_name(level)}/{launch_pin} off {launch.getName()}",
    ]
    return [launch, net], [tie], changes


EDITS = {"eco2": edit_eco2}


# WIRING
def wire(name, start_path, output_path, report_path):
    if name not in EDITS:
        flowdb.fail(f"no metal edit is written for {name}")
    design, block = flowdb.open_block(start_path)
    touched, spares, changes = EDITS[name](block)

    # The touched nets lose their wires, and the incremental routing that follows routes them again.
    for net in touched:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    lines = changes + [f"net {net.getName()} {len(net.getITerms())} pins" for net in touched]
    lines += [f"spare_used {flowdb.plain_name(inst)} {inst.getMaster().getName()}" for inst in spares]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    flowdb.write_block(design, output_path)


# REPORT
# Every cell, filler and tap must stand where the start database has it, with its master and orientation.
def layers_of(shapes):
    return {shape[0] for shape in shapes}


def report(start_path, path, report_path):
    _, start = read_detached(start_path)
    _, block = flowdb.open_block(path)
    before = {inst.getName(): inst for inst in start.getInsts()}
    after = {inst.getName(): inst for inst in block.getInsts()}
    differences = sorted(set(before) ^ set(after))
    for name, inst in before.items():
        other = after.get(name)
        if other is not None and (inst.getLocation() != other.getLocation() or inst.getOrient() != other.getOrient()
                                  or inst.getMaster().getName() != other.getMaster().getName()):
            differences.append(name)
    if differences:
        flowdb.fail(f"{len(differences)} cells differ from the start database, {differences[0]} first")

    rerouted = []
    layers = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        other = start.findNet(net.getName())
        old = wire_shapes(other) if other is not None else frozenset()
        new = wire_shapes(net)
        if old != new:
            rerouted.append(net.getName())
            for layer in layers_of(old ^ new):
                layers[layer] = layers.get(layer, 0) + 1
    lines = [f"cells_changed 0", f"nets_rerouted {len(rerouted)}"]
    lines += [f"layer {layer} {count} nets" for layer, count in sorted(layers.items())]
    lines += ["rerouted:"] + [f"  {name}" for name in sorted(rerouted)]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:2 + len(layers)]))


if __name__ == "__main__":
    if sys.argv[1] == "report":
        report(*sys.argv[2:5])
    else:
        wire(*sys.argv[1:5])
