from dataclasses import dataclass, field

# SIZES
LANES = 4
ENGINES = 2
STREAMS = 64
STATES = 256
CLASSES = 32
BANK_CLASSES = 16
ACCEPT_WORDS = STATES // 32
MAX_VALUE_BYTES = 64

# FLAG BITS
FLAG_CONTROL = 1
FLAG_BAD_ESCAPE = 2
FLAG_DOUBLE_ESCAPE = 4

# PIPELINE
NRM_LATENCY = 4        # input transfer edge to normalized byte transfer edge
VRD_LATENCY = 7        # last byte entry edge to verdict transfer edge
VRD_LATENCY_BOUND = 10
CONTRACT_SLACK = 3     # at most n + 3 value ends in any n cycles

# CONFIGURATION PACKETS
CFG_CLASS = 1
CFG_BANK = 2
CFG_ACCEPT = 3
CFG_RECORD = 4
CFG_CONTROL = 5
CFG_LENGTH = {CFG_CLASS: 3, CFG_BANK: 18, CFG_ACCEPT: 6, CFG_RECORD: 6, CFG_CONTROL: 2}

# ESCAPE STATE
# Same encoding as the context word: 0 none, 1 after the percent, 16 + d after
# the percent and a first digit of value d.
ESCAPE_NONE = 0
ESCAPE_PERCENT = 1
ESCAPE_DIGIT = 16
ESCAPE_W = 5
STATE_W = 8

PERCENT = 0x25
TAB = 0x09


class NotReady(Exception):
    pass


class UnknownTableEntry(Exception):
    pass


# NORMALIZER

def hex_value(byte):
    if 0x30 <= byte <= 0x39:
        return byte - 0x30
    if 0x41 <= byte <= 0x46:
        return byte - 0x41 + 10
    if 0x61 <= byte <= 0x66:
        return byte - 0x61 + 10
    return None


def fold(byte):
    if 0x41 <= byte <= 0x5A:
        return byte + 0x20
    return byte


def is_control(byte):
    return byte < 0x20 or byte == 0x7F


def normalize_step(escape, byte, last, tab_plain=True):
    """Return the new escape state, the output byte or None, and the flags raised."""
    flags = 0
    output = None
    fresh = byte

    # continue or break a pending escape
    if escape != ESCAPE_NONE:
        digit = hex_value(byte)
        if digit is None:
            flags |= FLAG_BAD_ESCAPE
            escape = ESCAPE_NONE
        elif escape == ESCAPE_PERCENT:
            escape = ESCAPE_DIGIT + digit
            fresh = None
        else:
            decoded = (escape - ESCAPE_DIGIT) << 4 | digit
            escape = ESCAPE_NONE
            fresh = None
            output = fold(decoded)
            if is_control(decoded):
                flags |= FLAG_CONTROL
            if decoded == PERCENT:
                flags |= FLAG_DOUBLE_ESCAPE

    # new byte, possibly the one that broke an escape
    if fresh is not None:
        if fresh == PERCENT:
            escape = ESCAPE_PERCENT
        else:
            output = fold(fresh)
            # A plain tab is legal in a field value, so unless the lane's
            # control register says otherwise only a decoded %09 counts.
            if is_control(fresh) and not (fresh == TAB and tab_plain):
                flags |= FLAG_CONTROL

    # value ends inside an escape
    if last and escape != ESCAPE_NONE:
        output = PERCENT
        flags |= FLAG_BAD_ESCAPE
        escape = ESCAPE_NONE

    return escape, output, flags


def normalize_value(data, tab_plain=True):
    """Normalize one whole value; return (output bytes, flags)."""
    if not data:
        raise ValueError("a value has at least one byte")
    escape = ESCAPE_NONE
    flags = 0
    output = bytearray()
    for index, byte in enumerate(data):
        escape, out, raised = normalize_step(escape, byte, index == len(data) - 1, tab_plain)
        flags |= raised
        if out is not None:
            output.append(out)
    return bytes(output), flags


# CONTEXT WORD

def pack_context(escape, states):
    return escape << 2 * STATE_W | states[1] << STATE_W | states[0]


def unpack_context(word):
    mask = (1 << STATE_W) - 1
    escape = word >> 2 * STATE_W & ((1 << ESCAPE_W) - 1)
    return escape, [word & mask, word >> STATE_W & mask]


# TABLES

@dataclass
class EngineTables:
    next_state: list = field(default_factory=lambda: [[None] * CLASSES for _ in range(STATES)])
    accept: list = field(default_factory=lambda: [None] * STATES)
    record: list = field(default_factory=lambda: [None] * STATES)


def checked(entry, what):
    if entry is None:
        raise UnknownTableEntry(what)
    return entry


@dataclass
class Verdict:
    lane: int
    sid: int
    match: int
    flags: int
    data: int


@dataclass
class NormalizedByte:
    lane: int
    sid: int
    data: int
    last: bool


@dataclass
class Packet:
    kind: int
    lane: int
    engine: int
    bank: int
    address: int
    payload: bytes


# CONFIGURATION PACKET PARSING

def parse_packet(data, lanes=LANES):
    """Return the Packet that the bytes describe, or None when it must be dropped."""
    header = data[0]
    kind = header & 0xF
    lane = header >> 4 & 3
    engine = header >> 6 & 1
    bank = header >> 7 & 1
    if kind not in CFG_LENGTH or len(data) != CFG_LENGTH[kind]:
        return None
    if kind == CFG_CLASS and (lane != 0 or engine != 0):
        return None
    if kind != CFG_BANK and bank != 0:
        return None
    if kind == CFG_CONTROL and engine != 0:
        return None
    if lane >= lanes:
        return None
    address = data[1]
    if kind == CFG_CLASS and data[2] >= CLASSES:
        return None
    if kind == CFG_ACCEPT and address >= ACCEPT_WORDS:
        return None
    return Packet(kind, lane, engine, bank, address, bytes(data[2:]))


class ConfigDecoder:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.buffer = bytearray()

    def push(self, byte, last):
        """Take one configuration byte; on the last one return ('write', Packet) or ('drop', None)."""
        self.buffer.append(byte)
        if not last:
            return None
        packet = parse_packet(self.buffer, self.lanes)
        self.buffer = bytearray()
        if packet is None:
            return ("drop", None)
        return ("write", packet)

    def reset(self):
        self.buffer = bytearray()


# LANE

class Lane:
    def __init__(self, index):
        self.index = index
        self.engines = [EngineTables() for _ in range(ENGINES)]
        self.context = [None] * STREAMS     # 64x21 macro, not reset
        self.reset()

    def reset(self):
        self.tab_plain = True
        self.open = [False] * STREAMS
        self.flags = [0] * STREAMS
        self.live_sid = None
        self.live_escape = ESCAPE_NONE
        self.live_states = [0] * ENGINES

    def power_off(self):
        self.engines = [EngineTables() for _ in range(ENGINES)]
        self.context = [None] * STREAMS
        self.reset()

    def switch_to(self, sid):
        if sid == self.live_sid:
            return
        if self.live_sid is not None and self.open[self.live_sid]:
            self.context[self.live_sid] = pack_context(self.live_escape, self.live_states)
        if self.open[sid]:
            self.live_escape, self.live_states = unpack_context(checked(self.context[sid], "context"))
        else:
            self.live_escape = ESCAPE_NONE
            self.live_states = [0] * ENGINES
        self.live_sid = sid

    def step(self, class_map, sid, byte, last):
        self.switch_to(sid)
        self.open[sid] = True

        escape, output, raised = normalize_step(self.live_escape, byte, last, self.tab_plain)
        self.live_escape = escape
        self.flags[sid] |= raised

        if output is not None:
            byte_class = checked(class_map[output], f"class of {output:#04x}")
            for engine, tables in enumerate(self.engines):
                row = tables.next_state[self.live_states[engine]]
                self.live_states[engine] = checked(row[byte_class], f"lane {self.index} engine {engine} next state")

        normalized = None
        if output is not None:
            normalized = NormalizedByte(self.index, sid, output, last)
        if not last:
            return normalized, None

        match = 0
        data = 0
        for engine, tables in enumerate(self.engines):
            final = self.live_states[engine]
            if checked(tables.accept[final], f"lane {self.index} engine {engine} accept"):
                match |= 1 << engine
                data |= checked(tables.record[final], f"lane {self.index} engine {engine} record") << 32 * engine
        verdict = Verdict(self.index, sid, match, self.flags[sid], data)
        self.open[sid] = False
        self.flags[sid] = 0
        self.live_escape = ESCAPE_NONE
        self.live_states = [0] * ENGINES
        return normalized, verdict


# BLOCK

class Block:
    def __init__(self, lanes=LANES):
        self.lane_count = lanes
        self.switched_first = lanes // 2
        self.class_map = [None] * 256
        self.lanes = [Lane(index) for index in range(lanes)]
        self.decoder = ConfigDecoder(lanes)
        self.pending = None
        self.isolated = False
        self.switched_in_reset = False

    def is_switched(self, lane):
        return lane >= self.switched_first

    def ready(self, lane):
        if self.is_switched(lane) and (self.isolated or self.switched_in_reset):
            return False
        if self.pending is None:
            return True
        if lane == 0:
            return False
        return self.pending.kind == CFG_CLASS or self.pending.lane != lane

    def value_byte(self, lane, sid, byte, last):
        """Take one value byte; return (NormalizedByte or None, Verdict or None)."""
        if not self.ready(lane):
            raise NotReady(f"lane {lane}")
        return self.lanes[lane].step(self.class_map, sid, byte, last)

    def value(self, lane, sid, data):
        outputs = []
        verdict = None
        for index, byte in enumerate(data):
            normalized, verdict = self.value_byte(lane, sid, byte, index == len(data) - 1)
            if normalized is not None:
                outputs.append(normalized.data)
        return bytes(outputs), verdict

    def config_byte(self, byte, last):
        """Take one lane 0 byte with dec0_cfg set; return 'drop' for a malformed packet, else None."""
        if not self.ready(0):
            raise NotReady("lane 0")
        result = self.decoder.push(byte, last)
        if result is None:
            return None
        action, packet = result
        if action == "drop":
            return "drop"
        self.pending = packet
        return None

    def commit_write(self):
        """Make the pending table write; return 'done' or 'drop' as decided in this cycle."""
        packet = self.pending
        self.pending = None
        if packet is None:
            return None
        if packet.kind != CFG_CLASS and self.is_switched(packet.lane):
            if self.isolated or self.switched_in_reset:
                return "drop"
        self.apply(packet)
        return "done"

    def configure(self, data):
        """Send one whole packet and make its write; return 'done' or 'drop'."""
        for index, byte in enumerate(data):
            result = self.config_byte(byte, index == len(data) - 1)
        if result == "drop":
            return result
        return self.commit_write()

    def apply(self, packet):
        if packet.kind == CFG_CLASS:
            self.class_map[packet.address] = packet.payload[0]
            return
        # reserved control bits are ignored
        if packet.kind == CFG_CONTROL:
            self.lanes[packet.lane].tab_plain = bool(packet.address & 1)
            return
        tables = self.lanes[packet.lane].engines[packet.engine]
        if packet.kind == CFG_BANK:
            row = tables.next_state[packet.address]
            for j, next_state in enumerate(packet.payload):
                row[BANK_CLASSES * packet.bank + j] = next_state
        elif packet.kind == CFG_ACCEPT:
            for i, flags in enumerate(packet.payload):
                for j in range(8):
                    tables.accept[32 * packet.address + 8 * i + j] = flags >> j & 1
        elif packet.kind == CFG_RECORD:
            tables.record[packet.address] = int.from_bytes(packet.payload, "little")

    # RESETS AND POWER

    def reset(self):
        for lane in self.lanes:
            lane.reset()
        self.decoder.reset()
        self.pending = None

    def set_isolation(self, isolated):
        self.isolated = isolated

    def assert_switched_reset(self):
        """Lanes 2 and 3 abandon open values; return 'drop' when a write into them was pending."""
        self.switched_in_reset = True
        for lane in self.lanes[self.switched_first:]:
            lane.reset()
        if self.pending is not None and self.pending.kind != CFG_CLASS and self.is_switched(self.pending.lane):
            self.pending = None
            return "drop"
        return None

    def release_switched_reset(self):
        self.switched_in_reset = False

    def power_off_switched(self):
        for lane in self.lanes[self.switched_first:]:
            lane.power_off()


# MERGER

@dataclass(order=True)
class ValueEnd:
    cycle: int                     # edge at which the last byte entered the pipeline
    lane: int
    payload: object = field(default=None, compare=False)


def verdict_order(ends):
    """Order of the verdict port: oldest entry first, lower lane first within a cycle."""
    ordered = sorted(ends)
    for before, after in zip(ordered, ordered[1:]):
        if (before.cycle, before.lane) == (after.cycle, after.lane):
            raise ValueError(f"two values of lane {after.lane} end at edge {after.cycle}")
    return ordered


def verdict_departures(ends, port_ready=None):
    """Transfer edge of each verdict, in port order, with pe_vrd_ready given by port_ready(edge)."""
    departures = []
    edge = None
    for end in verdict_order(ends):
        earliest = end.cycle + VRD_LATENCY
        edge = earliest if edge is None else max(earliest, edge + 1)
        while port_ready is not None and not port_ready(edge):
            edge += 1
        departures.append((end, edge))
    return departures


def contract_violation(cycles):
    """First window (first, last edge) holding more than n + 3 value ends in its n cycles, or None."""
    ordered = sorted(cycles)
    best = None                        # start of the fullest window, least index - cycle
    for index, cycle in enumerate(ordered):
        if best is None or index - cycle < best[0] - best[1]:
            best = (index, cycle)
        count = index - best[0] + 1
        width = cycle - best[1] + 1
        if count > width + CONTRACT_SLACK:
            return best[1], cycle
    return None


def meets_latency_contract(cycles):
    return contract_violation(cycles) is None
