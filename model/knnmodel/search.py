"""Leaf locator and bucket search without backtracking."""

from concurrent.futures import ThreadPoolExecutor

import numpy as np

NO_INDEX = 0x3FFF
NO_DIST = (1 << 34) - 1
MAX_K = 8


def check_k(k):
    if not 1 <= int(k) <= MAX_K:
        raise ValueError(f"k = {k} outside 1..{MAX_K}")
    return int(k)


def locate_leaf(tree, q):
    node = 0
    for _ in range(tree.depth):
        dim, split = tree.nodes[node]
        node = 2 * node + 1 if int(q[dim]) < split else 2 * node + 2
    return node - len(tree.nodes)


def locate_leaves(tree, queries):
    queries = np.asarray(queries, dtype=np.int64).reshape(-1, 3)
    node = np.zeros(len(queries), dtype=np.int64)
    if tree.depth:
        dims = np.array([dim for dim, _ in tree.nodes], dtype=np.int64)
        splits = np.array([split for _, split in tree.nodes], dtype=np.int64)
        rows = np.arange(len(queries))
        for _ in range(tree.depth):
            left = queries[rows, dims[node]] < splits[node]
            node = np.where(left, 2 * node + 1, 2 * node + 2)
    return node - len(tree.nodes)


def nearest(candidates, queries, k):
    """Positions and squared distances of the k nearest candidates, ties to the lower position.

    The distances are formed in float64, where every integer sum stays below 2**53 and so is
    exact, and then recomputed in integers for the chosen candidates.
    """
    take = min(k, len(candidates))
    p = candidates.astype(np.float64)
    q = queries.astype(np.float64)
    dist = (p * p).sum(axis=1)[None, :] - 2.0 * (q @ p.T)
    dist += (q * q).sum(axis=1)[:, None]
    if take == 1:
        order = dist.argmin(axis=1)[:, None]
    else:
        dist *= 1 << 14
        dist += np.arange(len(candidates), dtype=np.float64)
        order = np.argpartition(dist, take - 1, axis=1)[:, :take]
        order = np.take_along_axis(order, np.argsort(np.take_along_axis(dist, order, axis=1), axis=1), axis=1)
    diff = queries[:, None, :] - candidates[order]
    return order, (diff * diff).sum(axis=2)


def search(tree, queries, k, leaves=None):
    k = check_k(k)
    queries = np.asarray(queries, dtype=np.int64).reshape(-1, 3)
    if leaves is None:
        leaves = locate_leaves(tree, queries)
    indices = np.full((len(queries), k), NO_INDEX, dtype=np.int64)
    dists = np.full((len(queries), k), NO_DIST, dtype=np.int64)

    order = np.argsort(leaves, kind="stable")
    bounds = np.searchsorted(leaves[order], np.arange(len(tree.leaves) + 1))
    for leaf, members in enumerate(tree.leaves):
        mine = order[bounds[leaf]:bounds[leaf + 1]]
        if len(mine) == 0:
            continue
        take = min(k, len(members))
        position, dist = nearest(tree.points[members], queries[mine], k)
        indices[mine, :take] = members[position]
        dists[mine, :take] = dist
    return indices, dists


def brute_force(points, queries, k, chunk=512, threads=8):
    k = check_k(k)
    points = np.asarray(points, dtype=np.int64).reshape(-1, 3)
    queries = np.asarray(queries, dtype=np.int64).reshape(-1, 3)
    indices = np.full((len(queries), k), NO_INDEX, dtype=np.int64)
    dists = np.full((len(queries), k), NO_DIST, dtype=np.int64)
    if len(points) == 0 or len(queries) == 0:
        return indices, dists
    take = min(k, len(points))

    def run(start):
        part = slice(start, start + chunk)
        indices[part, :take], dists[part, :take] = nearest(points, queries[part], k)

    with ThreadPoolExecutor(max_workers=threads) as pool:
        list(pool.map(run, range(0, len(queries), chunk)))
    return indices, dists
