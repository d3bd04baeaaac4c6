import pytest

from knnmodel.tree import check_depth

OK, BAD_DEPTH, BAD_LENGTH = 0, 1, 6


@pytest.mark.parametrize("n_points, depth, code", [
    # single point
    (1, 0, OK),
    (1, 1, BAD_DEPTH),
    (1, 6, BAD_DEPTH),
    (1, 8, BAD_DEPTH),
    # below 16 points only depth 0 leaves every leaf min(N, 8) points
    (15, 0, OK),
    (15, 1, BAD_DEPTH),
    (15, 6, BAD_DEPTH),
    (15, 8, BAD_DEPTH),
    (16, 0, OK),
    (16, 1, OK),
    (16, 6, BAD_DEPTH),
    (16, 8, BAD_DEPTH),
    # 2,000 points: 2,000, 1,000 and 500 a leaf are too large, 7.8 too small
    (2000, 0, BAD_DEPTH),
    (2000, 1, BAD_DEPTH),
    (2000, 2, BAD_DEPTH),
    (2000, 3, OK),
    (2000, 6, OK),
    (2000, 7, OK),
    (2000, 8, BAD_DEPTH),
    # full tile
    (16384, 0, BAD_DEPTH),
    (16384, 1, BAD_DEPTH),
    (16384, 5, BAD_DEPTH),
    (16384, 6, OK),
    (16384, 8, OK),
    (16384, 9, BAD_DEPTH),
    (16384, 10, BAD_DEPTH),
    # leaf size edges
    (320, 0, OK),
    (321, 0, BAD_DEPTH),
    (639, 1, OK),
    (640, 1, OK),
    (641, 1, BAD_DEPTH),
    (2047, 8, BAD_DEPTH),
    (2048, 8, OK),
    (20480, 6, BAD_LENGTH),
    (16384, -1, BAD_DEPTH),
    (16384, 255, BAD_DEPTH),
])
def test_depth_check(n_points, depth, code):
    ok, returned = check_depth(n_points, depth)
    assert (bool(ok), int(returned)) == (code == OK, code)


@pytest.mark.parametrize("n_points", [0, 16385, 65535])
def test_point_count_out_of_range(n_points):
    ok, code = check_depth(n_points, 0)
    assert not ok
    assert code == BAD_LENGTH


def test_depth_nine_refused_for_every_size():
    # 16,384 points at depth 9 average 32 a leaf, inside both leaf bounds, but
    # the node table has only 511 entries per copy.
    for n_points in (1, 16, 4096, 8192, 16384):
        ok, code = check_depth(n_points, 9)
        assert (bool(ok), int(code)) == (False, BAD_DEPTH), n_points


def test_every_accepted_pair_matches_the_bounds():
    for depth in range(0, 12):
        for n_points in list(range(1, 700)) + list(range(2000, 16385, 97)) + [16384]:
            leaves = 1 << depth
            expected = (depth <= 8
                        and -(-n_points // leaves) <= 320
                        and n_points // leaves >= min(n_points, 8))
            ok, code = check_depth(n_points, depth)
            assert bool(ok) == expected, (n_points, depth)
            assert int(code) == (OK if expected else BAD_DEPTH), (n_points, depth)
