#!/usr/bin/env python3
# ==============================================================================
# manifest.py : list of the hand-off files with their origin
# ==============================================================================

import argparse
import hashlib
import os
import sys

MANIFEST = "manifest.rst"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="write the manifest of a hand-off folder")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--sources", required=True,
                        help="tab-separated lines: file, what it was made from, run, commit")
    parser.add_argument("--commit", required=True, help="commit of the scripts that assembled the folder")
    args = parser.parse_args()

    # Sources
    entries = {}
    failures = []
    with open(args.sources) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not all(fields):
                failures.append(f"{args.sources}:{number}: line not understood: {line.rstrip()}")
                continue
            entries[fields[0]] = fields[1:]

    # Files against sources
    present = set()
    for root, _, names in os.walk(args.dir):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), args.dir)
            if relative != MANIFEST:
                present.add(relative)
    for name in sorted(present - set(entries)):
        failures.append(f"{name} has no recorded source")
    for name in sorted(set(entries) - present):
        failures.append(f"{name} is recorded but missing")
    for name in sorted(present & set(entries)):
        if not os.path.getsize(os.path.join(args.dir, name)):
            failures.append(f"{name} is empty")
    if failures:
        for text in failures:
            print(f"FAIL {text}")
        return 1

    # Table
    rows = []
    for name in sorted(entries):
        path = os.path.join(args.dir, name)
        source, run, commit = entries[name]
        rows.append([name, f"{os.path.getsize(path):,}", sha256(path), run, commit, source])
    header = ["file", "bytes", "sha256", "run", "commit", "made from"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    with open(os.path.join(args.dir, MANIFEST), "w") as handle:
        handle.write("Hand-off manifest\n=================\n\n")
        handle.write(f"Assembled by make handoff with the scripts of commit {args.commit}. The table\n")
        handle.write("below lists each file with the layout run and the commit that it comes from.\n\n")
        handle.write("\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n")
    print(f"wrote {os.path.join(args.dir, MANIFEST)} with {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
