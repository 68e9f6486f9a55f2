"""FP32 arithmetic of the binner"""

import struct
from fractions import Fraction

SIGN = 0x80000000
ONE = 0x3F800000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
CANONICAL_NAN = 0x7FC00000

FIXED_MAX = (1 << 23) - 1
FIXED_MIN = -(1 << 23)

_NAN = "nan"
_INF = "inf"
_ZERO = "zero"
_NUMBER = "number"


# field access

def _sign(a):
    return (a >> 31) & 1


def _exponent(a):
    return (a >> 23) & 0xFF


def _fraction(a):
    return a & 0x7FFFFF


def fp_is_nan(a):
    return _exponent(a) == 0xFF and _fraction(a) != 0


def fp_is_inf(a):
    return _exponent(a) == 0xFF and _fraction(a) == 0


def fp_is_finite(a):
    return _exponent(a) != 0xFF


def fp_is_zero(a):
    """True for both zeros and for subnormals, which are flushed."""
    return _exponent(a) == 0


def fp_ftz(a):
    """Flush a subnormal to the zero of its sign, pass anything else."""
    a &= 0xFFFFFFFF
    if _exponent(a) == 0:
        return a & SIGN
    return a


def fp_neg(a):
    """Sign flip only, so a NaN keeps its payload."""
    return (a ^ SIGN) & 0xFFFFFFFF


def fp_abs(a):
    """Sign clear only, so a NaN keeps its payload."""
    return a & 0x7FFFFFFF


def _decode(a):
    """Return (kind, sign, significand, exponent), value = significand * 2**exponent."""
    a &= 0xFFFFFFFF
    sign = _sign(a)
    exponent = _exponent(a)
    fraction = _fraction(a)
    if exponent == 0xFF:
        return (_NAN if fraction else _INF), sign, 0, 0
    if exponent == 0:
        return _ZERO, sign, 0, 0
    return _NUMBER, sign, fraction | (1 << 23), exponent - 150


def _zero(sign):
    return SIGN if sign else 0


def _inf(sign):
    return NEG_INF if sign else POS_INF


def _round(sign, numerator, denominator, exponent):
    """Round sign * numerator / denominator * 2**exponent to binary32.

    The significand is rounded to 24 bits with an unbounded exponent, then a
    magnitude below 2**-126 flushes to zero and one of 2**128 or more goes to
    infinity, both with the sign of the exact value.
    """
    shift = numerator.bit_length() - denominator.bit_length() - 24
    for _ in range(2):
        if shift >= 0:
            quotient, remainder = divmod(numerator, denominator << shift)
            divisor = denominator << shift
        else:
            quotient, remainder = divmod(numerator << -shift, denominator)
            divisor = denominator
        if quotient < (1 << 24):
            break
        shift += 1

    # round to nearest, ties to even
    twice = 2 * remainder
    if twice > divisor or (twice == divisor and quotient & 1):
        quotient += 1
        if quotient == (1 << 24):
            quotient >>= 1
            shift += 1

    biased = exponent + shift + 23 + 127
    if biased < 1:
        return _zero(sign)
    if biased >= 0xFF:
        return _inf(sign)
    return (sign << 31) | (biased << 23) | (quotient - (1 << 23))


def _round_integer(sign, magnitude, exponent):
    return _round(sign, magnitude, 1, exponent)


# arithmetic

def fp_mul(a, b):
    kind_a, sign_a, mant_a, exp_a = _decode(a)
    kind_b, sign_b, mant_b, exp_b = _decode(b)
    sign = sign_a ^ sign_b
    if kind_a == _NAN or kind_b == _NAN:
        return CANONICAL_NAN
    if kind_a == _INF or kind_b == _INF:
        if kind_a == _ZERO or kind_b == _ZERO:
            return CANONICAL_NAN
        return _inf(sign)
    if kind_a == _ZERO or kind_b == _ZERO:
        return _zero(sign)
    return _round_integer(sign, mant_a * mant_b, exp_a + exp_b)


def fp_fma(a, b, c):
    kind_a, sign_a, mant_a, exp_a = _decode(a)
    kind_b, sign_b, mant_b, exp_b = _decode(b)
    kind_c, sign_c, mant_c, exp_c = _decode(c)
    sign_p = sign_a ^ sign_b
    if _NAN in (kind_a, kind_b, kind_c):
        return CANONICAL_NAN

    # infinite product or addend
    product_inf = kind_a == _INF or kind_b == _INF
    if product_inf and (kind_a == _ZERO or kind_b == _ZERO):
        return CANONICAL_NAN
    if product_inf:
        if kind_c == _INF and sign_c != sign_p:
            return CANONICAL_NAN
        return _inf(sign_p)
    if kind_c == _INF:
        return _inf(sign_c)

    # zero product or addend
    product_zero = kind_a == _ZERO or kind_b == _ZERO
    if product_zero and kind_c == _ZERO:
        return _zero(sign_p & sign_c)
    if product_zero:
        return c & 0xFFFFFFFF
    mant_p = mant_a * mant_b
    exp_p = exp_a + exp_b
    if kind_c == _ZERO:
        return _round_integer(sign_p, mant_p, exp_p)

    # exact sum of product and addend
    exponent = min(exp_p, exp_c)
    term_p = mant_p << (exp_p - exponent)
    term_c = mant_c << (exp_c - exponent)
    total = (-term_p if sign_p else term_p) + (-term_c if sign_c else term_c)
    if total == 0:
        return 0
    if total < 0:
        return _round_integer(1, -total, exponent)
    return _round_integer(0, total, exponent)


def fp_add(a, b):
    return fp_fma(a, ONE, b)


def fp_sub(a, b):
    return fp_fma(a, ONE, fp_neg(b))


def fp_div(a, b):
    kind_a, sign_a, mant_a, exp_a = _decode(a)
    kind_b, sign_b, mant_b, exp_b = _decode(b)
    sign = sign_a ^ sign_b
    if kind_a == _NAN or kind_b == _NAN:
        return CANONICAL_NAN
    if kind_a == _INF:
        if kind_b == _INF:
            return CANONICAL_NAN
        return _inf(sign)
    if kind_b == _INF:
        return _zero(sign)
    if kind_b == _ZERO:
        if kind_a == _ZERO:
            return CANONICAL_NAN
        return _inf(sign)
    if kind_a == _ZERO:
        return _zero(sign)
    return _round(sign, mant_a, mant_b, exp_a - exp_b)


def fp_rcp(a):
    return fp_div(ONE, a)


def fp_to_fixed(a):
    """Convert to signed 16.8 fixed point.

    Returns (q, saturated) with q a signed Python integer in
    [FIXED_MIN, FIXED_MAX]. The clamp is applied to the rounded value, so
    an input that rounds onto a range end is not counted as saturated.
    """
    kind, sign, mant, exponent = _decode(a)
    if kind == _NAN:
        return 0, 1
    if kind == _INF:
        return (FIXED_MIN if sign else FIXED_MAX), 1
    if kind == _ZERO:
        return 0, 0

    # round mant * 2**(exponent + 8) to an integer
    shift = exponent + 8
    if shift >= 0:
        magnitude = mant << min(shift, 40)
    else:
        right = -shift
        magnitude = mant >> right if right < 64 else 0
        remainder = mant - (magnitude << right) if right < 64 else mant
        half = 1 << (right - 1)
        if remainder > half or (remainder == half and magnitude & 1):
            magnitude += 1
    value = -magnitude if sign else magnitude

    # saturate
    if value > FIXED_MAX:
        return FIXED_MAX, 1
    if value < FIXED_MIN:
        return FIXED_MIN, 1
    return value, 0


def fixed_to_unsigned(q):
    """Two's-complement 24-bit pattern of a signed fixed-point value."""
    return q & 0xFFFFFF


# comparison, with flushed inputs and -0 == +0

def _ordered_key(a):
    a = fp_ftz(a)
    if a & 0x7FFFFFFF == 0:
        return 0
    if a & SIGN:
        return -(a & 0x7FFFFFFF)
    return a


def fp_lt(a, b):
    if fp_is_nan(a) or fp_is_nan(b):
        return False
    return _ordered_key(a) < _ordered_key(b)


def fp_le(a, b):
    if fp_is_nan(a) or fp_is_nan(b):
        return False
    return _ordered_key(a) <= _ordered_key(b)


def fp_eq(a, b):
    if fp_is_nan(a) or fp_is_nan(b):
        return False
    return _ordered_key(a) == _ordered_key(b)


# conversions for tests

def from_float(x):
    """Round a Python float to binary32 bits (RNE, subnormals kept)."""
    try:
        return struct.unpack("<I", struct.pack("<f", x))[0]
    except OverflowError:
        return NEG_INF if x < 0 else POS_INF


def to_float(a):
    return struct.unpack("<f", struct.pack("<I", a & 0xFFFFFFFF))[0]


def fp_value(a):
    """Exact value of a flushed finite input as a Fraction."""
    kind, sign, mant, exponent = _decode(a)
    if kind in (_NAN, _INF):
        raise ValueError("not finite: 0x%08x" % a)
    if kind == _ZERO:
        return Fraction(0)
    value = Fraction(mant) * (Fraction(2) ** exponent)
    return -value if sign else value
