#!/usr/bin/env python3
# PLL placeholder layout

"""Write build/pll/baotou_pll.gds from pll/baotou_pll.lef.

The cell holds the outline, the metal and pin shapes of every LEF pin and a
label on each, on the layers of the kit's stream map. The analog team's
layout replaces it; nothing else of the PLL is drawn.

Run from the repository root with the Python that has the klayout module:
    $PYTHON_EXE pll/make_gds.py [output.gds]
"""

import os
import pathlib
import re
import sys

import klayout.db as kdb

ROOT = pathlib.Path(__file__).resolve().parent.parent
LEF = ROOT / "pll" / "baotou_pll.lef"
DEFAULT_OUTPUT = ROOT / "build" / "pll" / "baotou_pll.gds"
CELL = "baotou_pll"


def read_layer_map():
    """Metal drawing, pin and label layers and the outline layer from the kit's map."""
    path = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "sg13g2.map"
    drawing, pin, label = {}, {}, {}
    outline = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purpose, number, datatype = fields
        layer = (int(number), int(datatype))
        if name == "DIEAREA":
            outline = layer
        elif name == "NAME" and purpose.endswith("/PIN"):
            label[purpose.split("/")[0]] = layer
        elif purpose.startswith("NET,"):
            drawing[name] = layer
        elif purpose == "PIN,LEFPIN":
            pin[name] = layer
    if outline is None:
        sys.exit(f"make_gds: no DIEAREA layer in {path}")
    return drawing, pin, label, outline


def read_lef():
    """The macro's size and, for each pin, its list of (layer, box) in um."""
    text = LEF.read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if size is None:
        sys.exit(f"make_gds: no SIZE in {LEF}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.S | re.M):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in fields[1:5])))
        if not shapes:
            sys.exit(f"make_gds: pin {name} has no shape")
        pins[name] = shapes
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    output = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else DEFAULT_OUTPUT
    drawing, pin, label, outline = read_layer_map()
    (width, height), pins = read_lef()

    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(CELL)

    # Outline
    boundary = layout.layer(*outline)
    cell.shapes(boundary).insert(kdb.DBox(0, 0, width, height))

    # Pin shapes and labels
    for name, shapes in pins.items():
        for layer, (x0, y0, x1, y1) in shapes:
            if layer not in drawing or layer not in pin or layer not in label:
                sys.exit(f"make_gds: layer {layer} of pin {name} is not in the map")
            box = kdb.DBox(x0, y0, x1, y1)
            cell.shapes(layout.layer(*drawing[layer])).insert(box)
            cell.shapes(layout.layer(*pin[layer])).insert(box)
            text = kdb.DText(name, kdb.DTrans(box.center().x, box.center().y))
            cell.shapes(layout.layer(*label[layer])).insert(text)
        print(f"make_gds: {name} on {', '.join(sorted({layer for layer, _ in shapes}))}")

    output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(output))
    print(f"make_gds: wrote {output} ({width} x {height} um, {len(pins)} pins)")


if __name__ == "__main__":
    main()
