"""Netlist reading, scan chain tracing and simulation runs shared by the gate-level checks."""
import collections
import os
import re
import subprocess
import time

TOP = "yotei_top"
PARTITION = "yotei_eq"
PARTITIONS = ["u_eq0", "u_eq1", "u_eq2", "u_eq3"]
GROUPS = ["top"] + PARTITIONS
CHAINS_PER_GROUP = 8
CHAINS = len(GROUPS) * CHAINS_PER_GROUP

# Cells a scan path may pass through
BUFFER_CELL = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|dlyb\w*)$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")

# The plain flop that may start a partition chain in the top
HEAD_FLOP = re.compile(r"scan_head\[\d+\]")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class CheckError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port name -> (direction, bit names, msb first)
        self.widths = {}      # vector name -> (msb, lsb)
        self.instances = []   # (cell, instance, {pin: [net bits]})
        self.aliases = []     # (net bit, net bit) from assign statements


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def vector_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits.rjust(int(width), "0")[-int(width):]
    else:
        number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        bits = format(number, "b").rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError("netlist ends early")
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_of(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            return constant_bits(token)
        name = name_of(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return vector_bits(name, msb, lsb)
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.widths:
            return vector_bits(name, *module.widths[name])
        return [name]

    def module(self):
        module = Module(name_of(self.take()))
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                width = self.range_of()
                names = []
                while True:
                    names.append(name_of(self.take()))
                    if self.take() == ";":
                        break
                for name in names:
                    if width:
                        module.widths[name] = width
                    if token in ("input", "output", "inout"):
                        bits = vector_bits(name, *width) if width else [name]
                        module.ports[name] = (token, bits)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.aliases += list(zip(left, right))
            elif token in ("parameter", "localparam", "defparam", "specify", "timeunit", "timeprecision"):
                self.skip_statement()
            else:
                self.instance(module, name_of(token))

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
        instance = name_of(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = name_of(self.take())
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append((cell, instance, pins))


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist at {path}")
    with open(path) as netlist:
        parser = Parser(netlist.read())
    modules = {}
    while parser.peek() is not None:
        if parser.take() == "module":
            module = parser.module()
            modules[module.name] = module
    return modules


def read_design(top_path, partition_path):
    """Both levels' modules, the partition's taken from its own netlist."""
    modules = read_netlist(top_path)
    partition = read_netlist(partition_path)
    if TOP not in modules:
        raise CheckError(f"{top_path} has no module {TOP}")
    if PARTITION not in partition:
        raise CheckError(f"{partition_path} has no module {PARTITION}")
    modules[PARTITION] = partition[PARTITION]
    return modules


def pin_bits(module_name, instance, cell, pin, bits, modules):
    """The cell's own names for the bits on one of its pins."""
    definition = modules.get(cell)
    if definition and pin in definition.ports:
        names = definition.ports[pin][1]
    elif len(bits) == 1:
        names = [pin]
    else:
        names = vector_bits(pin, len(bits) - 1, 0)
    if len(names) != len(bits):
        raise CheckError(f"{module_name}/{instance}: {len(bits)} bits on {cell} pin {pin}")
    return names


class MergedNets:
    """Net bits joined into nets, each net named by one of its bits."""

    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right


class Connectivity(MergedNets):
    """Nets of one module, with assigns merged and each pin tied to its net."""

    def __init__(self, module, modules):
        super().__init__()
        self.module = module
        for left, right in module.aliases:
            self.join(left, right)

        self.loads = collections.defaultdict(list)   # net -> [(instance index, pin bit)]
        self.pin_nets = []                           # instance index -> {pin bit: net}
        for index, (cell, name, pins) in enumerate(module.instances):
            nets = {}
            for pin, bits in pins.items():
                for pin_bit, bit in zip(pin_bits(module.name, name, cell, pin, bits, modules), bits):
                    net = self.find(bit)
                    nets[pin_bit] = net
                    self.loads[net].append((index, pin_bit))
            self.pin_nets.append(nets)

        self.output_ports = collections.defaultdict(list)
        for name, (direction, bits) in module.ports.items():
            if direction == "output":
                for bit in bits:
                    self.output_ports[self.find(bit)].append(bit)


def is_scan_flop(pins):
    return "SCD" in pins and "Q" in pins


def is_head_flop(name, pins):
    return "SCD" not in pins and "D" in pins and "Q" in pins and bool(HEAD_FLOP.match(name))


class ChainTracer:
    """Follows each chain from its scan input through buffers, inverters and
    partition pins. A chain link is the SCD pin of a scan flop, or the D pin
    of a plain flop named scan_head in the top."""

    def __init__(self, modules):
        self.modules = modules
        self.nets = {name: Connectivity(modules[name], modules) for name in (TOP, PARTITION) if name in modules}
        self.partition_chains = {}

    def successors(self, module_name, net):
        connectivity = self.nets[module_name]
        module = connectivity.module
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            net, inverted = queue.pop()
            for port in connectivity.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for index, pin in connectivity.loads.get(net, []):
                cell, name, pins = module.instances[index]
                if pin == "SCD" and is_scan_flop(pins):
                    found.append(("flop", index, inverted))
                elif pin == "D" and module_name == TOP and is_head_flop(name, pins):
                    found.append(("flop", index, inverted))
                elif cell == PARTITION and pin.startswith("scan_in["):
                    found.append(("partition", (index, pin), inverted))
                elif pin == "A" and (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)):
                    output = connectivity.pin_nets[index].get("X" if BUFFER_CELL.match(cell) else "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, inverted ^ bool(INVERTER_CELL.match(cell))))
        return found

    def trace(self, module_name, start):
        """Returns ([(flop, inversion at its input)], end port, inversion at the end, problem)."""
        connectivity = self.nets[module_name]
        module = connectivity.module
        net = connectivity.find(start)
        flops = []
        visited = set()
        inverted = 0
        while True:
            found = self.successors(module_name, net)
            if not found:
                return flops, None, inverted, f"ends after {len(flops)} flops on net {net}, which reaches no scan load"
            if len(found) > 1:
                loads = ", ".join(self.describe(module, item) for item in found[:4])
                return flops, None, inverted, f"forks after {len(flops)} flops to {loads}"
            kind, item, flip = found[0]
            inverted ^= flip
            if kind == "port":
                return flops, item, inverted, None
            if kind == "flop":
                if item in visited:
                    return flops, None, inverted, f"loops back to {module.instances[item][1]}"
                visited.add(item)
                flops.append((module.instances[item][1], inverted))
                net = connectivity.pin_nets[item].get("Q")
                if net is None:
                    return flops, None, inverted, f"ends on {flops[-1][0]}, whose Q is not connected"
                continue
            index, pin = item
            instance = module.instances[index][1]
            if pin not in self.partition_chains:
                self.partition_chains[pin] = self.trace(PARTITION, pin)
            inner, end, inner_inverted, problem = self.partition_chains[pin]
            flops += [(f"{instance}/{flop}", inverted ^ flop_inverted) for flop, flop_inverted in inner]
            inverted ^= inner_inverted
            if problem:
                return flops, None, inverted, f"inside {instance}: {problem}"
            net = connectivity.pin_nets[index].get(end)
            if net is None:
                return flops, None, inverted, f"{instance}/{end} is not connected"

    @staticmethod
    def describe(module, item):
        kind, what, _ = item
        if kind == "port":
            return what
        if kind == "flop":
            return module.instances[what][1]
        return f"{module.instances[what[0]][1]}/{what[1]}"


def trace_chains(modules):
    """The 40 chains, each {flops: [(path, inversion)], inverted, problem}."""
    for name in ("scan_in", "scan_out"):
        bits = modules[TOP].ports.get(name, ("", []))[1]
        if len(bits) != CHAINS:
            raise CheckError(f"{TOP} has {len(bits)} {name} bits, not {CHAINS}")
    tracer = ChainTracer(modules)
    chains = []
    for chain in range(CHAINS):
        flops, end, inverted, problem = tracer.trace(TOP, f"scan_in[{chain}]")
        if problem is None and end != f"scan_out[{chain}]":
            problem = f"reaches {end} after {len(flops)} flops, not scan_out[{chain}]"
        chains.append({"flops": flops, "inverted": inverted, "problem": problem})
    return chains


def macro_paths(modules, prefix="RM_IHPSG13_"):
    """Every SRAM instance of the design as (path, cell), partition instances expanded."""
    paths = []
    for cell, name, _ in modules[TOP].instances:
        if cell.startswith(prefix):
            paths.append((name, cell))
    partition_macros = [(name, cell) for cell, name, _ in modules[PARTITION].instances if cell.startswith(prefix)]
    for cell, instance, _ in modules[TOP].instances:
        if cell == PARTITION:
            paths += [(f"{instance}/{name}", macro) for name, macro in partition_macros]
    return paths


def verilog_path(path):
    """A hierarchical reference for an instance path, escaping names that need it."""
    parts = []
    for part in path.split("/"):
        parts.append(part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", part) else f"\\{part} ")
    return ".".join(parts)


def check_files(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no netlist or model at {path}")


def compile_bench(roots, sources, binary, log_path, defines=()):
    command = ["iverilog", "-g2012", "-DFUNCTIONAL"] + [f"-D{define}" for define in defines]
    for root in roots:
        command += ["-s", root]
    command += ["-o", binary] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise CheckError(f"iverilog failed: {errors[0] if errors else 'see ' + log_path}")


def run_simulations(runs, jobs, timeout):
    """Runs {name: (command, log path)} at most jobs at a time. Returns {name: output}."""
    pending = list(runs.items())
    running = {}
    outputs = {}
    while pending or running:
        while pending and len(running) < jobs:
            name, (command, log_path) = pending.pop(0)
            log = open(log_path, "w")
            log.write(" ".join(command) + "\n")
            log.flush()
            running[name] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, log_path,
                             time.time())
        time.sleep(1)
        for name, (process, log, log_path, started) in list(running.items()):
            if process.poll() is None and time.time() - started < timeout:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                log.close()
                for other, (rest, rest_log, _, _) in running.items():
                    if other != name and rest.poll() is None:
                        rest.kill()
                        rest.wait()
                    rest_log.close()
                raise CheckError(f"simulation {name} ran past {timeout} s")
            log.close()
            with open(log_path) as finished:
                outputs[name] = (process.returncode, finished.read())
            del running[name]
    return outputs


def simulation_jobs():
    return max(1, int(os.environ.get("NETLIST_JOBS", "2")))
