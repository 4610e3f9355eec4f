#!/usr/bin/env python3
# Routed length and middle-region track use of the fill bus, per layer

import os
import re
import sys
from collections import defaultdict

REGFILE_HEIGHT = 33.6
PIN = re.compile(r"\( (\S+) (\S+) \)")
HEADER = re.compile(r"^(?:- (\S+))?((?: ?\( \S+ \S+ \))*)\s*(?:\+ USE (\w+))?(?: \+ NONDEFAULTRULE \S+)?\s*;?$")
SEGMENT = re.compile(
    r"^(?:\+ ROUTED|NEW) (\w+)(?: TAPER)? \( (-?\d+) (-?\d+) \)"
    r"(?: \( (-?\d+|\*) (-?\d+|\*) \)| \w+| RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \))?\s*;?$"
)


def fail(message):
    sys.exit("fill_bus_layers: " + message)


root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
def_path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "build/layout/6_final.def")
if not os.path.isfile(def_path):
    fail("missing file " + def_path)

dbu = None
die = None
masters = {}
regfiles = []
tracks = defaultdict(set)
nets = {}
section = None
name = None
complete = False

# One pass over the DEF
with open(def_path) as def_file:
    for number, raw in enumerate(def_file, 1):
        line = raw.strip()
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
        elif line.startswith("TRACKS Y"):
            fields = line.split()
            start, count, step = int(fields[2]), int(fields[4]), int(fields[6])
            tracks[fields[8]].update(start + index * step for index in range(count))
        elif line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            complete = complete or section == "NETS"
            section = None
        elif section == "COMPONENTS" and line.startswith("- "):
            fields = line.split()
            masters[fields[1]] = fields[2]
            if fields[2] == "fakeregfile_128x64":
                regfiles.append(int(re.search(r"\( -?\d+ (-?\d+) \)", line).group(1)))
        elif section == "NETS" and line:
            if line.startswith(("+ ROUTED", "NEW")):
                match = SEGMENT.match(line)
                if not match:
                    fail("line %d: cannot parse wire: %s" % (number, line))
                layer, x1, y1, x2, y2 = match.groups()
                if x2 is not None:
                    x2 = int(x1 if x2 == "*" else x2)
                    y2 = int(y1 if y2 == "*" else y2)
                    nets[name]["wires"].append((layer, int(x1), int(y1), x2, y2))
                continue
            match = HEADER.match(line)
            if not match or not (line.startswith(("- ", "(", "+ USE"))):
                fail("line %d: cannot parse net: %s" % (number, line))
            if match.group(1):
                name = match.group(1)
                nets[name] = {"pins": [], "use": "SIGNAL", "wires": []}
            nets[name]["pins"] += PIN.findall(match.group(2))
            if match.group(3):
                nets[name]["use"] = match.group(3)

if dbu is None or die is None:
    fail("no UNITS or DIEAREA")
if not complete or not regfiles or not tracks:
    fail("no complete NETS section, ring macros or TRACKS")

# Middle region between the ring macro bands
middle = (die[1] + die[3]) / 2
band_top = max(y for y in regfiles if y < middle) + REGFILE_HEIGHT * dbu
band_bottom = min(y for y in regfiles if y > middle)
cut_x = (die[0] + die[2]) / 2

# Fill bus nets from ports and pipe registers, then through buffers and inverters
# Only data pins count, because the scan chain joins the pipe registers to other units.
signal = {net for net, data in nets.items() if data["use"] == "SIGNAL"}
cell_nets = defaultdict(set)
for net in signal:
    for instance, pin in nets[net]["pins"]:
        cell_nets[instance].add(net)
fill = set()
for net in signal:
    for instance, pin in nets[net]["pins"]:
        if instance == "PIN" and re.match(r"fill_(in|out)\[", pin):
            fill.add(net)
        if instance.startswith("u_fill_pipe.") and pin in ("D", "Q", "QN"):
            fill.add(net)
pending = list(fill)
while pending:
    net = pending.pop()
    for instance, pin in nets[net]["pins"]:
        if masters.get(instance, "").startswith(("BUF", "INV", "HB")):
            for other in cell_nets[instance] - fill:
                fill.add(other)
                pending.append(other)

# Length, direction and cut crossings per layer
length = defaultdict(float)
fill_length = defaultdict(float)
horizontal = defaultdict(float)
crossings = defaultdict(int)
fill_crossings = defaultdict(int)
for net in signal:
    for layer, x1, y1, x2, y2 in nets[net]["wires"]:
        span = (abs(x2 - x1) + abs(y2 - y1)) / dbu
        length[layer] += span
        if y1 == y2:
            horizontal[layer] += span
        crosses = y1 == y2 and min(x1, x2) < cut_x < max(x1, x2) and band_top < y1 < band_bottom
        crossings[layer] += crosses
        if net in fill:
            fill_length[layer] += span
            fill_crossings[layer] += crosses

print("fill bus: %d nets; middle region y %.2f to %.2f um, cut at x %.2f um"
      % (len(fill), band_top / dbu, band_bottom / dbu, cut_x / dbu))
print("%-5s %10s %8s %10s %10s %8s %8s" % (
    "layer", "fill um", "of all", "fill cuts", "all cuts", "tracks", "fill/trk"))
for layer in sorted(length, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
    share = 100 * fill_length[layer] / length[layer]
    if horizontal[layer] > length[layer] / 2:
        count = sum(band_top < y < band_bottom for y in tracks[layer])
        used = "%7.1f%%" % (100 * fill_crossings[layer] / count) if count else "      -"
        count = str(count)
    else:
        count, used = "vert", "       -"
    print("%-5s %10.1f %7.1f%% %10d %10d %8s %8s" % (
        layer, fill_length[layer], share, fill_crossings[layer], crossings[layer], count, used))
