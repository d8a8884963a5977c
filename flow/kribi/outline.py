#!/usr/bin/env python3
# ==============================================================================
# outline.py : top outline and grid offsets from the engine LEF
# ==============================================================================
"""Print the top's outline, channel and strap offsets for the flow.

    outline.py ENGINE_LEF WEST EAST SPINE M7_PITCH M9_PITCH

Prints one line of words: die width and height, the core's north-east
corner, the channel and the two pair centre lines, which are the centre
lines of the engine's supply straps. The channel is the narrowest one that puts the pair centre lines
a whole number of half bump pitches and of both strap pitches apart
(Specification 7.3), to within STRAP_SLACK and BUMP_SLACK, since the
engine origins keep to the 0.144 um grid. It fails when no channel up to
12 um does.
"""

import re
import sys

INSET = 540
ROW = 270
TRACK_GRID = 144
HALF_BUMP = 25000
BUMP_SLACK = 250
STRAP_SLACK = 72
CHANNEL_MIN = 2016
CHANNEL_MAX = 12000


def nm(text):
    return round(float(text) * 1000)


def engine_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"MACRO kribi_engine\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not size:
        sys.exit(f"outline.py: no SIZE of kribi_engine in {path}")
    width, height = nm(size.group(1)), nm(size.group(2))
    supply = re.search(r"PIN VDD\b(.*?)END VDD", text, re.S)
    if not supply:
        sys.exit(f"outline.py: no VDD pin in {path}")
    straps = re.findall(r"RECT\s+([\d.]+) [\d.]+ ([\d.]+) [\d.]+", supply.group(1))
    if not straps:
        sys.exit(f"outline.py: VDD of {path} has no shapes")
    centre = (min(nm(x0) for x0, _ in straps) + max(nm(x1) for _, x1 in straps)) / 2
    return width, height, centre


def miss(length, pitch):
    return abs(length - pitch * round(length / pitch))


def channel_for(width, m7_pitch, m9_pitch):
    for channel in range(CHANNEL_MIN, CHANNEL_MAX + 1):
        if channel % TRACK_GRID:
            continue
        spacing = width + channel
        if miss(spacing, m7_pitch) > STRAP_SLACK or miss(spacing, m9_pitch) > STRAP_SLACK:
            continue
        if miss(spacing, HALF_BUMP) > BUMP_SLACK:
            continue
        return channel
    return None


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    lef = sys.argv[1]
    west, east, spine, m7_pitch, m9_pitch = (nm(value) for value in sys.argv[2:])
    width, height, centre = engine_lef(lef)
    for name, value, grid in (("west end", west, TRACK_GRID), ("east end", east, TRACK_GRID),
                              ("spine", spine, ROW), ("engine width", width, TRACK_GRID),
                              ("engine height", height, ROW)):
        if value % grid:
            sys.exit(f"outline.py: {name} {value / 1000} um is off the {grid / 1000} um grid")
    channel = channel_for(width, m7_pitch, m9_pitch)
    if channel is None:
        sys.exit(f"outline.py: no channel up to {CHANNEL_MAX / 1000} um puts engines of {width / 1000} um "
                 f"a whole number of half bump pitches and of {m7_pitch / 1000} and {m9_pitch / 1000} um "
                 "strap pitches apart")
    die_width = west + 2 * width + channel + east
    die_height = 2 * INSET + 2 * height + spine
    west_centre = west + centre
    east_centre = west_centre + width + channel
    words = [die_width, die_height, die_width - INSET, die_height - INSET, channel, west_centre, east_centre]
    print(" ".join(f"{value / 1000:.3f}" for value in words))


if __name__ == "__main__":
    main()
