import bisect
import collections
import sys

import odb

import flowdb
from func_eco_check import read_detached
from func_eco_patch import tcl


def main():
    start_path, path, output = sys.argv[1:4]
    prefix = flowdb.settings("FUNC_ECO")
    reports = flowdb.settings("REPORTS")
    _, start = read_detached(start_path)
    design, block = flowdb.open_block(path)
    tcl(design, "source flow/scripts/load.tcl")

    # RELEASED FILLERS
    # Each filler of the released database goes back under its own name where no cell took its sites.
    taken = collections.defaultdict(list)
    for inst in block.getInsts():
        box = inst.getBBox()
        taken[box.yMin()].append((box.xMin(), box.xMax()))
    for spans in taken.values():
        spans.sort()
    restored = 0
    lost = []
    for filler in start.getInsts():
        if not filler.getMaster().isFiller():
            continue
        box = filler.getBBox()
        spans = taken[box.yMin()]
        index = bisect.bisect_left(spans, (box.xMax(), box.xMax()))
        if index > 0 and spans[index - 1][1] > box.xMin():
            lost.append(f"{filler.getName()} {filler.getMaster().getName()}")
            continue
        inst = odb.dbInst_create(block, block.getDb().findMaster(filler.getMaster().getName()), filler.getName())
        inst.setOrient(filler.getOrient())
        inst.setLocation(*filler.getLocation())
        inst.setPlacementStatus(filler.getPlacementStatus())
        restored += 1
    print(f"{restored} released fillers put back, {len(lost)} lost to new cells")

    # GAPS
    # Sites that a removed cell left and no new cell took get fillers of their own.
    tcl(design, f"""
        filler_placement -prefix {prefix}_FILLER_ $::env(KIT_FILL_CELLS)
        source flow/scripts/supply_connect.tcl
        check_placement -verbose
    """)

    with open(f"{reports}/func_eco_fillers.txt", "w") as handle:
        handle.write(f"fillers_restored {restored}\nfillers_lost {len(lost)}\n\nlost:\n")
        handle.write("".join(f"  {entry}\n" for entry in sorted(lost)))
    flowdb.write_block(design, output)


if __name__ == "__main__":
    main()
