#!/usr/bin/env python3
"""Pin comparison of rxdm revisions A and B from their DEF files."""

import argparse
import re
import sys
from fractions import Fraction

FIXED_EDGES = ("north", "south", "west")

# DEF orientation as a matrix on (x, y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FW": (0, 1, 1, 0),
    "FS": (1, 0, 0, -1),
    "FE": (0, -1, -1, 0),
}


class Pin:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.supply = False

    def box(self):
        boxes = [port_box(port) for port in self.ports]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def layers(self):
        return sorted({shape[0] for port in self.ports for shape in port["shapes"]})


def port_box(port):
    a, b, c, d = ORIENTATIONS[port["orient"]]
    x0, y0 = port["location"]
    xs, ys = [], []
    for _, (px0, py0, px1, py1) in port["shapes"]:
        for x, y in ((px0, py0), (px1, py1)):
            xs.append(x0 + a * x + b * y)
            ys.append(y0 + c * x + d * y)
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise SystemExit(f"cannot read {path}: {error.strerror}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise SystemExit(f"{path}: no UNITS DISTANCE MICRONS")
    scale = int(units.group(1))

    def um(token):
        return Fraction(int(token), scale)

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise SystemExit(f"{path}: no DIEAREA")
    points = [um(value) for value in re.findall(r"-?\d+", die.group(1))]
    xs, ys = points[0::2], points[1::2]
    die_box = (min(xs), min(ys), max(xs), max(ys))

    section = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path}: no PINS section")

    pins = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise SystemExit(f"{path}: cannot read pin statement '{statement.strip()[:60]}'")
        pin = Pin(tokens[1].replace("\\", ""))
        port = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and tokens[index + 1] == "PORT":
                port = None
                index += 2
                continue
            if token in ("LAYER", "PLACED", "FIXED", "COVER") and port is None:
                port = {"shapes": [], "location": None, "orient": None}
                pin.ports.append(port)
            if token == "LAYER":
                layer = tokens[index + 1]
                index += 2
                # MASK, SPACING or DESIGNRULEWIDTH, each with a value
                while tokens[index] != "(":
                    index += 2
                corners = [um(token) for token in tokens[index:index + 8] if token not in ("(", ")")]
                port["shapes"].append((layer, tuple(corners)))
                index += 8
                continue
            if token in ("PLACED", "FIXED", "COVER"):
                port["location"] = (um(tokens[index + 2]), um(tokens[index + 3]))
                port["orient"] = tokens[index + 5]
                index += 6
                continue
            if token == "USE" and tokens[index + 1] in ("POWER", "GROUND"):
                pin.supply = True
            if token == "POLYGON":
                raise SystemExit(f"{path}: pin {pin.name} has a polygon, which this comparison does not read")
            index += 1
        if not pin.ports or any(not p["shapes"] or p["location"] is None for p in pin.ports):
            raise SystemExit(f"{path}: pin {pin.name} is not placed or has no shape")
        pins[pin.name] = pin
    return die_box, pins


def edge_of(pin, die_box):
    x0, y0, x1, y1 = pin.box()
    edges = []
    if x0 <= die_box[0]:
        edges.append("west")
    if x1 >= die_box[2]:
        edges.append("east")
    if y0 <= die_box[1]:
        edges.append("south")
    if y1 >= die_box[3]:
        edges.append("north")
    if len(edges) != 1:
        raise SystemExit(f"pin {pin.name} touches {len(edges)} die edges ({', '.join(edges) or 'none'})")
    return edges[0]


def by_edge(die_box, pins):
    edges = {"north": [], "south": [], "west": [], "east": []}
    for pin in pins.values():
        if not pin.supply:
            edges[edge_of(pin, die_box)].append(pin)
    return edges


def geometry(pin):
    return sorted((port["location"], port["orient"], sorted(port["shapes"])) for port in pin.ports)


def south_to_north(pin):
    _, y0, _, y1 = pin.box()
    return (y0 + y1) / 2, pin.name


def compare(path_a, path_b):
    die_a, pins_a = read_def(path_a)
    die_b, pins_b = read_def(path_b)
    edges_a = by_edge(die_a, pins_a)
    edges_b = by_edge(die_b, pins_b)
    faults = []

    # The supply pins are the TopMetal1 straps over the whole block, which the chip joins on
    # TopMetal2. They belong to no edge and follow each revision's width.
    supplies = sorted(name for name, pin in pins_a.items() if pin.supply)
    print(f"supply pins {', '.join(supplies)} not compared: straps over the block, not edge pins")

    # same pins, each on the same edge
    for name in sorted(set(pins_a) - set(pins_b)):
        faults.append(f"{name}: only in revision A")
    for name in sorted(set(pins_b) - set(pins_a)):
        faults.append(f"{name}: only in revision B")
    for edge in edges_a:
        if not edges_a[edge]:
            faults.append(f"revision A has no pin on the {edge} edge")
        names_b = {pin.name for pin in edges_b[edge]}
        for pin in edges_a[edge]:
            if pin.name in pins_b and pin.name not in names_b:
                faults.append(f"{pin.name}: {edge} edge in revision A, another edge in revision B")

    # north, south and west pins identical
    for edge in FIXED_EDGES:
        same = 0
        for pin in edges_a[edge]:
            other = pins_b.get(pin.name)
            if other is None:
                continue
            if geometry(pin) == geometry(other):
                same += 1
            else:
                faults.append(f"{pin.name}: {edge} pin differs, A {describe(pin)}, B {describe(other)}")
        print(f"{edge:5}  {same} of {len(edges_a[edge])} pins identical")

    # east pins in the same order and on the same layers
    east_a = sorted(edges_a["east"], key=south_to_north)
    order_a = [pin.name for pin in east_a]
    order_b = [pin.name for pin in sorted(edges_b["east"], key=south_to_north)]
    if order_a != order_b:
        first = next(i for i, (a, b) in enumerate(zip(order_a + [None], order_b + [None])) if a != b)
        faults.append(f"east order differs from pin {first + 1} counted from the south: "
                      f"A {order_a[first:first + 3]}, B {order_b[first:first + 3]}")
    for pin in east_a:
        other = pins_b.get(pin.name)
        if other is not None and pin.layers() != other.layers():
            faults.append(f"{pin.name}: east pin on {pin.layers()} in A and {other.layers()} in B")
    shift = float(die_b[2] - die_a[2])
    print(f"east   {len(east_a)} pins, order {'kept' if order_a == order_b else 'changed'}, die edge moved {shift:+.3f} um")
    return faults


def describe(pin):
    port = pin.ports[0]
    layer, box = port["shapes"][0]
    x, y = port["location"]
    return f"{layer} at ({float(x):.3f}, {float(y):.3f}) {port['orient']} shape {[float(v) for v in box]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("revision_a", help="DEF of revision A")
    parser.add_argument("revision_b", help="DEF of revision B")
    args = parser.parse_args()

    faults = compare(args.revision_a, args.revision_b)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"pin comparison: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
