#!/usr/bin/env python3
# =============================================================================
# eco_design.py : design description of a patched source copy
# =============================================================================

import argparse
import glob
import json
import sys

COPIED = ("rtl/", "tb/", "tests/")


def moved(path, prefix):
    if path.startswith(COPIED):
        return f"{prefix}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("prefix", nargs="?")
    parser.add_argument("--files", action="store_true", help="print the RTL files and stop")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    if args.files:
        files = []
        for pattern in design["files"]:
            found = sorted(glob.glob(pattern))
            if not found:
                sys.exit(f"{args.design}: {pattern} matches no file")
            files.extend(name for name in found if name not in files)
        print(" ".join(files))
        return

    if args.prefix is None:
        sys.exit("a prefix is needed unless --files is given")
    design["files"] = [moved(path, args.prefix) for path in design["files"]]
    bench = design["bench"]
    for key in ("files", "data", "inc"):
        bench[key] = [moved(path, args.prefix) for path in bench[key]]
    design["inc"] = [moved(path, args.prefix) for path in design["inc"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
