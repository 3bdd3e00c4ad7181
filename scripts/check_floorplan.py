#!/usr/bin/env python3
"""Hold the placed levels and the flow's settings to the floorplan and scan rules."""

import argparse
import glob
import os
import re
import sys

# RULES
TARGET_UTILIZATION = 63.0
UTILIZATION_TOLERANCE = 1.5
PLACED_UTILIZATION_MAX = 75.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
MACRO_HALO_UM = 1.0
MACRO_GAP_MIN_UM = 1.0
BANK_CHANNEL_MIN_UM = 10.0
UPRIGHT = {"N", "FN"}
CHAINS_PER_LEVEL = 8
CHAIN_BALANCE = 1.1
MACRO_MASTERS = ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x21")
SIGNAL_TOP_LAYER = {"hvn_switched": "M6", "hvn_top": "M7"}
SUPPLY_LAYERS = {"hvn_switched": {f"M{i}" for i in range(1, 7)}, "hvn_top": {f"M{i}" for i in range(1, 10)}}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


# LEF
def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = [v / units for v in die]

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x), "y": int(y), "orient": orient}
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            design["components"][unescape(name)] = {"master": master, "status": "UNPLACED"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        if not entry.strip().startswith("-"):
            continue
        name = unescape(entry.split()[1])
        use = re.search(r"\+ USE (\S+)", entry)
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL", "layers": layers,
            "xy": (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            name = unescape(entry.split()[1])
            terms = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
            design["nets"][name] = terms
            design["routed_layers"] = design.get("routed_layers", set()) | set(
                re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", special.group(1))) if special else set()
    design["special_nets"] = set(re.findall(r"^\s*-\s+(\S+)", special.group(1), re.M)) if special else set()
    return design


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x = component["x"] / units
    y = component["y"] / units
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def separation(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# CHECKS
def check_macros(level, design, masters, failures):
    units = design["units"]
    macros = {n: c for n, c in design["components"].items()
              if c["master"] in MACRO_MASTERS or c["master"] in ("hvn_switched",)}
    failures.check(macros, f"{level}: no macros found")
    boxes = {}
    for name, macro in macros.items():
        if macro["status"] == "UNPLACED":
            failures.items.append(f"{level}: macro {name} is not placed")
            continue
        failures.check(macro["status"] == "FIXED", f"{level}: macro {name} is {macro['status']}, not fixed")
        failures.check(macro["orient"] in UPRIGHT, f"{level}: macro {name} is turned ({macro['orient']})")
        grid = units / 1000.0
        failures.check(macro["x"] % grid == 0 and macro["y"] % grid == 0,
                       f"{level}: macro {name} is off the manufacturing grid")
        boxes[name] = box_of(macro, masters, units)
        die = design["die"]
        box = boxes[name]
        failures.check(box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3],
                       f"{level}: macro {name} leaves the die")
    # Abutting memories meet in their M4 supply bars and obstructions, which
    # the router marks as spacing faults.
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            failures.check(not overlaps(boxes[first], boxes[second]), f"{level}: macros {first} and {second} overlap")
            gap = separation(boxes[first], boxes[second])
            failures.check(gap >= MACRO_GAP_MIN_UM,
                           f"{level}: macros {first} and {second} stand {gap:.2f} um apart, under {MACRO_GAP_MIN_UM} um")

    # Banks face each other across a channel: the pin edge of an upright
    # bank is its west edge, of a mirrored one its east edge.
    banks = {n: boxes[n] for n in boxes if macros[n]["master"] == "fakeram_256x128"}
    for name, box in banks.items():
        mirrored = macros[name]["orient"] == "FN"
        partners = []
        for other, other_box in banks.items():
            if other == name or abs(other_box[1] - box[1]) > 1.0:
                continue
            gap = other_box[0] - box[2] if mirrored else box[0] - other_box[2]
            if gap >= 0:
                partners.append((gap, other))
        if not failures.check(partners, f"{level}: bank {name} has no bank across its pin edge"):
            continue
        gap, other = min(partners)
        failures.check(gap >= BANK_CHANNEL_MIN_UM, f"{level}: bank {name} has a channel of {gap:.2f} um")
        failures.check(macros[other]["orient"] != macros[name]["orient"],
                       f"{level}: banks {name} and {other} do not face each other")
    return boxes


def check_keepouts(level, design, masters, boxes, failures):
    units = design["units"]
    zones = [grow(box, MACRO_HALO_UM) for box in boxes.values()]
    intruders = []
    for name, cell in design["components"].items():
        if name in boxes or cell["status"] == "UNPLACED" or cell["master"] not in masters:
            continue
        box = box_of(cell, masters, units)
        if any(overlaps(box, zone) for zone in zones):
            intruders.append(name)
    failures.check(not intruders, f"{level}: {len(intruders)} cells within {MACRO_HALO_UM} um of a macro, "
                                  f"such as {intruders[:3]}")
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    failures.check(not unplaced, f"{level}: {len(unplaced)} cells unplaced, such as {unplaced[:3]}")


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def edge_of(xy, die, tolerance=0.5):
    x, y = xy
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(y - die[3]) <= tolerance:
        return "north"
    return "inside"


def check_pins(level, design, boundary_y, failures):
    die = design["die"]
    for name, pin in design["pins"].items():
        layers = pin["layers"]
        if pin["use"] in ("POWER", "GROUND"):
            if level == "hvn_switched":
                failures.check(layers == {"M6"}, f"{level}: supply pin {name} on {sorted(layers)}, not M6")
            continue
        if not failures.check(pin["xy"], f"{level}: pin {name} is not placed"):
            continue
        edge = edge_of(pin["xy"], die)
        top_layer = int(SIGNAL_TOP_LAYER[level][1:])
        failures.check(all(int(layer[1:]) <= top_layer for layer in layers),
                       f"{level}: pin {name} on {sorted(layers)}, above {SIGNAL_TOP_LAYER[level]}")
        y = pin["xy"][1]
        if level == "hvn_switched":
            failures.check(edge in ("west", "south"), f"{level}: pin {name} on the {edge} edge, away from the always-on logic")
            continue
        base = name.split("[")[0]
        if re.match(r"dec[01]_", base):
            failures.check(edge == "west" and y < boundary_y, f"{level}: pin {name} not on the south half of the west edge")
        elif re.match(r"dec[23]_", base):
            failures.check(edge == "west" and y > boundary_y, f"{level}: pin {name} not on the north half of the west edge")
        elif base.startswith("pe"):
            failures.check(edge == "east" and y < boundary_y, f"{level}: pin {name} not on the south half of the east edge")
        elif re.match(r"(clk|rst_n|pc_|scan_)", base):
            failures.check(edge == "south", f"{level}: pin {name} not on the south edge")
        else:
            failures.items.append(f"{level}: pin {name} has no side in the floorplan")


def check_chains(level, design, masters, instance, failures):
    drivers = {}
    loads_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                drivers.setdefault(net, ("PIN", pin))
                continue
            master = design["components"].get(inst, {}).get("master")
            direction = masters.get(master, {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            loads_of.setdefault((inst, pin), net)
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    def source(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return driver
            master = design["components"][inst]["master"]
            if PASS_THROUGH.match(master):
                net = pin_net.get((inst, "A"))
                continue
            return driver
        return None

    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDF")}
    if not failures.check(scan_flops, f"{level}: no scan flops"):
        return
    next_of = {}
    for flop in scan_flops:
        net = pin_net.get((flop, "SI"))
        origin = source(net) if net else None
        if not failures.check(origin, f"{level}: scan input of {flop} has no driver"):
            continue
        next_of[origin] = flop
        se = pin_net.get((flop, "SE"))
        enable = source(se) if se else None
        failures.check(enable == ("PIN", "scan_en"), f"{level}: scan enable of {flop} does not come from scan_en")

    lengths = []
    chained = set()
    for chain in range(CHAINS_PER_LEVEL):
        start = ("PIN", f"scan_in[{chain}]")
        length = 0
        current = next_of.get(start)
        last = None
        while current and current not in chained:
            chained.add(current)
            length += 1
            last = current
            current = next_of.get((current, "QN"))
        out_net = None
        for net, terms in design["nets"].items():
            if ("PIN", f"scan_out[{chain}]") in terms:
                out_net = net
        ends = source(out_net) if out_net else None
        failures.check(last is not None and ends == (last, "QN"),
                       f"{level}: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        failures.check(last is None or "first_stage" not in last, f"{level}: chain {chain} ends on a synchronizer's first stage")
        lengths.append(length)
    loose = scan_flops - chained
    failures.check(not loose, f"{level}: {len(loose)} scan flops on no chain, such as {sorted(loose)[:3]}")
    if lengths and min(lengths) > 0:
        failures.check(max(lengths) <= CHAIN_BALANCE * min(lengths), f"{level}: chains unbalanced, {lengths}")

    if level == "hvn_top":
        # The partition's chains are the top's chains 8 to 15.
        for chain in range(CHAINS_PER_LEVEL):
            into = pin_net.get((instance, f"scan_in[{chain}]"))
            failures.check(into and source(into) == ("PIN", f"scan_in[{chain + 8}]"),
                           f"{level}: partition chain {chain} is not fed from scan_in[{chain + 8}]")
    return lengths


def check_settings(flow_dir, failures):
    text = open(os.path.join(flow_dir, "common.tcl")).read()
    for level, layer in SIGNAL_TOP_LAYER.items():
        match = re.search(r"set signal_top_layer\(%s\) (\S+)" % level, text)
        failures.check(match and match.group(1) == layer, f"flow: signals of {level} not limited to {layer}")
    for name in glob.glob(os.path.join(flow_dir, "*.tcl")):
        script = open(name).read()
        # A script may copy the limit into a variable of its own first.
        allowed = {"signal_top_layer"} | set(re.findall(r"set (\w+) \$signal_top_layer\(\$level\)", script))
        for match in re.finditer(r"set_routing_layers\s+-signal\s+\S+-\$(\w+)", script):
            failures.check(match.group(1) in allowed, f"flow: {os.path.basename(name)} sets its own signal layers")
        for match in re.finditer(r"set_routing_layers\s+-signal\s+\S+-([^$\s]\S*)", script):
            failures.check(False, f"flow: {os.path.basename(name)} sets its own signal layers")


def utilization(design, masters, boxes, partition=None, partition_masters=None):
    units = design["units"]
    core = core_box(design)
    area = 0.0
    for name, cell in design["components"].items():
        if cell["status"] == "UNPLACED" or cell["master"] not in masters or cell["master"] == "hvn_switched":
            continue
        if cell["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = masters[cell["master"]]["size"]
        area += width * height
    if partition:
        for name, cell in partition["components"].items():
            if cell["master"] in partition_masters and not cell["master"].startswith(("FILLER", "DECAP")):
                width, height = partition_masters[cell["master"]]["size"]
                area += width * height
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def band_utilization(design, masters, outline):
    """Cell area in the rows of the boundary band, against the band's area."""
    units = design["units"]
    core = core_box(design)
    low = outline["boundary_y"] - outline["band_h"]
    area = 0.0
    for cell in design["components"].values():
        if cell["status"] == "UNPLACED" or cell["master"] not in masters or cell["master"] == "hvn_switched":
            continue
        if cell["master"].startswith(("FILLER", "DECAP", "TAP")):
            continue
        width, height = masters[cell["master"]]["size"]
        bottom = cell["y"] / units
        overlap = min(bottom + height, outline["boundary_y"]) - max(bottom, low)
        if overlap > 0:
            area += width * overlap
    return 100.0 * area / ((core[2] - core[0]) * outline["band_h"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--partition", default="hvn_switched")
    parser.add_argument("--top", default="hvn_top")
    parser.add_argument("--instance", default="u_switched")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--stage", default="5_detail_place")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    args = parser.parse_args()
    failures = Failures()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(args.platform, "lef", f"{m}.lef") for m in MACRO_MASTERS]
    partition_lef = os.path.join(args.build, args.partition, "views", f"{args.partition}.lef")
    outline_file = os.path.join(args.build, args.top, "outline.tcl")
    for path in lefs + [partition_lef, outline_file]:
        if not os.path.exists(path):
            print(f"FAIL: missing {path}")
            return 1
    masters = read_lef_masters(lefs + [partition_lef])
    outline = dict(re.findall(r"set outline\((\w+)\) (\S+)", open(outline_file).read()))
    outline = {k: float(v) for k, v in outline.items()}

    designs = {}
    for level in (args.partition, args.top):
        path = os.path.join(args.build, level, f"{args.stage}.def")
        if not os.path.exists(path):
            print(f"FAIL: missing {path}")
            return 1
        designs[level] = read_def(path)

    # outline and utilization
    top = designs[args.top]
    die = top["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    failures.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"outline: aspect {aspect:.3f}, not {ASPECT}")
    start = 100.0 * (outline["cell_area"] + outline["macro_area"]) / (outline["core_w"] * outline["core_h"])
    failures.check(abs(start - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"outline: starting utilization {start:.1f}%, not {TARGET_UTILIZATION}%")

    results = {}
    for level, design in designs.items():
        boxes = check_macros(level, design, masters, failures)
        check_keepouts(level, design, masters, boxes, failures)
        check_pins(level, design, outline["boundary_y"], failures)
        results[level] = check_chains(level, design, masters, args.instance, failures)
        if level == args.top:
            failures.check({"M8", "M9"} <= design["special_layers"], f"{level}: no supply mesh on M8 and M9")
        failures.check(design["special_layers"] <= SUPPLY_LAYERS[level],
                       f"{level}: supply wires on {sorted(design['special_layers'] - SUPPLY_LAYERS[level])}")
        signal_top = int(SIGNAL_TOP_LAYER[level][1:])
        high = {l for l in design.get("routed_layers", set()) if int(l[1:]) > signal_top}
        failures.check(not high, f"{level}: signal wires on {sorted(high)}")

    # The partition stands where the outline puts it, north of the boundary.
    part = top["components"].get(args.instance)
    if failures.check(part and part.get("status") != "UNPLACED", f"{args.top}: partition {args.instance} not placed"):
        failures.check(abs(part["x"] / top["units"] - outline["partition_x"]) < 0.01
                       and abs(part["y"] / top["units"] - outline["boundary_y"]) < 0.01,
                       f"{args.top}: partition {args.instance} is not at the outline's corner")
    for name, cell in top["components"].items():
        if cell["master"] in MACRO_MASTERS:
            failures.check(cell["y"] / top["units"] < outline["boundary_y"], f"{args.top}: macro {name} north of the boundary")

    placed = utilization(top, masters, {}, designs[args.partition], masters)
    failures.check(placed <= PLACED_UTILIZATION_MAX, f"utilization after placement {placed:.1f}%, over {PLACED_UTILIZATION_MAX}%")
    band = band_utilization(top, masters, outline)
    failures.check(band <= PLACED_UTILIZATION_MAX, f"boundary band utilization {band:.1f}%, over {PLACED_UTILIZATION_MAX}%")
    check_settings(args.flow, failures)

    print(f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {aspect:.3f}, "
          f"starting utilization {start:.1f}%, placed {placed:.1f}%, boundary band {band:.1f}%")
    for level, lengths in results.items():
        print(f"{level}: chains {lengths}")
    for item in failures.items:
        print(f"FAIL: {item}")
    print("floorplan check " + ("failed" if failures.items else "passed"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
