#!/usr/bin/env python3
# Scan flush of a placed netlist

import argparse
import glob
import os
import re
import shutil
import signal
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class FlushError(Exception):
    pass


def fail(message):
    raise FlushError(message)


def say(message):
    print(f"scan_flush: {message}", flush=True)


# Run a tool under a time limit, with its whole process group
def run(command, log_path, timeout, env=None, cwd=None):
    tool = os.path.basename(command[0])
    if shutil.which(command[0]) is None:
        fail(f"{command[0]} is not installed")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                   env=env, cwd=cwd, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{tool} timed out after {timeout} s, see {log_path}")
    if status != 0:
        fail(f"{tool} exited with status {status}, see {log_path}")
    return time.time() - start


def need_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{what} {path} is missing or empty")


# Netlist reading

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)$")


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins
        self.bits = {}


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.declared = set()
        self.drivers = None

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    match = CONSTANT.match(token)
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    if base.lower() != "b":
        if any(digit in "xz" for digit in digits):
            fail(f"constant {token} is not binary")
        digits = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base.lower()]))[2:]
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def parse_verilog(path):
    need_file(path, "netlist")
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}' near token {position}, found '{token}'")
        position += 1
        return token

    def name_of(token):
        if not re.match(r"\\|[A-Za-z_]", token):
            fail(f"{path}: '{token}' is not a name")
        return token[1:] if token.startswith("\\") else token

    def take_range():
        if peek() != "[":
            return None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return (msb, lsb)

    def take_expression(module):
        token = peek()
        if token == "{":
            take("{")
            bits = []
            while True:
                bits += take_expression(module)
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if token == ")":
            return []
        token = take()
        if CONSTANT.match(token):
            return constant_bits(token)
        name = name_of(token)
        if peek() == "[":
            take("[")
            first = int(take())
            if peek() == ":":
                take(":")
                last = int(take())
                take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            take("]")
            return [f"{name}[{first}]"]
        return module.port_bits(name)

    while peek() is not None:
        take("module")
        module = Module(name_of(take()), path)
        if peek() == "(":
            take("(")
            while peek() != ")":
                token = take()
                if token != ",":
                    module.ports.append(name_of(token))
            take(")")
        take(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "reg", "tri"):
                if peek() in ("wire", "reg"):
                    take()
                bus = take_range()
                while True:
                    name = name_of(take())
                    module.declared.add(name)
                    if bus is not None:
                        module.ranges[name] = bus
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if take() == ";":
                        break
            elif token == "assign":
                target = take_expression(module)
                take("=")
                source = take_expression(module)
                take(";")
                if len(target) != len(source):
                    fail(f"{path}: assign of {len(source)} bits to {len(target)} in {module.name}")
                module.assigns += list(zip(target, source))
            else:
                master = name_of(token)
                if peek() == "#":
                    fail(f"{path}: parameters on {master} in {module.name} are not read")
                name = name_of(take())
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = name_of(take())
                    take("(")
                    pins[pin] = take_expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[name] = Instance(master, name, pins)
        for port in module.ports:
            if port not in module.directions:
                fail(f"{path}: port {port} of {module.name} has no direction")
        modules[module.name] = module
    if not modules:
        fail(f"{path}: no module")
    return modules


# Cell models

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.assigns = {}
        self.driven = set()
        self.kind = "logic"
        self.invert = 0
        self.input = None


def parse_models(path, cells):
    need_file(path, "cell models")
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^module\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)^endmodule", text, re.S | re.M):
        cell = Cell(name)
        for direction, bus, pin in re.findall(r"^\s*(input|output)\s+(?:\[(\d+:\d+)\]\s*)?(\w+)\s*;", body, re.M):
            cell.directions[pin] = direction
            if bus:
                msb, lsb = bus.split(":")
                cell.ranges[pin] = (int(msb), int(lsb))
        for target, negate, source in re.findall(r"^\s*assign\s+(\w+)\s*=\s*(~?)\s*(\w+)\s*;", body, re.M):
            cell.assigns[target] = (source, 1 if negate else 0)
        cell.driven = set(re.findall(r"^\s*assign\s+(\w+)\s*=", body, re.M))
        cells[name] = cell


# Classify a cell by its model, and the sequential cells by their family
def classify(cell):
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if re.match(r"SDFH", cell.name):
        cell.kind = "scan_flop"
    elif re.match(r"DLL", cell.name):
        cell.kind = "latch_low"
    elif re.match(r"DHL", cell.name):
        cell.kind = "latch_high"
    elif re.match(r"ICG", cell.name):
        cell.kind = "clock_gate"
    elif len(inputs) == 1 and len(outputs) == 1:
        net, invert = outputs[0], 0
        for _ in range(8):
            if net == inputs[0]:
                cell.kind = "buffer"
                cell.invert = invert
                cell.input = inputs[0]
                break
            if net not in cell.assigns:
                break
            net, negate = cell.assigns[net]
            invert ^= negate


def liberty_files(liberty_dir, corner, flavours):
    files = []
    for flavour in sorted(flavours):
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_{corner}_nldm_*.lib*")))
            if len(found) != 1:
                fail(f"expected one {group} {FLAVOURS[flavour]} {corner} Liberty file in {liberty_dir}, found {len(found)}")
            files.append(found[0])
    return files


# Hand-written models of what read_liberty leaves out
def clock_gate_model(name):
    return (f"module {name} (CLK, ENA, SE, GCLK);\n"
            "  input CLK;\n"
            "  input ENA;\n"
            "  input SE;\n"
            "  output GCLK;\n"
            "  reg enable;\n"
            "  always @* if (!CLK) enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\n"
            "endmodule\n")


def black_box_model(name, lef):
    need_file(lef, "LEF")
    pins = {}
    inside = False
    pin = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == name
            elif inside and words[0] == "PIN":
                pin = words[1]
            elif inside and pin and words[0] == "DIRECTION":
                pins[pin] = words[1].lower()
            elif inside and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pins.pop(pin, None)
                pin = None
            elif inside and words[0] == "END" and len(words) > 1 and words[1] == name:
                break
    if not pins:
        fail(f"{lef} has no signal pins of {name}")
    buses = {}
    for pin, direction in pins.items():
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = buses.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(index)
    ports = []
    declarations = []
    ties = []
    for base, (direction, indices) in sorted(buses.items()):
        if direction not in ("input", "output"):
            fail(f"{lef}: pin {base} of {name} is {direction}")
        bus = f"[{max(indices)}:{min(indices)}] " if indices else ""
        ports.append(base)
        declarations.append(f"  {direction} {bus}{base};\n")
        if direction == "output":
            ties.append(f"  assign {base} = '0;\n")
    return f"module {name} ({', '.join(ports)});\n{''.join(declarations)}{''.join(ties)}endmodule\n"


# Design and its drivers

class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = modules[top]
        self.clock_cache = {}

    def module_at(self, context):
        module = self.top
        for name in context:
            module = self.modules[module.instances[name].master]
        return module

    def pin_ranges(self, master):
        if master in self.modules:
            return self.modules[master].ranges, self.modules[master].directions
        return self.cells[master].ranges, self.cells[master].directions

    def drivers(self, module):
        if module.drivers is not None:
            return module.drivers
        drivers = {}
        for port in module.ports:
            if module.directions[port] == "input":
                for bit in module.port_bits(port):
                    drivers.setdefault(bit, []).append(("port", bit, None))
        for target, source in module.assigns:
            drivers.setdefault(target, []).append(("assign", source, None))
        for instance in module.instances.values():
            ranges, directions = self.pin_ranges(instance.master)
            for pin, bits in instance.pins.items():
                if pin not in directions:
                    fail(f"{module.name}: {instance.master} {instance.name} has no pin {pin}")
                if pin in ranges:
                    msb, lsb = ranges[pin]
                    step = -1 if msb >= lsb else 1
                    names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
                else:
                    names = [pin]
                if bits and len(bits) != len(names):
                    fail(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits for {len(names)}")
                for name, bit in zip(names, bits):
                    instance.bits[name] = bit
                    if directions[pin] == "output" and not bit.startswith("1'b"):
                        drivers.setdefault(bit, []).append(("instance", instance, name))
        module.drivers = drivers
        return drivers

    def driver(self, context, net, what):
        if net.startswith("1'b"):
            fail(f"{what}: {where(context, net)} is tied to {net}")
        found = self.drivers(self.module_at(context)).get(net, [])
        if not found:
            fail(f"{what}: {where(context, net)} has no driver")
        if len(found) > 1:
            fail(f"{what}: {where(context, net)} has {len(found)} drivers")
        return found[0]

    def leave(self, context, port_bit, what):
        parent = context[:-1]
        module = self.module_at(parent)
        self.drivers(module)
        instance = module.instances[context[-1]]
        net = instance.bits.get(port_bit)
        if net is None:
            fail(f"{what}: pin {port_bit} of {'/'.join(context)} is open")
        return parent, net

    # Follow a clock pin back to a port, through buffers and clock gates
    def clock_of(self, context, instance):
        net = instance.bits.get("CLK")
        what = f"clock of {'/'.join(context + (instance.name,))}"
        if net is None:
            fail(f"{what}: pin is open")
        start = (context, net)
        if start in self.clock_cache:
            return self.clock_cache[start]
        invert = 0
        for _ in range(256):
            kind, first, second = self.driver(context, net, what)
            if kind == "port":
                if not context:
                    result = (first, invert)
                    break
                context, net = self.leave(context, first, what)
            elif kind == "assign":
                net = first
            else:
                cell = self.cells.get(first.master)
                if cell is not None and cell.kind == "buffer":
                    net = first.bits.get(cell.input)
                    invert ^= cell.invert
                elif cell is not None and cell.kind == "clock_gate" and second == "GCLK":
                    net = first.bits.get("CLK")
                else:
                    fail(f"{what}: reaches {first.master} {first.name}.{second}")
                if net is None:
                    fail(f"{what}: input of {first.name} is open")
        else:
            fail(f"{what}: no port within 256 steps")
        self.clock_cache[start] = result
        return result


def where(context, net):
    return f"net {'/'.join(context + (net,))}"


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.latches = []
        self.inverters = 0
        self.buffers = 0
        self.invert = 0
        self.clock = None
        self.head = None
        self.levels = {}


# Walk a chain from its scan output back to a scan input
def trace(design, index, out_port, in_port):
    chain = Chain(index)
    what = f"chain {index}"
    context = ()
    net = f"{out_port}[{index}]" if out_port in design.top.ranges else out_port
    seen = set()
    while True:
        if (context, net) in seen:
            fail(f"{what}: loops at {where(context, net)}")
        seen.add((context, net))
        kind, first, second = design.driver(context, net, what)
        if kind == "port":
            if not context:
                chain.head = first
                break
            context, net = design.leave(context, first, what)
            continue
        if kind == "assign":
            net = first
            continue
        instance, pin = first, second
        if instance.master in design.modules:
            context = context + (instance.name,)
            net = pin
            continue
        cell = design.cells.get(instance.master)
        kind = cell.kind if cell else "unknown"
        path = "/".join(context + (instance.name,))
        if kind == "buffer":
            chain.invert ^= cell.invert
            if cell.invert:
                chain.inverters += 1
            else:
                chain.buffers += 1
            net = instance.bits.get(cell.input)
        elif kind == "scan_flop" and pin in ("Q", "QN"):
            chain.flops.append((context, instance))
            chain.invert ^= 1 if pin == "QN" else 0
            net = instance.bits.get("SI")
        elif kind == "latch_low" and pin == "Q":
            chain.latches.append((context, instance))
            net = instance.bits.get("D")
        else:
            fail(f"{what}: {where(context, net)} is driven by {instance.master} {path}.{pin}, "
                 "through which the chain length cannot be determined")
        if net is None:
            fail(f"{what}: the scan input of {path} is open")

    # Check the head, and the clock of every stage
    expected = f"{in_port}[{index}]" if in_port in design.top.ranges else in_port
    if chain.head != expected:
        fail(f"{what}: starts at port {chain.head}, not at {expected}")
    if not chain.flops:
        fail(f"{what}: holds no scan flop")
    clocks = {design.clock_of(context, instance) for context, instance in chain.flops}
    if len(clocks) != 1:
        names = sorted(f"{port} inverted" if invert else port for port, invert in clocks)
        fail(f"{what}: its flops take {len(clocks)} clocks ({', '.join(names)})")
    chain.clock = clocks.pop()
    for context, instance in chain.latches:
        if design.clock_of(context, instance) != chain.clock:
            fail(f"{what}: lockup latch {'/'.join(context + (instance.name,))} is not on the flops' clock")
    chain.flops.reverse()
    chain.latches.reverse()
    for context, instance in chain.flops:
        level = "/".join(context) or design.top.name
        chain.levels[level] = chain.levels.get(level, 0) + 1
    return chain


def scan_flops(design, context=()):
    module = design.module_at(context)
    for instance in module.instances.values():
        if instance.master in design.modules:
            yield from scan_flops(design, context + (instance.name,))
        else:
            cell = design.cells.get(instance.master)
            if cell is not None and cell.kind == "scan_flop":
                yield (context, instance.name)


# Simulation bench

def bench(design, chains, holds, in_port, out_port, cycles):
    top = design.top
    clocks = {chain.clock[0] for chain in chains}
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        if port == in_port:
            connections.append(f"    .{port}(scan_in)")
        elif port == out_port:
            connections.append(f"    .{port}(scan_out)")
        elif port in clocks:
            connections.append(f"    .{port}(clock)")
        elif port in holds:
            connections.append(f"    .{port}({holds[port]})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    in_range = top.ranges.get(in_port, (0, 0))
    out_range = top.ranges.get(out_port, (0, 0))
    count = len(chains)
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inverts = ", ".join(str(chain.invert) for chain in chains)
    indices = ", ".join(str(chain.index) for chain in chains)
    return f"""// Scan flush bench

module scan_flush_bench;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int INDEX [CHAINS] = '{{{indices}}};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic clock = 1'b0;
  logic [{in_range[0]}:{in_range[1]}] scan_in = '0;
  wire [{out_range[0]}:{out_range[1]}] scan_out;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first [CHAINS];

  {top.name} dut (
{(","+chr(10)).join(connections)}
  );

  // Open with 0011 to show stuck bits, then a mix of every chain's own
  function automatic bit pattern(int chain, int cycle);
    logic [31:0] mix;
    if (cycle < 16)
      return cycle[1];
    mix = cycle * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c6d;
    mix = mix ^ (mix >> 12);
    return mix[9];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first[chain] = -1;
    end

    // Drive and compare in the low phase, after the lockup latches open
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[INDEX[chain]] = pattern(chain, cycle);
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[INDEX[chain]] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (first[chain] < 0)
              first[chain] = cycle;
          end
        end
      end
      clock = 1'b1;
      #5;
      clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_flush_bench: chain %0d compared %0d mismatches %0d first %0d",
               INDEX[chain], compared[chain], mismatches[chain], first[chain]);
    $display("scan_flush_bench: done");
    $finish;
  end

endmodule
"""


RESULT = re.compile(r"scan_flush_bench: chain (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$")
VERILATOR_LINE = re.compile(r"- (S i m u l a t i o n   R e p o r t: |Verilator: |\S+:\d+: Verilog \$finish$)")


def read_run(log_path, chains):
    results = {}
    done = False
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = RESULT.match(line)
            if match:
                results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
            elif line == "scan_flush_bench: done":
                done = True
            elif not line.strip() or VERILATOR_LINE.match(line):
                continue
            else:
                fail(f"{log_path}: unexpected line '{line}'")
    if not done:
        fail(f"{log_path}: the bench did not finish")
    for chain in chains:
        if chain.index not in results:
            fail(f"{log_path}: no result for chain {chain.index}")
    return results


# Rename instances that share a name with a net, which Verilator refuses
def simulation_copy(path, modules, work):
    clashes = set()
    for module in modules.values():
        if module.source == path:
            clashes |= module.declared & set(module.instances)
    if not clashes:
        return path, 0
    taken = {name for module in modules.values() for name in module.declared | set(module.instances)}
    renames = {}
    for name in clashes:
        new = f"{name}_cell"
        while new in taken:
            new += "_"
        taken.add(new)
        renames[name] = new

    def rename(match):
        token = match.group(2)
        name = token[1:].rstrip() if token.startswith("\\") else token
        if name not in renames:
            return match.group(0)
        new = renames[name]
        return match.group(1) + ("\\" + new + " " if token.startswith("\\") else new) + match.group(3)

    with open(path) as handle:
        text = handle.read()
    copy = os.path.join(work, "sim_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(re.sub(r"^( [A-Za-z_]\w* )(\\\S+ |[A-Za-z_][\w$]*)( *\()", rename, text, flags=re.M))
    return copy, len(renames)


def export(odb, verilog, timeout):
    need_file(odb, "database")
    environment = dict(os.environ, SCAN_FLUSH_ODB=odb, SCAN_FLUSH_VERILOG=verilog)
    if os.path.exists(verilog):
        os.remove(verilog)
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2",
         os.path.join(SCRIPTS, "scan_flush_export.tcl")],
        verilog + ".log", timeout, env=environment)
    need_file(verilog, "exported netlist")


def netlist_file(path, work, name, timeout):
    need_file(path, "netlist")
    if path.endswith(".odb"):
        verilog = os.path.join(work, f"{name}.v")
        say(f"writing {path} as {verilog}")
        export(path, verilog, timeout)
        return verilog
    return path


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, help="top netlist, .v or .odb")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block, .v or .odb")
    parser.add_argument("--black-box", action="append", default=[], metavar="MASTER=LEF",
                        help="macro simulated with its outputs low")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--liberty-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool run")
    args = parser.parse_args()

    start = time.time()
    work = os.path.abspath(args.out)
    os.makedirs(work, exist_ok=True)
    report = os.path.join(work, "report.txt")
    if os.path.exists(report):
        os.remove(report)

    # Read the netlists
    top_file = netlist_file(args.netlist, work, "netlist", args.timeout)
    modules = parse_verilog(top_file)
    files = [top_file]
    if len(modules) != 1:
        fail(f"{top_file} holds {len(modules)} modules, expected one")
    top = next(iter(modules))
    for number, block in enumerate(args.block):
        block_file = netlist_file(block, work, f"block_{number}", args.timeout)
        found = parse_verilog(block_file)
        for name in found:
            if name in modules:
                fail(f"module {name} of {block_file} is defined twice")
        modules.update(found)
        files.append(block_file)
    say(f"read {', '.join(f'{name} ({len(module.instances)} instances)' for name, module in modules.items())}")

    # Make the cell models of the flavours in use
    masters = {instance.master for module in modules.values() for instance in module.instances.values()}
    cell_masters = masters - set(modules)
    flavours = {match.group(1) for master in cell_masters
                for match in [re.search(r"_ASAP7_75t_(SL|R|L)$", master)] if match}
    if not flavours:
        fail("no ASAP7 cell in the netlists")
    models = os.path.join(work, "cells.v")
    if os.path.exists(models):
        os.remove(models)
    libraries = liberty_files(args.liberty_dir, args.corner, flavours)
    say(f"making cell models from {len(libraries)} Liberty files ({', '.join(FLAVOURS[f] for f in sorted(flavours))}, {args.corner})")
    run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), "-p",
         f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {models}"],
        os.path.join(work, "yosys.out"), args.timeout)
    cells = {}
    parse_models(models, cells)

    # Write the models that Yosys left out
    extra = []
    black_boxes = dict(item.split("=", 1) for item in args.black_box)
    for master in sorted(cell_masters - set(cells)):
        used = [instance for module in modules.values() for instance in module.instances.values()
                if instance.master == master]
        if master in black_boxes:
            extra.append(black_box_model(master, black_boxes[master]))
        elif re.match(r"ICGx\d+", master):
            extra.append(clock_gate_model(master))
        elif all(not instance.pins for instance in used):
            extra.append(f"module {master};\nendmodule\n")
        else:
            fail(f"no model of {master} ({len(used)} instances)")
    extra_file = os.path.join(work, "extra_cells.v")
    with open(extra_file, "w") as handle:
        handle.write("// Models that read_liberty leaves out\n\n" + "\n".join(extra))
    parse_models(extra_file, cells)
    for master in cell_masters:
        cell = cells[master]
        classify(cell)
        for pin, direction in cell.directions.items():
            if direction == "output" and pin not in cell.driven:
                fail(f"the model of {master} leaves {pin} undriven")

    # Trace every chain from the netlist
    design = Design(modules, cells, top)
    top_module = design.top
    for port in (args.scan_in, args.scan_out):
        if port not in top_module.directions:
            fail(f"{top} has no port {port}")
    width = len(top_module.port_bits(args.scan_out))
    if len(top_module.port_bits(args.scan_in)) != width:
        fail(f"{args.scan_in} and {args.scan_out} differ in width")
    holds = {}
    for item in args.hold:
        port, value = item.split("=", 1)
        if port not in top_module.directions or top_module.directions[port] != "input":
            fail(f"{top} has no input {port} to hold")
        holds[port] = value
    indices = [int(re.search(r"\[(\d+)\]$", bit).group(1)) if bit != args.scan_out else 0
               for bit in top_module.port_bits(args.scan_out)]
    chains = [trace(design, index, args.scan_out, args.scan_in) for index in sorted(indices)]

    # Every scan flop on exactly one chain
    owner = {}
    for chain in chains:
        for context, instance in chain.flops:
            key = (context, instance.name)
            if key in owner:
                fail(f"scan flop {'/'.join(context + (instance.name,))} is on chains {owner[key]} and {chain.index}")
            owner[key] = chain.index
    missing = [key for key in scan_flops(design) if key not in owner]
    if missing:
        names = ", ".join("/".join(context + (name,)) for context, name in missing[:5])
        fail(f"{len(missing)} scan flops are on no chain: {names}")
    for chain in chains:
        if chain.clock[1]:
            fail(f"chain {chain.index}: its flops are clocked by {chain.clock[0]} inverted")
        if chain.clock[0] in holds:
            fail(f"chain {chain.index}: its clock {chain.clock[0]} is held")
    say(f"traced {len(chains)} chains through {len(owner)} scan flops")
    for chain in chains:
        levels = ", ".join(f"{count} in {level}" for level, count in chain.levels.items())
        say(f"chain {chain.index}: {len(chain.flops)} flops ({levels}), {len(chain.latches)} lockup latches, "
            f"{chain.inverters} inverters, {'inverting' if chain.invert else 'not inverting'}, on {chain.clock[0]}")

    # Build the bench
    longest = max(len(chain.flops) for chain in chains)
    cycles = 2 * longest + 32
    bench_file = os.path.join(work, "scan_flush_bench.sv")
    with open(bench_file, "w") as handle:
        handle.write(bench(design, chains, holds, args.scan_in, args.scan_out, cycles))
    sources = []
    for path in files:
        copy, count = simulation_copy(path, modules, work)
        if count:
            say(f"renamed {count} instances of {os.path.basename(path)} that share a net's name, in {copy}")
        sources.append(copy)
    # Keep each block whole, so that Verilator converts it once for all its
    # instances
    config = os.path.join(work, "scan_flush.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        for name in modules:
            if name != top:
                handle.write(f'no_inline -module "{name}"\n')
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    say(f"building the simulation with Verilator, {args.jobs} jobs")
    seconds = run(["verilator", "--binary", "-j", str(args.jobs), "--top-module", "scan_flush_bench",
                   "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--Mdir", build, "-o", "scan_flush", config, models, extra_file] + sources + [bench_file],
                  os.path.join(work, "verilator.log"), args.timeout)
    say(f"built in {seconds:.0f} s")
    binary = os.path.join(build, "scan_flush")
    need_file(binary, "simulation")

    # Shift from zero, one and random initial states
    # Verilator has two states only, so a bit that hangs on an uninitialised
    # flop shows as a difference between these runs.
    runs = [("zero", ["+verilator+rand+reset+0"]), ("one", ["+verilator+rand+reset+1"]),
            ("random", ["+verilator+rand+reset+2", "+verilator+seed+7"])]
    outcomes = {}
    for name, plusargs in runs:
        log_path = os.path.join(work, f"run_{name}.log")
        seconds = run([binary] + plusargs, log_path, args.timeout)
        outcomes[name] = read_run(log_path, chains)
        bad = sum(result[1] for result in outcomes[name].values())
        say(f"shifted {cycles} cycles from {name} state in {seconds:.1f} s, {bad} mismatches")

    # Report
    lines = [f"Scan flush of {top}", "",
             f"{'Chain':>5}  {'Clock':<9} {'Flops':>6}  {'Levels':<32} {'Latches':>7} {'Inverters':>9}  "
             f"{'Polarity':<13} {'Compared':>8}  Mismatches (zero, one, random)"]
    failures = 0
    for chain in chains:
        counts = [outcomes[name][chain.index] for name, _ in runs]
        wrong = [count[1] for count in counts]
        compared = counts[0][0]
        if compared == 0 or any(wrong) or any(count[0] != compared for count in counts):
            failures += 1
        levels = ", ".join(f"{count} {level}" for level, count in chain.levels.items())
        lines.append(f"{chain.index:>5}  {chain.clock[0]:<9} {len(chain.flops):>6}  {levels:<32} "
                     f"{len(chain.latches):>7} {chain.inverters:>9}  {'inverting' if chain.invert else 'non-inverting':<13} "
                     f"{compared:>8}  {', '.join(str(value) for value in wrong)}")
        for (name, _), count in zip(runs, counts):
            if count[1]:
                say(f"chain {chain.index}: {count[1]} of {count[0]} bits wrong from the {name} state, "
                    f"first at cycle {count[2]}")
    elapsed = time.time() - start
    lines += ["", f"{len(chains)} chains, {len(owner)} scan flops, {cycles} shift cycles a run, {elapsed:.0f} s",
              f"Result: {'FAIL' if failures else 'PASS'}"]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    if failures:
        fail(f"{failures} chains did not flush")


if __name__ == "__main__":
    try:
        main()
    except FlushError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
