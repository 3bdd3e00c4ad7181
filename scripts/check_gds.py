#!/usr/bin/env python3
"""Check a hand-off GDS against the kit's layer map: top cell, merged blocks and cell layouts."""

import argparse
import re
import sys

import klayout.db as db


def read_layer_map(paths):
    names = {}
    for path in paths:
        for line in open(path):
            fields = line.split()
            if len(fields) >= 4 and not line.startswith("#") and fields[-1].isdigit() and fields[-2].isdigit():
                names.setdefault((int(fields[-2]), int(fields[-1])), f"{fields[0]} {fields[1]}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="cell that must be merged in with its layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose macros must all have a layout")
    parser.add_argument("--empty", action="append", default=[], help="cell name prefix that may stand without a layout")
    parser.add_argument("--layer-map", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    faults = []
    lines = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells are {' '.join(tops)}, not {args.top} alone")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: FAIL, no cell {args.top} in {args.gds}")
    bbox = top.dbbox()
    lines.append(f"top {args.top}, {bbox.width():.3f} x {bbox.height():.3f} um, {layout.cells()} cells")

    # MERGED CELLS
    used = {layout.cell(index).name for index in top.called_cells()}
    for block in args.block:
        cell = layout.cell(block)
        if block not in used or cell is None or cell.bbox().empty():
            faults.append(f"block {block} is not merged in with its layout")
        else:
            lines.append(f"block {block}: {len(list(cell.each_inst()))} instances, {cell.dbbox().width():.3f} x "
                         f"{cell.dbbox().height():.3f} um")
    empty = sorted(name for name in used if layout.cell(name).bbox().empty())
    allowed = [name for name in empty if any(name.startswith(prefix) for prefix in args.empty)]
    for name in sorted(set(empty) - set(allowed)):
        faults.append(f"cell {name} has no layout")
    if allowed:
        lines.append(f"without layout, as the kit has none: {' '.join(allowed)}")
    macros = set()
    for lef in args.lef:
        macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", open(lef).read(), re.M))
    drawn = sorted(name for name in used & macros if name not in empty)
    lines.append(f"standard cells and blocks with layout: {len(drawn)} of {len(used & macros)} used")

    # LAYERS
    names = read_layer_map(args.layer_map)
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                                   layout.get_info(index).datatype)):
        info = layout.get_info(index)
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes == 0:
            continue
        name = names.get((info.layer, info.datatype))
        if name is None:
            holders = sorted(cell.name for cell in layout.each_cell() if not cell.shapes(index).is_empty())
            lines.append(f"layer {info.layer}/{info.datatype}: not in the kit's layer map, {shapes} shapes in "
                         f"{' '.join(holders[:5])}")
        else:
            lines.append(f"layer {info.layer}/{info.datatype} {name}: {shapes} shapes")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
        for fault in faults:
            out.write(f"FAULT {fault}\n")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"gds: {'FAIL' if faults else 'PASS'}, {args.gds}, {len(lines)} lines in {args.output}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
