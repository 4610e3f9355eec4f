#!/usr/bin/env python3
"""Table of CI's steps from the log of flow/timed_shell.sh.

  ci_times.py LOG [--min SECONDS]
  ci_times.py LOG --steps

Each recipe line that ran at least --min seconds (default 20) is a row:
start and end in seconds from the first line, wall time, CPU time (user and
system of the line and every child it waited for), cores used (CPU over
wall), make's level and the command. Nested lines are counted inside the
lines that started them too. The last row is the whole log's span. An
unreadable line fails the script.

With --steps, the lines that do the work (not make's own recursive calls,
nor the compiler lines inside the simulator's builds, which their build
line counts) are summed into CI's steps by the patterns below: first and
last second, wall time from the step's first start to its last end, CPU
time and cores. A line of a second or more that no pattern takes fails the
script.
"""
import argparse
import re
import sys

# CI steps by the command text of the lines that do their work; first match wins
STEPS = [
    ("function checks (sign-off)", r"signoff run \S+ -j \d+ --only lock,design,bench,coverage,mutants"),
    ("early sign-off", r"signoff run \S+ -j \d+ --early"),
    ("synthesis and placement", r"gatesyn tools/synth\.tcl|laypnr -exit flow/(floorplan|place)\.tcl|trim_macro_lef"),
    ("equivalence references", r"^gatesyn ref "),
    ("equiv-synth", r"build/equiv-synth"),
    ("equiv-place", r"build/equiv-place[/ )]|netlist_out\.tcl\) > build/layout/netlist_out|flow/netlist_out\.tcl"),
    ("equiv-place-case", r"equiv-place-cases"),
    ("floorplan-check and cases", r"check_floorplan|tests/cases/floorplan_check"),
    ("bench build", r"^verilator .*-Mdir build/bench/obj"),
    ("bench runs", r"jq -r '\.bench\.plusargs\[\]'"),
    ("assertion-cases", r"^case=tests/cases/assertions/"),
    ("assertion-proof-cases", r"^file=\$\(sed -n 's/\^# file: //p' tests/cases/assertions/"),
    ("assertion-proofs", r"^module=\$\(sed -n 's/\^bind"),
    ("lbr-window-proof and case", r"lbr-window-proof|tests/cases/lbr_window"),
    ("reset-check and cases", r"reset[-_]check|RESET CHECK"),
    ("enable-shares-case", r"enable_shares|enable-shares"),
    ("grade-check and cases", r"grade_sources\.py"),
    ("lock", r"^signoff lock"),
]
SKIP = r"^(make |\$\(MAKE\)|c\+\+ |echo |ar |g\+\+ )"


def steps_table(rows):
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
    parser.add_argument("--steps", action="store_true")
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
        steps_table(rows)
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
