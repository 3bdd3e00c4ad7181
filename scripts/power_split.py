#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from gate_activity import KIND_MACRO, Fault, edge_pair_energy

GROUPS = ("clock tree", "clock gates", "registers", "logic")


# Settings of a configuration with its included files added up.
def configuration(path):
    with open(path, "rb") as stream:
        settings = tomllib.load(stream)
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        other = configuration(name)
        settings.setdefault("power", {}).update(other.get("power", {}))
    return settings


# {pin: toggles per second} of the memories' clock pins.
def clock_pin_rates(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.clk\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            found = pattern.match(line)
            if found:
                rates[found[1].replace("\\", "")] = float(found[2])
    return rates


def main():
    parser = argparse.ArgumentParser(description="Power of a level by group, from its sign-off run.")
    parser.add_argument("run", help="the sign-off's output folder of a level (build/signoff/NAME)")
    parser.add_argument("--config", required=True, help="the level's configuration, for the assumed memory powers")
    parser.add_argument("--lib-dir", required=True, help="folder of the memories' Liberty files")
    parser.add_argument("--json", help="write the groups here too")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    try:
        report = json.loads((run / "report.json").read_text())
        if "power_mw" not in report.get("figures", {}):
            raise Fault(f"{run}/report.json has no power_mw figure")
        assumed = configuration(arguments.config).get("power", {}).get("macro_mw", {})
        energy = {macro: edge_pair_energy(Path(arguments.lib_dir) / f"{macro}.lib") / 2 for macro in KIND_MACRO.values()}
        group_of = dict((name, group) for group, name in
                        re.findall(r"^GROUP (\w+) (\S+)$", (run / "power" / "clocks.log").read_text(), re.M))
        rates = clock_pin_rates(run / "activity" / "activity.tcl")
        rows = [line.split("\t") for line in (run / "power" / "instances.tsv").read_text().splitlines()[1:]]
        notes = " ".join(report["checks"]["power"].get("notes", []))
    except (Fault, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAULT {error}")
        print("power split: FAIL")
        return 1

    # MEMORIES
    kinds = {macro: kind for kind, macro in KIND_MACRO.items()}
    memories = {kind: {"count": 0, "clock_pin": 0.0, "other_pins": 0.0, "leakage": 0.0, "assumed": 0.0} for kind in KIND_MACRO}
    groups = dict.fromkeys(GROUPS, 0.0)
    blocks = {}
    faults = []
    for name, cell, internal, switching, leakage, _ in rows:
        internal, switching, leakage = float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3
        if cell in kinds:
            entry = memories[kinds[cell]]
            if name not in rates:
                faults.append(f"no activity at {name}.clk")
                continue
            clock_pin = rates[name] * energy[cell] * 1e-9
            entry["count"] += 1
            entry["clock_pin"] += clock_pin
            entry["other_pins"] += internal - clock_pin + switching
            entry["leakage"] += leakage
            entry["assumed"] += float(assumed.get(cell, 0.0))
        elif cell.startswith("hvn_"):
            found = re.search(rf"each {cell} counts with the (\S+) mW of its own run", notes)
            if not found:
                faults.append(f"no power of its own run for the block {name}")
                continue
            blocks[name] = float(found[1])
        elif cell.startswith("ICG"):
            groups["clock gates"] += internal + switching + leakage
        elif group_of.get(name) == "clock":
            groups["clock tree"] += internal + switching + leakage
        elif group_of.get(name) == "sequential":
            groups["registers"] += internal + switching + leakage
        else:
            groups["logic"] += internal + switching + leakage

    total = sum(groups.values()) + sum(blocks.values()) + sum(sum(value for key, value in entry.items() if key != "count")
                                                                for entry in memories.values())
    measured = report["figures"]["power_mw"]
    if abs(total - measured) > 0.001 * measured:
        faults.append(f"the groups add to {total:.3f} mW, the report gives {measured:.3f} mW")

    print(f"{report.get('name', '?')}: {measured:.2f} mW ({run})")
    print(f"{'memory':10} {'count':>5} {'clock pin':>9} {'other pins':>10} {'leakage':>8} {'assumed':>8} {'total':>8}")
    for kind, entry in memories.items():
        row_total = entry["clock_pin"] + entry["other_pins"] + entry["leakage"] + entry["assumed"]
        print(f"{kind:10} {entry['count']:5d} {entry['clock_pin']:9.2f} {entry['other_pins']:10.2f} "
              f"{entry['leakage']:8.2f} {entry['assumed']:8.2f} {row_total:8.2f}")
    print(f"{'group':22} {'mW':>8}")
    for group, milliwatts in groups.items():
        print(f"{group:22} {milliwatts:8.2f}")
    for name, milliwatts in blocks.items():
        print(f"{name + ' (own run)':22} {milliwatts:8.2f}")
    print(f"{'total':22} {total:8.2f}")
    if arguments.json:
        Path(arguments.json).write_text(json.dumps({"name": report.get("name"), "power_mw": measured, "memories": memories,
                                                    "groups": groups, "blocks": blocks}, indent=1) + "\n")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"power split: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
