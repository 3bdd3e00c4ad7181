#!/usr/bin/env python3

import argparse
import itertools
import re
import sys
from collections import Counter

from netlist_graph import Design, parse_cached, read_liberty, read_verilog, top_module

STEP_LIMIT = 100000
CHAIN_LIMIT = 900
CLOCK_PINS = {"CLK"}
TIE_PREFIX = ("TIEHI", "TIELO")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="level netlist, then the partition's")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--partition", default="u_switched", help="instance of a partition inside the level")
    parser.add_argument("--chains", type=int, help="chains of the level, own and through partitions (default: scan input width)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--spare-prefix", default="spare_", help="instance name prefix of spare cells")
    parser.add_argument("--expected", required=True,
                        help="word for each chain: length, then output inversion at the partition, then at the port")
    return parser.parse_args()


class Tracer:
    def __init__(self, designs, options):
        self.designs = designs                  # level, then the partition if any
        self.options = options

    def shift_inversion(self, cell):
        """Whether the output shows the scan input inverted once shifted in, or None for no scan flop."""
        if not cell.state or "SI" not in cell.pins or "SE" not in cell.pins:
            return None
        variable, inverted, next_state = cell.state
        output = next(pin for pin, direction in cell.pins.items() if direction == "output")
        results = set()
        for scan_in, data in itertools.product([False, True], repeat=2):
            state = bool(parse_cached(next_state)({"SI": scan_in, "SE": True, "D": data}))
            stored = {variable: state}
            if inverted:
                stored[inverted] = not state
            results.add(bool(parse_cached(cell.functions[output])(stored)) != scan_in)
        return results.pop() if len(results) == 1 else None

    def through_gate(self, design, instance_name, output):
        """The input of a gate on the chain and whether the gate inverts it."""
        instance = design.instances[instance_name]
        inputs = [pin for pin in instance.pins if design.direction(instance.master, pin) == "input" and instance.pins[pin]]
        if len(inputs) == 1:
            chain_pin = inputs[0]
        else:
            # A clamp passes the partition's chain, so follow the input that the partition drives.
            from_partition = [pin for pin in inputs
                              if self.reaches_partition(design, design.pin_net(instance_name, pin))]
            if len(from_partition) != 1:
                raise ValueError(f"chain passes {instance_name} ({instance.master}) with no single chain input")
            chain_pin = from_partition[0]
        function = parse_cached(design.cell(instance_name).functions[output])
        others = [pin for pin in inputs if pin != chain_pin]
        for values in itertools.product([False, True], repeat=len(others)):
            setting = dict(zip(others, values))
            low = function({**setting, chain_pin: False})
            high = function({**setting, chain_pin: True})
            if low != high:
                return chain_pin, bool(low)
        raise ValueError(f"{instance_name} ({instance.master}) never passes its chain input")

    def reaches_partition(self, design, net, depth=8):
        for _ in range(depth):
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1:
                return False
            owner, pin = drivers[0]
            if owner == self.options.partition:
                return True
            if owner == "port":
                return False
            cell = design.cell(owner)
            instance = design.instances[owner]
            inputs = [name for name in instance.pins if design.direction(instance.master, name) == "input"]
            if cell is None or cell.sequential or len(inputs) != 1:
                return False
            net = design.pin_net(owner, inputs[0])
        return False

    def trace(self, chain):
        """Walk back from a scan output to its scan input."""
        level = self.designs[0]
        design = level
        net = design.net(f"{self.options.scan_out}[{chain}]")
        flops = []
        inversions = 0
        inner = None
        for _ in range(STEP_LIMIT):
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1:
                if net.startswith("1'b"):
                    raise ValueError(f"chain {chain}: tied to {net}")
                raise ValueError(f"chain {chain}: net {net} has {len(drivers)} drivers {drivers[:4]}")
            owner, pin = drivers[0]
            if owner == "port":
                if design is not level:
                    match = re.fullmatch(re.escape(self.options.scan_in) + r"\[(\d+)\]", pin)
                    if not match:
                        raise ValueError(f"chain {chain}: reaches partition input {pin}")
                    design = level
                    net = level.pin_net(self.options.partition, f"{self.options.scan_in}[{match.group(1)}]")
                    continue
                if pin != f"{self.options.scan_in}[{chain}]":
                    raise ValueError(f"chain {chain}: starts at port {pin}")
                return flops, inversions, inner
            if design is level and owner == self.options.partition:
                if len(self.designs) < 2:
                    raise ValueError(f"chain {chain}: passes {owner} without its netlist")
                inner = (len(flops), inversions)
                design = self.designs[1]
                net = design.net(pin)
                continue
            cell = design.cell(owner)
            if cell is None:
                raise ValueError(f"chain {chain}: passes {owner} of unknown master")
            inverting = self.shift_inversion(cell)
            if inverting is not None:
                flops.append(owner if design is level else f"{self.options.partition}/{owner}")
                inversions += inverting
                net = design.pin_net(owner, "SI")
            elif cell.sequential or pin not in cell.functions:
                raise ValueError(f"chain {chain}: passes {owner} ({design.instances[owner].master}), not a scan flop")
            else:
                chain_pin, inverting = self.through_gate(design, owner, pin)
                inversions += inverting
                net = design.pin_net(owner, chain_pin)
            if net is None:
                raise ValueError(f"chain {chain}: {owner} has an open chain input")
        raise ValueError(f"chain {chain}: longer than {STEP_LIMIT} steps")


def scan_flops(design, tracer):
    return [instance.name for instance in design.module.instances
            if design.cell(instance.name) and tracer.shift_inversion(design.cell(instance.name)) is not None]


def tied(design, net):
    """Whether a net is open, a constant or the output of a tie cell."""
    if net is None or net.startswith("1'b"):
        return True
    drivers = design.drivers.get(net, [])
    return len(drivers) == 1 and drivers[0][0] != "port" \
        and design.instances[drivers[0][0]].master.startswith(TIE_PREFIX)


def unused(design, instance_name):
    """Whether a spare has every input but its clock tied and no output load."""
    instance = design.instances[instance_name]
    for pin in instance.pins:
        net = design.pin_net(instance_name, pin)
        if design.direction(instance.master, pin) == "output":
            if net is not None and design.loads.get(net):
                return False
        elif pin not in CLOCK_PINS and not tied(design, net):
            return False
    return True


def check_domains(chains, domains):
    """Faults of the chain rules: one domain a chain, lengths within a domain at most one apart, and the limit."""
    faults = []
    by_domain = {}
    for chain, counts in chains.items():
        present = [domain for domain in domains if counts[domain]]
        if len(present) > 1:
            parts = ", ".join(f"{counts[domain]} in {domain}" for domain in present)
            faults.append(f"chain {chain}: crosses domains, {parts}")
            continue
        length = sum(counts.values())
        if length > CHAIN_LIMIT:
            faults.append(f"chain {chain}: {length} flops, over the limit of {CHAIN_LIMIT}")
        if present:
            by_domain.setdefault(present[0], {})[chain] = length
    for domain, lengths in by_domain.items():
        if max(lengths.values()) - min(lengths.values()) > 1:
            listed = ", ".join(f"{chain}: {length}" for chain, length in lengths.items())
            faults.append(f"chains of {domain} differ by more than one flop ({listed})")
    return faults


def main():
    options = arguments()
    cells = read_liberty(options.lib)
    designs = []
    for path in options.netlist:
        module = top_module(read_verilog([path]))
        module.instances = [instance for instance in module.instances if any(instance.pins.values())]
        designs.append(module)
    modules = {module.name: module for module in designs}
    designs = [Design(module, cells, modules) for module in designs]
    tracer = Tracer(designs, options)

    if options.chains is None:
        options.chains = len(designs[0].module.bits(options.scan_in))
    domains = [designs[0].module.name] + ([options.partition] if len(designs) > 1 else [])
    lines = []
    failed = False
    on_chains = set()
    members = {}
    counts = {}
    for chain in range(options.chains):
        try:
            flops, inversions, inner = tracer.trace(chain)
        except (ValueError, KeyError) as error:
            print(f"FAULT {error}")
            failed = True
            continue
        # Flops are found from the output back, so the partition's own part is
        # every flop found after entering it.
        inner_inversions = (inversions - inner[1]) if inner else inversions
        doubled = set(flops) & on_chains
        if doubled:
            print(f"FAULT chain {chain}: shares flops with another chain, such as {sorted(doubled)[0]}")
            failed = True
        on_chains |= set(flops)
        members[chain] = set(flops)
        lines.append(f"{len(flops) << 2 | (inner_inversions % 2) << 1 | inversions % 2:08x}")
        inside = len(flops) - inner[0] if inner else 0
        counts[chain] = {domains[0]: len(flops) - inside, **({domains[1]: inside} if len(domains) > 1 else {})}
        where = ", ".join(f"{count} in {domain}" for domain, count in counts[chain].items() if count)
        print(f"chain {chain}: {len(flops)} flops ({where}), {inversions} inversions")
    for fault in check_domains(counts, domains):
        print(f"FAULT {fault}")
        failed = True
    if counts:
        print(f"longest chain: {max(sum(chain.values()) for chain in counts.values())} flops")
        for domain in domains:
            lengths = Counter(sum(chain.values()) for chain in counts.values() if chain.get(domain))
            listed = ", ".join(f"{number} of {length}" for length, number in sorted(lengths.items()))
            print(f"chains in {domain}: {listed or 'none'}")

    # Spare flops stand apart: an unused one is counted and listed on its own,
    # and one that a change uses must be on a chain like any other.
    prefixes = ["", f"{options.partition}/"]
    loaded = set()
    spares = []
    used = []
    for design, prefix in zip(designs, prefixes):
        for name in scan_flops(design, tracer):
            if not name.lstrip("\\").startswith(options.spare_prefix):
                loaded.add(prefix + name)
            elif unused(design, name):
                spares.append(prefix + name)
            else:
                used.append(prefix + name)
    for name in spares:
        print(f"spare scan flop: {name}")
    for name in used:
        where = [chain for chain, flops in members.items() if name in flops]
        print(f"used spare flop: {name}, " + (f"on chain {where[0]}" if where else "on no chain"))
    print(f"scan flops: {len(loaded) + len(spares) + len(used)}, spare and unused: {len(spares)}, "
          f"used spares: {len(used)}, others: {len(loaded)}, on the traced chains: {len(on_chains)}")
    loose = (loaded | set(used)) - on_chains
    if loose:
        print(f"FAULT {len(loose)} scan flops are on no chain, such as {sorted(loose)[0]}")
        failed = True
    if failed:
        return 1
    with open(options.expected, "w") as expected:
        expected.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
