"""Baotou-ISP reference model"""

import numpy as np

RED, GREEN, BLUE = 0, 1, 2
COLORS = (RED, GREEN, BLUE)

DEFAULT_ANGLE_ORDER = 0x36
DEFAULT_EPS_COLOR = 64
DEFAULT_EPS_ANGLE = 16

# Frame limits from the interface
MIN_WIDTH, MAX_WIDTH = 16, 640
MIN_HEIGHT, MAX_HEIGHT = 8, 4095

# Throughput and latency
SLOT_CYCLES = 6
REACH_ROWS = 6
REACH_COLUMNS = 8
LATENCY_LINES = 7
LATENCY_EXTRA_CYCLES = 150


def latency_bound(line_cycles):
    """Longest allowed input-register to output-register latency in CLK cycles."""
    return LATENCY_LINES * line_cycles + LATENCY_EXTRA_CYCLES


def last_input(y, x, height, width):
    """Raw pixel (row, column) that output pixel (y, x) waits for."""
    return min(y + REACH_ROWS, height - 1), min(x + REACH_COLUMNS, width - 1)


# Tables

def ceil_div(a, b):
    return -(-a // b)


def round_half_up(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def guide_table():
    # RG[m] for m = 0..16; only 4, 6, 8, 9, 12 and 16 occur
    return np.array([0] + [ceil_div(1 << 16, m) for m in range(1, 17)], dtype=np.int64)


def count_table():
    # RN[n] for n = 0..63; RN[0] is never used
    return np.array([0] + [ceil_div(1 << 16, n) for n in range(1, 64)], dtype=np.int64)


def reciprocal_table():
    return np.array([round_half_up(1 << 25, 513 + 2 * i) for i in range(256)], dtype=np.int64)


GUIDE_TABLE = guide_table()
COUNT_TABLE = count_table()
RECIPROCAL_TABLE = reciprocal_table()


# Mosaic

def color_of(y, x):
    qy = (y // 2) % 2
    qx = (x // 2) % 2
    return np.where(qy == qx, np.where(qy == 0, RED, BLUE), GREEN)


def position_of(y, x):
    return 2 * (y % 2) + (x % 2)


def mosaic(height, width):
    y, x = np.mgrid[0:height, 0:width]
    return color_of(y, x), position_of(y, x)


def box_sum(values, up, down, left, right):
    """Sum over rows y-up..y+down and columns x-left..x+right, clipped at the frame."""
    values = np.asarray(values, dtype=np.int64)
    height, width = values.shape
    integral = np.zeros((height + 1, width + 1), dtype=np.int64)
    integral[1:, 1:] = values.cumsum(0).cumsum(1)
    rows = np.arange(height)
    columns = np.arange(width)
    top = np.clip(rows - up, 0, height)
    bottom = np.clip(rows + down + 1, 0, height)
    first = np.clip(columns - left, 0, width)
    last = np.clip(columns + right + 1, 0, width)
    return (integral[np.ix_(bottom, last)] - integral[np.ix_(top, last)]
            - integral[np.ix_(bottom, first)] + integral[np.ix_(top, first)])


def check_frame(raw):
    raw = np.asarray(raw, dtype=np.int64)
    if raw.ndim != 2:
        raise ValueError("a frame is a 2-D array of raw pixels")
    if raw.min(initial=0) < 0 or raw.max(initial=0) > 1023:
        raise ValueError("raw pixels are 10-bit")
    return raw


# Regression

def leading_one(value):
    # frexp is exact here because every D is below 2^53
    return np.frexp(value.astype(np.float64))[1].astype(np.int64) - 1


def regress(n, sx, sxx, sy, sxy, x0, eps, table=None):
    """Bit-exact REG for n from 1 to 63, on Python ints or numpy arrays."""
    table = RECIPROCAL_TABLE if table is None else np.asarray(table, dtype=np.int64)
    n, sx, sxx, sy, sxy, x0, eps = (np.asarray(v, dtype=np.int64)
                                    for v in (n, sx, sxx, sy, sxy, x0, eps))
    if np.any(n < 1) or np.any(n > 63):
        raise ValueError("regress takes n from 1 to 63")

    # Denominator and numerator
    d0 = np.maximum(n * sxx - sx * sx, 0)
    denominator = d0 + eps * n * n
    numerator = n * sxy - sx * sy

    # Normalize and look up the seed
    shift = leading_one(denominator)
    d = (denominator << 16) >> shift
    index = (d >> 8) - 256
    t0 = table[index]

    # Take one Newton step
    e = d * t0
    f = (1 << 33) - e
    r = (t0 * (f >> 16)) >> 16

    # Slope in units of 2^-12
    a = np.clip((numerator * r) >> (shift + 4), -(1 << 17), (1 << 17) - 1)

    # Estimate at x0
    u = n * x0 - sx
    v = (a * u) >> 12
    w = sy + v
    estimate = np.clip((w * COUNT_TABLE[n]) >> 16, 0, 1023)
    return int(estimate) if estimate.ndim == 0 else estimate


def reciprocal(d, table=None):
    """Steps 5 to 7 alone, for d from 2^16 to 2^17 - 1."""
    table = RECIPROCAL_TABLE if table is None else np.asarray(table, dtype=np.int64)
    d = np.asarray(d, dtype=np.int64)
    t0 = table[(d >> 8) - 256]
    f = (1 << 33) - d * t0
    return (t0 * (f >> 16)) >> 16


def regress_float(n, sx, sxx, sy, sxy, x0, eps, slope_limit=None):
    """Full-precision regression with the same clamp of the denominator.

    slope_limit = 32 also applies the bit-exact clamp of the slope.
    """
    n, sx, sxx, sy, sxy, x0, eps = (np.asarray(v, dtype=np.float64)
                                    for v in (n, sx, sxx, sy, sxy, x0, eps))
    denominator = np.maximum(n * sxx - sx * sx, 0.0) + eps * n * n
    slope = (n * sxy - sx * sy) / denominator
    if slope_limit is not None:
        slope = np.clip(slope, -slope_limit, slope_limit)
    estimate = np.clip((sy + slope * (n * x0 - sx)) / n, 0.0, 1023.0)
    return float(estimate) if estimate.ndim == 0 else estimate


# Guide

def guide(raw):
    raw = check_frame(raw)
    total = box_sum(raw, 2, 1, 2, 1)
    count = box_sum(np.ones_like(raw), 2, 1, 2, 1)
    return np.minimum(1023, (total * GUIDE_TABLE[count]) >> 16)


def guide_float(raw):
    raw = np.asarray(raw, dtype=np.float64)
    ones = np.ones(raw.shape, dtype=np.int64)
    return box_sum_float(raw, 2, 1, 2, 1) / box_sum(ones, 2, 1, 2, 1)


def box_sum_float(values, up, down, left, right):
    # Sums of exact integers stay exact; other values go through float
    values = np.asarray(values, dtype=np.float64)
    height, width = values.shape
    padded = np.zeros((height + up + down, width + left + right))
    padded[up:up + height, left:left + width] = values
    total = np.zeros((height, width))
    for dy in range(up + down + 1):
        for dx in range(left + right + 1):
            total += padded[dy:dy + height, dx:dx + width]
    return total


# Color pass

def color_sums(raw, intensity):
    colors, _ = mosaic(*raw.shape)
    sums = []
    for color in COLORS:
        mask = (colors == color).astype(np.int64)
        g = intensity * mask
        r = raw * mask
        sums.append(dict(
            n=box_sum(mask, 3, 3, 3, 3),
            sx=box_sum(g, 3, 3, 3, 3),
            sxx=box_sum(g * g, 3, 3, 3, 3),
            sy=box_sum(r, 3, 3, 3, 3),
            sxy=box_sum(g * r, 3, 3, 3, 3)))
    return sums


def color_pass(raw, eps_color=DEFAULT_EPS_COLOR, intensity=None):
    """C (3 x H x W, 10-bit) and C8 = floor(C / 4)."""
    raw = check_frame(raw)
    intensity = guide(raw) if intensity is None else intensity
    eps = max(int(eps_color), 1)
    result = np.zeros((3,) + raw.shape, dtype=np.int64)
    for color, s in zip(COLORS, color_sums(raw, intensity)):
        if np.any(s["n"] == 0):
            raise ValueError("a color box holds no sample; the frame is below the minimum size")
        result[color] = regress(s["n"], s["sx"], s["sxx"], s["sy"], s["sxy"], intensity, eps)
    return result, result >> 2


# Angle pass

def angle_sums(raw, c8):
    colors, positions = mosaic(*raw.shape)
    sums = {}
    for color in COLORS:
        for position in range(4):
            mask = ((colors == color) & (positions == position)).astype(np.int64)
            g = c8[color] * mask
            r = raw * mask
            sums[color, position] = dict(
                n=box_sum(mask, 2, 2, 4, 4),
                sx=box_sum(g, 2, 2, 4, 4),
                sxx=box_sum(g * g, 2, 2, 4, 4),
                sy=box_sum(r, 2, 2, 4, 4),
                sxy=box_sum(g * r, 2, 2, 4, 4))
    return sums


def angle_pass(raw, c8, eps_angle=DEFAULT_EPS_ANGLE):
    """P[c, p] (3 x 4 x H x W, 10-bit), p = 2 (y mod 2) + (x mod 2)."""
    raw = check_frame(raw)
    c8 = np.asarray(c8, dtype=np.int64)
    eps = max(int(eps_angle), 1)
    planes = np.zeros((3, 4) + raw.shape, dtype=np.int64)
    for (color, position), s in angle_sums(raw, c8).items():
        n = s["n"]
        empty = n == 0

        # Planes with no sample take their color's value
        fallback = 4 * c8[color]
        value = fallback.copy()
        inside = ~empty
        if np.any(inside):
            value[inside] = regress(n[inside], s["sx"][inside], s["sxx"][inside],
                                    s["sy"][inside], s["sxy"][inside],
                                    c8[color][inside], eps)
        planes[color, position] = value
    return planes


# Stokes

def angle_codes(angle_order):
    return [(int(angle_order) >> (2 * position)) & 3 for position in range(4)]


def stokes(planes, angle_order=DEFAULT_ANGLE_ORDER):
    """Nine values per pixel: S0, S1, S2 of R, G and B (9 x H x W, S1 and S2 signed)."""
    planes = np.asarray(planes, dtype=np.int64)
    codes = angle_codes(angle_order)
    weight1 = [{0: 1, 2: -1}.get(code, 0) for code in codes]
    weight2 = [{1: 1, 3: -1}.get(code, 0) for code in codes]
    values = np.zeros((9,) + planes.shape[2:], dtype=np.int64)
    for color in COLORS:
        p = planes[color]
        values[3 * color] = (p[0] + p[1] + p[2] + p[3]) >> 4
        values[3 * color + 1] = np.clip(sum(w * p[k] for k, w in enumerate(weight1)) >> 3, -128, 127)
        values[3 * color + 2] = np.clip(sum(w * p[k] for k, w in enumerate(weight2)) >> 3, -128, 127)
    return values


def pack(values):
    """72-bit words in raster order from the 9 x H x W Stokes values."""
    values = np.asarray(values, dtype=np.int64) & 0xFF
    words = []
    for column in values.reshape(9, -1).T:
        word = 0
        for byte in column:
            word = (word << 8) | int(byte)
        words.append(word)
    return words


def unpack(word):
    """Nine signed values of one 72-bit word, S1 and S2 as two's complement."""
    values = []
    for k in range(9):
        byte = (word >> (8 * (8 - k))) & 0xFF
        if k % 3 and byte >= 128:
            byte -= 256
        values.append(byte)
    return values


def process(raw, angle_order=DEFAULT_ANGLE_ORDER, eps_color=DEFAULT_EPS_COLOR,
            eps_angle=DEFAULT_EPS_ANGLE):
    """Every intermediate result of one frame."""
    raw = check_frame(raw)
    intensity = guide(raw)
    color, c8 = color_pass(raw, eps_color, intensity)
    planes = angle_pass(raw, c8, eps_angle)
    return dict(guide=intensity, color=color, c8=c8, planes=planes,
                stokes=stokes(planes, angle_order))


def pixel_words(raw, angle_order=DEFAULT_ANGLE_ORDER, eps_color=DEFAULT_EPS_COLOR,
                eps_angle=DEFAULT_EPS_ANGLE):
    return pack(process(raw, angle_order, eps_color, eps_angle)["stokes"])


# Full-precision chain

def process_float(raw, angle_order=DEFAULT_ANGLE_ORDER, eps_color=DEFAULT_EPS_COLOR,
                  eps_angle=DEFAULT_EPS_ANGLE):
    """The same passes without truncation, tables or rounding."""
    raw = check_frame(raw)
    colors, positions = mosaic(*raw.shape)
    intensity = guide_float(raw)

    color = np.zeros((3,) + raw.shape)
    for c in COLORS:
        mask = (colors == c).astype(np.float64)
        g = intensity * mask
        r = raw * mask
        n = box_sum_float(mask, 3, 3, 3, 3)
        color[c] = regress_float(n, box_sum_float(g, 3, 3, 3, 3), box_sum_float(g * g, 3, 3, 3, 3),
                                 box_sum_float(r, 3, 3, 3, 3), box_sum_float(g * r, 3, 3, 3, 3),
                                 intensity, max(eps_color, 1))
    c8 = color / 4

    planes = np.zeros((3, 4) + raw.shape)
    for c in COLORS:
        for position in range(4):
            mask = ((colors == c) & (positions == position)).astype(np.float64)
            g = c8[c] * mask
            r = raw * mask
            n = box_sum_float(mask, 2, 2, 4, 4)
            with np.errstate(invalid="ignore", divide="ignore"):
                value = regress_float(np.maximum(n, 1), box_sum_float(g, 2, 2, 4, 4),
                                      box_sum_float(g * g, 2, 2, 4, 4), box_sum_float(r, 2, 2, 4, 4),
                                      box_sum_float(g * r, 2, 2, 4, 4), c8[c], max(eps_angle, 1))
            planes[c, position] = np.where(n == 0, color[c], value)

    codes = angle_codes(angle_order)
    values = np.zeros((9,) + raw.shape)
    for c in COLORS:
        p = planes[c]
        values[3 * c] = p.sum(0) / 16
        values[3 * c + 1] = sum({0: 1, 2: -1}.get(code, 0) * p[k] for k, code in enumerate(codes)) / 8
        values[3 * c + 2] = sum({1: 1, 3: -1}.get(code, 0) * p[k] for k, code in enumerate(codes)) / 8
    return dict(guide=intensity, color=color, c8=c8, planes=planes, stokes=values)
