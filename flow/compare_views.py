#!/usr/bin/env python3
"""Differences between the hand-off views of two releases."""

import argparse
import filecmp
import hashlib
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


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def arc_digest(tables):
    text = "\n".join(sorted("\t".join(str(part) for part in key) for key in tables))
    return hashlib.sha256(text.encode()).hexdigest()


def write_manifest(folder):
    """Digest of every view and the arcs of every Liberty view, as text."""
    names = sorted(os.listdir(folder))
    if not names:
        sys.exit(f"compare_views: {folder} holds no view")
    print(f"# Hand-off views of {os.path.basename(os.path.normpath(folder))}, written by flow/compare_views.py --write-manifest")
    for name in names:
        path = os.path.join(folder, name)
        print(f"file\t{name}\t{digest(path)}")
        if name.endswith(".lib"):
            tables = liberty_tables(path)
            if not tables:
                sys.exit(f"compare_views: no timing table read from {path}")
            print(f"arcs\t{name}\t{len(tables)}\t{arc_digest(tables)}")


def read_manifest(path):
    files = {}
    arcs = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "file" and len(fields) == 3:
            files[fields[1]] = fields[2]
        elif fields[0] == "arcs" and len(fields) == 4:
            arcs[fields[1]] = (int(fields[2]), fields[3])
        else:
            sys.exit(f"compare_views: {path} line {number} not understood")
    if not files:
        sys.exit(f"compare_views: {path} names no view")
    return files, arcs


def compare_manifest(manifest, folder, same):
    """Views of a run against the digests and arc lists of a release. Files in
    same must be equal byte for byte."""
    files, arcs = read_manifest(manifest)
    names = sorted(os.listdir(folder))
    if names != sorted(files):
        sys.exit(f"compare_views: {folder} and {manifest} hold different files")
    failed = False
    for name in names:
        path = os.path.join(folder, name)
        if digest(path) == files[name]:
            verdict = "unchanged"
        elif name in same:
            verdict = "CHANGED, but must stay as released"
            failed = True
        elif name.endswith(".lib"):
            tables = liberty_tables(path)
            if not tables:
                sys.exit(f"compare_views: no timing table read from {path}")
            if name not in arcs:
                sys.exit(f"compare_views: {manifest} has no arcs of {name}")
            count, released = arcs[name]
            if arc_digest(tables) == released:
                verdict = f"same {len(tables)} arcs, new values"
            else:
                verdict = f"arcs differ: {len(tables)} tables against {count} released"
        else:
            verdict = "changed"
        print(f"{name}: {verdict}")
    if failed:
        sys.exit("compare_views: a view that must stay as released changed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="hand-off folder of the earlier release, or its manifest")
    parser.add_argument("new", nargs="?", help="hand-off folder of the later release")
    parser.add_argument("--write-manifest", action="store_true", help="print the manifest of the folder old")
    parser.add_argument("--same", action="append", default=[], help="a view that must be equal byte for byte")
    arguments = parser.parse_args()
    if arguments.write_manifest:
        write_manifest(arguments.old)
        return
    if arguments.new is None:
        sys.exit("compare_views: no folder to compare")
    if os.path.isfile(arguments.old):
        compare_manifest(arguments.old, arguments.new, arguments.same)
        return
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
