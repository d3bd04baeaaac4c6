"""ICP loop, point-to-plane step and map normals of the model."""

import numpy as np
import pytest

from knnmodel import frames, icp, search
from knnmodel.fixed import transform_points
from knnmodel.scenes import rotation

SEED = 11
GRID_MM = 100
EDGE_CLEARANCE_MM = 200
SCAN_POINTS = 2000
TRUTH = (rotation(np.radians(0.5), np.radians(-0.3), np.radians(20.0)), np.array([350.0, -420.0, 1300.0]))
START_TURN = rotation(np.radians(1.2), np.radians(-0.9), np.radians(1.3))
START_OFFSET = np.array([60.0, -70.0, 40.0])

# Room faces, x -3000..3000, y -2000..2000, z 0..2500
LOW = np.array([-3000, -2000, 0])
HIGH = np.array([3000, 2000, 2500])
FACES = [(axis, side) for axis in range(3) for side in (LOW[axis], HIGH[axis])]


def face_grid(axis, value, spacing):
    others = [a for a in range(3) if a != axis]
    first = np.arange(LOW[others[0]], HIGH[others[0]] + 1, spacing)
    second = np.arange(LOW[others[1]], HIGH[others[1]] + 1, spacing)
    u, v = np.meshgrid(first, second, indexing="ij")
    points = np.zeros((u.size, 3), dtype=np.int64)
    points[:, axis] = value
    points[:, others[0]] = u.ravel()
    points[:, others[1]] = v.ravel()
    return points


def face_samples(rng, count, margin=0):
    points = rng.uniform(LOW + margin, HIGH - margin, size=(count, 3))
    face = rng.integers(len(FACES), size=count)
    axes = np.array([axis for axis, _ in FACES])[face]
    points[np.arange(count), axes] = np.array([value for _, value in FACES])[face]
    normals = np.zeros((count, 3))
    normals[np.arange(count), axes] = 1.0
    return points, normals


def to_sensor(points):
    rotation_matrix, translation = TRUTH
    return (points - translation) @ rotation_matrix


def exact_matcher(map_points):
    def match(R, t, scan, radius_squared=frames.RADIUS_OFF):
        queries, saturated = transform_points(R, t, scan)
        indices, distances = search.brute_force(map_points, queries, 1, threads=2)
        return icp.rejected(indices, distances, saturated, radius_squared)
    return match


def start_pose():
    return START_TURN @ TRUTH[0], TRUTH[1] + START_OFFSET


def assert_proper(rotation_matrix):
    assert np.allclose(rotation_matrix @ rotation_matrix.T, np.eye(3), atol=1e-9)
    assert np.linalg.det(rotation_matrix) == pytest.approx(1.0, abs=1e-9)


@pytest.fixture(scope="module")
def room():
    rng = np.random.default_rng(SEED)
    map_points = np.unique(np.concatenate([face_grid(axis, value, GRID_MM) for axis, value in FACES]), axis=0)

    # Scan points are kept clear of the room edges. Nearer ones pair across the edge with a
    # map point whose normal is tilted, and that biases point-to-plane by about a millimetre.
    world, _ = face_samples(rng, SCAN_POINTS, EDGE_CLEARANCE_MM)
    scan = np.rint(to_sensor(world)).astype(np.int64)
    return {"map": map_points, "scan": scan, "match": exact_matcher(map_points),
            "normals": icp.plane_normals(map_points)}


# Pose error and rigid fit

def test_pose_error_known_offset():
    truth = (np.eye(3), np.array([10.0, 20.0, 30.0]))
    pose = (rotation(0.0, 0.0, np.radians(3.0)), np.array([13.0, 24.0, 30.0]))
    distance, angle = icp.pose_error(pose, truth)
    assert distance == pytest.approx(5.0)
    assert angle == pytest.approx(3.0)


def test_pose_error_of_truth_is_zero():
    distance, angle = icp.pose_error(TRUTH, TRUTH)
    assert distance == pytest.approx(0.0, abs=1e-9)
    assert angle == pytest.approx(0.0, abs=1e-6)


def test_kabsch_recovers_rigid_motion():
    rng = np.random.default_rng(SEED)
    source = rng.uniform(-2000.0, 2000.0, size=(200, 3))
    target = source @ TRUTH[0].T + TRUTH[1]
    rotation_matrix, translation = icp.kabsch(source, target)
    assert_proper(rotation_matrix)
    distance, angle = icp.pose_error((rotation_matrix, translation), TRUTH)
    assert distance < 1e-6
    assert angle < 1e-6


def test_kabsch_never_reflects():
    # A mirrored target is fitted best by a reflection, which a rigid fit must refuse
    rng = np.random.default_rng(SEED)
    source = rng.uniform(-2000.0, 2000.0, size=(200, 3))
    rotation_matrix, _ = icp.kabsch(source, source * np.array([1.0, 1.0, -1.0]))
    assert_proper(rotation_matrix)


# Map normals

def test_normals_of_flat_grid():
    u, v = np.meshgrid(np.arange(20), np.arange(20), indexing="ij")
    points = np.stack([u.ravel() * 50, v.ravel() * 50, np.full(u.size, 700)], axis=1)
    normals = icp.plane_normals(points)
    assert normals.shape == (len(points), 3)
    assert np.allclose(np.linalg.norm(normals, axis=1), 1.0)
    assert np.all(np.abs(normals[:, 2]) > 1 - 1e-9)


def test_normals_of_tilted_grid():
    # Both steps are integer and orthogonal to (1, 2, 2), so every point lies exactly on the plane.
    along = np.array([2, -1, 0]) * 40
    across = np.array([0, 1, -1]) * 40
    u, v = np.meshgrid(np.arange(-10, 10), np.arange(-10, 10), indexing="ij")
    points = u.reshape(-1, 1) * along + v.reshape(-1, 1) * across + np.array([100, -200, 300])
    normals = icp.plane_normals(points)
    assert np.allclose(np.linalg.norm(normals, axis=1), 1.0)
    assert np.all(np.abs(normals @ np.array([1.0, 2.0, 2.0]) / 3.0) > 1 - 1e-9)


def test_normals_of_two_planes():
    steps = np.arange(0, 1600, 100)
    a, b = np.meshgrid(steps, steps, indexing="ij")
    floor = np.stack([a.ravel() + 100, b.ravel(), np.zeros(a.size, dtype=np.int64)], axis=1)
    wall = np.stack([np.zeros(a.size, dtype=np.int64), a.ravel(), b.ravel()], axis=1)
    points = np.concatenate([floor, wall])
    normals = icp.plane_normals(points)
    assert np.allclose(np.linalg.norm(normals, axis=1), 1.0)

    # Eight nearest neighbours reach at most 141 mm on this grid
    away_floor = points[:, 0] >= 400
    away_wall = (points[:, 0] == 0) & (points[:, 2] >= 400)
    assert np.all(np.abs(normals[away_floor, 2]) > 1 - 1e-9)
    assert np.all(np.abs(normals[away_wall, 0]) > 1 - 1e-9)


# Point-to-plane step

@pytest.fixture(scope="module")
def exact_pairs():
    rng = np.random.default_rng(SEED + 1)
    target, normals = face_samples(rng, 600)
    return to_sensor(target), target, normals


def test_plane_step_converges_from_small_offset(exact_pairs):
    source, target, normals = exact_pairs
    rotation_matrix = rotation(np.radians(0.6), np.radians(-0.5), np.radians(0.6)) @ TRUTH[0]
    translation = TRUTH[1] + np.array([12.0, -12.0, 10.0])
    distance, angle = icp.pose_error((rotation_matrix, translation), TRUTH)
    assert 19.0 < distance < 21.0
    assert 0.9 < angle < 1.1

    errors = []
    for _ in range(4):
        rotation_matrix, translation = icp.plane_step(source, target, normals, rotation_matrix, translation)
        assert_proper(rotation_matrix)
        errors.append(icp.pose_error((rotation_matrix, translation), TRUTH))

    # The first step leaves only the second-order remainder of a 1 degree turn
    assert errors[0][0] < 1.0
    assert errors[0][1] < 0.05
    assert errors[-1][0] < 1e-3
    assert errors[-1][1] < 1e-4


def test_plane_step_keeps_truth(exact_pairs):
    source, target, normals = exact_pairs
    pose = icp.plane_step(source, target, normals, *TRUTH)
    assert_proper(pose[0])
    distance, angle = icp.pose_error(pose, TRUTH)
    assert distance < 1e-6
    assert angle < 1e-6


# Full loop on the room

@pytest.fixture(scope="module")
def runs(room):
    made = {}
    for metric, normals in (("plane", room["normals"]), ("point", None)):
        made[metric] = icp.icp(room["scan"], room["map"], room["match"], start_pose(), normals=normals)
    return made


def test_room_start_offset():
    distance, angle = icp.pose_error(start_pose(), TRUTH)
    assert 95.0 < distance < 105.0
    assert 1.8 < angle < 2.2


# Point-to-point pairs each scan point with a grid point up to 71 mm away along the
# surface and slides slowly along the walls, which leaves a few millimetres and a few
# tenths of a degree. Point-to-plane only sees the rounding of the scan to whole
# millimetres, so its bound is set far below what point-to-point reaches.
@pytest.mark.parametrize("metric, limit_mm, limit_deg", [("point", 8.0, 0.4), ("plane", 0.25, 0.01)])
def test_room_converges(runs, metric, limit_mm, limit_deg):
    pose, _ = runs[metric]
    assert_proper(pose[0])
    distance, angle = icp.pose_error(pose, TRUTH)
    assert distance < limit_mm
    assert angle < limit_deg


def test_plane_ends_closer_than_point(runs):
    plane = icp.pose_error(runs["plane"][0], TRUTH)
    point = icp.pose_error(runs["point"][0], TRUTH)
    assert plane[0] <= point[0]
    assert plane[1] <= point[1]


@pytest.mark.parametrize("metric", ["plane", "point"])
def test_history_radius_and_stop(runs, room, metric):
    _, history = runs[metric]
    assert 1 <= len(history) <= 40
    for number, line in enumerate(history):
        assert set(line) == {"iteration", "pairs", "radius", "rms", "step_mm", "step_deg"}
        assert line["iteration"] == history[0]["iteration"] + number
        assert line["radius"] == pytest.approx(max(200.0, 600.0 * 0.8 ** number))
        assert 100 <= line["pairs"] <= len(room["scan"])
        assert line["rms"] >= 0.0

    # Stop at the first small step once the radius is final
    settled = [line["radius"] == pytest.approx(200.0) and line["step_mm"] < 0.05 and line["step_deg"] < 0.001
               for line in history]
    assert not any(settled[:-1])
    assert settled[-1] or len(history) == 40


def test_iteration_limit(room):
    _, history = icp.icp(room["scan"], room["map"], room["match"], start_pose(), iterations=3)
    assert len(history) == 3


# Dropped pairs

def test_outliers_beyond_radius_dropped(room):
    # Points 1 m behind the far wall stand for returns through a window
    rng = np.random.default_rng(SEED + 2)
    beyond = np.stack([np.full(300, HIGH[0] + 1000.0), rng.uniform(-1500, 1500, 300), rng.uniform(300, 2200, 300)],
                      axis=1)
    scan = np.concatenate([room["scan"], np.rint(to_sensor(beyond)).astype(np.int64)])
    pose, history = icp.icp(scan, room["map"], room["match"], start_pose(), normals=room["normals"])
    assert history[-1]["pairs"] == len(room["scan"])
    distance, angle = icp.pose_error(pose, TRUTH)
    assert distance < 0.25
    assert angle < 0.01


def test_saturated_and_unindexed_pairs_dropped(room):
    scan = room["scan"]
    saturated = np.zeros(len(scan), dtype=bool)
    saturated[::5] = True
    unindexed = np.zeros(len(scan), dtype=bool)
    unindexed[1::5] = True

    # Give the flagged rows a wrong map point at a small distance, so they would drag the pose if kept.
    # The unindexed rows keep their true distance, so only the index check can drop them.
    def match(R, t, points, radius_squared):
        indices, distances, flags = room["match"](R, t, points, radius_squared)
        indices = indices.copy()
        distances = distances.copy()
        flags = np.asarray(flags).copy()
        indices[saturated] = 0
        distances[saturated] = 1
        flags[saturated] = True
        indices[unindexed] = search.NO_INDEX
        return indices, distances, flags

    kept = len(scan) - saturated.sum() - unindexed.sum()
    pose, history = icp.icp(scan, room["map"], match, start_pose(), normals=room["normals"])
    assert all(line["pairs"] <= kept for line in history)
    assert history[-1]["pairs"] == kept
    distance, angle = icp.pose_error(pose, TRUTH)
    assert distance < 0.25
    assert angle < 0.01


# Too few pairs

def test_no_index_anywhere_raises(room):
    def match(R, t, points, radius_squared):
        count = len(points)
        return (np.full(count, search.NO_INDEX), np.full(count, search.NO_DIST), np.zeros(count, dtype=bool))

    with pytest.raises(RuntimeError):
        icp.icp(room["scan"], room["map"], match, start_pose())


@pytest.mark.parametrize("iterations", [1, 40])
def test_far_start_raises(room, iterations):
    # A 5 m lift puts the whole scan well above the ceiling
    rotation_matrix, translation = start_pose()
    far = (rotation_matrix, translation + [0.0, 0.0, 5000.0])
    with pytest.raises(RuntimeError):
        icp.icp(room["scan"], room["map"], room["match"], far, iterations=iterations)


@pytest.mark.parametrize("min_pairs, raises", [(120, False), (121, True)])
def test_min_pairs_boundary(room, min_pairs, raises):
    # Exactly 120 rows keep an index and the start is the truth, so all 120 stay inside the radius
    def match(R, t, points, radius_squared):
        indices, distances, flags = room["match"](R, t, points, radius_squared)
        indices = indices.copy()
        distances = distances.copy()
        indices[120:] = search.NO_INDEX
        distances[120:] = search.NO_DIST
        return indices, distances, flags

    if raises:
        with pytest.raises(RuntimeError):
            icp.icp(room["scan"], room["map"], match, TRUTH, min_pairs=min_pairs)
    else:
        _, history = icp.icp(room["scan"], room["map"], match, TRUTH, min_pairs=min_pairs)
        assert all(line["pairs"] == 120 for line in history)


# Rejection by the engine

@pytest.mark.parametrize("radius", [600.0 * 0.8 ** n for n in range(6)] + [200.0, 150.5, 0.5])
def test_radius_value_keeps_the_same_distances(radius):
    value = icp.radius_value(radius)
    near = np.arange(max(0, value - 3), value + 4)
    assert np.array_equal(near <= value, near <= radius * radius)


def test_pair_beyond_radius_raises(room):
    # a matcher that ignores the radius hands back the outliers, which the host must not take
    rng = np.random.default_rng(SEED + 2)
    beyond = np.stack([np.full(300, HIGH[0] + 1000.0), rng.uniform(-1500, 1500, 300), rng.uniform(300, 2200, 300)],
                      axis=1)
    scan = np.concatenate([room["scan"], np.rint(to_sensor(beyond)).astype(np.int64)])

    def match(R, t, points, radius_squared):
        return room["match"](R, t, points, frames.RADIUS_OFF)

    with pytest.raises(RuntimeError, match="beyond"):
        icp.icp(scan, room["map"], match, start_pose(), normals=room["normals"])


def test_engine_path_matches_model(room):
    from knnmodel.engine import Engine
    from knnmodel.tree import build_tree

    rng = np.random.default_rng(SEED + 2)
    beyond = np.stack([np.full(300, HIGH[0] + 1000.0), rng.uniform(-1500, 1500, 300), rng.uniform(300, 2200, 300)],
                      axis=1)
    scan = np.concatenate([room["scan"], np.rint(to_sensor(beyond)).astype(np.int64)])
    tile = room["map"]
    depth = 5
    engine = Engine()
    for offset in range(0, len(tile), frames.MAX_DATA_POINTS):
        engine.handle(frames.pack_tile_data(0, 1, offset, tile[offset:offset + frames.MAX_DATA_POINTS]))
    for offset in range(0, len(scan), frames.MAX_DATA_POINTS):
        engine.handle(frames.pack_scan_data(0, 1, offset, scan[offset:offset + frames.MAX_DATA_POINTS]))
    [built] = engine.handle(frames.pack_build(0, 1, len(tile), depth))
    assert frames.parse_message(built)["kind"] == frames.BUILD_DONE

    direct = icp.icp(scan, tile, icp.model_matcher(build_tree(tile, depth)), start_pose(), normals=room["normals"])
    through = icp.icp(scan, tile, icp.engine_matcher(engine, 0, 1, 1, len(tile)), start_pose(),
                      normals=room["normals"])
    assert np.array_equal(direct[0][0], through[0][0]) and np.array_equal(direct[0][1], through[0][1])
    assert direct[1] == through[1]
    assert direct[1][-1]["pairs"] <= len(room["scan"])

    # the engine took the last radius and dropped at least the 300 points behind the wall
    last = icp.radius_value(through[1][-1]["radius"])
    assert engine.read_register(0x0044) == last
    dropped = engine.read_register(0x0154)
    assert dropped >= 300 * len(through[1])
    assert engine.read_register(0x0158) == dropped
