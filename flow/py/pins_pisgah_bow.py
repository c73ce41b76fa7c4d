"""Top pins: slice ports level with their partition pins, lanes at their band, clocks mid-height, status south."""

import re
import sys

import flowdb
import pins


def place(design, block, name, layer, edge, along_um):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tech_layer = block.getDb().getTech().findLayer(layer)
    width = tech_layer.getWidth() / dbu
    length = max(8 * width, tech_layer.getArea() / width if tech_layer.getArea() else 0)
    if edge in ("west", "east"):
        x = (die.xMin() if edge == "west" else die.xMax()) / dbu
        location, size = (x, along_um), (length, width)
    else:
        location, size = (along_um, die.yMin() / dbu), (width, length)
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.4f} {location[1]:.4f}}} "
        f"-pin_size {{{size[0]:.4f} {size[1]:.4f}}} -force_to_die_boundary")


def pin_y(block, inst, pin):
    box = inst.findITerm(pin).getBBox()
    return (box.yMin() + box.yMax()) / 2 / block.getDbUnitsPerMicron()


def main():
    design, block = flowdb.open_block(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    layer = flowdb.settings("FLOORPLAN_PIN_LAYER")
    south_layer = flowdb.settings("FLOORPLAN_SOUTH_PIN_LAYER")
    halo = float(flowdb.settings("FLOORPLAN_HALO"))
    core = block.getCoreArea()
    design.evalTclString("suppress_message PPL 70")

    # PARTITIONS AND FIFO MACROS BY THEIR CONNECTIONS
    partitions = {}
    fifos = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "bow_slice":
            # Back from the pin through the slice input register and any inverter on either side of it.
            net = inst.findITerm("sl_data[0]").getNet()
            for _ in range(4):
                if net is None:
                    break
                for bterm in net.getBTerms():
                    found = re.match(r"slc(\d)_data", bterm.getName())
                    if found:
                        partitions[int(found.group(1))] = inst
                driver = flowdb.driver(net)
                source = None
                if driver is not None:
                    source = driver.getInst().findITerm("D") or driver.getInst().findITerm("A")
                net = source.getNet() if source is not None else None
        elif master == "fakeregfile_128x64":
            fifos[inst.getName()] = inst
    if sorted(partitions) != [0, 1, 2, 3]:
        flowdb.fail(f"partitions found for slices {sorted(partitions)}, not 0 to 3")

    # WEST EDGE
    # Each slice port sits level with the partition pin that it feeds, so that its wire runs straight across
    # the west strip through its input register.
    for slice_index, inst in partitions.items():
        for bit, name in enumerate(pins.bus(block, f"slc{slice_index}_data")):
            place(design, block, name, layer, "west", pin_y(block, inst, f"sl_data[{bit}]"))
        place(design, block, f"clk_slc{slice_index}", layer, "west", pin_y(block, inst, "clk_slc"))
        place(design, block, f"rst_slc{slice_index}_n", layer, "west", pin_y(block, inst, "rst_slc_n"))

    # EAST EDGE
    # Lane 2s below its band's FIFO pair and lane 2s+1 above it, level with the pcs_tx rows. The FIFO pair of
    # band s is the pair of FIFO macros whose centres lie within partition s's height.
    for slice_index, inst in partitions.items():
        band = inst.getBBox()
        pair = sorted((fifo.getBBox() for fifo in fifos.values()
                       if band.yMin() <= (fifo.getBBox().yMin() + fifo.getBBox().yMax()) / 2 <= band.yMax()),
                      key=lambda box: box.yMin())
        if len(pair) != 2:
            flowdb.fail(f"band {slice_index} holds {len(pair)} FIFO macros, not 2")
        for lane, low, high in [(2 * slice_index, band.yMin() / dbu, pair[0].yMin() / dbu - halo),
                                (2 * slice_index + 1, pair[1].yMax() / dbu + halo, band.yMax() / dbu)]:
            names = pins.bus(block, f"ln{lane}_hdr") + pins.bus(block, f"ln{lane}_data")
            step = (high - low) / len(names)
            for index, name in enumerate(names):
                place(design, block, name, layer, "east", low + (index + 0.5) * step)

    # The core clock enters at mid-height, in the channel between slices 1 and 2, with the serial clock and
    # the two resets of the east side beside it.
    middle = (partitions[1].getBBox().yMax() + partitions[2].getBBox().yMin()) / 2 / dbu
    for name, offset in [("rst_ser_n", -1.44), ("clk_ser", -0.72), ("clk_core", 0.0), ("rst_core_n", 0.72)]:
        place(design, block, name, layer, "east", middle + offset)

    # SOUTH EDGE
    # Test controls under the west strip, where four of the six clock muxes sit; scan ports under slice 0,
    # towards the partitions' east pins; status under the east strip, where the status unit sits.
    partition_box = partitions[0].getBBox()
    tests = pins.port(block, "clk_test") + pins.port(block, "test_mode") + pins.port(block, "scan_en")
    pins.spread(design, block, "south", tests, south_layer, core.xMin() / dbu, partition_box.xMin() / dbu)
    scans = pins.bus(block, "scan_in") + pins.bus(block, "scan_out")
    pins.spread(design, block, "south", scans, south_layer, partition_box.xMin() / dbu, partition_box.xMax() / dbu)
    status = (pins.bus(block, "st_data") + pins.bus(block, "st_lock") + pins.port(block, "st_aligned")
              + pins.port(block, "st_error"))
    pins.spread(design, block, "south", status, south_layer, partition_box.xMax() / dbu + 2 * halo,
                core.xMax() / dbu)

    pins.check_all_placed(block)
    pins.report(block, f"{flowdb.settings('REPORTS')}/pins.txt")
    flowdb.write_block(design, sys.argv[2])


if __name__ == "__main__":
    main()
