import struct
from fractions import Fraction
from math import isqrt

FRACTION_BITS = 11
BIAS = 127
EXP_MAX = 254
MAX_BITS = (EXP_MAX << FRACTION_BITS) | ((1 << FRACTION_BITS) - 1)
SIGN_BIT = 1 << 19
ZERO = 0

FP32_MAX = Fraction((1 << 24) - 1) * Fraction(2) ** (127 - 23)


def sign(bits):
    return (bits >> 19) & 1


def exponent(bits):
    return (bits >> FRACTION_BITS) & 0xFF


def value(bits):
    e = exponent(bits)
    if e == 0:
        return Fraction(0)
    significand = (1 << FRACTION_BITS) | (bits & ((1 << FRACTION_BITS) - 1))
    shift = e - BIAS - FRACTION_BITS
    if shift >= 0:
        magnitude = Fraction(significand << shift)
    else:
        magnitude = Fraction(significand, 1 << -shift)
    return -magnitude if sign(bits) else magnitude


def value32(bits):
    e = (bits >> 23) & 0xFF
    negative = (bits >> 31) & 1
    if e == 0:
        return Fraction(0)
    if e == 255:
        magnitude = FP32_MAX
    else:
        significand = (1 << 23) | (bits & 0x7FFFFF)
        shift = e - 127 - 23
        if shift >= 0:
            magnitude = Fraction(significand << shift)
        else:
            magnitude = Fraction(significand, 1 << -shift)
    return -magnitude if negative else magnitude


def encode(x, sticky=False):
    # sticky means the true value lies a little above x, finer than any
    # rounding boundary, so it only decides ties
    if x == 0:
        return ZERO
    negative = x < 0
    magnitude = -x if negative else x
    num = magnitude.numerator
    den = magnitude.denominator

    # exponent of the leading bit
    e = num.bit_length() - den.bit_length()
    if e >= 0:
        if num < den << e:
            e -= 1
    elif num << -e < den:
        e -= 1

    # significand with the rounding remainder
    shift = FRACTION_BITS - e
    if shift >= 0:
        scaled_num = num << shift
        scaled_den = den
    else:
        scaled_num = num
        scaled_den = den << -shift
    significand, remainder = divmod(scaled_num, scaled_den)
    twice = 2 * remainder
    if twice > scaled_den or (twice == scaled_den and (sticky or significand & 1)):
        significand += 1
    if significand == 1 << (FRACTION_BITS + 1):
        significand >>= 1
        e += 1

    # flush and saturate
    if e < 1 - BIAS:
        return ZERO
    if e > EXP_MAX - BIAS:
        return MAX_BITS | (SIGN_BIT if negative else 0)
    bits = ((e + BIAS) << FRACTION_BITS) | (significand & ((1 << FRACTION_BITS) - 1))
    return bits | (SIGN_BIT if negative else 0)


def absolute(bits):
    if exponent(bits) == 0:
        return ZERO
    return bits & ~SIGN_BIT


def add(a, b):
    return encode(value(a) + value(b))


def sub(a, b):
    return encode(value(a) - value(b))


def mul(a, b):
    return encode(value(a) * value(b))


def recip(x):
    v = value(x)
    if v == 0:
        return MAX_BITS
    return encode(1 / v)


def sqrt(x):
    v = value(x)
    if v <= 0:
        return ZERO

    # integer root with at least 40 bits, then round once
    num = v.numerator
    den = v.denominator
    k = 0
    while (num << (2 * k)) < (den << 80):
        k += 1
    scaled = (num << (2 * k)) // den
    root = isqrt(scaled)
    exact = root * root == scaled and (num << (2 * k)) % den == 0
    return encode(Fraction(root, 1 << k), sticky=not exact)


def round20(bits32):
    return encode(value32(bits32))


def sub32to20(p, q):
    return encode(value32(p) - value32(q))


def from_int(n):
    return encode(Fraction(n))


def to_fp32_bits(bits):
    # register read-back: the 20-bit value widened to FP32
    if exponent(bits) == 0:
        return 0
    return ((bits >> 19) << 31) | (exponent(bits) << 23) | ((bits & 0x7FF) << 12)


def fp32_bits(x):
    return struct.unpack("<I", struct.pack("<f", float(x)))[0]
