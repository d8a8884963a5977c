#!/usr/bin/env python3
# ==============================================================================
# eco_design.py : design description of an ECO's patched checkout
# ==============================================================================
"""Print a level's design description with each file and folder path led into
the ECO's copy of the checkout, so that sign-off, run from the project's root,
reads the patched sources."""

import argparse
import json
import sys
from pathlib import Path

PATH_KEYS = ("files", "inc", "spec", "model", "data", "config", "sdc")


def lead(value, tree):
    if isinstance(value, list):
        return [lead(item, tree) for item in value]
    path = Path(tree) / value
    if not path.exists():
        sys.exit(f"eco_design: {value} is not in {tree}")
    return str(path)


def rewrite(section, tree):
    for key, value in section.items():
        if key in PATH_KEYS and value:
            section[key] = lead(value, tree)
        elif isinstance(value, dict):
            rewrite(value, tree)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="designs/LEVEL.json of the patched checkout")
    parser.add_argument("tree", help="the patched checkout, relative to the project's root")
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    rewrite(design, args.tree)
    json.dump(design, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
