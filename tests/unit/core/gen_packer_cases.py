#!/usr/bin/env python3
"""Write the packer's rejection-radius cases: input records, index table and expected frames."""

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

GENERATOR = "tests/unit/core/gen_packer_cases.py"
CASE_DIR = Path("tests/cases/packer")
FILES = ("cases.vh", "records.hex", "neighbors.hex", "frames.hex", "words.hex", "index.hex")

RECORDS_PER_FRAME = {1: 146, 2: 91, 3: 66, 4: 52, 5: 42, 6: 36, 7: 31, 8: 28}
RADIUS_OFF = 0xFFFFFFFF
LARGEST_DISTANCE = 3 * 65535 ** 2
EMPTY_DISTANCE = (1 << 34) - 1
EMPTY_LOCATION = 0x3FFF

# out_ready patterns and record offers, as the testbench implements them
READY_ALWAYS, READY_RANDOM, READY_BURSTS = 0, 1, 2
OFFER_ALWAYS, OFFER_RANDOM = 0, 1


class Neighbor:
    def __init__(self, location, distance, none=False):
        self.location = location
        self.distance = distance
        self.none = none

    def bits(self):
        if self.none:
            return (1 << 49) - 1
        return (self.location << 34) | self.distance


EMPTY = Neighbor(EMPTY_LOCATION, EMPTY_DISTANCE, none=True)


class Record:
    def __init__(self, query, saturated, neighbors):
        self.query = query
        self.saturated = saturated
        self.neighbors = neighbors


class Frame:
    def __init__(self, words, count, dropped, saturated):
        self.words = words
        self.count = count
        self.dropped = dropped
        self.saturated = saturated


# reference

def kept(distance, radius):
    return radius == RADIUS_OFF or distance <= radius


def neighbor_words(neighbor, radius, index_table):
    if neighbor.none or not kept(neighbor.distance, radius):
        return [0xFFFF] * 3
    index = index_table[neighbor.location]
    distance = neighbor.distance
    return [(index << 2) | (distance >> 32), (distance >> 16) & 0xFFFF, distance & 0xFFFF]


def pack(batch, tile, k, radius, records, index_table):
    """Frames of one batch with the radius, count byte left at 0 for io."""
    per_frame = RECORDS_PER_FRAME[k]
    frames = []
    for sequence, first in enumerate(range(0, len(records), per_frame)):
        words = [0x9000, batch, tile, sequence]
        count = 0
        dropped = 0
        saturated = 0
        for record in records[first:first + per_frame]:
            assert not record.neighbors[0].none
            saturated += record.saturated
            real = [n for n in record.neighbors if not n.none]
            dropped += sum(1 for n in real if not kept(n.distance, radius))
            if not kept(record.neighbors[0].distance, radius):
                continue
            count += 1
            words += [batch, (record.saturated << 15) | record.query]
            for neighbor in record.neighbors:
                words += neighbor_words(neighbor, radius, index_table)
        frames.append(Frame(words, count, dropped, saturated))
    return frames


def pack_without_radius(batch, tile, k, records, index_table):
    """Frames as an engine without the radius writes them, count byte included."""
    per_frame = RECORDS_PER_FRAME[k]
    frames = []
    for sequence in range((len(records) + per_frame - 1) // per_frame):
        chunk = records[sequence * per_frame:(sequence + 1) * per_frame]
        words = [0x9000 | len(chunk), batch, tile, sequence]
        for record in chunk:
            words += [batch, (record.saturated << 15) | record.query]
            for neighbor in record.neighbors:
                if neighbor.none:
                    words += [0xFFFF] * 3
                else:
                    index = index_table[neighbor.location]
                    words += [(index << 2) | (neighbor.distance >> 32),
                              (neighbor.distance >> 16) & 0xFFFF, neighbor.distance & 0xFFFF]
        frames.append(words)
    return frames


# records

class Scene:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.index_table = {}

    def location(self, taken):
        while True:
            location = self.random.randrange(1 << 14)
            if location not in taken:
                taken.add(location)
                if location not in self.index_table:
                    self.index_table[location] = self.random.randrange(EMPTY_LOCATION)
                return location

    def saturated(self):
        return int(self.random.random() < 0.2)

    def within(self, radius):
        return self.random.randint(0, min(radius, LARGEST_DISTANCE))

    def beyond(self, radius):
        return self.random.randint(radius + 1, LARGEST_DISTANCE)

    def record(self, query, distances):
        """Real neighbors from the distances, nearest first, ties in location order."""
        taken = set()
        neighbors = sorted((Neighbor(self.location(taken), d) for d in distances),
                           key=lambda n: (n.distance, n.location))
        return Record(query, self.saturated(), neighbors)

    def mixed(self, length, k, radius, shapes="kpd"):
        """Records that keep every neighbor (k), keep some (p) or are dropped (d)."""
        records = []
        for query in range(length):
            shape = self.random.choice(shapes)
            if k == 1 and shape == "p":
                shape = "k"
            if shape == "k":
                kept_count = k
            elif shape == "p":
                kept_count = self.random.randint(1, k - 1)
            else:
                kept_count = 0
            distances = [self.within(radius) for _ in range(kept_count)]
            distances += [self.beyond(radius) for _ in range(k - kept_count)]
            records.append(self.record(query, distances))
        return records

    def pool(self, length, k, values):
        records = []
        for query in range(length):
            distances = [self.random.choice(values) for _ in range(k)]
            records.append(self.record(query, distances))
        return records

    def small_leaf(self, length, radius, points):
        """k = 8 in a tile of fewer than 8 points, so every record ends in empty slots."""
        taken = set()
        leaf = [self.location(taken) for _ in range(points)]
        records = []
        for query in range(length):
            shape = self.random.choice("kpd")
            kept_count = {"k": points, "p": self.random.randint(1, points - 1), "d": 0}[shape]
            distances = [self.within(radius) for _ in range(kept_count)]
            distances += [self.beyond(radius) for _ in range(points - kept_count)]
            real = sorted((Neighbor(location, d) for location, d in zip(leaf, distances)),
                          key=lambda n: (n.distance, n.location))
            records.append(Record(query, self.saturated(), real + [EMPTY] * (8 - points)))
        return records


class Case:
    def __init__(self, name, k, radius, records, batch, tile, ready=READY_ALWAYS,
                 offer=OFFER_ALWAYS, abort_frames=0, abort_words=0, share=None):
        self.name = name
        self.k = k
        self.radius = radius
        self.records = records
        self.batch = batch
        self.tile = tile
        self.ready = ready
        self.offer = offer
        self.abort_frames = abort_frames
        self.abort_words = abort_words
        self.share = share


def cases(scene):
    r = scene.random
    out = []

    def add(*args, **kwargs):
        out.append(Case(*args, batch=r.randrange(1 << 16), tile=r.randrange(1 << 16), **kwargs))
        return out[-1]

    # radius off, the frames of an engine without the radius
    far = [0, 1, 0xFFFFFFFF, 1 << 32, LARGEST_DISTANCE, LARGEST_DISTANCE - 1]
    add("radius_off_k3", 3, RADIUS_OFF,
        scene.pool(70, 3, far + [r.randint(0, LARGEST_DISTANCE) for _ in range(40)]))
    add("radius_off_k1_stalls", 1, RADIUS_OFF,
        scene.pool(150, 1, far + [r.randint(0, LARGEST_DISTANCE) for _ in range(40)]),
        ready=READY_RANDOM, offer=OFFER_RANDOM)

    # radius 0 keeps only coinciding points
    add("radius_zero_k3", 3, 0, scene.pool(30, 3, [0, 0, 0, 1, 2, 3, 100, 1 << 32]))

    # exactly at the radius is kept, one above is dropped
    boundary = 250000
    add("radius_boundary_k2", 2, boundary,
        scene.pool(40, 2, [boundary - 1, boundary, boundary, boundary + 1, 7, 1 << 33]))

    # the largest radius against distances of 2^32 and beyond, then rejection off
    wide = [0xFFFFFFFE, 0xFFFFFFFF, 1 << 32, (1 << 33) | 1, 0x2FFFFFFFF, LARGEST_DISTANCE, 5]
    near_off = add("radius_fffffffe_k4", 4, 0xFFFFFFFE, scene.pool(55, 4, wide))
    add("radius_ffffffff_k4", 4, RADIUS_OFF, near_off.records, share=near_off)

    # kept, partly dropped and dropped records
    radius = 1000000
    add("mixed_k1", 1, radius, scene.mixed(160, 1, radius), ready=READY_BURSTS)
    add("mixed_k8", 8, radius, scene.mixed(60, 8, radius), ready=READY_RANDOM, offer=OFFER_RANDOM)
    add("mixed_k5", 5, radius, scene.mixed(45, 5, radius))
    add("mixed_k7", 7, radius, scene.mixed(34, 7, radius), ready=READY_BURSTS, offer=OFFER_RANDOM)

    # small leaf, empty slots never counted
    add("small_leaf_k8", 8, radius, scene.small_leaf(40, radius, 5), ready=READY_RANDOM)

    # a whole frame range dropped in the middle of a batch
    records = scene.mixed(91, 2, radius) + scene.mixed(91, 2, radius, "d") + scene.mixed(8, 2, radius)
    for query, record in enumerate(records):
        record.query = query
    add("whole_range_dropped_k2", 2, radius, records)

    # every range dropped, the frames carry headers only
    add("all_dropped_k5", 5, radius, scene.mixed(50, 5, radius, "d"), ready=READY_BURSTS)
    add("single_query_dropped_k8", 8, radius, scene.mixed(1, 8, radius, "d"))

    # abort inside frame 2, then a batch that must not see it
    add("abort_mid_frame_k4", 4, radius, scene.mixed(150, 4, radius, "kkpd"),
        ready=READY_RANDOM, abort_frames=2, abort_words=60)
    add("after_abort_k6", 6, radius, scene.mixed(40, 6, radius))
    return out


def check_cases(case_list, index_table):
    """Each case must hold what its name claims."""
    by_name = {case.name: case for case in case_list}

    def neighbors(case):
        return [n for record in case.records for n in record.neighbors if not n.none]

    def frames(case):
        return pack(case.batch, case.tile, case.k, case.radius, case.records, index_table)

    def shapes(case):
        found = set()
        for record in case.records:
            beyond = [not kept(n.distance, case.radius) for n in record.neighbors if not n.none]
            found.add("d" if beyond[0] else "p" if any(beyond) else "k")
        return found

    boundary = by_name["radius_boundary_k2"]
    firsts = [record.neighbors[0].distance for record in boundary.records]
    assert boundary.radius in firsts and boundary.radius + 1 in firsts
    assert any(n.distance == boundary.radius for r in boundary.records for n in r.neighbors[1:])
    assert any(n.distance == 0 for n in neighbors(by_name["radius_zero_k3"]))
    wide = {n.distance for n in neighbors(by_name["radius_fffffffe_k4"])}
    assert {0xFFFFFFFE, 0xFFFFFFFF, 1 << 32, (1 << 33) | 1} <= wide
    assert any(n.distance > 0xFFFFFFFF for n in neighbors(by_name["radius_off_k3"]))
    for name in ("mixed_k8", "mixed_k5", "mixed_k7", "small_leaf_k8", "abort_mid_frame_k4"):
        assert shapes(by_name[name]) == {"k", "p", "d"}, name
    assert shapes(by_name["mixed_k1"]) == {"k", "d"}
    leaf = by_name["small_leaf_k8"]
    assert all(r.neighbors[-1].none for r in leaf.records)
    for case in case_list:
        assert len(case.records) % RECORDS_PER_FRAME[case.k] != 0, case.name
    assert [f.count for f in frames(by_name["whole_range_dropped_k2"])][1] == 0
    assert all(f.count == 0 for f in frames(by_name["all_dropped_k5"]))
    assert any(case.ready != READY_ALWAYS for case in case_list)


# output

def write(directory, scene, case_list):
    records_lines = []
    neighbor_lines = []
    frame_lines = []
    word_lines = []
    case_lines = []
    plant_case = None
    first = {}
    for number, case in enumerate(case_list):
        frames = pack(case.batch, case.tile, case.k, case.radius, case.records, scene.index_table)
        if case.radius == RADIUS_OFF:
            plain = pack_without_radius(case.batch, case.tile, case.k, case.records, scene.index_table)
            assert [[w & 0xFF00 if i == 0 else w for i, w in enumerate(f)] for f in plain] == \
                   [f.words for f in frames], case.name
            assert [f[0] & 0xFF for f in plain] == [f.count for f in frames], case.name

        if case.share is None:
            first[case.name] = (len(records_lines), len(neighbor_lines))
            for record in case.records:
                records_lines.append(f"{(record.query << 1) | record.saturated:04x}")
                neighbor_lines += [f"{n.bits():013x}" for n in record.neighbors[:case.k]]
        record_first, neighbor_first = first[case.share.name if case.share else case.name]

        frame_first = len(frame_lines)
        word_first = len(word_lines)
        for frame in frames:
            frame_lines.append(f"{len(frame.words):04x}{frame.count:02x}{frame.dropped:04x}")
            word_lines += [f"{w:04x}" for w in frame.words]

        abort_saturated = 0
        if case.abort_frames:
            target = frames[case.abort_frames]
            assert case.abort_words + 40 < len(target.words), case.name
            abort_saturated = sum(f.saturated for f in frames[:case.abort_frames])
        if case.name == "radius_boundary_k2":
            plant_case = number

        case_lines.append(
            f'        define_case({number}, "{case.name}", 16\'h{case.batch:04x}, 16\'h{case.tile:04x}, '
            f"{case.k}, {len(case.records)}, 32'h{case.radius:08x},\n"
            f"                    {record_first}, {neighbor_first}, {frame_first}, {len(frames)}, "
            f"{word_first}, {sum(len(f.words) for f in frames)},\n"
            f"                    {sum(f.count for f in frames)}, {sum(f.saturated for f in frames)}, "
            f"{case.ready}, {case.offer}, {case.abort_frames}, {case.abort_words}, {abort_saturated});")

    header = f"// generated by {GENERATOR}\n"
    (directory / "records.hex").write_text(header + "\n".join(records_lines) + "\n")
    (directory / "neighbors.hex").write_text(header + "\n".join(neighbor_lines) + "\n")
    (directory / "frames.hex").write_text(header + "\n".join(frame_lines) + "\n")
    (directory / "words.hex").write_text(header + "\n".join(word_lines) + "\n")
    (directory / "index.hex").write_text(
        header + "".join(f"@{location:04x} {index:04x}\n"
                         for location, index in sorted(scene.index_table.items())))
    (directory / "cases.vh").write_text(
        header
        + f"localparam CASES        = {len(case_list)};\n"
        + f"localparam RECORD_LINES = {len(records_lines)};\n"
        + f"localparam NEIGHBOR_LINES = {len(neighbor_lines)};\n"
        + f"localparam FRAME_LINES  = {len(frame_lines)};\n"
        + f"localparam WORD_LINES   = {len(word_lines)};\n"
        + f"localparam PLANT_CASE   = {plant_case};\n\n"
        + "task load_cases;\n    begin\n" + "\n".join(case_lines) + "\n    end\nendtask\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="fail unless the committed cases match the generator")
    parser.add_argument("--out", type=Path, default=CASE_DIR)
    args = parser.parse_args()

    scene = Scene(20046)
    case_list = cases(scene)
    check_cases(case_list, scene.index_table)
    if not args.check:
        args.out.mkdir(parents=True, exist_ok=True)
        write(args.out, scene, case_list)
        print(f"{len(case_list)} cases written to {args.out}")
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        write(Path(scratch), scene, case_list)
        stale = [name for name in FILES
                 if not (args.out / name).exists()
                 or not filecmp.cmp(Path(scratch) / name, args.out / name, shallow=False)]
    if stale:
        print(f"FAIL cases in {args.out} differ from the generator: {' '.join(stale)}")
        return 1
    print(f"{len(case_list)} cases in {args.out} match the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
