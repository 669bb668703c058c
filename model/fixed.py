"""Fixed-point helpers shared by every unit of the model."""


def round_half_up(value, bits):
    """Drop `bits` fraction bits, rounding half up (arithmetic shift)."""
    if bits <= 0:
        return value << (-bits)
    return (value + (1 << (bits - 1))) >> bits


def saturate(value, width):
    """Clamp to the signed range of `width` bits."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, width):
    """Clamp to the unsigned range of `width` bits."""
    return max(0, min((1 << width) - 1, value))


def narrow(value, bits, width):
    """Round half up by `bits` fraction bits, then saturate to `width` bits."""
    return saturate(round_half_up(value, bits), width)


def to_signed(value, width):
    """Read the low `width` bits of an integer as two's complement."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_iq(i, q):
    """Pack signed 16-bit I and Q into one 32-bit word, I in the low half."""
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_iq(word):
    """Split a 32-bit word into signed 16-bit I and Q."""
    return to_signed(word, 16), to_signed(word >> 16, 16)
