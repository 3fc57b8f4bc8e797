#!/usr/bin/env python3
"""Test vectors of the 20-bit primitives, rounded once from exact rationals."""

import argparse
import math
import random
from fractions import Fraction
from pathlib import Path

LARGEST = (254 << 11) | 0x7FF


def value20(x):
    exponent = (x >> 11) & 0xFF
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction(2048 + (x & 0x7FF), 2048) * Fraction(2) ** (exponent - 127)
    return -magnitude if x >> 19 else magnitude


def value32(x):
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if exponent == 0:
        return Fraction(0)
    if exponent == 255:
        exponent = 254
        fraction = 0x7FFFFF
    magnitude = Fraction(0x800000 + fraction, 0x800000) * Fraction(2) ** (exponent - 127)
    return -magnitude if x >> 31 else magnitude


def pack(sign, power, significand):
    """Pack significand * 2^(power - 11), significand in [2048, 4096]."""
    if significand == 4096:
        significand = 2048
        power += 1
    exponent = power + 127
    if exponent < 1:
        return 0
    if exponent > 254:
        return (sign << 19) | LARGEST
    return (sign << 19) | (exponent << 11) | (significand - 2048)


def round20(value):
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    power = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** power > magnitude:
        power -= 1
    scaled = magnitude / Fraction(2) ** (power - 11)
    significand = math.floor(scaled)
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand % 2):
        significand += 1
    return pack(sign, power, significand)


def add(a, b):
    return round20(value20(a) + value20(b))


def mul(a, b):
    return round20(value20(a) * value20(b))


def recip(a, _b=0):
    if (a >> 11) & 0xFF == 0:
        return LARGEST
    return round20(1 / value20(a))


def sqrt(a, _b=0):
    value = value20(a)
    if value <= 0:
        return 0
    power = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** power > value:
        power -= 1
    root_power = power // 2
    square = value * Fraction(2) ** (2 * (11 - root_power))
    significand = math.isqrt(math.floor(square))
    midpoint = Fraction(2 * significand + 1, 2) ** 2
    if square > midpoint or (square == midpoint and significand % 2):
        significand += 1
    return pack(0, root_power, significand)


def fp32_round(a, _b=0):
    return round20(value32(a))


def fp32_sub(a, b):
    return round20(value32(a) - value32(b))


def random20(rng):
    kind = rng.random()
    if kind < 0.04:
        return rng.getrandbits(1) << 19 | rng.getrandbits(11)
    if kind < 0.10:
        exponent = rng.choice([1, 2, 3, 252, 253, 254])
    elif kind < 0.55:
        exponent = rng.randint(100, 154)
    else:
        exponent = rng.randint(1, 254)
    fraction = rng.getrandbits(11)
    if rng.random() < 0.15:
        fraction = rng.choice([0, 1, 0x7FF, 0x7FE, 0x400, 0x3FF])
    return rng.getrandbits(1) << 19 | exponent << 11 | fraction


def near20(rng, a):
    """An operand close to a in exponent, for alignment and cancellation."""
    exponent = (a >> 11) & 0xFF
    roll = rng.random()
    if roll < 0.25:
        return (a ^ (1 << 19)) + rng.randint(-3, 3) & 0xFFFFF
    shift = rng.randint(-16, 16) if roll < 0.85 else rng.randint(-40, 40)
    exponent = min(max(exponent + shift, 0), 254)
    return rng.getrandbits(1) << 19 | exponent << 11 | rng.getrandbits(11)


def random32(rng):
    kind = rng.random()
    if kind < 0.03:
        return rng.getrandbits(1) << 31 | rng.getrandbits(23)
    if kind < 0.06:
        return rng.getrandbits(1) << 31 | 255 << 23 | rng.choice([0, rng.getrandbits(23)])
    if kind < 0.12:
        exponent = rng.choice([1, 2, 253, 254])
    elif kind < 0.70:
        exponent = rng.randint(110, 145)
    else:
        exponent = rng.randint(1, 254)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.2:
        fraction = (fraction & ~0xFFF) | rng.choice([0x800, 0x7FF, 0x801, 0, 0xFFF])
    return rng.getrandbits(1) << 31 | exponent << 23 | fraction


def near32(rng, a):
    roll = rng.random()
    if roll < 0.25:
        return (a + rng.randint(-70000, 70000)) & 0xFFFFFFFF
    exponent = (a >> 23) & 0xFF
    shift = rng.randint(-30, 30)
    exponent = min(max(exponent + shift, 0), 255)
    return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)


def vectors(operation, count, rng):
    if operation in ("recip", "sqrt"):
        function = recip if operation == "recip" else sqrt
        for a in range(1 << 20):
            yield a, 0, function(a)
        return
    for _ in range(count):
        if operation == "add":
            a = random20(rng)
            b = near20(rng, a) if rng.random() < 0.7 else random20(rng)
            yield a, b, add(a, b)
        elif operation == "mul":
            a = random20(rng)
            b = random20(rng)
            if rng.random() < 0.3:
                target = rng.choice([0, 1, 2, 254, 255, 256, 127])
                exponent = min(max(target + 127 - ((a >> 11) & 0xFF) + rng.randint(-1, 1), 1), 254)
                b = b & ~(0xFF << 11) | exponent << 11
            yield a, b, mul(a, b)
        elif operation == "mul_integer":
            a = random20(rng)
            if rng.random() < 0.5:
                b = random20(rng) & ~0x1F
            else:
                b = round20(Fraction(rng.randint(-127, 127)))
            yield a, b, mul(a, b)
        elif operation == "fp32_round":
            a = random32(rng)
            yield a, 0, fp32_round(a)
        elif operation == "fp32_sub":
            a = random32(rng)
            b = near32(rng, a) if rng.random() < 0.7 else random32(rng)
            yield a, b, fp32_sub(a, b)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("operation",
                        choices=["add", "mul", "mul_integer", "recip", "sqrt", "fp32_round", "fp32_sub"])
    parser.add_argument("output", type=Path)
    parser.add_argument("--count", type=int, default=300000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    arguments = parser.parse_args()

    # each line holds a, b and the expected result in 8, 8 and 5 hex digits
    rng = random.Random(arguments.seed)
    lines = []
    for a, b, y in vectors(arguments.operation, arguments.count, rng):
        lines.append(f"{a:08x}{b:08x}{y:05x}\n")
    if arguments.corrupt:
        index = len(lines) // 2
        expected = int(lines[index][16:21], 16) ^ 1
        lines[index] = f"{lines[index][:16]}{expected:05x}\n"
    arguments.output.write_text("".join(lines))
    print(f"{arguments.operation}: {len(lines)} vectors")


if __name__ == "__main__":
    main()
