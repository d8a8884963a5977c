#!/usr/bin/env python3
# ==============================================================================
# pin_arcs.py : engine pin arcs of two timing views compared
# ==============================================================================
"""Compares the setup, hold and clock-to-output tables of every pin of two
Liberty views of one block, entry by entry, and lists the largest changes.
Fails when a pin or an arc is in one view only or a table cannot be read."""

import argparse
import re
import sys

ARCS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock-to-output"}


def read_view(path):
    text = open(path).read()
    arcs = {}
    pins = list(re.finditer(r'^\s*pin\("([^"]+)"\)\s*{', text, re.M))
    if not pins:
        raise SystemExit(f"FAIL no pin in {path}")
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        for timing in re.finditer(r'timing\(\)\s*{(.*?)\n\s*}\n\s*}', body, re.S):
            group = timing.group(1)
            kind = re.search(r'timing_type\s*:\s*(\w+)', group)
            if not kind or kind.group(1) not in ARCS:
                continue
            for table in re.finditer(r'(\w+)\(\w+\)\s*{\s*values\((.*?)\);', group, re.S):
                values = [float(v) for v in re.findall(r'-?\d+(?:\.\d+)?(?:e-?\d+)?', table.group(2))]
                if not values:
                    raise SystemExit(f"FAIL unreadable table of {match.group(1)} in {path}")
                key = (match.group(1), ARCS[kind.group(1)], table.group(1))
                arcs[key] = values
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()

    before = read_view(args.before)
    after = read_view(args.after)
    missing = sorted(set(before) ^ set(after))
    if missing:
        print(f"FAIL {len(missing)} arcs in one view only, first {missing[0]}")
        return 1

    changes = []
    for key in before:
        if len(before[key]) != len(after[key]):
            print(f"FAIL table sizes differ for {key}")
            return 1
        worst = max(((b - a), a, b) for a, b in zip(before[key], after[key])) if before[key] else (0, 0, 0)
        least = min(((b - a), a, b) for a, b in zip(before[key], after[key]))
        delta = worst if abs(worst[0]) >= abs(least[0]) else least
        changes.append((abs(delta[0]), key, delta[0]))

    pins = {key[0] for key in before}
    moved = [c for c in changes if c[0] > 0.0]
    print(f"{args.corner}: {len(pins)} pins, {len(changes)} tables, {len(moved)} tables changed")
    for kind in ("setup", "hold", "clock-to-output"):
        of_kind = [c for c in changes if c[1][1] == kind]
        if of_kind:
            largest = max(of_kind)
            print(f"{args.corner} {kind:16s} largest change {largest[2]:+8.2f} ps on {largest[1][0]} "
                  f"({largest[1][2]}), {sum(1 for c in of_kind if c[0] > 0)} of {len(of_kind)} tables changed")
    print(f"{args.corner} largest changes:")
    for size, key, delta in sorted(changes, reverse=True)[:args.top]:
        if size > 0:
            print(f"  {key[0]:24s} {key[1]:16s} {key[2]:16s} {delta:+8.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
