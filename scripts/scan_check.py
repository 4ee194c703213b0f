#!/usr/bin/env python3
"""Scan shift simulation through every chain of a scan-inserted netlist"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHAIN_LIMIT = 2000
KIT_CELL = "sky130_fd_sc_hd__"
CLOCK_GATE_MODELS = Path("tests/scan/clock_gate_cells.v")
MARKER = "1110"
TAIL_CYCLES = 160


class CannotCheck(Exception):
    pass


failures = 0


def result(item, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item} {text}")
    if not ok:
        failures += 1


# Netlist reading

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    found = []
    for escaped, name, constant, number, other in TOKEN.findall(text):
        if escaped:
            found.append(("name", escaped))
        elif name:
            found.append(("name", name))
        elif constant:
            found.append(("constant", constant))
        elif number:
            found.append(("number", number))
        else:
            found.append(("symbol", other))
    return found


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(digit * bits_per_digit if digit in "xz?" else bin(int(digit, 16))[2:].zfill(bits_per_digit)
                       for digit in digits)
    width = int(width) if width else max(len(bits), 32)
    bits = bits.rjust(width, "0")[-width:]
    return [f"constant:{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.direction.get(port) == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, kind, name, pins):
        self.kind = kind
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise CannotCheck(f"netlist: expected '{value}', found '{item[1]}'")
        self.position += 1
        return item

    def skip_to(self, value):
        while self.peek()[0] != "end" and self.peek()[1] != value:
            self.position += 1
        self.take(value)

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise CannotCheck(f"netlist: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = self.number()
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = self.number()
                    self.take("]")
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
                self.take("]")
                return [f"{value}[{msb}]"]
            return module.bits(value)
        raise CannotCheck(f"netlist: cannot read the connection '{value}' in {module.name}")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.position += 1
                continue
            self.take("module")
            module = Module(self.take()[1])
            self.header(module)
            self.body(module)
            found[module.name] = module
        return found

    def header(self, module):
        if self.peek()[1] == "#":
            self.skip_to(")")
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            width = None
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    direction = value
                    width = None
                elif value in ("wire", "reg", "logic", "signed"):
                    continue
                elif value == "[":
                    self.position -= 1
                    width = self.range()
                elif kind == "name":
                    module.ports.append(value)
                    if direction:
                        module.direction[value] = direction
                        if width:
                            module.ranges[value] = width
            self.take(")")
        self.take(";")

    def body(self, module):
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise CannotCheck(f"netlist: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                while self.peek()[1] in ("signed", "wire", "reg"):
                    self.take()
                width = self.range()
                while self.peek()[1] != ";":
                    name_kind, name = self.take()
                    if name_kind == "name":
                        if width:
                            module.ranges[name] = width
                        if value in ("input", "output", "inout"):
                            module.direction[name] = value
                    elif name == "=":
                        self.skip_to(";")
                        self.position -= 1
                self.take(";")
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(source) < len(target):
                    source = ["constant:0"] * (len(target) - len(source)) + source
                module.assigns += list(zip(target, source[-len(target):]))
            elif value in ("always", "initial", "function", "task", "specify", "generate", "parameter", "localparam"):
                raise CannotCheck(f"netlist: {module.name} holds '{value}', which no gate-level netlist has")
            elif kind == "name":
                self.instance(module)
            else:
                self.take()

    def instance(self, module):
        kind = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                symbol = self.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            if self.peek()[1] != ".":
                raise CannotCheck(f"netlist: {name} in {module.name} is connected by position")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(Instance(kind, name, pins))


def read_netlist(path):
    return Parser(tokens(Path(path).read_text(errors="replace"))).modules()


# Cell models

def make_cell_models(out):
    """Functional models of every kit cell, from the Liberty, plus the project's clock gate models."""
    liberty = Path(os.environ.get("PDK_ROOT", "/missing")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    if not liberty.exists():
        raise CannotCheck(f"{liberty} is missing")
    if not CLOCK_GATE_MODELS.exists():
        raise CannotCheck(f"{CLOCK_GATE_MODELS} is missing")
    models = out / "cells.v"
    run = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; write_verilog -noattr {models}"],
                         capture_output=True, text=True)
    if run.returncode or not models.exists():
        raise CannotCheck(f"yosys could not model the cells: {run.stderr.strip()[-300:]}")
    directions = {}
    for path in (models, CLOCK_GATE_MODELS):
        directions.update(model_directions(path))
    return [models, CLOCK_GATE_MODELS], directions


def model_directions(path):
    """{cell: {pin: direction}} of each module in a model file."""
    directions = {}
    text = re.sub(r"//[^\n]*", " ", path.read_text())
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        directions[name] = {pin: direction for direction, pin in
                            re.findall(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)}
    return directions


def sram_model(kind, out):
    """A run-time copy of the kit's SRAM model that compiles.

    The kit's model reads mem before declaring it, which the simulators refuse, so the copy declares it first
    and turns off the message on every access.
    """
    kit = Path(os.environ.get("PDK_ROOT", "/missing")) / f"sky130A/libs.ref/sky130_sram_macros/verilog/{kind}.v"
    if not kit.exists():
        raise CannotCheck(f"no model for {kind}: {kit} is missing")
    text = kit.read_text()
    declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s*mem \[0:RAM_DEPTH-1\];\n", text, re.M)
    if not declaration or "parameter VERBOSE = 1 ;" not in text:
        raise CannotCheck(f"{kit} no longer matches the run-time edits")
    text = text.replace(declaration.group(0), "")
    text = text.replace("parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];")
    model = out / f"{kind}.v"
    model.write_text("`timescale 1ns/1ps\n" + text)
    return model


# Chain tracing
# Each chain is followed back from its scan output through buffers, inverters, lockup latches and partition
# instances to a scan input. Its flop count is the shift delay that the simulation must show.

def cell_role(kind):
    """The role of a kit cell on a scan path, and the pin that the path enters by."""
    name = kind[len(KIT_CELL):] if kind.startswith(KIT_CELL) else ""
    if re.match(r"(buf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+|bufbuf|dlybuf)_\d+$", name):
        return "buffer", "A"
    if re.match(r"(inv|clkinv|clkinvlp|bufinv)_\d+$", name):
        return "inverter", "A"
    if re.match(r"s\w*df\w+_\d+$", name) or re.match(r"sdf\w+_\d+$", name):
        return "flop", "SCD"
    if re.match(r"dl\w*x\w+_\d+$", name) or re.match(r"dlx\w+_\d+$", name):
        return "latch", "D"
    return None, None


def is_flop(kind, pins):
    if "clkp" in kind or not kind.startswith(KIT_CELL):
        return False
    return any(pin in pins for pin in ("CLK", "CLK_N"))


class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.traced = {}
        self.flop_names = {}

    def pin_direction(self, instance, pin):
        base = pin.split("[")[0]
        if instance.kind in self.modules:
            return self.modules[instance.kind].direction.get(base)
        return self.directions.get(instance.kind, {}).get(base)

    def instance_pin_bits(self, instance):
        """(pin bit, net bit) of each connection, with bus pins split into bits."""
        for pin, bits in instance.pins.items():
            if instance.kind in self.modules:
                names = self.modules[instance.kind].bits(pin)
                if len(names) != len(bits):
                    raise CannotCheck(f"{instance.name}.{pin} joins {len(bits)} bits to a {len(names)}-bit port")
                yield from zip(names, bits)
            elif len(bits) == 1:
                yield pin, bits[0]
            else:
                yield from ((f"{pin}[{index}]", bit) for index, bit in zip(range(len(bits) - 1, -1, -1), bits))

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for target, source in module.assigns:
            drivers[target] = ("assign", source)
        for instance in module.instances:
            for pin, net in self.instance_pin_bits(instance):
                if self.pin_direction(instance, pin) == "output":
                    drivers[net] = (instance, pin)
        self.drivers[module.name] = drivers
        return drivers

    def flops(self, module):
        """Hierarchical names of every flop below the module."""
        if module.name in self.flop_names:
            return self.flop_names[module.name]
        names = []
        for instance in module.instances:
            if instance.kind in self.modules:
                names += [f"{instance.name}/{name}" for name in self.flops(self.modules[instance.kind])]
            elif is_flop(instance.kind, self.directions.get(instance.kind, {})):
                names.append(instance.name)
        self.flop_names[module.name] = names
        return names

    def trace(self, module, output_bit):
        """(input port bit, flops in shift order from the input, lockup latches, inverted) of one chain."""
        key = (module.name, output_bit)
        if key in self.traced:
            return self.traced[key]
        drivers = self.driver_map(module)
        inputs = set(module.port_bits("input"))
        flops = []
        latches = 0
        inverted = False
        net = output_bit
        seen = set()
        while net not in inputs:
            if net in seen:
                raise CannotCheck(f"the path from {output_bit} in {module.name} loops at {net}")
            seen.add(net)
            if net.startswith("constant:"):
                raise CannotCheck(f"the path from {output_bit} in {module.name} ends on a constant {net[9:]}")
            if net not in drivers:
                raise CannotCheck(f"the path from {output_bit} in {module.name} ends at {net}, which nothing drives")
            driver, pin = drivers[net]
            if driver == "assign":
                net = pin
                continue
            instance = driver
            connections = dict(self.instance_pin_bits(instance))
            if instance.kind in self.modules:
                try:
                    start, inner, inner_latches, inner_inverted = self.trace(self.modules[instance.kind], pin)
                except CannotCheck as error:
                    raise CannotCheck(f"through {instance.name}: {error}")
                flops = [f"{instance.name}/{name}" for name in inner] + flops
                latches += inner_latches
                inverted ^= inner_inverted
                entry = start
            else:
                role, entry = cell_role(instance.kind)
                if instance.kind == f"{KIT_CELL}conb_1":
                    raise CannotCheck(f"the path from {output_bit} in {module.name} ends on the tie cell {instance.name}, so it is not stitched")
                if role is None:
                    raise CannotCheck(f"the path from {output_bit} in {module.name} reaches {instance.name} ({instance.kind}) at {pin}, "
                                      "which is no buffer, inverter, scan flop or latch")
                if role == "inverter" or pin.endswith("_N"):
                    inverted = not inverted
                if role == "flop":
                    flops.insert(0, instance.name)
                if role == "latch":
                    latches += 1
            if entry not in connections:
                raise CannotCheck(f"{instance.name} ({instance.kind}) has nothing on {entry}")
            net = connections[entry]
        self.traced[key] = (net, flops, latches, inverted)
        return self.traced[key]


# Simulation

def write_bench(out, top, clocks, inputs, outputs, cycles):
    declarations = []
    ties = []
    connections = []
    for port in top.ports:
        width = ""
        if port in top.ranges:
            width = "[{}:{}] ".format(*top.ranges[port])
        if top.direction.get(port) == "input":
            declarations.append(f"    reg {width}{port};")
            if port in clocks:
                ties.append(f"        {port} = 1'b0;")
            elif port in ("scan_en", "scan_mode") or re.search(r"rst_n$", port):
                ties.append(f"        {port} = {{{len(top.bits(port))}{{1'b1}}}};")
            elif not port.startswith("scan_in"):
                ties.append(f"        {port} = {{{len(top.bits(port))}{{1'b0}}}};")
        else:
            declarations.append(f"    wire {width}{port};")
        connections.append(f"        .{port}({port})")
    in_ports = [port for port in top.ports if port.startswith("scan_in") and top.direction.get(port) == "input"]
    out_ports = [port for port in top.ports if port.startswith("scan_out") and top.direction.get(port) == "output"]
    clock_rise = "\n".join(f"        {clock} = 1'b1;" for clock in clocks)
    clock_fall = "\n".join(f"        {clock} = 1'b0;" for clock in clocks)
    rise = "\n".join(f"    {line.strip()}" for line in clock_rise.splitlines())
    fall = "\n".join(f"    {line.strip()}" for line in clock_fall.splitlines())
    newline = "\n"
    bench = f"""`timescale 1ns/1ps
module scan_shift_bench;
{newline.join(declarations)}
    reg [{len(inputs) - 1}:0] pattern [0:{cycles - 1}];
    integer cycle;
    integer file;

    {top.name} dut (
{("," + newline).join(connections)}
    );

    initial begin
{newline.join(ties)}
        $readmemb("pattern.mem", pattern);
        file = $fopen("shift.out", "w");
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            {{{", ".join(in_ports)}}} = pattern[cycle];
            #20;
            $fwrite(file, "%b\\n", {{{", ".join(out_ports)}}});
            #5;
        {rise.strip()}
            #25;
        {fall.strip()}
        end
        $fclose(file);
        $finish;
    end
endmodule
"""
    (out / "scan_shift_bench.v").write_text(bench)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the level's scan-inserted netlist (.v, or .odb to export)")
    parser.add_argument("--partition", action="append", default=[], help="netlists of the hardened partitions it instantiates")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--clocks", default="core_clk,reg_clk")
    arguments = parser.parse_args()
    out = Path(arguments.out) / arguments.top
    out.mkdir(parents=True, exist_ok=True)

    # Netlists
    try:
        for tool in ("yosys", "verilator", "openroad"):
            if subprocess.run(["which", tool], capture_output=True).returncode:
                raise CannotCheck(f"{tool} is not installed")
        sources = []
        for path in [arguments.netlist] + arguments.partition:
            path = Path(path)
            if not path.exists():
                raise CannotCheck(f"{path} is missing")
            if path.suffix == ".odb":
                exported = out / f"{path.parent.name}_{path.stem}.v"
                run = subprocess.run(["openroad", "-no_init", "-exit", "scripts/export_netlist.tcl"],
                                     env=dict(os.environ, DB=str(path), NETLIST=str(exported)), capture_output=True, text=True)
                if run.returncode or not exported.exists():
                    raise CannotCheck(f"openroad could not export {path}: {(run.stdout + run.stderr).strip()[-300:]}")
                path = exported
            sources.append(path)
        modules = {}
        for path in sources:
            modules.update(read_netlist(path))
        if arguments.top not in modules:
            raise CannotCheck(f"no module {arguments.top} in {sources[0]}")
        model_files, directions = make_cell_models(out)
        top = modules[arguments.top]
    except CannotCheck as error:
        result("netlist", False, str(error))
        return 1

    # Every cell needs a model; a cell with nothing connected (tap, fill) gets an empty one
    used = {}
    for module in modules.values():
        for instance in module.instances:
            used.setdefault(instance.kind, []).append(instance)
    stubs = []
    unknown = []
    for kind, instances in sorted(used.items()):
        if kind in modules or kind in directions:
            continue
        if kind.startswith("sky130_sram_"):
            try:
                model = sram_model(kind, out)
            except CannotCheck as error:
                result("netlist", False, str(error))
                return 1
            model_files.append(model)
            directions.update(model_directions(model))
            continue
        if all(not any(bits for bits in instance.pins.values()) for instance in instances):
            stubs.append(f"module {kind} ();\nendmodule\n")
        else:
            unknown.append(kind)
    if unknown:
        result("netlist", False, f"no model for {', '.join(unknown[:5])}")
        return 1
    (out / "stubs.v").write_text("".join(stubs))
    design = Design(modules, directions)
    flops = design.flops(top)
    partitions = sorted({instance.kind for instance in top.instances if instance.kind in modules})
    result("netlist", True, f"{arguments.top} from {sources[0]} with {len(flops)} flops"
           + (f", partitions {', '.join(partitions)} from {', '.join(map(str, sources[1:]))}" if partitions else ""))

    # Chains in the netlist
    out_bits = [bit for port in top.ports if port.startswith("scan_out") and top.direction.get(port) == "output" for bit in top.bits(port)]
    in_bits = [bit for port in top.ports if port.startswith("scan_in") and top.direction.get(port) == "input" for bit in top.bits(port)]
    if not out_bits or len(out_bits) != len(in_bits):
        result("chains", False, f"{len(in_bits)} scan inputs and {len(out_bits)} scan outputs")
        return 1
    for name in ("scan_en", "scan_mode"):
        if name not in top.ports:
            result("chains", False, f"{arguments.top} has no port {name}")
            return 1
    chains = {}
    on_chain = {}
    for bit in sorted(out_bits, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
        try:
            start, chain_flops, latches, inverted = design.trace(top, bit)
        except CannotCheck as error:
            result(f"chain/{bit}", False, str(error))
            continue
        index_out = bit[len("scan_out"):]
        if start[len("scan_in"):] != index_out:
            result(f"chain/{bit}", False, f"starts at {start}, not at scan_in{index_out}")
            continue
        for name in chain_flops:
            on_chain.setdefault(name, []).append(bit)
        chains[bit] = (start, len(chain_flops), latches, inverted)

    twice = [name for name, bits in on_chain.items() if len(bits) > 1]
    missing = [name for name in flops if name not in on_chain]
    result("coverage", not missing and not twice and len(chains) == len(out_bits),
           f"{len(on_chain)} of {len(flops)} flops on {len(chains)} traced chains"
           + (f", not on any: {', '.join(missing[:3])}" if missing else "")
           + (f", on two: {', '.join(twice[:3])}" if twice else ""))
    if not chains:
        return 1

    # Pattern: 0011 repeated, with a marker and the chain's number early on, so that each chain is told
    # from its neighbours and a shift by a multiple of four is seen
    longest = max(length for _, length, _, _ in chains.values())
    cycles = longest + TAIL_CYCLES
    columns = {}
    for position, bit in enumerate(in_bits):
        number = out_bits.index(bit.replace("scan_in", "scan_out"))
        word = MARKER + format(number, "08b") + "0001"
        sequence = [int("0011"[cycle % 4]) for cycle in range(cycles)]
        for offset, value in enumerate(word):
            sequence[32 + offset] = int(value)
        columns[bit] = sequence
    with open(out / "pattern.mem", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(columns[bit][cycle]) for bit in in_bits) + "\n")

    # Verilator run
    clocks = [clock for clock in arguments.clocks.split(",") if clock in top.ports]
    if not clocks:
        result("simulation", False, f"none of the clocks {arguments.clocks} is a port of {arguments.top}")
        return 1
    write_bench(out, top, clocks, in_bits, out_bits, cycles)
    for stale in ("shift.out", "obj/scan_shift_bench"):
        (out / stale).unlink(missing_ok=True)
    build = subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_bench", "-Mdir", str(out / "obj"), "-o", "scan_shift_bench",
                            str(out / "scan_shift_bench.v")] + [str(path) for path in model_files] + [str(out / "stubs.v")]
                           + [str(path) for path in sources], capture_output=True, text=True)
    (out / "verilator.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        result("simulation", False, f"verilator stopped, see {out / 'verilator.log'}")
        return 1
    run = subprocess.run([str(Path("obj") / "scan_shift_bench"), "+verilator+rand+reset+2"], cwd=out, capture_output=True, text=True)
    lines = (out / "shift.out").read_text().split() if (out / "shift.out").exists() else []
    if run.returncode or len(lines) != cycles or any(len(line) != len(out_bits) for line in lines):
        result("simulation", False, f"{len(lines)} of {cycles} cycles recorded (exit {run.returncode})")
        return 1
    result("simulation", True, f"{cycles} shift cycles with scan_en and scan_mode at 1, clocks {', '.join(clocks)}")

    # Each chain's output against its input, delayed by its flop count
    for bit in sorted(out_bits, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
        if bit not in chains:
            continue
        start, length, latches, inverted = chains[bit]
        sent = columns[start]
        column = out_bits.index(bit)
        seen = [int(line[column]) for line in lines]
        expected = [sent[cycle - length] ^ inverted for cycle in range(length, cycles)]
        wrong = [cycle for cycle, value in zip(range(length, cycles), expected) if seen[cycle] != value]
        # The marker is looked for with 16 pattern bits on either side, so that the random contents that
        # leave the chain first can't pass for it.
        marker = "".join(str(value ^ inverted) for value in sent[16:64])
        found = "".join(map(str, seen)).find(marker)
        lag = f"marker out after {found - 16} cycles" if found >= 0 else "marker never seen"
        details = f"{length} flops from {start}" + (f", {latches} lockup latch" + ("es" if latches > 1 else "") if latches else "") + (", inverted" if inverted else "")
        ok = not wrong and length <= CHAIN_LIMIT
        result(f"chain/{bit}", ok,
               f"{details}, limit {CHAIN_LIMIT}, {lag}, " + (f"{cycles - length} bits unchanged" if not wrong else
                                                              f"{len(wrong)} of {cycles - length} bits wrong, first at cycle {wrong[0]}"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
