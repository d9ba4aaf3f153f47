"""Hand-worked cases of the search program and the port formats."""

import numpy as np

from model import search
from model.search import Descriptor, Result, bits, max_groups, search_reference

FLAT = 1000


def flat_surface(value=FLAT):
    return np.full((search.RANGE_Y + 1, search.RANGE_X + 1), value, dtype=np.int64)


def centred_surface():
    # Start group's best at the start point (32, 16)
    surface = flat_surface()
    surface[16][32] = 900
    return surface


def run(surface, start=(32, 16), zero=None, lam=0, candidates=8):
    # Block (10, 10) with the window placed so that the predictor lands on start
    block_x = 10
    block_y = 10
    zero_x, zero_y = zero if zero is not None else start
    wx = 16 * block_x - zero_x
    wy = 16 * block_y - zero_y
    px = start[0] - zero_x
    py = start[1] - zero_y
    return search_reference(None, None, block_x, block_y, wx, wy, px, py, lam,
                            candidates=candidates, surface=surface)


def test_bits():
    assert [bits(d) for d in (0, 1, -1, 2, -2, 3, -3, 4, -4)] == [1, 3, 3, 5, 5, 5, 5, 7, 7]
    assert bits(7) == 7
    assert bits(-7) == 7
    assert bits(8) == 9
    assert bits(-8) == 9
    assert bits(8191) == 27
    assert bits(-8192) == 29


def test_sad_surface_matches_direct_sum():
    rng = np.random.default_rng(1)
    window = rng.integers(0, 256, (48, 80))
    samples = rng.integers(0, 256, (16, 16))
    surface = search.sad_surface(window, samples)
    assert surface.shape == (33, 65)
    for x, y in [(0, 0), (64, 0), (0, 32), (64, 32), (17, 9)]:
        assert surface[y][x] == search.sad(window, samples, x, y)


def test_start_point_clamped_and_zero_outside():
    # Block (20, 3) of a 40x10-block frame, predictor (0, -72)
    wx, wy = search.window_origin(20, 3, 0, -72, 40, 10)
    assert (wx, wy) == (288, 0)
    window = np.zeros((48, 80), dtype=np.uint8)
    samples = np.zeros((16, 16), dtype=np.int64)
    result = search_reference(window, samples, 20, 3, wx, wy, 0, -72, 1, candidates=8)

    # Start (32, 0), zero vector at row 48 is skipped
    assert result.groups[:4] == [(28, 0), (27, 0), (29, 0), (28, 1)]
    assert all(y <= 32 for _, y in result.groups)

    # Cost uses the unclamped predictor: bits(24) = 11 for every row 0 to 7,
    # so the start point keeps the tie
    assert (result.mv_x, result.mv_y) == (0, -48)
    assert result.cost == bits(0) + bits(-48 + 72)
    assert result.cost == 12
    assert result.sad == 0


def test_skip_rules_at_corner():
    result = run(flat_surface(), start=(0, 0), zero=(0, 0))
    assert result.groups == [
        (0, 0), (0, 0),
        (0, 0), (0, 1),
        (0, 0), (0, 2),
        (0, 0), (0, 4),
        (4, 0), (0, 4), (0, 8),
        (12, 0), (4, 8), (0, 16),
        (0, 0), (0, 1), (0, 2),
    ]
    assert result.best_distance == 0
    assert not result.raster
    assert result.rounds == 1


def test_ties_keep_first():
    # Equal costs: the lowest candidate of the first group stays best
    result = run(flat_surface(), start=(32, 16))
    assert (result.x, result.y) == (28, 16)

    # Equal cost later in the program does not replace
    surface = flat_surface()
    surface[16][30] = 10
    surface[16][36] = 10
    surface[17][31] = 10
    result = run(surface, start=(32, 16))
    assert (result.x, result.y) == (30, 16)

    # Within a group the lowest i wins
    surface = centred_surface()
    surface[15][33] = 10
    surface[15][35] = 10
    result = run(surface, start=(32, 16))
    assert (result.x, result.y) == (33, 15)


def test_group_clamped_at_right_edge():
    surface = flat_surface()
    surface[20][64] = 5
    result = run(surface, start=(64, 20), zero=(64, 20))
    assert result.groups[0] == (57, 20)
    assert (result.x, result.y) == (64, 20)
    assert all(0 <= x0 <= 57 for x0, _ in result.groups)

    # With C = 10 the last group starts at 55
    result = run(surface, start=(64, 20), zero=(64, 20), candidates=10)
    assert result.groups[0] == (55, 20)
    assert (result.x, result.y) == (64, 20)


def test_raster_trigger():
    # A win at distance 4 leaves out the raster
    surface = centred_surface()
    surface[20][32] = 500
    result = run(surface, start=(32, 16))
    assert result.best_distance == 4
    assert not result.raster

    # A win at distance 8 runs it, rows 0 to 32 by 4, x0 0 to 56 by 8, then 57
    surface = centred_surface()
    surface[16][40] = 500
    result = run(surface, start=(32, 16))
    assert result.best_distance == 8
    assert result.raster
    raster = [(x0, y) for y in range(0, 33, 4) for x0 in (0, 8, 16, 24, 32, 40, 48, 56, 57)]
    assert result.groups[30:30 + 81] == raster

    # A win at distance 8 that is not below the best of distance 2 does not count
    surface[14][32] = 400
    result = run(surface, start=(32, 16))
    assert result.best_distance == 2
    assert not result.raster
    assert (result.x, result.y) == (32, 14)


def test_refinement_stops():
    # Expansion ends at (35, 17), round 1 moves to (38, 19), round 2 finds nothing
    surface = centred_surface()
    surface[17][35] = 400
    surface[19][38] = 300
    result = run(surface, start=(32, 16))
    assert result.best_distance == 1
    assert result.rounds == 2
    assert (result.x, result.y) == (38, 19)
    assert len(result.groups) == 2 + 28 + 12
    assert result.groups[-12:-6] == [(31, 15), (31, 16), (27, 17), (35, 17), (31, 18), (31, 19)]
    assert result.groups[-6:] == [(34, 17), (34, 18), (30, 19), (38, 19), (34, 20), (34, 21)]

    # A walk that keeps moving stops after the fourth round
    surface[21][41] = 200
    surface[23][44] = 100
    surface[25][47] = 50
    surface[27][50] = 10
    result = run(surface, start=(32, 16))
    assert result.rounds == 4
    assert (result.x, result.y) == (47, 25)
    assert len(result.groups) == 2 + 28 + 24


def test_bound_at_eight_candidates():
    assert max_groups(8) == 135
    assert search.raster_columns(8) == [0, 8, 16, 24, 32, 40, 48, 56, 57]
    assert search.raster_columns(6) == [0, 6, 12, 18, 24, 30, 36, 42, 48]
    assert search.raster_columns(10) == [0, 10, 20, 30, 40, 50, 55]

    # Every point inside, a win at distance 16, then four moving rounds
    surface = flat_surface()
    surface[16][32] = 500
    surface[16][48] = 100
    surface[18][48] = 90
    surface[19][48] = 80
    surface[21][48] = 70
    surface[23][48] = 60
    result = run(surface, start=(32, 16))
    assert result.best_distance == 16
    assert result.raster
    assert result.rounds == 4
    assert len(result.groups) == 135
    assert (result.x, result.y) == (48, 23)


def test_descriptor_round_trip():
    descriptor = Descriptor(block_x=255, block_y=143, frame=0xBEEF, last=1, lam=200,
                            wx=[4016, 0], wy=[2256, 17], px=[-8192, 8191], py=[-72, 5])
    word = descriptor.pack()
    assert word >> 145 == 0
    assert word & 0xFF == 255
    assert (word >> 16) & 0xFFFF == 0xBEEF
    assert (word >> 32) & 1 == 1
    assert (word >> 33) & 0xFF == 200
    assert (word >> 41) & 0xFFF == 4016
    assert (word >> 65) & 0x3FFF == 0x2000
    assert (word >> 117) & 0x3FFF == 8191
    assert Descriptor.unpack(word) == descriptor


def test_result_round_trip():
    result = Result(block_x=3, block_y=4, ref=1, last=1, mv_x=-5, mv_y=7, cost=70000, sad=65280, frame=9)
    word = result.pack()
    assert word & 0xFFFF == 0x0403
    assert (word >> 16) & 3 == 3
    assert (word >> 18) & 0x3FFF == 0x3FFB
    assert (word >> 32) & 0x3FFF == 7
    assert (word >> 46) & 0x3FFFF == 70000
    assert (word >> 64) & 0xFFFF == 65280
    assert word >> 80 == 9
    assert Result.unpack(word) == result


def test_fill_beats_layout():
    rng = np.random.default_rng(2)
    windows = [rng.integers(0, 256, (48, 80)).astype(np.uint8) for _ in range(2)]
    beats = search.fill_beats(windows)
    assert len(beats) == 240
    assert [addr for addr, _ in beats[:3]] == [0, 1, 2]
    assert beats[120][0] == 0x80

    # Beat 2 of reference 1 holds linear words 8 to 11: row 0 words 8, 9 and row 1 words 0, 1
    data = beats[122][1]
    assert data & 0xFF == windows[1][0][64]
    assert (data >> 64) & 0xFF == windows[1][0][72]
    assert (data >> 128) & 0xFF == windows[1][1][0]
    assert (data >> 255) & 1 == windows[1][1][15] >> 7
    restored = search.windows_from_beats(beats)
    assert all(np.array_equal(a, b) for a, b in zip(restored, windows))


def test_source_rows():
    source10 = np.arange(256).reshape(16, 16) * 4 + 3
    rows = search.source_rows(source10)
    assert rows[0] & 0xFF == 0
    assert (rows[0] >> 8) & 0xFF == 1
    assert rows[15] >> 120 == 255


def test_block_words():
    rng = np.random.default_rng(3)
    frame = rng.integers(0, 256, (96, 160)).astype(np.uint8)
    source10 = frame[40:56, 70:86].astype(np.int64) * 4 + 1
    descriptor = Descriptor(block_x=4, block_y=2, frame=5, last=0, lam=4,
                            wx=[38, 40], wy=[16, 16], px=[0, 3], py=[0, -1])
    windows = [frame[16:64, 38:118], frame[16:64, 40:120]]
    result = search.search_block(descriptor, windows, source10, candidates=8)
    word = Result.unpack(result.words[0])
    assert (word.mv_x, word.mv_y, word.sad) == (6, 8, 0)
    assert word.cost == 4 * (bits(6) + bits(8))
    assert result.groups[0][0] == 0
    assert result.groups[-1][0] == 1


def test_read_span():
    # One reference waits out the loop between its two stages
    assert search.read_span([[1, 1], []], 0) == 16 + 10 + 16
    # With both, the other reference's group covers the loop
    assert search.read_span([[1, 1], [1, 1]], 0) == 4 * 16
    # Reference 1 first leaves nothing to cover reference 0's loop
    assert search.read_span([[1, 1], [1]], 0) == 3 * 16
    assert search.read_span([[1, 1], [1]], 1) == 16 + 16 + 10 + 16
