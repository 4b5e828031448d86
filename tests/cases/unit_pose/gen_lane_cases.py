#!/usr/bin/env python3
"""Pose lane cases

Writes groups of pairs with a pose each, and the lane outputs that the model
expects in cycles c + 4 to c + 7, as memory images for $readmemh.
"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from eider import pose  # noqa: E402
from eider.formats import to_unsigned  # noqa: E402

GROUPS = 48
PAIRS = 8
LOW_20 = -(1 << 19)
HIGH_20 = (1 << 19) - 1


def extreme(rng, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return rng.choice([low, high, low + 1, high - 1, 0, -1, 1])


def group_pose(rng, index):
    """Pose of a group: near the identity, anywhere, or at the extremes."""
    kind = index % 3
    if kind == 0:
        r = [65536 if k in (0, 4, 8) else 0 for k in range(9)]
        r = [value + rng.randint(-4000, 4000) for value in r]
        t = [rng.randint(-20000, 20000) for _ in range(3)]
    elif kind == 1:
        r = [rng.randint(-(1 << 17), (1 << 17) - 1) for _ in range(9)]
        t = [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(3)]
    else:
        r = [extreme(rng, 18) for _ in range(9)]
        t = [extreme(rng, 24) for _ in range(3)]
    return r, t


def group_pair(rng, index):
    if index % 3 == 2 or rng.random() < 0.2:
        p = [rng.choice([LOW_20, HIGH_20, 0]) for _ in range(3)]
        q = [rng.choice([LOW_20, HIGH_20, 0]) for _ in range(3)]
    else:
        p = [rng.randint(LOW_20, HIGH_20) for _ in range(3)]
        q = [rng.randint(LOW_20, HIGH_20) for _ in range(3)]
    return p, q


def outputs(p, q, r, t):
    """Lane outputs (square, cross, pair, point, residual) in cycles c + 4 to c + 7."""
    (ax, ay, az), (rx, ry, rz) = pose.residual(p, q, r, t)
    return [
        (ax * ax, ay * ay, ax * ay, 0, 0),
        (ax * az, ax * ry - ay * rx, 0, ax, rx),
        (ay * az, az * rx - ax * rz, 0, ay, ry),
        (az * az, ay * rz - az * ry, 0, az, rz),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    pose_lines = []
    pair_lines = []
    expect_lines = []
    clamped = 0
    for index in range(GROUPS):
        r, t = group_pose(rng, index)
        pose_word = pose.pack_rotation(r) | (pose.pack_translation(t) << 162)
        pose_lines.append(format(pose_word, "059x"))
        for _ in range(PAIRS):
            p, q = group_pair(rng, index)
            gap = rng.choice([0, 0, 0, 1, 3])
            pair_word = pose.pack_point(p) | (pose.pack_point(q) << 60) | (gap << 120)
            pair_lines.append(format(pair_word, "032x"))
            a, _ = pose.residual(p, q, r, t)
            clamped += sum(1 for value in a if value in (-(1 << 20), (1 << 20) - 1))
            for square, cross, pair, point, residual in outputs(p, q, r, t):
                word = to_unsigned(square, 42)
                word |= to_unsigned(cross, 42) << 42
                word |= to_unsigned(pair, 42) << 84
                word |= to_unsigned(point, 21) << 126
                word |= to_unsigned(residual, 22) << 147
                expect_lines.append(format(word, "043x"))

    os.makedirs(args.out, exist_ok=True)
    for name, lines in (("lane_pose", pose_lines), ("lane_pair", pair_lines),
                        ("lane_expect", expect_lines)):
        with open(os.path.join(args.out, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("wrote {} groups of {} pairs to {}, {} clamped coordinates".format(
        GROUPS, PAIRS, args.out, clamped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
