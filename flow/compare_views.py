#!/usr/bin/env python3
"""Differences between the hand-off views of two releases."""

import argparse
import filecmp
import os
import re
import sys

NUMBER = r"-?\d+\.?\d*(?:e-?\d+)?"


def liberty_tables(path):
    text = open(path).read()
    tables = {}
    pin = related = kind = None
    pattern = re.compile(
        r'pin\s*\(\s*"?([^")]+)"?\s*\)|related_pin\s*:\s*"([^"]+)"|timing_type\s*:\s*"?(\w+)"?|'
        r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)'
        r'\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^;]*)\)')
    for match in pattern.finditer(text):
        if match.group(1):
            pin, related, kind = match.group(1), None, None
        elif match.group(2):
            related = match.group(2)
        elif match.group(3):
            kind = match.group(3)
        else:
            values = [float(value) for value in re.findall(NUMBER, match.group(5))]
            tables[(pin, related, kind, match.group(4))] = values
    return tables


def compare_liberty(old, new):
    old_tables = liberty_tables(old)
    new_tables = liberty_tables(new)
    if not old_tables:
        sys.exit(f"compare_views: no timing table read from {old}")
    if old_tables.keys() != new_tables.keys():
        changed = sorted(set(old_tables) ^ set(new_tables))
        return f"arcs differ: {len(changed)} tables, such as {changed[0]}"
    worst = (0.0, None)
    for key, values in old_tables.items():
        if len(values) != len(new_tables[key]):
            return f"table size differs at {key}"
        difference = max(abs(a - b) for a, b in zip(values, new_tables[key]))
        worst = max(worst, (difference, key))
    if worst[1] is None:
        return f"same {len(old_tables)} tables, equal"
    pin, related, kind, table = worst[1]
    return f"same {len(old_tables)} tables, largest change {worst[0]:.2f} ps at {pin} ({table} from {related})"


def compare_sdc(old, new):
    old_lines = [line for line in open(old) if not line.startswith("#")]
    new_lines = [line for line in open(new) if not line.startswith("#")]
    if len(old_lines) != len(new_lines):
        return f"{len(old_lines)} and {len(new_lines)} commands"
    changed = 0
    worst = 0.0
    for a, b in zip(old_lines, new_lines):
        if a == b:
            continue
        changed += 1
        old_numbers = re.findall(NUMBER, a)
        new_numbers = re.findall(NUMBER, b)
        if len(old_numbers) != len(new_numbers) or re.sub(NUMBER, "N", a) != re.sub(NUMBER, "N", b):
            return f"command changed: {b.strip()[:80]}"
        worst = max([worst] + [abs(float(x) - float(y)) for x, y in zip(old_numbers, new_numbers)])
    return f"same commands, {changed} with new numbers, largest change {worst:.2f} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="hand-off folder of the earlier release")
    parser.add_argument("new", help="hand-off folder of the later release")
    arguments = parser.parse_args()
    names = sorted(os.listdir(arguments.old))
    if not names or sorted(os.listdir(arguments.new)) != names:
        sys.exit("compare_views: the two folders hold different files")
    for name in names:
        old = os.path.join(arguments.old, name)
        new = os.path.join(arguments.new, name)
        if filecmp.cmp(old, new, shallow=False):
            verdict = "unchanged"
        elif name.endswith(".lib"):
            verdict = compare_liberty(old, new)
        elif name.endswith(".sdc"):
            verdict = compare_sdc(old, new)
        else:
            verdict = "changed"
        print(f"{name}: {verdict}")


if __name__ == "__main__":
    main()
