#!/usr/bin/env python3
"""Scan shift through every chain of the final netlists."""

import argparse
import glob
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time

CHAINS = 40
SLICE_CHAINS = 8
SLICES = 4
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARY_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
PHYSICAL_ONLY = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_")
OTHER_FLOP = re.compile(r"^(DFF\w+|DHL\w+|DLL\w+)_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_")
TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)|(?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)|(?P<symbol>[()\[\]{}:;,.=#])|(?P<other>.)",
    re.S,
)

started = time.monotonic()


def say(text):
    print(f"[{time.monotonic() - started:6.1f} s] {text}", flush=True)


class CannotRun(Exception):
    pass


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text, path):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CannotRun(f"{path}:{line}: unexpected character {match.group()!r}")
        yield match.group()


def read_netlist(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    stream = tokens(text, path)
    modules = {}
    statement = []
    module = None
    for token in stream:
        if token == "endmodule":
            if module is None:
                raise CannotRun(f"{path}: endmodule without module")
            modules[module.name] = module
            module = None
            continue
        statement.append(token)
        if token != ";":
            continue
        if statement[0] == "module":
            module = Module(statement[1])
        elif module is None:
            raise CannotRun(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        else:
            read_statement(module, statement, path)
        statement = []
    if module is not None or statement:
        raise CannotRun(f"{path}: ends inside a module")
    if not modules:
        raise CannotRun(f"{path}: no module")
    return modules


def read_statement(module, statement, path):
    head = statement[0]
    if head in ("input", "output", "inout", "wire"):
        position = 1
        bits = None
        if statement[1] == "[":
            bits = (int(statement[2]), int(statement[4]))
            position = 6
        for name in statement[position:-1]:
            if name == ",":
                continue
            if bits:
                module.ranges[name] = bits
            if head != "wire":
                module.ports.append(name)
                module.direction[name] = head
        return
    if head == "assign":
        equal = statement.index("=")
        left = expand(module, statement[1:equal], path)
        right = expand(module, statement[equal + 1:-1], path)
        if len(left) != len(right):
            raise CannotRun(f"{path}: assign of unequal widths in {module.name}")
        module.assigns += list(zip(left, right))
        return
    if len(statement) < 5 or statement[2] != "(":
        raise CannotRun(f"{path}: cannot read '{' '.join(statement[:8])}' in {module.name}")
    master, name = statement[0], statement[1]
    pins = {}
    position = 3
    while statement[position] == ".":
        pin = statement[position + 1]
        if statement[position + 2] != "(":
            raise CannotRun(f"{path}: cannot read pin {pin} of {name}")
        depth = 0
        end = position + 2
        while True:
            if statement[end] == "(":
                depth += 1
            elif statement[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = expand(module, statement[position + 3:end], path)
        position = end + 1
        if statement[position] == ",":
            position += 1
    if statement[position:] != [")", ";"]:
        raise CannotRun(f"{path}: cannot read the pins of {name} in {module.name}")
    module.instances.append((master, name, pins))


def expand(module, expression, path):
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        part = []
        for token in expression[1:-1] + [","]:
            if token == "," and part.count("{") == part.count("}"):
                bits += expand(module, part, path)
                part = []
            else:
                part.append(token)
        return bits
    first = expression[0]
    if first[0].isdigit():
        value = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])(\S+)", first)
        if not value:
            return [f"1'b{int(first) & 1}"]
        width = int(value.group(1))
        digits = value.group(3).replace("_", "")
        if "x" in digits.lower() or "z" in digits.lower():
            return [f"1'bx"] * width
        number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[value.group(2).lower()])
        return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    if len(expression) == 4 and expression[1] == "[":
        return [f"{first}[{expression[2]}]"]
    if len(expression) == 6 and expression[1] == "[":
        high, low = int(expression[2]), int(expression[4])
        step = -1 if high >= low else 1
        return [f"{first}[{bit}]" for bit in range(high, low + step, step)]
    if len(expression) == 1:
        if first in module.ranges:
            high, low = module.ranges[first]
            step = -1 if high >= low else 1
            return [f"{first}[{bit}]" for bit in range(high, low + step, step)]
        return [first]
    raise CannotRun(f"{path}: cannot read the expression '{' '.join(expression)}' in {module.name}")


def port_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


# Cell and macro models

def library_files(platform, masters):
    vts = set()
    for master in masters:
        suffix = re.search(r"_ASAP7_75t_(\w+)$", master)
        if suffix:
            if suffix.group(1) not in VT_NAMES:
                raise CannotRun(f"no library flavour for {master}")
            vts.add(VT_NAMES[suffix.group(1)])
    files = []
    for vt in sorted(vts):
        for family in LIBRARY_FAMILIES:
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise CannotRun(f"no TT Liberty for {family} {vt} under {platform}/lib/NLDM")
            files.append(found[-1])
    return files


def read_model_ports(path, directions):
    with open(path) as stream:
        text = stream.read()
    for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        ports = {}
        body = re.sub(r"//[^\n]*", "", module.group(2))
        for port in re.finditer(r"\b(input|output|inout)\b(.*?)(?=;|\)\s*;|\b(?:input|output|inout)\b)", body, re.S):
            for piece in re.sub(r"\[[^\]]*\]", " ", port.group(2)).split(","):
                words = [w for w in re.findall(r"\w+", piece) if w not in ("wire", "reg", "logic", "signed")]
                if words:
                    ports[words[-1]] = port.group(1)
        directions[module.group(1)] = ports


def write_clock_gates(path, masters):
    with open(path, "w") as stream:
        stream.write("// Clock gate cells\n")
        for master in sorted(masters):
            stream.write(
                f"module {master} (GCLK, ENA, SE, CLK);\n"
                "  output GCLK;\n"
                "  input ENA, SE, CLK;\n"
                "  reg enable;\n"
                "  always_latch begin\n"
                "    if (!CLK) enable = ENA | SE;\n"
                "  end\n"
                "  assign GCLK = CLK & enable;\n"
                "endmodule\n"
            )


def strip_physical(source, target):
    removed = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if PHYSICAL_ONLY.match(line):
                removed += 1
            else:
                writer.write(line)
    return removed


def run_tool(command, log, what):
    if shutil.which(command[0]) is None:
        raise CannotRun(f"{command[0]} is not installed")
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise CannotRun(f"{what} failed (exit {result.returncode}), see {log}")


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(path.encode())
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


# Structural trace

class Design:
    def __init__(self, top, block, directions, block_name):
        self.top = top
        self.block = block
        self.block_name = block_name
        self.directions = directions
        self.drivers = {id(top): self.index(top), id(block): self.index(block)}
        self.instances = {id(top): {i[1]: i for i in top.instances}, id(block): {i[1]: i for i in block.instances}}
        self.roots = {}

    def index(self, module):
        drivers = {}
        for port in module.ports:
            if module.direction[port] == "input":
                for bit in port_bits(module, port):
                    drivers[bit] = ("port", bit)
        for master, name, pins in module.instances:
            ports = self.directions.get(master)
            if ports is None:
                raise CannotRun(f"no model for {master} ({name} in {module.name})")
            for pin, nets in pins.items():
                if pin not in ports:
                    raise CannotRun(f"{master} has no pin {pin} ({name} in {module.name})")
                if ports[pin] != "output":
                    continue
                for position, net in enumerate(nets):
                    if net in drivers:
                        raise CannotRun(f"{net} in {module.name} has two drivers")
                    drivers[net] = ("pin", name, pin, position)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        return drivers

    def block_port_bit(self, pin, position):
        return port_bits(self.block, pin)[position]

    def pin_net(self, instance, port_bit):
        pin = port_bit.partition("[")[0]
        nets = instance[2].get(pin)
        return nets[port_bits(self.block, pin).index(port_bit)] if nets else None

    def trace_chain(self, module, net, path):
        """Walks back from net to an input port through scan flops, buffers, inverters and the block."""
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return None, f"loop at {net}"
            seen.add(net)
            if net.startswith("1'b"):
                return None, f"tied to {net} after {len(flops)} flops"
            driver = self.drivers[id(module)].get(net)
            if driver is None:
                return None, f"{net} is undriven after {len(flops)} flops"
            if driver[0] == "port":
                return (net, flops, inversions), None
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, name, pin, position = driver
            instance = self.instances[id(module)][name]
            master, _, pins = instance
            if SCAN_FLOP.match(master):
                flops.append(f"{path}{name}")
                inversions += 1
                net = first_net(pins, "SI")
            elif BUFFER.match(master):
                net = first_net(pins, "A")
            elif INVERTER.match(master):
                inversions += 1
                net = first_net(pins, "A")
            elif master == self.block_name and pin == "scan_out":
                inner, problem = self.trace_chain(self.block, self.block_port_bit(pin, position), f"{path}{name}/")
                if problem:
                    return None, f"{name}: {problem}"
                port_bit, inner_flops, inner_inversions = inner
                flops += inner_flops
                inversions += inner_inversions
                if not port_bit.startswith("scan_in["):
                    return None, f"{name} chain starts at {port_bit}"
                net = self.pin_net(instance, port_bit)
            else:
                return None, f"{net} is driven by {master} {name}"
            if net is None:
                return None, f"{name} has an open input"

    def root(self, module, net, through_gates):
        """The input port behind net through buffers, inverters and (for clocks) clock gates."""
        key = (id(module), net, through_gates)
        if key in self.roots:
            return self.roots[key]
        start = net
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.drivers[id(module)].get(net)
            if driver is None:
                result = f"undriven {net}" if not net.startswith("1'b") else net
                break
            if driver[0] == "port":
                result = net
                if module is self.block:
                    result = f"block:{net}"
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, name, pin, _ = driver
            master, _, pins = self.instances[id(module)][name]
            if BUFFER.match(master) or INVERTER.match(master):
                net = first_net(pins, "A")
            elif through_gates and CLOCK_GATE.match(master):
                net = first_net(pins, "CLK")
            else:
                result = f"{master} {name}"
                break
        else:
            result = f"no root for {start}"
        self.roots[key] = result
        return result

    def flop_root(self, flop, pin):
        """Clock or enable root of a scan flop named by its trace path, seen from the top."""
        through_gates = pin == "CLK"
        if "/" in flop:
            block_instance, name = flop.split("/", 1)
            _, _, pins = self.instances[id(self.block)][name]
            inner = self.root(self.block, first_net(pins, pin), through_gates)
            if not inner.startswith("block:"):
                return inner
            _, _, top_pins = self.instances[id(self.top)][block_instance]
            outer = top_pins.get(inner[len("block:"):])
            if not outer:
                return f"{block_instance} {inner} open"
            return self.root(self.top, outer[0], through_gates)
        _, _, pins = self.instances[id(self.top)][flop]
        return self.root(self.top, first_net(pins, pin), through_gates)


def first_net(pins, pin):
    nets = pins.get(pin)
    return nets[0] if nets else None


# Simulation

class Simulator:
    def __init__(self, binary, seed, log):
        self.log = open(log, "w")
        self.process = subprocess.Popen(
            [binary, f"+verilator+seed+{seed}", "+verilator+rand+reset+2"],
            stdin=subprocess.PIPE, stdout=subprocess.PIPE, stderr=self.log, text=True, bufsize=1 << 16)

    def send(self, vectors):
        self.process.stdin.write(f"{len(vectors)}\n" + "".join(f"{vector:010x}\n" for vector in vectors))
        self.process.stdin.flush()

    def receive(self, count):
        values = []
        for _ in range(count):
            line = self.process.stdout.readline()
            if not line:
                raise CannotRun("the simulation stopped early, see its log")
            values.append(int(line, 16))
        return values

    def close(self):
        self.process.stdin.close()
        status = self.process.wait()
        self.log.close()
        if status != 0:
            raise CannotRun(f"the simulation exited with {status}")


def shift(simulators, vectors, block=2000):
    """Applies vectors to every simulator in lockstep and returns each one's scan_out samples."""
    results = [[] for _ in simulators]
    for start in range(0, len(vectors), block):
        part = vectors[start:start + block]
        for simulator in simulators:
            simulator.send(part)
        for index, simulator in enumerate(simulators):
            results[index] += simulator.receive(len(part))
    return results


def bit(value, chain):
    return (value >> chain) & 1


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/tce_top/final.v", help="top netlist")
    parser.add_argument("--block", default="build/tce_slice/eco.v", help="slice netlist")
    parser.add_argument("--work", default="build/scan_shift", help="scratch and build folder")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--models", default=os.path.join(root, "rtl/models"))
    parser.add_argument("--harness", default=os.path.join(root, "tb/scan/scan_shift_main.cpp"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        failures = run(arguments)
    except CannotRun as error:
        print(f"scan_shift: FAIL: {error}", flush=True)
        return 2
    say(f"{'FAIL' if failures else 'PASS'}: {failures} problem(s)")
    return 1 if failures else 0


def run(arguments):
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    failures = 0

    # Read both netlists
    say(f"reading {arguments.top} and {arguments.block}")
    top_modules = read_netlist(arguments.top)
    block_modules = read_netlist(arguments.block)
    if "tce_top" not in top_modules:
        raise CannotRun(f"{arguments.top} has no module tce_top")
    if "tce_slice" not in block_modules:
        raise CannotRun(f"{arguments.block} has no module tce_slice")
    top = top_modules["tce_top"]
    block = block_modules["tce_slice"]
    slices = [i for i in top.instances if i[0] == "tce_slice"]
    if sorted(i[1] for i in slices) != [f"u_slice{k}" for k in range(SLICES)]:
        raise CannotRun(f"expected u_slice0 to u_slice{SLICES - 1} in tce_top, found {[i[1] for i in slices]}")
    masters = {i[0] for i in top.instances + block.instances} - {"tce_slice"}
    say(f"tce_top has {len(top.instances)} instances, tce_slice {len(block.instances)}")

    # Count the flops
    counts = {}
    for module in (top, block):
        scan = [i[1] for i in module.instances if SCAN_FLOP.match(i[0])]
        other = [i[1] for i in module.instances if OTHER_FLOP.match(i[0])]
        counts[module.name] = (len(scan), other)
    scan_total = counts["tce_top"][0] + SLICES * counts["tce_slice"][0]
    excluded = counts["tce_top"][1] + [f"u_slice{k}/{name}" for k in range(SLICES) for name in counts["tce_slice"][1]]
    say(f"scan flops: tce_top {counts['tce_top'][0]}, tce_slice {counts['tce_slice'][0]} x {SLICES}, "
        f"{scan_total} in all")
    for name in excluded:
        if "u_reset_sync" in name:
            say(f"  outside the chains by design: {name}")
        else:
            say(f"  FAIL: {name} is not a scan flop")
            failures += 1

    # Cell, clock gate and macro models
    libraries = library_files(arguments.platform, masters)
    cells = os.path.join(work, "cells.v")
    say(f"writing cell models from {len(libraries)} Liberty files")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries) + f"write_verilog -noattr {cells}"
    if not os.path.exists(cells) or digest([], script) != read_text(cells + ".key"):
        run_tool(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"), "yosys read_liberty")
        write_text(cells + ".key", digest([], script))
    directions = {}
    read_model_ports(cells, directions)
    gates = sorted(m for m in masters if CLOCK_GATE.match(m))
    gate_models = os.path.join(work, "clock_gates.v")
    write_clock_gates(gate_models, gates)
    read_model_ports(gate_models, directions)
    macro_models = sorted(glob.glob(os.path.join(arguments.models, "*.sv")))
    for path in macro_models:
        read_model_ports(path, directions)
    directions["tce_slice"] = dict(block.direction)
    physical = {m for m in masters if m not in directions and re.match(r"^(FILLER|TAPCELL|DECAP)", m)}
    missing = sorted(masters - set(directions) - physical)
    if missing:
        raise CannotRun(f"no model for {', '.join(missing)}")
    for master in physical:
        directions[master] = {}

    # Trace each chain in the netlists
    say("tracing the chains in the netlists")
    design = Design(top, block, directions, "tce_slice")
    traced = {}
    for chain in range(CHAINS):
        found, problem = design.trace_chain(top, f"scan_out[{chain}]", "")
        if problem:
            say(f"  chain {chain}: FAIL in the netlist: {problem}")
            traced[chain] = None
            failures += 1
            continue
        start, flops, inversions = found
        owner = f"u_slice{chain // SLICE_CHAINS}/" if chain < SLICES * SLICE_CHAINS else ""
        problems = []
        if start != f"scan_in[{chain}]":
            problems.append(f"starts at {start}")
        strays = [f for f in flops if not f.startswith(owner) or (not owner and "/" in f)]
        if strays:
            problems.append(f"{len(strays)} flops outside {owner or 'the top'} ({strays[0]})")
        clocks = sorted({design.flop_root(f, "CLK") for f in flops})
        enables = sorted({design.flop_root(f, "SE") for f in flops})
        if len(clocks) != 1 or clocks[0] not in ("core_clk", "fab_clk"):
            problems.append(f"clocked by {', '.join(clocks) or 'nothing'}")
        if enables != ["scan_en"]:
            problems.append(f"enabled by {', '.join(enables) or 'nothing'}")
        if problems:
            say(f"  chain {chain}: FAIL in the netlist: {'; '.join(problems)}")
            failures += 1
        traced[chain] = (len(flops), inversions % 2, ",".join(clocks))
    traced_flops = sum(t[0] for t in traced.values() if t)
    say(f"  {traced_flops} flops on the traced chains")

    # Netlists without physical-only cells
    say("removing filler and tap cells")
    top_copy = os.path.join(work, "tce_top.v")
    block_copy = os.path.join(work, "tce_slice.v")
    removed = strip_physical(arguments.top, top_copy) + strip_physical(arguments.block, block_copy)
    say(f"  {removed} removed")

    # Verilate
    # The C++ is compiled at -O0, which takes a fifth of the time of -O1 and costs a few seconds of shifting.
    objects = os.path.join(work, "obj")
    binary = os.path.join(objects, "Vtce_top")
    sources = [cells, gate_models] + macro_models + [block_copy, top_copy]
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
        "--top-module", "tce_top", "--Mdir", objects, "-o", "Vtce_top", "--no-timing",
        "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "-Wno-LATCH",
        "-CFLAGS", "-O0", *sources, os.path.abspath(arguments.harness),
    ]
    key = digest(sources + [arguments.harness], " ".join(command))
    if os.path.exists(binary) and read_text(binary + ".key") == key:
        say("verilated model is up to date")
    else:
        say(f"verilating {len(sources)} files on {arguments.threads} threads (log {work}/verilator.log)")
        shutil.rmtree(objects, ignore_errors=True)
        run_tool(command, os.path.join(work, "verilator.log"), "verilator")
        write_text(binary + ".key", key)
        say("  built")

    # Two runs from different random states, so that a chain that hides an unknown disagrees
    simulators = [Simulator(binary, arguments.seed + index, os.path.join(work, f"sim{index}.log")) for index in range(2)]
    limit = scan_total + 16
    say(f"flushing every chain with 0 for {limit} cycles")
    flush = shift(simulators, [0] * limit)
    steady = flush[0][-1]
    if all(flush[0][cycle] == flush[1][cycle] for cycle in range(16)):
        raise CannotRun("both runs start from the same state, so unknowns would go unseen")
    unsettled = [chain for chain in range(CHAINS)
                 if len({bit(v, chain) for v in flush[0][-64:] + flush[1][-64:]}) != 1]

    # Marker
    say("shifting a marker")
    marker = (1 << CHAINS) - 1
    lengths = {}
    outputs = [[], []]
    cycle = 0
    step = 256
    while cycle <= limit:
        vectors = [0] * step
        if cycle == 0:
            vectors[0] = marker
        results = shift(simulators, vectors)
        for index in range(2):
            outputs[index] += results[index]
        for chain in range(CHAINS):
            if chain in lengths:
                continue
            for position in range(cycle, cycle + step):
                if bit(outputs[0][position], chain) != bit(steady, chain):
                    lengths[chain] = position
                    break
        cycle += step
        if len(lengths) == CHAINS and cycle > max(lengths.values()) + 8:
            break
    longest = max(lengths.values(), default=0)
    say(f"  marker seen on {len(lengths)} of {CHAINS} chains, the longest {longest} cycles")

    # Pseudo-random pattern through the whole chain
    count = longest + 64
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(count)]
    say(f"shifting {count} pseudo-random bits")
    patterned = shift(simulators, pattern + [0] * (longest + 8))

    # Per chain verdict
    total = 0
    for chain in range(CHAINS):
        owner = f"u_slice{chain // SLICE_CHAINS}" if chain < SLICES * SLICE_CHAINS else "tce_top"
        expected = traced.get(chain)
        domain = expected[2] if expected else "-"
        length = lengths.get(chain)
        problems = []
        inverting = bit(steady, chain)
        if chain in unsettled:
            problems.append("scan_out does not settle under a constant scan_in")
        if length is None:
            problems.append("marker never arrived")
        elif length == 0:
            problems.append("length 0")
        else:
            tail = [bit(v, chain) for v in outputs[0][length + 1:]]
            if any(value != inverting for value in tail):
                problems.append("more than the marker came out")
            wrong = [i for i in range(count) if bit(patterned[0][i + length], chain) != bit(pattern[i], chain) ^ inverting]
            if wrong:
                problems.append(f"{len(wrong)} of {count} pattern bits wrong, the first at bit {wrong[0]}")
        unknown = [i for i in range(len(outputs[0]))
                   if bit(outputs[0][i], chain) != bit(outputs[1][i], chain)]
        unknown += [i for i in range(len(patterned[0]))
                    if bit(patterned[0][i], chain) != bit(patterned[1][i], chain)]
        if unknown:
            problems.append(f"unknown: {len(unknown)} samples depend on the initial state")
        if expected and length is not None:
            if expected[0] != length:
                problems.append(f"the netlist holds {expected[0]} flops")
            if expected[1] != inverting:
                problems.append(f"the netlist gives {'an inverting' if expected[1] else 'a true'} path")
        if length:
            total += length
        verdict = "FAIL " + "; ".join(problems) if problems else "pass"
        sense = "-" if length is None else "inverting" if inverting else "true"
        say(f"chain {chain:2d} {owner:8s} {domain:8s} length {'-' if length is None else length:>4} {sense:9s} {verdict}")
        if problems:
            failures += 1
    for simulator in simulators:
        simulator.close()

    # Sum of the chains against the scan flops
    if total == scan_total:
        say(f"chain lengths add up to {total}, equal to the {scan_total} scan flops "
            f"({len(excluded)} reset synchronizer flops left out)")
    else:
        say(f"FAIL: chain lengths add up to {total}, but the netlists hold {scan_total} scan flops")
        failures += 1
    return failures


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError:
        return ""


def write_text(path, text):
    with open(path, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    sys.exit(main())
