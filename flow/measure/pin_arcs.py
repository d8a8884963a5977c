#!/usr/bin/env python3
# ==============================================================================
# pin_arcs.py : engine pin arcs of two timing views compared
# ==============================================================================
"""Compares the setup, hold and clock-to-output tables of every pin of two
Liberty views of one block and lists the largest changes. Each table of the
second view is read at the breakpoints of the first (linear between them,
and beyond the last as a timer extrapolates), so views written with other
breakpoints compare at the same slews and loads. Fails when a pin or an arc
is in one view only, or a table or its template cannot be read."""

import argparse
import re
import sys

ARCS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock-to-output"}
NUMBER = r'-?\d+(?:\.\d+)?(?:e-?\d+)?'


def numbers(text):
    return [float(v) for v in re.findall(NUMBER, text)]


def read_templates(text, path):
    templates = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*{(.*?)}', text, re.S):
        indices = [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\)', match.group(2))]
        templates[match.group(1)] = indices
    if not templates:
        raise SystemExit(f"FAIL no table template in {path}")
    return templates


def read_view(path):
    """{(pin, arc, ordinal, table): (index_1, index_2, rows)}"""
    text = open(path).read()
    templates = read_templates(text, path)
    arcs = {}
    pins = list(re.finditer(r'^\s*pin\("([^"]+)"\)\s*{', text, re.M))
    if not pins:
        raise SystemExit(f"FAIL no pin in {path}")
    for number, match in enumerate(pins):
        pin = match.group(1)
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        ordinal = {}
        for timing in re.finditer(r'timing\(\)\s*{(.*?)\n\s*}\n\s*}', body, re.S):
            group = timing.group(1)
            kind = re.search(r'timing_type\s*:\s*(\w+)', group)
            if not kind or kind.group(1) not in ARCS:
                continue
            arc = ARCS[kind.group(1)]
            ordinal[arc] = ordinal.get(arc, 0) + 1
            for table in re.finditer(r"(\w+)\((\w+)\)\s*{(.*?)(?:}|$)", group, re.S):
                name, template, content = table.groups()
                if template not in templates:
                    raise SystemExit(f"FAIL {pin} {name}: no template {template} in {path}")
                indices = [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\)', content)]
                indices = indices or templates[template]
                values = re.search(r'values\((.*?)\);', content, re.S)
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))] if values else []
                if not rows or not all(rows):
                    raise SystemExit(f"FAIL unreadable table {name} of {pin} in {path}")
                index_1 = indices[0] if indices else [0.0]
                index_2 = indices[1] if len(indices) > 1 else None
                if index_2 is None and len(rows) == 1 and len(rows[0]) == len(index_1):
                    rows = [[value] for value in rows[0]]
                size_2 = len(index_2) if index_2 else 1
                if len(rows) != len(index_1) or any(len(row) != size_2 for row in rows):
                    raise SystemExit(f"FAIL table {name} of {pin} does not fit its indices in {path}")
                arcs[(pin, arc, ordinal[arc], name)] = (index_1, index_2, rows)
    return arcs


def bracket(index, x):
    """Lower breakpoint of the segment that holds or extends to x"""
    if len(index) == 1:
        return 0, 0.0
    k = 0
    while k < len(index) - 2 and x > index[k + 1]:
        k += 1
    return k, (x - index[k]) / (index[k + 1] - index[k])


def lookup(table, x, y):
    index_1, index_2, rows = table
    i, fx = bracket(index_1, x)
    i1 = min(i + 1, len(index_1) - 1)
    if index_2 is None:
        return rows[i][0] + fx * (rows[i1][0] - rows[i][0])
    j, fy = bracket(index_2, y)
    j1 = min(j + 1, len(index_2) - 1)
    low = rows[i][j] + fy * (rows[i][j1] - rows[i][j])
    high = rows[i1][j] + fy * (rows[i1][j1] - rows[i1][j])
    return low + fx * (high - low)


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
    regridded = 0
    for key, (index_1, index_2, rows) in before.items():
        other = after[key]
        regridded += other[0] != index_1 or other[1] != index_2
        deltas = []
        for i, x in enumerate(index_1):
            for j, y in enumerate(index_2 or [0.0]):
                deltas.append(lookup(other, x, y) - rows[i][j])
        delta = max(deltas, key=abs)
        changes.append((round(abs(delta), 6), key, delta))

    pins = {key[0] for key in before}
    moved = [c for c in changes if c[0] > 0.0]
    print(f"{args.corner}: {len(pins)} pins, {len(changes)} tables, {len(moved)} tables changed, "
          f"{regridded} read at other breakpoints")
    for kind in ("setup", "hold", "clock-to-output"):
        of_kind = [c for c in changes if c[1][1] == kind]
        if of_kind:
            largest = max(of_kind)
            print(f"{args.corner} {kind:16s} largest change {largest[2]:+8.2f} ps on {largest[1][0]} "
                  f"({largest[1][3]}), {sum(1 for c in of_kind if c[0] > 0)} of {len(of_kind)} tables changed")
    print(f"{args.corner} largest changes:")
    for size, key, delta in sorted(changes, reverse=True)[:args.top]:
        if size > 0:
            print(f"  {key[0]:24s} {key[1]:16s} {key[3]:16s} {delta:+8.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
