#!/usr/bin/env python3

import re
import sys

# The round whose patch keeps the most setup slack at the slow corner, among
# those that keep hold at the fast one; with none that keeps hold, the one
# with the most hold slack.


def worst(path, check):
    text = open(path).read()
    match = re.search(rf"^== \S+ \S+ patch: \d+ pins timed, worst {check} slack (-?\d+\.\d+|none) ps", text, re.M)
    if not match:
        sys.exit(f"eco_best_round: no patch slack in {path}")
    return float("inf") if match.group(1) == "none" else float(match.group(1))


def main():
    folder, rounds = sys.argv[1], int(sys.argv[2])
    rows = []
    for number in range(1, rounds + 1):
        setup = worst(f"{folder}/round{number}.ss.rpt", "max")
        hold = worst(f"{folder}/round{number}.ff.rpt", "min")
        rows.append((number, setup, hold))
        print(f"round {number}: setup {setup:.1f} ps, hold {hold:.1f} ps")
    holding = [row for row in rows if row[2] >= 0.0]
    best = max(holding, key=lambda row: row[1]) if holding else max(rows, key=lambda row: row[2])
    print(f"best {best[0]}")


if __name__ == "__main__":
    main()
