#!/usr/bin/env python3
"""k=1 accuracy of the approximate k-d tree on the generated corridor and warehouse scenes."""

import argparse
import csv
import os
import sys
from multiprocessing import Pool
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import numpy as np  # noqa: E402

from knnmodel import frames, host, scenes, search, tree  # noqa: E402
from knnmodel.fixed import pose_to_fixed, transform_points  # noqa: E402

CSV_FIELDS = ("scene", "seed", "query", "qx", "qy", "qz", "leaf", "got_index", "got_x", "got_y", "got_z",
              "got_dist", "true_index", "true_x", "true_y", "true_z", "true_dist", "true_leaf",
              "node", "node_level", "node_dim", "node_split", "plane_mm")


def separating_node(depth, leaf, other):
    a, b = leaf + (1 << depth) - 1, other + (1 << depth) - 1
    while a != b:
        if a > b:
            a = (a - 1) // 2
        else:
            b = (b - 1) // 2
    return a


def same_tree(first, second):
    return first.nodes == second.nodes and all(np.array_equal(a, b) for a, b in zip(first.leaves, second.leaves))


def received(indices, dists, sat, radius_squared):
    """k = 1 answers after the engine's rejection radius, as the host receives them."""
    payloads = frames.pack_result_frames(1, 1, 1, indices, dists, sat, radius_squared)
    records, dropped_queries, dropped_neighbors = frames.batch_tallies(1, indices, dists, radius_squared)[-1]
    status = frames.pack_status(frames.BATCH_DONE, frames.OK, 0, 1, 1, records, len(payloads), 0, 0, 0,
                                dropped_queries, dropped_neighbors)
    receipt = host.receive_batch(1, len(indices), 1, payloads, status)
    if not receipt.ok:
        raise RuntimeError(f"result frames disagree with their status: {receipt.problems}")
    return receipt.indices, receipt.dists, receipt.received


def measure(job):
    name, seed, depth, window, rule, compare, radius_squared = job
    scene = scenes.SCENES[name](seed)
    R, t = pose_to_fixed(*scene.pose)
    queries, sat = transform_points(R, t, scene.scan_points)
    true_index, true_dist = (a[:, 0] for a in search.brute_force(scene.map_points, queries, 1, threads=2))
    in_map = true_dist <= scene.voxel_mm ** 2

    splitter = tree.SPLIT_RULES[rule]
    built = tree.build_tree(scene.map_points, depth, window=window, splitter=splitter)
    resorted = getattr(splitter, "resorted", 0)
    same = None
    if compare:
        other = tree.build_tree(scene.map_points, depth, window=window, splitter=tree.SPLIT_RULES[compare])
        same = same_tree(built, other)
    leaves = search.locate_leaves(built, queries)
    got_index, got_dist = search.search(built, queries, 1, leaves)
    kept = np.ones(len(queries), dtype=bool)
    if radius_squared is not None:
        got_index, got_dist, kept = received(got_index, got_dist, sat, radius_squared)
    got_index, got_dist = got_index[:, 0], got_dist[:, 0]
    hit = kept & (got_dist == true_dist)

    home = np.empty(built.n_points, dtype=np.int64)
    for leaf, members in enumerate(built.leaves):
        home[members] = leaf
    misplaced = int((search.locate_leaves(built, scene.map_points) != home).sum())

    points = scene.map_points.astype(np.int64)
    misses = []
    for query in np.flatnonzero(in_map & ~hit):
        leaf, true_leaf = int(leaves[query]), int(home[true_index[query]])
        node = separating_node(depth, leaf, true_leaf) if leaf != true_leaf else -1
        dim, split = built.nodes[node] if node >= 0 else (-1, 0)
        # a query that the radius dropped returned no point
        got = points[got_index[query]] if kept[query] else np.zeros(3, dtype=np.int64)
        misses.append(dict(
            scene=name, seed=seed, query=int(query), qx=int(queries[query, 0]), qy=int(queries[query, 1]),
            qz=int(queries[query, 2]), leaf=leaf, got_index=int(got_index[query]) if kept[query] else -1,
            got_x=int(got[0]), got_y=int(got[1]), got_z=int(got[2]), got_dist=int(got_dist[query]),
            true_index=int(true_index[query]), true_x=int(points[true_index[query], 0]),
            true_y=int(points[true_index[query], 1]), true_z=int(points[true_index[query], 2]),
            true_dist=int(true_dist[query]), true_leaf=true_leaf, node=node,
            node_level=int(np.log2(node + 1)) if node >= 0 else -1, node_dim="xyz"[dim] if dim >= 0 else "-",
            node_split=split, plane_mm=int(abs(queries[query, dim] - split)) if dim >= 0 else -1))

    per_leaf = []
    for leaf in range(len(built.leaves)):
        mine = leaves == leaf
        per_leaf.append((int(built.leaf_sizes[leaf]), int((mine & in_map).sum()), int((mine & in_map & ~hit).sum())))
    return dict(scene=name, seed=seed, voxel=scene.voxel_mm, queries=len(queries), in_map=int(in_map.sum()),
                hits=int((in_map & hit).sum()), misses=misses, per_leaf=per_leaf, dynamic=int(scene.scan_dynamic.sum()),
                saturated=int(sat.sum()), cycles=float(built.leaf_rows[leaves].mean() + 2),
                leaf_min=int(built.leaf_sizes.min()), leaf_max=int(built.leaf_sizes.max()),
                rows=built.rows_used, misplaced=misplaced, resorted=resorted, same=same,
                dropped=int((~kept).sum()), dropped_in_map=int((~kept & in_map).sum()))


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds += list(range(int(first), int(last or first) + 1))
    return seeds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenes", nargs="+", default=["corridor", "warehouse"], choices=sorted(scenes.SCENES))
    parser.add_argument("--seeds", type=seed_list, default=seed_list("1-10"))
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--window", type=int, default=4)
    parser.add_argument("--rule", choices=sorted(tree.SPLIT_RULES), default="layer")
    parser.add_argument("--bar", type=float, default=0.95)
    parser.add_argument("--jobs", type=int, default=10)
    parser.add_argument("--misses", type=Path, default=None, help="CSV of every miss")
    parser.add_argument("--compare", choices=sorted(tree.SPLIT_RULES), default=None,
                        help="also build each tile with this rule and say whether the trees are equal")
    parser.add_argument("--radius-squared", type=lambda text: int(text, 0), default=None,
                        help="take the answers through the engine's rejection radius at this RADIUS_SQUARED "
                             "(0xFFFFFFFF is off)")
    args = parser.parse_args()
    misses_path = args.misses or ROOT / "build" / "knnmodel" / "accuracy" / f"misses-{args.rule}-d{args.depth}-w{args.window}.csv"

    jobs = [(name, seed, args.depth, args.window, args.rule, args.compare, args.radius_squared)
            for name in args.scenes for seed in args.seeds]
    with Pool(args.jobs) as pool:
        results = pool.map(measure, jobs)

    print(f"rule {args.rule}, depth {args.depth}, window {args.window}, k=1, in-map radius = voxel edge"
          + ("" if args.radius_squared is None else f", result frames with RADIUS_SQUARED 0x{args.radius_squared:08X}"))
    print(f"{'scene':10} {'seed':>4} {'voxel':>6} {'in-map':>7} {'share':>6} {'hits':>6} {'rate':>7} {'misses':>6}"
          f" {'cycles':>6} {'leaves':>8} {'rows':>5} {'misplaced':>9} {'dynamic':>7} {'resorted':>8}"
          + (f" same-as-{args.compare}" if args.compare else ""))
    for r in results:
        print(f"{r['scene']:10} {r['seed']:4d} {r['voxel']:6.1f} {r['in_map']:7d} {r['in_map'] / r['queries']:6.3f}"
              f" {r['hits']:6d} {r['hits'] / r['in_map']:7.4f} {len(r['misses']):6d} {r['cycles']:6.2f}"
              f" {r['leaf_min']:3d}-{r['leaf_max']:3d} {r['rows']:5d} {r['misplaced']:9d} {r['dynamic']:7d}"
              f" {r['resorted']:8d}" + ("" if r["same"] is None else f" {'yes' if r['same'] else 'NO'}"))

    verdicts = []
    for name in args.scenes:
        mine = [r for r in results if r["scene"] == name]
        rates = [r["hits"] / r["in_map"] for r in mine]
        total = sum(r["hits"] for r in mine) / sum(r["in_map"] for r in mine)
        passed = min(rates) >= args.bar
        verdicts.append(passed)
        print(f"{name}: {total:.4f} over {len(mine)} seeds, lowest seed {min(rates):.4f}, "
              f"{'PASS' if passed else 'FAIL'} against {args.bar:.2f}")

    every_miss = [m for r in results for m in r["misses"]]
    misses_path.parent.mkdir(parents=True, exist_ok=True)
    with open(misses_path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=CSV_FIELDS)
        writer.writeheader()
        writer.writerows(every_miss)
    print(f"{len(every_miss)} misses written to {misses_path.relative_to(ROOT) if misses_path.is_relative_to(ROOT) else misses_path}")

    print("first misses: scene seed query (q) leaf -> got index (p) dist | true index (p) dist, true leaf, node")
    for m in every_miss[:20]:
        print(f"  {m['scene']} {m['seed']} {m['query']:5d} ({m['qx']},{m['qy']},{m['qz']}) leaf {m['leaf']:2d} -> "
              f"{m['got_index']:5d} ({m['got_x']},{m['got_y']},{m['got_z']}) {m['got_dist']} | "
              f"{m['true_index']:5d} ({m['true_x']},{m['true_y']},{m['true_z']}) {m['true_dist']}, "
              f"leaf {m['true_leaf']:2d}, node {m['node']} {m['node_dim']}={m['node_split']}")

    print("misses by level of the separating split and its dimension")
    for name in args.scenes:
        mine = [m for m in every_miss if m["scene"] == name]
        levels = np.bincount([m["node_level"] for m in mine if m["node_level"] >= 0], minlength=args.depth)
        dims = {d: sum(m["node_dim"] == d for m in mine) for d in "xyz"}
        print(f"  {name}: levels {levels.tolist()}, x {dims['x']} y {dims['y']} z {dims['z']}")

    print("leaves with the most misses: scene seed leaf points in-map-queries misses rate")
    ranked = sorted(((r["scene"], r["seed"], leaf) + entry for r in results for leaf, entry in enumerate(r["per_leaf"])),
                    key=lambda row: -row[5])
    for scene_name, seed, leaf, size, queries, missed in ranked[:10]:
        print(f"  {scene_name} {seed} {leaf:2d} {size:3d} {queries:5d} {missed:4d} {missed / max(queries, 1):.3f}")
    if args.radius_squared is not None:
        print(f"rejection radius: {sum(r['dropped'] for r in results)} queries dropped, "
              f"{sum(r['dropped_in_map'] for r in results)} of them in-map")
    return 0 if all(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
