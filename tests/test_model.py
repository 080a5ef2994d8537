# Reference model tests

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

from model import ppf  # noqa: E402
import gen_cases  # noqa: E402


def run_line(p, q, level, length, chroma=False, sharpness=0):
    """Filter one line; p and q are nearest first, up to seven each."""
    samples = np.zeros((1, 14), dtype=np.int64)
    for i, value in enumerate(p):
        samples[0, 6 - i] = value
    for i, value in enumerate(q):
        samples[0, 7 + i] = value
    stats = ppf.new_stats()
    out = ppf.filter_lines(samples, np.array([level]), np.array([length]), chroma,
                           ppf.edge_thresholds(sharpness), stats)[0]
    taken = [path for path, count in stats["paths"].items() if count]
    return [int(out[6 - i]) for i in range(len(p))], [int(out[7 + i]) for i in range(len(q))], taken


def round2(value, bits):
    return (value + (1 << (bits - 1))) >> bits


# Edge filter

def test_narrow_filter_without_hev():
    p, q, taken = run_line([500, 500], [520, 520], 32, 4)
    assert taken == ["narrow"]
    assert p == [507, 504] and q == [512, 516]


def test_narrow_filter_with_hev():
    p, q, taken = run_line([500, 520], [530, 510], 32, 4)
    assert taken == ["narrow"]
    assert p == [512, 520] and q == [517, 510]


def test_narrow_filter_negative_shift():
    p, q, _ = run_line([530, 530], [500, 500], 32, 4)
    assert p == [519, 525] and q == [511, 505]


def test_mask_rejects_large_step():
    p, q, taken = run_line([100, 100], [600, 600], 10, 4)
    assert taken == ["masked"]
    assert p == [100, 100] and q == [600, 600]


def test_sharpness_limits():
    limit, blimit, thresh = ppf.edge_thresholds(0)
    assert (limit[32], blimit[32], thresh[32]) == (128, 400, 8)
    limit, blimit, thresh = ppf.edge_thresholds(5)
    assert (limit[32], blimit[32], thresh[32]) == (16, 4 * (68 + 4), 8)
    limit, _, _ = ppf.edge_thresholds(3)
    assert limit[0] == 4 and limit[63] == 24


def test_wide_filter_8():
    p = [102, 101, 103, 100]
    q = [105, 106, 104, 107]
    p0, p1, p2, p3 = p
    q0, q1, q2, q3 = q
    expected_p = [round2(p3 + p2 + p1 + 2 * p0 + q0 + q1 + q2, 3),
                  round2(2 * p3 + p2 + 2 * p1 + p0 + q0 + q1, 3),
                  round2(3 * p3 + 2 * p2 + p1 + p0 + q0, 3)]
    expected_q = [round2(p2 + p1 + p0 + 2 * q0 + q1 + q2 + q3, 3),
                  round2(p1 + p0 + q0 + 2 * q1 + q2 + 2 * q3, 3),
                  round2(p0 + q0 + q1 + 2 * q2 + 3 * q3, 3)]
    out_p, out_q, taken = run_line(p, q, 40, 8)
    assert taken == ["8-tap"]
    assert out_p[:3] == expected_p and out_p[3] == p3
    assert out_q[:3] == expected_q and out_q[3] == q3


def test_wide_filter_6():
    p = [300, 302, 299]
    q = [306, 305, 308]
    p0, p1, p2 = p
    q0, q1, q2 = q
    expected_p = [round2(p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1, 3), round2(3 * p2 + 2 * p1 + 2 * p0 + q0, 3)]
    expected_q = [round2(p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2, 3), round2(p0 + 2 * q0 + 2 * q1 + 3 * q2, 3)]
    out_p, out_q, taken = run_line(p, q, 40, 6, chroma=True)
    assert taken == ["6-tap"]
    assert out_p[:2] == expected_p and out_q[:2] == expected_q
    assert out_p[2] == p2 and out_q[2] == q2


def test_wide_filter_14():
    p = [600, 601, 599, 602, 603, 600, 598]
    q = [596, 595, 597, 594, 593, 596, 598]
    p0, p1, p2, p3, p4, p5, p6 = p
    q0, q1, q2, q3, q4, q5, q6 = q
    expected_p = [
        round2(p6 + p5 + p4 + p3 + p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + q2 + q3 + q4 + q5, 4),
        round2(2 * p6 + p5 + p4 + p3 + 2 * p2 + 2 * p1 + 2 * p0 + q0 + q1 + q2 + q3 + q4, 4),
        round2(3 * p6 + p5 + p4 + 2 * p3 + 2 * p2 + 2 * p1 + p0 + q0 + q1 + q2 + q3, 4),
        round2(4 * p6 + p5 + 2 * p4 + 2 * p3 + 2 * p2 + p1 + p0 + q0 + q1 + q2, 4),
        round2(5 * p6 + 2 * p5 + 2 * p4 + 2 * p3 + p2 + p1 + p0 + q0 + q1, 4),
        round2(7 * p6 + 2 * p5 + 2 * p4 + p3 + p2 + p1 + p0 + q0, 4),
    ]
    expected_q = [
        round2(p5 + p4 + p3 + p2 + p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + q3 + q4 + q5 + q6, 4),
        round2(p4 + p3 + p2 + p1 + p0 + 2 * q0 + 2 * q1 + 2 * q2 + q3 + q4 + q5 + 2 * q6, 4),
        round2(p3 + p2 + p1 + p0 + q0 + 2 * q1 + 2 * q2 + 2 * q3 + q4 + q5 + 3 * q6, 4),
        round2(p2 + p1 + p0 + q0 + q1 + 2 * q2 + 2 * q3 + 2 * q4 + q5 + 4 * q6, 4),
        round2(p1 + p0 + q0 + q1 + q2 + 2 * q3 + 2 * q4 + 2 * q5 + 5 * q6, 4),
        round2(p0 + q0 + q1 + q2 + q3 + 2 * q4 + 2 * q5 + 7 * q6, 4),
    ]
    out_p, out_q, taken = run_line(p, q, 40, 14)
    assert taken == ["14-tap"]
    assert out_p[:6] == expected_p and out_q[:6] == expected_q
    assert out_p[6] == p6 and out_q[6] == q6


def test_14_without_flat2_uses_8_tap():
    p = [600, 601, 599, 602, 640, 600, 598]
    q = [596, 595, 597, 594, 593, 596, 598]
    out_p, _, taken = run_line(p, q, 40, 14)
    assert taken == ["8-tap"]
    assert out_p[2] == round2(3 * p[3] + 2 * p[2] + p[1] + p[0] + q[0], 3)
    assert out_p[3:] == p[3:]


def test_wide_filter_14_strong_step():
    # Level 63: 2 * 295 + (295 >> 1) = 737 is within B = 772
    p = [436] * 7
    q = [141] * 7
    p0, p1, p2, p3, p4, p5, p6 = p
    q0, q1, q2, q3, q4, q5, q6 = q
    expected_p0 = round2(p6 + p5 + p4 + p3 + p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + q2 + q3 + q4 + q5, 4)
    expected_q0 = round2(p5 + p4 + p3 + p2 + p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + q3 + q4 + q5 + q6, 4)
    assert (expected_p0, expected_q0) == (307, 270)
    out_p, out_q, taken = run_line(p, q, 63, 14)
    assert taken == ["14-tap"]
    assert out_p[0] == expected_p0 and out_q[0] == expected_q0


def test_largest_step_on_flat_sides():
    # Flat sides leave |p1 - q1| >= |p0 - q0| - 8, so B = 772 admits steps up to 310
    q = [390, 394, 390, 390, 390, 390, 390]
    _, _, taken = run_line([700, 696, 700, 700, 700, 700, 700], q, 63, 14)
    assert taken == ["14-tap"]
    _, _, taken = run_line([701, 697, 701, 701, 701, 701, 701], q, 63, 14)
    assert taken == ["masked"]


# Direction search

@pytest.mark.parametrize("pattern, direction", [
    (lambda i, j: 300 + 80 * (j % 2), 6),
    (lambda i, j: 300 + 80 * (i % 2), 2),
    (lambda i, j: 300 + 60 * ((i + j) % 3), 0),
    (lambda i, j: 300 + 60 * ((i - j) % 3), 4),
])
def test_direction_search(pattern, direction):
    block = np.array([[pattern(i, j) for j in range(8)] for i in range(8)])
    found, variance = ppf.direction_search(block)
    assert found[0, 0] == direction
    assert variance[0, 0] > 0


def test_direction_search_flat_block():
    found, variance = ppf.direction_search(np.full((8, 8), 512))
    assert found[0, 0] == 0 and variance[0, 0] == 0


# Deringing

def test_constrain():
    assert ppf._constrain(np.array([10]), np.array([8]), 5)[0] == 6
    assert ppf._constrain(np.array([-20]), np.array([4]), 6)[0] == -3
    assert ppf._constrain(np.array([100]), np.array([16]), 5)[0] == 0
    assert ppf._constrain(np.array([7]), np.array([0]), 5)[0] == 0


def test_dering_spike():
    block = np.full((8, 8), 500)
    block[3, 3] = 540
    source = np.zeros((12, 12), dtype=np.int64)
    available = np.zeros((12, 12), dtype=bool)
    source[2:-2, 2:-2] = block
    available[2:-2, 2:-2] = True
    one = np.ones((1, 1), dtype=np.int64)
    out = ppf.dering_plane(source, available, 8, 8 * one, 4 * one, 2 * one, 6 * one, np.zeros((1, 1), bool))
    assert out[3, 3] == 536
    assert out[3, 4] == 501 and out[3, 2] == 501
    assert out[3, 5] == 500 and out[2, 2] == 500
    assert (out[5:] == 500).all()


# Streams

def test_record_round_trip():
    fields = dict(edge_left=2, edge_vmid=1, edge_top=3, edge_hmid=0, tx_w=2, tx_h=1, coded=9, qp=47,
                  intra=1, mv_x=-5, mv_y=100, ref=6, y_pri=13, y_sec=3, uv_pri=7, uv_sec=1, bypass=1,
                  reserved=0, tag=11)
    word = ppf.pack_record(**fields)
    assert word >> 60 == 11 and (word >> 16) & 63 == 47
    assert ppf.unpack_record(word) == fields


def test_record_stream_order():
    width, height = 64, 72
    words = [[ppf.pack_record(qp=r, ref=c % 8, tag=9) for c in range(width // 8)] for r in range(height // 8)]
    records = ppf.order_records(width, height, words, 4)
    assert len(records) == 72
    assert records[0] >> 60 == 4 and records[1] >> 60 == 9
    assert [(w >> 16) & 63 for w in records[:9]] == [0, 1, 2, 3, 4, 5, 6, 7, 0]
    assert (records[8] >> 39) & 7 == 1 and (records[64] >> 16) & 63 == 8


@pytest.mark.parametrize("width, height, strip_beats", [
    (64, 16, [36, 12]),
    (1000, 136, [180, 192, 24, 12]),
    (3840, 72, [180, 24, 12]),
])
def test_output_order(width, height, strip_beats):
    luma = np.arange(height * width).reshape(height, width) % 1024
    cb = (np.arange(height * width // 4).reshape(height // 2, width // 2) * 7) % 1024
    cr = (np.arange(height * width // 4).reshape(height // 2, width // 2) * 13) % 1024
    strips = width // 8
    beats = ppf.output_beats(width, height, (luma, cb, cr))
    assert len(beats) == 3 * width * height // 8
    assert sum(strip_beats) * strips == len(beats)
    assert len(ppf.input_beats(width, height, (luma, cb, cr))) == len(beats)

    # Check the head of the first strip and the start of the flush
    def beat(row):
        return sum(int(v) << (10 * i) for i, v in enumerate(row))

    assert beats[0] == beat(luma[0, 0:4]) and beats[1] == beat(luma[0, 4:8])
    first_rows = strip_beats[0] // 3
    assert beats[2 * first_rows] == beat(cb[0, 0:4])
    if height > 64:
        second = strip_beats[0] * strips
        assert beats[second] == beat(luma[60, 0:4])
        assert beats[second + 2 * strip_beats[1] // 3] == beat(cb[30, 0:4])
    flush = len(beats) - 12 * strips
    assert beats[flush:flush + 2] == [beat(luma[height - 4, 0:4]), beat(luma[height - 4, 4:8])]
    assert beats[flush + 8] == beat(cb[height // 2 - 2, 0:4])
    assert beats[flush + 11] == beat(cr[height // 2 - 1, 0:4])
    assert beats[-1] == beat(cr[height // 2 - 1, width // 2 - 4:width // 2])


def test_flat_picture_unchanged():
    rng = np.random.default_rng(5)
    width, height = 128, 136
    planes = (np.full((height, width), 612), np.full((height // 2, width // 2), 400),
              np.full((height // 2, width // 2), 700))
    records = [int(r) for r in rng.integers(0, 1 << 62, (width // 8) * (height // 8))]
    out = ppf.filter_frame(width, height, planes, records, 1, 3, 9, 2)
    assert out == ppf.output_beats(width, height, planes)


# Straight per-sample model, written from the plan's text, for cross-checking

def reference_planes(width, height, planes, records, cdef_en, sharpness, intra_delta, damping):
    luma = [[int(v) for v in row] for row in planes[0]]
    chroma = [[[int(v) for v in row] for row in plane] for plane in planes[1:]]
    blocks = {}
    index = 0
    for s, h in ppf.sb_rows(height):
        for k in range(width // 8):
            for m in range(h // 8):
                blocks[(8 * s + m, k)] = ppf.unpack_record(records[index])
                index += 1
    limit_table, blimit_table, thresh_table = ppf.edge_thresholds(sharpness)
    extent = {0: 4, 1: 8, 2: 16, 3: 16}

    def strength(p, q, quad_p, quad_q):
        if p["intra"] or q["intra"]:
            return 2
        if (p["coded"] >> quad_p) & 1 or (q["coded"] >> quad_q) & 1:
            return 1
        if p["ref"] != q["ref"] or abs(p["mv_x"] - q["mv_x"]) >= 4 or abs(p["mv_y"] - q["mv_y"]) >= 4:
            return 1
        return 0

    def level(p, q, bs):
        return min(63, ((p["qp"] + q["qp"] + 1) >> 1) + (intra_delta if bs == 2 else 0))

    def length_of(p, q, mid, tx, g):
        e_p = 4 if (p[mid] >> g) & 1 else extent[p[tx]]
        e_q = 4 if (q[mid] >> g) & 1 else extent[q[tx]]
        return {4: 4, 8: 8, 16: 14}[min(e_p, e_q)]

    def luma_segment(vertical, x, y):
        """(level, length) of the luma segment at edge position x on line y, or None."""
        along, across = (y, x) if vertical else (x, y)
        g = (along % 8) // 4
        if vertical:
            b = blocks[(along // 8, across // 8)]
        else:
            b = blocks[(across // 8, along // 8)]
        if across % 8 == 4:
            mid = "edge_vmid" if vertical else "edge_hmid"
            if not (b[mid] >> g) & 1:
                return None
            if vertical:
                bs = strength(b, b, (0, 2)[g], (1, 3)[g])
            else:
                bs = strength(b, b, (0, 1)[g], (2, 3)[g])
            lvl = level(b, b, bs)
            return (lvl, 4) if bs and lvl else None
        if across == 0:
            return None
        if vertical:
            p = blocks[(along // 8, across // 8 - 1)]
            if not (b["edge_left"] >> g) & 1:
                return None
            bs = strength(p, b, (1, 3)[g], (0, 2)[g])
            length = length_of(p, b, "edge_vmid", "tx_w", g)
        else:
            p = blocks[(across // 8 - 1, along // 8)]
            if not (b["edge_top"] >> g) & 1:
                return None
            bs = strength(p, b, (2, 3)[g], (0, 1)[g])
            length = length_of(p, b, "edge_hmid", "tx_h", g)
            if across % 64 == 0:
                length = min(length, 8)
        lvl = level(p, b, bs)
        return (lvl, length) if bs and lvl else None

    def chroma_segment(vertical, x, y):
        along, across = (y, x) if vertical else (x, y)
        if across == 0:
            return None
        if vertical:
            b = blocks[(along // 4, across // 4)]
            p = blocks[(along // 4, across // 4 - 1)]
            if not b["edge_left"] & 3:
                return None
            bs = max(strength(p, b, 1, 0), strength(p, b, 3, 2))
            length = 6 if min(p["tx_w"], b["tx_w"]) >= 2 else 4
        else:
            b = blocks[(across // 4, along // 4)]
            p = blocks[(across // 4 - 1, along // 4)]
            if not b["edge_top"] & 3:
                return None
            bs = max(strength(p, b, 2, 0), strength(p, b, 3, 1))
            length = 6 if min(p["tx_h"], b["tx_h"]) >= 2 else 4
            if across % 32 == 0:
                length = 4
        lvl = level(p, b, bs)
        return (lvl, length) if bs and lvl else None

    def clip(low, high, x):
        return max(low, min(high, x))

    def edge(get, put, lvl, length, chroma_plane):
        p = [get(-1 - i) for i in range(7)]
        q = [get(i) for i in range(7)]
        limit, blimit, thresh = int(limit_table[lvl]), int(blimit_table[lvl]), int(thresh_table[lvl])
        hev = abs(p[1] - p[0]) > thresh or abs(q[1] - q[0]) > thresh
        mask = abs(p[1] - p[0]) <= limit and abs(q[1] - q[0]) <= limit
        mask = mask and 2 * abs(p[0] - q[0]) + (abs(p[1] - q[1]) >> 1) <= blimit
        if length >= 6:
            mask = mask and abs(p[2] - p[1]) <= limit and abs(q[2] - q[1]) <= limit
        if length >= 8:
            mask = mask and abs(p[3] - p[2]) <= limit and abs(q[3] - q[2]) <= limit
        if not mask:
            return
        reach = {4: 0, 6: 3, 8: 4, 14: 4}[length]
        flat = length > 4 and all(abs(p[i] - p[0]) <= 4 and abs(q[i] - q[0]) <= 4 for i in range(1, reach))
        flat2 = length == 14 and all(abs(p[i] - p[0]) <= 4 and abs(q[i] - q[0]) <= 4 for i in (4, 5, 6))
        if not flat:
            c = lambda v: clip(-512, 511, v)  # noqa: E731
            ps1, ps0, qs0, qs1 = p[1] - 512, p[0] - 512, q[0] - 512, q[1] - 512
            f = c(ps1 - qs1) if hev else 0
            f = c(f + 3 * (qs0 - ps0))
            f1 = c(f + 4) >> 3
            f2 = c(f + 3) >> 3
            put(0, c(qs0 - f1) + 512)
            put(-1, c(ps0 + f2) + 512)
            if not hev:
                f = (f1 + 1) >> 1
                put(1, c(qs1 - f) + 512)
                put(-2, c(ps1 + f) + 512)
            return
        if flat2:
            n, n2, log2 = 6, 1, 4
        elif chroma_plane:
            n, n2, log2 = 2, 1, 3
        else:
            n, n2, log2 = 3, 0, 3
        line = {i: q[i] for i in range(7)}
        line.update({-1 - i: p[i] for i in range(7)})
        for i in range(-n, n):
            t = sum(line[clip(-(n + 1), n, i + j)] * (2 if abs(j) <= n2 else 1) for j in range(-n, n + 1))
            put(i, (t + (1 << (log2 - 1))) >> log2)

    def filter_row(plane, y, x, segment, chroma_plane):
        def get(i):
            return plane[y][x + i] if 0 <= x + i < len(plane[0]) else 0

        def put(i, v):
            plane[y][x + i] = v
        edge(get, put, segment[0], segment[1], chroma_plane)

    def filter_column(plane, y, x, segment, chroma_plane):
        def get(i):
            return plane[y + i][x] if 0 <= y + i < len(plane) else 0

        def put(i, v):
            plane[y + i][x] = v
        edge(get, put, segment[0], segment[1], chroma_plane)

    def direction(rows, by, bx):
        cost = [0] * 8
        partial = [[0] * 15 for _ in range(8)]
        for i in range(8):
            for j in range(8):
                x = (rows[by + i][bx + j] >> 2) - 128
                partial[0][i + j] += x
                partial[1][i + j // 2] += x
                partial[2][i] += x
                partial[3][3 + i - j // 2] += x
                partial[4][7 + i - j] += x
                partial[5][3 - i // 2 + j] += x
                partial[6][j] += x
                partial[7][i // 2 + j] += x
        div = ppf.DIV_TABLE
        for i in range(8):
            cost[2] += partial[2][i] ** 2
            cost[6] += partial[6][i] ** 2
        cost[2] *= div[8]
        cost[6] *= div[8]
        for i in range(7):
            cost[0] += (partial[0][i] ** 2 + partial[0][14 - i] ** 2) * div[i + 1]
            cost[4] += (partial[4][i] ** 2 + partial[4][14 - i] ** 2) * div[i + 1]
        cost[0] += partial[0][7] ** 2 * div[8]
        cost[4] += partial[4][7] ** 2 * div[8]
        for i in (1, 3, 5, 7):
            for j in range(5):
                cost[i] += partial[i][3 + j] ** 2
            cost[i] *= div[8]
            for j in range(3):
                cost[i] += (partial[i][j] ** 2 + partial[i][10 - j] ** 2) * div[2 * j + 2]
        best, best_dir = 0, 0
        for d in range(8):
            if cost[d] > best:
                best, best_dir = cost[d], d
        return best_dir, (best - cost[(best_dir + 4) & 7]) >> 10

    def constrain(diff, threshold, damp):
        if threshold == 0:
            return 0
        shift = max(0, damp - (threshold.bit_length() - 1))
        value = min(abs(diff), max(0, threshold - (abs(diff) >> shift)))
        return value if diff >= 0 else -value

    def dering_block(rows, kept, out, by, bx, size, pri, sec, dirn, damp):
        def at(i, j):
            if j < 0 or j >= len(rows[0]) or i >= len(rows):
                return None
            if i < 0:
                if kept is None:
                    return None
                return kept[2 + i][j]
            return rows[i][j]

        for i in range(by, by + size):
            for j in range(bx, bx + size):
                x = rows[i][j]
                total, high, low = 0, x, x
                for k in (0, 1):
                    for sign in (-1, 1):
                        dy, dx = ppf.CDEF_DIRECTIONS[dirn][k]
                        v = at(i + sign * dy, j + sign * dx)
                        if v is not None:
                            total += ppf.PRI_TAPS[(pri >> 2) & 1][k] * constrain(v - x, pri, damp)
                            high, low = max(high, v), min(low, v)
                        for turn in (-2, 2):
                            dy, dx = ppf.CDEF_DIRECTIONS[(dirn + turn) & 7][k]
                            v = at(i + sign * dy, j + sign * dx)
                            if v is not None:
                                total += ppf.SEC_TAPS[k] * constrain(v - x, sec, damp)
                                high, low = max(high, v), min(low, v)
                out[i][j] = clip(low, high, x + ((8 + total - (total < 0)) >> 4))

    kept_luma = None
    kept_chroma = [None, None]
    sec_map = [0, 1, 2, 4]
    for s, h in ppf.sb_rows(height):
        top = 64 * s

        # Vertical edges, row by row
        for y in range(top, top + h):
            for x in range(4, width, 4):
                segment = luma_segment(True, x, y)
                if segment:
                    filter_row(luma, y, x, segment, False)
        for plane in chroma:
            for y in range(top // 2, (top + h) // 2):
                for x in range(4, width // 2, 4):
                    segment = chroma_segment(True, x, y)
                    if segment:
                        filter_row(plane, y, x, segment, True)

        # Horizontal edges, top to bottom
        for y in range(top, top + h, 4):
            for x in range(width):
                segment = luma_segment(False, x, y) if y else None
                if segment:
                    filter_column(luma, y, x, segment, False)
        for plane in chroma:
            for y in range(top // 2, (top + h) // 2, 4):
                for x in range(width // 2):
                    segment = chroma_segment(False, x, y) if y else None
                    if segment:
                        filter_column(plane, y, x, segment, True)

        # Deringing
        rows = [list(r) for r in luma[top:top + h]]
        chroma_rows = [[list(r) for r in plane[top // 2:(top + h) // 2]] for plane in chroma]
        out = [list(r) for r in rows]
        chroma_out = [[list(r) for r in plane] for plane in chroma_rows]
        for m in range(h // 8):
            for k in range(width // 8):
                b = blocks[(8 * s + m, k)]
                found, variance = direction(rows, 8 * m, 8 * k)
                off = b["bypass"] or not cdef_en
                pri = b["y_pri"] << 2
                sec = sec_map[b["y_sec"]] << 2
                d = found if pri else 0
                if pri:
                    vs = min((variance >> 6).bit_length() - 1, 12) if variance >> 6 else 0
                    pri = (pri * (4 + vs) + 8) >> 4 if variance else 0
                if not off and (pri or sec):
                    dering_block(rows, kept_luma, out, 8 * m, 8 * k, 8, pri, sec, d, damping + 5)
                pri = b["uv_pri"] << 2
                sec = sec_map[b["uv_sec"]] << 2
                d = found if pri else 0
                if not off and (pri or sec):
                    for p in range(2):
                        dering_block(chroma_rows[p], kept_chroma[p], chroma_out[p], 4 * m, 4 * k, 4,
                                     pri, sec, d, damping + 4)
        luma[top:top + h] = out
        for p in range(2):
            chroma[p][top // 2:(top + h) // 2] = chroma_out[p]
        kept_luma = rows[-2:]
        kept_chroma = [plane[-2:] for plane in chroma_rows]
    return luma, chroma[0], chroma[1]


@pytest.mark.parametrize("width, height, seed, cdef_en, sharpness, intra_delta, damping, strong", [
    (64, 16, 1, 1, 0, 0, 0, False),
    (96, 136, 2, 1, 3, 7, 1, False),
    (128, 72, 3, 1, 6, 15, 3, False),
    (64, 168, 4, 0, 5, 2, 2, False),
    (80, 144, 6, 1, 2, 4, 1, True),
])
def test_matches_straight_model(width, height, seed, cdef_en, sharpness, intra_delta, damping, strong):
    rng = np.random.default_rng(seed)
    planes, fields = gen_cases.make_scene(rng, width, height)

    # Force strong deringing everywhere so that the above rows matter
    if strong:
        for name, value in (("y_pri", 15), ("y_sec", 3), ("uv_pri", 15), ("uv_sec", 3), ("bypass", 0)):
            fields[name][:] = value
    records = ppf.make_records(width, height, fields, 3, rng.integers(0, 512, width * height // 64))
    got = ppf.filter_planes(width, height, planes, records, cdef_en, sharpness, intra_delta, damping)
    want = reference_planes(width, height, planes, records, cdef_en, sharpness, intra_delta, damping)
    for plane_got, plane_want in zip(got, want):
        assert plane_got.tolist() == plane_want


# Committed case files

CASES = ROOT / "tests" / "cases"
RUNS = ("workload", "idle", "partial", "sizes", "stalls", "core_reset", "apb_reset", "resync",
        "back_to_back", "reset_pairing")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def decode_planes(width, height, beats):
    """Planes from input beats, walking the stream order one beat at a time."""
    luma = np.zeros((height, width), dtype=np.int64)
    chroma = np.zeros((2, height // 2, width // 2), dtype=np.int64)
    position = 0

    def take():
        nonlocal position
        beat = beats[position] & ((1 << 40) - 1)
        position += 1
        return [(beat >> (10 * i)) & 1023 for i in range(4)]

    for s, h in ppf.sb_rows(height):
        for k in range(width // 8):
            for y in range(64 * s, 64 * s + h):
                luma[y, 8 * k:8 * k + 4] = take()
                luma[y, 8 * k + 4:8 * k + 8] = take()
            for plane in range(2):
                for y in range(32 * s, 32 * s + h // 2):
                    chroma[plane, y, 4 * k:4 * k + 4] = take()
    return luma, chroma[0], chroma[1]


def decode_frames(name):
    words = read_hex(CASES / f"{name}_frames.hex")
    pix = read_hex(CASES / f"{name}_pix.hex")
    side = read_hex(CASES / f"{name}_side.hex")
    out = read_hex(CASES / f"{name}_out.hex")
    frames = []
    pix_at = side_at = out_at = 0
    for index in range(words[0]):
        w = words[1 + 10 * index:11 + 10 * index]
        frames.append(dict(width=w[0], height=w[1], ctrl=w[2], filter=w[3], tag=w[4], flags=w[8],
                           pix=pix[pix_at:pix_at + w[5]], side=side[side_at:side_at + w[6]],
                           out=out[out_at:out_at + w[7]]))
        pix_at, side_at, out_at = pix_at + w[5], side_at + w[6], out_at + w[7]
    assert words[0] == 0 or (pix_at, side_at, out_at) == (len(pix), len(side), len(out))
    return frames


@pytest.mark.parametrize("name", RUNS)
def test_case_files_match_model(name):
    frames = decode_frames(name)
    assert frames or name == "idle"
    for frame in frames:
        width, height = frame["width"], frame["height"]
        beats = 3 * width * height // 8
        records = width * height // 64
        assert frame["side"][0] >> 64 == 1 and (frame["side"][0] >> 60) & 15 == frame["tag"]
        assert frame["pix"][0] >> 40 == 1
        assert all(b >> 40 == 0 for b in frame["pix"][1:])
        assert all(r >> 64 == 0 for r in frame["side"][1:])
        if not frame["flags"] & 1:
            assert frame["out"] == []
            continue
        assert len(frame["pix"]) >= beats and len(frame["side"]) >= records
        assert len(frame["out"]) == beats
        planes = decode_planes(width, height, frame["pix"][:beats])
        ctrl, config = frame["ctrl"], frame["filter"]
        side = [r & ((1 << 64) - 1) for r in frame["side"][:records]]
        expected = ppf.filter_frame(width, height, planes, side, (ctrl >> 1) & 1, config & 7,
                                    (config >> 4) & 15, (config >> 8) & 3)
        assert [(i == 0) << 40 | b for i, b in enumerate(expected)] == frame["out"]
