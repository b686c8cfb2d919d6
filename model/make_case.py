#!/usr/bin/env python3
"""Test case generator"""

import argparse
import math
import os
import shlex
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import baotou_model as model

# Polarized scene: base intensity, degree and angle (degrees) of each color
POLAR_SCENE = {
    model.RED: (480, 0.40, 20.0),
    model.GREEN: (560, 0.25, 75.0),
    model.BLUE: (400, 0.60, 140.0),
}
POLAR_ROTATION_PER_FRAME = 30.0


def polar_intensity(width):
    # Let the base intensity rise from 0.75 to 1.25 times its value across the frame
    return 0.75 + 0.5 * np.arange(width) / max(width - 1, 1)


def polar_frame(height, width, angle_order, frame):
    colors, positions = model.mosaic(height, width)
    codes = np.array(model.angle_codes(angle_order))
    polarizer = np.radians(45.0 * codes[positions])
    scale = polar_intensity(width)[None, :]
    raw = np.zeros((height, width))
    for color, (base, degree, angle) in POLAR_SCENE.items():
        rotation = np.radians(angle + POLAR_ROTATION_PER_FRAME * frame)
        value = base * scale * (1 + degree * np.cos(2 * (polarizer - rotation)))
        raw = np.where(colors == color, value, raw)
    return np.clip(np.rint(raw), 0, 1023).astype(np.int64)


def polar_truth(height, width, frame):
    """Expected S0, S1, S2 (8-bit scale, float) of each color for the polar pattern."""
    scale = polar_intensity(width)[None, :] * np.ones((height, 1))
    truth = np.zeros((9, height, width))
    for color, (base, degree, angle) in POLAR_SCENE.items():
        rotation = np.radians(angle + POLAR_ROTATION_PER_FRAME * frame)
        intensity = base * scale
        truth[3 * color] = intensity / 4
        truth[3 * color + 1] = intensity * degree * math.cos(2 * rotation) / 4
        truth[3 * color + 2] = intensity * degree * math.sin(2 * rotation) / 4
    return truth


def numbers(fields, defaults):
    values = [float(f) for f in fields] + list(defaults[len(fields):])
    return values


def make_frame(pattern, height, width, seed, frame, angle_order=model.DEFAULT_ANGLE_ORDER):
    """One raw frame (H x W, 10-bit) for a pattern string."""
    name, *fields = pattern.split(":")
    rng = np.random.default_rng(seed + frame)
    y, x = np.mgrid[0:height, 0:width]

    if name == "random":
        raw = rng.integers(0, 1024, size=(height, width))
    elif name == "flat":
        (value,) = numbers(fields, [None])
        raw = np.full((height, width), value)
    elif name == "noise":
        value, sigma = numbers(fields, [None, None])
        raw = np.rint(rng.normal(value, sigma, size=(height, width)))
    elif name == "vstep":
        low, high, column = numbers(fields, [200, 800, width // 2 + frame])
        raw = np.where(x < column, low, high)
    elif name == "hstep":
        low, high, row = numbers(fields, [200, 800, height // 2 + frame])
        raw = np.where(y < row, low, high)
    elif name == "ramp":
        # Mirror the ramp on odd frames so that frames differ
        across = x if frame % 2 == 0 else width - 1 - x
        raw = (3 * across * 1023 // max(width - 1, 1) + y * 1023 // max(height - 1, 1)) // 4
    elif name == "polar":
        raw = polar_frame(height, width, angle_order, frame)
    else:
        raise ValueError(f"unknown pattern {pattern!r}")
    return np.clip(np.asarray(raw), 0, 1023).astype(np.int64)


def per_frame(text, frames, convert=str):
    items = [convert(item) for item in text.split(",")]
    return [items[min(k, len(items) - 1)] for k in range(frames)]


def integer(text):
    return int(text, 0)


def parse(argv):
    parser = argparse.ArgumentParser(description="Write raw input and expected output of a test case.")
    parser.add_argument("--out", required=True, help="path and name of the case, e.g. tests/cases/random_32x12")
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--height", type=int, required=True)
    parser.add_argument("--frames", type=int, default=1)
    parser.add_argument("--pattern", default="random",
                        help="random, flat:V, noise:V:SIGMA, vstep[:LOW:HIGH:COLUMN], "
                             "hstep[:LOW:HIGH:ROW], ramp or polar; a comma list gives one a frame")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--angle-order", default="0x36", help="one value or a comma list, one a frame")
    parser.add_argument("--eps-color", default="64", help="one value or a comma list, one a frame")
    parser.add_argument("--eps-angle", default="16", help="one value or a comma list, one a frame")
    args = parser.parse_args(argv)

    if not model.MIN_WIDTH <= args.width <= model.MAX_WIDTH:
        parser.error(f"width must be {model.MIN_WIDTH} to {model.MAX_WIDTH}")
    if not model.MIN_HEIGHT <= args.height <= model.MAX_HEIGHT:
        parser.error(f"height must be {model.MIN_HEIGHT} to {model.MAX_HEIGHT}")
    if args.frames < 1:
        parser.error("frames must be at least 1")
    args.patterns = per_frame(args.pattern, args.frames)
    args.angle_orders = per_frame(args.angle_order, args.frames, integer)
    args.eps_colors = per_frame(args.eps_color, args.frames, integer)
    args.eps_angles = per_frame(args.eps_angle, args.frames, integer)
    if any(not 0 <= v <= 0xFF for v in args.angle_orders):
        parser.error("angle order is 8 bits")
    if any(not 0 <= v <= 0xFFFF for v in args.eps_colors + args.eps_angles):
        parser.error("eps registers are 16 bits")
    return args


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    args = parse(argv)
    header = "// generated by model/make_case.py " + " ".join(shlex.quote(a) for a in argv)
    directory = os.path.dirname(args.out)
    if directory:
        os.makedirs(directory, exist_ok=True)

    raw_lines = [header]
    out_lines = [header]
    frame_lines = []
    for frame in range(args.frames):
        pattern = args.patterns[frame]
        angle_order = args.angle_orders[frame]
        eps_color = args.eps_colors[frame]
        eps_angle = args.eps_angles[frame]
        print(f"frame {frame}: {pattern} {args.width}x{args.height}", flush=True)

        raw = make_frame(pattern, args.height, args.width, args.seed, frame, angle_order)
        words = model.pixel_words(raw, angle_order, eps_color, eps_angle)
        raw_lines += [f"{value:03x}" for value in raw.ravel()]
        out_lines += [f"{word:018x}" for word in words]
        frame_lines.append(f"frame {frame} pattern {pattern} angle_order {angle_order} "
                           f"eps_color {eps_color} eps_angle {eps_angle}")

    # Write the case
    with open(args.out + "_raw.hex", "w") as handle:
        handle.write("\n".join(raw_lines) + "\n")
    with open(args.out + "_out.hex", "w") as handle:
        handle.write("\n".join(out_lines) + "\n")
    pixels = args.width * args.height * args.frames
    with open(args.out + ".txt", "w") as handle:
        handle.write(f"width {args.width} height {args.height} frames {args.frames} "
                     f"angle_order {args.angle_orders[0]} eps_color {args.eps_colors[0]} "
                     f"eps_angle {args.eps_angles[0]}\n")
        handle.write(f"raw_pixels {pixels} out_pixels {pixels}\n")
        handle.write("\n".join(frame_lines) + "\n")
        handle.write(header[3:] + "\n")
    print(f"wrote {args.out}_raw.hex, {args.out}_out.hex and {args.out}.txt ({pixels} pixels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
