import numpy as np
import pytest

import reference
from knnmodel.search import locate_leaf
from knnmodel.tree import build_tree

ROWS = 1024


def build(points, depth, window=4):
    return build_tree(np.asarray(points, dtype=np.int16), depth, window=window)


def leaf_lists(tree):
    return [[int(i) for i in leaf] for leaf in tree.leaves]


def node_list(tree):
    return [(int(dim), int(split)) for dim, split in tree.nodes]


def subtree_members(tree, node):
    leaves = tree.leaves
    return np.concatenate([np.asarray(leaves[j], dtype=np.int64)
                           for j in reference.subtree_leaves(node, tree.depth)])


def check_layout(tree, points, depth):
    points = np.asarray(points, dtype=np.int64)
    n_points = len(points)
    leaves = leaf_lists(tree)

    # shape
    assert tree.depth == depth
    assert tree.n_points == n_points
    assert len(tree.nodes) == (1 << depth) - 1
    assert len(leaves) == 1 << depth

    # partition and order
    assert sorted(i for leaf in leaves for i in leaf) == list(range(n_points))
    for leaf in leaves:
        assert all(a < b for a, b in zip(leaf, leaf[1:]))

    # leaf bounds
    sizes = [len(leaf) for leaf in leaves]
    assert min(sizes) >= min(n_points, 8)
    assert max(sizes) <= reference.LEAF_CAP
    # with 16-point granularity only one leaf may leave a row part empty
    if reference.granularity(n_points, depth) == 16:
        assert sum(1 for size in sizes if size % 16) <= 1, sizes

    # rows
    rows = [-(-size // 16) for size in sizes]
    assert [int(r) for r in tree.leaf_rows] == rows
    assert [int(b) for b in tree.leaf_base] == [sum(rows[:j]) for j in range(len(rows))]
    assert tree.rows_used == sum(rows) <= ROWS
    if reference.granularity(n_points, depth) == 16:
        assert tree.rows_used == -(-n_points // 16)


def check_node_table(tree):
    depth = tree.depth
    table = [int(entry) for entry in tree.node_table()]
    assert len(table) == (1 << (depth + 1)) - 1
    assert all(0 <= entry < 1 << 18 for entry in table)

    internal = (1 << depth) - 1
    for entry, (dim, split) in zip(table[:internal], node_list(tree)):
        assert dim in (0, 1, 2)
        assert -32768 <= split <= 32767
        assert entry == (dim << 16) | (split & 0xFFFF)
        decoded = entry & 0xFFFF
        assert (entry >> 16, decoded - 0x10000 if decoded & 0x8000 else decoded) == (dim, split)

    for j, entry in enumerate(table[internal:]):
        assert entry >> 15 == 0
        assert entry & 0x3FF == int(tree.leaf_base[j])
        assert (entry >> 10) & 0x1F == int(tree.leaf_rows[j])
        assert 1 <= int(tree.leaf_rows[j]) <= 20


def check_store(tree, points):
    points = np.asarray(points, dtype=np.int64)
    coords, valid = tree.store()
    coords = np.asarray(coords, dtype=np.int64)
    valid = np.asarray(valid).astype(bool)
    index = np.asarray(tree.index_table(), dtype=np.int64)
    assert coords.shape == (ROWS, 16, 3)
    assert valid.shape == (ROWS, 16)
    assert index.shape == (16384,)

    expected_valid = np.zeros((ROWS, 16), dtype=bool)
    for base, leaf in zip(tree.leaf_base, leaf_lists(tree)):
        for slot, tile_index in enumerate(leaf):
            row, bank = int(base) + slot // 16, slot % 16
            expected_valid[row, bank] = True
            assert ((coords[row, bank] & 0xFFFF) == (points[tile_index] & 0xFFFF)).all()
            assert index[row * 16 + bank] == tile_index
    assert (valid == expected_valid).all()


def check_splits(tree, points):
    """Each split against the points the tree put on either side of it."""
    points = np.asarray(points, dtype=np.int64)
    for node, (dim, split) in enumerate(node_list(tree)):
        left = subtree_members(tree, 2 * node + 1)
        right = subtree_members(tree, 2 * node + 2)
        members = np.concatenate([left, right])
        assert dim == reference.widest_dimension(points, members)

        ordered = reference.order_on(points, members, dim)
        assert sorted(ordered[:len(left)].tolist()) == sorted(left.tolist())

        high_left = points[left, dim].max()
        low_right = points[right, dim].min()
        assert split == (int(high_left) + int(low_right) + 1) >> 1


def check_locator(tree, points, sample=None):
    points = np.asarray(points, dtype=np.int64)
    depth = tree.depth
    nodes = node_list(tree)
    leaves = leaf_lists(tree)

    strict = []
    for node, (dim, _) in enumerate(nodes):
        left = subtree_members(tree, 2 * node + 1)
        right = subtree_members(tree, 2 * node + 2)
        strict.append(points[left, dim].max() < points[right, dim].min())

    owner = np.empty(len(points), dtype=np.int64)
    for j, leaf in enumerate(leaves):
        owner[leaf] = j
    chosen = range(len(points)) if sample is None else sample
    checked = 0
    for i in chosen:
        found = int(locate_leaf(tree, points[i]))
        assert found == reference.walk(nodes, depth, points[i])
        node = owner[i] + (1 << depth) - 1
        path_strict = True
        while node > 0:
            node = (node - 1) // 2
            path_strict &= bool(strict[node])
        if path_strict:
            assert found == owner[i], i
            checked += 1
    return checked


def check_all(tree, points, depth):
    check_layout(tree, points, depth)
    check_node_table(tree)
    check_store(tree, points)
    check_splits(tree, points)


def random_points(seed, n_points, low=-32768, high=32768):
    generator = np.random.default_rng(seed)
    return generator.integers(low, high, size=(n_points, 3))


def chain_tile():
    """A full tile on a line whose gaps pull every left-most cut 64 ranks down."""
    gaps = np.ones(16384, dtype=np.int64)
    gaps[0] = 0
    for rank in (8128, 4000, 1936, 896, 384, 128, 16):
        gaps[rank] = 1000
    x = -16000 + np.cumsum(gaps)
    index = np.arange(16384)
    return np.column_stack([x, index % 7, index % 5])


CASES = {
    "uniform_16384_d6": (lambda: random_points(1, 16384), 6),
    "uniform_16384_d8": (lambda: random_points(2, 16384), 8),
    "uniform_16383_d6": (lambda: random_points(3, 16383), 6),
    "uniform_3000_d5": (lambda: random_points(4, 3000, -500, 500), 5),
    "uniform_1500_d7": (lambda: random_points(5, 1500), 7),
    "uniform_1001_d4": (lambda: random_points(6, 1001), 4),
    "uniform_639_d1": (lambda: random_points(7, 639), 1),
    "uniform_1279_d2": (lambda: random_points(8, 1279), 2),
    "uniform_15_d0": (lambda: random_points(9, 15), 0),
    "uniform_16_d1": (lambda: random_points(10, 16), 1),
    "uniform_1_d0": (lambda: random_points(11, 1), 0),
    "all_equal_100_d2": (lambda: np.full((100, 3), -1234), 2),
    "all_equal_16384_d6": (lambda: np.full((16384, 3), 77), 6),
    "duplicates_8192_d6": (lambda: np.repeat(random_points(12, 2048, -2000, 2000), 4, axis=0), 6),
    "few_values_5000_d5": (lambda: random_points(13, 5000, -2, 3), 5),
    "plane_5000_d5": (lambda: np.column_stack([random_points(14, 5000)[:, :2], np.full(5000, 250)]), 5),
    "line_777_d3": (lambda: np.column_stack([np.zeros(777), np.arange(777) * 40 - 15000, np.zeros(777)]), 3),
    "chain_16384_d8": (lambda: chain_tile(), 8),
    "uniform_8192_d8": (lambda: random_points(15, 8192), 8),
    "uniform_4096_d7": (lambda: random_points(16, 4096), 7),
}


@pytest.fixture(scope="module", params=sorted(CASES))
def built(request):
    make, depth = CASES[request.param]
    points = np.asarray(make(), dtype=np.int64)
    return build(points, depth), points, depth


def test_layout(built):
    tree, points, depth = built
    check_layout(tree, points, depth)


def test_node_table(built):
    tree, _, _ = built
    check_node_table(tree)


def test_store_and_index_table(built):
    tree, points, _ = built
    check_store(tree, points)


def test_splits_follow_the_points(built):
    tree, points, _ = built
    check_splits(tree, points)


def test_locator_returns_stored_points_to_their_leaf(built):
    tree, points, _ = built
    sample = None
    if len(points) > 4000:
        sample = np.random.default_rng(0).choice(len(points), 4000, replace=False)
    check_locator(tree, points, sample)


def test_matches_reference_rule(built):
    tree, points, depth = built
    nodes, leaves = reference.reference_tree(points, depth, window=4)
    assert node_list(tree) == nodes
    assert leaf_lists(tree) == [leaf.tolist() for leaf in leaves]


@pytest.mark.parametrize("window", [0, 1, 8])
def test_window_parameter(window):
    points = random_points(20, 4000, -3000, 3000)
    tree = build(points, 4, window=window)
    nodes, leaves = reference.reference_tree(points, 4, window=window)
    assert node_list(tree) == nodes
    assert leaf_lists(tree) == [leaf.tolist() for leaf in leaves]


def test_all_equal_points_by_hand():
    # gaps are all zero, so every cut stays on its median and leaves follow tile index
    tree = build(np.full((100, 3), -1234), 2)
    assert node_list(tree) == [(0, -1234)] * 3
    assert leaf_lists(tree) == [list(range(0, 25)), list(range(25, 50)),
                                list(range(50, 75)), list(range(75, 100))]
    assert int(locate_leaf(tree, [-1234, -1234, -1234])) == 3
    assert int(locate_leaf(tree, [-1235, 0, 0])) == 0


def test_full_tile_off_median_root_fits_rows():
    # A 2,000 mm empty band sits exactly 64 ranks above the median in x, so the
    # root cut moves to rank 8,256 and both halves must still pack into whole rows.
    generator = np.random.default_rng(30)
    low_half = np.column_stack([generator.integers(-30000, -1000, 8256),
                                generator.integers(-5000, 5000, 8256),
                                generator.integers(-5000, 5000, 8256)])
    high_half = np.column_stack([generator.integers(1000, 30000, 8128),
                                 generator.integers(-5000, 5000, 8128),
                                 generator.integers(-5000, 5000, 8128)])
    points = np.concatenate([low_half, high_half])[generator.permutation(16384)]
    tree = build(points, 6)

    dim, split = node_list(tree)[0]
    left = subtree_members(tree, 1)
    assert dim == 0
    assert len(left) == 8256
    assert points[left, 0].max() < split <= points[subtree_members(tree, 2), 0].min()
    assert -1000 <= split <= 1000
    sizes = [len(leaf) for leaf in tree.leaves]
    assert all(size % 16 == 0 for size in sizes)
    assert tree.rows_used == 1024
    check_all(tree, points, 6)


def test_full_tile_less_one_off_median():
    # The root moves down to rank 8,128 and the odd 15 points stay in the last leaf
    generator = np.random.default_rng(31)
    low_half = generator.integers(-30000, -1000, size=(8128, 3))
    high_half = generator.integers(1000, 30000, size=(8255, 3))
    points = np.concatenate([low_half, high_half])
    tree = build(points, 6)
    assert len(subtree_members(tree, 1)) == 8128
    sizes = [len(leaf) for leaf in tree.leaves]
    assert sizes[-1] % 16 == 15
    assert tree.rows_used == 1024
    check_all(tree, points, 6)


@pytest.mark.parametrize("n_points, depth, sizes", [
    (639, 1, [319, 320]),
    (1279, 2, [319, 320, 320, 320]),
    (10239, 5, [319] + [320] * 31),
])
def test_median_clamped_into_allowed_range(n_points, depth, sizes):
    # With 16-point granularity the median rounds down below n - 320 * 2**r, so it
    # is clamped up to that bound, and the window offers no other legal cut.
    points = random_points(40 + depth, n_points)
    tree = build(points, depth)
    check_all(tree, points, depth)
    assert [len(leaf) for leaf in tree.leaves] == sizes


def test_granularity_subtree_of_sixteen():
    # 16 points sit far below the rest in x. The root of this 128-point tile at
    # depth 2 may not cut at rank 16, because that subtree could only split 8 and
    # 8. The cut range is [32, 96], every gap in it is 10, so the root stays at 64.
    x = np.concatenate([np.arange(16) - 20000, np.arange(112) * 10])
    points = np.column_stack([x, np.arange(128) % 7, np.arange(128) % 5])
    tree = build(points, 2)
    check_all(tree, points, 2)
    assert node_list(tree) == [(0, 475), (0, -9992), (0, 795)]
    assert [len(leaf) for leaf in tree.leaves] == [16, 48, 32, 32]


def test_row_budget_after_repeated_moves():
    # With a bound of 8 points a leaf, the left-most 128-point subtree would cut at
    # rank 16 and then split 8 and 8, one row more than the tile has. A 16-point
    # bound keeps it at 64, and the 16-point gap is taken one level lower.
    points = chain_tile()
    tree = build(points, 8)
    assert tree.rows_used == ROWS
    assert [len(leaf) for leaf in tree.leaves[:4]] == [16, 48, 32, 32]
    check_all(tree, points, 8)


# Hand-worked splits on one dimension, 64 points at depth 1: the cut range is
# [8, 56], the median 32, and the candidates 16, 32 and 48.

def line_points(values):
    values = np.asarray(values)
    return np.column_stack([values, np.zeros_like(values), np.zeros_like(values)])


def points_of(x, i):
    return [int(x[i]), 0, 0]


def test_largest_gap_wins():
    x = np.concatenate([np.arange(16), 100 + np.arange(32), 300 + np.arange(16)])
    # tile index i carries the x of rank 63 - i
    points = line_points(x[::-1])
    tree = build(points, 1)
    # gaps: rank 16 gives 85, rank 32 gives 1, rank 48 gives 169
    assert node_list(tree) == [(0, 216)]
    assert leaf_lists(tree) == [list(range(16, 64)), list(range(0, 16))]


def test_equal_gaps_go_to_the_smaller_cut():
    x = np.concatenate([np.arange(16), 115 + np.arange(32), 246 + np.arange(16)])
    tree = build(line_points(x), 1)
    # gaps of 100 at ranks 16 and 48, both 16 from the median
    assert node_list(tree) == [(0, 65)]
    assert leaf_lists(tree) == [list(range(16)), list(range(16, 64))]


def test_equal_gaps_go_to_the_median():
    x = np.concatenate([np.arange(32), 131 + np.arange(16), 246 + np.arange(16)])
    tree = build(line_points(x), 1)
    # gaps of 100 at ranks 32 and 48, the median is nearer
    assert node_list(tree) == [(0, 81)]
    assert leaf_lists(tree) == [list(range(32)), list(range(32, 64))]


def test_equal_keys_ordered_by_tile_index():
    x = np.full(64, 7)
    x[0], x[1] = 0, 20
    tree = build(line_points(x), 1)
    # every candidate gap is zero, so the cut stays at rank 32
    assert node_list(tree) == [(0, 7)]
    assert leaf_lists(tree) == [[0] + list(range(2, 33)), [1] + list(range(33, 64))]
    # a zero gap leaves left points on the split value, and the locator sends them right
    assert int(locate_leaf(tree, points_of(x, 5))) == 1
    assert int(locate_leaf(tree, points_of(x, 0))) == 0


SPREAD_X = [0, 100, 50, 25, 75, 10, 90, 60, 40, 30, 70, 20, 80, 5, 95, 55]
SPREAD_Y = [25, 40, 5, 50, 60, 80, 100, 90, 20, 0, 10, 70, 55, 75, 30, 95]
SPREAD_Z = [100, 40, 55, 90, 5, 75, 20, 50, 30, 0, 60, 95, 10, 80, 25, 70]


@pytest.mark.parametrize("scale, dim, left", [
    ((1, 1, 1), 0, [0, 2, 3, 5, 8, 9, 11, 13]),     # three equal spreads
    ((2, 1, 1), 1, [0, 1, 2, 3, 8, 9, 10, 14]),     # y and z equal and widest
    ((2, 2, 1), 2, [1, 4, 6, 7, 8, 9, 12, 14]),     # z widest
    ((1, 2, 1), 0, [0, 2, 3, 5, 8, 9, 11, 13]),     # x and z equal and widest
])
def test_widest_spread(scale, dim, left):
    points = np.column_stack([np.asarray(SPREAD_X) // scale[0],
                              np.asarray(SPREAD_Y) // scale[1],
                              np.asarray(SPREAD_Z) // scale[2]])
    tree = build(points, 1)
    # 16 points at depth 1 always split 8 and 8
    split = (50 // scale[dim] + 55 // scale[dim] + 1) >> 1
    assert node_list(tree) == [(dim, split)]
    assert leaf_lists(tree) == [left, sorted(set(range(16)) - set(left))]


def rack_bay(floor_side, below_levels, above_levels, above_start, above_step, seed):
    """Floor, three decks of 256 at z = 0, 1,500 and 3,000 mm and four uprights."""
    parts = {}
    fx, fy = np.meshgrid(np.linspace(-100, 2800, floor_side).round(), np.linspace(-100, 1100, floor_side).round())
    parts["floor"] = np.column_stack([fx.ravel(), fy.ravel(), np.full(fx.size, -150)])
    dx, dy = np.meshgrid(np.arange(16) * 180, np.arange(16) * 66)
    for name, z in (("deck1", 0), ("deck2", 1500), ("deck3", 3000)):
        parts[name] = np.column_stack([dx.ravel(), dy.ravel(), np.full(256, z)])
    corners = [(0, 0), (2700, 0), (0, 1000), (2700, 1000)]
    below = [(cx, cy, 100 + 80 * level) for level in range(below_levels) for cx, cy in corners]
    above = [(cx, cy, above_start + above_step * level) for level in range(above_levels) for cx, cy in corners]
    parts["uprights_below"] = np.array(below)
    parts["uprights_above"] = np.array(above)

    names = list(parts)
    points = np.concatenate([parts[name] for name in names]).astype(np.int64)
    labels = np.concatenate([[name] * len(parts[name]) for name in names])
    assert len(points) == 1024
    order = np.random.default_rng(seed).permutation(1024)
    return points[order], labels[order]


def test_rack_bay_cut_moves_to_deck_edge():
    # floor 144, deck 1 256 and 64 upright points lie below deck 2, which holds
    # ranks 464 to 719 in z. Gaps in the window are 80 (rank 448), 200 (rank 464,
    # 1,300 to 1,500 mm) and zero inside the deck.
    points, labels = rack_bay(12, 16, 12, 1560, 120, seed=60)
    tree = build(points, 2)
    check_all(tree, points, 2)

    assert node_list(tree)[0] == (2, 1400)
    left = set(subtree_members(tree, 1).tolist())
    below = {i for i, name in enumerate(labels) if name in ("floor", "deck1", "uprights_below")}
    assert left == below
    for deck in ("deck1", "deck2", "deck3"):
        members = np.flatnonzero(labels == deck)
        sides = {i in left for i in members.tolist()}
        assert len(sides) == 1, deck


def test_rack_bay_of_the_review_at_window_8():
    # Deck 2 holds ranks 384 to 639, out of reach of a 4-step window.
    points, labels = rack_bay(8, 16, 32, 1560, 75, seed=61)
    tree = build(points, 2, window=8)
    check_all(tree, points, 2)
    assert node_list(tree)[0] == (2, 1400)
    left = set(subtree_members(tree, 1).tolist())
    assert left == {i for i, name in enumerate(labels) if name in ("floor", "deck1", "uprights_below")}
    for z in (0, 1500, 3000):
        query = [1350, 500, z]
        assert int(locate_leaf(tree, query)) in ((0, 1) if z == 0 else (2, 3))


def test_rack_bay_of_the_review_at_window_4():
    # With no gap within 64 ranks of the median the rule keeps the median and
    # deck 2 is cut 128/128 by tile index.
    points, labels = rack_bay(8, 16, 32, 1560, 75, seed=61)
    tree = build(points, 2, window=4)
    assert node_list(tree)[0] == (2, 1500)
    deck2 = np.flatnonzero(labels == "deck2")
    left = set(subtree_members(tree, 1).tolist())
    assert sorted(i for i in deck2.tolist() if i in left) == sorted(deck2.tolist())[:128]
