#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
UNIT = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b[^\n]*\n", re.M | re.S)
NAME = re.compile(r"(_ASAP7_75t_)R\b")
FLOP_OUTPUT = re.compile(r"\bbuf\s*\((QN?),")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
    parser.add_argument("--clock-to-output", default="0.01", help="delay of every flip-flop output, ns")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    options = arguments()
    folder = pathlib.Path(options.models)
    primitives = {}
    modules = {}
    sources = []
    for group in GROUPS:
        files = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(files) != 1:
            print(f"{folder}: expected one model file of {group}, found {len(files)}")
            return 1
        sources += files
    # taps, fillers and decaps
    sources.append(folder / "empty.v")
    for source in sources:
        for match in UNIT.finditer(source.read_text()):
            kind, name = match.groups()
            text = match.group(0)
            # The models have no delays, and a buffered clock would then let
            # data race the edge. A small clock-to-output delay on every flip-flop
            # keeps shifting correct behind clock buffers.
            if kind == "module" and "altos_dff" in text:
                text = FLOP_OUTPUT.sub(rf"buf #{options.clock_to_output} (\1,", text)
            target = primitives if kind == "primitive" else modules
            target.setdefault(name, text)
    if not modules:
        print(f"{folder}: no cell models")
        return 1

    # The kit ships RVT models only, and the other flavours differ in timing alone.
    parts = ["`timescale 1ns/10ps\n"] + list(primitives.values())
    for flavour in options.flavours:
        for text in modules.values():
            parts.append("`celldefine\n" + NAME.sub(rf"\g<1>{flavour}", text, count=1) + "`endcelldefine\n")
    pathlib.Path(options.out).write_text("".join(parts))
    print(f"{options.out}: {len(modules)} cells in {len(options.flavours)} flavours, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
