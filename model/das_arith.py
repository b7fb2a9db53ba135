# =============================================================================
# das_arith.py    Bit-exact BF16 and FP32 arithmetic of the datapath
# =============================================================================

from fractions import Fraction

FP32_NAN = 0x7FC00000
FP32_POS_INF = 0x7F800000
FP32_NEG_INF = 0xFF800000
BF16_NAN = 0x7FC0

OFFSET_MAX = (1 << 22) - 1
OFFSET_MIN = -(1 << 22)

WINDOW_BITS = 36
GUARD_BITS = 3


# =============================================================================
# Field access
# =============================================================================

def bf16_fields(x):
    return (x >> 15) & 1, (x >> 7) & 0xFF, x & 0x7F


def bf16_significand(x):
    _, e, m = bf16_fields(x)
    return ((1 << 7) if e != 0 else 0) | m


def bf16_is_nan(x):
    _, e, m = bf16_fields(x)
    return e == 255 and m != 0


def bf16_is_inf(x):
    _, e, m = bf16_fields(x)
    return e == 255 and m == 0


def bf16_is_zero(x):
    return (x & 0x7FFF) == 0


def fp32_fields(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def fp32_is_nan(x):
    _, e, m = fp32_fields(x)
    return e == 255 and m != 0


def fp32_is_inf(x):
    _, e, m = fp32_fields(x)
    return e == 255 and m == 0


def bf16_exact(x):
    """Finite BF16 as (sign, integer, exponent): (-1)^sign * integer * 2^exponent."""
    s, e, m = bf16_fields(x)
    return s, bf16_significand(x), max(e, 1) - 134


def fp32_exact(x):
    """Finite FP32 as (sign, integer, exponent)."""
    s, e, m = fp32_fields(x)
    significand = ((1 << 23) if e != 0 else 0) | m
    return s, significand, max(e, 1) - 150


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# =============================================================================
# Rounding of exact values
# =============================================================================

def round_binary(sign, integer, exponent, precision, exponent_bits):
    """Round (-1)^sign * integer * 2^exponent to nearest even in a binary format
    with the given significand precision (hidden bit included) and exponent
    width, with gradual underflow and overflow to Inf. A zero integer gives a
    zero of the given sign."""
    bias = (1 << (exponent_bits - 1)) - 1
    fraction_bits = precision - 1
    max_biased = (1 << exponent_bits) - 1
    min_lsb = 1 - bias - fraction_bits
    if integer == 0:
        return sign << (exponent_bits + fraction_bits)

    # LSB position of the result
    lead = exponent + integer.bit_length() - 1
    lsb = max(lead - fraction_bits, min_lsb)
    shift = lsb - exponent
    if shift <= 0:
        significand = integer << -shift
    else:
        significand = integer >> shift
        remainder = integer & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (significand & 1)):
            significand += 1
    if significand >> precision:
        significand >>= 1
        lsb += 1

    # Pack
    if significand >> fraction_bits:
        biased = lsb + fraction_bits + bias
        if biased >= max_biased:
            return (sign << (exponent_bits + fraction_bits)) | (max_biased << fraction_bits)
        mantissa = significand & ((1 << fraction_bits) - 1)
    else:
        biased = 0
        mantissa = significand
    return (sign << (exponent_bits + fraction_bits)) | (biased << fraction_bits) | mantissa


def round_fp32(sign, integer, exponent):
    return round_binary(sign, integer, exponent, 24, 8)


def round_bf16(sign, integer, exponent):
    return round_binary(sign, integer, exponent, 8, 8)


def round_signed_fp32(value, exponent):
    """Signed integer times 2^exponent to FP32. Zero gives +0."""
    if value == 0:
        return 0
    return round_fp32(1 if value < 0 else 0, abs(value), exponent)


# =============================================================================
# Offsets and positions
# =============================================================================

def offset_to_fixed(x):
    """BF16 offset to saturated signed 16.8, rounded toward minus infinity."""
    s, e, m = bf16_fields(x)
    if e == 255:
        if m == 0 and s == 1:
            return OFFSET_MIN
        return OFFSET_MAX
    _, integer, exponent = bf16_exact(x)

    # floor(value * 256)
    shift = exponent + 8
    if shift >= 0:
        magnitude_floor = integer << shift
        exact = True
    else:
        magnitude_floor = integer >> -shift
        exact = (integer & ((1 << -shift) - 1)) == 0
    if s:
        raw = -magnitude_floor if exact else -magnitude_floor - 1
    else:
        raw = magnitude_floor
    return min(max(raw, OFFSET_MIN), OFFSET_MAX)


def scale_reference(reference, level):
    """Unsigned 13.8 reference coordinate at a level (truncation)."""
    return reference >> level


def position(reference, level, offset):
    """Signed 16.8 position: (raw, floor, fraction)."""
    raw = scale_reference(reference, level) + offset_to_fixed(offset)
    assert -(1 << 23) <= raw < (1 << 23)
    return raw, raw >> 8, raw & 0xFF


def is_hit(floor_x, floor_y, origin_x, origin_y):
    return 0 <= floor_x - origin_x <= 6 and 0 <= floor_y - origin_y <= 6


def weight_factor(fraction, step):
    return fraction if step else 256 - fraction


def corner_bank(u, v):
    return 2 * (v & 1) + (u & 1)


def bilinear_corners(floor_x, floor_y, frac_x, frac_y, origin_x, origin_y):
    """Window corners in bank order: list of (u, v, wxy), index = bank."""
    corners = [None] * 4
    for dy in (0, 1):
        for dx in (0, 1):
            u = floor_x - origin_x + dx
            v = floor_y - origin_y + dy
            wxy = weight_factor(frac_x, dx) * weight_factor(frac_y, dy)
            corners[corner_bank(u, v)] = (u, v, wxy)
    return corners


# =============================================================================
# Corner weights
# =============================================================================

def leading_zeros(value, bits):
    if value == 0:
        return bits
    return bits - value.bit_length()


def corner_weight(attention, wxy):
    """Corner weight (zero, inf, nan, sign, exponent, significand), value
    (-1)^sign * significand * 2^(exponent - 150). exponent is a signed int.
    When zero is set the other fields are not used by the lanes and are
    returned as (sign, max(ea, 1) - 16, 0)."""
    assert 0 <= wxy <= 65536
    sa, ea, ma = bf16_fields(attention)
    siga = bf16_significand(attention)
    zero = wxy == 0 or (ea == 0 and ma == 0)
    nan = (not zero) and ea == 255 and ma != 0
    inf = (not zero) and ea == 255 and ma == 0
    if wxy == 0:
        return (True, False, False, sa, max(ea, 1) - 16, 0)
    lz = leading_zeros(wxy, 17)
    normalized = wxy << lz
    significand = siga * normalized
    exponent = max(ea, 1) - lz
    assert significand < (1 << 25)
    assert -512 <= exponent < 512
    return (zero, inf, nan, sa, exponent, significand)


def pack_corner_weight(weight):
    """39-bit corner_weight_t {zero, inf, nan, sign, exponent[9:0], significand[24:0]}."""
    zero, inf, nan, sign, exponent, significand = weight
    return ((int(zero) << 38) | (int(inf) << 37) | (int(nan) << 36) | (sign << 35)
            | ((exponent & 0x3FF) << 25) | significand)


def unpack_corner_weight(bits):
    return (bool((bits >> 38) & 1), bool((bits >> 37) & 1), bool((bits >> 36) & 1),
            (bits >> 35) & 1, to_signed(bits >> 25, 10), bits & 0x1FFFFFF)


def corner_weight_value(weight):
    """Exact value as (sign, integer, exponent) of a finite corner weight."""
    zero, inf, nan, sign, exponent, significand = weight
    if zero:
        return sign, 0, 0
    return sign, significand, exponent - 150


# =============================================================================
# Lane products and the fused sum
# =============================================================================

def lane_product(feature, weight):
    """One corner term: ('absent',), ('nan',), ('inf', sign) or
    ('finite', sign, P, E), value (-1)^sign * P * 2^(E - 284)."""
    zero, inf, nan, sa, exponent, significand = weight
    if zero:
        return ('absent',)
    sf, ef, mf = bf16_fields(feature)
    if bf16_is_nan(feature) or nan or (inf and bf16_is_zero(feature)):
        return ('nan',)
    if bf16_is_inf(feature) or inf:
        return ('inf', sf ^ sa)
    product = bf16_significand(feature) * significand
    assert product < (1 << 33)
    return ('finite', sf ^ sa, product, max(ef, 1) + exponent)


def special_sum(terms):
    """NaN or Inf result of a set of terms, or None when every term is finite."""
    if any(t[0] == 'nan' for t in terms):
        return FP32_NAN
    signs = {t[1] for t in terms if t[0] == 'inf'}
    if len(signs) == 2:
        return FP32_NAN
    if signs:
        return FP32_NEG_INF if signs.pop() else FP32_POS_INF
    return None


def fused_terms(features, weights):
    return [lane_product(f, w) for f, w in zip(features, weights)]


def window_terms(terms):
    """Aligned window values: (Emax, [(sign, V, sticky)]) of the nonzero finite
    terms, or (None, []) when there are none."""
    finite = [t for t in terms if t[0] == 'finite' and t[2] != 0]
    if not finite:
        return None, []
    emax = max(t[3] for t in finite)
    aligned = []
    for _, sign, product, exponent in finite:
        distance = emax - exponent
        scaled = product << GUARD_BITS
        window = scaled >> distance
        sticky = 1 if scaled & ((1 << distance) - 1) else 0
        assert window < (1 << WINDOW_BITS)
        aligned.append((sign, window, sticky))
    return emax, aligned


def fused_sum(features, weights):
    """Four-term sum of one lane as FP32 bits: windowed, rounded once.
    features are BF16 in bank order, weights are corner_weight tuples."""
    terms = fused_terms(features, weights)
    special = special_sum(terms)
    if special is not None:
        return special
    emax, aligned = window_terms(terms)
    if emax is None:
        return 0
    total = 0
    for sign, window, sticky in aligned:
        value = 2 * window + sticky
        total += -value if sign else value
    return round_signed_fp32(total, emax - 288)


def exact_sum(features, weights):
    """The same four terms summed exactly and rounded once to FP32."""
    terms = fused_terms(features, weights)
    special = special_sum(terms)
    if special is not None:
        return special
    finite = [t for t in terms if t[0] == 'finite' and t[2] != 0]
    if not finite:
        return 0
    emin = min(t[3] for t in finite)
    total = 0
    for _, sign, product, exponent in finite:
        value = product << (exponent - emin)
        total += -value if sign else value
    return round_signed_fp32(total, emin - 284)


def sticky_terms(features, weights):
    """Number of terms with bits below the window."""
    _, aligned = window_terms(fused_terms(features, weights))
    return sum(sticky for _, _, sticky in aligned)


# =============================================================================
# Accumulation and output
# =============================================================================

def fp32_add(a, b):
    """IEEE FP32 addition, round to nearest even, canonical NaN."""
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN
    if fp32_is_inf(a) or fp32_is_inf(b):
        if fp32_is_inf(a) and fp32_is_inf(b) and (a >> 31) != (b >> 31):
            return FP32_NAN
        return a if fp32_is_inf(a) else b
    sa, ia, xa = fp32_exact(a)
    sb, ib, xb = fp32_exact(b)
    low = min(xa, xb)
    total = ((-ia if sa else ia) << (xa - low)) + ((-ib if sb else ib) << (xb - low))
    if total == 0:
        return 0x80000000 if (sa and sb) else 0
    return round_signed_fp32(total, low)


def fp32_to_bf16(x):
    """FP32 to BF16, round to nearest even, subnormals kept, canonical NaN."""
    if fp32_is_nan(x):
        return BF16_NAN
    if fp32_is_inf(x):
        return x >> 16
    s, integer, exponent = fp32_exact(x)
    return round_bf16(s, integer, exponent)


# =============================================================================
# Conversions for tests
# =============================================================================

def fraction_to_fp32(value):
    """Exact rational (int or Fraction) rounded once to FP32."""
    value = Fraction(value)
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    value = abs(value)

    # Scale to an integer with enough bits below the rounding point
    exponent = value.numerator.bit_length() - value.denominator.bit_length() - 200
    scaled = value / Fraction(2) ** exponent
    integer = scaled.numerator // scaled.denominator
    if integer * scaled.denominator != scaled.numerator:
        integer = (integer << 1) | 1
        exponent -= 1
    return round_fp32(sign, integer, exponent)


def bf16_to_fraction(x):
    s, integer, exponent = bf16_exact(x)
    value = Fraction(integer) * Fraction(2) ** exponent
    return -value if s else value


def fp32_to_fraction(x):
    s, integer, exponent = fp32_exact(x)
    value = Fraction(integer) * Fraction(2) ** exponent
    return -value if s else value
