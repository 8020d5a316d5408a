#!/usr/bin/env python3
"""Writes the antenna check's test layouts.

Each case is one sg13g2_inv_1 whose input joins a Metal2 strip, with or
without an sg13g2_antennanp beside it. The inverter's gate area is
0.2418 um2, so the strip's length sets the Metal2 antenna ratio.

  long      strip of 0.3 x 200 um, no diode: over the limit of 200
  band      strip of 0.3 x 170 um, no diode: between 200 and 220
  short     strip of 0.3 x 100 um, no diode: under the limit
  diode_m1  the long strip, with a diode joined on Metal1: protected
  diode_m3  the long strip, with a diode joined only through Metal3: the
            diode counts from Metal3 on, so the Metal2 step is over the
            limit

Usage: klayout -b -rd cell_gds=CELL_GDS -rd out_dir=OUT_DIR -r antenna_cases.py
"""
import os

import pya as kdb

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
CASES = {
    "long": (200.0, None),
    "band": (170.0, None),
    "short": (100.0, None),
    "diode_m1": (200.0, "m1"),
    "diode_m3": (200.0, "m3"),
}


def box(x1, y1, x2, y2):
    return kdb.DBox(x1, y1, x2, y2)


def write_case(cell_gds, name, strip, diode, out_dir):
    layout = kdb.Layout()
    layout.read(cell_gds)
    top = layout.create_cell("antenna_case")
    for cell_name, x in (("sg13g2_inv_1", 0.0), ("sg13g2_antennanp", -3.0)):
        if cell_name == "sg13g2_antennanp" and diode is None:
            continue
        cell = layout.cell(cell_name)
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(x, 0.0)))
    shapes = {layer: top.shapes(layout.layer(*layer)) for layer in (METAL1, VIA1, METAL2, VIA2, METAL3)}
    # The inverter's input pin (Metal1 0.31..0.625 x 1.52..1.85) rises to the strip
    shapes[VIA1].insert(box(0.37, 1.59, 0.56, 1.78))
    shapes[METAL2].insert(box(0.3, 1.5, 0.6, 1.5 + strip))
    if diode == "m1":
        # Metal1 from the diode's pin (-2.62..-2.37 x 1.13..2.68) to the input pin
        shapes[METAL1].insert(box(-2.6, 1.52, 0.625, 1.85))
    elif diode == "m3":
        # The diode's pin rises to Metal3, which drops onto the strip
        shapes[VIA1].insert(box(-2.59, 2.305, -2.4, 2.495))
        shapes[METAL2].insert(box(-2.65, 2.25, -2.35, 2.55))
        shapes[VIA2].insert(box(-2.59, 2.305, -2.4, 2.495))
        shapes[METAL3].insert(box(-2.65, 2.25, 0.6, 2.55))
        shapes[VIA2].insert(box(0.355, 2.305, 0.545, 2.495))
    for index in range(layout.cells()):
        if index != top.cell_index() and layout.cell(index).is_top():
            layout.delete_cell_rec(index)
    layout.write(os.path.join(out_dir, f"{name}.gds"))


def main(cell_gds, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    for name, (strip, diode) in CASES.items():
        write_case(cell_gds, name, strip, diode, out_dir)


main(cell_gds, out_dir)  # noqa: F821, set by klayout's -rd
