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
CHAIN_SPREAD_MAX = 1
CHAIN_LENGTH_MAX = 900
MACRO_MASTERS = ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x21")
SIGNAL_TOP_LAYER = {"hvn_switched": "M6", "hvn_top": "M7"}
SUPPLY_LAYERS = {"hvn_switched": {f"M{i}" for i in range(1, 7)}, "hvn_top": {f"M{i}" for i in range(1, 10)}}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
CLOCK_PORT = "clk"
CLOCK_GATE = re.compile(r"^ICG")

# SPARE GROUPS
# Cells of a group by name suffix, with the cell family and the tie that
# their inputs take.
SPARE_NAME = re.compile(r"^spare_g(\d+)_(\w+)$")
SPARE_CELLS = {
    "flop0": ("SDFHx", "low"), "flop1": ("SDFHx", "low"), "inv0": ("INVx", "low"), "inv1": ("INVx", "low"),
    "nand2": ("NAND2x", "high"), "nor2": ("NOR2x", "low"), "aoi21": ("AOI21x", "high"), "oai21": ("OAI21x", "high"),
    "xor2": ("XOR2x", "high"), "buf": ("BUFx", "high"), "tiehi": ("TIEHIx", None), "tielo": ("TIELOx", None)}
SPARE_TIES = {"high": ("tiehi", "H"), "low": ("tielo", "L")}
SPARE_KIND = {"flop0": "flop", "flop1": "flop", "inv0": "inv", "inv1": "inv"}
SPARE_REACH_UM = 30.0
TREE_STAGE = 6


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
                elif name and not pin and words[0] == "CLASS":
                    masters[name]["class"] = words[1]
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


class Connectivity:
    """Pins by net and the driver of each net, from the DEF's nets and the LEF's pin directions."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.terms = design["nets"]
        self.drivers = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    self.drivers.setdefault(net, ("PIN", pin))
                elif self.direction(inst, pin) == "OUTPUT":
                    self.drivers[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"].get(inst, {}).get("master", "")

    def direction(self, inst, pin):
        return self.masters.get(self.master(inst), {}).get("pins", {}).get(pin)

    def loads(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        return [term for term in self.terms.get(net, []) if term != (inst, pin)] if net else []

    def source(self, net, stops=None):
        """First driver behind buffers and inverters, or the first stop cell met on the way."""
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = self.master(driver[0])
            if stops and stops.match(master):
                return driver
            if not PASS_THROUGH.match(master):
                return driver
            net = self.pin_net.get((driver[0], "A"))
        return None


def spare_groups(design):
    groups = {}
    for name in design["components"]:
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
    return groups


def spare_use(design, masters, links, groups):
    """Spare cells that a change has put to work: an input off its group's tie nets or an output with a load.
    A tie cell counts as used when it drives a cell of another group or of the function."""
    used = set()
    for cells in groups.values():
        ties = {links.pin_net.get((cells.get(tie), pin)) for tie, pin in SPARE_TIES.values()} - {None}
        for suffix, name in cells.items():
            pins = masters.get(design["components"][name]["master"], {}).get("pins", {})
            if SPARE_CELLS.get(suffix, ("", None))[1] is None:
                outside = [term for pin, way in pins.items() if way == "OUTPUT"
                           for term in links.loads(name, pin) if term[0] not in cells.values()]
                if outside:
                    used.add(name)
                continue
            inputs_off = any(links.pin_net.get((name, pin)) not in ties
                             for pin, way in pins.items() if way == "INPUT" and pin != "CLK")
            loaded = any(links.loads(name, pin) for pin, way in pins.items() if way == "OUTPUT")
            if inputs_off or loaded:
                used.add(name)
    return used


def check_chains(level, design, links, chains, used, failures):
    flops = {n for n, c in design["components"].items() if c["master"].startswith("SDF")}
    spares = {n for n in flops if SPARE_NAME.match(n) and n not in used}
    scan_flops = flops - spares
    if not failures.check(scan_flops, f"{level}: no scan flops"):
        return None
    next_of = {}
    for flop in scan_flops:
        net = links.pin_net.get((flop, "SI"))
        origin = links.source(net) if net else None
        if not failures.check(origin, f"{level}: scan input of {flop} has no driver"):
            continue
        next_of[origin] = flop
        se = links.pin_net.get((flop, "SE"))
        enable = links.source(se) if se else None
        failures.check(enable == ("PIN", "scan_en"), f"{level}: scan enable of {flop} does not come from scan_en")

    lengths = []
    chained = set()
    for chain in range(chains):
        start = ("PIN", f"scan_in[{chain}]")
        length = 0
        current = next_of.get(start)
        last = None
        while current and current not in chained:
            chained.add(current)
            length += 1
            last = current
            current = next_of.get((current, "QN"))
        out_net = links.pin_net.get(("PIN", f"scan_out[{chain}]"))
        ends = links.source(out_net) if out_net else None
        failures.check(last is not None and ends == (last, "QN"),
                       f"{level}: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        failures.check(last is None or "first_stage" not in last, f"{level}: chain {chain} ends on a synchronizer's first stage")
        lengths.append(length)
    loose = scan_flops - chained
    failures.check(not loose, f"{level}: {len(loose)} scan flops on no chain, such as {sorted(loose)[:3]}")
    for name in sorted(loose & used):
        failures.items.append(f"{level}: used spare flop {name} is on no chain of its domain")
    if lengths:
        failures.check(max(lengths) - min(lengths) <= CHAIN_SPREAD_MAX and max(lengths) <= CHAIN_LENGTH_MAX,
                       f"{level}: chain lengths {lengths}, not within {CHAIN_SPREAD_MAX} of each other "
                       f"and at most {CHAIN_LENGTH_MAX}")
    return {"lengths": lengths, "scan_flops": len(scan_flops), "spare_flops": len(spares),
            "used_flops": len(scan_flops & used)}


# The partition's chains start at the top's scan port after the top's own.
def check_partition_feeds(level, links, instance, chains, first_port, failures):
    for chain in range(chains):
        into = links.pin_net.get((instance, f"scan_in[{chain}]"))
        failures.check(into and links.source(into) == ("PIN", f"scan_in[{chain + first_port}]"),
                       f"{level}: partition chain {chain} is not fed from scan_in[{chain + first_port}]")


def scan_ports(design):
    return sum(1 for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name))


# A stage without a number, such as eco, works on a routed layout.
def after_tree(stage):
    number = stage.split("_")[0]
    return not number.isdigit() or int(number) >= TREE_STAGE


def check_spares(level, design, masters, links, stage, partition_box, groups, used, failures):
    units = design["units"]
    if not failures.check(groups, f"{level}: no spare groups"):
        return None

    # contents and placement
    centres = []
    for index, cells in sorted(groups.items()):
        group = f"{level}: spare group {index}"
        failures.check(set(cells) == set(SPARE_CELLS), f"{group} holds {sorted(cells)}, not {sorted(SPARE_CELLS)}")
        boxes = []
        for suffix, name in cells.items():
            cell = design["components"][name]
            family = SPARE_CELLS.get(suffix, ("",))[0]
            failures.check(cell["master"].startswith(family), f"{level}: {name} is a {cell['master']}, not a {family}")
            if failures.check(cell["status"] in ("FIXED", "FIRM"), f"{level}: {name} is {cell['status']}, not fixed"):
                boxes.append(box_of(cell, masters, units))
        if boxes:
            box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            core = core_box(design)
            inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
            failures.check(inside, f"{group} lies outside the core rows")
            if partition_box:
                failures.check(not overlaps(box, partition_box),
                               f"{group} lies in the partition, on the switched supply, but is counted as always-on")

        # ties and open outputs
        # A used cell must drive a load from inputs that are all driven.
        for suffix, name in cells.items():
            family, tie = SPARE_CELLS.get(suffix, ("", None))
            pins = masters.get(design["components"][name]["master"], {}).get("pins", {})
            if name in used and tie:
                for pin, way in pins.items():
                    net = links.pin_net.get((name, pin))
                    if way == "INPUT":
                        failures.check(net and links.drivers.get(net),
                                       f"{level}: input {pin} of used spare {name} is not driven")
                    elif way == "OUTPUT":
                        failures.check(links.loads(name, pin), f"{level}: output {pin} of used spare {name} has no load")
                continue
            for pin, way in pins.items():
                if way == "INPUT" and pin != "CLK" and tie:
                    own = cells.get(SPARE_TIES[tie][0])
                    net = links.pin_net.get((name, pin))
                    failures.check(net and links.drivers.get(net) == (own, SPARE_TIES[tie][1]),
                                   f"{level}: input {pin} of {name} is not on its group's tie-{tie}")
                elif way == "OUTPUT" and tie:
                    loads = links.loads(name, pin)
                    failures.check(not loads, f"{level}: output {pin} of {name} drives {loads[:2]}")

        # clocks
        # Before the tree a spare flop hangs on the clock port's net, after it
        # on a leaf that the port reaches through buffers alone.
        for suffix in ("flop0", "flop1"):
            name = cells.get(suffix)
            if not name:
                continue
            net = links.pin_net.get((name, "CLK"))
            origin = links.source(net, CLOCK_GATE) if net else None
            if origin and origin[0] != "PIN" and CLOCK_GATE.match(links.master(origin[0])):
                failures.items.append(f"{level}: clock of {name} passes the clock gate {origin[0]}")
                continue
            failures.check(origin == ("PIN", CLOCK_PORT), f"{level}: clock of {name} does not come from {CLOCK_PORT}")
            if after_tree(stage):
                failures.check(links.drivers.get(net, ("PIN",))[0] != "PIN",
                               f"{level}: {name} hangs on the clock port's net, on no leaf of the tree")

    # coverage
    reach = SPARE_REACH_UM
    worst = 0.0
    function_cells = 0
    far = []
    for name, cell in design["components"].items():
        if SPARE_NAME.match(name) or cell["status"] == "UNPLACED" or cell["master"].startswith(PHYSICAL):
            continue
        if masters.get(cell["master"], {}).get("class") != "CORE":
            continue
        function_cells += 1
        box = box_of(cell, masters, units)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        worst = max(worst, distance)
        if distance > reach:
            far.append((distance, name))
    far.sort(reverse=True)
    failures.check(not far, f"{level}: {len(far)} cells farther than {reach:.0f} um from a spare group, "
                            f"such as {[f'{n} at {d:.1f} um' for d, n in far[:3]]}")
    kinds = {"used": {}, "unused": {}}
    for cells in groups.values():
        for suffix, name in cells.items():
            counts = kinds["used" if name in used else "unused"]
            kind = SPARE_KIND.get(suffix, suffix)
            counts[kind] = counts.get(kind, 0) + 1
    return {"groups": len(groups), "spare_cells": sum(len(c) for c in groups.values()),
            "function_cells": function_cells, "worst": worst, "kinds": kinds}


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
    """Percent of the core taken by the function's cells and macros, and by spares."""
    core = core_box(design)
    area = {"function": 0.0, "spare": 0.0}
    for level_design in (design, partition) if partition else (design,):
        for name, cell in level_design["components"].items():
            if cell["status"] == "UNPLACED" or cell["master"] not in masters or cell["master"] == "hvn_switched":
                continue
            if cell["master"].startswith(("FILLER", "DECAP")):
                continue
            width, height = masters[cell["master"]]["size"]
            area["spare" if SPARE_NAME.match(name) else "function"] += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * area["function"] / core_area, 100.0 * area["spare"] / core_area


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

    # The top's own chains come first on its scan ports, the partition's after them.
    partition_chains = scan_ports(designs[args.partition])
    chains = {args.partition: partition_chains, args.top: scan_ports(top) - partition_chains}
    part = top["components"].get(args.instance)
    partition_box = box_of(part, masters, top["units"]) if part and part["status"] != "UNPLACED" else None

    results = {}
    spares = {}
    for level, design in designs.items():
        links = Connectivity(design, masters)
        boxes = check_macros(level, design, masters, failures)
        check_keepouts(level, design, masters, boxes, failures)
        check_pins(level, design, outline["boundary_y"], failures)
        groups = spare_groups(design)
        used = spare_use(design, masters, links, groups)
        results[level] = check_chains(level, design, links, chains[level], used, failures)
        if level == args.top:
            check_partition_feeds(level, links, args.instance, partition_chains, chains[args.top], failures)
        spares[level] = check_spares(level, design, masters, links, args.stage,
                                     partition_box if level == args.top else None, groups, used, failures)
        if level == args.top:
            failures.check({"M8", "M9"} <= design["special_layers"], f"{level}: no supply mesh on M8 and M9")
        failures.check(design["special_layers"] <= SUPPLY_LAYERS[level],
                       f"{level}: supply wires on {sorted(design['special_layers'] - SUPPLY_LAYERS[level])}")
        signal_top = int(SIGNAL_TOP_LAYER[level][1:])
        high = {l for l in design.get("routed_layers", set()) if int(l[1:]) > signal_top}
        failures.check(not high, f"{level}: signal wires on {sorted(high)}")

    # The partition stands where the outline puts it, north of the boundary.
    if failures.check(part and part.get("status") != "UNPLACED", f"{args.top}: partition {args.instance} not placed"):
        failures.check(abs(part["x"] / top["units"] - outline["partition_x"]) < 0.01
                       and abs(part["y"] / top["units"] - outline["boundary_y"]) < 0.01,
                       f"{args.top}: partition {args.instance} is not at the outline's corner")
    for name, cell in top["components"].items():
        if cell["master"] in MACRO_MASTERS:
            failures.check(cell["y"] / top["units"] < outline["boundary_y"], f"{args.top}: macro {name} north of the boundary")

    placed, spare_share = utilization(top, masters, {}, designs[args.partition], masters)
    failures.check(placed + spare_share <= PLACED_UTILIZATION_MAX,
                   f"utilization after placement {placed + spare_share:.1f}%, over {PLACED_UTILIZATION_MAX}%")
    band = band_utilization(top, masters, outline)
    failures.check(band <= PLACED_UTILIZATION_MAX, f"boundary band utilization {band:.1f}%, over {PLACED_UTILIZATION_MAX}%")
    check_settings(args.flow, failures)

    print(f"outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {aspect:.3f}, "
          f"starting utilization {start:.1f}%, placed {placed:.1f}% and spares {spare_share:.1f}%, "
          f"boundary band {band:.1f}%")
    for level in designs:
        scan = results[level]
        if scan:
            print(f"{level}: chains {scan['lengths']}, {scan['scan_flops']} scan flops "
                  f"({scan['used_flops']} of them used spares), {scan['spare_flops']} unused spare flops apart")
        spare = spares[level]
        if spare:
            print(f"{level}: {spare['function_cells']} function cells, {spare['spare_cells']} spare cells "
                  f"in {spare['groups']} groups, farthest cell {spare['worst']:.1f} um from a group")
            for state in ("used", "unused"):
                listed = ", ".join(f"{kind} {count}" for kind, count in sorted(spare["kinds"][state].items()))
                print(f"{level}: {state} spares: {listed or 'none'}")
    for item in failures.items:
        print(f"FAIL: {item}")
    print("floorplan check " + ("failed" if failures.items else "passed"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
