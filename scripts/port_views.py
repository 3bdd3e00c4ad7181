#!/usr/bin/env python3
"""Compare the top's Liberty views with its own timing at the ports, by port group."""

import argparse
import bisect
import csv
import math
import re
import sys

# PORT GROUPS
GROUPS = [
    ("decoder, lanes 0 and 1", r"dec[01]_"),
    ("decoder, lanes 2 and 3", r"dec[23]_"),
    ("normalized, lanes 0 and 1", r"pe[01]_nrm_"),
    ("normalized, lanes 2 and 3", r"pe[23]_nrm_"),
    ("verdict", r"pe_vrd_"),
    ("configuration answer", r"pe_cfg_"),
    ("power controller", r"pc_sw_(iso|idle)$"),
    ("reset", r"(rst_n|pc_sw_rst_n)$"),
    ("test", r"scan_"),
]


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return None


# LIBERTY
def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def table_values(body):
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    rows = re.findall(r'"([^"]*)"', values[1])
    return [numbers(row) for row in rows]


def groups_in(text, keyword):
    """Yield (argument, body) of each group with this keyword, braces balanced."""
    for match in re.finditer(rf"\b{keyword}\s*\(([^)]*)\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace[0] == "{" else -1
            position = brace.end()
        yield match[1].strip().strip('"'), text[match.end():position - 1]


def read_liberty(path):
    text = open(path).read()
    templates = {}
    for name, body in groups_in(text, "lu_table_template"):
        indexes = {}
        for key in ("index_1", "index_2"):
            found = re.search(rf"{key}\s*\(\"([^\"]*)\"\)", body)
            if found:
                indexes[key] = numbers(found[1])
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        templates[name] = (variables, indexes)
    cells = list(groups_in(text, "cell"))
    if len(cells) != 1:
        sys.exit(f"port views: {path} holds {len(cells)} cells, not one")
    pins = {}
    for pin, body in groups_in(cells[0][1], "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)[1]
        arcs = []
        for _, timing in groups_in(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            related = re.search(r'related_pin\s*:\s*"?(\w+)', timing)
            early = "sdf_cond" in timing
            tables = {}
            for table_kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                for template, table in groups_in(timing, table_kind):
                    tables[table_kind] = (templates.get(template, ({}, {})), table_values(table))
            arcs.append({"type": kind[1] if kind else "combinational", "related": related[1] if related else None,
                         "early": early, "tables": tables})
        pins[pin] = {"direction": direction, "arcs": arcs}
    return pins


def at_zero_slew(table, load):
    """A table's value for an ideal input edge and, for a delay, the given load."""
    (variables, indexes), rows = table
    row = rows[0]
    if len(row) == 1 or variables.get("variable_2") != "total_output_net_capacitance":
        return row[0]
    loads = indexes["index_2"]
    if load <= loads[0]:
        return row[0]
    place = min(bisect.bisect_left(loads, load), len(loads) - 1)
    low, high = loads[place - 1], loads[place]
    return row[place - 1] + (row[place] - row[place - 1]) * (load - low) / (high - low)


def liberty_figures(pin, load):
    """Setup and hold constraint of an input, latest and earliest clock-to-output of an output, in ps."""
    figures = {}
    for arc in pin["arcs"]:
        if arc["related"] != "clk":
            continue
        if arc["type"] in ("setup_rising", "hold_rising", "recovery_rising", "removal_rising"):
            key = "setup" if arc["type"] in ("setup_rising", "recovery_rising") else "hold"
            values = [at_zero_slew(table, load) for table in arc["tables"].values()]
            figures[key] = max(values + [figures.get(key, -math.inf)])
        elif arc["type"] == "rising_edge":
            values = [at_zero_slew(arc["tables"][kind], load) for kind in ("cell_rise", "cell_fall") if kind in arc["tables"]]
            if arc["early"]:
                figures["early"] = min(values + [figures.get("early", math.inf)])
            else:
                figures["late"] = max(values + [figures.get("late", -math.inf)])
    return figures


# OWN TIMING
def read_ports(path):
    budget, pin, period = {}, {}, None
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["reference"] == "period":
                period = float(row["setup_slack"])
                continue
            target = budget if row["reference"] == "budget" else pin
            target[row["port"]] = (row["direction"], float(row["setup_slack"]), float(row["hold_slack"]))
    if period is None or not budget or not pin:
        sys.exit(f"port views: {path} is not a whole port report")
    return period, budget, pin


def own_figures(direction, setup_slack, hold_slack, period):
    """The same figures from the block's own timing with every port at zero delay from clk."""
    if direction == "input":
        return {"setup": period - setup_slack, "hold": -hold_slack}
    return {"late": period - setup_slack, "early": hold_slack}


def worst(values, pick):
    finite = [value for value in values if math.isfinite(value)]
    return pick(finite) if finite else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "LIB", "PORTS"))
    parser.add_argument("--load", type=float, default=10.0, help="load on each output in the constraints, fF")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference between view and own timing, ps")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The views carry the on-chip variation derates on every arc, as the own
    # timing does, so the two compare as they stand.
    lines = []
    faults = 0
    over = []
    views = {}
    for mode, corner, liberty_path, ports_path in args.view:
        liberty = read_liberty(liberty_path)
        views[mode, corner] = liberty
        period, budget, pin = read_ports(ports_path)
        missing = sorted(set(budget) - set(liberty))
        if missing:
            print(f"FAULT {mode} {corner}: ports without a pin in the view: {' '.join(missing[:10])}")
            faults += 1

        # WORST OF EACH GROUP
        rows = {}
        for port, (direction, setup_slack, hold_slack) in budget.items():
            group = group_of(port)
            if group is None:
                print(f"FAULT {mode} {corner}: port {port} belongs to no group")
                faults += 1
                continue
            row = rows.setdefault((group, direction), {"ports": 0, "budget_setup": [], "budget_hold": [],
                                                        "view": {}, "own": {}, "largest": 0.0})
            row["ports"] += 1
            row["budget_setup"].append(setup_slack)
            row["budget_hold"].append(hold_slack)
            view = liberty_figures(liberty.get(port, {"arcs": []}), args.load)
            # A reset is bounded by a maximum delay without the clock tree,
            # which no Liberty check stands for.
            own = own_figures(*pin[port], period) if port in pin and group != "reset" else {}
            for key in set(view) | set(own):
                row["view"].setdefault(key, []).append(view.get(key, math.nan))
                row["own"].setdefault(key, []).append(own.get(key, math.nan))
                if key in view and key in own and math.isfinite(own[key]):
                    difference = view[key] - own[key]
                    row["largest"] = max(row["largest"], abs(difference))
                    if abs(difference) > args.tolerance:
                        over.append((abs(difference), mode, corner, port, key, view[key], own[key]))
                elif math.isfinite(own.get(key, math.inf)) and key not in view:
                    print(f"FAULT {mode} {corner}: {port} is timed for {key} but the view has no such arc")
                    faults += 1

        for (group, direction), row in sorted(rows.items(), key=lambda item: [name for name, _ in GROUPS].index(item[0][0])):
            pick_keys = ("setup", "hold") if direction == "input" else ("late", "early")
            figures = []
            for key in pick_keys:
                pick = min if key == "early" else max
                figures.append(worst(row["view"].get(key, []), pick))
                figures.append(worst(row["own"].get(key, []), pick))
            figures.append(worst(row["budget_setup"], min))
            figures.append(worst(row["budget_hold"], min))
            lines.append((mode, corner, group, direction, row["ports"], figures, row["largest"]))

    # FUNC AGAINST FUNC_OFF
    differing = {}
    for (mode, corner), liberty in views.items():
        if mode == "func" or ("func", corner) not in views:
            continue
        base = views["func", corner]
        changed = sorted(pin for pin in set(base) | set(liberty)
                         if sorted((arc["type"], arc["early"]) for arc in base.get(pin, {"arcs": []})["arcs"])
                         != sorted((arc["type"], arc["early"]) for arc in liberty.get(pin, {"arcs": []})["arcs"]))
        shifts = [(abs(figures[key] - others[key]), pin, key)
                  for pin in set(base) & set(liberty) if pin not in changed
                  for figures in [liberty_figures(base[pin], args.load)]
                  for others in [liberty_figures(liberty[pin], args.load)]
                  for key in figures if key in others]
        differing[mode, corner] = (changed, max(shifts, default=(0.0, "-", "-")))

    # CLOCK PIN
    clock_lines = []
    for (mode, corner), liberty in views.items():
        figures = {}
        for arc in liberty.get("clk", {"arcs": []})["arcs"]:
            if arc["type"] in ("minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                pick = min if arc["type"] == "min_clock_tree_path" else max
                figures[arc["type"]] = pick(table[1][0][0] for table in arc["tables"].values())
        if len(figures) != 3:
            print(f"FAULT {mode} {corner}: the view has no minimum period or clock tree path at clk")
            faults += 1
            continue
        clock_lines.append(f"# {mode} {corner}: minimum period {figures['minimum_period']:.1f} ps, clock tree path "
                           f"{figures['min_clock_tree_path']:.1f} to {figures['max_clock_tree_path']:.1f} ps")

    def show(value):
        return "-" if value is None else f"{value:.1f}"

    with open(args.output, "w") as out:
        out.write("mode\tcorner\tgroup\tdirection\tports\tview setup/late\town setup/late\tview hold/early\t"
                  "own hold/early\tbudget setup slack\tbudget hold slack\tlargest difference\n")
        for mode, corner, group, direction, count, figures, largest in lines:
            out.write("\t".join([mode, corner, group, direction, str(count)] + [show(value) for value in figures]
                                + [f"{largest:.1f}"]) + "\n")
        for line in clock_lines:
            out.write(line + "\n")
        for (mode, corner), (changed, (shift, pin, key)) in differing.items():
            out.write(f"# {mode} {corner}: {len(changed)} pins with other arcs than func: {' '.join(changed[:12])}, "
                      f"other arcs within {shift:.1f} ps ({pin} {key})\n")

    largest = max((line[6] for line in lines), default=0.0)
    for (mode, corner), (changed, (shift, pin, key)) in differing.items():
        print(f"port views: {mode} {corner} has other arcs than func on {len(changed)} pins, "
              f"and the others are within {shift:.1f} ps of func ({pin} {key})")
    print(f"port views: {len(lines)} groups, largest difference between view and own timing {largest:.2f} ps, "
          f"tolerance {args.tolerance:g} ps")
    for difference, mode, corner, port, key, view, own in sorted(over, reverse=True)[:10]:
        print(f"FAULT {mode} {corner}: {port} {key} {view:.1f} ps in the view, {own:.1f} ps own, {difference:.1f} ps apart")
    if over:
        print(f"port views: {len(over)} arcs beyond the tolerance")
    if faults or over:
        sys.exit(1)


if __name__ == "__main__":
    main()
