#!/usr/bin/env python3

import argparse
import copy
import math
import random
import re
import sys
from collections import Counter

from eco_cones import Model, compare, load, sink_label
from netlist_graph import Design, Instance, read_liberty

# SPARE CELLS
# Each group holds these cells under spare_g<N>_<kind>, with inputs on the
# group's tie nets spare_g<N>_tiehigh and spare_g<N>_tielow.
SPARE = re.compile(r"spare_g(\d+)_(flop0|flop1|inv0|inv1|nand2|nor2|aoi21|oai21|xor2|buf)$")
TIE_NETS = {"1": "spare_g{}_tiehigh", "0": "spare_g{}_tielow"}
KIND_OF = {"flop0": "flop", "flop1": "flop", "inv0": "inv", "inv1": "inv"}

# A function is made by its own cell or, with some inputs held by ties, by
# another one. Each way maps the function's pins to the cell's pins; the
# spare's own tie serves any pin left out. A substitute costs as much as the
# given distance more, so that a group's own cell is preferred.
WAYS = {
    "nand2": [("nand2", {"A": "A", "B": "B"}, 0.0),
              ("aoi21", {"A": "A1", "B": "A2", "0": "B"}, 4.0),
              ("oai21", {"A": "A1", "0": "A2", "B": "B"}, 4.0)],
    "nor2": [("nor2", {"A": "A", "B": "B"}, 0.0),
             ("oai21", {"A": "A1", "B": "A2", "1": "B"}, 4.0),
             ("aoi21", {"A": "A1", "1": "A2", "B": "B"}, 4.0)],
    "inv": [("inv", {"A": "A"}, 0.0),
            ("xor2", {"A": "A", "1": "B"}, 2.0),
            ("nand2", {"A": "A", "1": "B"}, 6.0),
            ("nor2", {"A": "A", "0": "B"}, 6.0)],
    "buf": [("buf", {"A": "A"}, 0.0),
            ("xor2", {"A": "A", "0": "B"}, 2.0)],
    "aoi21": [("aoi21", {"A1": "A1", "A2": "A2", "B": "B"}, 0.0)],
    "oai21": [("oai21", {"A1": "A1", "A2": "A2", "B": "B"}, 0.0)],
    "xor2": [("xor2", {"A": "A", "B": "B"}, 0.0)],
    "flop": [("flop", {"D": "D"}, 0.0)],
}
CELL_INPUTS = {"nand2": "A B", "nor2": "A B", "aoi21": "A1 A2 B", "oai21": "A1 A2 B", "xor2": "A B",
               "inv": "A", "buf": "A", "flop": "D SE SI"}
CELL_OUTPUT = {"flop": "QN"}
COPY_CELLS = re.compile(r"^(BUFx|HB[0-9]|CKBUF)")
INVERTER_CELLS = re.compile(r"^(INVx|CKINV)")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the routed release database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed release database")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of cells, macros and partitions")
    parser.add_argument("--patch", required=True, help="gate-level patch on spare cells")
    parser.add_argument("--synth", help="synthesized netlist of the changed RTL, for the functional check")
    parser.add_argument("--arrivals", required=True, help="clock arrival of each spare flop at the slow corner")
    parser.add_argument("--previous", action="append", default=[],
                        help="report of an earlier assignment of this patch, given with its trial timing")
    parser.add_argument("--slacks", action="append", default=[],
                        help="trial timing of the earlier assignment of the same place in the list")
    parser.add_argument("--domain", required=True, help="scan port prefix of the chains that used flops may join")
    parser.add_argument("--tcl", required=True, help="connections to write for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--words", type=int, default=24)
    parser.add_argument("--width", type=int, default=8192)
    return parser.parse_args()


def fail(message):
    sys.exit(f"eco_spares: {message}")


# PLACEMENT

def read_places(path):
    """Centre of every placed instance, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if section:
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1), re.S):
            pins[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places, pins


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# PATCH TEXT
# gate NAME FUNCTION PIN=SIGNAL ... -> TARGET
#   SIGNAL: a gate of the patch, 0 or 1, net:NET, qn:REGISTER, d:REGISTER
#   (the net on the register's D pin before the change) or old:NET (the net
#   that the replaced driver of NET now drives). ~net: and ~qn: take the
#   inverse from a release inverter; net: and qn: take the nearest copy.
#   site=port:NAME or site=REGISTER pulls the gate to a change site as
#   strongly as its target does; weight=N counts the gate's wires N times,
#   for a gate on a path with little slack; late=PS takes only spare flops
#   whose clock arrives at the slow corner no earlier than PS; group=N takes
#   a spare of group N alone, for a site whose timing leaves no choice.
#   TARGET: new (a net of its own), d:REGISTER (the register's D pin moves
#   to the gate), pin:CELL/PIN (that pin moves to the gate), net:NET (the
#   gate drives NET and NET's driver moves to old:NET) or, for a flop,
#   register:NAME (the RTL register it stands for).
# chain NAME: the flop joins a scan chain of the domain next to its place.

class Gate:
    def __init__(self, name, function, inputs, target, line):
        self.name = name
        self.function = function
        self.inputs = inputs
        self.target = target
        self.line = line
        self.spare = None
        self.way = None
        self.place = None
        self.cost = 0.0


def read_patch(path):
    gates = []
    chained = []
    for number, text in enumerate(open(path), 1):
        text = text.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        if words[0] == "chain" and len(words) == 2:
            chained.append(words[1])
            continue
        if words[0] != "gate" or len(words) < 5 or words[-2] != "->" or words[2] not in WAYS:
            fail(f"{path}:{number}: cannot read '{text}'")
        inputs = {}
        site = None
        weight = 1.0
        late = None
        group = None
        for word in words[3:-2]:
            pin, _, signal = word.partition("=")
            if not signal:
                fail(f"{path}:{number}: '{word}' is no PIN=SIGNAL")
            if pin == "site":
                site = signal
                continue
            if pin == "weight":
                weight = float(signal)
                continue
            if pin == "late":
                late = float(signal)
                continue
            if pin == "group":
                group = int(signal)
                continue
            inputs[pin] = signal
        expected = set(WAYS[words[2]][0][1]) - {"0", "1"}
        if set(inputs) != expected:
            fail(f"{path}:{number}: {words[2]} takes pins {sorted(expected)}, not {sorted(inputs)}")
        gates.append(Gate(words[1], words[2], inputs, words[-1], number))
        gates[-1].site = site
        gates[-1].weight = weight
        gates[-1].late = late
        gates[-1].wanted_group = group
        if late is not None and words[2] != "flop":
            fail(f"{path}:{number}: only a flop takes late=")
    names = Counter(gate.name for gate in gates)
    if any(count > 1 for count in names.values()):
        fail(f"gate names given twice: {[name for name, count in names.items() if count > 1]}")
    for name in chained:
        if name not in names:
            fail(f"chain names no gate {name}")
    return gates, chained


# NETLIST

class Netlist:
    def __init__(self, module, modules, cells, places, pins):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.design = Design(module, cells, modules)
        self.places = places
        self.pins = pins
        self.registers = {}
        for instance in module.instances:
            cell = cells.get(instance.master)
            if cell is not None and cell.state:
                self.registers[instance.name.split("$")[0]] = instance.name

    def register(self, name):
        if name not in self.registers:
            fail(f"no register {name}")
        return self.registers[name]

    def pin_net(self, instance, pin):
        net = self.design.pin_net(instance, pin)
        if net is None:
            fail(f"no net on {instance}/{pin}")
        return net

    def place_of(self, owner, pin):
        if owner == "port":
            return self.pins.get(pin)
        return self.places.get(owner)

    def net_places(self, net, skip=()):
        points = []
        for owner, pin in self.design.drivers.get(net, []) + self.design.loads.get(net, []):
            if owner in skip:
                continue
            point = self.place_of(owner, pin)
            if point:
                points.append(point)
        return points

    def driver_place(self, net):
        for owner, pin in self.design.drivers.get(net, []):
            return self.place_of(owner, pin)
        return None

    def copies(self, net):
        """Nets that carry the net's value (parity 0) or its inverse (parity 1)
        through release buffers and inverters, the net itself first."""
        found = {net: 0}
        pending = [net]
        while pending:
            current = pending.pop()
            for owner, pin in self.design.loads.get(current, []):
                if owner == "port" or owner.startswith("spare_g"):
                    continue
                master = self.design.instances[owner].master
                if COPY_CELLS.match(master):
                    flip = 0
                elif INVERTER_CELLS.match(master):
                    flip = 1
                else:
                    continue
                output = self.design.pin_net(owner, "Y")
                if output is not None and output not in found:
                    found[output] = found[current] ^ flip
                    pending.append(output)
        return found


# SIGNALS

def resolve_source(netlist, signal, overlays):
    """Net and parity of a patch signal that names the release netlist. A
    leading ~ asks for the inverse, which a release inverter must carry."""
    if signal.startswith("~"):
        net, parity = resolve_source(netlist, signal[1:], overlays)
        return net, parity ^ 1
    kind, _, name = signal.partition(":")
    if kind == "net":
        if name not in netlist.design.drivers and name not in netlist.design.loads:
            fail(f"no net {name}")
        return netlist.design.net(name), 0
    if kind == "qn":
        return netlist.pin_net(netlist.register(name), "QN"), 0
    if kind == "d":
        return netlist.pin_net(netlist.register(name), "D"), 0
    if kind == "old":
        if name not in overlays:
            fail(f"old:{name} names no net that the patch drives")
        return overlays[name], 0
    fail(f"cannot read signal {signal}")


def port_net(netlist, net):
    return any(owner == "port" for owner, _ in netlist.design.drivers.get(net, []) + netlist.design.loads.get(net, []))


# A hold buffer drives its net weakly on purpose, so the patch never taps it.
HOLD_CELLS = re.compile(r"^HB[0-9]")


def untappable(netlist, net):
    if port_net(netlist, net):
        return True
    return any(owner != "port" and HOLD_CELLS.match(netlist.design.instances[owner].master)
               for owner, _ in netlist.design.drivers.get(net, []))


def nearest_copy(netlist, net, parity, point):
    """The copy of the net with the given parity whose driver lies nearest.
    A port's own net is never taken, since every input port meets logic
    through its buffer alone, nor a hold buffer's."""
    best = None
    best_distance = math.inf
    for copy_net, copy_parity in netlist.copies(net).items():
        if copy_parity != parity or untappable(netlist, copy_net):
            continue
        place = netlist.driver_place(copy_net)
        if place is None:
            continue
        length = distance(place, point)
        if length < best_distance:
            best, best_distance = copy_net, length
    if best is None:
        fail(f"no release cell carries {'the inverse of ' if parity else ''}{net}")
    return best


# ASSIGNMENT

def spare_inventory(netlist):
    groups = {}
    for instance in netlist.module.instances:
        match = SPARE.match(instance.name)
        if match and instance.name in netlist.places:
            group = int(match.group(1))
            kind = KIND_OF.get(match.group(2), match.group(2))
            groups.setdefault(group, []).append((kind, instance.name))
    return groups


def spare_is_free(netlist, name, group):
    """A spare whose inputs are on its group's ties and whose output drives nothing."""
    instance = netlist.design.instances[name]
    ties = {netlist.design.net(TIE_NETS[value].format(group)) for value in "01"}
    for pin, bits in instance.pins.items():
        net = netlist.design.net(bits[0])
        if netlist.design.direction(instance.master, pin) == "output":
            if netlist.design.loads.get(net):
                return False
        elif pin != "CLK" and net not in ties:
            return False
    return True


def anchor(netlist, gate, gates_by_name, overlays):
    """Mean place of the release pins that a gate reaches, its outputs' loads included."""
    points = []
    for signal in gate.inputs.values():
        if signal in ("0", "1"):
            continue
        if signal in gates_by_name:
            other = gates_by_name[signal]
            if other.place:
                points.append(other.place)
            continue
        net, _ = resolve_source(netlist, signal, overlays)
        place = netlist.driver_place(net)
        if place:
            points.append(place)
    kind, _, name = gate.target.partition(":")
    if kind == "d":
        points.append(netlist.places[netlist.register(name)])
    elif kind == "pin":
        points.append(netlist.places[name.rsplit("/", 1)[0]])
    elif kind == "net":
        points.extend(netlist.net_places(netlist.design.net(name)))
    for other in gates_by_name.values():
        if other.place and gate.name in other.inputs.values():
            points.append(other.place)
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def gate_terms(netlist, gate, by_name, overlays):
    """What a gate's wires reach: other gates by name, and lists of release pin
    places, of which the nearest counts."""
    terms = []
    for signal in gate.inputs.values():
        if signal in ("0", "1"):
            continue
        if signal in by_name:
            terms.append(signal)
            continue
        if signal.startswith("old:"):
            # The replaced driver keeps its place.
            net = netlist.design.net(signal[4:])
            drivers = netlist.design.drivers.get(net, [])
            points = [netlist.place_of(owner, pin) for owner, pin in drivers if netlist.place_of(owner, pin)]
            if points:
                terms.append(points)
            continue
        net, parity = resolve_source(netlist, signal, overlays)
        nets = [copy_net for copy_net, copy_parity in netlist.copies(net).items()
                if copy_parity == parity and not untappable(netlist, copy_net)] \
            if signal.lstrip("~").startswith(("net:", "qn:")) else [net]
        points = [point for copy_net in nets for point in netlist.net_places(copy_net)]
        if points:
            terms.append(points)
    kind, _, name = gate.target.partition(":")
    if kind == "d":
        terms.append((netlist.places[netlist.register(name)],))
    elif kind == "pin":
        terms.append((netlist.places[name.rsplit("/", 1)[0]],))
    elif kind == "net":
        net = netlist.design.net(name)
        drivers = {owner for owner, _ in netlist.design.drivers.get(net, [])}
        points = netlist.net_places(net, skip=drivers)
        if points:
            terms.append(((sum(point[0] for point in points) / len(points),
                           sum(point[1] for point in points) / len(points)),))
    for other in by_name.values():
        if gate.name in other.inputs.values():
            terms.append(other.name)
    if gate.site:
        kind, _, name = gate.site.partition(":")
        place = netlist.pins.get(name) if kind == "port" else netlist.places.get(netlist.register(gate.site))
        if place is None:
            fail(f"gate {gate.name}: no site {gate.site}")
        terms.append((place,))
    return terms


# Wires between gates of the patch, and the wire into the register or net
# that a gate drives, count more than taps of release nets: they are new
# wire on the changed path alone, and the target end is where the change
# meets the release's timing.
GATE_WEIGHT = 1.5
TARGET_WEIGHT = 3.0


# An unbuffered wire's delay grows with the square of its length, so a long
# hop costs more than two short ones.
HOP_SCALE = 25.0


def hop(first, second):
    length = distance(first, second)
    return length * (1.0 + length / HOP_SCALE)


def wire_cost(point, terms, by_name):
    cost = 0.0
    for term in terms:
        if isinstance(term, str):
            cost += GATE_WEIGHT * hop(point, by_name[term].place)
        elif isinstance(term, tuple):
            cost += TARGET_WEIGHT * hop(point, term[0])
        else:
            cost += min(hop(point, other) for other in term)
    return cost


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:1] != ["flop"] or "arrival_ps" not in header:
            fail(f"{path} is no table of spare flop arrivals")
        column = header.index("arrival_ps")
        for line in handle:
            words = line.split()
            arrivals[words[0]] = float(words[column])
    return arrivals


# TIMING WEIGHTS
# A gate whose spare lay on a path with little slack in the trial timing of
# an earlier assignment counts more: one more time for every SLACK_STEP below
# SLACK_FREE.
SLACK_FREE = 150.0
SLACK_STEP = 25.0


def timing_weights(gates, previous, slack_files):
    """Each gate counts by the least slack that it met in any earlier round,
    so that weights only grow and the rounds settle."""
    if len(previous) != len(slack_files):
        fail("every earlier assignment needs its trial timing")
    worst = {}
    for report, timing in zip(previous, slack_files):
        spare_of = {}
        with open(report) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 3 and words[2].startswith("spare_g"):
                    spare_of[words[2]] = words[0]
        with open(timing) as handle:
            for line in handle:
                match = re.match(r"\s*(-?\d+\.\d+)\s+(spare_g\d+_\w+)/\w+\s+from\s", line)
                if match and match.group(2) in spare_of:
                    name = spare_of[match.group(2)]
                    worst[name] = min(worst.get(name, math.inf), float(match.group(1)))
    by_name = {gate.name: gate for gate in gates}
    for name, slack in worst.items():
        if name in by_name:
            by_name[name].weight *= 1.0 + max(0.0, SLACK_FREE - slack) / SLACK_STEP
    return worst


def assign(netlist, gates, overlays, arrivals):
    """Spares for the gates by annealing: each gate's cost is its wire to
    release pins and change sites at a spare, plus its wires to the other
    gates; a random move or swap is kept if it pays or, early on, by chance."""
    groups = spare_inventory(netlist)
    free = {}
    for group, members in groups.items():
        for kind, name in members:
            if spare_is_free(netlist, name, group):
                free.setdefault(kind, []).append((name, group))
    by_name = {gate.name: gate for gate in gates}
    terms = {gate.name: gate_terms(netlist, gate, by_name, overlays) for gate in gates}

    # Costs of each gate at each spare it can use, its own wires alone.
    choices = {}
    for gate in gates:
        fixed = [term for term in terms[gate.name] if not isinstance(term, str)]
        options = []
        for kind, pins, penalty in WAYS[gate.function]:
            for name, group in free.get(kind, []):
                if kind == "flop" and name not in arrivals:
                    fail(f"no clock arrival for {name}")
                if kind == "flop" and gate.late is not None and arrivals[name] < gate.late:
                    continue
                if gate.wanted_group is not None and group != gate.wanted_group:
                    continue
                place = netlist.places[name]
                options.append((gate.weight * wire_cost(place, fixed, by_name) + penalty, name, group, kind, pins))
        if not options:
            fail(f"no free spare can make gate {gate.name} ({gate.function})")
        options.sort()
        choices[gate.name] = options[:150]
    neighbours = {gate.name: [] for gate in gates}
    for gate in gates:
        for signal in gate.inputs.values():
            if signal in by_name:
                weight = min(gate.weight, by_name[signal].weight)
                neighbours[gate.name].append((signal, weight))
                neighbours[signal].append((gate.name, weight))

    # A first assignment, each gate taking its cheapest free spare, the gates
    # with the fewest spares first; where that leaves a gate none, the order
    # is shuffled again.
    generator = random.Random(1)
    order = sorted(gates, key=lambda gate: len(choices[gate.name]))
    for attempt in range(500):
        state = {}
        owner = {}
        for gate in order:
            for option in choices[gate.name]:
                if option[1] not in owner:
                    state[gate.name] = option
                    owner[option[1]] = gate.name
                    break
            else:
                break
        if len(state) == len(gates):
            break
        stuck = next(gate for gate in order if gate.name not in state)
        order.remove(stuck)
        order.insert(0, stuck)
        if attempt > 100:
            generator.shuffle(order)
    else:
        fail(f"too few free spares for the gates of the patch, such as {stuck.name}")

    def place(name):
        return netlist.places[state[name][1]]

    def local(name, option):
        point = netlist.places[option[1]]
        return option[0] + 2 * GATE_WEIGHT * sum(weight * hop(point, place(other)) for other, weight in neighbours[name])

    names = [gate.name for gate in gates]
    steps = 8000 * len(names)
    for step in range(steps):
        temperature = 3000.0 * (0.0001 ** (step / steps))
        name = generator.choice(names)
        option = generator.choice(choices[name])
        if option[1] == state[name][1]:
            continue
        other = owner.get(option[1])
        if other is None:
            before = local(name, state[name])
            after = local(name, option)
            if after <= before or generator.random() < math.exp((before - after) / temperature):
                del owner[state[name][1]]
                state[name] = option
                owner[option[1]] = name
            continue
        # A swap, where the other gate can use this gate's spare too.
        back = next((item for item in choices[other] if item[1] == state[name][1]), None)
        if back is None:
            continue
        before = local(name, state[name]) + local(other, state[other])
        old_name, old_other = state[name], state[other]
        state[name], state[other] = option, back
        after = local(name, option) + local(other, back)
        if after <= before or generator.random() < math.exp((before - after) / temperature):
            owner[option[1]], owner[back[1]] = name, other
        else:
            state[name], state[other] = old_name, old_other

    # Polish: single moves and swaps while any of them pays.
    improved = True
    while improved:
        improved = False
        for name in names:
            for option in choices[name]:
                other = owner.get(option[1])
                if other == name:
                    continue
                if other is None:
                    if local(name, option) < local(name, state[name]) - 1e-6:
                        del owner[state[name][1]]
                        state[name] = option
                        owner[option[1]] = name
                        improved = True
                    continue
                back = next((item for item in choices[other] if item[1] == state[name][1]), None)
                if back is None:
                    continue
                before = local(name, state[name]) + local(other, state[other])
                old_name, old_other = state[name], state[other]
                state[name], state[other] = option, back
                if local(name, option) + local(other, back) < before - 1e-6:
                    owner[option[1]], owner[back[1]] = name, other
                    improved = True
                else:
                    state[name], state[other] = old_name, old_other

    for gate in gates:
        gate.cost, gate.spare, gate.group, gate.kind, gate.way = state[gate.name]
        gate.place = netlist.places[gate.spare]
    for gate in gates:
        gate.cost = wire_cost(gate.place, terms[gate.name], by_name)
    return groups, free


# SCAN CHAINS

def chain_links(netlist, domain):
    """Every chain of the domain as a list of (flop, SI net) from its scan input."""
    design = netlist.design
    chains = {}
    for port in netlist.module.ports:
        for bit in netlist.module.bits(port):
            if not bit.startswith(domain + "["):
                continue
            order = []
            net = design.net(bit)
            seen = set()
            while True:
                step = None
                for copy_net, parity in netlist.copies(net).items():
                    for owner, pin in design.loads.get(copy_net, []):
                        if pin == "SI" and owner not in seen:
                            step = (owner, copy_net)
                            break
                    if step:
                        break
                if step is None:
                    break
                order.append(step)
                seen.add(step[0])
                net = netlist.pin_net(step[0], "QN")
            # Chains that run into a partition have no flop at this level.
            if order:
                chains[bit] = order
    if not chains:
        fail(f"no scan chain starts at a port {domain}[*]")
    return chains


# A link whose scan net also feeds logic would load that logic's path with
# the detour to the spare flop, so it counts as this much more wire.
SHARED_LINK_UM = 60.0


def stitch(netlist, flops, domain):
    """Each used flop takes the link of a shortest chain, one flop a chain,
    that adds the least wire: from the link's driver to the flop and on to
    the link's flop."""
    chains = chain_links(netlist, domain)
    shortest = min(len(order) for order in chains.values())
    used = set()
    hops = []
    for gate in flops:
        best = None
        for port, order in chains.items():
            if len(order) != shortest or port in used:
                continue
            for position, (flop, net) in enumerate(order):
                driver = netlist.driver_place(net) or netlist.places[flop]
                length = distance(driver, gate.place) + distance(gate.place, netlist.places[flop])
                if len(netlist.design.loads.get(net, [])) > 1:
                    length += SHARED_LINK_UM
                if best is None or length < best[0]:
                    best = (length, port, position, flop, net)
        if best is None:
            fail(f"no chain of {domain} with {shortest} flops left for {gate.name}")
        length, port, position, flop, net = best
        used.add(port)
        enable = netlist.pin_net(flop, "SE")
        hops.append({"gate": gate, "port": port, "position": position, "next": flop, "si": net,
                     "enable": enable, "length": len(chains[port]) + 1, "distance": length})
    lengths = {port: len(order) for port, order in chains.items()}
    return hops, lengths


# CONNECTIONS

def connections(netlist, gates, overlays, hops):
    """(instance, pin, net) after the change, ties included where a pin's tie must flip."""
    by_name = {gate.name: gate for gate in gates}
    output_net = {}
    moves = []
    new_nets = []
    for gate in gates:
        kind, _, name = gate.target.partition(":")
        if kind == "net":
            output_net[gate.name] = netlist.design.net(name)
        elif kind == "register" and gate.function != "flop":
            fail(f"gate {gate.name}: only a flop stands for a register")
        else:
            output_net[gate.name] = f"eco_{gate.name}"
            new_nets.append(f"eco_{gate.name}")
    # Targets first: a register's D pin or a net's driver moves onto the patch.
    for gate in gates:
        kind, _, name = gate.target.partition(":")
        if kind == "d":
            moves.append((netlist.register(name), "D", output_net[gate.name]))
        elif kind == "pin":
            owner, pin = name.rsplit("/", 1)
            if owner not in netlist.design.instances or netlist.design.pin_net(owner, pin) is None:
                fail(f"gate {gate.name}: no pin {name}")
            moves.append((owner, pin, output_net[gate.name]))
        elif kind == "net":
            drivers = netlist.design.drivers.get(netlist.design.net(name), [])
            if len(drivers) != 1 or drivers[0][0] == "port":
                fail(f"net {name} has no single cell driver")
            owner, pin = drivers[0]
            moves.append((owner, pin, overlays[name]))
            new_nets.append(overlays[name])
    for gate in gates:
        cell_pins = {}
        for function_pin, cell_pin in gate.way.items():
            if function_pin in ("0", "1"):
                cell_pins[cell_pin] = TIE_NETS[function_pin].format(gate.group)
                continue
            signal = gate.inputs[function_pin]
            if signal in ("0", "1"):
                cell_pins[cell_pin] = TIE_NETS[signal].format(gate.group)
            elif signal in by_name:
                cell_pins[cell_pin] = output_net[signal]
            else:
                net, parity = resolve_source(netlist, signal, overlays)
                if signal.lstrip("~").startswith(("net:", "qn:")):
                    net = nearest_copy(netlist, net, parity, gate.place)
                elif parity:
                    fail(f"gate {gate.name}: only net: and qn: signals can be taken inverted")
                cell_pins[cell_pin] = net
        for pin, net in sorted(cell_pins.items()):
            current = netlist.pin_net(gate.spare, pin)
            if current != net:
                moves.append((gate.spare, pin, net))
        output = CELL_OUTPUT.get(gate.kind, "Y")
        moves.append((gate.spare, output, output_net[gate.name]))
    for hop in hops:
        spare = hop["gate"].spare
        moves.append((spare, "SI", hop["si"]))
        moves.append((spare, "SE", hop["enable"]))
        moves.append((hop["next"], "SI", output_net[hop["gate"].name]))
    return moves, new_nets, output_net


def apply_moves(module, moves, new_nets):
    patched = copy.deepcopy(module)
    by_name = {instance.name: instance for instance in patched.instances}
    for name, pin, net in moves:
        instance = by_name[name]
        instance.pins[pin] = [net]
    return patched


# FUNCTIONAL CHECK
# The patched netlist against the synthesized one, by the random patterns of
# the cone copy of release 1.1. Unused spares leave the comparison, and each
# used flop takes the name of the register that it stands for.

def check(netlist, moves, new_nets, gates, synth_path, options):
    patched = apply_moves(netlist.module, moves, new_nets)
    used = {gate.spare for gate in gates}
    synth_module, synth_modules = load(synth_path)
    synth_registers = {instance.name.split("$")[0]: instance.name for instance in synth_module.instances
                       if netlist.cells.get(instance.master) is not None and netlist.cells[instance.master].state}
    renames = {}
    for gate in gates:
        if gate.function == "flop":
            register = gate.target.partition(":")[2]
            if register not in synth_registers:
                fail(f"the synthesized netlist has no register {register}")
            renames[gate.spare] = synth_registers[register]
    kept = []
    for instance in patched.instances:
        if SPARE.match(instance.name) and instance.name not in used:
            continue
        instance.name = renames.get(instance.name, instance.name)
        kept.append(instance)
    patched.instances = kept
    hold = {"scan_en": 0}
    old = Model(Design(patched, netlist.cells, netlist.modules), hold)
    new = Model(Design(synth_module, netlist.cells, synth_modules), hold)
    options.ignore_output = ["scan_out*"]
    differences, _ = compare(old, new, options, 1, signed=False)
    return differences, len(old.sinks)


# OUTPUT

def tcl_name(text):
    return "{" + text + "}"


def write_tcl(path, moves, new_nets, endpoints):
    lines = ["set eco_connections {"]
    lines += [f"  {{{tcl_name(name)} {pin} {tcl_name(net)}}}" for name, pin, net in moves]
    lines += ["}", "set eco_new_nets {" + " ".join(tcl_name(net) for net in new_nets) + "}"]
    lines += ["set eco_endpoints {" + " ".join(tcl_name(pin) for pin in endpoints) + "}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    options = arguments()
    cells = read_liberty(options.lib)
    module, modules = load(options.netlist)
    places, pins = read_places(options.def_file)
    netlist = Netlist(module, modules, cells, places, pins)
    gates, chained = read_patch(options.patch)
    overlays = {gate.target.partition(":")[2]: f"eco_old_{gate.name}"
                for gate in gates if gate.target.startswith("net:")}
    arrivals = read_arrivals(options.arrivals)
    if options.previous or options.slacks:
        timing_weights(gates, options.previous, options.slacks)
    groups, free = assign(netlist, gates, overlays, arrivals)
    flops = [gate for gate in gates if gate.function == "flop"]
    if sorted(gate.name for gate in flops) != sorted(chained):
        fail("every flop of the patch, and nothing else, must join a chain")
    hops, lengths = stitch(netlist, flops, options.domain)
    moves, new_nets, output_net = connections(netlist, gates, overlays, hops)

    report = []
    used = Counter(gate.kind for gate in gates)
    spares = Counter(kind for members in groups.values() for kind, _ in members)
    report.append(f"== spares used {len(gates)} of {sum(spares.values())}: "
                  + ", ".join(f"{kind} {used[kind]}/{spares[kind]}" for kind in sorted(spares)))
    report.append(f"== groups used {len({gate.group for gate in gates})} of {len(groups)}")
    touched = set(new_nets)
    for name, pin, net in moves:
        touched.add(net)
        before = netlist.design.pin_net(name, pin)
        if before is not None:
            touched.add(before)
    report.append(f"== connections {len(moves)}, new nets {len(new_nets)}, nets changed {len(touched)}")
    for hop in hops:
        report.append(f"== chain {hop['port']}: {hop['gate'].spare} (clock {arrivals[hop['gate'].spare]:.0f} ps) before "
                      f"{hop['next']} (position {hop['position']}, {hop['distance']:.1f} um), {hop['length']} flops")
    report.append("== chain lengths " + " ".join(f"{port}:{length + sum(1 for hop in hops if hop['port'] == port)}"
                                                 for port, length in sorted(lengths.items())))
    report.append("")
    report.append(f"{'gate':24} {'function':8} {'spare':22} {'as':6} {'x um':>7} {'y um':>7} {'wire um':>8} {'weight':>7}")
    for gate in gates:
        report.append(f"{gate.name:24} {gate.function:8} {gate.spare:22} {gate.kind:6} {gate.place[0]:7.1f} {gate.place[1]:7.1f}"
                      f" {gate.cost:8.1f} {gate.weight:7.1f}")
    if options.synth:
        differences, sinks = check(netlist, moves, new_nets, gates, options.synth, options)
        report.insert(3, f"== functional check: {len(differences)} of {sinks} sinks differ"
                      + (f", such as {', '.join(sink_label(key) for key in sorted(differences)[:4])}" if differences else ""))
    else:
        report.insert(3, "== functional check: not run (no synthesized netlist given)")
    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if line.startswith("==")))
    if options.synth and differences:
        fail("the patched netlist differs from the synthesized one")
    # Release pins whose timing the change may move: the moved D pins, the
    # loads of nets that the patch drives now, and the chain flops' SI pins.
    endpoints = []
    for name, pin, net in moves:
        if not SPARE.match(name) and (pin in ("D", "SI") or any(gate.target == f"pin:{name}/{pin}" for gate in gates)):
            endpoints.append(f"{name}/{pin}")
    for gate in gates:
        kind, _, name = gate.target.partition(":")
        if kind == "net":
            for owner, pin in netlist.design.loads.get(netlist.design.net(name), []):
                if owner != "port":
                    endpoints.append(f"{owner}/{pin}")
    write_tcl(options.tcl, moves, new_nets, sorted(set(endpoints)))


if __name__ == "__main__":
    main()
