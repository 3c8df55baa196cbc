QUIET_NAN = 0x7FC00000
BF16_QUIET_NAN = 0x7FC0
NEGATIVE_ZERO = 0x80000000


def _fields(bits, exponent_bits, fraction_bits):
    sign = (bits >> (exponent_bits + fraction_bits)) & 1
    exponent = (bits >> fraction_bits) & ((1 << exponent_bits) - 1)
    fraction = bits & ((1 << fraction_bits) - 1)
    return sign, exponent, fraction


def is_nan(bits):
    _, exponent, fraction = _fields(bits, 8, 23)
    return exponent == 0xFF and fraction != 0


def is_infinite(bits):
    _, exponent, fraction = _fields(bits, 8, 23)
    return exponent == 0xFF and fraction == 0


def flush(bits):
    """A subnormal FP32 pattern is read as zero of its sign."""
    sign, exponent, _ = _fields(bits, 8, 23)
    return sign << 31 if exponent == 0 else bits


def _exact(bits):
    """(signed integer, power of two) with value = integer * 2**power, for a flushed finite FP32."""
    sign, exponent, fraction = _fields(bits, 8, 23)
    if exponent == 0:
        return 0, 0
    magnitude = (1 << 23) | fraction
    return (-magnitude if sign else magnitude), exponent - 150


def round_to_format(sign, magnitude, power, precision, exponent_bits):
    """Round magnitude * 2**power (magnitude > 0) to nearest even with the given significand precision.

    The exponent range below is unbounded, and a result under the smallest normal is replaced by zero
    of the same sign. Above the largest finite value the result is infinity.
    """
    bias = (1 << (exponent_bits - 1)) - 1
    fraction_bits = precision - 1
    width = magnitude.bit_length()
    shift = width - precision
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> precision:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    leading = power + shift + fraction_bits
    sign_bit = sign << (exponent_bits + fraction_bits)
    if leading > bias:
        return sign_bit | (((1 << exponent_bits) - 1) << fraction_bits)
    if leading < 1 - bias:
        return sign_bit
    return sign_bit | ((leading + bias) << fraction_bits) | (kept & ((1 << fraction_bits) - 1))


def fp32_add(a, b):
    """a + b in FP32 with round to nearest even, flush to zero of inputs and results, canonical NaN."""
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_infinite(a) and is_infinite(b):
        return a if a == b else QUIET_NAN
    if is_infinite(a):
        return a
    if is_infinite(b):
        return b
    value_a, power_a = _exact(a)
    value_b, power_b = _exact(b)
    power = min(power_a, power_b)
    total = (value_a << (power_a - power)) + (value_b << (power_b - power))
    if total == 0:
        return NEGATIVE_ZERO if a == NEGATIVE_ZERO and b == NEGATIVE_ZERO else 0
    return round_to_format(int(total < 0), abs(total), power, 24, 8)


def bf16_widen(bits):
    return (bits & 0xFFFF) << 16


def bf16_round(bits):
    """FP32 pattern to BF16 with round to nearest even, canonical NaN and overflow to infinity."""
    bits = flush(bits)
    sign, exponent, fraction = _fields(bits, 8, 23)
    if exponent == 0xFF:
        return BF16_QUIET_NAN if fraction else (sign << 15) | 0x7F80
    if exponent == 0:
        return sign << 15
    return round_to_format(sign, (1 << 23) | fraction, exponent - 150, 8, 8)
