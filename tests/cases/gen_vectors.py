#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py : operand and expected-result vectors for the testbench
# =============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import dfm_model as model

COMMAND = "python3 tests/cases/gen_vectors.py"

SEED_SPECIAL  = 7101
SEED_RANDOM   = 7102
SEED_WORKLOAD = 7103

RANDOM_COUNT   = 4000
WORKLOAD_COUNT = 2000

DIRECTIONS = range(5)
PRECISION  = model.PRECISION
FULL       = 10 ** PRECISION
EMIN       = model.EMIN
EMAX       = model.EMAX
ETINY      = model.ETINY
ETOP       = model.ETOP
LOWEST     = -model.BIAS

NON_CANONICAL = [declet for declet in range(1024)
                 if model.encode_declet(model.decode_declet(declet)) != declet]


# =============================================================================
# Operands
# =============================================================================

def finite(sign, exponent, coefficient):
    return model.make_finite(sign, exponent, coefficient)


def raw_finite(sign, exponent, leading, declets):
    """Finite operand with the given declets, canonical or not."""
    biased = exponent + model.BIAS
    exponent_high = biased >> 12
    if leading < 8:
        combination = exponent_high << 3 | leading
    else:
        combination = 0b11000 | exponent_high << 1 | (leading & 1)
    trailing = 0
    for position, declet in enumerate(declets):
        trailing |= declet << (10 * position)
    return sign << 127 | combination << 122 | (biased & 0xFFF) << 110 | trailing


def raw_nan(sign, signaling, declets, continuation=0):
    """NaN with the given trailing declets and low continuation bits."""
    trailing = 0
    for position, declet in enumerate(declets):
        trailing |= declet << (10 * position)
    return (sign << 127 | model.COMBINATION_NAN << 122 | int(signaling) << 121
            | (continuation & 0x7FF) << 110 | trailing)


def raw_inf(sign, filler):
    """Infinity whose ignored bits 121:0 hold filler."""
    return sign << 127 | model.COMBINATION_INFINITY << 122 | (filler & ((1 << 122) - 1))


def digits_of(count, rng, alphabet="0123456789"):
    """Coefficient of exactly count digits (leading digit nonzero)."""
    if count == 0:
        return 0
    text = rng.choice("123456789") + "".join(rng.choice(alphabet) for _ in range(count - 1))
    return int(text)


def fit_exponent(exponent):
    return min(max(exponent, LOWEST), ETOP)


def repeat(pattern, count=model.PRECISION):
    return int((pattern * count)[:count])


# =============================================================================
# Special values and rounding
# =============================================================================

def special_cases():
    rng = random.Random(SEED_SPECIAL)
    cases = []

    def every(a, b, directions=DIRECTIONS):
        for rm in directions:
            cases.append((a, b, rm))

    # zeros
    zero_exponents = [LOWEST, -3100, -1, 0, 2, 3100, ETOP]
    zeros = [finite(sign, exponent, 0) for sign in (0, 1) for exponent in zero_exponents]
    for a in zeros:
        for b in zeros[::3]:
            cases.append((a, b, rng.randrange(5)))
    for zero in zeros[::2]:
        for other in (finite(0, 0, 1), finite(1, -6000, FULL - 1), finite(0, 6000, 12345),
                      finite(1, LOWEST, 1), finite(0, ETOP, FULL - 1)):
            every(zero, other, (rng.randrange(5),))
            every(other, zero, (rng.randrange(5),))

    # infinities, with their ignored bits set
    infinities = [model.make_inf(0), model.make_inf(1),
                  raw_inf(0, rng.getrandbits(122)), raw_inf(1, (1 << 122) - 1)]
    operands = [finite(0, 0, 1), finite(1, -6100, 3), finite(0, ETOP, FULL - 1),
                finite(1, LOWEST, 1), finite(0, -17, repeat("9"))]
    for infinity in infinities:
        for other in operands + infinities:
            cases.append((infinity, other, rng.randrange(5)))
            cases.append((other, infinity, rng.randrange(5)))

    # zero times infinity
    for zero in zeros[::2]:
        for infinity in infinities:
            cases.append((zero, infinity, rng.randrange(5)))
            cases.append((infinity, zero, rng.randrange(5)))

    # NaNs: signs, payloads, order of selection
    payloads = [0, 1, 10 ** 33 - 1, 123456789012345678901234567890123, 5 * 10 ** 32]
    nans = []
    for sign in (0, 1):
        for signaling in (False, True):
            for payload in payloads:
                nans.append(model.make_nan(sign, payload, signaling))
    odd_nans = [raw_nan(0, False, [rng.choice(NON_CANONICAL) for _ in range(11)]),
                raw_nan(1, True, [rng.choice(NON_CANONICAL) for _ in range(11)]),
                raw_nan(0, True, [rng.randrange(1024) for _ in range(11)], 0x7FF),
                raw_nan(1, False, [0] * 11, 0x555)]
    nans += odd_nans
    others = operands + infinities[:2] + zeros[:2]
    for nan in nans:
        cases.append((nan, rng.choice(others), rng.randrange(5)))
        cases.append((rng.choice(others), nan, rng.randrange(5)))
    for _ in range(120):
        cases.append((rng.choice(nans), rng.choice(nans), rng.randrange(5)))

    # non-canonical declets in finite operands
    for _ in range(60):
        declets = [rng.choice(NON_CANONICAL) if rng.random() < 0.6 else rng.randrange(1024)
                   for _ in range(11)]
        a = raw_finite(rng.randrange(2), rng.randrange(-60, 10), rng.randrange(10), declets)
        b = rng.choice([finite(0, 0, 1), finite(1, -3, 7), finite(0, -33, digits_of(34, rng)),
                        raw_finite(0, -20, 9, [rng.choice(NON_CANONICAL) for _ in range(11)])])
        if rng.random() < 0.5:
            a, b = b, a
        cases.append((a, b, rng.randrange(5)))
    for declet in NON_CANONICAL:
        a = raw_finite(0, 0, 0, [declet] + [0] * 10)
        cases.append((a, finite(0, 0, 1), 0))

    # product length known only to one digit
    r1_pairs = [(10 ** 16 + 1, 10 ** 17 + 1), (10 ** 17 - 3, 10 ** 18 - 3)]
    for x, y in r1_pairs:
        for exponents in ((0, 0), (-20, 7), (-3080, -3080), (3000, 3000), (-6176, 0), (3100, 3000)):
            for signs in ((0, 0), (1, 0), (0, 1)):
                a = finite(signs[0], exponents[0], x)
                b = finite(signs[1], exponents[1], y)
                every(a, b)
                every(b, a, (rng.randrange(5),))
    for _ in range(60):
        dx = rng.randrange(2, 34)
        dy = rng.randrange(max(2, 35 - dx), 35)
        if rng.random() < 0.5:
            x = 10 ** (dx - 1) + rng.randrange(1, 10 ** max(1, dx // 3))
            y = 10 ** (dy - 1) + rng.randrange(1, 10 ** max(1, dy // 3))
        else:
            x = 10 ** dx - rng.randrange(1, 10 ** max(1, dx // 3))
            y = 10 ** dy - rng.randrange(1, 10 ** max(1, dy // 3))
        every(finite(rng.randrange(2), rng.randrange(-40, 10), x),
              finite(rng.randrange(2), rng.randrange(-40, 10), y))

    # full-length operands, 67- and 68-digit products, ties
    for _ in range(30):
        x = rng.randrange(10 ** 33, 3 * 10 ** 33)
        y = rng.randrange(10 ** 33, 3 * 10 ** 33)
        every(finite(rng.randrange(2), -33, x), finite(rng.randrange(2), -33, y))
        x = rng.randrange(4 * 10 ** 33, FULL)
        y = rng.randrange(4 * 10 ** 33, FULL)
        every(finite(rng.randrange(2), -33, x), finite(rng.randrange(2), -33, y))
    for _ in range(16):
        x = rng.randrange(10 ** 33, FULL) | 1
        every(finite(rng.randrange(2), -40, x), finite(rng.randrange(2), 5, 5 * 10 ** 33))
        x = rng.randrange(10 ** 33, 4 * 10 ** 33) | 1
        every(finite(rng.randrange(2), -40, x), finite(rng.randrange(2), 5, 25 * 10 ** 32))
        x = rng.randrange(10 ** 33, FULL)
        every(finite(rng.randrange(2), 0, x), finite(rng.randrange(2), 0, 5 * 10 ** 33 + 1))
        every(finite(rng.randrange(2), 0, x), finite(rng.randrange(2), 0, 5 * 10 ** 33 - 1))

    # extreme digit patterns for the recoding and the reduction frame
    patterns = [FULL - 1, repeat("5"), repeat("6"), repeat("4"), repeat("90"), repeat("09"),
                repeat("59"), repeat("95"), repeat("19"), repeat("61"), repeat("50"),
                10 ** 33, 10 ** 33 + 1, 1, 5, 9, repeat("9", 17), repeat("5", 20)]
    for value in (FULL - 1, repeat("5"), repeat("6")):
        for sign in (0, 1):
            every(finite(sign, 0, value), finite(0, 0, value))
    for x in patterns:
        for y in patterns:
            cases.append((finite(rng.randrange(2), rng.randrange(-40, 5), x),
                          finite(rng.randrange(2), rng.randrange(-40, 5), y), rng.randrange(5)))

    # preferred exponent of exact products
    for _ in range(30):
        x = digits_of(rng.randrange(1, 18), rng) * 10 ** rng.randrange(0, 17)
        y = digits_of(rng.randrange(1, 18), rng) * 10 ** rng.randrange(0, 17)
        x = min(x, FULL - 1)
        y = min(y, FULL - 1)
        cases.append((finite(rng.randrange(2), rng.randrange(-100, 100), x),
                      finite(rng.randrange(2), rng.randrange(-100, 100), y), rng.randrange(5)))
    every(finite(0, 0, 10 ** 33), finite(0, 0, 10 ** 33))

    # subnormal results and the underflow boundary
    for _ in range(24):
        x = digits_of(rng.randrange(1, 35), rng)
        y = digits_of(rng.randrange(1, 35), rng)
        digits = len(str(x * y))
        for adjusted in (EMIN, EMIN - 1, EMIN - 2, ETINY, ETINY - 1, ETINY - 2,
                         rng.randrange(ETINY, EMIN)):
            exponent_sum = adjusted - digits + 1
            ex = fit_exponent(exponent_sum // 2)
            ey = fit_exponent(exponent_sum - ex)
            if ex + ey != exponent_sum:
                continue
            cases.append((finite(rng.randrange(2), ex, x), finite(rng.randrange(2), ey, y),
                          rng.randrange(5)))
    for sign in (0, 1):
        tiny = finite(sign, LOWEST, 1)
        every(tiny, finite(0, -1, 5))
        every(tiny, finite(0, -1, 6))
        every(tiny, finite(0, -1, 4))
        every(tiny, finite(0, -3000, FULL - 1))
        every(finite(sign, EMIN - 33, FULL - 1), finite(0, -1, FULL - 1))
        every(finite(sign, EMIN - 33, FULL - 1), finite(0, 0, 1))
        every(finite(sign, -3100, 10 ** 33), finite(0, -3076, 1))

    # clamping and overflow
    for _ in range(24):
        x = digits_of(rng.randrange(1, 35), rng)
        y = digits_of(rng.randrange(1, 35 - len(str(x)) + 1) if len(str(x)) < 34 else 1, rng)
        digits = len(str(x * y))
        for adjusted in (EMAX, EMAX + 1, ETOP + digits - 1, ETOP + digits, rng.randrange(ETOP, EMAX)):
            exponent_sum = adjusted - digits + 1
            ex = fit_exponent(exponent_sum // 2)
            ey = fit_exponent(exponent_sum - ex)
            if ex + ey != exponent_sum:
                continue
            cases.append((finite(rng.randrange(2), ex, x), finite(rng.randrange(2), ey, y),
                          rng.randrange(5)))
    for sign in (0, 1):
        every(finite(sign, ETOP, FULL - 1), finite(0, 0, 1))
        every(finite(sign, ETOP, FULL - 1), finite(0, 0, 2))
        every(finite(sign, 3000, FULL - 1), finite(0, 3111, 1))
        every(finite(sign, 3000, FULL - 1), finite(1, 3078, FULL - 1))
        every(finite(sign, 3000, 1), finite(0, 3144, 1))
        every(finite(sign, 3000, 1), finite(0, 3145, 1))
        every(finite(sign, 3000, 10 ** 34 - 1), finite(0, 3078, 10 ** 34 - 1))
        every(finite(sign, 3055, repeat("9", 17)), finite(0, 3056, repeat("9", 17) + 1))

    # unused direction codes act as code 0
    for rm in (5, 6, 7):
        for x, y in r1_pairs:
            cases.append((finite(0, 0, x), finite(1, 0, y), rm))
        cases.append((finite(0, -40, (rng.randrange(10 ** 33, FULL) | 1)), finite(0, 5, 5 * 10 ** 33), rm))
        cases.append((finite(1, 3000, FULL - 1), finite(0, 3145, 9), rm))
        cases.append((finite(0, LOWEST, 1), finite(0, -1, 5), rm))

    # rounding up 34 nines carries out of the top digit
    def nines_on_top(x, y):
        text = str(x * y)
        return len(text) > PRECISION and text[:PRECISION] == "9" * PRECISION and text[-1] != "0"

    carry_pairs = []
    for x in range(11, 100):
        y = (10 ** (PRECISION + 1) - 1) // x
        if nines_on_top(x, y) and len(carry_pairs) < 4:
            carry_pairs.append((x, y))
    while len(carry_pairs) < 16:
        digits = rng.randrange(3, PRECISION + 1)
        x = digits_of(digits, rng)
        y = (10 ** (digits + PRECISION - 1) - 1) // x
        if y < FULL and nines_on_top(x, y):
            carry_pairs.append((x, y))
    for x, y in carry_pairs[:8]:
        every(finite(rng.randrange(2), rng.randrange(-40, 10), x),
              finite(rng.randrange(2), rng.randrange(-40, 10), y))
    for x, y in carry_pairs:
        dropped = len(str(x * y)) - PRECISION
        for kept_exponent in (ETOP, ETOP - 1, ETINY, ETINY - 1):
            exponent_sum = kept_exponent - dropped
            ex = fit_exponent(exponent_sum // 2)
            ey = fit_exponent(exponent_sum - ex)
            if ex + ey != exponent_sum:
                continue
            every(finite(rng.randrange(2), ex, x), finite(rng.randrange(2), ey, y),
                  (rng.randrange(5), rng.randrange(5)))

    # round-up carrying through nines into each kept digit
    # The product is a small factor times a 34-digit cofactor, so the kept
    # coefficient is chosen freely and the round digit is 6 to 9.
    for position in range(PRECISION):
        for digit in range(1 if position == PRECISION - 1 else 0, 9):
            factors = []
            while not factors:
                top = digits_of(PRECISION - 1 - position, rng) if position < PRECISION - 1 else 0
                kept = (top * 10 + digit) * 10 ** position + 10 ** position - 1
                product = kept * 10 + rng.randrange(6, 10)
                factors = [factor for factor in range(11, 1000) if product % factor == 0]
            x = rng.choice(factors)
            rm = rng.choice((model.RM_TIES_EVEN, model.RM_POSITIVE, model.RM_NEGATIVE,
                             model.RM_TIES_AWAY))
            sign = int(rm == model.RM_NEGATIVE)
            cases.append((finite(0, rng.randrange(-40, 10), x),
                          finite(sign, rng.randrange(-40, 10), product // x), rm))

    # long carry runs in the 3X adder
    # Digit 3 above a digit below 5, and 6 above one of 5 or more, sum to 9 in
    # X + 2X and propagate; 4 and 7 generate.
    triples = [repeat("3", 32) * 100 + 44, repeat("3", 16) * 10 ** 18 + 44,
               repeat("6", 32) * 100 + 77, repeat("6", 16) * 10 ** 18 + 77]
    for run in (7, 8, 9, 15, 16, 17, 24, 31, 32, 33):
        for low in sorted({0, 1, PRECISION - 1 - run}):
            if run + 1 + low > PRECISION:
                continue
            for propagate, generate in (("3", 4), ("6", 7)):
                triples.append((repeat(propagate, run) * 10 + generate) * 10 ** low)
                high = PRECISION - run - 1 - low
                if high > 0:
                    triples.append(digits_of(high, rng, "0125") * 10 ** (run + 1 + low)
                                   + (repeat(propagate, run) * 10 + generate) * 10 ** low)
    for x in triples:
        for y in (3, 7, repeat("37")):
            cases.append((finite(rng.randrange(2), rng.randrange(-40, 5), x),
                          finite(rng.randrange(2), rng.randrange(-40, 5), y), rng.randrange(5)))

    return cases


# =============================================================================
# Random and workload sets
# =============================================================================

def random_direction(rng):
    return rng.randrange(5) if rng.random() < 0.94 else rng.randrange(5, 8)


def random_special(rng):
    choice = rng.randrange(4)
    if choice == 0:
        return raw_inf(rng.randrange(2), rng.getrandbits(122) if rng.random() < 0.5 else 0)
    if choice == 1:
        return raw_nan(rng.randrange(2), rng.random() < 0.5,
                       [rng.randrange(1024) for _ in range(11)], rng.getrandbits(11))
    if choice == 2:
        return finite(rng.randrange(2), rng.randrange(LOWEST, ETOP + 1), 0)
    return model.make_nan(rng.randrange(2), rng.randrange(10 ** 33), rng.random() < 0.5)


def random_pair(rng):
    category = rng.random()
    if category < 0.30:
        x = digits_of(rng.randrange(1, 35), rng)
        y = digits_of(rng.randrange(1, 35), rng)
        ex = rng.randrange(-200, 200)
        ey = rng.randrange(-200, 200)
    elif category < 0.55:
        x = digits_of(34, rng)
        y = digits_of(34, rng)
        ex = rng.randrange(-80, 40)
        ey = rng.randrange(-80, 40)
    elif category < 0.65:
        alphabet = rng.choice(["09", "59", "56", "0569", "4566", "99990", "55550"])
        x = digits_of(rng.randrange(20, 35), rng, alphabet)
        y = digits_of(rng.randrange(20, 35), rng, alphabet)
        ex = rng.randrange(-60, 20)
        ey = rng.randrange(-60, 20)
    elif category < 0.75:
        x = digits_of(rng.randrange(1, 35), rng)
        y = digits_of(rng.randrange(1, 35), rng)
        target = rng.randrange(ETINY - 40, EMIN + 5)
        exponent_sum = target - len(str(x * y)) + 1
        ex = fit_exponent(exponent_sum // 2)
        ey = fit_exponent(exponent_sum - ex)
    elif category < 0.83:
        x = digits_of(rng.randrange(1, 35), rng)
        y = digits_of(rng.randrange(1, 35), rng)
        target = rng.randrange(ETOP - 10, EMAX + 4)
        exponent_sum = target - len(str(x * y)) + 1
        ex = fit_exponent(exponent_sum // 2)
        ey = fit_exponent(exponent_sum - ex)
    elif category < 0.95:
        return rng.getrandbits(128), rng.getrandbits(128)
    else:
        a = random_special(rng)
        b = rng.getrandbits(128) if rng.random() < 0.5 else random_special(rng)
        return (a, b) if rng.random() < 0.5 else (b, a)
    return finite(rng.randrange(2), fit_exponent(ex), x), finite(rng.randrange(2), fit_exponent(ey), y)


def random_cases():
    rng = random.Random(SEED_RANDOM)
    cases = []
    for _ in range(RANDOM_COUNT):
        a, b = random_pair(rng)
        cases.append((a, b, random_direction(rng)))
    return cases


def workload_cases():
    """Mostly money and rate arithmetic, with full-precision products mixed in."""
    rng = random.Random(SEED_WORKLOAD)
    cases = []
    for _ in range(WORKLOAD_COUNT):
        category = rng.random()
        if category < 0.50:
            a = finite(rng.randrange(2) if rng.random() < 0.1 else 0, -rng.randrange(0, 5),
                       digits_of(rng.randrange(1, 16), rng))
            b = finite(0, -rng.randrange(2, 10), digits_of(rng.randrange(1, 12), rng))
        elif category < 0.85:
            a = finite(rng.randrange(2), -33 + rng.randrange(-3, 4), digits_of(34, rng))
            b = finite(rng.randrange(2), -33 + rng.randrange(-3, 4), digits_of(34, rng))
        elif category < 0.97:
            a = finite(rng.randrange(2), rng.randrange(-40, 10), digits_of(rng.randrange(1, 35), rng))
            b = finite(rng.randrange(2), rng.randrange(-40, 10), digits_of(rng.randrange(1, 35), rng))
        else:
            a = random_special(rng)
            b = finite(0, -2, digits_of(rng.randrange(1, 10), rng))
        draw = rng.random()
        rm = model.RM_TIES_EVEN if draw < 0.8 else model.RM_TIES_AWAY if draw < 0.9 else rng.randrange(1, 4)
        cases.append((a, b, rm))
    return cases


# =============================================================================
# Output
# =============================================================================

def write_vectors(name, description, cases):
    path = os.path.join(HERE, name)
    lines = [
        "// " + "=" * 77,
        f"// {name} : {description}",
        "// " + "=" * 77,
        f"// Generated by `{COMMAND}` from model/dfm_model.py; do not edit.",
        "// marker _ op_a _ op_b _ op_rm _ op_tag _ res_value _ res_flags",
    ]
    for index, (a, b, rm) in enumerate(cases):
        value, flags = model.multiply(a, b, rm)
        tag = index & 0xFF
        lines.append(f"1_{a:032x}_{b:032x}_{rm:x}_{tag:02x}_{value:032x}_{flags:x}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{name}: {len(cases)} vectors")


def main():
    write_vectors("special.hex", "special values and rounding cases", special_cases())
    write_vectors("random.hex", "random operands, every category", random_cases())
    write_vectors("workload.hex", "sustained workload operands", workload_cases())


if __name__ == "__main__":
    main()
