#!/usr/bin/env python3
# =============================================================================
# gen_stop_cases.py    Stop and re-enable cases from the reference model
# =============================================================================

import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import das_model as model
from gen_cases import StreamBuilder, bf16, hits, hitting_points, random_attention

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
GENERATOR = 'model/gen_stop_cases.py'
STEP_FIELDS = ('desc_first', 'cut', 'desc_end', 'expect_first', 'expect_stop', 'expect_end',
               'ar_first', 'ar_stop', 'ar_end', 'irq_status', 'jobs', 'misses', 'refills')
UNCHECKED = 0xFFFFFFFF


# =============================================================================
# Configuration and streams
# =============================================================================

def stop_config():
    """Level 0 of 512 x 512 pixels, each level halves, margin 2."""
    config = model.Config()
    base = 0x3000000000
    for level, cfg in enumerate(config.levels):
        cfg.width = 512 >> level
        cfg.height = 512 >> level
        cfg.row_pitch = cfg.width * 64
        cfg.head_pitch = cfg.row_pitch * cfg.height
        cfg.fm_base = base
        cfg.margin = 2
        base += model.HEADS * cfg.head_pitch + 0x40000
    return config


def reference(tile_x, tile_y, rng):
    return (tile_x << 8) + rng.randrange(3 << 8), (tile_y << 8) + rng.randrange(3 << 8)


def add_query(rng, stream, tag, tile_x, tile_y, count=16):
    """A query whose points all hit the fill window. count < 16 leaves the
    query cut short after that many points."""
    ref_x, ref_y = reference(tile_x, tile_y, rng)
    points = hitting_points(rng, stream.config, tile_x, tile_y, ref_x, ref_y)
    stream.beats.append(model.query_beat(tag, ref_x, ref_y))
    for index in range(count):
        stream.beats.append(model.point_beat(index // 4, index % 4, *points[index]))


def add_group(rng, stream, head, tags, tile_x, tile_y):
    stream.group(head, len(tags), tile_x, tile_y)
    for tag in tags:
        add_query(rng, stream, tag, tile_x, tile_y)


# =============================================================================
# Model of a stop
# =============================================================================

def run_segment(config, beats):
    """Results, AR bursts and statistics of beats taken from an unaligned
    input. A stream that ends inside a group closes it with its complete
    queries, as a stop does."""
    machine = model.DasModel(config, model.Memory())
    results = machine.run(beats)
    bursts = [burst for request in machine.stats.requests for burst in request[5]]
    return results, bursts, machine.stats


class CaseWriter:
    def __init__(self, name, config, beats):
        self.name = name
        self.config = config
        self.beats = beats
        self.results = []
        self.bursts = []
        self.steps = []

    def step(self, desc_first, cut, desc_end, stop_checked=True):
        """Beats [desc_first, cut) are taken before ENABLE is cleared, and the
        rest up to desc_end after it is set again."""
        before, bursts_before, stats_before = run_segment(self.config, self.beats[desc_first:cut])
        after, bursts_after, stats_after = run_segment(self.config, self.beats[cut:desc_end])
        assert stats_before.irq_status == 0
        expect_first = len(self.results)
        ar_first = len(self.bursts)
        self.results += before
        self.bursts += bursts_before
        expect_stop = len(self.results) if stop_checked else UNCHECKED
        ar_stop = len(self.bursts) if stop_checked else UNCHECKED
        self.results += after
        self.bursts += bursts_after
        self.steps.append((desc_first, cut, desc_end, expect_first, expect_stop, len(self.results),
                           ar_first, ar_stop, len(self.bursts), stats_after.irq_status,
                           stats_before.jobs + stats_after.jobs,
                           stats_before.misses + stats_after.misses,
                           stats_before.refills + stats_after.refills))
        return stats_before, stats_after

    def write(self):
        directory = os.path.join(CASES, self.name)
        os.makedirs(directory, exist_ok=True)
        regs = ['%03x%08x' % (address, data) for address, data in self.config.register_writes()]
        desc = ['%016x' % beat for beat in self.beats]
        out = ['%01x%04x%032x' % ((last << 3) | head, tag, data) for last, head, tag, data in self.results]
        ar = ['%010x%02x' % (address, length - 1) for address, length in self.bursts]
        steps = [' '.join('%08x' % value for value in step) for step in self.steps]
        self.write_hex(directory, 'regs.hex', regs)
        self.write_hex(directory, 'desc.hex', desc)
        self.write_hex(directory, 'expect.hex', out)
        self.write_hex(directory, 'mem.hex', [])
        self.write_hex(directory, 'ar.hex', ar)
        self.write_hex(directory, 'steps.hex', steps, '// ' + ' '.join(STEP_FIELDS))
        with open(os.path.join(directory, 'counts.hex'), 'w') as handle:
            handle.write('// Generated by %s (case %s): steps %d, results %d, bursts %d\n'
                         % (GENERATOR, self.name, len(steps), len(out), len(ar)))
            for lines in (regs, desc, out, []):
                handle.write('%08x\n' % len(lines))
        print('%-13s %4d descriptor beats %4d result beats %4d bursts %2d steps'
              % (self.name, len(desc), len(out), len(ar), len(steps)))

    def write_hex(self, directory, file, lines, legend=None):
        with open(os.path.join(directory, file), 'w') as handle:
            handle.write('// Generated by %s (case %s), do not edit\n' % (GENERATOR, self.name))
            if legend:
                handle.write(legend + '\n')
            for line in lines:
                handle.write(line + '\n')


# =============================================================================
# Case stop_open
# =============================================================================

def case_stop_open():
    """ENABLE cleared with a group open and no beat waiting. Query 0x03BD
    misses at point 0 in the pass, and its service refills level 0 at
    origins (393, 431) and (401, 430). Query 0x03BC is cut after point 8.
    A group of two queries follows the re-enable."""
    rng = random.Random(201)
    config = stop_config()
    stream = StreamBuilder(config)
    tile_x, tile_y = 400, 432

    stream.group(1, 3, tile_x, tile_y)

    # Level-0 points: left of the window, right of the first refill, then inside the second
    ref_x, ref_y = (400 << 8) + 128, (433 << 8) + 64
    points = hitting_points(rng, config, tile_x, tile_y, ref_x, ref_y)
    level0 = [(Fraction(-9, 2), Fraction(1)), (Fraction(15, 4), Fraction(-1, 4)),
              (Fraction(3, 2), Fraction(-1)), (Fraction(9, 4), Fraction(1, 2))]
    for index, (x_offset, y_offset) in enumerate(level0):
        points[index] = (bf16(x_offset), bf16(y_offset), random_attention(rng))
    assert not hits(config, tile_x, tile_y, ref_x, ref_y, 0, points[0][0], points[0][1])
    stream.query(0x03BD, ref_x, ref_y, points)

    add_query(rng, stream, 0x03BB, tile_x, tile_y)
    add_query(rng, stream, 0x03BC, tile_x, tile_y, count=9)
    cut = len(stream.beats)
    assert cut == 45

    add_group(rng, stream, 6, [0x03C0, 0x03C1], 120, 300)

    case = CaseWriter('stop_open', config, stream.beats)
    before, _ = case.step(0, cut, len(stream.beats))
    assert [tag for _, _, tag, _ in case.results[:8:4]] == [0x03BB, 0x03BD]
    refills = [request[4] for request in before.requests if request[0] == 'refill']
    assert refills == [(393, 431), (401, 430)], refills
    case.write()


# =============================================================================
# Case stop_waiting
# =============================================================================

def case_stop_waiting():
    """ENABLE cleared and set again while group 2's header and first query
    header wait in the input buffer behind a full group table. Group 4
    follows a stop with nothing open."""
    rng = random.Random(202)
    config = stop_config()
    stream = StreamBuilder(config)

    add_group(rng, stream, 1, [0x6E93, 0x6E94], 60, 80)
    add_group(rng, stream, 4, [0x6E95, 0x6E96], 200, 150)

    # Group 2: header and first query header before the stop
    stream.group(2, 3, 300, 260)
    ref_x, ref_y = reference(300, 260, rng)
    points = hitting_points(rng, config, 300, 260, ref_x, ref_y)
    stream.beats.append(model.query_beat(0x6E97, ref_x, ref_y))
    cut = len(stream.beats)
    assert cut == 72
    for index in range(model.POINTS):
        stream.beats.append(model.point_beat(index // 4, index % 4, *points[index]))
    add_query(rng, stream, 0x6E98, 300, 260)
    add_query(rng, stream, 0x6E99, 300, 260)

    add_group(rng, stream, 3, [0x6E9A, 0x6E9B], 90, 400)
    resumed = len(stream.beats)
    add_group(rng, stream, 5, [0x6E9C], 450, 40)

    case = CaseWriter('stop_waiting', config, stream.beats)
    _, after = case.step(0, cut, resumed, stop_checked=False)
    assert after.irq_status == model.IRQ_DESC_ERROR
    assert [tag for _, _, tag, _ in case.results[::4]] == [0x6E93, 0x6E94, 0x6E95, 0x6E96, 0x6E9A, 0x6E9B]
    case.step(resumed, resumed, len(stream.beats))
    case.write()


# =============================================================================
# Case stop_sweep
# =============================================================================

def case_stop_sweep():
    """Group G of two queries, then groups R and T of one query each. Each
    step clears ENABLE after a different number of taken beats, from five
    before the last beat of G to five after it."""
    rng = random.Random(203)
    config = stop_config()
    stream = StreamBuilder(config)
    add_group(rng, stream, 7, [0x51A0, 0x51A1], 330, 100)
    last = len(stream.beats)
    add_group(rng, stream, 2, [0x51A2], 40, 470)
    add_group(rng, stream, 5, [0x51A3], 250, 250)

    case = CaseWriter('stop_sweep', config, stream.beats)
    for cut in range(last - 5, last + 6):
        case.step(0, cut, len(stream.beats))
    case.write()


CASE_LIST = {
    'stop_open': case_stop_open,
    'stop_waiting': case_stop_waiting,
    'stop_sweep': case_stop_sweep,
}


def main(names):
    for name in names or CASE_LIST:
        CASE_LIST[name]()


if __name__ == '__main__':
    main(sys.argv[1:])
