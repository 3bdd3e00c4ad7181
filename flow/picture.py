import argparse
import re

import klayout.db as db
import klayout.lay as lay

PALETTE = [0x1f77b4, 0xd62728, 0x2ca02c, 0x9467bd, 0xff7f0e, 0x17becf, 0x8c564b, 0xe377c2, 0xbcbd22,
           0x000080, 0x00a000, 0xff00ff, 0x804000, 0x00ffff, 0x606000, 0x4040ff]
MACRO_COLOUR = 0x909090
WIRE_COLOUR = 0xd8d8d8
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.M | re.S):
                sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    body = text.split("\nCOMPONENTS", 1)[1].split("\nEND COMPONENTS", 1)[0]
    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body, re.M | re.S):
        components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, components


def unit_of(name):
    parts = re.split(r"[./]", name, 1)
    return parts[0] if len(parts) > 1 else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--wires", action="store_true")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, components = read_def(args.def_file)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = []

    # WIRES
    if args.wires:
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.lef_files = args.lef
        config.read_lef_with_def = False
        config.produce_special_routing = False
        config.produce_pins = False
        config.produce_lef_pins = False
        config.produce_obstructions = False
        config.produce_blockages = False
        source = db.Layout()
        source.dbu = layout.dbu
        source.read(args.def_file, options)
        wires = layout.layer(db.LayerInfo(900, 0))
        for index in source.layer_indexes():
            if re.fullmatch(r"M[2-7]", source.get_info(index).name or ""):
                top.shapes(wires).insert(source.top_cell().shapes(index))
        layers.append((wires, WIRE_COLOUR))

    # CELLS BY UNIT
    units = {}
    macros = layout.layer(db.LayerInfo(1001, 0))
    missing = set()
    for name, master, x, y, orient in components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith(("fakeram", "hvn_")):
            top.shapes(macros).insert(box)
            continue
        unit = unit_of(name)
        if unit not in units:
            units[unit] = layout.layer(db.LayerInfo(1100 + len(units), 0))
        top.shapes(units[unit]).insert(box)
    if missing:
        raise SystemExit(f"picture: no LEF size for {sorted(missing)[:5]}")
    for position, unit in enumerate(sorted(units)):
        layers.append((units[unit], PALETTE[position % len(PALETTE)]))
    layers.append((macros, MACRO_COLOUR))
    outline = layout.layer(db.LayerInfo(1000, 0))
    top.shapes(outline).insert(db.DBox(*die))

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for layer, colour in layers + [(outline, 0x000000)]:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = node.frame_color = colour
        node.dither_pattern = 1 if layer == outline else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(*die))
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    print(f"picture: {sum(1 for c in components if not PHYSICAL.match(c[1]))} instances in units {', '.join(sorted(units))}, {args.output}")


main()
