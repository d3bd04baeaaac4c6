"""The host's side of a batch: what it holds, what the radius dropped and what was lost."""

from dataclasses import dataclass, field

import numpy as np

from . import frames


@dataclass
class Receipt:
    """One batch as the host received it.

    Arrays are indexed by query. A query with a record has `received` set. `dropped` lists
    the queries of arrived frames that the radius dropped. `lost` and `unsent` are
    (sequence, first query, stop) of the frames that the engine sent but never arrived, and
    of those it never sent because the batch was aborted. `problems` is empty when the frames
    agree with the end status.
    """

    batch: int
    k: int
    length: int
    status: dict
    indices: np.ndarray
    dists: np.ndarray
    sat: np.ndarray
    received: np.ndarray
    dropped: np.ndarray
    dropped_neighbors: int
    lost: list
    unsent: list
    problems: list = field(default_factory=list)

    @property
    def done(self):
        return self.status.get("kind") == frames.BATCH_DONE

    @property
    def ok(self):
        return not self.problems

    def missing_queries(self):
        """Queries of lost and unsent frames, whose outcome the host cannot know."""
        ranges = self.lost + self.unsent
        return np.concatenate([np.arange(first, stop) for _, first, stop in ranges]) if ranges else np.zeros(0, int)


def real_neighbors(k, tile_points):
    """Real neighbors of every query. A leaf holds at least min(N, 8) points, so only a tile
    of fewer than 8 points gives a record empty slots of its own."""
    return min(k, tile_points)


def receive_batch(batch, length, k, payloads, end_status, tile_points=16384):
    """Sorts the RESULT payloads of one batch by query and checks them against its end status.

    payloads may hold frames of other batches and other messages, which are passed over.
    end_status is the batch's BATCH_DONE or BATCH_ABORTED payload.
    """
    status = frames.parse_message(end_status)
    ranges = frames.frame_ranges(length, k)
    per_query = real_neighbors(k, tile_points)
    problems = []
    receipt = Receipt(batch, k, length, status, np.full((length, k), frames.NO_INDEX, dtype=np.int64),
                      np.full((length, k), frames.DIST_MASK, dtype=np.int64), np.zeros(length, dtype=bool),
                      np.zeros(length, dtype=bool), np.zeros(0, dtype=np.int64), 0, [], [], problems)

    # end status
    if status["type"] != "STATUS" or status["kind"] not in (frames.BATCH_DONE, frames.BATCH_ABORTED):
        problems.append(f"end status is not BATCH_DONE or BATCH_ABORTED: {status}")
        return receipt
    if status["id"] != batch:
        problems.append(f"end status of batch {status['id']}, expected {batch}")
    sent = status["frames"]
    if receipt.done and sent != len(ranges):
        problems.append(f"BATCH_DONE reports {sent} frames, the batch has {len(ranges)}")
    if sent > len(ranges):
        problems.append(f"{sent} frames reported, the batch has {len(ranges)}")

    # result frames
    arrived = {}
    for payload in payloads:
        message = frames.parse_message(payload, k)
        if message["type"] != "RESULT" or message["batch"] != batch:
            continue
        sequence = message["sequence"]
        if sequence in arrived:
            problems.append(f"frame {sequence} arrived twice")
            continue
        if sequence >= min(sent, len(ranges)):
            problems.append(f"frame {sequence} beyond the {sent} frames reported")
            continue
        if message["tile_id"] != status["tile_id"]:
            problems.append(f"frame {sequence} carries tile {message['tile_id']}, the status {status['tile_id']}")
        if message["k"] != k:
            problems.append(f"frame {sequence} has records of k = {message['k']}")
            continue
        first, stop = ranges[sequence]
        queries = message["query"]
        if np.any(message["record_batch"] != batch):
            problems.append(f"frame {sequence} holds records of another batch")
        if np.any(queries < first) or np.any(queries >= stop) or np.any(np.diff(queries) <= 0):
            problems.append(f"frame {sequence} holds queries outside {first} to {stop - 1} or out of order")
            continue
        arrived[sequence] = message

        empty = message["dists"] == frames.DIST_MASK
        if np.any(empty[:, 0]):
            problems.append(f"frame {sequence} holds a record with no neighbor")
        if np.any(empty[:, :-1] & ~empty[:, 1:]):
            problems.append(f"frame {sequence} holds a neighbor after an empty slot")
        slots = empty.sum(axis=1)
        if np.any(slots < k - per_query):
            problems.append(f"frame {sequence} holds more than {per_query} neighbors in a record")
        receipt.indices[queries] = message["indices"]
        receipt.dists[queries] = message["dists"]
        receipt.sat[queries] = message["sat"]
        receipt.received[queries] = True
        receipt.dropped_neighbors += int(np.maximum(slots - (k - per_query), 0).sum())

    # what the host holds and what it is missing
    held = [ranges[s] for s in sorted(arrived)]
    in_held = np.zeros(length, dtype=bool)
    for first, stop in held:
        in_held[first:stop] = True
    receipt.dropped = np.flatnonzero(in_held & ~receipt.received)
    receipt.dropped_neighbors += per_query * len(receipt.dropped)
    receipt.lost = [(s, *ranges[s]) for s in range(min(sent, len(ranges))) if s not in arrived]
    receipt.unsent = [(s, *ranges[s]) for s in range(min(sent, len(ranges)), len(ranges))]
    check_counts(receipt, per_query)
    return receipt


def check_counts(receipt, per_query):
    """Every end status counts the frames that left the engine: their records, the queries
    they cover less those records, and the real neighbors dropped in them. Only frames lost
    on the way leave room."""
    status, problems = receipt.status, receipt.problems
    records = int(receipt.received.sum())
    queries = len(receipt.dropped)
    lost = sum(stop - first for _, first, stop in receipt.lost)
    covered = receipt.length - sum(stop - first for _, first, stop in receipt.unsent)

    if not records <= status["count"] <= records + lost:
        problems.append(f"status counts {status['count']} records, {records} arrived and {lost} queries lost")
    elif not receipt.lost and status["count"] != records:
        problems.append(f"status counts {status['count']} records, {records} arrived with no frame lost")

    more_queries = status["dropped_queries"] - queries
    if not 0 <= more_queries <= lost:
        problems.append(f"status counts {status['dropped_queries']} dropped queries, {queries} seen and "
                        f"{lost} queries lost")
    if status["count"] + status["dropped_queries"] != covered:
        problems.append(f"{status['count']} records and {status['dropped_queries']} dropped queries do not "
                        f"make the {covered} queries of the {status['frames']} frames sent")

    # a dropped query drops all of its real neighbors, a kept record all but the first at most
    low = receipt.dropped_neighbors + per_query * more_queries
    high = low + (per_query - 1) * max(status["count"] - records, 0)
    if not low <= status["dropped_neighbors"] <= high:
        problems.append(f"status counts {status['dropped_neighbors']} dropped neighbors, {low} to {high} "
                        f"follow from the frames")
