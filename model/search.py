"""Bit-exact reference of the partition's search program and port formats."""

from dataclasses import dataclass, field

import numpy as np

CANDIDATES = 6
WINDOW_WIDTH = 80
WINDOW_HEIGHT = 48
BLOCK = 16
RANGE_X = WINDOW_WIDTH - BLOCK
RANGE_Y = WINDOW_HEIGHT - BLOCK
WORDS_PER_ROW = WINDOW_WIDTH // 8
WORDS_PER_REFERENCE = WORDS_PER_ROW * WINDOW_HEIGHT
BEATS_PER_REFERENCE = WORDS_PER_REFERENCE // 4

EXPANSION = [
    (1, [(0, -1), (-1, 0), (1, 0), (0, 1)]),
    (2, [(0, -2), (-2, 0), (2, 0), (0, 2)]),
    (4, [(0, -4), (-4, 0), (4, 0), (0, 4)]),
    (8, [(0, -8), (-4, -4), (4, -4), (-8, 0), (8, 0), (-4, 4), (4, 4), (0, 8)]),
    (16, [(0, -16), (-8, -8), (8, -8), (-16, 0), (16, 0), (-8, 8), (8, 8), (0, 16)]),
]


def clamp(value, low, high):
    return max(low, min(high, value))


def bits(d):
    u = 2 * d - 1 if d > 0 else -2 * d
    return 2 * ((u + 1).bit_length() - 1) + 1


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_field(value, width):
    return value & ((1 << width) - 1)


def raster_columns(candidates=CANDIDATES):
    count = min(-(-(RANGE_X + 1) // candidates), 9)
    return [min(k * candidates, RANGE_X + 1 - candidates) for k in range(count)]


def max_groups(candidates=CANDIDATES):
    return 2 + 28 + 9 * len(raster_columns(candidates)) + 24


def window_origin(block_x, block_y, px, py, width_blocks, height_blocks):
    wx = clamp(16 * block_x + px - 32, 0, 16 * width_blocks - WINDOW_WIDTH)
    wy = clamp(16 * block_y + py - 16, 0, 16 * height_blocks - WINDOW_HEIGHT)
    return wx, wy


# Descriptor


DESCRIPTOR_FIELDS = [
    ("block_x", 0, 8),
    ("block_y", 8, 8),
    ("frame", 16, 16),
    ("last", 32, 1),
    ("lam", 33, 8),
]
REFERENCE_FIELDS = [
    ("wx", 41, 12, False),
    ("wy", 53, 12, False),
    ("px", 65, 14, True),
    ("py", 79, 14, True),
]
REFERENCE_STRIDE = 52


@dataclass
class Descriptor:
    block_x: int
    block_y: int
    frame: int = 0
    last: int = 0
    lam: int = 0
    wx: list = field(default_factory=lambda: [0, 0])
    wy: list = field(default_factory=lambda: [0, 0])
    px: list = field(default_factory=lambda: [0, 0])
    py: list = field(default_factory=lambda: [0, 0])

    def pack(self):
        word = 0
        for name, low, width in DESCRIPTOR_FIELDS:
            word |= to_field(getattr(self, name), width) << low
        for ref in range(2):
            for name, low, width, _ in REFERENCE_FIELDS:
                value = getattr(self, name)[ref]
                word |= to_field(value, width) << (low + REFERENCE_STRIDE * ref)
        return word

    @classmethod
    def unpack(cls, word):
        values = {}
        for name, low, width in DESCRIPTOR_FIELDS:
            values[name] = (word >> low) & ((1 << width) - 1)
        for name, low, width, signed in REFERENCE_FIELDS:
            pair = []
            for ref in range(2):
                raw = (word >> (low + REFERENCE_STRIDE * ref)) & ((1 << width) - 1)
                pair.append(to_signed(raw, width) if signed else raw)
            values[name] = pair
        return cls(**values)


# Result word


@dataclass
class Result:
    block_x: int
    block_y: int
    ref: int
    last: int
    mv_x: int
    mv_y: int
    cost: int
    sad: int
    frame: int

    def pack(self):
        word = to_field(self.block_x, 8)
        word |= to_field(self.block_y, 8) << 8
        word |= to_field(self.ref, 1) << 16
        word |= to_field(self.last, 1) << 17
        word |= to_field(self.mv_x, 14) << 18
        word |= to_field(self.mv_y, 14) << 32
        word |= to_field(self.cost, 18) << 46
        word |= to_field(self.sad, 16) << 64
        word |= to_field(self.frame, 16) << 80
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            block_x=word & 0xFF,
            block_y=(word >> 8) & 0xFF,
            ref=(word >> 16) & 1,
            last=(word >> 17) & 1,
            mv_x=to_signed(word >> 18, 14),
            mv_y=to_signed(word >> 32, 14),
            cost=(word >> 46) & 0x3FFFF,
            sad=(word >> 64) & 0xFFFF,
            frame=(word >> 80) & 0xFFFF,
        )


# Port data


def source_samples(source10):
    return np.asarray(source10, dtype=np.int64) >> 2


def source_rows(source10):
    samples = source_samples(source10)
    rows = []
    for r in range(BLOCK):
        word = 0
        for j in range(BLOCK):
            word |= int(samples[r][j]) << (8 * j)
        rows.append(word)
    return rows


def linear_words(window):
    flat = np.asarray(window, dtype=np.uint8).reshape(WINDOW_HEIGHT, WORDS_PER_ROW, 8)
    words = []
    for r in range(WINDOW_HEIGHT):
        for w in range(WORDS_PER_ROW):
            words.append(int.from_bytes(flat[r, w].tobytes(), "little"))
    return words


def fill_beats(windows):
    """Return the 240 window beats of a block as (fill_addr, fill_data)."""
    beats = []
    for ref in range(2):
        words = linear_words(windows[ref])
        for a in range(BEATS_PER_REFERENCE):
            data = 0
            for k in range(4):
                data |= words[4 * a + k] << (64 * k)
            beats.append(((ref << 7) | a, data))
    return beats


def windows_from_beats(beats):
    windows = [np.zeros((WINDOW_HEIGHT, WINDOW_WIDTH), dtype=np.uint8) for _ in range(2)]
    for addr, data in beats:
        ref = addr >> 7
        a = addr & 0x7F
        for k in range(4):
            word = (data >> (64 * k)) & ((1 << 64) - 1)
            linear = 4 * a + k
            r, w = divmod(linear, WORDS_PER_ROW)
            windows[ref][r, 8 * w:8 * w + 8] = np.frombuffer(word.to_bytes(8, "little"), dtype=np.uint8)
    return windows


# SAD


def sad_surface(window, samples):
    """SAD of every candidate, indexed [y][x], y 0..32, x 0..64."""
    view = np.lib.stride_tricks.sliding_window_view(np.asarray(window, dtype=np.int32), (BLOCK, BLOCK))
    return np.abs(view - np.asarray(samples, dtype=np.int32)).sum(axis=(2, 3))


def sad(window, samples, x, y):
    patch = np.asarray(window, dtype=np.int32)[y:y + BLOCK, x:x + BLOCK]
    return int(np.abs(patch - np.asarray(samples, dtype=np.int32)).sum())


# Search


@dataclass
class ReferenceResult:
    mv_x: int
    mv_y: int
    cost: int
    sad: int
    x: int
    y: int
    groups: list
    best_distance: int
    raster: bool
    rounds: int
    stages: list


class _Search:
    def __init__(self, surface, block_x, block_y, wx, wy, px, py, lam, candidates):
        self.base_x = wx - 16 * block_x
        self.base_y = wy - 16 * block_y
        bits_x = [bits(self.base_x + x - px) for x in range(RANGE_X + 1)]
        bits_y = [bits(self.base_y + y - py) for y in range(RANGE_Y + 1)]
        rate = np.add.outer(np.array(bits_y, dtype=np.int64), np.array(bits_x, dtype=np.int64))
        self.costs = np.asarray(surface, dtype=np.int64) + lam * rate
        self.candidates = candidates
        self.half = candidates // 2
        self.groups = []
        self.best = None

    def group(self, x0, y):
        self.groups.append((x0, y))
        row = self.costs[y, x0:x0 + self.candidates]
        i = int(np.argmin(row))
        cost = int(row[i])
        if self.best is None or cost < self.best[0]:
            self.best = (cost, x0 + i, y)
            return True
        return False

    def point(self, x, y):
        if not (0 <= x <= RANGE_X and 0 <= y <= RANGE_Y):
            return False
        x0 = clamp(x - self.half, 0, RANGE_X + 1 - self.candidates)
        return self.group(x0, y)


def search_reference(window, samples, block_x, block_y, wx, wy, px, py, lam,
                     candidates=CANDIDATES, surface=None):
    if surface is None:
        surface = sad_surface(window, samples)
    search = _Search(surface, block_x, block_y, wx, wy, px, py, lam, candidates)

    # Start
    start_x = clamp(16 * block_x + px - wx, 0, RANGE_X)
    start_y = clamp(16 * block_y + py - wy, 0, RANGE_Y)
    search.point(start_x, start_y)
    search.point(16 * block_x - wx, 16 * block_y - wy)
    stage_ends = [len(search.groups)]

    # Expansion
    _, centre_x, centre_y = search.best
    best_distance = 0
    for distance, offsets in EXPANSION:
        for dx, dy in offsets:
            if search.point(centre_x + dx, centre_y + dy):
                best_distance = distance
    stage_ends.append(len(search.groups))

    # Raster
    raster = best_distance >= 8
    if raster:
        for y in range(0, RANGE_Y + 1, 4):
            for x0 in raster_columns(candidates):
                search.group(x0, y)
        stage_ends.append(len(search.groups))

    # Refinement
    half = candidates // 2
    offsets = [(0, -2), (0, -1), (-half, 0), (candidates - half, 0), (0, 1), (0, 2)]
    rounds = 0
    while rounds < 4:
        rounds += 1
        _, centre_x, centre_y = search.best
        moved = False
        for dx, dy in offsets:
            if search.point(centre_x + dx, centre_y + dy):
                moved = True
        stage_ends.append(len(search.groups))
        if not moved:
            break

    cost, x, y = search.best
    return ReferenceResult(
        mv_x=search.base_x + x,
        mv_y=search.base_y + y,
        cost=cost,
        sad=int(surface[y][x]),
        x=x,
        y=y,
        groups=search.groups,
        best_distance=best_distance,
        raster=raster,
        rounds=rounds,
        stages=[end - begin for begin, end in zip([0] + stage_ends[:-1], stage_ends)],
    )


# Read schedule


LOOP_CYCLES = 11


def read_span(stages, first):
    """Cycles from the first window read of a search to its last.

    stages holds the group counts of each reference's stages, and first is
    the reference read first. A group reads 16 rows on consecutive cycles.
    The groups of one stage follow each other without a wait, and the first
    group of the next stage is read LOOP_CYCLES after the last row of the
    stage before. While both references have a group ready they alternate,
    and the port waits only when neither has one.
    """
    remaining = [[count for count in stages[ref] if count > 0] for ref in range(2)]
    ready = [0, 0]
    free = 0
    last = None
    end = 0
    while remaining[0] or remaining[1]:
        waiting = [ref for ref in range(2) if remaining[ref]]
        cycle = max(free, min(ready[ref] for ref in waiting))
        candidates = [ref for ref in waiting if ready[ref] <= cycle]
        if len(candidates) == 2:
            ref = first if last is None else 1 - last
        else:
            ref = candidates[0]

        end = cycle + 15
        free = cycle + 16
        last = ref
        remaining[ref][0] -= 1
        if remaining[ref][0] == 0:
            remaining[ref].pop(0)
            ready[ref] = end + LOOP_CYCLES
        else:
            ready[ref] = free
    return end + 1


@dataclass
class BlockResult:
    references: list
    groups: list
    words: list


def search_block(descriptor, windows, source10, candidates=CANDIDATES):
    """Search one block against both references.

    windows are two 48x80 arrays of 8-bit samples, source10 is the 16x16
    block of 10-bit input samples. groups lists (reference, x0, y) in
    program order, reference 0 first.
    """
    samples = source_samples(source10)
    references = []
    groups = []
    words = []
    for ref in range(2):
        result = search_reference(
            windows[ref], samples, descriptor.block_x, descriptor.block_y,
            descriptor.wx[ref], descriptor.wy[ref], descriptor.px[ref], descriptor.py[ref],
            descriptor.lam, candidates)
        references.append(result)
        groups.extend((ref, x0, y) for x0, y in result.groups)
        words.append(Result(
            block_x=descriptor.block_x,
            block_y=descriptor.block_y,
            ref=ref,
            last=descriptor.last,
            mv_x=result.mv_x,
            mv_y=result.mv_y,
            cost=result.cost,
            sad=result.sad,
            frame=descriptor.frame,
        ).pack())
    return BlockResult(references=references, groups=groups, words=words)
