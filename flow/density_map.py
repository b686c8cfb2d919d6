#!/usr/bin/env python3
# Density report and map

import argparse
import json
import os
import pathlib
import re
import struct
import sys
import xml.etree.ElementTree as ElementTree
import zlib

import klayout.db as kdb

TOP = "baotou"
TILE = 100.0

# Layer, drawing and fill datatypes, and the kit's rule names for the die and each window
LAYERS = [
    ("Activ", 1, ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3"), "AFil_g_w"),
    ("GatPoly", 5, ("GFil_g", None), (None, None), None),
    ("Metal1", 8, ("M1_j", "M1_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal2", 10, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal3", 30, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal4", 50, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("Metal5", 67, ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k"), "MFil_h_w"),
    ("TopMetal1", 126, ("TM1_c", "TM1_d"), (None, None), None),
    ("TopMetal2", 134, ("TM2_c", "TM2_d"), (None, None), None),
]


def fail(message):
    sys.exit(f"density_map: {message}")


def read_rules():
    path = (pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"
            / "rule_decks" / "sg13g2_tech_default.json")
    return json.loads(path.read_text())["drc_rules"]


def read_deck(run_dir):
    """Die densities from the deck's log and the number of markers of each rule in its report."""
    logs = list(run_dir.glob("*_density.log"))
    reports = list(run_dir.glob("*.lyrdb"))
    if len(logs) != 1 or len(reports) != 1:
        fail(f"expected one density log and one report in {run_dir}, found {len(logs)} and {len(reports)}")
    densities = {}
    for line in logs[0].read_text(errors="replace").splitlines():
        match = re.search(r": (\w+)\s+Density % =\s*([\d.]+)%", line)
        if match:
            densities[match.group(1)] = float(match.group(2)) / 100
    missing = [name for name, *_ in LAYERS if name not in densities]
    if missing:
        fail(f"the deck's log {logs[0]} gives no density for {', '.join(missing)}")
    try:
        root = ElementTree.parse(reports[0]).getroot()
    except ElementTree.ParseError as error:
        fail(f"cannot read {reports[0]}: {error}")
    markers = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        markers[category] = markers.get(category, 0) + 1
    return densities, markers


class TileAreas(kdb.TileOutputReceiver):
    def __init__(self, areas, name, die):
        self.areas = areas
        self.name = name
        self.die = die

    def put(self, ix, iy, tile, area, dbu, clip):
        column = round((tile.left * dbu - self.die.left) / TILE)
        row = round((tile.bottom * dbu - self.die.bottom) / TILE)
        self.areas[self.name][(column, row)] = area * dbu * dbu


def tile_areas(layout, die, threads):
    """Merged area of each layer's drawing and fill in each tile of TILE um, in um2."""
    top = layout.cell(TOP)
    processor = kdb.TilingProcessor()
    processor.dbu = layout.dbu
    processor.frame = die
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left, die.bottom)
    processor.threads = threads
    areas = {}
    for name, number, *_ in LAYERS:
        shapes = []
        for datatype in (0, 22):
            index = layout.find_layer(number, datatype)
            if index is not None:
                processor.input(f"{name}_{datatype}", top.begin_shapes_rec(index))
                shapes.append(f"{name}_{datatype}")
        if not shapes:
            fail(f"{name} has no shapes")
        areas[name] = {}
        processor.output(f"{name}_area", TileAreas(areas, name, die))
        processor.queue(f"_output({name}_area, (({' + '.join(shapes)}) & _tile).area)")
    processor.execute("density map")
    return areas


def window_density(tiles, die, x0, y0, size):
    """Density of a window from the tiles it covers, each counted by its overlap."""
    total = 0.0
    first_x, first_y = int((x0 - die.left) // TILE), int((y0 - die.bottom) // TILE)
    last_x, last_y = int((x0 + size - die.left) // TILE), int((y0 + size - die.bottom) // TILE)
    for ix in range(first_x, last_x + 1):
        for iy in range(first_y, last_y + 1):
            left, bottom = die.left + ix * TILE, die.bottom + iy * TILE
            right, top = min(left + TILE, die.right), min(bottom + TILE, die.top)
            overlap_x = max(0.0, min(right, x0 + size) - max(left, x0))
            overlap_y = max(0.0, min(top, y0 + size) - max(bottom, y0))
            if overlap_x > 0 and overlap_y > 0:
                total += tiles.get((ix, iy), 0.0) * overlap_x * overlap_y / ((right - left) * (top - bottom))
    return total / (size * size)


def windows(die, size):
    """Lower left corners of the deck's windows: a grid from the lower left corner at half
    a window's step, and a last row and column that end on the die's top and right edges."""
    step = size / 2
    xs = [die.left + step * index for index in range(int((die.width() - size) // step) + 1)]
    ys = [die.bottom + step * index for index in range(int((die.height() - size) // step) + 1)]
    if xs[-1] + size < die.right:
        xs.append(die.right - size)
    if ys[-1] + size < die.top:
        ys.append(die.top - size)
    return [(x, y) for x in xs for y in ys]


def write_png(path, areas, die):
    """One grey panel a layer, left to right in the table's order, a pixel square for each
    tile, darker for denser."""
    columns = int(-(-die.width() // TILE))
    rows = int(-(-die.height() // TILE))
    scale, gap = 4, 6
    width = len(LAYERS) * (columns * scale + gap)
    lines = []
    for row in range(rows * scale - 1, -1, -1):
        line = bytearray([0])
        for name, *_ in LAYERS:
            for column in range(columns * scale):
                tile = (column // scale, row // scale)
                left, bottom = die.left + tile[0] * TILE, die.bottom + tile[1] * TILE
                tile_area = (min(left + TILE, die.right) - left) * (min(bottom + TILE, die.top) - bottom)
                density = areas[name].get(tile, 0.0) / tile_area
                line.append(255 - min(255, round(255 * density)))
            line.extend([255] * gap)
        lines.append(bytes(line))
    height = len(lines)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(lines)))
                     + chunk(b"IEND", b""))


def percent(value):
    return f"{100 * value:5.1f}%"


def limits(rules, keys):
    low, high = (rules[key] if key else None for key in keys)
    if low is None and high is None:
        return "-"
    return f"{100 * low:.0f}" + (f" to {100 * high:.0f}%" if high is not None else "% min")


def main():
    parser = argparse.ArgumentParser(description="Report the deck's density results and a map of windows.")
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--run-dir", required=True, type=pathlib.Path)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--png", type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Read the deck's results
    rules = read_rules()
    densities, markers = read_deck(args.run_dir)
    print(f"density_map: the deck gives {len(densities)} layer densities and {sum(markers.values())} markers")

    # Measure every tile of the sealed and filled layout
    layout = kdb.Layout()
    layout.read(str(args.gds))
    top = layout.cell(TOP)
    index = layout.find_layer(39, 4)
    if top is None or index is None:
        fail(f"{args.gds} has no top cell {TOP} or no seal ring boundary")
    die = top.dbbox_per_layer(index)
    areas = tile_areas(layout, die, args.threads)
    print(f"density_map: measured {len(areas)} layers in {TILE:.0f} um tiles over {die}")

    # Tabulate the die and the lowest and highest window of each layer
    die_area = die.width() * die.height()
    summary = []
    lowest = []
    for name, _, die_keys, window_keys, size_key in LAYERS:
        own = sum(areas[name].values()) / die_area
        row = [name, percent(densities[name]), percent(own), limits(rules, die_keys)]
        if size_key:
            size = rules[size_key]
            values = sorted((window_density(areas[name], die, x, y, size), x, y) for x, y in windows(die, size))
            low, high = values[0], values[-1]
            row += [f"{percent(low[0])} at {low[1]:.0f},{low[2]:.0f}", f"{percent(high[0])} at {high[1]:.0f},{high[2]:.0f}",
                    limits(rules, window_keys)]
            lowest += [(name, value, x, y, size) for value, x, y in values[:3]]
        else:
            row += ["-", "-", "-"]
        summary.append(row)

    # Write the report
    verdict = "pass" if not markers else "FAIL: " + ", ".join(f"{rule} ({count})" for rule, count in sorted(markers.items()))
    heads = ["Layer", "Die (deck)", "Die (tiles)", "Die limits", "Lowest window", "Highest window", "Window limits"]
    widths = [max(len(str(row[column])) for row in summary + [heads]) for column in range(len(heads))]
    lines = [f"Density of {args.gds.name}, top cell {TOP}, die {die.width():.2f} x {die.height():.2f} um",
             f"Kit deck (run_drc.py --density_only): {verdict}",
             "Windows are 800 x 800 um at a 400 um step, as in the deck, and named by their lower left corner in um.",
             f"Their densities here come from {TILE:.0f} um tiles, each counted by its overlap with the window.",
             ""]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
              for row in [heads] + summary]
    lines += ["", "Three lowest windows of each layer", ""]
    lines += [f"{name:<10} {x:7.0f} {y:7.0f} to {x + size:7.0f} {y + size:7.0f}  {percent(value)}"
              for name, value, x, y, size in lowest]
    if args.png:
        write_png(args.png, areas, die)
        lines += ["", f"{args.png.name}: one panel a layer in the table's order, one pixel square a tile, darker is denser."]
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if markers:
        sys.exit(1)


if __name__ == "__main__":
    main()
