"""Two's-complement helpers shared by the bit-exact models."""


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def asr(value, shift):
    return value >> shift


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def field(word, low, bits, signed=True):
    value = (word >> low) & ((1 << bits) - 1)
    if signed:
        value = wrap(value, bits)
    return value
