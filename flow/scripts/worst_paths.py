#!/usr/bin/env python3
"""Worst setup and hold path of each level and timing mode at sign-off, as an RST table.

Usage: worst_paths.py --out FILE [--work DIR] [--root DIR] [--jobs N] [--modes LIST] [--title TEXT] RUN_FOLDER...
"""
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

MODES = ("func", "shift", "capture", "mbist")
CHECKS = {"setup": ("max", {"setup", "output setup"}), "hold": ("min", {"hold", "output hold"})}
SESSION_TIMEOUT_S = 3600

# What limits each path, read by hand from its report. A path missing here
# is marked as not read in the table.
READINGS = {
    ("yotei_eq", "setup", "lms_shift[0]$_DFFE_PN0P_", "u_coeff.g_macro[0].u_sram.u_macro/A_DIN[38]"):
        "weight update (LMS step shifter, carry chain, saturation) into SRAM write data, macro clock 0.41 ns early",
    ("yotei_eq", "hold", "u_coeff.g_macro[2].u_sram.write_mask[24]$_DFF_P_",
     "u_coeff.g_macro[2].u_sram.u_macro/A_BM[31]"):
        "SRAM bit-mask hold (0.36 ns at fast) against a flop and two buffers",
    ("yotei_eq", "setup", "cfg_req", "cfg_wdata_q[2]$_DFFE_PN0P_/D"):
        "partition port budget (cfg_req, 10 ns input delay) and its fan-out buffers",
    ("yotei_eq", "hold", "u_coeff.held_first[4]$_DFF_P_", "u_coeff.g_update[0].current[4]$_DFF_P_/D"):
        "clock skew (0.12 ns) between the clock gates of the two coefficient hold stages",
    ("yotei_top", "setup", "u_delay_line.g_macro[1].u_sram.u_macro", "u_delay_line.capture[106]$_DFF_P_/D"):
        "delay-line SRAM read (5.51 ns clock to output) and six buffers",
    ("yotei_top", "hold", "u_delay_line.g_macro[0].u_sram.write_data[36]$_DFF_P_",
     "u_delay_line.g_macro[0].u_sram.u_macro/A_DIN[36]"):
        "delay-line SRAM data hold (0.37 ns at fast) against a flop and three buffers",
    ("yotei_top", "setup", "s_axi_rready", "u_axi_slave.state[0]$_DFF_PN1_/D"):
        "register port input budget (7.3 ns) and two hold delay cells",
    ("yotei_top", "hold", "s_axi_awaddr[10]", "u_axi_slave.awaddr_q[10]$_DFF_P_/D"):
        "register port hold at zero input delay, aclk flop 0.30 ns after the mean arrival",
    ("yotei_eq", "setup", "position_phase[5]$_DFF_P_", "u_interp.g_reader[0].term3[6]$_DFF_P_/D"):
        "interpolator phase select into a term's XNOR chain, through nine rebuffer cells (0.90 ns) of repair",
    ("yotei_eq", "hold", "u_coeff.g_update[7].current[9]$_DFF_P_", "u_coeff.g_macro[2].u_sram.u_macro/A_DIN[21]"):
        "SRAM data-input hold at fast against a flop wired straight to the pin",
    ("yotei_eq", "setup", "cfg_req", "cfg_wdata_q[9]$_DFFE_PN0P_/D"):
        "partition port budget (cfg_req, 10 ns input delay) and its fan-out buffers",
    ("yotei_eq", "hold", "cfg_wdata[10]", "cfg_wdata_q[10]$_DFFE_PN0P_/D"):
        "partition input hold at zero input delay, through the flop's enable mux",
    ("yotei_top", "setup", "u_register_file.window_address[13]$_DFFE_PN0P_", "acknowledge_data[6]$_DFFE_PN0P_/D"):
        "register read-back select, an sg13g2_a22oi_1 driving 175 fF (2.07 ns)",
    ("yotei_top", "hold", "bist_write_data[0]$_DFFE_PN0P_",
     "u_delay_line.g_macro[0].u_sram.u_macro/A_BIST_DIN[63]"):
        "delay-line SRAM BIST data hold (0.33 ns at fast) against a flop and two buffers",
    ("yotei_top", "setup", "s_axi_wdata[11]", "u_axi_slave.wdata_q[11]$_DFF_P_/D"):
        "register port input budget and two hold delay cells (1.29 ns)",
    ("yotei_top", "hold", "u_mbist_control.u_engine.captured[7]$_DFF_P_", "u_delay_line.capture[7]$_DFF_P_/SCD"):
        "scan hop from Q straight to the next flop's scan input",
    ("yotei_top", "hold", "u_eq3", "u_register_file.cfg_rdata_q[44]$_DFF_PN0_/D"):
        "partition output into a top register across two scan groups' clocks, behind one delay cell",
}


class Failure(Exception):
    pass


# Report lines
NUMBER = r"-?\d+\.\d+"
PIN_LINE = re.compile(
    rf"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>{NUMBER})\s+)?(?P<slew>{NUMBER})\s+(?P<delay>{NUMBER})\s+"
    rf"(?P<time>{NUMBER})\s+(?P<edge>[v^])\s+(?P<pin>\S+)\s+\((?P<cell>[^()\s]+)\)$")
EVENT_LINE = re.compile(
    rf"^\s+(?P<delay>{NUMBER})\s+(?P<time>{NUMBER})\s+(?:(?P<edge>[v^])\s+)?(?P<event>"
    r"clock \S+ \((?:rise|fall) edge\)|clock source latency|clock network delay \((?:ideal|propagated)\)|"
    r"input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|"
    r"library (?:setup|hold|recovery|removal) time|clock gating (?:setup|hold) time|max_delay|min_delay)$")
TOTAL_LINE = re.compile(rf"^\s+(?P<time>{NUMBER})\s+data (?P<what>arrival|required) time$")
SLACK_LINE = re.compile(rf"^\s+(?P<slack>{NUMBER})\s+slack \((?:MET|VIOLATED)\)$")
NET_LINE = re.compile(r"^\s+(?P<net>\S+) \(net\)$")
POINT_LINE = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
MORE_LINE = re.compile(r"^\s+\((.*)\)$")
WARNING_LINE = re.compile(r"^\[WARNING STA-\d+\] ")
COLUMNS_LINE = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = "-" * 85


class Line:
    def __init__(self, number, pin=None, cell=None, edge=None, fanout=None, event=None, net=None,
                 delay=None, time=None, **unused):
        self.number = number
        self.pin = pin
        self.cell = cell
        self.edge = edge
        self.fanout = fanout
        self.event = event
        self.net = net
        self.delay = delay
        self.time = time

    def key(self):
        return (self.pin or self.event, self.edge, f"{self.time:.4f}")


def owner(pin):
    return pin.rsplit("/", 1)[0]


class Path:
    def __init__(self, source, number):
        self.source = source
        self.number = number
        self.start = self.start_text = self.end = self.end_text = None
        self.group = self.type = None
        self.launch = []
        self.capture = []
        self.arrival = self.required = self.slack = None

    def where(self):
        return f"{self.source}:{self.number}"

    def check(self):
        events = {line.event for line in self.capture}
        if "library recovery time" in events:
            return "recovery"
        if "library removal time" in events:
            return "removal"
        return "setup" if self.type == "max" else "hold"

    def data_start(self):
        """Index in launch of the first data line, and the clock line the data follows."""
        for index, line in enumerate(self.launch):
            if line.event == "input external delay":
                return index + 1, last_clock_line(self.launch[:index])
        for index, line in enumerate(self.launch):
            if line.pin == self.start:
                return index, None
            if line.pin and owner(line.pin) == self.start:
                return index + 1, line
        raise Failure(f"{self.where()}: the path shows no pin of its startpoint {self.start}")

    def start_pin(self):
        index, clock = self.data_start()
        if clock is not None and clock.pin and owner(clock.pin) == self.start:
            return clock
        for line in self.launch[index:]:
            if line.pin:
                return line
        raise Failure(f"{self.where()}: the path from {self.start} has no data pin")

    def end_pin(self):
        pins = [line for line in self.launch if line.pin]
        if not pins:
            raise Failure(f"{self.where()}: the path to {self.end} has no pins")
        return pins[-1]


def last_clock_line(lines):
    for line in reversed(lines):
        if line.pin or (line.event and line.event.startswith("clock")):
            return line
    return None


def read_paths(source):
    """Every path of an OpenSTA report_checks report in full_clock_expanded format."""
    if not os.path.isfile(source):
        raise Failure(f"missing report {source}")
    with open(source) as stream:
        lines = stream.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    paths = []
    path = None
    state = "between"

    def bad(number, text):
        raise Failure(f"{source}:{number}: cannot parse '{text.strip()}'")

    def broken(number, before):
        raise Failure(f"{source}:{number}: the path from {path.start} to {path.end} at line {path.number} "
                      f"breaks off before its {before}")

    for number, text in enumerate(lines, 1):
        if state == "between":
            point = POINT_LINE.match(text)
            if point and point.group(1) == "Startpoint":
                path = Path(source, number)
                path.start, path.start_text = point.group(2), point.group(3)
                state = "header"
            elif text.strip() and not WARNING_LINE.match(text):
                bad(number, text)

        elif state == "header":
            point = POINT_LINE.match(text)
            more = MORE_LINE.match(text)
            if point and point.group(1) == "Endpoint" and path.end is None:
                path.end, path.end_text = point.group(2), point.group(3)
            elif more and path.end is None and path.start_text is None:
                path.start_text = more.group(1)
            elif more and path.end is not None and path.end_text is None:
                path.end_text = more.group(1)
            elif text.startswith("Path Group: ") and path.end is not None:
                path.group = text[len("Path Group: "):]
            elif text in ("Path Type: max", "Path Type: min") and path.group is not None:
                path.type = text[len("Path Type: "):]
            elif COLUMNS_LINE.match(text) and path.type:
                state = "columns"
            elif text.strip() or not path.type:
                bad(number, text)

        elif state == "columns":
            if text != RULE:
                bad(number, text)
            state = "launch"

        elif state in ("launch", "capture"):
            section = path.launch if state == "launch" else path.capture
            pin = PIN_LINE.match(text)
            event = EVENT_LINE.match(text)
            net = NET_LINE.match(text)
            total = TOTAL_LINE.match(text)
            if pin:
                fields = pin.groupdict()
                fields["delay"], fields["time"] = float(fields["delay"]), float(fields["time"])
                section.append(Line(number, **fields))
            elif event:
                section.append(Line(number, event=event.group("event"), edge=event.group("edge"),
                                    delay=float(event.group("delay")), time=float(event.group("time"))))
            elif net:
                section.append(Line(number, net=net.group("net")))
            elif total and state == "launch" and total.group("what") == "arrival":
                path.arrival = float(total.group("time"))
                pins = [line for line in path.launch if line.pin]
                if not pins or path.end not in (pins[-1].pin, owner(pins[-1].pin)):
                    raise Failure(f"{source}:{number}: the path from {path.start} to {path.end} at line "
                                  f"{path.number} reaches its data arrival time without a pin of its endpoint")
                if f"{pins[-1].time:.4f}" != f"{path.arrival:.4f}":
                    raise Failure(f"{source}:{number}: the data arrival time is not the arrival at "
                                  f"{pins[-1].pin}")
                state = "gap"
            elif total and state == "capture" and total.group("what") == "required":
                path.required = float(total.group("time"))
                state = "summary"
            elif not text.strip() or POINT_LINE.match(text) or text == RULE:
                broken(number, "data arrival time" if state == "launch" else "data required time")
            else:
                bad(number, text)

        elif state == "gap":
            if text.strip():
                bad(number, text)
            state = "capture"

        elif state == "summary":
            total = TOTAL_LINE.match(text)
            slack = SLACK_LINE.match(text)
            if slack:
                path.slack = float(slack.group("slack"))
                margin = path.required - path.arrival if path.type == "max" else path.arrival - path.required
                if abs(margin - path.slack) > 1.5e-4:
                    raise Failure(f"{source}:{number}: slack {path.slack:.4f} does not follow from the "
                                  f"arrival {path.arrival:.4f} and required {path.required:.4f} times")
                paths.append(path)
                state = "between"
            elif not text.strip() or POINT_LINE.match(text):
                broken(number, "slack")
            elif text != RULE and not total:
                bad(number, text)

    if state != "between":
        broken(len(lines), "end of the report")
    return paths


def read_slacks(source):
    """For each check, the least slack of every endpoint in signoff's list."""
    if not os.path.isfile(source):
        raise Failure(f"missing endpoint slacks {source}")
    found = {check: {} for check in CHECKS}
    with open(source) as stream:
        for number, text in enumerate(stream, 1):
            if not text.startswith("slack\t"):
                continue
            fields = text.rstrip("\n").split("\t")
            try:
                if len(fields) != 7:
                    raise ValueError
                slack = float(fields[4])
            except ValueError:
                raise Failure(f"{source}:{number}: cannot parse '{text.strip()}'")
            side, role, pin = fields[1], fields[2], fields[5]
            for check, (wanted, roles) in CHECKS.items():
                if side == wanted and role in roles:
                    found[check][pin] = min(slack, found[check].get(pin, slack))
    return found


def same_ps(first, second):
    return abs(first - second) <= 5.1e-5


# Signoff output folders
class Run:
    def __init__(self, folder, modes):
        self.folder = os.path.normpath(folder)
        self.name = os.path.basename(self.folder)
        if not os.path.isdir(self.folder):
            raise Failure(f"missing signoff folder {self.folder}")
        record = os.path.join(self.folder, "report.json")
        if not os.path.isfile(record):
            raise Failure(f"missing {record}")
        try:
            with open(record) as stream:
                report = json.load(stream)
            self.level = report["top"]
            self.verdict = report["verdict"]
            self.inputs = report.get("inputs", {})
        except (ValueError, KeyError, TypeError) as error:
            raise Failure(f"cannot read {record}: {error}")
        self.corners = {}
        for mode in modes:
            timing = os.path.join(self.folder, "timing", mode)
            if not os.path.isdir(timing):
                raise Failure(f"missing timing section {timing}")
            corners = sorted(name for name in os.listdir(timing) if os.path.isdir(os.path.join(timing, name)))
            if not corners:
                raise Failure(f"no corner in {timing}")
            self.corners[mode] = corners

    def worst(self, mode, corner, check):
        """The report's worst path of one check, confirmed by signoff's endpoint slacks."""
        here = os.path.join(self.folder, "timing", mode, corner)
        report = os.path.join(here, "setup.rpt" if CHECKS[check][0] == "max" else "hold.rpt")
        paths = [path for path in read_paths(report) if path.check() == check]
        slacks = read_slacks(os.path.join(here, "sta.tsv"))[check]
        if not slacks:
            if paths:
                raise Failure(f"{report} has {check} paths, but sta.tsv lists no {check} endpoint")
            return None
        if not paths:
            raise Failure(f"{report} has no {check} path, though sta.tsv lists {len(slacks)} endpoints")
        path = min(paths, key=lambda candidate: candidate.slack)
        least = min(slacks.values())
        end = path.end_pin().pin
        if not same_ps(path.slack, least) or end not in slacks or not same_ps(slacks[end], path.slack):
            worst_pin = min(slacks, key=slacks.get)
            raise Failure(f"{report} lacks the worst {check} path: its worst is {path.slack:.4f} ns at {end}, "
                          f"sta.tsv has {least:.6f} ns at {worst_pin}")
        path.run, path.mode, path.corner = self, mode, corner
        return path


# Timing again with input pins and nets shown
# Signoff's reports print driver pins only, so each delay there is a net and
# the cell behind it together. Each chosen path is timed again by OpenSTA on
# the database, parasitics, libraries and constraints that signoff read, and
# the result is used only if the constraints as read and every arrival and
# the slack equal signoff's to 0.1 ps.
STA_SETTING = re.compile(r'^set ::so::(libs|odb|spef|sdc|vars|root|helper) (.*)$')


def session_inputs(run, mode, corner, root):
    """What signoff's session read, from the script it wrote, with its project root moved to ROOT."""
    here = os.path.join(run.folder, "timing", mode, corner)
    script = os.path.join(here, "sta.tcl")
    if not os.path.isfile(script):
        raise Failure(f"missing {script}")
    settings = {}
    with open(script) as stream:
        for text in stream:
            match = STA_SETTING.match(text.rstrip("\n"))
            if match:
                settings[match.group(1)] = re.findall(r'"([^"]*)"', match.group(2))
    missing = {"libs", "odb", "spef", "sdc", "vars", "root", "helper"} - set(settings)
    if missing:
        raise Failure(f"{script} does not set {', '.join(sorted(missing))}")
    old_root = settings["root"][0].rstrip("/") + "/"

    def moved(path):
        if path.startswith(old_root):
            relative = path[len(old_root):]
            path = os.path.join(root, relative)
            recorded = run.inputs.get(relative)
            if recorded is not None and os.path.isfile(path):
                with open(path, "rb") as stream:
                    if hashlib.sha256(stream.read()).hexdigest() != recorded:
                        raise Failure(f"{path} differs from the {relative} that {run.name} read")
        if not os.path.isfile(path):
            raise Failure(f"{script} reads {path}, which is missing")
        return os.path.abspath(path)

    effective = os.path.join(here, "effective.sdc")
    if not os.path.isfile(effective):
        raise Failure(f"missing {effective}")
    return {
        "libs": [moved(path) for path in settings["libs"]],
        "odb": moved(settings["odb"][0]),
        "spef": [moved(path) for path in settings["spef"] if path],
        "sdc": [moved(path) for path in settings["sdc"]],
        "vars": settings["vars"],
        "helper": moved(settings["helper"][0]),
        "effective": effective,
    }


def braced(name):
    if re.search(r"[{}\\]", name):
        raise Failure(f"cannot quote the name {name} for OpenSTA")
    return "{" + name + "}"


def path_command(path, output):
    start, end = path.start_pin(), path.end_pin()
    start_objects = "get_ports" if start.cell == "in" else "get_pins"
    end_objects = "get_ports" if end.cell == "out" else "get_pins"
    start_edge = "rise" if start.edge == "^" else "fall"
    end_edge = "rise" if end.edge == "^" else "fall"
    return (f"report_checks -path_delay {CHECKS[path.check()][0]} "
            f"-{start_edge}_from [{start_objects} {braced(start.pin)}] "
            f"-{end_edge}_to [{end_objects} {braced(end.pin)}] "
            f"-format full_clock_expanded -fields {{input_pin net slew cap fanout}} -digits 4 > {braced(output)}")


def session_script(inputs, root, work, commands):
    spef = inputs["spef"][0] if inputs["spef"] else ""
    divider = "/"
    if spef:
        with open(spef) as stream:
            for text in stream:
                if text.startswith("*DIVIDER"):
                    divider = text.split()[1]
                    break
    parasitics = [f"sta::set_path_divider {braced(divider)}", f"read_spef {braced(spef)}",
                  "sta::set_path_divider /"] if spef else []

    lines = [f"read_liberty {braced(library)}" for library in inputs["libs"]]
    lines.append(f"read_db {braced(inputs['odb'])}")
    lines += parasitics
    lines += [f"source {braced(inputs['helper'])}", "set ::clock_tree_built 1"]
    for name, value in zip(inputs["vars"][0::2], inputs["vars"][1::2]):
        lines.append(f"set ::{name} {braced(value)}; set ::env({name}) {braced(value)}")
    lines.append(f"cd {braced(root)}")
    lines += [f"source {braced(sdc)}" for sdc in inputs["sdc"]]
    lines.append(f"cd {braced(work)}")
    lines += [
        "foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }",
        "sta::set_analysis_type_cmd on_chip_variation",
        "sta::set_recovery_removal_checks_enabled 1",
        "sta::set_gated_clk_checks_enabled 1",
    ]
    # Signoff reads the parasitics again once the constraints have set the
    # port loads, and so does this session
    lines += parasitics
    lines += ["set_cmd_units -time ns -capacitance fF -resistance kohm",
              "write_sdc -no_timestamp -digits 6 effective.sdc"]
    lines += commands
    lines.append('puts "worst_paths session done"')
    return "\n".join(lines) + "\n"


def run_session(script, work, log):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                    cwd=work, stdout=stream, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
    except FileNotFoundError:
        return f"openroad not found for {script}"
    except subprocess.TimeoutExpired:
        return f"{script} ran past {SESSION_TIMEOUT_S} s"
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0 or "worst_paths session done" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        return f"{script} failed (exit {result.returncode}): {errors[0] if errors else 'see ' + log}"
    return None


def compare(signoff, again):
    """Fails unless the path timed again shows signoff's pins, steps and times."""
    where = f"{signoff.where()} ({signoff.start} to {signoff.end}) timed again in {again.where()}"
    if (again.start, again.end) != (signoff.start, signoff.end):
        raise Failure(f"{where}: runs from {again.start} to {again.end}")
    for name in ("launch", "capture"):
        ours = [line for line in getattr(signoff, name) if line.net is None]
        pins = {line.pin for line in ours if line.pin}
        theirs = [line for line in getattr(again, name)
                  if line.net is None and (line.event or line.fanout is not None or line.pin in pins)]
        for first, second in zip(ours, theirs):
            if first.key() != second.key():
                raise Failure(f"{where}: the {name} path differs at line {second.number}, "
                              f"{' '.join(second.key())} against signoff's {' '.join(first.key())}")
        if len(ours) != len(theirs):
            raise Failure(f"{where}: the {name} path has {len(theirs)} steps against signoff's {len(ours)}")
    if f"{again.slack:.4f}" != f"{signoff.slack:.4f}":
        raise Failure(f"{where}: slack {again.slack:.4f} ns against signoff's {signoff.slack:.4f} ns")


def largest_delays(path):
    """The largest cell arc and the largest net delay of the data path, with their names."""
    index, _ = path.data_start()
    cell = wire = None
    net = None
    for line in path.launch[index:]:
        if line.net:
            net = line.net
        elif line.pin and line.fanout is not None:
            name = f"{line.pin} (input drive)" if line.cell == "in" else f"{owner(line.pin)} ({line.cell})"
            if cell is None or line.delay > cell[0]:
                cell = (line.delay, name)
        elif line.pin:
            if net is None:
                raise Failure(f"{path.where()}: no net is named ahead of {line.pin}")
            if wire is None or line.delay > wire[0]:
                wire = (line.delay, net)
    if cell is None or wire is None:
        raise Failure(f"{path.where()}: the data path from {path.start} shows no cell or no net")
    return cell, wire


# Table
def literal(name):
    return f"``{name}``"


def arrival_text(edge, clock, register):
    if edge is None or clock is None:
        return "none (path delay)"
    clock_name, direction = re.match(r"clock (\S+) \((rise|fall) edge\)", edge.event).groups()
    text = f"{clock.time:.4f} ({clock_name} {direction} at {edge.time:.4f})"
    if clock.pin is None:
        return text + ", ideal"
    if owner(clock.pin) != register:
        return text + f", reference {literal(clock.pin)}"
    return text


def launch_clock(path):
    index, clock = path.data_start()
    edge = next((line for line in path.launch[:index] if line.event and line.event.endswith("edge)")), None)
    return arrival_text(edge, clock, path.start)


def capture_clock(path):
    edge = next((line for line in path.capture if line.event and line.event.endswith("edge)")), None)
    pins = [line for line in path.capture if line.pin]
    clock = pins[-1] if pins else last_clock_line(path.capture)
    return arrival_text(edge, clock, owner(path.end_pin().pin))


def write_table(rows, runs, out, title):
    lines = [".. Generated by flow/scripts/worst_paths.py from signoff's output folders.", "",
             title, "=" * len(title), ""]
    lines.append(
        "Read from " + ", ".join(f"{run.folder} ({run.verdict})" for run in runs) + ". "
        "Times are in ns. Setup counts register, macro, output and clock-gating checks, and hold likewise, "
        "while recovery and removal are left out. Each clock arrival is given with the edge it follows, at "
        "the register's clock pin or, for a port, at the reference pin of its budget. Cell and net delays "
        "belong to the data path. They come from OpenSTA run again on signoff's inputs, which gave "
        "the same constraints, every arrival and the slack.")
    lines += ["", ".. list-table::", "   :header-rows: 1", ""]
    header = ["Level", "Mode", "Check", "Corner", "Slack", "Startpoint", "Endpoint", "Launch clock",
              "Capture clock", "Largest cell delay", "Largest net delay", "Limited by", "Same in"]
    for row in [header] + rows:
        for position, value in enumerate(row):
            lines.append(f"   {'* -' if position == 0 else '  -'} {value}")
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", metavar="RUN_FOLDER")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", help="folder for the OpenSTA sessions (default: OUT without .rst)")
    parser.add_argument("--root", default=".", help="project root that signoff read its constraints from")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--title", default="Worst paths at sign-off")
    options = parser.parse_args()
    work = os.path.abspath(options.work or re.sub(r"\.rst$", "", options.out))
    root = os.path.abspath(options.root)
    modes = [mode for mode in options.modes.split(",") if mode]

    try:
        unknown = set(modes) - set(MODES)
        if unknown or not modes:
            raise Failure(f"unknown modes {', '.join(sorted(unknown)) or '(none given)'}")
        runs = [Run(folder, modes) for folder in options.runs]
        levels = sorted({run.level for run in runs})

        # Worst path of each level, mode and check over runs and corners
        found = {}
        for run in runs:
            for mode in modes:
                for corner in run.corners[mode]:
                    for check in CHECKS:
                        path = run.worst(mode, corner, check)
                        if path is not None:
                            found.setdefault((run.level, mode, check), []).append(path)
        worst = {}
        for level in levels:
            for mode in modes:
                for check in CHECKS:
                    paths = found.get((level, mode, check))
                    if not paths:
                        raise Failure(f"no {check} path of {level} in {mode} in any folder")
                    path = min(paths, key=lambda candidate: candidate.slack)
                    same = [other.run.name for other in paths
                            if (other.slack, other.corner, other.start, other.end_pin().pin)
                            == (path.slack, path.corner, path.start, path.end_pin().pin)]
                    worst[(level, mode, check)] = (path, same)

        # Timing again, one session for each run, mode and corner
        sessions = {}
        for path, _ in worst.values():
            sessions.setdefault((path.run, path.mode, path.corner), []).append(path)
        jobs = []
        outputs = {}
        for (run, mode, corner), paths in sessions.items():
            here = os.path.join(work, run.name, mode, corner)
            os.makedirs(here, exist_ok=True)
            inputs = session_inputs(run, mode, corner, root)
            commands = []
            for path in paths:
                outputs[id(path)] = os.path.join(here, f"{path.check()}.rpt")
                commands.append(path_command(path, outputs[id(path)]))
            script = os.path.join(here, "paths.tcl")
            with open(script, "w") as stream:
                stream.write(session_script(inputs, root, here, commands))
            jobs.append((script, here, os.path.join(here, "paths.log"), inputs["effective"]))
        with concurrent.futures.ThreadPoolExecutor(max(1, options.jobs)) as pool:
            problems = list(pool.map(lambda job: run_session(*job[:3]), jobs))
        for problem in problems:
            if problem:
                raise Failure(problem)
        for _, here, _, effective in jobs:
            with open(os.path.join(here, "effective.sdc")) as ours, open(effective) as theirs:
                if ours.read() != theirs.read():
                    raise Failure(f"the constraints as read in {here} differ from signoff's {effective}")

        # Rows, in the order of levels, modes and checks
        rows = []
        for level in levels:
            for mode in modes:
                for check in CHECKS:
                    path, same = worst[(level, mode, check)]
                    again = read_paths(outputs[id(path)])
                    if len(again) != 1:
                        raise Failure(f"{outputs[id(path)]} holds {len(again)} paths, not one")
                    compare(path, again[0])
                    (cell_delay, cell_name), (net_delay, net_name) = largest_delays(again[0])
                    start, end = path.start, path.end_pin().pin
                    reading = READINGS.get((level, check, start, end))
                    if reading is None:
                        print(f"note: no reading for the {level} {check} path from {start} to {end}")
                        reading = "not read yet"
                    rows.append([level, mode, check, path.corner, f"{path.slack:.4f}", literal(start), literal(end),
                                 launch_clock(path), capture_clock(path), f"{cell_delay:.4f} {literal(cell_name)}",
                                 f"{net_delay:.4f} {literal(net_name)}", reading, ", ".join(same)])
        write_table(rows, runs, options.out, options.title)
    except Failure as failure:
        print(f"FAIL: {failure}")
        print("worst_paths: FAIL, no table written")
        return 1
    print(f"worst_paths: PASS, {len(rows)} paths in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
