#!/usr/bin/env python3
# ==============================================================================
# merge_gds.py : top GDS with the hardened block's layout merged
# ==============================================================================

import argparse
import fnmatch
import re
import sys

import klayout.db as db


def placements(def_path, master):
    """Lower-left corner of each instance of master in the DEF, in microns."""
    units = None
    found = {}
    statement = ""
    inside = False
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if not inside:
                inside = stripped.startswith("COMPONENTS ")
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-" or words[2] != master:
                continue
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
            if place is None:
                raise ValueError(f"{words[1]} is not placed in {def_path}")
            found[words[1]] = (int(place.group(1)), int(place.group(2)))
    if units is None or not inside:
        raise ValueError(f"{def_path}: no UNITS or COMPONENTS section")
    return {name: (x / units, y / units) for name, (x, y) in found.items()}


def shape_count(cell, layout):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description="merge a block's GDS into the top's and check the result")
    parser.add_argument("--top", required=True, help="top GDS")
    parser.add_argument("--block", required=True, help="hardened block GDS")
    parser.add_argument("--block-name", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="top DEF, for the block's placements")
    parser.add_argument("--abstract", nargs="*", default=[],
                        help="masters that the kit ships without layout, which may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []

    def fail(text):
        print(f"FAIL {text}")
        failures.append(text)

    # Block alone
    block = db.Layout()
    block.read(args.block)
    block_cell = block.cell(args.block_name)
    if block_cell is None or [cell.name for cell in block.top_cells()] != [args.block_name]:
        print(f"FAIL {args.block} does not have {args.block_name} as its only top cell")
        return 1
    block_shapes = shape_count(block_cell, block)
    block_children = block_cell.child_instances()
    block_box = block_cell.dbbox()

    # Merge
    # The block's cells replace those of the same name in the top's GDS, so
    # an abstract or an older copy of the block there is overwritten.
    layout = db.Layout()
    layout.read(args.top)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL {args.top} has {len(tops)} top cells")
        return 1
    top = tops[0]
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(args.block, options)

    # Block cell and its instances
    merged = layout.cell(args.block_name)
    if merged is None:
        print(f"FAIL no {args.block_name} cell after the merge")
        return 1
    if [cell.name for cell in layout.top_cells()] != [top.name]:
        fail(f"top cells after the merge: {' '.join(cell.name for cell in layout.top_cells())}")
    shapes = shape_count(merged, layout)
    if shapes != block_shapes or merged.child_instances() != block_children or merged.dbbox() != block_box:
        fail(f"{args.block_name} holds {shapes} shapes and {merged.child_instances()} instances in {merged.dbbox()}, "
             f"its GDS {block_shapes} and {block_children} in {block_box}")
    if not block_shapes or not block_children:
        fail(f"{args.block_name} is empty in {args.block}")

    expected = placements(args.def_path, args.block_name)
    if not expected:
        fail(f"{args.def_path} places no {args.block_name}")
    corners = sorted((round(inst.dbbox().left, 3), round(inst.dbbox().bottom, 3))
                     for inst in top.each_inst() if inst.cell_index == merged.cell_index())
    wanted = sorted((round(x, 3), round(y, 3)) for x, y in expected.values())
    if corners != wanted:
        fail(f"{args.block_name} stands at {corners} in the GDS, at {wanted} in the DEF")
    print(f"{args.block_name}: {len(corners)} instances of {shapes} shapes and {block_children} cells, "
          f"{block_box.width():.3f} x {block_box.height():.3f} um")

    # Empty cells
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    stray = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in args.abstract)]
    if stray:
        fail(f"empty cells without layout: {' '.join(stray)}")
    kit = sorted(set(empty) - set(stray))
    if kit:
        print(f"cells without layout in the kit: {' '.join(kit)}")

    if failures:
        print(f"GDS merge: {len(failures)} failures")
        return 1
    layout.write(args.out)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
