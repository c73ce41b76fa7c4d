"""Abstract of bow_slice at the plan's estimated outline, for the top's floorplan before the partition's own."""

import sys

# The 1:2 outline nearest the plan's 52 x 104 um on the partition's width step. Pins follow the partition's
# order: the slice word west in wire order with the clock and reset between wires 9 and 10, then east from
# the south the test, configuration and status ports, the core clock and the elastic-buffer word in bit
# order. Supply pins are the partition grid's M6 straps.
WIDTH = 51.84
HEIGHT = 103.68
MARGIN = 1.08
PIN_DEPTH = 0.192
PIN_WIDTH = 0.024
M4_PITCH = 0.048
M4_OFFSET = 0.012
STRAP_WIDTH = 0.288
STRAP_PITCH = 5.4
STRAP_OFFSET = 0.513
STRAP_SPACING = 0.096
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6"]


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def spread(names, start, end):
    # Each pin on an M4 track of the partition's own grid.
    step = (end - start) / len(names)
    places = []
    for index, name in enumerate(names):
        along = start + (index + 0.5) * step
        places.append((name, M4_OFFSET + round((along - M4_OFFSET) / M4_PITCH) * M4_PITCH))
    return places


def pin(lines, name, direction, x, y):
    lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT", "      LAYER M4 ;",
              f"        RECT {x:.3f} {y - PIN_WIDTH / 2:.3f} {x + PIN_DEPTH:.3f} {y + PIN_WIDTH / 2:.3f} ;",
              "    END", f"  END {name}"]


def main():
    slice_word = bus("sl_data", 152)
    west = slice_word[:80] + ["clk_slc", "rst_slc_n"] + slice_word[80:]
    east = (bus("scan_in", 4) + bus("scan_out", 4) + ["scan_en", "test_mode", "cfg_valid"] + bus("cfg_addr", 4)
            + bus("cfg_wdata", 32) + bus("cfg_rsel", 4) + bus("sts_rdata", 32)
            + ["sts_lock", "sts_busy", "sts_error", "rst_core_n", "clk_core", "eb_valid", "eb_marker"]
            + bus("eb_data", 128))
    outputs = ("eb_", "sts_", "scan_out")

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO bow_slice", "  CLASS BLOCK ;",
             "  ORIGIN 0 0 ;", f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;"]

    # SIGNAL PINS
    for name, y in spread(west, MARGIN, HEIGHT - MARGIN):
        pin(lines, name, "INPUT", 0.0, y)
    for name, y in spread(east, MARGIN, HEIGHT - MARGIN):
        direction = "OUTPUT" if name.startswith(outputs) else "INPUT"
        pin(lines, name, direction, WIDTH - PIN_DEPTH, y)

    # SUPPLY PINS
    for net, use, first in [("VDD", "POWER", STRAP_OFFSET),
                            ("VSS", "GROUND", STRAP_OFFSET + STRAP_WIDTH + STRAP_SPACING)]:
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        y = MARGIN + first
        while y + STRAP_WIDTH < HEIGHT - MARGIN:
            lines.append(f"        RECT {MARGIN:.3f} {y:.3f} {WIDTH - MARGIN:.3f} {y + STRAP_WIDTH:.3f} ;")
            y += STRAP_PITCH
        lines += ["    END", f"  END {net}"]

    # OBSTRUCTIONS
    # The partition routes on M1 to M6; its edge pins stay reachable from outside on M4.
    lines.append("  OBS")
    for layer in OBSTRUCTED:
        inset = PIN_DEPTH if layer == "M4" else 0.0
        lines += [f"    LAYER {layer} ;", f"      RECT {inset:.3f} 0.000 {WIDTH - inset:.3f} {HEIGHT:.3f} ;"]
    lines += ["  END", "END bow_slice", "", "END LIBRARY", ""]

    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
