#!/usr/bin/env python3
"""Opens the keep-out square in a LEF abstract written with occupied layers bloated."""

import argparse
import re
import sys


def layer_blockages(def_path):
    text = open(def_path, encoding="utf-8").read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"{def_path} has no units or no BLOCKAGES section")
    scale = float(units.group(1))
    boxes = {}
    for match in re.finditer(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        boxes[match.group(1)] = tuple(int(value) / scale for value in match.groups()[1:])
    if not boxes:
        sys.exit(f"{def_path} has no routing blockage")
    return boxes


def outline_less(box, width, height):
    x0, y0, x1, y1 = box
    pieces = [(0.0, 0.0, width, y0), (0.0, y0, x0, height), (x1, y0, width, height)]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file")
    args = parser.parse_args()

    boxes = layer_blockages(args.def_file)
    text = open(args.lef, encoding="utf-8").read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit(f"{args.lef} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # Keep-out boxes must reach the north edge, so that the rest is three rectangles.
    for layer, box in boxes.items():
        if abs(box[3] - height) > 1e-3:
            sys.exit(f"{layer} blockage {box} does not reach the north edge at {height}")

    opened = set()

    def replace(match):
        layer = match.group("layer")
        if layer not in boxes:
            return match.group(0)
        corners = [float(match.group(name)) for name in ("x0", "y0", "x1", "y1")]
        if max(abs(value - goal) for value, goal in zip(corners, (0.0, 0.0, width, height))) > 1e-3:
            sys.exit(f"{layer} obstruction {corners} is not the whole outline")
        opened.add(layer)
        rects = "".join(f"{match.group('rect_indent')}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;\n"
                        for x0, y0, x1, y1 in outline_less(boxes[layer], width, height))
        return f"{match.group('indent')}LAYER {layer} ;\n{rects}"

    obstruction = re.compile(r"^(?P<indent>\s*)LAYER (?P<layer>\S+) ;\n(?P<rect_indent>\s*)RECT\s+"
                             r"(?P<x0>\S+) (?P<y0>\S+) (?P<x1>\S+) (?P<y1>\S+) ;\n", re.M)
    obs = re.search(r"^\s*OBS\s*$", text, re.M)
    if not obs:
        sys.exit(f"{args.lef} has no OBS section")
    text = text[:obs.start()] + obstruction.sub(replace, text[obs.start():])
    missing = sorted(set(boxes) - opened)
    if missing:
        sys.exit(f"no whole-outline obstruction on {', '.join(missing)} in {args.lef}")
    open(args.lef, "w", encoding="utf-8").write(text)
    print(f"keep-out opened on {', '.join(sorted(opened))} in {args.lef}")


if __name__ == "__main__":
    main()
