#!/usr/bin/env python3
# =============================================================================
# test_model.py    Self-test of the reference model
# =============================================================================

import os
import random
import sys
import traceback
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import das_arith as arith
import das_model as model

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def bf16_value(value):
    return arith.fp32_to_bf16(arith.fraction_to_fp32(Fraction(value)))


# =============================================================================
# Rounding and special values
# =============================================================================

@test
def fp32_to_bf16_rounding():
    cases = [
        (0x3F800000, 0x3F80),
        (0x3F808000, 0x3F80),
        (0x3F818000, 0x3F82),
        (0x3F808001, 0x3F81),
        (0xBF80FFFF, 0xBF81),
        (0x7F7F0000, 0x7F7F),
        (0x7F7F8000, 0x7F80),
        (0xFF7FFFFF, 0xFF80),
        (0x00008000, 0x0000),
        (0x00018000, 0x0002),
        (0x00010001, 0x0001),
        (0x807F8000, 0x8080),
        (0x80000000, 0x8000),
        (0x7F800000, 0x7F80),
        (0xFF800000, 0xFF80),
        (0x7F800001, 0x7FC0),
        (0xFFC00000, 0x7FC0),
    ]
    for value, expected in cases:
        assert arith.fp32_to_bf16(value) == expected, (hex(value), hex(arith.fp32_to_bf16(value)))


@test
def fp32_to_bf16_against_bit_rule():
    rng = random.Random(1)
    for _ in range(20000):
        value = rng.getrandbits(32)
        if arith.fp32_is_nan(value):
            continue
        expected = ((value + 0x7FFF + ((value >> 16) & 1)) >> 16) & 0xFFFF
        assert arith.fp32_to_bf16(value) == expected, hex(value)


@test
def fp32_add_values():
    one = 0x3F800000
    cases = [
        (one, 0x33800000, one),
        (one, 0x34400000, 0x3F800002),
        (one, 0x33800001, 0x3F800001),
        (0x3F800001, 0x33800000, 0x3F800002),
        (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
        (0xFF7FFFFF, 0xF2FFFFFF, 0xFF7FFFFF),
        (0xFF7FFFFF, 0xF3000000, 0xFF800000),
        (0x7F800000, 0xFF800000, 0x7FC00000),
        (0x7F800000, 0x7F7FFFFF, 0x7F800000),
        (0xFF800000, one, 0xFF800000),
        (one, 0xBF800000, 0x00000000),
        (0xBF800000, one, 0x00000000),
        (0x80000000, 0x80000000, 0x80000000),
        (0x00000000, 0x80000000, 0x00000000),
        (0x80000000, 0x00000000, 0x00000000),
        (0x80000000, 0x00000001, 0x00000001),
        (0x00000001, 0x00000001, 0x00000002),
        (0x007FFFFF, 0x00000001, 0x00800000),
        (0x00800000, 0x80000001, 0x007FFFFF),
        (0x7FC00001, one, 0x7FC00000),
        (one, 0xFF812345, 0x7FC00000),
    ]
    for a, b, expected in cases:
        result = arith.fp32_add(a, b)
        assert result == expected, (hex(a), hex(b), hex(result), hex(expected))


@test
def fp32_add_against_fractions():
    rng = random.Random(2)
    for _ in range(5000):
        a = rng.getrandbits(32)
        b = (a & 0xFF800000) ^ (rng.getrandbits(1) << 31) | rng.getrandbits(23)
        if arith.fp32_is_nan(a) or arith.fp32_is_inf(a):
            continue
        exact = arith.fp32_to_fraction(a) + arith.fp32_to_fraction(b)
        expected = arith.fraction_to_fp32(exact)
        assert arith.fp32_add(a, b) == expected, (hex(a), hex(b))


# =============================================================================
# Offsets and positions
# =============================================================================

@test
def offset_conversion():
    cases = [
        (0x0000, 0),
        (0x8000, 0),
        (0x3F00, 128),
        (0xBF00, -128),
        (0x3B80, 1),
        (0xBB80, -1),
        (0x3B00, 0),
        (0xBB00, -1),
        (0x0001, 0),
        (0x8001, -1),
        (0x4040, 768),
        (0xC0A0, -1280),
        (0x467F, 16320 * 256),
        (0xC67F, -16320 * 256),
        (0x4680, (1 << 22) - 1),
        (0xC680, -(1 << 22)),
        (0x4700, (1 << 22) - 1),
        (0xC700, -(1 << 22)),
        (0x7F80, (1 << 22) - 1),
        (0xFF80, -(1 << 22)),
        (0x7FC0, (1 << 22) - 1),
        (0xFFC1, (1 << 22) - 1),
    ]
    for value, expected in cases:
        assert arith.offset_to_fixed(value) == expected, (hex(value), arith.offset_to_fixed(value))


@test
def position_floor_and_fraction():
    # 10.25 px at level 0, offset -0.5
    raw, floor, fraction = arith.position(10 * 256 + 64, 0, 0xBF00)
    assert (raw, floor, fraction) == (9 * 256 + 192, 9, 192)

    # level 2 truncates the scaled reference
    raw, floor, fraction = arith.position(0x1FFFFF, 2, 0x0000)
    assert raw == 0x7FFFF and floor == 0x7FF and fraction == 0xFF

    # below zero
    raw, floor, fraction = arith.position(0, 0, 0xBF80)
    assert (floor, fraction) == (-1, 0)
    raw, floor, fraction = arith.position(0, 0, 0xBE80)
    assert (floor, fraction) == (-1, 192)


@test
def saturated_points_miss_every_map():
    for offset in (0x4680, 0xC680, 0x7F80, 0xFF80, 0x7FC0):
        for reference in (0, 1 << 20, (1 << 21) - 1):
            _, floor, _ = arith.position(reference, 0, offset)
            assert floor >= 16383 or floor < 0


# =============================================================================
# Corner weights
# =============================================================================

@test
def corner_weight_value_is_exact():
    rng = random.Random(3)
    for _ in range(5000):
        attention = rng.getrandbits(16)
        if (attention >> 7) & 0xFF == 255:
            continue
        wxy = rng.choice([65536, 0, 1, 255, 256, 32768]) if rng.random() < 0.3 else rng.randint(0, 65536)
        zero, inf, nan, sign, exponent, significand = arith.corner_weight(attention, wxy)
        expected = arith.bf16_to_fraction(attention) * Fraction(wxy, 65536)
        assert zero == (expected == 0)
        assert not inf and not nan
        if not zero:
            value = Fraction(significand) * Fraction(2) ** (exponent - 150)
            assert (-value if sign else value) == expected
            assert significand < (1 << 25)
            if (attention >> 7) & 0xFF:
                assert significand >> 23 in (1, 2, 3)


@test
def corner_weight_flags():
    assert arith.corner_weight(0x3F80, 0)[:3] == (True, False, False)
    assert arith.corner_weight(0x0000, 100)[:3] == (True, False, False)
    assert arith.corner_weight(0x8000, 100)[:3] == (True, False, False)
    assert arith.corner_weight(0x7F80, 0)[:3] == (True, False, False)
    assert arith.corner_weight(0x7FC0, 0)[:3] == (True, False, False)
    assert arith.corner_weight(0x7F80, 7)[:3] == (False, True, False)
    assert arith.corner_weight(0xFF80, 7)[:4] == (False, True, False, 1)
    assert arith.corner_weight(0x7FC0, 7)[:3] == (False, False, True)
    assert arith.corner_weight(0x0001, 1)[:3] == (False, False, False)


@test
def corner_weight_packing():
    rng = random.Random(4)
    for _ in range(1000):
        weight = arith.corner_weight(rng.getrandbits(16), rng.randint(1, 65536))
        assert arith.unpack_corner_weight(arith.pack_corner_weight(weight)) == weight


# =============================================================================
# Fused sum
# =============================================================================

def equal_weights(attention=0x3F80):
    return [arith.corner_weight(attention, 16384)] * 4


@test
def fused_sum_specials():
    one = 0x3F80
    weights = equal_weights()
    zero_weight = arith.corner_weight(one, 0)
    assert arith.fused_sum([0x7FC0, one, one, one], weights) == arith.FP32_NAN
    assert arith.fused_sum([0x7F80, 0xFF80, one, one], weights) == arith.FP32_NAN
    assert arith.fused_sum([0x7F80, one, one, one], weights) == arith.FP32_POS_INF
    assert arith.fused_sum([0xFF80, 0x7F7F, one, one], weights) == arith.FP32_NEG_INF

    # zero weights hide Inf and NaN
    mixed = [arith.corner_weight(one, 65536), zero_weight, zero_weight, zero_weight]
    assert arith.fused_sum([one, 0x7FC0, 0x7F80, 0xFF80], mixed) == 0x3F800000
    zero_attention = equal_weights(0x0000)
    assert arith.fused_sum([0x7FC0, 0x7F80, 0xFF80, 0x7F7F], zero_attention) == 0

    # Inf weight: Inf, or NaN on a zero feature
    inf_weights = equal_weights(0x7F80)
    assert arith.fused_sum([one, one, one, one], inf_weights) == arith.FP32_POS_INF
    assert arith.fused_sum([one, 0xBF80, one, one], inf_weights) == arith.FP32_NAN
    assert arith.fused_sum([0xBF80, 0xBF80, 0xBF80, 0xBF80], inf_weights) == arith.FP32_NEG_INF
    assert arith.fused_sum([one, 0x8000, one, one], inf_weights) == arith.FP32_NAN
    assert arith.fused_sum([one, one, one, one], equal_weights(0xFFC0)) == arith.FP32_NAN

    # exact zeros
    assert arith.fused_sum([one, 0xBF80, 0, 0x8000], weights) == 0
    assert arith.fused_sum([0x8000, 0x8000, 0x8000, 0x8000], weights) == 0


@test
def fused_sum_bilinear_by_hand():
    # fx = 64, fy = 128, attention 1.0: weights 0.375, 0.125, 0.375, 0.125
    weights = [arith.corner_weight(0x3F80, arith.weight_factor(64, dx) * arith.weight_factor(128, dy))
               for dy in (0, 1) for dx in (0, 1)]
    features = [bf16_value(1), bf16_value(2), bf16_value(3), bf16_value(4)]
    assert arith.fused_sum(features, weights) == 0x40100000


@test
def fused_sum_is_symmetric():
    rng = random.Random(5)
    for _ in range(2000):
        features = [rng.getrandbits(16) for _ in range(4)]
        weights = [arith.corner_weight(rng.getrandbits(16), rng.randint(0, 65536)) for _ in range(4)]
        order = list(range(4))
        rng.shuffle(order)
        assert arith.fused_sum(features, weights) == \
            arith.fused_sum([features[i] for i in order], [weights[i] for i in order])


def random_vector(rng):
    base = rng.randint(60, 200)
    features = []
    for _ in range(4):
        kind = rng.random()
        if kind < 0.05:
            features.append(rng.choice([0, 0x8000, 0x0001, 0x807F]))
        else:
            exponent = max(0, min(254, base - rng.choice([0, 0, 1, 3, 8, 20, 40])))
            features.append((rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7))
    weights = [arith.corner_weight(rng.getrandbits(16) & 0xBFFF, rng.randint(0, 65536)) for _ in range(4)]
    return features, weights


@test
def windowed_sum_exact_without_sticky():
    rng = random.Random(6)
    checked = 0
    for _ in range(20000):
        if rng.random() < 0.5:
            features, weights = random_vector(rng)
        else:
            # close exponents and coarse fractions keep every term in the window
            base = rng.randint(1, 250)
            features = [(rng.getrandbits(1) << 15) | ((base + rng.randint(0, 4)) << 7) | rng.getrandbits(7)
                        for _ in range(4)]
            attention = rng.getrandbits(16) & 0xBFFF
            frac_x, frac_y = rng.choice([0, 64, 128, 192]), rng.choice([0, 32, 128, 224])
            weights = [arith.corner_weight(attention, arith.weight_factor(frac_x, dx) * arith.weight_factor(frac_y, dy))
                       for dy in (0, 1) for dx in (0, 1)]
        if arith.sticky_terms(features, weights) == 0:
            assert arith.fused_sum(features, weights) == arith.exact_sum(features, weights)
            checked += 1
    assert checked > 5000, checked


@test
def windowed_sum_differs_only_in_listed_cases():
    rng = random.Random(7)
    for _ in range(20000):
        features, weights = random_vector(rng)
        if arith.fused_sum(features, weights) == arith.exact_sum(features, weights):
            continue
        _, aligned = arith.window_terms(arith.fused_terms(features, weights))
        total = sum((-1 if sign else 1) * (2 * window + sticky) for sign, window, sticky in aligned)
        stickies = sum(sticky for _, _, sticky in aligned)
        assert stickies >= 2 or abs(total).bit_length() <= 25, (features, weights)


@test
def exact_sum_against_fractions():
    rng = random.Random(8)
    for _ in range(2000):
        features, weights = random_vector(rng)
        terms = arith.fused_terms(features, weights)
        if arith.special_sum(terms) is not None:
            continue
        total = Fraction(0)
        for feature, weight in zip(features, weights):
            if weight[0]:
                continue
            sign, integer, exponent = arith.corner_weight_value(weight)
            value = Fraction(integer) * Fraction(2) ** exponent
            total += arith.bf16_to_fraction(feature) * (-value if sign else value)
        assert arith.exact_sum(features, weights) == arith.fraction_to_fp32(total)


@test
def cancellation_below_window():
    # +1, -1 and 2^-40 with equal weights: the small term only sets the sticky bit
    features = [0x3F80, 0xBF80, bf16_value(Fraction(1, 2 ** 40)), 0]
    weights = equal_weights()
    assert arith.exact_sum(features, weights) == arith.fraction_to_fp32(Fraction(1, 2 ** 42))
    assert arith.fused_sum(features, weights) == arith.fraction_to_fp32(Fraction(1, 2 ** 36))


@test
def overflow_and_underflow():
    weights = equal_weights(bf16_value(2 ** 64))
    big = bf16_value(2 ** 100)
    assert arith.fused_sum([big, big, big, big], weights) == arith.FP32_POS_INF
    tiny = equal_weights(0x0001)
    assert arith.fused_sum([0x0001, 0x0001, 0x0001, 0x0001], tiny) == 0
    assert arith.fused_sum([0x8001, 0x8001, 0x8001, 0x8001], tiny) == 0x80000000


# =============================================================================
# Memory, windows and descriptors
# =============================================================================

@test
def memory_pattern():
    assert model.default_channel(0, 0) == 0x3B00
    memory = model.Memory({0x40: 0x1234}, error_beats=[0x80])
    assert memory.beat(0x40) == 0x1234
    assert memory.beat(0x80) == 0
    assert memory.beat(0x20) == model.default_beat(0x20)
    memory.set_channel(0x100, 17, 0xABCD)
    assert memory.pixel(0x100)[17] == 0xABCD
    assert memory.pixel(0x100)[16] == model.default_channel(0x120, 0)


def small_config(margin=2):
    config = model.Config()
    for level, cfg in enumerate(config.levels):
        cfg.fm_base = 0x100000 * (level + 1)
        cfg.width = 64 >> level
        cfg.height = 32 >> level
        cfg.row_pitch = 4096
        cfg.head_pitch = 4096 * 64
        cfg.margin = margin
    return config


@test
def register_writes_round_trip():
    config = small_config()
    config.levels[2].fm_base = 0xAB12345640
    config.levels[1].head_pitch = 0x0100000040
    copy = model.Config()
    for address, data in config.register_writes():
        copy.write(address, data)
    for a, b in zip(config.levels, copy.levels):
        assert vars(a) == vars(b)


@test
def window_bursts_split_at_4k():
    config = small_config()
    config.levels[0].fm_base = 4096 - 3 * 64

    # row 0 of a window at x = -2: pixels 0..5 inside, 3 before the boundary
    bursts = model.window_bursts(config, 0, 0, -2, 0)
    assert bursts[0] == (4096 - 3 * 64, 6)
    assert bursts[1] == (4096, 6)
    assert len(bursts) == 16

    # rows outside the map are not read
    bursts = model.window_bursts(config, 0, 0, 10, -5)
    assert len(bursts) == 3
    assert model.window_bursts(config, 0, 0, 100, 0) == []


def point(index, x_offset=0, y_offset=0, weight=0x3F80):
    return model.point_beat(index // 4, index % 4, x_offset, y_offset, weight)


def query(tag, ref_x=10 << 8, ref_y=10 << 8, weight=0x3F80):
    return [model.query_beat(tag, ref_x, ref_y)] + [point(i, weight=weight) for i in range(16)]


@test
def descriptor_format_errors():
    group = model.group_beat
    stream = [point(0)] + [group(1, 2, 8, 8)] + query(1) + query(2)[:5] + [0] + query(3) \
        + [group(2, 0, 8, 8)] + query(4) \
        + [group(3, 3, 8, 8)] + query(5) + query(6)[:3] + [group(4, 1, 8, 8)] + query(7)
    groups, error = model.parse_stream(stream)
    assert error
    assert [g.head for g in groups] == [1, 3, 4]
    assert [[q.tag for q in g.queries] for g in groups] == [[1], [5], [7]]

    groups, error = model.parse_stream([group(0, 1, 8, 8)] + query(9))
    assert not error and len(groups[0].queries) == 1

    bad_index = query(9)
    bad_index[5] = point(5)
    groups, error = model.parse_stream([group(0, 2, 8, 8)] + query(8) + bad_index + query(10))
    assert error and [q.tag for q in groups[0].queries] == [8]


@test
def bilinear_sample_through_model():
    config = small_config()
    memory = model.Memory()
    head, x, y = 1, 10, 10
    level = config.levels[0]
    for corner, value in enumerate((1, 2, 3, 4)):
        for channel in range(32):
            memory.set_channel(level.pixel_address(head, x + (corner & 1), y + (corner >> 1)),
                               channel, bf16_value(value * (channel + 1)))
    beats = [model.group_beat(head, 1, x, y), model.query_beat(0x55AA, (x << 8) + 64, (y << 8) + 128)]
    beats += [point(0, 0, 0, 0x3F80)] + [point(i, 0, 0, 0) for i in range(1, 16)]
    results = model.DasModel(config, memory).run(beats)
    assert len(results) == 4
    assert [r[0] for r in results] == [0, 0, 0, 1]
    assert all(r[1] == head and r[2] == 0x55AA for r in results)
    for channel in range(32):
        last, _, _, data = results[channel // 8]
        value = (data >> (16 * (channel % 8))) & 0xFFFF
        assert value == bf16_value(Fraction(9, 4) * (channel + 1)), (channel, hex(value))


@test
def miss_service_order_and_refills():
    config = small_config()
    far = bf16_value(12)
    beats = [model.group_beat(0, 3, 10, 10)]
    beats += query(1)
    beats += [model.query_beat(2, 10 << 8, 10 << 8)] + [point(i, far if i == 15 else 0) for i in range(16)]
    beats += query(3)
    beats += [model.group_beat(1, 1, 10, 10)] + query(4)
    results, stats, _ = model.run_case(config.register_writes(), beats)
    assert [r[2] for r in results[::4]] == [1, 3, 2, 4]
    assert stats.misses == 2 and stats.refills == 1 and stats.jobs == 4
    refill = [r for r in stats.requests if r[0] == 'refill'][0]
    assert refill[3] == 3 and refill[4] == ((10 >> 3) + 12 - 3, (10 >> 3) - 3)


# =============================================================================
# Runner
# =============================================================================

def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print('FAIL %s' % function.__name__)
            traceback.print_exc(limit=2)
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == '__main__':
    sys.exit(main())
