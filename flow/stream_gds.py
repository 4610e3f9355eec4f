#!/usr/bin/env python3
"""Stream the final DEF to GDS with the kit's cell layouts."""

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--macro", action="append", default=[],
                        help="LEF macro without a layout of its own, kept as an empty cell")
    args = parser.parse_args()
    if not args.platform:
        sys.exit("stream_gds: give --platform or set PLATFORM_DIR")
    platform = os.path.abspath(args.platform)

    # Layer map and reader settings of the kit, with LEF paths made absolute
    # so that the DEF may stand in any folder
    technology = kdb.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for flavor in ("L", "R", "SL"):
        lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
    for macro in args.macro:
        lef_files.append(os.path.join(platform, "lef", f"{macro}.lef"))
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    # Placement blockages and regions have no layer in the kit
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # The cells carry their LEF abstracts; the kit's GDS replaces them.
    # Vias that the DEF reader made stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        if "_SRAM_" not in gds:
            layout.read(gds)

    # Only the design's own tree goes out; cells that the kit's files bring
    # along unused are dropped
    final = kdb.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(top.name)
    final_top.copy_tree(top)

    macro_pattern = re.compile("|".join(re.escape(name) for name in args.macro)) if args.macro else None
    errors = 0
    for cell in final.each_cell():
        if cell.cell_index() == final_top.cell_index() or not cell.is_empty():
            continue
        if macro_pattern and macro_pattern.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"stream_gds: ERROR {cell.name} is in no GDS of the kit")
            errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} cells without layout")

    final.write(args.gds_file)
    print(f"stream_gds: wrote {args.gds_file}, {sum(1 for _ in final.each_cell())} cells")


if __name__ == "__main__":
    main()
