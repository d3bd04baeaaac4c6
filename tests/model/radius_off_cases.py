#!/usr/bin/env python3
"""Engine and frame cases of the model tests, replayed with the rejection radius off.

Each case drives the model through host messages (or packs result frames directly) and
keeps a digest of every payload that comes out. The digests in
tests/cases/model/radius_off.json were written by this script from the model as it was
before the radius, so a replay on today's model shows that the register at 0xFFFFFFFF
changes no frame. The cases use only messages and calls that both models accept.

That model packed 43 records a frame at k = 5, where the image sends 42, so it is run with
the records per frame of the specification's table:

    python3 tests/model/radius_off_cases.py --model <model folder> --source <what it is> \
        --records-per-frame 146,91,66,52,42,36,31,28 --write tests/cases/model/radius_off.json
"""

import argparse
import hashlib
import json
import sys
from pathlib import Path

ONE = 1 << 16
IDENTITY = [[ONE, 0, 0], [0, ONE, 0], [0, 0, ONE]]
TURN = [[56756, -32768, 0], [32768, 56756, 0], [0, 0, ONE]]
SHIFT = [250 * ONE, -40 * ONE, 3 * ONE // 2]
RADIUS_SQUARED = 0x0044

# how the register is set before a case: left at reset, written off, or set and then written off
SETTINGS = {"reset": [], "written": [0xFFFFFFFF], "rewritten": [250000, 0, 0xFFFFFFFF]}


def digest(payload):
    return hashlib.sha256(bytes(payload)).hexdigest()[:20]


class Replay:
    def __init__(self, np, frames, engine_module, writes):
        self.np = np
        self.frames = frames
        self.engine_module = engine_module
        self.writes = writes

    def engine(self, deferred=False):
        engine = self.engine_module.Engine(deferred=deferred)
        for number, value in enumerate(self.writes):
            ack = engine.handle(self.frames.pack_reg_write(0x7F00 + number, [(RADIUS_SQUARED, value)]))
            if [bytes(p) for p in ack] != [bytes(self.frames.pack_reg_write_ack(0x7F00 + number, 1))]:
                raise RuntimeError(f"radius write answered {ack}")
        return engine

    def tile(self, count, seed=1):
        return self.np.random.default_rng(seed).integers(-3000, 3000, size=(count, 3))

    def scan(self, count, seed=2):
        points = self.np.random.default_rng(seed).integers(-3000, 3000, size=(count, 3))
        points[:3] = [[32700, 0, 0], [-32768, 100, 5], [0, 32767, 32767]]
        return points

    def upload(self, engine, tile, area, ident, points, offsets=None):
        pack = self.frames.pack_tile_data if tile else self.frames.pack_scan_data
        out = []
        for offset in offsets if offsets is not None else range(0, len(points), 244):
            out += engine.handle(pack(area, ident, offset, points[offset:offset + 244]))
        return out

    def loaded(self, deferred=False):
        engine = self.engine(deferred)
        out = self.upload(engine, True, 0, 5, self.tile(500))
        out += self.upload(engine, False, 1, 9, self.scan(600))
        return engine, out

    # cases

    def batch(self, k):
        engine, out = self.loaded()
        out += engine.handle(self.frames.pack_build(0, 5, 500, 3))
        out += engine.handle(self.frames.pack_batch(1, 0x0777, 5, 9, 600, k, TURN, SHIFT))
        # RX_GOOD and TX_FRAMES also count the register writes of the setting
        counters = [address for address in range(0x0100, 0x0154, 4) if address not in (0x0100, 0x0144)]
        out += engine.handle(self.frames.pack_reg_read(0x0200, counters))
        return out

    def full_tile(self, k):
        engine = self.engine()
        out = self.upload(engine, True, 1, 0x0101, self.tile(16384, seed=7))
        out += self.upload(engine, False, 0, 0x0202, self.scan(32768, seed=8))
        out += engine.handle(self.frames.pack_build(1, 0x0101, 16384, 6))
        out += engine.handle(self.frames.pack_batch(0, 0x0303, 0x0101, 0x0202, 32768, k, TURN, SHIFT))
        return out

    def refused(self):
        rotation = [row[:] for row in IDENTITY]
        rotation[2][0] = 131072
        engine, out = self.loaded()
        out += engine.handle(self.frames.pack_build(0, 5, 500, 3))
        for scan_id, length, k, matrix, tile_id in [(9, 600, 0, IDENTITY, 5), (9, 600, 9, IDENTITY, 5),
                                                    (9, 0, 1, IDENTITY, 5), (9, 32769, 1, IDENTITY, 5),
                                                    (9, 600, 1, rotation, 5), (8, 600, 1, IDENTITY, 5),
                                                    (8, 700, 1, IDENTITY, 77), (9, 600, 1, IDENTITY, 77)]:
            out += engine.handle(self.frames.pack_batch(1, 0x0ABC, tile_id, scan_id, length, k, matrix, [0, 0, 0]))
        for count, depth in [(500, 9), (500, 0), (500, 7), (400, 3)]:
            out += engine.handle(self.frames.pack_build(0, 5, count, depth))
        out += engine.handle(self.frames.pack_build(0, 6, 500, 3))
        return out

    def registers(self):
        engine = self.engine()
        out = engine.handle(self.frames.pack_reg_write(0x1234, [(0x001C, 0x00005000), (0x0000, 0)]))
        out += engine.handle(self.frames.pack_reg_read(1, [0x001C, 0x0000, 0x0018, 0x0040, 0x0200]))
        return out

    def areas(self):
        engine = self.engine()
        tile = self.tile(1000)
        out = self.upload(engine, True, 1, 12, tile, [732, 0, 488, 244, 244, 976, 0])
        out += engine.handle(self.frames.pack_build(1, 12, 1000, 4))
        out += self.upload(engine, True, 0, 12, tile, [0, 244, 732, 976, 732])
        out += engine.handle(self.frames.pack_build(0, 12, 1000, 4))
        first, second = self.tile(16, seed=3), self.tile(16, seed=4)
        other = self.engine()
        out += self.upload(other, True, 0, 1, first) + self.upload(other, True, 0, 1, second)
        out += self.upload(other, False, 0, 2, second)
        out += other.handle(self.frames.pack_build(0, 1, 16, 0))
        out += other.handle(self.frames.pack_batch(0, 1, 1, 2, 16, 1, IDENTITY, [0, 0, 0]))
        lonely = self.engine()
        out += self.upload(lonely, False, 0, 3, self.scan(10))
        out += lonely.handle(self.frames.pack_batch(0, 1, 5, 3, 10, 1, IDENTITY, [0, 0, 0]))
        return out

    def waits_for_build(self):
        engine, out = self.loaded(deferred=True)
        out += engine.handle(self.frames.pack_build(0, 5, 500, 3))
        out += engine.handle(self.frames.pack_batch(1, 2, 5, 9, 600, 1, TURN, SHIFT))
        out += engine.handle(self.frames.pack_tile_data(0, 5, 0, [[1, 2, 3]]))
        out += engine.finish_build()
        out += engine.run()
        return out

    def abort_and_rerun(self):
        engine, out = self.loaded(deferred=True)
        out += engine.handle(self.frames.pack_build(0, 5, 500, 3))
        out += engine.finish_build()
        for batch in (1, 2, 3):
            out += engine.handle(self.frames.pack_batch(1, batch, 5, 9, 600, 1, IDENTITY, [0, 0, 0]))
        out += engine.handle(self.frames.pack_abort(7))
        out += engine.handle(self.frames.pack_batch(1, 3, 5, 9, 600, 2, TURN, SHIFT))
        out += engine.run()
        return out

    def link_loss(self):
        engine, out = self.loaded(deferred=True)
        out += engine.handle(self.frames.pack_build(0, 5, 500, 3))
        out += engine.finish_build()
        out += engine.handle(self.frames.pack_batch(1, 4, 5, 9, 600, 1, IDENTITY, [0, 0, 0]))
        out += engine.handle(self.frames.pack_batch(1, 5, 5, 9, 600, 8, TURN, SHIFT))
        out += engine.link_down()
        out += engine.link_up()
        out += engine.handle(self.frames.pack_batch(1, 6, 5, 9, 600, 8, TURN, SHIFT))
        out += engine.reset("core")
        return out

    def packed(self, k, queries):
        generator = self.np.random.default_rng(k * 1000 + queries)
        indices = generator.integers(0, 16384, size=(queries, k))
        dists = generator.integers(0, 2**34, size=(queries, k), dtype=self.np.int64)
        sat = generator.integers(0, 2, size=queries).astype(bool)
        return self.frames.pack_result_frames(0x7001, 0x0203, k, indices, dists, sat)

    def largest(self):
        zeros = self.np.zeros((32768, 8), dtype=self.np.int64)
        return self.frames.pack_result_frames(1, 2, 8, zeros, zeros, self.np.zeros(32768, dtype=bool))

    def cases(self):
        made = {f"batch_k{k}": (lambda k=k: self.batch(k)) for k in (1, 2, 3, 4, 5, 6, 7, 8)}
        made.update({f"full_tile_k{k}": (lambda k=k: self.full_tile(k)) for k in (1, 8)})
        made.update(refused=self.refused, registers=self.registers, areas=self.areas,
                    waits_for_build=self.waits_for_build, abort_and_rerun=self.abort_and_rerun,
                    link_loss=self.link_loss, largest=self.largest)
        for k, queries in [(1, 300), (1, 146), (1, 147), (8, 57), (8, 28), (3, 1), (5, 200)]:
            made[f"packed_k{k}_{queries}"] = lambda k=k, queries=queries: self.packed(k, queries)
        return made


def replay(np, frames, engine_module, setting):
    """Payload digests of every case, with the radius register set as SETTINGS[setting] says."""
    runner = Replay(np, frames, engine_module, SETTINGS[setting])
    return {name: [digest(p) for p in case()] for name, case in runner.cases().items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", type=Path, required=True, help="folder that holds knnmodel")
    parser.add_argument("--write", type=Path, required=True)
    parser.add_argument("--source", required=True, help="what the model folder is, for the file's note")
    parser.add_argument("--records-per-frame", help="records per frame for k = 1 to 8, in place of the model's own")
    args = parser.parse_args()
    sys.path.insert(0, str(args.model.resolve()))
    import numpy as np
    from knnmodel import engine as engine_module
    from knnmodel import frames

    source = args.source
    if args.records_per_frame:
        table = [int(value) for value in args.records_per_frame.split(",")]
        if len(table) != 8:
            raise SystemExit("--records-per-frame needs eight values")
        own = [frames.records_per_frame(k) for k in range(1, 9)]
        frames.records_per_frame = lambda k: table[k - 1]
        changed = [f"{own[k - 1]} to {table[k - 1]} at k = {k}" for k in range(1, 9) if own[k - 1] != table[k - 1]]
        source += f", records per frame changed from {', '.join(changed) or 'nothing'}"

    digests = replay(np, frames, engine_module, "reset")
    for setting in SETTINGS:
        if replay(np, frames, engine_module, setting) != digests:
            raise SystemExit(f"the register setting {setting} changes the output of {source}")
    content = {"generated_by": f"tests/model/radius_off_cases.py from {source}",
               "digest": "first 20 hex digits of the SHA-256 of each payload, in the order sent", "cases": digests}
    args.write.parent.mkdir(parents=True, exist_ok=True)
    args.write.write_text(json.dumps(content, indent=1) + "\n")
    print(f"{len(digests)} cases, {sum(len(v) for v in digests.values())} payloads written to {args.write}")


if __name__ == "__main__":
    main()
