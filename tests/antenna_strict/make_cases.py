"""Writes small layouts for the stricter antenna run, one top cell each.

clean:        a 0.25 um2 gate under a 100 um2 Metal2 plate, with a diode joined on Metal1
no_diode:     the same gate and plate with no diode, ratio about 400 at Metal2
late_diode:   the same, with its diode joined only through Metal3, which the kit's deck passes and the stricter copy does not
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1, VIA2, METAL3 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0), (29, 0), (30, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def gate_and_plate(cell, layout):
    # gate 0.5 x 0.5 um, poly out to a contact, Metal1 pad, Via1, and a 10 x 10 um Metal2 plate
    box(cell, layout, ACTIV, 0.0, 0.0, 0.5, 0.5)
    box(cell, layout, GATPOLY, 0.0, -0.2, 2.0, 0.7)
    box(cell, layout, CONT, 1.5, 0.17, 1.66, 0.33)
    box(cell, layout, METAL1, 1.4, 0.0, 1.9, 0.5)
    box(cell, layout, VIA1, 1.55, 0.15, 1.74, 0.34)
    box(cell, layout, METAL2, 1.4, 0.0, 11.4, 10.0)


def diode(cell, layout, on_metal3):
    # an n+ diffusion of 1 um2 with a contact and a Metal1 pad, joined to the plate on Metal1 or only through Metal3
    box(cell, layout, ACTIV, 3.0, -3.0, 4.0, -2.0)
    box(cell, layout, CONT, 3.42, -2.58, 3.58, -2.42)
    box(cell, layout, METAL1, 3.3, -2.7, 3.7, -2.3)
    if not on_metal3:
        box(cell, layout, METAL1, 1.4, -2.7, 3.7, 0.5)
        return
    box(cell, layout, VIA1, 3.4, -2.6, 3.59, -2.41)
    box(cell, layout, METAL2, 3.3, -2.7, 3.7, -2.3)
    box(cell, layout, VIA2, 3.4, -2.6, 3.59, -2.41)
    box(cell, layout, METAL3, 3.3, -2.7, 3.7, 5.0)
    box(cell, layout, VIA2, 3.4, 4.6, 3.59, 4.79)


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    for name, with_diode, on_metal3 in (("clean", True, False), ("no_diode", False, False), ("late_diode", True, True)):
        cell = layout.create_cell(name)
        gate_and_plate(cell, layout)
        if with_diode:
            diode(cell, layout, on_metal3)
    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1])
