"""ICP with the engine doing the transform and the k=1 search, point-to-plane or point-to-point."""

import numpy as np

from . import frames, host
from .engine import RADIUS_SQUARED
from .fixed import pose_to_fixed, transform_points
from .search import NO_INDEX, brute_force, search


def radius_value(radius_mm):
    """The RADIUS_SQUARED value that keeps exactly the squared distances up to radius_mm squared."""
    return min(int(np.floor(radius_mm * radius_mm)), frames.RADIUS_OFF - 1)


def rejected(indices, dists, sat, radius_squared):
    """k = 1 answers as the host receives them: a query the radius dropped has no record, so
    it keeps no index, distance or flag."""
    kept, indices, dists, _ = frames.reject(np.reshape(indices, (-1, 1)), np.reshape(dists, (-1, 1)),
                                            radius_squared)
    return indices[:, 0], dists[:, 0], np.asarray(sat, dtype=bool) & kept


def model_matcher(tree):
    """The engine's answer for one transform and radius, computed by the model directly."""
    def match(R, t, scan, radius_squared=frames.RADIUS_OFF):
        queries, sat = transform_points(R, t, scan)
        indices, dists = search(tree, queries, 1)
        return rejected(indices, dists, sat, radius_squared)
    return match


def engine_matcher(engine, scan_area, scan_id, tile_id, tile_points=16384):
    """The engine's answer for one transform and radius, through register, batch and result messages."""
    state = {"batch": 0, "tag": 0, "radius_squared": engine.read_register(RADIUS_SQUARED)}

    def match(R, t, scan, radius_squared=frames.RADIUS_OFF):
        if radius_squared != state["radius_squared"]:
            state["tag"] = (state["tag"] + 1) & 0xFFFF
            ack = engine.handle(frames.pack_reg_write(state["tag"], [(RADIUS_SQUARED, radius_squared)]))
            if [bytes(p) for p in ack] != [frames.pack_reg_write_ack(state["tag"], 1)]:
                raise RuntimeError(f"radius write answered {ack}")
            state["radius_squared"] = radius_squared
        state["batch"] = (state["batch"] + 1) & 0xFFFF
        replies = engine.handle(frames.pack_batch(scan_area, state["batch"], tile_id, scan_id, len(scan), 1, R, t))
        ends = [p for p in replies if p[0] == frames.STATUS]
        if len(ends) != 1:
            raise RuntimeError(f"batch sent {len(ends)} status frames")
        receipt = host.receive_batch(state["batch"], len(scan), 1, replies, ends[0], tile_points)
        if not receipt.done or not receipt.ok:
            raise RuntimeError(f"batch ended with {receipt.status}: {receipt.problems}")
        return receipt.indices[:, 0], receipt.dists[:, 0], receipt.sat
    return match


def kabsch(source, target):
    """Rotation and translation that take source onto target in the least-squares sense."""
    source_mean, target_mean = source.mean(axis=0), target.mean(axis=0)
    covariance = (source - source_mean).T @ (target - target_mean)
    u, _, vt = np.linalg.svd(covariance)
    sign = np.sign(np.linalg.det(vt.T @ u.T))
    rotation = vt.T @ np.diag([1.0, 1.0, sign]) @ u.T
    return rotation, target_mean - rotation @ source_mean


def plane_normals(map_points, neighbors=8):
    """Unit normal of each map point from the smallest principal axis of its nearest points.

    The host holds the map tile, so it computes these once a tile, away from the engine.
    """
    points = np.asarray(map_points, dtype=np.int64)
    indices, _ = brute_force(points, points, neighbors, threads=4)
    patches = points[indices].astype(np.float64)
    centered = patches - patches.mean(axis=1, keepdims=True)
    covariance = np.einsum("nki,nkj->nij", centered, centered)
    _, vectors = np.linalg.eigh(covariance)
    return vectors[:, :, 0]


def rotation_vector(w):
    angle = np.linalg.norm(w)
    if angle == 0.0:
        return np.eye(3)
    axis = w / angle
    cross = np.array([[0.0, -axis[2], axis[1]], [axis[2], 0.0, -axis[0]], [-axis[1], axis[0], 0.0]])
    return np.eye(3) + np.sin(angle) * cross + (1.0 - np.cos(angle)) * cross @ cross


def plane_step(source, target, normals, rotation, translation):
    """One linearized point-to-plane update of the pose: the small turn w and shift d that
    minimize the sum of ((R s + t + w x (R s + t) + d - q) . n) squared."""
    moved = source @ rotation.T + translation
    system = np.hstack([np.cross(moved, normals), normals])
    residual = np.einsum("ij,ij->i", target - moved, normals)
    solution, *_ = np.linalg.lstsq(system, residual, rcond=None)
    turn = rotation_vector(solution[:3])
    return turn @ rotation, turn @ translation + solution[3:]


def pose_error(pose, truth):
    rotation = pose[0] @ truth[0].T
    angle = np.degrees(np.arccos(np.clip((np.trace(rotation) - 1) / 2, -1.0, 1.0)))
    return float(np.linalg.norm(pose[1] - truth[1])), float(angle)


def icp(scan, map_points, match, initial, iterations=40, start_radius_mm=600.0, final_radius_mm=200.0,
        shrink=0.8, min_pairs=100, stop_mm=0.05, stop_deg=0.001, normals=None):
    """Returns the pose (rotation, translation mm) and one history line an iteration.

    Every iteration sends the pose as the 18-bit rotation and 32-bit translation, so the
    correspondences are exactly those that the engine returns. The rejection radius starts
    wide for the initial offset and shrinks each iteration to its final value. The engine
    applies it: match(R, t, scan, radius_squared) returns no index for a dropped query. With
    the map's normals each step is point-to-plane, without them point-to-point (Kabsch).
    """
    scan = np.asarray(scan, dtype=np.int64)
    source_all = scan.astype(np.float64)
    map_float = np.asarray(map_points, dtype=np.float64)
    rotation, translation = (np.array(initial[0], dtype=np.float64), np.array(initial[1], dtype=np.float64))
    radius = start_radius_mm
    history = []

    for iteration in range(iterations):
        R, t = pose_to_fixed(rotation, translation)
        radius_squared = radius_value(radius)
        indices, dists, sat = match(R, t, scan, radius_squared)
        keep = (indices != NO_INDEX) & ~sat
        if np.any(dists[keep] > radius_squared):
            raise RuntimeError(f"iteration {iteration}: a pair beyond {radius:.0f} mm came back")
        if keep.sum() < min_pairs:
            raise RuntimeError(f"iteration {iteration}: {keep.sum()} pairs inside {radius:.0f} mm")

        # Pairs from the fixed-point transform are re-fitted in float on the sensor-frame points.
        if normals is None:
            new_rotation, new_translation = kabsch(source_all[keep], map_float[indices[keep]])
        else:
            new_rotation, new_translation = plane_step(source_all[keep], map_float[indices[keep]],
                                                       normals[indices[keep]], rotation, translation)
        step_mm = float(np.linalg.norm(new_translation - translation))
        step_deg = pose_error((new_rotation, new_translation), (rotation, translation))[1]
        rotation, translation = new_rotation, new_translation
        history.append(dict(iteration=iteration, pairs=int(keep.sum()), radius=radius,
                            rms=float(np.sqrt(dists[keep].mean())), step_mm=step_mm, step_deg=step_deg))

        if radius <= final_radius_mm and step_mm < stop_mm and step_deg < stop_deg:
            break
        radius = max(final_radius_mm, radius * shrink)
    return (rotation, translation), history
