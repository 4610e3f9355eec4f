#!/usr/bin/env python3
"""Sources of a speed grade, from the periods in constraints/clock_periods.tsv.

  grade_sources.py --table T --grade G --out DIR   copy the committed files to
      DIR with grade G's clock periods in the functional constraints,
      design.json (clocks, and the bench's mesh period in every run)
  grade_sources.py --table T --check               the committed files hold the
      default grade's periods

Every edit must find its text exactly once; anything else is an error.
"""
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

SDC = Path("constraints/knapweed_btu_func.sdc")
DESIGN = Path("design.json")
BENCH = Path("tb/knapweed_btu_tb.sv")
SDC_CORE = re.compile(r"^set core_period (\d+)$", re.M)
SDC_MESH = re.compile(r"^create_clock -name clk_mesh -period (\d+) ", re.M)
BENCH_CORE = re.compile(r"^      period_ns = ([0-9.]+);$", re.M)
BENCH_MESH = re.compile(r"^      mesh_period_ns = ([0-9.]+);$", re.M)


def fail(text):
    print(f"grade sources: FAIL {text}")
    sys.exit(1)


def read_table(path):
    rows = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["grade", "default", "clk_core_ps", "clk_mesh_ps"]:
                fail(f"{path}:{number}: header is not grade, default, clk_core_ps, clk_mesh_ps")
            continue
        if len(fields) != 4 or fields[1] not in ("yes", "no") \
                or not fields[2].isdigit() or not fields[3].isdigit():
            fail(f"{path}:{number}: cannot read the row: {line}")
        if fields[0] in rows:
            fail(f"{path}:{number}: grade {fields[0]} stands twice")
        rows[fields[0]] = {"default": fields[1] == "yes", "core": int(fields[2]), "mesh": int(fields[3])}
    defaults = [grade for grade, row in rows.items() if row["default"]]
    if len(defaults) != 1:
        fail(f"{path}: {len(defaults)} default grades, not one")
    return rows, defaults[0]


def one(pattern, text, where):
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{where}: {len(found)} matches of {pattern.pattern}, not one")
    return found[0]


def ns(ps):
    return round(ps / 1000.0, 6)


def design_periods(design):
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for port in ("clk_core", "clk_mesh"):
        if port not in clocks:
            fail(f"{DESIGN}: no clock {port}")
    return clocks


RUN_MESH = re.compile(r"(?:^| )\+mesh_period_ns=([0-9.]+)(?= |$)")


def run_mesh_ps(run, bench_mesh_ps, where):
    found = RUN_MESH.findall(run)
    if len(found) > 1:
        fail(f"{where}: run '{run}' gives the mesh period {len(found)} times")
    return round(float(found[0]) * 1000) if found else bench_mesh_ps


def check(root, table):
    rows, default = read_table(table)
    row = rows[default]
    sdc = (root / SDC).read_text()
    bench = (root / BENCH).read_text()
    design = json.loads((root / DESIGN).read_text())
    clocks = design_periods(design)
    one(BENCH_CORE, bench, BENCH)
    bench_mesh = round(float(one(BENCH_MESH, bench, BENCH)) * 1000)
    found = {
        f"{SDC} clk_core": (int(one(SDC_CORE, sdc, SDC)), row["core"]),
        f"{SDC} clk_mesh": (int(one(SDC_MESH, sdc, SDC)), row["mesh"]),
    }
    for port, key in (("clk_core", "core"), ("clk_mesh", "mesh")):
        for field in ("period_ns", "target_ns"):
            found[f"{DESIGN} {port} {field}"] = (round(clocks[port][field] * 1000), row[key])
    runs = design["bench"]["plusargs"]
    if not runs:
        fail(f"{DESIGN}: the bench has no runs")
    for run in runs:
        if "+period_ns=" in run:
            found[f"{DESIGN} run '{run}' clk_core"] = ("a period of its own", "none")
        found[f"{DESIGN} run '{run}' clk_mesh"] = (run_mesh_ps(run, bench_mesh, DESIGN), row["mesh"])
    bad = [f"{where}: {have} ps, grade {default} has {want}" for where, (have, want) in found.items() if have != want]
    for line in bad:
        print(f"grade sources: FAIL {line}")
    if bad:
        sys.exit(1)
    print(f"grade sources: pass, the committed files hold grade {default}'s periods "
          f"({row['core']} and {row['mesh']} ps) in {len(found)} places")


def tracked_files(root):
    try:
        listed = subprocess.run(["git", "ls-files", "-z"], cwd=root, check=True, capture_output=True).stdout
        return [Path(name) for name in listed.decode().split("\0") if name]
    except (OSError, subprocess.CalledProcessError):
        fail("cannot list the committed files (git ls-files)")


def write(root, table, grade, out):
    rows, default = read_table(table)
    if grade not in rows:
        fail(f"{table} has no grade {grade}")
    row = rows[grade]
    if out.exists():
        shutil.rmtree(out)
    for name in tracked_files(root):
        if not (root / name).is_file():
            continue
        (out / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(root / name, out / name, follow_symlinks=False)
    sdc = (out / SDC).read_text()
    one(SDC_CORE, sdc, SDC)
    one(SDC_MESH, sdc, SDC)
    sdc = SDC_CORE.sub(f"set core_period {row['core']}", sdc)
    sdc = SDC_MESH.sub(f"create_clock -name clk_mesh -period {row['mesh']} ", sdc)
    header = f"# Grade {grade}: periods from constraints/clock_periods.tsv (flow/grade_sources.py)\n"
    (out / SDC).write_text(header + sdc)
    design = json.loads((out / DESIGN).read_text())
    clocks = design_periods(design)
    for port, key in (("clk_core", "core"), ("clk_mesh", "mesh")):
        clocks[port]["period_ns"] = ns(row[key])
        clocks[port]["target_ns"] = ns(row[key])
    bench_mesh = round(float(one(BENCH_MESH, (out / BENCH).read_text(), BENCH)) * 1000)
    runs = []
    for run in design["bench"]["plusargs"]:
        run = RUN_MESH.sub("", run).strip()
        if row["mesh"] != bench_mesh:
            run = f"{run} +mesh_period_ns={row['mesh'] / 1000:.3f}"
        runs.append(run)
    design["bench"]["plusargs"] = runs
    (out / DESIGN).write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade sources: grade {grade} ({row['core']} and {row['mesh']} ps) in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--grade")
    parser.add_argument("--out")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    root = Path(args.root)
    if args.check:
        check(root, args.table)
    elif args.grade and args.out:
        write(root, args.table, args.grade, Path(args.out))
    else:
        fail("give --check, or --grade and --out")


if __name__ == "__main__":
    main()
