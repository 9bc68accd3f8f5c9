# FP32 arithmetic with flush to zero

import os
import struct
import sys

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
SIGN_BIT = 0x80000000
MAGNITUDE_MASK = 0x7FFFFFFF
FRACTION_MASK = 0x7FFFFF


# Fields and classes

def sign_of(a):
    return (a >> 31) & 1


def exponent_field(a):
    return (a >> 23) & 0xFF


def fraction_field(a):
    return a & FRACTION_MASK


def flush(a):
    if exponent_field(a) == 0:
        return a & SIGN_BIT
    return a


def is_nan(a):
    return exponent_field(a) == 0xFF and fraction_field(a) != 0


def is_infinite(a):
    return (a & MAGNITUDE_MASK) == POSITIVE_INFINITY


def is_zero(a):
    return (flush(a) & MAGNITUDE_MASK) == 0


def classify(a):
    if is_nan(a):
        return "nan"
    if is_infinite(a):
        return "infinity"
    if is_zero(a):
        return "zero"
    return "normal"


def significand(a):
    # Give a normal value as integer x 2^exponent
    return (1 << 23) | fraction_field(a), exponent_field(a) - 150


# Rounding

def round_to_fp32(sign, integer, exponent):
    # Round (-1)^sign x integer x 2^exponent with an unbounded exponent
    length = integer.bit_length()
    if length > 24:
        shift = length - 24
        kept = integer >> shift
        rest = integer & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = integer << (24 - length)
        exponent -= 24 - length

    # Flush or overflow after rounding
    biased = exponent + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | (biased << 23) | (kept & FRACTION_MASK)


# Operations

def add(a, b):
    a = flush(a)
    b = flush(b)

    # Handle special operands
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinite(a) and is_infinite(b):
        return a if a == b else CANONICAL_NAN
    if is_infinite(a):
        return a
    if is_infinite(b):
        return b
    if is_zero(a) and is_zero(b):
        return a & b
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    # Form the exact sum
    integer_a, exponent_a = significand(a)
    integer_b, exponent_b = significand(b)
    base = min(exponent_a, exponent_b)
    term_a = integer_a << (exponent_a - base)
    term_b = integer_b << (exponent_b - base)
    if sign_of(a):
        term_a = -term_a
    if sign_of(b):
        term_b = -term_b
    total = term_a + term_b
    if total == 0:
        return 0
    return round_to_fp32(1 if total < 0 else 0, abs(total), base)


def mul(a, b):
    a = flush(a)
    b = flush(b)
    sign = sign_of(a) ^ sign_of(b)

    # Handle special operands
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_infinite(a) or is_infinite(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        return (sign << 31) | POSITIVE_INFINITY
    if is_zero(a) or is_zero(b):
        return sign << 31

    # Form the exact product
    integer_a, exponent_a = significand(a)
    integer_b, exponent_b = significand(b)
    return round_to_fp32(sign, integer_a * integer_b, exponent_a + exponent_b)


def neg(a):
    a = flush(a)
    if is_nan(a):
        return CANONICAL_NAN
    return a ^ SIGN_BIT


# Comparisons

def order_key(a):
    magnitude = a & MAGNITUDE_MASK
    return -magnitude if sign_of(a) else magnitude


def greater(a, b):
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return False
    return order_key(a) > order_key(b)


def minimum(a, b):
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    return b if greater(a, b) else a


# Conversions for tests

def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(a):
    return struct.unpack("<f", struct.pack("<I", a))[0]


# Self-test against numpy and hand cases

DIRECTED_CASES = [
    # (operation, a, b, expected)
    ("add", 0x3F800000, 0xBF800000, 0x00000000),
    ("add", 0x80000000, 0x80000000, 0x80000000),
    ("add", 0x80000000, 0x00000000, 0x00000000),
    ("add", 0x80000001, 0x80000000, 0x80000000),
    ("add", 0x00000001, 0x3F800000, 0x3F800000),
    ("add", 0x00800001, 0x80800000, 0x00000000),
    ("add", 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    ("add", 0x7F7FFFFF, 0x73000000, 0x7F800000),
    ("add", 0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    ("add", 0x7F800000, 0xFF800000, CANONICAL_NAN),
    ("add", 0x7F800000, 0x3F800000, 0x7F800000),
    ("add", 0x7FC00001, 0x3F800000, CANONICAL_NAN),
    ("add", 0xFFFFFFFF, 0x3F800000, CANONICAL_NAN),
    ("add", 0x3F800000, 0x33800000, 0x3F800000),
    ("add", 0x3F800001, 0x33800000, 0x3F800002),
    ("mul", 0x3F7FFFFF, 0x00800000, 0x00000000),
    ("mul", 0x3F7FFFFE, 0x00800001, 0x00800000),
    ("mul", 0xBF7FFFFE, 0x00800001, 0x80800000),
    ("mul", 0x1F800000, 0x1F800000, 0x00000000),
    ("mul", 0x20000000, 0x20000000, 0x00800000),
    ("mul", 0x7F7FFFFF, 0x40000000, 0x7F800000),
    ("mul", 0x7F800000, 0x00000000, CANONICAL_NAN),
    ("mul", 0x7F800000, 0x00000001, CANONICAL_NAN),
    ("mul", 0xFF800000, 0x3F800000, 0xFF800000),
    ("mul", 0x80000000, 0x3F800000, 0x80000000),
    ("mul", 0x00400000, 0x7F000000, 0x00000000),
    ("mul", 0x7FA00000, 0x3F800000, CANONICAL_NAN),
    ("neg", 0x3F800000, None, 0xBF800000),
    ("neg", 0x00000000, None, 0x80000000),
    ("neg", 0x00000005, None, 0x80000000),
    ("neg", 0xFFC00001, None, CANONICAL_NAN),
    ("min", 0x00000000, 0x80000000, 0x00000000),
    ("min", 0x80000000, 0x00000000, 0x80000000),
    ("min", 0x3F800000, 0xBF800000, 0xBF800000),
    ("min", 0x3F800000, 0x7FC00000, CANONICAL_NAN),
    ("min", 0xFF800000, 0x3F800000, 0xFF800000),
    ("gt", 0x00000000, 0x80000000, False),
    ("gt", 0x3F800000, 0x00000000, True),
    ("gt", 0x7FC00000, 0x00000000, False),
    ("gt", 0x7F800000, 0x7F7FFFFF, True),
]


def show(value):
    return str(value) if isinstance(value, bool) else f"{value:08x}"


def run_directed(operations):
    failures = 0
    for name, a, b, expected in DIRECTED_CASES:
        result = operations[name](a) if b is None else operations[name](a, b)
        if result != expected:
            failures += 1
            operands = f"{a:08x}" if b is None else f"{a:08x} {b:08x}"
            print(f"  {name} {operands}: got {show(result)} expected {show(expected)}")
    print(f"directed: {len(DIRECTED_CASES)} cases, {failures} failures")
    return failures


def random_operands(generator, count):
    # Keep exponents within 2^-60..2^60 so no result leaves the normal range
    import numpy as np
    signs = generator.integers(0, 2, count, dtype=np.uint32) << 31
    exponents = generator.integers(67, 188, count, dtype=np.uint32) << 23
    fractions = generator.integers(0, 1 << 23, count, dtype=np.uint32)
    return signs | exponents | fractions


def run_random(operations, count):
    import numpy as np
    generator = np.random.default_rng(2024)
    failures = 0
    for name, reference in (("add", np.add), ("mul", np.multiply)):
        before = failures
        left = random_operands(generator, count)
        right = random_operands(generator, count)

        # Make near cancellations frequent for add
        if name == "add":
            close = generator.integers(0, 4, count) == 0
            right[close] = (left[close] ^ np.uint32(SIGN_BIT)) + \
                generator.integers(0, 64, int(close.sum()), dtype=np.uint32)

        expected = reference(left.view(np.float32), right.view(np.float32)).view(np.uint32)
        for a, b, want in zip(left.tolist(), right.tolist(), expected.tolist()):
            got = operations[name](a, b)
            if got != want:
                failures += 1
                if failures <= 8:
                    print(f"  {name} {a:08x} {b:08x}: got {got:08x} numpy {want:08x}")
        print(f"random {name}: {count} cases against numpy float32, {failures - before} failures")
    return failures


def main(arguments):
    operations = {"add": add, "mul": mul, "neg": neg, "min": minimum, "gt": greater}

    # Pin OpenBLAS to one thread, because its pool starts a thread per core at import
    os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

    # Plant a wrong last bit to show that the self-test can fail
    if "--plant-error" in arguments:
        print("planted error: add result LSB inverted")
        operations["add"] = lambda a, b: add(a, b) ^ 1

    # Run the directed and random cases
    failures = run_directed(operations)
    failures += run_random(operations, 200000)

    # Give the verdict
    if failures:
        print(f"FP32 SELF-TEST FAIL ({failures} failures)")
        return 1
    print("FP32 SELF-TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
