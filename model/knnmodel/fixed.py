"""Fixed-point rigid transform of the lane front."""

import numpy as np

ONE = 1 << 16
R_MIN = -(1 << 17)
R_MAX = (1 << 17) - 1
T_MIN = -(1 << 31)
T_MAX = (1 << 31) - 1
COORD_MIN = -32768
COORD_MAX = 32767


def transform_points(R, t, points):
    R = np.asarray(R, dtype=np.int64).reshape(3, 3)
    t = np.asarray(t, dtype=np.int64).reshape(3)
    points = np.asarray(points, dtype=np.int64).reshape(-1, 3)
    if R.min() < R_MIN or R.max() > R_MAX:
        raise ValueError("rotation entry outside 18 bits")
    if t.min() < T_MIN or t.max() > T_MAX:
        raise ValueError("translation outside 32 bits")
    if points.size and (points.min() < COORD_MIN or points.max() > COORD_MAX):
        raise ValueError("point coordinate outside 16 bits")

    # 37-bit products and sums are exact in int64
    acc = points @ R.T + t
    q = (acc + (1 << 15)) >> 16

    sat = ((q > COORD_MAX) | (q < COORD_MIN)).any(axis=1)
    q = np.clip(q, COORD_MIN, COORD_MAX)
    return q, sat


def round_half_up(values):
    return np.floor(np.asarray(values, dtype=np.float64) + 0.5).astype(np.int64)


def pose_to_fixed(rotation, translation_mm):
    R = round_half_up(np.asarray(rotation, dtype=np.float64).reshape(3, 3) * ONE)
    t = round_half_up(np.asarray(translation_mm, dtype=np.float64).reshape(3) * ONE)
    if R.min() < R_MIN or R.max() > R_MAX:
        raise ValueError("rotation entry does not fit 18 bits")
    if t.min() < T_MIN or t.max() > T_MAX:
        raise ValueError("translation does not fit 32 bits")
    return R, t

