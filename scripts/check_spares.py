#!/usr/bin/env python3
"""Holds the spare cells of a routed rxdm layout to their plan: placement, reach, ties and use."""

import argparse
import json
import os
import re
import sys

from check_floorplan import (MACRO_ROWS, CannotRun, component_box, kit_lefs, overlaps, read_def, read_lef_sizes,
                             read_settings)
from spare_plan import HIGH_PINS, TIE_FANOUT, TIE_HIGH, TIE_LOW

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_DRIVER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
LISTED = 3


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, passed, failed):
        print(f"PASS {passed}" if ok else f"FAIL {failed}")
        if not ok:
            self.failures += 1


def listing(items):
    shown = ", ".join(items[:LISTED])
    return shown + (f" and {len(items) - LISTED} more" if len(items) > LISTED else "")


def read_json(path, what):
    if not os.path.exists(path):
        raise CannotRun(f"missing {what} {path}")
    try:
        return json.load(open(path, encoding="utf-8"))
    except (OSError, json.JSONDecodeError) as error:
        raise CannotRun(f"cannot read the {what} {path}: {error}")


def read_cell_pins(path):
    """Signal pins by direction and area of each standard cell."""
    if not os.path.exists(path):
        raise CannotRun(f"missing LEF {path}")
    cells = {}
    text = open(path, encoding="utf-8", errors="replace").read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        cell = {"area": float(size.group(1)) * float(size.group(2)) if size else None, "inputs": [], "outputs": []}
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
            if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                continue
            direction = re.search(r"DIRECTION (\S+)", pin.group(2))
            if direction and direction.group(1) == "INPUT":
                cell["inputs"].append(pin.group(1))
            elif direction and direction.group(1) == "OUTPUT":
                cell["outputs"].append(pin.group(1))
        cells[match.group(1)] = cell
    if not cells:
        raise CannotRun(f"no cells in {path}")
    return cells


def read_plan(path):
    plan = read_json(path, "spare plan")
    groups = {}
    try:
        for group in plan["groups"]:
            groups[group["name"]] = {
                "cells": {cell["name"]: cell["master"] for cell in group["cells"]},
                "ties": {tie["name"]: tie["master"] for tie in group["ties"]},
            }
    except (KeyError, TypeError) as error:
        raise CannotRun(f"{path} is not a spare plan ({error})")
    if not groups:
        raise CannotRun(f"{path} holds no groups")
    return groups


def read_map(path):
    mapping = read_json(path, "spare map")
    try:
        return {entry["spare"]: entry for entry in mapping["mapping"]
                if entry["logic"] and entry["master"] and "x_um" in entry and "y_um" in entry}, len(mapping["mapping"])
    except (KeyError, TypeError) as error:
        raise CannotRun(f"{path} is not a spare map ({error})")


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF with the spare cells")
    parser.add_argument("--plan", required=True, help="spare plan of the release that placed the spares")
    parser.add_argument("--chains", required=True, help="scan chain order of the layout")
    parser.add_argument("--map", help="spares used by a metal-only change")
    parser.add_argument("--reach", type=float, default=200.0, help="largest flop-to-group distance in um")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.tcl"))
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2",
                                                      "lef", "sg13g2_stdcell.lef"))
    args = parser.parse_args()

    report = Report()
    try:
        run_checks(args, report)
    except CannotRun as error:
        report.check(False, "", f"cannot run: {error}")
    except (KeyError, TypeError, ValueError, AttributeError) as error:
        report.check(False, "", f"cannot run: unexpected input ({type(error).__name__} {error})")
    print(f"spare check: {'FAIL' if report.failures else 'PASS'}")
    return 1 if report.failures else 0


def run_checks(args, report):
    groups = read_plan(args.plan)
    chains = read_json(args.chains, "scan chain order")
    if not isinstance(chains, dict) or not isinstance(chains.get("chains"), list) or \
            not all(isinstance(chain, dict) and isinstance(chain.get("flops"), list) for chain in chains["chains"]):
        raise CannotRun(f"{args.chains} is not a scan chain order")
    used, map_entries = read_map(args.map) if args.map else ({}, 0)
    settings = read_settings(args.config)
    cell_pins = read_cell_pins(args.lef)
    sizes = read_lef_sizes(kit_lefs())
    layout = read_def(args.def_file)
    components = layout["components"]
    nets = layout["nets"]
    if not components or not nets:
        raise CannotRun(f"{args.def_file} has no components or no nets")
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if unknown:
        raise CannotRun(f"masters without a LEF size: {listing(unknown)}")

    group_of = {}
    planned = {}
    ties = {}
    for group, members in groups.items():
        for name, master in list(members["cells"].items()) + list(members["ties"].items()):
            group_of[name] = group
            planned[name] = master
        ties.update(members["ties"])
    spares = [name for name in planned if name not in ties]
    unplanned_masters = sorted({master for master in planned.values() if master not in cell_pins})
    if unplanned_masters:
        raise CannotRun(f"plan masters missing from {args.lef}: {listing(unplanned_masters)}")

    # Plan against the DEF
    missing = [name for name in planned if name not in components]
    wrong = [f"{name} is {components[name]['master']}" for name in planned
             if name in components and components[name]["master"] != planned[name]]
    unplaced = [f"{name} {components[name]['status']}" for name in planned
                if name in components and components[name]["status"] not in ("PLACED", "FIXED")]
    report.check(not missing, f"every one of the plan's {len(planned)} cells in the DEF",
                 f"{len(missing)} plan cells missing from the DEF: {listing(missing)}")
    report.check(not wrong, "every spare with the plan's master",
                 f"{len(wrong)} spares with another master than the plan's: {listing(wrong)}")
    report.check(not unplaced, "every spare placed or fixed", f"{len(unplaced)} spares not placed: {listing(unplaced)}")
    extra = sorted(name for name in components if name.startswith("spare_") and name not in planned)
    report.check(not extra, "no spare cell outside the plan",
                 f"{len(extra)} spare cells outside the plan: {listing(extra)}")
    present = [name for name in planned if name in components and components[name]["x"] is not None]
    boxes = {name: component_box(components[name], sizes) for name in present}

    # Reach of the groups
    centres = {}
    for group, members in groups.items():
        points = [centre(boxes[name]) for name in list(members["cells"]) + list(members["ties"]) if name in boxes]
        if points:
            centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    flops = [name for name, c in components.items()
             if FLOP.match(c["master"]) and name not in planned and c["x"] is not None]
    if not flops or not centres:
        raise CannotRun("no design flops or no placed groups to measure the reach")
    worst, worst_flop, worst_group = -1.0, None, None
    for flop in flops:
        point = centre(component_box(components[flop], sizes))
        distance, group = min((manhattan(point, place), group) for group, place in centres.items())
        if distance > worst:
            worst, worst_flop, worst_group = distance, flop, group
    report.check(worst <= args.reach,
                 f"every one of {len(flops)} flops within {args.reach:.0f} um of a group "
                 f"(worst {worst:.1f} um, {worst_flop} to {worst_group})",
                 f"flop {worst_flop} lies {worst:.1f} um from the nearest group {worst_group}, "
                 f"over {args.reach:.0f} um")

    # Keep-out and SRAM halos
    keepouts = [box for soft, box in layout["blockages"] if not soft]
    if not keepouts:
        report.check(False, "", "no placement keep-out in the DEF")
    inside = [name for name in present if any(overlaps(boxes[name], box) for box in keepouts)]
    report.check(not inside, "no spare in the placement keep-out",
                 f"{len(inside)} spares in the placement keep-out: {listing(inside)}")

    # Halo sides as the floorplan sets them: the pin side faces the channel (north for FS, south for N).
    halos = {}
    for prefix, (master, orient, row) in MACRO_ROWS.items():
        found = [c for name, c in components.items() if name.startswith(prefix + ".") and c["master"] == master]
        if len(found) != 1:
            raise CannotRun(f"SRAM {prefix} ({master}) found {len(found)} times in the DEF")
        x0, y0, x1, y1 = component_box(found[0], sizes)
        pin_side = settings["halo_tmap"] if row in ("upper", "north") else settings["halo_pin"]
        back, side = settings["halo_back"], settings["halo_side"]
        below, above = (back, pin_side) if found[0]["orient"] == "FS" else (pin_side, back)
        halos[prefix] = (x0 - side, y0 - below, x1 + side, y1 + above)
    in_halo = [f"{name} in {macro}'s" for name in present for macro, halo in halos.items()
               if overlaps(boxes[name], halo)]
    report.check(not in_halo, f"no spare in the halos of the {len(halos)} SRAMs",
                 f"{len(in_halo)} spares in an SRAM halo: {listing(in_halo)}")

    # Tie nets
    pin_net = {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = net_name
    tie_output = {TIE_LOW: "L_LO", TIE_HIGH: "L_HI"}
    tie_net = {}
    for tie, master in ties.items():
        net_name = pin_net.get((tie, tie_output.get(master)))
        if net_name:
            tie_net[net_name] = tie
    fanout = {tie: 0 for tie in ties}
    stray_loads = []
    for net_name, tie in tie_net.items():
        for inst, pin in nets[net_name]["pins"]:
            if inst == tie:
                continue
            fanout[tie] += 1
            if inst == "PIN" or group_of.get(inst) != group_of[tie] or inst in ties or inst in used:
                stray_loads.append(f"{inst}/{pin} on {net_name}")
    busiest = max(fanout, key=fanout.get)
    report.check(fanout[busiest] <= TIE_FANOUT,
                 f"{len(ties)} ties drive at most {TIE_FANOUT} pins each (largest {fanout[busiest]}, {busiest})",
                 f"tie {busiest} drives {fanout[busiest]} pins, over {TIE_FANOUT}")
    report.check(not stray_loads, f"{len(tie_net)} tie nets hold only their own group's unused spares",
                 f"{len(stray_loads)} pins on a tie net that are not its group's unused spares: {listing(stray_loads)}")

    # Unused spares: inputs on their own group's ties, outputs open, off the scan chains
    chained = {}
    for chain in chains["chains"]:
        for flop in chain["flops"]:
            chained.setdefault(flop, []).append(chain.get("index"))
    if not chained:
        raise CannotRun(f"{args.chains} lists no scan chain")
    unused = [name for name in spares if name not in used and name in components]
    off_tie, driving, on_chain = [], [], []
    for name in unused:
        master = planned[name]
        for pin in cell_pins[master]["inputs"]:
            wanted = TIE_HIGH if (master, pin) in HIGH_PINS else TIE_LOW
            net_name = pin_net.get((name, pin))
            tie = tie_net.get(net_name)
            if tie is None or group_of[tie] != group_of[name] or ties[tie] != wanted:
                where = f"on {net_name}" if net_name else "open"
                off_tie.append(f"{name}/{pin} {where}, not on a {wanted} of {group_of[name]}")
        for pin in cell_pins[master]["outputs"]:
            if (name, pin) in pin_net:
                driving.append(f"{name}/{pin} drives {pin_net[(name, pin)]}")
        if name in chained:
            on_chain.append(f"{name} on chain {chained[name][0]}")
    report.check(not off_tie, f"every input of the {len(unused)} unused spares on its own group's tie",
                 f"{len(off_tie)} unused spare inputs off the ties of their group: {listing(off_tie)}")
    report.check(not driving, "every output of the unused spares open",
                 f"{len(driving)} unused spare outputs on a net: {listing(driving)}")
    report.check(not on_chain, "no unused spare flop on a scan chain",
                 f"{len(on_chain)} unused spares on a scan chain: {listing(on_chain)}")

    # Used spares
    if args.map:
        check_used(used, map_entries, components, nets, pin_net, tie_net, planned, cell_pins, chains, settings,
                   report)

    # Figures
    cells = len(planned) - len(ties)
    area = sum(cell_pins[master]["area"] for master in planned.values())
    print(f"groups {len(groups)}")
    print(f"spare cells {len(planned)} ({cells} gates and flops, {len(ties)} ties)")
    print(f"spare area {area:.1f} um2")
    print(f"used spares {len(used)} of {cells}")
    print(f"worst flop distance {worst:.1f} um ({worst_flop})")


def check_used(used, map_entries, components, nets, pin_net, tie_net, planned, cell_pins, chains, settings, report):
    report.check(len(used) == map_entries, f"{map_entries} map entries complete",
                 f"{map_entries - len(used)} map entries incomplete or naming a spare twice")
    unknown = [name for name in used if name not in planned or name not in components]
    report.check(not unknown, f"every one of the {len(used)} used spares in the plan and the DEF",
                 f"{len(unknown)} used spares not in the plan or the DEF: {listing(unknown)}")
    used = {name: entry for name, entry in used.items() if name not in unknown}

    # A spare scan flop stands in for its plain twin.
    twins = set(settings["scan_twins"])
    mismatched, moved, on_tie, open_pins = [], [], [], []
    for name, entry in used.items():
        component = components[name]
        master = component["master"]
        twin = re.sub(r"^sg13g2_d", "sg13g2_sd", entry["master"])
        if master != entry["master"] and not (master in twins and master == twin):
            mismatched.append(f"{name} is {master}, map {entry['master']}")
        if abs(component["x"] - entry["x_um"]) > 0.005 or abs(component["y"] - entry["y_um"]) > 0.005:
            moved.append(f"{name} at {component['x']:.2f} {component['y']:.2f}, map {entry['x_um']} {entry['y_um']}")
        for pin in cell_pins[master]["inputs"] + cell_pins[master]["outputs"]:
            net_name = pin_net.get((name, pin))
            if net_name in tie_net:
                on_tie.append(f"{name}/{pin} on {net_name}")
            elif net_name is None:
                open_pins.append(f"{name}/{pin}")
    report.check(not mismatched, "every used spare's master matches the map",
                 f"{len(mismatched)} used spares with another master than the map's: {listing(mismatched)}")
    report.check(not moved, "every used spare where the map places it",
                 f"{len(moved)} used spares away from their map place: {listing(moved)}")
    report.check(not on_tie, "no pin of a used spare on a tie net",
                 f"{len(on_tie)} used spare pins still on a tie net: {listing(on_tie)}")
    report.check(not open_pins, "every pin of the used spares connected",
                 f"{len(open_pins)} used spare pins open: {listing(open_pins)}")

    # Used flops: one scan chain, stitched there, and a leaf clock net of the tree
    def driver(net_name):
        pins = nets[net_name]["pins"] if net_name in nets else []
        found = [(inst, pin) for inst, pin in pins if inst in components
                 and pin in cell_pins.get(components[inst]["master"], {"outputs": []})["outputs"]]
        found = found or [(inst, pin) for inst, pin in pins if inst == "PIN"]
        return found[0] if len(found) == 1 else None

    def source(net_name, gates):
        """Driver of a net, looking back through buffers, inverters and, on a clock, clock gates."""
        for _ in range(100):
            found = driver(net_name)
            if found is None or found[0] == "PIN":
                return found
            master = components[found[0]]["master"]
            if re.match(r"^sg13g2_(buf|inv|dlygate)", master):
                net_name = pin_net.get((found[0], "A"))
            elif gates and "lgcp" in master:
                net_name = pin_net.get((found[0], "CLK"))
            else:
                return found
        return None

    def pin_name(item):
        return "/".join(item) if item else "nothing"

    for name in sorted(name for name in used if FLOP.match(components[name]["master"])):
        places = [(chain, chain["flops"].index(name)) for chain in chains["chains"] if name in chain["flops"]]
        report.check(len(places) == 1, f"used spare flop {name} on scan chain {places[0][0]['index'] if places else ''}",
                     f"used spare flop {name} on {len(places)} scan chains, not one")
        if len(places) == 1:
            chain, position = places[0]
            before = ("PIN", chain["scan_in"]) if position == 0 else (chain["flops"][position - 1], "Q")
            found = source(pin_net.get((name, "SCD")), False)
            after = [source(pin_net.get((flop, "SCD")), False) for flop in chain["flops"][position + 1:position + 2]]
            report.check(found == before and all(item == (name, "Q") for item in after),
                         f"used spare flop {name} stitched between its chain neighbours in the DEF",
                         f"used spare flop {name} scan input from {pin_name(found)}, chain order has {pin_name(before)}"
                         f"{', next flop from ' + pin_name(after[0]) if after else ''}")

        net_name = pin_net.get((name, "CLK"))
        pins = nets[net_name]["pins"] if net_name else []
        found = driver(net_name) if net_name else None
        buffer = found[0] if found and found[0] != "PIN" and CLOCK_DRIVER.match(components[found[0]]["master"]) else None
        root = source(net_name, True) if net_name else None
        others = [inst for inst, pin in pins if pin == "CLK" and inst != name and inst in components
                  and FLOP.match(components[inst]["master"])]
        report.check(buffer and others and root and root[0] == "PIN",
                     f"used spare flop {name} clocked from {buffer} ({components[buffer]['master'] if buffer else ''}) "
                     f"on {net_name} with {len(others)} other flops, tree from port {root[1] if root else ''}",
                     f"used spare flop {name} CLK on {net_name or 'no net'}, driven by "
                     f"{pin_name(found)}, with {len(others)} other flops, tree from {pin_name(root)}")


if __name__ == "__main__":
    sys.exit(main())
