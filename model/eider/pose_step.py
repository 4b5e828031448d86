"""Pose solver step: LDLT solve and pose update."""

import re

from .formats import clamp

# Float format: sign, 9-bit exponent, 31-bit fraction with a hidden one
FRACTION_BITS = 31
SIGNIFICAND_BITS = FRACTION_BITS + 1
EXPONENT_BITS = 9
EXPONENT_BIAS = 255
EXPONENT_MAX = 511
WORD_BITS = 1 + EXPONENT_BITS + FRACTION_BITS
SIGN_SHIFT = WORD_BITS - 1
SCALE_OFFSET = EXPONENT_BIAS + FRACTION_BITS
MAGNITUDE_MAX = (EXPONENT_MAX << FRACTION_BITS) | ((1 << FRACTION_BITS) - 1)

STEP_CYCLES = 208

ROTATION_FRACTION = 16
TRANSLATION_FRACTION = 4
ROTATION_LIMIT = 1 << 17
TRANSLATION_LIMIT = 1 << 23


def unpack_float(word):
    sign = word >> SIGN_SHIFT
    exponent = (word >> FRACTION_BITS) & EXPONENT_MAX
    if exponent == 0:
        return sign, 0, 0
    significand = (word & ((1 << FRACTION_BITS) - 1)) | (1 << FRACTION_BITS)
    return sign, exponent, significand


def pack_float(sign, exponent, significand):
    fraction = significand & ((1 << FRACTION_BITS) - 1)
    return (sign << SIGN_SHIFT) | (exponent << FRACTION_BITS) | fraction


def round_float(sign, magnitude, scale):
    """Truncate sign * magnitude * 2^scale into the float format."""
    if magnitude == 0:
        return 0
    length = magnitude.bit_length()
    if length > SIGNIFICAND_BITS:
        significand = magnitude >> (length - SIGNIFICAND_BITS)
    else:
        significand = magnitude << (SIGNIFICAND_BITS - length)
    exponent = scale + length - 1 + EXPONENT_BIAS
    if exponent > EXPONENT_MAX:
        return (sign << SIGN_SHIFT) | MAGNITUDE_MAX
    if exponent < 1:
        return 0
    return pack_float(sign, exponent, significand)


def from_integer(value, scale=0):
    return round_float(1 if value < 0 else 0, abs(value), -scale)


def negate(word):
    return word ^ (1 << SIGN_SHIFT) if word else 0


def multiply(a, b):
    sign_a, exponent_a, significand_a = unpack_float(a)
    sign_b, exponent_b, significand_b = unpack_float(b)
    if exponent_a == 0 or exponent_b == 0:
        return 0
    scale = exponent_a + exponent_b - 2 * SCALE_OFFSET
    return round_float(sign_a ^ sign_b, significand_a * significand_b, scale)


def add(a, b):
    sign_a, exponent_a, significand_a = unpack_float(a)
    sign_b, exponent_b, significand_b = unpack_float(b)
    if exponent_a == 0:
        return b
    if exponent_b == 0:
        return a
    low = min(exponent_a, exponent_b)
    value_a = significand_a << (exponent_a - low)
    value_b = significand_b << (exponent_b - low)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    return round_float(1 if total < 0 else 0, abs(total), low - SCALE_OFFSET)


def multiply_add(c, a, b, negate_c=False, negate_product=False):
    product = multiply(a, b)
    if negate_product:
        product = negate(product)
    if negate_c:
        c = negate(c)
    return add(c, product)


def reciprocal(word):
    sign, exponent, significand = unpack_float(word)
    if exponent == 0:
        return MAGNITUDE_MAX
    if significand == 1 << FRACTION_BITS:
        quotient = significand
        exponent = 2 * EXPONENT_BIAS - exponent
    else:
        quotient = (1 << (2 * FRACTION_BITS + 1)) // significand
        exponent = 2 * EXPONENT_BIAS - 1 - exponent
    if exponent < 1:
        return 0
    return pack_float(sign, exponent, quotient)


def to_value(word):
    """Exact value as a (numerator, power of two) pair, for comparisons."""
    sign, exponent, significand = unpack_float(word)
    return (-significand if sign else significand), exponent - SCALE_OFFSET


def less(a, b):
    value_a, scale_a = to_value(a)
    value_b, scale_b = to_value(b)
    low = min(scale_a, scale_b)
    return (value_a << (scale_a - low)) < (value_b << (scale_b - low))


def floor_reference(word, shift):
    sign, exponent, significand = unpack_float(word)
    if exponent - shift < 1:
        return 0
    return pack_float(sign, exponent - shift, significand)


def pivot_passes(pivot, reference, shift):
    if pivot == 0 or pivot >> SIGN_SHIFT:
        return False
    return not less(pivot, floor_reference(reference, shift))


def round_fixed(word, fraction):
    """Round word * 2^fraction to an integer, halves away from zero."""
    sign, exponent, significand = unpack_float(word)
    if exponent == 0:
        return 0
    shift = exponent - SCALE_OFFSET + fraction
    if shift >= 0:
        magnitude = significand << shift
    else:
        magnitude = ((significand >> (-shift - 1)) + 1) >> 1
    return -magnitude if sign else magnitude


# Program text
# Each line is one operation in program order. Names s0 to s15 are the sums,
# r00 to r22 the rotation inputs, and one, half and nhalf constants.
SOLVE_TEXT = """
n = s9
c0 = s6
c1 = s7
c2 = s8
inv_n = 1/n floor n
X0 = s0
X1 = s1
D0 = s2 + X1*one
D1 = s2 + X0*one
D2 = s1 + X0*one
q0 = c0*c0
q1 = c1*c1
P00 = q1 + c2*c2
P11 = q0 + c2*c2
P22 = q0 + c1*c1
P01 = c0*c1
P02 = c0*c2
P12 = c1*c2
S00 = D0 - P00*inv_n
S11 = D1 - P11*inv_n
S22 = D2 - P22*inv_n
S12 = -s5 + P12*inv_n
S02 = -s4 + P02*inv_n
S01 = -s3 + P01*inv_n
order 0 = S00 < S11
order 1 = S00 < S22
order 2 = S11 < S22
m0 = c0*inv_n
m1 = c1*inv_n
m2 = c2*inv_n
yt0 = -s13
yt1 = -s14
yt2 = -s15
Y0a = -s10 + m2*yt1
Y0 = Y0a - m1*yt2
Y1a = -s11 + m0*yt2
Y1 = Y1a - m2*yt0
Y2a = -s12 + m1*yt0
Y2 = Y2a - m0*yt1
zt0 = yt0*inv_n
zt1 = yt1*inv_n
zt2 = yt2*inv_n
inv3 = 1/V00 floor Dv0
M2a = V10*V10
M2 = -M2a + V00*V11
ref4 = Dv1*V00
iM2 = 1/M2 floor ref4
C0a = V21*V21
C0 = -C0a + V11*V22
C1a = V21*V20
C1 = -C1a + V10*V22
C2a = V11*V20
C2 = -C2a + V10*V21
M3a = V00*C0
M3b = M3a - V10*C1
M3 = M3b + V20*C2
ref5 = Dv2*M2
iM3 = 1/M3 floor ref5
L10 = V10*inv3
L20 = V20*inv3
E21 = V21 - L20*V10
inv4 = V00*iM2
L21 = E21*inv4
inv5 = M2*iM3
y4 = Yv1 - L10*Yv0
y5a = Yv2 - L20*Yv0
y5 = y5a - L21*y4
z3 = Yv0*inv3
z4 = y4*inv4
Wv2 = y5*inv5
Wv1 = z4 - L21*Wv2
Wv0a = z3 - L20*Wv2
Wv0 = Wv0a - L10*Wv1
"""


def _update_text():
    lines = []
    for p in range(3):
        p1, p2 = (p + 1) % 3, (p + 2) % 3
        lines.append(f"dt{p}a = zt{p} + m{p1}*w{p2}")
        lines.append(f"out t{p} = dt{p}a - m{p2}*w{p1}")
    for j in range(3):
        for p in range(3):
            lines.append(f"R{p}{j} = r{p}{j}")
    for j in range(3):
        for p in range(3):
            p1, p2 = (p + 1) % 3, (p + 2) % 3
            lines.append(f"Q{p}{j}a = r{p}{j} - w{p2}*R{p1}{j}")
            lines.append(f"Q{p}{j} = Q{p}{j}a + w{p1}*R{p2}{j}")
    pairs = [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)]
    for k, j in pairs:
        lines.append(f"G{k}{j}a = Q0{k}*Q0{j}")
        lines.append(f"G{k}{j}b = G{k}{j}a + Q1{k}*Q1{j}")
        lines.append(f"G{k}{j} = G{k}{j}b + Q2{k}*Q2{j}")
    for k, j in pairs:
        if k == j:
            lines.append(f"U{k}{j} = half + nhalf*G{k}{j}")
        else:
            lines.append(f"U{k}{j} = nhalf*G{k}{j}")
    for i in range(3):
        for j in range(3):
            u = [f"U{min(k, j)}{max(k, j)}" for k in range(3)]
            lines.append(f"H{i}{j}a = Q{i}{j} + Q{i}0*{u[0]}")
            lines.append(f"H{i}{j}b = H{i}{j}a + Q{i}1*{u[1]}")
            lines.append(f"out r{i}{j} = H{i}{j}b + Q{i}2*{u[2]}")
    return "\n".join(lines)


PROGRAM_TEXT = SOLVE_TEXT + _update_text()

CONSTANTS = ("zero", "one", "half", "nhalf")

# Groups read through the axis order: name prefix, members by virtual index
VIRTUAL_GROUPS = {
    "V": None,
    "Dv": ("D0", "D1", "D2"),
    "Yv": ("Y0", "Y1", "Y2"),
}
DIAGONAL_GROUP = ("S00", "S11", "S22")
OFF_DIAGONAL_GROUP = ("S12", "S02", "S01")
WEIGHT_GROUP = ("Wv0", "Wv1", "Wv2")


def parse_program(text):
    operations = []
    for line in text.strip().splitlines():
        target, expression = [part.strip() for part in line.split("=", 1)]
        if target.startswith("order "):
            left, right = [part.strip() for part in expression.split("<")]
            operations.append({"kind": "order", "name": "order" + target[6:],
                               "index": int(target[6:]), "a": left, "b": right})
            continue
        match = re.fullmatch(r"1/(\w+) floor (\w+)", expression)
        if match:
            operations.append({"kind": "reciprocal", "name": target,
                               "b": match.group(1), "a": match.group(2)})
            continue
        output = None
        if target.startswith("out "):
            output = target[4:]
            target = "out_" + output
        operation = {"kind": "mac", "name": target, "out": output, "a": "zero", "b": "zero",
                     "c": "zero", "negate_c": False, "negate_product": False}
        for term in re.findall(r"[+-]?[^+-]+", expression.replace(" ", "")):
            negative = term.startswith("-")
            term = term.lstrip("+-")
            if "*" in term:
                operation["a"], operation["b"] = term.split("*")
                operation["negate_product"] = negative
            else:
                operation["c"] = term
                operation["negate_c"] = negative
        operations.append(operation)
    return operations


PROGRAM = parse_program(PROGRAM_TEXT)


def axis_order(flags):
    """First axis of the rotation block order, from the three compare flags."""
    if flags[0] and flags[1]:
        smallest = 0
    elif not flags[0] and flags[2]:
        smallest = 1
    else:
        smallest = 2
    return (smallest + 1) % 3


def virtual_member(name, first):
    """Physical value behind a virtual name, or None for a plain name."""
    if name.startswith("V") and len(name) == 3 and name[1:].isdigit():
        i, j = int(name[1]), int(name[2])
        if i == j:
            return DIAGONAL_GROUP[(first + i) % 3]
        return OFF_DIAGONAL_GROUP[(first + 3 - i - j) % 3]
    for prefix in ("Dv", "Yv"):
        if name.startswith(prefix) and name[len(prefix):].isdigit():
            return VIRTUAL_GROUPS[prefix][(first + int(name[len(prefix):])) % 3]
    return None


def step_values(sums, r, t, pivot_shift, last):
    """Run the program and return every named value and the outputs."""
    if len(sums) != 16 or len(r) != 9 or len(t) != 3:
        raise ValueError("sums, r and t must hold 16, 9 and 3 values")
    constants = {
        "zero": 0,
        "one": from_integer(1),
        "half": from_integer(1, 1) if last else 0,
        "nhalf": negate(from_integer(1, 1)) if last else 0,
    }
    values = {}
    flags = [False, False, False]
    first = 0
    pivot_fail = False
    outputs = {}

    def read(name):
        if name in constants:
            return constants[name]
        if re.fullmatch(r"s\d+", name):
            return from_integer(sums[int(name[1:])])
        if re.fullmatch(r"r\d\d", name):
            return from_integer(r[3 * int(name[1]) + int(name[2])], ROTATION_FRACTION)
        if re.fullmatch(r"w\d", name):
            return values["w" + name[1]]
        member = virtual_member(name, first)
        return values[member if member else name]

    for operation in PROGRAM:
        kind = operation["kind"]
        if kind == "order":
            flags[operation["index"]] = less(read(operation["a"]), read(operation["b"]))
            first = axis_order(flags)
            continue
        if kind == "reciprocal":
            pivot = read(operation["b"])
            if not pivot_passes(pivot, read(operation["a"]), pivot_shift):
                pivot_fail = True
            values[operation["name"]] = reciprocal(pivot)
            continue
        result = multiply_add(read(operation["c"]), read(operation["a"]), read(operation["b"]),
                              operation["negate_c"], operation["negate_product"])
        name = operation["name"]
        if name in WEIGHT_GROUP:
            values["w%d" % ((first + int(name[2])) % 3)] = result
        if operation["out"]:
            outputs[operation["out"]] = result
        else:
            values[name] = result

    r_out = []
    for i in range(3):
        for j in range(3):
            rounded = round_fixed(outputs[f"r{i}{j}"], ROTATION_FRACTION)
            r_out.append(clamp(rounded, -ROTATION_LIMIT, ROTATION_LIMIT - 1))
    t_out = []
    for k in range(3):
        moved = t[k] + round_fixed(outputs[f"t{k}"], TRANSLATION_FRACTION)
        t_out.append(clamp(moved, -TRANSLATION_LIMIT, TRANSLATION_LIMIT - 1))
    values["first_axis"] = first
    return r_out, t_out, pivot_fail, values


def step(sums, r, t, pivot_shift, last):
    r_out, t_out, pivot_fail, _ = step_values(sums, r, t, pivot_shift, last)
    return r_out, t_out, pivot_fail
