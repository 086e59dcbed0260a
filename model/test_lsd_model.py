import sys
import traceback

import numpy as np

import lsd_model as model
from lsd_model import Segment, Settings


def pack(x0, y0, x1, y1, length, k):
    return (x0 << 52) | (y0 << 40) | (x1 << 28) | (y1 << 16) | (length << 3) | k


def image(width, height, rule):
    return [[rule(x, y) for x in range(width)] for y in range(height)]


def beats_of(rows, tuser_first=True):
    beats = []
    for y, row in enumerate(rows):
        for x, value in enumerate(row):
            beats.append((value, int(tuser_first and x == 0 and y == 0), int(x == len(row) - 1)))
    return beats


def edge_lines(first, last, run=None):
    stream = []
    for y in range(first, last + 1):
        if run is not None and run[2] <= y <= run[3]:
            stream.append(("RUN", run[0], run[1], y, run[4]))
        stream.append(("EOL", y))
    return stream


# encoder

def test_tangent_boundaries():
    cases = [
        (256, 50, 306, 0),
        (256, 51, 307, 1),
        (256, 170, 426, 1),
        (256, 171, 427, 2),
        (256, 256, 512, 2),
        (256, 382, 638, 2),
        (256, 383, 639, 3),
        (199, 1000, 1199, 3),
        (199, 1001, 1200, 4),
        (-199, 1000, 1199, 5),
        (199, -1001, 1200, 4),
        (-256, 256, 512, 6),
        (-256, 51, 307, 7),
        (-256, -51, 307, 1),
        (-256, 50, 306, 0),
        (-5, 0, 5, 0),
        (0, -5, 5, 4),
        (0, 0, 0, 4),
    ]
    for gx, gy, magnitude, sector in cases:
        assert model.magnitude_class(gx, gy) == (magnitude, sector), (gx, gy)

    m, k = model.magnitude_class(np.array([256, -256]), np.array([171, 51]))
    assert m.tolist() == [427, 307]
    assert k.tolist() == [2, 7]


# front end on a vertical step at x = 16

def test_vertical_step_front_end():
    rows = image(32, 32, lambda x, y: 200 if x >= 16 else 0)
    s = model.smooth(rows)
    assert s[10][13:19].tolist() == [0, 0, 50, 150, 200, 200]
    gx, gy = model.gradients(s)
    assert gx[10][12:20].tolist() == [0, 0, 200, 600, 600, 200, 0, 0]
    assert not gy.any()
    m, k = model.magnitude_class(gx, gy)
    assert k[10][14:18].tolist() == [0, 0, 0, 0]
    n = model.suppress(m, k)
    assert n[10][12:20].tolist() == [0, 0, 0, 600, 0, 0, 0, 0]


def test_suppression_plateau_and_support():
    m = np.zeros((11, 11), dtype=int)
    k = np.full((11, 11), 4)
    m[4:7, 4:8] = [50, 100, 100, 50]
    k[4:7, 4:8] = 0
    n = model.suppress(m, k)
    assert n[4:7].tolist() == [[0, 0, 0, 0, 0, 100, 0, 0, 0, 0, 0]] * 3
    assert np.count_nonzero(n) == 3

    # peak at (5, 5) with class 4 neighbours
    m = np.zeros((11, 11), dtype=int)
    k = np.full((11, 11), 4)
    m[5][4:7] = [50, 100, 50]
    k[5][4:7] = 0
    m[4][5] = 80
    m[6][5] = 80
    assert not model.suppress(m, k).any()

    # near classes but no magnitude
    m[4][5] = 0
    m[6][5] = 0
    k[4][5] = 0
    k[6][5] = 1
    assert not model.suppress(m, k).any()

    # class 7 beside class 0
    m[4][5] = 30
    k[4][5] = 7
    k[6][5] = 4
    n = model.suppress(m, k)
    assert n[4].tolist() == [0, 0, 0, 0, 0, 30, 0, 0, 0, 0, 0]
    assert n[5].tolist() == [0, 0, 0, 0, 0, 100, 0, 0, 0, 0, 0]
    assert np.count_nonzero(n) == 2


def test_hysteresis_labels():
    n = np.zeros((16, 32), dtype=int)
    points = {
        (5, 5): 100, (6, 5): 200, (7, 5): 100,
        (8, 6): 70, (4, 6): 100,
        (20, 7): 63, (21, 7): 128,
        (10, 8): 80, (11, 8): 80, (12, 8): 200,
        (9, 9): 80, (13, 9): 80, (14, 9): 80,
        (10, 2): 500, (29, 5): 500,
        (17, 9): 200, (16, 10): 80,
        (20, 11): 200, (20, 12): 80,
    }
    for (x, y), value in points.items():
        n[y][x] = value
    expected = {
        (5, 5): 1, (6, 5): 3, (7, 5): 2,
        (8, 6): 2, (4, 6): 1,
        (20, 7): 0, (21, 7): 3,
        (10, 8): 1, (11, 8): 1, (12, 8): 3,
        (9, 9): 1, (13, 9): 2, (14, 9): 2,
        (10, 2): 0, (29, 5): 0,
        (17, 9): 3, (16, 10): 2,
        (20, 11): 3, (20, 12): 2,
    }
    labels = model.hysteresis(n, Settings())
    for (x, y), label in expected.items():
        assert labels[y][x] == label, (x, y)
    assert np.count_nonzero(labels) == 16


def test_runs_and_majority():
    labels = np.zeros((11, 20), dtype=int)
    classes = np.zeros((11, 20), dtype=int)
    labels[4][3:18] = [3, 2, 3, 3, 1, 2, 2, 2, 2, 2, 0, 3, 3, 3, 3]
    classes[4][3:18] = [3, 5, 5, 3, 0, 2, 6, 6, 1, 1, 0, 7, 0, 0, 5]
    labels[6][2:4] = [3, 3]
    classes[6][2:4] = [0, 4]
    assert model.runs(labels, classes) == [(3, 6, 4, 3), (8, 12, 4, 1), (14, 16, 4, 0), (3, 3, 6, 4)]


# whole frames

def test_vertical_edge():
    settings = Settings(width=32, height=32)
    rows = image(32, 32, lambda x, y: 200 if x >= 16 else 0)
    expected = []
    for y in range(3, 29):
        expected += [("RUN", 15, 15, y, 0), ("EOL", y)]
    expected.append(("EOF",))
    assert model.tokens(rows, settings) == expected
    assert model.detect(rows, settings) == ([pack(15, 3, 15, 28, 25, 0)], False)


def test_horizontal_edge():
    settings = Settings(width=32, height=32)
    rows = image(32, 32, lambda x, y: 200 if y >= 16 else 0)
    expected = edge_lines(3, 28, (3, 28, 15, 15, 4)) + [("EOF",)]
    assert model.tokens(rows, settings) == expected
    assert model.detect(rows, settings) == ([pack(3, 15, 28, 15, 25, 4)], False)


def test_diagonal_edge():
    settings = Settings(width=32, height=32)
    rows = image(32, 32, lambda x, y: 160 if x >= y else 0)
    s = model.smooth(rows)
    assert s[10][7:14].tolist() == [0, 10, 50, 110, 150, 160, 160]
    gx, gy = model.gradients(s)
    m, k = model.magnitude_class(gx, gy)
    assert m[10][5:15].tolist() == [0, 20, 140, 420, 700, 700, 420, 140, 20, 0]
    assert k[10][6:14].tolist() == [6] * 8
    n = model.suppress(m, k)
    assert n[10][5:15].tolist() == [0, 0, 0, 0, 700, 700, 0, 0, 0, 0]

    expected = []
    for y in range(3, 29):
        expected += [("RUN", max(y - 1, 3), y, y, 6), ("EOL", y)]
    expected.append(("EOF",))
    assert model.tokens(rows, settings) == expected
    assert model.detect(rows, settings) == ([pack(3, 3, 28, 28, 50, 6)], False)


def test_full_width_edge():
    settings = Settings(width=3840, height=16)
    rows = image(3840, 16, lambda x, y: 200 if y >= 8 else 0)
    expected = edge_lines(3, 12, (3, 3836, 7, 7, 4)) + [("EOF",)]
    assert model.tokens(rows, settings) == expected
    assert model.detect(rows, settings) == ([pack(3, 7, 3836, 7, 3833, 4)], False)


def test_short_frames():
    settings = Settings(width=32, height=16)
    assert model.tokens([[0] * 32] * 6, settings) == [("EOF",)]
    assert model.tokens([[0] * 32] * 7, settings) == [("EOL", 3), ("EOF",)]
    assert model.detect([[0] * 32] * 2, settings) == ([], False)


# chain table

def test_chain_table_eviction():
    stream = [
        ("RUN", 10, 12, 3, 0), ("RUN", 20, 22, 3, 0), ("RUN", 30, 32, 3, 0), ("EOL", 3),
        ("RUN", 11, 13, 4, 1), ("EOL", 4),
        ("EOF",),
    ]
    segments, evicted = model.chain_table(stream, entries=2)
    assert segments == [
        Segment(10, 3, 12, 3, 0),
        Segment(20, 3, 22, 3, 0),
        Segment(30, 3, 32, 3, 0),
        Segment(11, 4, 13, 4, 1),
    ]
    assert evicted

    segments, evicted = model.chain_table(stream, entries=3)
    assert segments == [Segment(20, 3, 22, 3, 0), Segment(30, 3, 32, 3, 0), Segment(10, 3, 13, 4, 0)]
    assert not evicted


def test_chain_table_passed_chain_closes_first():
    stream = [("RUN", 10, 12, 3, 0), ("EOL", 3), ("RUN", 20, 22, 4, 0), ("EOL", 4), ("EOF",)]
    segments, evicted = model.chain_table(stream, entries=1)
    assert segments == [Segment(10, 3, 12, 3, 0), Segment(20, 4, 22, 4, 0)]
    assert not evicted


def test_chain_table_matching_order():
    stream = [
        ("RUN", 10, 12, 3, 0), ("RUN", 20, 22, 3, 7), ("EOL", 3),
        ("RUN", 13, 19, 4, 0), ("RUN", 21, 21, 4, 0), ("EOL", 4),
        ("EOF",),
    ]
    segments, _ = model.chain_table(stream)
    assert segments == [Segment(10, 3, 19, 4, 0), Segment(20, 3, 21, 4, 7)]

    stream = [
        ("RUN", 10, 20, 3, 0), ("EOL", 3),
        ("RUN", 9, 11, 4, 0), ("RUN", 18, 22, 4, 0), ("EOL", 4),
        ("EOF",),
    ]
    segments, _ = model.chain_table(stream)
    assert segments == [Segment(20, 3, 9, 4, 0), Segment(18, 4, 22, 4, 0)]

    stream = [("RUN", 10, 12, 3, 0), ("EOL", 3), ("RUN", 10, 12, 4, 2), ("EOL", 4), ("EOF",)]
    segments, _ = model.chain_table(stream)
    assert segments == [Segment(10, 3, 12, 3, 0), Segment(10, 4, 12, 4, 2)]

    stream = [("RUN", 10, 12, 3, 0), ("EOL", 3), ("RUN", 10, 12, 4, 7), ("EOL", 4), ("EOF",)]
    segments, _ = model.chain_table(stream)
    assert segments == [Segment(10, 3, 12, 4, 0)]


def test_two_edges_evict():
    settings = Settings(width=64, height=32)
    rows = image(64, 32, lambda x, y: 200 if 16 <= x <= 39 else 0)
    assert model.detect(rows, settings, entries=2) == (
        [pack(15, 3, 15, 28, 25, 0), pack(39, 3, 39, 28, 25, 0)], False)
    assert model.detect(rows, settings, entries=1) == ([], True)


def test_longest_length():
    stream = [("RUN", 3, 3, 3, 2), ("EOL", 3), ("RUN", 3, 3836, 4, 2), ("EOL", 4)]
    for y in range(5, 4092):
        stream += [("RUN", 3836, 3836, y, 2), ("EOL", y)]
    stream.append(("EOF",))
    segments, evicted = model.chain_table(stream)
    assert segments == [Segment(3, 3, 3836, 4091, 2)]
    words = model.merge(segments, Settings())
    assert words == [pack(3, 3, 3836, 4091, 7921, 2)]
    assert model.fields(words[0])["length"] == 7921


# merge

def test_merge_split_chain():
    stream = []
    for y in range(3, 21):
        if y <= 10:
            stream.append(("RUN", 10, 12, y, 0))
        elif y >= 12:
            stream.append(("RUN", 11, 13, y, 1))
        stream.append(("EOL", y))
    stream.append(("EOF",))
    segments, _ = model.chain_table(stream)
    assert segments == [Segment(10, 3, 12, 10, 0), Segment(11, 12, 13, 20, 1)]

    assert model.merge(segments, Settings(min_length=8)) == [pack(10, 3, 13, 20, 20, 0)]
    assert model.merge(segments, Settings(min_length=8, merge_dy=1)) == [
        pack(10, 3, 12, 10, 9, 0), pack(11, 12, 13, 20, 10, 1)]
    assert model.merge(segments, Settings(min_length=10)) == [pack(11, 12, 13, 20, 10, 1)]


def test_min_length():
    segments = [Segment(10, 3, 10, 18, 0), Segment(20, 3, 20, 19, 0), Segment(30, 3, 22, 10, 0)]
    assert model.merge(segments, Settings(min_length=16)) == [pack(20, 3, 20, 19, 16, 0)]
    assert model.merge(segments, Settings(min_length=15)) == [
        pack(10, 3, 10, 18, 15, 0), pack(20, 3, 20, 19, 16, 0), pack(30, 3, 22, 10, 15, 0)]


def test_merge_window():
    settings = Settings(min_length=16)
    spaced = [Segment(100 * i + 10, 3, 100 * i + 10, 30, 4) for i in range(9)]
    late = Segment(10, 31, 12, 50, 4)
    words = model.merge(spaced + [late], settings)
    assert words == [pack(100 * i + 10, 3, 100 * i + 10, 30, 27, 4) for i in range(9)] + [
        pack(10, 31, 12, 50, 21, 4)]

    words = model.merge(spaced[:8] + [late], settings)
    assert words[0] == pack(10, 3, 12, 50, 49, 4)
    assert len(words) == 8

    first = Segment(10, 3, 10, 30, 3)
    second = Segment(12, 3, 12, 30, 4)
    joining = Segment(11, 31, 11, 60, 4)
    assert model.merge([first, second, joining], settings) == [
        pack(10, 3, 11, 60, 58, 3), pack(12, 3, 12, 30, 27, 4)]

    first = Segment(10, 3, 10, 30, 4)
    joining = Segment(11, 31, 11, 60, 3)
    assert model.merge([first, joining], settings) == [pack(10, 3, 11, 60, 58, 4)]


# pixel input

def full_lines(count, value=7, width=32):
    return [[value] * width for _ in range(count)]


def test_zero_fill():
    settings = Settings(width=32, height=16)
    beats = [(1 + x, int(x == 0), int(x == 9)) for x in range(10)]
    beats += beats_of(full_lines(15), tuser_first=False)
    frames = model.regularize(beats, [settings])
    assert len(frames) == 1
    rows, malformed, used = frames[0]
    assert rows[0] == list(range(1, 11)) + [0] * 22
    assert rows[1:] == full_lines(15)
    assert malformed and used is settings

    beats = [(9, 1, 1)] + beats_of(full_lines(15), tuser_first=False)
    rows, malformed, _ = model.regularize(beats, [settings])[0]
    assert rows[0] == [9] + [0] * 31
    assert malformed


def test_discard_after_short_tlast():
    settings = Settings(width=32, height=16)
    beats = [(x, int(x == 0), 0) for x in range(32)]
    beats += [(99, 0, 0)] * 4 + [(99, 0, 1)]
    beats += beats_of(full_lines(15), tuser_first=False)
    rows, malformed, _ = model.regularize(beats, [settings])[0]
    assert rows[0] == list(range(32))
    assert rows[1:] == full_lines(15)
    assert malformed


def test_pixels_before_frame():
    settings = Settings(width=32, height=16)
    frame = beats_of(full_lines(16))
    beats = [(5, 0, 0), (5, 0, 1), (5, 0, 0)] + frame + frame
    frames = model.regularize(beats, [settings, settings])
    assert [malformed for _, malformed, _ in frames] == [True, False]
    assert all(rows == full_lines(16) for rows, _, _ in frames)

    beats = frame + [(5, 0, 0), (5, 0, 1)] + frame
    frames = model.regularize(beats, [settings, settings])
    assert [malformed for _, malformed, _ in frames] == [False, True]


def test_cut_frame():
    first = Settings(width=32, height=16, tag=1)
    second = Settings(width=64, height=16, tag=2)
    beats = beats_of(full_lines(5), tuser_first=True)
    beats += [(3, 0, 0)] * 10
    beats += beats_of(full_lines(16, width=64))
    frames = model.regularize(beats, [first, second])
    assert len(frames) == 2
    rows, malformed, used = frames[0]
    assert rows == full_lines(5) + [[3] * 10 + [0] * 22]
    assert malformed and used is first
    rows, malformed, used = frames[1]
    assert rows == full_lines(16, width=64)
    assert not malformed and used is second

    beats = beats_of(full_lines(5)) + beats_of(full_lines(16))
    frames = model.regularize(beats, [first, first])
    assert frames[0][0] == full_lines(5) and frames[0][1]


def test_unfinished_frame():
    settings = Settings(width=32, height=16)
    assert model.regularize(beats_of(full_lines(10)), [settings]) == []
    assert len(model.regularize(beats_of(full_lines(16)), [settings])) == 1


def test_settings_clamp():
    assert (Settings(width=16, height=8).frame_width, Settings(width=16, height=8).frame_height) == (32, 16)
    assert Settings(width=0, height=0).frame_width == 32
    assert (Settings(width=4080, height=4095).frame_width, Settings(width=4080).frame_height) == (3840, 1080)
    for bad in ({"width": 20}, {"width": 4096}, {"height": 4096}, {"t_low": 2048}, {"tag": 16}):
        try:
            Settings(**bad)
        except ValueError:
            continue
        raise AssertionError(f"accepted {bad}")


# segment stream

def test_trailer():
    assert model.trailer(5, 3, True, False) == (5 << 32) | (3 << 28) | (1 << 18)
    assert model.trailer(0, 15, False, True) == (15 << 28) | (1 << 17)
    assert model.trailer(7, 2, True, True, abort=True) == 1 << 16


def test_run_stream():
    edge = Settings(width=32, height=32, tag=5)
    blank = Settings(width=32, height=16, tag=6)
    beats = beats_of(image(32, 32, lambda x, y: 200 if x >= 16 else 0))
    beats += beats_of(full_lines(3))
    beats += beats_of(full_lines(16))
    items = model.run_stream(beats, [edge, blank, blank])
    assert items == [
        (pack(15, 3, 15, 28, 25, 0), 0),
        ((1 << 32) | (5 << 28), 1),
        ((6 << 28) | (1 << 17), 1),
        (6 << 28, 1),
    ]
    assert model.run_stream([], [], after_reset=True) == [(1 << 16, 1)]


def main():
    failed = 0
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
