"""An ECO's sign-off configuration against its release's.

A functional ECO's configuration (signoff/LEVEL_ECO.toml) and its design file must say what the release's say,
apart from the [frozen] table and the [[goal]] entries that only an ECO has. The release is the one that the
ECO mends (BASES). Paths are compared once they are mapped back to the release's: build/ECO/src/X is X (or the
release's own patched copy), and NAME_ECO (a level's build folder, design file or flow settings) is NAME with
the release's suffix. Anything else that differs, a
mode that one of them lacks for instance, is a miss, since sign-off would then judge the ECO by other rules
than the release.

    python3 scripts/eco_config_check.py signoff/bow_slice_eco1.toml [--release signoff/bow_slice.toml]
"""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ECO_ONLY = ("frozen", "goal")
# The release that each ECO mends: its configurations' suffix and the sources that the ECO's copy stands for.
# eco1 mends release 1.1, eco2 the base revision of release 1.4, which takes eco1's copy, eco3 release 1.5 and
# eco4 release 1.6.
BASES = {"eco1": ("", ""), "eco2": ("_spares", "build/eco1/src/"), "eco3": ("_eco2", "build/eco2/src/"),
         "eco4": ("_eco3", "build/eco3/src/")}


def load_toml(path):
    try:
        with path.open("rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL eco config: cannot read {path}: {error}")


def load_json(path):
    try:
        with path.open() as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"FAIL eco config: cannot read {path}: {error}")


def mapped(value, eco):
    """The value with the ECO's paths and names mapped back to the release's."""
    if isinstance(value, dict):
        return {key: mapped(item, eco) for key, item in value.items()}
    if isinstance(value, list):
        return [mapped(item, eco) for item in value]
    if isinstance(value, str):
        suffix, sources = BASES[eco]
        value = value.replace(f"build/{eco}/src/", sources)
        return re.sub(rf"_{eco}(?=[/.]|$)", suffix, value)
    return value


def differences(release, eco_config, where):
    misses = []
    for key in sorted(set(release) | set(eco_config)):
        if key in ECO_ONLY and where == "configuration":
            continue
        if key not in eco_config:
            misses.append(f"{where}: '{key}' is in the release's and not in the ECO's")
        elif key not in release:
            misses.append(f"{where}: '{key}' is in the ECO's and not in the release's")
        elif release[key] != eco_config[key]:
            misses.append(f"{where}: '{key}' differs from the release's")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("configs", type=Path, nargs="+")
    parser.add_argument("--release", type=Path, help="the release configuration, for one ECO configuration")
    args = parser.parse_args()
    if args.release and len(args.configs) != 1:
        sys.exit("FAIL eco config: --release goes with one ECO configuration")

    failed = False
    for path in args.configs:
        match = re.fullmatch(r"(.+)_(eco\d+)", path.stem)
        if not match:
            sys.exit(f"FAIL eco config: {path} is not named LEVEL_ecoN.toml")
        level, eco = match.groups()
        if eco not in BASES:
            sys.exit(f"FAIL eco config: {path} names {eco}, which mends no known release")
        release_path = args.release or path.with_name(f"{level}{BASES[eco][0]}.toml")
        release = load_toml(release_path)
        eco_config = load_toml(path)
        for key in ECO_ONLY:
            if key not in eco_config:
                print(f"FAIL eco config {path}: it has no [{key}]")
                failed = True
        misses = differences(release, mapped(eco_config, eco), "configuration")
        if "design" in release and "design" in eco_config:
            release_design = load_json(Path(release["design"]))
            eco_design = load_json(Path(eco_config["design"]))
            misses += differences(release_design, mapped(eco_design, eco), "design file")
        for miss in misses:
            print(f"FAIL eco config {path}: {miss}")
        if misses:
            failed = True
        else:
            print(f"PASS eco config {path}: as {release_path} apart from {', '.join(ECO_ONLY)}, "
                  f"with build/{eco}/src/ and _{eco} mapped back")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
