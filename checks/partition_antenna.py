#!/usr/bin/env python3
"""Antenna ratios of the top's wires that end on partition inputs.

The partition's abstract has no gate area, so the top's antenna check
cannot judge these wires. Each input is given the gate area it drives inside
the partition's final database (its antenna diode left out), and the top's
routed DEF is checked again with that abstract.

Environment: EQ_ODB, EQ_LEF, TOP_DEF, TECH_LEF, CELL_LEF, MACRO_LEFS,
WORK (a folder for the scripts and reports), GATE_SCALE (1 unless a
self-test shrinks the gate areas).
"""
import os
import re
import subprocess
import sys

SUMMARY = "partition_antenna yotei_top"

LOADS_TCL = """read_db {odb}
set out [open {loads} w]
foreach bterm [[ord::get_db_block] getBTerms] {{
  if {{[$bterm getIoType] != "INPUT"}} continue
  foreach iterm [[$bterm getNet] getITerms] {{
    puts $out "[$bterm getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
  }}
}}
close $out
"""

CHECK_TCL = """read_lef {tech}
read_lef {cells}
{macros}
read_lef {lef}
read_def {top_def}
check_antennas -report_file {report} -verbose
"""


def fail(message):
    print(f"FAIL: {message}")


def run_openroad(script, log):
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                            capture_output=True, text=True, timeout=1800)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"OpenROAD stopped on {script}, see {log}")
    return result.stdout


def gate_areas(cell_lef):
    text = open(cell_lef).read()
    areas = {}
    for macro in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", macro.group(2), re.S):
            values = re.findall(r"ANTENNAGATEAREA ([\d.]+)", pin.group(2))
            if values:
                areas[(macro.group(1), pin.group(1))] = sum(float(value) for value in values)
    return areas


def input_areas(loads_file, cell_areas, scale):
    areas = {}
    for line in open(loads_file):
        port, master, pin = line.split()
        areas[port] = areas.get(port, 0.0) + cell_areas.get((master, pin), 0.0) * scale
    return areas


def abstract_with_gates(lef_text, areas):
    def add(match):
        name, body = match.group(1), match.group(2)
        if "DIRECTION INPUT ;" in body and name in areas:
            body = body.replace("DIRECTION INPUT ;", "DIRECTION INPUT ;\n    ANTENNAMODEL OXIDE1 ;\n"
                                f"    ANTENNAGATEAREA {areas[name]:.6f} LAYER Metal1 ;", 1)
        return f"PIN {name}{body}END {name}"
    return re.sub(r"PIN (\S+)(.*?)END \1", add, lef_text, flags=re.S)


def read_report(report):
    """Each partition pin's ratios, as (ratio / required, pin, text)."""
    pins, pairs = set(), []
    pin = None
    lines = open(report).read().splitlines()
    for index, line in enumerate(lines):
        found = re.match(r"\s+Pin:\s+(u_eq\d/\S+) \(yotei_eq\)", line)
        if found:
            pin = found.group(1)
            pins.add(pin)
            continue
        if line.startswith("Net:") or re.match(r"\s+Pin:", line):
            pin = None
            continue
        ratio = re.match(r"\s+(Partial|Cumulative) (area|side area) ratio:\s+([\d.]+)", line)
        if pin and ratio:
            required = re.match(r"\s+Required ratio:\s+([\d.]+)", lines[index + 1])
            if not required:
                raise RuntimeError(f"no required ratio after line {index + 1} of {report}")
            limit = float(required.group(1))
            if limit > 0:
                pairs.append((float(ratio.group(3)) / limit, pin,
                              f"{ratio.group(1).lower()} {ratio.group(2)} ratio {ratio.group(3)} of {limit:g}"))
    return pins, pairs


def main():
    try:
        env = {name: os.environ[name] for name in
               ("EQ_ODB", "EQ_LEF", "TOP_DEF", "TECH_LEF", "CELL_LEF", "MACRO_LEFS", "WORK")}
    except KeyError as missing:
        fail(f"{missing.args[0]} is not set")
        print(f"{SUMMARY}: FAIL, cannot run")
        return 1
    scale = float(os.environ.get("GATE_SCALE", "1"))
    for name in ("EQ_ODB", "EQ_LEF", "TOP_DEF", "TECH_LEF", "CELL_LEF"):
        if not os.path.isfile(env[name]):
            fail(f"{env[name]} is missing")
            print(f"{SUMMARY}: FAIL, cannot run")
            return 1
    work = env["WORK"]
    os.makedirs(work, exist_ok=True)

    try:
        loads = os.path.join(work, "partition_loads.txt")
        script = os.path.join(work, "partition_loads.tcl")
        open(script, "w").write(LOADS_TCL.format(odb=env["EQ_ODB"], loads=loads))
        run_openroad(script, os.path.join(work, "partition_loads.log"))
        areas = input_areas(loads, gate_areas(env["CELL_LEF"]), scale)
        lef = os.path.join(work, "yotei_eq_gates.lef")
        open(lef, "w").write(abstract_with_gates(open(env["EQ_LEF"]).read(), areas))

        report = os.path.join(work, "partition_antenna.rpt")
        script = os.path.join(work, "partition_antenna.tcl")
        macros = "\n".join(f"read_lef {path}" for path in env["MACRO_LEFS"].split())
        open(script, "w").write(CHECK_TCL.format(tech=env["TECH_LEF"], cells=env["CELL_LEF"], macros=macros,
                                                 lef=lef, top_def=env["TOP_DEF"], report=report))
        output = run_openroad(script, os.path.join(work, "partition_antenna.log"))
        pins, pairs = read_report(report)
    except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
        fail(str(error))
        print(f"{SUMMARY}: FAIL, cannot run")
        return 1

    violations = re.search(r"Found (\d+) net violations", output)
    failures = 0
    if not violations:
        fail("check_antennas printed no count of net violations")
        failures += 1
    elif int(violations.group(1)):
        fail(f"check_antennas finds {violations.group(1)} net violations")
        failures += 1
    expected = 4 * len(areas)
    if not areas or len(pins) != expected:
        fail(f"{len(pins)} partition input pins in the report, {expected} expected")
        failures += 1
    if not pairs:
        fail("no ratio of a partition input pin was read")
        failures += 1
    for share, pin, text in sorted(pairs, reverse=True):
        if share > 1:
            fail(f"{pin}: {text}")
            failures += 1

    if failures:
        print(f"{SUMMARY}: FAIL, {failures} failures")
        return 1
    share, pin, text = max(pairs)
    print(f"{SUMMARY}: PASS, {len(pins)} partition input pins, worst {text} ({pin}), "
          f"{100 * share:.1f}% of the limit, no credit for the partition's diodes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
