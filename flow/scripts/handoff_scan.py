#!/usr/bin/env python3
"""Scan description of a level for the hand-off, traced from its final netlists.

Usage: handoff_scan.py OUT PARTITION_NETLIST [TOP_NETLIST]
"""
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from netlist_common import (CHAINS_PER_GROUP, PARTITION, TOP, ChainTracer, CheckError, is_head_flop,  # noqa: E402
                            is_scan_flop, read_netlist)

GROUP_CLOCKS = ["scan_clk_top", "scan_clk_eq0", "scan_clk_eq1", "scan_clk_eq2", "scan_clk_eq3"]
MODES = {"shift": {"scan_mode": 1, "scan_en": 1}, "capture": {"scan_mode": 1, "scan_en": 0}}


def read_module(path, name):
    modules = read_netlist(path)
    if name not in modules:
        raise CheckError(f"{path} has no module {name}")
    return modules[name]


def scan_flop_count(modules, level):
    """Scan flops of a level, the top's head flops and partition instances' flops included."""
    def own(module_name):
        return sum(1 for _, _, pins in modules[module_name].instances if is_scan_flop(pins))

    if level == PARTITION:
        return own(PARTITION)
    top = modules[TOP].instances
    heads = sum(1 for _, name, pins in top if is_head_flop(name, pins))
    partitions = sum(1 for cell, _, _ in top if cell == PARTITION)
    return own(TOP) + heads + partitions * own(PARTITION)


def trace(tracer, module, chains, clock_of):
    found = []
    failures = []
    for chain in range(chains):
        flops, end, inverted, problem = tracer.trace(module, f"scan_in[{chain}]")
        if problem is None and end != f"scan_out[{chain}]":
            problem = f"reaches {end} after {len(flops)} flops, not scan_out[{chain}]"
        if problem:
            failures.append(f"chain {chain} has no path from scan_in[{chain}]: {problem}")
            continue
        group = chain // CHAINS_PER_GROUP
        description = {"chain": chain, "group": group, "clock": clock_of(group),
                       "scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]",
                       "length": len(flops), "inverting": bool(inverted)}
        if module == PARTITION:
            del description["group"]
        found.append(description)
    return found, failures


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: handoff_scan.py OUT PARTITION_NETLIST [TOP_NETLIST]")
        print("handoff_scan: FAIL, could not run: missing arguments")
        return 1
    out, partition_path = sys.argv[1:3]
    top_path = sys.argv[3] if len(sys.argv) == 4 else None
    level = TOP if top_path else PARTITION
    count = len(GROUP_CLOCKS) * CHAINS_PER_GROUP if top_path else CHAINS_PER_GROUP

    try:
        modules = {PARTITION: read_module(partition_path, PARTITION)}
        heads = 0
        if top_path:
            modules[TOP] = read_module(top_path, TOP)
            heads = sum(1 for _, name, pins in modules[TOP].instances if is_head_flop(name, pins))
        for port in ("scan_in", "scan_out"):
            width = len(modules[level].ports.get(port, ("", []))[1])
            if width != count:
                raise CheckError(f"{level} has {width} {port} bits, not {count}")
        tracer = ChainTracer(modules)
        clock_of = (lambda group: GROUP_CLOCKS[group]) if top_path else (lambda group: "clk")
        chains, failures = trace(tracer, level, count, clock_of)
        total = scan_flop_count(modules, level)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"handoff_scan {level}: FAIL, could not run: {error}")
        return 1

    on_chains = sum(chain["length"] for chain in chains)
    if not failures and on_chains != total:
        failures.append(f"{total - on_chains} of {total} scan flops are on no chain")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        faults = f"{len(failures)} fault" + ("s" if len(failures) > 1 else "")
        print(f"handoff_scan {level}: FAIL, {faults} in {count} chains")
        return 1

    sources = [os.path.basename(path) for path in (top_path, partition_path) if path]
    header = json.dumps({"design": level,
                         "written_by": f"make handoff (flow/scripts/handoff_scan.py) from {' and '.join(sources)}",
                         "modes": MODES}, indent=1)
    rows = ",\n".join("  " + json.dumps(chain) for chain in chains)
    with open(out, "w") as stream:
        stream.write(header[:-2] + ',\n "chains": [\n' + rows + "\n ]\n}\n")
    lengths = [chain["length"] for chain in chains]
    print(f"handoff_scan {level}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{on_chains} in all, {heads} head flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
