"""Rejection radius of the engine model: register, record and frame coding, end status, counters."""

import json
import struct
from pathlib import Path

import numpy as np
import pytest

import radius_off_cases
from knnmodel import engine as engine_module
from knnmodel import frames
from knnmodel.engine import Engine
from knnmodel.fixed import transform_points
from knnmodel.search import search
from knnmodel.tree import build_tree

ONE = 1 << 16
IDENTITY = [[ONE, 0, 0], [0, ONE, 0], [0, 0, ONE]]
TURN = [[56756, -32768, 0], [32768, 56756, 0], [0, 0, ONE]]
SHIFT = [250 * ONE, -40 * ONE, 3 * ONE // 2]
OFF = 0xFFFFFFFF
EMPTY = (0x3FFF, (1 << 34) - 1)

RADIUS_SQUARED, VERSION, DROPPED_QUERIES, DROPPED_NEIGHBORS = 0x0044, 0x0004, 0x0154, 0x0158
BATCH_DONE, BATCH_ABORTED = 3, 5
LINK_LOST, RESET, HOST_ABORT = 8, 9, 11

DIGESTS = Path(__file__).resolve().parents[1] / "cases" / "model" / "radius_off.json"
RECORDS = {1: 146, 2: 91, 3: 66, 4: 52, 5: 42, 6: 36, 7: 31, 8: 28}


# plain restatement of "Rejection radius" and "Batch" in the interface specification

def plain_records(k, indices, dists, radius_squared):
    """Per query: None when dropped, else the k slots; and the real neighbors dropped."""
    out = []
    for row_indices, row_dists in zip(indices, dists):
        slots, dropped = [], 0
        for index, dist in zip(row_indices, row_dists):
            real = dist != EMPTY[1]
            if real and radius_squared != OFF and dist > radius_squared:
                slots.append(EMPTY)
                dropped += 1
            else:
                slots.append((int(index), int(dist)))
        nearest_dropped = row_dists[0] != EMPTY[1] and slots[0] == EMPTY
        out.append((None if nearest_dropped else slots, dropped))
    return out


def plain_frames(batch, tile_id, k, indices, dists, sat, radius_squared):
    per_frame = RECORDS[k]
    records = plain_records(k, indices, dists, radius_squared)
    payloads, tallies = [], [(0, 0, 0)]
    for sequence, first in enumerate(range(0, len(records), per_frame)):
        body, count, dropped_queries, dropped_neighbors = b"", 0, 0, 0
        for query in range(first, min(first + per_frame, len(records))):
            slots, dropped = records[query]
            dropped_neighbors += dropped
            if slots is None:
                dropped_queries += 1
                continue
            count += 1
            body += struct.pack(">HH", batch, int(sat[query]) << 15 | query)
            body += b"".join(((index << 34) | dist).to_bytes(6, "big") for index, dist in slots)
        payloads.append(struct.pack(">BBHHH", 0x90, count, batch, tile_id, sequence) + body)
        last = tallies[-1]
        tallies.append((last[0] + count, last[1] + dropped_queries, last[2] + dropped_neighbors))
    return payloads, tallies


def status_fields(payload):
    assert len(payload) == 32 and payload[0] == 0xA0
    assert payload[15] == 0 and payload[28:] == bytes(4)
    value = lambda start, end: int.from_bytes(payload[start:end], "big")  # noqa: E731
    return {"kind": payload[1], "code": payload[2], "id": value(4, 6), "count": value(8, 12),
            "frames": value(12, 14), "dropped_queries": value(20, 24), "dropped_neighbors": value(24, 28)}


def split(out):
    out = [bytes(p) for p in out or []]
    return [p for p in out if p[0] == 0x90], [status_fields(p) for p in out if p[0] == 0xA0]


# scenario

def points(count, seed, spread=3000):
    return np.random.default_rng(seed).integers(-spread, spread, size=(count, 3))


def upload(engine, pack, area, ident, values):
    for offset in range(0, len(values), 244):
        assert engine.handle(pack(area, ident, offset, values[offset:offset + 244])) == []


def write_radius(engine, value, tag=0x0500):
    assert [bytes(p) for p in engine.handle(frames.pack_reg_write(tag, [(RADIUS_SQUARED, value)]))] == [
        frames.pack_reg_write_ack(tag, 1)]


def read(engine, *addresses):
    [reply] = engine.handle(frames.pack_reg_read(0x0600, list(addresses)))
    return frames.parse_message(reply)["data"]


TILE = points(500, 1)
SCAN = points(600, 2)
TREE = build_tree(np.asarray(TILE, dtype=np.int16), 3)


def loaded(deferred=False, tile=TILE, depth=3):
    engine = Engine(deferred=deferred)
    upload(engine, frames.pack_tile_data, 0, 5, tile)
    upload(engine, frames.pack_scan_data, 1, 9, SCAN)
    out = engine.handle(frames.pack_build(0, 5, len(tile), depth))
    if deferred:
        out += engine.finish_build()
    assert len(out) == 1
    return engine


def answers(k, R=TURN, t=SHIFT, tree=TREE):
    queries, sat = transform_points(R, t, SCAN)
    indices, dists = search(tree, queries, k)
    return indices, dists, sat


def median_nearest(k):
    _, dists, _ = answers(k)
    return int(np.median(dists[:, 0]))


# radius off: the frames of the model before the radius

def replay_cases():
    return sorted(json.loads(DIGESTS.read_text())["cases"])


@pytest.fixture(scope="module")
def replays():
    made = {}

    def get(setting):
        if setting not in made:
            made[setting] = radius_off_cases.replay(np, frames, engine_module, setting)
        return made[setting]
    return get


@pytest.mark.parametrize("setting", sorted(radius_off_cases.SETTINGS))
@pytest.mark.parametrize("case", replay_cases())
def test_radius_off_keeps_every_payload(replays, setting, case):
    before = json.loads(DIGESTS.read_text())["cases"][case]
    now = replays(setting)[case]
    first = next((n for n, (a, b) in enumerate(zip(before, now)) if a != b), min(len(before), len(now)))
    assert now == before, f"{case}: payload {first} of {len(before)} differs ({len(now)} payloads now)"


def test_replay_sees_a_radius():
    # the replay must tell a radius that drops from one that is off
    radius_off_cases.SETTINGS["on"] = [median_nearest(1)]
    try:
        now = radius_off_cases.replay(np, frames, engine_module, "on")
    finally:
        del radius_off_cases.SETTINGS["on"]
    before = json.loads(DIGESTS.read_text())["cases"]
    changed = sorted(case for case in before if before[case] != now[case])
    assert {"batch_k1", "batch_k8", "abort_and_rerun", "waits_for_build"} <= set(changed)
    assert not any(case.startswith("packed") or case in ("largest", "refused", "registers") for case in changed)


# register

def test_register_reset_and_version():
    engine = Engine()
    assert read(engine, RADIUS_SQUARED, VERSION, DROPPED_QUERIES, DROPPED_NEIGHBORS) == [OFF, 0x00010004, 0, 0]


@pytest.mark.parametrize("value", [0, 1, 250000, 0xFFFFFFFE, OFF])
def test_register_reads_back(value):
    engine = Engine()
    write_radius(engine, value)
    assert read(engine, RADIUS_SQUARED) == [value]


@pytest.mark.parametrize("domain, kept", [("ctrl", False), ("io", True), ("core", True), ("rx", True)])
def test_register_after_reset(domain, kept):
    engine = Engine()
    write_radius(engine, 250000)
    engine.reset(domain)
    assert read(engine, RADIUS_SQUARED) == [250000 if kept else OFF]


def test_counters_after_the_last_one():
    names = engine_module.COUNTERS
    assert names[-2:] == ("DROPPED_QUERIES", "DROPPED_NEIGHBORS")
    assert engine_module.COUNTER_BASE + 4 * names.index("DROPPED_QUERIES") == DROPPED_QUERIES
    assert read(Engine(), 0x015C) == [0]


# record and frame coding

@pytest.mark.parametrize("k", range(1, 9))
@pytest.mark.parametrize("share", [0.0, 0.3, 0.7, 1.0])
def test_frames_match_plain_rule(k, share):
    indices, dists, sat = answers(k)
    # radii at the nearest distance of a share of the queries, and one far beyond every neighbor
    radius = int(np.quantile(dists[:, 0], share)) if share < 1.0 else int(dists.max()) + 1
    engine = loaded()
    write_radius(engine, radius)
    results, [status] = split(engine.handle(frames.pack_batch(1, 0x0777, 5, 9, 600, k, TURN, SHIFT)))
    expected, tallies = plain_frames(0x0777, 5, k, indices, dists, sat, radius)
    assert results == expected
    assert len(results) == -(-600 // RECORDS[k])
    assert (status["kind"], status["count"], status["frames"]) == (BATCH_DONE, tallies[-1][0], len(expected))
    assert (status["dropped_queries"], status["dropped_neighbors"]) == tallies[-1][1:]
    assert status["count"] + status["dropped_queries"] == 600
    if 0.0 < share < 1.0:
        assert 0 < status["dropped_queries"] < 600
        assert status["dropped_neighbors"] > status["dropped_queries"] or k == 1


def test_exactly_at_radius_kept():
    indices, dists, sat = answers(1)
    nearest = int(dists[0, 0])
    for radius, kept in ((nearest, True), (nearest - 1, False)):
        engine = loaded()
        write_radius(engine, radius)
        results, _ = split(engine.handle(frames.pack_batch(1, 1, 5, 9, 600, 1, TURN, SHIFT)))
        first = frames.parse_message(results[0])
        assert (0 in first["query"]) == kept


def test_radius_zero_keeps_coincident_points():
    # the identity puts every scan point that is also a tile point on itself
    scan_in_tile = np.concatenate([TILE[:100], SCAN[:500]])
    engine = Engine()
    upload(engine, frames.pack_tile_data, 0, 5, TILE[:300])
    upload(engine, frames.pack_scan_data, 1, 9, scan_in_tile)
    engine.handle(frames.pack_build(0, 5, 300, 0))
    write_radius(engine, 0)
    results, [status] = split(engine.handle(frames.pack_batch(1, 2, 5, 9, 600, 1, IDENTITY, [0, 0, 0])))
    kept = np.concatenate([frames.parse_message(p, 1)["query"] for p in results])
    assert list(kept) == list(range(100))
    assert np.all(np.concatenate([frames.parse_message(p, 1)["dists"][:, 0] for p in results]) == 0)
    assert (status["count"], status["dropped_queries"], status["dropped_neighbors"]) == (100, 500, 500)


@pytest.mark.parametrize("k", [1, 4, 8])
def test_radius_drops_everything(k):
    engine = loaded()
    write_radius(engine, 0)
    results, [status] = split(engine.handle(frames.pack_batch(1, 3, 5, 9, 600, k, TURN, SHIFT)))
    per_frame = RECORDS[k]
    assert results == [struct.pack(">BBHHH", 0x90, 0, 3, 5, n) for n in range(-(-600 // per_frame))]
    assert (status["count"], status["frames"]) == (0, len(results))
    assert (status["dropped_queries"], status["dropped_neighbors"]) == (600, 600 * k)
    message = frames.parse_message(results[0], k)
    assert (message["count"], message["k"], message["indices"].shape) == (0, k, (0, k))
    assert frames.parse_message(results[0])["k"] is None


def test_small_leaf_counts_real_neighbors_only():
    # a tile of five points at depth 0: every k = 8 record ends in three empty slots of its own
    tile = points(5, 3)
    engine = Engine()
    upload(engine, frames.pack_tile_data, 0, 5, tile)
    upload(engine, frames.pack_scan_data, 1, 9, SCAN)
    engine.handle(frames.pack_build(0, 5, 5, 0))
    tree = build_tree(np.asarray(tile, dtype=np.int16), 0)
    indices, dists, sat = answers(8, tree=tree)
    assert np.all(dists[:, 5:] == EMPTY[1])
    radius = int(np.median(dists[:, 0]))
    write_radius(engine, radius)
    results, [status] = split(engine.handle(frames.pack_batch(1, 4, 5, 9, 600, 8, TURN, SHIFT)))
    expected, tallies = plain_frames(4, 5, 8, indices, dists, sat, radius)
    assert results == expected
    dropped = dists[:, 0] > radius
    assert status["dropped_queries"] == int(dropped.sum())
    # a dropped record at k = 8 in a leaf of 5 points is one query and 5 neighbors
    in_kept = ((dists[:, :5] > radius) & ~dropped[:, None]).sum()
    assert status["dropped_neighbors"] == 5 * int(dropped.sum()) + int(in_kept) == tallies[-1][2]


def test_distance_beyond_32_bits():
    # opposite corners of the coordinate range are 3 * 65535**2 mm2 apart, beyond 0xFFFFFFFF
    tile = np.array([[-32768, -32768, -32768]] * 4 + [[-32000, -32000, -32000]] * 4)
    scan = np.array([[32767, 32767, 32767], [-32768, -32768, -32760]])
    for radius, expected in ((OFF, [0, 1]), (0xFFFFFFFE, [1])):
        engine = Engine()
        upload(engine, frames.pack_tile_data, 0, 1, tile)
        upload(engine, frames.pack_scan_data, 0, 2, scan)
        engine.handle(frames.pack_build(0, 1, 8, 0))
        write_radius(engine, radius)
        results, [status] = split(engine.handle(frames.pack_batch(0, 1, 1, 2, 2, 1, IDENTITY, [0, 0, 0])))
        message = frames.parse_message(results[0])
        assert list(message["query"]) == expected
        assert message["dists"][0, 0] == (3 * 64767**2 if radius == OFF else 64)
        assert status["dropped_queries"] == 2 - len(expected)


# when the radius is taken

def test_write_before_batch_applies():
    engine = loaded()
    radius = median_nearest(2)
    reply = engine.handle(frames.pack_reg_write(7, [(RADIUS_SQUARED, radius)]))
    reply += engine.handle(frames.pack_batch(1, 9, 5, 9, 600, 2, TURN, SHIFT))
    expected, _ = plain_frames(9, 5, 2, *answers(2), radius)
    assert split(reply)[0] == expected


def test_running_and_waiting_batches_keep_their_radius():
    engine = loaded(deferred=True)
    radii = [median_nearest(3), median_nearest(3) // 4]
    write_radius(engine, radii[0])
    engine.handle(frames.pack_batch(1, 1, 5, 9, 600, 3, TURN, SHIFT))
    write_radius(engine, radii[1])
    engine.handle(frames.pack_batch(1, 2, 5, 9, 600, 3, TURN, SHIFT))
    write_radius(engine, 0)
    results, statuses = split(engine.run())
    first, _ = plain_frames(1, 5, 3, *answers(3), radii[0])
    second, _ = plain_frames(2, 5, 3, *answers(3), radii[1])
    assert results == first + second
    assert [s["id"] for s in statuses] == [1, 2]


def test_refused_batch_takes_nothing():
    engine = loaded()
    write_radius(engine, 0)
    _, [refused] = split(engine.handle(frames.pack_batch(1, 1, 5, 9, 600, 9, TURN, SHIFT)))
    assert refused["kind"] == 4 and (refused["dropped_queries"], refused["dropped_neighbors"]) == (0, 0)
    write_radius(engine, OFF)
    results, _ = split(engine.handle(frames.pack_batch(1, 2, 5, 9, 600, 1, TURN, SHIFT)))
    assert results == plain_frames(2, 5, 1, *answers(1), OFF)[0]


@pytest.mark.parametrize("domain", ["io", "core"])
def test_batch_after_domain_reset_takes_register(domain):
    engine = loaded(deferred=True)
    radius = median_nearest(1)
    write_radius(engine, radius)
    engine.handle(frames.pack_batch(1, 1, 5, 9, 600, 1, TURN, SHIFT))
    _, [aborted] = split(engine.reset(domain))
    assert (aborted["kind"], aborted["code"]) == (BATCH_ABORTED, RESET)
    if domain == "io":
        upload(engine, frames.pack_scan_data, 1, 9, SCAN)
    else:
        upload(engine, frames.pack_tile_data, 0, 5, TILE)
        engine.handle(frames.pack_build(0, 5, 500, 3))
        engine.finish_build()
    engine.handle(frames.pack_batch(1, 2, 5, 9, 600, 1, TURN, SHIFT))
    results, _ = split(engine.run())
    assert results == plain_frames(2, 5, 1, *answers(1), radius)[0]


# end status and counters

def test_counters_sum_the_end_statuses():
    engine = loaded(deferred=True)
    seen = []
    for batch, k in enumerate((1, 8, 2), start=1):
        write_radius(engine, median_nearest(k) // batch)
        engine.handle(frames.pack_batch(1, batch, 5, 9, 600, k, TURN, SHIFT))
        if batch == 2:
            engine.send_frames(9)
            seen += split(engine.handle(frames.pack_abort(1)))[1]
        else:
            seen += split(engine.run())[1]
    assert [s["kind"] for s in seen] == [BATCH_DONE, BATCH_ABORTED, BATCH_DONE]
    assert all(s["dropped_queries"] for s in seen)
    assert read(engine, DROPPED_QUERIES, DROPPED_NEIGHBORS) == [sum(s["dropped_queries"] for s in seen),
                                                                sum(s["dropped_neighbors"] for s in seen)]


def test_counters_wrap_and_clear():
    engine = loaded()
    engine.counters["DROPPED_NEIGHBORS"] = 2**32 - 1
    write_radius(engine, 0)
    engine.handle(frames.pack_batch(1, 1, 5, 9, 600, 1, TURN, SHIFT))
    assert read(engine, DROPPED_QUERIES, DROPPED_NEIGHBORS) == [600, 599]
    engine.reset("ctrl")
    assert read(engine, DROPPED_QUERIES, DROPPED_NEIGHBORS) == [0, 0]


@pytest.mark.parametrize("sent", [0, 3, 7, 21, 22])
@pytest.mark.parametrize("how", ["abort", "link", "core"])
def test_aborted_batch_counts(sent, how):
    k = 8
    engine = loaded(deferred=True)
    radius = median_nearest(k)
    write_radius(engine, radius)
    engine.handle(frames.pack_batch(1, 6, 5, 9, 600, k, TURN, SHIFT))
    results, _ = split(engine.send_frames(sent))
    if how == "abort":
        _, [status] = split(engine.handle(frames.pack_abort(1)))
    elif how == "link":
        engine.link_down()
        _, [status] = split(engine.link_up())
    else:
        _, [status] = split(engine.reset("core"))
    expected, tallies = plain_frames(6, 5, k, *answers(k), radius)
    assert len(expected) == 22
    assert results == expected[:sent]
    assert status["code"] == {"abort": HOST_ABORT, "link": LINK_LOST, "core": RESET}[how]
    # only the frames that left count, drops included
    assert (status["frames"], status["count"]) == (sent, tallies[sent][0])
    assert (status["dropped_queries"], status["dropped_neighbors"]) == tallies[sent][1:]
    assert status["count"] + status["dropped_queries"] == min(sent * 28, 600)

    # the table a testbench checks an end status against
    model_tallies = frames.batch_tallies(k, *answers(k)[:2], radius)
    assert model_tallies.tolist() == [list(row) for row in tallies]


def test_send_frames_moves_only_forward():
    engine = loaded(deferred=True)
    engine.handle(frames.pack_batch(1, 6, 5, 9, 600, 8, TURN, SHIFT))
    engine.send_frames(3)
    for sent in (2, 23):
        with pytest.raises(ValueError):
            engine.send_frames(sent)
    results, [status] = split(engine.run())
    assert len(results) == 19 and status["frames"] == 22


def test_waiting_batch_aborts_with_nothing():
    engine = loaded(deferred=True)
    write_radius(engine, 0)
    engine.handle(frames.pack_batch(1, 1, 5, 9, 600, 1, TURN, SHIFT))
    engine.handle(frames.pack_batch(1, 2, 5, 9, 600, 1, TURN, SHIFT))
    engine.send_frames(5)
    _, statuses = split(engine.handle(frames.pack_abort(3)))
    assert [(s["id"], s["frames"], s["count"], s["dropped_queries"]) for s in statuses] == [(1, 5, 0, 600),
                                                                                          (2, 0, 0, 0)]


# coding limits

def test_reject_refuses_unsorted_rows_at_a_radius():
    indices = np.array([[1, 2]])
    dists = np.array([[50, 40]])
    assert frames.reject(indices, dists)[0].tolist() == [True]
    with pytest.raises(ValueError):
        frames.reject(indices, dists, 45)


@pytest.mark.parametrize("value", [-1, 1 << 32])
def test_reject_refuses_radius_outside_32_bits(value):
    with pytest.raises(ValueError):
        frames.reject(np.array([[1]]), np.array([[4]]), value)


@pytest.mark.parametrize("payload", ["90 00 0001 0002 0003 00", "90 00 0001 0002 0003 0001 0000 0000 0000 0000"])
def test_count_zero_frame_with_a_body_refused(payload):
    with pytest.raises(ValueError):
        frames.parse_message(bytes.fromhex(payload.replace(" ", "")))


def test_status_drops_round_trip():
    payload = frames.pack_status(BATCH_DONE, 0, 1, 2, 3, 4, 5, 0, 0, 0, 0xFFFFFFFF, 0x01020304)
    assert payload[20:28] == bytes.fromhex("FFFFFFFF01020304") and len(payload) == 32
    message = frames.parse_message(payload)
    assert (message["dropped_queries"], message["dropped_neighbors"]) == (0xFFFFFFFF, 0x01020304)
    with pytest.raises(ValueError):
        frames.pack_status(BATCH_DONE, 0, dropped_neighbors=1 << 32)
