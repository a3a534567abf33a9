#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys
import time

LEVELS = {
    "bank": {"module": "atu_bank", "chains": 2, "timeout": 600},
    "top": {"module": "atu_top", "chains": 9, "timeout": 3600},
}
SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_")
PLAIN_SEQUENTIAL = re.compile(r"(DFF|DHL|DLL|SDFL)\w*_ASAP7_75t_")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
CLOCK_TO_OUTPUT_NS = 0.02


class Failure(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.by_name = {}
        self.loads = {}
        self.drivers = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_direction(self, net):
        base = net.split("[")[0]
        if "[" in net and base in self.ranges:
            return self.direction.get(base)
        return self.direction.get(net)


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.net_of = {}


# netlist reading

def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    digits = value[1:].replace("_", "").lower()
    if value[0] in "bB" and len(digits) == int(width):
        return [f"1'b{digit}" for digit in digits]
    number = int(digits, {"h": 16, "d": 10, "o": 8, "b": 2}[value[0].lower()])
    return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]


def expression_bits(module, tokens, position):
    """Bits of a net expression, most significant first, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = expression_bits(module, tokens, position)
            bits.extend(part)
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    name = identifier(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def parse_statement(module, tokens):
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire"):
        position = 1
        bus = None
        if tokens[1] == "[":
            bus = (int(tokens[2]), int(tokens[4]))
            position = 6
        for token in tokens[position:]:
            if token == ",":
                continue
            name = identifier(token)
            if bus:
                module.ranges[name] = bus
            if keyword != "wire":
                module.direction[name] = keyword
        return
    if keyword == "assign":
        target, position = expression_bits(module, tokens, 1)
        source, _ = expression_bits(module, tokens, position + 1)
        for left, right in zip(target, source):
            module.instances.append(Instance("assign", f"assign {left}", {"A": [right], "Y": [left]}))
        return
    position = 1
    if tokens[position] == "#":
        depth = 0
        position += 1
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[position], 0)
            position += 1
            if depth == 0:
                break
    name = identifier(tokens[position])
    position += 2
    pins = {}
    while tokens[position] != ")":
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise Failure(f"{module.name}: {name} connects its pins by order")
        pin = identifier(tokens[position + 1])
        if tokens[position + 3] == ")":
            pins[pin] = []
            position += 4
            continue
        bits, position = expression_bits(module, tokens, position + 3)
        pins[pin] = bits
        position += 1
    module.instances.append(Instance(keyword, name, pins))


def parse_netlist(path, modules):
    if not os.path.exists(path):
        raise Failure(f"no netlist {path}")
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    try:
        read_modules(tokens, modules)
    except (IndexError, ValueError) as error:
        raise Failure(f"{path} cannot be read ({type(error).__name__}: {error})")


def read_modules(tokens, modules):
    position = 0
    module = None
    statement = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if module is None:
            if token == "module":
                module = Module(identifier(tokens[position]))
                position += 1
                while tokens[position] != ";":
                    if tokens[position] not in ("(", ")", ","):
                        module.ports.append(identifier(tokens[position]))
                    position += 1
                position += 1
            continue
        if token == "endmodule":
            # a hardened level can appear as an empty module in its parent's netlist
            if module.instances or module.name not in modules:
                modules[module.name] = module
            module = None
        elif token == ";":
            if statement:
                parse_statement(module, statement)
            statement = []
        else:
            statement.append(token)
    if module is not None:
        raise ValueError(f"module {module.name} has no endmodule")


# cell models

def kit_models(model_dir):
    """Bodies of the kit's cell models by base name, its primitives, and the output pins of each cell."""
    if not os.path.isdir(model_dir):
        raise Failure(f"no cell models in {model_dir}")
    bodies, primitives, outputs = {}, {}, {}
    for name in sorted(os.listdir(model_dir)):
        if not name.endswith(".v"):
            continue
        with open(os.path.join(model_dir, name)) as file:
            text = file.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, flags=re.S | re.M):
            body = match.group(0)
            bodies.setdefault(match.group(1), body)
            declared = set()
            for names in re.findall(r"^\s*output\s+([^;]+);", body, flags=re.M):
                declared.update(part.strip() for part in names.split(","))
            outputs.setdefault(match.group(1), declared)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    if not bodies:
        raise Failure(f"no cell models in {model_dir}")
    return bodies, primitives, outputs


def macro_models(macro_dir):
    paths, outputs = {}, {}
    for name in sorted(os.listdir(macro_dir)):
        if name.endswith(".sv") and name.startswith("fakeram"):
            with open(os.path.join(macro_dir, name)) as file:
                text = file.read()
            module = re.search(r"^module\s+(\w+)", text, flags=re.M).group(1)
            paths[module] = os.path.join(macro_dir, name)
            outputs[module] = set(re.findall(r"output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text))
    return paths, outputs


def wire_line(match, ports):
    names = [name.strip() for name in match.group(2).split(",") if name.strip() not in ports]
    return f"{match.group(1)}wire {', '.join(names)};" if names else ""


def write_cell_library(cells, bodies, primitives, path):
    lines = ["`timescale 1ns/10ps"]
    lines.extend(primitives.values())
    for cell in sorted(cells):
        base, suffix = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", cell).groups()
        body = bodies[base].replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")

        # Each model keeps its function section and loses its timing section, whose checks never fire
        # at zero delay but whose condition gates cost about 40% of the run time.
        body = re.sub(r"\n\s*// Timing\n.*?endspecify\n", "\n", body, flags=re.S)
        body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
        header = re.match(r"module\s+\w+\s*(?:\(([^)]*)\))?", body).group(1) or ""
        ports = {port.strip() for port in header.split(",")}
        body = re.sub(r"^(\s*)wire\s+([^;]*);", lambda match: wire_line(match, ports), body, flags=re.M)

        # The kit's models carry no delays, so a flop behind a deeper branch of a zero-delay clock
        # tree would take its neighbour's new value. Every flop output is delayed a little.
        if SCAN_FLOP.match(cell) or PLAIN_SEQUENTIAL.match(cell):
            body = re.sub(r"\bbuf\s*\((QN?),", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1,", body)
        lines.append(body)
    with open(path, "w") as file:
        file.write("\n\n".join(lines) + "\n")


# design graph

def is_cut(cell, pin):
    return SCAN_FLOP.match(cell) and pin == "D" or CLOCK_GATE.match(cell) and pin == "ENA"


class Design:
    def __init__(self, modules, root, outputs):
        self.modules = modules
        self.root = modules[root]
        self.outputs = outputs
        for module in modules.values():
            for instance in module.instances:
                module.by_name[instance.name] = instance
                submodule = modules.get(instance.cell)
                for pin, bits in instance.pins.items():
                    if submodule is not None:
                        keys = submodule.bits(pin) if pin in submodule.direction else []
                        if len(keys) != len(bits):
                            raise Failure(f"{module.name}/{instance.name}: pin {pin} has {len(bits)} bits, "
                                          f"{instance.cell} declares {len(keys)}")
                    elif len(bits) == 1:
                        keys = [pin]
                    else:
                        keys = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                    for key, net in zip(keys, bits):
                        module.loads.setdefault(net, []).append((instance, key))
                        instance.net_of[key] = net
                        if self.is_output(instance, key):
                            module.drivers[net] = (instance, key)

    def is_output(self, instance, key):
        base = key.split("[")[0]
        if instance.cell == "assign":
            return key == "Y"
        submodule = self.modules.get(instance.cell)
        if submodule is not None:
            return submodule.port_direction(key) == "output"
        return base in self.outputs.get(instance.cell, ())

    def module_at(self, path):
        module = self.root
        for name in path:
            module = self.modules[module.by_name[name].cell]
        return module

    def canonical(self, path, net):
        """One name for a net across the hierarchy, the name it has at the highest level it reaches."""
        while path and not net.startswith("1'b"):
            module = self.module_at(path)
            if module.port_direction(net) is None:
                break
            outer = self.module_at(path[:-1]).by_name[path[-1]].net_of.get(net)
            if outer is None:
                break
            path, net = path[:-1], outer
        return "/".join(path + (net,))

    def flops(self, module=None, path=()):
        module = module or self.root
        scan, plain = [], []
        for instance in module.instances:
            if SCAN_FLOP.match(instance.cell):
                scan.append((path, instance))
            elif PLAIN_SEQUENTIAL.match(instance.cell):
                plain.append((path, instance))
            elif instance.cell in self.modules:
                more_scan, more_plain = self.flops(self.modules[instance.cell], path + (instance.name,))
                scan.extend(more_scan)
                plain.extend(more_plain)
        return scan, plain

    def successors(self, path, net, inverted, seen, found):
        """Scan inputs and scan outputs reached from a net through buffers, inverters and hierarchy."""
        if (path, net) in seen:
            return
        seen.add((path, net))
        module = self.module_at(path)
        if not path and net.startswith("scan_out[") and module.port_direction(net) == "output":
            found.append(("port", net, None, inverted))
        for instance, key in module.loads.get(net, []):
            cell = instance.cell
            if SCAN_FLOP.match(cell) and key == "SI":
                found.append(("flop", path, instance, inverted))
            elif (BUFFER.match(cell) or cell == "assign") and key == "A":
                self.successors(path, instance.net_of.get("Y"), inverted, seen, found)
            elif INVERTER.match(cell) and key == "A":
                self.successors(path, instance.net_of.get("Y"), not inverted, seen, found)
            elif cell in self.modules and self.modules[cell].port_direction(key) == "input":
                self.successors(path + (instance.name,), key, inverted, seen, found)
        if path and module.port_direction(net) == "output":
            outer = self.module_at(path[:-1]).by_name[path[-1]].net_of.get(net)
            if outer is not None:
                self.successors(path[:-1], outer, inverted, seen, found)

    def trace(self, chain):
        tail = f"scan_out[{chain}]"
        flops, names = [], set()
        inversions = 0
        path, net = (), f"scan_in[{chain}]"
        while True:
            found = []
            self.successors(path, net, False, set(), found)
            if not found:
                return flops, inversions % 2, f"ends after {len(flops)} flops without reaching {tail}"
            if len(found) > 1:
                ends = [item[1] if item[0] == "port" else "/".join(item[1] + (item[2].name,))
                        for item in found[:3]]
                return flops, inversions % 2, f"forks after {len(flops)} flops, to {ends}"
            kind, where, instance, inverted = found[0]
            inversions += inverted
            if kind == "port":
                problem = None if where == tail else f"ends at {where}, not {tail}"
                return flops, inversions % 2, problem
            path = where
            name = "/".join(path + (instance.name,))
            if name in names:
                return flops, inversions % 2, f"comes back to {name}"
            names.add(name)
            flops.append(name)
            inversions += 1
            net = instance.net_of.get("QN")
            if net is None:
                return flops, inversions % 2, f"{name} drives nothing"

    def clock_ports(self):
        """Input ports whose nets reach a flop's clock through buffers, clock gates and hierarchy."""
        clocks = []
        for port in self.root.ports:
            if self.root.direction.get(port) != "input":
                continue
            for bit in self.root.bits(port):
                stack, seen = [((), bit)], set()
                while stack:
                    path, net = stack.pop()
                    if (path, net) in seen:
                        continue
                    seen.add((path, net))
                    module = self.module_at(path)
                    users = module.loads.get(net, [])
                    if any(key == "CLK" and (SCAN_FLOP.match(item.cell) or PLAIN_SEQUENTIAL.match(item.cell))
                           for item, key in users):
                        clocks.append(bit)
                        break
                    for instance, key in users:
                        cell = instance.cell
                        if (BUFFER.match(cell) or INVERTER.match(cell) or cell == "assign") and key == "A":
                            stack.append((path, instance.net_of.get("Y")))
                        elif CLOCK_GATE.match(cell) and key == "CLK":
                            stack.append((path, instance.net_of.get("GCLK")))
                        elif cell in self.modules:
                            stack.append((path + (instance.name,), key))
        return clocks

    def shift_cone(self, flops, outputs):
        """Cells that shifting depends on: everything behind the scan, enable and clock pins of the
        given flops and behind the given outputs, but nothing behind a scan flop's D or a clock gate's
        ENA, which the scan enable makes irrelevant."""
        kept = {}
        stack = [((), bit) for bit in outputs]

        def keep(path, instance):
            kept[(path, instance.name)] = (path, instance)
            for pin, net in instance.net_of.items():
                if not self.is_output(instance, pin) and not is_cut(instance.cell, pin):
                    stack.append((path, net))

        for path, instance in flops:
            keep(path, instance)
        seen = set()
        while stack:
            path, net = stack.pop()
            if net is None or net.startswith("1'b") or (path, net) in seen:
                continue
            seen.add((path, net))
            module = self.module_at(path)
            driver = module.drivers.get(net)
            if driver is None:
                if path and module.port_direction(net) == "input":
                    stack.append((path[:-1], self.module_at(path[:-1]).by_name[path[-1]].net_of.get(net)))
                continue
            instance, key = driver
            if instance.cell in self.modules:
                stack.append((path + (instance.name,), key))
            elif (path, instance.name) not in kept:
                keep(path, instance)
        return list(kept.values())

    def write_flat(self, cells, path):
        """The kept cells as one flat module with the ports of the level."""
        root = self.root

        def reference(name):
            if "/" not in name and (name.startswith("1'b") or root.port_direction(name) is not None):
                return name
            return f"\\{name} "

        wires = set()
        lines = []
        for cell_path, instance in cells:
            if instance.cell == "assign":
                source = self.canonical(cell_path, instance.pins["A"][0])
                target = self.canonical(cell_path, instance.pins["Y"][0])
                wires.update(name for name in (source, target) if "/" in name or root.port_direction(name) is None)
                lines.append(f"  assign {reference(target)} = {reference(source)};")
                continue
            connections = []
            for pin, bits in instance.pins.items():
                if is_cut(instance.cell, pin):
                    connections.append(f".{pin}()")
                    continue
                names = [self.canonical(cell_path, bit) if not bit.startswith("1'b") else bit for bit in bits]
                wires.update(name for name in names if "/" in name or root.port_direction(name) is None)
                joined = ", ".join(reference(name) for name in names)
                connections.append(f".{pin}({{{joined}}})" if len(names) > 1 else f".{pin}({joined})")
            name = "/".join(cell_path + (instance.name,))
            lines.append(f"  {instance.cell} \\{name}  ({', '.join(connections)});")
        wires = {wire for wire in wires if not wire.startswith("1'b")}
        with open(path, "w") as file:
            file.write(f"module {root.name} ({', '.join(root.ports)});\n")
            for port in root.ports:
                width = f"[{root.ranges[port][0]}:{root.ranges[port][1]}] " if port in root.ranges else ""
                file.write(f"  {root.direction[port]} {width}{port};\n")
            for wire in sorted(wires):
                file.write(f"  wire {reference(wire)};\n")
            file.write("\n".join(lines) + "\nendmodule\n")


# simulation

def bench_text(root, clocks, chain, cycles, stimulus_path):
    lines = ["`timescale 1ns/10ps", "module scan_shift_bench;"]
    for port in root.ports:
        width = f"[{root.ranges[port][0]}:{root.ranges[port][1]}] " if port in root.ranges else ""
        kind = "reg" if root.direction[port] == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
    lines.append(f"  reg stimulus [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    connections = ",\n".join(f"    .{port}({port})" for port in root.ports)
    lines.append(f"  {root.name} dut (\n{connections});")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{stimulus_path}", stimulus);')

    # shift mode, resets released, every other input low
    for port in root.ports:
        if root.direction[port] != "input":
            continue
        high = port in ("scan_en", "test_mode") or port.endswith("rst_n")
        lines.append(f"    {port} = {{{len(root.bits(port))}{{1'b{int(high)}}}}};")
    rise = " ".join(f"{clock} = 1'b1;" for clock in clocks)
    fall = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      scan_in[{chain}] = stimulus[cycle];")
    lines.append(f"      #2.5 {rise}")
    lines.append(f"      #5 {fall}")
    lines.append(f'      #2 $display("SHIFT %b", scan_out[{chain}]);')
    lines.append("      #0.5;")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(command, deadline, log_path):
    timeout = max(1, int(deadline - time.time()))
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{os.path.basename(command[0])} timed out after {timeout} s")
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    with open(log_path, "w") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        tail = " | ".join(result.stdout.splitlines()[-5:])
        raise Failure(f"{os.path.basename(command[0])} exited with {result.returncode} ({log_path}): {tail}")
    return result.stdout


def simulate(work, sources, deadline):
    """Scan output samples of one chain's bench, or the reason there are none."""
    simulation = os.path.join(work, "shift.vvp")
    try:
        run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_bench"] + sources, deadline,
            os.path.join(work, "compile.log"))
        output = run(["vvp", "-n", simulation], deadline, os.path.join(work, "simulation.log"))
    except Failure as failure:
        return None, str(failure)
    return [line.split()[1] for line in output.splitlines() if line.startswith("SHIFT ")], None


def judge(chain, flops, parity, stimulus, samples):
    """Verdict and detail for one chain from its trace and its scan output."""
    length = len(flops)
    if length == 0:
        return "FAIL", "holds no flop"
    if len(samples) != len(stimulus):
        return "FAIL", f"simulation gave {len(samples)} of {len(stimulus)} samples"
    known = next((cycle for cycle, value in enumerate(samples) if value in "01"), None)
    if known is None:
        return "FAIL", f"scan_out[{chain}] stays unknown"
    for cycle in range(length - 1, len(samples)):
        expected = str(stimulus[cycle - length + 1] ^ parity)
        if samples[cycle] != expected:
            return "FAIL", f"clock {cycle + 1}: scan_out[{chain}] is {samples[cycle]}, {expected} expected"
    if known != length - 1:
        return "FAIL", f"first known value after {known + 1} clocks"
    return "PASS", f"first known value after {known + 1} clocks"


def prepare_bench(design, chain, flops, clocks, work, generator, bodies, primitives, macro_paths):
    """Netlist, models, stimulus and bench of one chain, over the cells behind it."""
    os.makedirs(work, exist_ok=True)
    cone = design.shift_cone(flops, [f"scan_out[{chain}]"])
    netlist_path = os.path.join(work, "shift_netlist.v")
    design.write_flat(cone, netlist_path)
    used = {instance.cell for _, instance in cone if instance.cell != "assign"}
    library_path = os.path.join(work, "cells.v")
    write_cell_library({cell for cell in used if cell not in macro_paths}, bodies, primitives, library_path)

    # a walking one, then random bits, longer than the chain
    stimulus = [1] + [0] * (len(flops) + 31) + [generator.randint(0, 1) for _ in range(len(flops) + 64)]
    stimulus_path = os.path.join(work, "stimulus.mem")
    with open(stimulus_path, "w") as file:
        file.write("\n".join(str(bit) for bit in stimulus) + "\n")
    bench_path = os.path.join(work, "scan_shift_bench.v")
    with open(bench_path, "w") as file:
        file.write(bench_text(design.root, clocks, chain, len(stimulus), stimulus_path))
    sources = [bench_path, library_path, netlist_path] + [macro_paths[cell] for cell in sorted(used & set(macro_paths))]
    return {"work": work, "sources": sources, "stimulus": stimulus, "cells": len(cone)}


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a level")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist")
    parser.add_argument("--lower", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened level that this level instantiates")
    parser.add_argument("--work", help="directory for the benches and logs")
    parser.add_argument("--timeout", type=int, help="seconds for the whole check")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    name = level["module"]
    start = time.time()
    deadline = start + (arguments.timeout or level["timeout"])
    checkout = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = os.path.abspath(arguments.work or os.path.join(checkout, "build", "scan_shift", arguments.level))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    failures = []

    try:
        # netlists and models
        modules = {}
        for path in arguments.lower + [arguments.netlist]:
            parse_netlist(path, modules)
        if name not in modules:
            raise Failure(f"no module {name} in {arguments.netlist}")
        bodies, primitives, outputs = kit_models(os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell"))
        macro_paths, macro_outputs = macro_models(os.path.join(checkout, "tb", "models"))
        cells = {instance.cell for module in modules.values() for instance in module.instances
                 if instance.cell not in modules and instance.cell != "assign"}
        missing = sorted(cell for cell in cells if cell not in macro_paths and not (
            re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", cell) and cell.rsplit("_ASAP7", 1)[0] in bodies))
        if missing:
            raise Failure(f"no model for {len(missing)} cells, first {missing[:5]}")
        for cell in cells:
            outputs[cell] = macro_outputs[cell] if cell in macro_paths else outputs[cell.rsplit("_ASAP7", 1)[0]]
        design = Design(modules, name, outputs)
        root = design.root
        for port in ["scan_en", "scan_in", "scan_out"] + (["test_mode"] if arguments.level == "top" else []):
            if port not in root.direction:
                raise Failure(f"{name} has no port {port}")

        # chains from the netlist
        chains = len(root.bits("scan_in"))
        if chains != level["chains"]:
            failures.append(f"{chains} scan inputs, {level['chains']} chains expected")
        if len(root.bits("scan_out")) != chains:
            failures.append(f"{chains} scan inputs but {len(root.bits('scan_out'))} scan outputs")
        traces = [design.trace(chain) for chain in range(chains)]
        scan, plain = design.flops()
        if plain:
            names = ["/".join(path + (instance.name,)) for path, instance in plain[:3]]
            failures.append(f"{len(plain)} flops or latches without scan, first {names}")
        owners = {}
        for chain, (flops, _, _) in enumerate(traces):
            for flop in flops:
                owners.setdefault(flop, []).append(chain)
        names = {"/".join(path + (instance.name,)): (path, instance) for path, instance in scan}
        unchained = [flop for flop in names if flop not in owners]
        if unchained:
            failures.append(f"{len(unchained)} of {len(names)} scan flops are on no chain, first {unchained[:3]}")
        shared = [flop for flop, chain_list in owners.items() if len(chain_list) > 1]
        if shared:
            failures.append(f"{len(shared)} scan flops are on two chains, first {shared[:3]}")
        clocks = design.clock_ports()
        if not clocks:
            raise Failure("no input port reaches a flop clock")
        print(f"{name}: {len(names)} scan flops, {chains} chains, clocks {' '.join(clocks)} "
              f"({time.time() - start:.0f} s)")

        # a bench for every chain that traced cleanly
        generator = random.Random(arguments.seed)
        benches = {}
        for chain, (flops, parity, problem) in enumerate(traces):
            if flops and not problem:
                benches[chain] = prepare_bench(design, chain, [names[flop] for flop in flops], clocks,
                                               os.path.join(work, f"chain{chain}"), generator, bodies, primitives,
                                               macro_paths)

        # simulations
        simulate_start = time.time()
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = dict(zip(benches, pool.map(lambda bench: simulate(bench["work"], bench["sources"], deadline),
                                                 benches.values())))
        print(f"{len(benches)} simulations in {time.time() - simulate_start:.0f} s, {arguments.jobs} at once")

        # one line per chain
        for chain, (flops, parity, problem) in enumerate(traces):
            summary = f"chain {chain}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}"
            if chain not in benches:
                detail = problem or "holds no flop"
                print(f"{summary}, not simulated, FAIL, {detail}")
                failures.append(f"chain {chain} {detail}")
                continue
            samples, error = results[chain]
            verdict, detail = ("FAIL", error) if error else judge(chain, flops, parity, benches[chain]["stimulus"],
                                                                  samples)
            print(f"{summary}, {benches[chain]['cells']} cells simulated, {verdict}, {detail}")
            if verdict != "PASS":
                failures.append(f"chain {chain} {detail}")
        for chain in range(chains, level["chains"]):
            print(f"chain {chain}: missing, FAIL")
    except Failure as failure:
        failures.append(str(failure))

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'} {name}, {time.time() - start:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
