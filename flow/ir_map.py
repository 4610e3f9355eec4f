#!/usr/bin/env python3
"""Draw the static drop of each rail from the sign-off's voltage files."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


def read_drop(path, supply):
    """Drop in mV at each instance pin node, with its place in um."""
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for line, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_map: {path} line {line} cannot be read")
            drop = supply - volts if supply > 0 else volts
            nodes.append((1000.0 * drop, x, y, row["Instance"]))
    if not nodes:
        sys.exit(f"ir_map: {path} holds no node")
    return nodes


def macro_boxes(def_path, lef_paths):
    """Outline in um of every placed block instance, by name."""
    sizes = {}
    for lef in lef_paths:
        text = Path(lef).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if "CLASS BLOCK" in body and size:
                sizes[name] = tuple(map(float, size.groups()))
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    pattern = r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            boxes[name] = (int(x) / units, int(y) / units, width, height)
    return boxes


def colour(fraction):
    """Blue through green and yellow to red."""
    t = np.clip(fraction, 0.0, 1.0)
    red = np.clip(1.5 - np.abs(4 * t - 3), 0, 1)
    green = np.clip(1.5 - np.abs(4 * t - 2), 0, 1)
    blue = np.clip(1.5 - np.abs(4 * t - 1), 0, 1)
    return (np.stack([red, green, blue], -1) * 255).astype(np.uint8)


def panel(nodes, boxes, width_um, height_um, step, full_scale):
    """Worst drop in each bin of step um, drawn north up.

    Bins start an eighth of a step off the origin, so that no rail of a
    0.54 um lattice falls on a bin edge. A block's single node fills its
    whole outline.
    """
    columns = int(np.ceil(width_um / step)) + 1
    rows = int(np.ceil(height_um / step)) + 1
    worst = np.full((rows, columns), -1.0)

    def bin_of(x, y):
        column = min(int((x + step / 8) / step), columns - 1)
        row = rows - 1 - min(int((y + step / 8) / step), rows - 1)
        return row, column

    for drop, x, y, name in nodes:
        if name in boxes:
            left, bottom, width, height = boxes[name]
            top_row, left_column = bin_of(left, bottom + height)
            bottom_row, right_column = bin_of(left + width, bottom)
            area = worst[top_row:bottom_row + 1, left_column:right_column + 1]
            np.maximum(area, drop, out=area)
        else:
            row, column = bin_of(x, y)
            worst[row, column] = max(worst[row, column], drop)
    image = colour(worst / full_scale)
    image[worst < 0] = 48
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="the sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("png", help="picture to write, VDD left and VSS right")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V (default 0.7)")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="drop at full red, in %% of supply")
    parser.add_argument("--def", dest="def_path", help="layout DEF, to draw each macro over its outline")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes (repeat)")
    parser.add_argument("--step", type=float, default=1.08, help="bin size in um (default four rows)")
    parser.add_argument("--scale", type=int, default=3, help="pixels a bin")
    parser.add_argument("--worst", type=int, default=5, help="worst nodes to list for each rail")
    args = parser.parse_args()

    rails = {"VDD": args.supply, "VSS": 0.0}
    drops = {net: read_drop(Path(args.ir_dir) / f"{net}.voltage.csv", supply) for net, supply in rails.items()}
    width_um = max(x for nodes in drops.values() for _, x, _, _ in nodes) + args.step
    height_um = max(y for nodes in drops.values() for _, _, y, _ in nodes) + args.step
    full_scale = args.limit_pct / 100.0 * args.supply * 1000.0
    boxes = macro_boxes(args.def_path, args.lef) if args.def_path else {}
    boxes = {name.replace("\\", ""): box for name, box in boxes.items()}

    panels = []
    for net, nodes in drops.items():
        nodes = [(drop, x, y, name.replace("\\", "")) for drop, x, y, name in nodes]
        drops[net] = nodes
        image = panel(nodes, boxes, width_um, height_um, args.step, full_scale)
        image = image.repeat(args.scale, 0).repeat(args.scale, 1)
        panels.append(np.pad(image, ((6, 6), (6, 6), (0, 0)), constant_values=255))

        nodes.sort(key=lambda node: -node[0])
        print(f"{net}: worst {nodes[0][0]:.2f} mV ({100 * nodes[0][0] / (1000 * args.supply):.2f}%), "
              f"mean {np.mean([node[0] for node in nodes]):.2f} mV over {len(nodes)} nodes")
        for drop, x, y, name in nodes[:args.worst]:
            print(f"  {drop:6.2f} mV  {x:8.3f} {y:8.3f}  {name}")

    # Colour bar from 0 to the limit
    picture = np.concatenate(panels, 1)
    bar = colour(np.linspace(0, 1, picture.shape[1]))[None, :, :].repeat(12, 0)
    write_png(args.png, np.concatenate([picture, bar], 0))
    print(f"map: {args.png}, full red at {full_scale:.1f} mV")


if __name__ == "__main__":
    main()
