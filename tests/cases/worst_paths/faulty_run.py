#!/usr/bin/env python3
"""Copies a signoff output folder as links, with one setup report spoiled.

Usage: faulty_run.py cut_path|moved_arrival SOURCE OUT

cut_path drops the data path of the worst setup path in func at the slow
corner, from its startpoint's clock pin to its data arrival time.
moved_arrival adds 0.1 ps to one arrival inside that data path, which
leaves its slack and its data arrival time as they were.
"""
import os
import re
import shutil
import sys

REPORT = os.path.join("timing", "func", "slow_1p08V_125C", "setup.rpt")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \(")
TIME = re.compile(r"^(\s*(?:\d+\s+-?\d+\.\d+\s+)?-?\d+\.\d+\s+-?\d+\.\d+\s+)(-?\d+\.\d+)( [v^] .*)$")


def worst_path(lines):
    starts = [number for number, text in enumerate(lines) if text.startswith("Startpoint: ")]
    best = None
    for first, last in zip(starts, starts[1:] + [len(lines)]):
        if not any(text == "Path Group: clk" for text in lines[first:last]):
            continue
        slack = next(float(SLACK.match(text).group(1)) for text in lines[first:last] if SLACK.match(text))
        if best is None or slack < best[0]:
            best = (slack, first, last)
    if best is None:
        sys.exit("faulty_run: no clk path in the report")
    return best[1], best[2]


def main():
    kind, source, out = sys.argv[1:4]
    if kind not in ("cut_path", "moved_arrival"):
        sys.exit(f"faulty_run: unknown fault {kind}")
    if os.path.exists(out):
        shutil.rmtree(out)
    for folder, _, files in os.walk(source):
        relative = os.path.relpath(folder, source)
        if relative != "." and not relative.startswith(("timing", "layout", "parasitics")):
            continue
        os.makedirs(os.path.join(out, relative), exist_ok=True)
        for name in files:
            os.symlink(os.path.abspath(os.path.join(folder, name)), os.path.join(out, relative, name))

    with open(os.path.join(source, REPORT)) as stream:
        lines = stream.read().split("\n")
    first, last = worst_path(lines)
    start = lines[first].split()[1]
    clock_pin = next(number for number in range(first, last) if f" {start}/" in lines[number])
    arrival = next(number for number in range(first, last) if lines[number].endswith("data arrival time"))
    if kind == "cut_path":
        lines = lines[:clock_pin] + lines[arrival:]
    else:
        number = next(number for number in range(clock_pin + 2, arrival - 1) if TIME.match(lines[number]))
        match = TIME.match(lines[number])
        lines[number] = f"{match.group(1)}{float(match.group(2)) + 0.0001:.4f}{match.group(3)}"
    target = os.path.join(out, REPORT)
    os.remove(target)
    with open(target, "w") as stream:
        stream.write("\n".join(lines))


if __name__ == "__main__":
    main()
