#!/usr/bin/env python3
"""Enable share of every macro clock pin, from the log of a bench run."""

import argparse
import statistics
import sys

PREFIX = "enable share "
PINS = ("wclk", "rclk", "clk")
COLUMNS = ["instance", "pin", "enabled_edges", "edges", "share"]


class Failure(Exception):
    pass


def read_log(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# The share lines come from final blocks, after the bench's verdict, and the
# simulator's own lines begin with a dash
def check_verdict(lines):
    if any("BENCH FAIL" in line for line in lines):
        raise Failure("the run reports BENCH FAIL")
    verdicts = [line for line in lines if not line.startswith("- ") and not line.startswith(PREFIX)]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        last = verdicts[-1] if verdicts else "nothing"
        raise Failure(f"the run does not end BENCH PASS (its last line is: {last})")


def read_shares(lines):
    shares = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith(PREFIX):
            continue
        fields = line[len(PREFIX):].split()
        if len(fields) != 5:
            raise Failure(f"log line {number}: {len(fields)} fields instead of 5: {line}")
        instance, pin, enabled, edges, share = fields
        if pin not in PINS:
            raise Failure(f"log line {number}: unknown pin {pin}")
        try:
            enabled, edges, share = int(enabled), int(edges), float(share)
        except ValueError:
            raise Failure(f"log line {number}: counts not numbers: {line}")
        if (instance, pin) in shares:
            raise Failure(f"log line {number}: {instance} {pin} counted twice")
        if edges == 0:
            raise Failure(f"log line {number}: {instance} {pin} saw no clock edge")
        if enabled > edges:
            raise Failure(f"log line {number}: {instance} {pin} has more enabled edges than edges")
        if abs(share - enabled / edges) > 1e-6:
            raise Failure(f"log line {number}: share {share} is not {enabled}/{edges}")
        shares[(instance, pin)] = (enabled, edges)
    return shares


def write_table(path, shares):
    with open(path, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for (instance, pin), (enabled, edges) in sorted(shares.items()):
            handle.write(f"{instance}\t{pin}\t{enabled}\t{edges}\t{enabled / edges:.6f}\n")


def summarize(shares):
    for pin, label in (("wclk", "ring write"), ("rclk", "ring read"), ("clk", "return stack")):
        counts = [value for (instance, name), value in sorted(shares.items()) if name == pin]
        if not counts:
            continue
        values = [enabled / edges for enabled, edges in counts]
        edges = sorted({edges for enabled, edges in counts})
        print(f"{label}: {len(values)} pins, mean share {statistics.mean(values):.6f}, "
              f"range {min(values):.6f} to {max(values):.6f}, edges {' '.join(map(str, edges))}")
    for (instance, pin), (enabled, edges) in sorted(shares.items()):
        if pin == "clk":
            print(f"  {instance}: {enabled} of {edges}, share {enabled / edges:.6f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the bench run")
    parser.add_argument("--out", required=True, help="TSV to write")
    parser.add_argument("--pins", type=int, required=True, help="fewest pins the log must count")
    options = parser.parse_args()

    try:
        lines = read_log(options.log)
        check_verdict(lines)
        shares = read_shares(lines)
        if len(shares) < options.pins:
            raise Failure(f"{len(shares)} pins counted, fewer than {options.pins}")
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1

    write_table(options.out, shares)
    summarize(shares)
    print(f"enable shares: {len(shares)} pins, written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
