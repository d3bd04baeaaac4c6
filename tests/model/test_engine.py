import numpy as np
import pytest

from knnmodel import frames
from knnmodel.engine import Engine
from knnmodel.fixed import transform_points
from knnmodel.search import search
from knnmodel.tree import build_tree

ONE = 1 << 16
IDENTITY = [[ONE, 0, 0], [0, ONE, 0], [0, 0, ONE]]
TURN = [[56756, -32768, 0], [32768, 56756, 0], [0, 0, ONE]]
SHIFT = [250 * ONE, -40 * ONE, 3 * ONE // 2]

BUILD_DONE, BUILD_REFUSED, BATCH_DONE, BATCH_REFUSED, BATCH_ABORTED, BUILD_ABORTED, DATA_REFUSED = range(1, 8)
OK, BAD_DEPTH, INCOMPLETE, BUSY, NO_TILE, BAD_TRANSFORM, BAD_LENGTH, WRONG_SCAN = range(8)
LINK_LOST, RESET, TIMEOUT, HOST_ABORT, BAD_K = range(8, 13)


def collect(value):
    return [bytes(payload) for payload in (value or [])]


def status_of(payload):
    assert len(payload) == 32 and payload[0] == 0xA0
    assert payload[15] == 0 and payload[20:] == bytes(12)
    field = lambda start, end: int.from_bytes(payload[start:end], "big")
    return {"kind": payload[1], "code": payload[2], "copy": payload[3], "id": field(4, 6),
            "tile_id": field(6, 8), "count": field(8, 12), "frames": field(12, 14), "depth": payload[14],
            "aborts": field(16, 18), "refused": field(18, 20)}


def statuses(payloads):
    return [status_of(p) for p in payloads if p[0] == 0xA0]


def results(payloads):
    return [p for p in payloads if p[0] == 0x90]


def upload(engine, pack, area, ident, points, offsets=None):
    points = np.asarray(points)
    if offsets is None:
        offsets = range(0, len(points), 244)
    out = []
    for offset in offsets:
        out += collect(engine.handle(pack(area, ident, offset, points[offset:offset + 244])))
    return out


def tile_points(n_points, seed=1):
    return np.random.default_rng(seed).integers(-3000, 3000, size=(n_points, 3))


def scan_points(n_points, seed=2):
    points = np.random.default_rng(seed).integers(-3000, 3000, size=(n_points, 3))
    points[:3] = [[32700, 0, 0], [-32768, 100, 5], [0, 32767, 32767]]
    return points


def expected_frames(tile, depth, scan, batch, tile_id, k, rotation, translation):
    tree = build_tree(np.asarray(tile, dtype=np.int16), depth)
    queries, sat = transform_points(rotation, translation, np.asarray(scan, dtype=np.int16))
    indices, dists = search(tree, queries, k)
    return [bytes(p) for p in frames.pack_result_frames(batch, tile_id, k, indices, dists, sat)], tree


@pytest.fixture
def loaded():
    engine = Engine()
    tile = tile_points(500)
    scan = scan_points(600)
    assert upload(engine, frames.pack_tile_data, 0, 5, tile) == []
    assert upload(engine, frames.pack_scan_data, 1, 9, scan) == []
    return engine, tile, scan


# Registers

def test_identity_registers():
    engine = Engine()
    out = collect(engine.handle(frames.pack_reg_read(0x0102, [0x0000, 0x0004, 0x0018, 0x001C, 0x0200])))
    expected = bytes.fromhex("82 05 0102 4E4B4E4E 00010004 C0A80A02 00004E4E 00000000".replace(" ", ""))
    assert out == [expected]


def test_register_write_acknowledged_and_read_back():
    engine = Engine()
    out = collect(engine.handle(frames.pack_reg_write(0x1234, [(0x001C, 0x00005000), (0x0000, 0)])))
    assert out == [bytes.fromhex("81021234")]
    out = collect(engine.handle(frames.pack_reg_read(1, [0x001C, 0x0000])))
    assert out == [bytes.fromhex("82 02 0001 00005000 4E4B4E4E".replace(" ", ""))]


# Build and batch

def test_build_done(loaded):
    engine, tile, _ = loaded
    out = collect(engine.handle(frames.pack_build(0, 5, 500, 3)))
    tree = build_tree(np.asarray(tile, dtype=np.int16), 3)
    [status] = statuses(out)
    assert (status["kind"], status["code"]) == (BUILD_DONE, OK)
    assert (status["id"], status["tile_id"], status["count"], status["depth"]) == (5, 5, 500, 3)
    assert status["frames"] == tree.rows_used
    assert status["copy"] in (0, 1)


@pytest.mark.parametrize("k", [1, 2, 8])
def test_batch_matches_model(loaded, k):
    engine, tile, scan = loaded
    collect(engine.handle(frames.pack_build(0, 5, 500, 3)))
    out = collect(engine.handle(frames.pack_batch(1, 0x0777, 5, 9, 600, k, TURN, SHIFT)))
    expected, _ = expected_frames(tile, 3, scan, 0x0777, 5, k, TURN, SHIFT)
    assert results(out) == expected
    assert out[-1][0] == 0xA0
    [status] = statuses(out)
    assert (status["kind"], status["code"], status["id"], status["tile_id"]) == (BATCH_DONE, OK, 0x0777, 5)
    assert (status["count"], status["frames"]) == (600, len(expected))


def test_shorter_batch_uses_scan_prefix(loaded):
    engine, tile, scan = loaded
    collect(engine.handle(frames.pack_build(0, 5, 500, 3)))
    # the area holds 600 points, so a 300-point batch is not complete for its length
    out = collect(engine.handle(frames.pack_batch(1, 1, 5, 9, 300, 1, IDENTITY, [0, 0, 0])))
    [status] = statuses(out)
    assert (status["kind"], status["code"]) == (BATCH_REFUSED, INCOMPLETE)


@pytest.mark.parametrize("count, depth, code", [(500, 9, BAD_DEPTH), (500, 0, BAD_DEPTH), (500, 7, BAD_DEPTH),
                                                (400, 3, INCOMPLETE)])
def test_build_refused(loaded, count, depth, code):
    engine, _, _ = loaded
    out = collect(engine.handle(frames.pack_build(0, 5, count, depth)))
    [status] = statuses(out)
    assert (status["kind"], status["code"], status["id"]) == (BUILD_REFUSED, code, 5)


def test_build_of_other_tile_id_refused(loaded):
    engine, _, _ = loaded
    [status] = statuses(collect(engine.handle(frames.pack_build(0, 6, 500, 3))))
    assert (status["kind"], status["code"]) == (BUILD_REFUSED, INCOMPLETE)


def bad_rotation(entry):
    rotation = [row[:] for row in IDENTITY]
    rotation[2][0] = entry
    return rotation


@pytest.mark.parametrize("scan_id, length, k, rotation, tile_id, code", [
    (9, 600, 0, IDENTITY, 5, BAD_K),
    (9, 600, 9, IDENTITY, 5, BAD_K),
    (9, 0, 1, IDENTITY, 5, BAD_LENGTH),
    (9, 32769, 1, IDENTITY, 5, BAD_LENGTH),
    (9, 600, 1, bad_rotation(131072), 5, BAD_TRANSFORM),
    (9, 600, 1, bad_rotation(-131073), 5, BAD_TRANSFORM),
    (9, 0, 0, bad_rotation(131072), 5, BAD_K),
    (9, 0, 1, bad_rotation(131072), 5, BAD_LENGTH),
    (8, 600, 1, IDENTITY, 5, WRONG_SCAN),
    # the tile is checked before the scan area (interface, "Batch")
    (8, 700, 1, IDENTITY, 77, NO_TILE),
    (9, 700, 1, IDENTITY, 77, NO_TILE),
    (9, 600, 1, IDENTITY, 77, NO_TILE),
])
def test_batch_refused_in_order(loaded, scan_id, length, k, rotation, tile_id, code):
    engine, _, _ = loaded
    collect(engine.handle(frames.pack_build(0, 5, 500, 3)))
    out = collect(engine.handle(frames.pack_batch(1, 0x0ABC, tile_id, scan_id, length, k, rotation, [0, 0, 0])))
    assert results(out) == []
    [status] = statuses(out)
    assert (status["kind"], status["code"], status["id"]) == (BATCH_REFUSED, code, 0x0ABC)


def test_batch_without_any_tile():
    engine = Engine()
    upload(engine, frames.pack_scan_data, 0, 3, scan_points(10))
    [status] = statuses(collect(engine.handle(frames.pack_batch(0, 1, 5, 3, 10, 1, IDENTITY, [0, 0, 0]))))
    assert (status["kind"], status["code"]) == (BATCH_REFUSED, NO_TILE)


# Data areas

def test_resent_and_reordered_frames_count_once():
    engine = Engine()
    tile = tile_points(1000)
    offsets = [732, 0, 488, 244, 244, 976, 0]
    assert upload(engine, frames.pack_tile_data, 1, 12, tile, offsets) == []
    [status] = statuses(collect(engine.handle(frames.pack_build(1, 12, 1000, 4))))
    assert (status["kind"], status["code"], status["count"]) == (BUILD_DONE, OK, 1000)


def test_lost_frame_leaves_area_incomplete():
    engine = Engine()
    tile = tile_points(1000)
    upload(engine, frames.pack_tile_data, 0, 12, tile, [0, 244, 732, 976, 732])
    [status] = statuses(collect(engine.handle(frames.pack_build(0, 12, 1000, 4))))
    assert (status["kind"], status["code"]) == (BUILD_REFUSED, INCOMPLETE)


def test_new_identifier_restarts_area():
    engine = Engine()
    tile = tile_points(300)
    upload(engine, frames.pack_tile_data, 0, 12, tile)
    upload(engine, frames.pack_tile_data, 0, 13, tile, [244])
    [status] = statuses(collect(engine.handle(frames.pack_build(0, 12, 300, 2))))
    assert (status["kind"], status["code"]) == (BUILD_REFUSED, INCOMPLETE)
    [status] = statuses(collect(engine.handle(frames.pack_build(0, 13, 300, 2))))
    assert (status["kind"], status["code"]) == (BUILD_REFUSED, INCOMPLETE)
    upload(engine, frames.pack_tile_data, 0, 13, tile, [0])
    [status] = statuses(collect(engine.handle(frames.pack_build(0, 13, 300, 2))))
    assert (status["kind"], status["code"]) == (BUILD_DONE, OK)


def test_later_coordinates_win():
    engine = Engine()
    first = tile_points(16, seed=3)
    second = tile_points(16, seed=4)
    upload(engine, frames.pack_tile_data, 0, 1, first)
    upload(engine, frames.pack_tile_data, 0, 1, second)
    upload(engine, frames.pack_scan_data, 0, 2, second)
    collect(engine.handle(frames.pack_build(0, 1, 16, 0)))
    out = collect(engine.handle(frames.pack_batch(0, 1, 1, 2, 16, 1, IDENTITY, [0, 0, 0])))
    expected, _ = expected_frames(second, 0, second, 1, 1, 1, IDENTITY, [0, 0, 0])
    assert results(out) == expected


def test_point_beyond_area_drops_frame():
    engine = Engine()
    tile = tile_points(16384)
    upload(engine, frames.pack_tile_data, 0, 4, tile[:16380], range(0, 16380, 244))
    beyond = collect(engine.handle(frames.pack_tile_data(0, 4, 16380, tile[16380:16384].tolist() * 2)))
    [status] = statuses(collect(engine.handle(frames.pack_build(0, 4, 16384, 6))))
    assert (status["kind"], status["code"]) == (BUILD_REFUSED, INCOMPLETE)
    collect(engine.handle(frames.pack_tile_data(0, 4, 16380, tile[16380:])))
    [status] = statuses(collect(engine.handle(frames.pack_build(0, 4, 16384, 6))))
    assert (status["kind"], status["code"]) == (BUILD_DONE, OK)
    # a dropped frame gets no answer
    assert beyond == []


# Dropped messages

@pytest.mark.parametrize("payload", ["", "55 00 0000", "01 00 1234", "10 00 0001 0000 0002 0001 0002 0003",
                                     "21 00 0001", "22 00 00"])
def test_malformed_message_dropped(payload):
    engine = Engine()
    assert collect(engine.handle(bytes.fromhex(payload.replace(" ", "")))) == []


def test_abort_without_batch_is_silent():
    engine = Engine()
    assert collect(engine.handle(frames.pack_abort(3))) == []


# Commands that meet (deferred completion)

@pytest.fixture
def deferred():
    engine = Engine(deferred=True)
    tile = tile_points(500)
    scan = scan_points(600)
    upload(engine, frames.pack_tile_data, 0, 5, tile)
    upload(engine, frames.pack_scan_data, 1, 9, scan)
    return engine, tile, scan


def test_batch_waits_for_build(deferred):
    engine, tile, scan = deferred
    out = collect(engine.handle(frames.pack_build(0, 5, 500, 3)))
    out += collect(engine.handle(frames.pack_batch(1, 2, 5, 9, 600, 1, TURN, SHIFT)))
    assert out == []
    out = collect(engine.finish_build())
    out += collect(engine.run())
    expected, _ = expected_frames(tile, 3, scan, 2, 5, 1, TURN, SHIFT)
    kinds = [s["kind"] for s in statuses(out)]
    assert kinds == [BUILD_DONE, BATCH_DONE]
    assert results(out) == expected


def test_second_build_while_building_refused(deferred):
    engine, _, _ = deferred
    collect(engine.handle(frames.pack_build(0, 5, 500, 3)))
    [status] = statuses(collect(engine.handle(frames.pack_build(0, 5, 500, 3))))
    assert (status["kind"], status["code"]) == (BUILD_REFUSED, BUSY)


def test_data_into_area_being_read_refused(deferred):
    engine, _, scan = deferred
    collect(engine.handle(frames.pack_build(0, 5, 500, 3)))
    out = collect(engine.handle(frames.pack_tile_data(0, 5, 0, [[1, 2, 3]])))
    [status] = statuses(out)
    assert (status["kind"], status["id"]) == (DATA_REFUSED, 0)
    # the other tile area is free
    assert collect(engine.handle(frames.pack_tile_data(1, 6, 0, [[1, 2, 3]]))) == []


def test_third_batch_refused_busy(deferred):
    engine, _, _ = deferred
    collect(engine.handle(frames.pack_build(0, 5, 500, 3)))
    collect(engine.finish_build())
    collect(engine.handle(frames.pack_batch(1, 1, 5, 9, 600, 1, IDENTITY, [0, 0, 0])))
    collect(engine.handle(frames.pack_batch(1, 2, 5, 9, 600, 1, IDENTITY, [0, 0, 0])))
    [status] = statuses(collect(engine.handle(frames.pack_batch(1, 3, 5, 9, 600, 1, IDENTITY, [0, 0, 0]))))
    assert (status["kind"], status["code"], status["id"]) == (BATCH_REFUSED, BUSY, 3)


def test_abort_then_rerun_without_reload(deferred):
    engine, tile, scan = deferred
    collect(engine.handle(frames.pack_build(0, 5, 500, 3)))
    collect(engine.finish_build())
    collect(engine.handle(frames.pack_batch(1, 1, 5, 9, 600, 1, IDENTITY, [0, 0, 0])))
    collect(engine.handle(frames.pack_batch(1, 2, 5, 9, 600, 1, IDENTITY, [0, 0, 0])))
    out = collect(engine.handle(frames.pack_abort(7)))
    aborted = [s for s in statuses(out) if s["kind"] == BATCH_ABORTED]
    assert sorted(s["id"] for s in aborted) == [1, 2]
    assert all(s["code"] == HOST_ABORT for s in aborted)

    out = collect(engine.handle(frames.pack_batch(1, 3, 5, 9, 600, 2, TURN, SHIFT)))
    out += collect(engine.run())
    expected, _ = expected_frames(tile, 3, scan, 3, 5, 2, TURN, SHIFT)
    assert results(out) == expected
    assert [s["kind"] for s in statuses(out)] == [BATCH_DONE]


def test_link_loss_reported_on_return(deferred):
    engine, _, _ = deferred
    collect(engine.handle(frames.pack_build(0, 5, 500, 3)))
    collect(engine.finish_build())
    collect(engine.handle(frames.pack_batch(1, 4, 5, 9, 600, 1, IDENTITY, [0, 0, 0])))
    assert statuses(collect(engine.link_down())) == []
    [status] = statuses(collect(engine.link_up()))
    assert (status["kind"], status["code"], status["id"]) == (BATCH_ABORTED, LINK_LOST, 4)
