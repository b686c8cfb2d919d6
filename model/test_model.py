#!/usr/bin/env python3
"""Reference model self-checks"""

import math
import os
import sys
from pathlib import Path
import tempfile
import time
from fractions import Fraction

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import baotou_model as model
import make_case

REGRESSION_ERROR_LIMIT = 1.5
STOKES_NEAR_ZERO = 4

results = []


def report(name, passed, detail):
    results.append((name, passed))
    print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}", flush=True)


# Plain reference, written again from the steps with Python ints

PLAIN_T = [math.floor(Fraction(1 << 25, 513 + 2 * i) + Fraction(1, 2)) for i in range(256)]
PLAIN_RN = [0] + [math.ceil(Fraction(1 << 16, n)) for n in range(1, 64)]
PLAIN_RG = [0] + [math.ceil(Fraction(1 << 16, m)) for m in range(1, 17)]


def plain_regress(n, sx, sxx, sy, sxy, x0, eps):
    d0 = max(n * sxx - sx * sx, 0)
    big_d = d0 + eps * n * n
    big_n = n * sxy - sx * sy
    shift = big_d.bit_length() - 1
    d = (big_d << 16) >> shift
    t0 = PLAIN_T[(d >> 8) - 256]
    f = (1 << 33) - d * t0
    r = (t0 * (f >> 16)) >> 16
    a = min(max((big_n * r) >> (shift + 4), -(1 << 17)), (1 << 17) - 1)
    v = (a * (n * x0 - sx)) >> 12
    return min(max(((sy + v) * PLAIN_RN[n]) >> 16, 0), 1023)


def plain_color(y, x):
    return ("R", "G", "G", "B")[2 * ((y // 2) % 2) + (x // 2) % 2]


def plain_frame(raw, angle_order, eps_color, eps_angle):
    height, width = len(raw), len(raw[0])
    eps_color = max(eps_color, 1)
    eps_angle = max(eps_angle, 1)

    def box(y, x, up, down, left, right):
        for yy in range(max(0, y - up), min(height, y + down + 1)):
            for xx in range(max(0, x - left), min(width, x + right + 1)):
                yield yy, xx

    # Guide
    guide = [[0] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            cells = list(box(y, x, 2, 1, 2, 1))
            total = sum(raw[yy][xx] for yy, xx in cells)
            guide[y][x] = min(1023, (total * PLAIN_RG[len(cells)]) >> 16)

    # Color pass
    c8 = {c: [[0] * width for _ in range(height)] for c in "RGB"}
    for y in range(height):
        for x in range(width):
            for c in "RGB":
                n = sx = sxx = sy = sxy = 0
                for yy, xx in box(y, x, 3, 3, 3, 3):
                    if plain_color(yy, xx) == c:
                        g, r = guide[yy][xx], raw[yy][xx]
                        n += 1
                        sx += g
                        sxx += g * g
                        sy += r
                        sxy += g * r
                value = plain_regress(n, sx, sxx, sy, sxy, guide[y][x], eps_color)
                c8[c][y][x] = value >> 2

    # Angle pass and Stokes
    codes = [(angle_order >> (2 * p)) & 3 for p in range(4)]
    words = []
    empty = set()
    for y in range(height):
        for x in range(width):
            word = 0
            for c in "RGB":
                planes = []
                for p in range(4):
                    n = sx = sxx = sy = sxy = 0
                    for yy, xx in box(y, x, 2, 2, 4, 4):
                        if plain_color(yy, xx) == c and 2 * (yy % 2) + xx % 2 == p:
                            g, r = c8[c][yy][xx], raw[yy][xx]
                            n += 1
                            sx += g
                            sxx += g * g
                            sy += r
                            sxy += g * r
                    if n == 0:
                        empty.add((y, c, p))
                        planes.append(4 * c8[c][y][x])
                    else:
                        planes.append(plain_regress(n, sx, sxx, sy, sxy, c8[c][y][x], eps_angle))
                s0 = sum(planes) >> 4
                s1 = sum({0: 1, 2: -1}.get(o, 0) * v for o, v in zip(codes, planes)) >> 3
                s2 = sum({1: 1, 3: -1}.get(o, 0) * v for o, v in zip(codes, planes)) >> 3
                for value in (s0, max(-128, min(127, s1)), max(-128, min(127, s2))):
                    word = (word << 8) | (value & 0xFF)
            words.append(word)
    return words, empty


# Checks

def check_tables():
    same = (list(model.RECIPROCAL_TABLE) == PLAIN_T and list(model.COUNT_TABLE) == PLAIN_RN
            and list(model.GUIDE_TABLE) == PLAIN_RG)
    widths = (max(PLAIN_T) < 1 << 16 and max(PLAIN_RN) < 1 << 17 and max(PLAIN_RG) < 1 << 17)

    # Check flat values through the guide and count tables
    values = np.arange(1024, dtype=np.int64)
    guide_flat = all(np.array_equal((m * values * model.GUIDE_TABLE[m]) >> 16, values)
                     for m in (4, 6, 8, 9, 12, 16))
    count_flat = all(np.array_equal((n * values * model.COUNT_TABLE[n]) >> 16, values)
                     for n in range(1, 64))
    worst = 0
    for n in range(1, 64):
        w = np.arange(1024 * n, dtype=np.int64)
        excess = ((w * model.COUNT_TABLE[n]) >> 16) - w // n
        if excess.min() < 0:
            count_flat = False
        worst = max(worst, int(excess.max()))
    report("tables", same and widths and guide_flat and count_flat,
           f"T {min(PLAIN_T)}..{max(PLAIN_T)}, RN[1] {PLAIN_RN[1]}, model tables equal the plain ones: {same}, "
           f"flat values kept by RG and RN: {guide_flat and count_flat}, RN estimate above floor(w/n) by at most {worst}")


def check_reciprocal():
    d = np.arange(1 << 16, 1 << 17, dtype=np.int64)
    error = model.reciprocal(d) - (2.0 ** 32) / d
    passed = error.max() <= 0 and error.min() >= -2.2
    report("reciprocal", passed,
           f"r - 2^32/d over all {d.size} d: {error.min():.3f} to {error.max():.6f} (limit -2.2 to 0)")


def random_sums(rng, count, n_max, g_max):
    n = rng.integers(1, n_max + 1, count)
    base = rng.integers(0, g_max + 1, count)
    slope = rng.uniform(-3, 3, count)
    spread = rng.uniform(0, 200, count)
    smooth = rng.random(count) < 0.5
    sx, sxx, sy, sxy = (np.zeros(count, dtype=np.int64) for _ in range(4))
    for k in range(n_max):
        inside = k < n

        # Mix uniform samples with samples near a line
        g = np.where(smooth, np.clip(base + rng.integers(-40, 41, count), 0, g_max),
                     rng.integers(0, g_max + 1, count))
        line = slope * (g - base) * (1023 / g_max) + 500 + rng.normal(0, 1, count) * spread
        r = np.where(smooth, np.clip(np.rint(line), 0, 1023), rng.integers(0, 1024, count)).astype(np.int64)
        sx += inside * g
        sxx += inside * g * g
        sy += inside * r
        sxy += inside * g * r
    x0 = np.clip(base + rng.integers(-60, 61, count), 0, g_max)
    return n, sx, sxx, sy, sxy, x0


def check_regression():
    rng = np.random.default_rng(2024)
    lines = []
    passed = True
    plain_mismatch = 0
    for label, n_max, g_max in (("color", 25, 1023), ("angle", 9, 255)):
        for eps in (1, 16, 64, 65535):
            n, sx, sxx, sy, sxy, x0 = random_sums(rng, 100000, n_max, g_max)
            exact = model.regress(n, sx, sxx, sy, sxy, x0, eps)
            full = model.regress_float(n, sx, sxx, sy, sxy, x0, eps, slope_limit=32)
            error = exact - full
            passed &= bool(np.abs(error).max() <= REGRESSION_ERROR_LIMIT)
            lines.append(f"{label} eps {eps}: {error.min():+.3f} to {error.max():+.3f}, mean {error.mean():+.3f}")

            # Compare a sample with the plain regression
            for k in range(0, 100000, 50):
                args = [int(v[k]) for v in (n, sx, sxx, sy, sxy, x0)]
                plain_mismatch += plain_regress(*args, eps) != int(exact[k])
    passed &= plain_mismatch == 0
    report("regression against full precision", passed,
           f"limit {REGRESSION_ERROR_LIMIT} DN, plain-integer mismatches {plain_mismatch} of 16000")
    for line in lines:
        print(f"      {line}")


def check_widths():
    # Use two-valued sample sets, which give the largest D and |N|
    top = {"D": 0, "N": 0, "Sxx": 0, "a u": 0, "w RN": 0, "N r": 0}
    limits = {"color": (25, 1023, 65535, 1 << 25, 1 << 31), "angle": (9, 255, 65535, 1 << 22, 1 << 27)}
    passed = True
    lines = []
    for label, (n_max, g_max, eps, sxx_limit, d_limit) in limits.items():
        worst = dict.fromkeys(top, 0)
        for n in range(1, n_max + 1):
            for high in range(n + 1):
                g = [g_max] * high + [0] * (n - high)
                for r in ([1023] * high + [0] * (n - high), [0] * high + [1023] * (n - high)):
                    sx, sy = sum(g), sum(r)
                    sxx = sum(v * v for v in g)
                    sxy = sum(a * b for a, b in zip(g, r))
                    big_d = max(n * sxx - sx * sx, 0) + eps * n * n
                    big_n = n * sxy - sx * sy
                    worst["D"] = max(worst["D"], big_d)
                    worst["N"] = max(worst["N"], abs(big_n))
                    worst["Sxx"] = max(worst["Sxx"], sxx, sxy)
                    worst["N r"] = max(worst["N r"], abs(big_n) * 65535)
                    worst["a u"] = max(worst["a u"], (1 << 17) * n * g_max)
                    worst["w RN"] = max(worst["w RN"], (sy + (((1 << 17) * n * g_max) >> 12)) * 65536)
        passed &= worst["Sxx"] < sxx_limit and worst["D"] < d_limit
        lines.append(f"{label}: " + ", ".join(f"{k} {v.bit_length()} bits" for k, v in worst.items())
                     + f" (table: Sxx, Sxy below 2^{sxx_limit.bit_length() - 1}, D below 2^{d_limit.bit_length() - 1})")
    report("widths at the extremes", passed, "largest magnitudes at eps 65535")
    for line in lines:
        print(f"      {line}")


def color_sums_exact(raw, eps):
    intensity = model.guide(raw)
    exact = np.zeros((3,) + raw.shape, dtype=np.int64)
    full = np.zeros((3,) + raw.shape)
    negative = 0
    smallest = None
    colors, _ = model.mosaic(*raw.shape)
    for color, s in zip(model.COLORS, model.color_sums(raw, intensity)):
        n = s["n"]
        d0 = n * s["sxx"] - s["sx"] * s["sx"]
        negative += int(np.sum(d0 < 0))
        d = np.maximum(d0, 0) + max(eps, 1) * n * n
        smallest = int(d.min()) if smallest is None else min(smallest, int(d.min()))
        exact[color] = model.regress(n, s["sx"], s["sxx"], s["sy"], s["sxy"], intensity, max(eps, 1))

        # Form the full-precision sums again from the samples
        mask = (colors == color).astype(np.float64)
        g = intensity * mask
        r = raw * mask
        full[color] = model.regress_float(n, model.box_sum_float(g, 3, 3, 3, 3),
                                          model.box_sum_float(g * g, 3, 3, 3, 3),
                                          model.box_sum_float(r, 3, 3, 3, 3),
                                          model.box_sum_float(g * r, 3, 3, 3, 3),
                                          intensity, max(eps, 1))
    return exact, full, negative, smallest


def check_flat():
    # Flat frames at the eps floor against full precision (design review finding 10)
    colors, positions = model.mosaic(12, 20)
    passed = True
    details = []
    for value in (0, 1, 511, 512, 1023):
        raw = np.full((12, 20), value)
        for eps in (0, 1):
            exact = model.process(raw, eps_color=eps, eps_angle=eps)
            full = model.process_float(raw, eps_color=eps, eps_angle=eps)
            _, _, negative, smallest = color_sums_exact(raw, eps)
            same_guide = np.array_equal(exact["guide"], full["guide"])
            same_color = np.array_equal(exact["color"], full["color"])
            empty = np.zeros(exact["planes"].shape, dtype=bool)
            for c in model.COLORS:
                for p in range(4):
                    mask = ((colors == c) & (positions == p)).astype(np.int64)
                    empty[c, p] = model.box_sum(mask, 2, 2, 4, 4) == 0
            fallback = 4 * (exact["c8"][:, None] * np.ones((1, 4, 1, 1), dtype=np.int64))
            same_planes = np.array_equal(exact["planes"][~empty], full["planes"][~empty])
            fallback_ok = np.array_equal(exact["planes"][empty], fallback[empty])
            ok = same_guide and same_color and same_planes and fallback_ok and smallest >= 1
            passed &= ok
            if value == 511 and eps == 1:
                details.append(f"511 at eps 1: D0 below 0 before the clamp at {negative} color regressions, "
                               f"smallest D {smallest}, C and P exact, fallback planes {value - 4 * (value // 4)} DN low")
            if not ok:
                details.append(f"value {value} eps {eps} differs")
    report("flat frames bit-exact against full precision", passed, "; ".join(details))


def check_noise():
    # Flat frames with noise against the full-precision color regression (finding 10)
    for eps in (64, 1):
        worst = 0.0
        means = []
        for seed in range(4):
            raw = make_case.make_frame("noise:511:8", 16, 64, seed, 0)
            exact, full, _, _ = color_sums_exact(raw, eps)
            error = exact - full
            worst = max(worst, float(np.abs(error).max()))
            means.append(float(error.mean()))
        chain = model.process(raw, eps_color=eps, eps_angle=eps)
        chain_full = model.process_float(raw, eps_color=eps, eps_angle=eps)
        stokes_error = np.abs(chain["stokes"] - chain_full["stokes"]).max()
        report(f"noisy flat frame at EPS_COLOR {eps}", worst <= REGRESSION_ERROR_LIMIT,
               f"C against full precision at most {worst:.2f} DN (limit {REGRESSION_ERROR_LIMIT}), "
               f"mean {np.mean(means):+.2f}; whole chain Stokes at most {stokes_error:.2f} from full precision")


def check_steps():
    # Unpolarized step edges (design review finding 11)
    height, width = 16, 64
    for direction in ("vstep", "hstep"):
        worst = 0
        far = 0
        phases = []
        for phase in range(4):
            edge = (width if direction == "vstep" else height) // 2 + phase
            raw = make_case.make_frame(f"{direction}:200:800:{edge}", height, width, 1, 0)
            values = model.process(raw)["stokes"][[1, 2, 4, 5, 7, 8]]
            largest = int(np.abs(values).max())
            worst = max(worst, largest)
            phases.append(f"edge at {edge}: {largest}")

            # Look only well away from the edge
            if direction == "vstep":
                distant = np.abs(np.arange(width) - edge + 0.5) > 12
                far = max(far, int(np.abs(values[:, :, distant]).max()))
            else:
                distant = np.abs(np.arange(height) - edge + 0.5) > 6
                far = max(far, int(np.abs(values[:, distant, :]).max()))
        report(f"unpolarized {direction} 200 to 800", worst <= STOKES_NEAR_ZERO and far == 0,
               f"largest |S1|, |S2| {worst} (limit {STOKES_NEAR_ZERO}), by edge position: "
               + ", ".join(phases) + f"; away from the edge {far}")


EMPTY_LAST_ROW = {0: ("R", (0, 1)), 1: ("R", (2, 3)), 2: ("B", (0, 1)), 3: ("B", (2, 3))}


def check_residues():
    # Every frame size residue against the plain model (design review finding 3)
    settings = [(0x36, 64, 16), (0xE4, 1, 1), (0x00, 3000, 200), (0x1B, 0, 0)]
    mismatches = 0
    empty_ok = True
    pixels = 0
    for height in range(8, 12):
        for width in range(16, 20):
            index = (height - 8) * 4 + width - 16
            pattern = ("random", "polar", "noise:300:40", "ramp")[index % 4]
            angle_order, eps_color, eps_angle = settings[(index // 4) % 4]
            raw = make_case.make_frame(pattern, height, width, index, 0, angle_order)
            words = model.pixel_words(raw, angle_order, eps_color, eps_angle)
            plain_words, empty = plain_frame(raw.tolist(), angle_order, eps_color, eps_angle)
            mismatches += sum(a != b for a, b in zip(words, plain_words))
            pixels += len(words)

            # Compare the empty planes with the documented list
            color, last = EMPTY_LAST_ROW[height % 4]
            expected = {(0, "B", p) for p in (2, 3)} | {(height - 1, color, p) for p in last}
            found = {(y, c, p) for (y, c, p) in empty}
            empty_ok &= found == expected
            print(f"      {height} x {width} {pattern}: {len(words)} pixels, "
                  f"{sum(a != b for a, b in zip(words, plain_words))} mismatches", flush=True)
    report("frame size residues against the plain model", mismatches == 0 and empty_ok,
           f"{pixels} pixels in 16 frames, {mismatches} mismatches, empty planes as documented: {empty_ok}")


def check_corrupted():
    # Break the tables on purpose and expect the checks to notice
    raw = make_case.make_frame("random", 8, 16, 5, 0)
    good, _ = plain_frame(raw.tolist(), 0x36, 64, 16)
    saved = model.RECIPROCAL_TABLE.copy()
    try:
        model.RECIPROCAL_TABLE ^= 1 << 12
        bad = model.pixel_words(raw)
    finally:
        model.RECIPROCAL_TABLE[:] = saved
    table_caught = sum(a != b for a, b in zip(good, bad))

    saved = model.COUNT_TABLE.copy()
    try:
        model.COUNT_TABLE[3] -= 1
        flat = model.process(np.full((12, 20), 511), eps_color=1, eps_angle=1)
    finally:
        model.COUNT_TABLE[:] = saved
    count_caught = int(np.sum(flat["planes"] != 511) - np.sum(flat["planes"] == 508))
    restored = model.pixel_words(raw) == good
    report("corrupted tables are caught", table_caught > 0 and count_caught > 0 and restored,
           f"T with bit 12 flipped: {table_caught} of {len(good)} pixels differ from the plain model; "
           f"RN[3] one low: {count_caught} flat planes leave 511")


def check_polar():
    height, width = 16, 64
    worst = np.zeros(9)
    for frame in range(3):
        raw = make_case.make_frame("polar", height, width, 1, frame)
        error = model.process(raw)["stokes"] - make_case.polar_truth(height, width, frame)
        worst = np.maximum(worst, np.abs(error[:, 3:-3, 5:-5]).max(axis=(1, 2)))
    names = [f"{c} {s}" for c in "RGB" for s in ("S0", "S1", "S2")]
    print("info  polarized scene, inside rows 3 to H-4 and columns 5 to W-6, largest error against the "
          "scene (8-bit units): " + ", ".join(f"{n} {v:.1f}" for n, v in zip(names, worst)), flush=True)


def check_case_files():
    scratch = os.path.join(os.path.dirname(HERE), "build", "model")
    os.makedirs(scratch, exist_ok=True)
    directory = tempfile.mkdtemp(prefix="make_case_", dir=scratch)
    name = os.path.join(directory, "check")
    arguments = ["--out", name, "--width", "20", "--height", "9", "--frames", "2",
                 "--pattern", "random,vstep", "--seed", "4", "--eps-color", "64,1"]
    make_case.main(arguments)
    with open(name + "_raw.hex") as handle:
        raw_lines = handle.read().splitlines()
    with open(name + "_out.hex") as handle:
        out_lines = handle.read().splitlines()
    with open(name + ".txt") as handle:
        info = handle.read().splitlines()
    headers = raw_lines[0].startswith("// generated by model/make_case.py") and out_lines[0] == raw_lines[0]
    raw = np.array([int(v, 16) for v in raw_lines[1:]]).reshape(2, 9, 20)
    words = [int(v, 16) for v in out_lines[1:]]
    expected = model.pixel_words(raw[0], 0x36, 64, 16) + model.pixel_words(raw[1], 0x36, 1, 16)
    passed = (headers and words == expected and all(len(v) == 3 for v in raw_lines[1:])
              and all(len(v) == 18 for v in out_lines[1:]) and not np.array_equal(raw[0], raw[1])
              and info[0] == "width 20 height 9 frames 2 angle_order 54 eps_color 64 eps_angle 16"
              and info[1] == "raw_pixels 360 out_pixels 360")
    report("case files", passed, f"{len(raw_lines) - 1} raw and {len(out_lines) - 1} output lines read back from {directory}")


def check_figures():
    line_cycles = 640 * 120 / 18
    passed = (model.last_input(0, 0, 16, 640) == (6, 8) and model.last_input(15, 639, 16, 640) == (15, 639)
              and model.SLOT_CYCLES == 6)
    report("throughput and latency figures", passed,
           f"slot {model.SLOT_CYCLES} cycles a pixel, output (y, x) waits for raw (y+{model.REACH_ROWS}, "
           f"x+{model.REACH_COLUMNS}), bound for a 640-pixel line at 18 MHz "
           f"{model.latency_bound(line_cycles):.0f} cycles")


def check_speed():
    raw = make_case.make_frame("random", 16, 640, 9, 0)
    start = time.time()
    words = model.pixel_words(raw)
    elapsed = time.time() - start
    report("speed", elapsed < 5 and len(words) == 10240, f"640 x 16 frame in {elapsed:.2f} s (limit 5 s)")


def main():
    start = time.time()
    checks = [check_tables, check_reciprocal, check_regression, check_widths, check_flat, check_noise,
              check_steps, check_residues, check_corrupted, check_polar, check_case_files, check_figures,
              check_speed]
    for check in checks:
        print(f"run   {check.__name__}", flush=True)
        try:
            check()
        except Exception as error:
            report(check.__name__, False, f"crashed: {error!r}")
    print(f"{len(results)} checks in {time.time() - start:.1f} s")

    # Hold the failures to the listed misses, which must still fail
    listed = read_listed_misses()
    failed = [name for name, passed in results if not passed and name not in listed]
    missed = [name for name, passed in results if not passed and name in listed]
    mended = [name for name, passed in results if passed and name in listed]
    unknown = [name for name in listed if name not in [result[0] for result in results]]
    for name in missed:
        print(f"miss  {name}: listed in model/misses ({listed[name]})")
    for name in mended:
        print(f"FAIL  {name}: passes now, so its row in model/misses must go")
    for name in unknown:
        print(f"FAIL  {name}: listed in model/misses, but no check has this name")
    failed += mended + unknown
    if failed:
        print(f"FAIL {len(failed)} of {len(results)}: " + "; ".join(failed))
        return 1
    print(f"PASS {len(results) - len(missed)} of {len(results)}, {len(missed)} listed misses")
    return 0


def read_listed_misses():
    listed = {}
    path = Path(__file__).with_name("misses")
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, separator, reason = line.partition("  ")
        if not separator or not reason.strip():
            raise SystemExit(f"model/misses: no reason on line '{line}'")
        listed[name.strip()] = reason.strip()
    return listed


if __name__ == "__main__":
    sys.exit(main())
