import copy
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import hvn_model as hvn  # noqa: E402
from hvn_model import FLAG_BAD_ESCAPE, FLAG_CONTROL, FLAG_DOUBLE_ESCAPE  # noqa: E402

HEX_DIGITS = b"0123456789abcdefABCDEF"

# TABLE SET
# Engine 0 accepts once "ab" has been seen (state 2 absorbs). Engine 1 accepts
# an odd count of '%' bytes, whose class 17 lives in the second bank.
CLASS_A = 1
CLASS_B = 2
CLASS_PERCENT = 17
CLASS_CONTROL = 31
RECORD_AB = 0xAB000002
RECORD_PERCENT = 0x12345678


def class_of(byte):
    if byte == ord("a"):
        return CLASS_A
    if byte == ord("b"):
        return CLASS_B
    if byte == 0x25:
        return CLASS_PERCENT
    if hvn.is_control(byte):
        return CLASS_CONTROL
    return 0


def next_ab(state, byte_class):
    if state == 2:
        return 2
    if byte_class == CLASS_A:
        return 1
    if state == 1 and byte_class == CLASS_B:
        return 2
    return 0


def next_percent(state, byte_class):
    return state ^ 1 if byte_class == CLASS_PERCENT else state


def class_packet(byte, byte_class):
    return bytes([hvn.CFG_CLASS, byte, byte_class])


def bank_packet(lane, engine, bank, state, next_states):
    return bytes([hvn.CFG_BANK | lane << 4 | engine << 6 | bank << 7, state, *next_states])


def accept_packet(lane, engine, word, flags):
    return bytes([hvn.CFG_ACCEPT | lane << 4 | engine << 6, word, *flags.to_bytes(4, "little")])


def record_packet(lane, engine, state, record):
    return bytes([hvn.CFG_RECORD | lane << 4 | engine << 6, state, *record.to_bytes(4, "little")])


def automaton_packets(lane, engine, step, states, accepting, records):
    packets = []
    for state in range(states):
        for bank in range(2):
            row = [step(state, 16 * bank + j) for j in range(16)]
            packets.append(bank_packet(lane, engine, bank, state, row))
    flags = sum(1 << state for state in accepting)
    packets.append(accept_packet(lane, engine, 0, flags))
    for state, record in records.items():
        packets.append(record_packet(lane, engine, state, record))
    return packets


def load_lane(block, lane):
    packets = automaton_packets(lane, 0, next_ab, 3, [2], {2: RECORD_AB})
    packets += automaton_packets(lane, 1, next_percent, 2, [1], {1: RECORD_PERCENT})
    for packet in packets:
        assert block.configure(packet) == "done"


def loaded_block():
    block = hvn.Block()
    for byte in range(256):
        assert block.configure(class_packet(byte, class_of(byte))) == "done"
    for lane in range(hvn.LANES):
        load_lane(block, lane)
    return block


def expected_verdict(lane, sid, value):
    output, flags = hvn.normalize_value(value)
    states = [0, 0]
    for byte in output:
        states = [next_ab(states[0], class_of(byte)), next_percent(states[1], class_of(byte))]
    match = (states[0] == 2) | (states[1] == 1) << 1
    data = (RECORD_AB if match & 1 else 0) | (RECORD_PERCENT << 32 if match & 2 else 0)
    return hvn.Verdict(lane, sid, match, flags, data)


@pytest.fixture(scope="module")
def template():
    return loaded_block()


@pytest.fixture
def block(template):
    return copy.deepcopy(template)


# NORMALIZATION

@pytest.mark.parametrize("value, output, flags", [
    (b"Ab%41c", b"abac", 0),
    (b"%2541", b"%41", FLAG_DOUBLE_ESCAPE),
    (b"a%4G", b"ag", FLAG_BAD_ESCAPE),
    (b"a%%41", b"aa", FLAG_BAD_ESCAPE),
    (b"ab%4", b"ab%", FLAG_BAD_ESCAPE),
    (b"%0A", b"\x0a", FLAG_CONTROL),
])
def test_specification_examples(value, output, flags):
    assert hvn.normalize_value(value) == (output, flags)


def test_valid_escape_every_digit_pair():
    for high in HEX_DIGITS:
        for low in HEX_DIGITS:
            value = int(bytes([high, low]), 16)
            output, flags = hvn.normalize_value(bytes([0x25, high, low]))
            expected_flags = (FLAG_CONTROL if value < 0x20 or value == 0x7F else 0) \
                | (FLAG_DOUBLE_ESCAPE if value == 0x25 else 0)
            assert output == bytes([value + 0x20 if 0x41 <= value <= 0x5A else value])
            assert flags == expected_flags


@pytest.mark.parametrize("value, output", [
    (b"%g", b"g"),
    (b"%4g", b"g"),
    (b"%%41", b"a"),
    (b"%4%41", b"a"),
    (b"%4 1", b" 1"),
    (b"%G1", b"g1"),
    (b"%4Z", b"z"),
], ids=lambda value: value.hex())
def test_bad_escape_restarts_with_breaking_byte(value, output):
    assert hvn.normalize_value(value) == (output, FLAG_BAD_ESCAPE)


@pytest.mark.parametrize("value, output", [
    (b"%", b"%"),
    (b"a%", b"a%"),
    (b"a%4", b"a%"),
    (b"a%%", b"a%"),
    (b"%4%", b"%"),
    (b"x%A", b"x%"),
], ids=lambda value: value.hex())
def test_value_ending_inside_escape_gives_one_percent(value, output):
    assert hvn.normalize_value(value) == (output, FLAG_BAD_ESCAPE)


def test_broken_escape_by_control_byte():
    assert hvn.normalize_value(b"%4\x1f") == (b"\x1f", FLAG_BAD_ESCAPE | FLAG_CONTROL)
    assert hvn.normalize_value(b"%\x7f") == (b"\x7f", FLAG_BAD_ESCAPE | FLAG_CONTROL)


def test_case_fold_only_letters():
    for byte in range(256):
        if byte == 0x25:
            continue
        expected = byte + 0x20 if 0x41 <= byte <= 0x5A else byte
        assert hvn.normalize_value(bytes([byte]))[0] == bytes([expected])


def test_control_flag_plain_and_decoded():
    for byte in range(256):
        control = FLAG_CONTROL if byte < 0x20 or byte == 0x7F else 0
        assert hvn.normalize_value(f"%{byte:02x}".encode())[1] & FLAG_CONTROL == control
        if byte not in (0x09, 0x25):
            assert hvn.normalize_value(bytes([byte]))[1] == control


# TABS

@pytest.mark.parametrize("value, output, flags", [
    (b"\t", b"\t", 0),
    (b"\tab", b"\tab", 0),
    (b"a\tb", b"a\tb", 0),
    (b"ab\t", b"ab\t", 0),
    (b"A\t\tB", b"a\t\tb", 0),
    (b"%09", b"\t", FLAG_CONTROL),
    (b"a%09b", b"a\tb", FLAG_CONTROL),
    (b"\t%09", b"\t\t", FLAG_CONTROL),
    (b"a%4\t", b"a\t", FLAG_BAD_ESCAPE),
    (b"a%4\tb", b"a\tb", FLAG_BAD_ESCAPE),
    (b"%0\t", b"\t", FLAG_BAD_ESCAPE),
    (b"%\t", b"\t", FLAG_BAD_ESCAPE),
    (b"%0\t%09", b"\t\t", FLAG_BAD_ESCAPE | FLAG_CONTROL),
    (b"\t\x08", b"\t\x08", FLAG_CONTROL),
    (b"\x0b\t", b"\x0b\t", FLAG_CONTROL),
    (b"\t\x19", b"\t\x19", FLAG_CONTROL),
    (b"\t\x7f", b"\t\x7f", FLAG_CONTROL),
], ids=lambda value: value.hex() if isinstance(value, bytes) else str(value))
def test_plain_tab_is_no_control_byte(value, output, flags):
    assert hvn.normalize_value(value) == (output, flags)


def test_tab_rule_per_stream(block):
    values = {1: b"%0\tx", 2: b"%09\t", 3: b"\ty"}
    order = [(1, 0), (2, 0), (1, 1), (2, 1), (3, 0), (1, 2), (2, 2), (3, 1), (1, 3), (2, 3)]
    verdicts = {}
    for sid, index in order:
        value = values[sid]
        verdict = block.value_byte(0, sid, value[index], index == len(value) - 1)[1]
        if verdict is not None:
            verdicts[sid] = verdict
    assert {sid: verdict.flags for sid, verdict in verdicts.items()} == {1: FLAG_BAD_ESCAPE, 2: FLAG_CONTROL, 3: 0}
    assert all(verdicts[sid] == expected_verdict(0, sid, value) for sid, value in values.items())


def test_double_escape_starts_no_escape():
    assert hvn.normalize_value(b"%25") == (b"%", FLAG_DOUBLE_ESCAPE)
    assert hvn.normalize_value(b"%2525") == (b"%25", FLAG_DOUBLE_ESCAPE)
    assert hvn.normalize_value(b"%25%25") == (b"%%", FLAG_DOUBLE_ESCAPE)
    assert hvn.normalize_value(b"%25%") == (b"%%", FLAG_DOUBLE_ESCAPE | FLAG_BAD_ESCAPE)


def test_output_count_per_input_byte():
    generator = random.Random(7)
    for _ in range(2000):
        value = gen_cases.random_value(generator)
        escape = hvn.ESCAPE_NONE
        outputs = 0
        for index, byte in enumerate(value):
            last = index == len(value) - 1
            escape, output, _ = hvn.normalize_step(escape, byte, last)
            outputs += output is not None
            if last:
                assert output is not None
                assert escape == hvn.ESCAPE_NONE
        assert 1 <= outputs <= len(value)


def test_flags_sticky_within_value_and_cleared_after(block):
    assert block.value(0, 3, b"%0Aabc")[1].flags == FLAG_CONTROL
    assert block.value(0, 3, b"%ggood%25")[1].flags == FLAG_BAD_ESCAPE | FLAG_DOUBLE_ESCAPE
    assert block.value(0, 3, b"plain")[1].flags == 0


def test_last_flag_on_output_of_last_byte(block):
    outputs = [block.value_byte(1, 4, byte, index == 3)[0] for index, byte in enumerate(b"x%4%")]
    assert outputs[0].last is False
    assert outputs[1] is None and outputs[2] is None
    assert (outputs[3].data, outputs[3].last) == (0x25, True)


# CONTEXT SAVE AND RESTORE

def interleave(generator, values, longest_run):
    """Send (lane, sid, value) triples as one byte sequence per lane, switching streams at random bytes."""
    positions = {key: 0 for key in values}
    order = []
    while positions:
        key = generator.choice(sorted(positions))
        value = values[key]
        run = generator.randint(1, longest_run)
        for _ in range(run):
            index = positions[key]
            order.append((key, value[index], index == len(value) - 1))
            positions[key] += 1
            if positions[key] == len(value):
                del positions[key]
                break
    return order


def test_interleaved_streams_match_separate_values(block):
    generator = random.Random(11)
    for _ in range(40):
        values = {}
        for _ in range(generator.randint(2, 12)):
            key = (generator.randrange(hvn.LANES), generator.randrange(hvn.STREAMS))
            values[key] = gen_cases.random_value(generator)
        outputs = {key: bytearray() for key in values}
        verdicts = {}
        for (lane, sid), byte, last in interleave(generator, values, 3):
            normalized, verdict = block.value_byte(lane, sid, byte, last)
            if normalized is not None:
                outputs[lane, sid].append(normalized.data)
            if verdict is not None:
                verdicts[lane, sid] = verdict
        for (lane, sid), value in values.items():
            assert bytes(outputs[lane, sid]) == hvn.normalize_value(value)[0]
            assert verdicts[lane, sid] == expected_verdict(lane, sid, value)


def test_stream_suspended_inside_escape(block):
    assert block.value_byte(1, 9, ord("%"), False)[0] is None
    assert block.value_byte(1, 9, ord("4"), False)[0] is None
    block.value(1, 10, b"%4G")
    assert block.value_byte(1, 9, ord("1"), True)[0].data == ord("a")


def test_same_stream_id_on_two_lanes_is_separate(block):
    block.value_byte(0, 5, ord("%"), False)
    block.value_byte(1, 5, ord("a"), False)
    assert block.value_byte(0, 5, ord("4"), False)[0] is None
    assert block.value_byte(1, 5, ord("b"), True)[1] == expected_verdict(1, 5, b"ab")
    assert block.value_byte(0, 5, ord("1"), True)[1] == expected_verdict(0, 5, b"%41")


def test_context_word_round_trip():
    for escape in [hvn.ESCAPE_NONE, hvn.ESCAPE_PERCENT] + [hvn.ESCAPE_DIGIT + digit for digit in range(16)]:
        for states in ([0, 0], [255, 0], [0, 255], [0xA5, 0x5A]):
            word = hvn.pack_context(escape, states)
            assert word < 1 << 21
            assert hvn.unpack_context(word) == (escape, states)


# ENGINES

def test_verdict_records_and_matches(block):
    assert block.value(2, 1, b"xxAby")[1] == hvn.Verdict(2, 1, 1, 0, RECORD_AB)
    assert block.value(2, 1, b"%25")[1] == hvn.Verdict(2, 1, 2, FLAG_DOUBLE_ESCAPE, RECORD_PERCENT << 32)
    assert block.value(2, 1, b"a%62%")[1] == hvn.Verdict(2, 1, 3, FLAG_BAD_ESCAPE, RECORD_PERCENT << 32 | RECORD_AB)
    assert block.value(2, 1, b"ba")[1] == hvn.Verdict(2, 1, 0, 0, 0)


def test_engine_steps_on_normalized_bytes(block):
    assert block.value(3, 0, b"%61%42")[1].match == 1
    assert block.value(3, 0, b"a%4G%62")[1].match == 0


def test_second_bank_holds_classes_16_to_31(block):
    block.configure(class_packet(ord("q"), 16))
    block.configure(bank_packet(0, 0, 1, 0, [2] + [0] * 15))
    block.configure(bank_packet(0, 0, 0, 0, [0] * 15 + [1]))
    block.configure(class_packet(ord("r"), 15))
    assert block.value(0, 0, b"q")[1].match & 1 == 1
    assert block.value(0, 0, b"r")[1].match & 1 == 0


def test_unwritten_tables_are_unknown():
    block = hvn.Block()
    with pytest.raises(hvn.UnknownTableEntry):
        block.value(0, 0, b"a")


# CONFIGURATION PACKETS

def test_packet_writes_class_map(block):
    assert block.configure(class_packet(0xC3, 30)) == "done"
    assert block.class_map[0xC3] == 30


def test_packet_writes_bank_row(block):
    assert block.configure(bank_packet(3, 1, 1, 200, list(range(100, 116)))) == "done"
    row = block.lanes[3].engines[1].next_state[200]
    assert row[16:] == list(range(100, 116))
    assert row[:16] == [None] * 16


def test_packet_writes_accept_word(block):
    assert block.configure(accept_packet(2, 0, 5, 0x80000001)) == "done"
    accept = block.lanes[2].engines[0].accept
    assert accept[160] == 1 and accept[191] == 1
    assert accept[161:191] == [0] * 30


def test_packet_accept_byte_order(block):
    block.configure(bytes([hvn.CFG_ACCEPT | 1 << 4, 1, 0x00, 0x02, 0x00, 0x00]))
    assert block.lanes[1].engines[0].accept[32 + 8 + 1] == 1
    assert sum(block.lanes[1].engines[0].accept[32:64]) == 1


def test_packet_writes_record_little_endian(block):
    assert block.configure(bytes([hvn.CFG_RECORD | 1 << 4 | 1 << 6, 77, 0x11, 0x22, 0x33, 0x44])) == "done"
    assert block.lanes[1].engines[1].record[77] == 0x44332211


@pytest.mark.parametrize("packet", [
    bytes([0x00, 1, 2]),
    bytes([0x05, 1, 2, 3, 4, 5]),
    bytes([0x0F, 1, 2]),
    bytes([hvn.CFG_CLASS, 1]),
    bytes([hvn.CFG_CLASS, 1, 2, 3]),
    bytes([hvn.CFG_CLASS | 1 << 4, 1, 2]),
    bytes([hvn.CFG_CLASS | 1 << 6, 1, 2]),
    bytes([hvn.CFG_CLASS | 1 << 7, 1, 2]),
    bytes([hvn.CFG_CLASS, 1, 32]),
    bytes([hvn.CFG_BANK, 0] + [0] * 15),
    bytes([hvn.CFG_BANK, 0] + [0] * 17),
    bytes([hvn.CFG_ACCEPT | 1 << 7, 0, 1, 1, 1, 1]),
    bytes([hvn.CFG_ACCEPT, 8, 1, 1, 1, 1]),
    bytes([hvn.CFG_ACCEPT, 0, 1, 1, 1]),
    bytes([hvn.CFG_RECORD | 1 << 7, 2, 1, 1, 1, 1]),
    bytes([hvn.CFG_RECORD, 2, 1, 1, 1, 1, 1]),
    bytes([hvn.CFG_RECORD]),
], ids=lambda packet: packet.hex())
def test_malformed_packet_dropped(block, packet):
    before = copy.deepcopy((block.class_map, [lane.engines for lane in block.lanes]))
    assert block.configure(packet) == "drop"
    assert (block.class_map, [lane.engines for lane in block.lanes]) == before
    assert block.configure(class_packet(1, 1)) == "done"


def test_pulses_in_packet_order(block):
    packets = [class_packet(1, 2), bytes([0x07]), record_packet(0, 0, 1, 5), bytes([hvn.CFG_CLASS, 1, 64]),
               bank_packet(1, 1, 0, 4, [0] * 16), accept_packet(3, 1, 7, 0)]
    assert [block.configure(packet) for packet in packets] == ["done", "drop", "done", "drop", "done", "done"]


def test_value_bytes_interleave_with_packet(block):
    packet = record_packet(0, 1, 9, 0xCAFEF00D)
    value = b"xa%62"
    outputs = bytearray()
    verdict = None
    for index in range(len(packet)):
        assert block.config_byte(packet[index], index == len(packet) - 1) is None
        if index < len(value):
            normalized, verdict = block.value_byte(0, 6, value[index], index == len(value) - 1)
            if normalized is not None:
                outputs.append(normalized.data)
    assert block.commit_write() == "done"
    assert bytes(outputs) == b"xab"
    assert verdict == expected_verdict(0, 6, value)
    assert block.lanes[0].engines[1].record[9] == 0xCAFEF00D


def test_ready_while_write_pending(block):
    packet = bank_packet(1, 0, 0, 5, [0] * 16)
    for index, byte in enumerate(packet):
        block.config_byte(byte, index == len(packet) - 1)
    assert [block.ready(lane) for lane in range(4)] == [False, False, True, True]
    with pytest.raises(hvn.NotReady):
        block.value_byte(1, 0, ord("a"), True)
    with pytest.raises(hvn.NotReady):
        block.config_byte(0x01, False)
    assert block.commit_write() == "done"
    assert all(block.ready(lane) for lane in range(4))


def test_class_write_pending_holds_only_lane_0(block):
    packet = class_packet(2, 3)
    for index, byte in enumerate(packet):
        block.config_byte(byte, index == len(packet) - 1)
    assert [block.ready(lane) for lane in range(4)] == [False, True, True, True]


def test_open_value_uses_new_table_after_pause(block):
    block.value_byte(1, 2, ord("x"), False)
    block.value_byte(1, 2, ord("a"), False)
    block.configure(bank_packet(1, 0, 0, 1, [0] * 16))
    assert block.value_byte(1, 2, ord("b"), True)[1].match & 1 == 0
    assert block.value(1, 3, b"ab")[1].match & 1 == 0
    assert block.value(0, 3, b"ab")[1].match & 1 == 1


def test_write_into_isolated_lane_dropped(block):
    block.set_isolation(True)
    assert block.configure(bank_packet(2, 0, 0, 0, [7] * 16)) == "drop"
    assert block.configure(record_packet(3, 1, 0, 1)) == "drop"
    assert block.configure(record_packet(1, 1, 0, 1)) == "done"
    assert block.configure(class_packet(7, 7)) == "done"
    assert block.lanes[2].engines[0].next_state[0][0] == 0


def test_isolation_decided_in_write_cycle(block):
    packet = record_packet(2, 0, 2, 0x55)
    for index, byte in enumerate(packet):
        block.config_byte(byte, index == len(packet) - 1)
    block.set_isolation(True)
    assert block.commit_write() == "drop"
    block.set_isolation(False)
    for index, byte in enumerate(packet):
        block.config_byte(byte, index == len(packet) - 1)
    assert block.commit_write() == "done"


def test_switched_reset_drops_pending_write(block):
    packet = bank_packet(2, 1, 0, 0, [9] * 16)
    for index, byte in enumerate(packet):
        block.config_byte(byte, index == len(packet) - 1)
    assert block.assert_switched_reset() == "drop"
    assert block.commit_write() is None
    assert block.lanes[2].engines[1].next_state[0][0] == 0
    block.release_switched_reset()
    assert block.ready(0)


def test_switched_reset_keeps_pending_write_to_lane_1(block):
    packet = record_packet(1, 0, 2, 0x77)
    for index, byte in enumerate(packet):
        block.config_byte(byte, index == len(packet) - 1)
    assert block.assert_switched_reset() is None
    assert block.commit_write() == "done"


# RESETS AND POWER

def test_switched_reset_abandons_open_values(block):
    for byte in b"abc%4":
        block.value_byte(2, 9, byte, False)
    for byte in b"%4":
        block.value_byte(0, 9, byte, False)
    block.assert_switched_reset()
    assert not block.ready(2) and not block.ready(3) and block.ready(0)
    block.release_switched_reset()
    assert block.value(2, 9, b"1def") == (b"1def", expected_verdict(2, 9, b"1def"))
    assert block.value(0, 9, b"1b")[1] == expected_verdict(0, 9, b"%41b")


def test_block_reset_abandons_every_open_value(block):
    for lane in range(4):
        block.value_byte(lane, 1, ord("%"), False)
    block.reset()
    for lane in range(4):
        assert block.value(lane, 1, b"41") == (b"41", expected_verdict(lane, 1, b"41"))


def test_block_reset_discards_partial_packet(block):
    block.config_byte(hvn.CFG_RECORD, False)
    block.config_byte(0x03, False)
    block.reset()
    assert block.configure(class_packet(0x30, 4)) == "done"
    assert block.class_map[0x30] == 4


def test_tables_survive_resets(block):
    block.reset()
    block.assert_switched_reset()
    block.release_switched_reset()
    for lane in range(4):
        assert block.value(lane, 0, b"ab%25")[1] == expected_verdict(lane, 0, b"ab%25")


def test_power_off_loses_switched_tables_only(block):
    block.set_isolation(True)
    block.assert_switched_reset()
    block.power_off_switched()
    block.release_switched_reset()
    block.set_isolation(False)
    assert block.value(1, 0, b"ab")[1].match == 1
    with pytest.raises(hvn.UnknownTableEntry):
        block.value(2, 0, b"ab")
    block.reset()
    load_lane(block, 2)
    assert block.value(2, 0, b"ab")[1] == expected_verdict(2, 0, b"ab")


def test_isolated_lanes_not_ready(block):
    block.set_isolation(True)
    assert [block.ready(lane) for lane in range(4)] == [True, True, False, False]
    with pytest.raises(hvn.NotReady):
        block.value_byte(3, 0, ord("a"), True)


# LANE CONTROL

PLAIN_TABS = [0, FLAG_CONTROL, FLAG_BAD_ESCAPE]
FLAGGED_TABS = [FLAG_CONTROL, FLAG_CONTROL, FLAG_BAD_ESCAPE | FLAG_CONTROL]


def control_packet(lane, control):
    return bytes([hvn.CFG_CONTROL | lane << 4, control])


def tab_flags(block, lane):
    """Flags of a plain tab, a decoded tab and a tab that breaks an escape, each a value of its own."""
    return [block.value(lane, 30, value)[1].flags for value in (b"\t", b"%09", b"%4\t")]


def send_packet(block, packet):
    for index, byte in enumerate(packet):
        block.config_byte(byte, index == len(packet) - 1)


@pytest.mark.parametrize("value, output, flags", [
    (b"\t", b"\t", FLAG_CONTROL),
    (b"a\tB", b"a\tb", FLAG_CONTROL),
    (b"%09", b"\t", FLAG_CONTROL),
    (b"%4\t", b"\t", FLAG_BAD_ESCAPE | FLAG_CONTROL),
    (b"%\t", b"\t", FLAG_BAD_ESCAPE | FLAG_CONTROL),
    (b"\t%25", b"\t%", FLAG_CONTROL | FLAG_DOUBLE_ESCAPE),
    (b"%25", b"%", FLAG_DOUBLE_ESCAPE),
    (b"ab", b"ab", 0),
], ids=lambda value: value.hex() if isinstance(value, bytes) else str(value))
def test_plain_tab_is_control_byte_when_rule_is_off(value, output, flags):
    assert hvn.normalize_value(value, tab_plain=False) == (output, flags)


def test_tab_rule_changes_nothing_but_plain_tabs():
    generator = random.Random(5)
    for _ in range(2000):
        value = gen_cases.random_value(generator).replace(b"\t", b"")
        if value:
            assert hvn.normalize_value(value, tab_plain=False) == hvn.normalize_value(value)


def test_tab_rule_on_after_power_on(block):
    assert [tab_flags(block, lane) for lane in range(hvn.LANES)] == [PLAIN_TABS] * hvn.LANES


def test_control_packet_sets_each_lane_alone(block):
    expected = [PLAIN_TABS] * hvn.LANES
    for lane in range(hvn.LANES):
        assert block.configure(control_packet(lane, 0x00)) == "done"
        expected[lane] = FLAGGED_TABS
        assert [tab_flags(block, other) for other in range(hvn.LANES)] == expected
    for lane in range(hvn.LANES):
        assert block.configure(control_packet(lane, 0x01)) == "done"
        expected[lane] = PLAIN_TABS
        assert [tab_flags(block, other) for other in range(hvn.LANES)] == expected


@pytest.mark.parametrize("control, tabs", [
    (0xFF, PLAIN_TABS),
    (0x03, PLAIN_TABS),
    (0xFE, FLAGGED_TABS),
    (0x80, FLAGGED_TABS),
], ids=lambda value: f"{value:02x}" if isinstance(value, int) else "")
def test_reserved_control_bits_ignored(block, control, tabs):
    assert block.configure(control_packet(2, 0x01 ^ tabs[0])) == "done"
    assert block.configure(control_packet(2, control)) == "done"
    assert tab_flags(block, 2) == tabs


@pytest.mark.parametrize("packet", [
    bytes([hvn.CFG_CONTROL | 1 << 4]),
    bytes([hvn.CFG_CONTROL | 1 << 4, 0x00, 0x00]),
    bytes([hvn.CFG_CONTROL | 1 << 4 | 1 << 6, 0x00]),
    bytes([hvn.CFG_CONTROL | 1 << 4 | 1 << 7, 0x00]),
    bytes([hvn.CFG_CONTROL | 1 << 4 | 3 << 6, 0x00]),
], ids=lambda packet: packet.hex())
def test_malformed_control_packet_dropped(block, packet):
    assert block.configure(packet) == "drop"
    assert tab_flags(block, 1) == PLAIN_TABS
    assert block.configure(control_packet(1, 0x00)) == "done"


@pytest.mark.parametrize("target", [0, 1, 2, 3])
def test_control_write_pauses_its_lane_and_lane_0(block, target):
    send_packet(block, control_packet(target, 0x00))
    assert [block.ready(lane) for lane in range(4)] == [lane not in (0, target) for lane in range(4)]
    assert block.commit_write() == "done"
    assert all(block.ready(lane) for lane in range(4))


def test_open_value_takes_new_rule_after_pause(block):
    block.value_byte(1, 2, 0x09, False)
    block.value_byte(1, 3, ord("a"), False)
    assert block.configure(control_packet(1, 0x00)) == "done"
    assert block.value_byte(1, 2, ord("b"), True)[1].flags == 0
    assert block.value_byte(1, 3, 0x09, True)[1].flags == FLAG_CONTROL
    block.value_byte(1, 2, 0x09, False)
    assert block.configure(control_packet(1, 0x01)) == "done"
    assert block.value_byte(1, 2, ord("b"), True)[1].flags == FLAG_CONTROL


def test_lane_0_value_bytes_between_control_bytes(block):
    packet = control_packet(0, 0x00)
    block.config_byte(packet[0], False)
    assert block.value_byte(0, 4, 0x09, True)[1].flags == 0
    block.value_byte(0, 5, 0x09, False)
    block.config_byte(packet[1], True)
    assert block.commit_write() == "done"
    assert block.value_byte(0, 5, ord("c"), True)[1].flags == 0
    assert tab_flags(block, 0) == FLAGGED_TABS


@pytest.mark.parametrize("lane", [2, 3])
@pytest.mark.parametrize("condition", ["isolated", "reset"])
def test_control_write_to_switched_lane_off_dropped(block, lane, condition):
    if condition == "isolated":
        block.set_isolation(True)
    else:
        block.assert_switched_reset()
    assert block.configure(control_packet(lane, 0x00)) == "drop"
    assert block.configure(control_packet(1, 0x00)) == "done"
    block.set_isolation(False)
    block.release_switched_reset()
    assert tab_flags(block, lane) == PLAIN_TABS
    assert tab_flags(block, 1) == FLAGGED_TABS


def test_control_write_isolation_decided_in_write_cycle(block):
    send_packet(block, control_packet(3, 0x00))
    block.set_isolation(True)
    assert block.commit_write() == "drop"
    block.set_isolation(False)
    assert tab_flags(block, 3) == PLAIN_TABS


def test_switched_reset_drops_pending_control_write(block):
    send_packet(block, control_packet(2, 0x00))
    assert block.assert_switched_reset() == "drop"
    assert block.commit_write() is None
    block.release_switched_reset()
    assert tab_flags(block, 2) == PLAIN_TABS


def test_block_reset_restores_tab_rule_and_discards_control_write(block):
    for lane in range(hvn.LANES):
        block.configure(control_packet(lane, 0x00))
    send_packet(block, control_packet(1, 0x00))
    block.reset()
    assert block.commit_write() is None
    assert [tab_flags(block, lane) for lane in range(hvn.LANES)] == [PLAIN_TABS] * hvn.LANES
    assert block.configure(control_packet(1, 0x00)) == "done"
    assert tab_flags(block, 1) == FLAGGED_TABS


def test_switched_reset_restores_switched_lanes_only(block):
    for lane in range(hvn.LANES):
        block.configure(control_packet(lane, 0x00))
    block.assert_switched_reset()
    block.release_switched_reset()
    assert [tab_flags(block, lane) for lane in range(hvn.LANES)] == [FLAGGED_TABS] * 2 + [PLAIN_TABS] * 2
    assert block.configure(control_packet(3, 0x00)) == "done"
    assert tab_flags(block, 3) == FLAGGED_TABS


def test_power_cycle_restores_switched_tab_rule(block):
    for lane in range(hvn.LANES):
        block.configure(control_packet(lane, 0x00))
    block.set_isolation(True)
    block.assert_switched_reset()
    block.power_off_switched()
    assert block.configure(control_packet(2, 0x00)) == "drop"
    block.release_switched_reset()
    block.set_isolation(False)
    for lane in (2, 3):
        load_lane(block, lane)
    assert [tab_flags(block, lane) for lane in range(hvn.LANES)] == [FLAGGED_TABS] * 2 + [PLAIN_TABS] * 2


# VERDICT ORDER AND LATENCY

def test_order_lower_lane_first_in_a_cycle():
    ends = [hvn.ValueEnd(5, 3), hvn.ValueEnd(5, 0), hvn.ValueEnd(5, 2), hvn.ValueEnd(5, 1)]
    assert [end.lane for end in hvn.verdict_order(ends)] == [0, 1, 2, 3]


def test_order_oldest_entry_first():
    ends = [hvn.ValueEnd(9, 0, "late"), hvn.ValueEnd(4, 3, "early"), hvn.ValueEnd(6, 1, "middle")]
    assert [end.payload for end in hvn.verdict_order(ends)] == ["early", "middle", "late"]


def test_two_ends_of_one_lane_in_one_cycle_rejected():
    with pytest.raises(ValueError):
        hvn.verdict_order([hvn.ValueEnd(3, 1), hvn.ValueEnd(3, 1)])


def test_single_verdict_leaves_seven_cycles_after_last_byte():
    assert hvn.verdict_departures([hvn.ValueEnd(20, 2)])[0][1] == 27


def test_review_case_of_two_streams_in_runs_of_two():
    ends = [hvn.ValueEnd(cycle, lane) for cycle in (5, 7) for lane in range(4)]
    departures = hvn.verdict_departures(ends)
    assert [edge for _, edge in departures] == list(range(12, 20))
    assert max(edge - end.cycle for end, edge in departures) == 12
    assert hvn.contract_violation(end.cycle for end in ends) == (5, 7)


def test_review_case_of_four_ends_then_one_each_cycle():
    ends = [hvn.ValueEnd(0, lane) for lane in range(4)]
    ends += [hvn.ValueEnd(cycle, 0) for cycle in range(1, 48)]
    departures = hvn.verdict_departures(ends)
    assert max(edge - end.cycle for end, edge in departures) == hvn.VRD_LATENCY_BOUND
    assert hvn.meets_latency_contract(end.cycle for end in ends)


@pytest.mark.parametrize("cycles, meets", [
    pytest.param([0, 0, 0, 0], True, id="four_in_one_cycle"),
    pytest.param([0, 0, 0, 0, 1, 1, 1, 1], False, id="four_in_two_cycles"),
    pytest.param([0, 0, 0, 0, 1, 2, 3, 4, 5], True, id="four_then_one_each"),
    pytest.param([0, 0, 0, 0, 1, 1, 2], False, id="six_in_two_cycles"),
    pytest.param(list(range(100)), True, id="one_each_cycle"),
    pytest.param([0, 0, 0, 0, 10, 10, 10, 10], True, id="bursts_apart"),
    pytest.param([0, 0, 0, 0, 2, 2, 2, 3], False, id="eight_in_four_cycles"),
])
def test_contract_windows(cycles, meets):
    assert hvn.meets_latency_contract(cycles) == meets


def test_contract_holds_exactly_when_latency_bound_holds():
    generator = random.Random(3)
    outcomes = set()
    for _ in range(3000):
        ends = []
        for cycle in range(generator.randint(1, 30)):
            lanes = generator.sample(range(4), generator.choice([0, 0, 1, 1, 1, 2, 3, 4]))
            ends += [hvn.ValueEnd(cycle, lane) for lane in lanes]
        if not ends:
            continue
        worst = max(edge - end.cycle for end, edge in hvn.verdict_departures(ends))
        meets = hvn.meets_latency_contract(end.cycle for end in ends)
        assert (worst <= hvn.VRD_LATENCY_BOUND) == meets
        outcomes.add(meets)
    assert outcomes == {True, False}


def test_backpressure_delays_but_keeps_order():
    ends = [hvn.ValueEnd(cycle, lane) for cycle in range(6) for lane in (0, 2)]
    stalled = {10, 11, 12, 15}
    departures = hvn.verdict_departures(ends, lambda edge: edge not in stalled)
    edges = [edge for _, edge in departures]
    assert [end for end, _ in departures] == sorted(ends)
    assert edges == sorted(set(edges))
    assert not stalled & set(edges)
    assert all(edge >= end.cycle + hvn.VRD_LATENCY for end, edge in departures)


# CROSS-CHECK FILE

def read_memh(path):
    data = []
    for line in path.read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            data.append(int(text, 16))
    return data


def parse_records(data):
    records = []
    position = 0
    while True:
        count = data[position]
        position += 1
        if count == 0:
            break
        value = bytes(data[position:position + count])
        position += count
        output_count = data[position]
        output = bytes(data[position + 1:position + 1 + output_count])
        position += 1 + output_count
        records.append((value, output, data[position]))
        position += 1
    assert position == len(data)
    return records


def test_cases_file_is_current(tmp_path):
    fresh = tmp_path / "normalize.memh"
    gen_cases.write(fresh, gen_cases.records(320, gen_cases.SEED))
    committed = ROOT / "tests" / "cases" / "normalize.memh"
    assert committed.read_text() == fresh.read_text()
    assert committed.read_text().startswith("// Generated by model/gen_cases.py")


def test_cases_file_records():
    data = read_memh(ROOT / "tests" / "cases" / "normalize.memh")
    records = parse_records(data)
    assert 200 <= len(records) <= 400
    assert len(data) <= 65536
    flags_seen = set()
    for value, output, flags in records:
        assert 1 <= len(value) <= hvn.MAX_VALUE_BYTES
        assert 1 <= len(output) <= len(value)
        assert flags < 8
        assert hvn.normalize_value(value) == (output, flags)
        flags_seen.add(flags)
    assert flags_seen == set(range(8))
    values = [value for value, _, _ in records]
    assert any(value.endswith(b"%") for value in values)
    assert any(value[-2:-1] == b"%" and value[-1:] in HEX_DIGITS for value in values)
    assert any(b"%25" in value for value in values)
    assert any(0x7F in value for value in values)
    assert any(b"%7f" in value.lower() for value in values)
    assert any(0x09 in value for value, _, flags in records if flags == 0)
    assert any(b"%09" in value for value in values)
    assert any(b"%0\t" in value for value in values)
    assert all(f"%{byte:02x}".encode() in b"".join(values) for byte in range(256))
    assert all(f"%{byte:02X}".encode() in b"".join(values) for byte in range(256))
