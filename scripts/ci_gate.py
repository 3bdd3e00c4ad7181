#!/usr/bin/env python3
"""Run one of the project's own checks in CI and hold its outcome to tb/pending."""

import argparse
import pathlib
import re
import subprocess
import sys

PENDING = pathlib.Path("tb/pending")


def pending_keys():
    if not PENDING.is_file():
        return {}
    rows = {}
    for line in PENDING.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()
    return rows


def verdict(key, passed, figure):
    listed = pending_keys()
    shown = f" ({figure})" if figure else ""
    if passed and key in listed:
        print(f"GATE STALE {key}: passes{shown} but tb/pending still lists it; remove the row")
        return 0
    if passed:
        print(f"GATE PASS {key}{shown}")
        return 0
    if key in listed:
        print(f"GATE OPEN {key}{shown}: listed in tb/pending: {listed[key]}")
        return 0
    print(f"GATE FAIL {key}{shown}: fails and tb/pending does not list it")
    return 1


def run_command(args):
    completed = subprocess.run(args.command)
    figure = f"exit {completed.returncode}" if completed.returncode else ""
    return verdict(args.key, completed.returncode == 0, figure)


def worst_slack(args):
    report = pathlib.Path(args.report)
    if not report.is_file():
        print(f"GATE FAIL {args.key}: no report {report}")
        return 1
    match = re.search(r"^== worst slack (-?[\d.]+) ps", report.read_text(), re.M)
    if not match:
        print(f"GATE FAIL {args.key}: {report} has no worst slack line")
        return 1
    slack = float(match[1])
    return verdict(args.key, slack >= args.least, f"worst slack {slack:.1f} ps")


def final_report(args):
    report = pathlib.Path(args.report)
    timing = pathlib.Path(args.timing or args.report)
    for path in sorted({report, timing}):
        if not path.is_file():
            print(f"GATE FAIL {args.key}-*: no report {path}")
            return 1
    text = report.read_text()
    slacks = timing.read_text()
    found = {
        "route-drc": re.search(r"^== (?:.*, )?router violations (\d+)", text, re.M),
        "route-setup": re.search(r"^== setup ss: worst (-?[\d.]+) ps", slacks, re.M),
        "route-hold": re.search(r"^== hold ff: worst (-?[\d.]+) ps", slacks, re.M),
    }
    status = 0
    for name, match in found.items():
        key = f"{args.key}-{name}"
        if not match:
            print(f"GATE FAIL {key}: {timing if name != 'route-drc' else report} has no line for it")
            status = 1
            continue
        value = float(match[1])
        if name == "route-drc":
            status |= verdict(key, value == 0, f"{value:.0f} router violations")
        else:
            status |= verdict(key, value >= 0, f"worst slack {value:.1f} ps")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="what", required=True)
    run = commands.add_parser("run", help="run a command; it passes on exit 0")
    run.add_argument("--key", required=True)
    run.add_argument("command", nargs=argparse.REMAINDER)
    slack = commands.add_parser("slack", help="read a stage report's worst slack")
    slack.add_argument("--key", required=True)
    slack.add_argument("--report", required=True)
    slack.add_argument("--least", type=float, default=0.0, help="least slack that passes, in ps")
    final = commands.add_parser("final", help="read a final stage report: router violations, setup and hold")
    final.add_argument("--key", required=True, help="prefix of the keys")
    final.add_argument("--report", required=True)
    final.add_argument("--timing", help="report with the setup and hold lines; default --report")
    args = parser.parse_args()
    if args.what == "final":
        return final_report(args)
    if args.what == "run":
        if args.command[:1] == ["--"]:
            args.command = args.command[1:]
        if not args.command:
            parser.error("run needs a command")
        return run_command(args)
    return worst_slack(args)


if __name__ == "__main__":
    sys.exit(main())
