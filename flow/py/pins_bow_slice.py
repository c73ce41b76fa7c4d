import sys

import flowdb
import pins


def main():
    design, block = flowdb.open_block(sys.argv[1])
    dbu = block.getDbUnitsPerMicron()
    height = block.getDieArea().dy() / dbu
    layer = flowdb.settings("FLOORPLAN_PIN_LAYER")
    margin = float(flowdb.settings("FLOORPLAN_CORE_MARGIN"))

    # WEST EDGE
    # Wire w is sl_data[8w+7:8w], so ascending bits give wire order from south to north.
    # The clock and reset sit between wires 9 and 10, at mid-height.
    slice_word = pins.bus(block, "sl_data")
    west = slice_word[:80] + pins.port(block, "clk_slc") + pins.port(block, "rst_slc_n") + slice_word[80:]
    pins.spread(design, block, "west", west, layer, margin, height - margin)

    # EAST EDGE
    # Test and configuration ports to the south, then the core clock, then the word in bit order.
    east = (pins.bus(block, "scan_in") + pins.bus(block, "scan_out") + pins.port(block, "scan_en")
            + pins.port(block, "test_mode")
            + pins.port(block, "cfg_valid") + pins.bus(block, "cfg_addr") + pins.bus(block, "cfg_wdata")
            + pins.bus(block, "cfg_rsel") + pins.bus(block, "sts_rdata")
            + pins.port(block, "sts_lock") + pins.port(block, "sts_busy") + pins.port(block, "sts_error")
            + pins.port(block, "rst_core_n") + pins.port(block, "clk_core")
            + pins.port(block, "eb_valid") + pins.port(block, "eb_marker") + pins.bus(block, "eb_data"))
    pins.spread(design, block, "east", east, layer, margin, height - margin)

    pins.check_all_placed(block)
    pins.report(block, f"{flowdb.settings('REPORTS')}/pins.txt")
    flowdb.write_block(design, sys.argv[2])


if __name__ == "__main__":
    main()
