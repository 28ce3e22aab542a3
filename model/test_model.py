# =============================================================================
# test_model.py -- unit checks of the model and the cases
# =============================================================================

import filecmp
import os
import random

import numpy

import dme_model as dme
import make_cases


# =============================================================================
# Rounding and limits
# =============================================================================

def test_rnd_halves_round_up():
    assert dme.rnd(1, 1) == 1
    assert dme.rnd(-1, 1) == 0
    assert dme.rnd(-3, 1) == -1
    assert dme.rnd(-2, 2) == 0
    assert dme.rnd(-6, 2) == -1
    assert dme.rnd(-5, 2) == -1
    assert dme.rnd(-1 << 19, 20) == 0
    assert dme.rnd(-3 << 19, 20) == -1


def test_sat():
    assert dme.sat(40000, 16) == 32767
    assert dme.sat(-40000, 16) == -32768
    assert dme.sat(-32768, 16) == -32768
    assert dme.sat(1 << 23, 24) == (1 << 23) - 1


# =============================================================================
# Farrow interpolator
# =============================================================================

def test_farrow_weights_at_zero():
    assert dme.farrow_weights(0) == (0, 16384, 0, 0)
    assert dme.derivative_weights(0) == (-5461, -8192, 16384, -2731)


def test_farrow_weights_at_half():
    assert dme.farrow_weights(512) == (-1024, 9216, 9216, -1024)
    assert dme.derivative_weights(512) == (683, -18432, 18432, -683)


def test_farrow_weights_fit_16_bits():
    for u in range(1024):
        for weight in dme.farrow_weights(u) + dme.derivative_weights(u):
            assert -32768 <= weight <= 32767
        assert abs(sum(dme.farrow_weights(u)) - 16384) <= 2
        assert abs(sum(dme.derivative_weights(u))) <= 2


def test_farrow_integer_delay_is_a_copy():
    samples = [(k, -k) for k in range(16)]
    weights = dme.farrow_weights(0)
    assert dme.farrow(samples, 8, 1, weights) == (7, -7)
    assert dme.farrow(samples, 8, 3, weights) == (5, -5)


def test_farrow_read_outside_snapshot_fails():
    samples = [(0, 0)] * 1024
    try:
        dme.farrow(samples, 4, 3, dme.farrow_weights(0))
    except IndexError:
        return
    raise AssertionError("read below sample 0 was accepted")


# =============================================================================
# Cubic terms
# =============================================================================

def test_mag_and_cube():
    assert dme.mag((32767, 0)) == 32766
    assert dme.mag((-32768, -32768)) == 65535
    assert dme.mag((-32768, 32767)) == 65534
    assert dme.cube((16384, 0)) == (4096, 0)
    assert dme.cube((-32768, -32768)) == (-32768, -32768)


def test_dcube_is_three_quarters_on_the_real_axis():
    # 2 |z|^2 dz + z^2 conj(dz) with z = 0.5 is 0.75 dz.
    assert dme.dcube((16384, 0), (1000, 0)) == (750, 0)
    assert dme.dcube((16384, 0), (0, 1000)) == (0, 250)


# =============================================================================
# Gain unit
# =============================================================================

def test_reciprocal():
    assert dme.reciprocal(1 << 31) == (1 << 23, 32)
    assert dme.reciprocal(3 << 30) == (5592405, 32)
    assert dme.reciprocal(1 << 30) == (1 << 23, 31)


def test_reciprocal_mantissa_carry():
    assert dme.reciprocal((1 << 32) - 1) == (1 << 23, 33)


def test_seed_table_ends():
    table = dme.seed_table()
    assert table[0] == 511
    assert table[128] == 341
    assert table[255] == 256


def test_block_exponent():
    assert dme.block_exponent([(32767, -32768)]) == 0
    assert dme.block_exponent([(32768, 0)]) == 1
    assert dme.block_exponent([(0, -32769)]) == 1
    assert dme.block_exponent([(-65536, 0)]) == 1
    assert dme.block_exponent([(65536, 0)]) == 2
    assert dme.narrow_correlation([(65535, -65536)], 1) == ((32767, -32768),)


def test_normalizer_floor_and_width():
    phi = [(0, 0)] * dme.TERMS
    pi = [(0, 0)] * dme.TERMS
    assert dme.normalizer(phi, pi, 6) == (1 << 31) - (1 << 25)
    assert dme.normalizer(phi, pi, 12) == (1 << 31) - (1 << 19)
    negative = [(-(1 << 30), 0)] * dme.TERMS
    assert dme.normalizer([(32767, 0)] * dme.TERMS, negative, 6) == 1 << 30
    # pi beyond the 24-bit range enters unsaturated
    large = [(1 << 40, -(1 << 41))] + [(0, 0)] * 11
    phi = [(2, 3)] + [(0, 0)] * 11
    assert dme.normalizer(phi, large, 6) == (1 << 31) - (1 << 25) + 2 * (1 << 25) - 3 * (1 << 26)


def test_a_priori_error():
    w = [(0, 0)] * dme.TERMS
    phi = [(1000, -2000)] + [(0, 0)] * 11
    assert dme.a_priori_error(w, phi, (123, -456)) == (123, -456)
    w = [(1 << 20, 0)] + [(0, 0)] * 11
    assert dme.a_priori_error(w, phi, (1000, -2000)) == (0, 0)
    assert dme.a_priori_error(w, phi, (32767, 32767)) == (31767, 32767)


# =============================================================================
# Delay unit and restart
# =============================================================================

def test_newton_step():
    curvature = 1 << 20
    assert dme.newton_step(0, curvature, 1) == 0
    assert dme.newton_step(curvature // 2048, curvature, 1) == 1
    assert dme.newton_step(-curvature // 2048, curvature, 1) == 0
    assert dme.newton_step(-3 * curvature // 2048, curvature, 1) == -1
    assert dme.newton_step(curvature, curvature, 1) == 64
    assert dme.newton_step(-curvature, curvature, 1) == -64
    assert dme.newton_step(1, (1 << 16) - 1, 1) is None
    assert dme.newton_step(1, 0, 0) is None


def test_register_limits():
    assert dme.Config(lambda_exp=3).m == 6
    assert dme.Config(lambda_exp=15).m == 12
    assert dme.Config(restart_exp=7).s == 6
    assert dme.Config(restart_exp=0x8).s == -8
    assert dme.Config(restart_exp=0xF).s == -1
    assert dme.Config(init_delay=0x1FFF).tau == 0xFFF


def test_restart():
    state = dme.restart(4, 1024)
    assert state.P[3][3] == (1 << 28, 0)
    assert state.P[3][4] == (0, 0)
    assert state.tau == 1024
    assert not any(state.hold)


# =============================================================================
# Update
# =============================================================================

def random_terms(generator, amplitude):
    def value():
        return (generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude))
    return dme.Terms(tuple(value() for _ in range(12)), tuple(value() for _ in range(6)), value())


def test_update_keeps_p_hermitian():
    generator = random.Random(7)
    state = dme.restart(4, 1024)
    for _ in range(40):
        state = dme.update(state, random_terms(generator, 12000), 6)
    for i in range(dme.TERMS):
        assert state.P[i][i][1] == 0
        for j in range(dme.TERMS):
            assert state.P[j][i] == (state.P[i][j][0], -state.P[i][j][1])


NO_LEAK = dme.Options(leak=False)


def test_hold_flag_follows_diagonal():
    state = dme.restart(6, 1024)
    terms = dme.Terms(tuple([(0, 0)] * 12), tuple([(0, 0)] * 6), (0, 0))
    state = dme.update(state, terms, 6, NO_LEAK)
    assert state.P[0][0][0] == (1 << 30) + (1 << 24) + (1 << 18)
    assert all(state.hold)
    held = dme.update(state, terms, 6, NO_LEAK)
    assert held.P == state.P


def test_hold_is_per_term():
    state = dme.restart(4, 1024)
    rows = [list(row) for row in state.P]
    rows[0][0] = ((1 << 30) + (1 << 20), 0)
    rows[0][1] = ((1 << 24) + 100, 3 << 20)
    rows[1][0] = ((1 << 24) + 100, -(3 << 20))
    rows[1][2] = (5 << 20, -(7 << 18))
    rows[2][1] = (5 << 20, 7 << 18)
    state = dme.replace(state, P=tuple(tuple(row) for row in rows))
    terms = dme.Terms(tuple([(0, 0)] * 12), tuple([(0, 0)] * 6), (0, 0))
    state = dme.update(state, terms, 6, NO_LEAK)
    assert state.hold == (True,) + (False,) * 11
    after = dme.update(state, terms, 6, NO_LEAK)

    def forget(x):
        return x + dme.rnd(x, 6) + dme.rnd(x, 12)

    assert after.P[0][0] == state.P[0][0]
    assert after.P[0][1] == state.P[0][1]
    assert after.P[1][0] == state.P[1][0]
    assert after.P[1][1] == (forget(state.P[1][1][0]), 0)
    assert after.P[1][2] == (forget(state.P[1][2][0]), forget(state.P[1][2][1]))
    assert after.P[2][1] == (after.P[1][2][0], -after.P[1][2][1])


def test_leak_takes_row_r():
    # P = 64 I, so u_0 = 2^14, sigma = Bp - 14 = 9 and V_00 = rnd(2^28, 1)
    state = dme.restart(6, 1024)
    terms = dme.Terms(tuple([(0, 0)] * 12), tuple([(0, 0)] * 6), (0, 0))
    after = dme.update(state, terms, 6, row=0)

    def forget(x):
        return x + dme.rnd(x, 6) + dme.rnd(x, 12)

    assert after.P[0][0] == (forget((1 << 30) - (1 << 27)), 0)
    for i in range(1, dme.TERMS):
        assert after.P[i][i] == (forget(1 << 30), 0)
        assert after.P[0][i] == (0, 0)
    assert after.hold == (False,) + (True,) * 11


def test_leak_shift():
    P = [[(0, 0)] * 12 for _ in range(12)]
    pi = [(0, 0)] * 12
    P[3][3] = ((7 << 19) << 8, 0)
    assert dme.leak_operands(P, 3, pi, 6)[1] == 8
    P[3][3] = (((7 << 19) - 1) << 8, 0)
    assert dme.leak_operands(P, 3, pi, 6)[1] == 10
    assert dme.leak_operands(P, 3, pi, 12)[1] == 16
    pi[3] = (5, -(1 << 40))
    assert dme.leak_operands(P, 3, pi, 6)[1] == 2 * 40 - 58
    assert dme.leak_operands(P, 3, pi, 6, NO_LEAK) == (None, 0)


def test_leak_keeps_p_positive_definite():
    generator = random.Random(11)
    state = dme.restart(4, 1024)
    terms = random_terms(generator, 12000)
    for index in range(600):
        if index % 50 == 0:
            terms = random_terms(generator, 12000)
        state = dme.update(state, terms, 6, row=index % 12)
    P = numpy.array([[complex(*entry) for entry in row] for row in state.P])
    assert numpy.linalg.eigvalsh(P).min() > 0
    assert max(state.P[i][i][0] for i in range(12)) < 1 << 30


# =============================================================================
# Cases
# =============================================================================

def committed_files(top):
    found = []
    for folder, _, names in os.walk(top):
        for name in names:
            found.append(os.path.relpath(os.path.join(folder, name), top))
    return sorted(found)


def test_cases_match_the_model(tmp_path):
    make_cases.write_cases(str(tmp_path))
    generated = committed_files(str(tmp_path))
    assert generated == committed_files(make_cases.CASES)
    for name in generated:
        fresh = os.path.join(str(tmp_path), name)
        kept = os.path.join(make_cases.CASES, name)
        assert filecmp.cmp(fresh, kept, shallow=False), f"{name} differs from the model"
