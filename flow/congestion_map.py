#!/usr/bin/env python3
# Map of global-route congestion over the die and the macros

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACRO_SIZES = {"fakeregfile_128x64": (8.36, 33.6), "fakeram_32x46": (6.08, 11.2)}
IMAGE_WIDTH = 640


def fail(message):
    sys.exit("congestion_map: " + message)


def read_def(path):
    dbu = None
    die = None
    macros = []
    complete = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA") and dbu:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / dbu for value in numbers[:4]]
            elif line.startswith("END COMPONENTS"):
                complete = True
                break
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-" and fields[2] in MACRO_SIZES:
                match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    fail("%s: no placement for %s" % (path, fields[1]))
                width, height = MACRO_SIZES[fields[2]]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(1)) / dbu
                y = int(match.group(2)) / dbu
                macros.append((x, y, x + width, y + height))
    if die is None or not complete:
        fail("%s: no DIEAREA or no complete COMPONENTS section" % path)
    if not macros:
        fail("%s: no macro placements" % path)
    return die, macros


def read_report(path):
    patterns = [
        r"violation type: \w+ congestion$",
        r"srcs:( net:\S+)*$",
        r"comment: capacity:(\d+) usage:(\d+) congestion:(-?\d+)$",
        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+$",
    ]
    cells = []
    with open(path) as report:
        lines = [line.strip() for line in report if line.strip()]
    for number, line in enumerate(lines):
        match = re.match(patterns[number % 4], line)
        if not match:
            fail("%s: cannot parse line %d: %s" % (path, number + 1, line))
        if number % 4 == 2:
            capacity, usage = int(match.group(1)), int(match.group(2))
        elif number % 4 == 3:
            box = [float(value) for value in match.groups()]
            cells.append((box, usage / capacity if capacity else 2.0))
    if len(lines) % 4:
        fail("%s: last entry is incomplete" % path)
    return cells


root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
arguments = sys.argv[1:] or [
    os.path.join(root, "build/layout/4_congestion.rpt"),
    os.path.join(root, "build/layout/6_final.def"),
    os.path.join(root, "build/layout/congestion.png"),
]
if len(arguments) != 3:
    fail("usage: congestion_map.py [report def image]")
report_path, def_path, image_path = arguments
for path in (report_path, def_path):
    if not os.path.isfile(path):
        fail("missing file " + path)

cells = read_report(report_path)
die, macros = read_def(def_path)

# Shapes in a layout of its own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
top.shapes(die_layer).insert(db.DBox(*die))
for box in macros:
    top.shapes(macro_layer).insert(db.DBox(*box))

# Five shades of red from usage/capacity 0.9 and below up to 1.1 and above
shades = ["#ffb0b0", "#ff7070", "#f03030", "#c00000", "#800000"]
shade_layers = [layout.layer(10 + index, 0) for index in range(len(shades))]
for box, ratio in cells:
    index = min(len(shades) - 1, max(0, int((ratio - 0.9) / 0.05)))
    top.shapes(shade_layers[index]).insert(db.DBox(*box))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [(die_layer, "#000000", None), (macro_layer, "#606060", "#a0a0a0")]
styles += [(layer, color, color) for layer, color in zip(shade_layers, shades)]
for layer, frame, fill in styles:
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.frame_color = int(frame[1:], 16)
    node.width = 2 if fill is None else 1
    node.fill_color = int((fill or "#ffffff")[1:], 16)
    node.dither_pattern = 1 if fill is None else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()

margin = 2.0
view.zoom_box(db.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin))
height = round(IMAGE_WIDTH * (die[3] - die[1] + 2 * margin) / (die[2] - die[0] + 2 * margin))
view.save_image(image_path, IMAGE_WIDTH, height)
if not os.path.isfile(image_path):
    fail("no image written to " + image_path)
print("congestion_map: %d congested gcells, %d macros, %s" % (len(cells), len(macros), image_path))
