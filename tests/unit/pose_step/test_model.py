#!/usr/bin/env python3
"""Pose step model checks."""

import math
import os
import random
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases", "unit_pose_step"))

from eider import pose, pose_step, pose_step_rom  # noqa: E402
from gen_cases import Scene, random_float  # noqa: E402


def exact(word):
    value, scale = pose_step.to_value(word)
    return Fraction(value) * Fraction(2) ** scale


def truncate(value):
    """Reference rounding of an exact value, written apart from the model's."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = math.floor(math.log2(magnitude))
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    significand = math.floor(magnitude / Fraction(2) ** (exponent - 31))
    biased = exponent + pose_step.EXPONENT_BIAS
    if biased > pose_step.EXPONENT_MAX:
        return (sign << pose_step.SIGN_SHIFT) | pose_step.MAGNITUDE_MAX
    if biased < 1:
        return 0
    return pose_step.pack_float(sign, biased, significand)


def check_arithmetic(rng):
    for k in range(3000):
        a, b, c = (random_float(rng, 200, 310) for _ in range(3))
        if k % 3 == 0:
            c = pose_step.negate(pose_step.multiply(a, b))
            c = c ^ rng.choice((0, 1, 4)) if c else c
        product = truncate(exact(a) * exact(b))
        if pose_step.multiply(a, b) != product:
            return "multiply %x * %x" % (a, b)
        if pose_step.add(c, product) != truncate(exact(c) + exact(product)):
            return "add %x + %x" % (c, product)
        if a and pose_step.reciprocal(a) != truncate(1 / exact(a)):
            return "reciprocal %x" % a
    for value in [0, 1, -1, (1 << 51) - 1, -(1 << 51), 123456789012345, -7]:
        if pose_step.from_integer(value) != truncate(Fraction(value)):
            return "conversion of %d" % value
    for extreme in [(500, 500), (3, 3)]:
        a = pose_step.pack_float(0, extreme[0], 5)
        b = pose_step.pack_float(1, extreme[1], 7)
        if pose_step.multiply(a, b) != truncate(exact(a) * exact(b)):
            return "multiply at exponents %s" % (extreme,)
    if pose_step.reciprocal(0) != pose_step.MAGNITUDE_MAX:
        return "reciprocal of zero"
    for word, fraction, want in [(pose_step.from_integer(3, 1), 0, 2), (pose_step.from_integer(-5, 1), 0, -3),
                                 (pose_step.from_integer(5, 2), 0, 1)]:
        if pose_step.round_fixed(word, fraction) != want:
            return "rounding of %x" % word
    return None


def check_program():
    text, cycles = pose_step_rom.rom_verilog()
    if cycles != pose_step.STEP_CYCLES:
        return "the schedule gives %d cycles, STEP_CYCLES is %d" % (cycles, pose_step.STEP_CYCLES)
    if cycles > 220:
        return "%d cycles exceed the budget of 220" % cycles
    with open(os.path.join(ROOT, "rtl", "eider_pstep_rom.v")) as handle:
        if handle.read() != text:
            return "rtl/eider_pstep_rom.v differs from the program; run make pose-step-rom"
    return None


def rotation_error(r, truth):
    m = [[r[3 * i + j] / 65536 for j in range(3)] for i in range(3)]
    d = [[sum(m[i][k] * truth[j][k] for k in range(3)) for j in range(3)] for i in range(3)]
    return math.sqrt((d[2][1] - d[1][2]) ** 2 + (d[0][2] - d[2][0]) ** 2 + (d[1][0] - d[0][1]) ** 2) / 2


def iterate(scene, pairs, r, t, every):
    pivot_failed = False
    for k in range(16):
        sums = pose.accumulate(pairs, r, t)
        r, t, pivot_fail = pose_step.step(sums, r, t, 20, every or k == 15)
        pivot_failed |= pivot_fail
    distance = math.sqrt(sum((a / 16 - b) ** 2 for a, b in zip(t, scene.translation)))
    return pivot_failed, rotation_error(r, scene.rotation), distance


def check_convergence(rng, count, angle, offset, every, steps):
    for k in range(3):
        scene = Scene(rng)
        pairs = scene.pairs([scene.target(rng) for _ in range(count)])
        r, t = scene.start_pose(rng, angle, offset)
        pivot_failed, rotation, distance = iterate(scene, pairs, r, t, every)
        print("test_model:   %d targets from %.3f rad: %.1e rad, %.2f steps"
              % (count, angle, rotation, distance))
        if pivot_failed or rotation > 3e-4 or distance > steps:
            return "no convergence (%.1e rad, %.2f steps, pivot_fail %d)" % (rotation, distance, pivot_failed)
    return None


def check_degenerate(rng):
    missed = []
    for k in range(30):
        scene = Scene(rng)
        a, b = scene.target(rng), scene.target(rng)
        share = rng.uniform(0.2, 0.8)
        middle = [round(x + share * (y - x)) for x, y in zip(a, b)]
        for name, points, want in [("two", [a, b], True), ("collinear", [a, middle, b], True),
                                   ("three", [a, b, scene.target(rng)], False)]:
            r, t = scene.start_pose(rng, 0.005, 100)
            _, _, pivot_fail = pose_step.step(pose.accumulate(scene.pairs(points), r, t), r, t, 20, False)
            if pivot_fail != want:
                missed.append(name)
    return ("pivot floor wrong for " + ", ".join(missed)) if missed else None


def main():
    rng = random.Random(5)
    checks = [
        ("arithmetic against exact fractions", lambda: check_arithmetic(rng)),
        ("program, cycle count and ROM", check_program),
        ("16 solves, last on the final one, 20 targets",
         lambda: check_convergence(rng, 20, 0.005, 200, False, 6.0)),
        ("16 solves, last on the final one, 512 targets",
         lambda: check_convergence(rng, 512, 0.005, 200, False, 6.0)),
        ("16 solves, last on every one, from 0.05 rad",
         lambda: check_convergence(rng, 20, 0.05, 2000, True, 3.0)),
        ("pivot floor on two, collinear and three targets", lambda: check_degenerate(rng)),
    ]
    passed = failed = 0
    for name, check in checks:
        print("test_model: %s" % name)
        problem = check()
        if problem:
            failed += 1
            print("test_model: FAILED, %s" % problem)
        else:
            passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
