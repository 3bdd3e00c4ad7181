#!/usr/bin/env python3

import argparse
import itertools
import re
import sys

from netlist_graph import Design, parse_cached, read_liberty, read_verilog, top_module

# An enable's cone is proved by truth table over its leaves. The layout puts port
# buffers and repair buffers on scan_mode and pc_sw_iso, up to about 20 gates.
CONE_LIMIT = 48
LEAF_LIMIT = 10


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="top netlist, then any that define the partition")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of the cells and macros")
    parser.add_argument("--top", default=None)
    parser.add_argument("--partition", default="u_switched", help="instance of the switched partition")
    parser.add_argument("--clamp", default=r"^u_clamp_\w+[./]g_bit\[\d+\][./]u_and$", help="instance names of the clamp gates")
    parser.add_argument("--isolation-unit", default="u_power", help="instance that holds the isolation registers")
    parser.add_argument("--iso-pin", default="pc_sw_iso")
    parser.add_argument("--test-pin", default="scan_mode")
    parser.add_argument("--scan-port", default="scan_out", help="top scan output bus")
    parser.add_argument("--switched-chains", type=int, default=3,
                        help="partition chains, on the top's highest scan outputs in order")
    parser.add_argument("--report", default=None)
    return parser.parse_args()


class Checker:
    def __init__(self, design, options):
        self.design = design
        self.options = options
        self.clamp_pattern = re.compile(options.clamp)
        self.faults = []
        self.notes = []

    def fault(self, text):
        self.faults.append(text)

    # CONES
    def driver(self, net):
        drivers = self.design.drivers.get(net, [])
        if net.startswith("1'b"):
            return ("constant", net)
        if len(drivers) != 1:
            return ("undriven" if not drivers else "multiple", net)
        owner, pin = drivers[0]
        if owner == "port":
            return ("port", pin)
        if owner == self.options.partition:
            return ("partition", pin)
        cell = self.design.cell(owner)
        if cell is None or cell.sequential or pin not in cell.functions:
            return ("register" if cell is not None and cell.state else "opaque", owner, pin)
        return ("gate", owner, pin)

    def cone(self, net):
        """Gates of the combinational cone ending on a net, and the leaves it starts from."""
        gates = {}
        leaves = {}
        pending = [net]
        while pending:
            current = pending.pop()
            if current in gates or current in leaves:
                continue
            source = self.driver(current)
            if source[0] != "gate":
                leaves[current] = source
                continue
            if len(gates) >= CONE_LIMIT:
                return None, None
            gates[current] = source
            instance = self.design.instances[source[1]]
            for pin, bits in instance.pins.items():
                if self.design.direction(instance.master, pin) == "input" and bits:
                    pending.append(self.design.net(bits[0]))
        return gates, leaves

    def evaluate(self, net, gates, values, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        _, owner, pin = gates[net]
        instance = self.design.instances[owner]
        inputs = {name: self.evaluate(self.design.net(bits[0]), gates, values, memo)
                  for name, bits in instance.pins.items()
                  if bits and self.design.direction(instance.master, name) == "input"}
        memo[net] = bool(parse_cached(self.design.cell(owner).functions[pin])(inputs))
        return memo[net]

    # PARTITION OUTPUTS
    def is_clamp(self, instance_name):
        if not self.clamp_pattern.search(instance_name):
            return False
        cell = self.design.cell(instance_name)
        if cell is None or cell.sequential or len(cell.functions) != 1:
            return False
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        if len(inputs) != 2:
            return False
        function = parse_cached(next(iter(cell.functions.values())))
        return all(function(dict(zip(inputs, values))) == (values[0] and values[1])
                   for values in itertools.product([False, True], repeat=2))

    def check_outputs(self):
        partition = self.design.instances.get(self.options.partition)
        if partition is None:
            self.fault(f"no instance {self.options.partition} in {self.design.module.name}")
            return {}
        outputs = [pin for pin in partition.pins if self.design.direction(partition.master, pin) == "output"]
        bits = 0
        unconnected = 0
        clamp_inputs = {}
        for pin in outputs:
            width = len(partition.pins[pin])
            for index in range(width):
                pin_bit = pin if width == 1 and not self.design.is_bus(partition.master, pin) else f"{pin}[{width - 1 - index}]"
                bits += 1
                net = self.design.net(partition.pins[pin][index])
                if net.startswith("1'b"):
                    self.fault(f"{self.options.partition}/{pin_bit} is tied to {net}")
                    continue
                drivers = self.design.drivers.get(net, [])
                loads = self.design.loads.get(net, [])
                if drivers != [(self.options.partition, pin_bit)]:
                    self.fault(f"{self.options.partition}/{pin_bit} shares net {net} with drivers {drivers}")
                if not loads:
                    unconnected += 1
                for owner, load_pin in loads:
                    if owner == "port":
                        self.fault(f"{self.options.partition}/{pin_bit} reaches port {load_pin} unclamped (net {net})")
                    elif not self.is_clamp(owner):
                        master = self.design.instances[owner].master
                        self.fault(f"{self.options.partition}/{pin_bit} reaches {owner}/{load_pin} ({master}) unclamped (net {net})")
                    else:
                        clamp_inputs.setdefault(owner, []).append(load_pin)
        self.notes.append(f"partition outputs: {bits} bits on {len(outputs)} pins, {unconnected} without a load")
        if bits == 0:
            self.fault(f"{self.options.partition} has no output pin")
        return clamp_inputs

    # CLAMP ENABLES
    def check_enables(self, clamp_inputs):
        clamps = [name for name in self.design.instances if self.is_clamp(name)]
        if not clamps:
            self.fault(f"no clamp gate matches {self.options.clamp}")
        enables = {}
        for name in clamps:
            instance = self.design.instances[name]
            inputs = [pin for pin in instance.pins if self.design.direction(instance.master, pin) == "input"]
            data = clamp_inputs.get(name, [])
            if len(data) != 1:
                self.fault(f"clamp {name} has {len(data)} inputs from the partition")
                continue
            enable_pin = next(pin for pin in inputs if pin != data[0])
            enables.setdefault(self.design.pin_net(name, enable_pin), []).append(name)
        registers = set()
        for net, users in sorted(enables.items()):
            register = self.check_enable(net, users)
            if register:
                registers.add(register)
        self.notes.append(f"clamp gates: {len(clamps)}, enable nets: {len(enables)}, isolation registers: {len(registers)}")
        return registers

    def check_enable(self, net, users):
        label = f"enable {net} of {len(users)} clamps such as {users[0]}"
        gates, leaves = self.cone(net)
        if gates is None:
            self.fault(f"{label}: more than {CONE_LIMIT} gates behind it")
            return None
        registers = [source for source in leaves.values() if source[0] == "register"]
        ports = {source[1]: leaf for leaf, source in leaves.items() if source[0] == "port"}
        others = [source for source in leaves.values() if source[0] not in ("register", "port")]
        others += [("port", name) for name in ports if name not in (self.options.iso_pin, self.options.test_pin)]
        prefix = self.options.isolation_unit
        if len(registers) != 1 or not re.match(re.escape(prefix) + r"[./]", registers[0][1]):
            self.fault(f"{label}: comes from registers {[source[1] for source in registers]}, not one register of {prefix}")
            return None
        if others:
            self.fault(f"{label}: also depends on {others}")
            return None
        if self.options.test_pin in ports and self.options.iso_pin not in ports:
            self.fault(f"{label}: depends on {self.options.test_pin} but not on {self.options.iso_pin}")
            return None
        register_net = next(leaf for leaf, source in leaves.items() if source[0] == "register")

        def enable(register_value, iso, test):
            values = {register_net: register_value}
            if self.options.iso_pin in ports:
                values[ports[self.options.iso_pin]] = iso
            if self.options.test_pin in ports:
                values[ports[self.options.test_pin]] = test
            return self.evaluate(net, gates, values, {})

        if self.options.test_pin in ports:
            for register_value, iso in itertools.product([False, True], repeat=2):
                if enable(register_value, iso, True) != (not iso):
                    self.fault(f"{label}: with {self.options.test_pin} = 1 it does not follow {self.options.iso_pin} inverted")
                    return None
        functional = {value: {enable(value, iso, False) for iso in (False, True)} for value in (False, True)}
        if any(len(results) != 1 for results in functional.values()):
            self.fault(f"{label}: depends on {self.options.iso_pin} directly in functional mode")
            return None
        if functional[False] == functional[True]:
            self.fault(f"{label}: does not depend on the register in functional mode")
            return None
        register = registers[0][1]
        self.check_register(register, label, lambda output: next(iter(functional[output])))
        return register

    def check_register(self, register, label, enable_of_output):
        """The register, once it has sampled the isolation request, must clamp."""
        instance = self.design.instances[register]
        cell = self.design.cell(register)
        variable, inverted, next_state = cell.state
        data_net = self.design.pin_net(register, "D")
        output_pin = next(pin for pin, direction in cell.pins.items() if direction == "output")
        if data_net is None or next_state is None:
            self.fault(f"{label}: register {register} ({instance.master}) has no D pin or next state")
            return
        gates, leaves = self.cone(data_net)
        if gates is None or len(leaves) > LEAF_LIMIT:
            self.fault(f"{label}: register {register} has too wide an input cone")
            return
        iso_net = next((leaf for leaf, source in leaves.items() if source == ("port", self.options.iso_pin)), None)
        if iso_net is None:
            self.fault(f"{label}: register {register} does not sample {self.options.iso_pin}")
            return
        test_net = next((leaf for leaf, source in leaves.items() if source == ("port", self.options.test_pin)), None)
        free = [leaf for leaf in leaves if leaf not in (iso_net, test_net)]
        passes = False
        for iso in (False, True):
            for combination in itertools.product([False, True], repeat=len(free)):
                values = dict(zip(free, combination))
                values[iso_net] = iso
                if test_net:
                    values[test_net] = False
                data = self.evaluate(data_net, gates, values, {}) if data_net in gates else values[data_net]
                states = set()
                for scan_in in (False, True):
                    pins = {"D": data, "SE": False, "SI": scan_in}
                    states.add(bool(parse_cached(next_state)(pins)))
                if len(states) != 1:
                    self.fault(f"{label}: register {register} does not take D with its scan enable at 0")
                    return
                state = states.pop()
                stored = {variable: state}
                if inverted:
                    stored[inverted] = not state
                output = bool(parse_cached(cell.functions[output_pin])(stored))
                clamp_open = enable_of_output(output)
                if iso and clamp_open:
                    self.fault(f"{label}: register {register} leaves the clamps open after sampling {self.options.iso_pin} = 1")
                    return
                passes |= clamp_open
        if not passes:
            self.fault(f"{label}: register {register} never opens the clamps")

    # SCAN PORTS
    def scan_source(self, net):
        """First driver behind the port buffers of a top output."""
        for _ in range(CONE_LIMIT):
            source = self.driver(net)
            if source[0] != "gate":
                return source
            instance = self.design.instances[source[1]]
            if self.is_clamp(source[1]):
                return ("clamp", source[1])
            inputs = [bits for pin, bits in instance.pins.items()
                      if bits and self.design.direction(instance.master, pin) == "input"]
            if len(inputs) != 1:
                return source
            net = self.design.net(inputs[0][0])
        return ("opaque", net)

    def check_scan_ports(self):
        module = self.design.module
        port = self.options.scan_port
        if module.directions.get(port) != "output":
            self.fault(f"no output {port} on {module.name}")
            return
        width = len(module.bits(port))
        first = width - self.options.switched_chains
        if first < 0:
            self.fault(f"{port} has {width} bits for {self.options.switched_chains} partition chains")
            return
        kinds = {}
        for index in range(width):
            source = self.scan_source(self.design.net(f"{port}[{index}]"))
            kinds[source[0]] = kinds.get(source[0], 0) + 1
            if index >= first:
                wanted = f"{self.options.partition}/{port}[{index - first}]"
                if source[0] != "clamp":
                    self.fault(f"{port}[{index}] carries a partition chain but is driven by {source}, not a clamp")
                    continue
                clamp = self.design.instances[source[1]]
                feeds = [self.driver(self.design.net(bits[0])) for pin, bits in clamp.pins.items()
                         if bits and self.design.direction(clamp.master, pin) == "input"]
                if ("partition", f"{port}[{index - first}]") not in feeds:
                    self.fault(f"{port}[{index}] is clamped by {source[1]}, which does not take {wanted}")
            elif source[0] in ("clamp", "partition", "port", "undriven", "multiple"):
                self.fault(f"{port}[{index}] carries an always-on chain but is driven by {source}")
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        self.notes.append(f"scan ports: {port}[{width - 1}:{first}] clamped, {port}[{first - 1}:0] always-on, drivers {summary}")


def main():
    options = arguments()
    first = read_verilog(options.netlist[:1])
    top = top_module(first, options.top)
    modules = read_verilog(options.netlist[1:])
    modules.update(first)
    cells = read_liberty(options.lib)
    # Taps, fillers and other cells without connections have no Liberty view.
    top.instances = [instance for instance in top.instances if any(instance.pins.values())]
    for instance in top.instances:
        if instance.master in modules and instance.name != options.partition:
            print(f"{top.name}: instance {instance.name} of module {instance.master}: only flat netlists are read")
            return 1
        if instance.master not in modules and instance.master not in cells:
            print(f"{top.name}: no Liberty cell or module for {instance.master} ({instance.name})")
            return 1
    design = Design(top, cells, modules)
    checker = Checker(design, options)
    clamp_inputs = checker.check_outputs()
    checker.check_enables(clamp_inputs)
    checker.check_scan_ports()

    summary = [f"netlist: {options.netlist[0]}"] + checker.notes
    verdict = f"clamps: {'FAIL' if checker.faults else 'PASS'} ({len(checker.faults)} faults)"
    faults = [f"FAULT {text}" for text in checker.faults]
    shown = faults[:20] + ([f"... {len(faults) - 20} more faults in the report"] if len(faults) > 20 else [])
    print("\n".join(summary + shown + [verdict]))
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(summary + faults + [verdict]) + "\n")
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
