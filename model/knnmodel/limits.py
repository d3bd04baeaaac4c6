"""Build-limit sweep: every accepted (N, depth) pair on random and degenerate data."""

import argparse
import sys
from multiprocessing import Pool

import numpy as np

from . import tree as kdtree

KINDS = ("uniform", "equal", "plane", "two_planes", "duplicates", "geometric", "line", "decks")


def make_points(kind, n, seed):
    rng = np.random.default_rng(seed)
    if kind == "uniform":
        return rng.integers(-32768, 32768, (n, 3))
    if kind == "equal":
        return np.full((n, 3), 1234)
    if kind == "plane":
        points = rng.integers(-5000, 5000, (n, 3))
        points[:, 2] = -700
        return points
    if kind == "two_planes":
        points = rng.integers(-5000, 5000, (n, 3))
        points[:, 2] = np.where(rng.random(n) < 0.5, 0, 3000)
        return points
    if kind == "duplicates":
        return rng.integers(0, 3, (n, 3)) * 100
    if kind == "geometric":
        # gaps grow with rank on every axis, so the widest gap sits at the window edge
        ranks = np.stack([rng.permutation(n) for _ in range(3)], axis=1)
        return np.floor(1.0007 ** ranks - 1).clip(0, 32767).astype(np.int64)
    if kind == "line":
        points = np.zeros((n, 3), dtype=np.int64)
        points[:, 0] = rng.integers(-20000, 20000, n)
        return points
    if kind == "decks":
        points = rng.integers(-4000, 4000, (n, 3))
        points[:, 2] = rng.integers(0, 4, n) * 1500
        return points
    raise ValueError(kind)


def pairs(full_below):
    chosen = set()
    for depth in range(kdtree.MAX_DEPTH + 1):
        leaves = 1 << depth
        low = max(kdtree.MIN_LEAF * leaves, 1 if depth == 0 else 16)
        high = min(kdtree.LEAF_CAP * leaves, kdtree.MAX_POINTS)
        edges = [low, high, 32 * leaves, 256 * leaves, 16384]
        for edge in edges:
            for delta in range(-17, 18):
                chosen.add((edge + delta, depth))
        for n in range(low, high + 1):
            if n <= full_below or n % 16 in (0, 1, 8, 15) and n % 97 < 8:
                chosen.add((n, depth))
    return sorted((n, d) for n, d in chosen if kdtree.check_depth(n, d)[0])


def decisions_floor(n_points, granularity):
    return min(n_points, kdtree.MIN_LEAF)


def run_pair(job):
    n, depth, window, rule, eight = job
    if eight:
        kdtree.cut_floor = decisions_floor
    splitter = kdtree.widest_gap_split if rule == "widest-gap" else None
    failures = []
    for kind in KINDS:
        points = make_points(kind, n, seed=n * 16 + depth)
        try:
            built = kdtree.build_tree(points, depth, window=window, splitter=splitter)
        except AssertionError as error:
            failures.append((n, depth, window, kind, f"assert {error}"))
            continue
        if built.rows_used != np.sum(-(-built.leaf_sizes // 16)):
            failures.append((n, depth, window, kind, "row count"))
        if built.leaf_sizes.max() > kdtree.LEAF_CAP or built.leaf_sizes.min() < min(n, kdtree.MIN_LEAF):
            failures.append((n, depth, window, kind, "leaf size"))
        if sorted(np.concatenate(built.leaves).tolist()) != list(range(n)):
            failures.append((n, depth, window, kind, "leaves do not partition the tile"))
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, nargs="+", default=[4])
    parser.add_argument("--full-below", type=int, default=1300)
    parser.add_argument("--jobs", type=int, default=14)
    parser.add_argument("--rule", choices=("layer", "widest-gap"), default="layer")
    parser.add_argument("--eight", action="store_true",
                        help="cut ranges keep 8 points a leaf at 16-point granularity too")
    args = parser.parse_args(argv)

    jobs = [(n, d, w, args.rule, args.eight) for w in args.windows for n, d in pairs(args.full_below)]
    with Pool(args.jobs) as pool:
        failures = [f for part in pool.imap_unordered(run_pair, jobs, chunksize=8) for f in part]
    print(f"rule {args.rule}, windows {args.windows}, eight {args.eight}")
    print(f"pairs {len(jobs)}, data kinds {len(KINDS)}, builds {len(jobs) * len(KINDS)}")
    for failure in sorted(failures):
        print("FAIL", *failure)
    print(f"failures {len(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
