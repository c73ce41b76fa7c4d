import glob
import json
import sys


def main():
    what, path = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        design = json.load(handle)

    if what == "top":
        print(design["top"])
        return

    # FILES IN ORDER, GLOBS EXPANDED
    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"{path}: {pattern} matches no file")
        files.extend(match for match in matches if match not in files)
    print(" ".join(files))


if __name__ == "__main__":
    main()
