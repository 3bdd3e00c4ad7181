#!/usr/bin/env python3
"""Give the clock-to-output arcs of a timing model the derates of the constraints and a load axis from the block's edge."""

import argparse
import re
import sys

OUTPUT_ARCS = ("rising_edge", "falling_edge")
LOAD = "total_output_net_capacitance"
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:e-?\d+)?")


# DERATES OF THE CONSTRAINTS
def delay_derates(sdc_path):
    """The early and late derate that every cell and net delay takes, from the design-wide lines."""
    derates = {}
    for line in open(sdc_path):
        words = line.split()
        if not words or words[0] != "set_timing_derate" or "[" in line:
            continue
        side = "early" if "-early" in words else "late"
        kinds = [word[1:] for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")]
        if any(word in words for word in ("-clock", "-data", "-rise", "-fall")):
            sys.exit(f"view arcs: {sdc_path} splits a derate by path or edge: {line.strip()}")
        for kind in kinds or ["cell_delay", "net_delay", "cell_check"]:
            derates[side, kind] = float(words[-1])
    factors = {}
    for side in ("early", "late"):
        cell = derates.get((side, "cell_delay"))
        net = derates.get((side, "net_delay"))
        if cell is None or cell != net:
            sys.exit(f"view arcs: {sdc_path} gives no single {side} derate for cells and nets ({cell}, {net})")
        factors[side] = cell
    return factors


# LIBERTY GROUPS
def group_spans(text, keyword, start=0, end=None):
    """Yield (argument, body start, body end) of each group with this keyword, braces balanced."""
    pattern = re.compile(rf"\b{keyword}\s*\(([^)]*)\)\s*\{{")
    brace = re.compile(r"[{}]")
    end = len(text) if end is None else end
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        position = match.end()
        while depth:
            found = brace.search(text, position, end)
            depth += 1 if found[0] == "{" else -1
            position = found.end()
        yield match[1].strip().strip('"'), match.end(), position - 1


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def templates_of(text):
    """{name: {variable: (start, end) of its index string}} for every template with a load axis."""
    found = {}
    for name, start, end in group_spans(text, "lu_table_template"):
        body = text[start:end]
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))
        for place, variable in variables.items():
            if variable == LOAD:
                index = re.search(rf"index_{place}\s*\(\"([^\"]*)\"\)", body)
                found[name] = (start + index.start(1), start + index.end(1))
    return found


# OUTPUT ARCS
def output_arcs(text, factors):
    """Edits that derate the delay tables of every clock-to-output arc, and the load templates that they use."""
    cells = list(group_spans(text, "cell"))
    if len(cells) != 1:
        sys.exit(f"view arcs: the model holds {len(cells)} cells, not one")
    edits = []
    used = {}
    counts = {"early": 0, "late": 0}
    for _, pin_start, pin_end in group_spans(text, "pin", *cells[0][1:]):
        if not re.search(r"direction\s*:\s*output", text[pin_start:pin_end]):
            continue
        for _, start, end in group_spans(text, "timing", pin_start, pin_end):
            kind = re.search(r"timing_type\s*:\s*(\w+)", text[start:end])
            if not kind or kind[1] not in OUTPUT_ARCS:
                continue
            side = "early" if "sdf_cond" in text[start:end] else "late"
            for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                for template, table_start, table_end in group_spans(text, table, start, end):
                    used[template] = used.get(template, 0) + 1
                    if table.startswith("cell_"):
                        values = re.compile(r"values\s*\((.*?)\)\s*;", re.S).search(text, table_start, table_end)
                        scaled = NUMBER.sub(lambda match: number(float(match[0]) * factors[side]), values[1])
                        edits.append((values.start(1), values.end(1), scaled))
                        counts[side] += 1
    return edits, used, counts


def load_axes(text, used):
    """Edits that start each output's load axis at the block's edge.

    The timer writes the axis as the port net's whole capacitance, so its
    first point is the block's own wire to the pin. A chip timer gives the
    table only the load outside the block.
    """
    edits = []
    templates = templates_of(text)
    for name in used:
        if name not in templates:
            continue
        everywhere = len(re.findall(rf"(?<!lu_table_template)\(\s*{re.escape(name)}\s*\)\s*\{{", text))
        if everywhere != used[name]:
            sys.exit(f"view arcs: {name} serves {everywhere - used[name]} tables besides the clock-to-output arcs")
        start, end = templates[name]
        points = [float(value) for value in NUMBER.findall(text[start:end])]
        own_wire = points[0]
        edits.append((start, end, ",".join(number(point - own_wire) for point in points)))
    return edits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty model as the timer wrote it")
    parser.add_argument("--sdc", required=True, help="constraints whose derates the model takes")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    factors = delay_derates(args.sdc)
    text = open(args.model).read()
    edits, used, counts = output_arcs(text, factors)
    axes = load_axes(text, used)
    if not counts["late"] or not counts["early"] or not axes:
        sys.exit(f"view arcs: {args.model} has {counts['late']} late and {counts['early']} early output tables "
                 f"on {len(axes)} load axes")
    for start, end, replacement in sorted(edits + axes, reverse=True):
        text = text[:start] + replacement + text[end:]

    note = (f"  /* Clock-to-output arcs carry the derates of the constraints, late {factors['late']:g} and "
            f"early {factors['early']:g}, and their load axis counts from the block's edge. */\n")
    header = re.search(r"\blibrary\s*\([^)]*\)\s*\{\n", text)
    with open(args.output, "w") as out:
        out.write(text[:header.end()] + note + text[header.end():])
    print(f"view arcs: {args.output}, {counts['late']} late tables x {factors['late']:g}, "
          f"{counts['early']} early tables x {factors['early']:g}, {len(axes)} load axes from the edge")


if __name__ == "__main__":
    main()
