#!/usr/bin/env python3
"""Table of CI's steps from the log of flow/timed_shell.sh.

  ci_times.py LOG [--min SECONDS]
  ci_times.py LOG --steps TABLE

Each recipe line that ran at least --min seconds (default 20) is a row:
start and end in seconds from the first line, wall time, CPU time (user and
system of the line and every child it waited for), cores used (CPU over
wall), make's level and the command. Nested lines are counted inside the
lines that started them too. The last row is the whole log's span. An
unreadable line fails the script.

With --steps, the lines that do the work (not make's own recursive calls,
nor the compiler lines inside the simulator's builds, which their build
line counts) are summed into CI's steps by the patterns of TABLE, the
first that matches (tools/ci_steps.tsv, since the patterns name the tools'
commands): first and last second, wall time from the step's first start to
its last end, CPU time and cores. A line of a second or more that no
pattern takes, or a table that cannot be read, fails the script.
"""
import argparse
import re
import sys

SKIP = r"^(make |\$\(MAKE\)|c\+\+ |echo |ar |g\+\+ )"


def read_steps(path):
    """Step names and patterns, tab-separated, one a line; # starts a comment."""
    steps = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                print(f"ci_times: FAIL {path}:{number}: not a step and a pattern: {line.strip()[:80]}")
                sys.exit(1)
            try:
                re.compile(fields[1])
            except re.error as error:
                print(f"ci_times: FAIL {path}:{number}: {error}")
                sys.exit(1)
            steps.append((fields[0], fields[1]))
    if not steps:
        print(f"ci_times: FAIL {path} holds no step")
        sys.exit(1)
    return steps


def steps_table(rows, steps_file):
    STEPS = read_steps(steps_file)
    first = min(row[0] for row in rows)
    last = max(row[1] for row in rows)
    steps = {}
    for start, end, wall, cpu, level, status, command in rows:
        if re.search(SKIP, command):
            continue
        name = next((step for step, pattern in STEPS if re.search(pattern, command)), None)
        if name is None:
            if wall >= 1.0:
                print(f"ci_times: FAIL no step takes a line of {wall:.0f} s: {command[:120]}")
                sys.exit(1)
            continue
        entry = steps.setdefault(name, [start, end, 0.0])
        entry[0] = min(entry[0], start)
        entry[1] = max(entry[1], end)
        entry[2] += cpu
    print("| step | first s | last s | wall s | CPU s | cores |")
    print("|---|---:|---:|---:|---:|---:|")
    for name, (start, end, cpu) in sorted(steps.items(), key=lambda item: item[1][0]):
        wall = max(end - start, 0.01)
        print(f"| {name} | {start - first:.0f} | {end - first:.0f} | {wall:.0f} | {cpu:.0f} | {cpu / wall:.1f} |")
    total = sum(entry[2] for entry in steps.values())
    print(f"| CI | 0 | {last - first:.0f} | {last - first:.0f} | {total:.0f} | {total / (last - first):.1f} |")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--min", type=float, default=20.0)
    parser.add_argument("--steps", metavar="TABLE", help="table of CI's steps and their patterns")
    args = parser.parse_args()
    rows = []
    with open(args.log) as log:
        for number, line in enumerate(log, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                start, end, wall, user, system = (float(field) for field in fields[:5])
                level, status = int(fields[5]), int(fields[6])
                command = fields[7]
            except (ValueError, IndexError):
                print(f"ci_times: FAIL {args.log}:{number}: cannot read: {line[:120]!r}")
                sys.exit(1)
            rows.append((start, end, wall, user + system, level, status, command))
    if not rows:
        print(f"ci_times: FAIL {args.log} holds no line")
        sys.exit(1)
    if args.steps:
        steps_table(rows, args.steps)
        return
    first = min(row[0] for row in rows)
    last = max(row[1] for row in rows)
    print("| start s | end s | wall s | CPU s | cores | level | exit | command |")
    print("|---:|---:|---:|---:|---:|---:|---:|---|")
    for start, end, wall, cpu, level, status, command in sorted(rows):
        if wall < args.min:
            continue
        command = " ".join(command.split())
        if len(command) > 110:
            command = command[:107] + "..."
        print(f"| {start - first:.0f} | {end - first:.0f} | {wall:.0f} | {cpu:.0f} | {cpu / wall:.1f} | {level} | {status} | `{command}` |")
    top = [row for row in rows if row[4] == min(r[4] for r in rows)]
    cpu = sum(row[3] for row in top)
    print(f"| 0 | {last - first:.0f} | {last - first:.0f} | {cpu:.0f} | {cpu / (last - first):.1f} | all | "
          f"{max(row[5] for row in rows)} | whole log |")


if __name__ == "__main__":
    main()
