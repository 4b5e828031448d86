"""Pose solver: accumulation passes, sequencing and the frame pose."""

import importlib

from .formats import clamp, mask, pack, to_signed, unpack

ITERATIONS = 16
SUM_BITS = 52
SUM_COUNT = 16
PASS_DEPTH = 12
FIRST_SOLVE_DELAY = 10
MIN_MATCHES = 3
LANES = 1

IDENTITY_R = [65536, 0, 0, 0, 65536, 0, 0, 0, 65536]
IDENTITY_T = [0, 0, 0]


def unpack_point(word):
    return [to_signed(value, 20) for value in unpack(word, [20, 20, 20])]


def pack_point(point):
    return pack([(value, 20) for value in point])


def pack_rotation(r):
    return pack([(value, 18) for value in r])


def pack_translation(t):
    return pack([(value, 24) for value in t])


def unpack_rotation(word):
    return [to_signed(value, 18) for value in unpack(word, [18] * 9)]


def unpack_translation(word):
    return [to_signed(value, 24) for value in unpack(word, [24] * 3)]


def entry_pair(entry):
    """Return (p, q) of a matched list entry, or None when bit 124 is clear."""
    if not (entry >> 124) & 1:
        return None
    p = unpack_point(entry & mask(60))
    q = unpack_point((entry >> 64) & mask(60))
    return p, q


def residual(p, q, r, t):
    """Rotated target a and residual for one pair, in coordinate steps."""
    a = []
    res = []
    for j in range(3):
        row = r[3 * j] * p[0] + r[3 * j + 1] * p[1] + r[3 * j + 2] * p[2]
        a_j = clamp(row >> 16, -(1 << 20), (1 << 20) - 1)
        a.append(a_j)
        res.append(clamp(a_j + (t[j] >> 4) - q[j], -(1 << 21), (1 << 21) - 1))
    return a, res


def accumulate(pairs, r, t):
    """Return the 16 signed 52-bit sums of one pass over (p, q) pairs."""
    sums = [0] * SUM_COUNT
    for p, q in pairs:
        (ax, ay, az), (rx, ry, rz) = residual(p, q, r, t)
        terms = [
            ax * ax, ay * ay, az * az,
            ax * ay, ax * az, ay * az,
            ax, ay, az,
            1,
            ay * rz - az * ry,
            az * rx - ax * rz,
            ax * ry - ay * rx,
            rx, ry, rz,
        ]
        for k in range(SUM_COUNT):
            sums[k] += terms[k]
    return [to_signed(value, SUM_BITS) for value in sums]


def pack_sums(sums):
    return pack([(value, SUM_BITS) for value in sums])


def issue_slots(n_targets, lanes):
    """Issue cycles of a pass over n_targets list entries."""
    if n_targets == 0:
        return 0
    last = n_targets - 1
    return 4 * (last // lanes) + last % lanes + 1


def pass_cycles(n_targets, lanes):
    return issue_slots(n_targets, lanes) + PASS_DEPTH


def iteration_cycles(n_targets, lanes, step_cycles):
    """Cycles from pass1_done to pose_valid."""
    solve_end = FIRST_SOLVE_DELAY + step_cycles
    solve_end += (ITERATIONS - 1) * (1 + pass_cycles(n_targets, lanes) + step_cycles)
    return solve_end + 1


class PoseSolver:
    """Frame pose state and the 16 iterations of one frame."""

    def __init__(self, lanes=LANES, step_model=None):
        if not 1 <= lanes <= 4:
            raise ValueError("lanes must be 1 to 4")
        if step_model is None:
            step_model = importlib.import_module(".pose_step", __package__)
        self.lanes = lanes
        self.step_model = step_model
        self.r = list(IDENTITY_R)
        self.t = list(IDENTITY_T)

    def solve_frame(self, matches, entries, n_targets, pivot_shift, pass_entries=None):
        """Run one frame.

        matches holds the pass-1 list of (index, p, q), entries the pair read
        words of passes 2 to 16. pass_entries, when given, returns the pair
        read words of one pass (2 to 16), for a map that changes during the
        run. The frame pose is updated unless a flag is set.
        """
        if len(entries) != n_targets:
            raise ValueError("entries must hold n_targets words")
        first_pairs = [(p, q) for _, p, q in matches]
        list_pairs = [pair for pair in map(entry_pair, entries) if pair is not None]

        r = list(self.r)
        t = list(self.t)
        pivot_failed = False
        passes = []
        for iteration in range(ITERATIONS):
            if iteration == 0:
                pairs = first_pairs
            elif pass_entries is not None:
                pairs = [pair for pair in map(entry_pair, pass_entries(iteration + 1))
                         if pair is not None]
            else:
                pairs = list_pairs
            sums = accumulate(pairs, r, t)
            passes.append(sums)
            r, t, pivot_fail = self.step_model.step(sums, r, t, pivot_shift, True)
            r = list(r)
            t = list(t)
            pivot_failed |= bool(pivot_fail)

        flags = 0
        if len(matches) < MIN_MATCHES:
            flags |= 1
        if pivot_failed:
            flags |= 2
        if flags == 0:
            self.r = r
            self.t = t

        step_cycles = self.step_model.STEP_CYCLES
        return {
            "pose_r": list(self.r),
            "pose_t": list(self.t),
            "flags": flags,
            "pass_cycles": pass_cycles(n_targets, self.lanes),
            "step_cycles": step_cycles,
            "passes": passes,
            "iteration_cycles": iteration_cycles(n_targets, self.lanes, step_cycles),
        }
