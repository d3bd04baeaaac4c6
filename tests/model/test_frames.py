import numpy as np
import pytest

from knnmodel import frames
from knnmodel.frames import parse_message, records_per_frame

TYPE_NAMES = {
    0x01: "REG_WRITE", 0x02: "REG_READ", 0x10: "TILE_DATA", 0x11: "SCAN_DATA",
    0x20: "BUILD", 0x21: "BATCH", 0x22: "ABORT",
    0x81: "REG_WRITE_ACK", 0x82: "REG_READ_RESP", 0x90: "RESULT", 0xA0: "STATUS",
}

ONE = 1 << 16
ROTATION = [[ONE, 0, -131072], [0, ONE, -1], [131071, 0, ONE]]
TRANSLATION = [-1, 2**31 - 1, -(2**31)]


def hexbytes(text):
    return bytes.fromhex(text.replace(" ", ""))


def check_type(message, code):
    value = message["type"]
    if isinstance(value, str):
        assert value.upper() == TYPE_NAMES[code]
    else:
        assert int(value) == code


def same(left, right):
    return np.array_equal(np.asarray(left, dtype=np.int64), np.asarray(right, dtype=np.int64))


# Hand-written layouts

EXAMPLES = {
    "reg_write": (
        lambda: frames.pack_reg_write(0x1234, [(0x0010, 0xDEADBEEF), (0x0004, 1)]),
        "01 02 1234  0010 DEADBEEF  0004 00000001"),
    "reg_read": (
        lambda: frames.pack_reg_read(0xFFFE, [0x0000, 0x00FF, 0xABCD]),
        "02 03 FFFE  0000 00FF ABCD"),
    "tile_data": (
        lambda: frames.pack_tile_data(1, 7, 244, [(1, -2, 3), (-32768, 32767, 0)]),
        "10 01 0007 00F4 0002  0001 FFFE 0003  8000 7FFF 0000"),
    "scan_data": (
        lambda: frames.pack_scan_data(0, 0x8001, 32767, [(-1, 256, -256)]),
        "11 00 8001 7FFF 0001  FFFF 0100 FF00"),
    "build": (
        lambda: frames.pack_build(1, 0xBEEF, 16384, 6),
        "20 01 BEEF 4000 06 00"),
    "batch": (
        lambda: frames.pack_batch(0, 0x0102, 0x0304, 0x0506, 32768, 8, ROTATION, TRANSLATION),
        "21 00 0102 0304 0506 8000 08 00"
        " 00010000 00000000 FFFE0000"
        " 00000000 00010000 FFFFFFFF"
        " 0001FFFF 00000000 00010000"
        " FFFFFFFF 7FFFFFFF 80000000"),
    "abort": (
        lambda: frames.pack_abort(0xABCD),
        "22 00 ABCD"),
}


@pytest.mark.parametrize("name", sorted(EXAMPLES))
def test_layout_by_hand(name):
    pack, expected = EXAMPLES[name]
    assert bytes(pack()) == hexbytes(expected)


def test_batch_is_sixty_bytes():
    assert len(EXAMPLES["batch"][0]()) == 60


# Pack and parse

def test_reg_write_round_trip():
    pairs = [(0x0010, 0xDEADBEEF), (0xFFFF, 0), (0x0004, 1)]
    message = parse_message(frames.pack_reg_write(0x0102, pairs))
    check_type(message, 0x01)
    assert message["tag"] == 0x0102
    assert [(int(a), int(d)) for a, d in message["pairs"]] == pairs


def test_reg_read_round_trip():
    addrs = list(range(0, 128, 2))
    message = parse_message(frames.pack_reg_read(0xFFFF, addrs))
    check_type(message, 0x02)
    assert message["tag"] == 0xFFFF
    assert [int(a) for a in message["addrs"]] == addrs


@pytest.mark.parametrize("pack, code, offset", [
    (frames.pack_tile_data, 0x10, 16384 - 244),
    (frames.pack_scan_data, 0x11, 32768 - 244),
])
def test_data_round_trip(pack, code, offset):
    points = np.random.default_rng(200).integers(-32768, 32768, size=(244, 3))
    message = parse_message(pack(1, 0xFFFF, offset, points))
    check_type(message, code)
    assert message["area"] == 1
    assert message["offset"] == offset
    id_field = "tile_id" if code == 0x10 else "scan_id"
    assert message[id_field] == 0xFFFF
    assert same(message["points"], points)


def test_build_round_trip():
    message = parse_message(frames.pack_build(0, 513, 1, 0))
    check_type(message, 0x20)
    assert (message["area"], message["tile_id"], message["count"], message["depth"]) == (0, 513, 1, 0)


def test_batch_round_trip():
    message = parse_message(frames.pack_batch(1, 65535, 17, 18, 1, 1, ROTATION, TRANSLATION))
    check_type(message, 0x21)
    fields = ("scan_area", "batch", "tile_id", "scan_id", "length", "k")
    assert tuple(message[name] for name in fields) == (1, 65535, 17, 18, 1, 1)
    assert same(np.reshape(message["R"], (3, 3)), ROTATION)
    assert same(message["t"], TRANSLATION)


@pytest.mark.parametrize("k, length, entry", [(0, 1, 0), (9, 1, 0), (1, 0, 0), (1, 32769, 0), (1, 1, 131072)])
def test_batch_refused_by_engine_still_parses(k, length, entry):
    # These are answered with a BATCH_REFUSED status, so the message itself is well formed
    rotation = [row[:] for row in ROTATION]
    rotation[2][1] = entry
    message = parse_message(frames.pack_batch(0, 1, 2, 3, length, k, rotation, TRANSLATION))
    check_type(message, 0x21)
    assert (message["k"], message["length"]) == (k, length)
    assert same(np.reshape(message["R"], (3, 3)), rotation)


def test_abort_round_trip():
    message = parse_message(frames.pack_abort(0))
    check_type(message, 0x22)
    assert message["tag"] == 0


@pytest.mark.parametrize("payload, code", [
    ("81 02 1234", 0x81),
    ("82 02 FFFE DEADBEEF 00000001", 0x82),
    ("A0 03 00 01 0A0B 0C0D 00000092 0001 06 00 0002 0003" + " 00" * 12, 0xA0),
])
def test_engine_messages_parse(payload, code):
    check_type(parse_message(hexbytes(payload)), code)


# Result frames

def result_example():
    indices = [[5, 0x3FFF], [0x1234, 7]]
    dists = [[3, 2**34 - 1], [3 * 65535**2, 0]]
    return frames.pack_result_frames(0x0A0B, 0x0C0D, 2, np.array(indices), np.array(dists, dtype=np.uint64),
                                     np.array([False, True]))


def test_result_layout_by_hand():
    payloads = result_example()
    assert len(payloads) == 1
    expected = hexbytes(
        "90 02 0A0B 0C0D 0000"
        " 0A0B 0000  0014 0000 0003  FFFF FFFF FFFF"
        " 0A0B 8001  48D2 FFFA 0003  001C 0000 0000")
    assert bytes(payloads[0]) == expected


def test_result_frame_parses():
    message = parse_message(bytes(result_example()[0]))
    check_type(message, 0x90)


# The specification's table: the most that fit in 1,472 bytes, except k = 5, where the
# image sends 42 although 43 would fit
@pytest.mark.parametrize("k, records", [(1, 146), (2, 91), (3, 66), (4, 52), (5, 42), (6, 36), (7, 31), (8, 28)])
def test_records_per_frame(k, records):
    assert records_per_frame(k) == records
    assert 8 + records * (4 + 6 * k) <= 1472
    assert (8 + (records + 1) * (4 + 6 * k) <= 1472) == (k == 5)


def decode_records(payload, k):
    size = 4 + 6 * k
    body = payload[8:]
    assert len(body) % size == 0
    records = []
    for start in range(0, len(body), size):
        record = body[start:start + size]
        batch = int.from_bytes(record[0:2], "big")
        word = int.from_bytes(record[2:4], "big")
        neighbors = []
        for slot in range(k):
            value = int.from_bytes(record[4 + 6 * slot:10 + 6 * slot], "big")
            neighbors.append((value >> 34, value & (2**34 - 1)))
        records.append((batch, word & 0x7FFF, word >> 15, neighbors))
    return records


@pytest.mark.parametrize("k, queries", [(1, 300), (1, 146), (1, 147), (8, 57), (8, 28), (3, 1), (5, 200)])
def test_batch_frames(k, queries):
    generator = np.random.default_rng(k * 1000 + queries)
    indices = generator.integers(0, 16384, size=(queries, k))
    dists = generator.integers(0, 2**34, size=(queries, k), dtype=np.int64)
    sat = generator.integers(0, 2, size=queries).astype(bool)
    payloads = [bytes(p) for p in frames.pack_result_frames(0x7001, 0x0203, k, indices, dists, sat)]

    per_frame = records_per_frame(k)
    assert len(payloads) == -(-queries // per_frame)
    decoded = []
    for sequence, payload in enumerate(payloads):
        assert len(payload) <= 1472
        count = payload[1]
        full = sequence < len(payloads) - 1
        assert count == (per_frame if full else queries - per_frame * sequence)
        assert payload[0] == 0x90
        assert payload[2:4] == bytes([0x70, 0x01])
        assert payload[4:6] == bytes([0x02, 0x03])
        assert int.from_bytes(payload[6:8], "big") == sequence
        assert len(payload) == 8 + count * (4 + 6 * k)
        decoded += decode_records(payload, k)

    assert [record[1] for record in decoded] == list(range(queries))
    for query, (batch, _, flag, neighbors) in enumerate(decoded):
        assert batch == 0x7001
        assert flag == int(sat[query])
        assert neighbors == [(int(i), int(d)) for i, d in zip(indices[query], dists[query])]


def test_largest_batch_sequence_numbers():
    queries = 32768
    indices = np.zeros((queries, 8), dtype=np.int64)
    dists = np.zeros((queries, 8), dtype=np.int64)
    payloads = frames.pack_result_frames(1, 2, 8, indices, dists, np.zeros(queries, dtype=bool))
    assert len(payloads) == 1171
    assert int.from_bytes(bytes(payloads[-1])[6:8], "big") == 1170
    last = decode_records(bytes(payloads[-1]), 8)
    assert last[-1][1] == 32767


# Malformed payloads

MALFORMED = {
    "empty": "",
    "unknown_type": "55 00 0000",
    "reg_write_short": "01 02 1234 0010 DEADBEEF",
    "reg_write_none": "01 00 1234",
    "reg_write_header": "01 01 12",
    "reg_read_short": "02 03 FFFE 0000 00FF",
    "reg_read_none": "02 00 FFFE",
    "tile_header_short": "10 01 0007 00F4 00",
    "tile_points_short": "10 01 0007 00F4 0003 0001 FFFE 0003 8000 7FFF 0000",
    "tile_no_points": "10 01 0007 00F4 0000",
    "scan_partial_point": "11 00 0001 0000 0001 0001 0002",
    "build_short": "20 01 BEEF 4000 06",
    "batch_short": "21 00 0102 0304 0506 8000 08 00" + " 00010000" * 11,
    "abort_short": "22 00 AB",
    "reg_read_resp_short": "82 02 FFFE DEADBEEF",
    "status_short": "A0 03 00 01 0A0B 0C0D 00000092 0001 06 00 0002 0003" + " 00" * 11,
    "result_partial_record": "90 02 0A0B 0C0D 0000 0A0B 0000 0014 0000 0003 0A0B 8001 48D2",
    "reg_write_long": "01 01 1234 0010 DEADBEEF 00",
    "reg_read_long": "02 01 FFFE 0000 00FF",
    "tile_points_long": "10 01 0007 00F4 0001 0001 FFFE 0003 8000 7FFF 0000",
    "build_long": "20 01 BEEF 4000 06 00 00",
    "batch_long": "21 00 0102 0304 0506 8000 08 00" + " 00010000" * 12 + " 00",
    "abort_long": "22 00 ABCD 00",
    "reg_write_ack_long": "81 02 1234 00",
    "status_long": "A0 03 00 01 0A0B 0C0D 00000092 0001 06 00 0002 0003" + " 00" * 13,
}


@pytest.mark.parametrize("name", sorted(MALFORMED))
def test_malformed_payload_refused(name):
    with pytest.raises(ValueError):
        parse_message(hexbytes(MALFORMED[name]))


def test_too_many_register_pairs_refused():
    payload = hexbytes("01 41 0000") + hexbytes("0000 00000000") * 65
    with pytest.raises(ValueError):
        parse_message(payload)


def test_too_many_points_refused():
    payload = hexbytes("10 00 0000 0000 00F5") + bytes(6 * 245)
    with pytest.raises(ValueError):
        parse_message(payload)


# Bad arguments

BAD_CALLS = {
    "reg_write_none": lambda: frames.pack_reg_write(1, []),
    "reg_write_65": lambda: frames.pack_reg_write(1, [(0, 0)] * 65),
    "reg_write_address": lambda: frames.pack_reg_write(1, [(0x10000, 0)]),
    "reg_write_data": lambda: frames.pack_reg_write(1, [(0, 2**32)]),
    "reg_write_tag": lambda: frames.pack_reg_write(0x10000, [(0, 0)]),
    "reg_read_none": lambda: frames.pack_reg_read(1, []),
    "reg_read_65": lambda: frames.pack_reg_read(1, [0] * 65),
    "tile_area": lambda: frames.pack_tile_data(2, 0, 0, [(0, 0, 0)]),
    "tile_no_points": lambda: frames.pack_tile_data(0, 0, 0, np.zeros((0, 3))),
    "tile_245_points": lambda: frames.pack_tile_data(0, 0, 0, np.zeros((245, 3))),
    "tile_offset": lambda: frames.pack_tile_data(0, 0, 16384, [(0, 0, 0)]),
    "tile_coordinate": lambda: frames.pack_tile_data(0, 0, 0, [(0, 32768, 0)]),
    "scan_offset": lambda: frames.pack_scan_data(0, 0, 32768, [(0, 0, 0)]),
    "scan_id": lambda: frames.pack_scan_data(0, 0x10000, 0, [(0, 0, 0)]),
    "build_tile_id": lambda: frames.pack_build(0, 0x10000, 16, 1),
    "build_depth": lambda: frames.pack_build(0, 0, 16, 256),
    "batch_k": lambda: frames.pack_batch(0, 0, 0, 0, 1, 256, ROTATION, TRANSLATION),
    "batch_rotation_word": lambda: frames.pack_batch(0, 0, 0, 0, 1, 1, [[2**31, 0, 0], [0, 0, 0], [0, 0, 0]], TRANSLATION),
    "batch_translation_word": lambda: frames.pack_batch(0, 0, 0, 0, 1, 1, ROTATION, [0, 0, -(2**31) - 1]),
    "batch_rotation_shape": lambda: frames.pack_batch(0, 0, 0, 0, 1, 1, [[ONE, 0, 0], [0, ONE, 0]], TRANSLATION),
    "abort_tag": lambda: frames.pack_abort(-1),
    "result_index": lambda: frames.pack_result_frames(0, 0, 1, np.array([[0x4000]]), np.array([[0]]), np.array([False])),
    "result_distance": lambda: frames.pack_result_frames(0, 0, 1, np.array([[0]]), np.array([[2**34]]), np.array([False])),
    "result_k": lambda: frames.pack_result_frames(0, 0, 9, np.zeros((1, 9), dtype=int), np.zeros((1, 9), dtype=int), np.array([False])),
    "result_shape": lambda: frames.pack_result_frames(0, 0, 2, np.zeros((1, 1), dtype=int), np.zeros((1, 1), dtype=int), np.array([False])),
    "records_k0": lambda: records_per_frame(0),
    "records_k9": lambda: records_per_frame(9),
}


@pytest.mark.parametrize("name", sorted(BAD_CALLS))
def test_bad_arguments_refused(name):
    with pytest.raises(ValueError):
        BAD_CALLS[name]()
