# ==============================================================================
# test_ops.py : integer operators
# ==============================================================================

from h2r.ops import asr, rnd, sat, sgn, wrap


def test_shift_and_round():
    assert asr(-5, 1) == -3
    assert asr(5, 1) == 2
    assert rnd(-5, 1) == -2
    assert rnd(5, 1) == 3
    assert rnd(7, 0) == 7


def test_limits():
    assert sat(40000, 16) == 32767
    assert sat(-40000, 16) == -32768
    assert wrap(32768, 16) == -32768
    assert wrap(-32769, 16) == 32767
    assert wrap(2048 + 4096 * 3, 12) == -2048
    assert sgn(0) == 1 and sgn(-1) == -1
