#!/usr/bin/env python3
"""Regression lane test vectors"""

import argparse
import os
import random
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import baotou_model as model  # noqa: E402

# Port widths of regress_lane
WIDTHS = dict(count=6, sum_x=15, sum_xx=25, sum_y=15, sum_xy=25, x0=10, eps=16, fallback=10)
FIELDS = ("count", "sum_x", "sum_xx", "sum_y", "sum_xy", "x0", "eps", "fallback")


def top(name):
    return (1 << WIDTHS[name]) - 1


def attach_expected(vectors):
    """Estimates from the reference model; an empty box gives the fallback."""
    columns = {name: np.array([vector[name] for vector in vectors], dtype=np.int64)
               for name in FIELDS}
    n = np.maximum(columns["count"], 1)
    eps = np.maximum(columns["eps"], 1)
    estimate = model.regress(n, columns["sum_x"], columns["sum_xx"], columns["sum_y"],
                             columns["sum_xy"], columns["x0"], eps)
    estimate = np.where(columns["count"] == 0, columns["fallback"], estimate)
    for vector, value in zip(vectors, estimate):
        vector["expected"] = int(value)
    return columns


def tally_features(columns):
    """How many vectors reach each special case, from the plan's steps 1 to 11."""
    n = columns["count"]
    sx, sxx, sy, sxy = columns["sum_x"], columns["sum_xx"], columns["sum_y"], columns["sum_xy"]
    full = np.maximum(n, 1)
    eps = np.maximum(columns["eps"], 1)
    base = full * sxx - sx * sx
    denominator = np.maximum(base, 0) + eps * full * full
    numerator = full * sxy - sx * sy
    shift = np.frexp(denominator.astype(np.float64))[1].astype(np.int64) - 1
    r = model.reciprocal((denominator << 16) >> shift)
    slope = (numerator * r) >> (shift + 4)
    clamped = np.clip(slope, -(1 << 17), (1 << 17) - 1)
    w = sy + ((clamped * (full * columns["x0"] - sx)) >> 12)
    value = (w * model.COUNT_TABLE[full]) >> 16
    live = n > 0
    tally = {
        "empty": n == 0,
        "n = 1": n == 1,
        "eps 0": live & (columns["eps"] == 0),
        "eps 65535": live & (columns["eps"] == top("eps")),
        "negative D0": live & (base < 0),
        "negative N": live & (numerator < 0),
        "slope clamped high": live & (slope > (1 << 17) - 1),
        "slope clamped low": live & (slope < -(1 << 17)),
        "estimate clamped at 0": live & (value < 0),
        "estimate clamped at 1023": live & (value > 1023),
    }
    for leading in range(32):
        tally[f"L = {leading:2d}"] = live & (shift == leading)
    return {name: int(np.count_nonzero(mask)) for name, mask in tally.items()}


def make(count=0, sum_x=0, sum_xx=0, sum_y=0, sum_xy=0, x0=0, eps=1, fallback=0):
    vector = dict(count=count, sum_x=sum_x, sum_xx=sum_xx, sum_y=sum_y, sum_xy=sum_xy,
                  x0=x0, eps=eps, fallback=fallback)
    for name in FIELDS:
        if not 0 <= vector[name] <= top(name):
            raise ValueError(f"{name} = {vector[name]} does not fit the port")
    return vector


def from_samples(guides, raws, x0, eps, color_pass):
    """Sums of one box as the color pass or the angle pass forms them."""
    n = len(guides)
    sum_x = sum(guides)
    sum_y = sum(raws)
    if color_pass:
        sum_xx = 4 * sum(g * g // 4 for g in guides) + n // 2
        sum_xy = 4 * sum(g * r // 4 for g, r in zip(guides, raws))
    else:
        sum_xx = sum(g * g for g in guides)
        sum_xy = sum(g * r for g, r in zip(guides, raws))
    return make(n, sum_x, sum_xx, sum_y, sum_xy, x0, eps, random.randrange(1024))


def directed():
    vectors = []

    # Empty box, with the other inputs at random and at their limits
    for fallback in (0, 1, 511, 1023):
        vectors.append(make(0, top("sum_x"), top("sum_xx"), top("sum_y"), top("sum_xy"),
                            top("x0"), top("eps"), fallback))
        vectors.append(make(0, 0, 0, 0, 0, 0, 0, fallback))
    for _ in range(64):
        vectors.append(make(0, *(random.randrange(top(name) + 1) for name in FIELDS[1:])))

    # One sample
    for g, r in ((0, 0), (1023, 1023), (0, 1023), (1023, 0), (512, 300)):
        for x0 in (0, g, 1023):
            for eps in (0, 1, 64, top("eps")):
                vectors.append(make(1, g, g * g, r, g * r, x0, eps))

    # eps at 0 and 65535 with a flat and a sloped box
    for eps in (0, top("eps")):
        for n in (1, 2, 9, 25, 63):
            vectors.append(make(n, 100 * n, 10000 * n, 200 * n, 20000 * n, 100, eps))
            vectors.append(make(n, 100 * n, 10000 * n + 5000 * n, 200 * n, 20000 * n + 9000 * n,
                                900, eps))

    # D0 negative: Sx^2 above n Sxx
    for n in (1, 2, 7, 25, 63):
        sx = min(top("sum_x"), 1000 * n)
        vectors.append(make(n, sx, 0, 500 * n // 2, 0, 512, 1))
        vectors.append(make(n, sx, sx * sx // n // 2, 300, 12345, 0, 0))

    # Largest color-pass sums, and every input at its top
    for sxx, sxy in ((top("sum_xx"), top("sum_xy")), (top("sum_xx") - 1, top("sum_xy") - 7),
                     (top("sum_xx"), 0), (0, top("sum_xy"))):
        for x0 in (0, 1023):
            vectors.append(make(25, 25575, sxx, 25575, sxy, x0, 64))
            vectors.append(make(25, 25575, sxx, 0, sxy, x0, 0))
    vectors.append(make(*(top(name) for name in FIELDS)))
    vectors.append(make(top("count"), top("sum_x"), top("sum_xx"), 0, 0, 0, 0, 0))
    vectors.append(make(top("count"), 0, top("sum_xx"), top("sum_y"), top("sum_xy"), top("x0"),
                        top("eps"), 0))

    # Negative N, and the slope clamped at both ends with D at its floor
    for n in (1, 2, 5, 25, 63):
        vectors.append(make(n, min(top("sum_x"), 1023 * n), 1023 * 1023 * n // 1023,
                            min(top("sum_y"), 1023 * n), 0, 0, 1))
        vectors.append(make(n, 0, 0, 0, top("sum_xy"), 1, 1))
        vectors.append(make(n, 0, 0, 0, top("sum_xy"), top("x0"), 1))
        vectors.append(make(n, min(top("sum_x"), 500 * n), (500 * 500) * n, min(top("sum_y"), 200 * n),
                            0, 1023, 1))

    # Estimate clamped at 0 and at 1023
    for n in (1, 3, 25, 63):
        vectors.append(make(n, 0, 100, 0, 0, 0, 1))
        vectors.append(make(n, 20 * n, 400 * n + 10 * n, 0, 0, 1023, 1))
        vectors.append(make(n, 200 * n, 40000 * n + 900 * n, min(top("sum_y"), 1023 * n),
                            min(top("sum_xy"), 1023 * 200 * n + 30000 * n), 1023, 1))
        vectors.append(make(n, 0, 0, min(top("sum_y"), 1023 * n), 0, 0, 1))

    # Flat boxes as both passes form them
    for value in (0, 1, 2, 511, 512, 1022, 1023):
        for n in (1, 2, 3, 4, 6, 9, 12, 16, 25):
            for eps in (0, 1, 64):
                vectors.append(from_samples([value] * n, [value] * n, value, eps, True))
                c8 = value >> 2
                vectors.append(from_samples([c8] * min(n, 9), [value] * min(n, 9), c8, eps, False))
    return vectors


def seed_sweep(repeats):
    """Every d from 2^16 to 2^17 - 1, repeats times.

    With n = 1, Sx = 800 and x0 near 0, u is about -800, so v is large and
    negative and Sy brings w back into range. A change of r by one unit then
    moves the estimate in 40 to 80 percent of the vectors, and the repeats
    with other slopes and offsets catch what one vector misses.
    """
    vectors = []
    for _ in range(repeats):
        for d in range(1 << 16, 1 << 17):
            eps = random.randrange(1, 256)
            sum_x = 800
            x0 = random.randrange(16)
            slope = random.randrange(100000, 131072)
            offset = -((slope * (sum_x - x0)) >> 12)
            sum_y = min(top("sum_y"), random.randrange(1024) - offset)
            numerator = (slope * d) >> 12
            vectors.append(make(1, sum_x, d - eps + sum_x * sum_x, sum_y, numerator + sum_x * sum_y,
                                x0, eps))
    return vectors


def every_leading_one(per_value):
    """D with its leading one at each position from 0 to 31."""
    vectors = []
    for leading in range(32):
        made = 0
        while made < per_value:
            n = 1 if leading < 24 else random.randint(2, 63)
            eps = random.randrange(1, 1 << 16) if leading >= 24 else random.randrange(1, 1 << min(16, max(1, leading)))
            sum_x = random.randrange(min(top("sum_x"), 64 * n) + 1)
            denominator = random.randrange(1 << leading, 1 << (leading + 1))
            rest = denominator - eps * n * n + sum_x * sum_x
            if rest < 0 or rest % n or rest // n > top("sum_xx"):
                continue
            sum_y = random.randrange(top("sum_y") + 1)
            sum_xy = random.randrange(top("sum_xy") + 1)
            vectors.append(make(n, sum_x, rest // n, sum_y, sum_xy, random.randrange(1024), eps))
            made += 1
    return vectors


def realistic(count):
    vectors = []
    for index in range(count):
        color_pass = index % 2 == 0
        n = random.randint(1, 25 if color_pass else 9)
        center = random.randrange(1024 if color_pass else 256)
        spread = random.choice((0, 1, 4, 32, 256))
        limit = 1023 if color_pass else 255
        guides = [min(limit, max(0, center + random.randint(-spread, spread))) for _ in range(n)]
        slope = random.uniform(-3.0, 3.0) if color_pass else random.uniform(0.0, 8.0)
        offset = random.uniform(-200.0, 200.0)
        noise = random.choice((0, 2, 20, 200))
        raws = [min(1023, max(0, int(offset + slope * g + random.gauss(0, noise + 0.01))))
                for g in guides]
        x0 = min(limit, max(0, center + random.randint(-2 * spread - 2, 2 * spread + 2)))
        eps = random.choice((0, 1, 16, 64, 1000, random.randrange(1 << 16)))
        vectors.append(from_samples(guides, raws, x0, eps, color_pass))
    return vectors


def full_range(count):
    """Every field at random over its port, half of them on a log scale."""
    vectors = []
    for index in range(count):
        fields = []
        for name in FIELDS:
            if index % 2 and name != "count":
                bits = random.randint(0, WIDTHS[name])
                fields.append(random.randrange(1 << bits) if bits else 0)
            else:
                fields.append(random.randrange(top(name) + 1))
        vectors.append(make(*fields))
    return vectors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("-o", "--output", default=os.path.join(ROOT, "build", "lane", "regress_vectors.hex"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=20000, help="vectors of each random kind")
    parser.add_argument("--sweeps", type=int, default=3, help="passes over every d")
    args = parser.parse_args()
    random.seed(args.seed)

    # Collect the vectors
    groups = [("directed", directed()), ("every L", every_leading_one(64)),
              ("realistic", realistic(args.random)), ("full range", full_range(args.random))]
    if args.sweeps:
        groups.append(("every d", seed_sweep(args.sweeps)))
    vectors = []
    for name, group in groups:
        print(f"make_regress_vectors: {len(group)} {name} vectors")
        vectors += group

    # Attach the model's estimates and tally the special cases
    tally = tally_features(attach_expected(vectors))
    for feature in sorted(tally):
        print(f"make_regress_vectors: {tally[feature]:7d} {feature}")
    missing = [feature for feature, hits in tally.items() if hits == 0]
    if missing:
        sys.exit(f"make_regress_vectors: no vector reaches {', '.join(missing)}")

    # Write one count word, then nine words a vector
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("// Generated by tests/unit/make_regress_vectors.py from the reference model\n")
        handle.write("// count sum_x sum_xx sum_y sum_xy x0 eps fallback expected\n")
        handle.write(f"{len(vectors):08x}\n")
        for vector in vectors:
            words = [vector[name] for name in FIELDS] + [vector["expected"]]
            handle.write(" ".join(f"{word:08x}" for word in words) + "\n")
    print(f"make_regress_vectors: wrote {len(vectors)} vectors to {args.output}")


if __name__ == "__main__":
    main()
