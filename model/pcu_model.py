# Azolla-PCU reference model

import os
import sys

try:
    from . import fp32
except ImportError:
    import fp32

FIXED_MAX = (1 << 25) - 1
COORDINATE_MIN = -(1 << 23)
COORDINATE_MAX = (1 << 23) - 1
CODE_MAX = 1023

# Factor, corner a, middle, corner c, hull source and index
FACTORS = (
    ("edge 0", 0, 3, 6, "edge", 0),
    ("edge 1", 0, 1, 2, "edge", 1),
    ("edge 2", 2, 5, 8, "edge", 2),
    ("edge 3", 6, 7, 8, "edge", 3),
    ("inside 0", 3, 4, 5, "inside", 0),
    ("inside 1", 1, 4, 7, "inside", 1),
)


def to_signed24(value):
    if -(1 << 23) <= value < (1 << 23):
        return value
    if (1 << 23) <= value < (1 << 24):
        return value - (1 << 24)
    raise ValueError(f"not a 24-bit value: {value}")


def to_unsigned24(value):
    return to_signed24(value) & 0xFFFFFF


# Plane tests

def plane_distances(point):
    x, y, z, w = point
    return [
        fp32.add(x, fp32.neg(w)),
        fp32.add(fp32.neg(x), fp32.neg(w)),
        fp32.add(y, fp32.neg(w)),
        fp32.add(fp32.neg(y), fp32.neg(w)),
        fp32.add(z, fp32.neg(w)),
        fp32.neg(z),
    ]


def running_minima(points):
    # Keep the running minimum as the first operand, which decides the sign of a zero
    minima = None
    for point in points:
        distances = plane_distances(point)
        if minima is None:
            minima = distances
        else:
            minima = [fp32.minimum(held, new) for held, new in zip(minima, distances)]
    return minima


def plane_bound(bound):
    # Give d, or None for a NaN bound, which never culls
    bound = fp32.flush(bound)
    if fp32.is_nan(bound):
        return None
    if fp32.sign_of(bound) or fp32.is_zero(bound):
        return 0
    return bound


def beyond_planes(minima, bound):
    d = plane_bound(bound)
    if d is None:
        return [False] * len(minima)
    return [fp32.greater(value, d) for value in minima]


def survival(minima, bound):
    return 0 if any(beyond_planes(minima, bound)) else 1


# Reciprocal

def coefficient_fields(entry):
    return entry & ((1 << 30) - 1), (entry >> 30) & ((1 << 23) - 1), (entry >> 53) & ((1 << 15) - 1)


def pack_coefficients(c0, c1, c2):
    if not (0 <= c0 < (1 << 30) and 0 <= c1 < (1 << 23) and 0 <= c2 < (1 << 15)):
        raise ValueError(f"coefficient out of range: C0={c0} C1={c1} C2={c2}")
    return c0 | (c1 << 30) | (c2 << 53)


def interval_index(w):
    return fp32.fraction_field(w) >> 15


def interval_offset(w):
    return fp32.fraction_field(w) & 0x7FFF


def reciprocal_steps(entry, offset):
    c0, c1, c2 = coefficient_fields(entry)
    p1 = (c2 * offset) >> 13
    s1 = ((c1 << 2) - p1) % (1 << 25)
    p2 = (s1 * offset) >> 15
    y = ((c0 << 2) - p2) % (1 << 32)
    kept = y >> 8
    rest = y & 0xFF
    if rest > 0x80 or (rest == 0x80 and kept & 1):
        kept += 1
    y24 = kept % (1 << 24)
    return {"P1": p1, "S1": s1, "P2": p2, "Y": y, "Y24": y24}


def reciprocal(w, table):
    w = fp32.flush(w)

    # Take the fixed outcomes
    if fp32.is_nan(w) or fp32.sign_of(w) or fp32.is_zero(w):
        return fp32.CANONICAL_NAN
    if fp32.is_infinite(w):
        return 0
    exponent = fp32.exponent_field(w)
    fraction = fp32.fraction_field(w)
    if fraction == 0:
        return (254 - exponent) << 23 if exponent <= 253 else 0
    if exponent > 252:
        return 0

    # Evaluate the polynomial
    steps = reciprocal_steps(table[interval_index(w)], interval_offset(w))
    return ((253 - exponent) << 23) | (steps["Y24"] & fp32.FRACTION_MASK)


# Projection

def round_to_fixed(b):
    # Give round(b x 256), ties to even, clamped to the wide range
    b = fp32.flush(b)
    if fp32.is_nan(b):
        return 0
    if fp32.is_infinite(b):
        return -FIXED_MAX if fp32.sign_of(b) else FIXED_MAX
    if fp32.is_zero(b):
        return 0
    integer, exponent = fp32.significand(b)
    exponent += 8
    if exponent >= 0:
        magnitude = FIXED_MAX + 1 if exponent > 25 else integer << exponent
    else:
        shift = -exponent
        magnitude = integer >> shift
        rest = integer & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and magnitude & 1):
            magnitude += 1
    magnitude = min(magnitude, FIXED_MAX)
    return -magnitude if fp32.sign_of(b) else magnitude


def project_coordinate(value, r, scale, offset):
    a = fp32.mul(value, r)
    b = fp32.mul(a, scale)
    c = round_to_fixed(b)
    return max(COORDINATE_MIN, min(COORDINATE_MAX, c + to_signed24(offset)))


def project_point(point, r, config):
    x, y = point[0], point[1]
    px = project_coordinate(x, r, config["sx"], config["ox"])
    py = project_coordinate(y, r, config["sy"], config["oy"])
    return px, py


# Half-edge lengths and factors

def canonical_order(a, c):
    # Order corners by the key (py, px), both signed
    if (c[1], c[0]) < (a[1], a[0]):
        return c, a
    return a, c


def half_edge_length(first, second):
    dx = abs(first[0] - second[0])
    dy = abs(first[1] - second[1])
    larger = max(dx, dy)
    smaller = min(dx, dy)
    return larger + (smaller >> 2) + (smaller >> 3)


def factor_sum(a, middle, c):
    a, c = canonical_order(a, c)
    return half_edge_length(a, middle) + half_edge_length(middle, c)


def computed_code(s, k):
    q = s * k
    code = (q + (1 << 17) - 1) >> 17
    return max(1, min(CODE_MAX, code))


def hull_code(h):
    # Give hc, or None for a NaN hull factor, which leaves the computed code
    h = fp32.flush(h)
    if fp32.is_nan(h):
        return None
    if fp32.sign_of(h) or fp32.is_zero(h):
        return 0
    if fp32.is_infinite(h):
        return CODE_MAX
    integer, exponent = fp32.significand(h)
    shift = -(exponent + 3)
    if shift <= 0:
        return CODE_MAX
    return min(CODE_MAX, (integer + (1 << shift) - 1) >> shift)


def final_code(gc, h):
    hc = hull_code(h)
    if hc is None:
        return gc
    return min(gc, hc)


def hull_factor(header, source, index):
    return header[source][index]


def factor_codes(projected, header, k):
    codes = []
    computed = []
    for _, corner_a, middle, corner_c, source, index in FACTORS:
        s = factor_sum(projected[corner_a], projected[middle], projected[corner_c])
        gc = computed_code(s, k)
        computed.append(gc)
        codes.append(final_code(gc, hull_factor(header, source, index)))
    return codes, computed


# Record

def pack_record(codes, survive):
    record = 0
    for position, code in enumerate(codes):
        if not 0 <= code <= CODE_MAX:
            raise ValueError(f"factor code out of range: {code}")
        record |= code << (10 * position)
    return record | (survive << 60)


def unpack_record(record):
    codes = [(record >> (10 * position)) & 0x3FF for position in range(6)]
    return codes, (record >> 60) & 1


def record_location(patch_id):
    # Give the batch SRAM and word of a patch ID
    return 2 * ((patch_id >> 9) & 1) + ((patch_id >> 8) & 1), patch_id & 0xFF


# Patch

def patch_stages(points, header, config, table):
    if len(points) != 9:
        raise ValueError(f"a patch has nine points, got {len(points)}")

    # Run the point pipeline
    distances = [plane_distances(point) for point in points]
    minima = running_minima(points)
    reciprocals = [reciprocal(point[3], table) for point in points]
    projected = [project_point(point, r, config) for point, r in zip(points, reciprocals)]

    # Run the patch engine
    beyond = beyond_planes(minima, header["bound"])
    survive = 0 if any(beyond) else 1
    codes, computed = factor_codes(projected, header, config["k"])
    record = pack_record(codes, survive)

    return {
        "distances": distances,
        "minima": minima,
        "reciprocals": reciprocals,
        "px": [point[0] for point in projected],
        "py": [point[1] for point in projected],
        "plane_bound": plane_bound(header["bound"]),
        "beyond": beyond,
        "computed_codes": computed,
        "codes": codes,
        "survive": survive,
        "record": record,
    }


def patch_record(points, header, config, table):
    stages = patch_stages(points, header, config, table)
    return stages["survive"], stages["record"]


# Hand cases

ONE = 0x3F800000
TWO = 0x40000000
THREE = 0x40400000
DEFAULT_CONFIG = {"sx": ONE, "sy": ONE, "ox": 0, "oy": 0, "k": 0x0200}


def grid_patch(corner_x, corner_y, step_x, step_y, w=ONE):
    # Lay the nine points on a grid in pixels, z = 0.5
    points = []
    for k in range(9):
        x = fp32.from_float(corner_x + step_x * (k % 3))
        y = fp32.from_float(corner_y + step_y * (k // 3))
        points.append((x, y, 0x3F000000, w))
    return points


def header_with(hull, bound=0):
    return {"id": 5, "edge": [hull] * 4, "inside": [hull] * 2, "bound": bound}


def hand_cases(table):
    nan = fp32.CANONICAL_NAN
    big_hull = fp32.from_float(64.0)
    cases = []

    # Check the fixed reciprocal outcomes
    cases += [
        ("r(1.0)", reciprocal(ONE, table), 0x3F800000),
        ("r(2.0)", reciprocal(TWO, table), 0x3F000000),
        ("r(0.25)", reciprocal(0x3E800000, table), 0x40800000),
        ("r(2^126)", reciprocal(0x7E800000, table), 0x00800000),
        ("r(2^127)", reciprocal(0x7F000000, table), 0x00000000),
        ("r(1.5 x 2^126)", reciprocal(0x7EC00000, table), 0x00000000),
        ("r(-1.0)", reciprocal(0xBF800000, table), nan),
        ("r(+0)", reciprocal(0x00000000, table), nan),
        ("r(-0)", reciprocal(0x80000000, table), nan),
        ("r(denormal)", reciprocal(0x00000001, table), nan),
        ("r(-inf)", reciprocal(0xFF800000, table), nan),
        ("r(+inf)", reciprocal(0x7F800000, table), 0x00000000),
        ("r(NaN)", reciprocal(0x7F800001, table), nan),
    ]

    # Check r(3.0) and r(1.5 x 2^125) for a faithful result
    third = reciprocal(THREE, table)
    cases.append((f"r(3.0) = {third:#010x} is faithful", third in (0x3EAAAAAA, 0x3EAAAAAB), True))
    smallest = reciprocal(0x7E400000, table)
    cases.append((f"r(1.5 x 2^125) = {smallest:#010x} is faithful", smallest in (0x00AAAAAA, 0x00AAAAAB), True))

    # Saturate projections with ox = 960.0
    ox = 960 * 256
    b = fp32.from_float(32767.996)
    cases += [
        ("b = 32767.996 is 0x46FFFFFE", b, 0x46FFFFFE),
        ("c(32767.996)", round_to_fixed(b), (1 << 23) - 1),
        ("c(32767.998) ties to 2^23", round_to_fixed(0x46FFFFFF), 1 << 23),
        ("p(32767.998) saturates", project_coordinate(0x46FFFFFF, ONE, ONE, 0), COORDINATE_MAX),
        ("p(32767.996 + 960.0)", project_coordinate(b, ONE, ONE, ox), COORDINATE_MAX),
        ("p(-32767.996 + 960.0)", project_coordinate(b | fp32.SIGN_BIT, ONE, ONE, ox), -(1 << 23) + 1 + ox),
        ("p(1e6 + 960.0)", project_coordinate(fp32.from_float(1e6), ONE, ONE, ox), COORDINATE_MAX),
        ("p(-1e6 + 960.0)", project_coordinate(fp32.from_float(-1e6), ONE, ONE, ox), COORDINATE_MIN),
        ("p(-40000.0, ox = -960.0 as 24 bits)",
         project_coordinate(fp32.from_float(-40000.0), ONE, ONE, (1 << 24) - ox), COORDINATE_MIN),
        ("p(+inf)", project_coordinate(fp32.POSITIVE_INFINITY, ONE, ONE, ox), COORDINATE_MAX),
        ("p(NaN) is ox", project_coordinate(nan, ONE, ONE, ox), ox),
        ("p(x, w < 0) is ox", project_coordinate(ONE, reciprocal(0xBF800000, table), ONE, ox), ox),
        ("c(0.5 / 256) ties to 0", round_to_fixed(fp32.from_float(0.5 / 256)), 0),
        ("c(1.5 / 256) ties to 2", round_to_fixed(fp32.from_float(1.5 / 256)), 2),
        ("c(-2.5 / 256) ties to -2", round_to_fixed(fp32.from_float(-2.5 / 256)), -2),
        ("p(100.0 at w = 2.0, sx = 4.0)",
         project_coordinate(fp32.from_float(100.0), reciprocal(TWO, table), fp32.from_float(4.0), 0), 200 * 256),
    ]

    # Check factor codes at one segment per eight pixels
    straight = [(0, 0), (25600, 0), (51200, 0)]
    diagonal = [(0, 0), (12800, 12800), (25600, 25600)]
    cases += [
        ("gc of a 200-pixel edge", computed_code(factor_sum(*straight), 0x0200), 200),
        ("gc of a diagonal edge", computed_code(factor_sum(*diagonal), 0x0200), 138),
        ("gc reversed edge", computed_code(factor_sum(*reversed(diagonal)), 0x0200), 138),
        ("gc of a zero-length edge", computed_code(factor_sum((7, 7), (7, 7), (7, 7)), 0x0200), 1),
        ("gc saturates", computed_code(factor_sum((-(1 << 23), 0), (0, 0), (COORDINATE_MAX, 0)), 0x0200), 1023),
        ("code with hull 0.3", final_code(200, fp32.from_float(0.3)), 3),
        ("code with hull -1", final_code(200, fp32.from_float(-1.0)), 0),
        ("code with hull +0", final_code(200, 0x00000000), 0),
        ("code with hull -0", final_code(200, 0x80000000), 0),
        ("code with hull denormal", final_code(200, 0x00000001), 0),
        ("code with hull NaN", final_code(200, nan), 200),
        ("code with hull +inf", final_code(200, fp32.POSITIVE_INFINITY), 200),
        ("code with hull -inf", final_code(200, fp32.NEGATIVE_INFINITY), 0),
        ("code with hull 2^-100", final_code(200, 0x0D800000), 1),
        ("code with hull 1000.0", final_code(1023, fp32.from_float(1000.0)), 1023),
        ("code with hull 64.0", final_code(1023, big_hull), 512),
        ("code of zero-length edge, hull 64.0", final_code(1, big_hull), 1),
    ]

    # Run whole patches
    visible = grid_patch(-100.0, -100.0, 100.0, 100.0)
    survive, record = patch_record(visible, header_with(big_hull), DEFAULT_CONFIG, table)
    cases += [
        ("visible patch survives", survive, 1),
        ("visible patch record", record, (1 << 60) | sum(200 << (10 * n) for n in range(6))),
    ]
    collapsed = [(0, 0, 0x3F000000, ONE)] * 9
    survive, record = patch_record(collapsed, header_with(big_hull), DEFAULT_CONFIG, table)
    cases.append(("collapsed patch record", record, (1 << 60) | sum(1 << (10 * n) for n in range(6))))
    survive, record = patch_record(visible, header_with(fp32.from_float(0.3)), DEFAULT_CONFIG, table)
    cases.append(("hull 0.3 record", record, (1 << 60) | sum(3 << (10 * n) for n in range(6))))
    survive, record = patch_record(visible, header_with(0xBF800000), DEFAULT_CONFIG, table)
    cases.append(("hull -1 record keeps survival", record, 1 << 60))

    # Test survival against the bound
    right = grid_patch(2.0, -0.5, 0.25, 0.25)
    cases += [
        ("patch right of the view is culled", patch_record(right, header_with(nan, 0), DEFAULT_CONFIG, table)[0], 0),
        ("bound -2.0 still culls", patch_record(right, header_with(nan, 0xC0000000), DEFAULT_CONFIG, table)[0], 0),
        ("bound 1.0 keeps x - w = 1.0", patch_record(right, header_with(nan, ONE), DEFAULT_CONFIG, table)[0], 1),
        ("bound NaN never culls", patch_record(right, header_with(nan, nan), DEFAULT_CONFIG, table)[0], 1),
        ("bound +inf never culls",
         patch_record(right, header_with(nan, fp32.POSITIVE_INFINITY), DEFAULT_CONFIG, table)[0], 1),
    ]
    straddle = right[:8] + [(fp32.from_float(0.5), 0, 0x3F000000, ONE)]
    cases.append(("one point inside keeps the patch", patch_record(straddle, header_with(nan), DEFAULT_CONFIG, table)[0], 1))
    with_nan = right[:8] + [(nan, 0, 0x3F000000, ONE)]
    cases.append(("NaN distance never culls", patch_record(with_nan, header_with(nan), DEFAULT_CONFIG, table)[0], 1))

    # Put every point on the near plane at z = 0
    # There the operand order of the minimum decides the sign of zero.
    on_near = [(0, 0, 0x00000000, ONE)] * 9
    cases += [
        ("z = +0 is not beyond near", patch_record(on_near, header_with(nan), DEFAULT_CONFIG, table)[0], 1),
        ("near minimum of z = +0 is -0", running_minima(on_near)[5], 0x80000000),
        ("near minimum with z = -0 first is +0", running_minima([(0, 0, 0x80000000, ONE)] + on_near[1:])[5], 0),
    ]
    return cases


def show(name, value):
    # Print FP32 values and records in hex
    hexadecimal = name.startswith(("r(", "b =", "near")) or "record" in name
    if hexadecimal and isinstance(value, int) and not isinstance(value, bool):
        return f"{value:#x}"
    return str(value)


def main(arguments):
    try:
        from . import coef_table
    except ImportError:
        import coef_table
    global half_edge_length

    # Plant a wrong beta to show that the hand cases can fail
    if "--plant-error" in arguments:
        print("planted error: half-edge length without the mn >> 3 term")
        correct_length = half_edge_length

        def half_edge_length(first, second):
            smaller = min(abs(first[0] - second[0]), abs(first[1] - second[1]))
            return correct_length(first, second) - (smaller >> 3)

    # Read the table
    path = coef_table.DEFAULT_OUTPUT
    print(f"loading {os.path.relpath(path)}")
    try:
        table = coef_table.read_table(path)
    except (OSError, ValueError) as error:
        print(f"MODEL HAND CASES FAIL: cannot read the table: {error}")
        return 1

    # Run the hand cases
    failures = 0
    cases = hand_cases(table)
    for name, got, expected in cases:
        status = "ok" if got == expected else "FAIL"
        if got != expected:
            failures += 1
        line = f"  {status:4} {name}: {show(name, got)}"
        if got != expected:
            line += f", expected {show(name, expected)}"
        print(line)
    print(f"hand cases: {len(cases)}, {failures} failures")
    if failures:
        print("MODEL HAND CASES FAIL")
        return 1
    print("MODEL HAND CASES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
