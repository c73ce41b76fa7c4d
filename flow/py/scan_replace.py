import collections
import sys

import odb

import flowdb


def main():
    design, block = flowdb.open_block(sys.argv[1])
    db = design.getDb()
    plain, scan = flowdb.settings("KIT_SCAN_REPLACE").split(":")
    enable_pin = flowdb.settings("KIT_SCAN_ENABLE_PIN")
    enable_net = block.findNet(flowdb.settings("SCAN_ENABLE"))
    if enable_net is None:
        flowdb.fail("the scan enable port has no net")

    area_before = sum(flowdb.area_um2(block, inst) for inst in block.getInsts())
    cells = len(block.getInsts())

    # SWAP
    # The kit's masters differ in their pin count, so each flop is rebuilt under its own name.
    swapped = collections.Counter()
    groups = collections.Counter()
    for inst in list(block.getInsts()):
        old_master = inst.getMaster().getName()
        if not old_master.startswith(plain):
            continue
        new_master = db.findMaster(scan + old_master[len(plain):])
        if new_master is None:
            flowdb.fail(f"no scan twin for {old_master}")
        name = inst.getName()
        connections = [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in inst.getITerms()
                       if iterm.getNet() is not None]
        odb.dbInst_destroy(inst)
        flop = odb.dbInst_create(block, new_master, name)
        for pin, net in connections:
            flop.findITerm(pin).connect(net)
        flop.findITerm(enable_pin).connect(enable_net)
        swapped[f"{old_master} -> {new_master.getName()}"] += 1
        groups[name.replace("\\", "").split(".")[0].split("[")[0] if "." in name else "(top)"] += 1

    area_after = sum(flowdb.area_um2(block, inst) for inst in block.getInsts())
    left = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith(plain)]
    if left:
        flowdb.fail(f"{len(left)} flops left unswapped")

    # REPORT
    lines = [f"cells                {cells} before, {len(block.getInsts())} after",
             f"cell area um2        {area_before:.1f} before, {area_after:.1f} after"
             f" (+{100 * (area_after / area_before - 1):.1f}%)",
             f"flops swapped        {sum(swapped.values())}", ""]
    lines += [f"  {count:6d}  {swap}" for swap, count in sorted(swapped.items())]
    lines += ["", "swapped flops by first level of the hierarchy:"]
    lines += [f"  {count:6d}  {group}" for group, count in sorted(groups.items())]
    report = "\n".join(lines) + "\n"
    print(report)
    with open(f"{flowdb.settings('REPORTS')}/scan_replace.txt", "w") as handle:
        handle.write(report)

    flowdb.write_block(design, sys.argv[2])


if __name__ == "__main__":
    main()
