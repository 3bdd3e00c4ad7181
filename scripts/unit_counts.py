#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
GENERATE = re.compile(r"^(g_|gen)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def unit_of(name, depth):
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name.lstrip("\\"))[:-1]
    kept = []
    instances = 0
    for index, part in enumerate(parts):
        if instances == depth:
            break
        if not GENERATE.match(part):
            instances += 1
            kept = parts[:index + 1]
    return ".".join(kept) or "(top)"


def parent_of(unit):
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", unit)[:-1]
    while parts and GENERATE.match(parts[-1]):
        parts.pop()
    return ".".join(parts) or "(top)"


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat gate netlist by unit, from the instance path in each cell name.")
    parser.add_argument("netlist")
    parser.add_argument("--min-cells", type=int, default=20, help="smaller units are counted in their parent")
    parser.add_argument("--depth", type=int, default=2, help="instance levels to show; generate blocks do not count as levels")
    args = parser.parse_args()

    try:
        with open(args.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        print(error)
        return 1
    modules = len(re.findall(r"^module ", text, re.M))
    if modules != 1:
        print(f"{args.netlist}: {modules} modules, not one flat module")
        return 1

    cells = Counter()
    blocks = Counter()
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        unit = unit_of(name, args.depth)
        if STANDARD.search(master):
            cells[unit] += 1
        else:
            blocks[unit] += 1
    if not cells:
        print(f"{args.netlist}: no standard cells")
        return 1

    for unit in sorted(cells | blocks, key=lambda name: -name.count(".")):
        if unit != "(top)" and cells[unit] + blocks[unit] < args.min_cells:
            parent = parent_of(unit)
            cells[parent] += cells.pop(unit, 0)
            blocks[parent] += blocks.pop(unit, 0)

    width = max(len(unit) for unit in cells | blocks)
    print(f"{'unit':<{width}}  {'cells':>7}  {'macros':>6}")
    for unit in sorted(cells | blocks):
        print(f"{unit:<{width}}  {cells[unit]:>7}  {blocks[unit]:>6}")
    print(f"{'total':<{width}}  {sum(cells.values()):>7}  {sum(blocks.values()):>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
