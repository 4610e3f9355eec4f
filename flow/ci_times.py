#!/usr/bin/env python3
"""Table of CI's steps from the log of flow/timed_shell.sh.

  ci_times.py LOG [--min SECONDS]

Each recipe line that ran at least --min seconds (default 20) is a row:
start and end in seconds from the first line, wall time, CPU time (user and
system of the line and every child it waited for), cores used (CPU over
wall), make's level and the command. Nested lines are counted inside the
lines that started them too. The last row is the whole log's span. An
unreadable line fails the script.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--min", type=float, default=20.0)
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
