#!/usr/bin/env python3
# =============================================================================
# check_model.py : model against Python decimal, Decimal128 context
# =============================================================================

import argparse
import decimal
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dfm_model as model


# =============================================================================
# Reference
# =============================================================================

ROUNDING = {
    model.RM_TIES_EVEN: decimal.ROUND_HALF_EVEN,
    model.RM_ZERO:      decimal.ROUND_DOWN,
    model.RM_POSITIVE:  decimal.ROUND_CEILING,
    model.RM_NEGATIVE:  decimal.ROUND_FLOOR,
    model.RM_TIES_AWAY: decimal.ROUND_HALF_UP,
    5:                  decimal.ROUND_HALF_EVEN,
    6:                  decimal.ROUND_HALF_EVEN,
    7:                  decimal.ROUND_HALF_EVEN,
}

CONTEXTS = [decimal.Context(prec=model.PRECISION, rounding=ROUNDING[rm], Emax=model.EMAX,
                            Emin=model.EMIN, clamp=1, traps=[], flags=[])
            for rm in range(8)]

FLAG_SIGNALS = (
    (decimal.Inexact,          model.INEXACT),
    (decimal.Underflow,        model.UNDERFLOW),
    (decimal.Overflow,         model.OVERFLOW),
    (decimal.InvalidOperation, model.INVALID),
)


def to_decimal(bits):
    x = model.decode(bits)
    sign = "-" if x.sign else ""
    if x.kind == model.INFINITY:
        return decimal.Decimal(sign + "Infinity")
    if x.kind == model.QNAN:
        return decimal.Decimal(f"{sign}NaN{x.coefficient}")
    if x.kind == model.SNAN:
        return decimal.Decimal(f"{sign}sNaN{x.coefficient}")
    return decimal.Decimal(f"{sign}{x.coefficient}E{x.exponent - model.BIAS}")


def from_decimal(value):
    sign, digits, exponent = value.as_tuple()
    coefficient = int("".join(map(str, digits)) or "0")
    if exponent == "F":
        return model.make_inf(sign)
    if exponent in ("n", "N"):
        return model.make_nan(sign, coefficient, exponent == "N")
    return model.make_finite(sign, exponent, coefficient)


def reference(a, b, rm):
    context = CONTEXTS[rm]
    context.clear_flags()
    result = context.multiply(to_decimal(a), to_decimal(b))
    flags = 0
    for signal, mask in FLAG_SIGNALS:
        if context.flags[signal]:
            flags |= mask
    return from_decimal(result), flags


# =============================================================================
# Side information
# =============================================================================

def side_error(a, b, result):
    """Disagreement of product_info with the operands and the reference result."""
    info = model.product_info(a, b)
    x = model.decode(a)
    y = model.decode(b)
    r = model.decode(result[0])
    invalid = bool(result[1] & model.INVALID)

    if info.invalid != invalid:
        return "invalid"
    if info.kind == model.CLASS_NAN:
        if r.kind != model.QNAN or (r.sign, r.coefficient) != (info.sign, info.payload):
            return "nan"
    elif info.kind == model.CLASS_DEFAULT_NAN:
        if result[0] != model.DEFAULT_NAN:
            return "default nan"
    elif info.kind == model.CLASS_INFINITY:
        if r.kind != model.INFINITY or r.sign != info.sign:
            return "infinity"
    else:
        if info.exp_sum != x.exponent + y.exponent or info.sign != r.sign:
            return "exp_sum or sign"
        product = x.coefficient * y.coefficient
        if info.zero != (product == 0):
            return "zero"
        if product and len(str(product)) not in (68 - info.lz_sum, 67 - info.lz_sum):
            return "lz_sum"
    return None


# =============================================================================
# Outcome counts
# =============================================================================

OUTCOMES = ("inexact", "underflow", "overflow", "invalid", "nan", "infinity", "zero",
            "subnormal", "clamped", "non-canonical")

FLAG_NAMES = (
    ("inexact",   model.INEXACT),
    ("underflow", model.UNDERFLOW),
    ("overflow",  model.OVERFLOW),
    ("invalid",   model.INVALID),
)


def is_non_canonical(bits):
    x = model.decode(bits)
    if x.kind == model.INFINITY:
        canonical = model.make_inf(x.sign)
    elif x.kind == model.FINITE:
        canonical = model.encode(x.sign, x.exponent, x.coefficient)
    else:
        canonical = model.make_nan(x.sign, x.coefficient, x.kind == model.SNAN)
    return bits != canonical


def outcomes(a, b, result):
    """Names of the outcomes that one case reached."""
    bits, flags = result
    reached = [name for name, mask in FLAG_NAMES if flags & mask]

    r = model.decode(bits)
    if r.kind in (model.QNAN, model.SNAN):
        reached.append("nan")
    elif r.kind == model.INFINITY:
        reached.append("infinity")
    elif r.coefficient == 0:
        reached.append("zero")
    else:
        if r.exponent - model.BIAS + len(str(r.coefficient)) - 1 < model.EMIN:
            reached.append("subnormal")
        x = model.decode(a)
        y = model.decode(b)
        if x.exponent + y.exponent - 2 * model.BIAS > model.ETOP:
            reached.append("clamped")

    if is_non_canonical(a) or is_non_canonical(b):
        reached.append("non-canonical")
    return reached


# =============================================================================
# Encoding checks
# =============================================================================

# Hand-encoded from the field layout of IEEE 754-2008 section 3.5.2.
KNOWN_ENCODINGS = (
    (0x2208_0000_0000_0000_0000_0000_0000_0001, (0, model.FINITE, 6176, 1)),
    (0xA208_0000_0000_0000_0000_0000_0000_0000, (1, model.FINITE, 6176, 0)),
    (0x0000_0000_0000_0000_0000_0000_0000_0001, (0, model.FINITE, 0, 1)),
    (0x77FF_CFF3_FCFF_3FCF_F3FC_FF3F_CFF3_FCFF, (0, model.FINITE, 12287, 10 ** 34 - 1)),
    (0x2608_0000_0000_0000_0000_0000_0000_0000, (0, model.FINITE, 6176, 10 ** 33)),
    (0x7800_0000_0000_0000_0000_0000_0000_0000, (0, model.INFINITY, 0, 0)),
    (0x7C00_0000_0000_0000_0000_0000_0000_0000, (0, model.QNAN, 0, 0)),
    (0xFE00_0000_0000_0000_0000_0000_0000_0005, (1, model.SNAN, 0, 5)),
)

KNOWN_DECLETS = ((0, 0x000), (9, 0x009), (99, 0x05F), (100, 0x080), (999, 0x0FF))


def check_encoding():
    """Declet and field checks; returns (checks, list of errors)."""
    errors = []
    checks = 0

    for value in range(1000):
        checks += 1
        if model.DECLET_VALUE[model.VALUE_DECLET[value]] != value:
            errors.append(f"declet round trip {value}")

    # A non-canonical declet has bits 6, 5, 3, 2 and 1 set and bits 9:8 not 00.
    # It decodes as the same declet with bits 9:8 cleared, which is canonical.
    non_canonical = 0
    for declet in range(1024):
        checks += 1
        value = model.DECLET_VALUE[declet]
        if not 0 <= value <= 999:
            errors.append(f"declet {declet:#05x} decodes to {value}")
        elif model.VALUE_DECLET[value] != declet:
            non_canonical += 1
            pattern = declet & 0b0001101110 == 0b0001101110 and declet >> 8 != 0
            if not pattern or model.VALUE_DECLET[value] != declet & 0xFF:
                errors.append(f"non-canonical declet {declet:#05x} decodes to {value}")
    checks += 1
    if non_canonical != 24:
        errors.append(f"{non_canonical} non-canonical declets, 24 expected")

    for value, declet in KNOWN_DECLETS:
        checks += 1
        if model.VALUE_DECLET[value] != declet:
            errors.append(f"declet of {value} is {model.VALUE_DECLET[value]:#05x}")

    for bits, fields in KNOWN_ENCODINGS:
        checks += 1
        if tuple(model.decode(bits)) != fields:
            errors.append(f"decode {bits:#034x} gives {tuple(model.decode(bits))}")
        if fields[1] == model.FINITE and model.encode(fields[0], fields[2], fields[3]) != bits:
            errors.append(f"encode {fields} differs from {bits:#034x}")

    rng = random.Random(7)
    for _ in range(20000):
        checks += 1
        sign = rng.getrandbits(1)
        exponent = rng.randint(0, model.MAX_BIASED)
        coefficient = rng.randint(0, model.MAX_COEFFICIENT)
        bits = model.encode(sign, exponent, coefficient)
        if tuple(model.decode(bits)) != (sign, model.FINITE, exponent, coefficient):
            errors.append(f"field round trip {sign} {exponent} {coefficient}")
        payload = coefficient % 10 ** model.PAYLOAD_DIGITS
        nan = model.decode(model.make_nan(sign, payload, bool(exponent & 1)))
        if (nan.sign, nan.coefficient) != (sign, payload):
            errors.append(f"nan round trip {sign} {payload}")

    return checks, errors


# =============================================================================
# Operand generators
# =============================================================================

def random_coefficient(rng, digits):
    if digits == 0:
        return 0
    return rng.randint(10 ** (digits - 1), 10 ** digits - 1)


def split_exponent(rng, exponent_sum):
    """Two unbiased operand exponents with the given sum, clipped to the format."""
    exponent_sum = min(max(exponent_sum, 2 * model.ETINY), 2 * model.ETOP)
    low = max(model.ETINY, exponent_sum - model.ETOP)
    high = min(model.ETOP, exponent_sum - model.ETINY)
    first = rng.randint(low, high)
    return first, exponent_sum - first


def exponent_sum_for(rng, region, digits):
    """Exponent sum that puts a product of the given length in a region."""
    if region == "normal":
        adjusted = rng.randint(model.EMIN, model.EMAX)
    elif region == "overflow":
        adjusted = rng.randint(model.EMAX - 2, model.EMAX + 1)
    elif region == "underflow":
        adjusted = rng.randint(model.EMIN - 3, model.EMIN + 1)
    elif region == "subnormal":
        adjusted = rng.randint(model.ETINY - 3, model.EMIN - 1)
    else:
        return rng.randint(model.ETOP - 2, model.ETOP + 35)
    return adjusted - max(digits, 1) + 1


def finite_pair(rng, x_coefficient, y_coefficient, exponent_sum):
    x_exponent, y_exponent = split_exponent(rng, exponent_sum)
    a = model.make_finite(rng.getrandbits(1), x_exponent, x_coefficient)
    b = model.make_finite(rng.getrandbits(1), y_exponent, y_coefficient)
    return a, b


NON_CANONICAL = [d for d in range(1024) if model.encode_declet(model.decode_declet(d)) != d]


def special_operand(rng):
    sign = rng.getrandbits(1) << 127
    choice = rng.randrange(6)
    if choice == 0:
        return sign | model.COMBINATION_INFINITY << 122 | rng.getrandbits(122)
    if choice == 1:
        return sign | model.COMBINATION_NAN << 122 | rng.getrandbits(121)
    if choice == 2:
        return sign | model.COMBINATION_NAN << 122 | 1 << model.SIGNALING_BIT | rng.getrandbits(121)
    if choice == 3:
        exponent = rng.randint(model.ETINY, model.ETOP)
        return sign | model.make_finite(0, exponent, 0)

    # finite, every declet drawn from the non-canonical ones half of the time
    bits = sign | rng.randint(0, 0b11101) << 122 | rng.getrandbits(12) << 110
    for position in range(model.DECLETS):
        if rng.getrandbits(1):
            declet = rng.choice(NON_CANONICAL)
        else:
            declet = rng.getrandbits(10)
        bits |= declet << (10 * position)
    return bits


# =============================================================================
# Case sets
# =============================================================================

REGIONS = ("normal", "overflow", "underflow", "subnormal", "clamp")


def random_bit_cases(rng, count):
    for _ in range(count):
        yield rng.getrandbits(128), rng.getrandbits(128), rng.randrange(8)


def special_cases(rng, count):
    for _ in range(count):
        if rng.getrandbits(1):
            a, b = special_operand(rng), special_operand(rng)
        elif rng.getrandbits(1):
            a, b = special_operand(rng), rng.getrandbits(128)
        else:
            a, b = rng.getrandbits(128), special_operand(rng)
        yield a, b, rng.randrange(8)


def length_cases(rng, repeats):
    """Every pair of coefficient lengths 0..34 in every exponent region."""
    for x_digits in range(model.PRECISION + 1):
        for y_digits in range(model.PRECISION + 1):
            for repeat in range(repeats):
                x = random_coefficient(rng, x_digits)
                y = random_coefficient(rng, y_digits)
                region = REGIONS[repeat % len(REGIONS)]
                exponent_sum = exponent_sum_for(rng, region, len(str(x * y)))
                a, b = finite_pair(rng, x, y, exponent_sum)
                yield a, b, rng.randrange(8)


def region_cases(rng, count):
    for index in range(count):
        x = random_coefficient(rng, rng.randint(1, model.PRECISION))
        y = random_coefficient(rng, rng.randint(1, model.PRECISION))
        region = REGIONS[1 + index % (len(REGIONS) - 1)]
        exponent_sum = exponent_sum_for(rng, region, len(str(x * y)))
        a, b = finite_pair(rng, x, y, exponent_sum)
        yield a, b, rng.randrange(8)


def zero_cases(rng, count):
    for _ in range(count):
        x = random_coefficient(rng, rng.randint(0, model.PRECISION))
        exponent_sum = rng.randint(2 * model.ETINY, 2 * model.ETOP)
        a, b = finite_pair(rng, x, 0, exponent_sum)
        if rng.getrandbits(1):
            a, b = b, a
        if rng.randrange(4) == 0:
            b = special_operand(rng)
        yield a, b, rng.randrange(8)


def tie_cases(rng, count):
    """Products at a tie (discarded digits 5000...) or next to one, normal and subnormal."""
    for index in range(count):
        if index % 2 == 0:
            y = rng.randrange(2 * 10 ** 33 + 1, 10 ** 34, 2)
            shift = rng.randint(0, 33)
            x = 5 * 10 ** shift + rng.choice((0, 0, 0, 1, -1))
            exponent_sum = rng.randint(model.EMIN, model.ETOP - 40)
        else:
            y = rng.randrange(1, 10 ** rng.randint(1, 34), 2)
            shift = rng.randint(0, 33)
            x = 5 * 10 ** shift
            exponent_sum = model.ETINY - shift - 1 + rng.choice((0, 0, 0, 1, -1))
        if rng.getrandbits(1):
            x, y = y, x
        a, b = finite_pair(rng, x, y, exponent_sum)
        yield a, b, rng.randrange(8)


SQUARE_ROOT_TEN = math.isqrt(10 ** 67)

DIRECTED_PAIRS = (
    # product length misjudged by one digit
    (10 ** 16 + 1, 10 ** 17 + 1),
    (10 ** 17 - 3, 10 ** 18 - 3),

    # full-length operands, 67- and 68-digit products
    (10 ** 34 - 1, 10 ** 34 - 1),
    (10 ** 33, 10 ** 33),
    (10 ** 33 + 1, 10 ** 33 + 1),
    (10 ** 33 + 1, 10 ** 33 - 1),
    (SQUARE_ROOT_TEN, SQUARE_ROOT_TEN),
    (SQUARE_ROOT_TEN + 1, SQUARE_ROOT_TEN + 1),
    (SQUARE_ROOT_TEN, SQUARE_ROOT_TEN + 1),
    (5 * 10 ** 33, 2 * 10 ** 33),
    (5 * 10 ** 33 + 1, 2 * 10 ** 33 + 1),
    (3333333333333333333333333333333333, 3),
    (1666666666666666666666666666666667, 3),

    # short operands
    (10 ** 34 - 1, 1),
    (10 ** 34 - 1, 10),
    (10 ** 34 - 1, 5),
    (5, 1),
    (1, 1),
    (9, 9),
)


def directed_cases(rng):
    """Listed pairs, both orders, every sign and direction, at several exponents."""
    for x, y in DIRECTED_PAIRS:
        digits = len(str(x * y))
        exponent_sums = (
            0,
            rng.randint(-3000, 3000),
            model.EMAX - digits + 1,
            model.EMAX - digits,
            model.EMIN - digits,
            model.EMIN - digits + 1,
            model.ETINY - 1,
            model.ETOP + 1,
        )
        for exponent_sum in exponent_sums:
            x_exponent, y_exponent = split_exponent(rng, exponent_sum)
            for first, second in ((x, y), (y, x)):
                for signs in range(4):
                    a = model.make_finite(signs >> 1, x_exponent, first)
                    b = model.make_finite(signs & 1, y_exponent, second)
                    for rm in range(8):
                        yield a, b, rm


CASE_SETS = (
    ("random bits",  lambda rng: random_bit_cases(rng, 60000)),
    ("specials",     lambda rng: special_cases(rng, 30000)),
    ("lengths",      lambda rng: length_cases(rng, 40)),
    ("edges",        lambda rng: region_cases(rng, 60000)),
    ("zeros",        lambda rng: zero_cases(rng, 10000)),
    ("ties",         lambda rng: tie_cases(rng, 20000)),
    ("directed",     directed_cases),
)


# =============================================================================
# Faults
# =============================================================================

def plant_fault(name):
    """Replace one step of the model with a wrong one, to show that the check fails."""
    correct_round_up = model.round_up
    correct_select_nan = model.select_nan

    def ties_away(rm, sign, last_digit, round_digit, sticky):
        if rm == model.RM_TIES_EVEN and round_digit == 5 and not sticky:
            return True
        return correct_round_up(rm, sign, last_digit, round_digit, sticky)

    def no_sticky(rm, sign, last_digit, round_digit, sticky):
        return correct_round_up(rm, sign, last_digit, round_digit, False)

    def b_first(x, y):
        return correct_select_nan(y, x)

    if name == "round":
        model.round_up = ties_away
    elif name == "sticky":
        model.round_up = no_sticky
    elif name == "nan":
        model.select_nan = b_first
    elif name == "declet":
        model.DECLET_VALUE[0x3FF] = 899


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check dfm_model against the decimal module.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=("round", "sticky", "nan", "declet"),
                        help="plant a wrong step in the model; the check must then fail")
    parser.add_argument("--show", type=int, default=5, help="mismatches printed per case set")
    args = parser.parse_args()

    if args.fault:
        plant_fault(args.fault)

    start = time.monotonic()
    encoding_checks, encoding_errors = check_encoding()
    for error in encoding_errors[:args.show]:
        print(f"encoding: {error}")
    print(f"{'encoding':<14}{encoding_checks:>9,} checks {len(encoding_errors):>7,} errors")

    rng = random.Random(args.seed)
    total = 0
    mismatches = 0
    reached = dict.fromkeys(OUTCOMES, 0)
    for name, generate in CASE_SETS:
        count = 0
        failed = 0
        for a, b, rm in generate(rng):
            count += 1
            expected = reference(a, b, rm)
            for outcome in outcomes(a, b, expected):
                reached[outcome] += 1
            actual = model.multiply(a, b, rm)
            if actual != expected:
                problem = "result"
            else:
                problem = side_error(a, b, expected)
            if problem:
                failed += 1
                if failed <= args.show:
                    print(f"{name}: {problem} mismatch a={a:#034x} b={b:#034x} rm={rm}"
                          f" model={actual[0]:#034x}/{actual[1]:04b}"
                          f" decimal={expected[0]:#034x}/{expected[1]:04b}")
        print(f"{name:<14}{count:>9,} cases  {failed:>7,} mismatches")
        total += count
        mismatches += failed

    print("outcomes: " + ", ".join(f"{name} {reached[name]:,}" for name in OUTCOMES))
    missed = [name for name in OUTCOMES if reached[name] == 0]
    if missed:
        print("outcomes never reached: " + ", ".join(missed))

    elapsed = time.monotonic() - start
    failures = mismatches + len(encoding_errors) + len(missed)
    verdict = "FAIL" if failures else "PASS"
    fault = f", fault {args.fault}" if args.fault else ""
    print(f"check_model: {verdict} {total:,} cases, {mismatches:,} mismatches, "
          f"{len(encoding_errors):,} encoding errors, seed {args.seed}{fault}, {elapsed:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
