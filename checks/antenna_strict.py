#!/usr/bin/env python3
"""Antenna ratios of a GDS under the kit's rule, a diode counting only
from the metal layer that joins it to the gate.

The kit's antenna deck credits a net's diode at every metal step once any
layer joins it, and sign-off runs no antenna deck on the GDS. This check
runs a copy of the kit's deck, changed in three places so that a diode
counts only in the steps where the metal joining it is already made, on
the whole GDS, the SRAMs' own wire and gates included. The copy is written
at run time into WORK; the kit's deck is not changed.

Each marker of the cumulative metal rule (Ant.b) is one gate, with its
ratio at the step it is reported for. A gate whose ratio lies above the
limit (200) and at most 220 stands and is listed, since the copy counts
each layer's area at the connectivity of its own step; any higher ratio,
and any marker of another antenna rule, fails. With a DEF, each gate is
named by the instance that holds it.

Environment: GDS, TOP (the top cell), WORK (a folder for the deck, report
and log), DECK_DIR (the kit's rule decks), THREADS, TIMEOUT (seconds),
DEF and LEFS (optional, for the instance names).
"""
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
STANDS = 220.0
# The three changes, each with the number of places it must change
CHANGES = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
STEP_VALUE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
LAST_RULE = "Executing rule Ant.i"


class CheckError(Exception):
    pass


def strict_deck(deck_dir, work):
    text = open(os.path.join(deck_dir, "antenna.drc")).read()
    for pattern, replacement, count in CHANGES:
        text, made = re.subn(pattern, lambda match: replacement, text)
        if made != count:
            raise CheckError(f"the kit's antenna deck has {made} places for '{pattern}', expected {count}")
    text, made = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if made != 1:
        raise CheckError(f"the kit's antenna deck has {made} script_dir lines, expected 1")
    path = os.path.join(work, "strict.drc")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run_deck(deck, gds, top, work, threads, timeout):
    report = os.path.abspath(os.path.join(work, "antenna.lyrdb"))
    log = os.path.join(work, "antenna.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the deck ran over {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"klayout stopped with status {result.returncode}, see {log}")
    if LAST_RULE not in result.stdout:
        raise CheckError(f"the deck did not reach its last rule, see {log}")
    if not os.path.exists(report):
        raise CheckError(f"no report at {report}")
    return report


def parse_value(text):
    match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
    return (match.group(1), float(match.group(2))) if match else None


def read_markers(report):
    """Markers as (rule, cell, polygon, values)."""
    root = ElementTree.parse(report).getroot()
    markers = []
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text.split(": ", 1)[1]
                continue
            parsed = parse_value(text)
            if parsed is None:
                raise CheckError(f"unread value '{text}' in a marker of {rule}")
            values[parsed[0]] = parsed[1]
        if polygon is None:
            raise CheckError(f"a marker of {rule} has no shape")
        markers.append((rule, cell, polygon, values))
    return markers


def polygon_centre(polygon):
    points = [tuple(float(number) for number in point.split(","))
              for point in re.findall(r"[-\d.]+,[-\d.]+", polygon)]
    if not points:
        raise CheckError(f"unread shape '{polygon}'")
    xs, ys = zip(*points)
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def placed_instances(def_path, sizes):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"no components in {def_path}")
    instances = []
    for match in re.finditer(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                             section.group(1), re.S):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise CheckError(f"no size for {master} in the LEFs")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        instances.append((x, y, x + width, y + height, name.replace("\\", ""), master))
    return instances


def locate(instances, x, y):
    for x1, y1, x2, y2, name, master in instances:
        if x1 <= x <= x2 and y1 <= y <= y2:
            return f"{name} ({master})"
    return "no instance"


def judge(markers, instances, top):
    """Gates over the limit, by (cell, polygon): the first step over it and
    the highest ratio; and the markers of other rules."""
    gates = {}
    others = []
    for rule, cell, polygon, values in markers:
        match = re.match(r"Ant\.b_(\w+)$", rule)
        if not match:
            others.append((rule, cell, polygon))
            continue
        name = STEP_VALUE.get(match.group(1))
        if name is None or name not in values:
            raise CheckError(f"no ratio for {rule}")
        ratio = values[name]
        gate = gates.setdefault((cell, polygon), {"step": match.group(1), "ratio": ratio})
        if ratio > gate["ratio"]:
            gate.update(step=match.group(1), ratio=ratio)
    failures, standing = [], []
    for (cell, polygon), gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        x, y = polygon_centre(polygon)
        where = locate(instances, x, y) if instances is not None and cell == top else f"cell {cell}"
        line = f"gate at ({x:.2f}, {y:.2f}) in {where}: {gate['ratio']:.0f} on {gate['step']}, against {LIMIT:.0f}"
        (failures if gate["ratio"] > STANDS else standing).append(line)
    for rule, cell, polygon in others:
        x, y = polygon_centre(polygon)
        failures.append(f"{rule} at ({x:.2f}, {y:.2f}) in cell {cell}")
    return failures, standing, len(gates)


def main():
    top = os.environ.get("TOP", "")
    summary = f"antenna_strict {top}"
    try:
        for name in ("GDS", "TOP", "WORK", "DECK_DIR"):
            if not os.environ.get(name):
                raise CheckError(f"{name} is not set")
        gds = os.environ["GDS"]
        if not os.path.exists(gds):
            raise CheckError(f"no GDS at {gds}")
        work = os.environ["WORK"]
        os.makedirs(work, exist_ok=True)
        deck = strict_deck(os.environ["DECK_DIR"], work)
        report = run_deck(deck, gds, top, work, int(os.environ.get("THREADS", "4")),
                          int(os.environ.get("TIMEOUT", "7200")))
        markers = read_markers(report)
        instances = None
        if os.environ.get("DEF"):
            instances = placed_instances(os.environ["DEF"], macro_sizes(os.environ.get("LEFS", "").split()))
        failures, standing, gates = judge(markers, instances, top)
    except (CheckError, OSError, ElementTree.ParseError) as error:
        print(f"{summary}: FAIL, could not run: {error}")
        return 1
    for line in standing:
        print(f"stands: {line}")
    for line in failures:
        print(f"FAIL: {line}")
    counts = (f"{gates} gate shapes over {LIMIT:.0f}, {len(standing)} of them at most {STANDS:.0f}, "
              f"{len(markers)} markers")
    if failures:
        print(f"{summary}: FAIL, {len(failures)} faults; {counts}")
        return 1
    print(f"{summary}: PASS, {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
