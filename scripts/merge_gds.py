#!/usr/bin/env python3
"""Streams a routed DEF of rxdm to GDS with the kit's cell and SRAM layouts."""

import argparse
import os
import sys

import klayout.db as kdb

MACROS = (
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
)


def kit_files():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    refs = os.path.join(kit, "libs.ref")
    lefs = [os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    gds = [os.path.join(refs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    for name in MACROS:
        lefs.append(os.path.join(refs, "sg13g2_sram", "lef", name + ".lef"))
        gds.append(os.path.join(refs, "sg13g2_sram", "gds", name + ".gds"))
    layer_map = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    return lefs, gds, layer_map


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("gds_file", help="GDS to write")
    parser.add_argument("--top", default="rxdm", help="name of the top cell")
    args = parser.parse_args()

    lefs, gds_files, layer_map = kit_files()
    for path in lefs + gds_files + [layer_map, args.def_file]:
        if not os.path.exists(path):
            print(f"missing {path}", file=sys.stderr)
            return 2

    # Cells come from their GDS, never from the LEF abstracts.
    cell_layouts = []
    for path in gds_files:
        layout = kdb.Layout()
        layout.read(path)
        cell_layouts.append(layout)

    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.map_file = layer_map
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top.name != args.top:
        top.name = args.top

    # A cell left empty means a master had no layout.
    used = {layout.cell(index).name for index in top.each_child_cell()}
    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and not name.startswith("VIA"))
    if empty:
        print(f"cells without layout: {', '.join(empty[:10])}", file=sys.stderr)
        return 1

    layout.write(args.gds_file)
    print(f"wrote {args.gds_file}: {len(used)} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
