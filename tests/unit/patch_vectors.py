#!/usr/bin/env python3
# Patch engine unit vectors and run

import argparse
import os
import random
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import fp32, pcu_model  # noqa: E402

COORDINATE_MIN = pcu_model.COORDINATE_MIN
COORDINATE_MAX = pcu_model.COORDINATE_MAX
NAN = fp32.CANONICAL_NAN
INFINITY = fp32.POSITIVE_INFINITY

HULL_SPECIALS = [
    0x00000000, 0x80000000, fp32.from_float(0.3), fp32.from_float(-1.0), NAN, 0x7F800001, 0xFFC00000,
    INFINITY, fp32.NEGATIVE_INFINITY, 0x00000001, 0x807FFFFF, fp32.from_float(0.125), fp32.from_float(0.124),
    fp32.from_float(127.875), fp32.from_float(127.876), fp32.from_float(128.0), fp32.from_float(1.0e30),
    0x0D800000, fp32.from_float(64.0), fp32.from_float(3.0), 0x437FFFFF, 0x42FFFFFF, 0x3E000001,
]
BOUND_SPECIALS = [
    0x00000000, 0x80000000, fp32.from_float(-2.0), INFINITY, fp32.NEGATIVE_INFINITY, NAN, 0xFF800001,
    0x00000001, 0x807FFFFF, fp32.from_float(1.0), fp32.from_float(1.0e-30),
]
MINIMUM_SPECIALS = [
    NAN, 0x7F800001, 0xFFC00000, 0x00000000, 0x80000000, 0x00000001, 0x007FFFFF, 0x807FFFFF, INFINITY,
    fp32.NEGATIVE_INFINITY, 0x00800000,
]
K_SPECIALS = [0x0000, 0x0001, 0x0200, 0x1000, 0xFFFF, 0x8000]
TESTBENCH = "pcu_patch_tb"
SOURCES = ["pcu_clock_gate.sv", "pcu_point_buffer.sv", "pcu_patch.sv"]
CELL_MODELS = ["ICGx2_ASAP7_75t_L.sv"]


def clamp(value):
    return max(COORDINATE_MIN, min(COORDINATE_MAX, value))


def random_float(rng, low_exponent, high_exponent):
    exponent = rng.randint(low_exponent, high_exponent)
    return (rng.getrandbits(1) << 31) | ((exponent + 127) << 23) | rng.getrandbits(23)


def grid_points(rng):
    # Lay a sheared grid at one of several scales, with jitter
    scale = rng.choice([0, 1, 4, 64, 1 << 10, 1 << 14, 1 << 18, 1 << 22])
    corner_x = rng.randint(COORDINATE_MIN, COORDINATE_MAX)
    corner_y = rng.randint(COORDINATE_MIN, COORDINATE_MAX)
    ux, uy, vx, vy = (rng.randint(-scale, scale) for _ in range(4))
    jitter = rng.choice([0, 0, 3, scale // 8])
    points = []
    for k in range(9):
        u, v = k % 3, k // 3
        x = corner_x + u * ux + v * vx + rng.randint(-jitter, jitter)
        y = corner_y + u * uy + v * vy + rng.randint(-jitter, jitter)
        points.append((clamp(x), clamp(y)))
    return points


def scattered_points(rng):
    return [(rng.randint(COORDINATE_MIN, COORDINATE_MAX), rng.randint(COORDINATE_MIN, COORDINATE_MAX))
            for _ in range(9)]


def saturated_points(rng):
    # Put points on the limits of the 16.8 range, as saturation leaves them
    levels = [COORDINATE_MIN, COORDINATE_MAX, 0, COORDINATE_MIN + 1, COORDINATE_MAX - 1]
    return [(rng.choice(levels), rng.choice(levels)) for _ in range(9)]


def collapsed_points(rng):
    # Collapse the whole patch to one point, or one factor's three points
    points = grid_points(rng)
    if rng.random() < 0.5:
        return [points[0]] * 9
    _, corner_a, middle, corner_c, _, _ = rng.choice(pcu_model.FACTORS)
    for index in (middle, corner_c):
        points[index] = points[corner_a]
    return points


def mirrored_points(points):
    # Reverse the point order, so that every edge runs the other way and the
    # canonical order exchanges its corners
    return list(reversed(points))


def random_hull(rng):
    if rng.random() < 0.4:
        return rng.choice(HULL_SPECIALS)
    if rng.random() < 0.2:
        return rng.getrandbits(32)
    return random_float(rng, -4, 8) & 0x7FFFFFFF


def random_bound(rng):
    if rng.random() < 0.5:
        return rng.choice(BOUND_SPECIALS)
    return random_float(rng, -6, 4)


def random_minimum(rng, near):
    pick = rng.random()
    if pick < 0.35:
        return (near + rng.choice([-1, 0, 1])) & 0xFFFFFFFF if near & 0x7FFFFFFF else near
    if pick < 0.6:
        return rng.choice(MINIMUM_SPECIALS)
    if pick < 0.8:
        return random_float(rng, -3, 3) & 0x7FFFFFFF
    return random_float(rng, -8, 8)


def random_minima(rng, bound):
    # Mix values near d, special values and plain random values
    d = pcu_model.plane_bound(bound)
    near = d if d is not None else fp32.from_float(0.5)
    minima = [random_minimum(rng, near) for _ in range(6)]

    # Let a single plane decide in some patches, and none in others
    pick = rng.random()
    if pick < 0.4:
        decisive = rng.randrange(6)
        minima = [value if p == decisive else value | fp32.SIGN_BIT for p, value in enumerate(minima)]
    elif pick < 0.6:
        minima = [value | fp32.SIGN_BIT for value in minima]
    return minima


def make_patches(rng, count):
    patches = []
    k0, k1 = 0x0200, 0x0200
    previous = grid_points(rng)
    for n in range(count):
        # Change k between groups of patches
        if n % 40 == 0:
            k0 = rng.choice(K_SPECIALS) if rng.random() < 0.4 else rng.getrandbits(16)
            k1 = rng.choice(K_SPECIALS) if rng.random() < 0.4 else rng.getrandbits(16)

        kind = rng.choices(["grid", "scattered", "saturated", "collapsed", "mirrored"], [50, 10, 12, 14, 14])[0]
        if kind == "grid":
            points = grid_points(rng)
        elif kind == "scattered":
            points = scattered_points(rng)
        elif kind == "saturated":
            points = saturated_points(rng)
        elif kind == "collapsed":
            points = collapsed_points(rng)
        else:
            points = mirrored_points(previous)
        previous = points

        bound = random_bound(rng)
        header = {
            "id": rng.getrandbits(10),
            "edge": [random_hull(rng) for _ in range(4)],
            "inside": [random_hull(rng) for _ in range(2)],
            "bound": bound,
        }
        if kind == "collapsed" and rng.random() < 0.7:
            header["edge"] = [fp32.from_float(64.0)] * 4
            header["inside"] = [fp32.from_float(64.0)] * 2
        patches.append({
            "kind": kind,
            "points": points,
            "minima": random_minima(rng, bound),
            "header": header,
            "bank": rng.getrandbits(1),
            "k0": k0,
            "k1": k1,
        })
    return patches


def expected_record(patch):
    k = patch["k1"] if patch["bank"] else patch["k0"]
    codes, _ = pcu_model.factor_codes(patch["points"], patch["header"], k)
    survive = pcu_model.survival(patch["minima"], patch["header"]["bound"])
    return pcu_model.pack_record(codes, survive)


def pack_points(points):
    word = 0
    for k, (px, py) in enumerate(points):
        word |= (pcu_model.to_unsigned24(px) | (pcu_model.to_unsigned24(py) << 24)) << (48 * k)
    return word


def pack_minima(minima):
    return sum(value << (32 * p) for p, value in enumerate(minima))


def pack_header(header):
    hull = header["edge"] + header["inside"]
    word = sum(value << (32 * n) for n, value in enumerate(hull))
    return word | (header["bound"] << 192) | (header["id"] << 224)


def write_vectors(patches, folder):
    os.makedirs(folder, exist_ok=True)
    files = {
        "points.hex": (108, [pack_points(patch["points"]) for patch in patches]),
        "minima.hex": (48, [pack_minima(patch["minima"]) for patch in patches]),
        "header.hex": (59, [pack_header(patch["header"]) for patch in patches]),
        "control.hex": (9, [(patch["k1"] << 17) | (patch["k0"] << 1) | patch["bank"] for patch in patches]),
        "expected.hex": (16, [patch["record"] for patch in patches]),
    }
    for name, (digits, words) in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("// generated by tests/unit/patch_vectors.py\n")
            for word in words:
                handle.write(f"{word:0{digits}x}\n")


def summarize(patches):
    kinds = {}
    codes = {"0": 0, "1": 0, "1023": 0, "other": 0}
    survive = 0
    for patch in patches:
        kinds[patch["kind"]] = kinds.get(patch["kind"], 0) + 1
        factor_codes, bit = pcu_model.unpack_record(patch["record"])
        survive += bit
        for code in factor_codes:
            key = str(code) if code in (0, 1, 1023) else "other"
            codes[key] += 1
    print("  kinds: " + ", ".join(f"{name} {number}" for name, number in sorted(kinds.items())))
    print("  codes: " + ", ".join(f"{name} {number}" for name, number in codes.items()))
    print(f"  survival: {survive} survive, {len(patches) - survive} culled")


def run_testbench(arguments, folder, slots):
    build = os.path.join(arguments.out, f"obj_slots{slots}")
    sources = [os.path.join(arguments.rtl, name) for name in SOURCES]
    sources += [os.path.join(arguments.models, name) for name in CELL_MODELS]
    sources.append(os.path.join(ROOT, "tests", "unit", f"{TESTBENCH}.sv"))
    # Check the sources
    for source in sources:
        if not os.path.isfile(source):
            print(f"missing source {source}")
            return False

    # Build with Verilator
    print(f"building the testbench from {os.path.relpath(arguments.rtl, ROOT)} with SLOTS = {slots}")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", TESTBENCH, f"-GSLOTS={slots}", "--Mdir", build] + sources
    build_log = os.path.join(arguments.out, f"build_slots{slots}.log")
    with open(build_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode != 0:
        print(f"build failed, see {build_log}")
        return False

    # Run and look for the verdict
    command = [os.path.join(build, f"V{TESTBENCH}"), f"+vectors={folder}", f"+count={arguments.count}",
               f"+verilator+seed+{arguments.seed + slots}"]
    process = subprocess.run(command, capture_output=True, text=True, timeout=600)
    lines = [line for line in process.stdout.splitlines() if not line.startswith("- ")]
    for line in lines:
        print(f"  {line}")
    verdicts = [line.strip() for line in lines if line.startswith("UNIT ")]
    if process.returncode != 0 or verdicts != ["UNIT PASS"]:
        print(f"run with SLOTS = {slots} did not pass (exit {process.returncode})")
        if process.stderr.strip():
            print(process.stderr.strip())
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="pcu_patch unit vectors and testbench run")
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "patch"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--models", default=os.path.join(ROOT, "tests", "unit", "models"), help="cell models")
    parser.add_argument("--slots", type=int, nargs="*", default=[2, 3, 4, 8])
    parser.add_argument("--vectors-only", action="store_true")
    arguments = parser.parse_args()

    # Check the slot counts
    if not arguments.slots or any(not 2 <= slots <= 8 for slots in arguments.slots):
        print(f"SLOTS must be given as values from 2 to 8, got {arguments.slots}")
        print("UNIT FAIL")
        return 1

    # Generate the vectors and their expected records from the model
    start = time.time()
    rng = random.Random(arguments.seed)
    print(f"generating {arguments.count} patches, seed {arguments.seed}")
    patches = make_patches(rng, arguments.count)
    for patch in patches:
        patch["record"] = expected_record(patch)
    summarize(patches)
    folder = os.path.join(arguments.out, "vectors")
    write_vectors(patches, folder)
    print(f"wrote {os.path.relpath(folder, ROOT)} in {time.time() - start:.1f} s")
    if arguments.vectors_only:
        return 0

    # Run the testbench at each slot count
    if shutil.which("verilator") is None:
        print("verilator not found")
        print("UNIT FAIL")
        return 1
    failed = [slots for slots in arguments.slots if not run_testbench(arguments, folder, slots)]

    # Give the verdict
    if failed:
        print(f"failed with SLOTS = {', '.join(str(slots) for slots in failed)}")
        print("UNIT FAIL")
        return 1
    print(f"passed with SLOTS = {', '.join(str(slots) for slots in arguments.slots)}")
    print("UNIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
