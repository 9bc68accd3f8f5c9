#!/usr/bin/env python3
# Exhaustive reciprocal check

import argparse
import os
import sys
import time

# Pin OpenBLAS to one thread, because its pool starts a thread per core at import
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

try:
    from . import coef_table, fp32, pcu_model
except ImportError:
    import coef_table
    import fp32
    import pcu_model

CHUNK_INTERVALS = 16
BUDGET_UNITS = 16
HALF_ULP_UNITS = 128
SELF_TEST_INTERVAL = 128
SELF_TEST_STEP = 1 << 12


def table_arrays(table):
    fields = [pcu_model.coefficient_fields(entry) for entry in table]
    return [np.array(column, dtype=np.int64) for column in zip(*fields)]


def check_exact_path(table):
    # Run f = 0 through the model for every exponent that has a normal result
    failures = []
    for exponent in range(1, 255):
        w = exponent << 23
        expected = (254 - exponent) << 23 if exponent <= 253 else 0
        result = pcu_model.reciprocal(w, table)
        if result != expected:
            failures.append(f"w={w:08x} r={result:08x} expected {expected:08x}")
    print(f"f = 0 exact path: 254 exponents, {len(failures)} failures")
    return failures


def check_scalar_model(table, c0, c1, c2):
    # Compare the model's own steps with the array steps on sampled fractions
    generator = np.random.default_rng(7)
    failures = []
    samples = 0
    for index in range(coef_table.INTERVALS):
        offsets = [1, 2, 0x3FFF, 0x4000, 0x7FFE, 0x7FFF] + generator.integers(0, 1 << 15, 4).tolist()
        if index:
            offsets.append(0)
        for offset in offsets:
            fraction = (index << 15) | offset
            exponent = (1, 127, 252)[samples % 3]
            array_y = coef_table.polynomial_y(c0[index], c1[index], c2[index], np.int64(offset))
            y24 = int(coef_table.round_y24(array_y))
            expected = ((253 - exponent) << 23) | (y24 & fp32.FRACTION_MASK)
            result = pcu_model.reciprocal((exponent << 23) | fraction, table)
            samples += 1
            if result != expected:
                failures.append(f"f={fraction:06x} E={exponent} model {result:08x} arrays {expected:08x}")
    print(f"model against array steps: {samples} samples, {len(failures)} failures")
    return failures


def check_table(table, label):
    start = time.time()
    print(f"recip check: {label}")

    # Check the exact path and the model's own steps
    failures = check_exact_path(table) + check_scalar_model(table, *table_arrays(table))
    c0, c1, c2 = table_arrays(table)

    # Check every fraction, a chunk of intervals at a time
    total = 0
    not_faithful = 0
    not_nearest = 0
    worst_high = (-np.inf, 0)
    worst_low = (np.inf, 0)
    worst_rounded = 0.0
    first_failures = []
    for first in range(0, coef_table.INTERVALS, CHUNK_INTERVALS):
        # Form every fraction of the chunk, skipping f = 0
        index = np.repeat(np.arange(first, first + CHUNK_INTERVALS, dtype=np.int64), coef_table.OFFSETS)
        offset = np.tile(np.arange(coef_table.OFFSETS, dtype=np.int64), CHUNK_INTERVALS)
        fraction = (index << 15) | offset
        keep = fraction > 0
        index, offset, fraction = index[keep], offset[keep], fraction[keep]

        # Evaluate the integer steps
        y = coef_table.polynomial_y(c0[index], c1[index], c2[index], offset)
        y24 = coef_table.round_y24(y)

        # Bracket 2^47 / (2^23 + f)
        divisor = (1 << 23) + fraction
        quotient = (1 << 47) // divisor
        remainder = (1 << 47) - quotient * divisor
        nearest = quotient + (2 * remainder > divisor)
        faithful = (y24 == quotient) | (y24 == quotient + 1)

        # Measure the error before and after rounding
        errors = coef_table.error_units(y, fraction)
        rounded = np.abs(coef_table.error_units(y24 << 8, fraction)) / 256
        high = int(np.argmax(errors))
        low = int(np.argmin(errors))
        if errors[high] > worst_high[0]:
            worst_high = (float(errors[high]), int(fraction[high]))
        if errors[low] < worst_low[0]:
            worst_low = (float(errors[low]), int(fraction[low]))
        worst_rounded = max(worst_rounded, float(rounded.max()))

        # Count the misses
        chunk_bad = int((~faithful).sum())
        chunk_not_nearest = int((faithful & (y24 != nearest)).sum())
        total += len(fraction)
        not_faithful += chunk_bad
        not_nearest += chunk_not_nearest
        for position in np.flatnonzero(~faithful)[:8 - len(first_failures)].tolist():
            first_failures.append(
                f"f={int(fraction[position]):06x} Y={int(y[position]):08x} Y24={int(y24[position]):06x} "
                f"bracket {int(quotient[position]):06x}-{int(quotient[position]) + 1:06x} "
                f"error {errors[position]:+.2f}")
        print(f"intervals {first:3d}-{first + CHUNK_INTERVALS - 1:3d}: {len(fraction)} fractions, "
              f"error {errors.min():+7.2f} to {errors.max():+7.2f}, "
              f"not faithful {chunk_bad}, not nearest {chunk_not_nearest}")

    # Report against the budget
    worst = max(worst_high[0], -worst_low[0])
    print(f"worst error before rounding: {worst_high[0]:+.2f} at f={worst_high[1]:06x}, "
          f"{worst_low[0]:+.2f} at f={worst_low[1]:06x} (units of 2^-32)")
    print(f"worst |error| {worst:.2f} against a budget of {BUDGET_UNITS} and half an ulp of {HALF_ULP_UNITS}")
    print(f"worst error after rounding: {worst_rounded:.4f} ulp")
    print(f"not faithful: {not_faithful} of {total}")
    print(f"faithful but not nearest: {not_nearest} of {total} ({100 * not_nearest / total:.3f}%)")
    print(f"time: {time.time() - start:.1f} s")

    # Give the verdict
    failures += first_failures
    if total != (1 << 23) - 1:
        failures.append(f"checked {total} fractions, expected {(1 << 23) - 1}")
    if not_faithful or failures:
        print(f"RECIP CHECK FAIL: {not_faithful} fractions not faithful")
        for line in failures[:8]:
            print(f"  {line}")
        return 1
    print("RECIP CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check every reciprocal fraction for a faithful result.")
    parser.add_argument("--table", default=coef_table.DEFAULT_OUTPUT, help="coefficient table in hex")
    parser.add_argument("--self-test", action="store_true",
                        help=f"raise C0 of interval {SELF_TEST_INTERVAL} by 2^12 in memory, which must fail")
    arguments = parser.parse_args()

    # Read the table
    try:
        table = coef_table.read_table(arguments.table)
    except (OSError, ValueError) as error:
        print(f"RECIP CHECK FAIL: cannot read the table: {error}")
        return 1
    label = os.path.relpath(arguments.table)

    # Plant a C0 error far beyond half an ulp
    if arguments.self_test:
        c0, c1, c2 = pcu_model.coefficient_fields(table[SELF_TEST_INTERVAL])
        table[SELF_TEST_INTERVAL] = pcu_model.pack_coefficients((c0 + SELF_TEST_STEP) % (1 << 30), c1, c2)
        label += f" with C0 of interval {SELF_TEST_INTERVAL} raised by 2^12 (self-test, must fail)"

    status = check_table(table, label)

    # Fail a self-test that passes, because it has lost its check
    if arguments.self_test and status == 0:
        print("RECIP SELF-TEST FAIL: the planted error was not found")
        return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
