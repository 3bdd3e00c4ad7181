#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib

ESTIMATE = "(estimate: macro powers are assumed)"


class Missing(Exception):
    pass


def read_report(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise Missing(f"{path}: cannot be read ({error.strerror})")
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: not a sign-off report ({error.msg}, line {error.lineno})")
    if not isinstance(report, dict) or "checks" not in report:
        raise Missing(f"{path}: not a sign-off report (no checks)")
    if "ir" in report.get("not_run", []) or "ir" not in report["checks"]:
        raise Missing(f"{path}: the run {report.get('name', '?')} did not run the ir check")
    return report


# {net: (percent, text)} from the items drop/NET of the ir check.
def drops(report, path):
    found = {}
    for item in report["checks"]["ir"].get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*(-?[0-9.]+(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if not match:
            raise Missing(f"{path}: {name} has no figure ({item.get('text', '')})")
        found[name[len("drop/"):]] = (float(match[1]), item["text"])
    return found


# {net: (percent, text)} of a level, each net at the higher of its drops on the
# sustained workload and at the heaviest run.
def level_drops(label, sustained_path, peak_path):
    found = {}
    for run, path in (("sustained", sustained_path), ("peak", peak_path)):
        report = read_report(path)
        print(f"{label} {run}: run {report.get('name', '?')} ({path}), verdict {report.get('verdict', '?')}")
        found[run] = drops(report, path)
    if found["sustained"].keys() != found["peak"].keys():
        raise Missing(f"{label}: the sustained run has drops on {', '.join(sorted(found['sustained']))}, "
                      f"the peak run on {', '.join(sorted(found['peak']))}")
    taken = {}
    for net in sorted(found["sustained"]):
        sustained, peak = found["sustained"][net][0], found["peak"][net][0]
        run = "peak" if peak > sustained else "sustained"
        print(f"  {net:8} sustained {sustained:.3f} %, peak {peak:.3f} %, takes {run}")
        taken[net] = found[run][net]
    return taken


def level_limit(path):
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        raise Missing(f"{path}: no [limits] ir_drop_pct")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each rail, summed over the top and the partition.")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json on the sustained workload")
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json on the sustained workload")
    parser.add_argument("--top-peak", required=True, help="the top's report.json at its heaviest run")
    parser.add_argument("--partition-peak", required=True, help="the partition's report.json at its heaviest run")
    parser.add_argument("--top-limits", required=True, help="the top's limits file, for its share")
    parser.add_argument("--partition-limits", required=True, help="the partition's limits file, for its share")
    parser.add_argument("--rail", action="append", required=True, metavar="TOP_NET[=PARTITION_NET]",
                        help="a rail of the top and the partition's net that it feeds, if any")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit on each rail at the scaled load")
    parser.add_argument("--load-scale", type=float, required=True, help="that load over peak load")
    arguments = parser.parse_args()

    faults = []
    try:
        top_limit = level_limit(arguments.top_limits)
        partition_limit = level_limit(arguments.partition_limits)
        top_drops = level_drops("top", arguments.top, arguments.top_peak)
        partition_drops = level_drops("partition", arguments.partition, arguments.partition_peak)
    except (Missing, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAULT {error}")
        print("ir sum: FAIL")
        return 1

    # Static drop is linear in current, so the limit at peak load is the
    # limit at the scaled load divided by the scale.
    peak_limit = arguments.limit_pct / arguments.load_scale
    if top_limit + partition_limit > peak_limit + 1e-9:
        faults.append(f"the levels' shares {top_limit:g}% and {partition_limit:g}% add to more than {peak_limit:g}%")

    print(f"{'rail':8} {'top %':>7} {'partition %':>12} {'sum %':>7} {'x' + format(arguments.load_scale, 'g') + ' %':>8}")
    for rail in arguments.rail:
        top_net, _, partition_net = rail.partition("=")
        if top_net not in top_drops:
            faults.append(f"{arguments.top}: no drop figure for {top_net}")
            continue
        top_pct, top_text = top_drops[top_net]
        partition_pct = 0.0
        if partition_net:
            if partition_net not in partition_drops:
                faults.append(f"{arguments.partition}: no drop figure for {partition_net}")
                continue
            partition_pct, partition_text = partition_drops[partition_net]
            if partition_pct > partition_limit:
                faults.append(f"{top_net}: the partition's {partition_net} drops {partition_pct:.3f}%, over its share of {partition_limit:g}%")
        if top_pct > top_limit:
            faults.append(f"{top_net}: the top drops {top_pct:.3f}%, over its share of {top_limit:g}%")
        total = top_pct + partition_pct
        scaled = total * arguments.load_scale
        shown = f"{partition_pct:12.3f}" if partition_net else f"{'-':>12}"
        print(f"{top_net:8} {top_pct:7.3f} {shown} {total:7.3f} {scaled:8.3f}  {ESTIMATE}")
        if total > peak_limit:
            faults.append(f"{top_net}: {total:.3f}% at peak load is over {peak_limit:g}% "
                          f"({scaled:.3f}% at {arguments.load_scale:g} times peak, limit {arguments.limit_pct:g}%)")

    unused = set(partition_drops) - {rail.partition("=")[2] for rail in arguments.rail}
    if unused:
        faults.append(f"{arguments.partition}: nets {', '.join(sorted(unused))} feed no rail of the top")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"ir sum: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
