# FP32 dequantizer model

from fractions import Fraction

POSITIVE_INFINITY = 0x7F800000

# scale that makes every corner and every q * 2^step an integer
SCALE_EXPONENT = 278


def is_finite(bits):
    return (bits >> 23) & 0xFF != 0xFF


def corner_value(bits):
    """Exact value of a corner component, subnormals flushed to zero."""
    exponent = (bits >> 23) & 0xFF
    if exponent == 0xFF:
        raise ValueError("corner is not finite: 0x%08x" % bits)
    if exponent == 0:
        return Fraction(0)
    significand = (1 << 23) | (bits & 0x7FFFFF)
    value = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -value if bits >> 31 else value


def signed_step(step):
    # take either the 8-bit field or a signed exponent, and refuse anything wider
    if not -128 <= step <= 255:
        raise ValueError("step exponent out of range: %d" % step)
    step &= 0xFF
    return step - 256 if step & 0x80 else step


def round_to_fp32(value):
    """Round an exact value once to FP32 with the block's flush and overflow rules."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(Fraction(value))

    # find the exponent of the leading bit
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1

    # round to a 24-bit significand, ties to even
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    if exponent >= 128:
        return (sign << 31) | POSITIVE_INFINITY
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def dequantize(corner_bits, step, q):
    """FP32 bits of corner + q * 2^step, step given as 8 bits or a signed integer."""
    if not 0 <= q <= 0xFFFF:
        raise ValueError("q out of range: %d" % q)
    value = corner_value(corner_bits) + q * Fraction(2) ** signed_step(step)
    return round_to_fp32(value)


def dequantize_integer(corner_bits, step, q):
    """The same result in scaled integers only, kept as a cross-check of the above."""
    exponent = (corner_bits >> 23) & 0xFF
    if exponent == 0xFF:
        raise ValueError("corner is not finite: 0x%08x" % corner_bits)
    corner = 0
    if exponent != 0:
        corner = ((1 << 23) | (corner_bits & 0x7FFFFF)) << (exponent - 150 + SCALE_EXPONENT)
        if corner_bits >> 31:
            corner = -corner
    total = corner + (q << (signed_step(step) + SCALE_EXPONENT))
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # keep 24 bits and round the dropped ones
    length = magnitude.bit_length()
    shift = length - 24
    if shift > 0:
        significand = magnitude >> shift
        dropped = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if dropped > half or (dropped == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1
    else:
        significand = magnitude << -shift
    exponent = shift + 23 - SCALE_EXPONENT

    if exponent >= 128:
        return (sign << 31) | POSITIVE_INFINITY
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)
