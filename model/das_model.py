# =============================================================================
# das_model.py    Transaction-level reference model of the sampler
# =============================================================================

import das_arith as arith

LEVELS = 4
HEADS = 8
CHANNELS = 32
POINTS = 16
WINDOW = 8
ADDRESS_MASK = (1 << 40) - 1
BOUNDARY = 4096

BEAT_GROUP = 0b01
BEAT_QUERY = 0b10
BEAT_POINT = 0b11

IRQ_AXI_ERROR = 0x1
IRQ_DESC_ERROR = 0x2


# =============================================================================
# Configuration registers
# =============================================================================

class LevelConfig:
    def __init__(self):
        self.fm_base = 0
        self.head_pitch = 0
        self.row_pitch = 0
        self.width = 0
        self.height = 0
        self.margin = 0

    def pixel_address(self, head, x, y):
        return (self.fm_base + head * self.head_pitch + y * self.row_pitch + 64 * x) & ADDRESS_MASK

    def inside(self, x, y):
        return 0 <= x < self.width and 0 <= y < self.height


class Config:
    def __init__(self):
        self.levels = [LevelConfig() for _ in range(LEVELS)]

    def write(self, address, data):
        """Full-word configuration write at a 12-bit byte address."""
        if not 0x100 <= address < 0x180:
            raise ValueError('not a configuration register: 0x%03x' % address)
        level = self.levels[(address - 0x100) >> 5]
        field = address & 0x1F
        if field == 0x00:
            level.fm_base = (level.fm_base & ~0xFFFFFFFF) | (data & 0xFFFFFFC0)
        elif field == 0x04:
            level.fm_base = (level.fm_base & 0xFFFFFFFF) | ((data & 0xFF) << 32)
        elif field == 0x08:
            level.head_pitch = (level.head_pitch & ~0xFFFFFFFF) | (data & 0xFFFFFFC0)
        elif field == 0x0C:
            level.head_pitch = (level.head_pitch & 0xFFFFFFFF) | ((data & 0xFF) << 32)
        elif field == 0x10:
            level.row_pitch = data & 0xFFFFFFC0
        elif field == 0x14:
            level.width = data & 0x3FFF
        elif field == 0x18:
            level.height = data & 0x3FFF
        else:
            level.margin = data & 0x7

    def register_writes(self):
        """Writes that load this configuration, as (address, data)."""
        writes = []
        for index, level in enumerate(self.levels):
            base = 0x100 + 0x20 * index
            writes += [
                (base + 0x00, level.fm_base & 0xFFFFFFC0),
                (base + 0x04, (level.fm_base >> 32) & 0xFF),
                (base + 0x08, level.head_pitch & 0xFFFFFFC0),
                (base + 0x0C, (level.head_pitch >> 32) & 0xFF),
                (base + 0x10, level.row_pitch & 0xFFFFFFC0),
                (base + 0x14, level.width & 0x3FFF),
                (base + 0x18, level.height & 0x3FFF),
                (base + 0x1C, level.margin & 0x7),
            ]
        return writes


# =============================================================================
# Feature memory content
# =============================================================================

MASK64 = (1 << 64) - 1


def default_channel(beat_address, k):
    x = (((beat_address >> 5) * 16) + k) & MASK64
    x = ((x ^ (x >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    x = ((x ^ (x >> 27)) * 0x94D049BB133111EB) & MASK64
    x = x ^ (x >> 31)
    sign = (x >> 15) & 1
    exponent = 118 + ((x >> 16) & 0xF)
    mantissa = (x >> 20) & 0x7F
    return (sign << 15) | (exponent << 7) | mantissa


def default_beat(beat_address):
    data = 0
    for k in range(16):
        data |= default_channel(beat_address, k) << (16 * k)
    return data


class Memory:
    """AXI memory as the testbench holds it: the default content, overrides
    by beat address, and beats answered with an error (read as zeros)."""

    def __init__(self, overrides=None, error_beats=()):
        self.overrides = dict(overrides or {})
        self.error_beats = set(error_beats)
        self.cache = {}

    def beat(self, address):
        assert address & 0x1F == 0
        if address in self.error_beats:
            return 0
        if address in self.overrides:
            return self.overrides[address]
        if address not in self.cache:
            self.cache[address] = default_beat(address)
        return self.cache[address]

    def stored_beat(self, address):
        """Beat content regardless of error responses."""
        if address in self.overrides:
            return self.overrides[address]
        return default_beat(address)

    def set_channel(self, pixel_address, channel, value):
        address = pixel_address + 32 * (channel // 16)
        data = self.stored_beat(address)
        shift = 16 * (channel % 16)
        data = (data & ~(0xFFFF << shift)) | ((value & 0xFFFF) << shift)
        self.overrides[address] = data
        self.cache.pop(address, None)

    def pixel(self, pixel_address):
        """32 BF16 channels of the pixel at a 64-byte aligned address."""
        low = self.beat(pixel_address)
        high = self.beat((pixel_address + 32) & ADDRESS_MASK)
        return [(low >> (16 * k)) & 0xFFFF for k in range(16)] + \
               [(high >> (16 * k)) & 0xFFFF for k in range(16)]


# =============================================================================
# Descriptor stream
# =============================================================================

class Query:
    def __init__(self, tag, ref_x, ref_y):
        self.tag = tag
        self.ref_x = ref_x
        self.ref_y = ref_y
        self.points = []


class Group:
    def __init__(self, head, count, tile_x, tile_y):
        self.head = head
        self.count = count
        self.tile_x = tile_x
        self.tile_y = tile_y
        self.queries = []


def beat_type(beat):
    return (beat >> 62) & 0x3


def group_beat(head, count, tile_x, tile_y):
    return (BEAT_GROUP << 62) | ((tile_y & 0x1FFF) << 21) | ((tile_x & 0x1FFF) << 8) \
        | ((count & 0xF) << 4) | (head & 0x7)


def query_beat(tag, ref_x, ref_y):
    return (BEAT_QUERY << 62) | ((ref_y & 0x1FFFFF) << 37) | ((ref_x & 0x1FFFFF) << 16) | (tag & 0xFFFF)


def point_beat(level, point, x_offset, y_offset, weight):
    return (BEAT_POINT << 62) | ((level & 0x3) << 50) | ((point & 0x3) << 48) \
        | ((x_offset & 0xFFFF) << 32) | ((y_offset & 0xFFFF) << 16) | (weight & 0xFFFF)


def parse_stream(beats):
    """Groups accepted from a descriptor stream that starts right after ENABLE
    is set. Returns (groups, format_error). A group closed by an error keeps
    only its complete queries and may be empty."""
    groups = []
    error = False
    state = 'discard'
    group = None
    query = None

    for beat in beats:
        kind = beat_type(beat)

        # Group header, expected or not
        if kind == BEAT_GROUP:
            if state in ('query', 'point'):
                error = True
            query = None
            count = (beat >> 4) & 0xF
            if count == 0:
                error = True
                state = 'discard'
                continue
            group = Group(beat & 0x7, count, (beat >> 8) & 0x1FFF, (beat >> 21) & 0x1FFF)
            groups.append(group)
            state = 'query'
            continue

        # Realignment and discard
        if state == 'discard':
            error = True
            continue

        # Query header
        if state == 'query' and kind == BEAT_QUERY:
            query = Query(beat & 0xFFFF, (beat >> 16) & 0x1FFFFF, (beat >> 37) & 0x1FFFFF)
            state = 'point'
            continue

        # Point
        if state == 'point' and kind == BEAT_POINT:
            index = len(query.points)
            level = (beat >> 50) & 0x3
            point = (beat >> 48) & 0x3
            if level == index // 4 and point == index % 4:
                query.points.append(((beat >> 32) & 0xFFFF, (beat >> 16) & 0xFFFF, beat & 0xFFFF))
                if len(query.points) == POINTS:
                    group.queries.append(query)
                    query = None
                    state = 'query' if len(group.queries) < group.count else 'group'
                continue

        # Wrong type, type 00 or wrong point index
        error = True
        query = None
        state = 'discard'

    return groups, error


# =============================================================================
# Windows and reads
# =============================================================================

def window_origin(config, level, tile_x, tile_y):
    margin = config.levels[level].margin
    return (tile_x >> level) - margin, (tile_y >> level) - margin


def window_bursts(config, head, level, origin_x, origin_y):
    """AXI bursts of one level's window as (address, beats)."""
    cfg = config.levels[level]
    bursts = []
    for v in range(WINDOW):
        y = origin_y + v
        if not 0 <= y < cfg.height:
            continue
        xs = [origin_x + u for u in range(WINDOW) if cfg.inside(origin_x + u, y)]
        if not xs:
            continue
        address = cfg.pixel_address(head, xs[0], y)
        beats = 2 * len(xs)
        while beats:
            room = (BOUNDARY - (address % BOUNDARY)) // 32
            length = min(beats, room)
            bursts.append((address, length))
            address = (address + 32 * length) & ADDRESS_MASK
            beats -= length
    return bursts


def feature(config, memory, head, level, x, y):
    """32 BF16 channels of map pixel (x, y), zero outside the map."""
    cfg = config.levels[level]
    if not cfg.inside(x, y):
        return [0] * CHANNELS
    return memory.pixel(cfg.pixel_address(head, x, y))


# =============================================================================
# Sampling
# =============================================================================

class PointSample:
    def __init__(self, level, floor_x, floor_y, frac_x, frac_y, attention):
        self.level = level
        self.floor_x = floor_x
        self.floor_y = floor_y
        self.frac_x = frac_x
        self.frac_y = frac_y
        self.attention = attention


def locate(query, index):
    """Position of point index (0..15) of a query."""
    level = index // 4
    x_offset, y_offset, attention = query.points[index]
    _, floor_x, frac_x = arith.position(query.ref_x, level, x_offset)
    _, floor_y, frac_y = arith.position(query.ref_y, level, y_offset)
    return PointSample(level, floor_x, floor_y, frac_x, frac_y, attention)


def point_sums(config, memory, head, sample, origin, sampled=None):
    """Fused four-term sums of one point, one FP32 per channel. Map pixels
    read with a nonzero weight are added to sampled as (head, level, x, y)."""
    origin_x, origin_y = origin
    corners = arith.bilinear_corners(sample.floor_x, sample.floor_y, sample.frac_x,
                                     sample.frac_y, origin_x, origin_y)
    weights = [arith.corner_weight(sample.attention, wxy) for _, _, wxy in corners]
    if sampled is not None:
        for (u, v, _), weight in zip(corners, weights):
            if not weight[0]:
                sampled.add((head, sample.level, origin_x + u, origin_y + v))
    pixels = [feature(config, memory, head, sample.level, origin_x + u, origin_y + v)
              for u, v, _ in corners]
    return [arith.fused_sum([pixels[b][c] for b in range(4)], weights)
            for c in range(CHANNELS)]


def result_beats(head, tag, accumulators):
    """Four result beats (last, head, tag, data) of one job."""
    outputs = [arith.fp32_to_bf16(a) for a in accumulators]
    beats = []
    for k in range(4):
        data = 0
        for j in range(8):
            data |= outputs[8 * k + j] << (16 * j)
        beats.append((1 if k == 3 else 0, head, tag, data))
    return beats


# =============================================================================
# Block
# =============================================================================

class Stats:
    def __init__(self):
        self.jobs = 0
        self.misses = 0
        self.refills = 0
        self.irq_status = 0
        self.sampled = set()
        self.pass_misses = 0
        self.service_misses = 0
        self.diverted = []
        self.miss_points = []
        self.requests = []


class DasModel:
    def __init__(self, config, memory):
        self.config = config
        self.memory = memory
        self.origins = [[(0, 0)] * LEVELS for _ in range(2)]
        self.stats = Stats()

    def request(self, buffer, head, level, origin, kind, group_index):
        self.origins[buffer][level] = origin
        bursts = window_bursts(self.config, head, level, origin[0], origin[1])
        self.stats.requests.append((kind, group_index, buffer, level, origin, bursts))
        for address, length in bursts:
            for beat in range(length):
                if ((address + 32 * beat) & ADDRESS_MASK) in self.memory.error_beats:
                    self.stats.irq_status |= IRQ_AXI_ERROR

    def run_job(self, group, query, buffer, first_point, accumulators, in_service):
        """Issue points from first_point. Returns (missed point, its sample),
        or (None, None) when the job completes."""
        for index in range(first_point, POINTS):
            sample = locate(query, index)
            origin = self.origins[buffer][sample.level]
            if not arith.is_hit(sample.floor_x, sample.floor_y, origin[0], origin[1]):
                self.stats.misses += 1
                if in_service:
                    self.stats.service_misses += 1
                else:
                    self.stats.pass_misses += 1
                self.stats.miss_points.append((query.tag, index, in_service))
                return index, sample
            sums = point_sums(self.config, self.memory, group.head, sample, origin,
                              self.stats.sampled)
            for c in range(CHANNELS):
                accumulators[c] = arith.fp32_add(accumulators[c], sums[c])
        return None, None

    def run(self, beats):
        """Process a descriptor stream. Returns the result beats in the order
        they leave."""
        groups, format_error = parse_stream(beats)
        if format_error:
            self.stats.irq_status |= IRQ_DESC_ERROR
        results = []
        for group_index, group in enumerate(groups):
            buffer = group_index % 2

            # Window fill
            for level in range(LEVELS):
                origin = window_origin(self.config, level, group.tile_x, group.tile_y)
                self.request(buffer, group.head, level, origin, 'fill', group_index)

            # Group pass
            queue = []
            for query in group.queries:
                accumulators = [0] * CHANNELS
                missed, _ = self.run_job(group, query, buffer, 0, accumulators, False)
                if missed is None:
                    results += result_beats(group.head, query.tag, accumulators)
                    self.stats.jobs += 1
                else:
                    queue.append(query)
                    self.stats.diverted.append((group_index, query.tag))

            # Miss service
            for query in queue:
                accumulators = [0] * CHANNELS
                index = 0
                while True:
                    missed, sample = self.run_job(group, query, buffer, index, accumulators, True)
                    if missed is None:
                        break
                    origin = (sample.floor_x - 3, sample.floor_y - 3)
                    self.request(buffer, group.head, sample.level, origin, 'refill', group_index)
                    self.stats.refills += 1
                    index = missed
                results += result_beats(group.head, query.tag, accumulators)
                self.stats.jobs += 1
        return results


def run_case(register_writes, beats, overrides=None, error_beats=()):
    """Model one testbench case. Returns (results, stats, model)."""
    config = Config()
    for address, data in register_writes:
        config.write(address, data)
    model = DasModel(config, Memory(overrides, error_beats))
    results = model.run(beats)
    return results, model.stats, model
