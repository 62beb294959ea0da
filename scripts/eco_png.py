#!/usr/bin/env python3
"""Draws an ECO's layout (DEF) into a PNG, with the cells that the ECO added or resized marked."""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

from layout_png import kit_paths, load


def changed_cells(lists):
    """Cells on lines 'added NAME CELL' or 'resized NAME ...' of the change lists"""
    names = set()
    for path in lists:
        for line in open(path, encoding="utf-8"):
            words = line.split()
            if len(words) >= 3 and words[0] in ("added", "resized"):
                names.add(words[1].replace("\\", ""))
    if not names:
        raise SystemExit("no added or resized cell in " + ", ".join(lists))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF file")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("changes", nargs="+", help="change lists of the ECO's stages")
    parser.add_argument("--width", type=int, default=700, help="picture width in pixels")
    args = parser.parse_args()

    names = changed_cells(args.changes)
    lefs, layer_map, properties = kit_paths()
    layout = load(args.layout, lefs, layer_map)
    top = layout.top_cell()
    box = top.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))

    text = open(args.layout, encoding="utf-8").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    marker = layout.layer(kdb.LayerInfo(1001, 0, "CHANGED"))
    found = 0
    for name, x, y in re.findall(r"^\s+- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if name.replace("\\", "") in names:
            # Cells are a few microns wide, so each is drawn as a larger square to stay visible.
            centre = kdb.DPoint(int(x) / units, int(y) / units)
            top.shapes(marker).insert(kdb.DBox(centre, centre).enlarged(7.0, 7.0))
            found += 1
    if found != len(names):
        raise SystemExit(f"{len(names) - found} changed cells are not in {args.layout}")

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.load_layer_props(properties)

    # Cell rows and macros by their Metal1, the changed cells on top
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        props.visible = bool(props.name) and props.name.split(".")[0] == "Metal1"
        node.next()
    props = klay.LayerPropertiesNode()
    props.source = "1001/0@1"
    props.name = "CHANGED"
    props.fill_color = 0xff0000
    props.frame_color = 0x000000
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

    view.max_hier()
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    view.save_image(args.png, args.width, height)
    print(f"{found} changed cells marked; wrote {args.png} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
