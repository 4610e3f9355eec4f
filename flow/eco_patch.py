#!/usr/bin/env python3
"""Patch of a routed netlist towards a resynthesized one, for a functional ECO."""

import argparse
import fnmatch
import gzip
import random
import re
import subprocess
import sys
import zlib

BLOCK_BITS = 64
BLOCKS = 128
WIDTH = BLOCK_BITS * BLOCKS
MASK = (1 << WIDTH) - 1
EXTRA_VECTORS = []
MIN_MINORITY = 24


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.sequential = False
        self.enable_pins = []


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        pin_direction = None
        pin_function = None
        group_kind = None
        for raw in text.split("\n"):
            line = raw.strip()
            match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", line)
            if match and cell is None:
                cell = Cell(match.group(1))
                cell_depth = depth
            elif cell is not None and pin is None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", line)
                if match:
                    pin = match.group(2)
                    pin_depth = depth
                    pin_direction = None
                    pin_function = None
                    group_kind = match.group(1)
                match = re.match(r"(ff|latch|statetable)\s*\(\s*\"?([^,\")]*)", line)
                if match:
                    cell.sequential = True
                    if match.group(1) == "ff":
                        cell.state = match.group(2).strip()
                    else:
                        cell.state = None
                match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell.next_state = match.group(1)
            elif pin is not None:
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and depth == pin_depth + 1:
                    pin_direction = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and depth == pin_depth + 1:
                    pin_function = match.group(1)
                if re.match(r"clock_gate_enable_pin\s*:\s*true", line) and depth == pin_depth + 1:
                    cell.enable_pins.append(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if pin_direction == "input":
                    cell.inputs.append(pin)
                elif pin_direction == "output":
                    cell.outputs[pin] = pin_function if group_kind == "pin" else None
                pin = None
            if cell is not None and depth <= cell_depth:
                cells.setdefault(cell.name, cell)
                cell = None
    return cells


def compile_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"MASK"})
    for name in names:
        if name not in pins:
            raise ValueError(f"function {text} names {name}")
    code = compile(expression, text, "eval")
    return names, code


def smt_function(text, symbols):
    """A Liberty function as an SMT-LIB term, with the same precedence as the
    simulation's translation: ! before *, before ^, before +."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()01]", text)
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
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return term
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return symbols[token]

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&"):
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return term


# Verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.:;=#]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.buses = {}
        self.aliases = []
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            return
        if head in ("input", "output", "wire", "inout"):
            position = 1
            low = high = None
            if tokens[position] == "[":
                high = int(tokens[position + 1])
                low = int(tokens[position + 3])
                position += 5
            for token in tokens[position:]:
                if token == ",":
                    continue
                name = self.name(token)
                bits = [name] if high is None else [f"{name}[{index}]" for index in self.range(high, low)]
                if high is not None:
                    self.buses[name] = (high, low)
                if head == "input":
                    self.inputs.extend(bits)
                elif head == "output":
                    self.outputs.extend(bits)
                elif head == "inout":
                    fail(f"{self.path}: inout port {name} is not handled")
            return
        if head == "assign":
            equal = tokens.index("=")
            left = self.expression(tokens[1:equal])
            right = self.expression(tokens[equal + 1:])
            if len(left) != len(right):
                fail(f"{self.path}: assign of unequal widths: {' '.join(tokens)}")
            self.aliases.extend(zip(left, right))
            return
        master = head
        instance = self.name(tokens[1])
        if tokens[2] != "(":
            fail(f"{self.path}: unparsed statement: {' '.join(tokens[:8])}")
        connections = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"{self.path}: unparsed connection in {instance}: {' '.join(tokens[position:position + 6])}")
            pin = tokens[position + 1]
            depth = 0
            end = position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(tokens[position + 3:end])
            connections[pin] = bits
            position = end + 1
        self.instances[instance] = (master, connections)

    @staticmethod
    def range(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits.extend(self.expression(part))
                    part = []
                    continue
                depth += (token == "{") - (token == "}")
                part.append(token)
            bits.extend(self.expression(part))
            return bits
        token = tokens[0]
        match = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)$", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
        name = self.name(token)
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                return [f"{name}[{index}]" for index in self.range(int(tokens[2]), int(tokens[4]))]
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) != 1:
            fail(f"{self.path}: unparsed expression: {' '.join(tokens)}")
        if name in self.buses:
            high, low = self.buses[name]
            return [f"{name}[{index}]" for index in self.range(high, low)]
        return [name]


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    width = len(bits)
    return [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits)]


def register_key(instance):
    return instance.split("$", 1)[0]


# Bit-parallel simulation with shared random sources

def random_word(key):
    """Random values of one source. The first blocks are uniform, the next
    ones biased to 0 or to 1 for every source at once, and the rest biased
    by bus, so that wide compares and long conjunctions of registers are
    excited as well as single bits."""
    generator = random.Random(zlib.crc32(key.encode()))
    bus = re.sub(r"\[\d+\]$", "", key)
    word = 0
    for block in range(BLOCKS):
        if block < 16:
            bias = 0
        elif block < 32:
            bias = 1
        elif block < 48:
            bias = 2
        else:
            bias = zlib.crc32(f"{bus}/{block}".encode()) % 3
        bits = generator.getrandbits(BLOCK_BITS)
        for _ in range(4):
            if bias == 1:
                bits &= generator.getrandbits(BLOCK_BITS)
            elif bias == 2:
                bits |= generator.getrandbits(BLOCK_BITS)
        word |= bits << (block * BLOCK_BITS)
    for index, vector in enumerate(EXTRA_VECTORS):
        bit = vector[key] if key in vector else generator.getrandbits(1)
        word |= bit << (BLOCK_BITS * BLOCKS + index)
    return word


class Simulation:
    """Values of every net from random values of ports, register states and macro outputs."""

    def __init__(self, netlist, cells, held, ignore=()):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.driver = {}
        self.loads = {}
        self.values = {}
        self.level = {}
        self.registers = {}
        self.gates = {}
        self.functions = {}
        for bit in netlist.inputs:
            self.driver[bit] = ("port", bit)
        for left, right in netlist.aliases:
            self.driver[left] = ("alias", right)
            self.loads.setdefault(right, []).append(("alias", left))
        for instance, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"{netlist.path}: no Liberty cell {master} for {instance}")
            for pin, bits in connections.items():
                for pin_bit, net in pin_bits(pin, bits):
                    base = pin_bit.split("[")[0]
                    if base in cell.outputs:
                        if net in self.driver:
                            fail(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = ("cell", instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
            if any(fnmatch.fnmatchcase(instance, pattern) for pattern in ignore):
                continue
            if cell.sequential and cell.state and cell.next_state:
                self.registers[register_key(instance)] = instance
            if cell.enable_pins:
                self.gates[instance] = list(cell.enable_pins)

    def source(self, key):
        if key not in self.values:
            self.values[key] = random_word(key)
        return self.values[key]

    def compiled(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            text = cell.outputs.get(pin)
            if pin == "__next__":
                text = cell.next_state
            self.functions[key] = compile_function(text, set(cell.inputs) | {cell.state})
        return self.functions[key]

    def cell_input(self, instance, pin):
        master, connections = self.netlist.instances[instance]
        if pin in self.held:
            return MASK if self.held[pin] else 0
        if pin not in connections or not connections[pin]:
            return 0
        return self.net(connections[pin][0])

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            needed = self.needs(current)
            missing = [item for item in needed if item not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 100000:
                    fail(f"{self.netlist.path}: combinational loop through {current}")
                continue
            self.values[current], self.level[current] = self.evaluate(current)
            stack.pop()
        return self.values[net]

    def needs(self, net):
        if net in ("1'b0", "1'b1") or net in self.held:
            return []
        driver = self.driver.get(net)
        if driver is None or driver[0] == "port":
            return []
        if driver[0] == "alias":
            return [driver[1]]
        instance, pin = driver[1], driver[2]
        master, connections = self.netlist.instances[instance]
        cell = self.cells[master]
        if cell.sequential or cell.outputs.get(pin.split("[")[0]) is None:
            return []
        names, _ = self.compiled(master, pin)
        return [connections[name][0] for name in names if name in connections and connections[name]
                and name not in self.held]

    def evaluate(self, net):
        if net == "1'b0":
            return 0, 0
        if net == "1'b1":
            return MASK, 0
        if net in self.held:
            return (MASK if self.held[net] else 0), 0
        driver = self.driver.get(net)
        if driver is None:
            return 0, 0
        if driver[0] == "port":
            return self.source(net), 0
        if driver[0] == "alias":
            return self.values[driver[1]], self.level[driver[1]]
        instance, pin = driver[1], driver[2]
        master, connections = self.netlist.instances[instance]
        cell = self.cells[master]
        function = cell.outputs.get(pin.split("[")[0])
        if cell.sequential:
            if cell.state and cell.next_state and function is not None:
                state = self.source("state:" + register_key(instance))
                names, code = self.compiled(master, pin)
                return eval(code, {"MASK": MASK}, {cell.state: state}) & MASK, 0
            return self.source(f"out:{instance}/{pin}"), 0
        if function is None:
            return self.source(f"out:{instance}/{pin}"), 0
        names, code = self.compiled(master, pin)
        scope = {}
        level = 0
        for name in names:
            value = self.cell_input(instance, name)
            scope[name] = value
            if name in connections and connections[name] and name not in self.held:
                level = max(level, self.level.get(connections[name][0], 0))
        return eval(code, {"MASK": MASK}, scope) & MASK, level + 1

    def point_value(self, point):
        instance, pin = point
        if pin is None:
            return self.next_state(instance)
        return self.cell_input(instance, pin)

    def next_state(self, instance):
        master, connections = self.netlist.instances[instance]
        cell = self.cells[master]
        names, code = self.compiled(master, "__next__")
        scope = {name: self.cell_input(instance, name) for name in names if name != cell.state}
        return eval(code, {"MASK": MASK}, scope) & MASK

    def smt_net(self, net, prefix, lines, declared):
        """Defines net and its cone back to sources; returns its symbol."""
        stack = [net]
        while stack:
            current = stack[-1]
            symbol = self.smt_symbol(current, prefix)
            if symbol in declared:
                stack.pop()
                continue
            needed = [item for item in self.needs(current) if self.smt_symbol(item, prefix) not in declared]
            if needed:
                stack.extend(needed)
                continue
            stack.pop()
            declared.add(symbol)
            term = self.smt_term(current, prefix)
            for state in re.findall(r"\|s:state:[^|]*\|", term or ""):
                if state not in declared:
                    declared.add(state)
                    lines.append(f"(declare-const {state} Bool)")
            if term is None:
                lines.append(f"(declare-const {symbol} Bool)")
            else:
                lines.append(f"(define-fun {symbol} () Bool {term})")
        return self.smt_symbol(net, prefix)

    def source_key(self, net):
        if net in ("1'b0", "1'b1") or net in self.held:
            return None
        driver = self.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return net
        if driver[0] == "alias":
            return None
        instance, pin = driver[1], driver[2]
        master, _ = self.netlist.instances[instance]
        cell = self.cells[master]
        function = cell.outputs.get(pin.split("[")[0])
        if cell.sequential and cell.state and cell.next_state and function is not None:
            return None
        if cell.sequential or function is None:
            return f"out:{instance}/{pin}"
        return None

    def smt_symbol(self, net, prefix):
        key = self.source_key(net)
        if key is not None:
            return "|s:" + key.replace("|", "_") + "|"
        return f"|{prefix}:" + net.replace("|", "_") + "|"

    def smt_term(self, net, prefix):
        if net == "1'b0":
            return "false"
        if net == "1'b1":
            return "true"
        if net in self.held:
            return "true" if self.held[net] else "false"
        driver = self.driver.get(net)
        if driver is None:
            return "false"
        if self.source_key(net) is not None:
            return None
        if driver[0] == "alias":
            return self.smt_symbol(driver[1], prefix)
        instance, pin = driver[1], driver[2]
        master, connections = self.netlist.instances[instance]
        cell = self.cells[master]
        function = cell.outputs.get(pin.split("[")[0])
        if cell.sequential:
            state = "|s:state:" + register_key(instance).replace("|", "_") + "|"
            return smt_function(function, {cell.state: state})
        return smt_function(function, self.pin_symbols(instance, prefix))

    def pin_symbols(self, instance, prefix):
        master, connections = self.netlist.instances[instance]
        symbols = {}
        for pin in self.cells[master].inputs:
            if pin in self.held:
                symbols[pin] = "true" if self.held[pin] else "false"
            elif pin in connections and connections[pin]:
                symbols[pin] = self.smt_symbol(connections[pin][0], prefix)
            else:
                symbols[pin] = "false"
        return symbols

    def smt_next_state(self, instance, prefix, lines, declared):
        master, connections = self.netlist.instances[instance]
        cell = self.cells[master]
        for pin in cell.inputs:
            if pin not in self.held and pin in connections and connections[pin]:
                self.smt_net(connections[pin][0], prefix, lines, declared)
        symbols = self.pin_symbols(instance, prefix)
        return smt_function(cell.next_state, symbols)

    def smt_point(self, point, prefix, lines, declared):
        instance, pin = point
        if pin is None:
            return self.smt_next_state(instance, prefix, lines, declared)
        master, connections = self.netlist.instances[instance]
        if pin in self.held or pin not in connections or not connections[pin]:
            return "false" if not self.held.get(pin) else "true"
        return self.smt_net(connections[pin][0], prefix, lines, declared)

    def macro_inputs(self):
        points = {}
        for instance, (master, connections) in self.netlist.instances.items():
            cell = self.cells[master]
            if cell.outputs and all(function is None for function in cell.outputs.values()) and not cell.sequential:
                for pin, bits in connections.items():
                    for pin_bit, net in pin_bits(pin, bits):
                        if pin_bit.split("[")[0] in cell.inputs and "clk" not in pin_bit.lower():
                            points[f"{instance}/{pin_bit}"] = net
        return points


def minority(value):
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones)


def add_vector(vector):
    global WIDTH, MASK
    EXTRA_VECTORS.append(vector)
    WIDTH = BLOCK_BITS * BLOCKS + len(EXTRA_VECTORS)
    MASK = (1 << WIDTH) - 1


def prove(pairs, timeout_s):
    """For each pair of (simulation, point, prefix), whether the two values
    can differ, and a distinguishing assignment of sources. A point is a
    register's next state (instance, None) or a cell input (instance, pin)."""
    lines = ["(set-option :produce-models true)"]
    declared = set()
    terms = []
    for (sim_a, point_a, prefix_a), (sim_b, point_b, prefix_b) in pairs:
        term_a = sim_a.smt_point(point_a, prefix_a, lines, declared)
        term_b = sim_b.smt_point(point_b, prefix_b, lines, declared)
        terms.append((term_a, term_b))
    for term_a, term_b in terms:
        lines += ["(push 1)", f"(assert (not (= {term_a} {term_b})))", "(check-sat)", "(get-model)", "(pop 1)"]
    result = subprocess.run(["z3", "-smt2", "-in", f"-T:{timeout_s}"], input="\n".join(lines) + "\n",
                            capture_output=True, text=True)
    answers = []
    output = result.stdout
    for chunk in re.split(r"^(?=sat$|unsat$|unknown$|timeout$)", output, flags=re.M):
        chunk = chunk.strip()
        if not chunk:
            continue
        head = chunk.split("\n", 1)[0].strip()
        if head == "unsat":
            answers.append((False, None))
        elif head == "sat":
            vector = {}
            for name, value in re.findall(r"\(define-fun \|s:([^|]*)\| \(\) Bool\s+(true|false)\)", chunk):
                vector[name] = 1 if value == "true" else 0
            answers.append((True, vector))
        else:
            fail(f"the proof ended with '{head}': {chunk[:200]}")
    if len(answers) != len(pairs):
        fail(f"the proof gave {len(answers)} answers for {len(pairs)} registers: {result.stderr[:300]} {output[-300:]}")
    return answers


def clock_root(old, new, new_simulation, cells, net, register):
    """The layout's net for a new register's clock: the port or the output
    of a cell that the layout holds under the same name, through buffers."""
    for _ in range(100):
        driver = new_simulation.driver.get(net)
        if driver is None:
            break
        if driver[0] == "port":
            if net in old.inputs:
                return net
            break
        if driver[0] == "alias":
            net = driver[1]
            continue
        instance, pin = driver[1], driver[2]
        if instance in old.instances:
            bits = old.instances[instance][1].get(pin.split("[")[0])
            if bits:
                return bits[0]
            break
        master, connections = new.instances[instance]
        cell = cells[master]
        function = cell.outputs.get(pin.split("[")[0])
        if cell.sequential or len(cell.inputs) != 1 or function != cell.inputs[0]:
            fail(f"the clock of new register {register} comes from {instance} ({master}), "
                 f"which the layout does not hold and which is no buffer")
        net = connections[cell.inputs[0]][0]
    fail(f"the clock of new register {register} reaches no port or cell of the layout")


def build_patch(old, new, old_simulation, new_simulation, cells, changed, prefix, held,
                changed_gates=(), added_registers=(), inverter=None):
    """Copies the new cone of each changed register and clock-gate enable
    back to nets of equal value. New registers are added under their own
    names, with the clock of the layout's net at the root of theirs. With
    an inverter (master, input pin, output pin), a net whose complement the
    layout holds becomes that net through one inverter."""
    by_value = {}
    for net in list(old_simulation.driver) + list(old_simulation.loads):
        old_simulation.net(net)
    for net, value in old_simulation.values.items():
        if net.startswith(("state:", "out:")) or net in held or net.startswith("1'b"):
            continue
        if net not in old_simulation.driver or minority(value) < MIN_MINORITY:
            continue
        best = by_value.get(value)
        if best is None or old_simulation.level[net] < old_simulation.level[best]:
            by_value[value] = net

    added = {}
    new_nets = {}
    reused = {}
    order = []
    masters = {}

    def map_net(net):
        if net in new_nets:
            return new_nets[net]
        if net in reused:
            return reused[net]
        value = new_simulation.net(net)
        if net in ("1'b0", "1'b1"):
            fail(f"the cone needs the constant {net}")
        if value in by_value:
            reused[net] = by_value[value]
            return reused[net]
        if inverter and (~value & MASK) in by_value:
            name = f"{prefix}net_{len(new_nets)}"
            new_nets[net] = name
            instance = f"inverted:{net}"
            masters[instance] = inverter[0]
            added[instance] = {inverter[1]: by_value[~value & MASK], inverter[2]: name}
            order.append(instance)
            return name
        driver = new_simulation.driver.get(net)
        if driver is None or driver[0] != "cell":
            fail(f"the new net {net} has no match in the layout and no gate to copy")
        instance, pin = driver[1], driver[2]
        master, connections = new.instances[instance]
        if cells[master].sequential:
            if register_key(instance) not in added_registers:
                fail(f"the new net {net} comes from register {instance}, which does not match the layout")
            name = f"{prefix}net_{len(new_nets)}"
            new_nets[net] = name
            add_register(instance)
            added[instance][pin] = name
            return name
        name = f"{prefix}net_{len(new_nets)}"
        new_nets[net] = name
        if instance not in added:
            added[instance] = {}
            for cell_pin, bits in connections.items():
                for pin_bit, bit in pin_bits(cell_pin, bits):
                    if pin_bit.split("[")[0] in cells[master].outputs:
                        continue
                    added[instance][pin_bit] = map_net(bit)
            order.append(instance)
        added[instance][pin] = name
        return name

    def add_register(instance):
        if instance in added:
            return
        master, connections = new.instances[instance]
        cell = cells[master]
        added[instance] = {}
        for cell_pin, bits in connections.items():
            for pin_bit, bit in pin_bits(cell_pin, bits):
                if pin_bit in cell.inputs and pin_bit != "CLK":
                    added[instance][pin_bit] = map_net(bit)
        if "CLK" not in connections or not connections["CLK"]:
            fail(f"new register {instance} has no clock")
        added[instance]["CLK"] = clock_root(old, new, new_simulation, cells, connections["CLK"][0], instance)
        order.append(instance)
        registers.add(instance)

    registers = set()
    for key in added_registers:
        add_register(new_simulation.registers[key])

    reconnect = []
    for key in changed:
        new_instance = new_simulation.registers[key]
        master, connections = new.instances[new_instance]
        reconnect.append((old_simulation.registers[key], "D", map_net(connections["D"][0])))
    for instance, pin in changed_gates:
        master, connections = new.instances[instance]
        reconnect.append((instance, pin, map_net(connections[pin][0])))

    # Cells of the layout left without loads
    loads = {net: [load for load in items if load[0] != "alias"] for net, items in old_simulation.loads.items()}
    for instance, pin, _ in reconnect:
        master, connections = old.instances[instance]
        net = connections[pin][0]
        loads[net] = [load for load in loads[net] if load != (instance, pin)]
    for pins in added.values():
        for pin, net in pins.items():
            if not net.startswith(prefix):
                loads.setdefault(net, []).append(("added", pin))
    for instance, pin, net in reconnect:
        if not net.startswith(prefix):
            loads.setdefault(net, []).append(("moved", pin))
    port_nets = set(old.outputs)
    removed = []
    candidates = [net for net, items in loads.items() if not items]
    while candidates:
        net = candidates.pop()
        if loads.get(net) or net in port_nets:
            continue
        driver = old_simulation.driver.get(net)
        if driver is None or driver[0] != "cell" or driver[1] in removed:
            continue
        instance = driver[1]
        master, connections = old.instances[instance]
        if cells[master].sequential or any(function is None for function in cells[master].outputs.values()):
            continue
        output_nets = [bits[0] for pin, bits in connections.items() if pin in cells[master].outputs and bits]
        if any(loads.get(other) for other in output_nets):
            continue
        removed.append(instance)
        for pin, bits in connections.items():
            if pin in cells[master].inputs and bits:
                net_in = bits[0]
                loads[net_in] = [load for load in loads.get(net_in, []) if load[0] != instance]
                if not loads[net_in]:
                    candidates.append(net_in)

    names = {instance: instance if instance in registers else f"{prefix}{index}" for index, instance in enumerate(order)}
    patch = {"removed": sorted(removed), "added": [], "reconnect": reconnect, "reused": len(reused)}
    for instance in order:
        master = masters.get(instance) or new.instances[instance][0]
        patch["added"].append((names[instance], master, sorted(added[instance].items())))
    return patch


def patched_netlist(path, patch):
    netlist = Netlist(path)
    for instance in patch["removed"]:
        del netlist.instances[instance]
    for name, master, pins in patch["added"]:
        netlist.instances[name] = (master, {pin: [net] for pin, net in pins})
    for instance, pin, net in patch["reconnect"]:
        master, connections = netlist.instances[instance]
        connections[pin] = [net]
    return netlist


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist resynthesized from the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeat)")
    parser.add_argument("--hold", action="append", default=[], help="NET=0|1 held in the old netlist")
    parser.add_argument("--registers", action="append", required=True,
                        help="pattern of the registers or clock gates that the change may alter or add (repeat)")
    parser.add_argument("--ignore", action="append", default=[],
                        help="pattern of layout cells that the new netlist lacks, such as spare cells (repeat)")
    parser.add_argument("--cells", default="",
                        help="masters that the patch may add, separated by spaces; any master if empty")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--patch", required=True, help="patch to write, one command a line")
    parser.add_argument("--rounds", type=int, default=8, help="proof rounds before giving up")
    parser.add_argument("--proof-timeout", type=int, default=600, help="seconds for each proof")
    parser.add_argument("--check-case", default="", help="Python file that damages the patch before its proof")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value)
    held_pins = {"SE": 0}
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)

    def simulations():
        return (Simulation(old, cells, {**held, **held_pins}, arguments.ignore),
                Simulation(new, cells, held_pins))

    def named(key):
        return any(fnmatch.fnmatchcase(key, pattern) for pattern in arguments.registers)

    old_simulation, new_simulation = simulations()

    # Registers, clock gates, outputs and macro inputs: only the named ones
    # may change, and a new register must be named
    old_keys = set(old_simulation.registers)
    new_keys = set(new_simulation.registers)
    if old_keys - new_keys:
        fail(f"registers of the layout are missing from the new netlist, such as {sorted(old_keys - new_keys)[:5]}")
    added_registers = sorted(new_keys - old_keys)
    if [key for key in added_registers if not named(key)]:
        fail(f"new registers are not named, such as {[key for key in added_registers if not named(key)][:5]}")
    registers = sorted(key for key in old_keys if named(key))
    others = [key for key in sorted(old_keys) if not named(key)
              and old_simulation.next_state(old_simulation.registers[key])
              != new_simulation.next_state(new_simulation.registers[key])]
    if set(old_simulation.gates) != set(new_simulation.gates):
        fail(f"the clock gates differ: {sorted(set(old_simulation.gates) ^ set(new_simulation.gates))[:5]}")
    gate_points = [(instance, pin) for instance, pins in sorted(old_simulation.gates.items()) for pin in pins
                   if pin not in held_pins]
    gates = [point for point in gate_points if named(point[0])]
    others += [f"{instance}/{pin}" for instance, pin in gate_points if not named(instance)
               and old_simulation.point_value((instance, pin)) != new_simulation.point_value((instance, pin))]
    outputs = [bit for bit in new.outputs if bit in old.outputs and not bit.startswith("scan_out")]
    others += [bit for bit in outputs if old_simulation.net(bit) != new_simulation.net(bit)]
    old_macro = old_simulation.macro_inputs()
    new_macro = new_simulation.macro_inputs()
    others += [point for point in new_macro if point in old_macro
               and old_simulation.net(old_macro[point]) != new_simulation.net(new_macro[point])]
    if others:
        fail(f"the change reaches {len(others)} points outside the named registers, such as {others[:5]}")
    if not registers and not gates and not added_registers:
        fail(f"no register or clock gate matches {arguments.registers}")
    answers = prove([((old_simulation, (old_simulation.registers[key], None), "old"),
                      (new_simulation, (new_simulation.registers[key], None), "new")) for key in registers]
                    + [((old_simulation, point, "old"), (new_simulation, point, "new")) for point in gates],
                    arguments.proof_timeout)
    changed = [key for key, (differs, _) in zip(registers, answers) if differs]
    changed_gates = [point for point, (differs, _) in zip(gates, answers[len(registers):]) if differs]
    print(f"eco patch: {len(registers)} named registers, {len(changed)} change: {', '.join(changed)}")
    if gates:
        print(f"eco patch: {len(gates)} named clock-gate enables, {len(changed_gates)} change: "
              f"{', '.join(instance + '/' + pin for instance, pin in changed_gates)}")
    if added_registers:
        print(f"eco patch: {len(added_registers)} new registers: {', '.join(added_registers)}")
    if not changed and not changed_gates and not added_registers:
        fail("no named register changes")

    # The smallest allowed inverter, for nets whose complement the layout holds
    inverter = None
    for master in sorted(arguments.cells.split()):
        cell = cells.get(master)
        if cell and not cell.sequential and len(cell.inputs) == 1 and len(cell.outputs) == 1:
            pin, function = next(iter(cell.outputs.items()))
            if function and re.sub(r"[\s()]", "", function) == f"!{cell.inputs[0]}":
                inverter = (master, cell.inputs[0], pin)
                break

    # Patch rounds: a distinguishing assignment joins the simulation
    for round_number in range(1, arguments.rounds + 1):
        patch = build_patch(old, new, old_simulation, new_simulation, cells, changed, arguments.prefix, held,
                            changed_gates, added_registers, inverter)
        if arguments.check_case:
            exec(open(arguments.check_case).read(), {"patch": patch})
        check = patched_netlist(arguments.old, patch)
        check_simulation = Simulation(check, cells, {**held, **held_pins}, arguments.ignore)
        points = [((check_simulation.registers[key], None), (new_simulation.registers[key], None), key)
                  for key in changed + added_registers]
        points += [(point, point, f"{point[0]}/{point[1]}") for point in changed_gates]
        answers = prove([((check_simulation, patched, "patched"), (new_simulation, point, "new"))
                         for patched, point, _ in points], arguments.proof_timeout)
        wrong = [(label, vector) for (_, _, label), (differs, vector) in zip(points, answers) if differs]
        print(f"eco patch round {round_number}: {len(patch['added'])} cells added, {len(patch['removed'])} removed, "
              f"{patch['reused']} nets of the layout reused, {len(wrong)} registers differ")
        if not wrong:
            break
        if arguments.check_case:
            fail(f"the patch differs from the new netlist at {wrong[0][0]}")
        add_vector(wrong[0][1])
        old_simulation, new_simulation = simulations()
    else:
        fail(f"the patch still differs after {arguments.rounds} rounds, at {wrong[0][0]}")

    allowed = set(arguments.cells.split())
    foreign = sorted({master for _, master, _ in patch["added"] if allowed and master not in allowed})
    if foreign:
        fail(f"the patch adds cells of masters outside the allowed ones: {', '.join(foreign)}")

    with open(arguments.patch, "w") as handle:
        handle.write(f"# Generated by flow/eco_patch.py from {arguments.old} and {arguments.new}\n")
        for instance in patch["removed"]:
            handle.write(f"remove {{{instance}}}\n")
        for name, master, pins in patch["added"]:
            handle.write(f"add {{{name}}} {master}\n")
            for pin, net in pins:
                handle.write(f"connect {{{name}}} {pin} {{{net}}}\n")
        for instance, pin, net in patch["reconnect"]:
            handle.write(f"reconnect {{{instance}}} {pin} {{{net}}}\n")
    print(f"eco patch: proved equal to the new netlist at the {len(changed)} changed registers, "
          f"{len(changed_gates)} clock-gate enables and {len(added_registers)} new registers; "
          f"{len(patch['added'])} cells added, {len(patch['removed'])} removed, {len(patch['reconnect'])} inputs moved")


if __name__ == "__main__":
    main()
