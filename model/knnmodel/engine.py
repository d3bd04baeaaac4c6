"""Behavioural model of the engine's host protocol, one message at a time."""

import numpy as np

from . import frames
from . import tree as kdtree
from .fixed import R_MAX, R_MIN, transform_points
from .search import search

TILE_POINTS = 16384
SCAN_POINTS = 32768
CTRL_MHZ = 50
NO_COPY = 0xFF

EMPTY, BUILDING, READY = 0, 1, 2

# registers
ID = 0x0000
VERSION = 0x0004
MAC_HIGH = 0x0010
MAC_LOW = 0x0014
IP_ADDRESS = 0x0018
UDP_PORT = 0x001C
STATUS = 0x0020
COPY_TILES = 0x0024
LAST_BUILD = 0x0028
CONTROL = 0x002C
MDIO_COMMAND = 0x0030
MDIO_DATA = 0x0034
TIMEOUT = 0x0040
RADIUS_SQUARED = 0x0044

RESET_VALUES = {ID: 0x4E4B4E4E, VERSION: 0x00010004, MAC_HIGH: 0x0000024E, MAC_LOW: 0x4B4E4E01,
                IP_ADDRESS: 0xC0A80A02, UDP_PORT: 0x00004E4E, CONTROL: 0x00000002, MDIO_COMMAND: 0,
                MDIO_DATA: 0, TIMEOUT: 0x0000C350, RADIUS_SQUARED: frames.RADIUS_OFF}
WRITE_MASKS = {MAC_HIGH: 0xFFFF, MAC_LOW: 0xFFFFFFFF, IP_ADDRESS: 0xFFFFFFFF, UDP_PORT: 0xFFFF,
               CONTROL: 0x2, MDIO_COMMAND: 0x07FFFFFF, TIMEOUT: 0xFFFFFFFF, RADIUS_SQUARED: 0xFFFFFFFF}

COUNTERS = ("RX_GOOD", "RX_FCS_ERRORS", "RX_DROPPED", "RX_UNKNOWN", "DATA_ACCEPTED", "DATA_REFUSED",
            "POINTS_FIRST", "POINTS_REPEATED", "BUILDS_DONE", "BUILDS_REFUSED", "BATCHES_DONE",
            "BATCHES_REFUSED", "BATCHES_ABORTED", "RESULT_FRAMES", "SATURATED", "LINK_DROPS",
            "RX_CLOCK_STOPS", "TX_FRAMES", "TIMEOUTS", "IO_RESETS", "CORE_RESETS", "DROPPED_QUERIES",
            "DROPPED_NEIGHBORS")
COUNTER_BASE = 0x0100


class Area:
    def __init__(self, size):
        self.size = size
        self.clear()

    def clear(self):
        self.ident = None
        self.bitmap = np.zeros(self.size, dtype=bool)
        self.points = np.zeros((self.size, 3), dtype=np.int64)
        self.count = 0
        self.high = 0
        self.claim = None

    def write(self, ident, offset, points):
        """Returns (first writes, repeated writes)."""
        if ident != self.ident:
            claim = self.claim
            self.clear()
            self.ident, self.claim = ident, claim
        stop = offset + len(points)
        first = int((~self.bitmap[offset:stop]).sum())
        self.points[offset:stop] = points
        self.bitmap[offset:stop] = True
        self.count += first
        self.high = max(self.high, stop)
        return first, len(points) - first

    def complete(self, length):
        return self.count == length and self.high <= length

    def holds(self, ident, length):
        return self.ident == ident and self.complete(length)


class Copy:
    def __init__(self):
        self.clear()

    def clear(self):
        self.state = EMPTY
        self.tile_id = None
        self.tree = None
        self.sequence = -1
        self.retire = False


class Engine:
    """Host messages in, engine messages out.

    With deferred=False every build and batch completes inside handle(). With deferred=True
    they stay running until finish_build(), finish_batch() or run(), so that aborts, link
    loss and resets can land in the middle, and send_frames() moves the running batch on
    frame by frame. Time for the DATA_REFUSED rate limit moves only by advance().
    """

    def __init__(self, deferred=False, splitter=None):
        self.deferred = deferred
        self.splitter = splitter
        self.reset("ctrl")

    # resets, link and time

    def reset(self, domain):
        if domain == "ctrl":
            self.registers = dict(RESET_VALUES)
            self.counters = dict.fromkeys(COUNTERS, 0)
            self.tile_areas = [Area(TILE_POINTS), Area(TILE_POINTS)]
            self.scan_areas = [Area(SCAN_POINTS), Area(SCAN_POINTS)]
            self.copies = [Copy(), Copy()]
            self.build = None
            self.batch = None
            self.waiting = None
            self.link = True
            self.held = []
            self.sequence = 0
            self.last_build = (0, 0)
            self.aborts_since = 0
            self.refused_since = 0
            self.now_us = 0.0
            self.last_refusal_us = None
            return []
        if domain == "rx":
            return []
        if domain not in ("io", "core"):
            raise ValueError(f"unknown reset domain {domain}")

        self.counters["IO_RESETS" if domain == "io" else "CORE_RESETS"] += 1
        out = self.abort_batches(frames.RESET)
        out += self.abort_build(frames.RESET)
        if domain == "io":
            for area in self.tile_areas + self.scan_areas:
                area.clear()
        else:
            for copy in self.copies:
                copy.clear()
        return self.send(out)

    def link_down(self):
        if self.link:
            self.counters["LINK_DROPS"] += 1
        self.link = False
        self.send(self.abort_batches(frames.LINK_LOST))
        return []

    def link_up(self):
        self.link = True
        out, self.held = self.held, []
        return self.send(out)

    def advance(self, microseconds):
        self.now_us += microseconds

    def send(self, out):
        """Status frames wait while the link is down; everything else is dropped then."""
        if not self.link:
            self.held += [payload for payload in out if payload[0] == frames.STATUS]
            return []
        self.counters["TX_FRAMES"] += len(out)
        self.counters["RESULT_FRAMES"] += sum(payload[0] == frames.RESULT for payload in out)
        return out

    def status(self, kind, code, copy=NO_COPY, ident=0, tile_id=0, count=0, sent_frames=0, depth=0,
               drops=(0, 0)):
        payload = frames.pack_status(kind, code, copy, ident, tile_id or 0, count, sent_frames, depth,
                                     self.aborts_since, self.refused_since, *drops)
        self.aborts_since = 0
        self.refused_since = 0
        return payload

    def end_status(self, kind, code, copy, job, count, sent_frames, drops):
        """A batch's end status; the statistics counters take its drops as it is queued."""
        drops = (int(drops[0]), int(drops[1]))
        self.counters["DROPPED_QUERIES"] += drops[0]
        self.counters["DROPPED_NEIGHBORS"] += drops[1]
        return self.status(kind, code, copy, job["batch"], job["tile_id"], count, sent_frames, drops=drops)

    # registers

    def read_register(self, address):
        if address == STATUS:
            return self.status_register()
        if address == COPY_TILES:
            tiles = [c.tile_id if c.state == READY else 0 for c in self.copies]
            return (tiles[1] << 16) | tiles[0]
        if address == LAST_BUILD:
            depth, rows = self.last_build
            return (rows << 16) | depth
        if COUNTER_BASE <= address < COUNTER_BASE + 4 * len(COUNTERS) and address % 4 == 0:
            return self.counters[COUNTERS[(address - COUNTER_BASE) // 4]] & 0xFFFFFFFF
        return self.registers.get(address, 0)

    def write_register(self, address, data):
        out = []
        if address == CONTROL and data & 1:
            out = self.abort_batches(frames.HOST_ABORT)
        if address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]
        return out

    def status_register(self):
        value = int(self.link) | int(self.link) << 1
        value |= (self.batch is not None) << 2 | (self.waiting is not None) << 3 | (self.build is not None) << 4
        value |= self.copies[0].state << 5 | self.copies[1].state << 7
        for bit, area in enumerate(self.tile_areas + self.scan_areas):
            value |= (area.claim is not None and area.complete(area.claim)) << (9 + bit)
        return value

    # host messages

    def handle(self, payload):
        """One host frame. While the link is down this is a frame already in the receive FIFO."""
        self.counters["RX_GOOD"] += 1
        try:
            message = frames.parse_message(payload)
        except ValueError:
            self.counters["RX_UNKNOWN"] += 1
            return []
        kind = message["type_code"]
        out = []
        if kind == frames.REG_WRITE:
            out.append(frames.pack_reg_write_ack(message["tag"], len(message["pairs"])))
            for address, data in message["pairs"]:
                out += self.write_register(address, data)
        elif kind == frames.REG_READ:
            out.append(frames.pack_reg_read_resp(message["tag"], [self.read_register(a) for a in message["addrs"]]))
        elif kind in (frames.TILE_DATA, frames.SCAN_DATA):
            out = self.data(message)
        elif kind == frames.BUILD:
            out = self.start_build(message)
        elif kind == frames.BATCH:
            out = self.accept_batch(message)
        elif kind == frames.ABORT:
            out = self.abort_batches(frames.HOST_ABORT)
        else:
            self.counters["RX_UNKNOWN"] += 1
        out = self.send(out)
        if not self.deferred:
            out += self.run()
        return out

    def data(self, message):
        tile = message["type_code"] == frames.TILE_DATA
        number = message["area"]
        area = (self.tile_areas if tile else self.scan_areas)[number]
        if message["offset"] + message["count"] > area.size:
            return []

        if self.area_busy(tile, number):
            self.counters["DATA_REFUSED"] += 1
            self.refused_since += 1
            period_us = self.registers[TIMEOUT] / CTRL_MHZ
            if self.last_refusal_us is not None and self.now_us - self.last_refusal_us < period_us:
                return []
            self.last_refusal_us = self.now_us
            return [self.status(frames.DATA_REFUSED, frames.OK, NO_COPY, number if tile else 2 + number)]

        first, repeated = area.write(message["tile_id"] if tile else message["scan_id"],
                                     message["offset"], message["points"])
        self.counters["DATA_ACCEPTED"] += 1
        self.counters["POINTS_FIRST"] += first
        self.counters["POINTS_REPEATED"] += repeated
        return []

    def area_busy(self, tile, number):
        if tile:
            return self.build is not None and self.build["area"] == number
        return any(job is not None and job["scan_area"] == number for job in (self.batch, self.waiting))

    # build

    def start_build(self, message):
        tile_id, count, depth, area = message["tile_id"], message["count"], message["depth"], message["area"]
        ok, code = kdtree.check_depth(count, depth)
        if area > 1:
            ok, code = False, frames.BAD_LENGTH
        target = self.target_copy() if ok else None
        if ok and (self.build is not None or target is None):
            code = frames.BUSY
        elif ok and not self.tile_areas[area].holds(tile_id, count):
            code = frames.INCOMPLETE
        if code != frames.OK:
            self.counters["BUILDS_REFUSED"] += 1
            return [self.status(frames.BUILD_REFUSED, code, NO_COPY, tile_id, tile_id)]

        self.tile_areas[area].claim = count
        self.copies[target].clear()
        self.copies[target].state = BUILDING
        self.build = dict(area=area, tile_id=tile_id, count=count, depth=depth, copy=target)
        return []

    def held_copies(self):
        held = set()
        for job in (self.batch, self.waiting):
            if job is None:
                continue
            copy = job["copy"] if job["copy"] is not None else self.ready_copy(job["tile_id"])
            if copy is not None:
                held.add(copy)
        return held

    def target_copy(self):
        """Free of batches; an EMPTY copy first (copy 0 first), then the READY copy built first."""
        free = [c for c in range(2) if c not in self.held_copies() and self.copies[c].state != BUILDING]
        if not free:
            return None
        return min(free, key=lambda c: (self.copies[c].state != EMPTY, self.copies[c].sequence, c))

    def finish_build(self):
        job = self.build
        if job is None:
            return []
        area = self.tile_areas[job["area"]]
        built = kdtree.build_tree(area.points[:job["count"]], job["depth"], splitter=self.splitter)
        copy = self.copies[job["copy"]]
        copy.state, copy.tile_id, copy.tree, copy.sequence = READY, job["tile_id"], built, self.sequence
        self.sequence += 1
        self.build = None
        self.last_build = (job["depth"], built.rows_used)
        self.counters["BUILDS_DONE"] += 1

        # the older copy of the same tile goes once no batch holds it
        other = self.copies[1 - job["copy"]]
        if other.state == READY and other.tile_id == job["tile_id"]:
            other.retire = True
            self.retire_copies()

        out = [self.status(frames.BUILD_DONE, frames.OK, job["copy"], job["tile_id"], job["tile_id"],
                           job["count"], built.rows_used, job["depth"])]
        self.promote()
        return self.send(out)

    def retire_copies(self):
        running = self.batch["copy"] if self.batch is not None else None
        for number, copy in enumerate(self.copies):
            if copy.retire and number != running:
                copy.clear()

    def abort_build(self, code):
        """An aborted build empties its target copy and drops a batch waiting for its tile."""
        job = self.build
        if job is None:
            return []
        self.build = None
        self.copies[job["copy"]].clear()
        out = [self.status(frames.BUILD_ABORTED, code, job["copy"], job["tile_id"], job["tile_id"], 0, 0,
                           job["depth"])]
        if self.waiting is not None and self.waiting["tile_id"] == job["tile_id"]:
            out.append(self.drop_batch("waiting", code))
        return out

    # batch

    def accept_batch(self, message):
        job = dict(message, copy=None)
        code = frames.OK
        if not 1 <= job["k"] <= 8:
            code = frames.BAD_K
        elif not 1 <= job["length"] <= SCAN_POINTS or job["scan_area"] > 1:
            code = frames.BAD_LENGTH
        elif job["R"].min() < R_MIN or job["R"].max() > R_MAX:
            code = frames.BAD_TRANSFORM
        elif not self.link:
            code = frames.LINK_LOST
        elif self.waiting is not None:
            code = frames.BUSY
        elif self.ready_copy(job["tile_id"]) is None and not self.being_built(job["tile_id"]):
            code = frames.NO_TILE
        elif self.scan_areas[job["scan_area"]].ident != job["scan_id"]:
            code = frames.WRONG_SCAN
        elif not self.scan_areas[job["scan_area"]].complete(job["length"]):
            code = frames.INCOMPLETE
        if code != frames.OK:
            self.counters["BATCHES_REFUSED"] += 1
            return [self.status(frames.BATCH_REFUSED, code, NO_COPY, job["batch"], job["tile_id"])]

        self.scan_areas[job["scan_area"]].claim = job["length"]
        job["radius_squared"] = self.registers[RADIUS_SQUARED]
        self.waiting = job
        self.promote()
        return []

    def being_built(self, tile_id):
        return self.build is not None and self.build["tile_id"] == tile_id

    def ready_copy(self, tile_id):
        held = [c for c in range(2) if self.copies[c].state == READY and self.copies[c].tile_id == tile_id
                and not self.copies[c].retire]
        return max(held, key=lambda c: self.copies[c].sequence) if held else None

    def promote(self):
        """The waiting batch starts once no batch runs and its tile is not being built."""
        job = self.waiting
        if self.batch is None and job is not None and not self.being_built(job["tile_id"]):
            job["copy"] = self.ready_copy(job["tile_id"])
            self.batch, self.waiting = job, None

    def results(self, job):
        """The batch's result frames and their tallies, made once when first needed."""
        if "frames" not in job:
            copy = self.copies[job["copy"]]
            scan = self.scan_areas[job["scan_area"]].points[:job["length"]]
            queries, sat = transform_points(job["R"], job["t"], scan)
            indices, dists = search(copy.tree, queries, job["k"])
            job["frames"] = frames.pack_result_frames(job["batch"], job["tile_id"], job["k"], indices, dists, sat,
                                                      job["radius_squared"])
            job["tallies"] = frames.batch_tallies(job["k"], indices, dists, job["radius_squared"])
            job["saturated"] = int(sat.sum())
            job["sent"] = 0
        return job

    def send_frames(self, sent):
        """Moves the running batch on until `sent` of its result frames have left, and returns
        those that leave now. An abort then reports the records and drops of the frames sent."""
        job = self.batch
        if job is None:
            return []
        self.results(job)
        if not job["sent"] <= sent <= len(job["frames"]):
            raise ValueError(f"{sent} frames sent after {job['sent']}, of {len(job['frames'])}")
        out = job["frames"][job["sent"]:sent]
        job["sent"] = sent
        return self.send(out)

    def finish_batch(self):
        job = self.batch
        if job is None:
            return []
        self.results(job)
        out = job["frames"][job["sent"]:]
        records, dropped_queries, dropped_neighbors = (int(value) for value in job["tallies"][-1])
        self.counters["SATURATED"] += job["saturated"]
        self.counters["BATCHES_DONE"] += 1
        out.append(self.end_status(frames.BATCH_DONE, frames.OK, job["copy"], job, records, len(job["frames"]),
                                   (dropped_queries, dropped_neighbors)))
        self.batch = None
        self.retire_copies()
        self.promote()
        return self.send(out)

    def drop_batch(self, name, code):
        job = getattr(self, name)
        setattr(self, name, None)
        self.counters["BATCHES_ABORTED"] += 1
        self.aborts_since += 1
        copy = job["copy"] if job["copy"] is not None else NO_COPY
        if "frames" not in job:
            return self.end_status(frames.BATCH_ABORTED, code, copy, job, 0, 0, (0, 0))
        records, dropped_queries, dropped_neighbors = (int(value) for value in job["tallies"][job["sent"]])
        return self.end_status(frames.BATCH_ABORTED, code, copy, job, records, job["sent"],
                               (dropped_queries, dropped_neighbors))

    def abort_batches(self, code):
        """The running batch first, then the waiting one, each with its own status frame."""
        out = [self.drop_batch(name, code) for name in ("batch", "waiting") if getattr(self, name) is not None]
        self.retire_copies()
        return out

    def run(self):
        out = []
        while True:
            if self.build is not None:
                out += self.finish_build()
            elif self.batch is not None:
                out += self.finish_batch()
            else:
                return out
