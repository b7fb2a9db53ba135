#!/usr/bin/env python3
# =============================================================================
# gen_cases.py    Testbench cases from the reference model
# =============================================================================

import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import das_arith as arith
import das_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
GENERATOR = 'model/gen_cases.py'

BF16_ONE = 0x3F80
BF16_POS_INF = 0x7F80
BF16_NEG_INF = 0xFF80
BF16_NAN = 0x7FC0
BF16_NEG_NAN = 0xFFC1
BF16_MAX = 0x7F7F
BF16_NEG_MAX = 0xFF7F


# =============================================================================
# Value helpers
# =============================================================================

def bf16(value):
    """BF16 of an exactly representable number."""
    bits = arith.fp32_to_bf16(arith.fraction_to_fp32(Fraction(value)))
    assert arith.bf16_to_fraction(bits) == Fraction(value), value
    return bits


def random_offset(rng, largest=128):
    sign = rng.getrandbits(1)
    return (sign << 15) | (rng.randint(116, largest) << 7) | rng.getrandbits(7)


def random_attention(rng):
    sign = 1 if rng.random() < 0.1 else 0
    return (sign << 15) | (rng.randint(120, 125) << 7) | rng.getrandbits(7)


def significant_bits(value):
    _, integer, _ = arith.fp32_exact(value)
    if integer == 0:
        return 0
    return (integer >> ((integer & -integer).bit_length() - 1)).bit_length()


def cancel_upper(value):
    """BF16 that subtracts the upper 8 significant bits of a finite FP32, or
    zero when the value already fits in BF16."""
    if significant_bits(value) <= 8:
        return 0
    _, integer, exponent = arith.fp32_exact(value)
    lead = integer.bit_length()
    upper = (integer >> (lead - 8)) << (lead - 8)
    return (value >> 31 ^ 1) << 15 | (arith.round_fp32(0, upper, exponent) >> 16)


# =============================================================================
# Configurations
# =============================================================================

def standard_config(margins=(2, 2, 2, 2)):
    """Level 0 of 256 x 128 pixels, each level halves, 40-bit bases."""
    config = model.Config()
    base = 0x2000000000
    for level, cfg in enumerate(config.levels):
        cfg.width = 256 >> level
        cfg.height = 128 >> level
        cfg.row_pitch = cfg.width * 64
        cfg.head_pitch = cfg.row_pitch * cfg.height
        cfg.fm_base = base
        cfg.margin = margins[level]
        base += model.HEADS * cfg.head_pitch + 0x40000
    return config


def boundary_config():
    """Bases and pitches are 4 KB multiples, level 0 is 768 x 128 pixels."""
    config = model.Config()
    base = 0x1000000
    for level, cfg in enumerate(config.levels):
        cfg.width = 768 >> level
        cfg.height = 128 >> level
        cfg.row_pitch = -(-cfg.width * 64 // 4096) * 4096
        cfg.head_pitch = cfg.row_pitch * cfg.height
        cfg.fm_base = base
        cfg.margin = 2
        base += model.HEADS * cfg.head_pitch + 0x100000
    return config


# =============================================================================
# Descriptor building
# =============================================================================

class StreamBuilder:
    def __init__(self, config):
        self.config = config
        self.beats = []

    def group(self, head, count, tile_x, tile_y):
        self.beats.append(model.group_beat(head, count, tile_x, tile_y))

    def query(self, tag, ref_x, ref_y, points):
        """points: 16 tuples (x offset, y offset, attention) of BF16."""
        self.beats.append(model.query_beat(tag, ref_x, ref_y))
        for index, (x_offset, y_offset, attention) in enumerate(points):
            self.beats.append(model.point_beat(index // 4, index % 4, x_offset, y_offset, attention))


def hits(config, tile_x, tile_y, ref_x, ref_y, index, x_offset, y_offset):
    level = index // 4
    origin_x, origin_y = model.window_origin(config, level, tile_x, tile_y)
    _, floor_x, _ = arith.position(ref_x, level, x_offset)
    _, floor_y, _ = arith.position(ref_y, level, y_offset)
    return arith.is_hit(floor_x, floor_y, origin_x, origin_y)


def hitting_points(rng, config, tile_x, tile_y, ref_x, ref_y):
    """16 random points that all lie inside the group's fill window."""
    points = []
    for index in range(model.POINTS):
        while True:
            x_offset = random_offset(rng)
            y_offset = random_offset(rng)
            if hits(config, tile_x, tile_y, ref_x, ref_y, index, x_offset, y_offset):
                break
        points.append((x_offset, y_offset, random_attention(rng)))
    return points


def random_reference(rng, tile_x, tile_y, spread=4):
    return ((tile_x << 8) + rng.randrange(spread << 8),
            (tile_y << 8) + rng.randrange(spread << 8))


def hitting_group(rng, stream, tags, head, count, tile_x, tile_y):
    stream.group(head, count, tile_x, tile_y)
    for _ in range(count):
        ref_x, ref_y = random_reference(rng, tile_x, tile_y)
        stream.query(next(tags), ref_x, ref_y,
                     hitting_points(rng, stream.config, tile_x, tile_y, ref_x, ref_y))


def tag_source(rng):
    used = set()
    while True:
        tag = rng.getrandbits(16)
        if tag not in used:
            used.add(tag)
            yield tag


# =============================================================================
# Output
# =============================================================================

def write_hex(path, lines, case):
    with open(path, 'w') as handle:
        handle.write('// Generated by %s (case %s), do not edit\n' % (GENERATOR, case))
        for line in lines:
            handle.write(line + '\n')


def write_case(name, config, beats, memory=None, error_beats=(), expect=None):
    """Run the model and write the case files. The comment line of
    counts.hex gives the job, miss and refill counts and IRQ_STATUS that the
    model expects at the end of the case. Returns (results, stats)."""
    memory = memory or model.Memory()
    writes = config.register_writes()
    results, stats, _ = model.run_case(writes, beats, memory.overrides, error_beats)
    if expect is not None:
        expect(stats)

    directory = os.path.join(CASES, name)
    os.makedirs(directory, exist_ok=True)
    regs = ['%03x%08x' % (address, data) for address, data in writes]
    desc = ['%016x' % beat for beat in beats]
    out = ['%01x%04x%032x' % ((last << 3) | head, tag, data) for last, head, tag, data in results]
    mem = ['%010x%064x' % (address, memory.overrides[address]) for address in sorted(memory.overrides)]
    write_hex(os.path.join(directory, 'regs.hex'), regs, name)
    write_hex(os.path.join(directory, 'desc.hex'), desc, name)
    write_hex(os.path.join(directory, 'expect.hex'), out, name)
    write_hex(os.path.join(directory, 'mem.hex'), mem, name)
    with open(os.path.join(directory, 'counts.hex'), 'w') as handle:
        handle.write('// Generated by %s (case %s): jobs %d, misses %d, refills %d, '
                     'irq_status %d\n' % (GENERATOR, name, stats.jobs, stats.misses,
                                          stats.refills, stats.irq_status))
        for lines in (regs, desc, out, mem):
            handle.write('%08x\n' % len(lines))
    if error_beats:
        write_hex(os.path.join(directory, 'errors.hex'),
                  ['%010x' % address for address in error_beats], name)
    print('%-9s %4d descriptor beats %4d result beats %3d jobs %3d misses %3d refills '
          'irq_status %d' % (name, len(desc), len(out), stats.jobs, stats.misses,
                             stats.refills, stats.irq_status))
    return results, stats


def expect_no_misses(stats):
    assert stats.misses == 0 and stats.refills == 0, 'unexpected miss'


# =============================================================================
# Case workload and small
# =============================================================================

def case_workload():
    """Sustained workload: 4 groups of 15 queries on different heads and
    tiles, every point inside its fill window (margin 2)."""
    rng = random.Random(101)
    config = standard_config()
    stream = StreamBuilder(config)
    tags = tag_source(rng)
    tiles = [(3, 0, 40), (6, 116, 72), (1, 200, 20), (4, 60, 100)]
    for head, tile_x, tile_y in tiles:
        hitting_group(rng, stream, tags, head, 15, tile_x, tile_y)
    write_case('workload', config, stream.beats, expect=expect_no_misses)


def case_small():
    """One group of 2 queries, for reset and APB runs."""
    rng = random.Random(102)
    config = standard_config()
    stream = StreamBuilder(config)
    hitting_group(rng, stream, tag_source(rng), 5, 2, 96, 48)
    write_case('small', config, stream.beats, expect=expect_no_misses)


# =============================================================================
# Case groups6
# =============================================================================

def case_groups6():
    """6 groups of 6 queries. Bases and pitches are 4 KB multiples and the
    tiles sit at x = 507 to 513, so every window row at every level is split
    into two bursts."""
    rng = random.Random(103)
    config = boundary_config()
    stream = StreamBuilder(config)
    tags = tag_source(rng)
    tiles = [(0, 512, 16), (7, 508, 30), (2, 513, 24), (5, 510, 44), (3, 512, 52), (6, 507, 80)]
    for head, tile_x, tile_y in tiles:
        hitting_group(rng, stream, tags, head, 6, tile_x, tile_y)

    def expect(stats):
        expect_no_misses(stats)

        # every window row is split at a 4 KB boundary
        for kind, group, buffer, level, origin, bursts in stats.requests:
            assert len(bursts) == 16, (group, level, len(bursts))
            for address, length in bursts:
                assert address // 4096 == (address + 32 * length - 1) // 4096

    write_case('groups6', config, stream.beats, expect=expect)


# =============================================================================
# Case misses
# =============================================================================

def far_points(rng, config, tile_x, tile_y, ref_x, ref_y, far):
    """Points near the reference, except those in far, which get the given
    offsets and must miss the fill window."""
    points = hitting_points(rng, config, tile_x, tile_y, ref_x, ref_y)
    for index, (x_value, y_value) in far.items():
        x_offset = bf16(x_value)
        y_offset = bf16(y_value)
        assert not hits(config, tile_x, tile_y, ref_x, ref_y, index, x_offset, y_offset)
        points[index] = (x_offset, y_offset, points[index][2])
    return points


def case_misses():
    """Misses in the pass and in the service: on point 0, on point 15, on
    every point of a job, several per group, a group whose 15 jobs are all
    diverted, and points that miss again after a refill of another level or
    after another job moved their window."""
    rng = random.Random(104)
    config = standard_config()
    stream = StreamBuilder(config)
    tags = tag_source(rng)
    plan = []

    # Group 0: point 0, point 15, every point, another level after a refill
    every = {i: (Fraction(9 + 11 * (i % 4)), Fraction(-(8 + 10 * (i % 4)))) for i in range(16)}
    group = [
        {},
        {0: (Fraction(12), Fraction(1, 2))},
        {15: (Fraction(-9), Fraction(0))},
        {},
        every,
        {9: (Fraction(8), Fraction(-7)), 13: (Fraction(-6), Fraction(9))},
        {2: (Fraction(-7), Fraction(0)), 14: (Fraction(0), Fraction(8))},
        {},
    ]
    plan.append((2, 100, 50, group))

    # Group 1: a job that hit its window in the pass, then level 0 moves
    group = [
        {1: (Fraction(0), Fraction(10))},
        {},
        {3: (Fraction(-10), Fraction(-10)), 7: (Fraction(11), Fraction(3))},
        {0: (Fraction(-8), Fraction(-8))},
        {},
        {4: (Fraction(15), Fraction(0)), 8: (Fraction(-9), Fraction(9)), 12: (Fraction(7), Fraction(-8))},
    ]
    plan.append((5, 60, 30, group))

    # Group 2: every job diverted, 15 queue entries
    group = [{rng.randrange(16): (Fraction(rng.choice([-1, 1]) * rng.randint(8, 14)),
                                  Fraction(rng.randint(-3, 3)))} for _ in range(15)]
    plan.append((0, 180, 90, group))

    # Group 3: misses only on point 15, several jobs
    group = [{15: (Fraction(9), Fraction(9))} if j % 2 else {} for j in range(7)]
    plan.append((7, 30, 100, group))

    for head, tile_x, tile_y, jobs in plan:
        stream.group(head, len(jobs), tile_x, tile_y)
        for far in jobs:
            ref_x, ref_y = random_reference(rng, tile_x, tile_y, spread=2)
            stream.query(next(tags), ref_x, ref_y,
                         far_points(rng, config, tile_x, tile_y, ref_x, ref_y, far))

    def expect(stats):
        pass_points = [point for _, point, service in stats.miss_points if not service]
        service_points = [point for _, point, service in stats.miss_points if service]
        assert 0 in pass_points and 15 in pass_points
        assert 0 in service_points and 15 in service_points
        assert stats.service_misses >= 16
        assert stats.refills == stats.service_misses

    write_case('misses', config, stream.beats, expect=expect)


# =============================================================================
# Case arith
# =============================================================================

SPECIALS = [BF16_POS_INF, BF16_NEG_INF, BF16_NAN, BF16_NEG_NAN, BF16_MAX, BF16_NEG_MAX]


def corner_weights(attention, frac_x, frac_y):
    """Corner weights in corner order (0,0), (1,0), (0,1), (1,1)."""
    return [arith.corner_weight(attention, arith.weight_factor(frac_x, dx) * arith.weight_factor(frac_y, dy))
            for dy in (0, 1) for dx in (0, 1)]


def difference_vectors(rng, attention, frac_x, frac_y, wanted, tries=400000):
    """Random feature vectors whose windowed sum differs from the exact sum
    rounded once. Returns {kind: [features]}."""
    weights = corner_weights(attention, frac_x, frac_y)
    found = {}
    for _ in range(tries):
        base = rng.randint(100, 150)
        features = [(rng.getrandbits(1) << 15)
                    | (max(1, min(254, base - rng.choice([0, 0, 1, 2, 5, 10, 20, 30, 40]))) << 7)
                    | rng.getrandbits(7) for _ in range(4)]
        kind = difference_kind(features, weights)
        if kind and len(found.setdefault(kind, [])) < wanted.get(kind, 0):
            found[kind].append(features)
        if all(len(found.get(k, [])) >= n for k, n in wanted.items()):
            break
    return found


def difference_kind(features, weights):
    """None when the windowed sum equals the exact sum rounded once, else
    'precision' (leading one of the window sum at bit 24 or lower) or
    'halfway' (two or more terms below the window)."""
    if arith.fused_sum(features, weights) == arith.exact_sum(features, weights):
        return None
    _, aligned = arith.window_terms(arith.fused_terms(features, weights))
    total = sum((-1 if sign else 1) * (2 * window + sticky) for sign, window, sticky in aligned)
    return 'precision' if abs(total).bit_length() <= 25 else 'halfway'


class ArithJob:
    """One query whose point 0 samples four designed pixels. Points 1 and 2
    sit on integer positions and subtract the upper bits of the point 0 sum,
    so that its low bits reach the BF16 output."""

    def __init__(self, attention, frac_x, frac_y, vectors, accumulate=None, cancel=True):
        self.attention = attention
        self.frac_x = frac_x
        self.frac_y = frac_y
        self.vectors = vectors
        self.accumulate = accumulate or {}
        self.cancel = cancel


def place_arith_job(stream, memory, config, head, tile_x, tile_y, row, job, tag):
    level = config.levels[0]
    x = tile_x
    weights = corner_weights(job.attention, job.frac_x, job.frac_y)

    def put(px, py, channel, value):
        memory.set_channel(level.pixel_address(head, px, py), channel, value)

    for channel in range(model.CHANNELS):
        features = job.vectors[channel % len(job.vectors)]
        for corner, value in enumerate(features):
            put(x + (corner & 1), row + (corner >> 1), channel, value)
        special = SPECIALS[channel % len(SPECIALS)]

        # Zero-weight neighbours of the integer points
        for px, py in ((x + 4, row), (x + 3, row + 1), (x + 4, row + 1),
                       (x - 1, row), (x - 2, row + 1), (x - 1, row + 1)):
            put(px, py, channel, special)

        # Points 1 and 2 remove the upper 16 bits of the point 0 sum
        total = arith.fused_sum(features, weights)
        if channel in job.accumulate:
            first, second = job.accumulate[channel]
        elif job.cancel and not (arith.fp32_is_nan(total) or arith.fp32_is_inf(total)):
            first = cancel_upper(total)
            second = cancel_upper(arith.fp32_add(total, first << 16))
        else:
            first = second = 0
        put(x + 3, row, channel, first)
        put(x - 2, row, channel, second)

    zero = (0, 0, 0)
    points = [zero] * model.POINTS
    points[0] = (bf16(Fraction(job.frac_x, 256)), bf16(Fraction(job.frac_y, 256)), job.attention)
    points[1] = (bf16(3), 0, BF16_ONE)
    points[2] = (bf16(-2), 0, BF16_ONE)
    points[3] = (bf16(1), bf16(Fraction(1, 2)), 0x8000)
    stream.query(tag, x << 8, row << 8, points)


def case_arith():
    """Special values through the whole datapath: the listed windowed-sum
    difference vectors, subnormal features and weights, zero weights beside
    Inf and NaN features, Inf and NaN results, overflow of the sum and of the
    accumulator, and cancellation. Features come from memory overrides."""
    rng = random.Random(105)
    config = standard_config()
    memory = model.Memory()
    stream = StreamBuilder(config)
    tags = tag_source(rng)
    one = BF16_ONE
    jobs = []

    # Equal weights: cancellation, signed zeros, specials, subnormals
    tiny = bf16(Fraction(1, 2 ** 40))
    jobs.append(ArithJob(one, 128, 128, [
        [one, one ^ 0x8000, tiny, 0],
        [one, one ^ 0x8000, 0, 0],
        [bf16(3), bf16(-3), bf16(Fraction(5, 8)), bf16(Fraction(-5, 8))],
        [BF16_POS_INF, one, one, one],
        [BF16_NEG_INF, one, 0x8000, one],
        [BF16_POS_INF, BF16_NEG_INF, 0, 0],
        [BF16_NAN, one, one, one],
        [one, BF16_NEG_NAN, 0, 0],
        [one, bf16(Fraction(-255, 256)), bf16(Fraction(1, 2 ** 30)), bf16(Fraction(-3, 2 ** 45))],
        [bf16(Fraction(1, 2 ** 20)), bf16(Fraction(-1, 2 ** 20)), 0x0003, 0],
        [bf16(2 ** 100), bf16(-(2 ** 100)), bf16(Fraction(1, 2 ** 60)), 0],
        [BF16_MAX, BF16_MAX, BF16_MAX, BF16_MAX],
        [bf16(Fraction(3, 2)), bf16(Fraction(-3, 2)), bf16(Fraction(1, 2 ** 10)), bf16(Fraction(-1, 2 ** 50))],
    ]))

    # Subnormal features, scaled up so that the sums are normal FP32
    subnormal = [
        [0x0001, 0x0001, 0x0001, 0x0001],
        [0x0001, 0x8001, 0x0002, 0x0000],
        [0x007F, 0x0080, 0x8001, 0x0040],
        [0x8001, 0x8001, 0x8000, 0x8002],
        [0x0055, 0x0001, 0x0023, 0x0081],
        [0x0080, 0x807F, 0x0001, 0x0000],
        [0x0100, 0x8001, 0x8001, 0x0001],
        [0x3F80, 0x0001, 0x0002, 0x0003],
    ]
    jobs.append(ArithJob(bf16(2 ** 60), 128, 128, subnormal))
    jobs.append(ArithJob(bf16(2 ** 100), 3, 250, subnormal))

    # Large attention weight: overflow of the fused sum and of the accumulator
    jobs.append(ArithJob(bf16(2 ** 64), 128, 128, [
        [bf16(2 ** 100), bf16(2 ** 100), bf16(2 ** 100), bf16(2 ** 100)],
        [bf16(-(2 ** 63)), bf16(-(2 ** 63)), bf16(-(2 ** 63)), bf16(-(2 ** 63))],
        [0x5F7F, 0x5F7F, 0x5F7F, 0x5F7F],
        [0x5F7F, 0x5F7F, 0x5F7F, 0x5F80],
        [one, one, one, one],
        [bf16(2 ** 62), bf16(2 ** 62), 0, 0],
    ], accumulate={
        4: (bf16(2 ** 127), bf16(2 ** 127)),
        5: (BF16_MAX, BF16_MAX),
        10: (BF16_POS_INF, BF16_NEG_INF),
        11: (BF16_NEG_INF, 0),
    }))

    # Unequal weights with low bits: difference vectors from a search
    attention = 0x3F2B
    found = difference_vectors(rng, attention, 1, 255, {'halfway': 12, 'precision': 6})
    jobs.append(ArithJob(attention, 1, 255, found['halfway'] + found['precision']))
    attention = 0xBE71
    found = difference_vectors(rng, attention, 77, 200, {'halfway': 8, 'precision': 8})
    jobs.append(ArithJob(attention, 77, 200, found['halfway'] + found['precision']))

    # Listed difference vectors: a tie at the sticky position, and halfway
    # cases decided by two and by three terms below the window
    for attention, frac_x, frac_y, features in [
            (0x3D5C, 158, 86, [0xC7E7, 0x4837, 0x3920, 0xC85C]),
            (0x43C5, 46, 22, [0x9F62, 0x1F2F, 0x32C1, 0xB2A9]),
            (0xBF4F, 194, 98, [0x35B8, 0xB5EF, 0x489E, 0x3594])]:
        negated = [f ^ 0x8000 for f in features]
        assert difference_kind(features, corner_weights(attention, frac_x, frac_y))
        jobs.append(ArithJob(attention, frac_x, frac_y, [features, negated]))

    # Subnormal attention weights
    vectors = [[rng.choice([0x0001, 0x0005, 0x3F80, 0x7F00, 0x7E55, 0xFD80, 0x7A12, 0x0080, 0x8003])
                for _ in range(4)] for _ in range(16)]
    jobs.append(ArithJob(0x0005, 37, 200, vectors))
    jobs.append(ArithJob(0x807F, 255, 1, vectors))

    # Integer position: three zero-weight corners hold large values and specials
    vectors = [[f, big, SPECIALS[(i + 1) % 6], SPECIALS[(i + 2) % 6]]
               for i, (f, big) in enumerate([(one, BF16_MAX), (bf16(-5), BF16_POS_INF),
                                             (0x0001, BF16_NAN), (0x4B00, BF16_NEG_INF),
                                             (0, BF16_NEG_NAN), (0x8000, BF16_MAX)])]
    jobs.append(ArithJob(bf16(Fraction(3, 4)), 0, 0, vectors))
    jobs.append(ArithJob(bf16(Fraction(-1, 8)), 0, 93, vectors))

    # Zero, Inf and NaN attention weights
    vectors = [[BF16_POS_INF, BF16_NAN, BF16_NEG_INF, BF16_MAX], [0, 0, 0, 0],
               [one, 0, one, one], [one, one, one, one], [0x8000, one, 0x0001, one],
               [one, 0x0001, one, BF16_POS_INF], [BF16_NAN, one, one, BF16_NEG_NAN],
               [0, one, one, one], [one, one, 0, one], [one, one, one, 0]]
    jobs.append(ArithJob(0x0000, 128, 64, vectors))
    jobs.append(ArithJob(0x8000, 10, 20, vectors))
    jobs.append(ArithJob(BF16_POS_INF, 128, 64, vectors, cancel=False))
    jobs.append(ArithJob(BF16_NEG_INF, 0, 64, vectors, cancel=False))
    jobs.append(ArithJob(0x7FA1, 128, 64, vectors, cancel=False))

    # Subnormal attention weights with a single mantissa bit, which the zero
    # test must not mistake for zero in any corner
    vectors = [[one, bf16(-3), bf16(Fraction(5, 8)), bf16(7)], [0x4049, 0xC0A0, 0x3E80, 0x4111]]
    jobs.append(ArithJob(0x0040, 99, 150, vectors))
    jobs.append(ArithJob(0x8040, 200, 13, vectors))

    # Four jobs per group, one per row pair of the window
    heads = [1, 4, 6, 3, 0]
    assert len(jobs) <= 4 * len(heads)
    for start in range(0, len(jobs), 4):
        group_jobs = jobs[start:start + 4]
        head = heads[start // 4]
        tile_x, tile_y = 20 + 40 * (start // 4), 30 + 10 * (start // 4)
        stream.group(head, len(group_jobs), tile_x, tile_y)
        for index, job in enumerate(group_jobs):
            place_arith_job(stream, memory, config, head, tile_x, tile_y,
                            tile_y - 2 + 2 * index, job, next(tags))

    write_case('arith', config, stream.beats, memory=memory, expect=expect_no_misses)


# =============================================================================
# Case edges
# =============================================================================

SATURATING = [bf16(16384), bf16(-16384), BF16_POS_INF, BF16_NEG_INF, BF16_NAN, BF16_NEG_NAN]


def case_edges():
    """Windows partly and wholly outside the map at every edge and corner,
    references on the map corners, margins 2, 0, 7 and 3, and saturated
    offsets of both signs (16384.0, -16384.0, Inf, -Inf and NaN), which miss
    and are refilled outside the map."""
    rng = random.Random(106)
    config = standard_config(margins=(2, 0, 7, 3))
    stream = StreamBuilder(config)
    tags = tag_source(rng)
    width, height = 256, 128
    top = (1 << 8) - 1

    # Tiles at corners, edges and beyond the map, with references on the corners
    groups = [
        (0, 0, 0, [(0, 0), (128, 128), (0, 255)]),
        (1, 252, 0, [((width << 8) - 1, 0), ((width << 8) - 1, 200)]),
        (2, 0, 124, [(0, (height << 8) - 1), (77, (height << 8) - 300)]),
        (3, 252, 124, [((width << 8) - 1, (height << 8) - 1), ((width - 1) << 8, (height - 1) << 8)]),
        (4, 128, 0, [(128 << 8, 0), (130 << 8, top)]),
        (5, 128, 126, [(128 << 8, (height << 8) - 1)]),
        (6, 0, 60, [(0, 60 << 8), (top, 61 << 8)]),
        (7, 255, 60, [((width << 8) - 1, 60 << 8)]),
        (2, 300, 60, [(300 << 8, 60 << 8), (301 << 8, 62 << 8)]),
        (3, 100, 200, [(100 << 8, 200 << 8)]),
        (6, 8191, 8191, [((8192 << 8) - 1, (8192 << 8) - 1)]),
    ]
    saturated_jobs = 0
    for head, tile_x, tile_y, references in groups:
        stream.group(head, len(references), tile_x, tile_y)
        for ref_x, ref_y in references:
            points = []
            for index in range(model.POINTS):
                x_offset = random_offset(rng, largest=127)
                y_offset = random_offset(rng, largest=127)
                points.append((x_offset, y_offset, random_attention(rng)))
            if saturated_jobs < len(SATURATING) and tile_x < width and tile_y < height:
                value = SATURATING[saturated_jobs]
                index = 5 + saturated_jobs
                x_offset, y_offset, attention = points[index]
                points[index] = (value, y_offset, attention) if saturated_jobs % 2 == 0 \
                    else (x_offset, value, attention)
                saturated_jobs += 1
            stream.query(next(tags), ref_x, ref_y, points)

    # Saturated points with Inf and zero attention weights
    stream.group(1, 3, 64, 64)
    for attention in (BF16_POS_INF, 0):
        points = [(random_offset(rng), random_offset(rng), attention) for _ in range(model.POINTS)]
        points[6] = (BF16_NEG_INF, BF16_POS_INF, attention)
        points[11] = (bf16(-16384), bf16(16384), attention)
        stream.query(next(tags), 64 << 8, 64 << 8, points)

    # Points far left of the map on rows inside it, so that the refilled
    # window lies wholly left of column 0 and no pixel of it is read
    points = [(random_offset(rng), random_offset(rng), random_attention(rng)) for _ in range(model.POINTS)]
    points[3] = (bf16(-100), bf16(0), random_attention(rng))
    points[9] = (bf16(-16384), bf16(1.5), random_attention(rng))
    stream.query(next(tags), 64 << 8, 64 << 8, points)

    def expect(stats):
        assert stats.refills > 0
        far = [r for r in stats.requests if r[0] == 'refill' and not r[5]]
        assert far, 'no refill outside the map'

    write_case('edges', config, stream.beats, expect=expect)


# =============================================================================
# Case format
# =============================================================================

def case_format():
    """Descriptor format errors of every kind with the queries that survive.
    DESC_ERROR is set and 12 jobs complete."""
    rng = random.Random(107)
    config = standard_config()
    stream = StreamBuilder(config)
    tags = tag_source(rng)

    def query(tile_x, tile_y):
        ref_x, ref_y = random_reference(rng, tile_x, tile_y)
        points = hitting_points(rng, config, tile_x, tile_y, ref_x, ref_y)
        return next(tags), ref_x, ref_y, points

    def partial(tile_x, tile_y, count):
        tag, ref_x, ref_y, points = query(tile_x, tile_y)
        stream.beats.append(model.query_beat(tag, ref_x, ref_y))
        for index in range(count):
            x_offset, y_offset, attention = points[index]
            stream.beats.append(model.point_beat(index // 4, index % 4, x_offset, y_offset, attention))

    # Realignment: beats ahead of the first group header are discarded
    tag, ref_x, ref_y, points = query(40, 40)
    stream.beats.append(model.point_beat(0, 0, *points[0]))
    stream.beats.append(model.query_beat(tag, ref_x, ref_y))

    # Type 00 inside a query, then the rest of that query
    stream.group(0, 3, 40, 40)
    stream.query(*query(40, 40))
    stream.query(*query(40, 40))
    partial(40, 40, 6)
    stream.beats.append(0x0000000000001234)
    partial(40, 40, 16)

    # Query count 0, followed by a query that is discarded
    stream.beats.append(model.group_beat(1, 0, 80, 40))
    stream.query(*query(80, 40))

    # Point beat where a query header is expected
    stream.group(2, 2, 80, 60)
    stream.query(*query(80, 60))
    stream.beats.append(model.point_beat(0, 0, 0, 0, BF16_ONE))
    stream.query(*query(80, 60))

    # Wrong point index: level 1 point 0 at index 3
    stream.group(3, 3, 120, 20)
    stream.query(*query(120, 20))
    tag, ref_x, ref_y, points = query(120, 20)
    stream.beats.append(model.query_beat(tag, ref_x, ref_y))
    for index in range(3):
        stream.beats.append(model.point_beat(index // 4, index % 4, *points[index]))
    stream.beats.append(model.point_beat(1, 0, *points[3]))
    for index in range(4, 16):
        stream.beats.append(model.point_beat(index // 4, index % 4, *points[index]))

    # Right point, wrong level
    stream.group(4, 2, 160, 90)
    stream.query(*query(160, 90))
    tag, ref_x, ref_y, points = query(160, 90)
    stream.beats.append(model.query_beat(tag, ref_x, ref_y))
    for index in range(6):
        stream.beats.append(model.point_beat(index // 4, index % 4, *points[index]))
    stream.beats.append(model.point_beat(2, 2, *points[6]))

    # Group header in mid-query starts the next group at once
    stream.group(5, 2, 200, 30)
    stream.query(*query(200, 30))
    partial(200, 30, 5)
    stream.group(6, 2, 30, 100)
    stream.query(*query(30, 100))
    stream.query(*query(30, 100))

    # Type 00 between groups, then a group whose only query is cut short
    stream.beats.append(0x0000000000000000)
    stream.group(7, 1, 150, 50)
    partial(150, 50, 0)
    stream.query(*query(150, 50))

    # Group header where a query header is expected
    stream.group(1, 3, 60, 80)
    stream.query(*query(60, 80))
    stream.group(0, 1, 100, 100)
    stream.query(*query(100, 100))

    # Reserved bits set in every beat type
    stream.beats.append(model.group_beat(2, 2, 220, 110) | (0xABCD << 40) | (1 << 3))
    for _ in range(2):
        tag, ref_x, ref_y, points = query(220, 110)
        stream.beats.append(model.query_beat(tag, ref_x, ref_y) | (0x5 << 58))
        for index in range(16):
            stream.beats.append(model.point_beat(index // 4, index % 4, *points[index]) | (0x2A5 << 52))

    def expect(stats):
        assert stats.irq_status == model.IRQ_DESC_ERROR
        assert stats.jobs == 12, stats.jobs

    write_case('format', config, stream.beats, expect=expect)


# =============================================================================
# Case axierr
# =============================================================================

def case_axierr():
    """Small workload in which the beats listed in errors.hex are answered
    with SLVERR and read as zeros. The beats are sampled with a nonzero
    weight, so the results depend on them."""
    rng = random.Random(108)
    config = standard_config()
    stream = StreamBuilder(config)
    tags = tag_source(rng)
    for head, tile_x, tile_y in [(2, 50, 70), (6, 140, 30), (2, 50, 74)]:
        hitting_group(rng, stream, tags, head, 5, tile_x, tile_y)

    # Pick sampled beats, both halves of a pixel, at several levels
    _, stats, _ = model.run_case(config.register_writes(), stream.beats)
    sampled = sorted(stats.sampled)
    chosen = []
    for level in range(4):
        candidates = [s for s in sampled if s[1] == level]
        head, _, x, y = rng.choice(candidates)
        pixel = config.levels[level].pixel_address(head, x, y)
        chosen.append(pixel + 32 * (level % 2))
    head, level, x, y = sampled[len(sampled) // 2]
    pixel = config.levels[level].pixel_address(head, x, y)
    chosen += [pixel, pixel + 32]
    chosen = sorted(set(chosen))

    reads = set()
    for _, _, _, _, _, bursts in stats.requests:
        for address, length in bursts:
            reads.update(address + 32 * beat for beat in range(length))
    assert all(address in reads for address in chosen)

    def expect(stats):
        expect_no_misses(stats)
        assert stats.irq_status == model.IRQ_AXI_ERROR

    write_case('axierr', config, stream.beats, error_beats=chosen, expect=expect)


# =============================================================================
# Main
# =============================================================================

ALL_CASES = {
    'workload': case_workload,
    'groups6': case_groups6,
    'misses': case_misses,
    'arith': case_arith,
    'edges': case_edges,
    'format': case_format,
    'axierr': case_axierr,
    'small': case_small,
}


def main(names):
    for name in names or ALL_CASES:
        ALL_CASES[name]()


if __name__ == '__main__':
    main(sys.argv[1:])
