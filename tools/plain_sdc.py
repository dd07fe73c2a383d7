#!/usr/bin/env python3
# =============================================================================
# plain_sdc.py : hand-off constraints hold only values
# =============================================================================

import re
import sys

COMMAND = re.compile(r"(set_\w+|create_\w+|current_design|group_path)")
COLLECTION = re.compile(r"\[(get_\w+|all_\w+|list)\b")


# Commands with their continuation lines, each with its first line number
def commands(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    command, start = "", 0
    for number, line in enumerate(lines, 1):
        if not command:
            start = number
        if line.endswith("\\"):
            command += line[:-1] + " "
            continue
        yield start, command + line
        command = ""
    if command:
        yield start, command


def faults_of(path):
    faults = []
    for number, line in commands(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 1)
        if not COMMAND.fullmatch(words[0]):
            faults.append(f"{path}:{number}: command {words[0]}")
            continue

        # Object names stand in braces and may hold $ or brackets
        bare = line
        while True:
            stripped = re.sub(r"\{[^{}]*\}", "", bare)
            if stripped == bare:
                break
            bare = stripped
        if "$" in bare:
            faults.append(f"{path}:{number}: variable")
        brackets = bare.count("[")
        if brackets != len(COLLECTION.findall(bare)):
            faults.append(f"{path}:{number}: command substitution other than a collection")
    return faults


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: plain_sdc.py FILE...")
    faults = []
    for path in sys.argv[1:]:
        faults += faults_of(path)
    for fault in faults[:20]:
        print(f"plain_sdc: {fault}", file=sys.stderr)
    if faults:
        sys.exit(f"plain_sdc: {len(faults)} lines are not plain constraints")
    print(f"plain_sdc: {len(sys.argv) - 1} files plain")


if __name__ == "__main__":
    main()
