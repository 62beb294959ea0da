#!/usr/bin/env python3
"""Holds a placed DEF of rxdm and the layout settings to the floorplan plan.

Exits with 1 on any miss and with 2 when a check cannot run.
"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_ROWS = {
    "u_chest_ram0": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "FS", "south"),
    "u_robust_ram0": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "FS", "south"),
    "u_chest_ram1": ("RM_IHPSG13_1P_512x64_c2_bm_bist", "N", "inner"),
    "u_robust_ram1": ("RM_IHPSG13_2P_512x32_c2_bm_bist", "N", "inner"),
    "u_tmap_ram2": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "FS", "upper"),
    "u_tmap_ram3": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "FS", "upper"),
    "u_tmap_ram0": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "N", "north"),
    "u_tmap_ram1": ("RM_IHPSG13_1P_512x32_c2_bm_bist", "N", "north"),
}
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
KEEPOUT_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
TOLERANCE = 0.01


class CannotRun(Exception):
    pass


# Settings

def read_settings(config):
    """Sources the layout settings in tclsh and returns the values the plan fixes."""
    script = r"""
source [lindex $argv 0]
proc quote {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
set windows {}
foreach {side layers buses} $pin_windows {
    lappend windows "\[[quote $side], \[[join [lmap l $layers {quote $l}] ,]\], \[[join [lmap b $buses {quote $b}] ,]\]\]"
}
puts "{"
puts "\"utilization\": {[join [lmap {k v} $utilization {string cat [quote $k] ": " $v}] ,]},"
puts "\"pin_windows\": \[[join $windows ,]\],"
foreach name {aspect_ratio keepout_side_fraction keepout_west_fraction halo_pin halo_back halo_side halo_tmap
              revb_east_clearance core_margin track_pitch_x row_height} {
    puts "[quote $name]: [set $name],"
}
puts "\"signal_layers\": [quote $signal_layers],"
puts "\"keepout_layers\": \[[join [lmap l $keepout_layers {quote $l}] ,]\],"
puts "\"scan_first_stage_pattern\": [quote $scan_first_stage_pattern],"
puts "\"scan_twins\": \[[join [lmap {k v} $scan_twins {quote $v}] ,]\]"
puts "}"
"""
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", config], input=script, capture_output=True,
                                text=True, check=True)
        return json.loads(result.stdout)
    except (OSError, subprocess.CalledProcessError, json.JSONDecodeError) as error:
        detail = getattr(error, "stderr", "") or str(error)
        raise CannotRun(f"cannot read the settings in {config}: {detail.strip()}")


# LEF and DEF

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            raise CannotRun(f"missing LEF {path}")
        text = open(path, encoding="utf-8", errors="replace").read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z]+)(?: ([A-Z]+))?", body)
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                     kind.group(1), kind.group(2) or "")
    return sizes


def kit_lefs():
    if "PDK_ROOT" not in os.environ:
        raise CannotRun("PDK_ROOT is not set")
    refs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    for master in sorted({entry[0] for entry in MACRO_ROWS.values()}):
        lefs.append(os.path.join(refs, "sg13g2_sram", "lef", master + ".lef"))
    return lefs


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    if not os.path.exists(path):
        raise CannotRun(f"missing DEF {path}")
    text = open(path, encoding="utf-8", errors="replace").read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CannotRun(f"{path} has no units or die area")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()]}

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        count, step = int(match.group(5)), int(match.group(7)) / scale
        rows.append((x, y, x + count * step))
    layout["rows"] = rows

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        name = match.group(1).replace("\\", "")
        components[name] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    layout["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        body = match.group(3)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body)
        special = "+ SPECIAL" in body or "USE POWER" in body or "USE GROUND" in body
        pins[match.group(1)] = {
            "net": match.group(2),
            "layers": [shape[0] for shape in shapes],
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "supply": special,
        }
    layout["pins"] = pins

    blockages = []
    for match in re.finditer(r"- PLACEMENT( \+ SOFT| \+ PARTIAL [\d.]+)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section(text, "BLOCKAGES")):
        blockages.append((bool(match.group(1)), [int(value) / scale for value in match.groups()[1:]]))
    layout["blockages"] = blockages
    layout["layer_blockages"] = [
        (match.group(1), [int(value) / scale for value in match.groups()[1:]])
        for match in re.finditer(r"- LAYER (\S+)(?: \+ \S+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section(text, "BLOCKAGES"))]
    layout["shapes"] = wire_shapes(section(text, "SPECIALNETS"), scale, special=True) + \
        wire_shapes(section(text, "NETS"), scale, special=False)

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        body = match.group(2)
        connections = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        wires = re.findall(r"(?:ROUTED|NEW) (\S+)", body)
        nets[match.group(1)] = {"pins": [(inst.replace("\\", ""), pin) for inst, pin in connections], "layers": wires}
    layout["nets"] = nets
    layout["special_layers"] = sorted(set(re.findall(r"(?:ROUTED|NEW|RECT|POLYGON) (\w+)", section(text, "SPECIALNETS"))))
    return layout


def wire_shapes(text, scale, special):
    """Boxes of the routed segments on each layer, from a NETS or SPECIALNETS section, by their centre lines
    for signal nets."""
    shapes = []
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    width = r" (\d+)(?: \+ SHAPE \w+)?" if special else r"()(?: TAPER| TAPERRULE \S+| STYLE \d+)*"
    segment = re.compile(rf"(?:ROUTED|NEW) (\w+){width} {point} {point}")
    for match in segment.finditer(text):
        layer, half = match.group(1), int(match.group(2) or 0) // 2
        x0, y0 = match.group(3), match.group(4)
        x1 = x0 if match.group(5) == "*" else match.group(5)
        y1 = y0 if match.group(6) == "*" else match.group(6)
        xa, xb = sorted((int(x0), int(x1)))
        ya, yb = sorted((int(y0), int(y1)))
        # Special wires end flush with their points, so they only widen across their run.
        across_x = half if xa == xb else 0
        across_y = half if ya == yb else 0
        shapes.append((layer, ((xa - across_x) / scale, (ya - across_y) / scale,
                               (xb + across_x) / scale, (yb + across_y) / scale)))
    return shapes


# Geometry

def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def component_box(component, sizes):
    width, height = sizes[component["master"]][:2]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def snap_up(value, step):
    return -(-round(value / step, 6) // 1) * step


# Checks

class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, text):
        print(("ok    " if ok else "MISS  ") + text)
        if not ok:
            self.misses += 1


def revision_a_width(layout, revision, reference):
    """Revision A's die width, which fixes the keep-out of both revisions."""
    if revision == "A":
        return layout["die"][2] - layout["die"][0]
    if reference is None:
        raise CannotRun("revision B needs --reference, the placed DEF of revision A")
    return reference["die"][2] - reference["die"][0]


def core_box(layout):
    if not layout["rows"]:
        raise CannotRun("the DEF has no rows")
    return (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
            max(row[2] for row in layout["rows"]), max(row[1] for row in layout["rows"]))


def find_macros(layout, report):
    macros = {}
    for name, component in layout["components"].items():
        for prefix in MACRO_ROWS:
            if name.startswith(prefix + ".") and component["master"] == MACRO_ROWS[prefix][0]:
                macros[prefix] = component
    report.check(len(macros) == len(MACRO_ROWS), f"{len(macros)} of {len(MACRO_ROWS)} SRAMs found by name")
    if len(macros) != len(MACRO_ROWS):
        raise CannotRun("the SRAMs are missing, so the floorplan cannot be judged")
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--revision", choices=("A", "B"), default="A")
    parser.add_argument("--reference", help="placed DEF of revision A, needed for revision B")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.tcl"))
    parser.add_argument("--chains", help="scan chain order written by the flow")
    parser.add_argument("--spares", help="spare-cell plan: its unused flops stay off the chains")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.config)
        sizes = read_lef_sizes(kit_lefs())
        layout = read_def(args.def_file)
        reference = read_def(args.reference) if args.reference else None
        run_checks(layout, reference, settings, sizes, args, report)
    except CannotRun as error:
        print(f"CANNOT RUN  {error}")
        return 2
    print(f"{report.misses} misses")
    return 1 if report.misses else 0


def run_checks(layout, reference, settings, sizes, args, report):
    components = layout["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if unknown:
        raise CannotRun(f"masters without a LEF size: {', '.join(unknown[:5])}")
    unplaced = [name for name, c in components.items() if c["x"] is None]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")
    if unplaced:
        raise CannotRun("unplaced instances")

    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    core = core_box(layout)
    width_a = revision_a_width(layout, args.revision, reference)
    print(f"die {width:.2f} x {height:.2f} um, core {core[0]:.2f},{core[1]:.2f} to {core[2]:.2f},{core[3]:.2f}")
    if args.revision == "A":
        ratio = width / height
        report.check(abs(ratio - settings["aspect_ratio"]) < 0.02,
                     f"aspect ratio {ratio:.3f} against {settings['aspect_ratio']}")
    else:
        report.check(abs(height - (reference["die"][3] - reference["die"][1])) < TOLERANCE,
                     "height equal to revision A's")

    # Keep-out
    side = snap_up(width_a * settings["keepout_side_fraction"], settings["track_pitch_x"])
    west = width_a * settings["keepout_west_fraction"]
    hard = [box for soft, box in layout["blockages"] if not soft]
    report.check(len(hard) == 1, f"one hard placement blockage ({len(hard)} found)")
    keepout = hard[0] if hard else None
    if keepout:
        report.check(abs(keepout[0] - west) <= settings["track_pitch_x"],
                     f"keep-out west edge {keepout[0]:.2f} at W/3 = {west:.2f}")
        report.check(abs((keepout[2] - keepout[0]) - side) < TOLERANCE and abs((keepout[3] - keepout[1]) - side) < TOLERANCE,
                     f"keep-out {keepout[2] - keepout[0]:.2f} x {keepout[3] - keepout[1]:.2f} against W/8 = {side:.2f}")
        report.check(abs(keepout[3] - die[3]) < TOLERANCE, "keep-out on the north die edge")
        inside = [name for name, c in components.items() if overlaps(component_box(c, sizes), keepout)]
        report.check(not inside, f"keep-out empty ({len(inside)} instances inside{': ' + inside[0] if inside else ''})")
        cut = [row for row in layout["rows"] if overlaps((row[0], row[1], row[2], row[1] + 3.78), keepout)]
        report.check(not cut, f"no rows under the keep-out ({len(cut)} found)")

        # Routing blockages for the monitor, and no shape of the block on those layers
        report.check(tuple(settings["keepout_layers"]) == KEEPOUT_LAYERS,
                     f"keep-out layers in the settings: {' '.join(settings['keepout_layers'])}")
        blocked = {layer for layer, box in layout["layer_blockages"]
                   if all(abs(a - b) < TOLERANCE for a, b in zip(box, keepout))}
        for layer in KEEPOUT_LAYERS:
            report.check(layer in blocked, f"routing blockage on {layer} over the keep-out")
        crossing = [(layer, box) for layer, box in layout["shapes"] if layer in KEEPOUT_LAYERS and overlaps(box, keepout)]
        report.check(not crossing, f"no wire or strap on {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]} in the keep-out "
                     f"({len(crossing)} found{': ' + crossing[0][0] if crossing else ''})")

    # Utilization over the core less the keep-out
    cell_area = 0.0
    macro_area = 0.0
    for c in components.values():
        w, h, kind, subkind = sizes[c["master"]]
        if kind == "BLOCK":
            macro_area += w * h
        elif subkind != "SPACER":
            cell_area += w * h
    keepout_core = 0.0
    if keepout:
        keepout_core = max(0.0, min(keepout[2], core[2]) - max(keepout[0], core[0])) * \
            max(0.0, min(keepout[3], core[3]) - max(keepout[1], core[1]))
    free = (core[2] - core[0]) * (core[3] - core[1]) - keepout_core
    # Spares are held against the target apart from the logic they stand by for.
    spare_area = 0.0
    if args.spares:
        if not os.path.exists(args.spares):
            raise CannotRun(f"missing spare plan {args.spares}")
        plan = json.load(open(args.spares))
        for group in plan["groups"]:
            for cell in group["cells"] + group["ties"]:
                if cell["name"] not in components:
                    raise CannotRun(f"spare {cell['name']} of the plan is not in the DEF")
                w, h, kind, subkind = sizes[components[cell["name"]]["master"]]
                spare_area += w * h
        print(f"utilization with spares {100 * (cell_area + macro_area) / free:.2f}% "
              f"(spares {spare_area:.1f} um2)")
    utilization = (cell_area - spare_area + macro_area) / free
    target = settings["utilization"][args.revision]
    report.check(abs(utilization - target) <= 0.01,
                 f"utilization {100 * utilization:.2f}%{' without spares' if args.spares else ''} against "
                 f"{100 * target:.0f}% (cells {cell_area - spare_area:.0f}, macros {macro_area:.0f}, free {free:.0f} um2)")

    # Revision B's east edge, from revision A's free area
    if args.revision == "A":
        free_a = free
        height_core = core[3] - core[1]
    else:
        core_a = core_box(reference)
        keepout_a = keepout_core
        free_a = (core_a[2] - core_a[0]) * (core_a[3] - core_a[1]) - keepout_a
        height_core = core[3] - core[1]
    free_b = free_a * settings["utilization"]["A"] / settings["utilization"]["B"]
    core_width_b = round((free_b + keepout_core) / height_core / settings["track_pitch_x"]) * settings["track_pitch_x"]
    east_limit = core[0] + core_width_b + (core[0] - die[0]) - settings["revb_east_clearance"]
    if args.revision == "B":
        report.check(abs(free - free_b) / free_b < 0.002, f"core less keep-out {free:.0f} um2 is A's times 49/55 ({free_b:.0f})")

    # Macros: rows, orientation, status and east limit
    macros = find_macros(layout, report)
    boxes = {}
    for name, (master, orient, row) in MACRO_ROWS.items():
        c = macros[name]
        boxes[name] = component_box(c, sizes)
        report.check(c["master"] == master, f"{name} is {c['master']}")
        report.check(c["orient"] == orient, f"{name} orientation {c['orient']} (plan {orient})")
        report.check(c["status"] in ("FIXED", "FIRM"), f"{name} fixed ({c['status']})")
        report.check(boxes[name][2] <= east_limit + TOLERANCE,
                     f"{name} east edge {boxes[name][2]:.2f} west of revision B's limit {east_limit:.2f}")
    rows = {"south": ("u_chest_ram0", "u_robust_ram0"), "inner": ("u_chest_ram1", "u_robust_ram1"),
            "upper": ("u_tmap_ram2", "u_tmap_ram3"), "north": ("u_tmap_ram0", "u_tmap_ram1")}
    order = ["south", "inner", "upper", "north"]
    for lower, upper in zip(order, order[1:]):
        top = max(boxes[name][3] for name in rows[lower])
        bottom = min(boxes[name][1] for name in rows[upper])
        report.check(top <= bottom, f"{lower} row below the {upper} row")
    for west_name, east_name in rows.values():
        report.check(boxes[west_name][2] < boxes[east_name][0], f"{west_name} west of {east_name}")
    report.check(abs(boxes["u_chest_ram0"][1] - core[1]) < TOLERANCE, "south row on the core's south edge")
    report.check(abs(boxes["u_tmap_ram0"][0] - core[0]) < TOLERANCE, "u_tmap_ram0 at the core's west edge")
    report.check(core[3] - boxes["u_tmap_ram0"][3] < 3.78, "north row at the core's north edge")
    if keepout:
        gap = boxes["u_tmap_ram1"][0] - keepout[2]
        report.check(0 <= gap <= settings["track_pitch_x"], f"u_tmap_ram1 just east of the keep-out ({gap:.2f} um)")
    for pair in (("u_chest_ram0", "u_chest_ram1"), ("u_robust_ram0", "u_robust_ram1"),
                 ("u_tmap_ram2", "u_tmap_ram0"), ("u_tmap_ram3", "u_tmap_ram1")):
        report.check(abs(boxes[pair[0]][0] - boxes[pair[1]][0]) < TOLERANCE, f"{pair[1]} over {pair[0]}")
    window = boxes["u_robust_ram0"][0] - boxes["u_chest_ram0"][2]
    report.check(window >= 100.0 - TOLERANCE, f"south pin window {window:.2f} um")

    # Halos: pin sides face the channels (north for MX, south for R0)
    cells = [(name, component_box(c, sizes)) for name, c in components.items()
             if sizes[c["master"]][2] != "BLOCK"]
    for name, (master, orient, row) in MACRO_ROWS.items():
        x0, y0, x1, y1 = boxes[name]
        pin_halo = settings["halo_tmap"] if row in ("upper", "north") else settings["halo_pin"]
        back = settings["halo_back"]
        side_halo = settings["halo_side"]
        below, above = (back, pin_halo) if orient == "FS" else (pin_halo, back)
        halo = (x0 - side_halo, y0 - below, x1 + side_halo, y1 + above)
        inside = [cell for cell, box in cells if overlaps(box, halo)]
        report.check(not inside, f"{name} halo clear ({len(inside)} cells{': ' + inside[0] if inside else ''})")

    # Pins
    windows = {
        "south": ("x", boxes["u_chest_ram0"][2], boxes["u_robust_ram0"][0]),
        "north": ("x", boxes["u_tmap_ram0"][2], keepout[0] if keepout else 0.0),
        "west": ("y", max(boxes["u_chest_ram0"][3], boxes["u_robust_ram0"][3]),
                 min(boxes["u_chest_ram1"][1], boxes["u_robust_ram1"][1])),
        "east": ("y", max(boxes["u_chest_ram0"][3], boxes["u_robust_ram0"][3]),
                 min(boxes["u_chest_ram1"][1], boxes["u_robust_ram1"][1])),
    }
    edge_of = {"south": die[1], "north": die[3], "west": die[0], "east": die[2]}
    signal_pins = {name: pin for name, pin in layout["pins"].items() if not pin["supply"]}
    assigned = set()
    for side, layers, buses in settings["pin_windows"]:
        names = [name for name in signal_pins
                 if any(name == bus or re.fullmatch(re.escape(bus) + r"\[\d+\]", name) for bus in buses)]
        axis, low, high = windows[side]
        bad_layer, bad_edge, bad_window, bad_limit = [], [], [], []
        for name in names:
            pin = signal_pins[name]
            assigned.add(name)
            if not pin["layers"] or any(layer not in layers for layer in pin["layers"]):
                bad_layer.append(name)
            across = pin["y"] if side in ("south", "north") else pin["x"]
            along = pin["x"] if axis == "x" else pin["y"]
            if abs(across - edge_of[side]) > 1.0:
                bad_edge.append(name)
            if not low <= along <= high:
                bad_window.append(name)
            if side in ("south", "north") and along > east_limit:
                bad_limit.append(name)
        report.check(names and not bad_layer, f"{side}: {len(names)} pins on {'/'.join(layers)} ({len(bad_layer)} off)")
        report.check(not bad_edge, f"{side}: pins on the {side} edge ({len(bad_edge)} off)")
        report.check(not bad_window, f"{side}: pins within {low:.1f} to {high:.1f} ({len(bad_window)} outside"
                     f"{': ' + bad_window[0] if bad_window else ''})")
        if side in ("south", "north"):
            report.check(not bad_limit, f"{side}: pins west of revision B's limit ({len(bad_limit)} east)")
    stray = sorted(set(signal_pins) - assigned)
    report.check(not stray, f"every signal pin in a window ({len(stray)} not{': ' + stray[0] if stray else ''})")
    if reference is not None:
        compare_pins(layout, reference, report)

    # Layers
    report.check(settings["signal_layers"] == "Metal2-Metal5", f"signal layers {settings['signal_layers']}")
    report.check("TopMetal2" not in layout["special_layers"], "no supply shape on TopMetal2")
    report.check("TopMetal1" in layout["special_layers"], "supply straps on TopMetal1")
    supply_pins = [pin for pin in layout["pins"].values() if pin["supply"]]
    report.check(supply_pins and all(set(pin["layers"]) <= {"TopMetal1"} for pin in supply_pins),
                 f"{len(supply_pins)} supply pins, all on TopMetal1")
    high_wires = sorted({name for name, net in layout["nets"].items()
                         if any(layer not in SIGNAL_LAYERS for layer in net["layers"])})
    report.check(not high_wires, f"signal wires on Metal1 to Metal5 only ({len(high_wires)} nets above)")

    check_chains(layout, settings, args, report)


def compare_pins(layout, reference, report):
    width = layout["die"][2] - layout["die"][0]
    width_a = reference["die"][2] - reference["die"][0]
    moved, east = [], []
    for name, pin in reference["pins"].items():
        if pin["supply"]:
            continue
        other = layout["pins"].get(name)
        if other is None:
            moved.append(name)
            continue
        if abs(pin["x"] - width_a) < 1.0:
            east.append((pin["y"], name))
            if abs(other["x"] - width) > 1.0 or abs(other["y"] - pin["y"]) > TOLERANCE or other["layers"] != pin["layers"]:
                moved.append(name)
        elif abs(other["x"] - pin["x"]) > TOLERANCE or abs(other["y"] - pin["y"]) > TOLERANCE or \
                other["layers"] != pin["layers"]:
            moved.append(name)
    report.check(not moved, f"north, south and west pins equal to revision A's, east pins in order on the east edge "
                 f"({len(moved)} differ{': ' + moved[0] if moved else ''})")


def check_chains(layout, settings, args, report):
    """Traces each chain from scan_in to scan_out through the SCD pins."""
    components = layout["components"]
    nets = layout["nets"]
    scan_masters = set(settings["scan_twins"])
    flops = {name for name, c in components.items() if c["master"] in scan_masters}
    loads = {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            loads.setdefault(net_name, []).append((inst, pin))
    pin_net = {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = net_name

    def through(master):
        """Output pin and inversion of a buffer or inverter that repair may have added."""
        if master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
            return "X", 0
        if master.startswith("sg13g2_inv"):
            return "Y", 1
        return None, 0

    def follow(net_name, seen, parity=0):
        """Loads of a net with their inversion, looking through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net_name, []):
            if inst == "PIN" or (inst, pin) in seen:
                continue
            output, inverts = through(components.get(inst, {}).get("master", ""))
            if output and pin != "A":
                continue
            if output:
                seen.add((inst, pin))
                if pin_net.get((inst, output)):
                    found += follow(pin_net[(inst, output)], seen, parity ^ inverts)
            else:
                found.append((inst, pin, parity))
        return found

    def reaches_port(net_name, port, seen, parity=0):
        if ("PIN", port) in nets.get(net_name, {"pins": []})["pins"]:
            return parity == 0
        for inst, pin in loads.get(net_name, []):
            output, inverts = through(components.get(inst, {}).get("master", ""))
            if output and pin == "A" and (inst, pin) not in seen:
                seen.add((inst, pin))
                if pin_net.get((inst, output)) and reaches_port(pin_net[(inst, output)], port, seen, parity ^ inverts):
                    return True
        return False

    chained = set()
    ports = sorted((name for name in layout["pins"] if name.startswith("scan_in[")),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    report.check(len(ports) == 9, f"{len(ports)} scan inputs")
    pattern = re.compile(settings["scan_first_stage_pattern"].replace("*", ".*"))
    lengths = []
    for port in ports:
        index = re.search(r"\d+", port).group()
        net_name = layout["pins"][port]["net"]
        chain = []
        while True:
            scan_loads = [(inst, parity) for inst, pin, parity in follow(net_name, set()) if pin == "SCD"]
            if len(scan_loads) != 1 or scan_loads[0][0] in chained or scan_loads[0][1]:
                break
            inst = scan_loads[0][0]
            chain.append(inst)
            chained.add(inst)
            net_name = pin_net.get((inst, "Q"))
            if net_name is None:
                break
        ends = bool(chain) and net_name is not None and reaches_port(net_name, f"scan_out[{index}]", set())
        report.check(ends, f"chain {index}: {len(chain)} flops from {port} to scan_out[{index}]")
        if chain:
            report.check(not pattern.fullmatch(chain[-1]), f"chain {index} ends on {chain[-1]}, no synchronizer's first stage")
        lengths.append(len(chain))
    enabled = {inst for inst, pin, parity in follow(layout["pins"]["scan_en"]["net"], set())
               if pin == "SCE" and parity == 0} if "scan_en" in layout["pins"] else set()
    if args.spares:
        if not os.path.exists(args.spares):
            raise CannotRun(f"missing spare plan {args.spares}")
        plan = json.load(open(args.spares))
        spare_flops = {cell["name"] for group in plan["groups"] for cell in group["cells"]
                       if cell["name"] in flops}
        idle = spare_flops - chained
        report.check(not (idle & enabled), f"{len(idle)} unused spare flops, off the chains and the scan enable "
                     f"({len(idle & enabled)} enabled)")
        flops = flops - idle
    report.check(flops <= enabled, f"every scan flop enabled from scan_en ({len(flops - enabled)} not)")
    missing = sorted(flops - chained)
    report.check(not missing, f"every scan flop in a chain ({len(missing)} not{': ' + missing[0] if missing else ''})")
    if args.chains:
        if not os.path.exists(args.chains):
            raise CannotRun(f"missing chain order {args.chains}")
        order = json.load(open(args.chains))
        for entry in order["chains"]:
            expected = lengths[entry["index"]] if entry["index"] < len(lengths) else -1
            report.check(entry["length"] == expected,
                         f"chain {entry['index']} order file lists {entry['length']} flops, layout {expected}")


if __name__ == "__main__":
    sys.exit(main())
