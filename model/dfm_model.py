# =============================================================================
# dfm_model.py : Decimal128 DPD multiply reference model
# =============================================================================

from collections import namedtuple


# =============================================================================
# Format
# =============================================================================

PRECISION       = 34
EMAX            = 6144
EMIN            = -6143
BIAS            = 6176
ETINY           = EMIN - PRECISION + 1
ETOP            = EMAX - PRECISION + 1
MAX_BIASED      = ETOP + BIAS
MAX_COEFFICIENT = 10 ** PRECISION - 1
PAYLOAD_DIGITS  = PRECISION - 1
DECLETS         = 11

COMBINATION_INFINITY = 0b11110
COMBINATION_NAN      = 0b11111
SIGNALING_BIT        = 121

# operand kinds returned by decode
FINITE   = "finite"
INFINITY = "infinity"
QNAN     = "qnan"
SNAN     = "snan"

# rounding directions on op_rm; codes 5 to 7 act as RM_TIES_EVEN
RM_TIES_EVEN = 0
RM_ZERO      = 1
RM_POSITIVE  = 2
RM_NEGATIVE  = 3
RM_TIES_AWAY = 4

# bit positions in res_flags
FLAG_INEXACT   = 0
FLAG_UNDERFLOW = 1
FLAG_OVERFLOW  = 2
FLAG_INVALID   = 3

INEXACT   = 1 << FLAG_INEXACT
UNDERFLOW = 1 << FLAG_UNDERFLOW
OVERFLOW  = 1 << FLAG_OVERFLOW
INVALID   = 1 << FLAG_INVALID

# result class on the side bus (dfm_pkg CLASS_*)
CLASS_FINITE      = 0
CLASS_INFINITY    = 1
CLASS_NAN         = 2
CLASS_DEFAULT_NAN = 3

Decoded = namedtuple("Decoded", "sign kind exponent coefficient")
ProductInfo = namedtuple("ProductInfo", "sign kind invalid exp_sum lz_sum zero payload")


# =============================================================================
# Densely packed decimal
# =============================================================================
# Declet bits are named b0 (bit 9) to b9 (bit 0), digits d1 (hundreds) to d3,
# as in IEEE 754-2008 section 3.5.2.

def encode_declet(value):
    """Canonical declet of a value 0..999."""
    d1, d2, d3 = value // 100, value // 10 % 10, value % 10
    a, b, c, d = d1 >> 3 & 1, d1 >> 2 & 1, d1 >> 1 & 1, d1 & 1
    e, f, g, h = d2 >> 3 & 1, d2 >> 2 & 1, d2 >> 1 & 1, d2 & 1
    i, j, k, m = d3 >> 3 & 1, d3 >> 2 & 1, d3 >> 1 & 1, d3 & 1

    large = (a, e, i)
    if large == (0, 0, 0):
        bits = (b, c, d, f, g, h, 0, j, k, m)
    elif large == (0, 0, 1):
        bits = (b, c, d, f, g, h, 1, 0, 0, m)
    elif large == (0, 1, 0):
        bits = (b, c, d, j, k, h, 1, 0, 1, m)
    elif large == (0, 1, 1):
        bits = (b, c, d, 1, 0, h, 1, 1, 1, m)
    elif large == (1, 0, 0):
        bits = (j, k, d, f, g, h, 1, 1, 0, m)
    elif large == (1, 0, 1):
        bits = (f, g, d, 0, 1, h, 1, 1, 1, m)
    elif large == (1, 1, 0):
        bits = (j, k, d, 0, 0, h, 1, 1, 1, m)
    else:
        bits = (0, 0, d, 1, 1, h, 1, 1, 1, m)

    declet = 0
    for bit in bits:
        declet = declet << 1 | bit
    return declet


def decode_declet(declet):
    """Value 0..999 of any declet, canonical or not."""
    b0, b1, b2, b3, b4, b5, b6, b7, b8, b9 = (declet >> (9 - n) & 1 for n in range(10))

    if b6 == 0:
        digits = (4 * b0 + 2 * b1 + b2, 4 * b3 + 2 * b4 + b5, 4 * b7 + 2 * b8 + b9)
    elif (b7, b8) == (0, 0):
        digits = (4 * b0 + 2 * b1 + b2, 4 * b3 + 2 * b4 + b5, 8 + b9)
    elif (b7, b8) == (0, 1):
        digits = (4 * b0 + 2 * b1 + b2, 8 + b5, 4 * b3 + 2 * b4 + b9)
    elif (b7, b8) == (1, 0):
        digits = (8 + b2, 4 * b3 + 2 * b4 + b5, 4 * b0 + 2 * b1 + b9)
    elif (b3, b4) == (0, 0):
        digits = (8 + b2, 8 + b5, 4 * b0 + 2 * b1 + b9)
    elif (b3, b4) == (0, 1):
        digits = (8 + b2, 4 * b0 + 2 * b1 + b5, 8 + b9)
    elif (b3, b4) == (1, 0):
        digits = (4 * b0 + 2 * b1 + b2, 8 + b5, 8 + b9)
    else:
        digits = (8 + b2, 8 + b5, 8 + b9)

    return 100 * digits[0] + 10 * digits[1] + digits[2]


DECLET_VALUE   = [decode_declet(declet) for declet in range(1024)]
VALUE_DECLET   = [encode_declet(value) for value in range(1000)]


def decode_trailing(trailing):
    """Value of the 110-bit trailing significand, 33 digits."""
    value = 0
    for position in range(DECLETS - 1, -1, -1):
        value = value * 1000 + DECLET_VALUE[trailing >> (10 * position) & 0x3FF]
    return value


def encode_trailing(value):
    """Canonical 110-bit trailing significand of a value below 10^33."""
    trailing = 0
    for position in range(DECLETS):
        value, group = divmod(value, 1000)
        trailing |= VALUE_DECLET[group] << (10 * position)
    return trailing


# =============================================================================
# Decimal128 fields
# =============================================================================
# Bit 127 sign, bits 126:122 combination, bits 121:110 exponent continuation,
# bits 109:0 trailing significand.

def decode(bits):
    """Sign, kind, biased exponent and coefficient (payload for a NaN)."""
    sign         = bits >> 127 & 1
    combination  = bits >> 122 & 0x1F
    continuation = bits >> 110 & 0xFFF
    trailing     = bits & ((1 << 110) - 1)

    if combination == COMBINATION_INFINITY:
        return Decoded(sign, INFINITY, 0, 0)
    if combination == COMBINATION_NAN:
        kind = SNAN if bits >> SIGNALING_BIT & 1 else QNAN
        return Decoded(sign, kind, 0, decode_trailing(trailing))

    if combination >> 3 == 0b11:
        exponent_high = combination >> 1 & 0b11
        leading       = 8 + (combination & 1)
    else:
        exponent_high = combination >> 3
        leading       = combination & 0b111

    exponent    = exponent_high << 12 | continuation
    coefficient = leading * 10 ** PAYLOAD_DIGITS + decode_trailing(trailing)
    return Decoded(sign, FINITE, exponent, coefficient)


def encode(sign, exponent, coefficient):
    """Canonical encoding of a finite value; exponent is biased, 0..12287."""
    if not 0 <= exponent <= MAX_BIASED:
        raise ValueError(f"biased exponent {exponent} out of range")
    if not 0 <= coefficient <= MAX_COEFFICIENT:
        raise ValueError(f"coefficient {coefficient} out of range")

    leading, rest = divmod(coefficient, 10 ** PAYLOAD_DIGITS)
    exponent_high = exponent >> 12
    continuation  = exponent & 0xFFF
    if leading < 8:
        combination = exponent_high << 3 | leading
    else:
        combination = 0b11000 | exponent_high << 1 | (leading & 1)

    return sign << 127 | combination << 122 | continuation << 110 | encode_trailing(rest)


def make_finite(sign, exponent, coefficient):
    """Canonical encoding of a finite value; exponent is unbiased, -6176..6111."""
    return encode(sign, exponent + BIAS, coefficient)


def make_inf(sign):
    return sign << 127 | COMBINATION_INFINITY << 122


def make_nan(sign, payload, signaling=False):
    if not 0 <= payload < 10 ** PAYLOAD_DIGITS:
        raise ValueError(f"payload {payload} out of range")
    return (sign << 127 | COMBINATION_NAN << 122 | int(signaling) << SIGNALING_BIT
            | encode_trailing(payload))


DEFAULT_NAN = make_nan(0, 0)


# =============================================================================
# Multiply
# =============================================================================

def select_nan(x, y):
    """The NaN operand whose payload the result carries."""
    for kind in (SNAN, QNAN):
        for operand in (x, y):
            if operand.kind == kind:
                return operand
    return None


def round_up(rm, sign, last_digit, round_digit, sticky):
    """Whether the kept coefficient is incremented."""
    if rm == RM_ZERO:
        return False
    if rm == RM_POSITIVE:
        return sign == 0 and (round_digit != 0 or sticky)
    if rm == RM_NEGATIVE:
        return sign == 1 and (round_digit != 0 or sticky)
    if rm == RM_TIES_AWAY:
        return round_digit >= 5
    return round_digit > 5 or (round_digit == 5 and (sticky or last_digit % 2 == 1))


def overflow_result(sign, rm):
    toward_zero = (rm == RM_ZERO
                   or (rm == RM_POSITIVE and sign == 1)
                   or (rm == RM_NEGATIVE and sign == 0))
    if toward_zero:
        return make_finite(sign, ETOP, MAX_COEFFICIENT)
    return make_inf(sign)


def round_to_format(sign, exponent, coefficient, rm):
    """Result bits and flags of an exact finite value (unbiased exponent)."""
    if coefficient == 0:
        return make_finite(sign, min(max(exponent, ETINY), ETOP), 0), 0

    digits   = len(str(coefficient))
    adjusted = exponent + digits - 1
    if adjusted > EMAX:
        return overflow_result(sign, rm), OVERFLOW | INEXACT

    tiny            = adjusted < EMIN
    result_exponent = max(exponent, adjusted - PRECISION + 1, ETINY)

    # exact, with clamping of large exponents
    if result_exponent == exponent:
        if exponent > ETOP:
            coefficient *= 10 ** (exponent - ETOP)
            exponent = ETOP
        return make_finite(sign, exponent, coefficient), 0

    # A shift beyond digits + 1 leaves the same kept, round and sticky values,
    # so it is cut there to keep the powers of ten small.
    shift                = min(result_exponent - exponent, digits + 1)
    kept, removed        = divmod(coefficient, 10 ** shift)
    round_digit, rest    = divmod(removed, 10 ** (shift - 1))
    sticky               = rest != 0

    if round_up(rm, sign, kept % 10, round_digit, sticky):
        kept += 1
        if kept > MAX_COEFFICIENT:
            kept //= 10
            result_exponent += 1

    if result_exponent > ETOP:
        return overflow_result(sign, rm), OVERFLOW | INEXACT

    flags = 0
    if round_digit != 0 or sticky:
        flags |= INEXACT
        if tiny:
            flags |= UNDERFLOW
    return make_finite(sign, result_exponent, kept), flags


def is_zero(operand):
    return operand.kind == FINITE and operand.coefficient == 0


def multiply(a, b, rm):
    """Product of two Decimal128 values: (128-bit result, 4-bit flags)."""
    x = decode(a)
    y = decode(b)

    nan = select_nan(x, y)
    if nan is not None:
        flags = INVALID if SNAN in (x.kind, y.kind) else 0
        return make_nan(nan.sign, nan.coefficient), flags

    sign = x.sign ^ y.sign
    if INFINITY in (x.kind, y.kind):
        if is_zero(x) or is_zero(y):
            return DEFAULT_NAN, INVALID
        return make_inf(sign), 0

    exponent = x.exponent + y.exponent - 2 * BIAS
    return round_to_format(sign, exponent, x.coefficient * y.coefficient, rm)


# =============================================================================
# Side information carried by the hardware
# =============================================================================

def leading_zeros(coefficient):
    if coefficient == 0:
        return PRECISION
    return PRECISION - len(str(coefficient))


def product_info(a, b):
    """Side-bus fields of the feeder for operands a and b.

    exp_sum (sum of biased exponents), lz_sum and zero are None unless kind is
    CLASS_FINITE, because the tail does not use them then. payload is the NaN
    payload carried on the multiplicand bus for CLASS_NAN, otherwise 0.
    """
    x = decode(a)
    y = decode(b)
    snan = SNAN in (x.kind, y.kind)

    nan = select_nan(x, y)
    if nan is not None:
        return ProductInfo(nan.sign, CLASS_NAN, snan, None, None, None, nan.coefficient)

    sign = x.sign ^ y.sign
    if INFINITY in (x.kind, y.kind):
        if is_zero(x) or is_zero(y):
            return ProductInfo(0, CLASS_DEFAULT_NAN, True, None, None, None, 0)
        return ProductInfo(sign, CLASS_INFINITY, False, None, None, None, 0)

    exp_sum = x.exponent + y.exponent
    lz_sum  = leading_zeros(x.coefficient) + leading_zeros(y.coefficient)
    zero    = x.coefficient == 0 or y.coefficient == 0
    return ProductInfo(sign, CLASS_FINITE, False, exp_sum, lz_sum, zero, 0)
