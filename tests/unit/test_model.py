"""Reference model against figures worked by hand from the specification"""

import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import row_updater_model as m  # noqa: E402

NAN = 0x7FC00000
INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000
HALF = 0x3F000000


# exact rational oracle, written apart from the model's integer rounding

def exact_value(bits):
    """Exact value of a finite, flushed FP32 word as a Fraction."""
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    sign = -1 if bits >> 31 else 1
    if exponent == 0:
        return Fraction(0)
    return sign * Fraction(0x800000 + fraction, 1 << 23) * Fraction(2) ** (exponent - 127)


def oracle_round(value):
    """Round a non-zero Fraction to FP32 with the specification's rules."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | INF
    return (sign << 31) | ((exponent + 127) << 23) | (whole - 0x800000)


def is_special(bits):
    return ((bits >> 23) & 0xFF) == 0xFF


def interesting_word(rng):
    pick = rng.random()
    sign = rng.getrandbits(1) << 31
    if pick < 0.1:
        return sign | (rng.randrange(1, 4) << 23) | rng.getrandbits(23)
    if pick < 0.2:
        return sign | (rng.randrange(250, 255) << 23) | rng.getrandbits(23)
    if pick < 0.25:
        return sign | rng.getrandbits(23)
    if pick < 0.3:
        return sign | (rng.randrange(100, 150) << 23) | rng.choice([0, 0x7FFFFF, 1, 0x400000])
    return sign | (rng.randrange(1, 255) << 23) | rng.getrandbits(23)


def test_mul_and_add_against_exact_oracle():
    rng = random.Random(7)
    checked = 0
    for _ in range(20000):
        a = interesting_word(rng)
        b = interesting_word(rng)
        if rng.random() < 0.3:
            b = (b & 0x807FFFFF) | (((a >> 23) & 0xFF) << 23)
        value_a = exact_value(a)
        value_b = exact_value(b)
        product = value_a * value_b
        if product != 0:
            assert m.mul(a, b) == oracle_round(product), (hex(a), hex(b))
            checked += 1
        total = value_a + value_b
        if total != 0:
            assert m.add(a, b) == oracle_round(total), (hex(a), hex(b))
            checked += 1
    assert checked > 30000


def test_mul_specials():
    assert m.mul(0x00000000, INF) == NAN
    assert m.mul(0x80000000, NEG_INF) == NAN
    assert m.mul(0x7F812345, ONE) == NAN
    assert m.mul(0x00400000, INF) == NAN
    assert m.mul(INF, 0xBF800000) == NEG_INF
    assert m.mul(0x00000001, ONE) == 0x00000000
    assert m.mul(0x80000001, ONE) == 0x80000000
    assert m.mul(0x80000000, 0x80000000) == 0x00000000
    assert m.mul(0x7F000000, 0x40000000) == INF
    assert m.mul(0xFF000000, 0x40000000) == NEG_INF
    # 2^-127 is not normal, so the result is a zero of the exact sign
    assert m.mul(0x00800000, HALF) == 0x00000000
    assert m.mul(0x80800000, HALF) == 0x80000000
    # (1 - 2^-24) x 2^-126 is exact in 24 bits but below the normal range
    assert m.mul(0x3F7FFFFF, 0x00800000) == 0x00000000


def test_add_specials():
    assert m.add(INF, NEG_INF) == NAN
    assert m.add(INF, INF) == INF
    assert m.add(INF, 0xC2000000) == INF
    assert m.add(0x00000000, 0x80000000) == 0x00000000
    assert m.add(0x80000000, 0x80000000) == 0x80000000
    assert m.add(0x40490FDB, 0xC0490FDB) == 0x00000000
    assert m.add(0xFFC00001, ONE) == NAN
    # a subnormal operand is a zero, so the other operand passes exactly
    assert m.add(0x00000001, 0x80000000) == 0x00000000
    assert m.add(0x807FFFFF, 0x3F800001) == 0x3F800001
    # the exact sum 2^-149 is not normal: zeros carry the exact sign
    assert m.add(0x00800001, 0x80800000) == 0x00000000
    assert m.add(0x80800001, 0x00800000) == 0x80000000
    # ties to even
    assert m.add(ONE, 0x33800000) == ONE
    assert m.add(0x3F800001, 0x33800000) == 0x3F800002
    # the largest value plus half an ulp is a tie that rounds to 2^128
    assert m.add(0x7F7FFFFF, 0x73000000) == INF
    assert m.add(0x7F7FFFFF, 0x72FFFFFF) == 0x7F7FFFFF
    assert m.sub(ONE, ONE) == 0x00000000
    assert m.sub(0x80000000, 0x00000000) == 0x80000000
    assert m.sub(ONE, NAN) == NAN


def test_ldexp():
    assert m.ldexp(0x03000000, -7) == 0x00000000
    assert m.ldexp(0x83000000, -7) == 0x80000000
    assert m.ldexp(0x04000000, -7) == 0x00800000
    assert m.ldexp(0x3A83126F, -7) == 0x3703126F
    assert m.ldexp(0x00400000, -1) == 0x00000000
    assert m.ldexp(INF, -7) == INF


def test_bf16():
    assert m.bf16(0x3F808000) == 0x3F80
    assert m.bf16(0x3F818000) == 0x3F82
    assert m.bf16(0x3F808001) == 0x3F81
    assert m.bf16(0x3F807FFF) == 0x3F80
    assert m.bf16(0xBF818000) == 0xBF82
    assert m.bf16(0x7F7F7FFF) == 0x7F7F
    assert m.bf16(0x7F7F8000) == 0x7F80
    assert m.bf16(0xFF7FFFFF) == 0xFF80
    assert m.bf16(0x7FC00000) == 0x7FC0
    assert m.bf16(0xFF812345) == 0x7FC0
    assert m.bf16(0x80000000) == 0x8000
    assert m.bf16(INF) == 0x7F80


def test_seed_table():
    # first and last entries: 1/sqrt(1 + 1/256) and 1/sqrt(2 + 255/128)
    assert m.SEED_TABLE[0][0] == 0x3F7F8000
    assert m.SEED_TABLE[1][127] == 0x3F000000
    # 417.503/512, 362.393/512, 361.334/512 and 295.219/512
    assert m.SEED_TABLE[0][64] == 0x3F510000
    assert m.SEED_TABLE[0][127] == 0x3F350000
    assert m.SEED_TABLE[1][0] == 0x3F348000
    assert m.SEED_TABLE[1][64] == 0x3F138000
    for word in m.seed_table_words():
        assert word & 0x7FFF == 0
        assert 0x3F000000 <= word <= 0x3F800000


def test_fsum():
    assert m.fsum(0, 0, 0x80000000) == 0
    assert m.fsum(ONE, 0x7F812345) == NAN
    assert m.fsum(INF, NAN) == NAN
    assert m.fsum(INF, ONE, 0) == INF
    assert m.fsum(0x7F7FFFFF, 0x7F7FFFFF) == INF
    assert m.fsum(0x00012345, ONE) == ONE
    # 2^24 + 1 is a tie that stays on the even 2^24, and 2^24 + 2 is exact
    assert m.fsum(0x4B800000, ONE) == 0x4B800000
    assert m.fsum(0x4B800000, ONE, ONE) == 0x4B800001
    # (1 + 2^-23) 2^-26 aligns to 32 units of the eight guard bits and drops the rest,
    # so four of them make an exact tie on 1 + 2^-24, which rounds to 1; the exact sum
    # 1 + 2^-24 + 2^-47 would round up
    assert m.fsum(ONE, 0x32800001, 0x32800001, 0x32800001, 0x32800001) == ONE
    assert m.fsum(ONE, 0x32800002, 0x32800001, 0x32800001, 0x32800001) == ONE
    assert m.fsum(ONE, 0x33000001, 0x32800001, 0x32800001, 0x32800001) == 0x3F800001


def test_rsqrt_specials():
    assert m.rsqrt(0x00000000) == INF
    assert m.rsqrt(0x80000000) == INF
    assert m.rsqrt(0x00012345) == INF
    assert m.rsqrt(0x80012345) == INF
    assert m.rsqrt(INF) == 0x00000000
    assert m.rsqrt(NEG_INF) == NAN
    assert m.rsqrt(0xBF800000) == NAN
    assert m.rsqrt(0x7F812345) == NAN


def test_rsqrt_worked_values():
    # u = 1: y = 511/512, z = 525311/524288, y z = 268433921/2^28 rounded
    assert m.rsqrt(ONE) == 0x3F7FFFA0
    # u = 4 has the same fraction and an even exponent, h = 2
    assert m.rsqrt(0x40800000) == 0x3EFFFFA0
    assert m.rsqrt(0x3E800000) == 0x3FFFFFA0
    # u = 2: y = 361/512, z = 262895/262144, y z = 94905095/2^27 rounds up
    assert m.rsqrt(0x40000000) == 0x3F350461
    assert m.rsqrt(0x3F000000) == 0x3FB50461


def test_scale_specials_and_gain():
    # scale is mul(k, NaN), mul(k, +inf) or mul(k, +0) for the special inputs
    assert m.scaled_rsqrt(0x00000000, 0) == NAN
    assert m.scaled_rsqrt(0x80000000, 0xBF800000) == NEG_INF
    assert m.scaled_rsqrt(INF, INF) == NAN
    assert m.scaled_rsqrt(INF, 0xC0000000) == 0x80000000
    assert m.scaled_rsqrt(0xBF800000, 0) == NAN
    # k y = 1533/512 is exact, and 1533/512 x 525311/524288 = 805301763/2^28 rounds down
    assert m.scaled_rsqrt(ONE, 0x40400000) == 0x403FFFB8
    assert m.scaled_rsqrt(0x40800000, 0x40400000) == 0x3FBFFFB8


def test_epsilon_joins_the_carried_state():
    # S c = 2^-24, P = 1, epsilon = 1.125 x 2^-24: v' = 1 by a tie, Pe = 1 + 2^-23 and
    # u = 1 + 2^-23 + 2^-24, a tie that rounds to 1 + 2^-22 (v' + epsilon would be 1 + 2^-23)
    config = m.Config(epsilon=0x33900000, optimizer=0, rates=[ONE] * 16)
    state, scale = m.row_scalar(config, 0, 0x37000000, ONE)
    assert state == ONE
    assert scale == m.scaled_rsqrt(0x3F800002, ONE)
    assert scale != m.scaled_rsqrt(0x3F800001, ONE)


def test_rsqrt_accuracy():
    import math
    rng = random.Random(3)
    worst = 0.0
    for _ in range(20000):
        u = (rng.randrange(1, 255) << 23) | rng.getrandbits(23)
        exact = 1 / math.sqrt(float(exact_value(u)))
        got = float(exact_value(m.rsqrt(u)))
        worst = max(worst, abs(got - exact) / exact)
    assert worst < 2.0 ** -15.5
    print("worst relative error 2^%.2f" % math.log2(worst))


def row_of(gradients, weights, moments, state, table=0):
    return m.RowInput(0x1234, table, 0xCAFE, state, gradients, weights, moments)


def test_adagrad_row_worked():
    # S = 128, v' = 1, u = 1, r = 0x3F7FFFA0, scale = r / 2, w' = 1 - scale
    config = m.Config(epsilon=0, optimizer=0, rates=[HALF] * 16)
    row = row_of([0x3F80] * 128, [ONE] * 128, [0x1234] * 128, 0)
    out = m.update_row(config, row)
    assert out.state == ONE
    assert out.adam == 0
    assert out.weights == [0x3F000030] * 128
    assert out.moments == [0x1234] * 128


def test_adam_row_worked():
    # c = 2^-8, v' = 0.5, u = 1, k = 0.25, n = bf16(0.5), w' = -(k r / 2)
    config = m.Config(beta1=HALF, beta2=HALF, beta1_c=HALF, beta2_c=HALF, epsilon=HALF,
                      bias=0x3E800000, optimizer=0x0004, rates=[ONE] * 16, step=77)
    row = row_of([0x3F80] * 128, [0] * 128, [0] * 128, 0, table=2)
    out = m.update_row(config, row)
    assert out.state == HALF
    assert out.adam == 1
    assert out.step == 77
    assert out.moments == [0x3F00] * 128
    assert out.weights == [0xBDFFFFA0] * 128


def test_adam_moment_tie():
    # beta1 m = 1 + 2^-8 exactly is a tie, which stays on the even BF16 value
    config = m.Config(beta1=0x3F808000, beta2=HALF, beta1_c=0, beta2_c=HALF, epsilon=ONE,
                      bias=ONE, optimizer=0xFFFF, rates=[ONE] * 16)
    moments = [0x3F80, 0x3F81] + [0] * 126
    out = m.update_row(config, row_of([0] * 128, [0] * 128, moments, 0))
    assert out.moments[0] == 0x3F80
    # (1 + 2^-7)(1 + 2^-8) = 1 + 2^-7 + 2^-8 + 2^-15 is above the tie
    assert out.moments[1] == 0x3F82


def test_reduction_uses_two_running_sums():
    # E = fsum(2^24, 1) = 2^24 (tie to even), O = fsum(1, 1) = 2, S = fsum(E, O) = 2^24 + 2,
    # where one sum over all four squares would give 2^24 + 4
    gradients = [0] * 128
    gradients[0] = 0x4580
    gradients[4] = 0x3F80
    gradients[8] = 0x3F80
    gradients[12] = 0x3F80
    assert m.reduce_squares(gradients) == 0x4B800001


def test_adagrad_keeps_moment_bits():
    config = m.Config(epsilon=ONE, optimizer=0, rates=[ONE] * 16)
    moments = [0x0001, 0x7F81, 0xFFC0, 0x8000] * 32
    out = m.update_row(config, row_of([0x3F80] * 128, [ONE] * 128, moments, ONE))
    assert out.moments == moments


def test_zero_rows():
    # zero gradients, zero state and zero epsilon: u = +0, r = inf, scale = inf, w' = NaN
    config = m.Config(epsilon=0, optimizer=0, rates=[ONE] * 16)
    out = m.update_row(config, row_of([0x8000] * 128, [ONE] * 128, [0] * 128, 0))
    assert out.state == 0
    assert out.weights == [NAN] * 128
    # a negative state gives u < 0 and a NaN scale
    out = m.update_row(config, row_of([0x3F80] * 128, [ONE] * 128, [0] * 128, 0xC4000000))
    assert out.weights == [NAN] * 128
    # infinite gradient: r = 0, scale = 0, and 0 x inf is NaN only where x is infinite
    gradients = [0x7F80] + [0x3F80] * 127
    out = m.update_row(config, row_of(gradients, [ONE] * 128, [0] * 128, ONE))
    assert out.state == INF
    assert out.weights[0] == NAN
    assert out.weights[1:] == [ONE] * 127


def test_formats():
    row = row_of(list(range(128)), [0x11111111 * (i % 15) for i in range(128)],
                 [0x8000 | i for i in range(128)], 0xDEADBEEF, table=9)
    beats = m.row_beats_in(row, reserved=0x5)
    assert beats[0] & 0xFFFFFFFF == 0x1234
    assert (beats[0] >> 32) & 0xFFFFFFFF == 0xDEADBEEF
    assert (beats[0] >> 64) & 0xFFFFFFFF == 0xCAFE
    assert (beats[0] >> 96) & 0xF == 9
    assert beats[0] >> 100 == 0x5
    element = (beats[2] >> 64) & (2 ** 64 - 1)
    assert element & 0xFFFF == 5
    assert (element >> 16) & 0xFFFFFFFF == 0x55555555
    assert element >> 48 == 0x8005
    out = m.RowOutput(7, 3, 9, 1, 0x01020304, 0x3F800000, [0xAAAAAAAA] * 128, [0xBBBB] * 128)
    header = m.pack_output_header(out, hit=1, slot=5, config_set=1)
    assert (header >> 100) & 1 == 1
    assert (header >> 101) & 1 == 1
    assert (header >> 102) & 7 == 5
    assert (header >> 105) & 1 == 1
    assert (header >> 128) & 0xFFFFFFFF == 0x01020304
    assert header >> 160 == 0
    assert m.pack_output_beat(out, 0) >> 176 == 0xBBBB


def test_hit_window():
    history = m.ChannelHistory()
    history.record(3, 100)
    for n in range(7):
        history.record(3, 200 + n)
    assert history.classify(3, 100) == (8, 1)
    assert history.classify(4, 100) == (None, 0)
    history.record(3, 300)
    assert history.classify(3, 100) == (9, 2)
    history.invalidate()
    assert history.classify(3, 100) == (None, 0)


def check_row_output(expected, got):
    """Compare two outputs element by element, as the testbench does."""
    assert got.state == expected.state, "state"
    for i, (w, n) in enumerate(zip(expected.weights, expected.moments)):
        assert got.weights[i] == w, "element %d weight %08x, expected %08x" % (i, got.weights[i], w)
        assert got.moments[i] == n, "element %d moment %04x, expected %04x" % (i, got.moments[i], n)


def test_wrong_input_is_caught():
    config = m.Config(epsilon=0, optimizer=0, rates=[HALF] * 16)
    row = row_of([0x3F80] * 128, [ONE] * 128, [0x1234] * 128, 0)
    good = m.update_row(config, row)
    wrong_row = row_of([0x3F80] * 127 + [0x3F81], [ONE] * 128, [0x1234] * 128, 0)
    wrong = m.update_row(config, wrong_row)
    check_row_output(good, m.update_row(config, row))
    with pytest.raises(AssertionError):
        check_row_output(good, wrong)


def test_generator_is_deterministic(tmp_path):
    import gen_cases
    first = gen_cases.case_powerup()
    second = gen_cases.case_powerup()
    first.write(str(tmp_path / "a"))
    second.write(str(tmp_path / "b"))
    for name in ("meta.hex", "script.hex", "config.hex", "rows.hex", "in.hex", "exp.hex"):
        assert (tmp_path / "a" / name).read_text() == (tmp_path / "b" / name).read_text()
