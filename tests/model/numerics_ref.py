#!/usr/bin/env python3
# Siegenite-TC exact numerics reference

import argparse
import random
import struct
import sys
from fractions import Fraction

MAX_EXPONENT = 127
MIN_EXPONENT = -126
WINDOW_BITS = 36
ACC_BITS = 32
NAN_BITS = 0x7FC00000
POS_INF_BITS = 0x7F800000
NEG_INF_BITS = 0xFF800000

ZERO = ("finite", Fraction(0))
NAN = ("nan",)
POS_INF = ("+inf",)
NEG_INF = ("-inf",)


# Exact arithmetic

def pow2(exponent):
    return Fraction(2) ** exponent


def ilog2(value):
    value = abs(Fraction(value))
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if pow2(exponent) > value:
        exponent -= 1
    return exponent


def round_even(value):
    base = value.numerator // value.denominator
    remainder = value - base
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and base % 2 == 1):
        base += 1
    return base


def to_significant(value, bits, nearest):
    if value == 0:
        return Fraction(0)
    ulp = pow2(ilog2(value) - bits + 1)
    scaled = abs(value) / ulp
    count = round_even(scaled) if nearest else scaled.numerator // scaled.denominator
    return (1 if value > 0 else -1) * count * ulp


# Operand classes

def operand_class(bits):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return "zero"
    if exponent == 0xFF:
        return "inf" if fraction == 0 else "nan"
    return "normal"


def operand_value(bits):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    sign = -1 if bits >> 31 else 1
    return sign * (1 + Fraction(fraction, 1 << 23)) * pow2(exponent - 127)


def fp32(value):
    if isinstance(value, int):
        return value
    return struct.unpack("<I", struct.pack("<f", value))[0]


# Split

def split(bits):
    if operand_class(bits) != "normal":
        return Fraction(0), Fraction(0)
    value = operand_value(bits)
    hi = to_significant(value, 8, nearest=False)
    lo = to_significant(value - hi, 8, nearest=True)
    if lo != 0 and ilog2(lo) < MIN_EXPONENT:
        lo = Fraction(0)
    return hi, lo


def bf16_bits(value):
    if value == 0:
        return 0
    exponent = ilog2(value)
    significand = abs(value) / pow2(exponent - 7)
    assert significand.denominator == 1 and 128 <= significand < 256
    sign = 1 if value < 0 else 0
    return (sign << 15) | ((exponent + 127) << 7) | (int(significand) - 128)


# Step

def step(acc, a_row, b_col, first):
    if first:
        acc = ZERO
    classes = [(operand_class(a), operand_class(b)) for a, b in zip(a_row, b_col)]

    # special-value rules
    if acc[0] == "nan" or any("nan" in pair for pair in classes):
        return NAN
    if any(set(pair) == {"inf", "zero"} for pair in classes):
        return NAN
    signs = set()
    if acc[0] in ("+inf", "-inf"):
        signs.add(acc[0][0])
    for (a, b), (class_a, class_b) in zip(zip(a_row, b_col), classes):
        if "inf" in (class_a, class_b):
            signs.add("-" if (a ^ b) >> 31 else "+")
    if len(signs) == 2:
        return NAN
    if signs:
        return POS_INF if "+" in signs else NEG_INF

    # terms with their alignment exponents
    terms = []
    for a, b in zip(a_row, b_col):
        hi_a, lo_a = split(a)
        hi_b, lo_b = split(b)
        for x, y in ((hi_a, hi_b), (hi_a, lo_b), (lo_a, hi_b)):
            if x != 0 and y != 0:
                terms.append((x * y, ilog2(x) + ilog2(y)))
    if acc[1] != 0:
        terms.append((acc[1], ilog2(acc[1])))
    if not terms:
        return ZERO

    # truncate each magnitude to the window, then add exactly
    e_max = max(exponent for _, exponent in terms)
    unit = pow2(e_max - WINDOW_BITS)
    total = Fraction(0)
    for value, _ in terms:
        scaled = abs(value) / unit
        truncated = (scaled.numerator // scaled.denominator) * unit
        total += truncated if value > 0 else -truncated
    if total == 0:
        return ZERO

    # round to the accumulator
    rounded = to_significant(total, ACC_BITS, nearest=True)
    exponent = ilog2(rounded)
    if exponent > MAX_EXPONENT:
        return POS_INF if rounded > 0 else NEG_INF
    if exponent < MIN_EXPONENT:
        return ZERO
    return ("finite", rounded)


# Exit rounding

def exit_bits(acc):
    if acc[0] == "nan":
        return NAN_BITS
    if acc[0] == "+inf":
        return POS_INF_BITS
    if acc[0] == "-inf":
        return NEG_INF_BITS
    if acc[1] == 0:
        return 0
    rounded = to_significant(acc[1], 24, nearest=True)
    exponent = ilog2(rounded)
    sign = 1 if rounded < 0 else 0
    if exponent > MAX_EXPONENT:
        return NEG_INF_BITS if sign else POS_INF_BITS
    significand = abs(rounded) / pow2(exponent - 23)
    assert significand.denominator == 1
    return (sign << 31) | ((exponent + 127) << 23) | (int(significand) - (1 << 23))


def acc_text(acc):
    if acc[0] != "finite":
        return acc[0]
    if acc[1] == 0:
        return "zero"
    exponent = ilog2(acc[1])
    significand = abs(acc[1]) / pow2(exponent - 31)
    assert significand.denominator == 1 and (1 << 31) <= significand < (1 << 32)
    return "finite %s %d %08x" % ("-" if acc[1] < 0 else "+", exponent, int(significand))


def run_case(steps):
    acc = NAN
    states = []
    for index, (a_row, b_col) in enumerate(steps):
        acc = step(acc, a_row, b_col, index == 0)
        states.append(acc)
    return states, exit_bits(acc)


def write_case(out, name, steps):
    states, result = run_case(steps)
    out.write("case %s\n" % name)
    for (a_row, b_col), acc in zip(steps, states):
        out.write("step %s  %s\n" % (" ".join("%08x" % x for x in a_row),
                                     " ".join("%08x" % x for x in b_col)))
        out.write("acc %s\n" % acc_text(acc))
    out.write("expect %08x\n\n" % result)
    return result


# Directed cases

INF = 0x7F800000
NINF = 0xFF800000
QNAN = 0x7FC00000
SNAN = 0x7F800001
NEG_NAN = 0xFFC00123
NEG_ZERO = 0x80000000
SUBNORMAL = 0x00400000
NEG_SUBNORMAL = 0x80000001
FP32_MAX = 0x7F7FFFFF


def p2(exponent, significand=1):
    return fp32(float(significand * pow2(exponent)))


def pair(a_row, b_col):
    a_row = [fp32(x) for x in a_row] + [0] * (4 - len(a_row))
    b_col = [fp32(x) for x in b_col] + [0] * (4 - len(b_col))
    return (a_row, b_col)


def ones(a_row):
    return pair(a_row, [1.0] * len(a_row))


# Each entry holds a name, its steps and the FP32 result derived directly from the rules
DIRECTED = [
    ("dot_small_integers", [pair([1.0, 2.0, 3.0, 4.0], [1.0, 1.0, 1.0, 1.0])], 0x41200000),
    ("dot_mixed_signs", [pair([1.5, -2.0, 0.25, 8.0], [2.0, 3.0, -4.0, 0.25])], 0xC0000000),
    ("dot_with_lo_parts", [pair([fp32(0x3F800001)], [fp32(0x3F800001)])], 0x3F800002),

    # cancellation
    ("cancel_exact", [pair([1.5, -1.5], [2.0, 2.0])], 0x00000000),
    ("cancel_exact_lo_parts", [pair([0x3FA5A5A5, 0x3FA5A5A5], [0x40123457, 0xC0123457])], 0x00000000),
    ("cancel_remainder", [ones([0x3F800001, -1.0])], 0x34000000),
    ("cancel_remainder_negative", [ones([0xBF800001, 1.0])], 0xB4000000),
    ("cancel_remainder_across_steps", [ones([0x3F800001]), ones([-1.0])], 0x34000000),
    ("cancel_to_zero_across_steps", [ones([3.0, 0.5]), ones([-3.5])], 0x00000000),

    # window truncation
    ("window_edge_kept", [ones([1.0, -1.0, p2(-36)])], 0x2D800000),
    ("window_lost_positive", [ones([1.0, -1.0, p2(-37)])], 0x00000000),
    ("window_lost_negative", [ones([1.0, -1.0, p2(-37, -1)])], 0x00000000),
    ("window_distance_37_kept", [pair([1.0, -1.0, p2(-37, 1.5)], [1.0, 1.0, 1.5])], 0x2D800000),
    ("window_distance_38_lost", [pair([1.0, -1.0, 0x2CFF0000], [1.0, 1.0, 0x3FFF0000])], 0x00000000),
    ("window_acc_distance_36_kept", [ones([p2(-36, 1.75)]), ones([1.0, -1.0])], 0x2D800000),
    ("window_partial_positive", [pair([1.0, -1.0, 0x30FF0000], [1.0, 1.0, 0x3FFF0000])], 0x317E0000),
    ("window_partial_negative", [pair([1.0, -1.0, 0xB0FF0000], [1.0, 1.0, 0x3FFF0000])], 0xB17E0000),
    ("window_acc_lost", [ones([p2(-40)]), ones([1.0, -1.0])], 0x00000000),
    ("window_acc_partial_positive", [ones([1.0, p2(-31)]), ones([64.0, -64.0]), ones([-1.0])], 0x00000000),
    ("window_acc_partial_negative", [ones([-1.0, p2(-31, -1)]), ones([64.0, -64.0]), ones([1.0])], 0x00000000),

    # rounding ties at the accumulator
    ("acc_tie_down_even", [ones([1.0, p2(-32)]), ones([-1.0])], 0x00000000),
    ("acc_tie_up_odd", [ones([1.0, p2(-31), p2(-32)]), ones([-1.0])], 0x30800000),
    ("acc_tie_up_odd_negative", [ones([-1.0, p2(-31, -1), p2(-32, -1)]), ones([1.0])], 0xB0800000),
    ("acc_round_above_half", [ones([1.0, p2(-32), p2(-36)]), ones([-1.0])], 0x30000000),
    ("acc_round_below_half", [ones([1.0, p2(-33), p2(-36)]), ones([-1.0])], 0x00000000),

    # rounding ties at exit
    ("exit_tie_down_even", [ones([1.0, p2(-24)])], 0x3F800000),
    ("exit_tie_up_odd", [ones([1.0, p2(-23), p2(-24)])], 0x3F800002),
    ("exit_tie_down_even_negative", [ones([-1.0, p2(-24, -1)])], 0xBF800000),
    ("exit_tie_up_odd_negative", [ones([-1.0, p2(-23, -1), p2(-24, -1)])], 0xBF800002),
    ("exit_above_half", [ones([1.0, p2(-24), p2(-31)])], 0x3F800001),
    ("exit_tie_carry", [ones([2.0, p2(-24, -1)])], 0x40000000),

    # lo rounding
    ("lo_carry", [ones([0x3F80FFFF])], 0x3F810000),
    ("lo_carry_negative", [ones([0xBF80FFFF])], 0xBF810000),
    ("lo_tie_down_even", [ones([0x3F800181])], 0x3F800180),
    ("lo_tie_up_odd", [ones([0x3F800183])], 0x3F800184),
    ("lo_in_b_only", [pair([2.0], [0x3F80FFFF])], 0x40010000),
    ("fp32_max_times_one", [ones([FP32_MAX])], 0x7F800000),

    # flushing
    ("flush_subnormal_input", [pair([SUBNORMAL, 1.0], [p2(126), 1.0])], 0x3F800000),
    ("flush_subnormal_input_negative", [pair([p2(126), NEG_SUBNORMAL], [NEG_SUBNORMAL, p2(126)])], 0x00000000),
    ("flush_lo_below_min", [pair([0x03808000], [p2(100)])], 0x35800000),
    ("keep_lo_at_min", [pair([0x04808000], [p2(98)])], 0x35808000),
    ("keep_lo_carried_to_min", [pair([0x0400FFFF], [p2(119)])], 0x3F810000),
    ("flush_result_below_min", [pair([p2(-100)], [p2(-30)])], 0x00000000),
    ("flush_result_below_min_negative", [pair([p2(-100, -1)], [p2(-27)])], 0x00000000),
    ("keep_result_at_min", [pair([p2(-100)], [p2(-26)])], 0x00800000),
    ("flush_result_after_cancel", [pair([p2(-100, 1 + 2 ** -7), p2(-100, -1)], [p2(-20), p2(-20)])], 0x00000000),
    ("tiny_products_sum_into_range", [pair([p2(-64)] * 4, [p2(-63)] * 4)], 0x01000000),

    # NaN
    ("nan_in_a", [pair([QNAN, 1.0], [1.0, 1.0])], NAN_BITS),
    ("nan_in_b_zero_in_a", [pair([0.0, 1.0], [SNAN, 1.0])], NAN_BITS),
    ("nan_negative_payload", [pair([1.0, NEG_NAN], [1.0, 0.0])], NAN_BITS),
    ("nan_with_infinity", [pair([INF, 1.0], [1.0, QNAN])], NAN_BITS),

    # infinities
    ("inf_times_normal", [pair([INF, 1.0], [1.0, 2.0])], POS_INF_BITS),
    ("inf_times_negative", [pair([INF], [-3.0])], NEG_INF_BITS),
    ("inf_times_inf", [pair([NINF], [INF])], NEG_INF_BITS),
    ("inf_times_zero", [pair([INF, 1.0], [0.0, 1.0])], NAN_BITS),
    ("inf_times_negative_zero", [pair([2.0, NEG_ZERO], [1.0, NINF])], NAN_BITS),
    ("inf_times_subnormal", [pair([SUBNORMAL], [NINF])], NAN_BITS),
    ("inf_same_sign_products", [pair([INF, NINF, 5.0], [1.0, -1.0, 5.0])], POS_INF_BITS),
    ("inf_opposite_products", [pair([INF, INF], [1.0, -1.0])], NAN_BITS),
    ("inf_opposite_products_both_inf", [pair([INF, NINF], [INF, INF])], NAN_BITS),

    # overflow
    ("overflow_at_acc", [pair([p2(100)], [p2(30)])], POS_INF_BITS),
    ("overflow_at_acc_negative", [pair([p2(100, -1)], [p2(30)])], NEG_INF_BITS),
    ("overflow_sum_of_products", [pair([p2(127), p2(127)], [1.5, 1.5])], POS_INF_BITS),
    ("overflow_across_steps", [pair([p2(127)], [1.5]), pair([p2(127)], [1.5])], POS_INF_BITS),
    ("max_below_overflow", [ones([0x7F7F0000, 0x7B7F0000, 0x777F0000])], 0x7F7FFFFF),
    ("overflow_at_exit", [ones([0x7F7F0000, 0x7B7F0000, 0x777F0000, 0x737F0000])], POS_INF_BITS),
    ("overflow_at_exit_negative", [ones([0xFF7F0000, 0xFB7F0000, 0xF77F0000, 0xF37F0000])], NEG_INF_BITS),
    ("huge_products_cancel_into_range", [pair([p2(75), p2(75, -1), p2(60)], [p2(75), p2(75), p2(60)])], 0x7B800000),
    ("huge_products_cancel_to_zero", [pair([p2(127), p2(127, -1), 1.0], [p2(127), p2(127), 1.0])], 0x00000000),
    ("huge_product_minus_acc", [pair([p2(127)], [1.5]), pair([p2(64), 1.0], [p2(63, -1), 1.0])], 0x7E800000),

    # accumulator holding an infinity or NaN
    ("acc_pos_inf_then_finite", [pair([INF], [1.0]), ones([-1.0, 2.0])], POS_INF_BITS),
    ("acc_neg_inf_then_finite", [pair([INF], [-1.0]), ones([1.0, p2(100)])], NEG_INF_BITS),
    ("acc_pos_inf_then_neg_inf", [pair([INF], [1.0]), pair([INF], [-1.0])], NAN_BITS),
    ("acc_neg_inf_then_pos_inf", [pair([INF], [-1.0]), pair([1.0], [INF])], NAN_BITS),
    ("acc_pos_inf_then_pos_inf", [pair([INF], [1.0]), pair([NINF], [NINF])], POS_INF_BITS),
    ("acc_overflow_then_negative", [pair([p2(100)], [p2(30)]), pair([p2(100, -1)], [p2(20)])], POS_INF_BITS),
    ("acc_overflow_then_neg_inf", [pair([p2(100)], [p2(30)]), pair([NINF], [1.0])], NAN_BITS),
    ("acc_inf_then_inf_times_zero", [pair([INF], [1.0]), pair([INF], [0.0])], NAN_BITS),
    ("acc_nan_then_finite", [pair([QNAN], [1.0]), ones([1.0]), ones([2.0])], NAN_BITS),
    ("acc_nan_then_inf", [pair([1.0], [SNAN]), pair([INF], [1.0])], NAN_BITS),
    ("acc_finite_then_inf", [ones([1.0, 2.0]), pair([NINF], [1.0]), ones([3.0])], NEG_INF_BITS),

    # sign of zero
    ("negative_zero_operands", [pair([NEG_ZERO, NEG_ZERO], [5.0, NEG_ZERO])], 0x00000000),
    ("all_zero_steps", [ones([0.0]), pair([NEG_ZERO], [NEG_ZERO])], 0x00000000),
    ("negative_sum_to_zero", [ones([-2.0]), ones([2.0])], 0x00000000),
]

SPLITS = [
    (0x3F800000, 0x3F80, 0x0000),
    (0x3F80FFFF, 0x3F80, 0x3C00),
    (0xBF80FFFF, 0xBF80, 0xBC00),
    (0x3F800181, 0x3F80, 0x3840),
    (0x3F800183, 0x3F80, 0x3842),
    (0x3FA5A5A5, 0x3FA5, 0x3BA6),
    (0x03808000, 0x0380, 0x0000),
    (0x04808000, 0x0480, 0x0080),
    (0x0400FFFF, 0x0400, 0x0080),
    (FP32_MAX, 0x7F7F, 0x7B80),
    (SUBNORMAL, 0x0000, 0x0000),
    (NEG_ZERO, 0x0000, 0x0000),
    (INF, 0x0000, 0x0000),
    (NEG_NAN, 0x0000, 0x0000),
]


def split_line(bits):
    hi, lo = split(bits)
    return "split %08x %04x %04x\n" % (bits, bf16_bits(hi), bf16_bits(lo))


def write_directed(out):
    out.write("# Siegenite-TC directed numerics cases\n")
    out.write("# The expected values are generated by tests/model/numerics_ref.py. Regenerate them with\n")
    out.write("#   python3 tests/model/numerics_ref.py cases --output tests/cases/numerics.txt\n")
    out.write("#\n")
    out.write("# A case is its name, one step line per step (a0 to a3, then b0 to b3, FP32 hex),\n")
    out.write("# the accumulator after each step (class, sign, unbiased exponent, 32-bit\n")
    out.write("# significand in hex) and the FP32 result at exit. A split line gives an operand\n")
    out.write("# and the BF16 encodings of its hi and lo parts.\n\n")
    mismatches = 0
    for bits, hi, lo in SPLITS:
        line = split_line(bits)
        if line != "split %08x %04x %04x\n" % (bits, hi, lo):
            sys.stderr.write("derived value differs: %s" % line)
            mismatches += 1
        out.write(line)
    out.write("\n")
    for name, steps, expected in DIRECTED:
        result = write_case(out, name, steps)
        if result != expected:
            sys.stderr.write("derived value differs: %s gives %08x, expected %08x\n" % (name, result, expected))
            mismatches += 1
    return mismatches


# Random vectors

def random_operand(rng, centre):
    choice = rng.random()
    if choice < 0.04:
        return rng.choice([0, NEG_ZERO])
    if choice < 0.07:
        return rng.choice([rng.randrange(1, 1 << 23), (1 << 31) | rng.randrange(1, 1 << 23)])
    if choice < 0.085:
        return rng.choice([INF, NINF])
    if choice < 0.09:
        return (rng.randrange(2) << 31) | 0x7F800000 | rng.randrange(1, 1 << 23)
    sign = rng.randrange(2)
    exponent = min(254, max(1, centre + rng.choice([0, 0, 0, rng.randint(-3, 3), rng.randint(-40, 40)])))
    pattern = rng.random()
    if pattern < 0.2:
        fraction = rng.randrange(1 << 7) << 16
    elif pattern < 0.35:
        fraction = (rng.randrange(1 << 7) << 16) | rng.choice([0xFFFF, 0x8000, 0x0080, 0x0180, 0x0181, 0x0183, 0x7F80, 0xFF80, 0x00FF])
    elif pattern < 0.45:
        fraction = rng.choice([0x7FFFFF, 0x7F0000, 0x400000, 0x000001])
    else:
        fraction = rng.randrange(1 << 23)
    return (sign << 31) | (exponent << 23) | fraction


def negate(bits):
    return bits ^ 0x80000000


def random_step(rng, centre_a, centre_b):
    a_row = [random_operand(rng, centre_a) for _ in range(4)]
    b_col = [random_operand(rng, centre_b) for _ in range(4)]
    mode = rng.random()
    if mode < 0.25:
        # cancel one pair against another
        first, second = rng.sample(range(4), 2)
        a_row[second] = negate(a_row[first])
        b_col[second] = b_col[first]
    elif mode < 0.35:
        # cancel with a nearby value
        first, second = rng.sample(range(4), 2)
        a_row[second] = negate(a_row[first]) ^ rng.randrange(1 << rng.randint(1, 23))
        b_col[second] = b_col[first]
    return a_row, b_col


def random_case(rng):
    centre = rng.choice([127, 127, 127, 64, 190, 1, 250, 30, 220])
    offset = rng.randint(-10, 10)
    centre_a = min(254, max(1, centre + offset))
    centre_b = min(254, max(1, 254 - centre + rng.randint(-10, 10) if rng.random() < 0.5 else centre - offset))
    steps = [random_step(rng, centre_a, centre_b) for _ in range(rng.randint(1, 4))]
    if rng.random() < 0.2 and len(steps) > 1:
        # cancel the first step in a later one
        a_row, b_col = steps[0]
        steps[-1] = ([negate(x) for x in a_row], list(b_col))
    return steps


def write_random(out, count, seed):
    rng = random.Random(seed)
    out.write("# Siegenite-TC random numerics vectors, seed %d\n\n" % seed)
    for index in range(count):
        out.write(split_line(random_operand(rng, rng.randint(1, 254))))
    out.write("\n")
    for index in range(count):
        write_case(out, "random_%d" % index, random_case(rng))


def main():
    parser = argparse.ArgumentParser(description="Siegenite-TC numerics reference")
    parser.add_argument("command", choices=["cases", "random"])
    parser.add_argument("--output", help="output file (standard output if absent)")
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = open(args.output, "w") if args.output else sys.stdout
    status = 0
    if args.command == "cases":
        mismatches = write_directed(out)
        if mismatches:
            sys.stderr.write("%d derived values differ from the reference\n" % mismatches)
            status = 1
        else:
            sys.stderr.write("%d directed cases, %d split lines written\n" % (len(DIRECTED), len(SPLITS)))
    else:
        write_random(out, args.count, args.seed)
        sys.stderr.write("%d random cases, seed %d\n" % (args.count, args.seed))
    if args.output:
        out.close()
    return status


if __name__ == "__main__":
    sys.exit(main())
