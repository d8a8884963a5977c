#!/usr/bin/env python3
# ==============================================================================
# top_units.py : unit boxes and worst paths of a placed or routed top
# ==============================================================================
"""Report where the top's units stand and why its worst paths take their time.

    top_units.py --def STAGE.def --paths STAGE.paths.rpt --lef LEF... \
        --west UNIT... --east UNIT... [--count N]

Units are instance prefixes. For each unit the report gives its cells, area,
bounding box and the share of its cells in its end, then the nets that cross
each end's edge, then the worst setup path between each pair of units with
its length, detour and the split of its delay. It exits 1 when a unit has no
cells, or when the DEF or the path report holds anything it cannot read.
"""

import argparse
import collections
import re
import sys

REPEATER = re.compile(r"^(BUF|HB|INV)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")


def fail(message):
    print(f"FAIL top_units.py: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                continue
            pins = {}
            for pin in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                centre = None
                if rect:
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", centre)
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    if not masters:
        fail("no MACRO with a SIZE in the LEF files")
    return masters


def read_def(path, masters):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not (units and die and components and pins and nets):
        fail(f"{path} lacks UNITS, DIEAREA, COMPONENTS, PINS or NETS")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    cells = {}
    for statement in components.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
        if not match:
            if re.match(r"- \S+ \S+", statement) and "UNPLACED" in statement:
                fail(f"component left unplaced: {statement.split()[1]}")
            fail(f"unread component: {statement[:80]}")
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        if master not in masters:
            fail(f"no LEF size for {master}")
        cells[name] = (master, int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5))
    if len(cells) != int(components.group(1)):
        fail(f"read {len(cells)} of {components.group(1)} components")

    ports = {}
    for statement in pins.group(2).split(";\n"):
        name = re.match(r"\s*- (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if name and place:
            ports[name.group(1).replace("\\", "")] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
        elif name:
            fail(f"port {name.group(1)} is not placed")

    connections = []
    for statement in nets.group(2).split(";\n"):
        head = re.match(r"\s*- (\S+)(.*)", statement, re.S)
        if not head:
            continue
        body = re.split(r"\s\+ ", head.group(2))[0]
        terminals = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
        connections.append((head.group(1), terminals))
    if len(connections) != int(nets.group(1)):
        fail(f"read {len(connections)} of {nets.group(1)} nets")
    return die_box, cells, ports, connections


def pin_place(name, cells, ports, masters):
    """Location of an instance pin or a port, in um."""
    if name in ports:
        return ports[name]
    inst, _, pin = name.rpartition("/")
    if inst not in cells:
        fail(f"path pin {name} names no placed instance")
    master, x, y, orient = cells[inst]
    width, height, pins = masters[master]
    centre = pins.get(pin, (None, None))[1]
    if centre is None:
        return (x + width / 2, y + height / 2)
    px, py = centre
    if orient in ("FN", "MY"):
        px = width - px
    elif orient in ("FS", "MX"):
        py = height - py
    elif orient in ("S", "R180"):
        px, py = width - px, height - py
    return (x + px, y + py)


# ------------------------------------------------------------------------------
# Units and ends
# ------------------------------------------------------------------------------
def unit_of(name, units):
    for unit in units:
        if name.startswith(unit + "/"):
            return unit
    if "/" not in name:
        return "top"
    return name.split("/")[0]


def ends(cells, masters):
    engines = [(x, x + masters[master][0]) for name, (master, x, _, _) in cells.items()
               if re.fullmatch(r"u_engine\d+", name)]
    if len(engines) != 4:
        fail(f"expected four engines in the DEF, found {len(engines)}")
    return min(x0 for x0, _ in engines), max(x1 for _, x1 in engines)


def unit_table(cells, masters, units, west_edge, east_edge):
    members = collections.defaultdict(list)
    for name, cell in cells.items():
        unit = unit_of(name, units)
        if unit in units:
            members[unit].append(cell)
    print("Units")
    print("=====")
    print()
    rows = []
    for unit, end in units.items():
        placed = members.get(unit)
        if not placed:
            fail(f"unit {unit} has no cells")
        area = sum(masters[m][0] * masters[m][1] for m, _, _, _ in placed)
        x0 = min(x for _, x, _, _ in placed)
        y0 = min(y for _, _, y, _ in placed)
        x1 = max(x + masters[m][0] for m, x, _, _ in placed)
        y1 = max(y + masters[m][1] for m, _, y, _ in placed)
        inside = sum(1 for m, x, _, _ in placed
                     if (end == "west" and x + masters[m][0] <= west_edge) or (end == "east" and x >= east_edge))
        xs = sorted(x for _, x, _, _ in placed)
        rows.append((unit, end, len(placed), area, x0, y0, x1, y1, xs[len(xs) // 2], 100.0 * inside / len(placed)))
    print(f"{'unit':14s} {'end':5s} {'cells':>7s} {'um2':>8s} {'box x0':>8s} {'y0':>7s} {'x1':>8s} {'y1':>7s}"
          f" {'median x':>9s} {'in end':>7s}")
    for unit, end, count, area, x0, y0, x1, y1, median, share in rows:
        print(f"{unit:14s} {end:5s} {count:7d} {area:8.1f} {x0:8.2f} {y0:7.2f} {x1:8.2f} {y1:7.2f} {median:9.2f}"
              f" {share:6.1f}%")
    print()


def crossings(cells, ports, connections, west_edge, east_edge):
    counts = collections.Counter()
    for name, terminals in connections:
        sides = set()
        for inst, pin in terminals:
            if inst == "PIN":
                x = ports.get(pin, (None, None))[0]
                if x is None:
                    fail(f"net {name} names port {pin}, which is not placed")
            elif inst in cells:
                x = cells[inst][1]
            else:
                fail(f"net {name} names {inst}, which is not a component")
            sides.add("west" if x < west_edge else "east" if x >= east_edge else "middle")
        if "west" in sides and len(sides) > 1:
            counts["west"] += 1
        if "east" in sides and len(sides) > 1:
            counts["east"] += 1
    print("Nets that cross an end's edge: west {west}, east {east} (all nets with pins on both sides)".format(
        west=counts["west"], east=counts["east"]))
    print()


# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
STEP = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NOTE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v]\s+)?(clock \S+ \((rise|fall) edge\)|clock network delay "
                  r"\((ideal|propagated)\)|input external delay|time borrowed from endpoint)\s*$")


def read_paths(path):
    with open(path) as handle:
        text = handle.read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        fail(f"no paths in {path}")
    paths = []
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        body = re.search(r"^-{20,}\n(.*?)^\s*(-?\d+\.\d+)\s+data arrival time", block, re.S | re.M)
        if not (end and slack and body):
            fail(f"unread path from {start}")
        steps = []
        for line in body.group(1).splitlines():
            if not line.strip() or NOTE.match(line):
                continue
            step = STEP.match(line)
            if not step:
                fail(f"unread line in the path from {start}: {line.strip()}")
            steps.append((float(step.group(1)), step.group(4), step.group(5)))
        if len(steps) < 2:
            fail(f"path from {start} has no data steps")
        paths.append((start, end.group(1), float(slack.group(1)), float(body.group(2)), steps))
    return paths


def pin_unit(pin, ports, units):
    if pin in ports:
        return "port"
    inst = pin.rpartition("/")[0]
    if re.fullmatch(r"u_engine\d+", inst):
        return inst
    return unit_of(inst, units)


def measure(path, cells, ports, masters, units):
    _, _, slack, arrival, steps = path
    start, end = steps[0][1], steps[-1][1]
    places = []
    wire = logic = repeat = launch = 0.0
    count = buffers = 0
    largest = (0.0, "")
    for index, (delay, pin, cell) in enumerate(steps):
        places.append(pin_place(pin, cells, ports, masters))
        if index == 0 and cell not in ("in", "out"):
            continue
        direction = "OUTPUT" if cell == "in" else "INPUT" if cell == "out" else None
        if direction is None:
            master_pins = masters.get(cell, (0, 0, {}))[2]
            direction = master_pins.get(pin.rpartition("/")[2], ("INOUT", None))[0]
        if direction == "INPUT":
            wire += delay
            kind = "wire to " + pin
        elif index == 1 and REGISTER.match(cell) or cell == "in" or re.match(r"u_engine\d+/", pin):
            launch += delay
            kind = "launch at " + pin
        elif REPEATER.match(cell):
            repeat += delay
            buffers += 1
            count += 1
            kind = "repeater " + pin
        else:
            logic += delay
            count += 1
            kind = "cell " + pin
        if delay > largest[0]:
            largest = (delay, kind)
    length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(places, places[1:]))
    direct = abs(places[0][0] - places[-1][0]) + abs(places[0][1] - places[-1][1])
    return {
        "start": pin_unit(start, ports, units), "end": pin_unit(end, ports, units), "slack": slack,
        "arrival": arrival,
        "from": start, "to": end, "launch": launch, "logic": logic, "repeat": repeat, "wire": wire,
        "cells": count, "buffers": buffers, "length": length, "direct": direct, "largest": largest,
    }


def path_tables(paths, cells, ports, masters, units, count):
    measured = [measure(path, cells, ports, masters, units) for path in paths]
    worst = {}
    for item in measured:
        key = (item["start"], item["end"])
        if key not in worst or item["slack"] < worst[key]["slack"]:
            worst[key] = item
    chosen = sorted(worst.values(), key=lambda item: item["slack"])[:count]
    print(f"Worst setup path of each pair of units at the slow corner ({len(paths)} endpoints read)")
    print("=" * 80)
    print()
    print(f"{'start':11s} {'end':11s} {'slack':>7s} {'launch':>7s} {'logic':>7s} {'repeat':>7s} {'wire':>7s}"
          f" {'cells':>5s} {'bufs':>4s} {'length':>7s} {'direct':>7s} {'detour':>6s}  mechanism")
    for item in chosen:
        delays = {"launch": item["launch"], "logic": item["logic"], "repeaters": item["repeat"], "wire": item["wire"]}
        main = max(delays, key=delays.get)
        detour = item["length"] / item["direct"] if item["direct"] > 1.0 else 1.0
        print(f"{item['start']:11s} {item['end']:11s} {item['slack']:7.1f} {item['launch']:7.1f} {item['logic']:7.1f}"
              f" {item['repeat']:7.1f} {item['wire']:7.1f} {item['cells']:5d} {item['buffers']:4d}"
              f" {item['length']:7.1f} {item['direct']:7.1f} {detour:6.2f}  {main}")
    print()
    print("Endpoints and largest step of each path above")
    print()
    for item in chosen:
        delay, kind = item["largest"]
        print(f"{item['slack']:7.1f}  {item['from']} -> {item['to']}")
        print(f"         largest step {delay:.1f} ps, {kind}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--west", nargs="+", required=True)
    parser.add_argument("--east", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=12)
    args = parser.parse_args()

    units = {unit: "west" for unit in args.west}
    units.update({unit: "east" for unit in args.east})
    masters = read_lefs(args.lef)
    die_box, cells, ports, connections = read_def(args.def_path, masters)
    west_edge, east_edge = ends(cells, masters)
    paths = read_paths(args.paths)

    print(f"Top units and paths of {args.def_path}")
    print()
    print(f"West end x {die_box[0]:.3f} to {west_edge:.3f} um, east end x {east_edge:.3f} to {die_box[2]:.3f} um")
    print()
    unit_table(cells, masters, units, west_edge, east_edge)
    crossings(cells, ports, connections, west_edge, east_edge)
    path_tables(paths, cells, ports, masters, units, args.count)


if __name__ == "__main__":
    main()
