#!/usr/bin/env python3
"""Fan-in cones of the alarm's new and changed registers, for the ECO stage.

Reads the synthesized netlist of the patched RTL and the final netlist of
release 1.0 (both as Yosys JSON) and writes a Tcl file of the cells to add,
their connections and the splices at the changed registers.
"""
import argparse
import json
import re
import sys

FLOP_TYPES = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}
TIE_TYPES = {"sg13g2_tielo", "sg13g2_tiehi"}

# Changed registers: 1.0's next state is kept on the flop's D net, and the
# patch ORs the new read data in after it (acknowledge_data) or masks the
# error with the new addresses (acknowledge_error).
SPLICES = [
    (f"acknowledge_data[{bit}]$_DFFE_PN0P_", "sg13g2_or2_1", f"u_register_file.alarm_read_data[{bit}]", "B")
    for bit in range(16)
] + [
    ("acknowledge_error$_DFFE_PN0P_", "sg13g2_nor2b_1", "u_register_file.alarm_access", "A"),
]
# The splice's other input takes 1.0's D net: A of the OR, B_N of the NOR
SPLICE_OLD_PIN = {"sg13g2_or2_1": "A", "sg13g2_nor2b_1": "B_N"}
SPLICE_OUT_PIN = {"sg13g2_or2_1": "X", "sg13g2_nor2b_1": "Y"}


def bit_names(module):
    """Public names of each bit, as the layout database spells them."""
    names = {}
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            full = name if len(bits) == 1 else f"{name}[{offset + index}]"
            names.setdefault(bit, []).append(full)
    return names


def load(path):
    with open(path) as channel:
        design = json.load(channel)
    return design["modules"]["yotei_top"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="patched synthesis as Yosys JSON")
    parser.add_argument("released", help="release 1.0 final netlist as Yosys JSON")
    parser.add_argument("tcl", help="edit list to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    patched = load(args.patched)
    released = load(args.released)
    released_nets = set()
    for names in bit_names(released).values():
        released_nets.update(names)
    released_cells = set(released["cells"])

    names = bit_names(patched)
    drivers = {}
    for cell_name, cell in patched["cells"].items():
        for pin, direction in cell["port_directions"].items():
            if direction != "output":
                continue
            for bit in cell["connections"][pin]:
                drivers[bit] = (cell_name, pin)
    port_bits = set()
    for port in patched["ports"].values():
        port_bits.update(b for b in port["bits"] if isinstance(b, int))

    new_flops = sorted(name for name, cell in patched["cells"].items()
                       if cell["type"] in FLOP_TYPES and name not in released_cells)
    missing = sorted(name for name, cell in released["cells"].items()
                     if re.match(r"sg13g2_s?dfrbpq", cell["type"]) and re.search(r"\$_DFF", name)
                     and name not in patched["cells"])
    if missing:
        sys.exit(f"registers of release 1.0 missing from the patched netlist: {missing[:5]}")

    new_cells = {}
    new_nets = {}
    cut_nets = {}
    problems = []

    # Names that synthesis and the back end make up (_01234_, net123,
    # clknet_*) may stand for other logic in each netlist, so only the
    # RTL's names are matched.
    made_up = re.compile(r"^(_\d+_|net\d+|clknet_.*|eco_.*)$")

    def released_name(bit):
        for name in names.get(bit, []):
            if name in released_nets and not made_up.match(name):
                return name
        return None

    def net_of(bit):
        """Reference of the net that carries bit: ('old', name) or ('new', name)."""
        if bit in ("0", "1"):
            tie = "sg13g2_tiehi" if bit == "1" else "sg13g2_tielo"
            pin = "L_HI" if bit == "1" else "L_LO"
            cell_name = f"eco_tie_{len(new_cells)}"
            new_cells[cell_name] = {"type": tie, "pins": {pin: ("new", cell_name)}}
            new_nets[cell_name] = True
            return ("new", cell_name)
        driver = drivers.get(bit)
        if driver and driver[0] in new_flops:
            return ("new", f"{driver[0]}.Q")
        old = released_name(bit)
        if old is not None:
            cut_nets[old] = cut_nets.get(old, 0) + 1
            return ("old", old)
        if bit in port_bits or driver is None:
            problems.append(f"bit {bit} ({names.get(bit)}) has no driver and no 1.0 name")
            return ("old", "?")
        cell_name, pin = driver
        cell = patched["cells"][cell_name]
        if cell["type"] in FLOP_TYPES or cell["type"].startswith(("RM_", "yotei_")):
            problems.append(f"{cell_name}.{pin} drives bit {bit}, whose name 1.0 does not have")
            return ("old", "?")
        # Synthesis buffers are left out, as placement leaves them out of
        # the full flow, and repair buffers the new nets where needed.
        if cell["type"].startswith("sg13g2_buf_"):
            return net_of(cell["connections"]["A"][0])
        copy_name = f"eco_{cell_name.lstrip('_').rstrip('_')}" if cell_name.startswith("_") else f"eco_{cell_name}"
        net_name = f"{copy_name}.{pin}"
        if copy_name not in new_cells:
            new_cells[copy_name] = {"type": cell["type"], "pins": {pin: ("new", net_name)}}
            new_nets[net_name] = True
            for input_pin, direction in cell["port_directions"].items():
                if direction == "input":
                    new_cells[copy_name]["pins"][input_pin] = net_of(cell["connections"][input_pin][0])
        return ("new", net_name)

    # New registers
    for flop in new_flops:
        cell = patched["cells"][flop]
        pins = {"Q": ("new", f"{flop}.Q")}
        new_nets[f"{flop}.Q"] = True
        pins["D"] = net_of(cell["connections"]["D"][0])
        pins["RESET_B"] = net_of(cell["connections"]["RESET_B"][0])
        clock = released_name(cell["connections"]["CLK"][0])
        if clock is None:
            problems.append(f"{flop}: clock net unknown in 1.0")
        pins["CLK"] = ("clock", clock)
        new_cells[flop] = {"type": FLOP_TYPES[cell["type"]], "pins": pins}

    # Splices at the changed registers
    splices = []
    for flop, gate, kept, new_pin in SPLICES:
        if flop not in released_cells or flop not in patched["cells"]:
            problems.append(f"changed register {flop} not found")
            continue
        kept_bits = [bit for bit, bit_list in names.items() if kept in bit_list]
        if len(kept_bits) != 1:
            problems.append(f"kept net {kept} not found in the patched netlist")
            continue
        splices.append((flop, gate, new_pin, net_of(kept_bits[0])))

    if problems:
        sys.exit("\n".join(problems))

    # Edit list, in the layout database's spelling: brackets in names are
    # escaped, and a new net is named after its driver
    def database_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def net_name(ref):
        kind, name = ref
        if kind == "new" and name.endswith(".Q"):
            name = re.sub(r"\$_DFF\w*$", "", name[:-2])
        elif kind == "new":
            name = name.replace(".", "_")
        return database_name(name)

    def reference(ref):
        return "{" + f"{ref[0]} {{{net_name(ref)}}}" + "}"

    with open(args.tcl, "w") as channel:
        channel.write("# Generated by flow/alarm/cones.py from the patched synthesis and release 1.0's final netlist\n")
        channel.write("set eco_cells {\n")
        for cell_name in sorted(new_cells):
            cell = new_cells[cell_name]
            pins = " ".join(f"{pin} {reference(ref)}" for pin, ref in sorted(cell["pins"].items()))
            channel.write(f"  {{{database_name(cell_name)}}} {cell['type']} {{{pins}}}\n")
        channel.write("}\n")
        channel.write("set eco_splices {\n")
        for flop, gate, new_pin, ref in splices:
            channel.write(f"  {{{database_name(flop)}}} {gate} {new_pin} {reference(ref)} {SPLICE_OLD_PIN[gate]} {SPLICE_OUT_PIN[gate]}\n")
        channel.write("}\n")

    counts = {}
    for cell in new_cells.values():
        counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    with open(args.report, "w") as channel:
        flops = sum(1 for name in new_cells if name in new_flops)
        channel.write(f"new registers: {flops}\n")
        channel.write(f"new cells from the cones: {len(new_cells)} ({len(new_cells) - flops} logic)\n")
        channel.write(f"splice gates: {len(splices)}\n")
        channel.write(f"cut points in release 1.0: {len(cut_nets)} nets\n")
        for cell_type in sorted(counts):
            channel.write(f"  {cell_type} {counts[cell_type]}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
