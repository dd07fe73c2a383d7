#!/usr/bin/env python3
# =============================================================================
# liberty_clock_tree.py : measured clock tree paths and area into Liberty
# =============================================================================

import argparse
import os
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)')
TIMING = re.compile(r"^\s*timing\(\)")
CLOCK = re.compile(r"^\s*clock : true;")
TREE_PATH = re.compile(r"^\s*timing_type : (min|max)_clock_tree_path;")
TABLE = re.compile(r"^\s*cell_(rise|fall)\(")
VALUES = re.compile(r'values\("[^"]*"\)')
AREA = re.compile(r"^(\s*area : )[-0-9.eE]+")


# Lines of the abstract session's clock file: "area UM2", and for each clock
# pin its earliest and latest flop arrival at a rising, then a falling edge.
# Its transition rows serve the top's session only.
def read_clock_file(path):
    area = None
    paths = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "transition":
                continue
            try:
                values = [float(word) for word in words[1:]]
            except ValueError:
                sys.exit(f"liberty_clock_tree: {path}:{number}: not a number in '{line.strip()}'")
            if words[0] == "area" and len(values) == 1:
                area = values[0]
            elif words[0] != "area" and len(values) == 4:
                paths[words[0]] = {("min", "rise"): values[0], ("max", "rise"): values[1],
                                   ("min", "fall"): values[2], ("max", "fall"): values[3]}
            else:
                sys.exit(f"liberty_clock_tree: {path}:{number}: cannot read '{line.strip()}'")
    if area is None or not paths:
        sys.exit(f"liberty_clock_tree: {path} gives no area or no clock pin")
    return area, paths


def main():
    parser = argparse.ArgumentParser(
        description="Set the cell area and the min_ and max_clock_tree_path values of each clock pin "
                    "of a Liberty view, written by write_timing_model, from an abstract session's clock file.")
    parser.add_argument("clock_file")
    parser.add_argument("liberty", help="rewritten in place")
    arguments = parser.parse_args()

    area, paths = read_clock_file(arguments.clock_file)
    with open(arguments.liberty) as stream:
        lines = stream.readlines()

    # Walk the pins and their timing groups
    pin = kind = edge = None
    area_set = False
    clock_pins = set()
    written = {}
    for index, line in enumerate(lines):
        if match := PIN.match(line):
            pin, kind, edge = match[1], None, None
        elif TIMING.match(line):
            kind = edge = None
        elif CLOCK.match(line):
            clock_pins.add(pin)
        elif match := TREE_PATH.match(line):
            kind = match[1]
        elif kind and (match := TABLE.match(line)):
            edge = match[1]
        elif kind and edge and VALUES.search(line):
            if pin not in paths:
                sys.exit(f"liberty_clock_tree: {arguments.clock_file} has no line for clock pin {pin}")
            key = (pin, kind, edge)
            written[key] = written.get(key, 0) + 1
            lines[index] = VALUES.sub(f'values("{paths[pin][(kind, edge)]:.5f}")', line)
            edge = None
        elif pin is None and not area_set and (match := AREA.match(line)):
            lines[index] = AREA.sub(lambda found: f"{found[1]}{area:.3f}", line)
            area_set = True

    # Every value of every clock pin exactly once
    faults = []
    if not area_set:
        faults.append("no cell area")
    for name in sorted(clock_pins | set(paths)):
        if name not in clock_pins:
            faults.append(f"{name} is not a clock pin")
            continue
        for kind in ("min", "max"):
            for edge in ("rise", "fall"):
                count = written.get((name, kind, edge), 0)
                if count != 1:
                    faults.append(f"{name}: {count} {kind}_clock_tree_path cell_{edge} tables, not 1")
    if faults:
        for fault in faults:
            print(f"liberty_clock_tree: {arguments.liberty}: {fault}", file=sys.stderr)
        sys.exit(1)

    temporary = arguments.liberty + ".tmp"
    with open(temporary, "w") as stream:
        stream.writelines(lines)
    os.replace(temporary, arguments.liberty)
    summary = ", ".join(f"{name} {values[('min', 'rise')]:.1f} to {values[('max', 'rise')]:.1f} ps"
                        for name, values in sorted(paths.items()))
    print(f"liberty_clock_tree: {arguments.liberty}: area {area:.3f} um2, {summary}")


if __name__ == "__main__":
    main()
