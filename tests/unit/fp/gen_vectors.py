#!/usr/bin/env python3
"""Write random and corner-case vectors for the floating-point unit tests."""

import os
import random
import sys

import fp_reference as fp

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import pac_fp  # noqa: E402


def official(operation, *operands):
    """Result of the reference model, checked against the exact-rational reference here."""
    values = [pac_fp.ZERO if o[0] else pac_fp.Value(o[1], o[2], o[3]) for o in operands]
    value = getattr(pac_fp, operation)(*values)
    converted = fp.ZERO if value.zero else (0, value.sign, value.exponent, value.significand)
    own = getattr(fp, operation)(*operands)
    if converted != own:
        raise SystemExit(f"reference disagreement in {operation}{operands}: model {converted}, exact {own}")
    return converted


def random_value(rng, exponent_range=120):
    choice = rng.random()
    if choice < 0.05:
        return fp.ZERO
    if choice < 0.35:
        return fp.decode(rng.getrandbits(32) & 0x7F7FFFFF | (rng.getrandbits(1) << 31))
    significand = (1 << 23) | rng.getrandbits(23)
    if rng.random() < 0.3:
        significand &= ~((1 << rng.randrange(0, 23)) - 1)
        significand |= 1 << 23
    return (0, rng.getrandbits(1), rng.randrange(-exponent_range, exponent_range + 1), significand)


def near(rng, value, difference):
    zero, sign, exponent, significand = value
    if zero:
        return fp.ZERO
    other = (1 << 23) | rng.getrandbits(23)
    if rng.random() < 0.5:
        other = significand + rng.randrange(-3, 4)
        other = min(max(other, 1 << 23), (1 << 24) - 1)
    return (0, rng.getrandbits(1), exponent - difference, other)


def add_pairs(rng, count):
    pairs = []
    for _ in range(count):
        a = random_value(rng)
        kind = rng.random()
        if kind < 0.4:
            b = near(rng, a, rng.randrange(0, 40))
        elif kind < 0.55:
            b = fp.negate(a) if rng.random() < 0.5 else near(rng, a, rng.randrange(0, 3))
            if not b[0] and rng.random() < 0.5:
                b = (0, a[1] ^ 1, b[2], b[3])
        elif kind < 0.7 and not a[0]:
            # Half an ulp or a bit more or less below a
            b = (0, rng.getrandbits(1), a[2] - 24 - rng.randrange(0, 3), 1 << 23 | (rng.getrandbits(1) * rng.getrandbits(23)))
        else:
            b = random_value(rng)
        if rng.random() < 0.5:
            a, b = b, a
        pairs.append((a, b))
    big = (0, 0, 600 - 300, (1 << 24) - 1)
    pairs += [(fp.ZERO, fp.ZERO), (big, big), (fp.negate(big), fp.negate(big)), (big, fp.negate(big))]
    pairs += [((0, 0, 0, 1 << 23), (0, 1, -24, 1 << 23)), ((0, 0, 0, (1 << 23) + 1), (0, 0, -24, 1 << 23))]
    pairs += [((0, 0, 0, (1 << 23)), (0, 0, -24, 1 << 23)), ((0, 0, 0, 1 << 23), (0, 1, -25, 1 << 23))]
    return pairs


def mul_pairs(rng, count):
    pairs = []
    for _ in range(count):
        a = random_value(rng, 280)
        b = random_value(rng, 280)
        if rng.random() < 0.3 and not a[0] and not b[0]:
            # Sparse significands make exact ties likely
            a = (0, a[1], a[2], (1 << 23) | (rng.getrandbits(6) << rng.randrange(0, 18)))
            b = (0, b[1], b[2], (1 << 23) | (rng.getrandbits(6) << rng.randrange(0, 18)))
        pairs.append((a, b))
    ones = (0, 0, 5, (1 << 24) - 1)
    pairs += [(ones, ones), (ones, (0, 1, -3, (1 << 23) + 1)), (fp.ZERO, ones), (ones, fp.ZERO)]
    pairs += [((0, 0, 300, 1 << 23), (0, 1, 299, (1 << 24) - 1)), ((0, 1, -300, 1 << 23), (0, 1, -299, 1 << 23))]
    return pairs


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 20000
    folder = sys.argv[3] if len(sys.argv) > 3 else "."
    rng = random.Random(seed)

    # Adder
    ties = 0
    with open(f"{folder}/add.hex", "w") as handle:
        for a, b in add_pairs(rng, count):
            exact = fp.to_fraction(a) + fp.to_fraction(b)
            expected = official("add", a, b)
            if exact != 0 and exact != fp.to_fraction(expected):
                difference = abs(exact - fp.to_fraction(expected))
                ulp = fp.to_fraction((0, 0, expected[2], 1 << 23)) / (1 << 23)
                ties += difference * 2 == ulp
            handle.write(f"{fp.pack(a):010x} {fp.pack(b):010x} {fp.pack(expected):010x}\n")
    print(f"add: {count} random vectors, {ties} exact ties")

    # Multiplier
    ties = 0
    with open(f"{folder}/mul.hex", "w") as handle:
        for a, b in mul_pairs(rng, count):
            expected = official("mul", a, b)
            if not expected[0]:
                exact = fp.to_fraction(a) * fp.to_fraction(b)
                ulp = fp.to_fraction((0, 0, expected[2], 1 << 23)) / (1 << 23)
                ties += abs(exact - fp.to_fraction(expected)) * 2 == ulp
            handle.write(f"{fp.pack(a):010x} {fp.pack(b):010x} {fp.pack(expected):010x}\n")
    print(f"mul: {count} random vectors, {ties} exact ties")

    # Reciprocal, every table interval at both ends and at random
    with open(f"{folder}/recip.hex", "w") as handle:
        values = []
        for index in range(256):
            base = (1 << 23) | (index << 15)
            values += [base, base | 0x7FFF, base | rng.getrandbits(15)]
        values += [(1 << 23) | rng.getrandbits(23) for _ in range(count // 4)]
        for significand in values:
            a = (0, rng.getrandbits(1), rng.randrange(-300, 301), significand)
            handle.write(f"{fp.pack(a):010x} {0:010x} {fp.pack(official('recip', a)):010x}\n")
    print(f"recip: {len(values)} vectors")

    # Decoder and encoder
    with open(f"{folder}/convert.hex", "w") as handle:
        words = [0, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x7F7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000]
        words += [rng.getrandbits(32) for _ in range(count // 4)]
        for word in words:
            handle.write(f"{word:010x} {fp.pack(fp.decode(word)):010x} 0\n")
        values = [fp.ZERO, (0, 1, -126, 1 << 23), (0, 0, -127, (1 << 24) - 1), (0, 1, 127, (1 << 24) - 1), (0, 0, 128, 1 << 23), (0, 1, -600, 1 << 23), (0, 0, 600, 1 << 23)]
        values += [random_value(rng, 200) for _ in range(count // 4)]
        for value in values:
            handle.write(f"{fp.pack(value):010x} {fp.encode(value):010x} 1\n")
    print(f"convert: {len(words)} decodes, {len(values)} encodes")


if __name__ == "__main__":
    main()
