#!/usr/bin/env python3
# ==============================================================================
# lef_pins.py : pin set of two block LEFs compared
# ==============================================================================
# Usage: lef_pins.py [--signals] REFERENCE NEW.lef
#        lef_pins.py --list BLOCK.lef > PINS.txt
# Compares the macro size and every pin's direction, use and shapes (layer
# and rectangle). With --signals the size and the supply pins, which follow
# the outline, are left out. REFERENCE is a LEF or a list written by --list.
# Prints the differences and exits 1 if there are any, or if either file
# holds no macro or no pin.

import sys


def read_list(path):
    size = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "size":
                size = (words[1], words[2])
            elif words[0] == "pin":
                pins[words[1]] = {"direction": words[2], "use": words[3], "shapes": []}
            elif words[0] == "rect":
                pins[words[1]]["shapes"].append((words[2], tuple(words[3:7])))
    for pin in pins.values():
        pin["shapes"].sort()
    return size, pins


def write_list(path, size, pins):
    print("# pin set of %s, written by flow/measure/lef_pins.py --list" % path)
    print("size %s %s" % size)
    for name in sorted(pins):
        pin = pins[name]
        print("pin %s %s %s" % (name, pin["direction"], pin["use"]))
        for layer, rect in pin["shapes"]:
            print("rect %s %s %s" % (name, layer, " ".join(rect)))


def read_pins(path):
    if not path.endswith(".lef"):
        return read_list(path)
    size = None
    pins = {}
    name = None
    layer = None
    in_port = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "SIZE" and name is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": None, "shapes": []}
            elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name is not None and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name is not None and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name is not None and words[0] == "PORT":
                in_port = True
            elif name is not None and in_port and words[0] == "END":
                in_port = False
            elif name is not None and in_port and words[0] == "LAYER":
                layer = words[1]
            elif name is not None and in_port and words[0] == "RECT":
                pins[name]["shapes"].append((layer, tuple(words[1:5])))
    for pin in pins.values():
        pin["shapes"].sort()
    return size, pins


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--list":
        size, pins = read_pins(sys.argv[2])
        if size is None or not pins:
            sys.exit("lef_pins: no macro size or no pins read")
        write_list(sys.argv[2], size, pins)
        return
    args = sys.argv[1:]
    signals = "--signals" in args
    args = [word for word in args if word != "--signals"]
    if len(args) != 2:
        sys.exit("usage: lef_pins.py [--signals] REFERENCE NEW.lef")
    ref_size, ref = read_pins(args[0])
    new_size, new = read_pins(args[1])
    if ref_size is None or new_size is None or not ref or not new:
        sys.exit("lef_pins: no macro size or no pins read")
    supply = ("POWER", "GROUND")
    differences = []
    if ref_size != new_size and not signals:
        differences.append("size %s x %s against %s x %s" % (new_size + ref_size))
    names = set(ref) | set(new)
    if signals:
        names = [name for name in names
                 if (ref.get(name) or new.get(name))["use"] not in supply]
        if not names:
            sys.exit("lef_pins: no signal pins read")
    for name in sorted(names):
        if name not in new:
            differences.append("pin %s missing" % name)
        elif name not in ref:
            differences.append("pin %s added" % name)
        elif ref[name] != new[name]:
            differences.append("pin %s differs" % name)
    signal = sum(1 for pin in new.values() if pin["use"] not in ("POWER", "GROUND"))
    shapes = sum(len(pin["shapes"]) for pin in new.values())
    print("size %s x %s um, %d pins (%d signal), %d shapes" % (new_size + (len(new), signal, shapes)))
    for line in differences:
        print(line)
    if differences:
        print("lef_pins: %d differences" % len(differences))
        sys.exit(1)
    print("lef_pins: same signal pin set" if signals else "lef_pins: same size and pin set")


if __name__ == "__main__":
    main()
