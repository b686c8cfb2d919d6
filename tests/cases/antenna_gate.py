#!/usr/bin/env python3
"""Write a small GDS whose only gate carries a long Metal1 antenna.

A transistor gate of 0.13 um2 (GatPoly across Activ) is joined through one
contact to a Metal1 strip of 300 x 0.5 um, with no diffusion on the net, so
the ratio of metal to gate area is about 1,150, against the kit's limit of
200 without a diode. The antenna decks must mark it.

Usage: $PYTHON_EXE tests/cases/antenna_gate.py OUTPUT.gds
"""

import sys

import klayout.db as kdb

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0)}


def main(output):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_gate")

    def box(layer, x0, y0, x1, y1):
        index = layout.layer(*LAYERS[layer])
        top.shapes(index).insert(kdb.DBox(x0, y0, x1, y1))

    box("Activ", 0.0, 0.0, 1.0, 1.0)
    box("GatPoly", 0.40, -0.30, 0.53, 1.30)
    box("GatPoly", 0.25, 1.30, 0.68, 1.70)
    box("Cont", 0.385, 1.42, 0.545, 1.58)
    box("Metal1", 0.30, 1.35, 300.30, 1.85)
    layout.write(output)


if __name__ == "__main__":
    main(sys.argv[1])
