#!/usr/bin/env python3
"""Write the routed nets that an extraction of a DEF leaves in pieces with their paths in connected order."""

# The extraction of a DEF read back from the file can leave a net in pieces although its metal is
# connected, because it follows the order of the net's paths as the router wrote them. Such a net
# is written again with each path starting on a point of the paths before it, which extracts whole.
# The geometry stays exactly as it is; only the order of the paths changes, and a two-point segment
# may be written from its other end.

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def split_nets(spef):
    """Nets of a SPEF whose pins are not joined by its resistors."""
    names = {}
    split = []
    section = None
    pins = []
    resistors = []
    with open(spef, encoding="utf-8") as lines:
        for line in lines:
            fields = line.split()
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif line.startswith("*D_NET"):
                net = fields[1]
                pins = []
                resistors = []
                section = "net"
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.split()[0]
            elif line.startswith("*END"):
                parent = {}

                def root(node):
                    while parent.setdefault(node, node) != node:
                        node = parent[node]
                    return node

                for first, second in resistors:
                    parent[root(first)] = root(second)
                if len({root(pin) for pin in pins}) > 1:
                    split.append(names.get(net, net))
                section = None
            elif section == "*CONN" and len(fields) >= 2 and fields[0] in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "*RES" and len(fields) >= 4:
                resistors.append((fields[1], fields[2]))
            elif section == "map" and fields:
                section = None
    return split


def path_points(text):
    """Points of one path, with '*' taken from the point before, and whether it is a plain segment."""
    body = text.strip()
    if body.endswith(";"):
        body = body[:-1].rstrip()
    body = re.sub(r"^(\+ ROUTED|NEW)\s+", "", body)
    points = []
    for x_text, y_text in POINT.findall(re.sub(r"RECT\s*\([^)]*\)", "", body)):
        x = points[-1][0] if x_text == "*" and points else x_text
        y = points[-1][1] if y_text == "*" and points else y_text
        points.append((x, y))
    tokens = body.split()
    plain = len(points) == 2 and "RECT" not in tokens and "VIRTUAL" not in tokens and tokens[-1] == ")"
    return points, plain


def reversed_segment(text, points):
    prefix = re.match(r"^\s*(\+ ROUTED|NEW)\s+(\S+)", text)
    indent = text[: len(text) - len(text.lstrip())]
    (x0, y0), (x1, y1) = points
    second_x = "*" if x1 == x0 else x0
    second_y = "*" if y1 == y0 else y0
    return f"{indent}{prefix.group(1)} {prefix.group(2)} ( {x1} {y1} ) ( {second_x} {second_y} )"


def order_paths(paths):
    """Paths of one net in a connected order, the first path first."""
    info = [path_points(text) for text in paths]
    seen = set(info[0][0])
    ordered = [paths[0]]
    left = list(range(1, len(paths)))
    while left:
        for index in left:
            points, plain = info[index]
            if points and points[0] in seen:
                ordered.append(paths[index])
                break
            if plain and points[-1] in seen:
                ordered.append(reversed_segment(paths[index], points))
                break
        else:
            # A piece that touches nothing read so far starts a group of its own.
            index = left[0]
            ordered.append(paths[index])
        seen.update(info[index][0])
        left.remove(index)
    changed = ordered != paths
    return ordered, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out", nargs="?")
    parser.add_argument("--spef", required=True, help="extraction of def_in read back from the file")
    parser.add_argument("--check", action="store_true", help="only fail where the extraction leaves a net in pieces")
    args = parser.parse_args()

    split = set(split_nets(args.spef))
    if args.check:
        if split:
            sys.exit(f"wire order: {len(split)} nets extract in pieces: {' '.join(sorted(split)[:20])}")
        print("wire order: every net extracts whole")
        return
    if not args.def_out:
        parser.error("a reordering needs def_out")

    lines = open(args.def_in, encoding="utf-8").read().split("\n")
    out = []
    in_nets = False
    reordered = []
    net = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets and line.startswith("    - "):
            net = line.split()[1]
        if not (in_nets and net in split and line.lstrip().startswith("+ ROUTED")):
            out.append(line)
            index += 1
            continue
        paths = []
        while True:
            paths.append(lines[index])
            index += 1
            if paths[-1].rstrip().endswith(";") or index >= len(lines) or not lines[index].lstrip().startswith("NEW"):
                break
        closed = paths[-1].rstrip().endswith(";")
        if closed:
            paths[-1] = paths[-1].rstrip()[:-1].rstrip()
        ordered, changed = order_paths(paths)
        if changed:
            reordered.append(net)
        if closed:
            ordered[-1] = ordered[-1] + " ;"
        out.extend(ordered)
    if in_nets:
        sys.exit(f"{args.def_in}: NETS section not closed")
    open(args.def_out, "w", encoding="utf-8").write("\n".join(out))
    if set(reordered) != split:
        sys.exit(f"wire order: {len(split)} nets extract in pieces, {len(reordered)} reordered")
    print(f"wire order: {len(reordered)} nets reordered" + (f" ({' '.join(reordered[:20])})" if reordered else ""))


if __name__ == "__main__":
    main()
