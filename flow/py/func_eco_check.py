import collections
import sys

import odb

import flowdb


def read_detached(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def wire_shapes(net):
    """The net's wires and vias as a set of rectangles, independent of the order in which they were written."""
    wire = net.getWire()
    if wire is None:
        return frozenset()
    shapes = set()
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName()
            else:
                name = shape.getTechLayer().getName()
            shapes.add((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return frozenset(shapes)


def main():
    start_path, path, tag = sys.argv[1:4]
    reports = flowdb.settings("REPORTS")
    _, start = read_detached(start_path)
    _, block = flowdb.open_block(path)

    # CELLS
    before = {inst.getName(): inst for inst in start.getInsts()}
    after = {inst.getName(): inst for inst in block.getInsts()}
    moved = []
    resized = []
    removed = collections.defaultdict(list)
    for name, inst in before.items():
        other = after.get(name)
        if other is None:
            kind = "filler" if inst.getMaster().isFiller() else "logic"
            removed[kind].append(f"{name} {inst.getMaster().getName()}")
            continue
        if inst.getLocation() != other.getLocation() or inst.getOrient() != other.getOrient():
            moved.append(f"{name} {inst.getLocation()} -> {other.getLocation()}")
        if inst.getMaster().getName() != other.getMaster().getName():
            resized.append(f"{name} {inst.getMaster().getName()} -> {other.getMaster().getName()}")
    added = [f"{name} {inst.getMaster().getName()}" for name, inst in after.items() if name not in before]
    added_fillers = [entry for entry in added if after[entry.split()[0]].getMaster().isFiller()]

    # WIRES
    # Clock nets are counted apart: the detailed router may move a clock wire that is in the way of a new one.
    clock_rerouted = sum(1 for net in start.getNets() if net.getSigType() == "CLOCK"
                         and block.findNet(net.getName()) is not None
                         and wire_shapes(net) != wire_shapes(block.findNet(net.getName())))
    rerouted = []
    unrouted = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            unrouted.append(net.getName())
        other = start.findNet(net.getName())
        if other is None or wire_shapes(net) != wire_shapes(other):
            rerouted.append(net.getName())

    # REPORT
    lines = [f"cells_added {len(added) - len(added_fillers)}",
             f"fillers_added {len(added_fillers)}",
             f"cells_removed {len(removed['logic'])}",
             f"fillers_removed {len(removed['filler'])}",
             f"cells_resized {len(resized)}",
             f"cells_moved {len(moved)}",
             f"nets_rerouted {len(rerouted)}",
             f"clock_nets_rerouted {clock_rerouted}",
             f"nets_unrouted {len(unrouted)}", ""]
    for title, entries in (("moved", moved), ("resized", resized), ("removed", removed["logic"]),
                           ("fillers removed", removed["filler"]), ("added", added), ("rerouted", rerouted),
                           ("unrouted", unrouted)):
        lines += [f"{title}:"] + [f"  {entry}" for entry in sorted(entries)] + [""]
    with open(f"{reports}/func_eco_{tag}_frozen.txt", "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[:9]))

    if moved:
        flowdb.fail(f"{len(moved)} cells of the released database moved, {moved[0]} first")


if __name__ == "__main__":
    main()
