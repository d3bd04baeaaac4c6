"""UDP payloads between host and engine, all fields big-endian."""

import struct

import numpy as np

REG_WRITE = 0x01
REG_READ = 0x02
TILE_DATA = 0x10
SCAN_DATA = 0x11
BUILD = 0x20
BATCH = 0x21
ABORT = 0x22
REG_WRITE_ACK = 0x81
REG_READ_RESP = 0x82
RESULT = 0x90
STATUS = 0xA0

TYPE_NAMES = {
    REG_WRITE: "REG_WRITE",
    REG_READ: "REG_READ",
    TILE_DATA: "TILE_DATA",
    SCAN_DATA: "SCAN_DATA",
    BUILD: "BUILD",
    BATCH: "BATCH",
    ABORT: "ABORT",
    REG_WRITE_ACK: "REG_WRITE_ACK",
    REG_READ_RESP: "REG_READ_RESP",
    RESULT: "RESULT",
    STATUS: "STATUS",
}

# status kinds
BUILD_DONE = 1
BUILD_REFUSED = 2
BATCH_DONE = 3
BATCH_REFUSED = 4
BATCH_ABORTED = 5
BUILD_ABORTED = 6
DATA_REFUSED = 7

# status codes
OK = 0
BAD_DEPTH = 1
INCOMPLETE = 2
BUSY = 3
NO_TILE = 4
BAD_TRANSFORM = 5
BAD_LENGTH = 6
WRONG_SCAN = 7
LINK_LOST = 8
RESET = 9
TIMEOUT = 10
HOST_ABORT = 11
BAD_K = 12

MAX_REGS = 64
MAX_DATA_POINTS = 244
RESULT_HEADER = 8
RESULT_SPACE = 1464
# Q for k = 1 to 8. At k = 5, 43 records would fit, but the image has always sent 42.
RECORDS_PER_FRAME = (146, 91, 66, 52, 42, 36, 31, 28)
STATUS_BYTES = 32
BATCH_BYTES = 60
NO_INDEX = 0x3FFF
DIST_MASK = (1 << 34) - 1
RADIUS_OFF = 0xFFFFFFFF


def records_per_frame(k):
    if not 1 <= k <= 8:
        raise ValueError(f"k = {k} outside 1..8")
    return RECORDS_PER_FRAME[k - 1]


def field(value, bits, name, signed=False):
    value = int(value)
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} does not fit {bits} bits")
    return value


def pack_points(points):
    points = np.asarray(points, dtype=np.int64).reshape(-1, 3)
    if points.size and (points.min() < -32768 or points.max() > 32767):
        raise ValueError("point coordinate outside 16 bits")
    return points.astype(">i2").tobytes()


def unpack_points(payload, count):
    return np.frombuffer(payload, dtype=">i2", count=3 * count).astype(np.int64).reshape(count, 3)


# host messages

def pack_reg_write(tag, pairs):
    pairs = list(pairs)
    if not 1 <= len(pairs) <= MAX_REGS:
        raise ValueError(f"{len(pairs)} register writes, 1..{MAX_REGS} allowed")
    body = b"".join(struct.pack(">HI", field(a, 16, "address"), field(d, 32, "data")) for a, d in pairs)
    return struct.pack(">BBH", REG_WRITE, len(pairs), field(tag, 16, "tag")) + body


def pack_reg_read(tag, addrs):
    addrs = list(addrs)
    if not 1 <= len(addrs) <= MAX_REGS:
        raise ValueError(f"{len(addrs)} register reads, 1..{MAX_REGS} allowed")
    body = b"".join(struct.pack(">H", field(a, 16, "address")) for a in addrs)
    return struct.pack(">BBH", REG_READ, len(addrs), field(tag, 16, "tag")) + body


def pack_data(kind, area, ident, offset, points, limit):
    points = np.asarray(points, dtype=np.int64).reshape(-1, 3)
    if not 1 <= len(points) <= MAX_DATA_POINTS:
        raise ValueError(f"{len(points)} points in a data frame, 1..{MAX_DATA_POINTS} allowed")
    if area not in (0, 1):
        raise ValueError(f"area {area}")
    if not 0 <= offset < limit:
        raise ValueError(f"offset {offset} outside 0..{limit - 1}")
    header = struct.pack(">BBHHH", kind, area, field(ident, 16, "identifier"), offset, len(points))
    return header + pack_points(points)


def pack_tile_data(area, tile_id, offset, points):
    return pack_data(TILE_DATA, area, tile_id, offset, points, 16384)


def pack_scan_data(area, scan_id, offset, points):
    return pack_data(SCAN_DATA, area, scan_id, offset, points, 32768)


def pack_build(area, tile_id, count, depth):
    return struct.pack(">BBHHBB", BUILD, field(area, 8, "area"), field(tile_id, 16, "tile id"),
                       field(count, 16, "count"), field(depth, 8, "depth"), 0)


def pack_batch(scan_area, batch, tile_id, scan_id, length, k, R, t):
    R = [field(v, 32, "rotation entry", signed=True) for v in np.asarray(R).reshape(9)]
    t = [field(v, 32, "translation", signed=True) for v in np.asarray(t).reshape(3)]
    header = struct.pack(">BBHHHHBB", BATCH, field(scan_area, 8, "scan area"), field(batch, 16, "batch"),
                         field(tile_id, 16, "tile id"), field(scan_id, 16, "scan id"),
                         field(length, 16, "length"), field(k, 8, "k"), 0)
    return header + struct.pack(">12i", *R, *t)


def pack_abort(tag):
    return struct.pack(">BBH", ABORT, 0, field(tag, 16, "tag"))


# engine messages

def pack_reg_write_ack(tag, count):
    return struct.pack(">BBH", REG_WRITE_ACK, count, tag)


def pack_reg_read_resp(tag, values):
    values = list(values)
    return struct.pack(">BBH", REG_READ_RESP, len(values), tag) + b"".join(
        struct.pack(">I", field(v, 32, "data")) for v in values)


def pack_record(batch, query, sat, indices, dists):
    words = [struct.pack(">HH", batch, (int(bool(sat)) << 15) | field(query, 15, "query"))]
    for index, dist in zip(indices, dists):
        neighbor = (field(index, 14, "index") << 34) | field(dist, 34, "distance")
        words.append(neighbor.to_bytes(6, "big"))
    return b"".join(words)


def reject(indices, dists, radius_squared=RADIUS_OFF):
    """The packer's rejection radius on a batch's neighbors, nearest first in every row.

    Returns (kept, indices, dists, dropped): kept marks the queries that keep a record, the
    neighbors beyond the radius become empty slots, and dropped counts each query's real
    neighbors beyond the radius. Empty slots of a small leaf are never counted.
    """
    indices = np.array(indices, dtype=np.int64, ndmin=2)
    dists = np.array(dists, dtype=np.int64, ndmin=2)
    if indices.shape != dists.shape:
        raise ValueError("indices and distances differ in shape")
    radius_squared = field(radius_squared, 32, "radius squared")
    real = dists != DIST_MASK
    if radius_squared == RADIUS_OFF:
        beyond = np.zeros(dists.shape, dtype=bool)
    else:
        # the packer drops the last neighbors of a record, which is right only for sorted rows
        if np.any(np.diff(dists, axis=1) < 0):
            raise ValueError("neighbors are not nearest first")
        beyond = real & (dists > radius_squared)
    kept = ~beyond[:, 0]
    indices[beyond] = NO_INDEX
    dists[beyond] = DIST_MASK
    return kept, indices, dists, beyond.sum(axis=1)


def frame_ranges(length, k):
    """(first, stop) of the queries of each result frame of a batch."""
    per_frame = records_per_frame(k)
    return [(start, min(start + per_frame, length)) for start in range(0, length, per_frame)]


def batch_tallies(k, indices, dists, radius_squared=RADIUS_OFF):
    """Counts of records, dropped queries and dropped neighbors over the frames of a batch.

    Row n sums frames 0 to n - 1, so row 0 is zero and the last row is the whole batch. An
    end status after n frames left the engine carries row n, so a BATCH_DONE carries the
    last row and a BATCH_ABORTED the row of its frames field.
    """
    kept, _, _, dropped = reject(np.asarray(indices).reshape(-1, k), np.asarray(dists).reshape(-1, k),
                                 radius_squared)
    rows = [(0, 0, 0)]
    for start, stop in frame_ranges(len(kept), k):
        records, queries, neighbors = rows[-1]
        rows.append((records + int(kept[start:stop].sum()), queries + int((~kept[start:stop]).sum()),
                     neighbors + int(dropped[start:stop].sum())))
    return np.array(rows, dtype=np.int64)


def pack_result_frames(batch, tile_id, k, indices, dists, sat, radius_squared=RADIUS_OFF):
    indices = np.asarray(indices, dtype=np.int64).reshape(-1, k)
    dists = np.asarray(dists, dtype=np.int64).reshape(-1, k)
    sat = np.asarray(sat, dtype=bool).reshape(-1)
    if not len(indices) == len(dists) == len(sat):
        raise ValueError("indices, distances and flags differ in length")
    kept, indices, dists, _ = reject(indices, dists, radius_squared)
    frames = []
    for sequence, (start, stop) in enumerate(frame_ranges(len(indices), k)):
        queries = [q for q in range(start, stop) if kept[q]]
        header = struct.pack(">BBHHH", RESULT, len(queries), field(batch, 16, "batch"),
                             field(tile_id, 16, "tile id"), field(sequence, 16, "sequence"))
        body = b"".join(pack_record(batch, q, sat[q], indices[q], dists[q]) for q in queries)
        frames.append(header + body)
    return frames


def pack_status(kind, code, copy=0, ident=0, tile_id=0, count=0, frames=0, depth=0,
                abort_count=0, refused_count=0, dropped_queries=0, dropped_neighbors=0):
    body = struct.pack(">BBBBHHIHBBHHII", STATUS, kind, code, copy, field(ident, 16, "id"),
                       field(tile_id, 16, "tile id"), field(count, 32, "count"),
                       field(frames, 16, "frames"), depth, 0,
                       min(abort_count, 0xFFFF), min(refused_count, 0xFFFF),
                       field(dropped_queries, 32, "dropped queries"),
                       field(dropped_neighbors, 32, "dropped neighbors"))
    return body + bytes(STATUS_BYTES - len(body))


# parser

def need(payload, size, name):
    if len(payload) != size:
        raise ValueError(f"{name}: {len(payload)} bytes, expected {size}")


def parse_message(payload, k=None):
    """One UDP payload as a dict. k gives the shape of an empty result frame, whose own
    length cannot tell it."""
    payload = bytes(payload)
    if len(payload) < 4:
        raise ValueError(f"payload of {len(payload)} bytes")
    kind = payload[0]
    if kind not in TYPE_NAMES:
        raise ValueError(f"unknown message type 0x{kind:02X}")
    message = {"type": TYPE_NAMES[kind], "type_code": kind}

    if kind in (REG_WRITE, REG_READ, REG_WRITE_ACK, REG_READ_RESP):
        count, tag = payload[1], struct.unpack(">H", payload[2:4])[0]
        if not 1 <= count <= MAX_REGS:
            raise ValueError(f"register count {count}")
        message["tag"] = tag
        if kind == REG_WRITE:
            need(payload, 4 + 6 * count, "REG_WRITE")
            message["pairs"] = [struct.unpack(">HI", payload[4 + 6 * i:10 + 6 * i]) for i in range(count)]
        elif kind == REG_READ:
            need(payload, 4 + 2 * count, "REG_READ")
            message["addrs"] = list(struct.unpack(f">{count}H", payload[4:]))
        elif kind == REG_WRITE_ACK:
            need(payload, 4, "REG_WRITE_ACK")
            message["count"] = count
        else:
            need(payload, 4 + 4 * count, "REG_READ_RESP")
            message["data"] = list(struct.unpack(f">{count}I", payload[4:]))
        return message

    if kind in (TILE_DATA, SCAN_DATA):
        if len(payload) < 8:
            raise ValueError("data header cut short")
        _, area, ident, offset, count = struct.unpack(">BBHHH", payload[:8])
        limit = 16384 if kind == TILE_DATA else 32768
        if area > 1 or offset >= limit or not 1 <= count <= MAX_DATA_POINTS:
            raise ValueError(f"data frame area {area} offset {offset} count {count}")
        need(payload, 8 + 6 * count, TYPE_NAMES[kind])
        message.update(area=area, offset=offset, count=count, points=unpack_points(payload[8:], count))
        message["tile_id" if kind == TILE_DATA else "scan_id"] = ident
        return message

    if kind == BUILD:
        need(payload, 8, "BUILD")
        _, area, tile_id, count, depth, _ = struct.unpack(">BBHHBB", payload)
        message.update(area=area, tile_id=tile_id, count=count, depth=depth)
        return message

    if kind == BATCH:
        need(payload, BATCH_BYTES, "BATCH")
        _, area, batch, tile_id, scan_id, length, k, _ = struct.unpack(">BBHHHHBB", payload[:12])
        values = struct.unpack(">12i", payload[12:])
        message.update(scan_area=area, batch=batch, tile_id=tile_id, scan_id=scan_id, length=length,
                       k=k, R=np.array(values[:9], dtype=np.int64).reshape(3, 3),
                       t=np.array(values[9:], dtype=np.int64))
        return message

    if kind == ABORT:
        need(payload, 4, "ABORT")
        message["tag"] = struct.unpack(">H", payload[2:4])[0]
        return message

    if kind == RESULT:
        if len(payload) < RESULT_HEADER:
            raise ValueError("result header cut short")
        _, count, batch, tile_id, sequence = struct.unpack(">BBHHH", payload[:RESULT_HEADER])
        body = len(payload) - RESULT_HEADER
        if count == 0 and body == 0:
            empty = np.zeros((0, k or 0), dtype=np.int64)
            message.update(count=0, batch=batch, tile_id=tile_id, sequence=sequence, k=k,
                           record_batch=np.zeros(0, dtype=np.int64), query=np.zeros(0, dtype=np.int64),
                           sat=np.zeros(0, dtype=bool), indices=empty, dists=empty)
            return message
        if count == 0 or body % count or (body // count - 4) % 6 or not 1 <= (body // count - 4) // 6 <= 8:
            raise ValueError(f"result frame of {len(payload)} bytes with {count} records")
        k = (body // count - 4) // 6
        if count > records_per_frame(k):
            raise ValueError(f"{count} records at k = {k}")
        size = 4 + 6 * k
        raw = np.frombuffer(payload[RESULT_HEADER:], dtype=np.uint8).reshape(count, size).astype(np.int64)
        head = (raw[:, 0] << 8) | raw[:, 1]
        word = (raw[:, 2] << 8) | raw[:, 3]
        neighbors = np.zeros((count, k), dtype=np.int64)
        for byte in range(6):
            neighbors = (neighbors << 8) | raw[:, 4 + byte::6][:, :k]
        message.update(count=count, batch=batch, tile_id=tile_id, sequence=sequence, k=k,
                       record_batch=head, query=word & 0x7FFF, sat=(word >> 15).astype(bool),
                       indices=neighbors >> 34, dists=neighbors & DIST_MASK)
        return message

    need(payload, STATUS_BYTES, "STATUS")
    fields = struct.unpack(">BBBBHHIHBBHHII", payload[:28])
    names = ("kind", "code", "copy", "id", "tile_id", "count", "frames", "depth", "pad",
             "abort_count", "refused_count", "dropped_queries", "dropped_neighbors")
    message.update(zip(names, fields[1:]))
    del message["pad"]
    return message
