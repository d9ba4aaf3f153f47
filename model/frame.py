"""Block-level reference of the estimator: fetch requests, descriptors and result words."""

import hashlib
from dataclasses import dataclass, field

import numpy as np

from model import predictor, search
from model.search import BLOCK, WINDOW_HEIGHT, WINDOW_WIDTH, Descriptor

ADDRESS_BITS = 40
BEAT_BYTES = 32
PAGE_BYTES = 4096
BEATS_PER_BLOCK = 32

# Register offsets
CONTROL = 0x00
STATUS = 0x04
FRAME_SIZE = 0x08
STRIDE = 0x0C
LAMBDA = 0x10
FRAME_COUNT = 0x14
REFERENCE_OFFSETS = (0x20, 0x40)

CONTROL_COMMIT = 0x1
CONTROL_IRQ_ENABLE = 0x2
STATUS_PENDING = 0x1
STATUS_SET_TAKEN = 0x2
STATUS_SOURCE_ERROR = 0x4
STATUS_FETCH_ERROR = 0x8


@dataclass
class ParameterSet:
    width_blocks: int
    height_blocks: int
    stride: int
    lam: int
    bases: tuple
    affine: tuple

    def registers(self):
        """Staged registers as (offset, value), in the order software writes them."""
        writes = [
            (FRAME_SIZE, self.width_blocks | (self.height_blocks << 16)),
            (STRIDE, self.stride),
            (LAMBDA, self.lam),
        ]
        for ref, offset in enumerate(REFERENCE_OFFSETS):
            base = self.bases[ref]
            writes.append((offset, base & 0xFFFFFFFF))
            writes.append((offset + 4, (base >> 32) & 0xFF))
            for k in range(6):
                writes.append((offset + 8 + 4 * k, self.affine[ref][k] & 0xFFFFFFFF))
        return writes

    @property
    def blocks(self):
        return self.width_blocks * self.height_blocks


class Memory:
    """Byte-addressed fabric memory. Bytes never written read as a fixed hash of their beat."""

    def __init__(self, seed=0):
        self.seed = seed.to_bytes(4, "little")
        self.beats = {}

    def _beat(self, index):
        index &= (1 << (ADDRESS_BITS - 5)) - 1
        if index not in self.beats:
            filler = hashlib.blake2b(index.to_bytes(8, "little") + self.seed, digest_size=BEAT_BYTES)
            self.beats[index] = bytearray(filler.digest())
        return self.beats[index]

    def write(self, address, data):
        for k, value in enumerate(bytes(data)):
            byte_address = address + k
            self._beat(byte_address >> 5)[byte_address & 31] = value

    def read(self, address, length):
        return bytes(self._beat((address + k) >> 5)[(address + k) & 31] for k in range(length))

    def beat(self, index):
        return int.from_bytes(self._beat(index), "little")

    def place_plane(self, base, stride, plane):
        plane = np.asarray(plane, dtype=np.uint8)
        for y in range(plane.shape[0]):
            self.write(base + y * stride, plane[y].tobytes())


def row_bursts(address):
    """Bursts that read one window row starting at byte address, as (araddr, arlen)."""
    mask = (1 << ADDRESS_BITS) - 1
    first = (address & mask) & ~(BEAT_BYTES - 1)
    last = ((address + WINDOW_WIDTH - 1) & mask) & ~(BEAT_BYTES - 1)
    if last < first:
        raise ValueError("row wraps the address space")
    if first // PAGE_BYTES == last // PAGE_BYTES:
        return [(first, (last - first) // BEAT_BYTES)]
    boundary = last & ~(PAGE_BYTES - 1)
    return [
        (first, (boundary - first) // BEAT_BYTES - 1),
        (boundary, (last - boundary) // BEAT_BYTES),
    ]


def window_address(pset, ref, wx, wy, row):
    return pset.bases[ref] + (wy + row) * pset.stride + wx


def read_window(memory, pset, ref, wx, wy):
    rows = [memory.read(window_address(pset, ref, wx, wy, r), WINDOW_WIDTH) for r in range(WINDOW_HEIGHT)]
    return np.frombuffer(b"".join(rows), dtype=np.uint8).reshape(WINDOW_HEIGHT, WINDOW_WIDTH)


def block_descriptor(pset, block_x, block_y, frame_number):
    last = int(block_x == pset.width_blocks - 1 and block_y == pset.height_blocks - 1)
    descriptor = Descriptor(block_x=block_x, block_y=block_y, frame=frame_number & 0xFFFF,
                            last=last, lam=pset.lam)
    for ref in range(2):
        px, py, wx, wy = predictor.block_window(pset.affine[ref], block_x, block_y,
                                                pset.width_blocks, pset.height_blocks)
        descriptor.px[ref] = px
        descriptor.py[ref] = py
        descriptor.wx[ref] = wx
        descriptor.wy[ref] = wy
    return descriptor


def block_requests(pset, descriptor):
    requests = []
    for ref in range(2):
        for row in range(WINDOW_HEIGHT):
            address = window_address(pset, ref, descriptor.wx[ref], descriptor.wy[ref], row)
            requests.extend(row_bursts(address))
    return requests


# Source stream


def block_beats(block10, upper=None):
    """The 32 beats of one block. upper gives bits 15:10 of every lane, which the core ignores."""
    block10 = np.asarray(block10, dtype=np.int64)
    beats = []
    for r in range(BLOCK):
        for h in range(2):
            data = 0
            for i in range(8):
                lane = int(block10[r][8 * h + i]) & 0x3FF
                if upper is not None:
                    lane |= (int(upper[r][8 * h + i]) & 0x3F) << 10
                data |= lane << (16 * i)
            beats.append(data)
    return beats


def frame_beats(blocks, uppers=None):
    """Beats of a frame as (sof, data)."""
    beats = []
    for n, block in enumerate(blocks):
        upper = None if uppers is None else uppers[n]
        beats.extend(block_beats(block, upper))
    return [(int(k == 0), data) for k, data in enumerate(beats)]


def blocks_from_beats(beats, pset):
    """Blocks the core searches for the beats of one frame, sof beat first.

    Missing beats are zero samples, extra beats are dropped. Returns the
    blocks and whether the frame was short or long.
    """
    expected = pset.blocks * BEATS_PER_BLOCK
    error = len(beats) != expected
    data = [d for _, d in beats[:expected]] + [0] * max(0, expected - len(beats))
    blocks = []
    for n in range(pset.blocks):
        block = np.zeros((BLOCK, BLOCK), dtype=np.int64)
        for k in range(BEATS_PER_BLOCK):
            word = data[n * BEATS_PER_BLOCK + k]
            r, h = divmod(k, 2)
            for i in range(8):
                block[r][8 * h + i] = (word >> (16 * i)) & 0x3FF
        blocks.append(block)
    return blocks, error


# Estimator


@dataclass
class Expected:
    results: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    descriptors: list = field(default_factory=list)
    groups: list = field(default_factory=list)


def estimate_frame(pset, blocks, memory, frame_number, expected=None):
    """Append one frame's descriptors, reads and result words, blocks in raster order."""
    if expected is None:
        expected = Expected()
    if len(blocks) != pset.blocks:
        raise ValueError("frame has %d blocks, set has %d" % (len(blocks), pset.blocks))
    for n, block in enumerate(blocks):
        block_y, block_x = divmod(n, pset.width_blocks)
        descriptor = block_descriptor(pset, block_x, block_y, frame_number)
        windows = [read_window(memory, pset, ref, descriptor.wx[ref], descriptor.wy[ref]) for ref in range(2)]
        outcome = search.search_block(descriptor, windows, block)
        expected.descriptors.append(descriptor)
        expected.requests.extend(block_requests(pset, descriptor))
        expected.results.extend(outcome.words)
        expected.groups.append(len(outcome.groups))
    return expected


def estimate(frames, memory):
    """Expected output of a run of frames after a core reset, given as (set, blocks)."""
    expected = Expected()
    for frame_number, (pset, blocks) in enumerate(frames):
        estimate_frame(pset, blocks, memory, frame_number, expected)
    return expected
