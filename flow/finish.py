#!/usr/bin/env python3
# Seal ring and fill

import argparse
import multiprocessing
import os
import pathlib
import subprocess
import sys
import time

import klayout.db as kdb

TOP = "baotou"
FILLER = 22

# Kit layers
ACTIV = 1
GATPOLY = 5
CONT = 6
NSD = 7
METAL1 = 8
METAL2 = 10
PSD = 14
TRANS = 26
SALBLOCK = 28
METAL3 = 30
NWELL = 31
NBULAY = 32
EDGESEAL = 39
DFPAD = 41
PWELL = 46
METAL4 = 50
METAL5 = 67
TOPMETAL1 = 126
TOPMETAL2 = 134

# Keep-outs in um
SEAL_MARGIN = 5.0
CELL_MARGIN = 1.5
PAD_MARGIN = 4.0
PLL_MARGIN = 5.0
SRAM_MARGIN = 1.0
BONDPAD_TO_SEAL = 25.0

# Standard cells carry NWell 0.39 um and Metal1 0.22 um past their outline, so the
# front-end fill keeps 1.5 um from every outline and the Metal1 fill 0.75 um
ROW_CELL_MARGIN = 0.75

# Metal fill is chosen tile by tile so that each 100 um tile holds at most TARGET of
# the layer, which stays clear of the kit's 60% global and 75% window maxima
TILE = 100.0
TARGET = 0.55

# Metal fill takes the free space of each tile, at the keep-out from the layer's own shapes,
# cut into squares centred on a pitch that divides the tile. The largest square size that
# keeps the tile at or below the target is taken, so squares of neighbouring tiles stay apart
# by the pitch less the largest size. Pieces narrower than the minimum width are dropped,
# and so is every piece that still breaks the width or space rule where free space ends in
# steps. Metal1 fills the space between the rails of the row fill cells the same way.
# Clock wires keep the metal fill further away than other shapes do, on their own layer and
# on the metal layers next to it (the clock keep-out below). In run r23 the fill at the
# keep-out alone added 26% to the clock nets' capacitance and 14% to the other nets', and
# it delayed the clock to the farther branches of the tree most, by up to 0.33 ns at the
# slow corner
CLOCK_MARGIN = 2.0
METALS = [
    # name, layer, keep-out, clock keep-out, minimum width, space, pitch, square sizes (um)
    ("Metal1", METAL1, 0.5, CLOCK_MARGIN, 1.0, 0.42, 5.0, (4.55, 3.5, 2.5, 1.5)),
    ("Metal2", METAL2, 0.5, CLOCK_MARGIN, 1.0, 0.42, 5.0, (4.55, 3.5, 2.5, 1.5)),
    ("Metal3", METAL3, 0.5, CLOCK_MARGIN, 1.0, 0.42, 5.0, (4.55, 3.5, 2.5, 1.5)),
    ("Metal4", METAL4, 0.5, CLOCK_MARGIN, 1.0, 0.42, 5.0, (4.55, 3.5, 2.5, 1.5)),
    ("Metal5", METAL5, 0.5, CLOCK_MARGIN, 1.0, 0.42, 5.0, (4.55, 3.5, 2.5, 1.5)),
    ("TopMetal1", TOPMETAL1, 3.1, CLOCK_MARGIN, 5.0, 3.0, 12.5, (9.4, 7.5, 5.0)),
    ("TopMetal2", TOPMETAL2, 3.1, CLOCK_MARGIN, 5.0, 3.0, 12.5, (9.4, 7.5, 5.0)),
]

# Wire width of each routing layer of METALS, as the DEF names it, in um
WIRE_WIDTHS = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2, "Metal5": 0.2,
               "TopMetal1": 1.64, "TopMetal2": 2.0}

# Front-end fill: an Activ tile and a GatPoly bar beside it in each 5 um square, as
# (x0, y0, x1, y1); at least 0.45 um apart, so that GatPoly never crosses the Activ fill
FEOL_PITCH = 5.0
FEOL_ACTIV = (0.0, 0.0, 2.8, 4.55)
FEOL_GATPOLY = (3.3, 0.2, 4.55, 4.35)

# The kit's drawing grid in dbu of 1 nm, on which every fill shape must lie
GRID = 5

# Layers that the SRAMs fill up to their outline
MACRO_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")

layout = None
zones = {}


def log(message):
    print(f"finish: {message}", flush=True)


def read_die(def_path):
    """Die box in dbu of 1 nm from the DEF's UNITS and DIEAREA."""
    units = None
    with open(def_path) as stream:
        for line in stream:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                die = [int(value) for value in fields if value.lstrip("-").isdigit()]
                if units is None or len(die) != 4:
                    break
                return kdb.Box(*(value * 1000 // units for value in die))
    sys.exit(f"finish: cannot read the units and the die from {def_path}")


def make_seal_ring(die, output):
    """Run the kit's seal ring generator for the die."""
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout"
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit))

    # The script hands its width to the cell's Y extent, so the die height goes in as width
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(kit / "tech" / "scripts" / "sealring.py"),
               "-rd", f"width={die.height() / 1000:.3f}", "-rd", f"height={die.width() / 1000:.3f}",
               "-rd", f"offset_x={die.left / 1000:.3f}", "-rd", f"offset_y={die.bottom / 1000:.3f}",
               "-rd", f"output={output}"]
    output.unlink(missing_ok=True)
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not output.exists():
        sys.stdout.write(result.stdout + result.stderr)
        sys.exit("finish: the kit's seal ring generator failed")


def read_clock_wires(def_path):
    """Centre lines of the routed wires of the DEF's clock nets, as (x1, y1, x2, y2) in dbu
    of 1 nm, by layer name. Vias and the small RECT patches are left out."""
    units = None
    wires = {name: [] for name in WIRE_WIDTHS}
    nets = segments = 0
    statement = []
    inside = False
    with open(def_path) as stream:
        for line in stream:
            fields = line.split()
            if not inside:
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(fields[3])
                elif fields[:1] == ["NETS"]:
                    inside = True
                continue
            if fields[:2] == ["END", "NETS"]:
                break
            statement.extend(fields)
            if not fields or fields[-1] != ";":
                continue
            tokens, statement = statement, []
            if "CLOCK" not in tokens or tokens[tokens.index("CLOCK") - 1] != "USE":
                continue
            nets += 1
            layer, last, index = None, None, 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer, last = tokens[index + 1], None
                    if layer not in wires:
                        sys.exit(f"finish: a clock net of {def_path} is routed on {layer}, which the fill does not know")
                    index += 2
                elif token == "RECT":
                    index = tokens.index(")", index) + 1
                elif token == "(" and layer is None:
                    index = tokens.index(")", index) + 1
                elif token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3) or not all(value == "*" or value.lstrip("-").isdigit() for value in values):
                        sys.exit(f"finish: a point of a clock net in {def_path} is not understood: {' '.join(values)}")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None and (x, y) != last:
                        wires[layer].append((min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1])))
                        segments += 1
                    last = (x, y)
                    index = close + 1
                elif token in (";", "+") and layer is not None:
                    layer = None
                    index += 1
                else:
                    index += 1
    if units is None or nets == 0 or segments == 0:
        sys.exit(f"finish: found no routed clock net in {def_path}")
    for name in wires:
        wires[name] = [tuple(value * 1000 // units for value in wire) for wire in wires[name]]
    return wires, nets, segments


def is_pad(name):
    return name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_"))


def is_pll(name):
    return name == "baotou_pll"


def is_sram(name):
    return name.startswith("RM_IHPSG13_")


def is_cell(name):
    return name.startswith("sg13g2_") and not is_pad(name)


def is_row_fill(name):
    return name.startswith("sg13g2_fill_")


def loose(region):
    """The region with each polygon taken on its own, so that overlapping boxes stay apart."""
    region.merged_semantics = False
    return region


def instance_boxes(top, test):
    """Bounding boxes of the top cell's instances whose cell name passes the test."""
    region = kdb.Region()
    for instance in top.each_inst():
        if test(layout.cell(instance.cell_index).name):
            region.insert(instance.bbox())
    return region


def shapes(top, layers):
    """Every shape of the layers below the top cell, unmerged."""
    region = loose(kdb.Region())
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region


def grid(width, height, pitch_x, pitch_y, offset_x=0, offset_y=0):
    """Boxes on a pitch over the fill area, made as an array and flattened."""
    bbox = zones["area"].bbox()
    x_first = offset_x + -(-(bbox.left - offset_x) // pitch_x) * pitch_x
    y_first = offset_y + -(-(bbox.bottom - offset_y) // pitch_y) * pitch_y
    columns = (bbox.right - width - x_first) // pitch_x + 1
    rows = (bbox.top - height - y_first) // pitch_y + 1
    scratch = kdb.Layout()
    scratch.dbu = layout.dbu
    layer = scratch.layer(1, 0)
    unit = scratch.create_cell("unit")
    unit.shapes(layer).insert(kdb.Box(0, 0, width, height))
    array = scratch.create_cell("array")
    array.insert(kdb.CellInstArray(unit.cell_index(), kdb.Trans(kdb.Vector(x_first, y_first)),
                                   kdb.Vector(pitch_x, 0), kdb.Vector(0, pitch_y), columns, rows))
    boxes = loose(kdb.Region())
    boxes.insert(array.begin_shapes_rec(layer))
    return boxes


def keep_clear(boxes, blockers, margin):
    """Boxes that stay at least margin away from every blocker."""
    grown = loose(loose(boxes).sized(margin - 1))
    kept = loose(grown.not_interacting(blockers))
    return loose(kept.sized(1 - margin))


def write_fill(name, pieces):
    """Write fill shapes into a layout of their own, under a top cell of the design's name."""
    fill = kdb.Layout()
    fill.dbu = layout.dbu
    top = fill.create_cell(TOP)
    for number, region in pieces:
        top.shapes(fill.layer(number, FILLER)).insert(region)
    path = zones["output"].with_name(f"fill_{name}.gds")
    fill.write(str(path))
    return path


def squares(tile, pitch, size):
    """Squares of the given size centred in each pitch of the tile."""
    region = kdb.Region()
    offset = (pitch - size) // 2
    for x in range(tile.left, tile.right, pitch):
        for y in range(tile.bottom, tile.top, pitch):
            region.insert(kdb.Box(x + offset, y + offset, x + offset + size, y + offset + size))
    return region


def fill_metal(task):
    """Fill one metal layer tile by tile up to the target, and write it to a file of its own."""
    name, number, keep_out, clock_keep_out, width, space, pitch, sizes = task
    started = time.time()
    top = layout.cell(TOP)
    dbu = layout.dbu
    if name == "Metal1":
        forbidden, skip = "metal1", zones["skip_metal1"]
    elif name in MACRO_LAYERS:
        forbidden, skip = "metal_macros", zones["skip_macros"]
    else:
        forbidden, skip = "metal", zones["skip_pads"]
    holder = zones["keep_outs"].top_cell()
    forbidden = zones["keep_outs"].find_layer(kdb.LayerInfo(forbidden))
    # Exceptions, not exits, so that the pool hands them to the main process
    clock = zones["keep_outs"].find_layer(kdb.LayerInfo(f"clock_{name}"))
    if forbidden is None or clock is None:
        raise ValueError(f"the keep-outs of {name} are missing")
    keep_out = round(keep_out / dbu)
    clock_keep_out = round(clock_keep_out / dbu)
    width = round(width / dbu)
    space = round(space / dbu)
    pitch = round(pitch / dbu)
    step = round(TILE / dbu)
    layers = [layout.find_layer(number, datatype) for datatype in (0, 2, 23, 24)]
    layers = [index for index in layers if index is not None]
    skip = list(skip)
    drawing = layout.find_layer(number, 0)

    # Cut templates once, at a tile in the origin
    origin = kdb.Box(0, 0, step, step)
    templates = [(round(size / dbu), squares(origin, pitch, round(size / dbu))) for size in sizes]

    area = zones["area"].bbox()
    placed = kdb.Region()
    for x in range(area.left // step * step, area.right, step):
        for y in range(area.bottom // step * step, area.top, step):
            tile = kdb.Box(x, y, x + step, y + step)
            reach = tile.enlarged(keep_out, keep_out)

            # Measure what the tile holds, every cell included
            existing = kdb.Region(top.begin_shapes_rec_touching(drawing, tile)) & kdb.Region(tile)
            room = TARGET * tile.area() - existing.area()
            if room <= 0:
                continue

            # Free space: the tile less the keep-outs, the shapes nearby and their keep-out
            blockers = kdb.Region()
            for index in layers:
                found = top.begin_shapes_rec_touching(index, reach)
                found.unselect_cells(skip)
                blockers.insert(found)
            free = (kdb.Region(tile) & zones["area"]) - kdb.Region(holder.begin_shapes_rec_touching(forbidden, tile))
            clock_reach = tile.enlarged(clock_keep_out, clock_keep_out)
            free -= kdb.Region(holder.begin_shapes_rec_touching(clock, clock_reach)).sized(clock_keep_out)
            free -= blockers.sized(keep_out)
            if free.is_empty():
                continue

            # Cut it into squares of the largest size that fits the room
            for size, template in templates:
                pieces = free & template.moved(x, y)
                opening = width // 2 + 5
                pieces = pieces.sized(-opening).sized(opening) & pieces
                faults = pieces.width_check(width).polygons(1) + pieces.space_check(space).polygons(1)
                pieces = pieces.not_interacting(faults)
                if pieces.area() <= room:
                    placed += pieces
                    break

    placed = loose(placed)
    off_grid = placed.grid_check(GRID, GRID)
    if not off_grid.is_empty():
        where = off_grid.bbox().to_dtype(dbu)
        raise ValueError(f"{off_grid.count()} corners of the {name} fill lie off the {GRID} nm grid, within {where}")
    path = write_fill(name, [(number, placed)])
    return name, path, placed.count(), placed.area() * dbu * dbu, time.time() - started


def fill_feol(task):
    """Activ tiles with a GatPoly bar beside each, away from every cell."""
    started = time.time()
    top = layout.cell(TOP)
    dbu = layout.dbu
    blockers = loose(kdb.Region())
    for number, datatype in ((ACTIV, 0), (GATPOLY, 0), (CONT, 0), (NWELL, 0), (NBULAY, 0), (PSD, 0), (NSD, 21),
                             (SALBLOCK, 0), (PWELL, 21), (TRANS, 0), (ACTIV, 23), (GATPOLY, 23)):
        index = layout.find_layer(number, datatype)
        if index is not None:
            blockers.insert(top.shapes(index))
    step = round(FEOL_PITCH / dbu)
    units = grid(step, step, step, step)
    units = loose(units.not_interacting(zones["feol"]))
    units = keep_clear(units, blockers, round(CELL_MARGIN / dbu))
    pieces = []
    for number, corners in ((ACTIV, FEOL_ACTIV), (GATPOLY, FEOL_GATPOLY)):
        x0, y0, x1, y1 = (round(value / dbu) for value in corners)
        piece = loose(kdb.Region())
        for unit in units.each():
            corner = unit.bbox().p1
            piece.insert(kdb.Box(corner.x + x0, corner.y + y0, corner.x + x1, corner.y + y1))
        pieces.append((number, piece))
    path = write_fill("feol", pieces)
    return "Activ and GatPoly", path, units.count(), pieces[0][1].area() * dbu * dbu, time.time() - started


def build_zones(top, seal, die, output, def_path):
    """The fill area, the keep-outs of cells, pads and macros, and the cells whose own
    shapes need not be read because a keep-out covers them."""
    dbu = layout.dbu

    # Inside the seal ring, with a margin
    area = seal.holes().merged().sized(-round(SEAL_MARGIN / dbu))
    if area.count() != 1 or not area.bbox().inside(die):
        sys.exit("finish: the seal ring does not enclose a single fill area inside the die")
    outside = kdb.Region(die.enlarged(10000, 10000)) - area

    # Pad ring, bond pads, PLL, SRAMs and standard cells
    pads = loose(instance_boxes(top, is_pad)).sized(round(PAD_MARGIN / dbu))
    pll = loose(instance_boxes(top, is_pll)).sized(round(PLL_MARGIN / dbu))
    srams = loose(instance_boxes(top, is_sram)).sized(round(SRAM_MARGIN / dbu))
    cells = instance_boxes(top, is_cell)
    logic = instance_boxes(top, lambda name: is_cell(name) and not is_row_fill(name))
    if pll.count() != 1 or srams.count() != 12:
        sys.exit(f"finish: expected the PLL and 12 SRAMs in {TOP}, found {pll.count()} and {srams.count()}")

    zones["area"] = area
    zones["output"] = output
    # Keep the keep-outs unmerged: merged cell outlines make huge polygons that slow each test
    zones["metal"] = loose(outside + pads + pll)
    zones["metal_macros"] = loose(zones["metal"] + srams)
    zones["metal1"] = loose(zones["metal_macros"] + loose(logic).sized(round(ROW_CELL_MARGIN / dbu)))
    zones["feol"] = loose(zones["metal_macros"] + loose(cells).sized(round(CELL_MARGIN / dbu)))

    # Hold the metal keep-outs in a layout of their own, where each tile finds its part quickly
    keep_outs = kdb.Layout()
    keep_outs.dbu = dbu
    holder = keep_outs.create_cell("keep_outs")
    for name in ("metal", "metal_macros", "metal1"):
        holder.shapes(keep_outs.layer(kdb.LayerInfo(name))).insert(zones[name])

    # The clock wires that each metal layer's fill keeps its clock keep-out from: those of
    # the layer itself and of the layers below and above it in METALS, each at its wire
    # width and widened to the drawing grid, so that the fill that the keep-out cuts stays on it
    wires, nets, segments = read_clock_wires(def_path)
    names = [name for name, *_ in METALS]
    for position, name in enumerate(names):
        keep = loose(kdb.Region())
        for neighbour in names[max(position - 1, 0):position + 2]:
            half = round(WIRE_WIDTHS[neighbour] / 2 / dbu)
            for x1, y1, x2, y2 in wires[neighbour]:
                keep.insert(kdb.Box((x1 - half) // GRID * GRID, (y1 - half) // GRID * GRID,
                                    -(-(x2 + half) // GRID) * GRID, -(-(y2 + half) // GRID) * GRID))
        holder.shapes(keep_outs.layer(kdb.LayerInfo(f"clock_{name}"))).insert(keep)
    zones["clock_wires"] = (nets, segments)
    zones["keep_outs"] = keep_outs

    def cell_indexes(*tests):
        return {cell.cell_index() for cell in layout.each_cell() if any(test(cell.name) for test in tests)}

    zones["skip_pads"] = cell_indexes(is_pad, is_pll)
    zones["skip_macros"] = cell_indexes(is_pad, is_pll, is_sram)
    zones["skip_metal1"] = cell_indexes(is_pad, is_pll, is_sram,
                                        lambda name: is_cell(name) and not is_row_fill(name))


def check_seal(top, die, seal, seal_box):
    """The ring spans the die and stays clear of the pads and bond pads."""
    dbu = layout.dbu
    if seal_box != die:
        sys.exit(f"finish: the seal ring spans {seal_box.to_dtype(dbu)}, not the die {die.to_dtype(dbu)}")

    # Measure from the ring to every pad ring cell and to each bond pad opening
    cells = instance_boxes(top, is_pad)
    openings = shapes(top, [(DFPAD, 0)])
    if cells.is_empty() or openings.is_empty():
        sys.exit("finish: no pad ring cells or bond pad openings found")
    if not cells.interacting(seal).is_empty():
        sys.exit("finish: the seal ring touches a pad ring cell")
    cell_gap = min_distance(cells, seal)
    opening_gap = min_distance(openings, seal)
    log(f"seal ring to the nearest pad ring cell {cell_gap:.2f} um, to the nearest bond pad opening {opening_gap:.2f} um")
    if opening_gap < BONDPAD_TO_SEAL:
        sys.exit(f"finish: a bond pad opening lies within {BONDPAD_TO_SEAL} um of the seal ring")


def min_distance(region, other):
    """Smallest distance in um between two regions that do not touch, looked for up to 200 um."""
    pairs = region.separation_check(other, round(200.0 / layout.dbu))
    if pairs.is_empty():
        return 200.0
    return min(pair.distance() for pair in pairs.each()) * layout.dbu


def prepare(gds, def_path, seal_file, output):
    """Load the merged layout, put the seal ring's shapes into its top cell and find where
    fill may go; each worker process does the same for itself."""
    global layout
    die = read_die(def_path)
    layout = kdb.Layout()
    layout.read(str(gds))
    if [cell.name for cell in layout.top_cells()] != [TOP] or abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"finish: {gds} must hold the single top cell {TOP} at 1 nm")
    top = layout.cell(TOP)

    # Copy the seal ring's shapes into the top cell
    seal_layout = kdb.Layout()
    seal_layout.read(str(seal_file))
    seal_top = seal_layout.top_cell()
    seal = kdb.Region()
    seal.insert(seal_top.begin_shapes_rec(seal_layout.layer(EDGESEAL, 0)))
    seal_shapes = kdb.Region()
    for index in seal_layout.layer_indexes():
        info = seal_layout.get_info(index)
        if (info.layer, info.datatype) != (EDGESEAL, 4):
            seal_shapes.insert(seal_top.begin_shapes_rec(index))
    for index in seal_layout.layer_indexes():
        info = seal_layout.get_info(index)
        top.shapes(layout.layer(info.layer, info.datatype)).insert(seal_top.begin_shapes_rec(index))

    build_zones(top, seal, die, output, def_path)
    return top, seal_shapes, seal_top.bbox()


def main():
    parser = argparse.ArgumentParser(description="Add the kit's seal ring and fill to the merged layout.")
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()
    args.output.parent.mkdir(parents=True, exist_ok=True)

    # Make the seal ring for the die
    die = read_die(args.def_path)
    seal_file = args.output.with_name("sealring.gds")
    make_seal_ring(die, seal_file)
    log(f"seal ring for the die {die.to_dtype(0.001)} from the kit's generator ({time.time() - started:.0f} s)")

    # Read the merged layout with the seal ring, and check the ring against the pads
    setup = (args.gds, args.def_path, seal_file, args.output)
    top, seal_shapes, seal_box = prepare(*setup)
    check_seal(top, die, seal_shapes, seal_box)
    log(f"read {args.gds} and found the keep-outs, {zones['clock_wires'][1]} wire segments of "
        f"{zones['clock_wires'][0]} clock nets among them ({time.time() - started:.0f} s)")

    # Fill each layer in a process of its own. A forked worker was seen to hang, so each
    # worker starts afresh and reads the layout itself.
    with multiprocessing.get_context("spawn").Pool(args.threads, initializer=prepare, initargs=setup) as pool:
        feol = pool.apply_async(fill_feol, ((),))
        try:
            results = pool.map(fill_metal, METALS, chunksize=1)
        except ValueError as error:
            sys.exit(f"finish: {error}")
        results.insert(0, feol.get())

    # Read each layer's fill into the top cell
    for name, path, count, area, seconds in results:
        layout.read(str(path))
        path.unlink()
        log(f"{name}: {count} fill shapes, {area:.0f} um2 ({seconds:.0f} s)")
    if [cell.name for cell in layout.top_cells()] != [TOP]:
        sys.exit("finish: the fill did not merge into the top cell")

    # Write the sealed and filled layout
    layout.write(str(args.output))
    log(f"wrote {args.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
