"""The host's view of a batch with the rejection radius: drops, lost frames and the end status."""

import struct

import numpy as np
import pytest

from knnmodel import frames
from knnmodel.engine import Engine
from knnmodel.fixed import transform_points
from knnmodel.host import receive_batch
from knnmodel.search import search
from knnmodel.tree import build_tree

ONE = 1 << 16
TURN = [[56756, -32768, 0], [32768, 56756, 0], [0, 0, ONE]]
SHIFT = [250 * ONE, -40 * ONE, 3 * ONE // 2]
RADIUS_SQUARED = 0x0044
LENGTH, K, BATCH = 600, 8, 0x0321
FRAMES = 22  # 600 queries at 28 records a frame

TILE = np.random.default_rng(1).integers(-3000, 3000, size=(500, 3))
SCAN = np.random.default_rng(2).integers(-3000, 3000, size=(LENGTH, 3))


def truth(k=K):
    queries, sat = transform_points(TURN, SHIFT, SCAN)
    indices, dists = search(build_tree(np.asarray(TILE, dtype=np.int16), 3), queries, k)
    return indices, dists, sat


RADIUS = int(np.median(truth()[1][:, 0]))


def engine_with(radius, deferred=False):
    engine = Engine(deferred=deferred)
    for offset in range(0, 500, 244):
        engine.handle(frames.pack_tile_data(0, 5, offset, TILE[offset:offset + 244]))
    for offset in range(0, LENGTH, 244):
        engine.handle(frames.pack_scan_data(1, 9, offset, SCAN[offset:offset + 244]))
    engine.handle(frames.pack_build(0, 5, 500, 3))
    if deferred:
        engine.finish_build()
    engine.handle(frames.pack_reg_write(1, [(RADIUS_SQUARED, radius)]))
    return engine


def batch(radius=RADIUS, k=K):
    out = [bytes(p) for p in engine_with(radius).handle(frames.pack_batch(1, BATCH, 5, 9, LENGTH, k, TURN, SHIFT))]
    return out[:-1], out[-1]


def aborted(sent, how="link"):
    engine = engine_with(RADIUS, deferred=True)
    engine.handle(frames.pack_batch(1, BATCH, 5, 9, LENGTH, K, TURN, SHIFT))
    results = [bytes(p) for p in engine.send_frames(sent)]
    if how == "link":
        engine.link_down()
        [status] = engine.link_up()
    else:
        [status] = engine.handle(frames.pack_abort(2))
    return results, bytes(status)


def expected_drops(k=K, radius=RADIUS):
    indices, dists, _ = truth(k)
    kept, _, _, dropped = frames.reject(indices, dists, radius)
    return kept, dropped


def in_frames(sequences, k=K):
    ranges = frames.frame_ranges(LENGTH, k)
    mask = np.zeros(LENGTH, dtype=bool)
    for sequence in sequences:
        mask[slice(*ranges[sequence])] = True
    return mask


def test_drops_without_loss():
    results, status = batch()
    receipt = receive_batch(BATCH, LENGTH, K, results, status)
    assert receipt.ok, receipt.problems
    assert receipt.done and receipt.lost == [] and receipt.unsent == []
    kept, dropped = expected_drops()
    assert 0 < len(receipt.dropped) < LENGTH
    assert receipt.dropped.tolist() == np.flatnonzero(~kept).tolist()
    assert receipt.received.tolist() == kept.tolist()
    assert receipt.dropped_neighbors == int(dropped.sum()) == receipt.status["dropped_neighbors"]

    # the kept neighbors are the model's, the dropped ones empty slots
    indices, dists, sat = truth()
    beyond = dists > RADIUS
    assert np.array_equal(receipt.dists[kept], np.where(beyond, frames.DIST_MASK, dists)[kept])
    assert np.array_equal(receipt.indices[kept], np.where(beyond, frames.NO_INDEX, indices)[kept])
    assert np.array_equal(receipt.sat[kept], sat[kept])


@pytest.mark.parametrize("missing", [[9], [21], [0, 10, 11]])
def test_lost_frames_of_a_done_batch(missing):
    results, status = batch()
    held = [p for n, p in enumerate(results) if n not in missing]
    receipt = receive_batch(BATCH, LENGTH, K, held, status)
    assert receipt.ok, receipt.problems
    ranges = frames.frame_ranges(LENGTH, K)
    assert receipt.lost == [(n, *ranges[n]) for n in missing]
    assert receipt.unsent == []
    assert receipt.missing_queries().tolist() == np.flatnonzero(in_frames(missing)).tolist()
    kept, _ = expected_drops()
    assert receipt.dropped.tolist() == np.flatnonzero(~kept & ~in_frames(missing)).tolist()
    assert not receipt.received[in_frames(missing)].any()


def test_last_frame_lost_is_seen():
    results, status = batch()
    receipt = receive_batch(BATCH, LENGTH, K, results[:-1], status)
    assert receipt.ok and receipt.lost == [(21, 588, 600)]


@pytest.mark.parametrize("sent", [6, 0, 21, 22])
def test_link_loss_leaves_a_prefix(sent):
    results, status = aborted(sent)
    receipt = receive_batch(BATCH, LENGTH, K, results, status)
    assert receipt.ok, receipt.problems
    assert not receipt.done and receipt.status["code"] == frames.LINK_LOST
    ranges = frames.frame_ranges(LENGTH, K)
    assert receipt.lost == []
    assert receipt.unsent == [(n, *ranges[n]) for n in range(sent, FRAMES)]
    kept, _ = expected_drops()
    assert receipt.dropped.tolist() == np.flatnonzero(~kept & in_frames(range(sent))).tolist()


def test_frame_that_left_as_the_link_went():
    # counted in the frames field, lost on the wire
    results, status = aborted(6)
    receipt = receive_batch(BATCH, LENGTH, K, results[:5], status)
    assert receipt.ok, receipt.problems
    assert [n for n, _, _ in receipt.lost] == [5]
    assert [n for n, _, _ in receipt.unsent] == list(range(6, FRAMES))


def test_host_abort():
    results, status = aborted(4, how="abort")
    receipt = receive_batch(BATCH, LENGTH, K, results, status)
    assert receipt.ok, receipt.problems
    assert receipt.status["code"] == frames.HOST_ABORT and len(receipt.unsent) == FRAMES - 4


@pytest.mark.parametrize("k", [1, 8])
def test_radius_drops_everything(k):
    results, status = batch(0, k)
    assert all(len(p) == 8 and p[1] == 0 for p in results)
    receipt = receive_batch(BATCH, LENGTH, k, results, status)
    assert receipt.ok, receipt.problems
    assert receipt.dropped.tolist() == list(range(LENGTH))
    assert receipt.dropped_neighbors == LENGTH * k and not receipt.received.any()
    held = receive_batch(BATCH, LENGTH, k, results[1:], status)
    assert held.ok and held.lost[0][0] == 0 and len(held.dropped) == LENGTH - held.lost[0][2]


def test_radius_off_drops_nothing():
    results, status = batch(frames.RADIUS_OFF)
    receipt = receive_batch(BATCH, LENGTH, K, results, status)
    assert receipt.ok and receipt.received.all() and len(receipt.dropped) == 0 and receipt.dropped_neighbors == 0


def test_small_tile_neighbors():
    # five points: the host counts three empty slots a record as the leaf's own
    tile = TILE[:5]
    engine = Engine()
    engine.handle(frames.pack_tile_data(0, 5, 0, tile))
    for offset in range(0, LENGTH, 244):
        engine.handle(frames.pack_scan_data(1, 9, offset, SCAN[offset:offset + 244]))
    engine.handle(frames.pack_build(0, 5, 5, 0))
    engine.handle(frames.pack_reg_write(1, [(RADIUS_SQUARED, 3_000_000)]))
    out = [bytes(p) for p in engine.handle(frames.pack_batch(1, BATCH, 5, 9, LENGTH, K, TURN, SHIFT))]
    receipt = receive_batch(BATCH, LENGTH, K, out[:-1], out[-1], tile_points=5)
    assert receipt.ok, receipt.problems
    assert 0 < receipt.status["dropped_queries"] < LENGTH
    assert receipt.dropped_neighbors == receipt.status["dropped_neighbors"]
    assert not receive_batch(BATCH, LENGTH, K, out[:-1], out[-1]).ok


# every check fails on a bad input

def restatus(payload, **changes):
    fields = frames.parse_message(payload)
    fields.update(changes)
    return frames.pack_status(fields["kind"], fields["code"], fields["copy"], fields["id"], fields["tile_id"],
                              fields["count"], fields["frames"], fields["depth"], fields["abort_count"],
                              fields["refused_count"], fields["dropped_queries"], fields["dropped_neighbors"])


def with_record(payload, change):
    start, stop = 8, 8 + 4 + 6 * K
    record = bytearray(payload[start:stop])
    change(record)
    return payload[:start] + bytes(record) + payload[stop:]


def empty_slot(record, slot):
    record[4 + 6 * slot:10 + 6 * slot] = ((0x3FFF << 34) | frames.DIST_MASK).to_bytes(6, "big")


def full_frame(results):
    return next(n for n, p in enumerate(results) if p[1] > 1)


def break_results(results, name):
    results = list(results)
    n = full_frame(results)
    if name == "twice":
        results.append(results[n])
    elif name == "query_outside":
        results[n] = with_record(results[n], lambda r: r.__setitem__(slice(2, 4), struct.pack(">H", 599)))
    elif name == "query_order":
        start = 8 + 4 + 6 * K
        second = results[n][start:start + 4 + 6 * K]
        first = results[n][8:start]
        results[n] = results[n][:8] + second + first + results[n][start + 4 + 6 * K:]
    elif name == "record_batch":
        results[n] = with_record(results[n], lambda r: r.__setitem__(slice(0, 2), struct.pack(">H", BATCH + 1)))
    elif name == "tile":
        results[n] = results[n][:4] + struct.pack(">H", 6) + results[n][6:]
    elif name == "no_neighbor":
        results[n] = with_record(results[n], lambda r: empty_slot(r, 0))
    elif name == "neighbor_after_empty":
        def hole(record):
            empty_slot(record, 1)
            record[4 + 6 * 2:10 + 6 * 2] = ((7 << 34) | 5).to_bytes(6, "big")
        results[n] = with_record(results[n], hole)
    elif name == "record_dropped":
        # a record left out without a count in the status: the status no longer adds up
        start = 8 + 4 + 6 * K
        results[n] = bytes([0x90, results[n][1] - 1]) + results[n][2:8] + results[n][start:]
    elif name == "neighbor_dropped":
        # the last neighbor of a record that keeps two or more becomes an empty slot
        size = 4 + 6 * K
        for n, payload in enumerate(results):
            message = frames.parse_message(payload, K)
            real = (message["dists"] != frames.DIST_MASK).sum(axis=1)
            if np.any(real >= 2):
                record = int(np.argmax(real >= 2))
                start = 8 + record * size
                changed = bytearray(payload[start:start + size])
                empty_slot(changed, int(real[record]) - 1)
                results[n] = payload[:start] + bytes(changed) + payload[start + size:]
                break
    elif name == "other_k":
        results[n] = results[n][:8] + bytes(4 + 6 * 3)
        results[n] = bytes([0x90, 1]) + results[n][2:]
    return results


BAD_FRAMES = {
    "twice": "arrived twice",
    "query_outside": "outside",
    "query_order": "out of order",
    "record_batch": "another batch",
    "tile": "carries tile",
    "no_neighbor": "no neighbor",
    "neighbor_after_empty": "after an empty slot",
    "record_dropped": "records",
    "neighbor_dropped": "dropped neighbors",
    "other_k": "k = 3",
}


@pytest.mark.parametrize("name", sorted(BAD_FRAMES))
def test_bad_frames_caught(name):
    results, status = batch()
    assert receive_batch(BATCH, LENGTH, K, results, status).ok
    receipt = receive_batch(BATCH, LENGTH, K, break_results(results, name), status)
    assert any(BAD_FRAMES[name] in problem for problem in receipt.problems), receipt.problems


BAD_STATUS = {
    "count_up": (dict(count=+1), "records"),
    "count_down": (dict(count=-1), "records"),
    "queries_up": (dict(dropped_queries=+1), "dropped queries"),
    "queries_down": (dict(dropped_queries=-1), "dropped queries"),
    "neighbors_up": (dict(dropped_neighbors=+1), "dropped neighbors"),
    "neighbors_down": (dict(dropped_neighbors=-1), "dropped neighbors"),
    "frames_up": (dict(frames=+1), "frames"),
    "frames_down": (dict(frames=-1), "BATCH_DONE reports"),
    "records_and_queries": (dict(count=+1, dropped_queries=-1), "dropped queries"),
    "batch": (dict(id=+1), "end status of batch"),
    "kind": (dict(kind=frames.BATCH_REFUSED - frames.BATCH_DONE), "not BATCH_DONE"),
}


@pytest.mark.parametrize("name", sorted(BAD_STATUS))
def test_bad_done_status_caught(name):
    results, status = batch()
    changes, text = BAD_STATUS[name]
    fields = frames.parse_message(status)
    bad = restatus(status, **{key: fields[key] + step for key, step in changes.items()})
    receipt = receive_batch(BATCH, LENGTH, K, results, bad)
    assert any(text in problem for problem in receipt.problems), receipt.problems


def test_lost_frame_does_not_hide_a_bad_count():
    # with frame 3 lost, the records of the status may be anything up to the lost range, but the
    # records and dropped queries of a done batch must still make its length
    results, status = batch()
    fields = frames.parse_message(status)
    held = results[:3] + results[4:]
    assert receive_batch(BATCH, LENGTH, K, held, status).ok
    bad = restatus(status, count=fields["count"] + 1)
    assert not receive_batch(BATCH, LENGTH, K, held, bad).ok
    bad = restatus(status, dropped_neighbors=fields["dropped_neighbors"] + 10 * K * 28)
    assert not receive_batch(BATCH, LENGTH, K, held, bad).ok


BAD_ABORTS = {
    "count_up": (dict(count=+1), "records"),
    "queries_up": (dict(dropped_queries=+1), "dropped queries"),
    "queries_down": (dict(dropped_queries=-1), "dropped queries"),
    "neighbors_up": (dict(dropped_neighbors=+1), "dropped neighbors"),
    "neighbors_down": (dict(dropped_neighbors=-1), "dropped neighbors"),
    "drops_of_later_frames": (dict(dropped_queries=+5, dropped_neighbors=+5 * K, count=-5), "dropped queries"),
    "frames_down": (dict(frames=-1), "beyond the"),
    "frames_past_batch": (dict(frames=FRAMES + 1 - 6), "the batch has"),
}


@pytest.mark.parametrize("name", sorted(BAD_ABORTS))
def test_bad_abort_status_caught(name):
    results, status = aborted(6)
    assert receive_batch(BATCH, LENGTH, K, results, status).ok
    changes, text = BAD_ABORTS[name]
    fields = frames.parse_message(status)
    bad = restatus(status, **{key: fields[key] + step for key, step in changes.items()})
    receipt = receive_batch(BATCH, LENGTH, K, results, bad)
    assert any(text in problem for problem in receipt.problems), receipt.problems
