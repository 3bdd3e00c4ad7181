#!/usr/bin/env python3
"""Write layouts that break one spare-cell rule each, from the built ones."""

import argparse
import os
import re
import sys

REACH_UM = 30.0
PARTITION = "hvn_switched"
TOP = "hvn_top"


def components(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    found = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", section, re.M):
        found[name.replace("\\", "")] = (master, int(x), int(y))
    return found


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"bad spares: '{old}' appears {text.count(old)} times")
    return text.replace(old, new)


def loaded_flop(text):
    text = replace_once(text, "( spare_g0_flop1 SI )", "")
    return replace_once(text, "\nEND NETS", "\n    - spare_case_load ( spare_g0_flop0 QN ) ( spare_g0_flop1 SI ) + USE SIGNAL ;\nEND NETS")


# The group whose loss leaves the most cells with no other group in reach.
def missing_group(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = components(text)
    groups = {}
    for name, (master, x, y) in cells.items():
        match = re.match(r"spare_g(\d+)_", name)
        if match:
            groups.setdefault(match.group(1), []).append((x, y))
    centres = {g: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for g, points in groups.items()}
    reach = REACH_UM * units
    orphans = dict.fromkeys(centres, 0)
    for name, (master, x, y) in cells.items():
        if name.startswith("spare_") or re.match(r"(FILLER|TAPCELL|DECAP|fakeram|hvn_)", master):
            continue
        near = [g for g, (cx, cy) in centres.items() if abs(x - cx) + abs(y - cy) <= reach]
        if len(near) == 1:
            orphans[near[0]] += 1
    group, count = max(orphans.items(), key=lambda item: item[1])
    if count == 0:
        sys.exit("bad spares: every cell is within reach of two groups, so no single group leaves a hole")
    print(f"bad spares: group {group} alone reaches {count} cells")
    return re.sub(rf"^\s*- spare_g{group}_\S+ .*\n", "", text, flags=re.M)


# CHAIN HOPS
# A hop is a net from one flop's QN straight to the next flop's SI.
def scan_hops(text):
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    hops = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))+)", section, re.M):
        terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        drivers = [inst for inst, pin in terms if pin == "QN"]
        sinks = [inst for inst, pin in terms if pin == "SI"]
        if len(drivers) == 1 and len(sinks) == 1 and not sinks[0].startswith("spare_"):
            hops[drivers[0]] = sinks[0]
    return hops


# Two hops in a row, so that both spares land in one chain.
def hop_pair(text):
    hops = scan_hops(text)
    for driver, sink in sorted(hops.items()):
        if sink in hops:
            return sink, hops[sink]
    sys.exit("bad spares: no two chain hops in a row")


# The spare flop goes in front of the hop's sink, on the sink's scan enable
# unless told otherwise. Its D stays on the tie.
def stitch(text, spare, sink, enable=True):
    text = replace_once(text, f"( {spare} SI )", "")
    text = replace_once(text, f"( {sink} SI )", f"( {spare} SI )")
    text = replace_once(text, "\nEND NETS", f"\n    - case_hop_{spare} ( {spare} QN ) ( {sink} SI ) + USE SIGNAL ;\nEND NETS")
    if enable:
        text = replace_once(text, f"( {spare} SE )", "")
        text = replace_once(text, f"( {sink} SE )", f"( {sink} SE ) ( {spare} SE )")
    return text


def used_flop_off_chain(text):
    text = replace_once(text, "( spare_g0_flop0 D )", "")
    return replace_once(text, "\nEND NETS", "\n    - case_data ( spare_g0_nand2 Y ) ( spare_g0_flop0 D ) + USE SIGNAL ;\nEND NETS")


def used_flop_enable(text):
    first, _ = hop_pair(text)
    return stitch(text, "spare_g0_flop0", first, enable=False)


def used_flops_one_chain(text):
    first, second = hop_pair(text)
    return stitch(stitch(text, "spare_g0_flop0", first), "spare_g1_flop0", second)


def used_gate_unloaded(text):
    text = replace_once(text, "( spare_g0_nand2 A )", "")
    return replace_once(text, "\nEND NETS", "\n    - case_input ( spare_g0_inv0 Y ) ( spare_g0_nand2 A ) + USE SIGNAL ;\nEND NETS")


def untied_input(text):
    return replace_once(text, "( spare_g0_nand2 A )", "")


def driven_output(text):
    text = replace_once(text, "( spare_g0_inv0 A )", "")
    return replace_once(text, "\nEND NETS", "\n    - spare_case_drive ( spare_g0_nand2 Y ) ( spare_g0_inv0 A ) + USE SIGNAL ;\nEND NETS")


# Group 0 of the top moved by the same offset into the partition's footprint.
def switched_group(text):
    x, y = (int(v) for v in re.search(r"^\s*- u_switched \S+ \+ \S+ \( (-?\d+) (-?\d+) \)", text, re.M).groups())
    cells = {n: v for n, v in components(text).items() if n.startswith("spare_g0_")}
    dx = x + 50000 - min(v[1] for v in cells.values())
    dy = y + 20000 - min(v[2] for v in cells.values())

    def move(match):
        return f"{match.group(1)}( {int(match.group(2)) + dx} {int(match.group(3)) + dy} )"
    return re.sub(r"^(\s*- spare_g0_\S+ .*?\+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)", move, text, flags=re.M)


def gated_clock(text):
    cells = components(text)
    gates = sorted(n for n, (master, x, y) in cells.items() if master.startswith("ICG"))
    for gate in gates:
        escaped = gate.replace("[", "\\[").replace("]", "\\]")
        for written in (f"( {gate} GCLK )", f"( {escaped} GCLK )"):
            if written in text:
                text = replace_once(text, "( spare_g0_flop0 CLK )", "")
                return replace_once(text, written, f"{written} ( spare_g0_flop0 CLK )")
    sys.exit("bad spares: no clock gate drives a net")


# Case, level broken, stage and the failure that the floorplan check must print.
# A spare with an input off its group's ties or a loaded output is used, so
# an untied input or a driven output fails on the rules of used spares.
CASES = [
    (loaded_flop, PARTITION, "5_detail_place", r"used spare flop spare_g0_flop0 is on no chain"),
    (missing_group, TOP, "5_detail_place", r"hvn_top: [0-9]+ cells farther than 30 um from a spare group"),
    (untied_input, TOP, "5_detail_place", r"input A of used spare spare_g0_nand2 is not driven"),
    (gated_clock, PARTITION, "9_final", r"clock of spare_g0_flop0 passes the clock gate"),
    (driven_output, PARTITION, "9_final", r"output Y of used spare spare_g0_inv0 has no load"),
    (switched_group, TOP, "9_final", r"hvn_top: spare group 0 lies in the partition"),
    (used_flop_off_chain, TOP, "9_final", r"used spare flop spare_g0_flop0 is on no chain"),
    (used_flop_enable, PARTITION, "9_final", r"scan enable of spare_g0_flop0 does not come from scan_en"),
    (used_flops_one_chain, PARTITION, "9_final", r"hvn_switched: chain lengths \[[0-9, ]*\], not within 1"),
    (used_gate_unloaded, TOP, "9_final", r"output Y of used spare spare_g0_nand2 has no load"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    for breaker, level, stage, expected in CASES:
        case = breaker.__name__
        folder = os.path.join(args.out, case)
        for name in (PARTITION, TOP):
            os.makedirs(os.path.join(folder, name), exist_ok=True)
        links = [os.path.join(PARTITION, "views"), os.path.join(TOP, "outline.tcl"),
                 os.path.join(PARTITION, f"{stage}.def"), os.path.join(TOP, f"{stage}.def")]
        for link in links:
            target = os.path.join(folder, link)
            if os.path.lexists(target):
                os.remove(target)
            os.symlink(os.path.join(build, link), target)
        broken = os.path.join(folder, level, f"{stage}.def")
        os.remove(broken)
        with open(os.path.join(build, level, f"{stage}.def")) as source:
            text = source.read()
        with open(broken, "w") as sink:
            sink.write(breaker(text))
        with open(os.path.join(folder, "case"), "w") as note:
            note.write(f"{stage}\n{expected}\n")
        print(f"bad spares: {case} breaks {level} at {stage}")


if __name__ == "__main__":
    main()
