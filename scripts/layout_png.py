#!/usr/bin/env python3
"""Draws a layout (DEF with the kit's LEF views, or GDS) into a PNG."""

import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

MACROS = (
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
)


def kit_paths():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    refs = os.path.join(kit, "libs.ref")
    lefs = [
        os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    ]
    lefs += [os.path.join(refs, "sg13g2_sram", "lef", name + ".lef") for name in MACROS]
    tech = os.path.join(kit, "libs.tech", "klayout", "tech")
    return lefs, os.path.join(tech, "sg13g2.map"), os.path.join(tech, "sg13g2.lyp")


def load(path, lefs, layer_map):
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    if path.endswith(".def"):
        config = options.lefdef_config
        config.lef_files = lefs
        config.read_lef_with_def = False
        config.macro_resolution_mode = 1
        config.map_file = layer_map
        config.produce_cell_outlines = True
        config.cell_outline_layer = "OUTLINE (189/4)"
        options.lefdef_config = config
    layout.read(path, options)
    return layout


def add_congestion(view, layout, top, report):
    text = open(report, encoding="utf-8").read()
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    marker = layout.layer(kdb.LayerInfo(1000, 0, "CONGESTION"))
    for x0, y0, x1, y1 in boxes:
        # Each box is one gcell, a few microns wide, so it is drawn larger to stay visible.
        box = kdb.DBox(float(x0), float(y0), float(x1), float(y1)).enlarged(6.0, 6.0)
        top.shapes(marker).insert(box)
    props = kdb.LayerPropertiesNode() if hasattr(kdb, "LayerPropertiesNode") else klay.LayerPropertiesNode()
    props.source = "1000/0@1"
    props.name = "CONGESTION"
    props.fill_color = 0xff0000
    props.frame_color = 0xff0000
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    print(f"{len(boxes)} congested gcell edges drawn")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF or GDS file")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--layers", default="", help="comma-separated layer names to show, default all")
    parser.add_argument("--congestion", help="global router's congestion report, drawn as red boxes")
    args = parser.parse_args()

    lefs, layer_map, properties = kit_paths()
    layout = load(args.layout, lefs, layer_map)
    top = layout.top_cell()
    box = top.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.load_layer_props(properties)
    if args.layers:
        wanted = set(args.layers.split(","))
        node = view.begin_layers()
        while not node.at_end():
            props = node.current()
            props.visible = props.name.split(".")[0] in wanted if props.name else False
            node.next()
    if args.congestion:
        add_congestion(view, layout, top, args.congestion)
    view.max_hier()
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
