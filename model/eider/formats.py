"""Fixed-point helpers shared by the unit models."""


def mask(bits):
    return (1 << bits) - 1


def to_signed(value, bits):
    value &= mask(bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & mask(bits)


def bitlen(value):
    if value < 0:
        raise ValueError("bitlen of a negative value")
    return value.bit_length()


def clamp(value, low, high):
    return max(low, min(high, value))


def pack(fields):
    """Pack (value, width) pairs from bit 0 upward into one integer."""
    word = 0
    shift = 0
    for value, width in fields:
        word |= (value & mask(width)) << shift
        shift += width
    return word


def unpack(word, widths):
    values = []
    for width in widths:
        values.append(word & mask(width))
        word >>= width
    return values
