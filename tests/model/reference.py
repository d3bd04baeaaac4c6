"""Plain restatements of the specification's tree and search rules, for the model tests."""

import numpy as np

LEAF_CAP = 320
NO_INDEX = 0x3FFF
NO_DISTANCE = (1 << 34) - 1


class NoLegalCut(Exception):
    pass


def min_leaf(n_total):
    return min(n_total, 8)


def granularity(n_total, depth):
    return 16 if n_total >= 32 << depth else 1


def order_on(points, members, dim):
    members = np.asarray(members, dtype=np.int64)
    return members[np.lexsort((members, points[members, dim]))]


def widest_dimension(points, members):
    coords = points[members]
    spread = coords.max(axis=0) - coords.min(axis=0)
    return int(np.argmax(spread))


def choose_split(points, members, n_total, depth, level, window):
    """Return (dim, value, cut, left, right) for one internal node."""
    points = np.asarray(points, dtype=np.int64)
    n = len(members)
    below = depth - level - 1
    dim = widest_dimension(points, members)
    ordered = order_on(points, members, dim)
    keys = points[ordered, dim]

    # With 16-point granularity a leaf holds at least 16 points. Leaving the bound
    # at min(N, 8) lets a 16-point subtree split 8 and 8, and a full tile at depth 8
    # can then need 1,025 rows.
    grain = granularity(n_total, depth)
    median = (n // 2) // grain * grain
    smallest = max(min_leaf(n_total), grain)
    low = max(n - (LEAF_CAP << below), smallest << below, 1)
    high = min(LEAF_CAP << below, n - (smallest << below), n - 1)
    median = min(max(median, low), high)

    best = None
    for step in range(-window, window + 1):
        cut = median + 16 * step
        if not low <= cut <= high:
            continue
        gap = int(keys[cut] - keys[cut - 1])
        rank = (-gap, abs(cut - median), cut)
        if best is None or rank < best:
            best = rank
    if best is None:
        raise NoLegalCut(f"n={n} median={median} range=[{low}, {high}]")

    cut = best[2]
    value = (int(keys[cut - 1]) + int(keys[cut]) + 1) >> 1
    return dim, value, cut, np.sort(ordered[:cut]), np.sort(ordered[cut:])


def reference_tree(points, depth, window=4):
    """Nodes [(dim, value)] in heap order and leaves [sorted index arrays] left to right."""
    points = np.asarray(points, dtype=np.int64)
    n_total = len(points)
    nodes = []
    level_sets = [np.arange(n_total)]
    for level in range(depth):
        next_sets = []
        for members in level_sets:
            dim, value, _, left, right = choose_split(points, members, n_total, depth, level, window)
            nodes.append((dim, value))
            next_sets += [left, right]
        level_sets = next_sets
    return nodes, level_sets


def walk(nodes, depth, query):
    """Leaf number reached from the root by the locator rule (left when q[d] < split)."""
    node = 0
    for _ in range(depth):
        dim, value = nodes[node]
        node = 2 * node + 1 if int(query[dim]) < int(value) else 2 * node + 2
    return node - ((1 << depth) - 1)


def squared_distances(points, query):
    diff = np.asarray(points, dtype=np.int64) - np.asarray(query, dtype=np.int64)
    return (diff * diff).sum(axis=1)


def nearest(points, candidates, query, k):
    """k nearest of the candidate indices by (distance, index), padded with no-neighbor slots."""
    candidates = np.asarray(candidates, dtype=np.int64)
    dist = squared_distances(np.asarray(points)[candidates], query)
    order = np.lexsort((candidates, dist))[:k]
    indices = [int(candidates[i]) for i in order]
    dists = [int(dist[i]) for i in order]
    indices += [NO_INDEX] * (k - len(indices))
    dists += [NO_DISTANCE] * (k - len(dists))
    return indices, dists


def subtree_leaves(node, depth):
    """Leaf numbers under heap node `node`."""
    first = last = node
    while first < (1 << depth) - 1:
        first, last = 2 * first + 1, 2 * last + 2
    base = (1 << depth) - 1
    return range(first - base, last - base + 1)
