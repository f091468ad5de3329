#!/usr/bin/env python3
# ==============================================================================
# scan_sim.py: scan chain trace and shift simulation
# ==============================================================================

import argparse
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT           = Path(__file__).resolve().parent.parent
FLOW_HOME      = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY        = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
THRESHOLDS     = ("LVT", "RVT", "SLVT")
THREADS        = 2
WINDOW         = 64

# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.raw_instances = []
        self.raw_assigns = []
        self.instances = {}
        self.drivers = {}
        self.conflicts = set()


def display(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(key):
    return key + " " if key.startswith("\\") else key


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        text = format(int(digits), "b")
    else:
        text = "".join(
            digit * per_digit if digit in "xz" else format(int(digit, 16), f"0{per_digit}b")
            for digit in digits)
    width = int(width) if width else len(text)
    text = text.rjust(width, "0")[-width:]
    return [f"'{bit}" for bit in text]


class Parser:
    def __init__(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"netlist: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            items = []
            while True:
                items.extend(self.expression())
                if self.take() == "}":
                    return items
        token = self.take()
        if "'" in token:
            return [("const", token)]
        select = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                select = (high, int(self.take()))
            else:
                select = high
            self.take("]")
        return [("net", token, select)]

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            if self.peek() == "(":
                while self.take() != ";":
                    pass
            else:
                self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span is not None:
                        module.ranges[name] = span
                    if token != "wire":
                        module.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                module.raw_assigns.append((target, source))
            else:
                if self.peek() == "#":
                    self.take("#")
                    depth = 0
                    while True:
                        item = self.take()
                        depth += item == "("
                        depth -= item == ")"
                        if depth == 0:
                            break
                name = self.take()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    connections[pin] = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.raw_instances.append((token, name, connections))


def span_bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expand(module, items):
    bits = []
    for item in items:
        if item[0] == "const":
            bits.extend(constant_bits(item[1]))
            continue
        _, name, select = item
        if select is None:
            bits.extend(span_bits(name, *module.ranges[name]) if name in module.ranges else [name])
        elif isinstance(select, tuple):
            bits.extend(span_bits(name, *select))
        else:
            bits.append(f"{name}[{select}]")
    return bits


class Design:
    """Modules of one or more netlists, with the pins of every master"""

    def __init__(self):
        self.modules = {}
        self.pins = {}
        self.directions = {}

    def read_pins(self, path):
        for line in Path(path).read_text().splitlines():
            master, pin, direction = line.split()
            if (master, pin) in self.directions:
                continue
            self.pins.setdefault(master, {}).setdefault(pin.split("[")[0], []).append(pin)
            self.directions[(master, pin)] = direction

    def read_netlist(self, path):
        self.modules.update(Parser(Path(path).read_text()).modules())

    def pin_bits(self, master, pin):
        bits = self.pins.get(master, {}).get(pin)
        if bits is None:
            if master in self.modules and pin in self.modules[master].ranges:
                return span_bits(pin, *self.modules[master].ranges[pin])
            return [pin]
        if len(bits) == 1 and bits[0] == pin:
            return bits
        return sorted(bits, key=lambda bit: -int(bit.split("[")[1].rstrip("]")))

    def direction(self, master, pin_bit):
        direction = self.directions.get((master, pin_bit))
        if direction is None and master in self.modules:
            direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}.get(
                self.modules[master].ports.get(pin_bit.split("[")[0]))
        return direction

    def link(self):
        for module in self.modules.values():
            for name, direction in module.ports.items():
                if direction == "input":
                    for bit in expand(module, [("net", name, None)]):
                        module.drivers[bit] = ("port", bit)
            for target, source in module.raw_assigns:
                for left, right in zip(expand(module, target), expand(module, source)):
                    self.drive(module, left, ("assign", right))
            for master, name, connections in module.raw_instances:
                pins = {}
                for pin, items in connections.items():
                    nets = expand(module, items)
                    pin_bits = self.pin_bits(master, pin)
                    if len(nets) != len(pin_bits):
                        raise ValueError(f"{module.name}: {display(name)}.{pin} has {len(nets)} bits for {len(pin_bits)}")
                    for pin_bit, net in zip(pin_bits, nets):
                        pins[pin_bit] = net
                        if self.direction(master, pin_bit) == "OUTPUT":
                            self.drive(module, net, ("inst", name, pin_bit))
                module.instances[name] = (master, pins)

    @staticmethod
    def drive(module, net, driver):
        if net in module.drivers:
            module.conflicts.add(net)
        module.drivers[net] = driver

    def kind(self, master):
        if master in self.modules:
            return "block"
        if master.startswith("SDF"):
            return "scan"
        if re.match(r"(DFF|ASYNC_DFF|DHL|DLL)", master):
            return "register"
        if re.match(r"(BUF|HB\d|INV|CKINV)", master):
            return "repeater"
        if master.startswith("ICG"):
            return "gate"
        return "logic"


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

class Tracer:
    def __init__(self, design):
        self.design = design
        self.chains = {}
        self.roots = {}
        self.block_clocks = {}

    def clock_root(self, module, net):
        key = (module.name, net)
        if key in self.roots:
            return self.roots[key]
        root = None
        for _ in range(256):
            driver = module.drivers.get(net)
            if driver is None or net.startswith("'"):
                root = f"undriven {display(net)}"
                break
            if driver[0] == "port":
                root = driver[1]
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            master, pins = module.instances[driver[1]]
            kind = self.design.kind(master)
            if kind == "repeater":
                net = pins.get("A")
            elif kind == "gate":
                net = pins.get("CLK")
            else:
                root = f"logic {display(driver[1])}"
                break
            if net is None:
                root = f"open pin on {display(driver[1])}"
                break
        self.roots[key] = root
        return root

    def trace(self, module, port_bit):
        """Chain that ends on an output port bit, followed back to its scan input"""
        key = (module.name, port_bit)
        if key in self.chains:
            return self.chains[key]
        chain = {"start": None, "registers": [], "inversions": 0, "domains": {},
                 "through": [], "error": None}
        self.chains[key] = chain
        registers = []
        net = port_bit
        seen = set()
        while True:
            if net in seen:
                chain["error"] = f"loops at {display(net)}"
                break
            seen.add(net)
            if net in module.conflicts:
                chain["error"] = f"{display(net)} has several drivers"
                break
            driver = module.drivers.get(net)
            if driver is None:
                chain["error"] = f"{display(net)} is undriven"
                break
            if net.startswith("'"):
                chain["error"] = "tied to a constant"
                break
            if driver[0] == "port":
                chain["start"] = driver[1]
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin = driver[1], driver[2]
            master, pins = module.instances[name]
            kind = self.design.kind(master)
            if kind == "repeater":
                chain["inversions"] += "INV" in master
                net = pins.get("A")
            elif kind == "scan" and pin == "QN":
                chain["inversions"] += 1
                root = self.clock_root(module, pins.get("CLK"))
                registers.append((display(name), module.name, name, root))
                net = pins.get("SI")
            elif kind == "block":
                inner = self.trace(self.design.modules[master], pin)
                if inner["error"]:
                    chain["error"] = f"in {display(name)}: {inner['error']}"
                    break
                chain["inversions"] += inner["inversions"]
                prefix = display(name) + "/"
                for path, owner, instance, root in reversed(inner["registers"]):
                    outer = root
                    if root in pins:
                        outer = self.clock_root(module, pins[root])
                    registers.append((prefix + path, owner, instance, outer))
                chain["through"].append((display(name), pin, inner["start"]))
                net = pins.get(inner["start"])
            else:
                chain["error"] = f"passes through {display(name)} ({master}, pin {pin})"
                break
            if net is None:
                chain["error"] = f"open input on {display(name)}"
                break
        chain["registers"] = list(reversed(registers))
        for register in chain["registers"]:
            chain["domains"][register[3]] = chain["domains"].get(register[3], 0) + 1
        return chain

    def registers(self, module, prefix=""):
        """Every register below a module, by hierarchical name"""
        found = {}
        for name, (master, _) in module.instances.items():
            kind = self.design.kind(master)
            if kind in ("scan", "register"):
                found[prefix + display(name)] = master
            elif kind == "block":
                found.update(self.registers(self.design.modules[master], prefix + display(name) + "/"))
        return found

    def takes_foreign_signal(self, module, instance, domain):
        """A register whose D cone reaches a register of another clock, as a synchronizer's first stage does"""
        pending = [module.instances[instance][1].get("D")]
        seen = set()
        while pending and len(seen) < 20000:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = module.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            if driver[0] == "assign":
                pending.append(driver[1])
                continue
            master, pins = module.instances[driver[1]]
            kind = self.design.kind(master)
            if kind in ("scan", "register"):
                source = self.clock_root(module, pins.get("CLK"))
                if source != domain:
                    return display(driver[1]), source
                continue
            if kind == "block":
                inner = self.design.modules[master]
                for clock in self.block_clock_ports(inner):
                    source = self.clock_root(module, pins[clock]) if clock in pins else clock
                    if source != domain:
                        return display(driver[1]), source
                continue
            for pin, pin_net in pins.items():
                if self.design.direction(master, pin) == "INPUT":
                    pending.append(pin_net)
        return None

    def block_clock_ports(self, module):
        if module.name not in self.block_clocks:
            clocks = set()
            for master, pins in module.instances.values():
                if self.design.kind(master) in ("scan", "register") and "CLK" in pins:
                    clocks.add(self.clock_root(module, pins["CLK"]))
            self.block_clocks[module.name] = sorted(clock for clock in clocks if clock)
        return self.block_clocks[module.name]


def trace_level(design, level):
    """Chains of a level, with the findings that fail it and the notes that don't"""
    tracer = Tracer(design)
    top = design.modules[level]
    outputs = expand(top, [("net", "scan_out", None)])
    chains = []
    failures = []
    notes = []
    members = {}
    for port_bit in sorted(outputs, key=lambda bit: int(bit.split("[")[1].rstrip("]"))):
        index = int(port_bit.split("[")[1].rstrip("]"))
        chain = dict(tracer.trace(top, port_bit))
        chain["index"] = index
        chain["problem"] = None
        expected = f"scan_in[{index}]"
        if not chain["error"] and chain["start"] != expected:
            chain["error"] = f"starts at {chain['start'] or 'nothing'}, not {expected}"
        if not chain["error"] and not chain["registers"]:
            chain["error"] = "holds no register"

        # Slice l chain k on scan_in[4l+k]
        for instance, pin, start in chain["through"]:
            lane = re.search(r"g_lane\[(\d+)\]", instance)
            inner = int(pin.split("[")[1].rstrip("]"))
            if lane and 4 * int(lane.group(1)) + inner != index:
                chain["problem"] = f"runs through {instance} chain {inner}, which belongs on scan_in[{4 * int(lane.group(1)) + inner}]"

        for path, *_ in chain["registers"]:
            members.setdefault(path, []).append(index)
        if chain["registers"] and not chain["error"]:
            path, owner, instance, root = chain["registers"][-1]
            foreign = tracer.takes_foreign_signal(design.modules[owner], instance, tracer.clock_root(
                design.modules[owner], design.modules[owner].instances[instance][1].get("CLK")))
            if foreign:
                chain["problem"] = f"ends on a synchronizer's first stage, {path} (D from {foreign[0]} on {foreign[1]})"
        if len(chain["domains"]) > 1:
            notes.append(f"chain {index} mixes clocks {', '.join(chain['domains'])} without a lockup latch")
        chains.append(chain)

    # Coverage
    every = tracer.registers(top)
    scan = sorted(path for path, master in every.items() if master.startswith("SDF"))
    uncovered = [path for path in scan if path not in members]
    repeated = [path for path, indices in members.items() if len(indices) > 1]
    if uncovered:
        failures.append(f"{len(uncovered)} scan flops on no chain, first {uncovered[0]}")
    if repeated:
        failures.append(f"{len(repeated)} scan flops on several chains, first {repeated[0]}")
    plain = {}
    for path, master in every.items():
        if not master.startswith("SDF"):
            plain.setdefault(master, []).append(path)
    for master, paths in sorted(plain.items()):
        notes.append(f"{len(paths)} {master} outside scan: {', '.join(sorted(paths)[:4])}")
    for module in design.modules.values():
        if module.conflicts:
            notes.append(f"{module.name}: {len(module.conflicts)} nets with several drivers")

    clocks = set()
    for master, pins in top.instances.values():
        kind = design.kind(master)
        if kind in ("scan", "register") and "CLK" in pins:
            clocks.add(tracer.clock_root(top, pins["CLK"]))
        elif kind == "block":
            for clock in tracer.block_clock_ports(design.modules[master]):
                if clock in pins:
                    clocks.add(tracer.clock_root(top, pins[clock]))
    clocks = sorted(clock for clock in clocks if clock and clock in top.drivers and top.drivers[clock][0] == "port")
    summary = {"level": level, "scan_flops": len(scan), "clocks": clocks, "chains": []}
    for chain in chains:
        summary["chains"].append({
            "index": chain["index"],
            "length": len(chain["registers"]),
            "inverted": bool(chain["inversions"] % 2),
            "domains": chain["domains"],
            "through": [f"{instance} chain {pin.split('[')[1].rstrip(']')}" for instance, pin, _ in chain["through"]],
            "first": chain["registers"][0][0] if chain["registers"] else None,
            "last": chain["registers"][-1][0] if chain["registers"] else None,
            "error": chain["error"],
            "problem": chain["problem"],
            "registers": [register[0] for register in chain["registers"]],
        })
    return summary, failures, notes


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def chain_rows(summary):
    rows = []
    for chain in summary["chains"]:
        clock = ", ".join(display(domain) for domain in chain["domains"]) or "-"
        rows.append([
            str(chain["index"]),
            str(chain["length"]) if not chain["error"] else "-",
            ("inverted" if chain["inverted"] else "true") if not chain["error"] else "-",
            clock,
            ", ".join(chain["through"]) or "own",
        ])
    return rows


def text_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines)


def rst_table(title, header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

def run(command, log, cwd=None, environment=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise RuntimeError(f"{command[0]} failed (exit {result.returncode}), see {log}:\n" + "\n".join(tail))


def write_netlist(database, work, name):
    if not Path(database).is_file():
        raise RuntimeError(f"no database at {database}")
    netlist = work / f"{name}.v"
    pins = work / f"{name}.pins"
    environment = dict(os.environ, SCAN_ODB=str(database), SCAN_NETLIST=str(netlist), SCAN_PINS=str(pins))
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS),
         str(ROOT / "scripts/scan_netlist.tcl")], work / f"{name}_netlist.log", environment=environment)
    return netlist, pins


def cell_models(design, work):
    """Cell models from the kit's Liberty, and the clock gate and macro models"""
    masters = set()
    for module in design.modules.values():
        masters.update(master for master, _ in module.instances.values())
    masters -= set(design.modules)

    # Typical Liberty, read by Yosys for each cell's function
    library = work / "liberty"
    library.mkdir(exist_ok=True)
    commands = []
    for group in LIBERTY_GROUPS:
        for threshold in THRESHOLDS:
            for source in sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")):
                target = library / source.name.removesuffix(".gz")
                if not target.exists():
                    opener = gzip.open if source.suffix == ".gz" else open
                    with opener(source, "rt") as handle:
                        target.write_text(handle.read())
                commands.append(f"read_liberty -ignore_miss_func {target}")
    every = work / "liberty_cells.v"
    run(["yosys", "-q", "-p", "; ".join(commands + [f"write_verilog -noattr {every}"])], work / "liberty.log")

    # Only the cells in use
    models = {}
    for block in re.findall(r"^module .*?^endmodule\n", every.read_text(), flags=re.S | re.M):
        models[re.match(r"module (\S+?)\(", block).group(1)] = block
    text = ["// Generated by scripts/scan_sim.py from the ASAP7 typical Liberty\n"]
    extra = []
    missing = []
    for master in sorted(masters):
        if master.startswith("ICG"):
            text.append(clock_gate_model(master))
        elif master in models:
            text.append(models[master])
        else:
            model = next((path for path in (ROOT / "sim" / f"{master}.sv", ROOT / "sim" / f"{master}.v") if path.exists()), None)
            if model is None:
                missing.append(master)
            else:
                extra.append(model)
    if missing:
        raise RuntimeError(f"no simulation model for {', '.join(missing)}")
    cells = work / "cells.v"
    cells.write_text("\n".join(text))
    return [cells] + extra


def clock_gate_model(master):
    # Latch open while the clock is low, as latch_posedge_precontrol in the Liberty
    return f"""module {master} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


# ------------------------------------------------------------------------------
# Testbench and stimulus
# ------------------------------------------------------------------------------

def write_testbench(design, level, summary, work, cycles):
    top = design.modules[level]
    width = len(expand(top, [("net", "scan_out", None)]))
    connections = []
    for port, direction in top.ports.items():
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in summary["clocks"]:
            value = "clock"
        elif port in ("scan_en", "test_mode") or port.endswith("_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    connections = ",\n".join(connections)
    testbench = work / "scan_shift_tb.sv"
    testbench.write_text(f"""// Generated by scripts/scan_sim.py

module scan_shift_tb;

  localparam int Width  = {width};
  localparam int Cycles = {cycles};

  logic             clock = 1'b0;
  logic [Width-1:0] stimulus [Cycles];
  logic [Width-1:0] scan_in = '0;
  wire  [Width-1:0] scan_out;
  string            response_file;
  int               response;

  {level} dut (
{connections}
  );

  always #5 clock = ~clock;

  // Sample, then drive the next bit, on the falling edge
  initial begin
    if (!$value$plusargs("response=%s", response_file))
      response_file = "response.txt";
    $readmemb("stimulus.txt", stimulus);
    response = $fopen(response_file, "w");
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clock);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(response);
    $finish;
  end

endmodule
""")
    return testbench, width


def stimulus(width, longest, margin, seed, work):
    """Random pattern, all zeros, all ones, then random again while the ones drain"""
    period = longest + margin
    cycles = 3 * period + longest
    generator = random.Random(seed)
    columns = []
    for _ in range(width):
        column = [generator.randint(0, 1) for _ in range(period)]
        column += [0] * period + [1] * period
        column += [generator.randint(0, 1) for _ in range(cycles - 3 * period)]
        columns.append("".join(map(str, column)))
    lines = ["".join(columns[bit][cycle] for bit in reversed(range(width))) for cycle in range(cycles)]
    (work / "stimulus.txt").write_text("\n".join(lines) + "\n")
    return columns, period, cycles


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def simulate(simulator, sources, work, runs):
    """Build once, then one response a run; Verilator runs start from random flop states"""
    responses = []
    if simulator == "verilator":
        objects = work / "obj"
        shutil.rmtree(objects, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
                   "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-fno-dfg",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "--top-module", "scan_shift_tb", "-Mdir", str(objects), "-o", "scan_shift"]
        run(command + [str(source) for source in sources], work / "build.log", cwd=work)
        for seed in range(1, runs + 1):
            response = work / f"response_{seed}.txt"
            run([str(objects / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                 f"+response={response}"], work / f"run_{seed}.log", cwd=work)
            responses.append(response)
    else:
        image = work / "scan_shift.vvp"
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)] + [str(source) for source in sources],
            work / "build.log", cwd=work)
        response = work / "response_1.txt"
        run(["vvp", "-n", str(image), f"+response={response}"], work / "run_1.log", cwd=work)
        responses.append(response)
    return [[line.strip() for line in path.read_text().splitlines() if line.strip()] for path in responses]


def find_delay(column, observed, period):
    """Delay and polarity at which the random pattern shows on a scan output"""
    flipped = observed.translate(str.maketrans("01", "10"))
    for start in (period - WINDOW, period // 2, period - 2 * WINDOW):
        if start < 0 or start + WINDOW > len(observed):
            continue
        window = observed[start:start + WINDOW]
        if set(window) - set("01"):
            continue
        for inverted, pattern in ((False, window), (True, flipped[start:start + WINDOW])):
            position = column[:period].find(pattern)
            if position >= 0:
                return start - position, inverted
    return None


def judge(chain, column, observed_runs, period, cycles):
    index = chain["index"]
    observed = observed_runs[0]
    found = find_delay(column, observed, period)
    seen = (f"pattern seen after {found[0]} cycles, {'inverted' if found[1] else 'true'}"
            if found else "pattern not seen")
    if chain["error"]:
        return False, f"chain {index}: FAIL, not traced, {chain['error']}; {seen}"
    length = chain["length"]
    flip = chain["inverted"]
    phases = ("random pattern", "zero flush", "one flush", "drain")
    mismatches = []
    unknown = []
    for cycle in range(length, cycles):
        sent = int(column[cycle - length]) ^ flip
        values = [run[cycle] for run in observed_runs]
        if any(value not in "01" for value in values) or len(set(values)) > 1:
            unknown.append(cycle)
        elif int(values[0]) != sent:
            mismatches.append(cycle)
    if not mismatches and not unknown and not chain["problem"]:
        return True, f"chain {index}: pass, {length} cycles, {'inverted' if flip else 'true'}, {cycles - length} bits checked"
    parts = [chain["problem"]] if chain["problem"] else []
    if mismatches:
        phase = phases[min(3, (mismatches[0] - length) // period)]
        parts.append(f"{len(mismatches)} mismatches from cycle {mismatches[0]} ({phase})")
    if unknown:
        parts.append(f"{len(unknown)} unknown bits from cycle {unknown[0]}")
    expected = f"traced {length} cycles, {'inverted' if flip else 'true'}"
    return False, f"chain {index}: FAIL, {', '.join(parts)}; {seen}, {expected}"


def shift_check(design, level, summary, work, simulator, margin, seed, runs):
    traced = [chain["length"] for chain in summary["chains"] if not chain["error"]]
    longest = max(traced + [max(summary["scan_flops"] // max(1, len(summary["chains"])), 1)])
    columns, period, cycles = stimulus(len(summary["chains"]), longest, margin, seed, work)
    testbench, width = write_testbench(design, level, summary, work, cycles)
    sources = [testbench] + cell_models(design, work) + summary["netlists"]
    responses = simulate(simulator, sources, work, runs)
    if any(len(response) != cycles for response in responses):
        raise RuntimeError(f"simulation wrote {[len(response) for response in responses]} cycles, expected {cycles}")
    verdicts = []
    for chain in summary["chains"]:
        bit = width - 1 - chain["index"]
        observed = ["".join(line[bit] for line in response).lower() for response in responses]
        verdicts.append(judge(chain, columns[chain["index"]], observed, period, cycles))
    return verdicts, cycles


# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

def load(level, work, database, slice_database):
    design = Design()
    netlists = []
    netlist, pins = write_netlist(database, work, level)
    design.read_pins(pins)
    design.read_netlist(netlist)
    netlists.append(netlist)
    if any(master == "fecd_slice" for module in design.modules.values() for master, *_ in module.raw_instances):
        if slice_database is None:
            raise RuntimeError(f"{level} holds fecd_slice: give the slice database")
        slice_netlist, slice_pins = write_netlist(slice_database, work, "fecd_slice")
        design.read_pins(slice_pins)
        design.read_netlist(slice_netlist)
        netlists.append(slice_netlist)
    design.link()
    return design, netlists


def report_trace(level, summary, failures, notes, work):
    header = ["Chain", "Length", "Output", "Clock", "Through"]
    rows = chain_rows(summary)
    lengths = [chain["length"] for chain in summary["chains"] if not chain["error"]]
    print(f"{level}: {len(summary['chains'])} chains, {summary['scan_flops']} scan flops, "
          f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    print(text_table(header, rows))
    rst = rst_table(f"Scan chains of {level}", header, rows)
    (work / "chains.rst").write_text(rst + "\n")
    print()
    print(rst)
    print()
    for note in notes:
        print(f"note: {note}")
    for chain in summary["chains"]:
        if chain["error"] or chain["problem"]:
            print(f"FAIL: chain {chain['index']}: {chain['error'] or chain['problem']}")
    for failure in failures:
        print(f"FAIL: {failure}")
    (work / "chains.json").write_text(json.dumps(summary, indent=1))


def check_level(arguments, work):
    started = time.time()
    design, netlists = load(arguments.level, work, arguments.odb, arguments.slice_odb)
    summary, failures, notes = trace_level(design, arguments.level)
    summary["netlists"] = [str(path) for path in netlists]
    report_trace(arguments.level, summary, failures, notes, work)
    verdicts, cycles = shift_check(design, arguments.level, summary, work, arguments.simulator,
                                   arguments.margin, arguments.seed, arguments.runs)
    print(f"Shift simulation: {cycles} cycles, {arguments.runs if arguments.simulator == 'verilator' else 1} run(s) with {arguments.simulator}")
    for passed, reason in verdicts:
        print(reason)
    failed = [reason for passed, reason in verdicts if not passed] + failures
    print(f"{arguments.level}: {'FAIL' if failed else 'PASS'} in {time.time() - started:.0f} s")
    return 1 if failed else 0


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def move_scan_connection(netlist, summary, design, level, mutant):
    """Copy of the netlist whose chain skips one flop: a flop's SI moves to its predecessor's SI net"""
    top = design.modules[level]
    for chain in summary["chains"]:
        registers = chain["registers"]
        if chain["error"] or len(registers) < 8 or any("/" in path for path in registers):
            continue
        position = len(registers) // 2
        target = next(name for name in top.instances if display(name) == registers[position])
        skipped = next(name for name in top.instances if display(name) == registers[position - 1])
        new_net = top.instances[skipped][1]["SI"]
        text = Path(netlist).read_text()
        anchor = re.search(re.escape(verilog_name(target)) + r"\s*\(", text)
        end = text.index(";", anchor.end())
        statement = text[anchor.start():end]
        edited, count = re.subn(r"\.SI\((.*?)\)", lambda _: f".SI({verilog_name(new_net)})", statement)
        if count != 1:
            continue
        Path(mutant).write_text(text[:anchor.start()] + edited + text[end:])
        return chain["index"], registers[position], registers[position - 1]
    raise RuntimeError("self-test: no chain of the level's own flops to edit")


def self_test(arguments, work):
    started = time.time()
    design, netlists = load(arguments.level, work, arguments.odb, arguments.slice_odb)
    summary, failures, _ = trace_level(design, arguments.level)
    if failures or any(chain["error"] or chain["problem"] for chain in summary["chains"]):
        print("self-test: FAIL, the original netlist does not trace cleanly")
        return 1

    mutant = work / f"{arguments.level}_moved.v"
    index, moved, skipped = move_scan_connection(netlists[0], summary, design, arguments.level, mutant)
    print(f"self-test: chain {index}, SI of {moved} moved from {skipped} to the net ahead of it")

    # The trace of the edited copy must fail
    edited = Design()
    edited.read_pins(work / f"{arguments.level}.pins")
    for path in [mutant] + netlists[1:]:
        edited.read_netlist(path)
    edited.link()
    _, edited_failures, _ = trace_level(edited, arguments.level)
    trace_failed = bool(edited_failures)
    for failure in edited_failures:
        print(f"self-test trace: FAIL: {failure}")

    # Its simulation against the original trace must fail on that chain alone
    summary["netlists"] = [str(mutant)] + [str(path) for path in netlists[1:]]
    verdicts, _ = shift_check(edited, arguments.level, summary, work, arguments.simulator,
                              arguments.margin, arguments.seed, arguments.runs)
    failed = [chain["index"] for chain, (passed, _) in zip(summary["chains"], verdicts) if not passed]
    for passed, reason in verdicts:
        if not passed:
            print(f"self-test simulation: {reason}")
    print(f"self-test simulation: {len(verdicts) - len(failed)} of {len(verdicts)} chains pass")

    caught = trace_failed and failed == [index]
    print(f"self-test: {'PASS, the moved connection is caught' if caught else 'FAIL, the moved connection was not caught'}"
          f" ({time.time() - started:.0f} s)")
    return 0 if caught else 1


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a layout database and shift through them.")
    parser.add_argument("--level", required=True, choices=["fecd_slice", "fecd", "fecd_revb"])
    parser.add_argument("--odb", required=True, help="database of the level")
    parser.add_argument("--slice-odb", help="slice database, for the tops")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--runs", type=int, default=2, help="Verilator runs, each from other random flop states")
    parser.add_argument("--self-test", action="store_true", help="move one scan connection and expect a failure")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        status = self_test(arguments, work) if arguments.self_test else check_level(arguments, work)
    except (RuntimeError, ValueError, KeyError) as error:
        print(f"{arguments.level}: FAIL, {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
