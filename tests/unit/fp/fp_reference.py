"""Internal floating-point arithmetic of the specification, section Arithmetic.

A value is a tuple (zero, sign, exponent, significand). Zero is (1, 0, 0, 0).
"""

from fractions import Fraction

ZERO = (1, 0, 0, 0)


def decode(word):
    biased = (word >> 23) & 0xFF
    if biased == 0:
        return ZERO
    return (0, word >> 31, biased - 127, (1 << 23) | (word & 0x7FFFFF))


def encode(value):
    zero, sign, exponent, significand = value
    if zero or exponent < -126:
        return 0
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def to_fraction(value):
    zero, sign, exponent, significand = value
    if zero:
        return Fraction(0)
    magnitude = Fraction(significand) * Fraction(2) ** (exponent - 23)
    return -magnitude if sign else magnitude


def round_fraction(exact):
    """Round an exact rational to 24 bits, nearest with ties to even."""
    if exact == 0:
        return ZERO
    sign = 1 if exact < 0 else 0
    magnitude = -exact if sign else exact
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << 24:
        whole = 1 << 23
        exponent += 1
    return (0, sign, exponent, whole)


def add(a, b):
    if a[0] and b[0]:
        return ZERO
    if b[0]:
        return a
    if a[0]:
        return b
    return round_fraction(to_fraction(a) + to_fraction(b))


def negate(a):
    if a[0]:
        return a
    return (0, a[1] ^ 1, a[2], a[3])


def sub(a, b):
    return add(a, negate(b))


def mul(a, b):
    if a[0] or b[0]:
        return ZERO
    return round_fraction(to_fraction(a) * to_fraction(b))


def recip_table(index):
    return ((1 << 20) // (513 + 2 * index) + 1) // 2


def recip(a):
    zero, sign, exponent, significand = a
    if zero:
        return ZERO
    index = (significand >> 15) & 255
    seed = recip_table(index)
    product = significand * seed
    correction = ((1 << 34) - product) >> 9
    estimate = (seed * correction) >> 10
    if estimate >= 1 << 23:
        return (0, sign, -exponent - 1, estimate)
    return (0, sign, -exponent - 2, 2 * estimate)


def pack(value):
    """Bit pattern of pac_float_t: zero, sign, exponent (11), significand (24)."""
    zero, sign, exponent, significand = value
    return (zero << 36) | (sign << 35) | ((exponent & 0x7FF) << 24) | significand


def unpack(bits):
    exponent = (bits >> 24) & 0x7FF
    if exponent >= 1024:
        exponent -= 2048
    return ((bits >> 36) & 1, (bits >> 35) & 1, exponent, bits & 0xFFFFFF)
