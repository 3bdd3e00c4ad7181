#!/usr/bin/env python3

import argparse
import copy
import hashlib
import itertools
import random
import re
import sys
from collections import Counter

from netlist_graph import Design, Instance, parse_cached, read_liberty, read_verilog, top_module, word_expression

# A net is taken as a cut point only if both values occur often enough in the
# random patterns. Nets that are nearly constant (wide compares, say) would
# otherwise match one another by accident.
MIN_MINORITY = 32
CLOCK_TREE_PREFIXES = ("clkbuf_", "clkload", "clknet_")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of cells, macros and partitions")
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="input port held at a value")
    parser.add_argument("--ignore-output", action="append", default=["scan_out*"],
                        help="output port left out of the comparison")
    parser.add_argument("--words", type=int, default=24, help="rounds of random patterns")
    parser.add_argument("--width", type=int, default=8192, help="patterns in a round")
    parser.add_argument("--search-words", type=int, default=24,
                        help="rounds of patterns that try the rectification candidates, 0 to copy cones alone")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", help="patch to write")
    parser.add_argument("--report", help="report to write")
    parser.add_argument("--check-only", action="store_true",
                        help="compare the routed netlist with the synthesized one and write no patch")
    return parser.parse_args()


# SIMULATION MODEL

class Model:
    """A netlist compiled to Python, evaluated on words of parallel random patterns."""

    def __init__(self, design, hold):
        self.design = design
        self.slots = {}
        self.names = []
        self.sources = {}        # key: slot
        self.sinks = {}          # key: slot
        self.kinds = {}          # instance: register, gate or opaque
        self.undriven = []
        self.hold = {}
        module = design.module
        for port in module.ports:
            for bit in module.bits(port):
                if module.directions[port] == "input":
                    self.sources[("port", bit)] = self.slot(design.net(bit))
                    for name, value in hold.items():
                        if wildcard(name, bit):
                            self.hold[("port", bit)] = value
        lines = []
        for instance in module.instances:
            self.add_instance(instance, lines)
        self.order(lines)

    def slot(self, net):
        if net not in self.slots:
            self.slots[net] = len(self.names)
            self.names.append(net)
        return self.slots[net]

    def operand(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return "0"
        return f"v[{self.slot(self.design.net(bits[0]))}]"

    def pin_bits(self, instance, direction):
        design = self.design
        for pin, bits in instance.pins.items():
            if design.direction(instance.master, pin) != direction:
                continue
            for index, bit in enumerate(bits):
                bus = len(bits) > 1 or design.is_bus(instance.master, pin)
                yield (f"{pin}[{len(bits) - 1 - index}]" if bus else pin), design.net(bit)

    def add_instance(self, instance, lines):
        cell = self.design.cells.get(instance.master)
        outputs = list(self.pin_bits(instance, "output"))
        if cell is not None and cell.state:
            self.kinds[instance.name] = "register"
            variable, inverted, next_state = cell.state
            polarity = register_polarity(cell)
            state = self.slot(("state", instance.name))
            self.sources[("state", instance.name)] = state
            word = f"v[{state}]" if polarity else f"(mask ^ v[{state}])"
            words = {variable: word, inverted: f"(mask ^ {word})"}
            for pin, net in outputs:
                lines.append((self.slot(net), word_expression(cell.functions[pin], words.__getitem__), []))
            if instance.pins.get("D"):
                self.sinks[("D", instance.name)] = self.slot(self.design.pin_net(instance.name, "D"))
            return
        if cell is not None and not cell.sequential and outputs and all(pin in cell.functions for pin, _ in outputs):
            self.kinds[instance.name] = "gate"
            inputs = [self.slot(net) for _, net in self.pin_bits(instance, "input")]
            for pin, net in outputs:
                text = word_expression(cell.functions[pin], lambda name: self.operand(instance, name))
                lines.append((self.slot(net), text, inputs))
            return
        self.kinds[instance.name] = "opaque"
        for pin, net in outputs:
            self.sources[("out", instance.name, pin)] = self.slot(net)
        for pin, net in self.pin_bits(instance, "input"):
            self.sinks[("pin", instance.name, pin)] = self.slot(net)

    def order(self, lines):
        driven = {slot for slot, _, _ in lines} | set(self.sources.values())
        module = self.design.module
        for port in module.ports:
            if module.directions[port] == "output":
                for bit in module.bits(port):
                    self.sinks[("port", bit)] = self.slot(self.design.net(bit))
        constants = {}
        for net, slot in self.slots.items():
            if isinstance(net, str) and net.startswith("1'b"):
                constants[slot] = "mask" if net == "1'b1" else "0"
        # Topological order over the gates' input slots
        by_lines = {slot for slot, _, _ in lines}
        users = {}
        missing = Counter()
        for position, (slot, _, inputs) in enumerate(lines):
            for source in set(inputs):
                if source in by_lines:
                    users.setdefault(source, []).append(position)
                    missing[position] += 1
        ready = [position for position in range(len(lines)) if missing[position] == 0]
        ordered = []
        while ready:
            position = ready.pop()
            ordered.append(position)
            for user in users.get(lines[position][0], []):
                missing[user] -= 1
                if missing[user] == 0:
                    ready.append(user)
        if len(ordered) != len(lines):
            stuck = [self.names[lines[position][0]] for position in range(len(lines)) if missing[position] > 0]
            raise ValueError(f"combinational loop through {len(stuck)} nets such as {stuck[:3]}")
        self.undriven = [self.names[slot] for slot in range(len(self.names))
                         if slot not in driven and slot not in constants]
        self.lines = [lines[position] for position in ordered]
        self.driver_line = {slot: index for index, (slot, _, _) in enumerate(self.lines)}
        self.readers = {}
        for index, (_, _, inputs) in enumerate(self.lines):
            for source in set(inputs):
                self.readers.setdefault(source, []).append(index)
        self.sinks_at = {}
        for key, slot in self.sinks.items():
            self.sinks_at.setdefault(slot, []).append(key)
        body = [f"    v[{slot}] = {value}" for slot, value in constants.items()]
        body += [f"    v[{slot}] = {value}" for slot, value, _ in self.lines]
        self.evaluate = compile_lines(body, self.design.module.name)

    def forward(self, slot, limit):
        """Lines in the combinational fan-out of a slot, in order, or None past the limit."""
        found = set()
        pending = [slot]
        while pending:
            for index in self.readers.get(pending.pop(), []):
                if index not in found:
                    found.add(index)
                    if len(found) > limit:
                        return None
                    pending.append(self.lines[index][0])
        return sorted(found)

    def backward(self, slots, depth, limit):
        """Slots in the combinational fan-in of some slots, nearest first."""
        found = list(dict.fromkeys(slots))
        seen = set(found)
        frontier = list(found)
        for _ in range(depth):
            following = []
            for slot in frontier:
                index = self.driver_line.get(slot)
                if index is None:
                    continue
                for source in self.lines[index][2]:
                    if source not in seen and len(found) < limit:
                        seen.add(source)
                        found.append(source)
                        following.append(source)
            frontier = following
        return found

    def run(self, seed, width, bias=0):
        mask = (1 << width) - 1
        values = [0] * len(self.names)
        for key, slot in self.sources.items():
            if key in self.hold:
                values[slot] = mask if self.hold[key] else 0
                continue
            generator = random.Random(f"{seed}/{key}")
            word = generator.getrandbits(width)
            # Rounds with ones at a quarter or three quarters of the bits reach
            # byte values such as 0x09 more often than even odds do.
            if bias == 1:
                word &= generator.getrandbits(width)
            elif bias == 2:
                word |= generator.getrandbits(width)
            values[slot] = word
        self.evaluate(values, mask)
        return values


def compile_lines(body, name):
    code = "def evaluate(v, mask):\n" + "\n".join(body or ["    pass"]) + "\n"
    namespace = {}
    exec(compile(code, name, "exec"), namespace)
    return namespace["evaluate"]


def register_polarity(cell):
    """True if the state variable takes D in functional mode, False if it takes D inverted."""
    variable, _, next_state = cell.state
    function = parse_cached(next_state)
    results = set()
    for data, scan_in in itertools.product([False, True], repeat=2):
        results.add(bool(function({"D": data, "SE": False, "SI": scan_in})) == data)
    if len(results) != 1:
        raise ValueError(f"{cell.name}: next state {next_state!r} is not D in functional mode")
    return results.pop()


# SIGNATURES

class Signatures:
    """Digest, polarity and balance of every net over all rounds."""

    def __init__(self, model):
        self.digests = [hashlib.blake2b(digest_size=16) for _ in model.names]
        self.inverted = None
        self.ones = [0] * len(model.names)
        self.total = 0

    def add(self, values, width):
        mask = (1 << width) - 1
        if self.inverted is None:
            self.inverted = [bool(word & 1) for word in values]
        size = (width + 7) // 8
        for slot, word in enumerate(values):
            if self.inverted[slot]:
                word ^= mask
            self.digests[slot].update(word.to_bytes(size, "little"))
            self.ones[slot] += word.bit_count()
        self.total += width

    def key(self, slot):
        return self.digests[slot].digest()

    def balanced(self, slot):
        return min(self.ones[slot], self.total - self.ones[slot]) >= MIN_MINORITY


def compare(old, new, options, seed, signed=True):
    """Sinks whose words differ, with the count of differing patterns, and the nets' signatures."""
    keys_old = {key for key in old.sinks if not ignored(key, options)}
    keys_new = {key for key in new.sinks if not ignored(key, options)}
    for label, keys in (("routed", keys_old - keys_new), ("synthesized", keys_new - keys_old)):
        if keys:
            raise ValueError(f"{len(keys)} sinks only in the {label} netlist, such as {sorted(keys)[:4]}")
    sources_old = set(old.sources)
    sources_new = set(new.sources)
    for label, keys in (("routed", sources_old - sources_new), ("synthesized", sources_new - sources_old)):
        if keys:
            raise ValueError(f"{len(keys)} registers or free outputs only in the {label} netlist, such as {sorted(keys)[:4]}")
    differences = Counter()
    signatures = (Signatures(old), Signatures(new)) if signed else None
    for round_ in range(options.words):
        values_old = old.run(f"{seed}/{round_}", options.width, round_ % 3)
        values_new = new.run(f"{seed}/{round_}", options.width, round_ % 3)
        for key in keys_old:
            word = values_old[old.sinks[key]] ^ values_new[new.sinks[key]]
            if word:
                differences[key] += word.bit_count()
        if signed:
            signatures[0].add(values_old, options.width)
            signatures[1].add(values_new, options.width)
    return differences, signatures


def ignored(key, options):
    if key[0] != "port":
        return False
    return any(wildcard(pattern, key[1]) for pattern in options.ignore_output)


def wildcard(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def sink_label(key):
    if key[0] == "D":
        return f"{key[1]}/D"
    if key[0] == "pin":
        return f"{key[1]}/{key[2]}"
    return f"port {key[1]}"


# PATCH

class Patch:
    def __init__(self, old, new, signatures, inverter):
        self.old = old
        self.new = new
        self.old_signatures, self.new_signatures = signatures
        self.inverter = inverter
        self.added = []          # Instance objects with routed net names
        self.new_nets = []
        self.moves = []          # (instance, pin, old net, new net)
        self.cuts = {}           # synthesized net: (routed net, inverted)
        self.copies = {}         # synthesized instance: added Instance
        self.resolved = {}
        self.inverters = {}
        self.excluded = set()    # routed slots whose function the patch changes
        self.notes = []
        self.index = {}
        for slot, name in enumerate(old.names):
            if isinstance(name, str) and self.old_signatures.balanced(slot):
                self.index.setdefault(self.old_signatures.key(slot), []).append(slot)

    # Routed candidates for a synthesized net
    def match(self, net):
        slot = self.new.slots[net]
        if not self.new_signatures.balanced(slot):
            return None
        candidates = [candidate for candidate in self.index.get(self.new_signatures.key(slot), [])
                      if candidate not in self.excluded]
        if not candidates:
            return None
        best = min(candidates, key=lambda candidate: (self.rank(self.old.names[candidate]), self.old.names[candidate]))
        inverted = self.old_signatures.inverted[best] != self.new_signatures.inverted[slot]
        return self.old.names[best], inverted

    def rank(self, net):
        """Driver preference: logic and registers, then port buffers, then repair buffers, then the port."""
        design = self.old.design
        drivers = design.drivers.get(net, [])
        if not drivers:
            return 4
        owner, pin = drivers[0]
        if owner == "port":
            return 3
        if self.old.kinds.get(owner) != "gate":
            return 0
        instance = design.instances[owner]
        if not is_buffer(design, instance):
            return 0
        if owner.startswith(CLOCK_TREE_PREFIXES):
            return 4
        source = design.pin_net(owner, buffer_input(design, instance))
        return 1 if any(driver == "port" for driver, _ in design.drivers.get(source, [])) else 2

    def cost(self, net, memo):
        """Cells needed to rebuild a synthesized net in the routed netlist."""
        if net in memo:
            return memo[net]
        memo[net] = float("inf")
        found = self.match(net)
        if found and not found[1]:
            memo[net] = 0
            return 0
        best = 1 if found else float("inf")
        driver = self.gate_driver(net)
        if driver:
            instance, _ = driver
            inputs = {self.new.design.pin_net(instance.name, pin) for pin in input_pins(self.new.design, instance)}
            best = min(best, 1 + sum(self.cost(source, memo) for source in inputs))
        memo[net] = best
        return best

    # Logic levels, a unit delay a gate. The point's own net already lies on a
    # timed path of the release, so the candidate that adds the fewest levels
    # behind it is taken first: a copied cone that rebuilds a late function
    # cost a partition lane 55 ps, where one gate behind the late net and an
    # early new term would have cost about 20.
    def old_levels(self, slot):
        if not hasattr(self, "routed_levels"):
            self.routed_levels = {}
            for out, _, inputs in self.old.lines:
                self.routed_levels[out] = 1 + max((self.routed_levels.get(source, 0) for source in inputs), default=0)
        return self.routed_levels.get(slot, 0)

    def new_levels(self, net, memo):
        key = ("levels", net)
        if key in memo:
            return memo[key]
        memo[key] = 0
        found = self.match(net)
        if found and not found[1]:
            memo[key] = self.old_levels(self.old.slots[found[0]])
            return memo[key]
        driver = self.gate_driver(net)
        if driver is None or (found and self.cost(net, memo) == 1):
            memo[key] = self.old_levels(self.old.slots[found[0]]) + 1 if found else 0
            return memo[key]
        instance, _ = driver
        inputs = {self.new.design.pin_net(instance.name, pin) for pin in input_pins(self.new.design, instance)}
        memo[key] = 1 + max((self.new_levels(source, memo) for source in inputs), default=0)
        return memo[key]

    def levels(self, point, candidate, memo):
        if candidate.side == "old":
            term = self.old_levels(candidate.slot)
        else:
            term = self.new_levels(self.new.names[candidate.slot], memo)
        if candidate.form in ("not", "and_not", "or_not"):
            term += 1
        if candidate.form in ("plain", "not"):
            return term
        return 1 + max(term, self.old_levels(point.slot))

    def gate_driver(self, net):
        drivers = self.new.design.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "port":
            return None
        owner, pin = drivers[0]
        if self.new.kinds.get(owner) != "gate":
            return None
        return self.new.design.instances[owner], pin

    def resolve(self, net, memo):
        """Routed net that carries a synthesized net, adding cells where none does."""
        if net in self.resolved:
            return self.resolved[net]
        found = self.match(net)
        if found and not found[1]:
            self.cuts[net] = found
            self.resolved[net] = found[0]
            return found[0]
        driver = self.gate_driver(net)
        copy_cost = float("inf")
        if driver:
            instance, _ = driver
            inputs = {self.new.design.pin_net(instance.name, pin) for pin in input_pins(self.new.design, instance)}
            copy_cost = 1 + sum(self.cost(source, memo) for source in inputs)
        if found and 1 < copy_cost:
            self.cuts[net] = found
            self.resolved[net] = self.invert(found[0])
            return self.resolved[net]
        if not driver:
            raise ValueError(f"synthesized net {net} matches no routed net and has no gate to copy")
        instance, pin = driver
        added = self.copies.get(instance.name)
        if added is None:
            added = self.add_cell(instance.master, {})
            self.copies[instance.name] = added
            for input_pin in input_pins(self.new.design, instance):
                source = self.new.design.pin_net(instance.name, input_pin)
                added.pins[input_pin] = [self.resolve(source, memo)]
        output = self.new_net()
        added.pins[pin] = [output]
        self.resolved[net] = output
        return output

    def invert(self, routed):
        if routed not in self.inverters:
            output = self.new_net()
            self.add_cell(self.inverter, {"A": [routed], "Y": [output]})
            self.inverters[routed] = output
        return self.inverters[routed]

    def add_cell(self, master, pins):
        added = Instance(f"eco_cell_{len(self.added) + 1}", master, pins)
        self.added.append(added)
        return added

    def new_net(self):
        name = f"eco_net_{len(self.new_nets) + 1}"
        self.new_nets.append(name)
        return name

    def build(self, changed, rectifications):
        for point in rectifications:
            self.excluded |= point.changed_slots
        memo = {}
        for point in rectifications:
            target = point.realize(self, memo)
            self.notes.append(f"{point.name} := {point.best.label} ({point.best.cost} cells)")
            # Scan and clock pins of registers stay on the old net, so that the
            # chains shift as before.
            for owner, pin in self.old.design.loads[point.name]:
                if self.old.kinds.get(owner) != "register" or pin == "D":
                    self.moves.append((owner, pin, point.name, target))
            changed = changed - point.covered
        for key in sorted(changed):
            if key[0] == "port":
                raise ValueError(f"changed output port {key[1]}: moving a port's net is not supported")
            instance, pin = (key[1], "D") if key[0] == "D" else (key[1], key[2])
            target = self.resolve(self.new.design.net(self.new.design.pin_net(instance, pin)), memo)
            self.moves.append((instance, pin, self.old.design.pin_net(instance, pin), target))


# RECTIFICATION
# A single routed net whose every load can take a new function, existing or
# built from a few cells, may fix the changed sinks of a lane at once. Each
# candidate net is tried at 0 and 1 over its fan-out to find where its value
# is seen at a sink, and which value each pattern then needs.
RECTIFY_DEPTH = 10
RECTIFY_NETS = 300
FORWARD_LIMIT = 1500
RECTIFY_AND = "AND2x2_ASAP7_75t_R"
RECTIFY_OR = "OR2x2_ASAP7_75t_R"
FORMS = ("plain", "not", "and", "or", "and_not", "or_not")
FORM_CELLS = {"plain": 0, "not": 1, "and": 1, "or": 1, "and_not": 2, "or_not": 2}
FORM_TEXT = {"plain": "{n}", "not": "!{n}", "and": "{x} & {n}", "or": "{x} | {n}",
             "and_not": "{x} & !{n}", "or_not": "{x} | !{n}"}


class Candidate:
    def __init__(self, side, slot, form, cost, label):
        self.side = side         # "old" or "new"
        self.slot = slot
        self.form = form
        self.cost = cost
        self.label = label

    def word(self, x_word, old_values, new_values, mask):
        word = (old_values if self.side == "old" else new_values)[self.slot]
        if self.form in ("not", "and_not", "or_not"):
            word ^= mask
        if self.form.startswith("and"):
            word &= x_word
        elif self.form.startswith("or"):
            word |= x_word
        return word


class Point:
    def __init__(self, old, slot, lines, sinks, covered):
        self.old = old
        self.slot = slot
        self.name = old.names[slot]
        self.sinks = sinks
        self.covered = covered
        self.changed_slots = {old.lines[index][0] for index in lines}
        body = [f"    v[{old.lines[index][0]}] = {old.lines[index][1]}" for index in lines]
        self.evaluate = compile_lines(body, self.name)
        self.candidates = []
        self.best = None

    def realize(self, patch, memo):
        best = self.best
        if best.side == "old":
            net = self.old.names[best.slot]
        else:
            net = patch.resolve(patch.new.names[best.slot], memo)
        if best.form in ("not", "and_not", "or_not"):
            net = patch.invert(net)
        if best.form in ("plain", "not"):
            return net
        output = patch.new_net()
        master = RECTIFY_AND if best.form.startswith("and") else RECTIFY_OR
        patch.add_cell(master, {"A": [self.name], "B": [net], "Y": [output]})
        return output


def rectification_points(old, new, patch, changed, options):
    """Routed nets near the changed sinks, with the candidates that may replace them."""
    old_nets = old.backward([old.sinks[key] for key in sorted(changed)], RECTIFY_DEPTH, RECTIFY_NETS)
    new_nets = new.backward([new.sinks[key] for key in sorted(changed)], RECTIFY_DEPTH, RECTIFY_NETS)
    points = []
    for slot in old_nets:
        name = old.names[slot]
        if not isinstance(name, str) or name.startswith("1'b"):
            continue
        if any(owner == "port" for owner, _ in old.design.loads.get(name, [])):
            continue
        lines = old.forward(slot, FORWARD_LIMIT)
        if lines is None:
            continue
        reached = {slot} | {old.lines[index][0] for index in lines}
        sinks = [key for net in reached for key in old.sinks_at.get(net, []) if not ignored(key, options)]
        covered = set(sinks) & set(changed)
        if not covered:
            continue
        point = Point(old, slot, lines, sinks, covered)
        patch.excluded = point.changed_slots
        memo = {}
        for other in old_nets:
            if other in reached or not isinstance(old.names[other], str):
                continue
            for form in FORMS:
                text = FORM_TEXT[form].format(x=name, n=old.names[other])
                point.candidates.append(Candidate("old", other, form, FORM_CELLS[form], text))
        for other in new_nets:
            if not isinstance(new.names[other], str):
                continue
            cost = patch.cost(new.names[other], memo)
            if cost == float("inf"):
                continue
            for form in FORMS:
                text = FORM_TEXT[form].format(x=name, n="new " + new.names[other])
                point.candidates.append(Candidate("new", other, form, cost + FORM_CELLS[form], text))
        points.append(point)
    patch.excluded = set()
    return points


def search(old, new, points, options):
    """Keep the candidates that give every sink of a point its new value."""
    for round_ in range(options.search_words):
        mask = (1 << options.width) - 1
        seed = f"search/{options.seed}/{round_}"
        old_values = old.run(seed, options.width, round_ % 3)
        new_values = new.run(seed, options.width, round_ % 3)
        for point in points:
            if not point.candidates:
                continue
            low = list(old_values)
            low[point.slot] = 0
            point.evaluate(low, mask)
            high = list(old_values)
            high[point.slot] = mask
            point.evaluate(high, mask)
            need_low = need_high = broken = 0
            for key in point.sinks:
                target = new_values[new.sinks[key]]
                low_ok = mask ^ (low[old.sinks[key]] ^ target)
                high_ok = mask ^ (high[old.sinks[key]] ^ target)
                broken |= mask ^ (low_ok | high_ok)
                need_low |= low_ok & ~high_ok
                need_high |= high_ok & ~low_ok
            if broken:
                point.candidates = []
                continue
            x_word = old_values[point.slot]
            point.candidates = [candidate for candidate in point.candidates
                                if not candidate.word(x_word, old_values, new_values, mask) & need_low
                                and not (mask ^ candidate.word(x_word, old_values, new_values, mask)) & need_high]


def choose(points, patch, new, changed):
    """Cheapest points first, each on sinks and nets of its own, where they beat the cone copy."""
    memo = {}
    for point in points:
        if point.candidates:
            point.best = min(point.candidates,
                             key=lambda candidate: (patch.levels(point, candidate, memo), candidate.cost, candidate.label))
    ranked = sorted((point for point in points if point.best),
                    key=lambda point: (point.best.cost / len(point.covered), -len(point.covered), point.name))
    chosen = []
    taken_sinks = set()
    taken_slots = set()
    for point in ranked:
        if point.covered & taken_sinks or set(point.sinks) & taken_sinks:
            continue
        if (point.changed_slots | {point.slot}) & taken_slots:
            continue
        copy_cost = sum(patch.cost(new.design.net(new.names[new.sinks[key]]), memo) for key in point.covered)
        if point.best.cost >= copy_cost:
            continue
        chosen.append(point)
        taken_sinks |= set(point.sinks)
        taken_slots |= point.changed_slots | {point.slot}
    return chosen


def input_pins(design, instance):
    return [pin for pin, bits in instance.pins.items() if bits and design.direction(instance.master, pin) == "input"]


def is_buffer(design, instance):
    cell = design.cell(instance.name)
    pins = input_pins(design, instance)
    return len(pins) == 1 and len(cell.functions) == 1 and next(iter(cell.functions.values())).strip() == pins[0]


def buffer_input(design, instance):
    return input_pins(design, instance)[0]


# EDITS ON THE ROUTED NETLIST

def apply(module, patch):
    """Routed module with the patch applied, and the instances that the sweep removes."""
    patched = copy.deepcopy(module)
    by_name = {instance.name: instance for instance in patched.instances}
    for instance, pin_bit, _, target in patch.moves:
        pin, _, index = pin_bit.partition("[")
        bits = by_name[instance].pins[pin]
        position = len(bits) - 1 - int(index.rstrip("]")) if index else 0
        bits[position] = target
    patched.instances += copy.deepcopy(patch.added)
    removed = sweep(patched, patch)
    patched.instances = [instance for instance in patched.instances if instance.name not in removed]
    return patched, removed


def sweep(module, patch):
    """Gates left driving nothing, found again after each removal."""
    design = Design(module, patch.old.design.cells, patch.old.design.modules)
    port_nets = {design.net(bit) for port in module.ports for bit in module.bits(port)}
    loads = {net: len(users) for net, users in design.loads.items()}
    removed = []
    added = {instance.name for instance in patch.added}
    # Start from the drivers of the nets that lost a sink, so that logic left
    # unloaded by the release itself stays as it is.
    candidates = sorted({owner for _, _, net, _ in patch.moves
                         for owner, _ in design.drivers.get(net, []) if owner != "port"})
    while candidates:
        next_round = set()
        for name in candidates:
            if name in added or name in removed:
                continue
            instance = design.instances[name]
            if not removable(design, instance, port_nets, patch):
                continue
            outputs = [design.net(bits[0]) for pin, bits in instance.pins.items()
                       if bits and design.direction(instance.master, pin) == "output"]
            if any(loads.get(net, 0) for net in outputs):
                continue
            removed.append(name)
            for pin in input_pins(design, instance):
                net = design.pin_net(name, pin)
                loads[net] -= 1
                if loads[net] == 0:
                    next_round.update(owner for owner, _ in design.drivers.get(net, []) if owner != "port")
        candidates = sorted(next_round)
    return removed


def removable(design, instance, port_nets, patch):
    """Only logic gates and repair buffers go: never a register, macro, tie, clock-tree cell or port buffer."""
    if patch.old.kinds.get(instance.name) != "gate" or instance.name.startswith(CLOCK_TREE_PREFIXES):
        return False
    if not input_pins(design, instance):
        return False
    nets = [design.net(bits[0]) for bits in instance.pins.values() if bits]
    return not any(net in port_nets for net in nets)


def dead_nets(module, patched, patch, removed):
    """Routed nets that lose every pin."""
    before = Design(module, patch.old.design.cells, patch.old.design.modules)
    after = Design(patched, patch.old.design.cells, patch.old.design.modules)
    port_nets = {after.net(bit) for port in patched.ports for bit in patched.bits(port)}
    touched = set()
    for name in removed:
        instance = before.instances[name]
        touched.update(before.net(bits[0]) for bits in instance.pins.values() if bits)
    touched.update(old_net for _, _, old_net, _ in patch.moves)
    dead = sorted(net for net in touched
                  if net not in port_nets and not net.startswith("1'b")
                  and not after.drivers.get(net) and not after.loads.get(net))
    return dead, touched


# TCL

def odb_name(module, name):
    """Name as the database holds it: brackets of an escaped name carry a backslash, a bus bit's do not."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match and match.group(1) in module.ranges:
        return odb_name(module, match.group(1)) + f"[{match.group(2)}]"
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, module, patch, removed, dead, nets):
    lines = [
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "",
        "proc eco_find {kind name} {",
        "  set object [$::block find$kind $name]",
        "  if {$object eq \"NULL\" || $object eq \"\"} {",
        "    error \"ECO patch: no $kind $name\"",
        "  }",
        "  return $object",
        "}",
        "",
        "proc eco_connect {instance pin net} {",
        "  set iterm [[eco_find Inst $instance] findITerm $pin]",
        "  if {$iterm eq \"NULL\" || $iterm eq \"\"} {",
        "    error \"ECO patch: no pin $instance/$pin\"",
        "  }",
        "  $iterm disconnect",
        "  $iterm connect [eco_find Net $net]",
        "}",
        "",
        "# NEW NETS",
    ]
    lines += [f"odb::dbNet_create $block {name}" for name in patch.new_nets]
    lines += ["", "# NEW CELLS"]
    for instance in patch.added:
        lines.append(f"odb::dbInst_create $block [$db findMaster {instance.master}] {instance.name}")
        for pin, bits in instance.pins.items():
            lines.append(f"eco_connect {instance.name} {pin} {tcl_word(odb_name(module, bits[0]))}")
    lines += ["", "# MOVED LOADS"]
    for instance, pin, _, target in patch.moves:
        lines.append(f"eco_connect {tcl_word(odb_name(module, instance))} {tcl_word(pin)} {tcl_word(odb_name(module, target))}")
    lines += ["", "# DEAD LOGIC"]
    lines += [f"odb::dbInst_destroy [eco_find Inst {tcl_word(odb_name(module, name))}]" for name in removed]
    lines += [f"odb::dbNet_destroy [eco_find Net {tcl_word(odb_name(module, name))}]" for name in dead]
    lines += ["", "# LISTS FOR THE LAYOUT"]
    lines.append("set eco_added [list " + " ".join(instance.name for instance in patch.added) + "]")
    lines.append("set eco_removed [list " + " ".join(tcl_word(odb_name(module, name)) for name in removed) + "]")
    lines.append("set eco_nets [list " + " ".join(tcl_word(odb_name(module, name)) for name in nets) + "]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# MAIN

def load(path):
    modules = read_verilog([path])
    module = top_module(modules)
    module.instances = [instance for instance in module.instances if any(instance.pins.values())]
    return module, modules


def main():
    options = arguments()
    hold = {}
    for item in options.hold:
        name, _, value = item.partition("=")
        hold[name] = value.strip() not in ("0", "")
    cells = read_liberty(options.lib)
    routed, routed_modules = load(options.routed)
    synth, synth_modules = load(options.synth)
    old = Model(Design(routed, cells, routed_modules), hold)
    new = Model(Design(synth, cells, synth_modules), hold)
    out = []

    # Changed sinks
    differences, signatures = compare(old, new, options, options.seed, signed=not options.check_only)
    patterns = options.words * options.width
    print(f"sinks compared: {len(old.sinks)} over {patterns} patterns, changed: {len(differences)}")
    out.append(f"sinks compared: {len(old.sinks)} over {patterns} patterns (seed {options.seed})")
    for label, model in (("routed", old), ("synthesized", new)):
        if model.undriven:
            out.append(f"undriven nets of the {label} netlist, read as 0: {len(model.undriven)}, such as {model.undriven[0]}")
    out.append(f"changed sinks: {len(differences)}")
    for key in sorted(differences):
        line = f"  {sink_label(key)}  differs in {differences[key]} patterns"
        print(line)
        out.append(line)
    if options.check_only:
        write_report(options.report, out)
        if differences:
            print("FAIL the netlist differs from the synthesized one")
            return 1
        return 0

    # Rectification points, cones and sweep
    inverters = Counter(instance.master for instance in synth.instances if instance.master.startswith("INV"))
    inverter = inverters.most_common(1)[0][0] if inverters else "INVx1_ASAP7_75t_R"
    changed = set(differences)
    for rectify in ([True, False] if options.search_words else [False]):
        patch = Patch(old, new, signatures, inverter)
        chosen = []
        if rectify:
            points = rectification_points(old, new, patch, changed, options)
            search(old, new, points, options)
            chosen = choose(points, patch, new, changed)
        patch.build(changed, chosen)
        patched, removed = apply(routed, patch)
        check = Model(Design(patched, cells, routed_modules), hold)
        remaining, _ = compare(check, new, options, options.seed + 1, signed=False)
        if not remaining or not chosen:
            break
        out.append(f"with {len(chosen)} rectified nets {len(remaining)} sinks differ, so the cones are copied alone:")
        out += [f"  {sink_label(key)}  differs in {count} patterns" for key, count in sorted(remaining.items())]
        print("\n".join(out[-1 - len(remaining):]))
    dead, touched = dead_nets(routed, patched, patch, removed)
    reached = {bits[0] for instance in patch.added for bits in instance.pins.values() if bits}
    reached |= {target for _, _, _, target in patch.moves}
    nets = sorted((set(patch.new_nets) | reached | touched) - set(dead))

    out.append("")
    out.append(f"rectified nets: {len(patch.notes)}")
    out += [f"  {note}" for note in patch.notes]
    out.append("")
    out.append(f"cut points: {len(patch.cuts)}")
    for net, (routed_net, inverted) in sorted(patch.cuts.items()):
        out.append(f"  {net} = {'!' if inverted else ''}{routed_net}")
    out.append("")
    masters = Counter(instance.master for instance in patch.added)
    out.append(f"cells added: {len(patch.added)}")
    out += [f"  {master} {count}" for master, count in sorted(masters.items())]
    out.append(f"cells removed: {len(removed)}")
    out += [f"  {name} ({patch.old.design.instances[name].master})" for name in removed]
    out.append(f"nets added: {len(patch.new_nets)}, removed: {len(dead)}, touched in all: {len(nets)}")
    out += [f"  removed {name}" for name in dead]
    out += [f"  touched {name}" for name in nets]
    out.append("")
    out.append("moved loads:")
    out += [f"  {instance}/{pin}: {before} -> {after}" for instance, pin, before, after in patch.moves]
    print(f"cells added {len(patch.added)}, removed {len(removed)}; nets added {len(patch.new_nets)}, removed {len(dead)}")

    # Check of the patched netlist with fresh patterns
    differences = remaining
    out.append("")
    out.append(f"check of the patched netlist, seed {options.seed + 1}: "
               f"{len(differences)} of {len(check.sinks)} sinks differ")
    out += [f"  {sink_label(key)}  differs in {count} patterns" for key, count in sorted(differences.items())]
    print(out[-1 - len(differences)])
    write_report(options.report, out)
    if differences:
        print("FAIL the patched netlist differs from the synthesized one")
        return 1
    if options.tcl:
        write_tcl(options.tcl, routed, patch, removed, dead, nets)
    return 0


def write_report(path, lines):
    if path:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, KeyError) as error:
        print(f"FAIL {error}")
        sys.exit(2)
