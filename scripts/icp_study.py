#!/usr/bin/env python3
"""ICP on the model: pose recovery from tracking offsets on the generated scenes."""

import argparse
import os
import sys
from multiprocessing import Pool
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import numpy as np  # noqa: E402

from knnmodel import frames, icp, scenes, search, tree  # noqa: E402
from knnmodel.fixed import pose_to_fixed, transform_points  # noqa: E402
from knnmodel.engine import Engine  # noqa: E402


def start_pose(truth, trial, offset_mm, yaw_deg, tilt_deg, lift_mm):
    """Trial j: horizontal offset at azimuth 45 + 90 j degrees, yaw and tilt signs from the bits of j."""
    azimuth = np.radians(45.0 + 90.0 * trial)
    sign = lambda bit: 1.0 if (trial >> bit) & 1 == 0 else -1.0  # noqa: E731
    offset = np.array([offset_mm * np.cos(azimuth), offset_mm * np.sin(azimuth), sign(0) * lift_mm])
    turn = scenes.rotation(np.radians(sign(1) * tilt_deg), np.radians(sign(0) * tilt_deg), np.radians(sign(1) * yaw_deg))
    return turn @ truth[0], truth[1] + offset


def engine_with(scene, depth, splitter):
    """An engine holding the scene's tile and scan, loaded by data frames as a host would."""
    engine = Engine(splitter=splitter)
    replies = []
    for offset in range(0, len(scene.map_points), frames.MAX_DATA_POINTS):
        replies += engine.handle(frames.pack_tile_data(0, 1, offset, scene.map_points[offset:offset + frames.MAX_DATA_POINTS]))
    for offset in range(0, len(scene.scan_points), frames.MAX_DATA_POINTS):
        replies += engine.handle(frames.pack_scan_data(0, 1, offset, scene.scan_points[offset:offset + frames.MAX_DATA_POINTS]))
    replies += engine.handle(frames.pack_build(0, 1, len(scene.map_points), depth))
    status = [frames.parse_message(r) for r in replies]
    if len(status) != 1 or status[0]["kind"] != frames.BUILD_DONE:
        raise RuntimeError(f"engine build failed: {status}")
    return engine


def exact_matcher(map_points):
    """Exact nearest neighbours, for comparison only, with the engine's rejection."""
    def match(R, t, scan, radius_squared=frames.RADIUS_OFF):
        queries, sat = transform_points(R, t, scan)
        indices, dists = search.brute_force(map_points, queries, 1, threads=2)
        return icp.rejected(indices, dists, sat, radius_squared)
    return match


def geometry(job):
    """What the rejection radius has to keep and drop: the start error at each scan point,
    and the nearest map point of in-map and people points at the start and at the truth."""
    name, seed, args = job
    scene = scenes.SCENES[name](seed)
    built = tree.build_tree(scene.map_points, args.depth, splitter=tree.SPLIT_RULES[args.rule])
    scan = scene.scan_points.astype(np.int64)
    exact = exact_matcher(scene.map_points)(*pose_to_fixed(*scene.pose), scan)[1]
    in_map = exact <= scene.voxel_mm ** 2
    model = icp.model_matcher(built)
    at_truth = np.sqrt(model(*pose_to_fixed(*scene.pose), scan)[1].astype(np.float64))
    rows = []
    for trial in range(args.trials):
        initial = start_pose(scene.pose, trial, args.offset_mm, args.yaw_deg, args.tilt_deg, args.lift_mm)
        moved = scan @ initial[0].T + initial[1]
        placed = scan @ scene.pose[0].T + scene.pose[1]
        error = np.linalg.norm(moved - placed, axis=1)
        at_start = np.sqrt(model(*pose_to_fixed(*initial), scan)[1].astype(np.float64))
        rows.append(dict(scene=name, seed=seed, trial=trial, voxel=scene.voxel_mm,
                         range_99=np.percentile(np.linalg.norm(scan, axis=1), 99),
                         error_99=np.percentile(error[in_map], 99), error_max=error[in_map].max(),
                         start_99=np.percentile(at_start[in_map], 99),
                         start_kept=np.mean(at_start[in_map] <= args.start_radius_mm),
                         truth_999=np.percentile(at_truth[in_map], 99.9),
                         truth_kept=np.mean(at_truth[in_map] <= args.radius_mm),
                         people=int(scene.scan_dynamic.sum()),
                         people_dropped=np.mean(at_truth[scene.scan_dynamic] > args.radius_mm)))
    return rows


def print_geometry(rows, args):
    print(f"in-map scan points (exact nearest map point within one voxel edge at the true pose), "
          f"start radius {args.start_radius_mm:.0f} mm, final {args.radius_mm:.0f} mm")
    print(f"{'scene':10} {'seed':>4} {'trial':>5} {'voxel':>6} {'range99':>7} {'error99':>7} {'errmax':>7}"
          f" {'start99':>7} {'kept':>6} {'truth99.9':>9} {'kept':>7} {'people':>6} {'dropped':>7}")
    for r in rows:
        print(f"{r['scene']:10} {r['seed']:4d} {r['trial']:5d} {r['voxel']:6.1f} {r['range_99']:7.0f}"
              f" {r['error_99']:7.1f} {r['error_max']:7.1f} {r['start_99']:7.1f} {r['start_kept']:6.4f}"
              f" {r['truth_999']:9.1f} {r['truth_kept']:7.5f} {r['people']:6d} {r['people_dropped']:7.3f}")
    for name in args.scenes:
        mine = [r for r in rows if r["scene"] == name]
        if not mine:
            continue
        print(f"{name}: start error of in-map points at most {max(r['error_max'] for r in mine):.1f} mm, "
              f"{min(r['start_kept'] for r in mine):.4f} of them within {args.start_radius_mm:.0f} mm at the start; "
              f"at the truth {min(r['truth_kept'] for r in mine):.5f} within {args.radius_mm:.0f} mm, "
              f"people points beyond it {min(r['people_dropped'] for r in mine):.3f} to "
              f"{max(r['people_dropped'] for r in mine):.3f}")


def run(job):
    name, seed, args = job
    scene = scenes.SCENES[name](seed)
    built = tree.build_tree(scene.map_points, args.depth, splitter=tree.SPLIT_RULES[args.rule])
    matcher = exact_matcher(scene.map_points) if args.exact else icp.model_matcher(built)
    normals = icp.plane_normals(scene.map_points) if args.metric == "plane" else None
    rows = []
    for trial in range(args.trials):
        initial = start_pose(scene.pose, trial, args.offset_mm, args.yaw_deg, args.tilt_deg, args.lift_mm)
        pose, history = icp.icp(scene.scan_points, scene.map_points, matcher, initial,
                                iterations=args.iterations, start_radius_mm=args.start_radius_mm,
                                final_radius_mm=args.radius_mm, normals=normals)
        start = icp.pose_error(initial, scene.pose)
        end = icp.pose_error(pose, scene.pose)
        engine_same = None
        if args.engine and trial == 0 and not args.exact:
            engine = engine_with(scene, args.depth, tree.SPLIT_RULES[args.rule])
            engine_match = icp.engine_matcher(engine, 0, 1, 1, len(scene.map_points))
            engine_pose, _ = icp.icp(scene.scan_points, scene.map_points, engine_match, initial,
                                     iterations=args.iterations, start_radius_mm=args.start_radius_mm,
                                     final_radius_mm=args.radius_mm, normals=normals)
            engine_same = bool(np.array_equal(engine_pose[0], pose[0]) and np.array_equal(engine_pose[1], pose[1]))
        rows.append(dict(scene=name, seed=seed, trial=trial, start=start, end=end, iterations=len(history),
                         pairs=history[-1]["pairs"], rms=history[-1]["rms"], engine_same=engine_same,
                         unpaired=len(scene.scan_points) - history[-1]["pairs"]))
    return rows


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds += list(range(int(first), int(last or first) + 1))
    return seeds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scenes", nargs="+", default=["corridor", "warehouse"], choices=sorted(scenes.SCENES))
    parser.add_argument("--seeds", type=seed_list, default=seed_list("1-5"))
    parser.add_argument("--trials", type=int, default=4)
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--rule", choices=sorted(tree.SPLIT_RULES), default="layer")
    parser.add_argument("--exact", action="store_true", help="exact nearest neighbours instead of the tree")
    parser.add_argument("--metric", choices=("plane", "point"), default="plane",
                        help="point-to-plane on the map's normals, or point-to-point")
    parser.add_argument("--offset-mm", type=float, default=150.0)
    parser.add_argument("--lift-mm", type=float, default=30.0)
    parser.add_argument("--yaw-deg", type=float, default=3.0)
    parser.add_argument("--tilt-deg", type=float, default=0.5)
    parser.add_argument("--iterations", type=int, default=40)
    parser.add_argument("--start-radius-mm", type=float, default=600.0, help="first rejection radius")
    parser.add_argument("--radius-mm", type=float, default=200.0, help="final rejection radius")
    parser.add_argument("--max-mm", type=float, default=20.0)
    parser.add_argument("--max-deg", type=float, default=0.5)
    parser.add_argument("--engine", action="store_true", help="repeat trial 0 through the engine's messages")
    parser.add_argument("--jobs", type=int, default=10)
    parser.add_argument("--geometry", action="store_true",
                        help="print the start error and nearest distances that the radius must keep, and stop")
    args = parser.parse_args()

    jobs = [(name, seed, args) for name in args.scenes for seed in args.seeds]
    if args.geometry:
        with Pool(args.jobs) as pool:
            print_geometry([row for part in pool.map(geometry, jobs) for row in part], args)
        return 0
    with Pool(args.jobs) as pool:
        rows = [row for part in pool.map(run, jobs) for row in part]

    print(f"{'exact search' if args.exact else 'rule ' + args.rule}, depth {args.depth}, point-to-{args.metric}, start offset {args.offset_mm:.0f} mm horizontal and {args.lift_mm:.0f} mm vertical, "
          f"yaw {args.yaw_deg} deg, roll and pitch {args.tilt_deg} deg, rejection radius in the engine from "
          f"{args.start_radius_mm:.0f} mm (RADIUS_SQUARED {icp.radius_value(args.start_radius_mm)}) to "
          f"{args.radius_mm:.0f} mm ({icp.radius_value(args.radius_mm)})")
    print(f"{'scene':10} {'seed':>4} {'trial':>5} {'start mm':>8} {'start deg':>9} {'end mm':>7} {'end deg':>7}"
          f" {'iter':>4} {'pairs':>6} {'rms mm':>6} {'engine':>7} result unpaired")
    failures = 0
    for r in rows:
        ok = r["end"][0] <= args.max_mm and r["end"][1] <= args.max_deg
        failures += not ok
        engine = "-" if r["engine_same"] is None else ("same" if r["engine_same"] else "DIFFERS")
        failures += r["engine_same"] is False
        print(f"{r['scene']:10} {r['seed']:4d} {r['trial']:5d} {r['start'][0]:8.1f} {r['start'][1]:9.3f}"
              f" {r['end'][0]:7.2f} {r['end'][1]:7.3f} {r['iterations']:4d} {r['pairs']:6d} {r['rms']:6.1f}"
              f" {engine:>7} {'PASS' if ok else 'FAIL'} {r['unpaired']:8d}")
    for name in args.scenes:
        mine = [r for r in rows if r["scene"] == name]
        print(f"{name}: worst end {max(r['end'][0] for r in mine):.2f} mm, {max(r['end'][1] for r in mine):.3f} deg "
              f"over {len(mine)} runs")
    print(f"{len(rows) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
