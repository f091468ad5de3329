#!/usr/bin/env python3
# ==============================================================================
# pin_swaps.py: input pin swaps held to the Liberty functions
# ==============================================================================

import argparse
import gzip
import itertools
import os
import re
import subprocess
import sys
import time
from pathlib import Path

FLOW_HOME      = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY        = FLOW_HOME / "platforms/asap7/lib/NLDM"
CORNERS        = ("TT", "SS", "FF")
TRACE_LIMIT    = 4096

UNCHANGED      = "unchanged"
CLONED         = "unchanged, source cloned"
KEPT           = "swap, function kept"
CHANGED        = "swap, function changed"
OTHER          = "other difference"
CLASSES        = (UNCHANGED, CLONED, KEPT, CHANGED, OTHER)
ERRORS         = (CHANGED, OTHER)


class CheckError(Exception):
    """An input that cannot be read, so the check cannot run"""


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def function_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"Liberty function {text!r}: cannot read from {text[position:]!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return tokens


class FunctionParser:
    """Liberty Boolean expression to a Python expression over the dict v"""

    def __init__(self, text):
        self.text = text
        self.tokens = function_tokens(text)
        self.position = 0
        self.names = set()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise CheckError(f"Liberty function {self.text!r} ends early")
        self.position += 1
        return token

    def parse(self):
        expression = self.disjunction()
        if self.peek() is not None:
            raise CheckError(f"Liberty function {self.text!r}: unexpected {self.peek()!r}")
        return expression

    # Precedence from loosest: + |, then * & and juxtaposition, then ^, then ! '
    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        operands = [self.unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            operand = f"(1 ^ {self.unary()})"
        else:
            operand = self.primary()
        while self.peek() == "'":
            self.take()
            operand = f"(1 ^ {operand})"
        return operand

    def primary(self):
        token = self.take()
        if token == "(":
            inner = self.disjunction()
            if self.take() != ")":
                raise CheckError(f"Liberty function {self.text!r}: unbalanced parenthesis")
            return inner
        if token in ("0", "1"):
            return token
        if not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"Liberty function {self.text!r}: unexpected {token!r}")
        self.names.add(token)
        return f"v[{token!r}]"


# ------------------------------------------------------------------------------
# Liberty cells
# ------------------------------------------------------------------------------

CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", re.M)
TYPE_GROUP = re.compile(r"^\s*type\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", re.M | re.S)
CELL_ITEM  = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*(\"(?:[^\"\\]|\\.)*\"|[^;\n]*?)\s*;", re.S)


class Cell:
    """One master: pin directions, output functions, and a key for its behaviour"""

    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = {}
        self.bus_bits = {}
        self.functions = {}
        self.state = []
        self.inputs = []
        self.outputs = []
        self.evaluators = {}
        self.combinational = False
        self.buffer_input = None
        self.key = None

    def finish(self, types):
        for bus, kind in self.buses.items():
            if kind not in types:
                raise CheckError(f"Liberty cell {self.name}: bus {bus} has no type {kind}")
            high, low = types[kind]
            step = -1 if high >= low else 1
            self.bus_bits[bus] = [f"{bus}[{index}]" for index in range(high, low + step, step)]
            for bit in self.bus_bits[bus]:
                self.directions[bit] = self.directions[bus]
            del self.directions[bus]
        self.inputs = sorted(pin for pin, direction in self.directions.items() if direction == "input")
        self.outputs = sorted(pin for pin, direction in self.directions.items() if direction == "output")
        self.combinational = bool(self.outputs) and not self.state
        for pin in self.outputs:
            text = self.functions.get(pin)
            if text is None:
                self.combinational = False
                continue
            parser = FunctionParser(text)
            expression = parser.parse()
            if not parser.names <= set(self.inputs):
                self.combinational = False
                continue
            self.evaluators[pin] = eval(f"lambda v: {expression}")
        if not self.combinational:
            self.evaluators = {}
            self.key = ("state", tuple(sorted(self.directions.items())),
                        tuple(sorted(self.functions.items())), tuple(self.state))
            return
        tables = []
        for pin in self.outputs:
            table = 0
            for index, values in enumerate(itertools.product((0, 1), repeat=len(self.inputs))):
                if self.evaluators[pin](dict(zip(self.inputs, values))):
                    table |= 1 << index
            tables.append((pin, table))
        self.key = ("logic", tuple(self.inputs), tuple(tables))
        if len(self.inputs) == 1 and len(tables) == 1 and tables[0][1] == 0b10:
            self.buffer_input = self.inputs[0]


def read_cell(name, text, types):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    cell = Cell(name)
    stack = []
    for match in CELL_ITEM.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if group is not None:
            stack.append((group, argument.strip().strip('"')))
            continue
        if close is not None:
            if not stack:
                break
            stack.pop()
            continue
        value = value.strip()
        if value.startswith('"'):
            value = value[1:-1]
        if len(stack) == 1 and stack[0][0] in ("pin", "bus"):
            pin = stack[0][1]
            if attribute == "direction":
                cell.directions[pin] = value
            elif attribute == "bus_type" and stack[0][0] == "bus":
                cell.buses[pin] = value
            elif attribute in ("function", "state_function"):
                cell.functions[pin] = value
            elif attribute == "three_state":
                cell.state.append(("three_state", pin, attribute, value))
        elif len(stack) == 2 and stack[0][0] == "bus" and stack[1][0] == "pin":
            if attribute == "direction":
                cell.directions[stack[1][1]] = value
        elif stack and stack[0][0] in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
            cell.state.append((stack[0][0], stack[0][1], attribute, re.sub(r"\s+", " ", value)))
    for pin in [pin for pin, direction in cell.directions.items() if direction == "internal"]:
        del cell.directions[pin]
        cell.functions.pop(pin, None)
    cell.finish(types)
    return cell


def liberty_files(folder, corner):
    if not folder.is_dir():
        raise CheckError(f"no Liberty folder {folder}")
    files = []
    for path in sorted(folder.iterdir()):
        if not re.search(r"\.lib(\.gz)?$", path.name):
            continue
        marks = [mark for mark in CORNERS if f"_{mark}_" in path.name]
        if marks and marks != [corner]:
            continue
        files.append(path)
    if not files:
        raise CheckError(f"no Liberty file of corner {corner} in {folder}")
    return files


def read_liberty(files, wanted):
    cells = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        types = {}
        for match in TYPE_GROUP.finditer(text):
            bits = dict(re.findall(r"(bit_from|bit_to)\s*:\s*(\d+)", match.group(2)))
            if len(bits) == 2:
                types[match.group(1)] = (int(bits["bit_from"]), int(bits["bit_to"]))
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name not in wanted:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cell = read_cell(name, text[start.end():end], types)
            if name in cells and cells[name].key != cell.key:
                raise CheckError(f"Liberty cell {name} differs between files ({path.name})")
            cells[name] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise CheckError(f"no Liberty cell for {len(missing)} masters: {', '.join(missing[:8])}")
    return cells


# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)|
    (?P<comment>//[^\n]*|/\*.*?\*/)|
    (?P<escaped>\\\S+)|
    (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|
    (?P<number>\d+)|
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*)|
    (?P<symbol>[()\[\]{}.,;:=\#])|
    (?P<other>.)""", re.X | re.S)


def verilog_tokens(path, text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: cannot read {match.group()!r}")
        token = match.group()
        tokens.append((token[1:] if kind == "escaped" else token, kind, match.start()))
    return tokens


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if "x" in digits or "z" in digits:
        raise CheckError(f"constant {token} holds x or z")
    if per_digit is None:
        text = format(int(digits), "b")
    else:
        text = "".join(format(int(digit, 16), f"0{per_digit}b") for digit in digits)
    width = int(width) if width else len(text)
    return ["'" + bit for bit in text.rjust(width, "0")[-width:]]


class Netlist:
    """One flat module: instances with their pin nets, drivers and port bits"""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"no netlist {path}")
        self.text = self.path.read_text()
        self.tokens = verilog_tokens(path, self.text)
        self.position = 0
        self.name = None
        self.ranges = {}
        self.directions = {}
        self.assigns = []
        self.raw = []
        self.instances = {}
        self.order = []
        self.drivers = {}
        self.parse()

    # Tokens
    def fail(self, message):
        if self.position < len(self.tokens):
            line = self.text.count("\n", 0, self.tokens[self.position][2]) + 1
        else:
            line = self.text.count("\n") + 1
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("file ends inside a statement")
        token = self.tokens[self.position][0]
        if expected is not None and token != expected:
            self.fail(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def take_name(self):
        if self.position >= len(self.tokens) or self.tokens[self.position][1] not in ("name", "escaped"):
            self.fail(f"expected a name, found {self.peek()!r}")
        return self.take()

    def take_number(self):
        if self.position >= len(self.tokens) or self.tokens[self.position][1] != "number":
            self.fail(f"expected a number, found {self.peek()!r}")
        return int(self.take())

    # Statements
    def parse(self):
        self.take("module")
        self.name = self.take_name()
        if self.peek() == "(":
            while self.take() != ";":
                pass
        else:
            self.take(";")
        while True:
            if self.peek() is None:
                self.fail("no endmodule")
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                self.assigns.append((target, source))
            else:
                self.instance()
        if self.peek() is not None:
            self.fail("more than one module, the check takes a flat netlist")

    def declaration(self):
        kind = self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            high = self.take_number()
            self.take(":")
            low = self.take_number()
            self.take("]")
            span = (high, low)
        while True:
            name = self.take_name()
            if span is not None:
                self.ranges[name] = span
            if kind != "wire":
                self.directions[name] = kind
            if self.take() == ";":
                return
            if self.tokens[self.position - 1][0] != ",":
                self.fail("expected ',' or ';' in a declaration")

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            items = []
            while True:
                items.extend(self.expression())
                token = self.take()
                if token == "}":
                    return items
                if token != ",":
                    self.fail(f"expected ',' or '}}', found {token!r}")
        if self.position < len(self.tokens) and self.tokens[self.position][1] == "constant":
            return [("constant", self.take())]
        name = self.take_name()
        select = None
        if self.peek() == "[":
            self.take("[")
            high = self.take_number()
            if self.peek() == ":":
                self.take(":")
                select = (high, self.take_number())
            else:
                select = high
            self.take("]")
        return [("net", name, select)]

    def instance(self):
        master = self.take_name()
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {master}")
        name = self.take_name()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"{name}: connections must be by name")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            connections[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.fail(f"{name}: expected ',' or ')' after pin {pin}")
        self.take(")")
        self.take(";")
        self.raw.append((master, name, connections))

    # Bits
    def bits(self, items):
        result = []
        for item in items:
            if item[0] == "constant":
                result.extend(constant_bits(item[1]))
                continue
            _, name, select = item
            if select is None and name in self.ranges:
                select = self.ranges[name]
            if select is None:
                result.append(name)
            elif isinstance(select, tuple):
                high, low = select
                step = -1 if high >= low else 1
                result.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                result.append(f"{name}[{select}]")
        return result

    def port_bits(self, direction):
        found = []
        for name, kind in self.directions.items():
            if kind == direction:
                found.extend(self.bits([("net", name, None)]))
        return found

    def link(self, cells):
        """Instance pins by bit, and the one driver of every net"""
        def drive(net, driver):
            if net.startswith("'"):
                raise CheckError(f"{self.path}: {driver} drives a constant")
            if net in self.drivers:
                raise CheckError(f"{self.path}: net {net} has two drivers ({self.drivers[net]} and {driver})")
            self.drivers[net] = driver

        for bit in self.port_bits("input"):
            drive(bit, ("port", bit))
        for bit in self.port_bits("inout"):
            drive(bit, ("port", bit))
        for target, source in self.assigns:
            left, right = self.bits(target), self.bits(source)
            if len(left) != len(right):
                raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            for net, value in zip(left, right):
                drive(net, ("assign", value))
        for master, name, connections in self.raw:
            if name in self.instances:
                raise CheckError(f"{self.path}: two instances named {name}")
            cell = cells[master]
            pins = {}
            for pin, items in connections.items():
                nets = self.bits(items)
                names = cell.bus_bits.get(pin, [pin])
                if len(names) != len(nets):
                    raise CheckError(f"{self.path}: {name}.{pin} has {len(nets)} bits for {len(names)}")
                for bit, net in zip(names, nets):
                    if bit not in cell.directions:
                        raise CheckError(f"{self.path}: {name} ({master}) has no pin {bit}")
                    pins[bit] = net
                    if cell.directions[bit] == "output":
                        drive(net, ("pin", name, bit))
            self.instances[name] = (master, pins)
            self.order.append(name)
        self.raw = []
        self.tokens = []


# ------------------------------------------------------------------------------
# Sources through buffers
# ------------------------------------------------------------------------------

class Sources:
    """First driver behind a net that is no buffer, in one netlist"""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}

    def of_net(self, net):
        if net in self.memo:
            return self.memo[net]
        path = []
        source = None
        for _ in range(TRACE_LIMIT):
            if net in self.memo:
                source = self.memo[net]
                break
            path.append(net)
            if net.startswith("'"):
                source = ("constant", net[1:])
                break
            driver = self.netlist.drivers.get(net)
            if driver is None:
                source = ("undriven", net)
                break
            if driver[0] == "port":
                source = driver
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            master, pins = self.netlist.instances[driver[1]]
            buffer_input = self.cells[master].buffer_input
            if buffer_input is None:
                source = driver
                break
            if buffer_input not in pins:
                source = ("open", driver[1])
                break
            net = pins[buffer_input]
        else:
            raise CheckError(f"{self.netlist.path}: buffer loop behind net {path[0]}")
        for item in path:
            self.memo[item] = source
        return source

    def of_pin(self, name, pin):
        net = self.netlist.instances[name][1].get(pin)
        return ("unconnected",) if net is None else self.of_net(net)


def show(source):
    kind = source[0]
    if kind == "pin":
        return f"{source[1]}/{source[2]}"
    if kind == "port":
        return f"port {source[1]}"
    if kind == "constant":
        return f"constant {source[1]}"
    if kind == "unconnected":
        return "unconnected"
    return f"{kind} {source[1]}"


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def same_outputs(cell_a, sources_a, cell_b, sources_b):
    """Every output of cell_a equals the one of cell_b for every value of the shared sources"""
    if not (cell_a.combinational and cell_b.combinational) or cell_a.outputs != cell_b.outputs:
        return False
    shared = sorted(set(sources_a.values()) | set(sources_b.values()))
    for values in itertools.product((0, 1), repeat=len(shared)):
        value = dict(zip(shared, values))
        inputs_a = {pin: value[source] for pin, source in sources_a.items()}
        inputs_b = {pin: value[source] for pin, source in sources_b.items()}
        for pin in cell_a.outputs:
            if cell_a.evaluators[pin](inputs_a) != cell_b.evaluators[pin](inputs_b):
                return False
    return True


def permutation_text(reference, final):
    """Pins whose reference source moved, as 'B <> C' pairs or 'A <- B' moves"""
    moved = sorted(pin for pin in final if final[pin] != reference.get(pin))
    pairs = []
    done = set()
    for pin in moved:
        if pin in done:
            continue
        origins = [other for other in sorted(reference) if reference[other] == final[pin] and other != pin]
        if not origins:
            pairs.append(f"{pin} <- ?")
            continue
        origin = origins[0]
        if final.get(origin) == reference.get(pin) and origin not in done:
            pairs.append(f"{min(pin, origin)} <> {max(pin, origin)}")
            done.update((pin, origin))
        else:
            pairs.append(f"{pin} <- {origin}")
            done.add(pin)
    return ", ".join(pairs)


class Comparison:
    def __init__(self, reference, final, cells):
        self.reference = reference
        self.final = final
        self.cells = cells
        self.reference_sources = Sources(reference, cells)
        self.final_sources = Sources(final, cells)
        self.common = [name for name in final.order if name in reference.instances]
        self.clones = {}
        self.results = {}
        self.ports = []

    def drives(self, netlist, name):
        master, pins = netlist.instances[name]
        return any(pin in pins for pin in self.cells[master].outputs)

    def is_buffer(self, netlist, name):
        return self.cells[netlist.instances[name][0]].buffer_input is not None

    def input_sources(self, netlist, sources, name, canonical):
        master, _ = netlist.instances[name]
        found = {pin: sources.of_pin(name, pin) for pin in self.cells[master].inputs}
        return {pin: self.canonical(source) for pin, source in found.items()} if canonical else found

    def canonical(self, source):
        if source[0] == "pin" and source[1] in self.clones:
            return ("pin", self.clones[source[1]], source[2])
        return source

    # A repair clone has the function and the traced inputs of an instance in
    # both netlists. Clones of clones resolve on later passes.
    def find_clones(self):
        added = [name for name in self.final.order
                 if name not in self.reference.instances and not self.is_buffer(self.final, name)]
        while True:
            index = {}
            for name in self.common:
                master = self.final.instances[name][0]
                if not self.cells[master].combinational:
                    continue
                sources = self.input_sources(self.final, self.final_sources, name, True)
                key = (tuple(self.cells[master].outputs), tuple(sorted(sources.values())))
                index.setdefault(key, []).append((name, sources))
            found = 0
            for name in added:
                if name in self.clones:
                    continue
                master = self.final.instances[name][0]
                cell = self.cells[master]
                if not cell.combinational:
                    continue
                sources = self.input_sources(self.final, self.final_sources, name, True)
                key = (tuple(cell.outputs), tuple(sorted(sources.values())))
                for original, original_sources in index.get(key, []):
                    original_cell = self.cells[self.final.instances[original][0]]
                    if same_outputs(cell, sources, original_cell, original_sources):
                        self.clones[name] = original
                        found += 1
                        break
            if found == 0:
                return

    def classify(self, name):
        reference_master = self.reference.instances[name][0]
        final_master = self.final.instances[name][0]
        reference_cell = self.cells[reference_master]
        final_cell = self.cells[final_master]
        reference = self.input_sources(self.reference, self.reference_sources, name, False)
        raw = self.input_sources(self.final, self.final_sources, name, False)
        final = {pin: self.canonical(source) for pin, source in raw.items()}
        through_clone = raw != final

        if reference_cell.inputs != final_cell.inputs or reference_cell.outputs != final_cell.outputs:
            return OTHER, f"pins differ between {reference_master} and {final_master}"
        if reference == final:
            if reference_cell.key != final_cell.key:
                return CHANGED, f"{reference_master} became {final_master}, another function"
            if through_clone:
                cloned = sorted({raw[pin][1] for pin in raw if raw[pin] != final[pin]})
                return CLONED, "from clone " + ", ".join(cloned)
            return UNCHANGED, ""
        if sorted(reference.values()) != sorted(final.values()):
            pins = [f"{pin} {show(reference[pin])} -> {show(final[pin])}"
                    for pin in reference_cell.inputs if reference[pin] != final[pin]]
            return OTHER, "; ".join(pins)
        pins = permutation_text(reference, final)
        if not (reference_cell.combinational and final_cell.combinational):
            return CHANGED, f"{pins} (no Liberty function to allow it)"
        if same_outputs(reference_cell, reference, final_cell, final):
            return KEPT, pins
        return CHANGED, pins

    def compare_ports(self):
        reference_outputs = set(self.reference.port_bits("output"))
        for bit in self.final.port_bits("output"):
            if bit not in reference_outputs:
                self.ports.append((bit, "output port missing in the reference"))
                continue
            reference = self.reference_sources.of_net(bit)
            final = self.canonical(self.final_sources.of_net(bit))
            if reference != final:
                self.ports.append((bit, f"{show(reference)} -> {show(final)}"))
        missing = reference_outputs - set(self.final.port_bits("output"))
        for bit in sorted(missing):
            self.ports.append((bit, "output port missing in the final netlist"))

    def run(self):
        self.find_clones()
        for name in self.common:
            self.results[name] = self.classify(name)
        self.compare_ports()

    def counts(self):
        counts = {name: 0 for name in CLASSES}
        for kind, _ in self.results.values():
            counts[kind] += 1
        return counts

    def errors(self):
        return sum(1 for kind, _ in self.results.values() if kind in ERRORS) + len(self.ports)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def only_in(comparison, netlist, other):
    names = [name for name in netlist.order if name not in other.instances]
    buffers = [name for name in names if comparison.is_buffer(netlist, name)]
    return names, buffers


def report_lines(comparison, arguments, files, seconds):
    reference, final = comparison.reference, comparison.final
    counts = comparison.counts()
    errors = comparison.errors()
    lines = [f"Pin swap check of {final.name}", ""]
    lines.append(f"{'reference':<12} {reference.path} ({len(reference.instances)} instances)")
    lines.append(f"{'final':<12} {final.path} ({len(final.instances)} instances)")
    lines.append(f"{'liberty':<12} {len(files)} files of corner {arguments.corner} in {files[0].parent}")
    lines.append("")

    lines.append(f"{'class':<28} {'instances':>9}")
    for name in CLASSES:
        lines.append(f"{name:<28} {counts[name]:>9}")
    lines.append(f"{'output port difference':<28} {len(comparison.ports):>9}")
    lines.append("")

    added, added_buffers = only_in(comparison, final, reference)
    removed, removed_buffers = only_in(comparison, reference, final)
    clones = len(comparison.clones)
    other_added = [name for name in added if name not in comparison.clones and name not in added_buffers]
    loads = [name for name in other_added if not comparison.drives(final, name)]
    other_added = [name for name in other_added if name not in loads]
    other_removed = [name for name in removed if name not in removed_buffers]
    lines.append(f"{'only in final':<28} {len(added):>9} ({len(added_buffers)} buffers, {clones} clones, "
                 f"{len(loads)} loads without output, {len(other_added)} other)")
    lines.append(f"{'only in reference':<28} {len(removed):>9} ({len(removed_buffers)} buffers, "
                 f"{len(other_removed)} other)")
    lines.append(f"{'runtime':<28} {seconds:>8.1f}s")
    lines.append("")

    sections = [(KEPT, "Swaps that keep the function"), (CHANGED, "Swaps that change the function"),
                (OTHER, "Other differences"), (CLONED, "Sources moved to a clone")]
    for kind, title in sections:
        names = [name for name in comparison.common if comparison.results[name][0] == kind]
        if not names:
            continue
        lines.append(f"{title} ({len(names)})")
        for name in names:
            reference_master = reference.instances[name][0]
            final_master = final.instances[name][0]
            masters = final_master if reference_master == final_master else f"{reference_master} -> {final_master}"
            lines.append(f"  {name:<24} {masters:<44} {comparison.results[name][1]}")
        lines.append("")
    if comparison.ports:
        lines.append(f"Output port differences ({len(comparison.ports)})")
        for bit, detail in comparison.ports:
            lines.append(f"  {bit:<24} {detail}")
        lines.append("")
    if comparison.clones:
        lines.append(f"Clones ({clones})")
        for name, original in sorted(comparison.clones.items()):
            lines.append(f"  {name:<24} {final.instances[name][0]:<44} of {original}")
        lines.append("")
    for label, names in (("Other instances only in final", other_added),
                         ("Other instances only in reference", other_removed)):
        if names:
            lines.append(f"{label} ({len(names)})")
            for name in names:
                netlist = final if label.endswith("final") else reference
                lines.append(f"  {name:<24} {netlist.instances[name][0]}")
            lines.append("")

    lines.append(f"PIN SWAPS {'FAIL' if errors else 'PASS'}: {counts[KEPT]} swaps keep the function, "
                 f"{errors} errors")
    return lines


def summary_lines(lines):
    """Counts and every swap, without the longer lists"""
    keep = []
    skipping = False
    for line in lines:
        if line.startswith(("Sources moved to a clone", "Clones", "Other instances only in")):
            skipping = True
        elif not line.startswith("  "):
            skipping = False
        if not skipping and not (line == "" and keep and keep[-1] == ""):
            keep.append(line)
    return keep


def load(arguments):
    started = time.time()
    for path in (arguments.reference, arguments.final):
        if not Path(path).is_file():
            raise CheckError(f"no netlist {path}")
    files = liberty_files(Path(arguments.liberty), arguments.corner)
    reference = Netlist(arguments.reference)
    final = Netlist(arguments.final)
    if reference.name != final.name:
        raise CheckError(f"modules differ: {reference.name} and {final.name}")
    wanted = {master for master, _, _ in reference.raw} | {master for master, _, _ in final.raw}
    cells = read_liberty(files, wanted)
    reference.link(cells)
    final.link(cells)
    comparison = Comparison(reference, final, cells)
    comparison.run()
    return comparison, files, time.time() - started


def check(arguments):
    comparison, files, seconds = load(arguments)
    lines = report_lines(comparison, arguments, files, seconds)
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(summary_lines(lines)))
    if arguments.report:
        print(f"Report in {arguments.report}")
    return 1 if comparison.errors() else 0


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def plant_swap(comparison, name, pins, target):
    """Copy of the final netlist with the nets of two pins of one instance exchanged"""
    text = comparison.final.text
    master = comparison.final.instances[name][0]
    written = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name
    statement = re.compile(re.escape(master) + r"\s+" + re.escape(written) + r"\s*\((.*?)\);", re.S)
    match = statement.search(text)
    if match is None:
        raise CheckError(f"self-test: statement of {name} not found")
    body = match.group(1)
    connections = {}
    for pin in pins:
        found = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", body)
        if found is None:
            raise CheckError(f"self-test: pin {pin} of {name} not found")
        connections[pin] = found
    first, second = (connections[pin] for pin in pins)
    if first.start() > second.start():
        first, second = second, first
    swapped = (body[:first.start(1)] + second.group(1) + body[first.end(1):second.start(1)]
               + first.group(1) + body[second.end(1):])
    Path(target).write_text(text[:match.start(1)] + swapped + text[match.end(1):])


def run_check(arguments, final, report):
    command = [sys.executable, str(Path(__file__).resolve()), "--reference", arguments.reference,
               "--final", str(final), "--liberty", str(arguments.liberty), "--corner", arguments.corner,
               "--report", str(report)]
    status = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    text = Path(report).read_text() if Path(report).is_file() else ""
    match = re.search(r"^" + re.escape(KEPT) + r"\s+(\d+)$", text, re.M)
    return status, text, int(match.group(1)) if match else None


def listed(text, title, name):
    section = re.search(r"^" + re.escape(title) + r" \(\d+\)\n((?:  .*\n)*)", text, re.M)
    return section is not None and any(line.split()[0] == name for line in section.group(1).splitlines())


def self_test(arguments):
    work = Path(arguments.self_test)
    work.mkdir(parents=True, exist_ok=True)
    comparison, _, _ = load(arguments)

    # Planted instance: an AOI21 the repair left alone, with three distinct sources
    chosen = None
    for name in sorted(comparison.common):
        master = comparison.final.instances[name][0]
        if not master.startswith("AOI21x") or comparison.results[name][0] != UNCHANGED:
            continue
        sources = comparison.input_sources(comparison.final, comparison.final_sources, name, True)
        if len(set(sources.values())) == 3:
            chosen = name
            break
    if chosen is None:
        raise CheckError("self-test: no unchanged AOI21 instance to plant a swap on")
    print(f"self-test: planting on {chosen} ({comparison.final.instances[chosen][0]})")

    base_status, _, base_swaps = run_check(arguments, arguments.final, work / "base.txt")
    print(f"self-test: unchanged final netlist exits {base_status} with {base_swaps} swaps")

    plant_swap(comparison, chosen, ("A1", "B"), work / "changed.v")
    changed_status, changed_text, _ = run_check(arguments, work / "changed.v", work / "changed.txt")
    changed_ok = changed_status == 1 and listed(changed_text, "Swaps that change the function", chosen)
    print(f"self-test: A1 <> B planted, exits {changed_status}, "
          f"{'fails as it must' if changed_ok else 'FAIL, the swap was not caught'}")

    plant_swap(comparison, chosen, ("A1", "A2"), work / "symmetric.v")
    symmetric_status, symmetric_text, symmetric_swaps = run_check(arguments, work / "symmetric.v",
                                                                  work / "symmetric.txt")
    symmetric_ok = (symmetric_status == 0 and base_swaps is not None and symmetric_swaps == base_swaps + 1
                    and listed(symmetric_text, "Swaps that keep the function", chosen))
    print(f"self-test: A1 <> A2 planted, exits {symmetric_status} with {symmetric_swaps} swaps, "
          f"{'passes as it must' if symmetric_ok else 'FAIL, the swap was not accepted'}")

    passed = changed_ok and symmetric_ok
    print(f"PIN SWAPS SELFTEST {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Compare the input pin sources of every instance in two netlists and prove each swap "
                    "against the Liberty functions.")
    parser.add_argument("--reference", required=True, help="netlist without swaps (placed database)")
    parser.add_argument("--final", required=True, help="netlist to check (signed-off database)")
    parser.add_argument("--liberty", default=str(LIBERTY), help="folder of the kit's Liberty files")
    parser.add_argument("--corner", default="TT", choices=CORNERS, help="corner whose Liberty files are read")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--self-test", metavar="FOLDER",
                        help="plant one swap that changes the function and one that keeps it, and expect "
                             "the check to fail and pass")
    arguments = parser.parse_args()

    try:
        status = self_test(arguments) if arguments.self_test else check(arguments)
    except CheckError as error:
        print(f"PIN SWAPS FAIL: {error}")
        status = 2
    sys.exit(status)


if __name__ == "__main__":
    main()
