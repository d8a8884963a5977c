#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py : engine cells and area by unit and structure
# ==============================================================================
# Usage: unit_cells.py [--area] LANES=NETLIST [LANES=NETLIST ...]
#
# Counts every leaf cell below each unit of kribi_engine and prints an rst
# table with one column a size. Structure rows split a unit by the modules
# below it, matched by module name, and "own logic" is what is left of the
# unit. With --area the standard-cell area (um2) is read from the cell
# report beside each netlist (synth_cells.rpt), SRAMs left out. Fails on a
# netlist without the engine, an instance missing, or a module missing from
# the cell report.

import os
import re
import sys

# unit rows: label, path below kribi_engine, structure rows (label, module
# name prefix) counted below that unit
UNITS = [
    ("input buffer", "u_inbuf", []),
    ("Sherman-Morrison and refresh", "u_sm", [
        ("update lanes", "kribi_sm_lane"),
        ("update tails", "kribi_sm_tail"),
        ("reciprocal", "kribi_sm_recip"),
        ("Cholesky refresh", "kribi_chol"),
    ]),
    ("lanes, LMS and sequencing", "u_lanes", [
        ("lane datapaths", "kribi_lane"),
        ("LMS", "kribi_lms"),
        ("coefficient memories and slots", "kribi_coef"),
        ("rebase", "kribi_rebase"),
    ]),
    ("output buffer", "u_outbuf", []),
    ("control", "u_ctrl", []),
]

# modules that a structure row stops at (counted in their own row)
NESTED = {"kribi_coef": ["kribi_rebase"], "kribi_chol": []}

# rebase detail, below the rebase unit
REBASE_PARTS = [
    ("rebase dividers", "kribi_divider"),
    ("rebase multipliers", "kribi_chol_mult"),
]

INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\?[\w$\[\].]+)\s*\(")
SRAM = re.compile(r"^fakeram")


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = []
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                    modules[current].append((match.group(1), match.group(2)))
    return modules


def read_areas(path):
    areas = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if (len(fields) == 3 and re.match(r"^[0-9]+$", fields[0]) and re.match(r"^[0-9.]+$", fields[1])
                    and re.match(r"^[A-Za-z]", fields[2]) and fields[2] != "cells"):
                area = float(fields[1]) / int(fields[0])
                if fields[2] in areas and abs(areas[fields[2]] - area) > 1e-3:
                    sys.exit("%s: two areas for %s" % (path, fields[2]))
                areas[fields[2]] = area
    return areas


def base(name):
    return name.lstrip("\\").split("$")[0]


class Counter:
    def __init__(self, modules, areas):
        self.modules = modules
        self.areas = areas

    def leaf(self, cell):
        if self.areas is None:
            return 1, 0.0
        if SRAM.match(cell):
            return 1, 0.0
        if cell not in self.areas:
            sys.exit("no area for cell %s" % cell)
        return 1, self.areas[cell]

    def total(self, name, stop=()):
        # leaf cells and area below module name, not entering modules whose
        # base name is in stop
        if name not in self.modules:
            return self.leaf(name)
        cells, area = 0, 0.0
        for child, _ in self.modules[name]:
            if child in self.modules and base(child) in stop:
                continue
            c, a = self.total(child, stop)
            cells += c
            area += a
        return cells, area

    def below(self, name, prefix, stop=()):
        # every instance tree below name whose module matches prefix
        if name not in self.modules:
            return 0, 0.0
        cells, area = 0, 0.0
        for child, _ in self.modules[name]:
            if child not in self.modules:
                continue
            if base(child) == prefix or (base(child).startswith(prefix) and base(child)[len(prefix):len(prefix) + 2] == "__"):
                c, a = self.total(child, stop)
            else:
                c, a = self.below(child, prefix, stop)
            cells += c
            area += a
        return cells, area


def instance_module(modules, parent, path):
    for part in path.split("/"):
        found = [child for child, inst in modules[parent] if inst == part]
        if not found:
            return None
        parent = found[0]
    return parent


def measure(path, with_area):
    modules = read_netlist(path)
    if "kribi_engine" not in modules:
        sys.exit("%s: no module kribi_engine" % path)
    areas = None
    if with_area:
        report = os.path.join(os.path.dirname(path), "synth_cells.rpt")
        if not os.path.exists(report):
            sys.exit("%s: no cell report" % report)
        areas = read_areas(report)
    counter = Counter(modules, areas)
    rows = []
    engine = counter.total("kribi_engine")
    units = (0, 0.0)
    for label, path_below, parts in UNITS:
        module = instance_module(modules, "kribi_engine", path_below)
        if module is None:
            sys.exit("%s: no instance %s" % (path, path_below))
        unit = counter.total(module)
        units = (units[0] + unit[0], units[1] + unit[1])
        rows.append((label, unit, 0))
        rest = unit
        for part_label, prefix in parts:
            part = counter.below(module, prefix, NESTED.get(prefix, ()))
            rows.append((part_label, part, 1))
            rest = (rest[0] - part[0], rest[1] - part[1])
            if prefix == "kribi_rebase":
                for detail_label, detail_prefix in REBASE_PARTS:
                    rows.append((detail_label, counter.below(module, detail_prefix), 2))
        if parts:
            rows.append(("own logic", rest, 1))
    rows.append(("port registers and glue", (engine[0] - units[0], engine[1] - units[1]), 0))
    rows.append(("engine", engine, 0))
    return rows


def main():
    args = sys.argv[1:]
    with_area = "--area" in args
    args = [word for word in args if word != "--area"]
    if not args:
        sys.exit("usage: unit_cells.py [--area] LANES=NETLIST ...")
    columns = []
    for word in args:
        lanes, path = word.split("=", 1)
        columns.append((lanes, measure(path, with_area)))

    labels = [("  " * depth + label) for label, _, depth in columns[0][1]]
    width = max(len(label) for label in labels) + 2
    heads = []
    for lanes, _ in columns:
        heads.append("%s lanes" % lanes)
        if with_area:
            heads.append("um2")
    rule = "=" * (width - 2) + "  " + "  ".join("=" * 9 for _ in heads)
    print(rule)
    print("unit".ljust(width) + "  ".join(head.rjust(9) for head in heads))
    print(rule)
    for index, label in enumerate(labels):
        cells = []
        for _, rows in columns:
            count, area = rows[index][1]
            cells.append("{:,}".format(count).rjust(9))
            if with_area:
                cells.append("{:,.0f}".format(area).rjust(9))
        print(label.ljust(width) + "  ".join(cells))
    print(rule)


if __name__ == "__main__":
    main()
