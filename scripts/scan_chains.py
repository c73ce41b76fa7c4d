import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile


def fail(message):
    print(f"SCAN CHAINS FAIL: {message}", flush=True)
    sys.exit(1)


def flat_netlist(args):
    """The level flattened by Yosys, cells kept as black boxes with their pin directions."""
    reads = [f"read_verilog -lib {args.models}"]
    reads += [f"read_liberty -lib {path}" for path in args.macro_lib]
    reads += [f"read_verilog {path}" for path in args.netlist]
    script = "; ".join(reads + [f"hierarchy -check -top {args.top}", "flatten", "write_json {json}"])
    with tempfile.TemporaryDirectory() as scratch:
        path = os.path.join(scratch, "flat.json")
        result = subprocess.run([args.yosys, "-q", "-p", script.format(json=path)], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(path):
            fail(f"yosys could not flatten {args.top}:\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
        with open(path) as handle:
            design = json.load(handle)
    return design["modules"][args.top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--macro-lib", nargs="*", default=[])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--flop", default="SDFH", help="name prefix of the scan flops")
    parser.add_argument("--flop-in", default="SI")
    parser.add_argument("--flop-out", default="QN")
    parser.add_argument("--flop-inverts", type=int, default=1)
    parser.add_argument("--buffers", default=r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
    parser.add_argument("--inverters", default=r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    args = parser.parse_args()
    for path in args.netlist + [args.models] + args.macro_lib:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    module = flat_netlist(args)
    buffer_type = re.compile(args.buffers)
    inverter_type = re.compile(args.inverters)

    # CONNECTIVITY
    sinks = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for bit in bits:
                    sinks[bit].append((name, pin))
    ports = module["ports"]
    for port in (args.scan_in, args.scan_out):
        if port not in ports:
            fail(f"{args.top} has no port {port}")
    chain_ins = ports[args.scan_in]["bits"]
    chain_outs = ports[args.scan_out]["bits"]
    if len(chain_ins) != len(chain_outs):
        fail(f"{args.scan_in} has {len(chain_ins)} bits and {args.scan_out} {len(chain_outs)}")
    flops = {name for name, cell in module["cells"].items() if cell["type"].startswith(args.flop)}
    if not flops:
        fail(f"no {args.flop}* flop in {args.top}")
    other_sequential = sorted(cell["type"] for cell in module["cells"].values()
                              if re.match(r"^(DFF|DHL|DLL|SDF|ICG)", cell["type"]) and not cell["type"].startswith(args.flop))

    def output_bit(name, pin):
        bits = module["cells"][name]["connections"].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def next_stages(bit, end_bit):
        """Scan inputs and the chain's own output that a bit reaches through buffers and inverters."""
        found = []
        frontier = [(bit, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen or isinstance(current, str):
                continue
            seen.add(current)
            if current == end_bit:
                found.append(("port", None, inversions))
            for name, pin in sinks[current]:
                kind = module["cells"][name]["type"]
                if name in flops and pin == args.flop_in:
                    found.append(("flop", name, inversions))
                elif buffer_type.match(kind) or inverter_type.match(kind):
                    following = output_bit(name, "Y")
                    if following is not None:
                        frontier.append((following, inversions + bool(inverter_type.match(kind))))
        return found

    # CHAINS
    owner = {}
    rows = []
    problems = []
    for bit_index, (start, end) in enumerate(zip(chain_ins, chain_outs)):
        label = f"chain {bit_index} ({args.scan_in}[{bit_index}] -> {args.scan_out}[{bit_index}])"
        if isinstance(start, str) or isinstance(end, str):
            problems.append(f"{label}: port bit is tied to a constant")
            continue
        members = []
        inversions = 0
        current = start
        while True:
            found = next_stages(current, end)
            where = members[-1] if members else args.scan_in
            if not found:
                problems.append(f"{label}: breaks after {where} ({len(members)} flops), no scan input or chain end follows")
                break
            if len(found) > 1:
                problems.append(f"{label}: forks after {where} into {len(found)} stages")
                break
            kind, name, stage_inversions = found[0]
            inversions += stage_inversions
            if kind == "port":
                break
            if name in owner:
                problems.append(f"{label}: reaches {name} a second time (first in chain {owner[name]})")
                break
            owner[name] = bit_index
            members.append(name)
            inversions += args.flop_inverts
            current = output_bit(name, args.flop_out)
            if current is None:
                problems.append(f"{label}: {name} has no {args.flop_out} net")
                break
        if not members and not problems:
            problems.append(f"{label}: holds no scan flop")
        rows.append((bit_index, members, inversions % 2))

    left_out = sorted(flops - set(owner))
    if left_out:
        problems.append(f"{len(left_out)} of {len(flops)} scan flops are in no chain, first {left_out[0]}")

    # REPORT
    lines = [f"{args.top}: {len(chain_ins)} chains, {len(flops)} scan flops, {len(owner)} in chains",
             f"sequential cells outside the chains: {len(other_sequential)} "
             f"({', '.join(f'{count} {kind}' for kind, count in sorted(collections.Counter(other_sequential).items()))})",
             "", f"{'chain':>5} {'flops':>6} {'inverts':>7}  first -> last"]
    for bit_index, members, parity in rows:
        ends = f"{members[0]} -> {members[-1]}" if members else "(none)"
        lines.append(f"{bit_index:>5} {len(members):>6} {parity:>7}  {ends}")
    lines += [""] + problems
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4 + len(rows)]))
    if problems:
        for problem in problems:
            print(f"SCAN CHAINS FAIL: {problem}")
        sys.exit(1)

    with open(args.plusargs, "w") as handle:
        handle.write(f"+chains={len(rows)}\n")
        for bit_index, members, parity in rows:
            handle.write(f"+length{bit_index}={len(members)}\n+invert{bit_index}={parity}\n")


if __name__ == "__main__":
    main()
