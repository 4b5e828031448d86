#!/usr/bin/env python3
"""Pose solver unit cases

Writes the frames of the pose unit bench and the model's expected results as
memory images for $readmemh.
"""

import argparse
import importlib
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit", "pose"))

from eider import pose  # noqa: E402
from eider.formats import to_unsigned  # noqa: E402

FRAME_WORDS = 32
FULL_SCALE = (1 << 19) - 1

# Cancel of the first run of a frame, by the point at which it comes
CANCEL_NONE = 0
CANCEL_PASS1 = 1        # with the match of this number, in pass 1
CANCEL_READS = 2        # once this many list reads are granted
CANCEL_SOLVE = 3        # 50 cycles after the start of this solve
CANCEL_LAST_SOLVE = 4   # in the cycle in which the last solve ends
CANCEL_FINISHED = 5     # this many cycles after pose_done


def rotation_matrix(roll, pitch, yaw):
    cr, sr = math.cos(roll), math.sin(roll)
    cp, sp = math.cos(pitch), math.sin(pitch)
    cy, sy = math.cos(yaw), math.sin(yaw)
    return [
        [cy * cp, cy * sp * sr - sy * cr, cy * sp * cr + sy * sr],
        [sy * cp, sy * sp * sr + cy * cr, sy * sp * cr - cy * sr],
        [-sp, cp * sr, cp * cr],
    ]


def measure(q, rotation, translation, noise, rng):
    """Measured target p of map target q, for a scanner at (rotation, translation)."""
    shifted = [q[j] - translation[j] for j in range(3)]
    p = []
    for k in range(3):
        value = sum(rotation[j][k] * shifted[j] for j in range(3))
        value += rng.uniform(-noise, noise)
        p.append(max(-FULL_SCALE, min(FULL_SCALE, round(value))))
    return p


def entry_word(p, q, matched, rng):
    word = pose.pack_point(p)
    if matched:
        word |= pose.pack_point(q) << 64
        word |= 1 << 124
    else:
        # Leave stale map bits behind an unmatched entry; the solver must skip it
        word |= rng.getrandbits(60) << 64
    return word


def scene(rng, n_targets, n_matched, spread, rotation, translation, collinear=False):
    """Return (matches, entries) of one frame."""
    matched = set(rng.sample(range(n_targets), n_matched))
    entries = []
    matches = []
    for index in range(n_targets):
        if collinear and index in matched:
            step = len([i for i in matched if i < index]) + 1
            q = [step * 3000 + 1000, step * -1500 + 200, step * 4500 - 7000]
        else:
            q = [rng.randint(-spread, spread) for _ in range(3)]
        p = measure(q, rotation, translation, 1.0, rng)
        is_matched = index in matched
        entries.append(entry_word(p, q, is_matched, rng))
        if is_matched:
            matches.append((index, p, q))
    return matches, entries


def corner(rng, n_targets, rotation, translation):
    """Matched targets in a tight cluster near a corner of the coordinate range."""
    centre = [int(FULL_SCALE * 0.97), int(FULL_SCALE * 0.97), -int(FULL_SCALE * 0.97)]
    entries = []
    matches = []
    for index in range(n_targets):
        q = [centre[j] + rng.randint(-8000, 8000) for j in range(3)]
        q = [max(-FULL_SCALE, min(FULL_SCALE, value)) for value in q]
        p = measure(q, rotation, translation, 1.0, rng)
        entries.append(entry_word(p, q, True, rng))
        matches.append((index, p, q))
    return matches, entries


def frames(rng):
    """The frame sequence of the bench, run back to back from reset.

    Each frame gives its name, scene, pivot shift, the cycle after pass1_done
    at which a core reset cuts it, its cancel as (kind, point, restart lead),
    the commit delay after pose_done and the age of the solve clock start.
    """
    near = rotation_matrix(math.radians(3.0), math.radians(-2.0), math.radians(4.0))
    moved = [40.0, -25.0, 60.0]
    other = rotation_matrix(math.radians(-2.5), math.radians(1.5), math.radians(-3.0))
    shifted = [-30.0, 55.0, -20.0]
    full = int(FULL_SCALE * 0.9)
    none = (CANCEL_NONE, 0, 0)
    return [
        ("twenty", scene(rng, 20, 17, 200000, near, moved), 20, 0, none, 1, 0),
        ("full_scale", scene(rng, 512, 480, full, near, moved), 20, 0, none, 300, 1200),
        ("no_match", scene(rng, 12, 0, 200000, near, moved), 20, 0, none, 5, 3),
        ("two_matches", scene(rng, 8, 2, 200000, near, moved), 20, 0, none, 1, 17),
        ("collinear", scene(rng, 6, 3, 200000, near, moved, collinear=True), 20, 0, none, 40, 2),
        ("empty", ([], []), 20, 0, none, 2, 0),
        ("twenty_again", scene(rng, 20, 20, 300000, other, shifted), 18, 0, none, 1, 600),
        ("reset_cut", scene(rng, 300, 290, full, near, moved), 20, 2500, none, 1, 0),
        ("cancel_pass1", scene(rng, 40, 36, 250000, near, moved), 20, 0, (CANCEL_PASS1, 17, 30), 1, 90),
        ("cancel_middle", scene(rng, 64, 60, 250000, other, shifted), 20, 0,
         (CANCEL_READS, 6 * 64 + 29, 12), 7, 400),
        ("cancel_solve", scene(rng, 24, 22, 200000, near, shifted), 20, 0, (CANCEL_SOLVE, 5, 260), 1, 5),
        ("cancel_solve_quick", scene(rng, 10, 6, 200000, other, moved), 20, 0, (CANCEL_SOLVE, 9, 2), 3, 0),
        ("cancel_last_solve", scene(rng, 16, 15, 200000, near, moved), 20, 0, (CANCEL_LAST_SOLVE, 0, 20), 1, 30),
        ("cancel_finished", scene(rng, 30, 28, 250000, other, shifted), 20, 0, (CANCEL_FINISHED, 40, 8), 200, 2),
        ("age_saturates", scene(rng, 24, 24, 200000, near, moved), 20, 0, none, 1, 65000),
        ("age_full", scene(rng, 8, 8, 200000, other, moved), 20, 0, none, 2, 65535),
        ("corner", corner(rng, 512, near, moved), 20, 0, none, 1, 250),
        ("full_again", scene(rng, 512, 512, full, other, shifted), 24, 0, none, 900, 64),
    ]


def hex_line(value, bits):
    return format(to_unsigned(value, bits), "0{}x".format((bits + 3) // 4))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--step", choices=["real", "standin"], default="real")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=1)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    if args.step == "standin":
        step_model = importlib.import_module("standin_step")
    else:
        step_model = importlib.import_module("eider.pose_step")
    solver = pose.PoseSolver(lanes=args.lanes, step_model=step_model)
    rng = random.Random(args.seed)

    frame_lines = []
    match_lines = []
    entry_lines = []
    pose_lines = []
    sums_lines = []
    sequence = frames(rng)
    frame_lines.append([len(sequence)] + [0] * (FRAME_WORDS - 1))

    for name, (matches, entries), pivot_shift, cut, cancel, commit_delay, age in sequence:
        n_targets = len(entries)
        if cut:
            # Run the frame for its sums, then start again from the identity
            result = solver.solve_frame(matches, entries, n_targets, pivot_shift)
            solver = pose.PoseSolver(lanes=args.lanes, step_model=step_model)
        else:
            result = solver.solve_frame(matches, entries, n_targets, pivot_shift)
        header = [
            n_targets,
            len(matches),
            pivot_shift,
            len(match_lines),
            len(entry_lines),
            1 + rng.randrange(3),
            5 + rng.randrange(20),
            result["flags"],
            result["pass_cycles"],
            result["step_cycles"],
            result["iteration_cycles"],
            len(sums_lines),
            cut,
            commit_delay,
            cancel[0],
            cancel[1],
            age,
            rng.randrange(4000) if cancel[0] else 0,
            cancel[2],
        ] + [0] * (FRAME_WORDS - 19)
        frame_lines.append(header)
        for _, p, q in matches:
            gap = rng.choice([0, 0, 1, 1, 2, 5])
            word = pose.pack_point(p) | (pose.pack_point(q) << 60) | (gap << 120)
            match_lines.append(hex_line(word, 128))
        for word in entries:
            entry_lines.append(hex_line(word, 128))
        pose_word = pose.pack_rotation(result["pose_r"])
        pose_word |= pose.pack_translation(result["pose_t"]) << 162
        pose_lines.append(hex_line(pose_word, 236))
        for sums in result["passes"]:
            sums_lines.append(hex_line(pose.pack_sums(sums), 832))
        print("{:18s} N={:3d} matches={:3d} flags={} pass={} iteration={} cancel={}".format(
            name, n_targets, len(matches), result["flags"],
            result["pass_cycles"], result["iteration_cycles"], cancel[0]))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "frame.hex"), "w") as handle:
        for header in frame_lines:
            for value in header:
                handle.write(hex_line(value, 32) + "\n")
    for name, lines in (("match", match_lines), ("entry", entry_lines),
                        ("pose", pose_lines), ("sums", sums_lines)):
        with open(os.path.join(args.out, name + ".hex"), "w") as handle:
            # Keep an empty memory readable
            handle.write("\n".join(lines or ["0"]) + "\n")
    print("wrote {} frames to {}".format(len(sequence), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
