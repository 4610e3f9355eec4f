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

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.driver = {}
        self.loads = {}
        self.values = {}
        self.level = {}
        self.registers = {}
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
            if cell.sequential and cell.state and cell.next_state:
                self.registers[register_key(instance)] = instance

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
    """For each pair of (simulation, register instance, prefix), whether the
    two next states can differ, and a distinguishing assignment of sources."""
    lines = ["(set-option :produce-models true)"]
    declared = set()
    terms = []
    for (sim_a, instance_a, prefix_a), (sim_b, instance_b, prefix_b) in pairs:
        term_a = sim_a.smt_next_state(instance_a, prefix_a, lines, declared)
        term_b = sim_b.smt_next_state(instance_b, prefix_b, lines, declared)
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


def build_patch(old, new, old_simulation, new_simulation, cells, changed, prefix, held):
    """Copies the new cone of each changed register back to nets of equal value."""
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
        driver = new_simulation.driver.get(net)
        if driver is None or driver[0] != "cell":
            fail(f"the new net {net} has no match in the layout and no gate to copy")
        instance, pin = driver[1], driver[2]
        master, connections = new.instances[instance]
        if cells[master].sequential:
            fail(f"the new net {net} comes from register {instance}, which does not match the layout")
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

    reconnect = []
    for key in changed:
        new_instance = new_simulation.registers[key]
        master, connections = new.instances[new_instance]
        reconnect.append((old_simulation.registers[key], "D", map_net(connections["D"][0])))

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

    names = {instance: f"{prefix}{index}" for index, instance in enumerate(order)}
    patch = {"removed": sorted(removed), "added": [], "reconnect": reconnect, "reused": len(reused)}
    for instance in order:
        master, _ = new.instances[instance]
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
                        help="pattern of the registers whose next state the change may alter (repeat)")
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
    old_simulation = Simulation(old, cells, {**held, **held_pins})
    new_simulation = Simulation(new, cells, held_pins)

    # Registers, outputs and macro inputs: only the named registers may change
    old_keys = set(old_simulation.registers)
    new_keys = set(new_simulation.registers)
    if old_keys != new_keys:
        only_old = sorted(old_keys - new_keys)[:5]
        only_new = sorted(new_keys - old_keys)[:5]
        fail(f"the register sets differ: only in the layout {only_old}, only in the new netlist {only_new}")
    named = sorted(key for key in new_keys if any(fnmatch.fnmatchcase(key, pattern) for pattern in arguments.registers))
    if not named:
        fail(f"no register matches {arguments.registers}")
    others = [key for key in sorted(new_keys - set(named))
              if old_simulation.next_state(old_simulation.registers[key])
              != new_simulation.next_state(new_simulation.registers[key])]
    outputs = [bit for bit in new.outputs if bit in old.outputs and not bit.startswith("scan_out")]
    others += [bit for bit in outputs if old_simulation.net(bit) != new_simulation.net(bit)]
    old_macro = old_simulation.macro_inputs()
    new_macro = new_simulation.macro_inputs()
    others += [point for point in new_macro if point in old_macro
               and old_simulation.net(old_macro[point]) != new_simulation.net(new_macro[point])]
    if others:
        fail(f"the change reaches {len(others)} points outside the named registers, such as {others[:5]}")
    answers = prove([((old_simulation, old_simulation.registers[key], "old"),
                      (new_simulation, new_simulation.registers[key], "new")) for key in named],
                    arguments.proof_timeout)
    changed = [key for key, (differs, _) in zip(named, answers) if differs]
    print(f"eco patch: {len(named)} named registers, {len(changed)} change: {', '.join(changed)}")
    if not changed:
        fail("no named register changes")

    # Patch rounds: a distinguishing assignment joins the simulation
    for round_number in range(1, arguments.rounds + 1):
        patch = build_patch(old, new, old_simulation, new_simulation, cells, changed, arguments.prefix, held)
        if arguments.check_case:
            exec(open(arguments.check_case).read(), {"patch": patch})
        check = patched_netlist(arguments.old, patch)
        check_simulation = Simulation(check, cells, {**held, **held_pins})
        answers = prove([((check_simulation, check_simulation.registers[key], "patched"),
                          (new_simulation, new_simulation.registers[key], "new")) for key in changed],
                        arguments.proof_timeout)
        wrong = [(key, vector) for key, (differs, vector) in zip(changed, answers) if differs]
        print(f"eco patch round {round_number}: {len(patch['added'])} cells added, {len(patch['removed'])} removed, "
              f"{patch['reused']} nets of the layout reused, {len(wrong)} registers differ")
        if not wrong:
            break
        if arguments.check_case:
            fail(f"the patch differs from the new netlist at {wrong[0][0]}")
        add_vector(wrong[0][1])
        old_simulation = Simulation(old, cells, {**held, **held_pins})
        new_simulation = Simulation(new, cells, held_pins)
    else:
        fail(f"the patch still differs after {arguments.rounds} rounds, at {wrong[0][0]}")

    with open(arguments.patch, "w") as handle:
        handle.write(f"# Generated by flow/eco_patch.py from {arguments.old} and {arguments.new}\n")
        for instance in patch["removed"]:
            handle.write(f"remove {{{instance}}}\n")
        for name, master, pins in patch["added"]:
            handle.write(f"add {name} {master}\n")
            for pin, net in pins:
                handle.write(f"connect {name} {pin} {{{net}}}\n")
        for instance, pin, net in patch["reconnect"]:
            handle.write(f"reconnect {{{instance}}} {pin} {{{net}}}\n")
    print(f"eco patch: proved equal to the new netlist at the {len(changed)} changed registers; "
          f"{len(patch['added'])} cells added, {len(patch['removed'])} removed, {len(patch['reconnect'])} register inputs moved")


if __name__ == "__main__":
    main()
