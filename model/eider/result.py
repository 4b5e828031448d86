"""Result packet formatting."""

from .formats import mask, pack, to_signed, unpack

# Header flag bits, indexed by frame_flags bit
HEADER_FLAG_BITS = {
    0: 52,
    1: 53,
    2: 55,
    3: 56,
    4: 54,
}

FLAG_NAMES = {
    0: "short",
    1: "previous_long",
    2: "run_overflow",
    3: "slot_overflow",
    4: "targets_dropped",
}

SOLVE_CYCLES_MAX = 0xFFFF


def _words(values, count, width, name):
    """Return count field values from a packed int or a sequence."""
    if isinstance(values, int):
        return unpack(values, [width] * count)
    values = list(values)
    if len(values) != count:
        raise ValueError("%s needs %d values, got %d" % (name, count, len(values)))
    return [value & mask(width) for value in values]


def header_beat(frame_count, n_targets, n_matches, frame_flags):
    word = pack([
        (frame_count, 32),
        (n_targets, 10),
        (n_matches, 10),
    ])
    for flag_bit, header_bit in HEADER_FLAG_BITS.items():
        if (frame_flags >> flag_bit) & 1:
            word |= 1 << header_bit
    return word


def target_beat(entry):
    measured = entry & mask(60)
    matched = (entry >> 124) & 1
    word = measured
    if matched:
        word |= ((entry >> 64) & mask(60)) << 64
        word |= 1 << 124
    return word


def pose_beats(pose_r, pose_t, pose_flags, solve_cycles):
    rotation = _words(pose_r, 9, 18, "pose_r")
    translation = _words(pose_t, 3, 24, "pose_t")
    cycles = min(max(solve_cycles, 0), SOLVE_CYCLES_MAX)

    # Split the rotation over both beats
    beat0 = pack([(value, 18) for value in rotation[:6]]
                 + [(cycles, 16), (pose_flags & 1, 1), ((pose_flags >> 1) & 1, 1)])
    beat1 = pack([(value, 18) for value in rotation[6:]]
                 + [(value, 24) for value in translation])
    return beat0, beat1


def packet(frame_count, n_targets, n_matches, frame_flags, entries,
           pose_r, pose_t, pose_flags, solve_cycles):
    """Return the beats of one frame as (tdata, tuser, tlast)."""
    if not 0 <= n_targets <= 512:
        raise ValueError("n_targets out of range: %d" % n_targets)
    entries = list(entries)
    if len(entries) < n_targets:
        raise ValueError("%d entries for %d targets" % (len(entries), n_targets))

    beats = [(header_beat(frame_count, n_targets, n_matches, frame_flags), 1, 0)]
    for entry in entries[:n_targets]:
        beats.append((target_beat(entry), 0, 0))

    beat0, beat1 = pose_beats(pose_r, pose_t, pose_flags, solve_cycles)
    beats.append((beat0, 0, 0))
    beats.append((beat1, 0, 1))
    return beats


def header_fields(tdata):
    frame_count, n_targets, n_matches = unpack(tdata, [32, 10, 10])
    fields = {
        "frame_count": frame_count,
        "n_targets": n_targets,
        "n_matches": n_matches,
    }
    frame_flags = 0
    for flag_bit, header_bit in HEADER_FLAG_BITS.items():
        value = (tdata >> header_bit) & 1
        fields[FLAG_NAMES[flag_bit]] = value
        frame_flags |= value << flag_bit
    fields["frame_flags"] = frame_flags
    fields["spare"] = tdata >> 57
    return fields


def _point(word):
    return tuple(to_signed(value, 20) for value in unpack(word, [20, 20, 20]))


def target_fields(tdata):
    return {
        "measured": _point(tdata),
        "map": _point(tdata >> 64),
        "matched": (tdata >> 124) & 1,
        "spare": ((tdata >> 60) & mask(4)) | ((tdata >> 125) << 4),
    }


def pose_fields(beat0, beat1):
    rotation = unpack(beat0, [18] * 6) + unpack(beat1, [18] * 3)
    translation = unpack(beat1 >> 54, [24] * 3)
    return {
        "pose_r": [to_signed(value, 18) for value in rotation],
        "pose_t": [to_signed(value, 24) for value in translation],
        "solve_cycles": (beat0 >> 108) & mask(16),
        "too_few_matches": (beat0 >> 124) & 1,
        "pivot_floor": (beat0 >> 125) & 1,
        "pose_flags": (beat0 >> 124) & 3,
        "spare": (beat0 >> 126) | ((beat1 >> 126) << 2),
    }
