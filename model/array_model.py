# =============================================================================
# array_model.py : digit-level model of the multiplier array
# =============================================================================

import argparse
import random
import sys

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
TILES             = 8
ROWS              = 35
COEFF_DIGITS      = 34
MCAND_DIGITS      = 35
SUM_S_DIGITS      = 34
SUM_W_DIGITS      = 34
SUM_W_TOP_LIMIT   = 3
FRAME_BASE_DIGITS = 36


class Sizing:

    def __init__(self, pp_per_tile):
        if pp_per_tile not in (4, 5):
            raise ValueError("PP_PER_TILE must be 4 or 5")
        self.pp_per_tile    = pp_per_tile
        self.head_rows      = max(ROWS - TILES * pp_per_tile, 0)
        self.mplier_slots   = TILES * pp_per_tile
        self.retired_digits = self.head_rows + TILES * pp_per_tile
        self.tile_frame     = FRAME_BASE_DIGITS + pp_per_tile
        self.head_frame     = FRAME_BASE_DIGITS + self.head_rows


# -----------------------------------------------------------------------------
# Digit codes
# -----------------------------------------------------------------------------
# BCD-4221 and BCD-5211 are redundant. Doubling a carry word uses a fixed
# table over all sixteen 4221 codes, and every multiple of X uses the
# canonical codes of FROM_8421. The RTL has the same tables
# (dfm_bcd_to_5211, dfm_bcd_from_8421), so every bus is bit-exact between this
# model and the hardware.

def value_4221(code):
    return 4 * (code >> 3 & 1) + 2 * (code >> 2 & 1) + 2 * (code >> 1 & 1) + (code & 1)


def value_5211(code):
    return 5 * (code >> 3 & 1) + 2 * (code >> 2 & 1) + (code >> 1 & 1) + (code & 1)


# 4221 code -> 5211 code of the same value (doubling step)
TO_5211 = [0x0, 0x1, 0x3, 0x5, 0x4, 0x5, 0x7, 0x8,
           0x7, 0x8, 0x9, 0xC, 0x9, 0xB, 0xD, 0xF]

# BCD-8421 digit -> 4221 code
FROM_8421 = [0x0, 0x1, 0x2, 0x3, 0x8, 0x9, 0xA, 0xB, 0xE, 0xF]


def check_tables():
    for code in range(16):
        assert value_5211(TO_5211[code]) == value_4221(code)
    for digit in range(10):
        assert value_4221(FROM_8421[digit]) == digit


# -----------------------------------------------------------------------------
# Words: lists of digit codes, lowest digit first
# -----------------------------------------------------------------------------
def word_value(word):
    total = 0
    for code in reversed(word):
        total = total * 10 + value_4221(code)
    return total


def plain_value(digits):
    total = 0
    for digit in reversed(digits):
        total = total * 10 + digit
    return total


def to_digits(number, count):
    assert 0 <= number < 10 ** count
    digits = []
    for _ in range(count):
        digits.append(number % 10)
        number //= 10
    return digits


def word_hex(word):
    bits = 0
    for position, code in enumerate(word):
        bits |= code << (4 * position)
    return format(bits, "0{}x".format(len(word)))


def place(word, offset, frame):
    placed = [0] * offset + list(word)
    assert len(placed) <= frame
    return placed + [0] * (frame - len(placed))


# -----------------------------------------------------------------------------
# Multiples of X
# -----------------------------------------------------------------------------
# Every multiple is the canonical 4221 encoding of its decimal digits. The tile
# forms them digit by digit from the canonical multiplicand bus.
CANONICAL_8421 = {code: digit for digit, code in enumerate(FROM_8421)}


def canonical_word(number):
    return [FROM_8421[digit] for digit in to_digits(number, MCAND_DIGITS)]


def multiples(mcand_value):
    return [canonical_word(m * mcand_value) for m in range(6)]


def tile_multiples(mcand_word):
    values = [CANONICAL_8421[code] for code in mcand_word]
    doubled = []
    quadrupled = []
    quintupled = []
    for position, value in enumerate(values):
        low = values[position - 1] if position > 0 else 0
        doubled.append(2 * (value % 5) + (1 if low >= 5 else 0))
    for position, value in enumerate(doubled):
        low = doubled[position - 1] if position > 0 else 0
        quadrupled.append(2 * (value % 5) + (1 if low >= 5 else 0))
    for position, value in enumerate(values):
        low = values[position - 1] if position > 0 else 0
        quintupled.append(5 * (value % 2) + low // 2)
    return [[FROM_8421[d] for d in digits] for digits in (doubled, quadrupled, quintupled)]


# -----------------------------------------------------------------------------
# Recoding of the multiplier into signed digits -5..+5
# -----------------------------------------------------------------------------
def recode(mplier_digits):
    slots = []
    for position in range(ROWS):
        digit = mplier_digits[position] if position < COEFF_DIGITS else 0
        low = mplier_digits[position - 1] if 0 < position <= COEFF_DIGITS else 0
        signed = digit - (10 if digit >= 5 else 0) + (1 if low >= 5 else 0)
        assert -5 <= signed <= 5
        slots.append((1 if signed < 0 else 0, abs(signed)))
    assert slots[ROWS - 1][0] == 0, "the top row is never negative"
    assert sum((-m if s else m) * 10 ** i for i, (s, m) in enumerate(slots)) == \
        plain_value(mplier_digits)
    return slots


def slot_code(slot):
    sign, magnitude = slot
    return sign << 3 | magnitude


def row_word(table, slot):
    sign, magnitude = slot
    word = table[magnitude]
    if sign:
        word = [code ^ 0xF for code in word]
    value = word_value(word)
    expected = (-magnitude if sign else magnitude) * word_value(table[1]) + sign * 10 ** MCAND_DIGITS
    assert value == expected - sign, "row is not the nine's complement"
    assert 0 <= value < 10 ** MCAND_DIGITS
    return word


# -----------------------------------------------------------------------------
# Decimal 3:2 carry-save adder in BCD-4221
# -----------------------------------------------------------------------------
def double_word(majority):
    codes = [TO_5211[code] for code in majority]
    assert codes[-1] >> 3 == 0, "doubling overflows the frame"
    doubled = []
    for position, code in enumerate(codes):
        low = codes[position - 1] >> 3 if position > 0 else 0
        doubled.append(((code & 7) << 1) | low)
    assert word_value(doubled) == 2 * word_value(majority)
    return doubled


def sum_majority(first, second, third):
    assert len(first) == len(second) == len(third)
    total = word_value(first) + word_value(second) + word_value(third)
    assert total < 10 ** len(first), "carry-save frame overflow"
    sum_word = [a ^ b ^ c for a, b, c in zip(first, second, third)]
    majority = [(a & b) | (a & c) | (b & c) for a, b, c in zip(first, second, third)]
    assert word_value(sum_word) + 2 * word_value(majority) == total
    return sum_word, majority


def csa(first, second, third):
    sum_word, majority = sum_majority(first, second, third)
    return sum_word, double_word(majority)


def retire_adder(sum_low, carry_low, carry_in):
    digits = []
    carry = carry_in
    for a, b in zip(sum_low, carry_low):
        total = value_4221(a) + value_4221(b) + carry
        digits.append(total % 10)
        carry = total // 10
    return digits, carry


# largest totals seen, for the range report of the self-check
LARGEST = {"head frame": 0, "tile frame": 0, "running sum": 0, "sum_s top digit": 0, "sum_w top digit": 0}


def sum_words(sum_word, carry_word):
    """The running-sum words cut to the bus widths; every digit cut off must be zero."""
    assert all(code == 0 for code in sum_word[SUM_S_DIGITS:]), "sum word wider than the bus"
    assert all(code == 0 for code in carry_word[SUM_W_DIGITS:]), "carry word wider than the bus"
    sum_word = place(sum_word[:SUM_S_DIGITS], 0, SUM_S_DIGITS)
    carry_word = place(carry_word[:SUM_W_DIGITS], 0, SUM_W_DIGITS)
    assert carry_word[-1] <= SUM_W_TOP_LIMIT, "carry word top digit above its two bits"
    return sum_word, carry_word


# -----------------------------------------------------------------------------
# Bus state between units
# -----------------------------------------------------------------------------
class Bus:

    def __init__(self, sizing):
        self.sizing       = sizing
        self.sum_s        = [0] * SUM_S_DIGITS
        self.sum_w        = [0] * SUM_W_DIGITS
        self.mcand        = [0] * MCAND_DIGITS
        self.mcand3       = [0] * MCAND_DIGITS
        self.mplier       = [0] * sizing.mplier_slots
        self.retired      = [0] * sizing.retired_digits
        self.retire_carry = 0

    def hex_fields(self):
        return {
            "sum_s":        word_hex(self.sum_s),
            "sum_w":        word_hex(self.sum_w),
            "mcand":        word_hex(self.mcand),
            "mcand3":       word_hex(self.mcand3),
            "mplier":       word_hex(self.mplier),
            "retired":      word_hex(self.retired),
            "retire_carry": str(self.retire_carry),
        }


# -----------------------------------------------------------------------------
# Head: HEAD_ROWS lowest rows and all hot ones
# -----------------------------------------------------------------------------
def head(sizing, table, slots):
    bus = Bus(sizing)
    bus.mcand  = table[1]
    bus.mcand3 = table[3]
    for k in range(sizing.mplier_slots):
        row = sizing.head_rows + k
        bus.mplier[k] = slot_code(slots[row]) if row < ROWS else 0

    hot_ones = [slots[i][0] for i in range(ROWS)]
    if sizing.head_rows == 0:
        bus.sum_s, bus.sum_w = sum_words([0], hot_ones)
        return bus

    frame = sizing.head_frame
    rows = [place(row_word(table, slots[i]), i, frame) for i in range(sizing.head_rows)]
    assert len(rows) == 3, "the head tree is built for three rows"
    LARGEST["head frame"] = max(LARGEST["head frame"], sum(word_value(r) for r in rows) + plain_value(hot_ones))
    level1_s, level1_w = csa(rows[0], rows[1], rows[2])
    level2_s, level2_w = csa(level1_s, level1_w, place(hot_ones, 0, frame))

    retire = sizing.head_rows
    digits, carry = retire_adder(level2_s[:retire], level2_w[:retire], 0)
    bus.sum_s, bus.sum_w = sum_words(level2_s[retire:], level2_w[retire:])
    bus.retired[sizing.retired_digits - retire:] = digits
    bus.retire_carry = carry
    return bus


# -----------------------------------------------------------------------------
# Tile: PP_PER_TILE rows into the running sum, two banks
# -----------------------------------------------------------------------------
def tile(bus_in, table):
    sizing = bus_in.sizing
    count = sizing.pp_per_tile
    frame = sizing.tile_frame
    bus = Bus(sizing)

    doubled, quadrupled, quintupled = tile_multiples(bus_in.mcand)
    multiples_here = [[0] * MCAND_DIGITS, bus_in.mcand, doubled, bus_in.mcand3, quadrupled, quintupled]
    for magnitude in range(6):
        assert multiples_here[magnitude] == table[magnitude]

    slots = [(code >> 3, code & 7) for code in bus_in.mplier[:count]]
    rows = [place(row_word(multiples_here, slots[k]), k, frame) for k in range(count)]
    sum_s = place(bus_in.sum_s, 0, frame)
    sum_w = place(bus_in.sum_w, 0, frame)
    frame_total = word_value(sum_s) + word_value(sum_w) + sum(word_value(r) for r in rows)
    assert frame_total < 10 ** frame, "tile frame overflow"
    LARGEST["tile frame"] = max(LARGEST["tile frame"], frame_total)

    # first bank: the last level keeps its majority word undoubled
    a1, b1 = csa(sum_s, sum_w, rows[0])
    a2, b2 = csa(rows[1], rows[2], rows[3])
    a3, h3 = sum_majority(a1, b1, a2)
    if count == 4:
        bank1 = [a3, h3, b2]
    else:
        bank1 = [a3, h3, b2, rows[4]]

    # second bank
    b3 = double_word(bank1[1])
    if count == 4:
        final_s, final_w = csa(bank1[0], b3, bank1[2])
    else:
        a4, b4 = csa(bank1[2], bank1[3], bank1[0])
        final_s, final_w = csa(a4, b4, b3)
    assert word_value(final_s) + word_value(final_w) == frame_total

    digits, carry = retire_adder(final_s[:count], final_w[:count], bus_in.retire_carry)
    bus.sum_s, bus.sum_w = sum_words(final_s[count:], final_w[count:])
    bus.mcand = bus_in.mcand
    bus.mcand3 = bus_in.mcand3
    bus.mplier = bus_in.mplier[count:] + bus_in.mplier[:count]
    bus.retired = bus_in.retired[count:] + digits
    bus.retire_carry = carry
    return bus, bank1


# -----------------------------------------------------------------------------
# Whole array
# -----------------------------------------------------------------------------
def signs_value(sizing, head_signs, mplier):
    total = 0
    for i in range(sizing.head_rows):
        total += head_signs[i] * 10 ** i
    for k, code in enumerate(mplier):
        total += (code >> 3) * 10 ** (sizing.head_rows + k)
    return total


def run_array(sizing, mcand_value, mplier_value):
    mplier_digits = to_digits(mplier_value, COEFF_DIGITS)
    table = multiples(mcand_value)
    slots = recode(mplier_digits)
    head_signs = [slots[i][0] for i in range(sizing.head_rows)]
    all_signs = sum(slots[i][0] * 10 ** i for i in range(ROWS))

    buses = [head(sizing, table, slots)]
    banks = []
    for t in range(TILES):
        bus, bank1 = tile(buses[-1], table)
        buses.append(bus)
        banks.append(bank1)

    # running invariant at every tile edge
    product = mcand_value * mplier_value
    for t, bus in enumerate(buses):
        base = sizing.head_rows + t * sizing.pp_per_tile
        added = sum(((-m if s else m) * mcand_value + s * 10 ** MCAND_DIGITS) * 10 ** i
                    for i, (s, m) in enumerate(slots[:min(base, ROWS)]))
        added += sum(slots[i][0] * 10 ** i for i in range(min(base, ROWS), ROWS))
        low = plain_value(bus.retired[sizing.retired_digits - base:]) if base else 0
        upper = word_value(bus.sum_s) + word_value(bus.sum_w) + bus.retire_carry
        assert low + 10 ** base * upper == added, "invariant broken after unit {}".format(t)
        assert len(bus.sum_s) == SUM_S_DIGITS and len(bus.sum_w) == SUM_W_DIGITS
        assert bus.sum_w[-1] <= SUM_W_TOP_LIMIT
        LARGEST["running sum"] = max(LARGEST["running sum"], upper)
        LARGEST["sum_s top digit"] = max(LARGEST["sum_s top digit"], bus.sum_s[-1])
        LARGEST["sum_w top digit"] = max(LARGEST["sum_w top digit"], bus.sum_w[-1])
        assert bus.retire_carry in (0, 1)
        assert all(0 <= d <= 9 for d in bus.retired)

    final = buses[-1]
    assert final.mplier == buses[0].mplier
    signs = signs_value(sizing, head_signs, final.mplier)
    assert signs == all_signs
    retired = plain_value(final.retired)
    upper = word_value(final.sum_s) + word_value(final.sum_w) + final.retire_carry
    rebuilt = retired + 10 ** sizing.retired_digits * upper - 10 ** MCAND_DIGITS * signs
    assert rebuilt == product, "identity fails for {} x {}".format(mcand_value, mplier_value)
    assert 0 <= rebuilt < 10 ** 68
    return buses, banks, head_signs


# -----------------------------------------------------------------------------
# Running-sum widths
# -----------------------------------------------------------------------------
# The bus widths are proved for every input, not only for the operands run
# here. Each digit of a word is described by the set of codes that it can
# hold, and these sets are carried through the same adders as the RTL's,
# treating the codes of different digits and words as independent. That can
# only widen the sets, so a code that never appears here never appears in the
# hardware. A unit whose inputs are at most as wide as the bus gives outputs
# at most as wide, and the outputs of the head also fit, so by induction
# every tile edge does. The check also fails where a word is wider than this
# description needs: every bit of the tile's output words must be able to
# take both values.
ALL_CODES = frozenset(range(16))
ZERO_CODE = frozenset([0])


def reach_sum_majority(first, second, third):
    sum_codes = []
    majority_5211 = []
    for a_set, b_set, c_set in zip(first, second, third):
        sums = set()
        majorities = set()
        for a in a_set:
            for b in b_set:
                for c in c_set:
                    sums.add(a ^ b ^ c)
                    majorities.add(TO_5211[(a & b) | (a & c) | (b & c)])
        sum_codes.append(frozenset(sums))
        majority_5211.append(frozenset(majorities))
    return sum_codes, majority_5211


def reach_double(majority_5211):
    doubled = []
    for position, codes in enumerate(majority_5211):
        lows = {code >> 3 for code in majority_5211[position - 1]} if position > 0 else {0}
        doubled.append(frozenset(((code & 7) << 1) | low for code in codes for low in lows))
    return doubled


def reach_csa(first, second, third):
    sum_codes, majority_5211 = reach_sum_majority(first, second, third)
    return sum_codes, reach_double(majority_5211)


def reach_place(codes, offset, frame):
    placed = [ZERO_CODE] * offset + list(codes)
    return placed + [ZERO_CODE] * (frame - len(placed))


def reach_bus():
    top = frozenset(range(SUM_W_TOP_LIMIT + 1))
    return [ALL_CODES] * SUM_S_DIGITS, [ALL_CODES] * (SUM_W_DIGITS - 1) + [top]


def reach_row(frame, offset):
    return reach_place([ALL_CODES] * MCAND_DIGITS, offset, frame)


def reach_head(sizing):
    # the top row is never negative (recode)
    hot_ones = [frozenset([0, 1])] * (ROWS - 1) + [ZERO_CODE]
    if sizing.head_rows == 0:
        return [ZERO_CODE], hot_ones
    frame = sizing.head_frame
    rows = [reach_row(frame, i) for i in range(sizing.head_rows)]
    level1_s, level1_w = reach_csa(rows[0], rows[1], rows[2])
    level2_s, level2_w = reach_csa(level1_s, level1_w, reach_place(hot_ones, 0, frame))
    return level2_s[sizing.head_rows:], level2_w[sizing.head_rows:]


def reach_tile(sizing, sum_s, sum_w):
    count = sizing.pp_per_tile
    frame = sizing.tile_frame
    rows = [reach_row(frame, k) for k in range(count)]
    a1, b1 = reach_csa(reach_place(sum_s, 0, frame), reach_place(sum_w, 0, frame), rows[0])
    a2, b2 = reach_csa(rows[1], rows[2], rows[3])
    a3, h3 = reach_sum_majority(a1, b1, a2)
    b3 = reach_double(h3)
    if count == 4:
        final_s, final_w = reach_csa(a3, b3, b2)
    else:
        a4, b4 = reach_csa(b2, rows[4], a3)
        final_s, final_w = reach_csa(a4, b4, b3)
    return final_s[count:], final_w[count:]


def fits(word, bus):
    for position, codes in enumerate(word):
        allowed = bus[position] if position < len(bus) else ZERO_CODE
        if not codes <= allowed:
            return False
    return True


def prove_sum_widths(sizing):
    bus_s, bus_w = reach_bus()
    head_s, head_w = reach_head(sizing)
    assert fits(head_s, bus_s) and fits(head_w, bus_w), "head output wider than the bus"
    tile_s, tile_w = reach_tile(sizing, bus_s, bus_w)
    assert fits(tile_s, bus_s) and fits(tile_w, bus_w), "tile output wider than the bus"

    # largest code of each digit, and the bits that can be set and cleared
    for word, bus in ((tile_s, bus_s), (tile_w, bus_w)):
        for position, allowed in enumerate(bus):
            bits = max(allowed)
            assert max(word[position]) == bits, "digit {} never reaches its largest code".format(position)
            set_bits = 0
            clear_bits = 0
            for code in word[position]:
                set_bits |= code
                clear_bits |= ~code & bits
            assert set_bits == clear_bits == bits, "constant bit at digit {}".format(position)
    return 4 * SUM_S_DIGITS, 4 * (SUM_W_DIGITS - 1) + SUM_W_TOP_LIMIT.bit_length()


# -----------------------------------------------------------------------------
# Operands for the checks
# -----------------------------------------------------------------------------
def repeat_digits(pattern, count=COEFF_DIGITS):
    text = (pattern * count)[:count]
    return int(text)


def extreme_operands():
    top = 10 ** COEFF_DIGITS - 1
    values = [
        0, 1, 5, 9, top, top - 1, 10 ** 33, 5 * 10 ** 33, 10 ** 33 - 1,
        repeat_digits("9"), repeat_digits("5"), repeat_digits("4"), repeat_digits("6"),
        repeat_digits("50"), repeat_digits("05"), repeat_digits("59"), repeat_digits("95"),
        repeat_digits("49"), repeat_digits("94"), repeat_digits("19"), repeat_digits("91"),
        repeat_digits("5454"), repeat_digits("4545"), repeat_digits("0509"),
        repeat_digits("9990"), repeat_digits("5000"), repeat_digits("95959"),
        10 ** 16 + 1, 10 ** 17 + 1, 10 ** 17 - 3, 10 ** 18 - 3,
    ]
    pairs = []
    for x in values:
        for y in values:
            pairs.append((x, y))
    return pairs


def random_operand(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return rng.randrange(10 ** COEFF_DIGITS)
    if kind == 1:
        length = rng.randrange(1, COEFF_DIGITS + 1)
        return rng.randrange(10 ** length)
    if kind == 2:
        return int("".join(rng.choice("056789") for _ in range(COEFF_DIGITS)))
    if kind == 3:
        return int("".join(rng.choice("59") for _ in range(COEFF_DIGITS)))
    if kind == 4:
        return 10 ** COEFF_DIGITS - 1 - rng.randrange(10 ** rng.randrange(1, 12))
    return int("".join(rng.choice("0123456789") for _ in range(COEFF_DIGITS)))


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def self_check(count, seed):
    check_tables()
    rng = random.Random(seed)
    pairs = extreme_operands()
    for _ in range(count):
        pairs.append((random_operand(rng), random_operand(rng)))
    for pp_per_tile in (4, 5):
        sizing = Sizing(pp_per_tile)
        sum_s_bits, sum_w_bits = prove_sum_widths(sizing)
        print("array_model: PP_PER_TILE {}: running-sum words of {} and {} bits hold every reachable code".format(
            pp_per_tile, sum_s_bits, sum_w_bits))
        for name in LARGEST:
            LARGEST[name] = 0
        for x, y in pairs:
            run_array(sizing, x, y)
        print("array_model: PP_PER_TILE {}: {} operand pairs pass".format(pp_per_tile, len(pairs)))
        if sizing.head_rows:
            print("  largest head frame total  {:.4e} (frame {} digits)".format(
                LARGEST["head frame"], sizing.head_frame))
        print("  largest tile frame total  {:.4e} (frame {} digits)".format(LARGEST["tile frame"], sizing.tile_frame))
        print("  largest running sum S+W+c {:.4e}".format(LARGEST["running sum"]))
        print("  largest top digit codes   sum_s {:x}, sum_w {:x} (limit {:x})".format(
            LARGEST["sum_s top digit"], LARGEST["sum_w top digit"], SUM_W_TOP_LIMIT))


def main():
    parser = argparse.ArgumentParser(description="digit-level model of the multiplier array")
    parser.add_argument("--count", type=int, default=2000, help="random operand pairs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--show", nargs=2, type=int, metavar=("X", "Y"),
                        help="print the bus values of one product")
    parser.add_argument("--pp-per-tile", type=int, default=4)
    args = parser.parse_args()

    if args.show:
        sizing = Sizing(args.pp_per_tile)
        buses, _, _ = run_array(sizing, args.show[0], args.show[1])
        for unit, bus in enumerate(buses):
            name = "head" if unit == 0 else "tile{}".format(unit - 1)
            for field, text in bus.hex_fields().items():
                print("{:6} {:12} {}".format(name, field, text))
        return 0

    self_check(args.count, args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
