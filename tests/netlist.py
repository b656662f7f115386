import gzip
import json
import re
from dataclasses import dataclass, field


# liberty cells

@dataclass
class Cell:
    name: str
    pins: dict = field(default_factory=dict)
    functions: dict = field(default_factory=dict)
    sequential: bool = False
    clock_gate: bool = False
    clocks: list = field(default_factory=list)

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def is_scan_flop(self):
        return self.sequential and "SI" in self.pins and "SE" in self.pins


LIBERTY_ITEM = re.compile(
    r'\b(cell|pin|bus|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\b(direction|function)\s*:\s*"?([^";]+?)"?\s*;'
    r'|\b(ff|latch|statetable)\s*\('
    r'|\b(clock_gating_integrated_cell)\s*:'
    r'|\b(clock)\s*:\s*true\b')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, attribute, value, state, gating, clock = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, Cell(name))
                pin = None
            elif group in ("pin", "bus") and cell is not None:
                pin = name
            elif group == "pg_pin":
                pin = None
            elif attribute == "direction" and pin is not None:
                cell.pins[pin] = value.strip()
            elif attribute == "function" and pin is not None:
                cell.functions[pin] = value.strip()
            elif state and cell is not None:
                cell.sequential = True
            elif gating and cell is not None:
                cell.clock_gate = True
                cell.sequential = True
            elif clock and pin is not None:
                cell.clocks.append(pin)
    return cells


# boolean functions of liberty pins

def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = expression()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def product():
        value = primary()
        while peek() in ("*",) or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            value = primary() and value
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = value != product()
        return value

    def expression():
        value = exclusive()
        while peek() == "+":
            take()
            value = exclusive() or value
        return value

    return expression()


def function_inputs(function):
    return sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)))


KINDS = {}


def cell_kind(cell):
    """buffer, inverter, and2 or None, for combinational cells of one output"""
    if cell is None:
        return None
    if cell.name not in KINDS:
        KINDS[cell.name] = find_kind(cell)
    return KINDS[cell.name]


def find_kind(cell):
    if cell.sequential or len(cell.outputs()) != 1:
        return None
    function = cell.functions.get(cell.outputs()[0])
    if function is None:
        return None
    inputs = function_inputs(function)
    if len(inputs) > 2:
        return None
    table = []
    for bits in range(1 << len(inputs)):
        values = {name: bool(bits >> i & 1) for i, name in enumerate(inputs)}
        table.append(evaluate(function, values))
    if len(inputs) == 1:
        return "buffer" if table == [False, True] else "inverter" if table == [True, False] else None
    if len(inputs) == 2 and table == [False, False, False, True]:
        return "and2"
    return None


# verilog netlists

@dataclass
class Instance:
    type: str
    name: str
    connections: dict


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits.rjust(width, "0")
    else:
        number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        bits = format(number, "b").rjust(width, "0")
    return [f"1'b{bit}" for bit in bits[-width:]]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} near token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            if self.take() == "module":
                start = self.position
                try:
                    module = self.module()
                    modules[module.name] = module
                except (ValueError, IndexError):
                    # behavioral models are left to their timing library
                    self.position = start
                    self.skip_to("endmodule")
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_to(")")
        if self.peek() == "(":
            self.take("(")
            direction = None
            declared = None
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    direction = token
                    declared = None
                elif token == "[":
                    self.position -= 1
                    declared = self.range()
                elif token not in ("wire", "logic", "reg", "signed", ","):
                    module.ports.append(token)
                    if direction is not None:
                        module.directions[token] = direction
                    if declared is not None:
                        module.ranges[token] = declared
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                declared = None
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                if self.peek() == "[":
                    declared = self.range()
                while True:
                    name = self.take()
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                        if name not in module.ports:
                            module.ports.append(name)
                    if declared is not None:
                        module.ranges[name] = declared
                    if self.peek() == "=":
                        self.skip_to(";")
                        break
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, token)
        return module

    def instance(self, module, cell_type):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        connections = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            connections[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell_type, name, connections))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        if token in module.ranges:
            return module.port_bits(token)
        return [token]


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


# connectivity of one module

CONSTANTS = ("1'b0", "1'b1", "1'bx", "1'bz")


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells

    def pin_directions(self, cell_type):
        if cell_type in self.modules:
            return self.modules[cell_type].directions
        cell = self.cells.get(cell_type)
        return cell.pins if cell else None

    def pin_bits(self, cell_type, pin, width):
        if cell_type in self.modules:
            module = self.modules[cell_type]
            if pin in module.ranges:
                return module.port_bits(pin)
            return [pin]
        if width == 1:
            return [pin]
        return [f"{pin}[{i}]" for i in range(width - 1, -1, -1)]

    def graph(self, name):
        return Graph(self, self.modules[name])


class Graph:
    """drivers and loads of every net bit of one module"""

    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.drivers = {}
        self.loads = {}
        self.instances = {}
        self.unknown = set()
        for port in module.ports:
            for bit in module.port_bits(port):
                net = self.net(bit)
                if module.directions.get(port) == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for instance in module.instances:
            self.instances[instance.name] = instance
            directions = design.pin_directions(instance.type)
            if directions is None:
                self.unknown.add(instance.type)
                continue
            instance.bits = {}
            for pin, bits in instance.connections.items():
                names = design.pin_bits(instance.type, pin, len(bits))
                for pin_bit, bit in zip(names, bits):
                    net = self.net(bit)
                    instance.bits[pin_bit] = net
                    if directions.get(pin) == "output":
                        self.drivers.setdefault(net, []).append((instance.name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin_bit))

    def net(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit

    def cell(self, instance_name):
        return self.design.cells.get(self.instances[instance_name].type)

    def pin_net(self, instance_name, pin):
        return self.instances[instance_name].bits.get(pin)

    def output_pins(self, instance_name):
        instance = self.instances[instance_name]
        directions = self.design.pin_directions(instance.type)
        return [pin for pin in instance.bits if directions.get(pin.split("[")[0]) == "output"]


def base_name(instance_name):
    """register name without the synthesis suffix and the bit index"""
    name = re.sub(r"\$_[A-Za-z0-9_]*_$", "", instance_name)
    return re.sub(r"\[\d+\]$", "", name)


def read_file_list(path):
    files = []
    libraries = []
    with open(path) as handle:
        words = handle.read().split()
    index = 0
    while index < len(words):
        word = words[index]
        if word == "-v":
            libraries.append(words[index + 1])
            index += 2
            continue
        if not word.startswith(("-", "+")):
            files.append(word)
        index += 1
    return files, libraries


def save_cells(cells, path):
    with open(path, "w") as handle:
        json.dump({name: vars(cell) for name, cell in cells.items()}, handle)


def load_cells(path):
    with open(path) as handle:
        return {name: Cell(**fields) for name, fields in json.load(handle).items()}


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser(description="pins and functions of liberty cells, as JSON")
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    save_cells(read_liberty(arguments.liberty), arguments.out)


# scan chains

class ChainError(Exception):
    pass


def strip_suffix(instance_name):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", instance_name)


def chain_steps(graph, net, scan_out, boxes, depth=0):
    """next chain element reachable from a net through buffers, inverters and AND gates"""
    steps = []
    if depth > 40:
        return steps
    for instance_name, pin in graph.loads.get(net, []):
        if instance_name == "port":
            if pin.split("[")[0] == scan_out:
                steps.append(("port", pin, pin, 0))
            continue
        instance = graph.instances[instance_name]
        if instance.type in boxes or instance.type in graph.design.modules:
            steps.append(("box", instance_name, pin, 0))
            continue
        cell = graph.cell(instance_name)
        if cell is None:
            continue
        if cell.is_scan_flop():
            if pin == "SI":
                steps.append(("flop", instance_name, pin, 0))
            continue
        kind = cell_kind(cell)
        if kind is None:
            continue
        output = graph.pin_net(instance_name, cell.outputs()[0])
        if output is None:
            continue
        inversion = 1 if kind == "inverter" else 0
        for step in chain_steps(graph, output, scan_out, boxes, depth + 1):
            steps.append(step[:3] + (step[3] ^ inversion,))
    return steps


def trace_chain(graph, start, scan_in, scan_out, boxes, enter_box):
    """elements, inversion and end port of the chain that starts at a net"""
    elements = []
    inversion = 0
    net = start
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"loop at net {net}")
        seen.add(net)
        steps = [step for step in chain_steps(graph, net, scan_out, boxes) if step[0] != "box" or step[2].split("[")[0] == scan_in]
        if not steps:
            raise ChainError(f"net {net} reaches no scan element or scan output, after {len(elements)} elements")
        if len(steps) > 1:
            names = ", ".join(f"{step[1]}.{step[2]}" for step in steps[:4])
            raise ChainError(f"forks at net {net} after {len(elements)} elements ({names})")
        kind, name, pin, step_inversion = steps[0]
        inversion ^= step_inversion
        if kind == "port":
            return elements, inversion, name
        if kind == "flop":
            elements.append(("flop", name))
            outputs = graph.cell(name).outputs()
            output = "QN" if "QN" in outputs else outputs[0]
            if output.endswith("N"):
                inversion ^= 1
            net = graph.pin_net(name, output)
        else:
            inner, inner_inversion, out_pin = enter_box(name, pin)
            elements.extend(inner)
            inversion ^= inner_inversion
            net = graph.pin_net(name, out_pin)
        if net is None:
            raise ChainError(f"output of {name} is not connected")


def clock_source(graph, instance_name, pin="CLK"):
    """port that clocks a pin, through buffers, inverters and clock gates"""
    net = graph.pin_net(instance_name, pin)
    for _ in range(100):
        if net is None:
            return None
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver, driver_pin = drivers[0]
        if driver == "port":
            return driver_pin
        cell = graph.cell(driver)
        if cell is None:
            return None
        if cell.clock_gate:
            net = graph.pin_net(driver, "CLK")
        elif cell_kind(cell) in ("buffer", "inverter"):
            net = graph.pin_net(driver, "A")
        else:
            return None
    return None
