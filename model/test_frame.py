"""Hand-worked cases of the predictor, the window, the fetch requests and the result words."""

import numpy as np

from model import frame, predictor
from model.frame import Memory, ParameterSet
from model.search import Result


def affine(a0=0, a1=0, a2=0, a3=0, a4=0, a5=0):
    return tuple(v & 0xFFFFFFFF for v in (a0, a1, a2, a3, a4, a5))


def test_predictor_rounding():
    # Halves round up, towards positive
    assert predictor.predict(affine(a0=0x8000, a3=-0x8000), 0, 0) == (1, 0)
    assert predictor.predict(affine(a0=0x7FFF, a3=-0x8001), 0, 0) == (0, -1)
    assert predictor.predict(affine(a0=-0x18000, a3=-0x17FFF), 0, 0) == (-1, -1)

    # Centre of block (0, 0) is (8, 8): 8 / 16 is exactly one half
    assert predictor.predict(affine(a1=0x1000, a5=0x1000), 0, 0) == (1, 1)
    assert predictor.predict(affine(a1=-0x1000, a5=-0x1001), 0, 0) == (0, -1)

    # Block (3, 1), centre (56, 24): 40.25 + 0.5 * 56 - 0.25 * 24 = 62.25
    assert predictor.predict(affine(a0=0x284000, a1=0x8000, a2=-0x4000), 3, 1) == (62, 0)


def test_predictor_saturation():
    assert predictor.predict(affine(a0=0x7FFFFFFF, a3=-0x80000000), 0, 0) == (8191, -8192)
    assert predictor.predict(affine(a0=0x1FFF0000, a3=-0x20000000), 0, 0) == (8191, -8192)
    assert predictor.predict(affine(a0=0x20000000, a3=-0x20010000), 0, 0) == (8191, -8192)

    # Products beyond 32 bits still saturate and do not wrap
    assert predictor.predict(affine(a1=0x7FFFFFFF, a5=-0x80000000), 255, 143) == (8191, -8192)
    assert predictor.predict(affine(a2=0x7FFFFFFF, a4=0x7FFFFFFF), 255, 143) == (8191, 8191)


def test_register_values_are_twos_complement():
    assert predictor.fixed(-1.5) == 0xFFFE8000
    assert predictor.predict((0xFFFE8000, 0, 0, 0, 0, 0), 0, 0) == (-1, 0)


def test_window_clipping_at_every_edge():
    width, height = 10, 6

    # Interior
    assert predictor.block_window(affine(a0=0x10000, a3=-0x20000), 4, 2, width, height) == (1, -2, 33, 14)

    # Top left corner
    assert predictor.block_window(affine(a0=-0x50000, a3=-0x70000), 0, 0, width, height) == (-5, -7, 0, 0)

    # Right edge, window moved left to 160 - 80
    assert predictor.block_window(affine(a0=0xA0000), 9, 2, width, height) == (10, 0, 80, 16)

    # Bottom edge, window moved up to 96 - 48
    assert predictor.block_window(affine(a3=0x30000), 3, 5, width, height) == (0, 3, 16, 48)

    # Bottom right corner
    assert predictor.block_window(affine(), 9, 5, width, height) == (0, 0, 80, 48)

    # Predictor far above the frame: block (5, 3) with (0, -72)
    assert predictor.block_window(affine(a3=-72 << 16), 5, 3, width, height) == (0, -72, 48, 0)

    # Saturated predictor
    assert predictor.block_window(affine(a0=0x7FFFFFFF, a3=0x7FFFFFFF), 0, 0, width, height) == (8191, 8191, 80, 48)


def test_row_bursts():
    # Three and four beats
    assert frame.row_bursts(64) == [(64, 2)]
    assert frame.row_bursts(90) == [(64, 3)]

    # Ends exactly at a 4 KB boundary, no split
    assert frame.row_bursts(4096 - 80) == [(4000, 2)]

    # Last byte crosses: one beat above the boundary
    assert frame.row_bursts(4017) == [(4000, 2), (4096, 0)]

    # Two beats on each side
    assert frame.row_bursts(4056) == [(4032, 1), (4096, 1)]

    # Starts in the last beat of a page
    assert frame.row_bursts(0x12_3456_7FF0) == [(0x12_3456_7FE0, 0), (0x12_3456_8000, 1)]

    # Starts exactly at a boundary
    assert frame.row_bursts(0x12_3456_8000) == [(0x12_3456_8000, 2)]


def test_block_requests_order():
    pset = ParameterSet(width_blocks=5, height_blocks=3, stride=4096, lam=0,
                        bases=(0x01_0000_0FE0, 0x02_0000_0000),
                        affine=(affine(), affine()))
    descriptor = frame.block_descriptor(pset, 0, 0, 0)
    requests = frame.block_requests(pset, descriptor)

    # Reference 0: every row crosses its page, 48 rows of two bursts
    assert requests[0] == (0x01_0000_0FE0, 0)
    assert requests[1] == (0x01_0000_1000, 1)
    assert requests[2] == (0x01_0000_1FE0, 0)
    assert requests[95] == (0x01_0000_1000 + 47 * 4096, 1)

    # Reference 1 follows, aligned rows of three beats
    assert requests[96] == (0x02_0000_0000, 2)
    assert requests[97] == (0x02_0000_1000, 2)
    assert len(requests) == 96 + 48


def test_result_words_by_hand():
    word = Result(block_x=3, block_y=2, ref=1, last=0, mv_x=-5, mv_y=7,
                  cost=70, sad=50, frame=1).pack()
    assert word == 0x0001_0032_0011_8007_FFED_0203

    word = Result(block_x=4, block_y=2, ref=0, last=1, mv_x=0, mv_y=-48,
                  cost=12, sad=0, frame=0).pack()
    assert word == 0x0000_0000_0003_3FD0_0002_0204

    word = Result(block_x=255, block_y=143, ref=1, last=1, mv_x=-8192, mv_y=8191,
                  cost=0x3FFFF, sad=0xFFFF, frame=0xFFFF).pack()
    assert word == 0xFFFF_FFFF_FFFF_DFFF_8003_8FFF


def test_source_beats():
    block = np.arange(256).reshape(16, 16) * 4 + 3
    upper = np.full((16, 16), 0x3F)
    beats = frame.block_beats(block, upper)
    assert len(beats) == 32
    assert beats[0] & 0xFFFF == 0xFC03
    assert (beats[1] >> 112) & 0x3FF == 15 * 4 + 3
    assert (beats[31] >> 112) & 0x3FF == 255 * 4 + 3

    # Upper lane bits are ignored, missing beats are zero, extra beats dropped
    pset = ParameterSet(5, 3, 80, 0, (0, 0), (affine(), affine()))
    stream = frame.frame_beats([block] * 15, [upper] * 15)
    blocks, error = frame.blocks_from_beats(stream, pset)
    assert not error
    assert np.array_equal(blocks[14], block)

    blocks, error = frame.blocks_from_beats(stream[:45], pset)
    assert error
    assert np.array_equal(blocks[1][:6], block[:6])
    assert np.array_equal(blocks[1][6][:8], block[6][:8])
    assert not blocks[1][6][8:].any()
    assert not blocks[2].any()

    blocks, error = frame.blocks_from_beats(stream + stream[:7], pset)
    assert error
    assert np.array_equal(blocks[14], block)


def test_frame_of_known_motion():
    # Reference 0 is the source moved by (3, -2), reference 1 by (-6, 5)
    rng = np.random.default_rng(5)
    scene = rng.integers(0, 256, (200, 200)).astype(np.uint8)
    source = scene[60:108, 60:140]
    memory = Memory(seed=1)
    pset = ParameterSet(width_blocks=5, height_blocks=3, stride=200, lam=3,
                        bases=(0x40_0000_0007, 0x41_0000_0FF1),
                        affine=(affine(a0=3 << 16, a3=-2 << 16), affine(a0=-6 << 16, a3=5 << 16)))
    memory.place_plane(pset.bases[0], pset.stride, scene[62:110, 57:137])
    memory.place_plane(pset.bases[1], pset.stride, scene[55:103, 66:146])
    blocks = [source[16 * by:16 * by + 16, 16 * bx:16 * bx + 16].astype(np.int64) * 4 + 2
              for by in range(3) for bx in range(5)]
    expected = frame.estimate([(pset, blocks), (pset, blocks)], memory)
    assert len(expected.results) == 2 * 2 * 15
    assert len(expected.descriptors) == 30

    # Block (2, 1): exact match, cost is lambda times bits(0) twice
    interior = [Result.unpack(w) for w in expected.results[2 * 7:2 * 7 + 2]]
    assert (interior[0].block_x, interior[0].block_y, interior[0].ref) == (2, 1, 0)
    assert (interior[0].mv_x, interior[0].mv_y, interior[0].sad, interior[0].cost) == (3, -2, 0, 6)
    assert (interior[1].block_x, interior[1].block_y, interior[1].ref) == (2, 1, 1)
    assert (interior[1].mv_x, interior[1].mv_y, interior[1].sad, interior[1].cost) == (-6, 5, 0, 6)

    last = [Result.unpack(w) for w in expected.results[28:32]]
    assert [(r.last, r.frame) for r in last] == [(1, 0), (1, 0), (0, 1), (0, 1)]
    assert Result.unpack(expected.results[-1]).frame == 1

    # The frame is one window, so every block reads the whole plane
    assert all(d.wx == [0, 0] and d.wy == [0, 0] for d in expected.descriptors)
    reference0 = sum(len(frame.row_bursts(pset.bases[0] + 200 * r)) for r in range(48))
    assert reference0 == 48
    first = expected.requests[:reference0 + 2]
    assert first[0] == (0x40_0000_0000, 2)
    assert first[reference0:] == [(0x41_0000_0FE0, 0), (0x41_0000_1000, 2)]
