#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py : engine cells by unit from synthesized netlists
# ==============================================================================
# Usage: unit_cells.py LANES=NETLIST [LANES=NETLIST ...]
# Counts every leaf cell below each unit of kribi_engine and prints an rst
# table with one column a size. Fails on a netlist without the engine.

import re
import sys

# unit rows: label, path below kribi_engine
UNITS = [
    ("input buffer", "u_inbuf"),
    ("Sherman-Morrison and refresh", "u_sm"),
    ("lanes, LMS and sequencing", "u_lanes"),
    ("of which coefficient ports", "u_lanes/u_coef"),
    ("of which rebase", "u_lanes/u_coef/u_rebase"),
    ("output buffer", "u_outbuf"),
    ("control", "u_ctrl"),
]

INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\?[\w$\[\].]+)\s*\(")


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


def leaf_count(modules, name, memo):
    if name not in modules:
        return 1
    if name not in memo:
        memo[name] = sum(leaf_count(modules, child, memo) for child, _ in modules[name])
    return memo[name]


def instance_module(modules, parent, path):
    for part in path.split("/"):
        found = [child for child, inst in modules[parent] if inst == part]
        if not found:
            return None
        parent = found[0]
    return parent


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: unit_cells.py LANES=NETLIST ...")
    columns = []
    for word in sys.argv[1:]:
        lanes, path = word.split("=", 1)
        modules = read_netlist(path)
        if "kribi_engine" not in modules:
            sys.exit("%s: no module kribi_engine" % path)
        memo = {}
        counts = {"total": leaf_count(modules, "kribi_engine", memo)}
        for label, unit in UNITS:
            module = instance_module(modules, "kribi_engine", unit)
            if module is None:
                sys.exit("%s: no instance %s" % (path, unit))
            counts[label] = leaf_count(modules, module, memo)
        counts["port registers and glue"] = counts["total"] - sum(
            counts[label] for label, unit in UNITS if "/" not in unit)
        columns.append((lanes, counts))

    rows = [label for label, _ in UNITS] + ["port registers and glue", "engine"]
    width = max(len(row) for row in rows) + 2
    rule = "=" * (width - 2) + "  " + "  ".join("=" * 9 for _ in columns)
    print(rule)
    print("unit".ljust(width) + "  ".join(("%s lanes" % lanes).rjust(9) for lanes, _ in columns))
    print(rule)
    for row in rows:
        key = "total" if row == "engine" else row
        print(row.ljust(width) + "  ".join(("{:,}".format(counts[key])).rjust(9) for _, counts in columns))
    print(rule)


if __name__ == "__main__":
    main()
