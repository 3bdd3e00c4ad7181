import argparse
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", action="append", default=[], help="layout of cells and blocks")
    parser.add_argument("--allow-empty", action="append", default=[], help="cell name prefix that may lack a layout")
    parser.add_argument("-o", "--output", required=True)
    return parser.parse_args()


def main():
    args = parse_args()
    technology = db.Technology()
    technology.load(args.tech)

    # LEF paths are given whole, so that the reader never looks for them
    # beside the DEF and drops the vias.
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # CELL LAYOUTS
    # Each library replaces the abstract of a cell of the same name. Cells
    # that the design does not use are pruned afterwards.
    macros = set()
    for lef in args.lef:
        with open(lef) as file:
            macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), re.MULTILINE))
    used = {layout.cell(index).name for index in top.each_child_cell()} & macros
    library_options = db.LoadLayoutOptions()
    library_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    replaced = set()
    for gds in args.gds:
        names_before = {cell.name for cell in layout.each_cell()}
        layout.read(gds, library_options)
        library = db.Layout()
        library.read(gds)
        replaced |= {cell.name for cell in library.each_cell()} & used
        for cell in list(layout.top_cells()):
            if cell.name != args.top and cell.name not in names_before:
                cell.prune_cell()

    missing = sorted(name for name in used - replaced
                     if not any(name.startswith(prefix) for prefix in args.allow_empty))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            cell.prune_cell()

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.output, save)
    print(f"gds: {args.output}, {len(used)} cells under {args.top}, {len(replaced)} from libraries")


if __name__ == "__main__":
    main()
