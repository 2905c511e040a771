#!/usr/bin/env python3
"""Row updater reference model"""

import argparse
import math
import sys
from dataclasses import dataclass, field

ELEMENTS = 128
BEAT_ELEMENTS = 4
DATA_BEATS = ELEMENTS // BEAT_ELEMENTS
TABLES = 16
CHANNELS = 4
SLOTS = 8
HIT_WINDOW = 8

MASK32 = 0xFFFFFFFF
SIGN32 = 0x80000000
EXP32 = 0x7F800000
FRAC32 = 0x007FFFFF
CANONICAL_NAN = 0x7FC00000
CANONICAL_NAN_BF16 = 0x7FC0
POS_INF = 0x7F800000
POS_ZERO = 0x00000000
ONE_AND_HALF = 0x3FC00000
ADAGRAD_C = 0x3C000000


# FP32 fields

def exponent_field(x):
    return (x >> 23) & 0xFF


def is_nan(x):
    return exponent_field(x) == 0xFF and (x & FRAC32) != 0


def is_inf(x):
    return (x & 0x7FFFFFFF) == POS_INF


def is_zero(x):
    return (x & 0x7FFFFFFF) == 0


def sign_of(x):
    return (x >> 31) & 1


def flush(x):
    """Read a subnormal input as a zero of the same sign."""
    x &= MASK32
    if exponent_field(x) == 0:
        return x & SIGN32
    return x


def significand(x):
    """Return (integer significand, power of two) of a normal FP32 value."""
    return (x & FRAC32) | 0x800000, exponent_field(x) - 150


def round_pack(sign, mantissa, power):
    """Round sign * mantissa * 2^power to FP32 with the specification's rules."""
    width = mantissa.bit_length()
    if width > 24:
        shift = width - 24
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        mantissa = kept
        power += shift
    else:
        mantissa <<= 24 - width
        power -= 24 - width

    # check the range after rounding with an unbounded exponent
    unbiased = power + 23
    if unbiased < -126:
        return sign << 31
    if unbiased > 127:
        return (sign << 31) | POS_INF
    return (sign << 31) | ((unbiased + 127) << 23) | (mantissa & FRAC32)


# FP32 operations

def mul(a, b):
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    sign = sign_of(a) ^ sign_of(b)
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return (sign << 31) | POS_INF
    if is_zero(a) or is_zero(b):
        return sign << 31
    mantissa_a, power_a = significand(a)
    mantissa_b, power_b = significand(b)
    return round_pack(sign, mantissa_a * mantissa_b, power_a + power_b)


def add(a, b):
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_inf(a) and is_inf(b):
        if sign_of(a) != sign_of(b):
            return CANONICAL_NAN
        return a
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    if is_zero(a) and is_zero(b):
        if sign_of(a) == sign_of(b):
            return a
        return POS_ZERO
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    # align both operands on the smaller exponent and add exactly
    mantissa_a, power_a = significand(a)
    mantissa_b, power_b = significand(b)
    power = min(power_a, power_b)
    value_a = mantissa_a << (power_a - power)
    value_b = mantissa_b << (power_b - power)
    if sign_of(a):
        value_a = -value_a
    if sign_of(b):
        value_b = -value_b
    total = value_a + value_b
    if total == 0:
        return POS_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), power)


def neg(x):
    if is_nan(x):
        return CANONICAL_NAN
    return x ^ SIGN32


def sub(a, b):
    return add(a, neg(b))


def ldexp(x, n):
    x = flush(x)
    if is_nan(x):
        return CANONICAL_NAN
    if is_inf(x) or is_zero(x):
        return x
    mantissa, power = significand(x)
    return round_pack(sign_of(x), mantissa, power + n)


def bf16(x):
    """Round an FP32 value to BF16, ties to even on bit 16."""
    x &= MASK32
    if is_nan(x):
        return CANONICAL_NAN_BF16
    if exponent_field(x) == 0 and (x & FRAC32) != 0:
        raise ValueError("bf16 of a subnormal FP32 value %08x" % x)
    upper = x >> 16
    lower = x & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and (upper & 1)):
        upper += 1
    return upper & 0xFFFF


def widen(b):
    return (b & 0xFFFF) << 16


# reciprocal square root

def seed_entry(parity, index):
    """Seed (p, j) as FP32 bits: 1/sqrt of the interval midpoint to nine significant bits."""
    numerator = 256 + 2 * index + 1
    scale = 1 << 26 if parity == 0 else 1 << 25

    # round sqrt(scale / numerator) to the nearest integer
    lower = math.isqrt(scale // numerator)
    if 4 * scale > (2 * lower + 1) ** 2 * numerator:
        lower += 1
    if not 256 <= lower <= 512:
        raise ValueError("seed out of range")
    return round_pack(0, lower, -9)


SEED_TABLE = [[seed_entry(p, j) for j in range(128)] for p in range(2)]


def fsum(*operands):
    """Fused sum of non-negative operands, with eight guard bits and one rounding."""
    operands = [flush(x) for x in operands]
    if any(is_nan(x) for x in operands):
        return CANONICAL_NAN
    if any(is_inf(x) for x in operands):
        return POS_INF
    present = [x for x in operands if not is_zero(x)]
    if not present:
        return POS_ZERO
    if any(sign_of(x) for x in present):
        raise ValueError("fsum of a negative operand")
    top = max(exponent_field(x) for x in present)
    total = 0
    for x in present:
        mantissa = (x & FRAC32) | 0x800000
        total += (mantissa << 8) >> (top - exponent_field(x))
    return round_pack(0, total, top - 158)


def scaled_rsqrt(u, gain):
    """gain times the reciprocal square root of u, by seed and one Newton-Raphson step."""
    u = flush(u)
    if is_nan(u) or (sign_of(u) and not is_zero(u)):
        return mul(gain, CANONICAL_NAN)
    if is_zero(u):
        return mul(gain, POS_INF)
    if is_inf(u):
        return mul(gain, POS_ZERO)

    unbiased = exponent_field(u) - 127
    fraction = u & FRAC32
    parity = unbiased & 1
    seed = SEED_TABLE[parity][fraction >> 16]
    if parity == 0:
        reduced = (127 << 23) | fraction
        half_exponent = unbiased
    else:
        reduced = (128 << 23) | fraction
        half_exponent = unbiased - 1

    seed_squared = mul(seed, seed)
    correction = sub(ONE_AND_HALF, mul(ldexp(reduced, -1), seed_squared))
    scaled_seed = mul(gain, ldexp(seed, -(half_exponent // 2)))
    return mul(scaled_seed, correction)


def rsqrt(u):
    """The reciprocal square root alone, which is the scale for a gain of 1."""
    return scaled_rsqrt(u, 0x3F800000)


# configuration

@dataclass
class Config:
    beta1: int = 0
    beta2: int = 0
    beta1_c: int = 0
    beta2_c: int = 0
    epsilon: int = 0
    step: int = 0
    bias: int = 0
    optimizer: int = 0
    rates: list = field(default_factory=lambda: [0] * TABLES)

    def adam(self, table):
        return (self.optimizer >> table) & 1

    def words(self):
        """Register image in the order of the register map."""
        return [self.beta1, self.beta2, self.beta1_c, self.beta2_c, self.epsilon,
                self.step, self.bias, self.optimizer & 0xFFFF] + list(self.rates)


REGISTER_OFFSETS = [0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024] + \
    [0x040 + 4 * t for t in range(TABLES)]


# rows

@dataclass
class RowInput:
    row_id: int
    table: int
    tag: int
    state: int
    gradients: list
    weights: list
    moments: list


@dataclass
class RowOutput:
    row_id: int
    table: int
    tag: int
    adam: int
    step: int
    state: int
    weights: list
    moments: list


def reduce_squares(gradients):
    squares = [mul(widen(g), widen(g)) for g in gradients]
    even = POS_ZERO
    odd = POS_ZERO
    for beat in range(DATA_BEATS - 1):
        quad = squares[4 * beat:4 * beat + 4]
        if beat % 2 == 0:
            even = fsum(even, *quad)
        else:
            odd = fsum(odd, *quad)
    return fsum(even, odd, *squares[-4:])


def row_scalar(config, table, square_sum, state):
    """Return (new row state, scale)."""
    if config.adam(table):
        factor = ldexp(config.beta2_c, -7)
        carried = mul(config.beta2, state)
        gain = mul(config.rates[table], config.bias)
    else:
        factor = ADAGRAD_C
        carried = state
        gain = config.rates[table]
    carried_epsilon = add(carried, config.epsilon)
    product = mul(square_sum, factor)
    new_state = add(product, carried)
    return new_state, scaled_rsqrt(add(product, carried_epsilon), gain)


def update_row(config, row):
    """Apply one optimizer step to a row whose weight, moment and state are current."""
    square_sum = reduce_squares(row.gradients)
    new_state, scale = row_scalar(config, row.table, square_sum, row.state)
    adam = config.adam(row.table)
    weights = []
    moments = []
    for g, w, m in zip(row.gradients, row.weights, row.moments):
        if adam:
            moment = bf16(add(mul(config.beta1, widen(m)), mul(config.beta1_c, widen(g))))
            operand = widen(moment)
        else:
            moment = m
            operand = widen(g)
        weights.append(sub(w, mul(scale, operand)))
        moments.append(moment)
    return RowOutput(row.row_id, row.table, row.tag, adam, config.step, new_state, weights, moments)


# beat formats

def pack_input_header(row, reserved=0):
    return (row.row_id & MASK32) | (row.state << 32) | ((row.tag & MASK32) << 64) | \
        ((row.table & 0xF) << 96) | (reserved << 100)


def pack_input_beat(row, beat):
    value = 0
    for e in range(BEAT_ELEMENTS):
        i = beat * BEAT_ELEMENTS + e
        element = row.gradients[i] | (row.weights[i] << 16) | (row.moments[i] << 48)
        value |= element << (64 * e)
    return value


def pack_output_header(out, hit=0, slot=0, config_set=0):
    return (out.row_id & MASK32) | (out.state << 32) | ((out.tag & MASK32) << 64) | \
        ((out.table & 0xF) << 96) | (out.adam << 100) | (hit << 101) | (slot << 102) | \
        (config_set << 105) | ((out.step & MASK32) << 128)


def pack_output_beat(out, beat):
    value = 0
    for e in range(BEAT_ELEMENTS):
        i = beat * BEAT_ELEMENTS + e
        value |= (out.weights[i] | (out.moments[i] << 32)) << (48 * e)
    return value


def row_beats_in(row, reserved=0):
    return [pack_input_header(row, reserved)] + [pack_input_beat(row, b) for b in range(DATA_BEATS)]


def row_beats_out(out):
    return [pack_output_header(out)] + [pack_output_beat(out, b) for b in range(DATA_BEATS)]


# staged rows and the in-flight table

class ChannelHistory:
    """Timing-independent part of one channel's in-flight table.

    Tracks header positions per table and row ID, so that a header within
    eight headers of the previous one of the same row must hit, and the
    latest written-back contents of every row.
    """

    def __init__(self):
        self.position = 0
        self.last_seen = {}
        self.latest = {}

    def classify(self, table, row_id):
        """Return (distance to the previous header of the row or None, hit rule).

        Hit rule 0: the header must miss, 1: it must hit, 2: either.
        """
        key = (table, row_id)
        if key not in self.last_seen:
            return None, 0
        distance = self.position - self.last_seen[key]
        return distance, 1 if distance <= HIT_WINDOW else 2

    def record(self, table, row_id, contents=None):
        key = (table, row_id)
        self.last_seen[key] = self.position
        self.position += 1
        if contents is not None:
            self.latest[key] = contents

    def invalidate(self):
        """Forget every staged entry, as a flush or a core reset does."""
        self.last_seen = {}


class Counters:
    """ROWS and HITS of one channel: rows is exact, hits has bounds."""

    def __init__(self):
        self.rows = 0
        self.hits_min = 0
        self.hits_max = 0

    def count(self, hit_rule):
        self.rows = (self.rows + 1) & MASK32
        if hit_rule == 1:
            self.hits_min += 1
        if hit_rule != 0:
            self.hits_max += 1


def seed_table_words():
    return [SEED_TABLE[p][j] for p in range(2) for j in range(128)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="row updater reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the testbench vectors")
    vectors.add_argument("--out", default="tests/cases")
    commands.add_parser("seeds", help="print the rsqrt seed table")
    single = commands.add_parser("rsqrt", help="rsqrt of FP32 words given in hex")
    single.add_argument("words", nargs="+")
    args = parser.parse_args(argv)

    if args.command == "vectors":
        import os
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import gen_cases
        return gen_cases.write_all(args.out)
    if args.command == "seeds":
        for index, word in enumerate(seed_table_words()):
            print("%3d %08x" % (index, word))
        return 0
    for word in args.words:
        print("%08x %08x" % (int(word, 16), rsqrt(int(word, 16))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
