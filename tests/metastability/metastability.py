#!/usr/bin/env python3
"""Resolution time constant and window of the synchronizer flops, from transient runs of the kit's cell netlists."""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

KIT = "/opt/pdk/asap7"
CORNERS = {
    "ss": {"models": "7nm_SS.pm", "vdd": 0.63, "temp": 100},
    "tt": {"models": "7nm_TT.pm", "vdd": 0.70, "temp": 25},
}

# Pins in the order of each cell's subcircuit line
FLOP_PINS = {
    "SDFHx1_ASAP7_75t_L": {"VSS": "0", "VDD": "vdd", "CLK": "clk", "SE": "0", "D": "d", "SI": "0", "QN": "qn"},
    "DFFASRHQNx1_ASAP7_75t_L": {"VSS": "0", "VDD": "vdd", "CLK": "clk", "D": "d", "RESETN": "vdd", "SETN": "vdd", "QN": "qn"},
}

# Stimulus, in ps
CLOCK_RAMP = 40.0
DATA_RAMP = 20.0
EDGE = 240.0
STOP = 600.0
STOP_MARGIN = 20.0
MAX_STEP = 0.1
LOAD_FF = 2.0

# Data moves while the clock is low between its two edges
NORMAL_OFFSET = 100.0

OFFSETS = [10 ** (-15 + 5 * k / 23) for k in range(24)]
MISSED_LIMIT = 1.01e-11
MIN_POINTS = 8


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.environ.get("CELL_NETLIST", f"{KIT}/netlist/asap7sc7p5t_28_L.sp"))
    parser.add_argument("--models", default=os.environ.get("MODEL_DIR", f"{KIT}/models/ngspice"))
    parser.add_argument("--osdi", default=os.environ.get("BSIMCMG_OSDI", f"{KIT}/models/osdi/bsimcmg.osdi"))
    parser.add_argument("--flops", default=",".join(FLOP_PINS))
    parser.add_argument("--corners", default="ss,tt")
    parser.add_argument("--deck-lines", help="file of further lines for every deck")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300.0)
    parser.add_argument("--out", default="build/metastability")
    return parser.parse_args()


class Failure(Exception):
    pass


def read_subcircuits(path):
    joined = []
    with open(path) as netlist:
        for line in netlist:
            line = line.rstrip("\n")
            if line.startswith("+") and joined:
                joined[-1] += " " + line[1:]
            else:
                joined.append(line)
    subcircuits = {}
    name = None
    for line in joined:
        words = line.split()
        if words and words[0].lower() == ".subckt":
            name = words[1]
            subcircuits[name] = []
        if name:
            subcircuits[name].append(line)
            if words and words[0].lower() == ".ends":
                name = None
    return subcircuits


def write_cell_copy(subcircuits, flop, path):
    """Copy the flop with its parasitic subcircuits, in the form the compact model takes."""
    if flop not in subcircuits:
        raise Failure(f"the netlist has no subcircuit {flop}")
    header = subcircuits[flop][0].split()
    if header[2:] != list(FLOP_PINS[flop]):
        raise Failure(f"{flop} has pins {' '.join(header[2:])}, expected {' '.join(FLOP_PINS[flop])}")

    order, pending = [], [flop]
    while pending:
        name = pending.pop()
        if name in order:
            continue
        if name not in subcircuits:
            raise Failure(f"the netlist has no subcircuit {name}, used in {flop}")
        order.append(name)
        pending += [line.split()[-1] for line in subcircuits[name] if line.startswith(("x", "X"))]

    # The compact model is loaded as a Verilog-A device, which ngspice names
    # by the letter N and which has no W, so transistors are renamed and W is
    # dropped (NFIN sets the width). Extraction coordinates after $ go too.
    with open(path, "w") as copy:
        for name in reversed(order):
            for line in subcircuits[name]:
                if line.startswith("*"):
                    continue
                line = re.sub(r"\s\$\S+", "", line)
                if line.startswith(("m", "M")):
                    line = "N" + re.sub(r"\s[wW]=\S+", "", line)
                copy.write(line + "\n")


def write_deck(path, cell_copy, flop, corner, rising, offset, extra):
    vdd = CORNERS[corner]["vdd"]
    low, high = (0, vdd) if rising else (vdd, 0)
    data_middle = EDGE - offset
    pins = " ".join(FLOP_PINS[flop].values())
    clock = (f"0 0 20p 0 {20 + CLOCK_RAMP}p {vdd} 100p {vdd} {100 + CLOCK_RAMP}p 0 "
             f"{EDGE - CLOCK_RAMP / 2}p 0 {EDGE + CLOCK_RAMP / 2}p {vdd}")
    data = f"0 {low} {data_middle - DATA_RAMP / 2:.9f}p {low} {data_middle + DATA_RAMP / 2:.9f}p {high}"
    lines = [
        f"metastability {flop} {corner} {'rise' if rising else 'fall'} {offset:.6e}",
        f".include {CORNERS[corner]['models_path']}",
        f".include {cell_copy}",
        f".temp {CORNERS[corner]['temp']}",
        f"vvdd vdd 0 {vdd}",
        f"vclk clk 0 pwl({clock})",
        f"vd d 0 pwl({data})",
        f"xflop {pins} {flop}",
        f"cload qn 0 {LOAD_FF}f",
        *extra,
        ".control",
        f"tran {MAX_STEP}p {STOP + STOP_MARGIN}p 0 {MAX_STEP}p",
        "wrdata wave.txt v(clk) v(qn)",
        ".endc",
        ".end",
    ]
    with open(path, "w") as deck:
        deck.write("\n".join(lines) + "\n")


def ended_at_stop(log):
    """True when the only fault of a run is a time step too small on the stop time itself."""
    # Now and then ngspice cannot take the last sliver of a step onto the stop
    # time and ends with an error, although every point up to it was solved.
    # Such a run is kept, and any other fault fails it.
    stops = re.findall(r"Timestep too small; time = (\S+),", log)
    errors = re.findall(r"^Error", log, re.M)
    return len(stops) == 1 and len(errors) == 1 and float(stops[0]) >= (STOP + STOP_MARGIN) * 1e-12 - 1e-15


def crossing(times, values, level, start, rising):
    """Last crossing of level in the given direction after start, or None."""
    found = None
    for k in range(1, len(times)):
        if times[k] < start:
            continue
        before, after = values[k - 1] - level, values[k] - level
        if (before < 0 <= after) if rising else (before > 0 >= after):
            found = times[k - 1] + (times[k] - times[k - 1]) * before / (before - after)
    return found


class Series:
    """One flop, corner and data direction, run in its own folder."""

    def __init__(self, settings, flop, corner, rising):
        self.settings = settings
        self.flop, self.corner, self.rising = flop, corner, rising
        self.name = f"{flop}_{corner}_{'rise' if rising else 'fall'}"
        self.folder = os.path.join(settings.out, self.name)
        self.runs = 0

    def simulate(self, offset):
        """Clock-to-output delay in ps for data offset ps before the clock, or None if QN keeps its state."""
        self.runs += 1
        folder = os.path.join(self.folder, f"run{self.runs:03d}")
        os.makedirs(folder, exist_ok=True)
        write_deck(os.path.join(folder, "deck.sp"), os.path.abspath(self.settings.cells[self.flop]),
                   self.flop, self.corner, self.rising, offset, self.settings.extra)
        with open(os.path.join(folder, ".spiceinit"), "w") as init:
            init.write(f"osdi {self.settings.osdi}\nset num_threads=1\n")
        try:
            result = subprocess.run(["ngspice", "-b", "deck.sp"], cwd=folder, capture_output=True, text=True,
                                    timeout=self.settings.timeout, env=dict(os.environ, OMP_NUM_THREADS="1"))
        except subprocess.TimeoutExpired:
            raise Failure(f"{self.name}: simulation timed out in {folder}")
        except OSError as error:
            raise Failure(f"{self.name}: ngspice did not start ({error})")
        with open(os.path.join(folder, "ngspice.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        wave = os.path.join(folder, "wave.txt")
        if not os.path.exists(wave) or not (result.returncode == 0 or ended_at_stop(result.stdout + result.stderr)):
            raise Failure(f"{self.name}: simulation failed in {folder}")

        times, clock, output = [], [], []
        with open(wave) as table:
            for line in table:
                words = line.split()
                try:
                    times.append(float(words[0]) * 1e12)
                    clock.append(float(words[1]))
                    output.append(float(words[3]))
                except (ValueError, IndexError):
                    continue
        if len(times) < 100 or times[-1] < STOP - 1:
            raise Failure(f"{self.name}: the waveform in {folder} ends early")
        os.remove(wave)

        # Delay from the clock's second edge to the last 50 % crossing of QN.
        # Near the balance point QN of some flops passes 50 % while the flop
        # is still unresolved and comes back when it falls to the old state,
        # so a missed run counts its last crossing in either direction.
        half = CORNERS[self.corner]["vdd"] / 2
        clock_edge = crossing(times, clock, half, EDGE - CLOCK_RAMP, True)
        if clock_edge is None:
            raise Failure(f"{self.name}: no clock edge in {folder}")
        captured = output[-1] < half if self.rising else output[-1] > half
        if captured:
            settled = crossing(times, output, half, clock_edge, not self.rising)
            if settled is None:
                raise Failure(f"{self.name}: QN changed before the clock edge in {folder}")
        else:
            settled = crossing(times, output, half, clock_edge, self.rising)
        return captured, None if settled is None else settled - clock_edge

    def measure(self):
        captured, normal = self.simulate(NORMAL_OFFSET)
        if not captured:
            raise Failure(f"{self.name}: data {NORMAL_OFFSET:.0f} ps ahead of the clock is not captured")

        # Bisection of the offset between captured and missed
        early, late = NORMAL_OFFSET, -100.0
        if self.simulate(late)[0]:
            raise Failure(f"{self.name}: data 100 ps after the clock is still captured")
        runs = []
        while early - late > 1e-5:
            middle = (early + late) / 2
            captured, delay = self.simulate(middle)
            runs.append((middle, captured, delay))
            if captured:
                early = middle
            else:
                late = middle
        balance = late

        for offset in OFFSETS:
            for side in (1, -1):
                if side < 0 and offset > MISSED_LIMIT:
                    continue
                middle = balance + side * offset * 1e12
                captured, delay = self.simulate(middle)
                if captured != (side > 0):
                    raise Failure(f"{self.name}: data {offset:.1e} s {'ahead of' if side > 0 else 'behind'} "
                                  f"the balance point is {'missed' if side > 0 else 'captured'}")
                runs.append((middle, captured, delay))
        return normal, balance, runs


def line_fit(points, normal, margin):
    used = [(-math.log(offset), delay) for offset, delay in points
            if delay > normal + margin and 0.99e-15 <= offset <= 1.01e-10]
    if len(used) < MIN_POINTS:
        return None
    count = len(used)
    mean_x = sum(x for x, _ in used) / count
    mean_y = sum(y for _, y in used) / count
    slope = sum((x - mean_x) * (y - mean_y) for x, y in used) / sum((x - mean_x) ** 2 for x, _ in used)
    intercept = mean_y - slope * mean_x
    residual = math.sqrt(sum((y - intercept - slope * x) ** 2 for x, y in used) / count)
    return slope, intercept, residual, count


def fit(normal, points):
    """Delay against -ln(offset from the balance point in s), by least squares."""
    # The slope grows as the output leaves the normal delay, so a first fit
    # on every point 5 ps past the normal delay gives a tau, and the result
    # comes from the points at least three of those past it.
    first = line_fit(points, normal, 5.0)
    if first is None:
        return None
    second = line_fit(points, normal, 3 * first[0])
    if second is None:
        return None
    slope, intercept, residual, count = second

    # Offset from the balance point at which the fitted line meets the
    # normal delay
    side = math.exp((intercept - normal) / slope)
    return {"tau": slope, "side": side * 1e12, "points": count, "residual": residual, "margin": 3 * first[0]}


def direction_fit(normal, balance, runs):
    """Fits of the captured and the missed side, and the window of both."""
    sides = {}
    for name, wanted in (("captured", True), ("missed", False)):
        points = [(abs(offset - balance) * 1e-12, delay) for offset, captured, delay in runs
                  if captured == wanted and delay is not None]
        sides[name] = fit(normal, points)
        if name == "missed":
            crossings = len(points)
    captured, missed = sides["captured"], sides["missed"]
    if captured is None:
        return None

    # Where QN of a missed run never reaches 50 %, that side is taken as wide
    # as the captured one, which can only widen the window.
    if missed is None:
        return dict(captured, window=2 * captured["side"], captured=captured, missed=None, crossings=crossings)
    worst = max(captured, missed, key=lambda side: side["tau"])
    return dict(worst, window=captured["side"] + missed["side"], captured=captured, missed=missed, crossings=crossings)


def main():
    settings = parse_arguments()
    settings.osdi = os.path.abspath(settings.osdi)
    os.makedirs(settings.out, exist_ok=True)
    for corner in CORNERS.values():
        corner["models_path"] = os.path.abspath(os.path.join(settings.models, corner["models"]))
    inputs = [settings.netlist, settings.osdi] + [corner["models_path"] for corner in CORNERS.values()]
    for path in inputs + ([settings.deck_lines] if settings.deck_lines else []):
        if not os.path.isfile(path):
            print(f"FAIL: {path} is missing")
            print("METASTABILITY FAIL")
            return 1
    settings.extra = []
    if settings.deck_lines:
        with open(settings.deck_lines) as lines:
            settings.extra = [line.rstrip("\n") for line in lines]

    flops = settings.flops.split(",")
    corners = settings.corners.split(",")
    subcircuits = read_subcircuits(settings.netlist)
    settings.cells = {}
    failures = [f"no corner {corner}" for corner in corners if corner not in CORNERS]
    corners = [corner for corner in corners if corner in CORNERS]
    for flop in flops:
        if flop not in FLOP_PINS:
            failures.append(f"no pin map for {flop}")
            continue
        settings.cells[flop] = os.path.join(settings.out, f"{flop}.sp")
        try:
            write_cell_copy(subcircuits, flop, settings.cells[flop])
        except Failure as error:
            failures.append(str(error))
            del settings.cells[flop]

    series = [Series(settings, flop, corner, rising) for flop in settings.cells for corner in corners for rising in (True, False)]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=settings.jobs) as pool:
        futures = {pool.submit(item.measure): item for item in series}
        for future in concurrent.futures.as_completed(futures):
            item = futures[future]
            try:
                results[item.name] = (item, *future.result())
            except Failure as error:
                failures.append(str(error))

    with open(os.path.join(settings.out, "points.tsv"), "w") as table:
        table.write("series\toffset_ps\toffset_from_balance_s\tcaptured\tdelay_ps\n")
        for name, (item, normal, balance, runs) in sorted(results.items()):
            table.write(f"{name}\t{NORMAL_OFFSET:.9f}\t{(NORMAL_OFFSET - balance) * 1e-12:.3e}\tyes\t{normal:.3f}\n")
            for offset, captured, delay in sorted(runs):
                delay = "none" if delay is None else f"{delay:.3f}"
                table.write(f"{name}\t{offset:.9f}\t{(offset - balance) * 1e-12:.3e}\t{'yes' if captured else 'no'}\t{delay}\n")

    def describe(side, crossings):
        if side is None:
            return f"no fit, {crossings} runs with QN through 50 %"
        return (f"tau {side['tau']:.2f} ps, {side['side']:.2f} ps wide, {side['points']} points "
                f"from {side['margin']:.1f} ps past normal, residual {side['residual']:.2f} ps")

    for flop in settings.cells:
        for corner in corners:
            fits = []
            for direction in ("rise", "fall"):
                name = f"{flop}_{corner}_{direction}"
                if name not in results:
                    continue
                item, normal, balance, runs = results[name]
                result = direction_fit(normal, balance, runs)
                if result is None:
                    failures.append(f"{name}: fewer than {MIN_POINTS} captured points well past the normal delay")
                    continue
                result.update(direction=direction, normal=normal)
                fits.append(result)
                print(f"  {name}: normal {normal:.1f} ps, balance {balance:.3f} ps ahead of the clock, {item.runs} runs")
                print(f"    captured side: {describe(result['captured'], None)}")
                print(f"    missed side: {describe(result['missed'], result['crossings'])}")
            if len(fits) == 2:
                worst = max(fits, key=lambda result: result["tau"])
                print(f"metastability {flop} {corner}: tau {worst['tau']:.1f} ps, window {worst['window']:.1f} ps, "
                      f"normal clock-to-output {worst['normal']:.1f} ps, {worst['points']} points, "
                      f"fit residual {worst['residual']:.2f} ps ({worst['direction']} data)")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("METASTABILITY FAIL" if failures else "METASTABILITY PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
