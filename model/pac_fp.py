# Internal floating-point arithmetic

import struct
from fractions import Fraction
from typing import NamedTuple


class Value(NamedTuple):
    sign: int
    exponent: int
    significand: int

    @property
    def zero(self):
        return self.significand == 0


ZERO = Value(0, 0, 0)
HIDDEN = 1 << 23
SIGNIFICAND_LIMIT = 1 << 24

PLANE_NEAR = 0
PLANE_FAR = 1
PLANE_LEFT = 2
PLANE_RIGHT = 3
PLANE_BOTTOM = 4
PLANE_TOP = 5
PLANE_USER0 = 6
PLANES = 10


# Binary32 conversion

def decode(bits):
    bits &= 0xFFFFFFFF
    field = (bits >> 23) & 0xFF
    if field == 0:
        return ZERO
    return Value(bits >> 31, field - 127, HIDDEN | (bits & 0x7FFFFF))


def encode(value):
    if value.zero or value.exponent < -126:
        return 0
    if value.exponent > 127:
        return (value.sign << 31) | 0x7F800000
    return (value.sign << 31) | ((value.exponent + 127) << 23) | (value.significand - HIDDEN)


def is_nonfinite(bits):
    return (bits >> 23) & 0xFF == 0xFF


# Rounding

def round_exact(sign, magnitude, scale):
    """Round sign * magnitude * 2^scale to a 24-bit significand, ties to even."""
    if magnitude == 0:
        return ZERO
    length = magnitude.bit_length()
    if length <= 24:
        significand = magnitude << (24 - length)
        scale -= 24 - length
    else:
        shift = length - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        scale += shift

        # Carry out of the significand
        if significand == SIGNIFICAND_LIMIT:
            significand >>= 1
            scale += 1
    return Value(sign, scale + 23, significand)


# Add, subtract, multiply

def negate(value):
    if value.zero:
        return ZERO
    return Value(value.sign ^ 1, value.exponent, value.significand)


def add(a, b):
    if a.zero:
        return b
    if b.zero:
        return a

    # Align both operands on the smaller exponent, then sum exactly
    base = min(a.exponent, b.exponent)
    term_a = a.significand << (a.exponent - base)
    term_b = b.significand << (b.exponent - base)
    total = (-term_a if a.sign else term_a) + (-term_b if b.sign else term_b)
    return round_exact(1 if total < 0 else 0, abs(total), base - 23)


def sub(a, b):
    return add(a, negate(b))


def mul(a, b):
    if a.zero or b.zero:
        return ZERO
    return round_exact(a.sign ^ b.sign, a.significand * b.significand,
                       a.exponent + b.exponent - 46)


# Reciprocal

def recip_table(index):
    return ((1 << 20) // (513 + 2 * index) + 1) // 2


def recip_significand(significand):
    """Table and one Newton step, approximating 2^47 / significand from below."""
    index = (significand >> 15) & 0xFF
    table = recip_table(index)
    product = significand * table
    correction = ((1 << 34) - product) >> 9
    return (table * correction) >> 10


def recip(value):
    if value.zero:
        raise ZeroDivisionError("reciprocal of zero")
    estimate = recip_significand(value.significand)
    if estimate >= HIDDEN:
        return Value(value.sign, -value.exponent - 1, estimate)
    return Value(value.sign, -value.exponent - 2, 2 * estimate)


# Comparison

def is_inside(distance):
    return distance.zero or distance.sign == 0


def magnitude_less(a, b):
    """True when |a| < |b|."""
    if a.zero:
        return not b.zero
    if b.zero:
        return False
    return (a.exponent, a.significand) < (b.exponent, b.significand)


# Plane distances

def plane_distance(components, plane, depth_zero_one, guard_x, guard_y):
    """Distance of one vertex to one plane; components are decoded x, y, z, w, d0 to d3."""
    x, y, z, w = components[0:4]
    if plane == PLANE_NEAR:
        return z if depth_zero_one else add(z, w)
    if plane == PLANE_FAR:
        return sub(w, z)
    if plane == PLANE_LEFT:
        return add(mul(guard_x, w), x)
    if plane == PLANE_RIGHT:
        return sub(mul(guard_x, w), x)
    if plane == PLANE_BOTTOM:
        return add(mul(guard_y, w), y)
    if plane == PLANE_TOP:
        return sub(mul(guard_y, w), y)
    return components[4 + plane - PLANE_USER0]


# Cut vertex

def cut_parameter(distance_p, distance_q):
    """t = d(P) * recip(d(P) - d(Q)) for the smaller-magnitude endpoint P."""
    return mul(distance_p, recip(sub(distance_p, distance_q)))


def interpolate(t, component_p, component_q):
    """P.c + t * (Q.c - P.c), each operation rounded."""
    return add(component_p, mul(t, sub(component_q, component_p)))


# Stimulus and checking helpers, outside the rounding path

def float_bits(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def to_fraction(value):
    if value.zero:
        return Fraction(0)
    magnitude = Fraction(value.significand) * Fraction(2) ** (value.exponent - 23)
    return -magnitude if value.sign else magnitude


def from_fraction(number):
    """Round an exact rational to the internal format, for reference checks."""
    if number == 0:
        return ZERO
    sign = 1 if number < 0 else 0
    magnitude = abs(number)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    # Python's round() on a Fraction takes ties to even
    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand == SIGNIFICAND_LIMIT:
        significand >>= 1
        exponent += 1
    return Value(sign, exponent, significand)
