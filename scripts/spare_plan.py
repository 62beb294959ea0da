#!/usr/bin/env python3
"""Spare-cell groups for a routed layout: places, cells and tie connections."""

import argparse
import json
import re
import sys

# One group, from the gates that the first functional ECO took and the netlist's own mix
RELEASE_1_2_GROUP = [
    ("inv", "sg13g2_inv_1", 2),
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("a21oi", "sg13g2_a21oi_1", 1),
    ("o21ai", "sg13g2_o21ai_1", 1),
    ("a22oi", "sg13g2_a22oi_1", 1),
    ("mux2", "sg13g2_mux2_1", 1),
    ("xor2", "sg13g2_xor2_1", 1),
    ("buf1", "sg13g2_buf_1", 1),
    ("buf4", "sg13g2_buf_4", 1),
    ("flop", "sg13g2_sdfrbpq_1", 1),
]

# The two-lane part's group. The metal-only change of release 1.3 took about ten NAND2 and ten
# NOR2 and so spread over eight groups, so a group here has four of each.
TWO_LANE_GROUP = [(kind, master, 4 if kind in ("nand2", "nor2") else count)
                  for kind, master, count in RELEASE_1_2_GROUP]
GROUP_MIXES = {"release_1_2": RELEASE_1_2_GROUP, "two_lane": TWO_LANE_GROUP}
GROUP_CELLS = RELEASE_1_2_GROUP
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
TIE_FANOUT = 8
# Inputs tied high, all others low: the flop's reset stays inactive, its clock low.
HIGH_PINS = {("sg13g2_sdfrbpq_1", "RESET_B")}
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")


def read_lef(path):
    cells = {}
    text = open(path, encoding="utf-8").read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        inputs = []
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
            if re.search(r"DIRECTION INPUT", pin.group(2)) and not re.search(r"USE (POWER|GROUND)", pin.group(2)):
                inputs.append(pin.group(1))
        cells[match.group(1)] = {"width": float(size.group(1)) if size else 0.0,
                                 "height": float(size.group(2)) if size else 0.0, "inputs": inputs}
    return cells


def read_def(path):
    text = open(path, encoding="utf-8").read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y = int(match.group(1)) / scale, int(match.group(2)) / scale
        rows.append((x, y, x + int(match.group(3)) * int(match.group(4)) / scale))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        cells.append((match.group(1).replace("\\", ""), match.group(2),
                      int(match.group(3)) / scale, int(match.group(4)) / scale))
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    keepouts = []
    if blockages:
        for match in re.finditer(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            keepouts.append([int(value) / scale for value in match.groups()])
    return die, rows, cells, keepouts


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", help="routed DEF of the release that gets the spares")
    parser.add_argument("--types", action="store_true", help="print the gate types of a group and stop")
    parser.add_argument("--lef", help="standard-cell LEF")
    parser.add_argument("--pitch", type=float, default=180.0,
                        help="lattice pitch in um; a checkerboard lattice of pitch P reaches every point within P")
    parser.add_argument("--reach", type=float, default=200.0, help="largest flop-to-group distance in um")
    parser.add_argument("--tcl")
    parser.add_argument("--plan", help="JSON plan of the groups")
    parser.add_argument("--mix", choices=sorted(GROUP_MIXES), default="release_1_2", help="cells of a group")
    args = parser.parse_args()
    global GROUP_CELLS
    GROUP_CELLS = GROUP_MIXES[args.mix]
    if args.types:
        print(" ".join(master for _, master, _ in GROUP_CELLS if not FLOP.match(master)))
        return
    if not (args.layout and args.lef and args.tcl and args.plan):
        parser.error("a plan needs the layout, --lef, --tcl and --plan")

    lef = read_lef(args.lef)
    die, rows, cells, keepouts = read_def(args.layout)
    if not rows:
        raise SystemExit(f"{args.layout} has no rows")
    row_height = lef[GROUP_CELLS[0][1]]["height"]
    group_rows = 3
    group_span = sum(lef[master]["width"] * count for _, master, count in GROUP_CELLS) / group_rows + 8.0

    # A group site lies on three free rows, clear of the row ends that halos and the keep-out cut
    row_spans = {}
    for x0, y, x1 in rows:
        row_spans.setdefault(round(y, 3), []).append((x0, x1))
    row_ys = sorted(row_spans)

    def fits(x, y):
        index = min(range(len(row_ys)), key=lambda i: abs(row_ys[i] - y))
        if index + group_rows > len(row_ys):
            return False
        for step in range(group_rows):
            row_y = row_ys[index + step]
            if abs(row_y - (row_ys[index] + step * row_height)) > 1e-3:
                return False
            if not any(x0 + 2.0 <= x - group_span / 2 and x + group_span / 2 <= x1 - 2.0
                       for x0, x1 in row_spans[row_y]):
                return False
        for kx0, ky0, kx1, ky1 in keepouts:
            if x + group_span / 2 > kx0 and x - group_span / 2 < kx1 and \
                    row_ys[index] + group_rows * row_height > ky0 and row_ys[index] < ky1:
                return False
        return True

    def nearest_site(x, y, limit):
        best = None
        step = 5.0
        radius = 0.0
        while radius <= limit and best is None:
            candidates = []
            count = max(1, int(radius / step))
            for i in range(-count, count + 1):
                for dx, dy in ((i * step, radius - abs(i * step)), (i * step, -(radius - abs(i * step)))):
                    candidates.append((x + dx, y + dy))
            for cx, cy in sorted(candidates, key=lambda p: manhattan(p, (x, y))):
                if fits(cx, cy):
                    best = (cx, cy)
                    break
            radius += step
        return best

    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + row_height)
    flops = [(x + 8.4, y + row_height / 2) for name, master, x, y in cells if FLOP.match(master)]
    logic_area = sum(lef[master]["width"] * lef[master]["height"] for name, master, x, y in cells
                     if master in lef and not master.startswith("sg13g2_fill") and not master.startswith("RM_"))

    # Checkerboard lattice, each point moved onto the nearest free site within a quarter pitch
    sites = []
    j = 0
    y = core[1] + args.pitch / 2
    while y < core[3] + args.pitch / 2:
        i = 0
        x = core[0] + args.pitch / 2 + (args.pitch if j % 2 else 0)
        while x < core[2] + args.pitch:
            site = nearest_site(min(x, core[2]), min(y, core[3]), args.pitch / 4)
            if site:
                sites.append(site)
            x += 2 * args.pitch
            i += 1
        y += args.pitch
        j += 1

    # Each flop out of reach gets a group of its own, at the nearest free site
    def uncovered():
        return [flop for flop in flops if not any(manhattan(flop, site) <= args.reach for site in sites)]

    missing = uncovered()
    while missing:
        flop = missing[0]
        site = nearest_site(flop[0], flop[1], args.reach / 2)
        if site is None:
            raise SystemExit(f"no free site within {args.reach / 2} um of the flop at {flop}")
        sites.append(site)
        missing = uncovered()

    # Groups with no flop that only they reach are dropped.
    for site in sorted(sites, key=lambda s: (s[1], s[0])):
        others = [s for s in sites if s != site]
        if others and all(any(manhattan(flop, s) <= args.reach for s in others)
                          for flop in flops if manhattan(flop, site) <= args.reach):
            sites = others
    sites.sort(key=lambda s: (round(s[1]), s[0]))

    groups = []
    tcl = ["# Generated by scripts/spare_plan.py from " + args.layout]
    for index, (x, y) in enumerate(sites):
        group = f"spare_g{index:02d}"
        members = []
        for kind, master, count in GROUP_CELLS:
            for number in range(count):
                members.append((f"{group}_{kind}_{number}", master))
        low_pins = [(name, pin) for name, master in members for pin in lef[master]["inputs"]
                    if (master, pin) not in HIGH_PINS]
        high_pins = [(name, pin) for name, master in members for pin in lef[master]["inputs"]
                     if (master, pin) in HIGH_PINS]
        ties = []
        for number in range(0, len(low_pins), TIE_FANOUT):
            ties.append((f"{group}_tielo_{number // TIE_FANOUT}", TIE_LOW, "L_LO", low_pins[number:number + TIE_FANOUT]))
        for number in range(0, len(high_pins), TIE_FANOUT):
            ties.append((f"{group}_tiehi_{number // TIE_FANOUT}", TIE_HIGH, "L_HI", high_pins[number:number + TIE_FANOUT]))

        # Cells in three rows about the site, the legalizer takes them to the nearest free places
        placed = members + [(name, master) for name, master, _, _ in ties]
        offsets = [0.0] * group_rows
        positions = {}
        for number, (name, master) in enumerate(placed):
            row = number % group_rows
            positions[name] = (x - group_span / 2 + offsets[row], y + (row - 1) * row_height)
            offsets[row] += lef[master]["width"]
        for name, master in placed:
            px, py = positions[name]
            tcl.append(f"spare_cell {name} {master} {px:.2f} {py:.2f}")
        for name, master, pin, loads in ties:
            net = f"{name}_net"
            tcl.append(f"spare_net {net}")
            tcl.append(f"spare_connect {name} {pin} {net}")
            for cell, load_pin in loads:
                tcl.append(f"spare_connect {cell} {load_pin} {net}")
        groups.append({"name": group, "x": round(x, 2), "y": round(y, 2),
                       "cells": [{"name": name, "master": master} for name, master in members],
                       "ties": [{"name": name, "master": master, "loads": len(loads)} for name, master, _, loads in ties]})

    group_area = sum(lef[master]["width"] * lef[master]["height"] for name, master in
                     [(m["name"], m["master"]) for m in groups[0]["cells"]] + [(t["name"], t["master"]) for t in groups[0]["ties"]])
    worst = max(min(manhattan(flop, site) for site in sites) for flop in flops)
    figures = {
        "groups": len(groups),
        "cells_per_group": len(groups[0]["cells"]),
        "ties_per_group": len(groups[0]["ties"]),
        "spare_cells": sum(len(g["cells"]) + len(g["ties"]) for g in groups),
        "spare_area_um2": round(sum(
            lef[m["master"]]["width"] * lef[m["master"]]["height"] for g in groups for m in g["cells"] + g["ties"]), 1),
        "group_area_um2": round(group_area, 1),
        "logic_area_um2": round(logic_area, 1),
        "flops": len(flops),
        "worst_flop_distance_um": round(worst, 1),
        "pitch_um": args.pitch,
        "reach_um": args.reach,
    }
    figures["spare_share_of_logic_area"] = round(figures["spare_area_um2"] / logic_area, 4)
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(tcl) + "\n")
    with open(args.plan, "w") as stream:
        json.dump({"figures": figures, "groups": groups}, stream, indent=1)
    for key, value in figures.items():
        print(f"spare plan {key} {value}")
    if worst > args.reach:
        sys.exit(f"a flop lies {worst:.1f} um from the nearest group, over {args.reach} um")


if __name__ == "__main__":
    main()
