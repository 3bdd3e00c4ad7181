#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)^\s*endmodule", re.M | re.S)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def module_counts(text):
    modules = {}
    for match in MODULE.finditer(text):
        name, body = match.group(1), match.group(2)
        counts = Counter()
        for instance in INSTANCE.finditer(body):
            counts[instance.group(1)] += 1
        modules[name] = counts
    return modules


def flatten(modules, name, cache):
    if name in cache:
        return cache[name]
    total = Counter()
    for master, number in modules[name].items():
        if master in modules:
            for flavour, count in flatten(modules, master, cache).items():
                total[flavour] += count * number
            continue
        match = CELL.match(master)
        if match and not PHYSICAL_ONLY.match(master):
            total[FLAVOURS[match.group(1)]] += number
    cache[name] = total
    return total


def top_module(modules):
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}: {' '.join(tops[:5])}")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description="Count the threshold-voltage flavours of the ASAP7 standard cells in gate netlists.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--max-pct", type=float, required=True, help="largest SLVT share of the standard cells")
    args = parser.parse_args()

    failed = False
    for path in args.netlists:
        try:
            with open(path) as netlist:
                modules = module_counts(netlist.read())
            if not modules:
                raise ValueError("no module")
            top = top_module(modules)
            counts = flatten(modules, top, {})
        except (OSError, ValueError) as error:
            print(f"{path}: {error}")
            failed = True
            continue
        cells = sum(counts.values())
        if cells == 0:
            print(f"{path}: no ASAP7 standard cells in {top}")
            failed = True
            continue
        share = 100.0 * counts["SLVT"] / cells
        flavours = "  ".join(f"{flavour} {counts[flavour]}" for flavour in ("RVT", "LVT", "SLVT", "SRAM"))
        verdict = "within" if share <= args.max_pct else "OVER"
        print(f"{top}: {cells} standard cells  {flavours}  SLVT {share:.1f}% ({verdict} {args.max_pct:g}%)")
        if counts["SRAM"] or share > args.max_pct:
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
