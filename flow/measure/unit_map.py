#!/usr/bin/env python3
# ==============================================================================
# unit_map.py : picture of the top's cells coloured by unit
# ==============================================================================
"""Draw a placed or routed top DEF as a PNG, with each unit in its own colour.

    unit_map.py --def STAGE.def --lef LEF... --units UNIT... --png OUT [--scale PX]

Engines are grey, cells of no named unit dark grey, and the units take the
colours red, green, blue, yellow, magenta, cyan, orange and white in turn.
"""

import argparse
import struct
import sys
import zlib

import numpy

from top_units import read_def, read_lefs, unit_of

COLOURS = [(230, 60, 60), (60, 200, 60), (70, 110, 240), (235, 220, 60), (220, 70, 220), (60, 210, 220),
           (245, 150, 40), (250, 250, 250)]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    die_box, cells, _, _ = read_def(args.def_path, masters)
    units = {unit: index for index, unit in enumerate(args.units)}
    width = int((die_box[2] - die_box[0]) * args.scale) + 1
    height = int((die_box[3] - die_box[1]) * args.scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)

    def paint(x, y, w, h, colour):
        x0 = int((x - die_box[0]) * args.scale)
        x1 = max(x0 + 1, int((x + w - die_box[0]) * args.scale))
        y1 = height - int((y - die_box[1]) * args.scale)
        y0 = min(y1 - 1, height - int((y + h - die_box[1]) * args.scale))
        image[max(y0, 0):max(y1, 0), max(x0, 0):x1] = colour

    order = sorted(cells.items(), key=lambda item: unit_of(item[0], units) in units)
    for name, (master, x, y, _) in order:
        w, h, _ = masters[master]
        unit = unit_of(name, units)
        if unit in units:
            paint(x, y, w, h, COLOURS[units[unit] % len(COLOURS)])
        elif unit.startswith("u_engine"):
            paint(x, y, w, h, (110, 110, 110))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            paint(x, y, w, h, (70, 70, 70))
    write_png(args.png, image)
    legend = ", ".join(f"{unit} {['red', 'green', 'blue', 'yellow', 'magenta', 'cyan', 'orange', 'white'][i % 8]}"
                       for unit, i in units.items())
    print(f"unit_map.py: {args.png}, {width} x {height} px: {legend}")


if __name__ == "__main__":
    sys.exit(main())
