#!/usr/bin/env python3
"""Power of a signed-off layout by class, unit, register bank and clock gate."""

import argparse
import collections
import gzip
import json
import math
import os
import re
import sys
import tomllib

TOLERANCE_PCT = 0.5
CLOCK_TREE = "clock tree"
UNATTRIBUTED = "unattributed"
TOP_LEVEL = "top level"
REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Sign-off report
def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON ({error})")
    section = report.get("checks", {}).get("power")
    if not isinstance(section, dict) or not isinstance(section.get("figures"), dict):
        raise Failure(f"{path} has no power section with figures")
    figures = {}
    for name in REPORT_FIGURES:
        entry = section["figures"].get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if not isinstance(value, (int, float)):
            raise Failure(f"{path}: the power section has no figure {name}")
        figures[name] = float(value)
    return report.get("name", "?"), section.get("status", "?"), section.get("items", []), figures


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_COLUMNS:
        raise Failure(f"{path} line 1: the header is not {' '.join(INSTANCE_COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_COLUMNS):
            raise Failure(f"{path} line {number}: {len(fields)} fields where {len(INSTANCE_COLUMNS)} are expected")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path} line {number}: a power that is not a number")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise Failure(f"{path} line {number}: a power that is not finite")
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-12):
            raise Failure(f"{path} line {number}: internal, switching and leakage do not add up to the total")
        if fields[0] in rows:
            raise Failure(f"{path} line {number}: instance {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


# Activity is "set ::so::activity(PIN) {RATE_HZ SHARE_HIGH}", then the loops that apply it.
def read_activity(path):
    activity = {}
    setting = re.compile(r'set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}$')
    depth = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if depth or line.startswith("foreach "):
            depth += line.count("{") - line.count("}")
            continue
        if not line.strip():
            continue
        match = setting.match(line)
        if not match:
            raise Failure(f"{path} line {number}: not parsed: {line[:80]}")
        try:
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
        except ValueError:
            raise Failure(f"{path} line {number}: not parsed: {line[:80]}")
    if depth:
        raise Failure(f"{path}: a loop is not closed")
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


def read_macro_power(path, seen=None):
    seen = seen if seen is not None else set()
    if path in seen:
        return {}
    seen.add(path)
    try:
        config = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    macro_mw = {}
    for included in config.get("include", []):
        macro_mw.update(read_macro_power(included, seen))
    macro_mw.update(config.get("power", {}).get("macro_mw", {}))
    return macro_mw


# Pin directions, clock and enable pins, and cell kinds from Liberty
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*\{|(\{)|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;\n]*)',
                           re.S)
REGISTER_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


def liberty_cell(text):
    cell = {"kind": "logic", "pins": {}, "clock_pins": set(), "enable_pins": set()}
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, opened, closed, attribute, value = match.groups()
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "memory":
                cell["kind"] = "macro"
            elif group in REGISTER_GROUPS and cell["kind"] == "logic":
                cell["kind"] = "register"
        elif opened:
            stack.append(("", ""))
        elif closed:
            if stack:
                stack.pop()
        elif attribute and stack:
            value = value.strip().strip('"')
            owner, name = stack[-1]
            if attribute == "clock_gating_integrated_cell" and owner == "cell":
                cell["kind"] = "clock_gate"
            elif owner in ("pin", "bus") and attribute == "direction":
                cell["pins"][name] = value
            elif owner in ("pin", "bus") and attribute == "clock" and value == "true":
                cell["clock_pins"].add(name)
            elif owner in ("pin", "bus") and attribute == "clock_gate_enable_pin" and value == "true":
                cell["enable_pins"].add(name)
    return cell


def read_liberty(power_script, wanted):
    listed = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(power_script), re.M)
    paths = re.findall(r'"([^"]+)"', listed[1]) if listed else []
    if not paths:
        raise Failure(f"{power_script} names no Liberty file")
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match[1]) for match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            if name in wanted and name not in cells:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cells[name] = liberty_cell(text[start:end])
    if missing := sorted(wanted - cells.keys()):
        raise Failure(f"no Liberty file of {power_script} has the cells {', '.join(missing[:5])}")
    return cells


# Flat netlist
VERILOG_TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match[0]),
                           read_text(path), flags=re.S)
        self.tokens = [(match.start(match.lastindex), match.lastindex, match[match.lastindex])
                       for match in VERILOG_TOKEN.finditer(self.text) if match.lastindex]
        self.position = 0
        self.vectors = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.parse()

    def fail(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][0] if self.tokens else 0
        raise Failure(f"{self.path} line {self.text.count(chr(10), 0, offset) + 1}: {message}")

    def peek(self):
        return self.tokens[self.position][2] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        _, kind, text = self.tokens[self.position]
        if expected is not None and text != expected:
            self.fail(f"expected '{expected}' at '{text}'")
        self.position += 1
        return text[1:] if kind == 1 else text

    def number(self):
        text = self.take()
        if not text.isdigit():
            self.fail(f"expected a number at '{text}'")
        return int(text)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def bits(self, name, bounds):
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            nets = self.expression()
            while self.peek() == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        _, kind, _ = self.tokens[self.position]
        name = self.take()
        if kind == 3:
            return []
        if kind not in (1, 2):
            self.fail(f"expected a net at '{name}'")
        if kind == 2 and self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return self.bits(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(name, self.vectors.get(name))

    def declaration(self, keyword):
        bounds = self.range()
        names = [self.take()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.take())
        self.take(";")
        for name in names:
            if bounds is not None:
                self.vectors[name] = bounds
            if keyword == "input":
                self.inputs += self.bits(name, bounds)
            elif keyword == "output":
                self.outputs += self.bits(name, bounds)

    def instance(self, cell):
        name = self.take()
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    def parse(self):
        self.take("module")
        self.take()
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while self.peek() != "endmodule":
            _, kind, word = self.tokens[self.position] if self.position < len(self.tokens) else (0, 0, None)
            if word is None:
                self.fail("no endmodule")
            if word in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(word)
            elif kind in (1, 2) and word not in ("assign", "module", "reg", "parameter", "localparam", "supply0", "supply1"):
                self.instance(self.take())
            else:
                self.fail(f"statement not parsed: '{word}'")
        self.take("endmodule")
        if self.peek() is not None:
            self.fail("more than one module: the netlist must be flat")


# Register and unit names
def plain_name(name):
    return name.split("$")[0]


def unit_of(name):
    base = plain_name(name)
    return base.split(".")[0] if "." in base else TOP_LEVEL


def bank_of(name):
    return re.sub(r"(\[\d+\])+$", "", plain_name(name))


class Design:
    def __init__(self, netlist, liberty):
        self.kind = {}
        self.cell = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        ports = set(netlist.inputs)
        self.driver = dict.fromkeys(ports)
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            library = liberty[cell]
            self.cell[name] = cell
            self.kind[name] = library["kind"]
            for pin, nets in pins.items():
                direction = library["pins"].get(pin)
                if direction not in ("input", "output", "inout"):
                    raise Failure(f"{netlist.path}: pin {pin} of {cell} ({name}) has no direction in its Liberty")
                for net in nets:
                    if direction == "input":
                        self.inputs[name].append((pin, net))
                        self.loads[net].append((name, pin))
                        continue
                    if self.driver.get(net) is not None or net in ports:
                        raise Failure(f"{netlist.path}: net {net} has more than one driver ({name} and others)")
                    self.driver[net] = name
                    self.outputs[name].append(net)
        self.trace_clock_tree(liberty)

    # Every cell that drives a clock pin through logic is in the clock tree. Clock gates start their
    # own walk from their clock pin, so the tree above a gate counts too.
    def trace_clock_tree(self, liberty):
        nets = [net for name, kind in self.kind.items() if kind != "logic"
                for pin, net in self.inputs[name] if pin in liberty[self.cell[name]]["clock_pins"]]
        self.clock_pins = len(nets)
        seen = set()
        while nets:
            net = nets.pop()
            driver = self.driver.get(net)
            if net in seen or driver is None or self.kind[driver] != "logic":
                seen.add(net)
                continue
            seen.add(net)
            self.kind[driver] = "clock tree"
            nets += [input_net for _, input_net in self.inputs[driver]]

    def unit(self, name):
        return CLOCK_TREE if self.kind[name] == "clock tree" else unit_of(name)

    # Walk forward to the nearest registers, macros and clock gates. The unit with most of them wins,
    # and a tie goes to the first unit by name. With none ahead, walk backward the same way.
    def attribute(self, name):
        for forward in (True, False):
            seen = {name}
            frontier = [name]
            while frontier:
                votes = collections.Counter()
                following = []
                for cell in frontier:
                    if forward:
                        neighbours = [load for net in self.outputs[cell] for load, _ in self.loads[net]]
                    else:
                        neighbours = [self.driver.get(net) for _, net in self.inputs[cell]]
                    for neighbour in neighbours:
                        if neighbour is None or neighbour in seen:
                            continue
                        seen.add(neighbour)
                        if self.kind[neighbour] in ("register", "macro", "clock_gate"):
                            votes[unit_of(neighbour)] += 1
                        elif self.kind[neighbour] == "logic":
                            following.append(neighbour)
                if votes:
                    best = max(votes.values())
                    winners = sorted(unit for unit, count in votes.items() if count == best)
                    return winners[0], "forward" if forward else "backward", len(winners) > 1
                frontier = following
        return UNATTRIBUTED, "none", False


# Plain text tables
def table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    numeric = [all(re.fullmatch(r"[-+]?[\d,.]+%?|-", row[column]) for row in text[1:]) and len(text) > 1
               for column in range(len(headers))]
    lines = []
    for index, row in enumerate(text):
        cells = [cell.rjust(width) if numeric[column] else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def write_tsv(path, headers, rows):
    with open(path, "w") as handle:
        for row in [headers] + rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")


def differs(value, reference):
    return abs(value - reference) > TOLERANCE_PCT / 100 * abs(reference)


def check_netlist(netlist, rows):
    if missing := sorted(set(netlist.instances) - rows.keys()):
        raise Failure(f"{len(missing)} instances of the netlist have no power in instances.tsv, such as {missing[0]}")
    for name, (cell, _) in netlist.instances.items():
        if rows[name][0] != cell:
            raise Failure(f"{name} is a {cell} in the netlist and a {rows[name][0]} in instances.tsv")
    return {name: row for name, row in rows.items() if name not in netlist.instances}


def check_total(rows, added, figures):
    instances_w = sum(row[4] for row in rows.values())
    total_w = instances_w + sum(added.values())
    if differs(total_w * 1e3, figures["power_mw"]):
        raise Failure(f"instances.tsv sums to {instances_w * 1e3:.3f} mW and macro_mw adds {sum(added.values()) * 1e3:.3f} mW, "
                      f"{total_w * 1e3:.3f} mW in all, but report.json gives power_mw {figures['power_mw']:.3f} mW "
                      f"(more than {TOLERANCE_PCT}% apart)")
    return instances_w, total_w


CLASS_OF_KIND = {"register": "sequential", "macro": "macro", "clock_gate": "clock", "clock tree": "clock", "logic": "combinational"}
UNIT_PARTS = ("sequential", "combinational", "clock", "macro")


def split_by_unit(design, rows, power, physical, figures):
    classes = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    attributed = collections.Counter()
    logic_unit = {}
    for name, kind in design.kind.items():
        part = CLASS_OF_KIND[kind]
        unit = design.unit(name)
        if kind == "logic":
            unit, way, tie = design.attribute(name)
            attributed[way] += 1
            attributed["tie"] += tie
            logic_unit[name] = unit
        classes[part] += power[name]
        units[unit][part] += power[name]
        units[unit]["leakage"] += rows[name][3]
        units[unit]["cells"] += 1
        units[unit]["flops"] += kind == "register"

    # The sign-off counts cells outside the netlist as combinational.
    physical_w = sum(row[4] for row in physical.values())
    classes["combinational"] += physical_w
    if physical_w:
        units[UNATTRIBUTED]["combinational"] += physical_w
        units[UNATTRIBUTED]["leakage"] += sum(row[3] for row in physical.values())

    for part in UNIT_PARTS:
        if differs(classes[part] * 1e3, figures[f"{part}_power_mw"]):
            raise Failure(f"the {part} cells of the netlist draw {classes[part] * 1e3:.3f} mW, "
                          f"but report.json gives {part}_power_mw {figures[part + '_power_mw']:.3f} mW")
    return classes, units, attributed, logic_unit


def unit_rows(units, total_w):
    unit_total = {unit: sum(units[unit][part] for part in UNIT_PARTS) for unit in units}
    order = sorted((unit for unit in units if unit not in (CLOCK_TREE, UNATTRIBUTED)), key=lambda unit: -unit_total[unit])
    order += [unit for unit in (CLOCK_TREE, UNATTRIBUTED) if unit in units]
    rows = []
    for unit in order:
        parts = units[unit]
        rows.append([unit, parts["cells"], parts["flops"]] + [milliwatts(parts[part]) for part in UNIT_PARTS]
                    + [milliwatts(unit_total[unit]), percent(unit_total[unit], total_w), milliwatts(parts["leakage"])])
    sums = [sum(units[unit][part] for unit in units) for part in UNIT_PARTS]
    rows.append(["all", sum(units[unit]["cells"] for unit in units), sum(units[unit]["flops"] for unit in units)]
                + [milliwatts(value) for value in sums]
                + [milliwatts(sum(sums)), percent(sum(sums), total_w), milliwatts(sum(units[unit]["leakage"] for unit in units))])
    return rows


# Each cell of the tree is shared out by the clock pins below it, through clock gates too.
def clock_tree_rows(design, liberty, power):
    below = {}

    def pins_below(cell):
        if cell not in below:
            counts = collections.Counter()
            for net in design.outputs[cell]:
                for load, pin in design.loads[net]:
                    clock_pin = pin in liberty[design.cell[load]]["clock_pins"]
                    if design.kind[load] == "clock tree" or (design.kind[load] == "clock_gate" and clock_pin):
                        counts.update(pins_below(load))
                    elif design.kind[load] != "logic" and clock_pin:
                        counts[unit_of(load)] += 1
            below[cell] = counts
        return below[cell]

    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
    shares = collections.Counter()
    tree = [name for name, kind in design.kind.items() if kind == "clock tree"]
    for name in tree:
        counts = pins_below(name)
        for unit, count in counts.items():
            shares[unit] += power[name] * count / sum(counts.values())
    pins = collections.Counter()
    for name, kind in design.kind.items():
        if kind in ("register", "macro", "clock_gate"):
            for pin, net in design.inputs[name]:
                if pin in liberty[design.cell[name]]["clock_pins"] and design.kind.get(design.driver.get(net)) == "clock tree":
                    pins[unit_of(name)] += 1
    tree_w = sum(power[name] for name in tree)
    return [[unit, pins[unit], milliwatts(watts), percent(watts, tree_w)] for unit, watts in shares.most_common()]


def bank_rows(design, power, sequential_w):
    banks = collections.defaultdict(lambda: [0, 0.0])
    for name, kind in design.kind.items():
        if kind == "register":
            banks[bank_of(name)][0] += 1
            banks[bank_of(name)][1] += power[name]
    return [[bank, unit_of(bank), flops, milliwatts(watts), f"{watts * 1e6 / flops:.2f}", percent(watts, sequential_w)]
            for bank, (flops, watts) in sorted(banks.items(), key=lambda item: -item[1][1])]


def largest_cell_rows(design, power, logic_unit):
    cells = sorted((name for name, kind in design.kind.items() if kind in ("logic", "clock tree", "clock_gate")),
                   key=lambda name: -power[name])
    return [[name, design.cell[name], logic_unit.get(name) or design.unit(name), milliwatts(power[name])] for name in cells[:10]]


def clock_gate_rows(design, liberty, activity, power):
    rows = []
    for name, kind in sorted(design.kind.items()):
        if kind != "clock_gate" and not design.cell[name].startswith("ICG"):
            continue
        library = liberty[design.cell[name]]
        enables = [pin for pin, _ in design.inputs[name] if pin in library["enable_pins"]]
        gated = [pin for pin, direction in library["pins"].items() if direction == "output"]
        if len(enables) != 1 or len(gated) != 1:
            raise Failure(f"clock gate {name} ({design.cell[name]}) needs one connected enable pin and one output in its Liberty")
        for pin in enables + gated:
            if f"{name}.{pin}" not in activity:
                raise Failure(f"activity.tcl has no activity for the clock gate pin {name}.{pin}")
        rate, high = activity[f"{name}.{enables[0]}"]
        gated_rate, _ = activity[f"{name}.{gated[0]}"]
        rows.append([name, unit_of(name), design.cell[name], f"{100 * high:.2f}%", f"{rate / 1e6:.1f}",
                     f"{gated_rate / 1e6:.1f}", milliwatts(power[name])])
    return rows


def breakdown(arguments):
    run = arguments.run_dir
    run_name, status, items, figures = read_report(os.path.join(run, "report.json"))
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    macro_mw = read_macro_power(arguments.config)
    netlist = Netlist(arguments.netlist)
    liberty = read_liberty(os.path.join(run, "power", "power.tcl"), {cell for cell, _ in netlist.instances.values()})
    design = Design(netlist, liberty)
    physical = check_netlist(netlist, rows)

    # Sign-off totals
    power = {name: row[4] for name, row in rows.items()}
    added = {name: macro_mw.get(design.cell[name], 0.0) / 1e3 for name, kind in design.kind.items() if kind == "macro"}
    for name, watts in added.items():
        power[name] += watts
    instances_w, total_w = check_total(rows, added, figures)
    classes, units, attributed, logic_unit = split_by_unit(design, rows, power, physical, figures)

    tables = {}
    output = [f"power breakdown of {run_name} ({run}), power check {status}"]
    output += [f"sign-off: {item.get('text')}" for item in items if item.get("name") == "total"]
    output.append(f"workload {figures['workload_ns']:.1f} ns; instances.tsv {instances_w * 1e3:.3f} mW, macro_mw "
                  f"{sum(added.values()) * 1e3:.3f} mW, sum {total_w * 1e3:.3f} mW against power_mw {figures['power_mw']:.3f} mW")
    output.append("classes of the netlist's cells, mW: " + ", ".join(
        f"{part} {classes[part] * 1e3:.3f} ({figures[part + '_power_mw']:.3f})" for part in UNIT_PARTS) + " (report.json in parentheses)")

    def section(title, name, headers, body, note=None):
        tables[name] = (headers, body)
        output.extend(["", title, table(headers, body)] + ([note] if note else []))

    total_mw = figures["power_mw"]
    class_body = [[part, f"{figures[part + '_power_mw']:.3f}", percent(figures[part + "_power_mw"], total_mw)]
                  for part in ("clock", "sequential", "combinational", "macro", "internal", "switching", "leakage")]
    section("Power by class (report.json)", "classes", ["class", "mW", "share"],
            class_body + [["total", f"{total_mw:.3f}", "100.0%"]])

    tree_cells = sum(1 for kind in design.kind.values() if kind == "clock tree")
    section("Power by unit, mW (macro includes macro_mw; leakage is part of the other columns)", "units",
            ["unit", "cells", "flops", "sequential", "combinational", "clock", "macro", "total", "share", "leakage"],
            unit_rows(units, total_w),
            f"combinational cells: {sum(attributed[way] for way in ('forward', 'backward', 'none'))}, "
            f"{attributed['forward']} by the registers ahead, {attributed['backward']} by the registers behind, "
            f"{attributed['none']} unattributed, {attributed['tie']} decided by a tie; {tree_cells} clock tree cells "
            f"above {design.clock_pins} clock pins; {len(physical)} instances outside the netlist draw "
            f"{sum(row[4] for row in physical.values()) * 1e3:.3f} mW")
    section("Clock tree shared out by the clock pins below each cell", "clock_tree",
            ["unit", "clock pins", "mW", "share"], clock_tree_rows(design, liberty, power))

    banks = bank_rows(design, power, classes["sequential"])
    bank_headers = ["bank", "unit", "flops", "mW", "uW a flop", "of sequential"]
    section("Ten largest register banks", "largest_banks", bank_headers, banks[:10])
    section("Ten largest standard cells outside the registers", "largest_cells",
            ["instance", "cell", "unit", "mW"], largest_cell_rows(design, power, logic_unit))
    section(f"Power by register bank ({len(banks)} banks)", "banks", bank_headers, banks)
    gates = clock_gate_rows(design, liberty, activity, power)
    section(f"Clock gates ({len(gates)})", "clock_gates",
            ["clock gate", "unit", "cell", "enable high", "enable toggles (MHz)", "gated clock toggles (MHz)", "mW"], gates)

    text = "\n".join(output)
    print(text)
    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "breakdown.txt"), "w") as handle:
            handle.write(text + "\n")
        for name, (headers, body) in tables.items():
            write_tsv(os.path.join(arguments.out, f"{name}.tsv"), headers, body)
        print(f"tables written to {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_dir", help="sign-off run folder with report.json, power/ and activity/")
    parser.add_argument("netlist", help="final flat netlist of the signed-off layout")
    parser.add_argument("--config", required=True, help="sign-off configuration whose [power] table holds macro_mw")
    parser.add_argument("--out", help="folder for the tables as TSV")
    arguments = parser.parse_args()
    try:
        breakdown(arguments)
    except Failure as failure:
        print(f"power breakdown FAIL: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
