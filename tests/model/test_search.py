import numpy as np
import pytest

import reference
from knnmodel.search import brute_force, locate_leaf, search
from knnmodel.tree import build_tree

NO_INDEX = reference.NO_INDEX
NO_DISTANCE = reference.NO_DISTANCE
LARGEST = 3 * 65535**2


def build(points, depth):
    return build_tree(np.asarray(points, dtype=np.int16), depth)


def run(tree, queries, k):
    indices, dists = search(tree, np.asarray(queries, dtype=np.int16), k)
    indices = np.asarray(indices)
    dists = np.asarray(dists)
    assert indices.shape == dists.shape == (len(queries), k)
    return [[int(v) for v in row] for row in indices], [[int(v) for v in row] for row in dists]


def run_brute(points, queries, k):
    indices, dists = brute_force(np.asarray(points, dtype=np.int16), np.asarray(queries, dtype=np.int16), k)
    indices = np.asarray(indices)
    dists = np.asarray(dists)
    assert indices.shape == dists.shape == (len(queries), k)
    return [[int(v) for v in row] for row in indices], [[int(v) for v in row] for row in dists]


@pytest.fixture(scope="module")
def full_tile():
    generator = np.random.default_rng(100)
    points = generator.integers(-32768, 32768, size=(16384, 3))
    tree = build(points, 6)
    queries = np.concatenate([generator.integers(-32768, 32768, size=(1500, 3)),
                              points[generator.choice(16384, 500, replace=False)]])
    return tree, points, queries


def test_locator_matches_split_walk(full_tile):
    tree, _, queries = full_tile
    nodes = [(int(d), int(v)) for d, v in tree.nodes]
    for query in queries[:800]:
        assert int(locate_leaf(tree, query)) == reference.walk(nodes, 6, query)


@pytest.mark.parametrize("k", [1, 2, 3, 8])
def test_search_is_exhaustive_over_the_located_leaf(full_tile, k):
    tree, points, queries = full_tile
    nodes = [(int(d), int(v)) for d, v in tree.nodes]
    indices, dists = run(tree, queries, k)
    for row, query in enumerate(queries):
        leaf = tree.leaves[reference.walk(nodes, 6, query)]
        assert (indices[row], dists[row]) == reference.nearest(points, leaf, query, k), row


def test_stored_points_found_at_distance_zero(full_tile):
    tree, points, queries = full_tile
    _, dists = run(tree, queries[1500:], 1)
    # uniform random coordinates leave no zero gaps, so every stored point is reached
    assert all(row[0] == 0 for row in dists)


@pytest.mark.parametrize("k", [1, 4, 8])
def test_brute_force(k):
    generator = np.random.default_rng(101)
    points = generator.integers(-300, 300, size=(700, 3))
    queries = generator.integers(-300, 300, size=(150, 3))
    indices, dists = run_brute(points, queries, k)
    for row, query in enumerate(queries):
        assert (indices[row], dists[row]) == reference.nearest(points, range(700), query, k)


def test_brute_force_ties_and_padding_by_hand():
    points = [[3, 0, 0], [0, 0, 0], [0, 0, -3], [2, 2, 1], [-1, 0, 0]]
    indices, dists = run_brute(points, [[0, 0, 0], [1, 1, 1]], 8)
    assert indices[0] == [1, 4, 0, 2, 3] + [NO_INDEX] * 3
    assert dists[0] == [0, 1, 9, 9, 9] + [NO_DISTANCE] * 3
    assert indices[1] == [3, 1, 0, 4, 2] + [NO_INDEX] * 3
    assert dists[1] == [2, 3, 6, 6, 18] + [NO_DISTANCE] * 3


def far_line(n_points, start_x):
    return np.column_stack([start_x + 700 + 25 * np.arange(n_points), np.full(n_points, 3000), np.zeros(n_points)])


@pytest.mark.parametrize("first, second", [((10, 0, 0), (-10, 0, 0)), ((-10, 0, 0), (10, 0, 0)),
                                           ((0, 6, 8), (10, 0, 0))])
def test_tie_across_rows(first, second):
    # leaf slots 15 and 16 sit in different rows and in different four-row groups
    points = far_line(40, 0)
    points[15] = first
    points[16] = second
    tree = build(points, 0)
    indices, dists = run(tree, [[0, 0, 0]], 2)
    assert indices == [[15, 16]]
    assert dists == [[100, 100]]
    indices, dists = run(tree, [[0, 0, 0]], 1)
    assert indices == [[15]]


def test_three_way_tie_and_tie_behind_a_winner():
    points = far_line(40, 0)
    points[15] = (10, 0, 0)
    points[16] = (0, 0, -10)
    points[31] = (0, 10, 0)
    tree = build(points, 0)
    indices, dists = run(tree, [[0, 0, 0]], 3)
    assert indices == [[15, 16, 31]]
    assert dists == [[100, 100, 100]]

    points[30] = (0, 0, 3)
    tree = build(points, 0)
    indices, dists = run(tree, [[0, 0, 0]], 2)
    assert indices == [[30, 15]]
    assert dists == [[9, 100]]


def test_tie_for_second_place_across_lists():
    # slot 3 wins, then slot 15 (bank 15, row 0) and slot 16 (bank 0, row 1) tie
    points = far_line(40, 0)
    points[3] = (0, 2, 0)
    points[15] = (0, 0, 10)
    points[16] = (-6, -8, 0)
    tree = build(points, 0)
    indices, dists = run(tree, [[0, 0, 0]], 2)
    assert indices == [[3, 15]]
    assert dists == [[4, 100]]
    indices, dists = run(tree, [[0, 0, 0]], 3)
    assert indices == [[3, 15, 16]]


def test_tie_across_rows_in_second_leaf():
    left = np.column_stack([-6000 - 20 * np.arange(32), np.arange(32) % 3, np.zeros(32)])
    right = np.column_stack([6500 + 20 * np.arange(32), np.full(32, 3000), np.zeros(32)])
    points = np.concatenate([left, right])
    points[47] = (6000, 10, 0)
    points[48] = (6000, -10, 0)
    tree = build(points, 1)
    assert [int(i) for i in tree.leaves[1]] == list(range(32, 64))
    indices, dists = run(tree, [[6000, 0, 0]], 2)
    assert indices == [[47, 48]]
    assert dists == [[100, 100]]


def test_leaf_smaller_than_k():
    points = [[0, 0, 0], [5, 0, 0], [0, -4, 0], [1, 1, 1], [-2, 0, 2]]
    tree = build(points, 0)
    indices, dists = run(tree, [[0, 0, 0]], 8)
    assert indices == [[0, 3, 4, 2, 1] + [NO_INDEX] * 3]
    assert dists == [[0, 3, 8, 16, 25] + [NO_DISTANCE] * 3]


def test_single_point_tile():
    tree = build([[7, -7, 7]], 0)
    indices, dists = run(tree, [[0, 0, 0]], 2)
    assert indices == [[0, NO_INDEX]]
    assert dists == [[147, NO_DISTANCE]]


@pytest.mark.parametrize("corner", [-32768, 32767])
def test_largest_distance(corner):
    opposite = -1 - corner
    tree = build([[corner] * 3], 0)
    indices, dists = run(tree, [[opposite] * 3], 1)
    assert indices == [[0]]
    assert dists == [[LARGEST]]
    assert LARGEST < NO_DISTANCE
    _, brute = run_brute([[corner] * 3], [[opposite] * 3], 1)
    assert brute == [[LARGEST]]


def test_large_distances_keep_their_order():
    corners = [[-32768, -32768, -32768], [-32768, -32768, 32767], [-32768, 32767, 32767]]
    tree = build(corners, 0)
    indices, dists = run(tree, [[32767, 32767, 32767]], 3)
    assert indices == [[2, 1, 0]]
    assert dists == [[65535**2, 2 * 65535**2, 3 * 65535**2]]
