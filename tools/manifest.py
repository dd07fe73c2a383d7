#!/usr/bin/env python3
# =============================================================================
# manifest.py : sizes, SHA-256 and commit of the hand-off files
# =============================================================================

import argparse
import hashlib
import os
import subprocess
import sys

MANIFEST = "MANIFEST"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def files_under(folder):
    found = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), folder)
            if path != MANIFEST:
                found.append(path)
    return sorted(found)


# Untracked files count as dirty too, since a new script can shape a view.
# The tile's sign-off records its figures in runs/signoff.csv while the top
# is still being built, so that file alone does not make a build dirty.
RECORD = "runs/signoff.csv"


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True, text=True).stdout
    changed = [line for line in status.splitlines() if line[3:] != RECORD]
    return head + ("-dirty" if changed else "")


def write(folder):
    entries = [(path, os.path.getsize(os.path.join(folder, path)), digest(os.path.join(folder, path)))
               for path in files_under(folder)]
    if not entries:
        sys.exit(f"manifest: no files in {folder}")
    width = max(len(str(size)) for _, size, _ in entries)
    with open(os.path.join(folder, MANIFEST), "w") as stream:
        stream.write(f"commit {commit()}\n")
        stream.write(f"files  {len(entries)}, each with its size in bytes, SHA-256 and path under {folder}\n")
        for path, size, sha in entries:
            stream.write(f"{size:>{width}}  {sha}  {path}\n")


def verify(folder):
    listed = {}
    if not os.path.isfile(os.path.join(folder, MANIFEST)):
        sys.exit(f"manifest: {folder}/{MANIFEST} does not exist")
    with open(os.path.join(folder, MANIFEST)) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("commit "):
        sys.exit(f"manifest: {folder}/{MANIFEST} has no commit line")
    for line in lines[2:]:
        size, sha, path = line.split(None, 2)
        listed[path] = (int(size), sha)

    faults = []
    present = files_under(folder)
    for path in present:
        if path not in listed:
            faults.append(f"{path}: not listed")
    for path, (size, sha) in listed.items():
        full = os.path.join(folder, path)
        if not os.path.isfile(full):
            faults.append(f"{path}: missing")
        elif os.path.getsize(full) != size or digest(full) != sha:
            faults.append(f"{path}: differs from the manifest")
    for fault in faults:
        print(f"manifest: {fault}", file=sys.stderr)
    if faults:
        sys.exit(1)
    print(f"manifest: {len(listed)} files of {lines[0]} match")


def main():
    parser = argparse.ArgumentParser(description="Write or verify the manifest of a hand-off folder")
    parser.add_argument("action", choices=["write", "verify"])
    parser.add_argument("folder")
    arguments = parser.parse_args()
    if arguments.action == "write":
        write(arguments.folder)
    else:
        verify(arguments.folder)


if __name__ == "__main__":
    main()
