import argparse
import os
import re
import subprocess
import sys
import tempfile

# Every flip-flop output changes this long after its clock edge, while gates and clock buffers take no time, so
# a flop whose clock passes more buffers than its neighbour's still samples the old value, whatever order the
# simulator takes within the time step.
CLOCK_TO_OUTPUT_NS = "0.010"


def fail(message):
    print(f"kit_models: {message}", file=sys.stderr)
    sys.exit(1)


def lef_macros(paths):
    """Signal pins of every macro in the cell LEFs, with their directions."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {}
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name][pin] = {"direction": None, "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    macros[name][pin]["direction"] = words[1]
                elif name and pin and words[0] == "USE":
                    macros[name][pin]["use"] = words[1]
    for name in macros:
        macros[name] = {pin: info for pin, info in macros[name].items() if info["use"] not in ("POWER", "GROUND")}
    return macros


def clock_gate_model(name):
    return (f"module {name}(CLK, ENA, SE, GCLK);\n"
            "  input CLK;\n  input ENA;\n  input SE;\n  output GCLK;\n"
            "  reg enable;\n"
            "  always @(CLK or ENA or SE)\n"
            "    if (!CLK) enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\n"
            "endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    args = parser.parse_args()
    for path in args.lef + args.lib:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # CELLS FROM LIBERTY
    # Liberty gives the clock gates no function, so they are written below.
    with tempfile.TemporaryDirectory() as scratch:
        converted = os.path.join(scratch, "cells.v")
        reads = "; ".join(f"read_liberty -ignore_miss_func -nooverwrite {path}" for path in args.lib)
        result = subprocess.run([args.yosys, "-q", "-p", f"{reads}; write_verilog -noattr {converted}"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(converted):
            fail(f"yosys could not convert the Liberty:\n{result.stdout}{result.stderr}")
        with open(converted) as handle:
            text = handle.read()

    modules = re.findall(r"^module .*?^endmodule\n", text, flags=re.S | re.M)
    if not modules:
        fail("yosys wrote no cell")
    names = set()
    output = ["`timescale 1ns/1ps\n"]
    sequential = 0
    for module in modules:
        names.add(re.match(r"module (\S+?)\(", module).group(1))
        if "always @(posedge" in module or "always @(negedge" in module:
            module = re.sub(r"(\S) <= ", rf"\1 <= #{CLOCK_TO_OUTPUT_NS} ", module)
            sequential += 1
        output.append(module)

    # CLOCK GATES AND PHYSICAL CELLS
    gates = 0
    physical = 0
    for name, pins in sorted(lef_macros(args.lef).items()):
        if name in names:
            continue
        if set(pins) == {"CLK", "ENA", "SE", "GCLK"}:
            output.append(clock_gate_model(name))
            gates += 1
        elif not pins:
            output.append(f"module {name};\nendmodule\n")
            physical += 1

    with open(args.out + ".part", "w") as handle:
        handle.writelines(output)
    os.replace(args.out + ".part", args.out)
    print(f"kit_models: {len(modules)} cells from Liberty ({sequential} edge-triggered), {gates} clock gates, "
          f"{physical} physical cells -> {args.out}")


if __name__ == "__main__":
    main()
