import numpy as np
import pytest

from knnmodel.fixed import pose_to_fixed, transform_points

ONE = 1 << 16
IDENTITY = [[ONE, 0, 0], [0, ONE, 0], [0, 0, ONE]]
HALF = [[ONE // 2, 0, 0], [0, ONE // 2, 0], [0, 0, ONE // 2]]


def run(rotation, translation, points):
    q, sat = transform_points(rotation, translation, np.array(points, dtype=np.int16))
    return np.asarray(q, dtype=np.int64), np.asarray(sat).astype(bool)


def test_identity():
    points = [[0, 0, 0], [1, -1, 2], [32767, -32768, 12345], [-32768, 32767, -1]]
    q, sat = run(IDENTITY, [0, 0, 0], points)
    assert q.tolist() == points
    assert not sat.any()


def test_translation_whole_millimetres():
    q, sat = run(IDENTITY, [10 * ONE, -3 * ONE, 0], [[100, 200, 300]])
    assert q.tolist() == [[110, 197, 300]]
    assert not sat.any()


@pytest.mark.parametrize("offset, expected", [
    (0x8000, 1),           # +0.5
    (-0x8000, 0),          # -0.5
    (0x18000, 2),          # +1.5
    (-0x18000, -1),        # -1.5
    (0x7FFF, 0),           # just below +0.5
    (-0x8001, -1),         # just below -0.5
    (0x2_8000, 3),         # +2.5
    (-0x2_8000, -2),       # -2.5
])
def test_round_half_up_from_translation(offset, expected):
    q, sat = run(IDENTITY, [offset, offset, offset], [[0, 0, 0]])
    assert q.tolist() == [[expected] * 3]
    assert not sat.any()


def test_round_half_up_from_rotation():
    q, _ = run(HALF, [0, 0, 0], [[1, -1, 3], [-3, 5, -5], [0, 32767, -32768]])
    assert q.tolist() == [[1, 0, 2], [-1, 3, -2], [0, 16384, -16384]]


def test_ninety_degrees_about_z():
    rotation = [[0, -ONE, 0], [ONE, 0, 0], [0, 0, ONE]]
    q, sat = run(rotation, [0, 0, 0], [[100, 200, 300], [-32768, 5, 0], [5, -32767, 7]])
    assert q.tolist() == [[-200, 100, 300], [-5, -32768, 0], [32767, 5, 7]]
    assert not sat.any()


def test_ninety_degrees_saturates_negated_minimum():
    rotation = [[0, -ONE, 0], [ONE, 0, 0], [0, 0, ONE]]
    q, sat = run(rotation, [0, 0, 0], [[5, -32768, 0], [1, 2, 3]])
    assert q.tolist() == [[32767, 5, 0], [-2, 1, 3]]
    assert sat.tolist() == [True, False]


@pytest.mark.parametrize("translation, expected, flagged", [
    ([ONE, 0, 0], [32767, 0, 0], True),                   # 32768 exactly
    ([32767, 0, 0], [32767, 0, 0], False),                # 32767.49999
    ([32768, 0, 0], [32767, 0, 0], True),                 # 32767.5 rounds up out of range
])
def test_positive_saturation(translation, expected, flagged):
    q, sat = run(IDENTITY, translation, [[32767, 0, 0]])
    assert q.tolist() == [expected]
    assert sat.tolist() == [flagged]


@pytest.mark.parametrize("translation, expected, flagged", [
    ([0, -ONE, 0], [0, -32768, 0], True),                 # -32769 exactly
    ([0, -32768, 0], [0, -32768, 0], False),              # -32768.5 rounds up into range
    ([0, -32769, 0], [0, -32768, 0], True),               # just below -32768.5
])
def test_negative_saturation(translation, expected, flagged):
    q, sat = run(IDENTITY, translation, [[0, -32768, 0]])
    assert q.tolist() == [expected]
    assert sat.tolist() == [flagged]


def test_saturated_coordinate_does_not_disturb_others():
    q, sat = run(IDENTITY, [ONE, ONE, ONE], [[32767, -5, 100]])
    assert q.tolist() == [[32767, -4, 101]]
    assert sat.tolist() == [True]


def test_largest_positive_entries():
    top = 131071
    rotation = [[top] * 3] * 3
    q, sat = run(rotation, [2**31 - 1] * 3, [[32767, 32767, 32767], [-32768, -32768, -32768]])
    assert q.tolist() == [[32767] * 3, [-32768] * 3]
    assert sat.tolist() == [True, True]


def test_largest_negative_entries_wrap_in_32_bits():
    # Three products of exactly 2**32 sum to zero modulo 2**32, so a 32-bit
    # accumulator would return a small value here.
    bottom = -131072
    rotation = [[bottom] * 3] * 3
    q, sat = run(rotation, [0, 0, 0], [[-32768, -32768, -32768]])
    assert q.tolist() == [[32767] * 3]
    assert sat.tolist() == [True]


def test_large_entries_cancel_exactly():
    rotation = [[131071, -131072, 0], [-131072, 131071, 0], [0, 0, 131071]]
    translation = [-(2**31), 2**31 - 1 - 32768, 0]
    q, sat = run(rotation, translation, [[32767, 32767, 1]])
    # accumulators -2147516415, 2147418112 and 131071
    assert q.tolist() == [[-32768, 32767, 2]]
    assert sat.tolist() == [False]


def test_matches_exact_integer_formula():
    generator = np.random.default_rng(7)
    rotation = generator.integers(-131072, 131072, size=(3, 3))
    translation = generator.integers(-(2**31), 2**31, size=3)
    points = generator.integers(-32768, 32768, size=(500, 3))
    q, sat = run(rotation.tolist(), translation.tolist(), points)

    expected = []
    flags = []
    for point in points.tolist():
        row_values = []
        flag = False
        for i in range(3):
            acc = sum(int(rotation[i, j]) * point[j] for j in range(3)) + int(translation[i])
            value = (acc + (1 << 15)) >> 16
            if value > 32767 or value < -32768:
                flag = True
                value = max(-32768, min(32767, value))
            row_values.append(value)
        expected.append(row_values)
        flags.append(flag)
    assert q.tolist() == expected
    assert sat.tolist() == flags


@pytest.mark.parametrize("entry", [131072, -131073, 2**31 - 1])
def test_rotation_entry_out_of_range_refused(entry):
    rotation = [row[:] for row in IDENTITY]
    rotation[1][2] = entry
    with pytest.raises(ValueError):
        transform_points(rotation, [0, 0, 0], np.zeros((1, 3), dtype=np.int16))


@pytest.mark.parametrize("entry", [2**31, -(2**31) - 1])
def test_translation_out_of_range_refused(entry):
    with pytest.raises(ValueError):
        transform_points(IDENTITY, [0, entry, 0], np.zeros((1, 3), dtype=np.int16))


def test_pose_to_fixed_exact_values():
    rotation = [[0.0, -1.0, 0.0], [1.0, 0.0, 0.0], [0.0, 0.0, 1.0]]
    R, t = pose_to_fixed(rotation, [1.5, -0.25, 1000.0])
    assert np.asarray(R, dtype=np.int64).tolist() == [[0, -ONE, 0], [ONE, 0, 0], [0, 0, ONE]]
    assert np.asarray(t, dtype=np.int64).tolist() == [98304, -16384, 65536000]


def test_pose_to_fixed_rounds_to_nearest():
    angle = np.radians(30.0)
    rotation = [[np.cos(angle), -np.sin(angle), 0.0], [np.sin(angle), np.cos(angle), 0.0], [0.0, 0.0, 1.0]]
    R, t = pose_to_fixed(rotation, [0.1, 0.0, -0.1])
    assert np.asarray(R, dtype=np.int64).tolist() == [[56756, -32768, 0], [32768, 56756, 0], [0, 0, ONE]]
    assert np.asarray(t, dtype=np.int64).tolist() == [6554, 0, -6554]


def test_pose_to_fixed_refuses_out_of_range():
    with pytest.raises(ValueError):
        pose_to_fixed(np.eye(3) * 2.0, [0.0, 0.0, 0.0])
    with pytest.raises(ValueError):
        pose_to_fixed(np.eye(3), [40000.0, 0.0, 0.0])
