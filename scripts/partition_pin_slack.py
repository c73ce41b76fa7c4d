"""Slack through every partition pin at the top, before and after a partition ECO."""
import argparse
import csv
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def read_table(path):
    if not path.exists():
        sys.exit(f"FAIL partition pin slack: {path} is missing")
    with path.open() as handle:
        rows = {row["pin"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        sys.exit(f"FAIL partition pin slack: {path} holds no pin")
    return rows


def value(text):
    return None if text == "unconstrained" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lines = ["mode corner check pins worst_before_ps worst_after_ps worst_pin_after changed largest_change_ps"]
    negative = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"partition_pin_slack_{mode}_{corner}.tsv"
            before = read_table(args.before / name)
            after = read_table(args.after / name)
            if set(before) != set(after):
                sys.exit(f"FAIL partition pin slack: {mode} {corner} pins differ between the two runs")
            for check, column in (("setup", "setup_ps"), ("hold", "hold_ps")):
                pairs = [(pin, value(before[pin][column]), value(after[pin][column])) for pin in sorted(before)]
                if any((old is None) != (new is None) for _, old, new in pairs):
                    sys.exit(f"FAIL partition pin slack: {mode} {corner} {check}: a pin is timed in one run only")
                timed = [(pin, old, new) for pin, old, new in pairs if old is not None]
                if not timed:
                    lines.append(f"{mode} {corner} {check} 0 - - - 0 0")
                    continue
                worst_before = min(old for _, old, _ in timed)
                worst_pin, _, worst_after = min(timed, key=lambda item: item[2])
                changes = [new - old for _, old, new in timed]
                changed = sum(abs(change) >= 0.05 for change in changes)
                largest = max(changes, key=abs)
                lines.append(f"{mode} {corner} {check} {len(timed)} {worst_before:.2f} {worst_after:.2f} "
                             f"{worst_pin} {changed} {largest:+.2f}")
                negative += [f"{mode} {corner} {check} {pin} {new:.2f}" for pin, _, new in timed if new < 0]
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if negative:
        print("FAIL partition pin slack: negative slack after the ECO:")
        print("\n".join(negative[:20]))
        sys.exit(1)
    print("partition pin slack: no path through a partition pin has negative slack after the ECO")


if __name__ == "__main__":
    main()
