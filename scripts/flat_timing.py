import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}


def session(args, mode, corner):
    """One sta session for a mode and a corner; returns its slacks in ns or a reason why there are none."""
    out = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(out, exist_ok=True)
    spefs = [pattern.format(corner=corner) for pattern in (args.top_spef, args.partition_spef) if pattern]
    files = args.netlists + spefs + [args.sdc.format(mode=mode)] + args.libs[corner]
    if args.partition_sdc:
        files.append(args.partition_sdc.format(mode=mode))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        return None, f"missing {', '.join(missing)}"

    maps = args.clock_map.get(mode, "")
    environment = dict(os.environ,
                       FLAT_OUT=out,
                       FLAT_TOP=args.top,
                       FLAT_PARTITIONS=" ".join(args.partitions),
                       FLAT_LIBS=" ".join(args.libs[corner]),
                       FLAT_NETLISTS=" ".join(args.netlists),
                       FLAT_TOP_SPEF=spefs[0] if spefs else "",
                       FLAT_PARTITION_SPEF=spefs[1] if len(spefs) > 1 else "",
                       FLAT_PROPAGATED="1" if args.propagated else "0",
                       FLAT_SDC=args.sdc.format(mode=mode),
                       FLAT_PARTITION_SDC=args.partition_sdc.format(mode=mode) if args.partition_sdc else "",
                       FLAT_CLOCK_MAPS=" ".join(maps.format(index=index) for index in range(len(args.partitions))))
    if args.top_spef and not args.partition_spef:
        return None, "a top SPEF without a partition SPEF"
    log_path = os.path.join(out, "sta.log")
    try:
        result = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(HERE, "flat_timing.tcl")],
                                env=environment, capture_output=True, text=True, timeout=args.timeout)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        with open(log_path, "w") as handle:
            handle.write(text)
        return None, f"sta ran past {args.timeout} s"
    with open(log_path, "w") as handle:
        handle.write(text)
    if result.returncode != 0:
        return None, f"sta stopped with exit code {result.returncode} ({log_path})"
    errors = [line for line in text.splitlines() if line.startswith("Error") or line.startswith("FLAT ERROR")]
    if errors:
        return None, errors[0]
    # A cell without Liberty becomes a black box and cuts every path through it without a word.
    black_boxes = sorted({name for name in re.findall(r"module (\S+) not found\. Creating black box", text)
                          if not re.match(args.physical_cells, name)})
    if black_boxes:
        return None, f"no Liberty for {', '.join(black_boxes[:5])}" + (" and more" if len(black_boxes) > 5 else "")

    # REPORT
    unit = re.search(r"^\s*time\s+1(fs|ps|ns)\s*$", text, flags=re.M)
    blocks = re.search(r"^FLAT setup\n(.*?)^FLAT hold\n(.*?)^FLAT end$", text, flags=re.M | re.S)
    if unit is None or blocks is None:
        return None, f"the report could not be read ({log_path})"
    scale = UNITS_NS[unit.group(1)]
    figures = {}
    for check, block in zip(("setup", "hold"), blocks.groups()):
        worst = re.search(r"^worst slack (?:max|min) (\S+)$", block, flags=re.M)
        total = re.search(r"^tns (?:max|min) (\S+)$", block, flags=re.M)
        if worst is None or total is None:
            return None, f"no {check} slack in the report ({log_path})"
        try:
            figures[f"{check}_wns"] = float(worst.group(1)) * scale
            figures[f"{check}_tns"] = float(total.group(1)) * scale
        except ValueError:
            return None, f"{check} slack reads '{worst.group(1)}', so no path is timed ({log_path})"
        if not math.isfinite(figures[f"{check}_wns"]) or abs(figures[f"{check}_wns"]) > 1e6:
            return None, f"{check} slack reads '{worst.group(1)}', so no path is timed ({log_path})"
        with open(os.path.join(out, f"{check}_violators.rpt")) as handle:
            # An endpoint checked against two clocks stands in two groups, so it is counted once.
            figures[f"{check}_violators"] = len({line.split()[0] for line in handle if line.rstrip().endswith("(VIOLATED)")})
    if spefs:
        with open(os.path.join(out, "annotation.rpt")) as handle:
            annotation = handle.read()
        counts = re.findall(r"^Found (\d+) (?:partially )?unannotated drivers", annotation, flags=re.M)
        if len(counts) != 2:
            return None, f"the parasitic annotation report could not be read ({out}/annotation.rpt)"
        split = re.search(r"^FLAT unannotated loaded (\d+) dangling (\d+)$", text, flags=re.M)
        if split is None or int(split.group(1)) + int(split.group(2)) != int(counts[0]):
            return None, f"the unannotated drivers could not be told apart by load ({log_path})"
        loaded = int(split.group(1)) + int(counts[1])
        if loaded > 0:
            return None, (f"{split.group(1)} drivers with loads have no parasitics and {counts[1]} only part of "
                          f"them ({out}/annotation.rpt)")
        figures["dangling_unannotated"] = int(split.group(2))
    notes = re.findall(r"^Warning \d+: (\S+\.sdc line \d+, .*)$", text, flags=re.M)
    figures["notes"] = sorted({re.sub(r"'(\w+?)\d+/", r"'\1*/", note) for note in notes})
    exceptions = re.findall(r"^FLAT exceptions (\S+) (\d+)$", text, flags=re.M)
    if args.partition_sdc and len(exceptions) != len(args.partitions):
        return None, f"the partition exceptions were applied to {len(exceptions)} of {len(args.partitions)} copies"
    return figures, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="pisgah_bow")
    parser.add_argument("--partitions", nargs="+", default=[f"u_slice{index}" for index in range(4)])
    parser.add_argument("--netlists", nargs="+", required=True, help="partition netlist first, then the top's")
    parser.add_argument("--top-spef", default="", help="path with {corner}, empty to time without parasitics")
    parser.add_argument("--partition-spef", default="")
    parser.add_argument("--sdc", default="constraints/pisgah_bow.{mode}.sdc")
    parser.add_argument("--partition-sdc", default="constraints/bow_slice.{mode}.sdc")
    parser.add_argument("--clock-map", nargs=2, action="append", metavar=("MODE", "PAIRS"), default=[],
                        help="partition clock = top clock pairs for a mode, {index} standing for the copy")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--libs", nargs="+", action="append", metavar=("CORNER", "LIB"), default=[])
    parser.add_argument("--propagated", action="store_true", help="the clock trees are built")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--physical-cells", default=r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$",
                        help="cells without Liberty that carry no signal")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    args = parser.parse_args()
    args.clock_map = dict(args.clock_map)
    args.libs = {entry[0]: entry[1:] for entry in args.libs}
    for corner in args.corners:
        if not args.libs.get(corner):
            print(f"FLAT TIMING FAIL: no Liberty given for corner {corner}")
            sys.exit(1)
    os.makedirs(args.out, exist_ok=True)

    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(zip(runs, pool.map(lambda run: session(args, *run), runs)))

    # SUMMARY
    parasitics = "SPEF" if args.top_spef else "no parasitics"
    clocks = "propagated clocks" if args.propagated else "ideal clocks"
    lines = [f"flat timing of {args.top} with {len(args.partitions)} partition copies, {parasitics}, {clocks}", "",
             f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'ends':>5} "
             f"{'hold WNS':>10} {'hold TNS':>10} {'ends':>5}  (ns)"]
    problems = []
    for (mode, corner), (figures, reason) in results.items():
        if figures is None:
            lines.append(f"{mode:<6} {corner:<6} not timed: {reason}")
            problems.append(f"{mode} {corner}: {reason}")
            continue
        lines.append(f"{mode:<6} {corner:<6} {figures['setup_wns']:>10.4f} {figures['setup_tns']:>10.4f} "
                     f"{figures['setup_violators']:>5} {figures['hold_wns']:>10.4f} {figures['hold_tns']:>10.4f} "
                     f"{figures['hold_violators']:>5}")
        for check in ("setup", "hold"):
            if figures[f"{check}_wns"] < 0:
                problems.append(f"{mode} {corner}: negative {check} slack {figures[f'{check}_wns']:.4f} ns "
                                f"on {figures[f'{check}_violators']} endpoints")
    dangling = sorted({figures.get("dangling_unannotated", 0) for figures, _ in results.values() if figures})
    if dangling and dangling[-1]:
        lines += ["", f"drivers without parasitics that drive no load (left out): {dangling[-1]}"]
    notes = sorted({note for figures, _ in results.values() if figures for note in figures["notes"]})
    if notes:
        lines += ["", "constraints that the flat netlist cannot hold:"] + [f"  {note}" for note in notes]
    lines.append("")
    for (mode, corner), (figures, _) in results.items():
        if figures is not None:
            for check in ("setup", "hold"):
                lines.append(f"FIGURE flat_{check}_slack_{mode}_{corner}_ns {figures[f'{check}_wns']:.4f}")
                lines.append(f"FIGURE flat_{check}_tns_{mode}_{corner}_ns {figures[f'{check}_tns']:.4f}")
    timed = [figures for figures, _ in results.values() if figures is not None]
    if timed and len(timed) == len(runs):
        lines.append(f"FIGURE flat_setup_slack_ns {min(figures['setup_wns'] for figures in timed):.4f}")
        lines.append(f"FIGURE flat_hold_slack_ns {min(figures['hold_wns'] for figures in timed):.4f}")
    summary = "\n".join(lines)
    print(summary)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary + "\n" + "\n".join(problems) + "\n")
    if problems:
        for problem in problems:
            print(f"FLAT TIMING FAIL: {problem}")
        sys.exit(1)
    print("FLAT TIMING PASS")


if __name__ == "__main__":
    main()
