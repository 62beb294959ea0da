#!/usr/bin/env python3
"""Draws a layout (DEF) into a PNG with its spare-cell groups boxed and the spares that a metal-only ECO uses marked."""

import argparse
import json
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

from layout_png import kit_paths, load

GROUP_LAYER = (1002, 0)
USED_LAYER = (1003, 0)
GROUP_ROWS = 3
TURNED = ("E", "W", "FE", "FW")


def read_components(path):
    """Instance name to (master, x, y, orientation) in um"""
    text = open(path, encoding="utf-8").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = {}
    for name, master, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body, re.M):
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orientation)
    return components


def cell_box(layout, master, x, y, orientation):
    size = layout.cell(master).dbbox() if layout.cell(master) else kdb.DBox()
    width, height = size.width(), size.height()
    if orientation in TURNED:
        width, height = height, width
    return kdb.DBox(x, y, x + width, y + height)


def add_layer(view, layer, name, colour, hollow):
    props = klay.LayerPropertiesNode()
    props.source = f"{layer[0]}/{layer[1]}@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if hollow else 0
    props.width = 2
    view.insert_layer(view.end_layers(), props)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF file")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--plan", required=True, help="spare plan (JSON) with the groups and their cells")
    parser.add_argument("--map", help="spares that the ECO uses (JSON)")
    parser.add_argument("--width", type=int, default=700, help="picture width in pixels")
    parser.add_argument("--allow-missing", action="store_true",
                        help="draw a group that is not in the layout at the plan's place instead of failing")
    args = parser.parse_args()

    plan = json.load(open(args.plan, encoding="utf-8"))
    mapping = json.load(open(args.map, encoding="utf-8"))["mapping"] if args.map else []
    components = read_components(args.layout)
    lefs, layer_map, properties = kit_paths()
    layout = load(args.layout, lefs, layer_map)
    top = layout.top_cell()
    box = top.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))

    # Group boxes
    group_shapes = top.shapes(layout.layer(kdb.LayerInfo(*GROUP_LAYER, "SPARE_GROUP")))
    spares = {}
    missing = []
    placeholders = 0
    for group in plan["groups"]:
        members = group["cells"] + group["ties"]
        outline = kdb.DBox()
        for member in members:
            spares[member["name"]] = member["master"]
            if member["name"] in components:
                outline += cell_box(layout, *components[member["name"]])
            else:
                missing.append(member["name"])
        if outline.empty():
            # Three rows of the group's cells side by side, centred on the plan's place
            masters = [layout.cell(member["master"]) for member in members]
            width = sum(master.dbbox().width() for master in masters if master) / GROUP_ROWS
            row = max((master.dbbox().height() for master in masters if master), default=3.78)
            centre = kdb.DPoint(group["x"], group["y"])
            outline = kdb.DBox(centre, centre).enlarged(width / 2, row * GROUP_ROWS / 2)
            placeholders += 1
        # Groups span a few microns, so each box is drawn wider to stay visible.
        group_shapes.insert(outline.enlarged(4.0, 4.0))
    if missing and not args.allow_missing:
        raise SystemExit(f"{len(missing)} spare cells of the plan are not in {args.layout}, "
                         f"first {', '.join(missing[:5])}")
    if missing:
        print(f"note: {len(missing)} spare cells of the plan are not in {args.layout}; "
              f"{placeholders} of {len(plan['groups'])} groups drawn at the plan's place")

    # Spares that the ECO uses, on top
    used_shapes = top.shapes(layout.layer(kdb.LayerInfo(*USED_LAYER, "SPARE_USED")))
    for entry in mapping:
        name = entry["spare"].replace("\\", "")
        if name not in components:
            raise SystemExit(f"spare {name} for {entry['logic']} is not in {args.layout}")
        master = components[name][0]
        if master != entry["master"]:
            raise SystemExit(f"spare {name} for {entry['logic']} is a {master}, the map says {entry['master']}")
        if name not in spares:
            if not args.allow_missing:
                raise SystemExit(f"{name} for {entry['logic']} is not a spare of the plan")
            print(f"note: {name} for {entry['logic']} is not a spare of the plan")
        centre = cell_box(layout, *components[name]).center()
        used_shapes.insert(kdb.DBox(centre, centre).enlarged(10.0, 10.0))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.load_layer_props(properties)

    # Cell rows and macros by their Metal1
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        props.visible = bool(props.name) and props.name.split(".")[0] == "Metal1"
        node.next()
    add_layer(view, GROUP_LAYER, "SPARE_GROUP", 0x006400, True)
    add_layer(view, USED_LAYER, "SPARE_USED", 0xff0000, False)

    view.max_hier()
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    view.save_image(args.png, args.width, height)
    print(f"{len(plan['groups'])} spare groups and {len(mapping)} used spares marked; "
          f"wrote {args.png} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
