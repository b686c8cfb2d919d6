#!/usr/bin/env python3
# Supply current density check

import argparse
import csv
import math
import os
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 0.001
FIELD_GAP = 2.0
FIELD_MARGIN = 3.0


class CannotRun(Exception):
    pass


def read_lef(path):
    """Layers in stack order, with their type and DC current limit.

    The limit is mA per um of width on a routing layer and mA per cut on a
    cut layer, as the kit gives its via limits.
    """
    layers = []
    current = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and current is None and len(words) == 2:
                current = {"name": words[1], "type": None, "limit": None}
            elif current is not None and words[0] == "END" and words[1:2] == [current["name"]]:
                layers.append(current)
                current = None
            elif current is not None and words[0] == "TYPE":
                current["type"] = words[1]
            elif current is not None and words[0] == "DCCURRENTDENSITY":
                match = re.match(r"DCCURRENTDENSITY AVERAGE ([0-9.]+) ;$", " ".join(words))
                if not match:
                    raise CannotRun(f"{path}:{number}: DCCURRENTDENSITY not understood: {line.strip()}")
                current["limit"] = float(match.group(1))
    return [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]


def read_geometry(path, nets):
    shapes = {net: {"wire": [], "pin": [], "via": []} for net in nets}
    with open(path) as geometry:
        for number, line in enumerate(geometry, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                kind, net = fields[0], fields[1]
                if kind == "via":
                    layer, cuts = fields[2], int(fields[3])
                    box = tuple(float(value) for value in fields[4:8])
                    name = fields[8]
                elif kind in ("wire", "pin"):
                    layer, cuts = fields[2], 0
                    box = tuple(float(value) for value in fields[3:7])
                    name = fields[7] if kind == "pin" else ""
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError):
                raise CannotRun(f"{path}:{number}: shape not understood: {line.strip()}")
            if net in shapes:
                shapes[net][kind].append({"layer": layer, "box": box, "cuts": cuts, "name": name})
    return shapes


def read_segments(path):
    segments = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if [field.strip() for field in header or []] != HEADER:
            raise CannotRun(f"{path}: header is not the solver's current file header")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                segments.append({"from": (row[0].strip(), float(row[1]), float(row[2])),
                                 "to": (row[3].strip(), float(row[4]), float(row[5])),
                                 "amperes": abs(float(row[6]))})
            except ValueError:
                raise CannotRun(f"{path}:{number}: row not understood: {','.join(row)}")
    if not segments:
        raise CannotRun(f"{path}: no segments")
    return segments


def inside(x, y, box, margin=TOLERANCE):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def width_across(box, dx, dy):
    """Width of a shape across a segment that runs along (dx, dy)."""
    return box[3] - box[1] if abs(dx) >= abs(dy) else box[2] - box[0]


def via_fields(vias, cut_layer):
    """Group the cuts of one layer into arrays of cuts that lie close together."""
    fields = []
    for via in (via for via in vias if via["layer"] == cut_layer):
        box = via["box"]
        joined = [field for field in fields if inside(box[0], box[1], field["box"], FIELD_GAP)
                  or inside(box[2], box[3], field["box"], FIELD_GAP)]
        field = {"box": box, "cuts": via["cuts"], "amperes": 0.0, "segments": 0}
        for other in joined:
            fields.remove(other)
            field["cuts"] += other["cuts"]
            field["box"] = (min(field["box"][0], other["box"][0]), min(field["box"][1], other["box"][1]),
                            max(field["box"][2], other["box"][2]), max(field["box"][3], other["box"][3]))
        fields.append(field)
    return fields


def check_net(net, segments, shapes, layers):
    order = [layer["name"] for layer in layers]
    limits = {layer["name"]: layer["limit"] for layer in layers}
    kinds = {layer["name"]: layer["type"] for layer in layers}
    results = []
    in_pins = []
    unmatched = []
    fields = {}

    for segment in segments:
        (layer0, x0, y0), (layer1, x1, y1) = segment["from"], segment["to"]
        milliamperes = segment["amperes"] * 1e3
        for layer in (layer0, layer1):
            if kinds.get(layer) != "ROUTING":
                raise CannotRun(f"{net}: layer {layer} is not a routing layer of the LEF")

        # Wire segments: at each end that lies on the net's own wires, the
        # widest of them; a segment from a pin onto a wire is judged on the wire
        if layer0 == layer1:
            widths = []
            for x, y in ((x0, y0), (x1, y1)):
                held = [wire["box"] for wire in shapes["wire"] if wire["layer"] == layer0 and inside(x, y, wire["box"])]
                if held:
                    widths.append(max(width_across(box, x1 - x0, y1 - y0) for box in held))
            if widths:
                width = min(widths)
                results.append({"layer": layer0, "kind": "wire", "value": milliamperes / width,
                                "limit": limits[layer0], "width": width, "milliamperes": milliamperes,
                                "where": f"({x0:.2f} {y0:.2f}) to ({x1:.2f} {y1:.2f})"})
                continue
            pins = [pin for pin in shapes["pin"] if pin["layer"] == layer0
                    and (inside(x0, y0, pin["box"]) or inside(x1, y1, pin["box"]))]
            if pins:
                in_pins.append((milliamperes, pins[0]["name"], layer0))
            else:
                unmatched.append(segment)
            continue

        # Via segments: the current of the array of cuts around them
        low, high = sorted((order.index(layer0), order.index(layer1)))
        cut_layers = [name for name in order[low + 1:high] if kinds[name] == "CUT"]
        if high - low != 2 or len(cut_layers) != 1:
            raise CannotRun(f"{net}: a segment joins {layer0} and {layer1}, which are not adjacent")
        cut_layer = cut_layers[0]
        if cut_layer not in fields:
            fields[cut_layer] = via_fields(shapes["via"], cut_layer)
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        field = next((field for field in fields[cut_layer] if inside(*middle, field["box"], FIELD_MARGIN)), None)
        if field is not None:
            field["amperes"] += segment["amperes"]
            field["segments"] += 1
            continue
        pins = [pin for pin in shapes["pin"] if inside(*middle, pin["box"])]
        if pins:
            in_pins.append((milliamperes, pins[0]["name"], cut_layer))
        else:
            unmatched.append(segment)

    for cut_layer, layer_fields in fields.items():
        for field in layer_fields:
            if field["segments"] == 0:
                continue
            milliamperes = field["amperes"] * 1e3
            box = field["box"]
            results.append({"layer": cut_layer, "kind": "cuts", "value": milliamperes / field["cuts"],
                            "limit": limits[cut_layer], "width": field["cuts"], "milliamperes": milliamperes,
                            "where": f"({box[0]:.2f} {box[1]:.2f}) to ({box[2]:.2f} {box[3]:.2f})"})
    return results, in_pins, unmatched


def main():
    parser = argparse.ArgumentParser(description="Supply current density check")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDDA", "VSSA"])
    parser.add_argument("folder", help="folder of NET.current.csv files")
    arguments = parser.parse_args()

    failures = 0
    try:
        for path in (arguments.lef, arguments.geometry):
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
        layers = read_lef(arguments.lef)
        shapes = read_geometry(arguments.geometry, arguments.nets)
        for net in arguments.nets:
            path = os.path.join(arguments.folder, f"{net}.current.csv")
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
            if not shapes[net]["wire"]:
                raise CannotRun(f"{arguments.geometry} holds no wire of {net}")
            segments = read_segments(path)
            print(f"supply_current: {net}: {len(segments)} segments from {path}")
            results, in_pins, unmatched = check_net(net, segments, shapes[net], layers)
            for layer in sorted({result["layer"] for result in results}):
                if next(entry for entry in layers if entry["name"] == layer)["limit"] is None:
                    raise CannotRun(f"{arguments.lef} gives no DCCURRENTDENSITY for {layer}")

            # Worst segment or array of each layer
            print(f"  {'layer':<10} {'count':>5} {'worst':>8} {'limit':>6} {'unit':<6} {'current':>9} {'width':>9}  place")
            for layer in sorted({result["layer"] for result in results}, key=lambda name: [l["name"] for l in layers].index(name)):
                own = [result for result in results if result["layer"] == layer]
                worst = max(own, key=lambda result: result["value"] / result["limit"])
                unit = "mA/cut" if worst["kind"] == "cuts" else "mA/um"
                size = f"{worst['width']} cuts" if worst["kind"] == "cuts" else f"{worst['width']:.2f} um"
                print(f"  {layer:<10} {len(own):>5} {worst['value']:>8.3f} {worst['limit']:>6g} {unit:<6} "
                      f"{worst['milliamperes']:>6.3f} mA {size:>9}  {worst['where']}")
            over = [result for result in results if result["value"] > result["limit"]]
            for result in over:
                unit = "mA/cut" if result["kind"] == "cuts" else "mA/um"
                print(f"supply_current: {net}: {result['layer']} at {result['where']}: "
                      f"{result['value']:.3f} {unit} is above {result['limit']:g}")
            failures += len(over)
            if in_pins:
                worst = max(in_pins)
                print(f"supply_current: {net}: {len(in_pins)} segments lie in pad or macro pins only, which the "
                      f"LEF gives as abstracts of the cells' own metal, so they are not judged (largest "
                      f"{worst[0]:.3f} mA, in {worst[1]} on {worst[2]})")
            if unmatched:
                for segment in unmatched[:5]:
                    print(f"supply_current: {net}: segment {segment['from']} to {segment['to']} lies on no shape of the net")
                raise CannotRun(f"{net}: {len(unmatched)} segments lie on no shape of the net in {arguments.geometry}")
            if not results:
                raise CannotRun(f"{net}: no segment lies on the net's own wires or vias")
    except CannotRun as error:
        print(f"supply_current: FAIL, cannot run: {error}")
        return 1
    except OSError as error:
        print(f"supply_current: FAIL, cannot run: {error}")
        return 1

    if failures:
        counted = "1 segment or via array" if failures == 1 else f"{failures} segments or via arrays"
        print(f"supply_current: FAIL, {counted} above the LEF's DC current limits")
        return 1
    print(f"supply_current: PASS, {' and '.join(arguments.nets)} within the LEF's DC current limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
