#!/usr/bin/env python3
# Metal fill of the sign-off GDS as boxes

import argparse
import pathlib
import sys

import klayout.db as kdb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import finish  # noqa: E402


def log(message):
    print(f"fill_shapes: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the metal fill of the top cell as boxes, one a line.")
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(str(args.gds))
    top = layout.cell(finish.TOP)
    if top is None:
        sys.exit(f"fill_shapes: {args.gds} has no cell {finish.TOP}")
    dbu_per_micron = round(1 / layout.dbu)
    log(f"read {args.gds}, {dbu_per_micron} units per um")

    # Take each metal layer's fill, cut into boxes
    lines = []
    for name, number, *_ in finish.METALS:
        index = layout.find_layer(number, finish.FILLER)
        if index is None or top.shapes(index).is_empty():
            sys.exit(f"fill_shapes: {name} ({number}/{finish.FILLER}) holds no fill in {finish.TOP}")
        region = kdb.Region(top.shapes(index))
        region.merged_semantics = False
        boxes = []
        for polygon in region.each():
            if polygon.is_box():
                boxes.append(polygon.bbox())
            else:
                boxes.extend(part.bbox() for part in polygon.decompose_trapezoids(kdb.Polygon.TD_simple))

        # Stop on a piece that is not Manhattan, since its boxes would cover more than the fill
        area = sum(box.area() for box in boxes)
        if area != region.area():
            sys.exit(f"fill_shapes: {name} fill does not cut into boxes ({area} against {region.area()} square units)")
        lines.extend(f"{name} {box.left} {box.bottom} {box.right} {box.top}" for box in boxes)
        log(f"{name}: {region.count()} fill shapes, {len(boxes)} boxes, {area * layout.dbu ** 2:.0f} um2")

    # Write a count first, so that a reader can tell a cut-off file
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with open(args.output, "w") as stream:
        stream.write(f"fill {len(lines)} {dbu_per_micron}\n")
        stream.write("\n".join(lines) + "\n")
    log(f"wrote {len(lines)} boxes to {args.output}")


if __name__ == "__main__":
    main()
