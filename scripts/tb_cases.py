#!/usr/bin/env python3
"""Stimulus and expected engine output for the cases of the top-level testbench.

Each case goes to <out>/<case>/ as hex files that tests/tb/tb_top.v reads: the
host frames, the script, the expected frames with their field checks, and the
address table. Results come from the bit-exact model in model/knnmodel; the
status frames and registers follow the interface specification.
"""

import argparse
import json
import pathlib
import struct
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from knnmodel import fixed, frames, limits, scenes  # noqa: E402
from knnmodel import search as knn_search  # noqa: E402
from knnmodel import tree as kdtree  # noqa: E402

# The image builds its trees with the layer rule that the accuracy study chose
# (specification, "Split rule"); the first plan's widest-gap rule stays selectable.
SPLIT_RULES = {"widest-gap": kdtree.widest_gap_split, "layer": kdtree.LayerSplit()}
SPLIT_RULE = "layer"

GENERATOR = "scripts/tb_cases.py"

# addresses: engine reset values, host A, host B
ENGINE = (bytes.fromhex("024E4B4E4E01"), bytes([192, 168, 10, 2]), 20046)
HOST = (bytes.fromhex("02000000000A"), bytes([192, 168, 10, 1]), 40000)
OTHER_HOST = (bytes.fromhex("02000000000B"), bytes([192, 168, 10, 3]), 40001)
IDENTS = [ENGINE, HOST, OTHER_HOST]

# script operations
SEND, WAIT_NS, WAIT_GROUP, OPEN_GROUP, LINK, RXCLK, DRIFT, PLL_UNLOCK = 1, 2, 3, 4, 5, 6, 7, 8
BOARD_RESET, SYNC_LOCK, POLL, TIME_MARK, TIME_REPORT, TALLY_ZERO, STEP, END = 9, 10, 11, 12, 13, 14, 15, 16
WAIT_SENT, WAIT_LINK, WAIT_RXC, TIME_GROUP = 17, 18, 19, 20
WAIT_FRAMES, MEASURE, WAIT_MARK, CORE_CLOCK = 21, 22, 23, 24
WAIT_ENDED, KEEP_MARK, USE_MARK = 25, 26, 27
FRAMES_MARK, FRAMES_AFTER, MISSED_ABORT, PRELOAD, FRAMES_MOST = 28, 29, 30, 31, 32
FRAMES_BEGUN = 33

# core_clk held low a number of core cycles after the packer writes a frame's last
# word, and the count of those stops that left a commit pending at the result queue
STOP_AT_FRAME_END, COMMITS_AT_STOP = 34, 35

# host messages cut by an io reset: wait until ctrl holds N bytes of the message in
# progress, then check how many it held when the command FIFO's hold reached it
WAIT_COMMAND_BYTES, CHECK_CUT = 40, 41

# where FRAMES_MARK starts the count of a batch's result frames
MARK_NOW, MARK_CORE_RESET = 0, 1

# what PRELOAD sets: the two radius counters, io's running totals of the result
# frames that left (frames, records and dropped neighbors, which RESULT_FRAMES shows),
# or any statistics counter by its place in the counter table
PRELOAD_DROPPED_QUERIES, PRELOAD_DROPPED_NEIGHBORS, PRELOAD_IO_TOTALS, PRELOAD_COUNTER = 0, 1, 2, 3

# what MEASURE times from the last TIME_MARK
FIRST_RESULT, GROUP_DONE = 0, 1

# entry flags: one of two outcomes (the first entry of the pair, then the second)
EITHER, OR_ELSE = 0x400, 0x800

# send flags
BAD_FCS, RX_ERROR, SHORT_PREAMBLE, NO_WAIT = 0x01, 0x02, 0x04, 0x100

# field check modes
EXACT, SAVE, DELTA, MASK, RANGE, ONE_OF, ABORT_FRAMES, FRAME_TALLY, TALLY, IGNORE = 0, 2, 3, 4, 5, 6, 7, 8, 9, 10
DELTA_SUM, DELTA_SAVE = 11, 12

# testbench tallies
TALLY_RX_GOOD, TALLY_RX_BAD, TALLY_TX, TALLY_RESULTS, TALLY_BUILD_REFUSED = 0, 1, 2, 3, 4
TALLY_DROPPED_QUERIES, TALLY_DROPPED_NEIGHBORS = 5, 6

PLL_A, PLL_B, PLL_C = 0, 1, 2

# registers
ID, VERSION, MAC_HIGH, MAC_LOW, IP_ADDRESS, UDP_PORT = 0x0000, 0x0004, 0x0010, 0x0014, 0x0018, 0x001C
STATUS, COPY_TILES, LAST_BUILD, CONTROL, MDIO_COMMAND, MDIO_DATA, TIMEOUT, RADIUS_SQUARED = (
    0x0020, 0x0024, 0x0028, 0x002C, 0x0030, 0x0034, 0x0040, 0x0044)
COUNTERS = ["RX_GOOD", "RX_FCS_ERRORS", "RX_DROPPED", "RX_UNKNOWN", "DATA_ACCEPTED", "DATA_REFUSED",
            "POINTS_FIRST", "POINTS_REPEATED", "BUILDS_DONE", "BUILDS_REFUSED", "BATCHES_DONE",
            "BATCHES_REFUSED", "BATCHES_ABORTED", "RESULT_FRAMES", "SATURATED", "LINK_DROPS",
            "RX_CLOCK_STOPS", "TX_FRAMES", "TIMEOUTS", "IO_RESETS", "CORE_RESETS", "DROPPED_QUERIES",
            "DROPPED_NEIGHBORS"]
COUNTER = {name: 0x0100 + 4 * i for i, name in enumerate(COUNTERS)}
RESET_VALUES = {ID: 0x4E4B4E4E, VERSION: 0x00010004, MAC_HIGH: 0x0000024E, MAC_LOW: 0x4B4E4E01,
                IP_ADDRESS: 0xC0A80A02, UDP_PORT: 0x00004E4E, COPY_TILES: 0, LAST_BUILD: 0,
                CONTROL: 0x00000002, MDIO_COMMAND: 0, TIMEOUT: 0x0000C350, RADIUS_SQUARED: frames.RADIUS_OFF}
RADIUS_OFF = frames.RADIUS_OFF

EMPTY, BUILDING, READY = 0, 1, 2
NO_COPY = 0xFF
US = 1000
MS = 1000000


def checksum(data):
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


class Area:
    def __init__(self, size):
        self.size = size
        self.ident = None
        self.points = np.zeros((size, 3), dtype=np.int64)
        self.bitmap = np.zeros(size, dtype=bool)
        self.count = 0
        self.high = 0

    def invalidate(self):
        self.__init__(self.size)

    def write(self, ident, offset, points):
        if ident != self.ident:
            self.invalidate()
            self.ident = ident
        stop = offset + len(points)
        first = int((~self.bitmap[offset:stop]).sum())
        self.points[offset:stop] = points
        self.bitmap[offset:stop] = True
        self.count += first
        self.high = max(self.high, stop)
        return first, len(points) - first

    def complete(self, ident, length):
        return self.ident == ident and self.count == length and self.high <= length


class Copy:
    def __init__(self):
        self.state = EMPTY
        self.tile = None
        self.tree = None
        self.order = -1
        self.count = 0


class Case:
    """One testbench case: stimulus, expected frames and the engine state they follow from."""

    def __init__(self, name, title, seed=1, timeout_us=60000, long=False):
        self.name = name
        self.title = title
        self.long = long
        self.timeout_us = timeout_us
        self.rng = np.random.default_rng(seed)
        self.host = bytearray()
        self.expect = bytearray()
        self.commands = []
        self.entries = []
        self.checks = []
        self.steps = []
        self.notes = []
        self.group = -1
        self.tag = 0x0100
        self.poll_tag = 0xFF00
        self.ip_id = 1
        self.snapshots = 0
        self.sent_frames = 0
        self.step_number = 0
        self.batch_radius = {}
        self.receipts = []
        self.receipts_reused = set()
        self.reset_state()

    # engine state as the interface specification defines it

    def reset_state(self):
        self.tile_areas = [Area(16384), Area(16384)]
        self.scan_areas = [Area(32768), Area(32768)]
        self.copies = [Copy(), Copy()]
        self.build_order = 0
        self.counters = {name: 0 for name in COUNTERS}
        self.slack = {name: 0 for name in COUNTERS}
        self.preloaded = {name: 0 for name in COUNTERS}
        self.aborts = 0
        self.refusals = 0
        self.refusal_status_sent = False
        self.radius = RADIUS_OFF

    # script

    def command(self, op, *args):
        words = [op] + [int(a) & 0xFFFFFFFF for a in args]
        self.commands.append(words + [0] * (6 - len(words)))

    def step(self, text):
        self.step_number += 1
        self.steps.append((self.step_number, text))
        self.command(STEP, self.step_number)

    def begin(self):
        self.group += 1
        self.command(OPEN_GROUP, self.group)
        return self.group

    def wait(self, timeout_ns):
        self.command(WAIT_GROUP, self.group, int(timeout_ns))

    def wait_ns(self, ns):
        self.command(WAIT_NS, int(ns))

    # frames from the host

    def frame(self, payload, source=HOST, destination=ENGINE, port=None, bad_ip_checksum=False):
        mac, ip, sport = source
        dmac, dip, dport = destination
        udp = struct.pack(">HHHH", sport, port if port is not None else dport, 8 + len(payload), 0) + payload
        header = struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), self.ip_id, 0x4000, 64, 17, 0, ip, dip)
        self.ip_id = (self.ip_id + 1) & 0xFFFF
        sum_value = checksum(header) ^ (0x5A5A if bad_ip_checksum else 0)
        header = header[:10] + struct.pack(">H", sum_value) + header[12:]
        data = dmac + mac + b"\x08\x00" + header + udp
        return data + bytes(max(0, 60 - len(data)))

    def send_raw(self, data, flags=0, gap=12, snapshot=False):
        offset = len(self.host)
        self.host += data
        snap = -1
        if snapshot:
            snap = self.snapshots
            self.snapshots += 1
        self.command(SEND, offset, len(data), flags, gap, snap)
        self.sent_frames += 1
        return snap

    def send(self, payload, flags=0, gap=12, source=HOST, snapshot=False, **frame_args):
        return self.send_raw(self.frame(payload, source=source, **frame_args), flags, gap, snapshot)

    # expected frames

    def add_entry(self, stream, payload, key, checks=None, optional=False, destination=1, check_destination=True,
                  pair=0):
        offset = len(self.expect)
        self.expect += payload
        first = len(self.checks)
        for check in checks or []:
            self.checks.append(check)
        flags = (0x100 if optional else 0) | (0 if check_destination else 0x200) | pair
        self.entries.append([stream | flags | (destination << 16), self.group, offset, len(payload), first,
                             len(checks or []), key & 0xFFFFFFFF, self.step_number])
        return len(self.entries) - 1

    @staticmethod
    def check(offset, width, mode=EXACT, value=0, aux=0, aux2=0):
        return [offset | (width << 16) | (mode << 24), value & 0xFFFFFFFF, aux & 0xFFFFFFFF, aux2 & 0xFFFFFFFF]

    def expect_status(self, kind, code, copy=NO_COPY, ident=0, tile=0, count=0, frames_sent=0, depth=0,
                      ignore=(), special=None, optional=False, check_destination=True, code_choices=None, pair=0,
                      extra=(), dropped=(0, 0)):
        payload = frames.pack_status(kind, code, copy, ident, tile, count, frames_sent, depth, 0, 0, *dropped)
        layout = [(1, 1, "kind", kind), (2, 1, "code", code), (3, 1, "copy", copy), (4, 2, "id", ident),
                  (6, 2, "tile", tile), (8, 4, "count", count), (12, 2, "frames", frames_sent),
                  (14, 1, "depth", depth), (15, 1, "pad", 0), (20, 4, "dropped queries", dropped[0]),
                  (24, 4, "dropped neighbors", dropped[1]), (28, 4, "pad", 0)]
        checks = [self.check(0, 1, EXACT, frames.STATUS)]
        special = special or {}
        for offset, width, name, value in layout:
            if name in ignore:
                continue
            if name in special:
                checks.append(self.check(offset, width, *special[name]))
            elif name == "code" and code_choices:
                checks.append(self.check(offset, width, ONE_OF, *code_choices))
            else:
                checks.append(self.check(offset, width, EXACT, value))

        # "since the previous status frame" is bounded by the events since the last ctrl
        # reset; a running and a waiting batch abort together, so a frame may already
        # count the abort that the script registers next
        checks.append(self.check(16, 2, RANGE, 0, self.aborts + 1))
        if kind == frames.DATA_REFUSED:
            checks.append(self.check(18, 2, RANGE, 1, max(1, self.refusals)))
        else:
            checks.append(self.check(18, 2, RANGE, 0, self.refusals))
        checks.extend(extra)
        key = (frames.STATUS << 24) | (kind << 16) | (0 if kind == frames.DATA_REFUSED else ident & 0xFFFF)
        return self.add_entry(0, payload, key, checks, optional=optional, check_destination=check_destination,
                              pair=pair)

    # registers

    def reg_read(self, items, optional=False, check_destination=True, source=HOST):
        """items: (address, expectation); an expectation is an int or a tuple (mode, value, aux)."""
        tag = self.tag
        self.tag += 1
        addresses = [address for address, _ in items]
        snap = self.send(frames.pack_reg_read(tag, addresses), snapshot=True, source=source)
        checks = [self.check(0, 1, EXACT, frames.REG_READ_RESP), self.check(1, 1, EXACT, len(items)),
                  self.check(2, 2, EXACT, tag)]
        values = []
        for index, (_, expected) in enumerate(items):
            offset = 4 + 4 * index
            if isinstance(expected, tuple):
                mode, value, aux, aux2 = (expected + (0, 0, 0))[:4]
                if mode == TALLY:
                    checks.append(self.check(offset, 4, TALLY, value, aux, snap))
                else:
                    checks.append(self.check(offset, 4, mode, value, aux, aux2))
                values.append(value if mode in (EXACT, RANGE, ONE_OF) else 0)
            else:
                checks.append(self.check(offset, 4, EXACT, expected))
                values.append(expected)
        payload = frames.pack_reg_read_resp(tag, values)
        destination = IDENTS.index(source)
        key = (frames.REG_READ_RESP << 24) | tag
        return self.add_entry(0, payload, key, checks, optional=optional, destination=destination,
                              check_destination=check_destination)

    def reg_write(self, pairs, optional=False):
        """A write that may be lost (optional) leaves the model's radius as it was, so the case
        writes it again before a batch."""
        tag = self.tag
        self.tag += 1
        self.send(frames.pack_reg_write(tag, pairs))
        if not optional:
            for address, data in pairs:
                if address == RADIUS_SQUARED:
                    self.radius = data
        payload = frames.pack_reg_write_ack(tag, len(pairs))
        checks = [self.check(0, 1, EXACT, payload[0]), self.check(1, 1, EXACT, payload[1]),
                  self.check(2, 2, EXACT, tag)]
        self.add_entry(0, payload, (frames.REG_WRITE_ACK << 24) | tag, checks, optional=optional)

    def counter(self, name):
        # counters wrap at 2^32
        value = self.counters[name] & 0xFFFFFFFF
        if self.slack[name]:
            return (COUNTER[name], (RANGE, value, value + self.slack[name]))
        return (COUNTER[name], value)

    def preload(self, which, value):
        """Sets a counter in the RTL from the testbench (PRELOAD) and in the model. Done before
        any batch, so the testbench's tallies of what the counter sums are still zero."""
        self.command(PRELOAD, which, value)
        names = {PRELOAD_DROPPED_QUERIES: ["DROPPED_QUERIES"], PRELOAD_DROPPED_NEIGHBORS: ["DROPPED_NEIGHBORS"],
                 PRELOAD_IO_TOTALS: ["RESULT_FRAMES"]}[which]
        for name in names:
            self.counters[name] = value
            self.preloaded[name] = value

    def status_register(self, link=1, rx=1, batch=0, waiting=0, build=0, io_reset=0, core_reset=0):
        value = link | (rx << 1) | (batch << 2) | (waiting << 3) | (build << 4)
        value |= (self.copies[0].state << 5) | (self.copies[1].state << 7)
        value |= (io_reset << 13) | (core_reset << 14)
        return (STATUS, (MASK, value, 0x000061FF))

    def copy_tiles_register(self):
        value, mask = 0, 0
        for number, copy in enumerate(self.copies):
            if copy.state == READY:
                value |= copy.tile << (16 * number)
                mask |= 0xFFFF << (16 * number)
        return (COPY_TILES, (MASK, value, mask))

    def read_counters(self, names, extra=()):
        # a counter lags its event by the crossing into ctrl
        self.wait_ns(20 * US)
        items = []
        for name in names:
            # the testbench's tallies start from zero, a preloaded counter from its preload
            base = self.preloaded[name]
            if name == "RX_GOOD":
                items.append((COUNTER[name], (TALLY, TALLY_RX_GOOD, base)))
            elif name == "TX_FRAMES":
                items.append((COUNTER[name], (TALLY, TALLY_TX, base)))
            elif name == "RESULT_FRAMES":
                items.append((COUNTER[name], (TALLY, TALLY_RESULTS, base)))
            elif name in ("DROPPED_QUERIES", "DROPPED_NEIGHBORS"):
                # the sum of the end statuses that arrived, and the model's sum
                tally = TALLY_DROPPED_QUERIES if name == "DROPPED_QUERIES" else TALLY_DROPPED_NEIGHBORS
                items.append((COUNTER[name], (TALLY, tally, base)))
                items.append(self.counter(name))
            else:
                items.append(self.counter(name))
        return self.reg_read(items + list(extra))

    def delta(self, slot, low, high=None):
        return (DELTA, slot, low, high if high is not None else low)

    def poll(self, address, mask, value, timeout_ns):
        tag = self.poll_tag
        # the testbench knows a poll reply by the high byte of its tag
        self.poll_tag = 0xFF00 | ((self.poll_tag + 1) & 0xFF)
        data = self.frame(frames.pack_reg_read(tag, [address]))
        offset = len(self.host)
        self.host += data
        self.command(POLL, offset, len(data), mask, value, timeout_ns)

    def poll_link(self, timeout_ns=3 * MS):
        self.poll(STATUS, 0x3, 0x3, timeout_ns)

    def settle(self, timeout_ns=3 * MS):
        """Waits until the upload DMA has taken every data frame sent so far."""
        for name in ("DATA_ACCEPTED", "POINTS_FIRST"):
            if not self.slack[name]:
                self.poll(COUNTER[name], 0xFFFFFFFF, self.counters[name], timeout_ns)
                return
        self.wait_ns(1 * MS)

    # data upload

    def data_frames(self, tile, area, ident, points, chunk, start=0):
        result = []
        for offset in range(0, len(points), chunk):
            part = points[offset:offset + chunk]
            pack = frames.pack_tile_data if tile else frames.pack_scan_data
            result.append((start + offset, pack(area, ident, start + offset, part)))
        return result

    def take_data(self, tile, area, ident, offset, points):
        first, repeated = (self.tile_areas if tile else self.scan_areas)[area].write(ident, offset, points)
        self.counters["DATA_ACCEPTED"] += 1
        self.counters["POINTS_FIRST"] += first
        self.counters["POINTS_REPEATED"] += repeated

    def upload(self, tile, area, ident, points, chunk=200, order=None, gaps=None, start=0, settle=True):
        pieces = self.data_frames(tile, area, ident, points, chunk, start)
        order = range(len(pieces)) if order is None else order
        for position, index in enumerate(order):
            offset, payload = pieces[index]
            gap = 12 if gaps is None else int(gaps[position % len(gaps)])
            self.send(payload, gap=gap)
            self.take_data(tile, area, ident, offset, points[offset - start:offset - start + chunk])
        if settle:
            self.settle()
        return pieces

    def refused_data(self, tile, area, ident, offset, points, status="first"):
        """A data frame for an area being read; the status frame is rate-limited to one a millisecond."""
        pack = frames.pack_tile_data if tile else frames.pack_scan_data
        self.send(pack(area, ident, offset, points))
        self.counters["DATA_REFUSED"] += 1
        self.refusals += 1
        required = not self.refusal_status_sent
        self.refusal_status_sent = True
        ident_check = {"id": (EXACT, area)} if tile else {"id": (ONE_OF, area, area + 2)}
        self.expect_status(frames.DATA_REFUSED, 0, NO_COPY, area, ignore=("code", "tile", "count", "frames", "depth"),
                           special=ident_check, optional=not required)

    # build

    def depth_code(self, count, depth, area):
        if not 1 <= count <= 16384 or area not in (0, 1):
            return frames.BAD_LENGTH
        ok, _ = kdtree.check_depth(count, depth)
        return frames.OK if ok else frames.BAD_DEPTH

    def target_copy(self, held=()):
        free = [c for c in range(2) if c not in held]
        empty = [c for c in free if self.copies[c].state == EMPTY]
        if empty:
            return empty[0]
        ready = sorted((self.copies[c].order, c) for c in free if self.copies[c].state == READY)
        return ready[0][1] if ready else None

    def build(self, area, tile, count, depth, held=(), raw=None, running=False, expect=True, flags=0):
        """Sends BUILD and expects BUILD_DONE or BUILD_REFUSED. Returns the copy built into, or None."""
        if raw is not None:
            self.send(raw, flags=flags)
        else:
            self.send(frames.pack_build(area, tile, count, depth), flags=flags)
        code = self.depth_code(count, depth, area)
        copy = None
        if code == frames.OK and running:
            code = frames.BUSY
        if code == frames.OK:
            copy = self.target_copy(held)
            if copy is None:
                code = frames.BUSY
        if code == frames.OK and not self.tile_areas[area].complete(tile, count):
            code = frames.INCOMPLETE
        if code != frames.OK:
            self.counters["BUILDS_REFUSED"] += 1
            if expect:
                self.expect_status(frames.BUILD_REFUSED, code, NO_COPY, tile, tile,
                                   ignore=("count", "frames", "depth"))
            return None
        self.copies[copy].state = BUILDING
        self.pending_build = (area, tile, count, depth, copy)
        return copy

    def build_done(self, expect=True):
        area, tile, count, depth, copy = self.pending_build
        points = self.tile_areas[area].points[:count]
        built = kdtree.build_tree(points, depth, splitter=SPLIT_RULES[SPLIT_RULE])
        for other in self.copies:
            if other.state == READY and other.tile == tile:
                other.state = EMPTY
        target = self.copies[copy]
        target.state = READY
        target.tile = tile
        target.tree = built
        target.count = count
        target.order = self.build_order
        self.build_order += 1
        self.counters["BUILDS_DONE"] += 1
        self.last_build = (depth, built.rows_used)
        if expect:
            self.expect_status(frames.BUILD_DONE, frames.OK, copy, tile, tile, count, built.rows_used, depth)
        return built

    def build_aborted(self, code, expect=True):
        area, tile, count, depth, copy = self.pending_build
        self.copies[copy] = Copy()
        if expect:
            self.expect_status(frames.BUILD_ABORTED, code, copy, tile, tile, ignore=("count", "frames", "depth"),
                               check_destination=False)

    def build_timeout(self, count):
        return 400 * US + count * 3 * US

    def full_build(self, area, tile, count, depth, title=None):
        self.step(title or f"build tile {tile} from area {area}, {count} points, depth {depth}")
        self.begin()
        copy = self.build(area, tile, count, depth)
        if copy is not None:
            self.build_done()
        self.wait(self.build_timeout(count))
        return copy

    # batch

    def batch_message(self, area, batch, tile, scan, length, k, R, t):
        return frames.pack_batch(area, batch, tile, scan, length, k, R, t)

    def batch_code(self, area, tile, scan, length, k, R, running=0, building=None):
        if not 1 <= k <= 8:
            return frames.BAD_K
        if not 1 <= length <= 32768 or area not in (0, 1):
            return frames.BAD_LENGTH
        if np.min(R) < fixed.R_MIN or np.max(R) > fixed.R_MAX:
            return frames.BAD_TRANSFORM
        if running >= 2:
            return frames.BUSY
        if not any(c.state == READY and c.tile == tile for c in self.copies) and building != tile:
            return frames.NO_TILE
        if self.scan_areas[area].ident != scan:
            return frames.WRONG_SCAN
        if not self.scan_areas[area].complete(scan, length):
            return frames.INCOMPLETE
        return frames.OK

    def batch_copy(self, tile):
        held = [(c.order, n) for n, c in enumerate(self.copies) if c.state == READY and c.tile == tile]
        return max(held)[1] if held else None

    def batch_results(self, area, tile, length, k, R, t, copy=None):
        copy = self.batch_copy(tile) if copy is None else copy
        built = self.copies[copy].tree
        scan = self.scan_areas[area].points[:length]
        queries, sat = fixed.transform_points(R, t, scan)
        indices, dists = knn_search.search(built, queries, k)
        return copy, indices, dists, sat

    def radius_of(self, batch):
        return self.batch_radius.get(batch, self.radius)

    def expect_results(self, batch, tile, k, indices, dists, sat, optional=False):
        """Expects the result frames at the radius the batch was taken with. Returns the records,
        dropped queries and dropped neighbors after each frame (frames.batch_tallies)."""
        radius = self.radius_of(batch)
        payloads = frames.pack_result_frames(batch, tile, k, indices, dists, sat, radius)
        for sequence, payload in enumerate(payloads):
            self.add_entry(1, payload, (sequence << 16) | batch, optional=optional)
        return frames.batch_tallies(k, indices, dists, radius)

    def tally_table(self, tallies):
        """The tallies as 32-bit words in the expected bytes, for the FRAME_TALLY check."""
        offset = len(self.expect)
        self.expect += b"".join(struct.pack(">III", *(int(v) for v in row)) for row in tallies)
        return offset

    def tallied_fields(self, tallies):
        """Count and dropped fields of an end status, taken from the row of its own frames field."""
        table = self.tally_table(tallies)
        rows = len(tallies)
        return {"count": (FRAME_TALLY, table, 0, rows), "dropped queries": (FRAME_TALLY, table, 1, rows),
                "dropped neighbors": (FRAME_TALLY, table, 2, rows)}

    def note_receipt(self, batch, length, k, copy):
        """The host's check of a batch (host.receive_batch) on what the testbench received."""
        if batch in self.receipts_reused:
            return
        if any(entry["batch"] == batch for entry in self.receipts):
            # a reused batch number makes the frames ambiguous
            self.receipts = [entry for entry in self.receipts if entry["batch"] != batch]
            self.receipts_reused.add(batch)
            return
        self.receipts.append({"batch": batch, "length": length, "k": k, "tile_points": self.copies[copy].count})

    def count_drops(self, tallies, exact=True):
        target = self.counters if exact else self.slack
        target["DROPPED_QUERIES"] += int(tallies[-1][1])
        target["DROPPED_NEIGHBORS"] += int(tallies[-1][2])

    def batch(self, area, batch, tile, scan, length, k, R, t, running=0, building=None, raw=None,
              copy=None, done=True, message=True):
        """Sends BATCH; on acceptance expects every result frame and BATCH_DONE (done=True)."""
        if message:
            self.send(raw if raw is not None else self.batch_message(area, batch, tile, scan, length, k, R, t))
        code = self.batch_code(area, tile, scan, length, k, R, running, building)
        if code != frames.OK:
            self.counters["BATCHES_REFUSED"] += 1
            self.expect_status(frames.BATCH_REFUSED, code, NO_COPY, batch, tile, 0, 0,
                               ignore=("tile", "depth"))
            return None
        if message:
            self.batch_radius[batch] = self.radius
        if not done:
            return code
        copy, indices, dists, sat = self.batch_results(area, tile, length, k, R, t, copy)
        tallies = self.expect_results(batch, tile, k, indices, dists, sat)
        self.counters["BATCHES_DONE"] += 1
        self.counters["SATURATED"] += int(np.sum(sat))
        self.count_drops(tallies)
        records, dropped_queries, dropped_neighbors = (int(v) for v in tallies[-1])
        self.expect_status(frames.BATCH_DONE, frames.OK, copy, batch, tile, records, len(tallies) - 1,
                           ignore=("depth",), dropped=(dropped_queries, dropped_neighbors))
        self.note_receipt(batch, length, k, copy)
        return tallies

    def shared_batch(self, area, batch, tile, scan, length, k, R, t, payloads):
        """A batch whose result frames are stored once for all batches with the same copy, scan and transform.

        The testbench takes the batch number of each record from the entry's key, so a stored frame
        serves every batch number.
        """
        self.send(self.batch_message(area, batch, tile, scan, length, k, R, t))
        code = self.batch_code(area, tile, scan, length, k, R)
        if code != frames.OK:
            raise ValueError(f"batch {batch} would be refused with code {code}")
        self.batch_radius[batch] = self.radius
        copy = self.batch_copy(tile)
        key = (copy, tile, scan, length, k, R.tobytes(), t.tobytes(), self.radius)
        if key not in payloads:
            _, indices, dists, sat = self.batch_results(area, tile, length, k, R, t, copy)
            stored = []
            for payload in frames.pack_result_frames(batch, tile, k, indices, dists, sat, self.radius):
                stored.append((len(self.expect), len(payload)))
                self.expect += payload
            payloads[key] = (stored, int(np.sum(sat)), frames.batch_tallies(k, indices, dists, self.radius))
        stored, saturated, tallies = payloads[key]
        for sequence, (offset, size) in enumerate(stored):
            self.entries.append([1 | (1 << 16), self.group, offset, size, len(self.checks), 0,
                                 (sequence << 16) | batch, self.step_number])
        self.counters["BATCHES_DONE"] += 1
        self.counters["SATURATED"] += saturated
        self.count_drops(tallies)
        records, dropped_queries, dropped_neighbors = (int(v) for v in tallies[-1])
        self.expect_status(frames.BATCH_DONE, frames.OK, copy, batch, tile, records, len(stored), ignore=("depth",),
                           dropped=(dropped_queries, dropped_neighbors))
        self.note_receipt(batch, length, k, copy)
        return copy

    def batch_aborted(self, batch, tile, length, k, R, t, area, code, running=True, check_destination=True):
        """A batch stopped part way: any prefix of its result frames, then BATCH_ABORTED with the
        records and drops of the frames it reports."""
        self.counters["BATCHES_ABORTED"] += 1
        self.aborts += 1
        if running:
            copy, indices, dists, sat = self.batch_results(area, tile, length, k, R, t)
            tallies = self.expect_results(batch, tile, k, indices, dists, sat, optional=True)
            self.slack["SATURATED"] += int(np.sum(sat))
            self.count_drops(tallies, exact=False)
            special = self.tallied_fields(tallies)
            special["frames"] = (ABORT_FRAMES, batch, 1 if code == frames.HOST_ABORT else 0)
            self.expect_status(frames.BATCH_ABORTED, code, copy, batch, tile, special=special,
                               ignore=("depth",), check_destination=check_destination)
            self.note_receipt(batch, length, k, copy)
            return tallies
        self.expect_status(frames.BATCH_ABORTED, code, NO_COPY, batch, tile, 0, 0, ignore=("tile", "depth"),
                           check_destination=check_destination)
        return None

    def batch_timeout(self, length, k):
        return 300 * US + length * (1 if k == 1 else 3) * US // 2 + (length // frames.records_per_frame(k) + 1) * 15 * US

    def batch_done_or_aborted(self, batch, tile, length, k, R, t, area):
        """An ABORT near the end of a batch: all results and BATCH_DONE, or a prefix and BATCH_ABORTED."""
        copy, indices, dists, sat = self.batch_results(area, tile, length, k, R, t)
        tallies = self.expect_results(batch, tile, k, indices, dists, sat, optional=True)
        self.slack["BATCHES_DONE"] += 1
        self.slack["BATCHES_ABORTED"] += 1
        self.slack["SATURATED"] += int(np.sum(sat))
        self.count_drops(tallies, exact=False)
        self.aborts += 1
        records, dropped_queries, dropped_neighbors = (int(v) for v in tallies[-1])
        # BATCH_DONE must follow every one of its result frames
        self.expect_status(frames.BATCH_DONE, frames.OK, copy, batch, tile, records, len(tallies) - 1,
                           ignore=("depth",), pair=EITHER, extra=[self.check(12, 2, ABORT_FRAMES, batch, 1)],
                           dropped=(dropped_queries, dropped_neighbors))
        special = self.tallied_fields(tallies)
        special["frames"] = (ABORT_FRAMES, batch, 1)
        self.expect_status(frames.BATCH_ABORTED, frames.HOST_ABORT, copy, batch, tile, special=special,
                           ignore=("depth",), pair=OR_ELSE)
        self.note_receipt(batch, length, k, copy)

    def link_drop(self, down_ns):
        """Link down for down_ns, then up again as the engine sees it."""
        self.command(LINK, 0)
        self.counters["LINK_DROPS"] += 1
        self.wait_ns(down_ns)
        self.command(LINK, 1)
        self.command(WAIT_LINK)
        self.poll_link()

    def wait_frames(self, batch, count, timeout_ns=3 * MS):
        self.command(WAIT_FRAMES, batch, count, timeout_ns)

    def maybe_refused_data(self, tile, area, ident, offset, points):
        """A data frame that meets a claim: written before it, or refused."""
        pack = frames.pack_tile_data if tile else frames.pack_scan_data
        self.send(pack(area, ident, offset, points))
        self.slack["DATA_ACCEPTED"] += 1
        self.slack["POINTS_REPEATED"] += len(points)
        self.slack["DATA_REFUSED"] += 1
        self.refusals += 1
        ident_check = {"id": (EXACT, area)} if tile else {"id": (ONE_OF, area, area + 2)}
        self.expect_status(frames.DATA_REFUSED, 0, NO_COPY, area, ignore=("code", "tile", "count", "frames", "depth"),
                           special=ident_check, optional=True)

    def copy_tiles_exact(self):
        """COPY_TILES with zero for an EMPTY copy."""
        value, mask = 0, 0
        for number, copy in enumerate(self.copies):
            if copy.state in (READY, EMPTY):
                value |= (copy.tile if copy.state == READY else 0) << (16 * number)
                mask |= 0xFFFF << (16 * number)
        return (COPY_TILES, (MASK, value, mask))

    # start-up

    def startup(self, drift=(0, 2000, 100000)):
        self.step("start-up: link, RX clock and first register read")
        self.command(DRIFT, *drift)
        self.command(WAIT_LINK)
        self.poll_link()
        self.begin()
        self.reg_read([(ID, RESET_VALUES[ID]), self.status_register()])
        self.wait(200 * US)

    def end(self, settle_ns=30 * US):
        self.step("end")
        self.command(END, settle_ns)

    # files

    def write(self, out):
        folder = pathlib.Path(out) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        note = f"// generated by {GENERATOR} for case {self.name}\n"

        def words(name, values):
            with open(folder / name, "w") as handle:
                handle.write(note)
                handle.write("".join(f"{v & 0xFFFFFFFF:08x}\n" for v in values))

        def octets(name, values):
            with open(folder / name, "w") as handle:
                handle.write(note)
                handle.write("".join(f"{v:02x}\n" for v in values))

        words("script.hex", [w for c in self.commands for w in c])
        words("entries.hex", [w for e in self.entries for w in e])
        words("checks.hex", [w for c in self.checks for w in c] or [0])
        octets("host.hex", self.host or b"\x00")
        octets("expect.hex", self.expect or b"\x00")
        table = bytearray(64)
        for index, (mac, ip, port) in enumerate(IDENTS):
            table[16 * index:16 * index + 12] = mac + ip + struct.pack(">H", port)
        octets("idents.hex", table)
        # word 5 asks the testbench to record every payload it receives, for the host's check
        words("sizes.hex", [len(self.commands), len(self.entries), len(self.checks), len(self.host),
                            len(self.expect), int(bool(self.receipts)), 0, 0])
        for old in folder.glob("received_*.txt"):
            old.unlink()
        receipts = folder / "receipts.json"
        if self.receipts:
            receipts.write_text(json.dumps({"generator": GENERATOR, "batches": self.receipts}, indent=1) + "\n")
        elif receipts.exists():
            receipts.unlink()
        with open(folder / "case.txt", "w") as handle:
            handle.write(f"# generated by {GENERATOR}\n")
            handle.write(f"case {self.name}: {self.title}\n")
            handle.write(f"timeout_us {self.timeout_us}\n")
            for number, text in self.steps:
                handle.write(f"step {number}: {text}\n")
            for index, entry in enumerate(self.entries):
                stream = ("message", "result", "arp")[entry[0] & 3]
                handle.write(f"entry {index}: group {entry[1]} step {entry[7]} {stream} key 0x{entry[6]:08x}"
                             f"{' optional' if entry[0] & 0x100 else ''}\n")
            for text in self.notes:
                handle.write(f"note: {text}\n")


# data

_SCENE = {}


def scene(name="corridor", seed=1):
    if (name, seed) not in _SCENE:
        _SCENE[(name, seed)] = (scenes.corridor if name == "corridor" else scenes.warehouse)(seed)
    return _SCENE[(name, seed)]


def pose_fixed(which=None):
    if which is None:
        which = scene()
    return fixed.pose_to_fixed(*which.pose)


def tile_points(case, count):
    source = scene().map_points.astype(np.int64)
    pick = np.sort(case.rng.choice(len(source), count, replace=False))
    return source[pick]


def scan_points(case, count, saturate=0):
    source = scene().scan_points.astype(np.int64)
    pick = case.rng.choice(len(source), count, replace=False)
    points = source[pick].copy()
    if saturate:
        # a few queries land beyond +32,767 mm once transformed
        points[:saturate] = [32000, 32000, 32000]
    return points


IDENTITY = (np.diag([1 << 16] * 3), np.zeros(3, dtype=np.int64))


# CI cases

def case_scan_basic():
    c = Case("scan_basic", "short tile and scan: register reset values, ARP, build, k = 1 and k = 8", seed=11)
    c.startup()

    c.step("register reset values and a read-write register")
    c.begin()
    c.reg_read([(address, value) for address, value in RESET_VALUES.items()] + [(0x0008, 0), (0x0200, 0)])
    c.reg_write([(TIMEOUT, 0x00001234), (ID, 0x12345678)])
    c.reg_read([(TIMEOUT, 0x00001234), (ID, RESET_VALUES[ID])])
    c.reg_write([(TIMEOUT, RESET_VALUES[TIMEOUT])])
    c.wait(200 * US)

    c.step("ARP request for the engine's address")
    c.begin()
    request = (b"\xff" * 6 + HOST[0] + b"\x08\x06" + struct.pack(">HHBBH", 1, 0x0800, 6, 4, 1) + HOST[0] + HOST[1] +
               bytes(6) + ENGINE[1])
    c.send_raw(request + bytes(60 - len(request)))
    reply = (HOST[0] + ENGINE[0] + b"\x08\x06" + struct.pack(">HHBBH", 1, 0x0800, 6, 4, 2) + ENGINE[0] + ENGINE[1] +
             HOST[0] + HOST[1])
    c.add_entry(2, reply, 0x08060000)
    c.reg_read([(ID, RESET_VALUES[ID])])
    c.wait(200 * US)

    tile = tile_points(c, 300)
    scan = scan_points(c, 100, saturate=3)
    R, t = pose_fixed()

    c.step("upload tile 11 (300 points) and scan 21 (100 points) with gaps between frames")
    c.begin()
    c.upload(True, 0, 11, tile, chunk=120, gaps=[12, 400, 30, 2000])
    c.upload(False, 0, 21, scan, chunk=60, gaps=[100, 12])
    c.read_counters(["DATA_ACCEPTED", "POINTS_FIRST", "POINTS_REPEATED", "DATA_REFUSED"])
    c.wait(300 * US)

    c.full_build(0, 11, 300, 2)

    c.step("registers after the build")
    c.begin()
    c.reg_read([c.status_register(), c.copy_tiles_register(), (LAST_BUILD, c.last_build[0] | (c.last_build[1] << 16)),
                c.counter("BUILDS_DONE"), c.counter("BUILDS_REFUSED")])
    c.wait(200 * US)

    c.step("batch 1: k = 1, 100 queries")
    c.begin()
    c.batch(0, 1, 11, 21, 100, 1, R, t)
    c.wait(c.batch_timeout(100, 1))

    c.step("batch 2: k = 8, 100 queries")
    c.begin()
    c.batch(0, 2, 11, 21, 100, 8, R, t)
    c.wait(c.batch_timeout(100, 8))

    c.step("batch 3: k = 4 with an identity transform")
    c.begin()
    c.batch(0, 3, 11, 21, 100, 4, *IDENTITY)
    c.wait(c.batch_timeout(100, 4))

    c.step("ABORT with no batch running sends nothing")
    c.begin()
    c.send(frames.pack_abort(0x4444))
    c.wait_ns(20 * US)
    c.read_counters(["BATCHES_DONE", "BATCHES_ABORTED", "SATURATED", "RESULT_FRAMES", "RX_GOOD", "TX_FRAMES",
                     "RX_FCS_ERRORS"])
    c.wait(200 * US)
    c.end()
    return c


def case_build_swap():
    c = Case("build_swap", "build into the standby copy while a batch runs, then a batch on the new tile", seed=12)
    c.startup()
    tile_a = tile_points(c, 400)
    tile_b = tile_points(c, 200)
    scan = scan_points(c, 900)
    R, t = pose_fixed()

    c.step("upload tile 31 and scan 41")
    c.begin()
    c.upload(True, 0, 31, tile_a)
    c.upload(False, 1, 41, scan, chunk=244)
    c.wait(300 * US)
    c.full_build(0, 31, 400, 2)

    c.step("batch 10 on tile 31 (k = 8) while tile 32 is uploaded and built, batch 11 on tile 32 queued")
    c.begin()
    c.batch(1, 10, 31, 41, 900, 8, R, t)
    c.wait_ns(5 * US)
    c.upload(True, 1, 32, tile_b, gaps=[12, 50])
    copy = c.build(1, 32, 200, 1, held=(0,))
    assert copy == 1
    c.build_done()
    c.batch(1, 11, 32, 41, 900, 1, R, t, running=1)
    c.wait(c.batch_timeout(900, 8) + c.batch_timeout(900, 1))

    c.step("both copies ready: tile 31 in copy 0, tile 32 in copy 1")
    c.begin()
    c.reg_read([c.status_register(), c.copy_tiles_register(), c.counter("BATCHES_DONE"), c.counter("BUILDS_DONE")])
    c.wait(200 * US)

    c.step("batch 12 on tile 31 again runs on copy 0")
    c.begin()
    c.batch(1, 12, 31, 41, 300, 2, R, t)
    c.wait(c.batch_timeout(300, 2))
    c.end()
    return c


def case_rx_errors():
    c = Case("rx_errors", "bad FCS, malformed and unknown messages are dropped and counted", seed=13)
    c.startup()
    c.step("counters before the bad frames")
    c.begin()
    c.reg_read([(COUNTER["RX_FCS_ERRORS"], (SAVE, 0)), (COUNTER["RX_DROPPED"], (SAVE, 1)),
                (COUNTER["RX_UNKNOWN"], (SAVE, 2)), (COUNTER["RX_GOOD"], (TALLY, TALLY_RX_GOOD, 0))])
    c.wait(200 * US)

    c.step("bad FCS, unknown type, bad length, count of zero, other MAC, bad IPv4 checksum, other UDP port")
    c.begin()
    c.send(frames.pack_reg_read(0x0AAA, [ID]), flags=BAD_FCS)
    c.send(bytes([0x55, 1, 0x0A, 0xAB]) + bytes(8))
    c.send(frames.pack_reg_read(0x0AAC, [ID, STATUS])[:-2])
    c.send(bytes([frames.REG_READ, 0, 0x0A, 0xAD]))
    c.send(frames.pack_reg_read(0x0AAE, [ID]), destination=(bytes.fromhex("024E4B4E4E02"), ENGINE[1], ENGINE[2]))
    c.send(frames.pack_reg_read(0x0AAF, [ID]), bad_ip_checksum=True)
    c.send(frames.pack_reg_read(0x0AB0, [ID]), port=20047)
    c.wait_ns(10 * US)
    # a REG_READ with a count of zero may count as unknown or as malformed
    c.reg_read([(COUNTER["RX_FCS_ERRORS"], c.delta(0, 1)), (COUNTER["RX_DROPPED"], c.delta(1, 3, 4)),
                (COUNTER["RX_UNKNOWN"], c.delta(2, 2, 3)), (COUNTER["RX_GOOD"], (TALLY, TALLY_RX_GOOD, 0))])
    c.wait(200 * US)

    c.step("a tile data frame with a bad FCS is not written")
    tile = tile_points(c, 240)
    pieces = c.data_frames(True, 0, 51, tile, 120)
    c.begin()
    c.send(pieces[0][1])
    c.take_data(True, 0, 51, 0, tile[:120])
    c.send(pieces[1][1], flags=BAD_FCS)
    c.settle()
    c.build(0, 51, 240, 1)
    c.wait(200 * US)
    c.begin()
    c.send(pieces[1][1])
    c.take_data(True, 0, 51, 120, tile[120:])
    c.settle()
    c.wait(50 * US)
    c.full_build(0, 51, 240, 1)

    c.step("replies go to the source of the last accepted frame")
    c.begin()
    c.reg_read([(ID, RESET_VALUES[ID])], source=OTHER_HOST)
    c.wait(100 * US)
    c.begin()
    c.reg_read([(ID, RESET_VALUES[ID])])
    c.wait(100 * US)

    c.step("RX_ER in a frame and a runt: dropped, then a good read")
    c.begin()
    c.send(frames.pack_reg_read(0x0AB1, [ID]), flags=RX_ERROR)
    c.send_raw(c.frame(frames.pack_reg_read(0x0AB2, [ID]))[:40])
    c.wait_ns(10 * US)
    c.reg_read([(ID, RESET_VALUES[ID]), c.counter("BUILDS_REFUSED"), c.counter("DATA_ACCEPTED")])
    c.wait(200 * US)
    c.end()
    return c


def case_upload_order():
    c = Case("upload_order", "lost, resent, late and reordered data frames, uploads during a build", seed=14)
    c.startup()
    R, t = pose_fixed()
    tile7 = tile_points(c, 1000)
    tile8 = tile_points(c, 360)
    scan = scan_points(c, 500)

    c.step("tile 7 in 5 frames: frame 1 lost, frame 2 resent, order 4 0 3 2 2")
    pieces = c.data_frames(True, 0, 7, tile7, 200)
    c.begin()
    for index in (4, 0, 3, 2, 2):
        offset, payload = pieces[index]
        c.send(payload)
        c.take_data(True, 0, 7, offset, tile7[offset:offset + 200])
    c.settle()
    c.build(0, 7, 1000, 2)
    c.read_counters(["DATA_ACCEPTED", "POINTS_FIRST", "POINTS_REPEATED"])
    c.wait(200 * US)

    c.step("frame 1 arrives, frame 3 is sent again with new coordinates: the later write wins")
    c.begin()
    offset, payload = pieces[1]
    c.send(payload)
    c.take_data(True, 0, 7, offset, tile7[offset:offset + 200])
    moved = tile7[600:800] + np.array([7, -5, 3])
    c.send(frames.pack_tile_data(0, 7, 600, moved))
    c.take_data(True, 0, 7, 600, moved)
    c.settle()
    c.read_counters(["DATA_ACCEPTED", "POINTS_FIRST", "POINTS_REPEATED"])
    c.wait(200 * US)

    c.step("build tile 7; data for area 0 during the build is refused, area 1 takes tile 8")
    c.begin()
    c.build(0, 7, 1000, 2)
    c.wait_ns(5 * US)
    c.refused_data(True, 0, 7, 0, tile7[:50] + 1)
    c.upload(True, 1, 8, tile8, chunk=120, settle=False)
    c.build_done()
    c.wait(c.build_timeout(1000))

    c.step("scan 70 and a batch on tile 7 show the later coordinates")
    c.begin()
    c.upload(False, 0, 70, scan, chunk=244)
    c.batch(0, 20, 7, 70, 500, 1, R, t)
    c.wait(c.batch_timeout(500, 1))

    c.step("tile 8 restarts area 0, then a late frame of tile 7 restarts it again")
    c.begin()
    c.upload(True, 0, 8, tile8, chunk=120)
    offset, payload = pieces[3]
    c.send(payload)
    c.take_data(True, 0, 7, offset, tile7[offset:offset + 200])
    c.settle()
    c.build(0, 8, 360, 1)
    c.build(0, 7, 1000, 2)
    c.wait(200 * US)

    c.step("tile 8 from area 1 builds into the empty copy 1")
    c.full_build(1, 8, 360, 1)

    c.step("scan data for the area a batch reads is refused")
    c.begin()
    c.batch(0, 21, 8, 70, 500, 8, R, t)
    c.wait_ns(10 * US)
    c.refused_data(False, 0, 70, 0, scan[:40] + 2)
    c.wait(c.batch_timeout(500, 8))
    c.begin()
    c.read_counters(["DATA_REFUSED", "DATA_ACCEPTED", "BUILDS_REFUSED", "BUILDS_DONE"])
    c.wait(200 * US)

    c.step("scan area 0 still holds the first coordinates: batch 22 repeats batch 20")
    c.begin()
    c.batch(0, 22, 7, 70, 500, 1, R, t)
    c.wait(c.batch_timeout(500, 1))
    c.end()
    return c


def setup_tile_and_scan(c, tile_id=1, tile_count=1000, depth=2, scan_id=5, scan_count=400, tile_area=0,
                        scan_area=0):
    tile = tile_points(c, tile_count)
    scan = scan_points(c, scan_count)
    c.step(f"upload tile {tile_id} ({tile_count} points) and scan {scan_id} ({scan_count} points)")
    c.begin()
    c.upload(True, tile_area, tile_id, tile, chunk=244)
    c.upload(False, scan_area, scan_id, scan, chunk=244)
    c.wait(500 * US)
    c.full_build(tile_area, tile_id, tile_count, depth)
    return tile, scan


def case_reset_io():
    c = Case("reset_io", "io reset (PLL A loss of lock) during a batch and during a build", seed=15)
    c.startup()
    R, t = pose_fixed()
    tile, scan = setup_tile_and_scan(c)

    c.step("PLL A loses lock 30 us into batch 1 (k = 8, 400 queries)")
    c.begin()
    c.batch(0, 1, 1, 5, 400, 8, R, t, done=False)
    c.wait_ns(30 * US)
    c.command(PLL_UNLOCK, PLL_A, 3 * US, 970)
    c.batch_aborted(1, 1, 400, 8, R, t, 0, frames.RESET, check_destination=False)
    for area in c.tile_areas + c.scan_areas:
        area.invalidate()
    c.counters["IO_RESETS"] += 1
    c.command(SYNC_LOCK, PLL_A, 3)
    c.reg_read([(ID, RESET_VALUES[ID])], optional=True)
    c.wait_ns(5 * US)
    c.reg_read([(ID, RESET_VALUES[ID]), c.status_register(), c.copy_tiles_register(), c.counter("IO_RESETS"),
                c.counter("CORE_RESETS")])
    c.wait(c.batch_timeout(400, 8))
    c.begin()
    c.read_counters(["BATCHES_ABORTED", "BATCHES_DONE"])
    c.wait(200 * US)

    c.step("the scan areas are invalid: batch 2 is refused, the copy is kept")
    c.begin()
    c.send(c.batch_message(0, 2, 1, 5, 400, 1, R, t))
    c.counters["BATCHES_REFUSED"] += 1
    c.expect_status(frames.BATCH_REFUSED, frames.WRONG_SCAN, NO_COPY, 2, 1, ignore=("tile", "depth"),
                    code_choices=(frames.WRONG_SCAN, frames.INCOMPLETE))
    c.wait(200 * US)

    c.step("scan 5 uploaded again, batch 3 runs on the kept copy")
    c.begin()
    c.upload(False, 0, 5, scan, chunk=244)
    c.batch(0, 3, 1, 5, 400, 1, R, t)
    c.wait(c.batch_timeout(400, 1))

    c.step("tile 2 (1500 points, area 1): PLL A loses lock 5 us into its build")
    tile2 = tile_points(c, 1500)
    c.begin()
    c.upload(True, 1, 2, tile2, chunk=244)
    c.wait(300 * US)
    c.begin()
    c.build(1, 2, 1500, 3)
    c.wait_ns(5 * US)
    c.command(PLL_UNLOCK, PLL_A, 3 * US, 970)
    c.build_aborted(frames.RESET)
    for area in c.tile_areas + c.scan_areas:
        area.invalidate()
    c.counters["IO_RESETS"] += 1
    c.step("a data frame in the first cycles after the io reset, then the whole of tile 2")
    c.command(SYNC_LOCK, PLL_A, 3)
    pieces = c.data_frames(True, 1, 2, tile2, 244)
    c.send(pieces[0][1])
    c.slack["DATA_ACCEPTED"] += 1
    c.slack["POINTS_REPEATED"] += 244
    c.upload(True, 1, 2, tile2, chunk=244)
    c.read_counters(["IO_RESETS", "BUILDS_DONE", "POINTS_REPEATED", "POINTS_FIRST", "DATA_ACCEPTED"],
                    extra=[c.status_register()])
    c.wait(200 * US)

    c.full_build(1, 2, 1500, 3)
    c.step("scan 6 and batch 4 on tile 2")
    c.begin()
    scan6 = scan_points(c, 300)
    c.upload(False, 1, 6, scan6, chunk=244)
    c.batch(1, 4, 2, 6, 300, 8, R, t)
    c.wait(c.batch_timeout(300, 8))
    c.end()
    return c


def case_reset_core():
    c = Case("reset_core", "core reset (PLL B loss of lock) during a batch and during a build", seed=16)
    c.startup()
    R, t = pose_fixed()
    tile, scan = setup_tile_and_scan(c)
    tile2 = tile_points(c, 1500)
    c.step("tile 2 into area 1")
    c.begin()
    c.upload(True, 1, 2, tile2, chunk=244)
    c.wait(300 * US)

    c.step("PLL B loses lock 30 us into batch 1")
    c.begin()
    c.batch(0, 1, 1, 5, 400, 8, R, t, done=False)
    c.wait_ns(30 * US)
    c.command(PLL_UNLOCK, PLL_B, 3 * US, 970)
    c.batch_aborted(1, 1, 400, 8, R, t, 0, frames.RESET)
    c.copies = [Copy(), Copy()]
    c.counters["CORE_RESETS"] += 1
    c.wait(c.batch_timeout(400, 8))

    c.step("batch 2 in the first cycles after a core reset: no copy holds tile 1")
    c.begin()
    # a reset of its own, so that the lock edge is still ahead when the step waits for
    # it; the wait lets the previous loss of lock end first
    c.wait_ns(20 * US)
    c.command(PLL_UNLOCK, PLL_B, 3 * US, 970)
    c.counters["CORE_RESETS"] += 1
    c.command(SYNC_LOCK, PLL_B, 3)
    c.batch(0, 2, 1, 5, 400, 1, R, t)
    c.reg_read([c.status_register(), c.copy_tiles_register(), c.counter("CORE_RESETS"), c.counter("IO_RESETS"),
                c.counter("BATCHES_ABORTED"), c.counter("BATCHES_REFUSED")])
    c.wait(300 * US)

    c.full_build(0, 1, 1000, 2, "tile 1 built again from the kept area, no upload")
    c.step("batch 3 on the kept scan")
    c.begin()
    c.batch(0, 3, 1, 5, 400, 1, R, t)
    c.wait(c.batch_timeout(400, 1))

    c.step("PLL B loses lock 5 us into the build of tile 2")
    c.begin()
    c.build(1, 2, 1500, 3)
    c.wait_ns(5 * US)
    c.command(PLL_UNLOCK, PLL_B, 3 * US, 970)
    c.build_aborted(frames.RESET)
    c.copies = [Copy(), Copy()]
    c.counters["CORE_RESETS"] += 1
    c.wait(300 * US)

    c.step("BUILD in the first cycles after a core reset")
    c.begin()
    c.wait_ns(20 * US)
    c.command(PLL_UNLOCK, PLL_B, 3 * US, 970)
    c.counters["CORE_RESETS"] += 1
    c.command(SYNC_LOCK, PLL_B, 3)
    c.build(1, 2, 1500, 3)
    c.build_done()
    c.wait(c.build_timeout(1500))
    c.begin()
    c.reg_read([c.status_register(), c.copy_tiles_register(), c.counter("CORE_RESETS"), c.counter("BUILDS_DONE")])
    c.batch(0, 4, 2, 5, 400, 8, R, t)
    c.wait(c.batch_timeout(400, 8))
    c.end()
    return c


def case_reset_ctrl():
    c = Case("reset_ctrl", "ctrl reset (PLL C loss of lock, board reset) during a batch and a build", seed=17)
    c.startup()
    R, t = pose_fixed()
    tile, scan = setup_tile_and_scan(c)

    c.step("PLL C loses lock 30 us into batch 1: everything returns to its power-on state")
    c.begin()
    c.batch(0, 1, 1, 5, 400, 8, R, t, done=False)
    _, indices, dists, sat = c.batch_results(0, 1, 400, 8, R, t)
    c.expect_results(1, 1, 8, indices, dists, sat, optional=True)
    c.wait_ns(30 * US)
    c.command(PLL_UNLOCK, PLL_C, 3 * US, 970)
    c.command(TALLY_ZERO)
    c.reset_state()
    c.wait_ns(1 * US)
    c.command(WAIT_LINK)
    c.reg_read([(ID, RESET_VALUES[ID])], optional=True, check_destination=False)
    c.poll_link()
    c.reg_read([(address, value) for address, value in RESET_VALUES.items()] +
               [c.status_register(), c.counter("BATCHES_ABORTED"), c.counter("BATCHES_DONE"),
                c.counter("DATA_ACCEPTED"), (COUNTER["CORE_RESETS"], (RANGE, 0, 1)), (COUNTER["IO_RESETS"], (RANGE, 0, 1)),
                (COUNTER["RX_GOOD"], (TALLY, TALLY_RX_GOOD, 0))])
    c.wait(3 * MS)

    c.step("batch 2 after the reset: no tile")
    c.begin()
    c.batch(0, 2, 1, 5, 400, 1, R, t)
    c.wait(200 * US)

    tile, scan = setup_tile_and_scan(c)
    c.step("board reset 5 us into the build of tile 3")
    tile3 = tile_points(c, 1500)
    c.begin()
    c.upload(True, 1, 3, tile3, chunk=244)
    c.wait(300 * US)
    c.begin()
    c.build(1, 3, 1500, 3)
    c.wait_ns(5 * US)
    c.command(BOARD_RESET, 1 * US)
    c.command(TALLY_ZERO)
    c.reset_state()
    c.command(WAIT_LINK)
    c.poll_link()
    c.reg_read([c.status_register(), c.copy_tiles_register(), c.counter("BUILDS_DONE"),
                c.counter("BUILDS_REFUSED"), c.counter("POINTS_FIRST")])
    c.wait(3 * MS)

    tile, scan = setup_tile_and_scan(c, tile_id=4, tile_count=500, depth=1, scan_id=9, scan_count=200)
    c.step("batch 3 on tile 4")
    c.begin()
    c.batch(0, 3, 4, 9, 200, 3, R, t)
    c.wait(c.batch_timeout(200, 3))
    c.end()
    return c


def case_reset_rx():
    c = Case("reset_rx", "rx reset (RX clock stopped) during a batch and a build", seed=18)
    c.startup()
    R, t = pose_fixed()
    tile, scan = setup_tile_and_scan(c)

    c.step("RX clock stopped for 5 us, 30 us into batch 1, part way through a register read")
    c.begin()
    c.batch(0, 1, 1, 5, 400, 8, R, t, done=False)
    c.wait_ns(30 * US)
    c.send(frames.pack_reg_read(0x0BAD, [ID]), flags=NO_WAIT)
    c.wait_ns(300)
    c.command(RXCLK, 0)
    c.command(WAIT_SENT, 0, -1)
    c.wait_ns(5 * US)
    c.command(RXCLK, 1)
    c.batch_aborted(1, 1, 400, 8, R, t, 0, frames.LINK_LOST)
    c.counters["RX_CLOCK_STOPS"] += 1
    c.slack["LINK_DROPS"] += 1
    c.command(WAIT_RXC, 1)
    c.reg_read([(ID, RESET_VALUES[ID])], optional=True)
    c.wait_ns(5 * US)
    c.reg_read([(ID, RESET_VALUES[ID])])
    c.wait(c.batch_timeout(400, 8))
    c.begin()
    c.read_counters(["RX_CLOCK_STOPS", "BATCHES_ABORTED", "LINK_DROPS"], extra=[c.status_register()])
    c.wait(200 * US)

    c.step("batch 2 runs with no reload")
    c.begin()
    c.batch(0, 2, 1, 5, 400, 1, R, t)
    c.wait(c.batch_timeout(400, 1))

    c.step("RX clock stopped for 5 us during the build of tile 2: the build completes")
    tile2 = tile_points(c, 1500)
    c.begin()
    c.upload(True, 1, 2, tile2, chunk=244)
    c.wait(300 * US)
    c.begin()
    c.build(1, 2, 1500, 3)
    c.wait_ns(5 * US)
    c.command(RXCLK, 0)
    c.wait_ns(5 * US)
    c.command(RXCLK, 1)
    c.counters["RX_CLOCK_STOPS"] += 1
    c.slack["LINK_DROPS"] += 1
    c.build_done()
    c.command(WAIT_RXC, 1)
    c.reg_read([(ID, RESET_VALUES[ID])], optional=True)
    c.wait(c.build_timeout(1500))
    c.begin()
    c.reg_read([c.status_register(), c.counter("RX_CLOCK_STOPS"), c.counter("BUILDS_DONE")])
    c.batch(0, 3, 2, 5, 400, 8, R, t)
    c.wait(c.batch_timeout(400, 8))
    c.end()
    return c


def case_tile_sizes():
    c = Case("tile_sizes", "tiles of 1, 15, 16 and 2,000 points at depths 0, 1, 3, 7, 8 and refused depths", seed=19)
    c.startup()
    R, t = pose_fixed()
    scan = scan_points(c, 200)
    c.step("scan 90 (200 points)")
    c.begin()
    c.upload(False, 0, 90, scan, chunk=244)
    c.wait(200 * US)

    batch = 1
    for count, depths, tile_id in ((1, (1, 8, 0), 101), (15, (1, 8, 0), 115), (16, (2, 8, 1, 0), 116),
                                   (2000, (1, 8, 3, 7), 120)):
        points = tile_points(c, count)
        c.step(f"tile {tile_id} of {count} points")
        c.begin()
        c.upload(True, 0, tile_id, points, chunk=244)
        c.wait(300 * US)
        for depth in depths:
            copy = c.full_build(0, tile_id, count, depth)
            if copy is None:
                continue
            c.step(f"tile {tile_id} depth {depth}: LAST_BUILD and batches at k = 8 and k = 1")
            c.begin()
            c.reg_read([(LAST_BUILD, depth | (c.last_build[1] << 16)), c.copy_tiles_register()])
            c.batch(0, batch, tile_id, 90, 200, 8, R, t)
            c.batch(0, batch + 1, tile_id, 90, 60, 1, R, t, running=1)
            batch += 2
            c.wait(c.batch_timeout(200, 8) + c.batch_timeout(60, 1))

    c.step("refused builds: depth 9 on 16,384 points, counts 0 and 16,385, area 2")
    c.begin()
    c.build(0, 200, 16384, 9)
    c.build(0, 200, 0, 0)
    c.build(0, 200, 16385, 8)
    c.build(2, 200, 100, 1, raw=struct.pack(">BBHHBB", frames.BUILD, 2, 200, 100, 1, 0))
    c.wait(200 * US)

    c.step("refused batches: k of 0 and 9, length 0, a rotation entry of 2^17, scan area 2")
    c.begin()
    bad_R = np.array(R).copy()
    bad_R[1, 2] = 1 << 17
    for number, (k, length, rotation, area) in enumerate(((0, 100, R, 0), (9, 100, R, 0), (1, 0, R, 0),
                                                          (1, 100, bad_R, 0))):
        c.batch(area, 200 + number, 120, 90, length, k, rotation, t)
    raw = struct.pack(">BBHHHHBB", frames.BATCH, 2, 205, 120, 90, 100, 1, 0) + struct.pack(
        ">12i", *np.asarray(R).reshape(9), *t)
    c.batch(2, 205, 120, 90, 100, 1, R, t, raw=raw)
    c.read_counters(["BUILDS_REFUSED", "BATCHES_REFUSED", "BUILDS_DONE", "BATCHES_DONE"])
    c.wait(200 * US)
    c.end()
    return c


def case_pll_a_lock():
    c = Case("pll_a_lock", "PLL A alone loses lock while registers are read throughout", seed=20)
    c.startup()
    R, t = pose_fixed()
    tile, scan = setup_tile_and_scan(c, tile_count=500, depth=1, scan_count=200)

    c.step("register reads before, during and after a 20 us loss of lock in PLL A")
    c.begin()
    c.reg_read([(MAC_LOW, RESET_VALUES[MAC_LOW]), c.copy_tiles_register(), c.counter("IO_RESETS")])
    c.wait(100 * US)
    c.begin()
    c.command(PLL_UNLOCK, PLL_A, 20 * US, 970)
    c.wait_ns(1500)
    before = c.sent_frames
    for _ in range(3):
        # no answer can come while io is in reset
        c.send(frames.pack_reg_read(0x0DDD, [ID]))
        c.wait_ns(5 * US)
    for area in c.tile_areas + c.scan_areas:
        area.invalidate()
    c.counters["IO_RESETS"] += 1
    c.command(SYNC_LOCK, PLL_A, 3)
    c.reg_read([(ID, RESET_VALUES[ID])], optional=True, check_destination=False)
    c.wait_ns(3 * US)
    c.reg_read([(MAC_LOW, RESET_VALUES[MAC_LOW]), (MAC_HIGH, RESET_VALUES[MAC_HIGH]),
                (IP_ADDRESS, RESET_VALUES[IP_ADDRESS]), c.copy_tiles_register(), c.status_register(),
                c.counter("IO_RESETS"), c.counter("CORE_RESETS"), c.counter("BUILDS_DONE")])
    c.wait(200 * US)
    c.notes.append(f"frames {before} to {before + 2} are sent while io is in reset and must get no answer")

    c.step("scan 5 again and batch 1 on the kept copy")
    c.begin()
    c.upload(False, 0, 5, scan, chunk=244)
    c.batch(0, 1, 1, 5, 200, 8, R, t)
    c.wait(c.batch_timeout(200, 8))
    c.end()
    return c


def case_wrong_scan():
    c = Case("wrong_scan", "a batch naming a scan id the area does not hold is refused although the area is full",
             seed=21)
    c.startup()
    R, t = pose_fixed()
    tile, scan7 = setup_tile_and_scan(c, tile_count=400, depth=1, scan_id=7, scan_count=240)
    scan9 = scan_points(c, 240)

    c.step("scan 9's only frame to area 0 is lost: batch on scan 9 is refused WRONG_SCAN")
    c.begin()
    c.batch(0, 1, 1, 9, 240, 1, R, t)
    c.wait(200 * US)

    c.step("batch on scan 7 runs")
    c.begin()
    c.batch(0, 2, 1, 7, 240, 1, R, t)
    c.wait(c.batch_timeout(240, 1))

    c.step("scan 9 arrives: scan 9 runs, scan 7 is refused")
    c.begin()
    c.upload(False, 0, 9, scan9, chunk=240)
    c.batch(0, 3, 1, 9, 240, 2, R, t)
    c.wait(c.batch_timeout(240, 2))
    c.begin()
    c.batch(0, 4, 1, 7, 240, 1, R, t)
    c.read_counters(["BATCHES_REFUSED", "BATCHES_DONE"])
    c.wait(200 * US)
    c.end()
    return c


def case_link_loss():
    c = Case("link_loss", "link lost during a batch, with a waiting batch and a build", seed=22)
    c.startup()
    R, t = pose_fixed()
    tile, scan = setup_tile_and_scan(c, scan_count=600)
    tile2 = tile_points(c, 1500)
    c.step("tile 2 into area 1")
    c.begin()
    c.upload(True, 1, 2, tile2, chunk=244)
    c.wait(300 * US)

    c.step("batch 1 running, batch 2 waiting, build of tile 2 running; link down for 40 us")
    c.begin()
    c.batch(0, 1, 1, 5, 600, 8, R, t, done=False)
    c.batch(0, 2, 1, 5, 600, 1, R, t, running=1, done=False)
    c.build(1, 2, 1500, 3, held=(0,))
    c.wait_ns(20 * US)
    c.command(LINK, 0)
    c.batch_aborted(1, 1, 600, 8, R, t, 0, frames.LINK_LOST)
    c.batch_aborted(2, 1, 600, 1, R, t, 0, frames.LINK_LOST, running=False)
    c.build_done()
    c.counters["LINK_DROPS"] += 1
    c.wait_ns(40 * US)
    c.command(LINK, 1)
    c.command(WAIT_LINK)
    c.poll_link()
    c.wait(c.build_timeout(1500))
    c.begin()
    c.read_counters(["LINK_DROPS", "BATCHES_ABORTED", "BUILDS_DONE"], extra=[c.status_register()])
    c.wait(200 * US)

    c.step("batch 3 runs with no reload, then batch 4 on tile 2")
    c.begin()
    c.batch(0, 3, 1, 5, 600, 1, R, t)
    c.batch(0, 4, 2, 5, 300, 8, R, t, running=1)
    c.wait(c.batch_timeout(600, 1) + c.batch_timeout(300, 8))
    c.end()
    return c


# cases from the protocol model's counterexamples (tests/cases/protocol)

def case_result_gap_after_link_return():
    c = Case("result_gap_after_link_return", "a link drop in mid-batch leaves the host a gap-free prefix of results",
             seed=50)
    c.startup()
    R, t = pose_fixed()
    setup_tile_and_scan(c, tile_count=1000, depth=6, scan_count=600)

    # Each drop starts as frame n of the batch is about to leave. The lanes finish
    # long before the link has sent 22 frames, so the later drops land while the
    # last frames drain from the result FIFO.
    for batch, frames_before, down in ((1, 2, 3 * US), (2, 3, 25 * US), (3, 18, 3 * US), (4, 17, 15 * US)):
        c.step(f"batch {batch} (k = 8, 22 frames): link down for {down // US} us after {frames_before} frames")
        c.begin()
        c.batch(0, batch, 1, 5, 600, 8, R, t, done=False)
        c.wait_frames(batch, frames_before)
        c.batch_aborted(batch, 1, 600, 8, R, t, 0, frames.LINK_LOST)
        c.link_drop(down)
        c.wait(c.batch_timeout(600, 8))

    c.step("batch 5 runs in full")
    c.begin()
    c.batch(0, 5, 1, 5, 600, 8, R, t)
    c.wait(c.batch_timeout(600, 8))
    c.begin()
    c.read_counters(["LINK_DROPS", "BATCHES_ABORTED", "BATCHES_DONE"])
    c.wait(200 * US)
    c.end()
    return c


def case_link_loss_after_search_finished():
    c = Case("link_loss_after_search_finished", "a link drop while the last result frames drain ends the batch "
             "LINK_LOST", seed=51)
    c.startup()
    R, t = pose_fixed()
    # 16-point leaves let the lanes finish long before the link has sent the results
    setup_tile_and_scan(c, tile_count=1000, depth=6, scan_count=224)

    c.step("scan 6 (56 points) into scan area 1")
    c.begin()
    c.upload(False, 1, 6, scan_points(c, 56), chunk=244)
    c.wait(200 * US)

    for batch, area, scan, length, frames_before in ((1, 0, 5, 224, 7), (2, 0, 5, 224, 6), (3, 1, 6, 56, 1)):
        total = -(-length // frames.records_per_frame(8))
        c.step(f"batch {batch} (k = 8, {total} frames): link down for 20 us after {frames_before} frames")
        c.begin()
        c.batch(area, batch, 1, scan, length, 8, R, t, done=False)
        c.wait_frames(batch, frames_before)
        c.batch_aborted(batch, 1, length, 8, R, t, area, frames.LINK_LOST)
        c.link_drop(20 * US)
        c.wait(c.batch_timeout(length, 8))

    c.step("batch 4 runs in full")
    c.begin()
    c.batch(0, 4, 1, 5, 224, 8, R, t)
    c.wait(c.batch_timeout(224, 8))
    c.begin()
    c.read_counters(["LINK_DROPS", "BATCHES_ABORTED", "BATCHES_DONE"])
    c.wait(200 * US)
    c.end()
    return c


def case_batch_taken_while_link_down():
    c = Case("batch_taken_while_link_down", "a BATCH taken while the link is down is refused LINK_LOST", seed=52)
    c.startup()
    R, t = pose_fixed()
    setup_tile_and_scan(c, tile_count=500, depth=1, scan_count=100)
    tile2 = tile_points(c, 300)
    c.step("tile 2 into area 1")
    c.begin()
    c.upload(True, 1, 2, tile2, chunk=244)
    c.wait(300 * US)

    # The PHY passes frames again as soon as its link is back, but the engine's
    # link stays down until an MDIO poll started after that has said up (two
    # reads at 2.5 MHz, over 50 us), so these frames are taken with the link down.
    c.step("link down for 20 us; BUILD tile 2 and BATCH 1 arrive before the MDIO poll brings the link up")
    c.begin()
    c.command(LINK, 0)
    c.counters["LINK_DROPS"] += 1
    c.wait_ns(20 * US)
    c.command(LINK, 1)
    c.command(WAIT_LINK)
    c.wait_ns(2 * US)
    c.build(1, 2, 300, 1)
    c.build_done()
    c.send(c.batch_message(0, 1, 1, 5, 100, 1, R, t))
    c.counters["BATCHES_REFUSED"] += 1
    c.expect_status(frames.BATCH_REFUSED, frames.LINK_LOST, NO_COPY, 1, 1, ignore=("tile", "depth"))
    c.poll_link()
    c.wait(c.build_timeout(300))
    c.begin()
    c.read_counters(["LINK_DROPS", "BATCHES_REFUSED", "BATCHES_DONE", "BUILDS_DONE"],
                    extra=[c.status_register(), c.copy_tiles_register()])
    c.wait(200 * US)

    c.step("batch 2 runs normally on tile 1, batch 3 on tile 2")
    c.begin()
    c.batch(0, 2, 1, 5, 100, 1, R, t)
    c.batch(0, 3, 2, 5, 100, 4, R, t, running=1)
    c.wait(c.batch_timeout(100, 1) + c.batch_timeout(100, 4))
    c.end()
    return c


def case_late_start_after_build_timeout():
    c = Case("late_start_after_build_timeout", "a build handshake that times out resets core: both copies EMPTY",
             seed=53)
    c.startup()
    R, t = pose_fixed()
    setup_tile_and_scan(c, tile_count=500, depth=1, scan_count=100)
    tile2 = tile_points(c, 300)
    c.step("tile 2 into area 1, TIMEOUT set to 100 us")
    c.begin()
    c.upload(True, 1, 2, tile2, chunk=244)
    c.reg_write([(TIMEOUT, 5000)])
    c.wait(300 * US)

    # core_clk is held low without a loss of lock, so core never takes START
    c.step("BUILD tile 2 with core_clk stopped for 150 us from the first byte of the frame")
    c.begin()
    c.build(1, 2, 300, 1, flags=NO_WAIT)
    c.command(CORE_CLOCK, 0)
    c.command(WAIT_SENT, 0, -1)
    c.build_aborted(frames.TIMEOUT)
    c.copies = [Copy(), Copy()]
    c.counters["TIMEOUTS"] += 1
    c.counters["CORE_RESETS"] += 1
    c.wait_ns(150 * US)
    c.command(CORE_CLOCK, 1)
    c.wait(300 * US)

    c.step("both copies EMPTY, a batch on tile 1 is refused NO_TILE, and no late build ends")
    c.begin()
    c.wait_ns(100 * US)
    c.read_counters(["TIMEOUTS", "CORE_RESETS", "BUILDS_DONE", "IO_RESETS"],
                    extra=[c.status_register(), c.copy_tiles_exact()])
    c.batch(0, 1, 1, 5, 100, 1, R, t)
    c.reg_write([(TIMEOUT, RESET_VALUES[TIMEOUT])])
    c.wait_ns(500 * US)
    c.reg_read([c.status_register(), c.copy_tiles_exact(), c.counter("BUILDS_DONE")])
    c.wait(200 * US)

    c.full_build(0, 1, 500, 1, "tile 1 built again into copy 0")
    c.full_build(1, 2, 300, 1, "tile 2 built into copy 1")
    c.step("batches on tiles 1 and 2")
    c.begin()
    c.batch(0, 2, 1, 5, 100, 1, R, t)
    c.batch(0, 3, 2, 5, 100, 8, R, t, running=1)
    c.wait(c.batch_timeout(100, 1) + c.batch_timeout(100, 8))
    c.end()
    return c


def case_waiting_batch_dropped_by_link_loss():
    c = Case("waiting_batch_dropped_by_link_loss", "a batch waiting for its tile's build gets its own BATCH_ABORTED",
             seed=54)
    c.startup()
    R, t = pose_fixed()
    tile7 = tile_points(c, 1500)
    tile8 = tile_points(c, 1500)
    scan = scan_points(c, 100)
    c.step("tile 7 into area 0, tile 8 into area 1, scan 3 into area 0")
    c.begin()
    c.upload(True, 0, 7, tile7, chunk=244)
    c.upload(True, 1, 8, tile8, chunk=244)
    c.upload(False, 0, 3, scan, chunk=244)
    c.wait(500 * US)

    c.step("BUILD tile 7, BATCH 1 waits for it; link down for 20 us before BUILD_DONE")
    c.begin()
    c.build(0, 7, 1500, 3)
    c.batch(0, 1, 7, 3, 100, 1, R, t, building=7, done=False)
    c.wait_ns(5 * US)
    c.batch_aborted(1, 7, 100, 1, R, t, 0, frames.LINK_LOST, running=False)
    c.build_done()
    c.link_drop(20 * US)
    c.wait(c.build_timeout(1500))

    c.step("batch 2 runs on copy 0")
    c.begin()
    c.batch(0, 2, 7, 3, 100, 1, R, t)
    c.wait(c.batch_timeout(100, 1))

    c.step("BUILD tile 8, BATCH 3 waits for it and is dropped by ABORT")
    c.begin()
    c.build(1, 8, 1500, 3)
    c.batch(0, 3, 8, 3, 100, 2, R, t, building=8, done=False)
    c.wait_ns(5 * US)
    c.send(frames.pack_abort(0x0303))
    c.batch_aborted(3, 8, 100, 2, R, t, 0, frames.HOST_ABORT, running=False)
    c.build_done()
    c.wait(c.build_timeout(1500))

    c.step("batch 4 runs on copy 1")
    c.begin()
    c.batch(0, 4, 8, 3, 100, 2, R, t)
    c.wait(c.batch_timeout(100, 2))
    c.begin()
    c.read_counters(["BATCHES_ABORTED", "BATCHES_DONE", "BUILDS_DONE", "LINK_DROPS"],
                    extra=[c.status_register(), c.copy_tiles_register()])
    c.wait(200 * US)
    c.end()
    return c


def case_waiting_batch_survives_io_reset():
    c = Case("waiting_batch_survives_io_reset", "an io reset drops the waiting batch as well as the running one",
             seed=55)
    c.startup()
    R, t = pose_fixed()
    tile, scan5 = setup_tile_and_scan(c, scan_count=292)
    scan6 = scan_points(c, 600)
    c.step("scan 6 into scan area 1")
    c.begin()
    c.upload(False, 1, 6, scan6, chunk=244)
    c.wait(300 * US)

    c.step("batch 2 runs on scan area 1, batch 1 waits on scan area 0; PLL A loses lock 30 us in")
    c.begin()
    c.batch(1, 2, 1, 6, 600, 8, R, t, done=False)
    c.batch(0, 1, 1, 5, 292, 1, R, t, running=1, done=False)
    c.wait_ns(30 * US)
    c.command(PLL_UNLOCK, PLL_A, 3 * US, 970)
    c.batch_aborted(2, 1, 600, 8, R, t, 1, frames.RESET, check_destination=False)
    c.batch_aborted(1, 1, 292, 1, R, t, 0, frames.RESET, running=False, check_destination=False)
    for area in c.tile_areas + c.scan_areas:
        area.invalidate()
    c.counters["IO_RESETS"] += 1
    c.command(SYNC_LOCK, PLL_A, 3)
    c.reg_read([(ID, RESET_VALUES[ID])], optional=True)
    c.wait_ns(5 * US)
    c.reg_read([(ID, RESET_VALUES[ID]), c.status_register(), c.copy_tiles_register(), c.counter("IO_RESETS")])
    c.wait(c.batch_timeout(600, 8))
    c.begin()
    c.read_counters(["BATCHES_ABORTED", "BATCHES_DONE"])
    c.wait(200 * US)

    c.step("a batch naming scan 5 is refused until scan 5 is uploaded again")
    c.begin()
    c.send(c.batch_message(0, 3, 1, 5, 292, 1, R, t))
    c.counters["BATCHES_REFUSED"] += 1
    c.expect_status(frames.BATCH_REFUSED, frames.WRONG_SCAN, NO_COPY, 3, 1, ignore=("tile", "depth"),
                    code_choices=(frames.WRONG_SCAN, frames.INCOMPLETE))
    c.wait(200 * US)

    c.step("scan 5 again, batch 4 runs on the kept copy")
    c.begin()
    c.upload(False, 0, 5, scan5, chunk=146)
    c.batch(0, 4, 1, 5, 292, 1, R, t)
    c.wait(c.batch_timeout(292, 1))
    c.end()
    return c


def aborted_build_case(name, points, long=False):
    c = Case(name, "an io reset during a build into a READY copy leaves that copy EMPTY", seed=56,
             timeout_us=400000 if long else 60000, long=long)
    c.startup()
    R, t = pose_fixed()
    tile7 = tile_points(c, 400)
    tile8 = tile_points(c, 400)
    scan = scan_points(c, 100)

    def uploads():
        c.begin()
        c.upload(True, 0, 7, tile7, chunk=244)
        c.upload(True, 1, 8, tile8, chunk=244)
        c.upload(False, 0, 3, scan, chunk=244)
        c.wait(500 * US)

    c.step("tile 7 into area 0, tile 8 into area 1, scan 3")
    uploads()
    c.full_build(1, 8, 400, 2, "tile 8 into copy 0")
    c.step("tile 7 into copy 1, timed")
    c.begin()
    c.command(TIME_MARK)
    c.build(0, 7, 400, 2)
    c.build_done()
    c.wait(c.build_timeout(400))
    c.command(MEASURE, GROUP_DONE, c.group)

    for number, (fraction, offset) in enumerate(points):
        if number:
            c.step("uploads again after the io reset, tile 8 into copy 0 and tile 7 into copy 1")
            uploads()
            c.full_build(1, 8, 400, 2)
            c.full_build(0, 7, 400, 2)
        old = c.target_copy()
        old_tile = c.copies[old].tile
        where = f"{fraction[0]}/{fraction[1]} of a build" + (f" {offset // 1000} us" if offset else "")
        c.step(f"BUILD tile 7 again into copy {old} (tile {old_tile}): PLL A loses lock at {where}")
        c.begin()
        c.command(TIME_MARK)
        c.build(0, 7, 400, 2)
        c.command(WAIT_MARK, fraction[0], fraction[1], offset)
        c.command(PLL_UNLOCK, PLL_A, 3 * US, 970)
        c.build_aborted(frames.RESET)
        for area in c.tile_areas + c.scan_areas:
            area.invalidate()
        c.counters["IO_RESETS"] += 1
        c.command(SYNC_LOCK, PLL_A, 3)
        c.reg_read([(ID, RESET_VALUES[ID])], optional=True, check_destination=False)
        c.wait_ns(5 * US)
        c.reg_read([c.status_register(), c.copy_tiles_exact(), c.counter("IO_RESETS"), c.counter("BUILDS_DONE")])
        c.batch(0, 100 + number, old_tile, 3, 100, 1, R, t)
        c.wait(300 * US)

    c.step("uploads again; tile 8 is built and batch 1 runs on it")
    uploads()
    c.full_build(1, 8, 400, 2)
    c.begin()
    c.batch(0, 1, 8, 3, 100, 1, R, t)
    c.wait(c.batch_timeout(100, 1))
    c.end()
    return c


def case_aborted_build_leaves_old_tile():
    return aborted_build_case("aborted_build_leaves_old_tile", [((1, 4), 0), ((1, 1), -4 * US)])


def case_long_aborted_build():
    return aborted_build_case("long_aborted_build", [((1, 20), 0), ((1, 5), 0), ((2, 5), 0), ((3, 5), 0),
                                                     ((4, 5), 0), ((1, 1), -10 * US), ((1, 1), -6 * US),
                                                     ((1, 1), -4 * US)], long=True)


def done_crosses_cancel_case(name, offsets, register_offsets, long=False):
    c = Case(name, "ABORT swept across the end of a batch: exactly one end status, and the next batch runs",
             seed=57, timeout_us=400000 if long else 60000, long=long)
    c.startup()
    R, t = pose_fixed()
    setup_tile_and_scan(c, tile_count=500, depth=1, scan_count=100)

    c.step("batch 1 (100 queries, one frame) timed from its message to its result frame")
    c.begin()
    c.batch(0, 1, 1, 5, 100, 1, R, t, done=False)
    c.command(TIME_MARK)
    c.batch(0, 1, 1, 5, 100, 1, R, t, message=False)
    c.wait(c.batch_timeout(100, 1))
    c.command(MEASURE, FIRST_RESULT, 1)

    # writing 0x3 to CONTROL sets the abort bit and keeps bit 1, the MDIO poll, on
    for number, (offset, register) in enumerate([(offset, False) for offset in offsets] +
                                                [(offset, True) for offset in register_offsets]):
        batch = 10 + number
        how = "the CONTROL abort bit" if register else "ABORT"
        c.step(f"batch {batch}: {how} {offset} ns from the first result frame's time")
        c.begin()
        c.batch(0, batch, 1, 5, 100, 1, R, t, done=False)
        c.command(TIME_MARK)
        c.command(WAIT_MARK, 1, 1, offset)
        if register:
            c.reg_write([(CONTROL, 0x3)])
        else:
            c.send(frames.pack_abort(batch))
        c.batch_done_or_aborted(batch, 1, 100, 1, R, t, 0)
        c.wait(c.batch_timeout(100, 1))

    c.step("batch 2 runs in full")
    c.begin()
    c.batch(0, 2, 1, 5, 100, 1, R, t)
    c.wait(c.batch_timeout(100, 1))
    c.begin()
    c.read_counters(["BATCHES_ABORTED", "BATCHES_DONE", "BATCHES_REFUSED"])
    c.wait(200 * US)
    c.end()
    return c


def case_done_crosses_cancel():
    # one ctrl_clk period apart where the search's DONE meets the abort, coarser elsewhere
    return done_crosses_cancel_case("done_crosses_cancel", list(range(-2500, -1299, 20)),
                                    list(range(-3000, 1001, 100)))


def case_long_done_crosses_cancel():
    sweep = list(range(-3000, 1001, 20))
    return done_crosses_cancel_case("long_done_crosses_cancel", sweep, sweep, long=True)


def batch_order_case(name, lengths, long=False):
    c = Case(name, "batches of many lengths back to back: no result frame after its batch's status", seed=58,
             timeout_us=400000 if long else 60000, long=long)
    c.startup()
    R, t = pose_fixed()
    setup_tile_and_scan(c, tile_count=1000, depth=2, scan_count=300)
    scan = scan_points(c, 300)
    batch = 1
    for index in range(0, len(lengths), 2):
        pair = lengths[index:index + 2]
        # a batch's length must equal its scan's, so each one gets a scan of its own
        c.step(f"batches {batch} and {batch + 1}: (length, k) {pair}, the second waiting")
        c.begin()
        for area, (length, _) in enumerate(pair):
            c.upload(False, area, 100 + batch + area, scan[:length], chunk=244)
        c.wait(300 * US)
        c.begin()
        limit = 0
        for area, (length, k) in enumerate(pair):
            c.batch(area, batch, 1, 100 + batch, length, k, R, t, running=area)
            limit += c.batch_timeout(length, k)
            batch += 1
        c.wait(limit)
    c.end()
    return c


def case_batch_done_passes_last_result():
    lengths = [(n, 1) for n in (1, 145, 146, 147, 292, 293)] + [(n, 8) for n in (1, 27, 28, 29, 56, 57)]
    return batch_order_case("batch_done_passes_last_result", lengths)


def case_long_batch_order():
    lengths = [(n, k) for n in range(1, 301) for k in (1, 8)]
    return batch_order_case("long_batch_order", lengths, long=True)


def upload_claim_case(name, title, seed, resend):
    """A tile upload or resend that meets a BUILD while a batch keeps the SDRAM busy."""
    c = Case(name, title, seed=seed)
    c.startup()
    R, t = pose_fixed()
    setup_tile_and_scan(c, tile_count=1000, depth=2, scan_count=600)
    old = tile_points(c, 400)
    new = tile_points(c, 400)
    c.step("tile 20 into area 1")
    c.begin()
    c.upload(True, 1, 20, old, chunk=200)
    c.wait(300 * US)

    c.begin()
    if resend == "none":
        c.step("batch 1 reads scan area 0 while tile 21 restarts area 1; BUILD tile 21 right behind its last frame")
        c.batch(0, 1, 1, 5, 600, 1, R, t, done=False)
        c.wait_ns(5 * US)
        c.upload(True, 1, 21, new, chunk=200, settle=False)
        c.build(1, 21, 400, 2, held=(0,))
    else:
        c.step("tile 21 into area 1")
        c.upload(True, 1, 21, new, chunk=200)
        c.wait(300 * US)
        c.begin()
        if resend == "all":
            c.step("batch 1 reads scan area 0; BUILD tile 21, then all of tile 21 sent again")
            c.batch(0, 1, 1, 5, 600, 1, R, t, done=False)
            c.wait_ns(5 * US)
        else:
            c.step("BUILD tile 21 and a resend of its first frame back to back")
        c.build(1, 21, 400, 2, held=(0,) if resend == "all" else ())
        pieces = c.data_frames(True, 1, 21, new, 200)
        for offset, _ in (pieces if resend == "all" else pieces[:1]):
            c.maybe_refused_data(True, 1, 21, offset, new[offset:offset + 200])
    c.build_done()
    if resend != "first":
        c.batch(0, 1, 1, 5, 600, 1, R, t, message=False)
    c.wait(c.build_timeout(400) + c.batch_timeout(600, 1))

    c.step("batch 2 on tile 21 gives the model's neighbors of tile 21")
    c.begin()
    c.batch(0, 2, 21, 5, 600, 2, R, t)
    c.read_counters(["DATA_ACCEPTED", "DATA_REFUSED", "POINTS_FIRST", "BUILDS_DONE"])
    c.wait(c.batch_timeout(600, 2))
    c.end()
    return c


def case_build_reads_area_under_upload():
    return upload_claim_case("build_reads_area_under_upload", "a BUILD right behind its tile's last frame reads "
                             "only written points", 59, "none")


def case_claim_granted_with_writes_queued():
    return upload_claim_case("claim_granted_with_writes_queued", "a tile resent right behind its BUILD is never "
                             "written while the build reads", 60, "all")


def case_stale_claim_in_io_parser():
    return upload_claim_case("stale_claim_in_io_parser", "a resend right behind BUILD is refused or written before "
                             "the build reads", 61, "first")


# data frames at line rate

def frame_sizes(count):
    return [244] * (count // 244) + ([count % 244] if count % 244 else [])


def random_sizes(count, seed):
    rng = np.random.default_rng(seed)
    sizes = []
    while count > 0:
        size = min(count, int(rng.integers(1, 245)))
        sizes.append(size)
        count -= size
    return sizes


def line_rate_data(c, tile, area, ident, points, sizes, start=0):
    """Data frames of the given sizes from offset start, each right behind the last with the
    minimum gap of 12 bytes."""
    pack = frames.pack_tile_data if tile else frames.pack_scan_data
    offset = start
    for size in sizes:
        part = points[offset - start:offset - start + size]
        c.send(pack(area, ident, offset, part))
        c.take_data(tile, area, ident, offset, part)
        offset += size


def check_nothing_dropped(c, extra=()):
    # a full receive FIFO is about 33 us of line rate, so its frames are written well within the wait
    c.wait_ns(100 * US)
    c.read_counters(["RX_DROPPED", "DATA_ACCEPTED", "POINTS_FIRST", "POINTS_REPEATED", "RX_GOOD"], extra=extra)


def case_new_ids_at_line_rate():
    c = Case("new_ids_at_line_rate", "one-point frames with new ids to the four areas, then six full tile frames, "
             "all at line rate", seed=62)
    c.startup()
    R, t = pose_fixed()
    tile = tile_points(c, 1465)
    small_tile = tile_points(c, 1)
    scans = [scan_points(c, 1), scan_points(c, 1)]

    c.step("one point each to tile 101 (area 0), tile 102 (area 1), scan 201 (area 0) and scan 202 (area 1), "
           "then points 1 to 1,464 of tile 101 in six frames, at line rate")
    c.begin()
    line_rate_data(c, True, 0, 101, tile[:1], [1])
    line_rate_data(c, True, 1, 102, small_tile, [1])
    line_rate_data(c, False, 0, 201, scans[0], [1])
    line_rate_data(c, False, 1, 202, scans[1], [1])
    line_rate_data(c, True, 0, 101, tile[1:], [244] * 6, start=1)
    check_nothing_dropped(c)
    c.wait(300 * US)

    c.full_build(0, 101, 1465, 3)
    c.full_build(1, 102, 1, 0)

    c.step("one-query batches on scan 201 (tile 101, k = 8) and scan 202 (tile 102, k = 1)")
    c.begin()
    c.batch(0, 1, 101, 201, 1, 8, R, t)
    c.batch(1, 2, 102, 202, 1, 1, R, t, running=1)
    c.wait(c.batch_timeout(1, 8) + c.batch_timeout(1, 1))
    c.end()
    return c


def case_new_id_in_every_frame_at_line_rate():
    c = Case("new_id_in_every_frame_at_line_rate", "64 one-point frames at line rate, each restarting one of the "
             "four areas with a new id", seed=67)
    c.startup()
    R, t = pose_fixed()
    tiles = tile_points(c, 32)
    scans = scan_points(c, 32)

    c.step("64 one-point frames to tile areas 0 and 1 and scan areas 0 and 1 in turn, ids 1000 to 1063, at line rate")
    c.begin()
    for number in range(64):
        area = number % 2
        index = number // 4 * 2 + area
        if number % 4 < 2:
            line_rate_data(c, True, area, 1000 + number, tiles[index:index + 1], [1])
        else:
            line_rate_data(c, False, area, 1000 + number, scans[index:index + 1], [1])
    check_nothing_dropped(c)
    c.wait(300 * US)

    c.full_build(0, 1060, 1, 0)
    c.full_build(1, 1061, 1, 0)

    c.step("one-query batches on scan 1062 (tile 1060) and scan 1063 (tile 1061)")
    c.begin()
    c.batch(0, 1, 1060, 1062, 1, 1, R, t)
    c.batch(1, 2, 1061, 1063, 1, 1, R, t, running=1)
    c.wait(2 * c.batch_timeout(1, 1))
    c.end()
    return c


def case_next_tile_and_scan_at_line_rate():
    c = Case("next_tile_and_scan_at_line_rate", "the four areas uploaded in turn at line rate, each from a new id, "
             "twice, with builds and batches after each round", seed=63)
    c.startup()
    R, t = pose_fixed()
    batch = 1
    rounds = (((1, 1000, 2), (2, 700, 2), (11, 600, 1), (12, 900, 2)),
              ((3, 1200, 3), (4, 800, 2), (13, 500, 4), (14, 1000, 1)))
    for number, ((tile0, count0, depth0), (tile1, count1, depth1), (scan0, length0, k0),
                 (scan1, length1, k1)) in enumerate(rounds):
        tiles = [tile_points(c, count0), tile_points(c, count1)]
        scans = [scan_points(c, length0), scan_points(c, length1)]
        c.step(f"round {number + 1}: tile {tile0}, tile {tile1}, scan {scan0} and scan {scan1} into tile areas 0 and "
               "1 and scan areas 0 and 1, frames of 244 points at line rate")
        c.begin()
        line_rate_data(c, True, 0, tile0, tiles[0], frame_sizes(count0))
        line_rate_data(c, True, 1, tile1, tiles[1], frame_sizes(count1))
        line_rate_data(c, False, 0, scan0, scans[0], frame_sizes(length0))
        line_rate_data(c, False, 1, scan1, scans[1], frame_sizes(length1))
        check_nothing_dropped(c)
        c.wait(300 * US)

        c.full_build(0, tile0, count0, depth0)
        c.full_build(1, tile1, count1, depth1)

        c.step(f"batch {batch} on scan {scan0} and tile {tile0}, batch {batch + 1} on scan {scan1} and tile {tile1}")
        c.begin()
        c.batch(0, batch, tile0, scan0, length0, k0, R, t)
        c.batch(1, batch + 1, tile1, scan1, length1, k1, R, t, running=1)
        c.wait(c.batch_timeout(length0, k0) + c.batch_timeout(length1, k1))
        batch += 2
    c.end()
    return c


def case_short_and_full_frames_at_line_rate():
    c = Case("short_and_full_frames_at_line_rate", "48 scan frames of 244 and 1 points in turn at line rate into "
             "an area whose id is set", seed=64)
    c.startup()
    R, t = pose_fixed()
    tile = tile_points(c, 300)
    scan = scan_points(c, 5881)

    c.step("tile 1 (300 points), and the first point of scan 7, which sets the id of scan area 1")
    c.begin()
    c.upload(True, 0, 1, tile, chunk=244)
    c.upload(False, 1, 7, scan[:1])
    c.wait(300 * US)
    c.full_build(0, 1, 300, 2)

    c.step("points 1 to 5,880 of scan 7 in 48 frames of 244 and 1 points in turn, at line rate")
    c.begin()
    line_rate_data(c, False, 1, 7, scan[1:], [244, 1] * 24, start=1)
    check_nothing_dropped(c)
    c.wait(300 * US)

    c.step("batch 1 on all 5,881 points of scan 7")
    c.begin()
    c.batch(1, 1, 1, 7, 5881, 1, R, t)
    c.wait(c.batch_timeout(5881, 1))
    c.end()
    return c


def case_full_scan_random_frame_sizes_at_line_rate():
    c = Case("full_scan_random_frame_sizes_at_line_rate", "a 32,768-point scan in frames of 1 to 244 points at "
             "line rate, then a batch on all of it", seed=65)
    c.startup()
    R, t = pose_fixed()
    tile = tile_points(c, 300)
    scan = scan_points(c, 32768)
    sizes = random_sizes(32768, 65)

    c.step("tile 1 (300 points)")
    c.begin()
    c.upload(True, 0, 1, tile, chunk=244)
    c.wait(300 * US)
    c.full_build(0, 1, 300, 2)

    c.step(f"scan 9 (32,768 points) into scan area 0 in {len(sizes)} frames of 1 to 244 points at line rate")
    c.begin()
    line_rate_data(c, False, 0, 9, scan, sizes)
    check_nothing_dropped(c)
    c.wait(300 * US)

    c.step("batch 1 on all 32,768 points of scan 9")
    c.begin()
    c.batch(0, 1, 1, 9, 32768, 1, R, t)
    c.wait(c.batch_timeout(32768, 1))
    c.end()
    return c


def case_scan_upload_beside_batch_and_build():
    c = Case("scan_upload_beside_batch_and_build", "a line-rate scan upload to scan area 1 while a batch reads scan "
             "area 0 and tile area 1 is built", seed=66)
    c.startup()
    R, t = pose_fixed()
    tile1 = tile_points(c, 2000)
    tile2 = tile_points(c, 4000)
    scan5 = scan_points(c, 6000)
    scan6 = scan_points(c, 12000)
    sizes = random_sizes(12000, 66)

    c.step("tile 1 (2,000 points), tile 2 (4,000 points) and scan 5 (6,000 points)")
    c.begin()
    c.upload(True, 0, 1, tile1, chunk=244)
    c.upload(True, 1, 2, tile2, chunk=244)
    c.upload(False, 0, 5, scan5, chunk=244)
    c.wait(500 * US)
    c.full_build(0, 1, 2000, 3)

    c.step(f"batch 1 on scan 5 (k = 4), BUILD of tile 2 into copy 1, then scan 6 (12,000 points) into scan area 1 "
           f"in {len(sizes)} frames of 1 to 244 points at line rate")
    c.begin()
    c.batch(0, 1, 1, 5, 6000, 4, R, t, done=False)
    copy = c.build(1, 2, 4000, 4, held=(0,))
    assert copy == 1
    line_rate_data(c, False, 1, 6, scan6, sizes)
    check_nothing_dropped(c)
    c.build_done()
    c.batch(0, 1, 1, 5, 6000, 4, R, t, message=False)
    c.wait(c.build_timeout(4000) + c.batch_timeout(6000, 4))

    c.step("batch 2 on all of scan 6 with tile 2")
    c.begin()
    c.batch(1, 2, 2, 6, 12000, 1, R, t)
    c.wait(c.batch_timeout(12000, 1))
    c.end()
    return c


# short data frames at line rate beside a build and a batch

BUILD_RUNNING = (STATUS, (MASK, 1 << 4, 1 << 4))
BATCH_AND_BUILD_RUNNING = (STATUS, (MASK, 0x14, 0x14))


def line_rate_pieces(c, area, ident, pieces):
    """Scan data frames of (offset, points) in the order given, each right behind the last."""
    for offset, part in pieces:
        c.send(frames.pack_scan_data(area, ident, offset, part))
        c.take_data(False, area, ident, offset, part)


def shuffled_pieces(c, points, size):
    pieces = [(offset, points[offset:offset + size]) for offset in range(0, len(points), size)]
    return [pieces[index] for index in c.rng.permutation(len(pieces))]


def fresh_block_pieces(c, points, count):
    """One- and two-point frames, each in its own 256-point block, at a random place in it."""
    pieces = []
    for block in c.rng.permutation(128)[:count]:
        size = int(c.rng.integers(1, 3))
        offset = 256 * int(block) + int(c.rng.integers(0, 257 - size))
        pieces.append((offset, points[offset:offset + size]))
    return pieces


def short_frames_scene(c, scan_length=0):
    """Tile 1 built into copy 0, tile 5 in tile area 1 and, if asked, scan 7 in scan area 0."""
    tile1 = tile_points(c, 2000)
    tile5 = tile_points(c, 3000)
    c.step("tile 1 (2,000 points) into tile area 0, built at depth 3")
    c.begin()
    c.upload(True, 0, 1, tile1, chunk=244)
    c.wait(500 * US)
    assert c.full_build(0, 1, 2000, 3) == 0

    c.step("tile 5 (3,000 points) into tile area 1" + (f", scan 7 ({scan_length:,} points) into scan area 0"
                                                       if scan_length else ""))
    c.begin()
    c.upload(True, 1, 5, tile5, chunk=244)
    if scan_length:
        c.upload(False, 0, 7, scan_points(c, scan_length), chunk=244)
    c.wait(500 * US)


def short_frames_beside_build_case(name, size, seed, scan):
    noun = f"{size} point{'s' if size > 1 else ''}"
    c = Case(name, f"400 scan frames of {noun} at line rate, shuffled, 30 us into the build of tile 5", seed=seed)
    c.startup()
    R, t = pose_fixed()
    short_frames_scene(c)

    # Each frame size gets a build of its own and starts 30 us into it, because what the
    # upload DMA can lose depends on where the build stands. STATUS must still show the
    # build running when the counters are read.
    c.step(f"BUILD of tile 5 from tile area 1 at depth 4 into copy 1, 30 us later scan {scan} into scan area 1 in "
           f"400 frames of {noun} at consecutive offsets, shuffled, at line rate")
    c.begin()
    assert c.build(1, 5, 3000, 4) == 1
    c.wait_ns(30 * US)
    line_rate_pieces(c, 1, scan, shuffled_pieces(c, scan_points(c, 400 * size), size))
    check_nothing_dropped(c, extra=[BUILD_RUNNING])
    c.build_done()
    c.wait(c.build_timeout(3000))

    c.step(f"batch 1 on all {400 * size:,} points of scan {scan} with tile 5")
    c.begin()
    c.batch(1, 1, 5, scan, 400 * size, 1, R, t)
    c.wait(c.batch_timeout(400 * size, 1))
    c.end()
    return c


def case_one_point_frames_beside_build():
    return short_frames_beside_build_case("one_point_frames_beside_build", 1, 68, 21)


def case_two_point_frames_beside_build():
    return short_frames_beside_build_case("two_point_frames_beside_build", 2, 71, 22)


def case_four_point_frames_beside_build():
    return short_frames_beside_build_case("four_point_frames_beside_build", 4, 72, 23)


def case_eight_point_frames_beside_build():
    return short_frames_beside_build_case("eight_point_frames_beside_build", 8, 73, 24)


def case_sixteen_point_frames_beside_build():
    return short_frames_beside_build_case("sixteen_point_frames_beside_build", 16, 69, 31)


def case_short_frames_beside_batch_and_build():
    c = Case("short_frames_beside_batch_and_build", "one- and two-point scan frames at line rate, each on a "
             "fresh block of a new scan id, then one-point frames in one block, beside a k = 1 batch and a build",
             seed=70)
    c.startup()
    R, t = pose_fixed()
    short_frames_scene(c, 8000)

    c.step("BUILD of tile 5 into copy 1, batch 1 on scan 7 (k = 1, 8,000 queries), 30 us after the BUILD "
           "scans 41, 42 and 43 into scan area 1 in 127 frames each of 1 or 2 points, every frame on a fresh "
           "256-point block, at line rate")
    # An 8,000-query batch sends 55 result frames, at least 677 us on the wire, so it is
    # still running when the counters are read.
    c.begin()
    assert c.build(1, 5, 3000, 4) == 1
    c.batch(0, 1, 1, 7, 8000, 1, R, t, done=False)
    c.wait_ns(30 * US)
    source = scan_points(c, 32768)
    for scan in (41, 42, 43):
        line_rate_pieces(c, 1, scan, fresh_block_pieces(c, source, 127))
    check_nothing_dropped(c, extra=[BATCH_AND_BUILD_RUNNING])
    c.batch(0, 1, 1, 7, 8000, 1, R, t, message=False)
    c.wait(c.batch_timeout(8000, 1))

    # All 256 points once, and 125 of them again, in a random order. Only the first
    # frame of the new id clears the block's bitmap words.
    c.step("batch 2 on scan 7, then scan 44 into block 0 of scan area 1 in 381 one-point frames at line rate, "
           "every offset of the block once and 125 of them twice, beside the build")
    c.begin()
    c.batch(0, 2, 1, 7, 8000, 1, R, t, done=False)
    offsets = np.concatenate([np.arange(256), c.rng.choice(256, 125, replace=False)])
    c.rng.shuffle(offsets)
    block = scan_points(c, 256)
    line_rate_pieces(c, 1, 44, [(int(offset), block[offset:offset + 1]) for offset in offsets])
    check_nothing_dropped(c, extra=[BATCH_AND_BUILD_RUNNING])
    c.batch(0, 2, 1, 7, 8000, 1, R, t, message=False)
    c.build_done()
    c.wait(c.build_timeout(3000) + c.batch_timeout(8000, 1))

    c.step("batch 3 on all 256 points of scan 44 with tile 5")
    c.begin()
    c.batch(1, 3, 5, 44, 256, 1, R, t)
    c.wait(c.batch_timeout(256, 1))
    c.end()
    return c


def case_status_frames_overflow_during_link_loss():
    c = Case("status_frames_overflow_during_link_loss", "status frames kept during a link loss, with a burst of "
             "BUILD messages, are each sent once", seed=62)
    c.startup()
    R, t = pose_fixed()
    setup_tile_and_scan(c, tile_id=7, tile_count=300, depth=1, scan_count=400, scan_id=3)
    tile8 = tile_points(c, 1500)
    c.step("tile 8 into area 1; counters before the burst")
    c.begin()
    c.upload(True, 1, 8, tile8, chunk=244)
    c.reg_read([(COUNTER["RX_DROPPED"], (SAVE, 0)), (COUNTER["BUILDS_REFUSED"], (SAVE, 1))])
    c.wait(300 * US)

    burst = 40
    c.step("build of tile 8 running, batch 2 running, batch 1 waiting for tile 8; the link drops")
    c.begin()
    c.build(1, 8, 1500, 3, held=(0,))
    c.batch(0, 2, 7, 3, 400, 8, R, t, done=False)
    c.batch(0, 1, 8, 3, 400, 1, R, t, running=1, building=8, done=False)
    c.wait_ns(10 * US)
    c.command(LINK, 0)
    c.counters["LINK_DROPS"] += 1
    c.batch_aborted(2, 7, 400, 8, R, t, 0, frames.LINK_LOST)
    c.batch_aborted(1, 8, 400, 1, R, t, 0, frames.LINK_LOST, running=False)
    c.wait_ns(20 * US)

    # frames pass the PHY again while the engine waits for its MDIO poll
    c.step(f"PHY link back, PLL B loses lock, then {burst} BUILD messages with depth 9 before the engine's link is up")
    c.command(LINK, 1)
    c.command(WAIT_LINK)
    c.command(PLL_UNLOCK, PLL_B, 3 * US, 970)
    c.build_aborted(frames.RESET)
    c.copies = [Copy(), Copy()]
    c.counters["CORE_RESETS"] += 1
    c.command(SYNC_LOCK, PLL_B, 3)
    c.wait_ns(2 * US)
    for number in range(burst):
        c.send(frames.pack_build(0, 1000 + number, 300, 9))
        c.expect_status(frames.BUILD_REFUSED, frames.BAD_DEPTH, NO_COPY, 1000 + number, 1000 + number,
                        ignore=("count", "frames", "depth"), optional=True)
    c.poll_link()
    c.wait_ns(500 * US)
    c.wait(1 * MS)

    c.step("every BUILD of the burst answered once or counted in RX_DROPPED")
    c.begin()
    c.reg_read([(COUNTER["RX_DROPPED"], (DELTA_SAVE, 0, 0, 2)), (COUNTER["BUILDS_REFUSED"], (DELTA_SUM, 1, burst, 2)),
                (COUNTER["BUILDS_REFUSED"], (TALLY, TALLY_BUILD_REFUSED, 0)), c.counter("BATCHES_ABORTED"),
                c.counter("CORE_RESETS"), c.status_register()])
    c.wait(200 * US)

    c.full_build(0, 7, 300, 1, "tile 7 built again into copy 0")
    c.step("batch 3 runs")
    c.begin()
    c.batch(0, 3, 7, 3, 400, 8, R, t)
    c.wait(c.batch_timeout(400, 8))
    c.end()
    return c


def case_status_queue_full_with_three_commands_held():
    return status_queue_at_limit("status_queue_full_with_three_commands_held", "a link loss and a core reset with "
                                 "a build, a running batch and a waiting batch held and the status queue at its "
                                 "limit lose no status frame", reset_delay=100 * US)


def case_core_reset_while_link_loss_ends_batches():
    return status_queue_at_limit("core_reset_while_link_loss_ends_batches", "a core reset while the sequencer "
                                 "is still ending two batches after a link loss aborts the build", reset_delay=20 * US)


def status_queue_at_limit(name, description, reset_delay):
    c = Case(name, description, seed=64)
    c.startup()
    R, t = pose_fixed()
    setup_tile_and_scan(c, tile_id=7, tile_count=300, depth=1, scan_count=1000, scan_id=3)
    tile8 = tile_points(c, 1500)
    c.step("tile 8 into area 1; RX_DROPPED before the burst")
    c.begin()
    c.upload(True, 1, 8, tile8, chunk=244)
    c.reg_read([(COUNTER["RX_DROPPED"], (SAVE, 0))])
    c.wait(300 * US)

    # BUILD frames back to back outrun ctrl, which sends a status frame only between
    # messages or while a command waits for room. The queue then sits at its limit
    # and batch 1 is taken with five records in it. The register reads behind batch 1
    # keep ctrl busy, so none of the five leaves before the link drops.
    burst = 30
    c.step(f"build of tile 8 and batch 2 running, {burst} BUILD messages refused BUSY, batch 1 waiting for tile 8, "
           "then four reads of 64 registers")
    c.begin()
    c.build(1, 8, 1500, 3, held=(0,))
    c.batch(0, 2, 7, 3, 1000, 8, R, t, done=False)
    running_copy, indices, dists, sat = c.batch_results(0, 7, 1000, 8, R, t)
    running_tallies = c.expect_results(2, 7, 8, indices, dists, sat, optional=True)
    c.slack["SATURATED"] += int(np.sum(sat))
    c.count_drops(running_tallies, exact=False)
    for number in range(burst):
        c.build(0, 1000 + number, 300, 1, running=True, expect=False)
    c.batch(0, 1, 8, 3, 1000, 1, R, t, running=1, building=8, done=False)
    for _ in range(4):
        c.reg_read([(ID, RESET_VALUES[ID])] * 64, optional=True)

    # The queue holds eight records, so any of the last eight refusals may still be in
    # it when the link drops. The drop waits for the refusals before them, and 20 us
    # more for frames that ctrl has already passed to io, which a drop would lose on
    # the wire.
    for number in range(burst - 8):
        c.expect_status(frames.BUILD_REFUSED, frames.BUSY, NO_COPY, 1000 + number, 1000 + number,
                        ignore=("count", "frames", "depth"))
    c.wait(3 * MS)

    c.step("link down while ctrl reads the registers; PLL B loses lock once the link loss has ended both batches")
    c.begin()
    c.wait_ns(20 * US)
    c.command(LINK, 0)
    c.counters["LINK_DROPS"] += 1
    c.counters["BATCHES_ABORTED"] += 2
    c.aborts += 2
    for number in range(burst - 8, burst):
        c.expect_status(frames.BUILD_REFUSED, frames.BUSY, NO_COPY, 1000 + number, 1000 + number,
                        ignore=("count", "frames", "depth"))
    # The sequencer sees a core reset only when idle, and the link loss keeps it busy
    # for about 40 us. A reset inside that time is a known miss of the RTL.
    c.wait_ns(reset_delay)
    c.command(PLL_UNLOCK, PLL_B, 3 * US, 970)
    c.command(SYNC_LOCK, PLL_B, 3)
    c.counters["CORE_RESETS"] += 1
    c.wait_ns(20 * US)

    # a group a frame from here, so that a status frame out of order finds its group closed
    c.step("link back: the held refusals, then batch 2, batch 1 and the build of tile 8, once each and in this order")
    c.command(LINK, 1)
    c.command(WAIT_LINK)
    c.wait(1 * MS)
    c.begin()
    special = c.tallied_fields(running_tallies)
    special["frames"] = (ABORT_FRAMES, 2, 0)
    c.expect_status(frames.BATCH_ABORTED, frames.LINK_LOST, running_copy, 2, 7, special=special, ignore=("depth",))
    c.note_receipt(2, 1000, 8, running_copy)
    c.wait(200 * US)
    c.begin()
    c.expect_status(frames.BATCH_ABORTED, frames.LINK_LOST, NO_COPY, 1, 8, 0, 0, ignore=("tile", "depth"))
    c.wait(200 * US)
    c.begin()
    c.build_aborted(frames.RESET)
    c.copies = [Copy(), Copy()]
    c.wait(200 * US)

    c.step("counters: every BUILD of the burst refused once and none dropped")
    c.begin()
    c.read_counters(["BUILDS_REFUSED", "BUILDS_DONE", "BATCHES_ABORTED", "LINK_DROPS", "CORE_RESETS"],
                    extra=[(COUNTER["RX_DROPPED"], c.delta(0, 0)), c.status_register()])
    c.wait(200 * US)

    c.full_build(0, 7, 300, 1, "tile 7 built again into copy 0")
    c.step("batch 3 runs")
    c.begin()
    c.batch(0, 3, 7, 3, 1000, 1, R, t)
    c.wait(c.batch_timeout(1000, 1))
    c.end()
    return c


def case_refusal_then_io_reset():
    c = Case("refusal_then_io_reset", "an io reset after two refusals and after one sends no further DATA_REFUSED",
             seed=63)
    c.startup()
    R, t = pose_fixed()
    _, scan = setup_tile_and_scan(c)

    # Every refusal and every io reset comes more than one TIMEOUT period after the
    # last DATA_REFUSED frame. Each refusal then gets a frame of its own, and a frame
    # after the reset is sent at once instead of being held back by the rate limit.
    def refused_during_batch(batch):
        c.refusal_status_sent = False
        c.begin()
        c.batch(0, batch, 1, 5, 400, 8, R, t)
        c.wait_ns(10 * US)
        c.refused_data(False, 0, 5, 0, scan[:40] + 2)
        c.wait(c.batch_timeout(400, 8))
        c.wait_ns(1 * MS)

    def io_reset_with_nothing_running(slot, refused):
        c.begin()
        c.command(PLL_UNLOCK, PLL_A, 3 * US, 970)
        for area in c.tile_areas + c.scan_areas:
            area.invalidate()
        c.counters["IO_RESETS"] += 1
        c.command(SYNC_LOCK, PLL_A, 3)
        c.reg_read([(ID, RESET_VALUES[ID])], optional=True)
        c.wait_ns(5 * US)
        c.reg_read([(ID, RESET_VALUES[ID]), c.status_register(), c.copy_tiles_register(), c.counter("IO_RESETS")])
        c.read_counters(["DATA_REFUSED", "DATA_ACCEPTED", "BATCHES_DONE"],
                        extra=[(COUNTER["DATA_REFUSED"], c.delta(slot, refused))])
        c.wait(200 * US)

    def upload_and_batch(batch):
        c.begin()
        c.upload(False, 0, 5, scan, chunk=244)
        c.batch(0, batch, 1, 5, 400, 1, R, t)
        c.wait(c.batch_timeout(400, 1))

    c.step("DATA_REFUSED counter before the refusals")
    c.begin()
    c.reg_read([(COUNTER["DATA_REFUSED"], (SAVE, 0)), c.counter("DATA_REFUSED")])
    c.wait(200 * US)

    c.step("scan data for area 0 refused during batch 1")
    refused_during_batch(1)

    c.step("scan data for area 0 refused during batch 2")
    refused_during_batch(2)

    c.step("PLL A loses lock with no batch running after two refusals: no DATA_REFUSED follows")
    io_reset_with_nothing_running(0, 2)

    c.step("scan 5 uploaded again, batch 3 runs on the kept copy")
    upload_and_batch(3)

    c.step("DATA_REFUSED counter before the third refusal")
    c.begin()
    c.reg_read([(COUNTER["DATA_REFUSED"], (SAVE, 1)), c.counter("DATA_REFUSED")])
    c.wait(200 * US)

    c.step("scan data for area 0 refused during batch 4")
    refused_during_batch(4)

    c.step("PLL A loses lock with no batch running after one refusal: no DATA_REFUSED follows")
    io_reset_with_nothing_running(1, 1)

    c.step("scan 5 uploaded again, batch 5 runs on the kept copy")
    upload_and_batch(5)

    c.step("counters at the end")
    c.begin()
    c.read_counters(["DATA_REFUSED", "DATA_ACCEPTED", "BATCHES_DONE", "IO_RESETS"])
    c.wait(200 * US)
    c.end()
    return c


# rejection radius cases

def radius_at(values, fraction):
    """A radius from the model's squared distances: the value that keeps about this fraction."""
    return int(np.quantile(np.asarray(values).reshape(-1), fraction, method="lower"))


def record_mix(indices, dists, radius):
    """Queries whose record is kept whole, kept with empty slots, and dropped."""
    kept, _, _, dropped = frames.reject(indices, dists, radius)
    return int((kept & (dropped == 0)).sum()), int((kept & (dropped > 0)).sum()), int((~kept).sum())


def lift(points, rows, height=6000):
    # 6 m above the scanner is well clear of every map point, so these queries are dropped
    points = points.copy()
    points[rows, 2] += height
    return points


def upload_scene(c, tile, scans, depth, tile_id=1):
    """The tile into area 0 and each scan (area, id, points), then the build."""
    c.step(f"upload tile {tile_id} ({len(tile)} points) and scans " +
           ", ".join(f"{ident} ({len(points)} points, area {area})" for area, ident, points in scans))
    c.begin()
    c.upload(True, 0, tile_id, tile, chunk=244)
    for area, ident, points in scans:
        c.upload(False, area, ident, points, chunk=244)
    c.wait(500 * US)
    c.full_build(0, tile_id, len(tile), depth)


def radius_write(c, value):
    c.reg_write([(RADIUS_SQUARED, value)])


def case_radius_mixed():
    c = Case("radius_mixed", "k = 1, 5 and 8 with kept, partly dropped and dropped records and whole ranges dropped",
             seed=70)
    c.startup()
    R, t = pose_fixed()
    tile = tile_points(c, 1000)
    # Queries 146 to 291 are lifted out of reach, and they make up frame 1 at k = 1 and
    # frames 6 to 9 at k = 8. Every ninth query elsewhere is lifted too, so that frames
    # at every k lose records. The three saturated queries are dropped as well but still
    # count in SATURATED.
    scattered = [q for q in range(3, 400) if q % 9 == 4 and not 146 <= q < 292]
    scan = lift(lift(scan_points(c, 400, saturate=3), slice(146, 292)), scattered)
    upload_scene(c, tile, [(0, 5, scan)], 2)
    _, indices, dists, _ = c.batch_results(0, 1, 400, 8, R, t)
    near = np.setdiff1d(np.r_[3:146, 292:400], scattered)
    radius_k1 = radius_at(dists[near, 0], 0.5)
    radius_k5 = radius_at(dists[near, 4], 0.5)
    radius_k8 = radius_at(dists[near, 7], 0.2)
    whole, part, dropped = record_mix(indices, dists, radius_k8)
    assert min(whole, part) >= 20 and dropped >= 146 + 3 + len(scattered), (whole, part, dropped)
    assert record_mix(indices[:, :5], dists[:, :5], radius_k5)[1] >= 20
    c.notes.append(f"RADIUS_SQUARED {radius_k8} at k = 8 keeps {whole} records whole and {part} in part and drops "
                   f"{dropped}")

    # at k = 5 queries 84 and 85 open frame 2, which they would not with 43 records a frame
    for batch, k, radius in ((1, 1, radius_k1), (2, 8, radius_k8), (3, 5, radius_k5)):
        per_frame = frames.records_per_frame(k)
        c.step(f"batch {batch}: k = {k} with RADIUS_SQUARED {radius}, {per_frame} queries a frame")
        c.begin()
        radius_write(c, radius)
        tallies = c.batch(0, batch, 1, 5, 400, k, R, t)
        counts = np.diff(tallies[:, 0])
        assert counts.min() == 0 and ((0 < counts) & (counts < per_frame)).sum() >= 2
        c.notes.append(f"batch {batch} records a frame: {' '.join(str(n) for n in counts)}")
        c.wait(c.batch_timeout(400, k))

    c.step("counters: DROPPED_QUERIES and DROPPED_NEIGHBORS are the sums of the end statuses")
    c.begin()
    c.read_counters(["DROPPED_QUERIES", "DROPPED_NEIGHBORS", "SATURATED", "BATCHES_DONE", "RESULT_FRAMES"],
                    extra=[(RADIUS_SQUARED, radius_k5)])
    c.wait(200 * US)
    c.end()
    return c


def case_radius_boundary():
    c = Case("radius_boundary", "the radius read at reset, a neighbor exactly at the radius and one just beyond it, "
             "radius 0, and the radius written back to off", seed=71)
    c.startup()
    R, t = pose_fixed()
    tile = tile_points(c, 1000)
    scan = scan_points(c, 200)
    # scan 6 is read with the identity transform: 50 tile points, which coincide with a
    # map point, and the same 50 moved by 1 to 3 mm
    pick = c.rng.choice(len(tile), 50, replace=False)
    near = tile[pick] + c.rng.integers(1, 4, (50, 3)) * c.rng.choice([-1, 1], (50, 3))
    coincident = np.concatenate([tile[pick], near])[c.rng.permutation(100)]
    upload_scene(c, tile, [(0, 5, scan), (1, 6, coincident)], 2)

    c.step("RADIUS_SQUARED reads its reset value, no rejection; batch 1 at k = 8")
    c.begin()
    c.reg_read([(RADIUS_SQUARED, RADIUS_OFF)])
    c.batch(0, 1, 1, 5, 200, 8, R, t)
    c.wait(c.batch_timeout(200, 8))

    # one query's nearest neighbor and another's fourth neighbor, each with a distance
    # no other neighbor of the batch has
    _, indices, dists, _ = c.batch_results(0, 1, 200, 8, R, t)
    values, counts = np.unique(dists[:, :4], return_counts=True)
    single = set(values[counts == 1].tolist())
    order = np.argsort(dists[:, 0])
    first = next(q for q in order[len(order) // 2:] if int(dists[q, 0]) in single)
    fourth = next(q for q in order[len(order) // 3:] if int(dists[q, 3]) in single and dists[q, 3] > dists[q, 2])
    for batch, (query, slot) in enumerate(((first, 0), (fourth, 3))):
        edge = int(dists[query, slot])
        for offset, (number, outcome) in enumerate(((2 + 2 * batch, "kept"), (3 + 2 * batch, "dropped"))):
            radius = edge - offset
            kept, kept_indices, _, _ = frames.reject(indices, dists, radius)
            assert kept[query] == (slot > 0 or offset == 0)
            assert (kept_indices[query, slot] != frames.NO_INDEX) == (offset == 0)
            c.step(f"batch {number}: RADIUS_SQUARED {radius}, neighbor {slot} of query {query} at {edge} {outcome}")
            c.begin()
            radius_write(c, radius)
            c.batch(0, number, 1, 5, 200, 8, R, t)
            c.wait(c.batch_timeout(200, 8))

    c.step("batch 6: radius 0 with the identity transform keeps only the queries on a map point")
    c.begin()
    radius_write(c, 0)
    _, indices, dists, _ = c.batch_results(1, 1, 100, 4, *IDENTITY)
    whole, part, dropped = record_mix(indices, dists, 0)
    assert whole + part >= 10 and dropped >= 50, (whole, part, dropped)
    c.notes.append(f"radius 0 keeps {whole + part} of 100 records")
    c.batch(1, 6, 1, 6, 100, 4, *IDENTITY)
    c.wait(c.batch_timeout(100, 4))

    c.step("RADIUS_SQUARED written back to 0xFFFFFFFF: batch 7 repeats batch 1 and batch 8 runs with no rejection")
    c.begin()
    radius_write(c, RADIUS_OFF)
    c.reg_read([(RADIUS_SQUARED, RADIUS_OFF)])
    c.batch(0, 7, 1, 5, 200, 8, R, t)
    c.batch(1, 8, 1, 6, 100, 4, *IDENTITY, running=1)
    c.wait(c.batch_timeout(200, 8) + c.batch_timeout(100, 4))

    c.step("counters after the batches")
    c.begin()
    c.read_counters(["DROPPED_QUERIES", "DROPPED_NEIGHBORS", "BATCHES_DONE"])
    c.wait(200 * US)
    c.end()
    return c


def case_radius_write_during_batch():
    c = Case("radius_write_during_batch", "each batch keeps the radius it was taken with: writes during a running "
             "and a waiting batch, right before a BATCH and right after one", seed=72)
    c.startup()
    R, t = pose_fixed()
    tile = tile_points(c, 1000)
    scan = scan_points(c, 600)
    upload_scene(c, tile, [(0, 5, scan)], 2)
    _, _, dists, _ = c.batch_results(0, 1, 600, 8, R, t)
    radii = [radius_at(dists[:, 0], fraction) for fraction in (0.7, 0.3, 0.5, 0.8, 0.6, 0.4)]
    assert len(set(radii)) == len(radii)

    c.step(f"batch 1 (k = 8) with RADIUS_SQUARED {radii[0]} runs, batch 2 (k = 1) with {radii[1]} waits, and "
           f"{radii[2]} is written while both are held")
    c.begin()
    radius_write(c, radii[0])
    c.batch(0, 1, 1, 5, 600, 8, R, t)
    radius_write(c, radii[1])
    c.batch(0, 2, 1, 5, 600, 1, R, t, running=1)
    c.wait_frames(1, 2)
    radius_write(c, radii[2])
    # batch running and batch waiting in STATUS show that the write met both
    c.reg_read([(RADIUS_SQUARED, radii[2]), (STATUS, (MASK, 0x0000000C, 0x0000000C))])
    c.wait(c.batch_timeout(600, 8) + c.batch_timeout(600, 1))

    c.step(f"batch 3, taken after the write, runs with {radii[2]}")
    c.begin()
    c.batch(0, 3, 1, 5, 600, 8, R, t)
    c.wait(c.batch_timeout(600, 8))

    c.step(f"REG_WRITE of {radii[3]} and BATCH 4 back to back: the write applies")
    c.begin()
    radius_write(c, radii[3])
    c.batch(0, 4, 1, 5, 600, 8, R, t)
    c.wait(c.batch_timeout(600, 8))

    c.step(f"a scan frame resent, BATCH 5 and a REG_WRITE of {radii[4]} back to back: batch 5 waits for the "
           f"frame's write and still runs with {radii[3]}")
    c.begin()
    last = c.data_frames(False, 0, 5, scan, 244)[-1]
    c.send(last[1])
    c.take_data(False, 0, 5, last[0], scan[last[0]:])
    c.batch(0, 5, 1, 5, 600, 1, R, t)
    radius_write(c, radii[4])
    c.wait(c.batch_timeout(600, 1))

    c.step(f"batch 6 runs with {radii[4]}")
    c.begin()
    c.batch(0, 6, 1, 5, 600, 8, R, t)
    c.wait(c.batch_timeout(600, 8))

    c.step("counters after the batches")
    c.begin()
    c.read_counters(["DROPPED_QUERIES", "DROPPED_NEIGHBORS", "BATCHES_DONE", "DATA_ACCEPTED", "POINTS_REPEATED"],
                    extra=[(RADIUS_SQUARED, radii[4])])
    c.wait(200 * US)
    c.end()
    return c


def case_radius_link_drop():
    c = Case("radius_link_drop", "a link drop and an ABORT during batches with drops: exact counts of the frames "
             "that left, then the next batches with no reload", seed=73)
    c.startup()
    R, t = pose_fixed()
    tile = tile_points(c, 1000)
    scan5 = scan_points(c, 600)
    # With 64-point leaves the lanes outrun the link at k = 1, and frames 3 to 30 of
    # scan 6 are empty, so the result FIFO fills with short frames.
    scan6 = lift(scan_points(c, 6000), slice(438, 4526))
    upload_scene(c, tile, [(0, 5, scan5), (1, 6, scan6)], 4)
    _, _, dists, _ = c.batch_results(0, 1, 600, 8, R, t)
    radius = radius_at(dists[:, 0], 0.5)

    c.step(f"RADIUS_SQUARED {radius}; batch 1 (k = 8, 22 frames): link down for 20 us after 4 frames")
    c.begin()
    radius_write(c, radius)
    c.batch(0, 1, 1, 5, 600, 8, R, t, done=False)
    c.wait_frames(1, 4)
    c.batch_aborted(1, 1, 600, 8, R, t, 0, frames.LINK_LOST)
    c.link_drop(20 * US)
    c.wait(c.batch_timeout(600, 8))

    c.step("batch 2 runs in full at the same radius with no reload")
    c.begin()
    c.batch(0, 2, 1, 5, 600, 8, R, t)
    c.wait(c.batch_timeout(600, 8))

    c.step("batch 3 (k = 1, 42 frames, 28 of them empty): ABORT after its first frame")
    c.begin()
    c.batch(1, 3, 1, 6, 6000, 1, R, t, done=False)
    c.wait_frames(3, 1)
    c.send(frames.pack_abort(0x0303))
    c.batch_aborted(3, 1, 6000, 1, R, t, 1, frames.HOST_ABORT)
    c.wait(c.batch_timeout(6000, 1))

    c.step("batch 4 runs scan 6 in full")
    c.begin()
    c.batch(1, 4, 1, 6, 6000, 1, R, t)
    c.wait(c.batch_timeout(6000, 1))

    c.step("counters after the batches")
    c.begin()
    c.read_counters(["DROPPED_QUERIES", "DROPPED_NEIGHBORS", "LINK_DROPS", "BATCHES_ABORTED", "BATCHES_DONE"],
                    extra=[(RADIUS_SQUARED, radius), c.status_register()])
    c.wait(200 * US)
    c.end()
    return c


def radius_access_after_reset(c, value, new_value, first_optional, settle=None):
    """A read of RADIUS_SQUARED and a write right behind the reset's end, then a read that shows
    whether the write was taken. A frame that meets a port still in reset may be dropped."""
    c.reg_read([(RADIUS_SQUARED, value)], optional=first_optional, check_destination=not first_optional)
    c.reg_write([(RADIUS_SQUARED, new_value)], optional=first_optional)
    c.wait_ns(5 * US)
    if settle:
        settle()
    if first_optional:
        c.reg_read([(RADIUS_SQUARED, (ONE_OF, new_value, value))])
        radius_write(c, new_value)
    c.reg_read([(RADIUS_SQUARED, new_value)])


def case_radius_reset_rx_io():
    c = Case("radius_reset_rx_io", "an rx reset and an io reset during batches with drops, each followed by a "
             "RADIUS_SQUARED read and write", seed=74)
    c.startup()
    R, t = pose_fixed()
    tile = tile_points(c, 1000)
    scan = scan_points(c, 400)
    upload_scene(c, tile, [(0, 5, scan)], 2)
    _, _, dists, _ = c.batch_results(0, 1, 400, 8, R, t)
    radii = [radius_at(dists[:, 0], fraction) for fraction in (0.5, 0.4, 0.6)]

    c.step(f"RADIUS_SQUARED {radii[0]}; RX clock stopped for 5 us, 30 us into batch 1 (k = 8)")
    c.begin()
    radius_write(c, radii[0])
    c.batch(0, 1, 1, 5, 400, 8, R, t, done=False)
    c.wait_ns(30 * US)
    c.command(RXCLK, 0)
    c.wait_ns(5 * US)
    c.command(RXCLK, 1)
    c.batch_aborted(1, 1, 400, 8, R, t, 0, frames.LINK_LOST)
    c.counters["RX_CLOCK_STOPS"] += 1
    c.slack["LINK_DROPS"] += 1
    c.command(WAIT_RXC, 1)
    radius_access_after_reset(c, radii[0], radii[1], True)
    c.wait(c.batch_timeout(400, 8))

    c.step(f"batch 2 runs with {radii[1]} and no reload")
    c.begin()
    c.batch(0, 2, 1, 5, 400, 8, R, t)
    c.wait(c.batch_timeout(400, 8))

    c.step("PLL A loses lock 30 us into batch 3: the radius survives the io reset")
    c.begin()
    c.batch(0, 3, 1, 5, 400, 8, R, t, done=False)
    c.wait_ns(30 * US)
    c.command(PLL_UNLOCK, PLL_A, 3 * US, 970)
    c.batch_aborted(3, 1, 400, 8, R, t, 0, frames.RESET, check_destination=False)
    for area in c.tile_areas + c.scan_areas:
        area.invalidate()
    c.counters["IO_RESETS"] += 1
    c.command(SYNC_LOCK, PLL_A, 3)
    radius_access_after_reset(c, radii[1], radii[2], True)
    c.wait(c.batch_timeout(400, 8))

    c.step(f"scan 5 again, batch 4 runs with {radii[2]} on the kept copy")
    c.begin()
    c.upload(False, 0, 5, scan, chunk=244)
    c.batch(0, 4, 1, 5, 400, 8, R, t)
    c.wait(c.batch_timeout(400, 8))

    c.step("counters after the batches")
    c.begin()
    c.read_counters(["DROPPED_QUERIES", "DROPPED_NEIGHBORS", "BATCHES_ABORTED", "BATCHES_DONE", "IO_RESETS",
                     "RX_CLOCK_STOPS"])
    c.wait(200 * US)
    c.end()
    return c


def case_radius_reset_core_ctrl():
    c = Case("radius_reset_core_ctrl", "a core reset and a ctrl reset during batches with drops, each followed by a "
             "RADIUS_SQUARED read and write", seed=75)
    c.startup()
    R, t = pose_fixed()
    tile = tile_points(c, 1000)
    scan = scan_points(c, 400)
    upload_scene(c, tile, [(0, 5, scan)], 2)
    _, _, dists, _ = c.batch_results(0, 1, 400, 8, R, t)
    radii = [radius_at(dists[:, 0], fraction) for fraction in (0.5, 0.4, 0.6)]

    c.step(f"RADIUS_SQUARED {radii[0]}; PLL B loses lock 30 us into batch 1 (k = 8)")
    c.begin()
    radius_write(c, radii[0])
    c.batch(0, 1, 1, 5, 400, 8, R, t, done=False)
    c.wait_ns(30 * US)
    c.command(PLL_UNLOCK, PLL_B, 3 * US, 970)
    c.batch_aborted(1, 1, 400, 8, R, t, 0, frames.RESET)
    c.copies = [Copy(), Copy()]
    c.counters["CORE_RESETS"] += 1
    c.command(SYNC_LOCK, PLL_B, 3)
    radius_access_after_reset(c, radii[0], radii[1], False)
    c.wait(c.batch_timeout(400, 8))

    c.full_build(0, 1, 1000, 2, "tile 1 built again from the kept area")
    c.step(f"batch 2 takes the register again: {radii[1]}")
    c.begin()
    c.batch(0, 2, 1, 5, 400, 8, R, t)
    c.wait(c.batch_timeout(400, 8))
    c.begin()
    c.read_counters(["DROPPED_QUERIES", "DROPPED_NEIGHBORS", "BATCHES_ABORTED", "BATCHES_DONE", "CORE_RESETS"])
    c.wait(200 * US)

    c.step("PLL C loses lock 30 us into batch 3: the radius returns to 0xFFFFFFFF and the counters to zero")
    c.begin()
    c.batch(0, 3, 1, 5, 400, 8, R, t, done=False)
    _, indices, dists, sat = c.batch_results(0, 1, 400, 8, R, t)
    c.expect_results(3, 1, 8, indices, dists, sat, optional=True)
    c.wait_ns(30 * US)
    c.command(PLL_UNLOCK, PLL_C, 3 * US, 970)
    c.command(TALLY_ZERO)
    c.reset_state()
    c.wait_ns(1 * US)
    c.command(WAIT_LINK)
    radius_access_after_reset(c, RADIUS_OFF, radii[2], True, settle=c.poll_link)
    c.reg_read([(RADIUS_SQUARED, radii[2]), c.counter("DROPPED_QUERIES"), c.counter("DROPPED_NEIGHBORS"),
                c.counter("BATCHES_ABORTED"), c.status_register()])
    c.wait(3 * MS)

    upload_scene(c, tile, [(0, 5, scan)], 2)
    c.step(f"batch 4 runs with {radii[2]}")
    c.begin()
    c.batch(0, 4, 1, 5, 400, 8, R, t)
    c.wait(c.batch_timeout(400, 8))
    c.step("counters after the batches")
    c.begin()
    c.read_counters(["DROPPED_QUERIES", "DROPPED_NEIGHBORS", "BATCHES_DONE"])
    c.wait(200 * US)
    c.end()
    return c


def case_radius_abort_short_frames():
    c = Case("radius_abort_short_frames", "ABORT while the result FIFO holds short frames queued behind full "
             "ones: the frames that follow it, and BATCH_ABORTED after the last of them", seed=76)
    c.startup()
    R, t = pose_fixed()
    k = 8
    per_frame = frames.records_per_frame(k)
    # The first 14 frames of scan 5 keep every record and take 12 us each on the wire,
    # while the lanes make one of the empty frames behind them every 3 us or so, so the
    # empty frames queue up in the result FIFO until its descriptors run out.
    full = 14
    length = (full + 40) * per_frame
    tile = tile_points(c, 400)
    scan = lift(scan_points(c, length), slice(full * per_frame, None))
    upload_scene(c, tile, [(0, 5, scan)], 4)
    _, indices, dists, _ = c.batch_results(0, 1, length, k, R, t)
    radius = int(dists[:full * per_frame, 0].max())
    whole, part, dropped = record_mix(indices, dists, radius)
    assert dropped == length - full * per_frame and part > 0, (whole, part, dropped)
    c.notes.append(f"RADIUS_SQUARED {radius} keeps {whole} records whole and {part} in part and drops {dropped}")

    c.step(f"RADIUS_SQUARED {radius}: frames 0 to {full - 1} full, the other 40 empty")
    c.begin()
    radius_write(c, radius)
    c.wait(100 * US)

    # The ABORT goes out while one of the last full frames is on the wire, when the
    # most empty frames wait behind it. Sweeping the ABORT over the last four full
    # frames in 1 us steps gave at most 16 frames after it: the full frame on the
    # wire and 15 empty ones.
    for batch, (held, delay) in enumerate(((full - 2, 6 * US), (full - 1, 2 * US), (full - 1, 6 * US),
                                          (full - 1, 10 * US)), start=1):
        c.step(f"batch {batch} (k = {k}, {length} queries): ABORT {delay // US} us after the host holds {held} "
               f"frames, then at most 16 frames of the batch before BATCH_ABORTED")
        c.begin()
        c.batch(0, batch, 1, 5, length, k, R, t, done=False)
        c.wait_frames(batch, held)
        c.wait_ns(delay)
        c.send(frames.pack_abort(0x0500 + batch))
        c.command(FRAMES_MARK, batch, MARK_NOW)
        c.batch_aborted(batch, 1, length, k, R, t, 0, frames.HOST_ABORT)
        c.command(WAIT_ENDED, batch, c.batch_timeout(length, k))
        c.command(FRAMES_AFTER, batch, 16, -1)
        c.wait(c.batch_timeout(length, k))

    # a case that no longer fills the queue fails here instead of passing on a few frames
    c.step("the most frames after an ABORT in the batches above, at least 14")
    c.command(FRAMES_MOST, 14)
    c.begin()
    c.read_counters(["DROPPED_QUERIES", "DROPPED_NEIGHBORS", "BATCHES_ABORTED", "RESULT_FRAMES"])
    c.wait(200 * US)
    c.end()
    return c


def case_radius_abort_timeout():
    c = Case("radius_abort_timeout", "an ABORT that core never confirms, with drops: core reset after one TIMEOUT "
             "period, the batch ends HOST_ABORT with only the frames that left, then a build and a batch", seed=77)
    c.startup()
    R, t = pose_fixed()
    k = 8
    length = 1200
    tile = tile_points(c, 400)
    tile2 = tile_points(c, 1500)
    scan = scan_points(c, length)
    c.step("upload tile 2 (1500 points) into area 1")
    c.begin()
    c.upload(True, 1, 2, tile2, chunk=244)
    c.wait(300 * US)
    upload_scene(c, tile, [(0, 5, scan)], 4)
    _, _, dists, _ = c.batch_results(0, 1, length, k, R, t)
    radius = radius_at(dists[:, 0], 0.5)
    # 50 us, well below the 1 ms at reset, so that the result FIFO still holds frames
    # when core is reset; a normal batch's drain of five full frames would exceed it
    timeout = 2500

    c.step(f"RADIUS_SQUARED {radius}, TIMEOUT {timeout} ctrl cycles (50 us)")
    c.begin()
    radius_write(c, radius)
    c.reg_write([(TIMEOUT, timeout)])
    c.wait(100 * US)

    c.step(f"batch 1 (k = {k}) runs, tile 2 is built into copy 1, batch 2 waits; ABORT after 3 frames of batch 1 "
           f"with core's command input held, so core never takes the abort")
    c.begin()
    c.batch(0, 1, 1, 5, length, k, R, t, done=False)
    c.build(1, 2, 1500, 3, held=(0,))
    c.batch(0, 2, 1, 5, length, 1, R, t, running=1, done=False)
    c.wait_frames(1, 3)
    # This plants a missed abort. The testbench forces core's command input
    # (core_cmd_valid_dst in novella_knn_top) low until core enters reset, so core
    # never takes the ABORT and ctrl must time out, and the batch runs on meanwhile.
    c.command(MISSED_ABORT)
    c.command(FRAMES_MARK, 1, MARK_CORE_RESET)
    c.send(frames.pack_abort(0x0601))
    c.batch_aborted(1, 1, length, k, R, t, 0, frames.HOST_ABORT)
    c.batch_aborted(2, 1, length, 1, R, t, 0, frames.HOST_ABORT, running=False)
    c.build_aborted(frames.TIMEOUT)
    c.copies = [Copy(), Copy()]
    c.counters["TIMEOUTS"] += 1
    c.counters["CORE_RESETS"] += 1
    c.command(WAIT_ENDED, 1, 2 * MS)
    # the frames still in the result FIFO are lost with the core reset; one already
    # on the wire finishes
    c.command(FRAMES_AFTER, 1, -1, 0)
    c.wait(2 * MS)

    c.step("TIMEOUT back to 1 ms; counters, both copies EMPTY")
    c.begin()
    c.reg_write([(TIMEOUT, RESET_VALUES[TIMEOUT])])
    c.read_counters(["TIMEOUTS", "CORE_RESETS", "BATCHES_ABORTED", "BATCHES_DONE", "BUILDS_DONE",
                     "DROPPED_QUERIES", "DROPPED_NEIGHBORS"], extra=[c.status_register(), c.copy_tiles_exact()])
    c.wait(200 * US)

    c.full_build(0, 1, 400, 4, "tile 1 built again from the kept area")
    c.step(f"batch 3 (k = {k}) runs in full at RADIUS_SQUARED {radius} on the kept scan")
    c.begin()
    c.batch(0, 3, 1, 5, length, k, R, t)
    c.wait(c.batch_timeout(length, k))

    c.step("counters after the batches")
    c.begin()
    c.read_counters(["TIMEOUTS", "CORE_RESETS", "BATCHES_DONE", "DROPPED_QUERIES", "DROPPED_NEIGHBORS"],
                    extra=[c.status_register()])
    c.wait(200 * US)
    c.end()
    return c


def case_radius_counter_wrap():
    c = Case("radius_counter_wrap", "DROPPED_QUERIES, DROPPED_NEIGHBORS and RESULT_FRAMES preloaded near 2^32 "
             "and carried over it by the drops of two batches", seed=78)
    c.startup()
    R, t = pose_fixed()
    k = 8
    length = 300
    tile = tile_points(c, 400)
    scan = scan_points(c, length)
    upload_scene(c, tile, [(0, 5, scan)], 4)
    _, indices, dists, _ = c.batch_results(0, 1, length, k, R, t)
    radius = radius_at(dists[:, 0], 0.5)
    tallies = frames.batch_tallies(k, indices, dists, radius)
    _, queries, neighbors = (int(v) for v in tallies[-1])
    batch_frames = len(tallies) - 1

    # PRELOAD forces the counters in ctrl, and io's totals, from the testbench
    # between two clock edges and releases them at once. Each value is short of
    # 2^32 by half of what one batch adds.
    preloads = {PRELOAD_DROPPED_QUERIES: (1 << 32) - queries // 2,
                PRELOAD_DROPPED_NEIGHBORS: (1 << 32) - neighbors // 2,
                PRELOAD_IO_TOTALS: (1 << 32) - batch_frames // 2}
    c.notes.append(f"a batch drops {queries} queries and {neighbors} neighbors in {batch_frames} frames")
    c.step("preloads: DROPPED_QUERIES 0x%08X, DROPPED_NEIGHBORS 0x%08X, io's result totals 0x%08X" %
           tuple(preloads.values()))
    c.begin()
    for which, value in preloads.items():
        c.preload(which, value)
    c.read_counters(["DROPPED_QUERIES", "DROPPED_NEIGHBORS", "RESULT_FRAMES"])
    c.wait(200 * US)

    for batch in (1, 2):
        c.step(f"batch {batch} (k = {k}, RADIUS_SQUARED {radius}): end status from the wrapped totals, counters "
               f"read over the register interface")
        c.begin()
        if batch == 1:
            radius_write(c, radius)
        c.batch(0, batch, 1, 5, length, k, R, t)
        c.wait(c.batch_timeout(length, k))
        c.begin()
        c.read_counters(["DROPPED_QUERIES", "DROPPED_NEIGHBORS", "RESULT_FRAMES", "BATCHES_DONE"])
        c.wait(200 * US)
    assert c.counters["DROPPED_QUERIES"] >> 32 and c.counters["DROPPED_NEIGHBORS"] >> 32
    c.end()
    return c


# host messages cut by an io reset

def cut_by_io_reset(c, payload, taken, cut=True):
    """Sends a host message and drops PLL A's lock once ctrl has taken `taken` of its
    bytes. A cut message is dropped, counted in RX_UNKNOWN and never answered. With
    cut=False the hold must come after ctrl has taken the message whole."""
    c.send(payload, flags=NO_WAIT)
    c.command(WAIT_COMMAND_BYTES, taken, 200 * US)
    c.command(PLL_UNLOCK, PLL_A, 3 * US, 970)
    c.command(WAIT_SENT, 0, -1)
    for area in c.tile_areas + c.scan_areas:
        area.invalidate()
    c.counters["IO_RESETS"] += 1
    c.command(SYNC_LOCK, PLL_A, 3)
    if cut:
        c.counters["RX_UNKNOWN"] += 1
        c.command(CHECK_CUT, 1, len(payload) - 1)
    else:
        c.command(CHECK_CUT, 0, 0)

    # the next message must not reach the receive queue before io has left reset
    c.wait_ns(2 * US)


def case_io_reset_cuts_reg_write():
    c = Case("io_reset_cuts_reg_write", "PLL A loses lock with a REG_WRITE part-way into ctrl: the write is dropped "
             "and counted, and the next REG_WRITE takes effect as sent", seed=81)
    c.startup()

    c.step("counters and the two registers before the cuts")
    c.begin()
    c.reg_read([c.counter("RX_UNKNOWN"), c.counter("IO_RESETS"), (TIMEOUT, RESET_VALUES[TIMEOUT]),
                (RADIUS_SQUARED, RADIUS_OFF)])
    c.wait(200 * US)

    # The cut message writes only TIMEOUT and the next one only RADIUS_SQUARED, so a
    # read of both tells a cut that took effect from a next message that did not.
    length = 4 + 6 * 4
    for number, taken in enumerate((1, length // 2, length - 5)):
        cut = [(TIMEOUT, 0x0000C360 + 16 * number + i) for i in range(4)]
        following = [(RADIUS_SQUARED, 0x00030000 + 0x1000 * number + 0x11 * i) for i in range(4)]
        c.step(f"PLL A loses lock once ctrl holds {taken} of the {length} bytes of a REG_WRITE of TIMEOUT; the "
               f"first message after the reset writes RADIUS_SQUARED")
        c.begin()
        tag = c.tag
        c.tag += 1
        cut_by_io_reset(c, frames.pack_reg_write(tag, cut), taken)
        c.reg_write(following)
        c.reg_read([(TIMEOUT, RESET_VALUES[TIMEOUT]), (RADIUS_SQUARED, following[-1][1]), c.counter("RX_UNKNOWN"),
                    c.counter("IO_RESETS"), c.status_register()])
        c.wait(300 * US)

    # The hold reaches ctrl two or three bytes after the loss of lock, so with all but
    # the last byte taken the message is whole before it.
    whole = [(TIMEOUT, 0x0000C3A0 + i) for i in range(4)]
    c.step(f"PLL A loses lock once ctrl holds {length - 1} of the {length} bytes of a REG_WRITE of TIMEOUT: ctrl "
           f"takes it whole and executes it, and its acknowledge may be lost")
    c.begin()
    tag = c.tag
    c.tag += 1
    acknowledge = frames.pack_reg_write_ack(tag, len(whole))
    c.add_entry(0, acknowledge, (frames.REG_WRITE_ACK << 24) | tag,
                [c.check(0, 1, EXACT, acknowledge[0]), c.check(1, 1, EXACT, len(whole)), c.check(2, 2, EXACT, tag)],
                optional=True)
    cut_by_io_reset(c, frames.pack_reg_write(tag, whole), length - 1, cut=False)
    c.reg_write([(RADIUS_SQUARED, RADIUS_OFF)])
    c.reg_read([(TIMEOUT, whole[-1][1]), (RADIUS_SQUARED, RADIUS_OFF), c.counter("RX_UNKNOWN"),
                c.counter("IO_RESETS"), c.status_register()])
    c.wait(300 * US)
    c.end()
    return c


def case_io_reset_cuts_batch():
    c = Case("io_reset_cuts_batch", "PLL A loses lock with a BATCH part-way into ctrl: the BATCH is dropped and "
             "counted, and the next BATCH runs as sent", seed=82)
    c.startup()
    R, t = pose_fixed()
    length, k = 146, 4
    _, scan = setup_tile_and_scan(c, tile_count=300, depth=1, scan_count=length)

    message_length = 60
    for number, taken in enumerate((1, message_length // 2, message_length - 5)):
        cut_batch, next_batch = 10 + number, 20 + number
        c.step(f"PLL A loses lock once ctrl holds {taken} of the {message_length} bytes of BATCH {cut_batch}; scan "
               f"5 again, then BATCH {next_batch} is the first message after the reset")
        c.begin()
        cut_by_io_reset(c, c.batch_message(0, cut_batch, 1, 5, length, k, R, t), taken)

        # no settle poll, so that the BATCH is the first host message ctrl sees
        c.upload(False, 0, 5, scan, chunk=244, settle=False)
        c.wait_ns(100 * US)
        c.batch(0, next_batch, 1, 5, length, k, R, t)
        c.wait(c.batch_timeout(length, k))

        c.begin()
        c.read_counters(["RX_UNKNOWN", "IO_RESETS", "BATCHES_DONE", "BATCHES_REFUSED", "BATCHES_ABORTED",
                         "DATA_ACCEPTED"], extra=[c.status_register(), c.copy_tiles_register()])
        c.wait(200 * US)
    c.end()
    return c


# wrap of every statistics counter

def counter_preload(c, name, value):
    """Sets one statistics counter at its source from the testbench (PRELOAD) and in the model."""
    c.command(PRELOAD, PRELOAD_COUNTER, value, COUNTERS.index(name))
    c.counters[name] = value
    c.preloaded[name] = value


def case_counter_wrap():
    c = Case("counter_wrap", "every statistics counter preloaded just short of 2^32 and carried over it by its own "
             "events", seed=83)
    c.startup()
    R, t = pose_fixed()
    k = 8
    length = 300
    tile = tile_points(c, 300)
    scan = scan_points(c, length, saturate=3)

    # Each counter is short of 2^32 by fewer than the events the case makes for it:
    # 5 data frames with 600 new and 56 repeated points, two of each kind of bad frame,
    # refused data frame, refused BUILD and refused BATCH, 3 saturated queries, 11
    # result frames and one of every other event.
    short = {name: 1 for name in COUNTERS}
    short.update({"RX_GOOD": 4, "TX_FRAMES": 4, "DATA_ACCEPTED": 3, "POINTS_FIRST": 400, "POINTS_REPEATED": 20,
                  "RESULT_FRAMES": 4, "SATURATED": 2})

    c.step("every counter preloaded just short of 2^32, the testbench's tallies cleared")
    c.begin()
    c.command(TALLY_ZERO)
    # the radius counters are preloaded with the drops of the batch, once its tree is built
    for name in COUNTERS:
        if name not in ("DROPPED_QUERIES", "DROPPED_NEIGHBORS"):
            counter_preload(c, name, (1 << 32) - short[name])
    c.read_counters([name for name in COUNTERS if name not in ("DROPPED_QUERIES", "DROPPED_NEIGHBORS")])
    c.wait(200 * US)
    sent_before = c.sent_frames

    c.step("tile 1 (300 points) and scan 5 (300 points, 3 of them saturating), one tile frame sent twice")
    c.begin()
    pieces = c.upload(True, 0, 1, tile, chunk=244)
    offset, payload = pieces[-1]
    c.send(payload)
    c.take_data(True, 0, 1, offset, tile[offset:])
    c.upload(False, 0, 5, scan, chunk=244)
    c.read_counters(["DATA_ACCEPTED", "POINTS_FIRST", "POINTS_REPEATED"])
    c.wait(300 * US)

    c.step("two frames each with a bad FCS, for another MAC address, of unknown type and of a bad length")
    c.begin()
    bad_fcs = 2
    for number in range(bad_fcs):
        c.send(frames.pack_reg_read(0x0AC0 + number, [ID]), flags=BAD_FCS)
        c.counters["RX_FCS_ERRORS"] += 1
        c.send(frames.pack_reg_read(0x0AC2 + number, [ID]),
               destination=(bytes.fromhex("024E4B4E4E02"), ENGINE[1], ENGINE[2]))
        c.counters["RX_DROPPED"] += 1
    c.send(bytes([0x55, 1, 0x0A, 0xC4]) + bytes(8))
    c.send(frames.pack_reg_read(0x0AC5, [ID, STATUS])[:-2])
    c.counters["RX_UNKNOWN"] += 2
    c.read_counters(["RX_FCS_ERRORS", "RX_DROPPED", "RX_UNKNOWN", "RX_GOOD", "TX_FRAMES"])
    c.wait(200 * US)

    c.step("BUILD refused BAD_DEPTH and BAD_LENGTH, BATCH refused BAD_K and BAD_LENGTH")
    c.begin()
    c.build(0, 1, 300, 9)
    c.build(0, 1, 20000, 1)
    c.batch(0, 90, 1, 5, length, 9, R, t)
    c.batch(0, 91, 1, 5, 0, 1, R, t)
    c.wait(200 * US)

    c.step("BUILD tile 1, BATCH 1 waits for it and is dropped by ABORT, then BUILD_DONE")
    c.begin()
    c.build(0, 1, 300, 1)
    c.batch(0, 1, 1, 5, length, k, R, t, building=1, done=False)
    c.wait_ns(5 * US)
    c.send(frames.pack_abort(0x0AC6))
    c.batch_aborted(1, 1, length, k, R, t, 0, frames.HOST_ABORT, running=False)
    c.build_done()
    c.wait(c.build_timeout(300))

    _, indices, dists, _ = c.batch_results(0, 1, length, k, R, t)
    radius = radius_at(dists[:, 0], 0.5)
    tallies = frames.batch_tallies(k, indices, dists, radius)
    _, queries, neighbors = (int(v) for v in tallies[-1])
    batch_frames = len(tallies) - 1
    assert batch_frames > short["RESULT_FRAMES"]
    short["DROPPED_QUERIES"] = queries // 2
    short["DROPPED_NEIGHBORS"] = neighbors // 2
    c.notes.append(f"batch 2 drops {queries} queries and {neighbors} neighbors in {batch_frames} frames")

    c.step("DROPPED_QUERIES and DROPPED_NEIGHBORS preloaded short of 2^32 by half the drops of batch 2")
    c.begin()
    for name in ("DROPPED_QUERIES", "DROPPED_NEIGHBORS"):
        counter_preload(c, name, (1 << 32) - short[name])
    c.read_counters(["DROPPED_QUERIES", "DROPPED_NEIGHBORS"])
    c.wait(200 * US)

    c.step(f"batch 2 (k = {k}, RADIUS_SQUARED {radius}), two data frames for scan area 0 refused while it runs")
    c.begin()
    radius_write(c, radius)
    c.batch(0, 2, 1, 5, length, k, R, t, done=False)
    c.wait_ns(10 * US)
    c.refused_data(False, 0, 5, 0, scan[:40] + 2)
    c.refused_data(False, 0, 5, 40, scan[40:80] + 2)
    # the end status may count the second refusal, whose own frame waits for the rate limit
    c.batch(0, 2, 1, 5, length, k, R, t, message=False)
    c.wait(c.batch_timeout(length, k))
    c.begin()
    c.read_counters(["DATA_REFUSED", "BUILDS_DONE", "BUILDS_REFUSED", "BATCHES_DONE", "BATCHES_REFUSED",
                     "BATCHES_ABORTED", "RESULT_FRAMES", "SATURATED", "DROPPED_QUERIES", "DROPPED_NEIGHBORS"])
    c.wait(200 * US)

    c.step("link down for 20 us, then the RX clock stopped for 5 us")
    c.begin()
    c.link_drop(20 * US)
    c.command(RXCLK, 0)
    c.wait_ns(5 * US)
    c.command(RXCLK, 1)
    c.counters["RX_CLOCK_STOPS"] += 1
    c.slack["LINK_DROPS"] += 1
    c.command(WAIT_RXC, 1)
    c.wait_ns(5 * US)
    c.poll_link()
    c.read_counters(["LINK_DROPS", "RX_CLOCK_STOPS"])
    c.wait(200 * US)

    # core_clk is held low without a loss of lock, so core never takes START
    timeout = 2500
    c.step(f"TIMEOUT {timeout} ctrl cycles (50 us); BUILD tile 1 with core_clk stopped for 80 us times out")
    c.begin()
    c.reg_write([(TIMEOUT, timeout)])
    c.wait(100 * US)
    c.begin()
    c.build(0, 1, 300, 1, flags=NO_WAIT)
    c.command(CORE_CLOCK, 0)
    c.command(WAIT_SENT, 0, -1)
    c.build_aborted(frames.TIMEOUT)
    c.copies = [Copy(), Copy()]
    c.counters["TIMEOUTS"] += 1
    c.counters["CORE_RESETS"] += 1
    c.wait_ns(80 * US)
    c.command(CORE_CLOCK, 1)
    c.wait(300 * US)
    c.begin()
    c.reg_write([(TIMEOUT, RESET_VALUES[TIMEOUT])])
    c.read_counters(["TIMEOUTS", "CORE_RESETS"], extra=[c.copy_tiles_exact()])
    c.wait(200 * US)

    c.step("PLL A loses lock with nothing running, then every counter")
    c.begin()
    c.command(PLL_UNLOCK, PLL_A, 3 * US, 970)
    for area in c.tile_areas + c.scan_areas:
        area.invalidate()
    c.counters["IO_RESETS"] += 1
    c.command(SYNC_LOCK, PLL_A, 3)
    c.wait_ns(5 * US)
    c.read_counters(COUNTERS, extra=[c.status_register()])
    c.wait(200 * US)

    # every counter has wrapped, and none sits on a range across the wrap
    for name in COUNTERS:
        if name in ("RX_GOOD", "TX_FRAMES", "RESULT_FRAMES"):
            continue
        assert c.counters[name] >> 32, name
        assert (c.counters[name] & 0xFFFFFFFF) + c.slack[name] < 1 << 32, name
    assert c.sent_frames - sent_before - bad_fcs > short["RX_GOOD"]
    assert len(c.entries) > short["TX_FRAMES"]
    c.end()
    return c


# result frames queued in the result FIFO when a batch ends early

def queued_results_scene(c, radius_fraction=None, tile_count=500, depth=5, length=1200):
    """Tile 1 with 16-point leaves, so the lanes outrun the link at k = 8 and the result FIFO
    fills, and scan 5. With a radius fraction, RADIUS_SQUARED keeps about that fraction of
    the records."""
    R, t = pose_fixed()
    setup_tile_and_scan(c, tile_count=tile_count, depth=depth, scan_count=length)
    radius = None
    if radius_fraction is not None:
        _, _, dists, _ = c.batch_results(0, 1, length, 8, R, t)
        radius = radius_at(dists[:, 0], radius_fraction)
    return R, t, radius


def aborted_with_frames_held(c, batch, tile, length, k, R, t, area, code):
    """BATCH_ABORTED whose frames field is exactly the number of the batch's result frames that
    the host holds when it arrives, with the records and drops of those frames."""
    c.counters["BATCHES_ABORTED"] += 1
    c.aborts += 1
    copy, indices, dists, sat = c.batch_results(area, tile, length, k, R, t)
    tallies = c.expect_results(batch, tile, k, indices, dists, sat, optional=True)
    c.slack["SATURATED"] += int(np.sum(sat))
    c.count_drops(tallies, exact=False)
    special = c.tallied_fields(tallies)
    special["frames"] = (ABORT_FRAMES, batch, 1)
    c.expect_status(frames.BATCH_ABORTED, code, copy, batch, tile, special=special, ignore=("depth",))
    c.note_receipt(batch, length, k, copy)
    return tallies


def after_queued_results(c, batch, tile, length, depth, R, t, tile_count=500, names=()):
    """The counters once the last frame of the aborted batch could have arrived, then the tile
    built again and one batch in full, whose end status must count only its own frames."""
    c.step("counters once the result FIFO has emptied: RESULT_FRAMES equals the result frames received")
    c.begin()
    c.wait_ns(100 * US)
    c.read_counters(["RESULT_FRAMES", "TX_FRAMES", "CORE_RESETS", "BATCHES_ABORTED"] + list(names),
                    extra=[c.status_register(), c.copy_tiles_exact()])
    c.wait(200 * US)

    c.full_build(0, tile, tile_count, depth, f"tile {tile} built again from the kept area")
    c.step(f"batch {batch} (k = 8) runs in full and reports its own frames only")
    c.begin()
    c.batch(0, batch, tile, 5, length, 8, R, t)
    c.wait(c.batch_timeout(length, 8))
    c.begin()
    c.read_counters(["RESULT_FRAMES", "BATCHES_DONE", "DROPPED_QUERIES", "DROPPED_NEIGHBORS"])
    c.wait(200 * US)


def case_core_reset_with_results_queued():
    c = Case("core_reset_with_results_queued", "PLL B loses lock while the result FIFO is full: no frame of "
             "the batch after its BATCH_ABORTED, which counts exactly the frames received", seed=80)
    c.startup()
    R, t, radius = queued_results_scene(c, radius_fraction=0.95)

    c.step(f"RADIUS_SQUARED {radius}; PLL B loses lock once the host holds 10 frames of batch 1 (k = 8, 43 frames)")
    c.begin()
    radius_write(c, radius)
    c.batch(0, 1, 1, 5, 1200, 8, R, t, done=False)
    c.wait_frames(1, 10)
    c.command(PLL_UNLOCK, PLL_B, 3 * US, 970)
    c.command(FRAMES_MARK, 1, MARK_CORE_RESET)
    aborted_with_frames_held(c, 1, 1, 1200, 8, R, t, 0, frames.RESET)
    c.copies = [Copy(), Copy()]
    c.counters["CORE_RESETS"] += 1
    c.command(SYNC_LOCK, PLL_B, 3)
    c.command(WAIT_ENDED, 1, 2 * MS)
    c.command(FRAMES_AFTER, 1, -1, -1)
    c.wait(2 * MS)

    after_queued_results(c, 2, 1, 1200, 5, R, t)
    c.end()
    return c


def case_build_timeout_with_results_queued():
    c = Case("build_timeout_with_results_queued", "a BUILD that core never takes times out while the result FIFO "
             "is full: core reset, and no frame of the running batch after its BATCH_ABORTED", seed=81)
    c.startup()
    R, t, radius = queued_results_scene(c, radius_fraction=0.95)
    tile2 = tile_points(c, 300)
    # 250 us: the batch still fills the FIFO when the build's wait on core times out,
    # and io needs less than that to drop what the FIFO holds
    timeout = 12500
    c.step(f"tile 2 into area 1, RADIUS_SQUARED {radius}, TIMEOUT {timeout} ctrl cycles (250 us)")
    c.begin()
    c.upload(True, 1, 2, tile2, chunk=244)
    radius_write(c, radius)
    c.reg_write([(TIMEOUT, timeout)])
    c.wait(300 * US)

    c.step("batch 1 (k = 8, 43 frames) runs; once the host holds 10 frames, core's command input is held and "
           "BUILD tile 2 times out")
    c.begin()
    c.batch(0, 1, 1, 5, 1200, 8, R, t, done=False)
    c.wait_frames(1, 10)
    # The testbench holds core's command input low until core enters reset, so the
    # BUILD is never taken and ctrl resets core after one TIMEOUT period.
    c.command(MISSED_ABORT)
    c.command(FRAMES_MARK, 1, MARK_CORE_RESET)
    c.build(1, 2, 300, 1, held=(0,))
    c.build_aborted(frames.TIMEOUT)
    aborted_with_frames_held(c, 1, 1, 1200, 8, R, t, 0, frames.TIMEOUT)
    c.copies = [Copy(), Copy()]
    c.counters["TIMEOUTS"] += 1
    c.counters["CORE_RESETS"] += 1
    c.command(WAIT_ENDED, 1, 2 * MS)
    c.command(FRAMES_AFTER, 1, -1, -1)
    c.wait(2 * MS)

    c.step("TIMEOUT back to 1 ms")
    c.begin()
    c.reg_write([(TIMEOUT, RESET_VALUES[TIMEOUT])])
    c.wait(200 * US)
    after_queued_results(c, 2, 1, 1200, 5, R, t, names=["TIMEOUTS", "BUILDS_DONE"])
    c.end()
    return c


def case_drain_timeout_with_results_queued():
    c = Case("drain_timeout_with_results_queued", "a batch whose drain times out with frames still in the result "
             "FIFO ends BATCH_ABORTED TIMEOUT after the last frame sent, and the rest are dropped", seed=82)
    c.startup()
    R, t, _ = queued_results_scene(c)
    # 45 us is short of the 61 us that the five full frames in the FIFO take to leave
    # when the search ends, and longer than io needs to drop what is left after it
    timeout = 2250
    c.step(f"TIMEOUT {timeout} ctrl cycles (45 us)")
    c.begin()
    c.reg_write([(TIMEOUT, timeout)])
    c.wait(100 * US)

    c.step("batch 1 (k = 8, 43 frames): the search ends with the result FIFO full, and the drain times out")
    c.begin()
    c.batch(0, 1, 1, 5, 1200, 8, R, t, done=False)
    aborted_with_frames_held(c, 1, 1, 1200, 8, R, t, 0, frames.TIMEOUT)
    c.counters["TIMEOUTS"] += 1
    c.command(WAIT_ENDED, 1, 2 * MS)
    c.wait(2 * MS)

    c.step("TIMEOUT back to 1 ms; counters once the result FIFO has emptied")
    c.begin()
    c.reg_write([(TIMEOUT, RESET_VALUES[TIMEOUT])])
    c.wait_ns(100 * US)
    c.read_counters(["RESULT_FRAMES", "TX_FRAMES", "TIMEOUTS", "CORE_RESETS", "BATCHES_ABORTED", "BATCHES_DONE"],
                    extra=[c.status_register(), c.copy_tiles_register()])
    c.wait(200 * US)

    c.step("batch 2 (k = 8) runs in full on the kept copy and reports its own frames only")
    c.begin()
    c.batch(0, 2, 1, 5, 1200, 8, R, t)
    c.wait(c.batch_timeout(1200, 8))
    c.begin()
    c.read_counters(["RESULT_FRAMES", "BATCHES_DONE", "TIMEOUTS"])
    c.wait(200 * US)
    c.end()
    return c


def arp_flood(c, count):
    """ARP requests back to back. A reply goes ahead of every queued frame and takes a few
    cycles longer to send than its request takes to arrive, so while the requests last the
    transmitter sends nothing else and the result FIFO can neither send nor drop a frame."""
    request = (b"\xff" * 6 + HOST[0] + b"\x08\x06" + struct.pack(">HHBBH", 1, 0x0800, 6, 4, 1) + HOST[0] + HOST[1] +
               bytes(6) + ENGINE[1])
    reply = (HOST[0] + ENGINE[0] + b"\x08\x06" + struct.pack(">HHBBH", 1, 0x0800, 6, 4, 2) + ENGINE[0] + ENGINE[1] +
             HOST[0] + HOST[1])
    for _ in range(count):
        c.send_raw(request + bytes(60 - len(request)))
        # a newer request replaces one whose reply has not left yet
        c.add_entry(2, reply, 0x08060000, optional=True)


def case_abort_timeout_then_build_and_batch():
    c = Case("abort_timeout_then_build_and_batch", "BUILD and BATCH right behind an ABORT that times out while "
             "ARP requests hold the transmitter and the result FIFO is full: no old frame inside the new batch",
             seed=83)
    c.startup()
    length = 1680
    R, t, radius = queued_results_scene(c, radius_fraction=0.95, length=length)
    tile2 = tile_points(c, 16)
    scan6 = scan_points(c, 200)
    # 400 us, longer than the ARP requests below and the drop of a full FIFO after them
    timeout = 20000
    c.step(f"tile 2 (16 points) into area 1, scan 6 (200 points) into area 1, RADIUS_SQUARED {radius}, "
           f"TIMEOUT {timeout} ctrl cycles (400 us)")
    c.begin()
    c.upload(True, 1, 2, tile2, chunk=244)
    c.upload(False, 1, 6, scan6, chunk=244)
    radius_write(c, radius)
    c.reg_write([(TIMEOUT, timeout)])
    c.wait(300 * US)

    # Core's command input is held low until core enters reset, so core never takes
    # the ABORT and runs on, keeping the FIFO full, until ctrl times out and resets it.
    flood = 380
    c.step(f"batch 1 (k = 8, 60 frames): ABORT that core never takes once the host holds 10 frames, BUILD tile 2 "
           f"and BATCH 2 right behind it, then {flood} ARP requests from 10 us before the time-out")
    c.begin()
    c.batch(0, 1, 1, 5, length, 8, R, t, done=False)
    c.wait_frames(1, 10)
    c.command(MISSED_ABORT)
    c.send(frames.pack_abort(0x0801))
    aborted_with_frames_held(c, 1, 1, length, 8, R, t, 0, frames.HOST_ABORT)
    c.copies = [Copy(), Copy()]
    c.counters["TIMEOUTS"] += 1
    c.counters["CORE_RESETS"] += 1
    copy = c.build(1, 2, 16, 1)
    assert copy == 0
    c.build_done()
    c.batch(1, 2, 2, 6, 200, 8, R, t)
    c.wait_ns(timeout * 20 - 10 * US)
    arp_flood(c, flood)
    c.wait(3 * MS)

    c.step("TIMEOUT back to 1 ms; counters")
    c.begin()
    c.reg_write([(TIMEOUT, RESET_VALUES[TIMEOUT])])
    c.wait_ns(50 * US)
    c.read_counters(["RESULT_FRAMES", "TIMEOUTS", "CORE_RESETS", "BATCHES_ABORTED", "BATCHES_DONE", "BUILDS_DONE",
                     "DROPPED_QUERIES", "DROPPED_NEIGHBORS"], extra=[c.status_register(), c.copy_tiles_exact()])
    c.wait(200 * US)

    c.step("batch 3 on tile 2 runs in full")
    c.begin()
    c.batch(1, 3, 2, 6, 200, 8, R, t)
    c.wait(c.batch_timeout(200, 8))
    c.end()
    return c


def case_frame_begun_at_core_reset_request():
    c = Case("frame_begun_at_core_reset_request", "BUILD waits on core that time out, placed so that the transmitter "
             "takes a result frame in the io cycles after core's reset is requested: every frame sent arrives "
             "before BATCH_ABORTED, which counts it", seed=84)
    c.startup()
    R, t = pose_fixed()
    k = 8
    length = 1000
    tile = tile_points(c, 64)
    tile2 = tile_points(c, 16)
    # The first query of every frame is lifted out of reach and dropped, so every frame
    # has 27 records and takes 11,824 ns on the wire. The BUILD's reset request lands on
    # a 40 ns grid, and a frame start only on the same point of it with full frames
    # (12,240 ns), so full frames would never put a grant just after the request. At
    # 11,824 ns each frame more before the BUILD moves the grants 24 ns on that grid.
    lifted = list(range(0, length, frames.records_per_frame(k)))
    scan = lift(scan_points(c, length), lifted)
    upload_scene(c, tile, [(0, 5, scan)], 2)
    _, _, dists, _ = c.batch_results(0, 1, length, k, R, t)
    near = np.setdiff1d(np.arange(length), lifted)
    radius = int(dists[near, 0].max())
    assert dists[lifted, 0].min() > radius
    timeout = 2000
    c.step(f"tile 2 (16 points) into area 1, RADIUS_SQUARED {radius}, TIMEOUT {timeout} ctrl cycles (40 us)")
    c.begin()
    c.upload(True, 1, 2, tile2, chunk=244)
    radius_write(c, radius)
    c.reg_write([(TIMEOUT, timeout)])
    c.wait(300 * US)

    # The reset request comes about 41.6 us after the BUILD is sent, so 5,680 ns more
    # puts it within one 40 ns step ahead of the grant of the fourth frame after the
    # one that ended the wait. The five batches place it at different points of that step.
    for batch, held in enumerate(range(3, 8), start=1):
        c.step(f"batch {batch} (k = {k}, 36 frames of 27 records): BUILD tile 2, which core never takes, "
               f"5,680 ns after the host holds {held} frames")
        c.begin()
        c.batch(0, batch, 1, 5, length, k, R, t, done=False)
        c.wait_frames(batch, held)
        c.wait_ns(5680)
        # core's command input is held low until core enters reset
        c.command(MISSED_ABORT)
        c.command(FRAMES_MARK, batch, MARK_CORE_RESET)
        c.build(1, 2, 16, 1, held=(0,))
        c.build_aborted(frames.TIMEOUT)
        aborted_with_frames_held(c, batch, 1, length, k, R, t, 0, frames.TIMEOUT)
        c.copies = [Copy(), Copy()]
        # a drop that outlasts TIMEOUT counts once more
        c.counters["TIMEOUTS"] += 1
        c.slack["TIMEOUTS"] += 1
        c.counters["CORE_RESETS"] += 1
        c.command(WAIT_ENDED, batch, 1 * MS)
        c.command(FRAMES_AFTER, batch, -1, -1)
        c.wait(1 * MS)
        c.full_build(0, 1, 64, 2, "tile 1 built again from the kept area")

    # A frame starts at the PHY 238 ns after the arbiter grants it, so one taken one to
    # three io cycles after the reset request begins about 246 to 262 ns after it.
    c.step("at least one frame began one to three io cycles after a reset request; counters")
    c.command(FRAMES_BEGUN, 245, 263, 1)
    c.begin()
    c.reg_write([(TIMEOUT, RESET_VALUES[TIMEOUT])])
    c.read_counters(["RESULT_FRAMES", "TIMEOUTS", "CORE_RESETS", "BATCHES_ABORTED", "BUILDS_DONE"])
    c.wait(200 * US)
    c.end()
    return c


def case_core_clock_stops_with_reset():
    c = Case("core_clock_stops_with_reset", "PLL B loses lock with core_clk stopped at a frame end: no frame of the "
             "batch after its BATCH_ABORTED, which counts exactly the frames received, and none in the next batch",
             seed=85)
    c.startup()
    R, t = pose_fixed()
    k = 1
    length = 600
    tile_count = 500
    depth = 2
    setup_tile_and_scan(c, tile_count=tile_count, depth=depth, scan_count=length)

    # With core_clk stopped the words of the open frame stay in the result queue,
    # so io cannot report it empty and the end status comes after one TIMEOUT
    # period, which is cut to 50 us to keep the case short.
    timeout = 2500
    c.step(f"TIMEOUT {timeout} ctrl cycles (50 us)")
    c.begin()
    c.reg_write([(TIMEOUT, timeout)])
    c.wait(100 * US)

    # The core reset reaches the units through reset copies clocked by core_clk, so
    # a commit that the packer made on the last edge before the stop still enters
    # the result queue on the first edge after the clock returns. The clock returns
    # only once the end status has arrived.
    unlock_ns = 20 * US
    for batch, cycles in enumerate(range(4), start=1):
        c.step(f"batch {batch} (k = {k}, 5 frames): core_clk stops {cycles} core cycles after the packer writes "
               f"the last word of a frame and PLL B loses lock for {unlock_ns // US} us with its clock stopped")
        c.begin()
        c.batch(0, batch, 1, 5, length, k, R, t, done=False)
        c.wait_frames(batch, 1)
        c.command(FRAMES_MARK, batch, MARK_CORE_RESET)
        c.command(STOP_AT_FRAME_END, cycles, 200 * US)
        c.command(PLL_UNLOCK, PLL_B, unlock_ns, 0)
        aborted_with_frames_held(c, batch, 1, length, k, R, t, 0, frames.RESET)
        c.copies = [Copy(), Copy()]
        c.counters["CORE_RESETS"] += 1
        # a stop that leaves no word of an open frame in the queue ends without the time-out
        c.slack["TIMEOUTS"] += 1
        c.command(WAIT_ENDED, batch, 1 * MS)
        c.command(CORE_CLOCK, 1)
        c.wait_ns(unlock_ns + 10 * US)
        c.command(FRAMES_AFTER, batch, -1, -1)
        c.wait(1 * MS)
        c.full_build(0, 1, tile_count, depth, "tile 1 built again from the kept area")

    c.step(f"batch 5 (k = {k}) runs in full and reports its own frames only")
    c.begin()
    c.batch(0, 5, 1, 5, length, k, R, t)
    c.wait(c.batch_timeout(length, k))

    c.step("at least one stop left a commit pending; TIMEOUT back to 1 ms; counters")
    c.command(COMMITS_AT_STOP, 1)
    c.begin()
    c.reg_write([(TIMEOUT, RESET_VALUES[TIMEOUT])])
    c.read_counters(["RESULT_FRAMES", "TX_FRAMES", "TIMEOUTS", "CORE_RESETS", "BATCHES_ABORTED", "BATCHES_DONE",
                     "BUILDS_DONE"], extra=[c.status_register(), c.copy_tiles_register()])
    c.wait(200 * US)
    c.end()
    return c


# defects at the ports of release 1.2

def case_batch_waits_for_rebuild_of_ready_tile():
    c = Case("batch_waits_for_rebuild_of_ready_tile", "BATCH naming a tile that is READY in copy 0 and being built "
             "into copy 1 waits for BUILD_DONE and runs on copy 1", seed=90)
    c.startup()
    R, t = pose_fixed()
    tile = tile_points(c, 900)
    scan = scan_points(c, 300)

    c.step("upload tile 5 (900 points) to tile area 0 and scan 6 (300 points), build tile 5 at depth 2")
    c.begin()
    c.upload(True, 0, 5, tile, chunk=244)
    c.upload(False, 0, 6, scan, chunk=244)
    c.wait(500 * US)
    assert c.full_build(0, 5, 900, 2) == 0
    _, shallow_indices, shallow_dists, _ = c.batch_results(0, 5, 300, 3, R, t)

    c.step("the same points to tile area 1 as tile 5")
    c.begin()
    c.upload(True, 1, 5, tile, chunk=244)
    c.wait(500 * US)

    # The batch goes out right behind the BUILD. Its frames and BATCH_DONE are expected
    # only in the next group, which opens once BUILD_DONE has arrived, so a batch that
    # starts before the build ends gives unexpected frames.
    c.step("BUILD of tile 5 from area 1 at depth 4 into copy 1, at once batch 1 on tile 5 (k = 3, 300 queries)")
    c.begin()
    assert c.build(1, 5, 900, 4) == 1
    c.send(c.batch_message(0, 1, 5, 6, 300, 3, R, t))
    c.batch_radius[1] = c.radius
    c.build_done()
    c.wait(c.build_timeout(900))

    c.step("batch 1 runs on copy 1 with the depth-4 tree, then BATCH_DONE names copy 1")
    c.begin()
    c.batch(0, 1, 5, 6, 300, 3, R, t, message=False)
    _, deep_indices, deep_dists, _ = c.batch_results(0, 5, 300, 3, R, t)
    differ = int(np.sum(np.any((deep_indices != shallow_indices) | (deep_dists != shallow_dists), axis=1)))
    assert differ >= 10, differ
    c.notes.append(f"{differ} of 300 queries have other neighbors in the depth-2 tree of copy 0")
    c.wait(c.batch_timeout(300, 3))

    c.step("copy 0 is EMPTY, copy 1 holds tile 5")
    c.begin()
    c.reg_read([c.status_register(), c.copy_tiles_exact(), c.counter("BUILDS_DONE"), c.counter("BATCHES_DONE")])
    c.wait(200 * US)
    c.end()
    return c


def case_scan_fifo_full_batch_sends_every_frame():
    c = Case("scan_fifo_full_batch_sends_every_frame", "batches whose lanes fall behind the scan reader, so the scan "
             "point FIFO runs full, send every result frame and BATCH_DONE", seed=91)
    c.startup()

    # Every fourth query lands on a tile point and the three before it lie far outside
    # the map, where a radius drops them. The leaves of 175 points keep the lanes
    # slower than the scan reads.
    tile = tile_points(c, 700)
    scan = tile[c.rng.integers(0, 700, 1498)].copy()
    far = np.arange(1498) % 4 != 3
    scan[far] = c.rng.integers(-30000, -20000, (int(far.sum()), 3))
    upload_scene(c, tile, [(1, 8, scan)], 2, tile_id=7)

    # With the radius off every record is sent, so the link holds the lanes back and
    # they take scan points in bursts. Whether a burst of reads is granted on a room
    # count one point short depends on where the batch starts against the core
    # clock, so the k = 5 batch runs four times, a few io cycles apart.
    for batch, k, radius, delay in ((1, 6, 3700327, 0), (2, 5, RADIUS_OFF, 0), (3, 5, RADIUS_OFF, 24),
                                    (4, 5, RADIUS_OFF, 56), (5, 5, RADIUS_OFF, 104)):
        per_frame = frames.records_per_frame(k)
        frame_count = -(-1498 // per_frame)
        c.step(f"RADIUS_SQUARED {radius}, batch {batch} on scan area 1 (k = {k}, 1498 queries, {frame_count} frames "
               f"of {per_frame} queries) with the identity transform")
        c.wait_ns(delay)
        c.begin()
        radius_write(c, radius)
        tallies = c.batch(1, batch, 7, 8, 1498, k, *IDENTITY)
        assert len(tallies) - 1 == frame_count
        c.wait(c.batch_timeout(1498, k))

    c.step("counters after the five batches")
    c.begin()
    c.read_counters(["BATCHES_DONE", "RESULT_FRAMES", "DROPPED_QUERIES", "DROPPED_NEIGHBORS"],
                    extra=[c.status_register()])
    c.wait(200 * US)
    c.end()
    return c


# four-state run on the gate-level netlist (make four-state). Icarus runs that
# netlist at about 6 s a simulated microsecond, so the case starts the upload as
# soon as the engine answers, before MDIO has seen the link (about 140 us), and
# sends the scan while the tile is built.

def case_fourstate_build():
    c = Case("fourstate_build", "power-up, a 1,100-point tile sorted through SDRAM runs, one batch", seed=43)
    c.step("start-up: RX clock and first register read, link not awaited")
    c.command(DRIFT, 0, 2000, 100000)
    c.command(WAIT_LINK)
    c.poll(STATUS, 0x2, 0x2, 3 * MS)
    R, t = pose_fixed()
    tile = tile_points(c, 1100)
    scan = scan_points(c, 24)

    c.step("upload tile 7 (1,100 points) at line rate")
    c.begin()
    c.upload(True, 0, 7, tile, chunk=244)
    c.wait(300 * US)

    # more than 1,024 points, so the first sorted run goes out through the run writer
    c.step("build tile 7 from area 0, 1,100 points, depth 2, with scan 8 (24 points) uploaded meanwhile")
    c.begin()
    copy = c.build(0, 7, 1100, 2)
    c.upload(False, 0, 8, scan, chunk=244)
    if copy is not None:
        c.build_done()
    c.wait(c.build_timeout(1100))

    c.step("batch 1: k = 1, 24 queries")
    c.begin()
    c.batch(0, 1, 7, 8, 24, 1, R, t)
    c.wait(c.batch_timeout(24, 1))
    c.end()
    return c


# self-test of the testbench against tests/tb/stub_top.v: two checks must fail

def case_selftest_tb():
    c = Case("selftest_tb", "testbench self-test: a stand-in engine, one wrong field and one missing reply", seed=40,
             timeout_us=2000)
    c.startup()
    c.step("ARP, a register write and a read for another host")
    c.begin()
    request = (b"\xff" * 6 + HOST[0] + b"\x08\x06" + struct.pack(">HHBBH", 1, 0x0800, 6, 4, 1) + HOST[0] + HOST[1] +
               bytes(6) + ENGINE[1])
    c.send_raw(request + bytes(60 - len(request)))
    reply = (HOST[0] + ENGINE[0] + b"\x08\x06" + struct.pack(">HHBBH", 1, 0x0800, 6, 4, 2) + ENGINE[0] + ENGINE[1] +
             HOST[0] + HOST[1])
    c.add_entry(2, reply, 0x08060000)
    c.reg_write([(TIMEOUT, 5)])
    c.wait(100 * US)
    c.begin()
    c.reg_read([(ID, RESET_VALUES[ID]), (0x0044, 0)], source=OTHER_HOST)
    c.wait(100 * US)
    c.step("deliberate mismatch: ID read against a wrong value")
    c.begin()
    c.reg_read([(ID, 0x12345678)])
    c.wait(100 * US)
    c.step("deliberate loss: a read sent with a bad FCS is still expected")
    c.begin()
    tag = c.tag
    c.tag += 1
    c.send(frames.pack_reg_read(tag, [ID]), flags=BAD_FCS)
    c.add_entry(0, frames.pack_reg_read_resp(tag, [RESET_VALUES[ID]]), (frames.REG_READ_RESP << 24) | tag)
    c.wait(50 * US)
    c.end()
    return c


# long cases, Verilator only

def full_scene_case(name, title, k, upload_alongside=False, time_limit_ns=0, min_rate=0, every_point=False,
                    half_dropped=False):
    c = Case(name, title, seed=30, timeout_us=400000, long=True)
    c.startup()
    which = scene("corridor", 1)
    tile = which.map_points.astype(np.int64)
    if every_point:
        scan = np.clip(np.concatenate([tile, tile + c.rng.integers(-40, 41, tile.shape)]), -32768, 32767)
        R, t = IDENTITY
    else:
        scan = which.scan_points.astype(np.int64)
        R, t = pose_fixed(which)
    c.step("upload the full 16,384-point tile and a 32,768-point scan")
    c.begin()
    c.upload(True, 0, 1, tile, chunk=244)
    c.upload(False, 0, 2, scan, chunk=244)
    c.wait(10 * MS)
    c.command(TIME_MARK)
    c.full_build(0, 1, 16384, 6)
    c.command(TIME_GROUP, 6, c.group, 50 * MS)

    if half_dropped:
        # The median of the model's nearest-neighbor distances over this scan and pose
        # keeps every record at most that far, about half of them. A rate at the port
        # still counts all 32,768 queries, which the frames cover.
        _, indices, dists, _ = c.batch_results(0, 1, 32768, k, R, t)
        radius = radius_at(dists[:, 0], 0.5)
        kept = int((dists[:, 0] <= radius).sum())
        c.notes.append(f"RADIUS_SQUARED {radius}, the median nearest-neighbor distance, keeps {kept} of 32768 records")
        c.step(f"RADIUS_SQUARED {radius}, the median nearest-neighbor distance")
        c.begin()
        radius_write(c, radius)
        c.wait(200 * US)

    c.step(f"batch 1: 32,768 queries at k = {k}")
    c.begin()
    c.command(TIME_MARK)
    c.batch(0, 1, 1, 2, 32768, k, R, t, done=False, message=True)
    if upload_alongside:
        # line-rate uploads into the other tile area for the length of the batch
        other = tile_points(c, 16384)
        for ident in range(10, 16):
            c.upload(True, 1, ident, other, chunk=244, settle=False)
    c.batch(0, 1, 1, 2, 32768, k, R, t, message=False)
    c.wait(60 * MS)
    c.command(TIME_REPORT, k, 1, time_limit_ns, 32768, min_rate)
    c.end()
    return c


def case_long_full_tile():
    return full_scene_case("long_full_tile", "full tile at depth 6, every tile point queried at k = 8", 8,
                           every_point=True)


def case_long_batch_k1():
    return full_scene_case("long_batch_k1", "32,768-query k = 1 batch within 5 ms", 1, time_limit_ns=5 * MS)


def case_long_batch_upload():
    return full_scene_case("long_batch_upload", "32,768-query k = 1 batch with a line-rate tile upload alongside",
                           1, upload_alongside=True, time_limit_ns=5 * MS)


def case_long_k8_rate():
    return full_scene_case("long_k8_rate", "32,768-query k = 8 batch at 2 million queries a second", 8,
                           min_rate=2000)


def case_long_radius_k1():
    return full_scene_case("long_radius_k1", "32,768-query k = 1 batch within 5 ms and at 8 million queries a second "
                           "with about half the records dropped", 1, time_limit_ns=5 * MS, min_rate=8000,
                           half_dropped=True)


def case_long_radius_k8_rate():
    return full_scene_case("long_radius_k8_rate", "32,768-query k = 8 batch at 2 million queries a second at the "
                           "port with about half the records dropped", 8, min_rate=2000, half_dropped=True)


def build_during_batches_case(name, title, new_tile):
    c = Case(name, title, seed=31, timeout_us=250000, long=True)
    c.startup()
    which = scene("corridor", 1)
    scan = which.scan_points.astype(np.int64)
    R, t = pose_fixed(which)
    # a 4,096-point part of the corridor tile at depth 4 has leaves of about 256 points
    # like the full tile, so its batches cost about as much while its own build stays short
    first_tile = tile_points(c, 4096)

    # small translation steps, as ICP iterations would send them
    steps_mm = [(0, 0, 0), (24, -16, 4), (-12, 20, -6), (6, 6, 2)]
    transforms = [(R, t + (np.array(step, dtype=np.int64) << 16)) for step in steps_mm]
    old_batches = 17
    new_batches = 2
    batch_limit = c.batch_timeout(32768, 1)

    c.step("upload tile 1 (4,096 points) into area 0, tile 2 (16,384 points) into area 1 and scan 3")
    c.begin()
    c.upload(True, 0, 1, first_tile, chunk=244)
    c.upload(True, 1, 2, new_tile, chunk=244)
    c.upload(False, 0, 3, scan, chunk=244)
    c.wait(10 * MS)
    c.full_build(0, 1, 4096, 4, "build tile 1 into copy 0 at depth 4")

    # Batches are sent as soon as the previous end status arrives, each in its own
    # group, so that a group wait never holds a batch back behind BUILD_DONE.
    payloads = {}
    c.step("batch 1 on tile 1, then BUILD of tile 2 into copy 1 while it runs")
    c.begin()
    c.command(TIME_MARK)
    c.command(KEEP_MARK, 0)
    c.shared_batch(0, 1, 1, 3, 32768, 1, *transforms[0], payloads)
    c.begin()
    build_group = c.group
    c.command(TIME_MARK)
    c.command(KEEP_MARK, 1)
    c.build(1, 2, 16384, 6, held=(0,))
    c.build_done()
    c.command(WAIT_ENDED, 1, batch_limit)
    c.command(USE_MARK, 0)
    c.command(TIME_REPORT, 1, 1, 5 * MS, 32768, 0)

    for batch in range(2, old_batches + new_batches + 1):
        tile = 1 if batch <= old_batches else 2
        if batch == old_batches + 1:
            c.step(f"BUILD_DONE of tile 2 before batch {batch}")
            c.command(WAIT_GROUP, build_group, 50 * MS)
            c.command(USE_MARK, 1)
            c.command(TIME_GROUP, 6, build_group, 50 * MS)
        c.step(f"batch {batch} on tile {tile}, sent when batch {batch - 1} has ended")
        c.begin()
        c.command(TIME_MARK)
        copy = c.shared_batch(0, batch, tile, 3, 32768, 1, *transforms[batch % len(transforms)], payloads)
        assert copy == (0 if tile == 1 else 1)
        c.command(WAIT_ENDED, batch, batch_limit)
        c.command(TIME_REPORT, 1, batch, 5 * MS, 32768, 0)

    c.step("copies and counters after the swap")
    c.begin()
    c.read_counters(["BUILDS_DONE", "BATCHES_DONE"], extra=[c.status_register(), c.copy_tiles_register()])
    c.wait(200 * US)
    c.end()
    return c


def case_long_build_during_batches():
    tile = scene("corridor", 1).map_points.astype(np.int64)
    return build_during_batches_case("long_build_during_batches",
                                     "corridor tile built into copy 1 while k = 1 batches run on copy 0, then the swap",
                                     tile)


def case_long_build_equal_during_batches():
    return build_during_batches_case("long_build_equal_during_batches",
                                     "all-equal tile built while k = 1 batches run, then the swap",
                                     limits.make_points("equal", 16384, 19).astype(np.int64))


def case_long_build_gaps_during_batches():
    return build_during_batches_case("long_build_gaps_during_batches",
                                     "geometric-gap tile built while k = 1 batches run, then the swap",
                                     limits.make_points("geometric", 16384, 20).astype(np.int64))


CI_CASES = [case_scan_basic, case_build_swap, case_rx_errors, case_upload_order, case_reset_io, case_reset_core,
            case_reset_ctrl, case_reset_rx, case_tile_sizes, case_pll_a_lock, case_wrong_scan, case_link_loss,
            case_result_gap_after_link_return, case_link_loss_after_search_finished, case_batch_taken_while_link_down,
            case_late_start_after_build_timeout, case_waiting_batch_dropped_by_link_loss,
            case_waiting_batch_survives_io_reset, case_aborted_build_leaves_old_tile, case_done_crosses_cancel,
            case_batch_done_passes_last_result, case_build_reads_area_under_upload,
            case_claim_granted_with_writes_queued, case_stale_claim_in_io_parser,
            case_status_frames_overflow_during_link_loss, case_refusal_then_io_reset,
            case_status_queue_full_with_three_commands_held, case_core_reset_while_link_loss_ends_batches,
            case_radius_mixed, case_radius_boundary, case_radius_write_during_batch, case_radius_link_drop,
            case_radius_reset_rx_io, case_radius_reset_core_ctrl, case_radius_abort_short_frames,
            case_radius_counter_wrap, case_radius_abort_timeout,
            case_io_reset_cuts_reg_write, case_io_reset_cuts_batch, case_counter_wrap,
            case_core_reset_with_results_queued, case_build_timeout_with_results_queued,
            case_drain_timeout_with_results_queued, case_abort_timeout_then_build_and_batch,
            case_frame_begun_at_core_reset_request, case_core_clock_stops_with_reset,
            case_new_ids_at_line_rate, case_new_id_in_every_frame_at_line_rate, case_next_tile_and_scan_at_line_rate,
            case_short_and_full_frames_at_line_rate, case_full_scan_random_frame_sizes_at_line_rate,
            case_scan_upload_beside_batch_and_build, case_one_point_frames_beside_build,
            case_two_point_frames_beside_build, case_four_point_frames_beside_build,
            case_eight_point_frames_beside_build, case_sixteen_point_frames_beside_build,
            case_short_frames_beside_batch_and_build,
            case_batch_waits_for_rebuild_of_ready_tile, case_scan_fifo_full_batch_sends_every_frame]
LONG_CASES = [case_long_full_tile, case_long_batch_k1, case_long_batch_upload, case_long_k8_rate,
              case_long_aborted_build, case_long_done_crosses_cancel, case_long_batch_order,
              case_long_build_during_batches, case_long_build_equal_during_batches,
              case_long_build_gaps_during_batches, case_long_radius_k1, case_long_radius_k8_rate]
SELFTEST_CASES = [case_selftest_tb]
FOURSTATE_CASES = [case_fourstate_build]
# listed misses: cases that fail on the RTL as it stands, kept out of CI (make tb-misses)
MISS_CASES = []


def main(argv=None):
    global SPLIT_RULE
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(ROOT / "build" / "tb"))
    parser.add_argument("--set", choices=("ci", "long", "all", "selftest", "misses", "fourstate"), default="ci")
    parser.add_argument("--split-rule", choices=sorted(SPLIT_RULES), default=SPLIT_RULE,
                        help="the rule the tree builder RTL implements")
    parser.add_argument("cases", nargs="*", help="case names (default: the whole set)")
    args = parser.parse_args(argv)
    SPLIT_RULE = args.split_rule

    chosen = {"ci": CI_CASES, "long": LONG_CASES, "all": CI_CASES + LONG_CASES,
              "selftest": SELFTEST_CASES, "misses": MISS_CASES, "fourstate": FOURSTATE_CASES}[args.set]
    known = {f.__name__[5:]: f for f in CI_CASES + LONG_CASES + SELFTEST_CASES + MISS_CASES + FOURSTATE_CASES}
    if args.cases:
        unknown = [name for name in args.cases if name not in known]
        if unknown:
            parser.error(f"unknown cases: {', '.join(unknown)}")
        chosen = [known[name] for name in args.cases]

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    for make in chosen:
        case = make()
        case.write(out)
        lines.append(f"{case.name} {'long' if case.long else 'ci'} {case.timeout_us}")
        print(f"{case.name}: {len(case.commands)} commands, {len(case.entries)} expected frames, "
              f"{len(case.checks)} field checks, {len(case.host)} host bytes")
    (out / f"cases_{args.set}.txt").write_text("".join(line + "\n" for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
