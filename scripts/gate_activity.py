#!/usr/bin/env python3

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# KINDS OF MEMORY GATE
# gate instance name: (kind, memories behind the gate)
GATES = {
    "u_bank_gate": ("bank", 2),
    "u_record_gate": ("record", 1),
    "u_ram_gate": ("context", 1),
}
KIND_MACRO = {"bank": "fakeram_256x128", "record": "fakeram7_256x32", "context": "fakeram7_64x21"}
KIND_COUNT = {"bank": 8, "record": 8, "context": 4}


class Fault(Exception):
    pass


# Energy of one rising and one falling edge at the clock pin, in pJ.
def edge_pair_energy(path):
    text = Path(path).read_text()
    block = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n\s*pin\s*\(", text, re.S)
    if not block:
        raise Fault(f"{path}: no clk pin")
    energies = []
    for edge in ("rise_power", "fall_power"):
        found = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block[1], re.S)
        if not found:
            raise Fault(f"{path}: the clk pin has no {edge}")
        energies.append(max(float(value) for value in found[1].split(",")))
    return sum(energies)


def run_bench(bench, plusargs, period_ns, log, window=None, step_cycles=0):
    command = [bench, *plusargs.split(), f"+period_ns={period_ns}", f"+gate_step_cycles={step_cycles}"]
    if window:
        command += [f"+gate_from_ns={window[0]}", f"+gate_to_ns={window[1]}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    log.write_text("\n".join(line for line in (result.stdout + result.stderr).splitlines() if not line.startswith("STEP ")) + "\n")
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith(("- ", "GATE ", "STEP "))]
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS":
        raise Fault(f"{plusargs}: the run does not pass (see {log})")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", result.stdout, re.M))
    gates = {}
    for name, gated, edges in re.findall(r"^GATE (\S+)\.u_gate_count (\d+) (\d+)$", result.stdout, re.M):
        gates[name] = (int(gated), int(edges))
    steps = {}
    for name, time_ns, edges, gated in re.findall(r"^STEP (\S+)\.u_gate_count (\d+) (\d+) (\d+)$", result.stdout, re.M):
        steps.setdefault(name, []).append((int(time_ns), int(edges), int(gated)))
    return figures, gates, steps


def memory_gates(gates, scope):
    found = {}
    for name, counts in gates.items():
        leaf = name.rsplit(".", 1)[-1]
        if leaf in GATES:
            kind, memories = GATES[leaf]
            level = "partition" if f".{scope}." in f".{name}." else "top"
            found[name] = (kind, memories, level, *counts)
    kinds = {kind: sum(1 for entry in found.values() if entry[0] == kind) for kind in KIND_COUNT}
    if kinds != KIND_COUNT:
        raise Fault(f"memory gates found {kinds}, expected {KIND_COUNT}")
    return found


def summarize(run, window_text, gates, milliwatts_per_memory):
    row = {"run": run, "window": window_text}
    for level in ("top", "partition"):
        for kind in KIND_COUNT:
            entries = [entry for entry in gates.values() if entry[2] == level and entry[0] == kind]
            row[f"{level}_{kind}_pct"] = 100.0 * sum(entry[3] for entry in entries) / sum(entry[4] for entry in entries)
        row[f"{level}_mw"] = sum(entry[1] * milliwatts_per_memory[entry[0]] * entry[3] / entry[4]
                                 for entry in gates.values() if entry[2] == level)
        row[f"{level}_ungated_mw"] = sum(entry[1] * milliwatts_per_memory[entry[0]]
                                         for entry in gates.values() if entry[2] == level)
    row["cycles"] = next(iter(gates.values()))[4]
    return row


# The heaviest stretch of a run: the window of the given length, on the step
# grid, in which a level's memory clocks draw the most.
def heaviest_window(row, gates, steps, window_steps, milliwatts_per_memory):
    for level in ("top", "partition"):
        names = [name for name, entry in gates.items() if entry[2] == level]
        points = min(len(steps.get(name, [])) for name in names)
        best = None
        for first in range(0, points - window_steps):
            last = first + window_steps
            cycles = steps[names[0]][last][1] - steps[names[0]][first][1]
            milliwatts = sum(gates[name][1] * milliwatts_per_memory[gates[name][0]]
                             * (steps[name][last][2] - steps[name][first][2]) / cycles for name in names)
            if best is None or milliwatts > best[0]:
                best = (milliwatts, steps[names[0]][first][0], steps[names[0]][last][0])
        if best is None:
            raise Fault(f"{row['run']}: shorter than the window of {window_steps} steps")
        row[f"{level}_peak_mw"], row[f"{level}_peak_from_ns"], row[f"{level}_peak_to_ns"] = best


def main():
    parser = argparse.ArgumentParser(description="Memory clock activity after gating, for each run of the bench.")
    parser.add_argument("--bench", required=True, help="the bench built with scripts/gate_count.sv")
    parser.add_argument("--design", required=True, help="design JSON that lists the runs")
    parser.add_argument("--lib-dir", required=True, help="folder of the memories' Liberty files")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--scope", default="dut.u_switched", help="instance of the partition in the bench")
    parser.add_argument("--step-cycles", type=int, default=100, help="grid of the heaviest window")
    parser.add_argument("--window-cycles", type=int, default=3000, help="length of the heaviest window")
    parser.add_argument("--out", required=True, help="folder for logs and gates.json")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        runs = json.loads(Path(arguments.design).read_text())["bench"]["plusargs"]
        milliwatts_per_memory = {kind: edge_pair_energy(Path(arguments.lib_dir) / f"{macro}.lib") / arguments.period_ns
                                 for kind, macro in KIND_MACRO.items()}
        rows = []
        for plusargs in runs:
            name = plusargs.replace("+", "").replace(" ", ",")
            figures, gates, steps = run_bench(arguments.bench, plusargs, arguments.period_ns, out / f"{name}.log",
                                              step_cycles=arguments.step_cycles)
            window_text = "whole run"
            if "traffic_start_ns" in figures and "traffic_end_ns" in figures:
                window = (figures["traffic_start_ns"], figures["traffic_end_ns"])
                _, gates, _ = run_bench(arguments.bench, plusargs, arguments.period_ns, out / f"{name}.window.log", window)
                window_text = f"{window[0]} to {window[1]} ns"
            found = memory_gates(gates, arguments.scope)
            row = summarize(name, window_text, found, milliwatts_per_memory)
            heaviest_window(row, found, steps, arguments.window_cycles // arguments.step_cycles, milliwatts_per_memory)
            rows.append(row)
    except (Fault, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAULT {error}")
        print("gate activity: FAIL")
        return 1

    for kind, milliwatts in milliwatts_per_memory.items():
        print(f"{KIND_MACRO[kind]}: {milliwatts:.4f} mW per memory clocked every cycle")
    print()
    header = f"{'run':20} {'window':22} {'cycles':>6}"
    for level in ("top", "partition"):
        header += f" {level[:4] + ' bank%':>10} {'record%':>8} {'context%':>9} {level[:4] + ' mW':>8} {'peak mW':>8}"
    print(header)
    for row in rows:
        line = f"{row['run']:20} {row['window']:22} {row['cycles']:6d}"
        for level in ("top", "partition"):
            line += (f" {row[level + '_bank_pct']:10.1f} {row[level + '_record_pct']:8.1f}"
                     f" {row[level + '_context_pct']:9.1f} {row[level + '_mw']:8.2f} {row[level + '_peak_mw']:8.2f}")
        print(line)
    print()
    for level in ("top", "partition"):
        heaviest = max(rows, key=lambda row: row[f"{level}_mw"])
        print(f"heaviest for the {level}'s own memories: {heaviest['run']}, {heaviest[level + '_mw']:.2f} mW "
              f"of {heaviest[level + '_ungated_mw']:.2f} mW ungated ({heaviest['window']})")
        stretch = max(rows, key=lambda row: row[f"{level}_peak_mw"])
        print(f"heaviest {arguments.window_cycles} cycles for the {level}'s own memories: {stretch['run']}, "
              f"{stretch[level + '_peak_mw']:.2f} mW from {stretch[level + '_peak_from_ns']} to {stretch[level + '_peak_to_ns']} ns")
    (out / "gates.json").write_text(json.dumps({"mw_per_memory": milliwatts_per_memory, "runs": rows}, indent=1) + "\n")
    print("gate activity: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
