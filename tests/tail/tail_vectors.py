#!/usr/bin/env python3
# =============================================================================
# tail_vectors.py : stimulus and expected results for the tail bench
# =============================================================================

import argparse
import decimal
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import dfm_model as model


# =============================================================================
# Array sizing
# =============================================================================

TILES        = 8
ROWS         = 35
SUM_S_DIGITS = 34
SUM_W_DIGITS = 34
SUM_S_BITS   = 4 * SUM_S_DIGITS
SUM_W_BITS   = 4 * SUM_W_DIGITS - 2
MCAND_DIGITS = 35
BIAS_POINT   = 35
SIDE_W       = 42


class Sizing:
    def __init__(self, pp_per_tile):
        self.pp_per_tile    = pp_per_tile
        self.head_rows      = max(0, ROWS - TILES * pp_per_tile)
        self.mplier_slots   = TILES * pp_per_tile
        self.retired_digits = self.head_rows + TILES * pp_per_tile


# =============================================================================
# Reference in the decimal module
# =============================================================================

ROUNDING = [decimal.ROUND_HALF_EVEN, decimal.ROUND_DOWN, decimal.ROUND_CEILING,
            decimal.ROUND_FLOOR, decimal.ROUND_HALF_UP, decimal.ROUND_HALF_EVEN,
            decimal.ROUND_HALF_EVEN, decimal.ROUND_HALF_EVEN]

CONTEXTS = [decimal.Context(prec=34, rounding=rounding, Emax=6144, Emin=-6143, clamp=1,
                            traps=[], flags=[]) for rounding in ROUNDING]


def to_decimal(bits):
    x = model.decode(bits)
    sign = "-" if x.sign else ""
    if x.kind == model.INFINITY:
        return decimal.Decimal(sign + "Infinity")
    if x.kind == model.QNAN:
        return decimal.Decimal(f"{sign}NaN{x.coefficient}")
    if x.kind == model.SNAN:
        return decimal.Decimal(f"{sign}sNaN{x.coefficient}")
    return decimal.Decimal((x.sign, tuple(map(int, str(x.coefficient))), x.exponent - model.BIAS))


def decimal_product(a, b, rm):
    context = CONTEXTS[rm]
    context.clear_flags()
    value = context.multiply(to_decimal(a), to_decimal(b))
    flags = 0
    for signal, bit in ((decimal.Inexact, model.INEXACT), (decimal.Underflow, model.UNDERFLOW),
                        (decimal.Overflow, model.OVERFLOW),
                        (decimal.InvalidOperation, model.INVALID)):
        if context.flags[signal]:
            flags |= bit

    sign, digits, exponent = value.as_tuple()
    coefficient = int("".join(map(str, digits)) or "0")
    if exponent == "F":
        return model.make_inf(sign), flags
    if exponent in ("n", "N"):
        return model.make_nan(sign, coefficient), flags
    return model.make_finite(sign, exponent, coefficient), flags


# =============================================================================
# Operands
# =============================================================================

def coefficient_of_length(length):
    if length == 0:
        return 0
    return random.randrange(10 ** (length - 1), 10 ** length)


def finite(sign, exponent, coefficient):
    return model.make_finite(sign, exponent, coefficient)


def random_exponent():
    return random.randint(model.ETINY, model.ETOP)


def random_sign():
    return random.getrandbits(1)


def pair_with_sum(exponent_sum):
    """Two unbiased operand exponents with the given sum."""
    low  = max(model.ETINY, exponent_sum - model.ETOP)
    high = min(model.ETOP, exponent_sum - model.ETINY)
    first = random.randint(low, high)
    return first, exponent_sum - first


def pair_with_product_length(total):
    """Coefficients whose length sum is total (the product has total or total-1 digits)."""
    low = max(1, total - 34)
    first = random.randint(low, min(34, total - 1))
    return coefficient_of_length(first), coefficient_of_length(total - first)


def finite_pair(x, y, exponent_sum):
    ex, ey = pair_with_sum(exponent_sum)
    return finite(random_sign(), ex, x), finite(random_sign(), ey, y)


def case_random():
    x = coefficient_of_length(random.randint(0, 34))
    y = coefficient_of_length(random.randint(0, 34))
    return finite(random_sign(), random_exponent(), x), finite(random_sign(), random_exponent(), y)


def case_full_length():
    x = coefficient_of_length(34)
    y = coefficient_of_length(34)
    return finite_pair(x, y, random.randint(-200, 200))


def case_length_pairs():
    """Products near the lengths that the leading-zero counts cannot tell apart."""
    choice = random.randrange(6)
    if choice == 0:
        x, y = 10 ** 16 + 1, 10 ** 17 + 1
    elif choice == 1:
        x, y = 10 ** 17 - 3, 10 ** 18 - 3
    elif choice == 2:
        lx = random.randint(1, 34)
        ly = random.randint(1, 34)
        x, y = 10 ** lx - random.randint(1, 9), 10 ** ly - random.randint(1, 9)
        x, y = min(x, 10 ** 34 - 1), min(y, 10 ** 34 - 1)
    elif choice == 3:
        lx = random.randint(1, 34)
        ly = random.randint(1, 34)
        x = 10 ** (lx - 1) + random.randint(0, 9)
        y = 10 ** (ly - 1) + random.randint(0, 9)
    elif choice == 4:
        # ten to the power 34, divided as a product of two coefficients
        lx = random.randint(1, 33)
        x = 10 ** lx // 3 + random.randint(-2, 2)
        y = (10 ** 34 - 1) // x + random.randint(-1, 1)
    else:
        x, y = pair_with_product_length(random.randint(34, 36))
    x = max(1, min(x, 10 ** 34 - 1))
    y = max(1, min(y, 10 ** 34 - 1))
    return finite_pair(x, y, random.randint(-120, 120))


def case_ties():
    """Discarded digits exactly one half, or one unit off it, at the rounding position.

    The product is q * 10^z with q = 5 * c * d odd, so its round digit is the
    last digit of q. A 35-digit q rounds there at full precision; a shorter
    one is made subnormal by just the digits needed to reach it. A 36-digit q
    rounds one digit higher, with its last digit as the only sticky digit.
    """
    while True:
        length = random.randint(2, 36)
        c_length = random.randint(1, min(33, length - 1))
        c = coefficient_of_length(c_length) | 1
        d = coefficient_of_length(max(1, length - c_length - random.randint(0, 1))) | 1
        q = 5 * c * d
        if len(str(q)) == length and len(str(5 * c)) <= 34 and len(str(d)) <= 34:
            break

    x, y = 5 * c, d
    for _ in range(random.randint(0, 33)):
        if len(str(x)) < 34 and (random.random() < 0.5 or len(str(y)) == 34):
            x *= 10
        elif len(str(y)) < 34:
            y *= 10
    if random.random() < 0.3:
        y += random.choice([-1, 1])
    zeros = len(str(x * y)) - length if x * y % 10 == 0 else 0

    if length >= 35:
        return finite_pair(x, y, random.randint(-150, 150))
    return finite_pair(x, y, model.ETINY - zeros - 1)


def case_carry_out():
    """Products whose kept 34 digits are all nines, so that a round-up carries out."""
    k = random.randint(1, 33)
    y = 10 ** k + random.randint(1, 10 ** k - 1)
    x = (10 ** (34 + k) - 1) // y
    if random.random() < 0.5:
        x, y = y, x
    length = len(str(x * y))
    if random.random() < 0.5:
        exponent_sum = model.ETOP + 34 - length
    else:
        exponent_sum = random.randint(-300, 300)
    return finite_pair(x, y, exponent_sum)


def case_subnormal():
    """Tiny products, from one digit below the normal range to far below it."""
    x, y = pair_with_product_length(random.randint(2, 68))
    length = len(str(x * y))
    depth = random.choice([random.randint(1, 3), random.randint(1, 40), random.randint(1, 80)])
    exponent_sum = model.ETINY - length + 34 - depth + random.randint(0, 1)
    exponent_sum = max(2 * model.ETINY, exponent_sum)
    return finite_pair(x, y, exponent_sum)


def case_underflow_edge():
    """Products whose adjusted exponent lies next to Emin."""
    if random.random() < 0.4:
        kept = 10 ** random.randint(1, 34) - 1
        x = kept
        y = random.choice([1, 9, 99, 10 ** random.randint(1, 33) - 1, 10 ** random.randint(1, 33) + 1])
    else:
        x, y = pair_with_product_length(random.randint(2, 68))
    length = len(str(x * y))
    exponent_sum = model.EMIN - length + 1 + random.randint(-2, 1)
    return finite_pair(x, y, exponent_sum)


def case_clamp():
    """Exponents above the largest quantum, padded or overflowing."""
    x, y = pair_with_product_length(random.randint(2, 36))
    length = len(str(x * y))
    exponent_sum = model.ETOP + random.randint(1, 34 - min(length, 34) + 2)
    return finite_pair(x, y, exponent_sum)


def case_overflow():
    """Adjusted exponents next to Emax, with and without a rounding carry."""
    if random.random() < 0.4:
        x = 10 ** random.randint(17, 34) - 1
        y = 10 ** random.randint(17, 34) - 1
    else:
        x, y = pair_with_product_length(random.randint(2, 68))
    length = len(str(x * y))
    exponent_sum = model.EMAX - length + 1 + random.randint(-2, 2)
    exponent_sum = min(exponent_sum, 2 * model.ETOP)
    return finite_pair(x, y, exponent_sum)


def case_zero():
    x = 0
    y = coefficient_of_length(random.randint(0, 34))
    if random.random() < 0.5:
        x, y = y, x
    extreme = random.choice([2 * model.ETINY, 2 * model.ETOP, model.ETINY, model.ETOP,
                             model.ETINY - 1, model.ETOP + 1, random.randint(2 * model.ETINY, 2 * model.ETOP)])
    return finite_pair(x, y, extreme)


def special_operand():
    choice = random.randrange(6)
    payload = coefficient_of_length(random.randint(0, 33))
    if choice == 0:
        return model.make_inf(random_sign())
    if choice == 1:
        return model.make_nan(random_sign(), payload)
    if choice == 2:
        return model.make_nan(random_sign(), payload, signaling=True)
    if choice == 3:
        # a NaN with stray exponent continuation bits, which decode ignores
        return model.make_nan(random_sign(), payload) | random.getrandbits(11) << 110
    if choice == 4:
        return finite(random_sign(), random_exponent(), 0)
    return finite(random_sign(), random_exponent(), coefficient_of_length(random.randint(1, 34)))


def case_special():
    a = special_operand()
    b = special_operand()
    if random.random() < 0.5:
        a, b = b, case_random()[0]
    if random.random() < 0.5:
        a, b = b, a
    return a, b


CATEGORIES = [
    ("random",         case_random,         0.17),
    ("full_length",    case_full_length,    0.14),
    ("length_pairs",   case_length_pairs,   0.12),
    ("ties",           case_ties,           0.10),
    ("carry_out",      case_carry_out,      0.05),
    ("subnormal",      case_subnormal,      0.10),
    ("underflow_edge", case_underflow_edge, 0.08),
    ("clamp",          case_clamp,          0.07),
    ("overflow",       case_overflow,       0.08),
    ("zero",           case_zero,           0.04),
    ("special",        case_special,        0.05),
]


# =============================================================================
# Tail inputs
# =============================================================================

CODES_4221 = [[code for code in range(16)
               if 4 * (code >> 3 & 1) + 2 * (code >> 2 & 1) + 2 * (code >> 1 & 1) + (code & 1) == value]
              for value in range(10)]


def digits_of(value, count):
    return [value // 10 ** k % 10 for k in range(count)]


def bus_4221(value, count, top_bits=4):
    assert value < 10 ** count
    word = 0
    for k, digit in enumerate(digits_of(value, count)):
        codes = CODES_4221[digit]
        if k == count - 1:
            codes = [code for code in codes if code < 1 << top_bits]
        word |= random.choice(codes) << (4 * k)
    return word


def bus_8421(value, count):
    word = 0
    for k, digit in enumerate(digits_of(value, count)):
        word |= digit << (4 * k)
    return word


def recoded_signs(multiplier):
    """Row signs and magnitudes of the signed-digit recoding of the multiplier."""
    threshold = random.choice([5, 6])
    transfer = 0
    signs, magnitudes = [], []
    for digit in digits_of(multiplier, ROWS):
        total = digit + transfer
        if total >= threshold:
            signed, transfer = total - 10, 1
        else:
            signed, transfer = total, 0
        signs.append(int(signed < 0))
        magnitudes.append(abs(signed))
    return signs, magnitudes


def row_signs(multiplier):
    choice = random.randrange(8)
    if choice < 4:
        return recoded_signs(multiplier)
    if choice == 4:
        signs = [1] * ROWS
    elif choice == 5:
        signs = [0] * ROWS
    else:
        signs = [random.getrandbits(1) for _ in range(ROWS)]
    magnitudes = [random.randint(1, 5) if sign else random.randint(0, 5) for sign in signs]
    return signs, magnitudes


def split_sum(total):
    """Sum word and carry word whose sum is total, with the top carry digit at most 3."""
    limit_s = 10 ** SUM_S_DIGITS - 1
    limit_w = 4 * 10 ** (SUM_W_DIGITS - 1) - 1
    assert total <= limit_s + limit_w
    low, high = max(0, total - limit_w), min(total, limit_s)
    choice = random.randrange(4)
    if choice == 0:
        first = high
    elif choice == 1:
        first = low
    elif choice == 2:
        first = random.randint(low, high)
    else:
        first = min(high, max(low, sum(random.randint(0, digit) * 10 ** k
                                       for k, digit in enumerate(digits_of(total, SUM_S_DIGITS)))))
    return first, total - first


def tail_inputs(sizing, a, b, rm, tag):
    info = model.product_info(a, b)
    x = model.decode(a)
    y = model.decode(b)

    if info.kind == model.CLASS_FINITE:
        product = x.coefficient * y.coefficient
        exp_sum, lz_sum, zero = info.exp_sum, info.lz_sum, int(info.zero)
    else:
        product = random.randrange(10 ** 68)
        exp_sum, lz_sum, zero = random.getrandbits(15), random.randint(0, 127), random.getrandbits(1)

    signs, magnitudes = row_signs(y.coefficient if y.kind == model.FINITE else random.randrange(10 ** 34))
    bias = sum(sign * 10 ** i for i, sign in enumerate(signs))
    total = product + 10 ** BIAS_POINT * bias

    upper, retired = divmod(total, 10 ** sizing.retired_digits)
    carry = random.getrandbits(1) if upper >= 1 else 0
    sum_s, sum_w = split_sum(upper - carry)

    head_sign = 0
    for row in range(sizing.head_rows):
        head_sign |= signs[row] << row
    mplier = 0
    for slot in range(sizing.mplier_slots):
        row = sizing.head_rows + slot
        if row < ROWS:
            mplier |= (signs[row] << 3 | magnitudes[row]) << (4 * slot)

    if info.kind == model.CLASS_NAN:
        mcand = bus_4221(info.payload, MCAND_DIGITS)
    else:
        mcand = bus_4221(x.coefficient if x.kind == model.FINITE else random.randrange(10 ** 34),
                         MCAND_DIGITS)

    fields = [
        (1, 1),
        (1, info.sign),
        (15, exp_sum),
        (3, rm),
        (8, tag),
        (2, info.kind),
        (1, int(info.invalid)),
        (1, zero),
        (7, lz_sum),
        (3, head_sign),
    ]
    side = 0
    for width, value in fields:
        side = side << width | (value & ((1 << width) - 1))

    return {
        "sum_s":        bus_4221(sum_s, SUM_S_DIGITS),
        "sum_w":        bus_4221(sum_w, SUM_W_DIGITS, top_bits=SUM_W_BITS - 4 * (SUM_W_DIGITS - 1)),
        "mcand":        mcand,
        "mplier":       mplier,
        "retired":      bus_8421(retired, sizing.retired_digits),
        "retire_carry": carry,
        "side":         side,
    }


def bus_product(sizing, inputs):
    """Coefficient product that the buses carry, read back as the contract defines it."""
    def value(word, count, weights):
        total = 0
        for k in range(count):
            code = word >> (4 * k) & 0xF
            total += sum(weight for bit, weight in enumerate(weights) if code >> bit & 1) * 10 ** k
        return total

    sum_s   = value(inputs["sum_s"], SUM_S_DIGITS, (1, 2, 2, 4))
    sum_w   = value(inputs["sum_w"], SUM_W_DIGITS, (1, 2, 2, 4))
    retired = value(inputs["retired"], sizing.retired_digits, (1, 2, 4, 8))
    side    = inputs["side"]
    signs   = [side >> row & 1 for row in range(sizing.head_rows)]
    signs  += [inputs["mplier"] >> (4 * slot + 3) & 1 for slot in range(ROWS - sizing.head_rows)]
    bias    = sum(sign * 10 ** row for row, sign in enumerate(signs))
    return (retired + 10 ** sizing.retired_digits * (sum_s + sum_w + inputs["retire_carry"])
            - 10 ** BIAS_POINT * bias)


# =============================================================================
# Vector file
# =============================================================================

def pack(sizing, inputs, value, flags):
    layout = [
        (SUM_S_BITS,                inputs["sum_s"]),
        (SUM_W_BITS,                inputs["sum_w"]),
        (4 * MCAND_DIGITS,          inputs["mcand"]),
        (4 * sizing.mplier_slots,   inputs["mplier"]),
        (4 * sizing.retired_digits, inputs["retired"]),
        (1,                         inputs["retire_carry"]),
        (SIDE_W,                    inputs["side"]),
        (128,                       value),
        (4,                         flags),
    ]
    word = 0
    width = 0
    for field_width, field in layout:
        assert 0 <= field < 1 << field_width
        word = word << field_width | field
        width += field_width
    return word, width


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pp-per-tile", type=int, choices=[4, 5], default=4)
    parser.add_argument("--cases", type=int, default=60000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    sizing = Sizing(arguments.pp_per_tile)

    names = [name for name, _, _ in CATEGORIES]
    weights = [weight for _, _, weight in CATEGORIES]
    makers = {name: maker for name, maker, _ in CATEGORIES}
    counts = {name: 0 for name in names}
    rounding_counts = [0] * 8
    flag_counts = [0] * 4
    disagreements = 0

    with open(arguments.output, "w") as vectors:
        for index in range(arguments.cases):
            name = names[index] if index < len(names) else random.choices(names, weights)[0]
            a, b = makers[name]()
            rm = random.randrange(8) if random.random() < 0.1 else random.randrange(5)
            value, flags = model.multiply(a, b, rm)
            if (value, flags) != decimal_product(a, b, rm):
                disagreements += 1

            inputs = tail_inputs(sizing, a, b, rm, index & 0xFF)
            info = model.product_info(a, b)
            if info.kind == model.CLASS_FINITE:
                x, y = model.decode(a), model.decode(b)
                assert bus_product(sizing, inputs) == x.coefficient * y.coefficient
            word, width = pack(sizing, inputs, value, flags)
            vectors.write(f"{word:0{(width + 3) // 4}x}\n")

            counts[name] += 1
            rounding_counts[rm] += 1
            for bit in range(4):
                flag_counts[bit] += flags >> bit & 1

    print(f"vectors     {arguments.cases} cases, {width} bits, PP_PER_TILE {arguments.pp_per_tile}")
    for name in names:
        print(f"category    {name:<15} {counts[name]}")
    print("directions  " + " ".join(f"{rm}:{count}" for rm, count in enumerate(rounding_counts)))
    print("flags       " + " ".join(f"{name}:{count}" for name, count in
                                   zip(("inexact", "underflow", "overflow", "invalid"), flag_counts)))
    print(f"model and decimal module disagree on {disagreements} cases")
    return 1 if disagreements else 0


if __name__ == "__main__":
    sys.exit(main())
