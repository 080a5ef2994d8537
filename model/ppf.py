# Speedwell-PPF reference model

import numpy as np

SB = 64
PAD = 8

# Record fields: name, lowest bit, width
FIELDS = {
    "edge_left": (0, 2),
    "edge_vmid": (2, 2),
    "edge_top": (4, 2),
    "edge_hmid": (6, 2),
    "tx_w": (8, 2),
    "tx_h": (10, 2),
    "coded": (12, 4),
    "qp": (16, 6),
    "intra": (22, 1),
    "mv_x": (23, 8),
    "mv_y": (31, 8),
    "ref": (39, 3),
    "y_pri": (42, 4),
    "y_sec": (46, 2),
    "uv_pri": (48, 4),
    "uv_sec": (52, 2),
    "bypass": (54, 1),
    "reserved": (55, 5),
    "tag": (60, 4),
}
SIGNED = ("mv_x", "mv_y")

# Coded-flag quadrants
TL, TR, BL, BR = 0, 1, 2, 3

TX_EXTENT = np.array([4, 8, 16, 16])
SEC_STRENGTH = np.array([0, 1, 2, 4])
DIV_TABLE = [0, 840, 420, 280, 210, 168, 140, 120, 105]
CDEF_DIRECTIONS = [
    [(-1, 1), (-2, 2)],
    [(0, 1), (-1, 2)],
    [(0, 1), (0, 2)],
    [(0, 1), (1, 2)],
    [(1, 1), (2, 2)],
    [(1, 0), (2, 1)],
    [(1, 0), (2, 0)],
    [(1, 0), (2, -1)],
]
PRI_TAPS = [[4, 2], [3, 3]]
SEC_TAPS = [2, 1]

PATHS = ("narrow", "6-tap", "8-tap", "14-tap", "masked")


def new_stats():
    return {"paths": dict.fromkeys(PATHS, 0), "narrow_hev": 0, "boundary": 0,
            "directions": [0] * 8, "skipped_blocks": 0}


# Record packing

def pack_record(**fields):
    word = 0
    for name, value in fields.items():
        lsb, width = FIELDS[name]
        word |= (int(value) & ((1 << width) - 1)) << lsb
    return word


def unpack_record(word):
    fields = {}
    for name, (lsb, width) in FIELDS.items():
        value = (word >> lsb) & ((1 << width) - 1)
        if name in SIGNED and value >= 1 << (width - 1):
            value -= 1 << width
        fields[name] = value
    return fields


# Stream order

def sb_rows(height):
    count = (height + SB - 1) // SB
    return [(s, min(SB, height - SB * s)) for s in range(count)]


def record_order(width, height):
    """Block (row, column) of every record in stream order."""
    rows = []
    cols = []
    for s, h in sb_rows(height):
        for k in range(width // 8):
            for m in range(h // 8):
                rows.append(8 * s + m)
                cols.append(k)
    return np.array(rows, dtype=np.int64), np.array(cols, dtype=np.int64)


def make_records(width, height, fields, tag, junk=None):
    """Record words in stream order from per-block field arrays of shape (H/8, W/8).

    junk, when given, is a per-record array of values for bits 63:55, which
    the block must ignore; the first record's tag bits are replaced by the tag.
    """
    rows, cols = record_order(width, height)
    words = np.zeros(len(rows), dtype=np.uint64)
    for name, array in fields.items():
        lsb, width_bits = FIELDS[name]
        values = np.asarray(array, dtype=np.int64)[rows, cols] & ((1 << width_bits) - 1)
        words |= values.astype(np.uint64) << np.uint64(lsb)
    if junk is not None:
        junk = np.asarray(junk, dtype=np.uint64) & np.uint64(0x1FF)
        words |= junk << np.uint64(55)
    out = [int(w) for w in words]
    out[0] = (out[0] & ~(0xF << 60)) | ((tag & 0xF) << 60)
    return out


def order_records(width, height, block_words, tag):
    """Record words in stream order from packed words per block (H/8 x W/8 nested lists)."""
    rows, cols = record_order(width, height)
    out = [int(block_words[r][c]) for r, c in zip(rows, cols)]
    out[0] = (out[0] & ~(0xF << 60)) | ((tag & 0xF) << 60)
    return out


def _pack_beats(samples):
    samples = np.asarray(samples, dtype=np.int64)
    shape = samples.shape[:-1] + (samples.shape[-1] // 4, 4)
    lanes = samples.reshape(shape)
    return lanes[..., 0] | lanes[..., 1] << 10 | lanes[..., 2] << 20 | lanes[..., 3] << 30


def _strip_beats(luma, cb, cr, row_ranges):
    """Beats of the strips of each (luma rows, chroma rows) range, in stream order."""
    luma_beats = _pack_beats(luma)
    cb_beats = _pack_beats(cb)
    cr_beats = _pack_beats(cr)
    strips = luma_beats.shape[1] // 2
    pieces = []
    for (y0, y1), (c0, c1) in row_ranges:
        part_luma = luma_beats[y0:y1].reshape(y1 - y0, strips, 2).transpose(1, 0, 2)
        part_luma = part_luma.reshape(strips, -1)
        part = np.hstack([part_luma, cb_beats[c0:c1].T, cr_beats[c0:c1].T])
        pieces.append(part.reshape(-1))
    return np.concatenate(pieces)


def input_beats(width, height, planes):
    """Input beats of a frame in stream order; the first carries pix_in_sof."""
    ranges = [((SB * s, SB * s + h), (SB // 2 * s, SB // 2 * s + h // 2)) for s, h in sb_rows(height)]
    return _strip_beats(planes[0], planes[1], planes[2], ranges).tolist()


def output_ranges(height):
    rows = sb_rows(height)
    luma_edges = [0] + [SB * s - 4 for s, _ in rows[1:]] + [height - 4, height]
    chroma_edges = [y // 2 for y in luma_edges]
    return [((luma_edges[i], luma_edges[i + 1]), (chroma_edges[i], chroma_edges[i + 1]))
            for i in range(len(luma_edges) - 1)]


def output_beats(width, height, planes):
    """Beats of finished planes in output order; the first carries pix_out_sof."""
    return _strip_beats(planes[0], planes[1], planes[2], output_ranges(height)).tolist()


# Side information

def block_fields(width, height, records):
    rows, cols = record_order(width, height)
    if len(records) != len(rows):
        raise ValueError(f"{len(records)} records for a {width}x{height} frame, expected {len(rows)}")
    words = np.array([int(r) for r in records], dtype=np.uint64)
    fields = {}
    for name, (lsb, width_bits) in FIELDS.items():
        values = ((words >> np.uint64(lsb)) & np.uint64((1 << width_bits) - 1)).astype(np.int64)
        if name in SIGNED:
            values = np.where(values >= 1 << (width_bits - 1), values - (1 << width_bits), values)
        grid = np.zeros((height // 8, width // 8), dtype=np.int64)
        grid[rows, cols] = values
        fields[name] = grid
    return fields


def _strength(p, q, quad_p, quad_q):
    intra = (p["intra"] | q["intra"]) != 0
    coded = (((p["coded"] >> quad_p) & 1) | ((q["coded"] >> quad_q) & 1)) != 0
    motion = ((p["ref"] != q["ref"])
              | (np.abs(p["mv_x"] - q["mv_x"]) >= 4)
              | (np.abs(p["mv_y"] - q["mv_y"]) >= 4))
    return np.where(intra, 2, np.where(coded | motion, 1, 0))


def _level(p, q, strength, intra_delta):
    level = ((p["qp"] + q["qp"] + 1) >> 1) + np.where(strength == 2, intra_delta, 0)
    return np.minimum(63, level)


def _luma_length(extent_p, extent_q):
    extent = np.minimum(extent_p, extent_q)
    return np.where(extent == 4, 4, np.where(extent == 8, 8, 14))


def _side(fields, rows, cols):
    return {name: array[rows, cols] for name, array in fields.items()}


def edge_params(fields, intra_delta):
    """Per-segment (on, length, level) grids for the four edge families.

    Luma grids are indexed by 4-sample grid row and column (vertical edges at
    x = 4c over rows 4r..4r+3, horizontal edges at y = 4r over columns
    4c..4c+3). Chroma grids are indexed by block row and column.
    """
    block_rows, block_cols = fields["qp"].shape
    result = {}
    for family, shape in (("luma_v", (2 * block_rows, 2 * block_cols)),
                          ("luma_h", (2 * block_rows, 2 * block_cols)),
                          ("chroma_v", (block_rows, block_cols)),
                          ("chroma_h", (block_rows, block_cols))):
        result[family] = {
            "on": np.zeros(shape, dtype=bool),
            "length": np.full(shape, 4, dtype=np.int64),
            "level": np.zeros(shape, dtype=np.int64),
        }
    whole = slice(None)

    def store(family, index, on, length, level):
        result[family]["on"][index] = on
        result[family]["length"][index] = length
        result[family]["level"][index] = level

    # Vertical edges
    p = _side(fields, whole, slice(0, block_cols - 1))
    q = _side(fields, whole, slice(1, block_cols))
    chroma_strength = 0
    for g in (0, 1):
        strength = _strength(p, q, (TR, BR)[g], (TL, BL)[g])
        chroma_strength = np.maximum(chroma_strength, strength)
        level = _level(p, q, strength, intra_delta)
        exists = ((q["edge_left"] >> g) & 1) != 0
        extent_p = np.where((p["edge_vmid"] >> g) & 1, 4, TX_EXTENT[p["tx_w"]])
        extent_q = np.where((q["edge_vmid"] >> g) & 1, 4, TX_EXTENT[q["tx_w"]])
        store("luma_v", (slice(g, None, 2), slice(2, None, 2)),
              exists & (strength > 0) & (level > 0), _luma_length(extent_p, extent_q), level)

        b = fields
        strength = _strength(b, b, (TL, BL)[g], (TR, BR)[g])
        level = _level(b, b, strength, intra_delta)
        exists = ((b["edge_vmid"] >> g) & 1) != 0
        store("luma_v", (slice(g, None, 2), slice(1, None, 2)),
              exists & (strength > 0) & (level > 0), 4, level)

    level = _level(p, q, chroma_strength, intra_delta)
    exists = (q["edge_left"] & 3) != 0
    length = np.where(np.minimum(p["tx_w"], q["tx_w"]) >= 2, 6, 4)
    store("chroma_v", (whole, slice(1, None)), exists & (chroma_strength > 0) & (level > 0), length, level)

    # Horizontal edges
    p = _side(fields, slice(0, block_rows - 1), whole)
    q = _side(fields, slice(1, block_rows), whole)
    boundary = (np.arange(1, block_rows) % (SB // 8) == 0)[:, None]
    chroma_strength = 0
    for g in (0, 1):
        strength = _strength(p, q, (BL, BR)[g], (TL, TR)[g])
        chroma_strength = np.maximum(chroma_strength, strength)
        level = _level(p, q, strength, intra_delta)
        exists = ((q["edge_top"] >> g) & 1) != 0
        extent_p = np.where((p["edge_hmid"] >> g) & 1, 4, TX_EXTENT[p["tx_h"]])
        extent_q = np.where((q["edge_hmid"] >> g) & 1, 4, TX_EXTENT[q["tx_h"]])
        length = _luma_length(extent_p, extent_q)
        length = np.where(boundary, np.minimum(length, 8), length)
        store("luma_h", (slice(2, None, 2), slice(g, None, 2)),
              exists & (strength > 0) & (level > 0), length, level)

        b = fields
        strength = _strength(b, b, (TL, TR)[g], (BL, BR)[g])
        level = _level(b, b, strength, intra_delta)
        exists = ((b["edge_hmid"] >> g) & 1) != 0
        store("luma_h", (slice(1, None, 2), slice(g, None, 2)),
              exists & (strength > 0) & (level > 0), 4, level)

    level = _level(p, q, chroma_strength, intra_delta)
    exists = (q["edge_top"] & 3) != 0
    length = np.where(np.minimum(p["tx_h"], q["tx_h"]) >= 2, 6, 4)
    length = np.where(boundary, 4, length)
    store("chroma_h", (slice(1, None), whole), exists & (chroma_strength > 0) & (level > 0), length, level)
    return result


# Edge filter

def edge_thresholds(sharpness):
    """Per-level tables of the L, B and T thresholds at 10 bits."""
    level = np.arange(64)
    shift = 2 if sharpness > 4 else (1 if sharpness > 0 else 0)
    limit = level >> shift
    if sharpness > 0:
        limit = np.clip(limit, 1, 9 - sharpness)
    else:
        limit = np.maximum(1, limit)
    blimit = 2 * (level + 2) + limit
    thresh = level >> 4
    return limit << 2, blimit << 2, thresh << 2


def _wide_matrix(n, n2, log2_size):
    """Tap matrix over S[-7..6] (columns 0..13) for the outputs S'[-n..n-1]."""
    matrix = np.zeros((14, 14), dtype=np.int64)
    for i in range(-n, n):
        for j in range(-n, n + 1):
            position = min(max(i + j, -(n + 1)), n)
            matrix[position + 7, i + 7] += 2 if abs(j) <= n2 else 1
    return matrix


WIDE_LUMA_8 = _wide_matrix(3, 0, 3)
WIDE_CHROMA_6 = _wide_matrix(2, 1, 3)
WIDE_LUMA_14 = _wide_matrix(6, 1, 4)


def _clip_signed(x):
    return np.clip(x, -512, 511)


def filter_lines(samples, level, length, chroma, thresholds, stats=None):
    """Filter lines across one edge each.

    samples is (N, 14) with S[-7..6] in columns 0..13, so p_i is column 6-i
    and q_i column 7+i. Returns the filtered copy.
    """
    limit_table, blimit_table, thresh_table = thresholds
    limit = limit_table[level]
    blimit = blimit_table[level]
    thresh = thresh_table[level]
    p = [samples[:, 6 - i] for i in range(7)]
    q = [samples[:, 7 + i] for i in range(7)]

    def diff(a, b):
        return np.abs(a - b)

    hev = (diff(p[1], p[0]) > thresh) | (diff(q[1], q[0]) > thresh)
    base = ((diff(p[1], p[0]) <= limit) & (diff(q[1], q[0]) <= limit)
            & (2 * diff(p[0], q[0]) + (diff(p[1], q[1]) >> 1) <= blimit))
    mask6 = base & (diff(p[2], p[1]) <= limit) & (diff(q[2], q[1]) <= limit)
    mask8 = mask6 & (diff(p[3], p[2]) <= limit) & (diff(q[3], q[2]) <= limit)
    apply = np.where(length == 4, base, np.where(length == 6, mask6, mask8))

    flat6 = ((diff(p[1], p[0]) <= 4) & (diff(q[1], q[0]) <= 4)
             & (diff(p[2], p[0]) <= 4) & (diff(q[2], q[0]) <= 4))
    flat8 = flat6 & (diff(p[3], p[0]) <= 4) & (diff(q[3], q[0]) <= 4)
    flat = np.where(length == 4, False, np.where(length == 6, flat6, flat8))
    flat2 = (length == 14)
    for i in (4, 5, 6):
        flat2 = flat2 & (diff(p[i], p[0]) <= 4) & (diff(q[i], q[0]) <= 4)

    narrow = apply & ~flat
    wide8 = apply & flat & ~flat2
    wide14 = apply & flat & flat2
    out = samples.copy()

    # Narrow filter
    if narrow.any():
        ps1, ps0, qs0, qs1 = p[1] - 512, p[0] - 512, q[0] - 512, q[1] - 512
        f = np.where(hev, _clip_signed(ps1 - qs1), 0)
        f = _clip_signed(f + 3 * (qs0 - ps0))
        f1 = _clip_signed(f + 4) >> 3
        f2 = _clip_signed(f + 3) >> 3
        out[:, 7] = np.where(narrow, _clip_signed(qs0 - f1) + 512, out[:, 7])
        out[:, 6] = np.where(narrow, _clip_signed(ps0 + f2) + 512, out[:, 6])
        f = (f1 + 1) >> 1
        outer = narrow & ~hev
        out[:, 8] = np.where(outer, _clip_signed(qs1 - f) + 512, out[:, 8])
        out[:, 5] = np.where(outer, _clip_signed(ps1 + f) + 512, out[:, 5])

    # Wide filters
    if wide8.any():
        n = 2 if chroma else 3
        matrix = WIDE_CHROMA_6 if chroma else WIDE_LUMA_8
        filtered = (samples @ matrix + 4) >> 3
        columns = slice(7 - n, 7 + n)
        out[:, columns] = np.where(wide8[:, None], filtered[:, columns], out[:, columns])
    if wide14.any():
        filtered = (samples @ WIDE_LUMA_14 + 8) >> 4
        columns = slice(1, 13)
        out[:, columns] = np.where(wide14[:, None], filtered[:, columns], out[:, columns])

    if stats is not None:
        paths = stats["paths"]
        paths["narrow"] += int(narrow.sum())
        stats["narrow_hev"] += int((narrow & hev).sum())
        paths["6-tap" if chroma else "8-tap"] += int(wide8.sum())
        paths["14-tap"] += int(wide14.sum())
        paths["masked"] += int((~apply).sum())
    return out


def _vertical_pass(array, grid, lines_per_segment, chroma, thresholds, stats):
    """Filter the vertical edges of a padded array, left to right, every row at once."""
    on_grid = np.repeat(grid["on"], lines_per_segment, axis=0)
    length_grid = np.repeat(grid["length"], lines_per_segment, axis=0)
    level_grid = np.repeat(grid["level"], lines_per_segment, axis=0)
    offsets = np.arange(-7, 7)
    for c in range(1, on_grid.shape[1]):
        rows = np.nonzero(on_grid[:, c])[0]
        if rows.size == 0:
            continue
        x = PAD + 4 * c
        columns = x + offsets
        samples = array[PAD + rows[:, None], columns[None, :]]
        out = filter_lines(samples, level_grid[rows, c], length_grid[rows, c], chroma, thresholds, stats)
        array[PAD + rows[:, None], columns[None, :]] = out


def _horizontal_edge(array, y, grid_row, lines_per_segment, chroma, thresholds, stats):
    """Filter one horizontal edge of a padded array at row y, every column at once."""
    on_row = np.repeat(grid_row["on"], lines_per_segment)
    columns = np.nonzero(on_row)[0]
    if columns.size == 0:
        return
    length = np.repeat(grid_row["length"], lines_per_segment)[columns]
    level = np.repeat(grid_row["level"], lines_per_segment)[columns]
    rows = PAD + y + np.arange(-7, 7)
    samples = array[rows[None, :], PAD + columns[:, None]]
    out = filter_lines(samples, level, length, chroma, thresholds, stats)
    array[rows[None, :], PAD + columns[:, None]] = out


# Direction search

def _direction_tables():
    matrix = np.zeros((64, 8, 15), dtype=np.int64)
    for i in range(8):
        for j in range(8):
            pixel = 8 * i + j
            matrix[pixel, 0, i + j] += 1
            matrix[pixel, 1, i + j // 2] += 1
            matrix[pixel, 2, i] += 1
            matrix[pixel, 3, 3 + i - j // 2] += 1
            matrix[pixel, 4, 7 + i - j] += 1
            matrix[pixel, 5, 3 - i // 2 + j] += 1
            matrix[pixel, 6, j] += 1
            matrix[pixel, 7, i // 2 + j] += 1
    weights = np.zeros((8, 15), dtype=np.int64)
    for d in (2, 6):
        weights[d, 0:8] = DIV_TABLE[8]
    for d in (0, 4):
        for i in range(7):
            weights[d, i] = DIV_TABLE[i + 1]
            weights[d, 14 - i] = DIV_TABLE[i + 1]
        weights[d, 7] = DIV_TABLE[8]
    for d in (1, 3, 5, 7):
        weights[d, 3:8] = DIV_TABLE[8]
        for j in range(3):
            weights[d, j] = DIV_TABLE[2 * j + 2]
            weights[d, 10 - j] = DIV_TABLE[2 * j + 2]
    return matrix.reshape(64, 120), weights


DIRECTION_MATRIX, DIRECTION_WEIGHTS = _direction_tables()


def direction_search(luma):
    """Direction and variance of every 8x8 block of a deblocked luma array."""
    rows, cols = luma.shape[0] // 8, luma.shape[1] // 8
    x = (np.asarray(luma, dtype=np.int64) >> 2) - 128
    blocks = x.reshape(rows, 8, cols, 8).transpose(0, 2, 1, 3).reshape(rows * cols, 64)
    partial = (blocks @ DIRECTION_MATRIX).reshape(-1, 8, 15)
    cost = (partial * partial * DIRECTION_WEIGHTS).sum(axis=2)
    direction = np.argmax(cost, axis=1)
    index = np.arange(cost.shape[0])
    variance = (cost[index, direction] - cost[index, (direction + 4) & 7]) >> 10
    return direction.reshape(rows, cols), variance.reshape(rows, cols)


# Directional filter

FLOOR_LOG2 = np.array([0] + [v.bit_length() - 1 for v in range(1, 256)], dtype=np.int64)


def _constrain(difference, strength, damping):
    shift = np.maximum(0, damping - FLOOR_LOG2[strength])
    magnitude = np.abs(difference)
    value = np.minimum(magnitude, np.maximum(0, strength - (magnitude >> shift)))
    return np.where(strength == 0, 0, np.sign(difference) * value)


def _expand(array, size):
    return np.repeat(np.repeat(array, size, axis=0), size, axis=1)


def dering_plane(source, available, size, primary, secondary, direction, damping, skip):
    """Dering one plane of a superblock row.

    source and available have two rows and columns of margin on every side
    around the superblock row; the per-block arrays have one entry per
    size x size block. Returns the deringed superblock row.
    """
    height, width = source.shape[0] - 4, source.shape[1] - 4
    rows = np.arange(height)[:, None] + 2
    cols = np.arange(width)[None, :] + 2
    x = source[2:-2, 2:-2]
    primary = _expand(primary, size)
    secondary = _expand(secondary, size)
    direction = _expand(direction, size)
    damping = _expand(damping, size)
    offsets = np.array(CDEF_DIRECTIONS, dtype=np.int64)
    total = np.zeros_like(x)
    high = x.copy()
    low = x.copy()
    pri_taps = np.array(PRI_TAPS, dtype=np.int64)[(primary >> 2) & 1]

    def tap(d, k, sign, strength, weight):
        nonlocal total, high, low
        tap_rows = rows + sign * offsets[d, k, 0]
        tap_cols = cols + sign * offsets[d, k, 1]
        value = source[tap_rows, tap_cols]
        valid = available[tap_rows, tap_cols]
        term = weight * _constrain(value - x, strength, damping)
        total = total + np.where(valid, term, 0)
        high = np.where(valid, np.maximum(high, value), high)
        low = np.where(valid, np.minimum(low, value), low)

    for k in (0, 1):
        for sign in (-1, 1):
            tap(direction, k, sign, primary, pri_taps[..., k])
            for turn in (-2, 2):
                tap((direction + turn) & 7, k, sign, secondary, SEC_TAPS[k])

    filtered = np.clip(x + ((8 + total - (total < 0)) >> 4), low, high)
    return np.where(_expand(skip, size), x, filtered)


def _dering_source(kept, rows, width):
    """Deringer input with a two-sample margin and its availability."""
    height = rows.shape[0]
    source = np.zeros((height + 4, width + 4), dtype=np.int64)
    available = np.zeros((height + 4, width + 4), dtype=bool)
    source[2:-2, 2:-2] = rows
    available[2:-2, 2:-2] = True
    if kept is not None:
        source[0:2, 2:-2] = kept
        available[0:2, 2:-2] = True
    return source, available


# Frame

def filter_frame(width, height, planes, records, cdef_en, sharpness, intra_delta, damping, stats=None):
    """Filter one frame; returns its output beats in output order, pix_out_sof on the first."""
    final = filter_planes(width, height, planes, records, cdef_en, sharpness, intra_delta, damping, stats)
    return output_beats(width, height, final)


def filter_planes(width, height, planes, records, cdef_en, sharpness, intra_delta, damping, stats=None):
    """Filter one frame; returns the finished Y, Cb and Cr planes."""
    if width % 8 or height % 8 or not 64 <= width <= 3840 or not 16 <= height <= 4096:
        raise ValueError(f"unsupported size {width}x{height}")
    fields = block_fields(width, height, records)
    edges = edge_params(fields, intra_delta)
    thresholds = edge_thresholds(sharpness)

    # Pad every plane so that 14-tap gathers never leave the array
    luma = np.zeros((height + 2 * PAD, width + 2 * PAD), dtype=np.int64)
    luma[PAD:-PAD, PAD:-PAD] = planes[0]
    chroma = np.zeros((2, height // 2 + 2 * PAD, width // 2 + 2 * PAD), dtype=np.int64)
    chroma[0, PAD:-PAD, PAD:-PAD] = planes[1]
    chroma[1, PAD:-PAD, PAD:-PAD] = planes[2]

    # Vertical edges of every row; rows never interact, so one pass covers all superblock rows
    _vertical_pass(luma, edges["luma_v"], 4, False, thresholds, stats)
    for plane in (0, 1):
        _vertical_pass(chroma[plane], edges["chroma_v"], 4, True, thresholds, stats)

    kept_luma = None
    kept_chroma = None
    damping_luma = damping + 3 + 2
    damping_chroma = damping + 3 + 1
    for s, h in sb_rows(height):
        top = SB * s
        block_rows = slice(top // 8, (top + h) // 8)

        # Horizontal edges, boundary first
        if stats is not None and s > 0:
            stats["boundary"] += 4 * int(edges["luma_h"]["on"][top // 4].sum())
        for r in range(top // 4, (top + h) // 4):
            grid = edges["luma_h"]
            row = {name: grid[name][r] for name in grid}
            _horizontal_edge(luma, 4 * r, row, 4, False, thresholds, stats)
        for b in range(top // 8, (top + h) // 8):
            grid = edges["chroma_h"]
            row = {name: grid[name][b] for name in grid}
            for plane in (0, 1):
                _horizontal_edge(chroma[plane], 4 * b, row, 4, True, thresholds, stats)

        deblocked_luma = luma[PAD + top:PAD + top + h, PAD:-PAD].copy()
        deblocked_chroma = chroma[:, PAD + top // 2:PAD + (top + h) // 2, PAD:-PAD].copy()

        # Strengths and directions
        direction, variance = direction_search(deblocked_luma)
        y_pri = fields["y_pri"][block_rows] << 2
        y_sec = SEC_STRENGTH[fields["y_sec"][block_rows]] << 2
        uv_pri = fields["uv_pri"][block_rows] << 2
        uv_sec = SEC_STRENGTH[fields["uv_sec"][block_rows]] << 2
        bypass = (fields["bypass"][block_rows] != 0) | (not cdef_en)
        scaled = np.zeros_like(variance)
        for bit in range(1, 13):
            scaled += (variance >> 6) >= (1 << bit)
        luma_pri = np.where(variance != 0, (y_pri * (4 + scaled) + 8) >> 4, 0)
        luma_dir = np.where(y_pri == 0, 0, direction)
        chroma_dir = np.where(uv_pri == 0, 0, direction)
        luma_skip = bypass | ((luma_pri == 0) & (y_sec == 0))
        chroma_skip = bypass | ((uv_pri == 0) & (uv_sec == 0))
        if stats is not None:
            counts = np.bincount(luma_dir[~luma_skip], minlength=8)
            for d in range(8):
                stats["directions"][d] += int(counts[d])
            stats["skipped_blocks"] += int(luma_skip.sum())

        # Deringing
        source, available = _dering_source(kept_luma, deblocked_luma, width)
        luma[PAD + top:PAD + top + h, PAD:-PAD] = dering_plane(
            source, available, 8, luma_pri, y_sec, luma_dir,
            np.full_like(luma_dir, damping_luma), luma_skip)
        for plane in (0, 1):
            kept = None if kept_chroma is None else kept_chroma[plane]
            source, available = _dering_source(kept, deblocked_chroma[plane], width // 2)
            chroma[plane, PAD + top // 2:PAD + (top + h) // 2, PAD:-PAD] = dering_plane(
                source, available, 4, uv_pri, uv_sec, chroma_dir,
                np.full_like(chroma_dir, damping_chroma), chroma_skip)

        kept_luma = deblocked_luma[-2:]
        kept_chroma = deblocked_chroma[:, -2:]

    return (luma[PAD:-PAD, PAD:-PAD].copy(),
            chroma[0, PAD:-PAD, PAD:-PAD].copy(),
            chroma[1, PAD:-PAD, PAD:-PAD].copy())
