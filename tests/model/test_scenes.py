import os
from concurrent.futures import ProcessPoolExecutor

import numpy as np
import pytest

from knnmodel import scenes

SEED = 3


def generate(name):
    scene = getattr(scenes, name)(SEED)
    return {"name": scene.name, "pose": repr(scene.pose),
            "map": np.asarray(scene.map_points), "scan": np.asarray(scene.scan_points)}


@pytest.fixture(scope="module")
def generated():
    # Each scene takes several seconds, so both copies of both scenes are made at
    # once, each in a fresh process.
    jobs = ["corridor", "corridor", "warehouse", "warehouse"]
    with ProcessPoolExecutor(max_workers=min(len(jobs), os.cpu_count() or 1)) as pool:
        made = list(pool.map(generate, jobs))
    return {"corridor": made[0:2], "warehouse": made[2:4]}


@pytest.fixture(params=["corridor", "warehouse"])
def pair(request, generated):
    return request.param, generated[request.param]


def test_sizes(pair):
    _, (scene, _) = pair
    assert scene["map"].shape == (16384, 3)
    assert scene["scan"].shape == (32768, 3)


def test_int16_coordinates(pair):
    _, (scene, _) = pair
    for points in (scene["map"], scene["scan"]):
        assert np.issubdtype(points.dtype, np.integer)
        assert points.min() >= -32768
        assert points.max() <= 32767


def test_name(pair):
    name, (scene, _) = pair
    assert name in scene["name"]


def test_same_seed_same_scene(pair):
    _, (first, second) = pair
    assert np.array_equal(first["map"], second["map"])
    assert np.array_equal(first["scan"], second["scan"])
    assert first["pose"] == second["pose"]


def test_scenes_differ(generated):
    assert not np.array_equal(generated["corridor"][0]["map"], generated["warehouse"][0]["map"])
