#!/usr/bin/env python3
"""Current through each supply tap, from sign-off's IR-drop folder.

Usage: tap_currents.py DEF IR_FOLDER

Each tap is a pin shape of VDD or VSS in the final DEF. The analysis holds
every node of a tap at the supply, so current only leaves it: the tap's
current is the sum over the grid's edges that cross its rectangle's border
(the current file gives magnitudes).
"""
import csv
import re
import sys


def pin_shapes(def_path):
    """{net: [(layer, x0, y0, x1, y1) in um]} of the supply pins."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    shapes = {}
    for pin in section.split(";\n"):
        net = re.search(r"\+ NET (\S+)", pin)
        if not net or net.group(1) not in ("VDD", "VSS"):
            continue
        placed = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", pin)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin)
        for (x, y, orient), (layer, *box) in zip(placed, layers):
            if orient != "N":
                raise ValueError(f"pin of {net.group(1)} has orientation {orient}")
            x0, y0, x1, y1 = (int(value) for value in box)
            shapes.setdefault(net.group(1), []).append(
                (layer, (int(x) + x0) / units, (int(y) + y0) / units, (int(x) + x1) / units, (int(y) + y1) / units))
    return shapes


def tap_current(edges, tap):
    layer, x0, y0, x1, y1 = tap

    def inside(node_layer, x, y):
        return node_layer == layer and x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3

    total = 0.0
    for first_layer, first_x, first_y, second_layer, second_x, second_y, current in edges:
        if inside(first_layer, first_x, first_y) != inside(second_layer, second_x, second_y):
            total += current
    return total


def main():
    if len(sys.argv) != 3:
        print("usage: tap_currents.py DEF IR_FOLDER")
        return 1
    def_path, folder = sys.argv[1:]
    shapes = pin_shapes(def_path)
    for net in ("VDD", "VSS"):
        if net not in shapes:
            print(f"tap_currents: FAIL, no {net} pin in {def_path}")
            return 1
        edges = []
        with open(f"{folder}/{net}.current.csv") as stream:
            for row in csv.DictReader(stream):
                edges.append((row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"]),
                              row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]),
                              float(row["Current"])))
        if not edges:
            print(f"tap_currents: FAIL, no current in {folder}/{net}.current.csv")
            return 1
        taps = sorted(shapes[net], key=lambda shape: shape[1])
        currents = [tap_current(edges, tap) for tap in taps]
        for tap, current in zip(taps, currents):
            print(f"{net} tap x {tap[1]:.2f} to {tap[3]:.2f} um: {current * 1e3:.2f} mA")
        print(f"{net} total: {sum(currents) * 1e3:.2f} mA")
    return 0


if __name__ == "__main__":
    sys.exit(main())
