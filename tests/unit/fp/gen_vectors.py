#!/usr/bin/env python3
"""FP unit test vectors"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import fp32  # noqa: E402

OPERATIONS = ("mul", "fma", "rcp", "div", "to_fixed")

SIGN = 0x80000000
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def bits(sign, exponent, fraction):
    return ((sign & 1) << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def expected(operation, operands):
    if operation == "mul":
        return [fp32.fp_mul(*operands)]
    if operation == "fma":
        return [fp32.fp_fma(*operands)]
    if operation == "rcp":
        return [fp32.fp_rcp(*operands)]
    if operation == "div":
        return [fp32.fp_div(*operands)]
    q, saturated = fp32.fp_to_fixed(*operands)
    return [fp32.fixed_to_unsigned(q), saturated]


def format_line(operation, operands):
    fields = ["%08x" % x for x in operands]
    results = expected(operation, operands)
    if operation == "to_fixed":
        fields += ["%06x" % results[0], "%x" % results[1]]
    else:
        fields += ["%08x" % results[0]]
    return " ".join(fields)


# special operands

def special_values():
    values = [
        0x00000000, 0x80000000,             # zeros
        0x00000001, 0x807FFFFF, 0x00400000,  # subnormals
        0x7F800000, 0xFF800000,             # infinities
        0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x7FFFFFFF,  # quiet and signalling NaNs
        0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x40000000,
        MIN_NORMAL, MIN_NORMAL | SIGN, 0x00800001, 0x00FFFFFF,
        MAX_NORMAL, MAX_NORMAL | SIGN, 0x7F000000, 0x7EFFFFFF,
    ]
    return values


def random_finite(rng, low=1, high=254):
    return bits(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_word(rng):
    """Random bits, with the exponent often near its ends."""
    choice = rng.random()
    if choice < 0.5:
        return rng.getrandbits(32)
    if choice < 0.7:
        return random_finite(rng, 100, 154)
    if choice < 0.8:
        return random_finite(rng, 1, 8)
    if choice < 0.9:
        return random_finite(rng, 247, 254)
    return rng.choice(special_values()) ^ (rng.getrandbits(1) << 31)


def rounding_remainder(numerator, denominator):
    """Return 'tie', 'exact' or 'inexact' for a positive ratio rounded to 24 bits."""
    shift = numerator.bit_length() - denominator.bit_length() - 24
    while True:
        if shift >= 0:
            quotient, remainder = divmod(numerator, denominator << shift)
            divisor = denominator << shift
        else:
            quotient, remainder = divmod(numerator << -shift, denominator)
            divisor = denominator
        if quotient < (1 << 24):
            break
        shift += 1
    if remainder == 0:
        return "exact"
    if 2 * remainder == divisor:
        return "tie"
    return "inexact"


def significand(a):
    return (a & 0x7FFFFF) | (1 << 23)


# corner vectors per operation

def corners_mul(rng):
    vectors = []
    specials = special_values()
    for a in specials:
        for b in specials:
            vectors.append((a, b))

    # products that are exact ties, both signs
    found = 0
    while found < 200:
        a = bits(rng.getrandbits(1), rng.randint(100, 154), rng.getrandbits(12) << 11)
        b = bits(rng.getrandbits(1), rng.randint(100, 154), rng.getrandbits(13) << 10)
        if rounding_remainder(significand(a) * significand(b), 1) == "tie":
            vectors.append((a, b))
            found += 1

    # overflow boundary, largest finite products and just above
    for _ in range(150):
        a = bits(rng.getrandbits(1), rng.randint(127, 254), rng.getrandbits(23))
        target = 254 + 127 - ((a >> 23) & 0xFF)
        b = bits(rng.getrandbits(1), target + rng.randint(-1, 1), rng.choice([0, 0x7FFFFF, rng.getrandbits(23)]))
        vectors.append((a, b))
    vectors.append((0x3F800000 | 0x7FFFFF, MAX_NORMAL))
    vectors.append((0x3F800001, MAX_NORMAL))
    vectors.append((0x3F7FFFFF, MAX_NORMAL))

    # underflow boundary around 2**-126
    for _ in range(250):
        a = bits(rng.getrandbits(1), rng.randint(1, 126), rng.getrandbits(23))
        target = 1 + 127 - ((a >> 23) & 0xFF)
        b = bits(rng.getrandbits(1), target + rng.randint(-1, 1), rng.choice([0, 0x7FFFFF, rng.getrandbits(23)]))
        vectors.append((a, b))
    vectors.append((0x3F7FFFFF, 0x00800001))   # rounds up to 2**-126
    vectors.append((0x3F7FFFFF, 0x00800000))   # just below, flushed
    vectors.append((0x3F000000, 0x01000000))   # exactly 2**-126
    vectors.append((0x3F7FFFFE, 0x00800001))
    return vectors


def corners_fma(rng):
    vectors = []
    specials = special_values()
    picks = [0x00000000, 0x80000000, 0x807FFFFF, 0x7F800000, 0xFF800000,
             0xFF800001, 0x3F800000, 0xBF800000, MAX_NORMAL]
    for a in picks:
        for b in picks:
            for c in picks:
                vectors.append((a, b, c))

    # exact cancellation and its neighbours
    for _ in range(200):
        a = random_finite(rng, 60, 190)
        b = random_finite(rng, 60, 190)
        product = fp32.fp_mul(a, b)
        if not fp32.fp_is_finite(product) or fp32.fp_is_zero(product):
            continue
        offset = rng.choice([0, 0, 1, -1, 2, -2])
        vectors.append((a, b, fp32.fp_neg(product) + offset))

    # exact zero with a product whose terms are exact
    for _ in range(50):
        exponent = rng.randint(100, 150)
        a = bits(rng.getrandbits(1), exponent, rng.getrandbits(8) << 15)
        b = bits(rng.getrandbits(1), 254 - exponent, rng.getrandbits(8) << 15)
        product = fp32.fp_mul(a, b)
        vectors.append((a, b, fp32.fp_neg(product)))

    # addend at every alignment distance around the window edges
    for _ in range(350):
        a = random_finite(rng, 100, 154)
        b = random_finite(rng, 100, 154)
        distance = rng.randint(-80, 80)
        exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + distance
        if 1 <= exponent <= 254:
            c = bits(rng.getrandbits(1), exponent, rng.choice([0, 0x7FFFFF, rng.getrandbits(23)]))
            vectors.append((a, b, c))

    # ties after the addition
    found = 0
    while found < 150:
        a = bits(rng.getrandbits(1), rng.randint(120, 134), rng.getrandbits(10) << 13)
        b = bits(rng.getrandbits(1), rng.randint(120, 134), rng.getrandbits(10) << 13)
        c = bits(rng.getrandbits(1), rng.randint(115, 140), rng.getrandbits(23))
        value = fp32.fp_value(a) * fp32.fp_value(b) + fp32.fp_value(c)
        if value != 0 and rounding_remainder(abs(value.numerator), value.denominator) == "tie":
            vectors.append((a, b, c))
            found += 1

    # underflow by cancellation and at 2**-126
    for _ in range(200):
        a = random_finite(rng, 1, 70)
        b = random_finite(rng, 60, 127)
        product = fp32.fp_mul(a, b)
        c = fp32.fp_neg(product) ^ rng.getrandbits(rng.randint(1, 6))
        vectors.append((a, b, c))
    vectors.append((0x3F7FFFFF, 0x00800001, 0x00000000))
    vectors.append((0x00800000, 0x3F800000, 0x80800000))
    vectors.append((0x00800001, 0x3F800000, 0x80800000))

    # product beyond the range that the addend brings back, and overflow
    vectors.append((0x7F000000, 0x40000000, 0xFF7FFFFF))
    vectors.append((0x7F7FFFFF, 0x3F800001, 0xFF7FFFFF))
    vectors.append((0x7F7FFFFF, 0x3F800001, 0x73800000))
    vectors.append((0x7F7FFFFF, 0x3F800000, 0x73800000))
    vectors.append((0x7F7FFFFF, 0x3F800000, 0x73000000))
    vectors.append((0x7F7FFFFF, 0x3F800000, 0x7F7FFFFF))
    for _ in range(100):
        a = random_finite(rng, 190, 254)
        b = random_finite(rng, 120, 190)
        c = random_finite(rng, 240, 254)
        vectors.append((a, b, c))
    return vectors


def corners_rcp(rng):
    vectors = [(a,) for a in special_values()]
    for exponent in range(256):
        for fraction in (0, 1, 0x7FFFFF, rng.getrandbits(23)):
            vectors.append((bits(rng.getrandbits(1), exponent, fraction),))
    return vectors


def corners_div(rng):
    vectors = []
    specials = special_values()
    for a in specials:
        for b in specials:
            vectors.append((a, b))

    # exact quotients and equal significands
    for _ in range(200):
        b = random_finite(rng, 100, 154)
        k = rng.randint(1, 4095)
        a = fp32.fp_mul(b, fp32.from_float(float(k)))
        vectors.append((a, b))
        vectors.append((bits(rng.getrandbits(1), rng.randint(1, 254), b & 0x7FFFFF), b))

    # overflow and underflow boundaries
    for _ in range(200):
        a = random_finite(rng, 1, 254)
        exponent = ((a >> 23) & 0xFF) - 127 - rng.choice([127, 126, 128, -126, -125, -127])
        if 1 <= exponent <= 254:
            b = bits(rng.getrandbits(1), exponent, rng.choice([0, 0x7FFFFF, rng.getrandbits(23)]))
            vectors.append((a, b))
    vectors.append((MAX_NORMAL, 0x3F7FFFFF))
    vectors.append((MAX_NORMAL, 0x3F800001))
    vectors.append((MIN_NORMAL, 0x3F800001))
    vectors.append((MIN_NORMAL, 0x3F7FFFFF))
    vectors.append((MIN_NORMAL, 0x40000000))
    vectors.append((0x00FFFFFF, 0x40000000))
    return vectors


def corners_to_fixed(rng):
    vectors = [(a,) for a in special_values()]
    for exponent in range(256):
        for fraction in (0, 1, 0x400000, 0x7FFFFF):
            vectors.append((bits(rng.getrandbits(1), exponent, fraction),))

    # ties at every position and the ends of the range
    for _ in range(200):
        integer = rng.randint(-(1 << 23), (1 << 23) - 1)
        vectors.append((fp32.from_float((integer + 0.5) / 256.0),))
    for value in (32767.99609375, 32767.998046875, 32767.9990234375, 32768.0,
                  -32768.0, -32768.001953125, -32768.00390625, -32767.998046875,
                  0.5 / 256, 1.5 / 256, -0.5 / 256, -1.5 / 256, 0.25 / 256, 0.75 / 256):
        vectors.append((fp32.from_float(value),))
    return vectors


CORNERS = {
    "mul": corners_mul,
    "fma": corners_fma,
    "rcp": corners_rcp,
    "div": corners_div,
    "to_fixed": corners_to_fixed,
}

ARITY = {"mul": 2, "fma": 3, "rcp": 1, "div": 2, "to_fixed": 1}

COLUMNS = {
    "mul": "a b result",
    "fma": "a b c result",
    "rcp": "a result",
    "div": "a b result",
    "to_fixed": "a fixed saturated",
}


def random_operands(operation, rng):
    operands = [random_word(rng) for _ in range(ARITY[operation])]
    if operation == "fma" and rng.random() < 0.3:
        # addend near the product, for cancellation
        product = fp32.fp_mul(operands[0], operands[1])
        if fp32.fp_is_finite(product):
            operands[2] = fp32.fp_neg(product) ^ rng.getrandbits(rng.randint(0, 24))
    if operation == "to_fixed" and rng.random() < 0.7:
        operands[0] = random_finite(rng, 100, 150)
    return tuple(operands)


def write_file(path, operation, header, vectors):
    print("writing %d %s vectors to %s" % (len(vectors), operation, path))
    with open(path, "w") as handle:
        handle.write("# Generated by tests/unit/fp/gen_vectors.py from model/fp32.py, do not edit.\n")
        handle.write("# %s, hex columns: %s\n" % (header, COLUMNS[operation]))
        for operands in vectors:
            handle.write(format_line(operation, operands) + "\n")


def flip_result(operation, source, target, line_number=20):
    """Copy a vector file with bit 0 of one expected result flipped."""
    column = ARITY[operation]
    data_lines = 0
    with open(source) as handle, open(target, "w") as output:
        for line in handle:
            if not line.startswith("#"):
                data_lines += 1
                if data_lines == line_number:
                    fields = line.split()
                    width = len(fields[column])
                    fields[column] = "%0*x" % (width, int(fields[column], 16) ^ 1)
                    line = " ".join(fields) + "\n"
            output.write(line)
    print("flipped bit 0 of the result on vector line %d of %s" % (line_number, target))


def main():
    parser = argparse.ArgumentParser(description="Write FP test vectors from the reference model.")
    parser.add_argument("--corners", metavar="DIR", help="write corner vectors to DIR")
    parser.add_argument("--random", metavar="DIR", help="write random vectors to DIR")
    parser.add_argument("--count", type=int, default=20000, help="random vectors per operation")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    parser.add_argument("--operation", choices=OPERATIONS, action="append", help="limit to one operation")
    parser.add_argument("--flip", nargs=2, metavar=("SOURCE", "TARGET"),
                        help="copy one vector file with one result bit flipped, for a bench fault check")
    args = parser.parse_args()
    operations = args.operation or OPERATIONS

    if args.flip:
        if not args.operation or len(args.operation) != 1:
            sys.exit("--flip needs exactly one --operation")
        flip_result(args.operation[0], args.flip[0], args.flip[1])

    if args.corners:
        os.makedirs(args.corners, exist_ok=True)
        for operation in operations:
            rng = random.Random("corners-" + operation)
            vectors = list(dict.fromkeys(CORNERS[operation](rng)))
            if len(vectors) > 2000:
                sys.exit("too many %s corner vectors: %d" % (operation, len(vectors)))
            write_file(os.path.join(args.corners, operation + ".vec"), operation, "corner vectors", vectors)

    if args.random:
        os.makedirs(args.random, exist_ok=True)
        for operation in operations:
            rng = random.Random("%s-%d" % (operation, args.seed))
            vectors = [random_operands(operation, rng) for _ in range(args.count)]
            write_file(os.path.join(args.random, operation + "_random.vec"), operation,
                       "random vectors, seed %d" % args.seed, vectors)


if __name__ == "__main__":
    main()
