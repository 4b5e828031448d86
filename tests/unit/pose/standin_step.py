"""Stand-in for the solve step, used by the unit bench until the real one lands."""

STEP_CYCLES = 212


def _clamp(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def _sign(value):
    return (value > 0) - (value < 0)


def step(sums, r, t, pivot_shift, last):
    count = sums[9] & 0x3FF
    shift = count.bit_length()
    t_out = [_clamp(t[j] - ((sums[13 + j] << 4) >> shift), 24) for j in range(3)]
    if last:
        r_out = list(r)
    else:
        r_out = [_clamp(r[k] + _sign(sums[10 + k % 3]), 18) for k in range(9)]
    return r_out, t_out, count < 3
