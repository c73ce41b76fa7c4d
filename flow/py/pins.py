import re

import flowdb


def bus(block, name):
    """Bits of a bus port, lowest index first."""
    pattern = re.compile(re.escape(name) + r"\[(\d+)\]$")
    bits = []
    for bterm in block.getBTerms():
        found = pattern.match(flowdb.plain_name(bterm))
        if found:
            bits.append((int(found.group(1)), flowdb.plain_name(bterm)))
    if not bits:
        flowdb.fail(f"no port matches {name}[*]")
    return [bit_name for _, bit_name in sorted(bits)]


def port(block, name):
    if block.findBTerm(name) is None:
        flowdb.fail(f"no port {name}")
    return [name]


def spread(design, block, edge, names, layer, start_um, end_um):
    """Place ports at even steps between start and end along a die edge, first name at start.

    West and east edges run south to north, south and north edges west to east.
    """
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tech_layer = block.getDb().getTech().findLayer(layer)
    width = tech_layer.getWidth() / dbu
    # Long enough for the layer's minimum area, and a few tracks into the die.
    length = max(8 * width, tech_layer.getArea() / width if tech_layer.getArea() else 0)
    step = (end_um - start_um) / len(names)
    # Every pin moves a little onto its track, and the placer reports each move.
    design.evalTclString("suppress_message PPL 70")
    for index, name in enumerate(names):
        along = start_um + (index + 0.5) * step
        if edge == "west":
            x, y, size = die.xMin() / dbu, along, (length, width)
        elif edge == "east":
            x, y, size = die.xMax() / dbu, along, (length, width)
        elif edge == "south":
            x, y, size = along, die.yMin() / dbu, (width, length)
        else:
            x, y, size = along, die.yMax() / dbu, (width, length)
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
            f"-pin_size {{{size[0]:.4f} {size[1]:.4f}}} -force_to_die_boundary")


def check_all_placed(block):
    loose = [flowdb.plain_name(bterm) for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIXED", "LOCKED", "FIRM")]
    if loose:
        flowdb.fail(f"{len(loose)} ports have no place, e.g. {loose[:5]}")


def report(block, path):
    dbu = block.getDbUnitsPerMicron()
    rows = []
    for bterm in block.getBTerms():
        box = bterm.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        rows.append((flowdb.plain_name(bterm), x, y))
    with open(path, "w") as handle:
        handle.write("port x_um y_um\n")
        for name, x, y in sorted(rows, key=lambda row: (row[1], row[2])):
            handle.write(f"{name} {x:.3f} {y:.3f}\n")
