import re
import sys


# ABSTRACT
# The macro's size, origin, class and site, and every pin's direction, use and port shapes by layer. Obstructions
# are the layout's and may differ between two layouts of one interface.
def interface(path):
    macros = {}
    macro = pin = layer = None
    in_port = in_obs = False
    with open(path) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            key = fields[0]
            if key == "MACRO":
                macro = {"head": {}, "pins": {}}
                macros[fields[1]] = macro
            elif macro is None:
                continue
            elif key == "OBS":
                in_obs = True
            elif in_obs:
                if key == "END" and len(fields) == 1:
                    in_obs = False
            elif key == "PIN":
                pin = {"head": {}, "shapes": []}
                macro["pins"][fields[1]] = pin
            elif pin is not None and key == "PORT":
                in_port = True
            elif pin is not None and in_port and key == "LAYER":
                layer = fields[1]
            elif pin is not None and in_port and key in ("RECT", "POLYGON"):
                pin["shapes"].append((layer, key, tuple(round(float(value), 4) for value in fields[1:]
                                                        if re.fullmatch(r"-?[\d.]+", value))))
            elif pin is not None and key == "END" and len(fields) == 1:
                in_port = False
            elif pin is not None and key == "END":
                pin = None
            elif pin is not None and key in ("DIRECTION", "USE", "SHAPE"):
                pin["head"][key] = " ".join(fields[1:])
            elif pin is None and key in ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SITE", "SYMMETRY"):
                macro["head"][key] = " ".join(fields[1:])
    for macro in macros.values():
        for pin in macro["pins"].values():
            pin["shapes"].sort()
    return macros


def lines(macros):
    """The interface as sorted text lines, one for the macro's head, each pin's head and each port shape."""
    text = []
    for name, macro in sorted(macros.items()):
        for key, value in sorted(macro["head"].items()):
            text.append(f"{name} {key} {value}")
        for pin, entry in sorted(macro["pins"].items()):
            head = " ".join(f"{key}={value}" for key, value in sorted(entry["head"].items()))
            text.append(f"{name} PIN {pin} {head}")
            for layer, kind, points in entry["shapes"]:
                text.append(f"{name} PIN {pin} {layer} {kind} {' '.join(f'{value:g}' for value in points)}")
    return text


# OBSTRUCTIONS
def obstructions(path):
    """Every obstruction rectangle by macro and layer."""
    shapes = {}
    macro = layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
                shapes[macro] = {}
            elif fields[0] == "OBS" and macro is not None:
                in_obs = True
            elif in_obs and fields[0] == "END":
                in_obs = False
            elif in_obs and fields[0] == "LAYER":
                layer = fields[1]
                shapes[macro].setdefault(layer, [])
            elif in_obs and fields[0] == "RECT":
                shapes[macro][layer].append(tuple(float(value) for value in fields[1:5]))
    return shapes


def kept(released_path, new_path):
    """A routed level kept around a new abstract: the same interface, and obstructions inside the released ones."""
    released = lines(interface(released_path))
    built = lines(interface(new_path))
    misses = [f"interface line differs: {line}" for line in sorted(set(released) ^ set(built))]
    old_shapes = obstructions(released_path)
    for macro, layers in obstructions(new_path).items():
        for layer, rects in layers.items():
            for rect in rects:
                inside = any(old[0] <= rect[0] and old[1] <= rect[1] and rect[2] <= old[2] and rect[3] <= old[3]
                             for old in old_shapes.get(macro, {}).get(layer, []))
                if not inside:
                    misses.append(f"{macro} OBS {layer} {' '.join(f'{value:g}' for value in rect)} lies outside "
                                  f"the released obstructions")
    if not released or not built:
        misses.append("an abstract has no interface")
    for miss in misses[:10]:
        print(f"  {miss}")
    if misses:
        print(f"FAIL  kept       {new_path} against {released_path}: {len(misses)} differences")
        sys.exit(1)
    print(f"PASS  kept       {new_path} has the interface of {released_path} and obstructions inside its own")


def main():
    # write LEF: print the interface of a released abstract, to be kept as the record of its release.
    # compare RECORD LEF: the new abstract must have exactly the recorded interface.
    # kept RELEASED NEW: a routed level laid around RELEASED may stand around NEW.
    if len(sys.argv) == 3 and sys.argv[1] == "write":
        print(f"# Interface of {sys.argv[2]}, written by scripts/compare_lef.py write")
        print("\n".join(lines(interface(sys.argv[2]))))
        return
    if len(sys.argv) == 4 and sys.argv[1] == "kept":
        kept(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) != 4 or sys.argv[1] != "compare":
        print("usage: compare_lef.py write LEF | compare RECORD LEF | kept RELEASED NEW")
        sys.exit(2)
    with open(sys.argv[2]) as handle:
        recorded = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    built = lines(interface(sys.argv[3]))
    missing = sorted(set(recorded) - set(built))
    added = sorted(set(built) - set(recorded))
    pins = sum(1 for line in built if " PIN " in line and len(line.split()) > 3 and "=" in line.split()[3])
    print(f"{sys.argv[3]}: {len(built)} interface lines, {pins} pins, against {len(recorded)} recorded")
    for line in missing[:10]:
        print(f"  recorded, not built: {line}")
    for line in added[:10]:
        print(f"  built, not recorded: {line}")
    if not recorded or not built or missing or added:
        print(f"FAIL  interface    {len(missing)} recorded lines missing and {len(added)} new")
        sys.exit(1)
    print(f"PASS  interface    {sys.argv[3]} has the recorded outline and pins")


if __name__ == "__main__":
    main()
