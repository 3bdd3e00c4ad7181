import gzip
import re
from dataclasses import dataclass, field


# LIBERTY

@dataclass
class Cell:
    name: str
    pins: dict = field(default_factory=dict)          # pin or bus name: "input" or "output"
    functions: dict = field(default_factory=dict)     # output pin: function text
    buses: set = field(default_factory=set)
    state: tuple = None                               # (variable, inverted variable, next_state)
    sequential: bool = False


LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^)"]*?)"?\s*\)\s*\{'
    r'|\b(direction|function|next_state|clock_gating_integrated_cell)\s*:\s*("[^"]*"|[^;\n]*)\s*;')


def open_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(open_text(path)):
            group, argument, attribute, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(argument, Cell(argument))
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = argument
                if group == "bus":
                    cell.buses.add(argument)
            elif group == "ff":
                variables = [name.strip() for name in argument.split(",")]
                cell.state = (variables[0], variables[1] if len(variables) > 1 else None, None)
                cell.sequential = True
                pin = None
            elif group in ("latch", "statetable"):
                cell.sequential = True
                pin = None
            elif attribute == "clock_gating_integrated_cell":
                cell.sequential = True
            elif attribute == "next_state" and cell.state:
                cell.state = (cell.state[0], cell.state[1], value.strip('"'))
            elif attribute == "direction" and pin:
                cell.pins[pin] = value.strip().strip('"')
            elif attribute == "function" and pin:
                cell.functions[pin] = value.strip('"')
    return cells


# BOOLEAN FUNCTIONS

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&|+^])")


class _Callable:
    """Node builders that make a callable of a dict of pin values."""

    @staticmethod
    def constant(value):
        return lambda values: value

    @staticmethod
    def variable(name):
        return lambda values: values[name]

    @staticmethod
    def negation(inner):
        return lambda values: not inner(values)

    @staticmethod
    def conjunction(left, right):
        return lambda values: left(values) and right(values)

    @staticmethod
    def exclusive(left, right):
        return lambda values: left(values) != right(values)

    @staticmethod
    def disjunction(left, right):
        return lambda values: left(values) or right(values)


class _WordSource:
    """Node builders that write Python source over integer words of parallel bits."""

    def __init__(self, operand):
        self.operand = operand

    def constant(self, value):
        return "mask" if value else "0"

    def variable(self, name):
        return self.operand(name)

    def negation(self, inner):
        return f"(mask ^ {inner})"

    def conjunction(self, left, right):
        return f"({left} & {right})"

    def exclusive(self, left, right):
        return f"({left} ^ {right})"

    def disjunction(self, left, right):
        return f"({left} | {right})"


def _parse(text, build):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = build.negation(primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = build.constant(token == "1")
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"cannot read function {text!r}")
        else:
            node = build.variable(token)
        while peek() == "'":
            take()
            node = build.negation(node)
        return node

    def conjunction():
        node = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            node = build.conjunction(node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = build.exclusive(node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = build.disjunction(node, exclusive())
        return node

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return result


def parse_function(text):
    """Turn a Liberty function into a callable of a dict of pin values."""
    return _parse(text, _Callable)


def word_expression(text, operand):
    """Python source of a Liberty function on words of parallel bits.

    operand(pin) gives the source of a pin's word, and the expression reads
    the all-ones word as mask.
    """
    return _parse(text, _WordSource(operand))


# VERILOG NETLIST

VERILOG_TOKEN = re.compile(
    r"(\\\S+)"                                  # escaped identifier
    r"|([A-Za-z_][A-Za-z0-9_$]*)"               # identifier
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)"   # sized constant
    r"|(\d+)"                                    # plain number
    r"|(//[^\n]*|/\*.*?\*/)"                     # comment
    r"|([()\[\]{},;:.=#])"
    r"|(\S)", re.S)


@dataclass
class Instance:
    name: str
    master: str
    pins: dict                                   # pin: list of net bit names, most significant first


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)    # port names in header order
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)   # net name: (msb, lsb)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)  # (left bit, right bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


def tokenize(text):
    for match in VERILOG_TOKEN.finditer(text):
        escaped, identifier, constant, number, comment, punctuation, other = match.groups()
        if comment:
            continue
        if escaped:
            yield ("name", escaped[1:])
        elif identifier:
            yield ("name", identifier)
        elif constant:
            yield ("constant", constant)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", punctuation or other)


def constant_bits(text):
    width_text, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    radix_bits = {"b": 1, "o": 3, "h": 4}.get(base)
    if radix_bits is None:
        value = format(int(digits), "b")
    else:
        value = "".join(character * radix_bits if character in "xz" else format(int(character, 16), f"0{radix_bits}b")
                        for character in digits)
    width = int(width_text) if width_text else len(value)
    value = value[-width:].rjust(width, "0")
    return [f"1'b{character}" for character in value]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokenize(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", None)

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise ValueError(f"expected {expected!r}, found {token[1]!r} at token {self.position}")
        self.position += 1
        return token

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection or assignment side, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits("'d" + value)
        if kind != "name":
            raise ValueError(f"unexpected {value!r} in an expression")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name" and value not in ("input", "output", "inout", "wire"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ValueError(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            elif kind == "name":
                self.instance(module)
            else:
                raise ValueError(f"{module.name}: unexpected {value!r}")

    def declaration(self, module):
        direction = self.take()[1]
        bounds = self.range_() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if bounds:
                module.ranges[name] = bounds
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            if self.take()[1] == ";":
                return

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            raise ValueError(f"{module.name}: parameterized instance of {master}")
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(Instance(name, master, pins))


def read_verilog(paths):
    modules = {}
    for path in paths:
        parser = Parser(open_text(path))
        while parser.peek()[0] != "end":
            module = parser.module()
            modules[module.name] = module
    return modules


# CONNECTIVITY

class Design:
    """One flat module with its nets joined through assignments."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        self.instances = {instance.name: instance for instance in module.instances}
        for port in module.ports:
            for bit in module.bits(port):
                net = self.net(bit)
                if module.directions[port] == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                direction = self.direction(instance.master, pin)
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 and not self.is_bus(instance.master, pin) else f"{pin}[{len(bits) - 1 - index}]"
                    net = self.net(bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((instance.name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin_bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # constants stay the name of their class
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def net(self, bit):
        return self.find(bit)

    def direction(self, master, pin):
        if master in self.cells:
            direction = self.cells[master].pins.get(pin)
        elif master in self.modules:
            direction = self.modules[master].directions.get(pin)
        else:
            raise KeyError(f"no Liberty cell or module for {master}")
        if direction is None:
            raise KeyError(f"{master} has no pin {pin}")
        return direction

    def is_bus(self, master, pin):
        if master in self.modules:
            return pin in self.modules[master].ranges
        return master in self.cells and pin in self.cells[master].buses

    def pin_net(self, instance_name, pin_bit):
        instance = self.instances[instance_name]
        pin, _, index = pin_bit.partition("[")
        bits = instance.pins.get(pin)
        if bits is None:
            return None
        if not index:
            return self.net(bits[0]) if bits else None
        position = len(bits) - 1 - int(index.rstrip("]"))
        return self.net(bits[position])

    def cell(self, instance_name):
        return self.cells.get(self.instances[instance_name].master)

    def output_value(self, instance_name, output, values):
        """Value of a combinational cell's output for a dict of its input values."""
        cell = self.cell(instance_name)
        return bool(parse_cached(cell.functions[output])(values))


_parsed = {}


def parse_cached(text):
    if text not in _parsed:
        _parsed[text] = parse_function(text)
    return _parsed[text]


def top_module(modules, name=None):
    if name:
        return modules[name]
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {[module.name for module in tops]}")
    return tops[0]
