#!/usr/bin/env python3
"""Holds the hand-off views of one rxdm revision to each other and to the layout.

Exits with 1 on any miss and with 2 when a check cannot run.
"""

import argparse
import os
import re
import subprocess
import sys
from collections import OrderedDict
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "rxdm"
MODES = ("func", "shift")
MODEL_CORNERS = {"func": ("slow", "typ", "fast"), "shift": ("slow", "fast")}
TIMED_CORNERS = ("slow", "typ", "fast")
ITEMS = ("ports", "pins", "supply", "keepout", "spef", "sdc", "models")
EXCEPTION = (r"^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|"
             r"set_disable_timing|set_clock_groups|set_clock_sense)\b")

# Sign-off extracts the layout once and times each corner on that extraction with its capacitance
# scaled by these factors and its resistance as extracted.
SPEF_SCALES = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
SPEF_UNIT = re.compile(r"^\*C_UNIT\b.*$", re.M)
NOMINAL_SPEF = "rxdm_typ.spef"
CONSTRAINTS_TOP = "rxdm"

# Each timing session reports the wire capacitance of the clock input as it was read, which must
# follow the corner's unit.
PARASITICS_NET = "clk_core"
PARASITICS_TOLERANCE = 0.001

# The hand-off SDC names one reference register for every corner, where the block's own session
# picks the register nearest the mean at its corner. Their arrivals differ by a few ps, and a lost
# exception, budget or reference register moves a slack by far more.
SDC_TOLERANCE_NS = 0.010

# The wrapper gives each input the ideal edge and each output the 20 fF that the block's timing
# uses, so what is left is interpolation in the model's tables. A model written without the
# block's derates (55 to 170 ps at the slow corner) shows far beyond it.
MODEL_TOLERANCE_NS = 0.020

WRAPPER_FLOP = "sg13g2_dfrbpq_1"
WRAPPER_BUFFER = "sg13g2_buf_4"
WRAPPER_TIE = "sg13g2_tiehi"
WRAPPER_TOP = "rxdm_wrapper"
WRAPPER_INSTANCE = "u_block"


class CannotRun(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def result(self, item, faults, summary):
        for fault in faults[:20]:
            print(f"FAIL {item}: {fault}")
        if len(faults) > 20:
            print(f"FAIL {item}: and {len(faults) - 20} more")
        print(f"{'FAIL' if faults else 'PASS'} {item}: {summary}")
        if faults:
            self.failures += 1
        else:
            self.passes += 1


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


# Netlist

def read_netlist_ports(path):
    """{port: (direction, width)} of the top module."""
    text = read_text(path)
    module = re.search(rf"^module\s+{TOP}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CannotRun(f"{path}: no module {TOP}")
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                   module.group(1), re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise CannotRun(f"{path}: module {TOP} declares no ports")
    return ports


def bus_ports(bits):
    """{name: (direction, width)} from {bit name: direction}, bits joined into their bus."""
    grouped = {}
    for name, direction in bits.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        grouped.setdefault(base, []).append((index, direction))
    ports = {}
    for base, members in grouped.items():
        directions = {direction for _, direction in members}
        indices = sorted(index for index, _ in members if index is not None)
        if len(directions) != 1:
            ports[base] = ("mixed", len(members))
        elif indices and indices == list(range(len(members))):
            ports[base] = (directions.pop(), len(members))
        elif not indices and len(members) == 1:
            ports[base] = (directions.pop(), 1)
        else:
            ports[base] = (directions.pop(), f"bits {indices}")
    return ports


# DEF

ORIENTATIONS = {
    "N": (1, 0, 0, 1), "W": (0, -1, 1, 0), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FW": (0, 1, 1, 0), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0),
}


def tokens_of(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


def section(text, name, path):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
    if not found:
        raise CannotRun(f"{path}: no {name} section")
    return found.group(1)


def box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


class Def:
    """Die, pins, blockages and supply straps of a DEF, in database units from the die's lower left."""

    def __init__(self, path):
        self.path = path
        text = read_text(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
        if not units or not die:
            raise CannotRun(f"{path}: no UNITS or DIEAREA")
        self.scale = int(units.group(1))
        points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
        self.origin = (min(points[0::2]), min(points[1::2]))
        self.die = (0, 0, max(points[0::2]) - self.origin[0], max(points[1::2]) - self.origin[1])
        self.pins = self.read_pins(section(text, "PINS", path))
        self.placement_blockages, self.layer_blockages = self.read_blockages(text)
        self.straps = self.read_straps(section(text, "SPECIALNETS", path))

    def local(self, x, y):
        return x - self.origin[0], y - self.origin[1]

    def read_pins(self, body):
        pins = {}
        for statement in body.split(";"):
            tokens = tokens_of(statement)
            if not tokens:
                continue
            if tokens[0] != "-":
                raise CannotRun(f"{self.path}: cannot read pin statement '{statement.strip()[:60]}'")
            name = tokens[1].replace("\\", "")
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            ports = []
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token == "+" and tokens[index + 1] == "PORT":
                    ports.append({"shapes": [], "at": None})
                    index += 2
                    continue
                if token in ("DIRECTION", "USE"):
                    pin[token.lower()] = tokens[index + 1]
                    index += 2
                    continue
                if token == "LAYER":
                    if not ports:
                        ports.append({"shapes": [], "at": None})
                    layer = tokens[index + 1]
                    index += 2
                    while tokens[index] != "(":
                        index += 2
                    values = [int(value) for value in tokens[index:index + 8] if value not in "()"]
                    ports[-1]["shapes"].append((layer, values))
                    index += 8
                    continue
                if token == "POLYGON":
                    raise CannotRun(f"{self.path}: pin {name} has a polygon, which this check does not read")
                if token in ("PLACED", "FIXED", "COVER"):
                    if not ports:
                        ports.append({"shapes": [], "at": None})
                    ports[-1]["at"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                    index += 6
                    continue
                index += 1
            for port in ports:
                if port["at"] is None or not port["shapes"]:
                    raise CannotRun(f"{self.path}: pin {name} is not placed or has no shape")
                x, y, orient = port["at"]
                a, b, c, d = ORIENTATIONS[orient]
                for layer, (x0, y0, x1, y1) in port["shapes"]:
                    corners = [self.local(x + a * px + b * py, y + c * px + d * py) for px, py in ((x0, y0), (x1, y1))]
                    pin["shapes"].append((layer, box(*corners[0], *corners[1])))
            pin["shapes"].sort()
            pins[name] = pin
        return pins

    def read_blockages(self, text):
        found = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES", text, re.M | re.S)
        placement, layers = [], []
        if not found:
            return placement, layers
        for statement in found.group(1).split(";"):
            tokens = tokens_of(statement)
            if not tokens:
                continue
            if tokens[0] != "-" or tokens[1] not in ("LAYER", "PLACEMENT"):
                raise CannotRun(f"{self.path}: cannot read blockage '{statement.strip()[:60]}'")
            if "POLYGON" in tokens:
                raise CannotRun(f"{self.path}: a blockage is a polygon, which this check does not read")
            rects = []
            for at in [i for i, token in enumerate(tokens) if token == "RECT"]:
                values = [int(value) for value in tokens[at + 1:at + 9] if value not in "()"]
                rects.append(box(*self.local(*values[:2]), *self.local(*values[2:])))
            if tokens[1] == "PLACEMENT":
                placement.extend(rects)
            else:
                layers.extend((tokens[2], rect) for rect in rects)
        return placement, layers

    def read_straps(self, body):
        """{net: [(layer, box)]} of the special wires on TopMetal1 and above."""
        straps = {}
        for statement in body.split(";"):
            tokens = tokens_of(statement)
            if not tokens:
                continue
            net = tokens[1]
            layer, width, last = None, 0, None
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                    layer, width, last = tokens[index + 1], int(tokens[index + 2]), None
                    index += 3
                    continue
                if token == "SHIELD":
                    layer, width, last = tokens[index + 2], int(tokens[index + 3]), None
                    index += 4
                    continue
                if token == "RECT":
                    values = [int(value) for value in tokens[index + 2:index + 10] if value not in "()"]
                    straps.setdefault(net, []).append((tokens[index + 1], box(*self.local(*values[:2]),
                                                                              *self.local(*values[2:]))))
                    layer = None
                    index += 10
                    continue
                if token == "POLYGON" and tokens[index + 1].startswith("Top"):
                    raise CannotRun(f"{self.path}: {net} has a polygon on {tokens[index + 1]}")
                if token == "(" and layer is not None:
                    close = tokens.index(")", index)
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None and layer.startswith("Top"):
                        half = width // 2
                        x0, y0 = self.local(*last)
                        x1, y1 = self.local(x, y)
                        if x0 == x1:
                            rect = box(x0 - half, y0, x1 + half, y1)
                        else:
                            rect = box(x0, y0 - half, x1, y1 + half)
                        straps.setdefault(net, []).append((layer, rect))
                    last = (x, y)
                    index = close + 1
                    continue
                if token == "+" or token.startswith("+"):
                    layer = None if tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "PROPERTY") else layer
                index += 1
        return straps


# LEF

class Lef:
    """Pins and obstructions of the abstract, in database units of the DEF's scale."""

    def __init__(self, path, scale):
        self.path = path
        text = read_text(path)
        macro = re.search(rf"^\s*MACRO\s+{TOP}\s*$(.*?)^\s*END\s+{TOP}\s*$", text, re.M | re.S)
        if not macro:
            raise CannotRun(f"{path}: no MACRO {TOP}")
        body = macro.group(1)
        origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
        self.offset = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
        self.scale = scale
        self.pins = {}
        for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"USE\s+(\w+)", pin_body)
            self.pins[name] = {
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
                "shapes": sorted(self.shapes(pin_body)),
            }
        obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
        self.obstructions = self.shapes(obstruction.group(1)) if obstruction else []
        if not self.pins:
            raise CannotRun(f"{path}: MACRO {TOP} has no pins")

    def shapes(self, body):
        found = []
        layer = None
        words = body.replace(";", " ; ").split()
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            elif word == "RECT":
                values = words[index + 1:words.index(";", index)]
                if values[0] == "MASK":
                    values = values[2:]
                x0, y0, x1, y1 = (round((float(value) + self.offset[i % 2]) * self.scale)
                                  for i, value in enumerate(values))
                found.append((layer, box(x0, y0, x1, y1)))
            elif word in ("POLYGON", "VIA"):
                raise CannotRun(f"{self.path}: a {word} in the abstract, which this check does not read")
        return found


# Liberty

def liberty_groups(text, path):
    """Nested (kind, argument, attributes, groups) of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;|(\}))')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise CannotRun(f"{path}: cannot read '{text[position:position + 60].strip()}'")
        position = match.end()
        if match.group(6):
            stack.pop()
            if not stack:
                raise CannotRun(f"{path}: unbalanced braces")
        elif match.group(1):
            argument = match.group(2).strip().strip('"')
            if match.group(3) == "{":
                group = (match.group(1), argument, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            else:
                stack[-1][2].setdefault(match.group(1), argument)
        else:
            stack[-1][2][match.group(4)] = match.group(5).strip('"')
    if len(stack) != 1:
        raise CannotRun(f"{path}: unbalanced braces")
    return root


class Model:
    def __init__(self, path):
        self.path = path
        root = liberty_groups(read_text(path), path)
        libraries = [group for group in root[3] if group[0] == "library"]
        if len(libraries) != 1:
            raise CannotRun(f"{path}: expected one library")
        library = libraries[0]
        self.library = library[1]
        widths = {group[1]: int(group[2]["bit_width"]) for group in library[3] if group[0] == "type"}
        cells = [group for group in library[3] if group[0] == "cell"]
        self.cells = [cell[1] for cell in cells]
        self.bits = {}
        self.buses = {}
        self.arcs = {}
        for cell in cells[:1]:
            for group in cell[3]:
                if group[0] == "pin":
                    self.add_pin(group, group[2].get("direction"))
                elif group[0] == "bus":
                    bus_type = group[2].get("bus_type")
                    if bus_type not in widths:
                        raise CannotRun(f"{path}: bus {group[1]} has no type")
                    self.buses[group[1]] = (group[2].get("direction"), widths[bus_type])
                    for member in group[3]:
                        if member[0] == "pin":
                            self.add_pin(member, member[2].get("direction", group[2].get("direction")))

    def add_pin(self, group, direction):
        self.bits[group[1]] = direction
        self.arcs[group[1]] = [(timing[2].get("related_pin"), timing[2].get("timing_type", "combinational"))
                               for timing in group[3] if timing[0] == "timing"]

    def ports(self):
        ports = bus_ports({name: direction for name, direction in self.bits.items()})
        for bus, (direction, width) in self.buses.items():
            if ports.get(bus) != (direction, width):
                ports[bus] = (direction, f"bus type {width}, pins {ports.get(bus)}")
        return ports


# Hand-off SDC

def expand(names, widths):
    ports = []
    for name in names.split():
        match = re.match(r"^(\w+)\[\*\]$", name)
        if match and match.group(1) in widths:
            ports.extend(f"{match.group(1)}[{index}]" for index in range(widths[match.group(1)]))
        else:
            ports.append(name)
    return ports


class Constraints:
    """What the view check needs of a hand-off SDC: clocks, cases, load and port budgets."""

    def __init__(self, path, widths):
        self.path = path
        text = re.sub(r"\\\n\s*", " ", read_text(path))
        self.periods = dict(re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M))
        self.clock_lines = re.findall(r"^(?:create_clock|set_clock_uncertainty) .*$", text, re.M)
        self.cases = {port: value for value, port in
                      re.findall(r"^set_case_analysis ([01]) \[get_ports \{(\w+)\}\]", text, re.M)}
        loads = set(re.findall(r"^set_load -pin_load (\S+) ", text, re.M))
        if len(loads) != 1 or not self.periods:
            raise CannotRun(f"{path}: expected clocks and one output load")
        self.load = float(loads.pop())
        self.derates = dict(re.findall(r"^set_timing_derate -(early|late) (\S+)$", text, re.M))
        self.budgets = {}
        for kind, value, clock, side, names in re.findall(
                r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*"
                r"\[get_ports \{([^}]+)\}\]$", text, re.M):
            for port in expand(names, widths):
                budget = self.budgets.setdefault(port, {"kind": kind, "clock": clock})
                if budget["clock"] != clock or budget["kind"] != kind:
                    raise CannotRun(f"{path}: {port} has budgets against more than one clock")
                budget[side] = float(value)
        for port, budget in self.budgets.items():
            if "min" not in budget or "max" not in budget:
                raise CannotRun(f"{path}: {port} lacks a -min or -max delay")


# Timing sessions

def read_table(path):
    """Rows of a timing session's output: worst, reference, port, pin and unannotated lines."""
    table = {"worst": {}, "reference": {}, "port": {}, "pin": {}, "unannotated": [], "warnings": [],
             "parasitics": None}
    inside_sdc = False
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if line == "sdc begin":
            inside_sdc = True
        elif line == "sdc end":
            inside_sdc = False
        elif inside_sdc and re.search(r"warning|error", line, re.I):
            table["warnings"].append(line.strip())
        elif fields[0] == "worst" and len(fields) == 3:
            table["worst"][fields[1]] = float(fields[2])
        elif fields[0] == "reference" and len(fields) == 5:
            table["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif fields[0] in ("port", "pin") and len(fields) == 4:
            table[fields[0]][fields[1]] = tuple(slack(value) for value in fields[2:])
        elif fields[0] == "unannotated" and len(fields) == 3:
            table["unannotated"].append((fields[1], int(fields[2])))
        elif fields[0] == "parasitics" and len(fields) == 3:
            table["parasitics"] = (fields[1], float(fields[2]))
    return table


def slack(value):
    return None if value in ("INF", "-INF", "") else float(value)


def run_session(command, script, environment, log):
    env = dict(os.environ, **environment)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command + [os.path.join(ROOT, "scripts", script)], env=env, stdout=stream,
                                    stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        except OSError as error:
            raise CannotRun(f"cannot start {command[0]}: {error.strerror}")
    text = read_text(log)
    if result.returncode != 0 or re.search(r"^(\[ERROR|Error)", text, re.M):
        tail = "; ".join(text.strip().splitlines()[-3:])
        raise CannotRun(f"{script} failed (exit {result.returncode}), see {log}: {tail}")
    return read_table(log)


def run_sessions(jobs, count):
    """Runs {key: (command, script, environment, log)} two or more at a time."""
    with ThreadPoolExecutor(max_workers=count) as pool:
        futures = {key: pool.submit(run_session, *job) for key, job in jobs.items()}
        return {key: future.result() for key, future in futures.items()}


def worst_port(ports, side, budgeted):
    values = [slacks[side] for port, slacks in ports.items() if port in budgeted and slacks[side] is not None]
    return min(values) if values else None


def without_drivers(source, target):
    with open(target, "w") as stream:
        stream.writelines(line for line in read_text(source).splitlines(keepends=True)
                          if not line.startswith("set_driving_cell"))


def corner_spef(views, corner):
    return os.path.join(views, f"{TOP}_{corner}.spef")


def time_views(args, views, revision, bare_too):
    """The block on the committed SDC as sign-off reads it, and the hand-off netlist on the hand-off
    SDC, at each mode and timed corner with that corner's SPEF. The netlist is timed without the
    driving cells too at each corner that has a model."""
    for corner in TIMED_CORNERS:
        if not os.path.isfile(corner_spef(views, corner)):
            raise CannotRun(f"no {os.path.basename(corner_spef(views, corner))} to time the {corner} corner with")
    jobs = {}
    for mode in MODES:
        handoff = os.path.join(views, f"{TOP}_{mode}.sdc")
        bare = os.path.join(args.work, f"{TOP}_{mode}_bare.sdc")
        without_drivers(handoff, bare)
        for corner in TIMED_CORNERS:
            common = {"CHECK_CORNER": corner, "REVISION": revision, "CHECK_SPEF": corner_spef(views, corner),
                      "CHECK_NET": PARASITICS_NET}
            jobs[("block", mode, corner)] = (
                args.openroad, "check_views_timing.tcl",
                dict(common, CHECK_DEF=os.path.join(views, "final.def"),
                     CHECK_SDC=args.mode_sdc.get(mode, os.path.join(args.constraints, f"{CONSTRAINTS_TOP}_{mode}.sdc"))),
                os.path.join(args.work, f"block_{mode}_{corner}.log"))
            sessions = [("handoff", handoff)]
            if bare_too and corner in MODEL_CORNERS[mode]:
                sessions.append(("bare", bare))
            for name, sdc in sessions:
                jobs[(name, mode, corner)] = (
                    args.sta, "check_views_timing.tcl",
                    dict(common, CHECK_NETLIST=os.path.join(views, "final.v"), CHECK_SDC=sdc),
                    os.path.join(args.work, f"{name}_{mode}_{corner}.log"))
    return run_sessions(jobs, args.jobs)


# Items

def check_ports(report, netlist, layout, abstract, models):
    expected = netlist
    sources = {
        "DEF": bus_ports({name: pin["direction"].lower() for name, pin in layout.pins.items()
                          if pin["use"] not in ("POWER", "GROUND")}),
        "LEF": bus_ports({name: pin["direction"].lower() for name, pin in abstract.pins.items()
                          if pin["use"] not in ("POWER", "GROUND")}),
    }
    for path, model in models.items():
        sources[os.path.basename(path)] = model.ports()
    faults = []
    for source, ports in sources.items():
        for name in sorted(set(expected) | set(ports)):
            if name not in ports:
                faults.append(f"{name} missing from {source}")
            elif name not in expected:
                faults.append(f"{name} in {source} but not in the netlist")
            elif ports[name] != expected[name]:
                faults.append(f"{name} is {ports[name][0]} width {ports[name][1]} in {source}, "
                              f"{expected[name][0]} width {expected[name][1]} in the netlist")
    report.result("ports", faults, f"{len(expected)} ports of the netlist, with direction and width, "
                                   f"in the DEF, the LEF and {len(models)} Liberty models")


def um(value, scale):
    return f"{value / scale:.3f}"


def describe(shapes, scale):
    return ", ".join(f"{layer} ({', '.join(um(v, scale) for v in rect)})" for layer, rect in shapes)


def edge(rect, die):
    x0, y0, x1, y1 = rect
    sides = [name for name, touches in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                        ("south", y0 <= die[1]), ("north", y1 >= die[3])) if touches]
    return sides[0] if len(sides) == 1 else None


def check_pins(report, layout, abstract, reference):
    faults = []
    signals = [name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    for name in sorted(signals):
        lef = abstract.pins.get(name)
        if lef is None:
            continue
        if lef["shapes"] != layout.pins[name]["shapes"]:
            faults.append(f"{name}: LEF {describe(lef['shapes'], layout.scale)}, "
                          f"DEF {describe(layout.pins[name]['shapes'], layout.scale)}")
    summary = f"{len(signals)} signal pins of the LEF on the DEF's layer and box"

    if reference is not None:
        shift = layout.die[2] - reference.die[2]
        if layout.die[3] != reference.die[3]:
            faults.append(f"die height {um(layout.die[3], layout.scale)} um, "
                          f"reference {um(reference.die[3], layout.scale)} um")
        moved = kept = 0
        for name in sorted(set(signals) | {n for n, p in reference.pins.items() if p["use"] not in ("POWER", "GROUND")}):
            if name not in reference.pins or name not in abstract.pins:
                faults.append(f"{name}: in only one of revision B's LEF and the reference DEF")
                continue
            old = reference.pins[name]["shapes"]
            sides = {edge(rect, reference.die) for _, rect in old}
            if len(sides) != 1 or None in sides:
                faults.append(f"{name}: not on one edge of the reference die")
                continue
            side = sides.pop()
            dx = shift if side == "east" else 0
            wanted = sorted((layer, (x0 + dx, y0, x1 + dx, y1)) for layer, (x0, y0, x1, y1) in old)
            if abstract.pins[name]["shapes"] != wanted:
                faults.append(f"{name}: {side} pin at {describe(abstract.pins[name]['shapes'], layout.scale)}, "
                              f"expected {describe(wanted, layout.scale)}")
            elif side == "east":
                moved += 1
            else:
                kept += 1
        summary += (f"; against the reference DEF, {kept} north, south and west pins identical and "
                    f"{moved} east pins moved by the edge shift of {um(shift, layout.scale)} um")
    report.result("pins", faults, summary)


def check_supply(report, layout, abstract):
    faults = []
    counts = []
    for net in ("VDD", "VSS"):
        pin = abstract.pins.get(net)
        if pin is None:
            faults.append(f"no {net} pin in the LEF")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {"TopMetal1"}:
            faults.append(f"{net} pin on {sorted(layers)}, not TopMetal1 alone")
        straps = sorted(shape for shape in layout.straps.get(net, []) if shape[0] == "TopMetal1")
        if not straps:
            faults.append(f"no TopMetal1 strap of {net} in the DEF")
        for shape in sorted(set(straps) - set(pin["shapes"])):
            faults.append(f"{net} strap {describe([shape], layout.scale)} is no LEF pin shape")
        for shape in sorted(set(pin["shapes"]) - set(straps)):
            faults.append(f"{net} pin shape {describe([shape], layout.scale)} is no strap of the DEF")
        counts.append(f"{net} {len(pin['shapes'])} straps")
    for name, pin in abstract.pins.items():
        for layer, rect in pin["shapes"]:
            if layer == "TopMetal2":
                faults.append(f"pin {name} has a TopMetal2 shape")
    for layer, rect in abstract.obstructions:
        if layer == "TopMetal2":
            faults.append(f"TopMetal2 obstruction {describe([(layer, rect)], layout.scale)}")
    for net, shapes in layout.straps.items():
        if any(layer == "TopMetal2" for layer, _ in shapes):
            faults.append(f"{net} has TopMetal2 wiring in the DEF")
    report.result("supply", faults, f"{', '.join(counts)} on TopMetal1 as in the DEF; nothing on TopMetal2")


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def check_keepout(report, layout, abstract):
    faults = []
    north = [rect for rect in layout.placement_blockages if rect[3] == layout.die[3]]
    if len(north) != 1:
        report.result("keepout", [f"{len(north)} placement blockages on the north edge of the DEF, expected one"],
                      "keep-out not found")
        return
    square = north[0]
    size = f"x {um(square[0], layout.scale)} to {um(square[2], layout.scale)} um, " \
           f"{um(square[3] - square[1], layout.scale)} um from the north edge"
    if square[2] - square[0] != square[3] - square[1]:
        faults.append(f"the keep-out ({size}) is not square")
    reserved = sorted({layer for layer, rect in layout.layer_blockages if overlaps(rect, square)})
    for layer, rect in layout.layer_blockages:
        if overlaps(rect, square) and not inside(square, rect) and rect != square:
            faults.append(f"{layer} blockage {describe([(layer, rect)], layout.scale)} covers only part of the keep-out")
    if not reserved:
        faults.append("the DEF has no routing blockage inside the keep-out, so no layer is reserved for the monitor")
    for layer in reserved:
        blocked = [rect for shape_layer, rect in abstract.obstructions if shape_layer == layer and overlaps(rect, square)]
        if blocked:
            faults.append(f"{layer} obstruction {describe([(layer, blocked[0])], layout.scale)} covers the keep-out")
        for name, pin in abstract.pins.items():
            for shape_layer, rect in pin["shapes"]:
                if shape_layer == layer and overlaps(rect, square):
                    faults.append(f"pin {name} has a {layer} shape inside the keep-out")
    report.result("keepout", faults, f"keep-out {size}, " + (f"reserved layers {', '.join(reserved)} free in the LEF"
                                                             if reserved else "no layer reserved"))


def spef_unit(text, label, faults):
    """Start, end, written value, value and unit of a SPEF's one capacitance unit line."""
    lines = list(SPEF_UNIT.finditer(text))
    if len(lines) != 1:
        faults.append(f"{label}: {len(lines)} capacitance unit lines, expected one")
        return None
    fields = lines[0].group(0).split()
    if len(fields) != 3 or not re.match(r"^[0-9.]+(e[-+]?[0-9]+)?$", fields[1]):
        faults.append(f"{label}: cannot read '{lines[0].group(0)}'")
        return None
    return lines[0].start(), lines[0].end(), fields[1], float(fields[1]), fields[2]


def check_spef(report, views):
    faults = []
    nominal = read_text(os.path.join(views, NOMINAL_SPEF))
    unit = spef_unit(nominal, NOMINAL_SPEF, faults)
    if unit is None:
        report.result("spef", faults, "no nominal capacitance unit to scale")
        return
    start, end, _, value, name = unit
    for corner, scale in SPEF_SCALES.items():
        path = corner_spef(views, corner)
        label = os.path.basename(path)
        if not os.path.isfile(path):
            faults.append(f"{label} is missing")
            continue
        text = read_text(path)
        found = spef_unit(text, label, faults)
        if found is None:
            continue
        corner_start, corner_end, written, corner_value, corner_name = found
        wanted = value * scale
        if corner_name != name or abs(corner_value - wanted) > 1e-9 * wanted:
            faults.append(f"{label}: capacitance unit {written} {corner_name}, expected {wanted:g} {name}, "
                          f"{scale:g} times {NOMINAL_SPEF}'s")
        if text[:corner_start] != nominal[:start] or text[corner_end:] != nominal[end:]:
            line = next((number for number, (ours, theirs) in
                         enumerate(zip(text.splitlines(), nominal.splitlines()), 1)
                         if ours != theirs and not ours.startswith("*C_UNIT")),
                        min(text.count("\n"), nominal.count("\n")) + 1)
            faults.append(f"{label} differs from {NOMINAL_SPEF} beyond the capacitance unit, first at line {line}")
    scaled = ", ".join(f"{corner} {value * scale:g} {name}" for corner, scale in SPEF_SCALES.items())
    report.result("spef", faults, f"each corner's SPEF is {NOMINAL_SPEF} with its capacitance unit scaled as "
                                  f"sign-off scales it ({scaled}), and nothing else changed")


def check_parasitics(tables, faults):
    """Each session read its own corner's SPEF, and the timer saw the capacitance scaled by it."""
    rows = []
    for mode in MODES:
        for source in ("handoff", "block"):
            wires = {}
            for corner in TIMED_CORNERS:
                seen = tables[(source, mode, corner)]["parasitics"]
                wanted = os.path.basename(corner_spef("", corner))
                if seen is None or seen[0] != wanted:
                    faults.append(f"{mode} {corner}: the {source} session read {seen and seen[0]}, not {wanted}")
                    continue
                wires[corner] = seen[1]
            typical = wires.get("typ")
            for corner, wire in wires.items() if typical else ():
                expected = SPEF_SCALES[corner] / SPEF_SCALES["typ"]
                if abs(wire / typical / expected - 1) > PARASITICS_TOLERANCE:
                    faults.append(f"{mode} {corner}: {PARASITICS_NET} wire capacitance {1000 * wire:.3f} fF in the "
                                  f"{source} session, {wire / typical:.4f} times typical, expected {expected:g}")
            rows.append((mode, source, wires))
    return rows


def check_sdc(report, views, widths, tables):
    faults = []
    parasitics = check_parasitics(tables, faults)
    rows = []
    for mode in MODES:
        sdc = os.path.join(views, f"{TOP}_{mode}.sdc")
        text = read_text(sdc)
        budgeted = Constraints(sdc, {name: width for name, (_, width) in widths.items()}).budgets
        for forbidden in (r"^\s*source\b", r"\$::|\benv\(", r"^\s*set\s+\w+\s",
                          r"\b(at_mean_arrival|mean_clock_arrival|expr)\b"):
            if re.search(forbidden, text, re.M):
                faults.append(f"{os.path.basename(sdc)} is not self-contained: it matches /{forbidden}/")
        lines = text.splitlines()
        exceptions = [index for index, line in enumerate(lines) if re.match(EXCEPTION, line)]
        unexplained = [lines[index] for index in exceptions
                       if index == 0 or not re.match(r"^# .*\.$", lines[index - 1])]
        for line in unexplained:
            faults.append(f"{os.path.basename(sdc)}: no reason above '{line[:80]}'")
        for corner in TIMED_CORNERS:
            plain = tables[("handoff", mode, corner)]
            block = tables[("block", mode, corner)]
            for warning in plain["warnings"]:
                faults.append(f"{mode} {corner}: {warning}")
            for table, source in ((plain, "hand-off netlist"), (block, "routed DEF")):
                for pin, loads in table["unannotated"]:
                    if loads:
                        faults.append(f"{mode} {corner}: {pin} drives {loads} loads without parasitics in the {source}")
            if len(plain["port"]) != len(widths_to_bits(widths)):
                faults.append(f"{mode} {corner}: {len(plain['port'])} ports timed, "
                              f"expected {len(widths_to_bits(widths))}")
            apart = [(abs(plain["port"][port][side] - block["port"][port][side]), port, side)
                     for port in budgeted for side in (0, 1)
                     if port in plain["port"] and port in block["port"]
                     and plain["port"][port][side] is not None and block["port"][port][side] is not None]
            for name, handoff, own in (
                    ("setup", plain["worst"].get("setup"), block["worst"].get("setup")),
                    ("hold", plain["worst"].get("hold"), block["worst"].get("hold")),
                    ("port setup", worst_port(plain["port"], 0, budgeted), worst_port(block["port"], 0, budgeted)),
                    ("port hold", worst_port(plain["port"], 1, budgeted), worst_port(block["port"], 1, budgeted))):
                if handoff is None or own is None:
                    faults.append(f"{mode} {corner} {name}: no slack (hand-off {handoff}, block {own})")
                    continue
                rows.append((mode, corner, name, handoff, own))
                if abs(handoff - own) > SDC_TOLERANCE_NS:
                    faults.append(f"{mode} {corner} {name} slack {handoff:.4f} ns with the hand-off SDC, "
                                  f"{own:.4f} ns for the block")
            if apart:
                worst_apart = max(apart)
                rows.append((mode, corner, "any port", None, worst_apart))
                if worst_apart[0] > SDC_TOLERANCE_NS:
                    faults.append(f"{mode} {corner}: {worst_apart[1]} {('setup', 'hold')[worst_apart[2]]} slack "
                                  f"apart by {worst_apart[0] * 1000:.1f} ps")
    print(f"{'mode':6} {'session':8} " + " ".join(f"{PARASITICS_NET + ' ' + corner:>15}" for corner in TIMED_CORNERS))
    for mode, source, wires in parasitics:
        print(f"{mode:6} {source:8} " + " ".join(f"{1000 * wires[corner]:12.3f} fF" if corner in wires else f"{'-':>15}"
                                             for corner in TIMED_CORNERS))
    print(f"{'mode':6} {'corner':6} {'slack':11} {'hand-off':>9} {'block':>9} {'apart':>8}")
    for mode, corner, name, handoff, own in rows:
        if handoff is None:
            distance, port, side = own
            print(f"{mode:6} {corner:6} {name:11} {port + ' ' + ('setup', 'hold')[side]:>19} {1000 * distance:6.1f}ps")
        else:
            print(f"{mode:6} {corner:6} {name:11} {handoff:9.4f} {own:9.4f} {1000 * (handoff - own):6.1f}ps")
    report.result("sdc", faults, f"hand-off SDCs load in a plain timing session without a warning, every exception "
                                 f"with its reason, and give the block's slacks within {SDC_TOLERANCE_NS * 1000:.0f} ps "
                                 f"at the {', '.join(TIMED_CORNERS)} corners, each with its own SPEF")


def widths_to_bits(widths):
    return [name if width == 1 else f"{name}[{index}]" for name, (_, width) in widths.items()
            for index in range(width if isinstance(width, int) else 1)]


def write_wrapper(path_v, path_sdc, widths, constraints, bare):
    """A register drives each budgeted input and a register captures each budgeted output, their
    clocks at the block's reference register and their own delay and check the port budgets."""
    clocks = sorted(constraints.periods)
    body = [f"  {WRAPPER_TIE} tie (.L_HI(tie_high));"]
    for clock in clocks:
        body.append(f"  {WRAPPER_BUFFER} launch_{clock} (.A({clock}), .X(launch_{clock}_tree));")
        body.append(f"  {WRAPPER_BUFFER} capture_{clock} (.A({clock}), .X(capture_{clock}_tree));")
    connections, statics, wires = [], [], ["tie_high"]
    launch, capture = [], []
    for name, (direction, width) in widths.items():
        nets = []
        for bit in ([name] if width == 1 else [f"{name}[{index}]" for index in range(width)]):
            net = re.sub(r"\W+", "_", bit).strip("_")
            budget = constraints.budgets.get(bit)
            if bit in clocks:
                nets.append(bit)
            elif budget is None and direction == "input":
                statics.append(net)
                nets.append(net)
            elif budget is None:
                nets.append(f"open_{net}")
                wires.append(f"open_{net}")
            elif direction == "input":
                body.append(f"  {WRAPPER_FLOP} launch_{net} (.CLK(launch_{budget['clock']}_tree), .D(data_in), "
                            f".RESET_B(tie_high), .Q(to_{net}));")
                nets.append(f"to_{net}")
                wires.append(f"to_{net}")
                launch.append((net, budget))
            else:
                body.append(f"  {WRAPPER_FLOP} capture_{net} (.CLK(capture_{budget['clock']}_tree), .D(from_{net}), "
                            f".RESET_B(tie_high), .Q());")
                nets.append(f"from_{net}")
                wires.append(f"from_{net}")
                capture.append((net, budget))
        connections.append(f".{name}({nets[0] if width == 1 else '{' + ', '.join(reversed(nets)) + '}'})")
    wires += [f"{side}_{clock}_tree" for clock in clocks for side in ("launch", "capture")]
    inputs = clocks + ["data_in"] + statics
    with open(path_v, "w") as stream:
        stream.write(f"module {WRAPPER_TOP} ({', '.join(inputs)});\n")
        stream.write("".join(f"  input {name};\n" for name in inputs))
        stream.write("".join(f"  wire {name};\n" for name in wires))
        stream.write("\n".join(body) + "\n")
        stream.write(f"  {TOP} {WRAPPER_INSTANCE} ({', '.join(connections)});\n")
        stream.write("endmodule\n")

    lines = ["# clocks"] + list(constraints.clock_lines) + ["set_propagated_clock [all_clocks]"]
    lines += [f"set_case_analysis {value} [get_ports {{{port}}}]" for port, value in constraints.cases.items()]
    lines.append("")
    lines.append("# Launch registers see the reference register's late arrival in setup checks and its early")
    lines.append("# arrival in hold checks. Capture registers see the reverse, as the timer reads an output delay")
    lines.append("# against a reference register.")
    for clock in clocks:
        if clock not in bare["reference"]:
            raise CannotRun(f"no reference register of {clock} in the block's timing")
        _, early, late = bare["reference"][clock]
        for side, launch_latency, capture_latency in (("min", early, late), ("max", late, early)):
            lines.append(f"set_assigned_delay -cell -{side} -from [get_pins launch_{clock}/A] "
                         f"-to [get_pins launch_{clock}/X] {launch_latency}")
            lines.append(f"set_assigned_delay -cell -{side} -from [get_pins capture_{clock}/A] "
                         f"-to [get_pins capture_{clock}/X] {capture_latency}")
    lines.append("")
    lines.append("# The model's clock-to-output arcs are nominal, so they take the block's derates as the chip's own would.")
    for side, factor in sorted(constraints.derates.items()):
        lines.append(f"set_timing_derate -cell_delay -{side} {factor} [get_cells {WRAPPER_INSTANCE}]")
    lines.append("")
    lines.append("# port budgets")
    for net, budget in launch:
        for side in ("max", "min"):
            lines.append(f"set_assigned_delay -cell -{side} -from [get_pins launch_{net}/CLK] "
                         f"-to [get_pins launch_{net}/Q] {budget[side]}")
    lines.append(f"set_assigned_transition 0 [get_pins {{{' '.join(f'launch_{net}/Q' for net, _ in launch)}}}]")
    for net, budget in capture:
        lines.append(f"set_assigned_check -setup -from [get_pins capture_{net}/CLK] "
                     f"-to [get_pins capture_{net}/D] {budget['max']}")
        lines.append(f"set_assigned_check -hold -from [get_pins capture_{net}/CLK] "
                     f"-to [get_pins capture_{net}/D] {-budget['min']}")
    lines.append("")
    lines.append("# Each capture register's input is part of the block's output load.")
    flop_input = f"[get_property [lindex [get_lib_pins */{WRAPPER_FLOP}/D] 0] capacitance]"
    nets = " ".join(f"from_{net}" for net, _ in capture)
    lines.append(f"set_load [expr {{{constraints.load} - {flop_input}}}] [get_nets {{{nets}}}]")
    with open(path_sdc, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def check_models(report, views, args, revision, widths, tables):
    faults = []
    letter = revision.lower()
    jobs = {}
    budgets = {}
    for mode in MODES:
        constraints = Constraints(os.path.join(views, f"{TOP}_{mode}.sdc"), {n: w for n, (_, w) in widths.items()})
        budgets[mode] = constraints.budgets
        for corner in MODEL_CORNERS[mode]:
            name = f"{TOP}_{letter}_{mode}_{corner}"
            path = os.path.join(views, f"{name}.lib")
            model = Model(path)
            if model.library != name or model.cells != [TOP]:
                faults.append(f"{name}.lib: library {model.library} with cells {model.cells}")
            for port, budget in constraints.budgets.items():
                wanted = {("input", "setup_rising"), ("input", "hold_rising"), ("output", "rising_edge")}
                types = {timing_type for related, timing_type in model.arcs.get(port, [])
                         if related == budget["clock"]}
                needed = {timing_type for kind, timing_type in wanted if kind == budget["kind"]}
                if not needed <= types:
                    faults.append(f"{name}: {port} lacks {', '.join(sorted(needed - types))} against {budget['clock']}")
            for port in constraints.cases:
                if model.arcs.get(port):
                    faults.append(f"{name}: {port} is held by case analysis but has arcs {model.arcs[port]}")
            wrapper_v = os.path.join(args.work, f"wrapper_{mode}_{corner}.v")
            wrapper_sdc = os.path.join(args.work, f"wrapper_{mode}_{corner}.sdc")
            write_wrapper(wrapper_v, wrapper_sdc, widths, constraints, tables[("bare", mode, corner)])
            jobs[(name, mode, corner)] = (
                args.sta, "check_views_wrapper.tcl",
                {"CHECK_CORNER": corner, "CHECK_MODEL": path, "CHECK_WRAPPER": wrapper_v,
                 "CHECK_WRAPPER_TOP": WRAPPER_TOP, "CHECK_WRAPPER_SDC": wrapper_sdc,
                 "CHECK_INSTANCE": WRAPPER_INSTANCE, "REVISION": revision},
                os.path.join(args.work, f"wrapper_{mode}_{corner}.log"))

    rows = []
    for (name, mode, corner), timed in run_sessions(jobs, args.jobs).items():
        own_ports = tables[("bare", mode, corner)]["port"]
        for warning in timed["warnings"]:
            faults.append(f"{name} wrapper: {warning}")
        worst = [(0.0, ""), (0.0, "")]
        for port in budgets[mode]:
            own, seen = own_ports.get(port), timed["pin"].get(port)
            if own is None or seen is None:
                faults.append(f"{name}: {port} not timed (block {own}, wrapper {seen})")
                continue
            for side, check in enumerate(("setup", "hold")):
                if own[side] is None and seen[side] is None:
                    continue
                if own[side] is None or seen[side] is None:
                    faults.append(f"{name}: {port} {check} slack {seen[side]} in the wrapper, {own[side]} in the block")
                    continue
                apart = seen[side] - own[side]
                if abs(apart) > abs(worst[side][0]):
                    worst[side] = (apart, port)
                if abs(apart) > MODEL_TOLERANCE_NS:
                    faults.append(f"{name}: {port} {check} slack {seen[side]:.4f} ns in the wrapper, "
                                  f"{own[side]:.4f} ns in the block")
        rows.append((name, len(budgets[mode]), worst))
    print(f"{'model':18} {'ports':>5} {'setup apart, port':>28} {'hold apart, port':>28}")
    for name, count, ((setup, setup_port), (hold, hold_port)) in rows:
        print(f"{name:18} {count:5} {1000 * setup:8.1f}ps {setup_port:>17} {1000 * hold:8.1f}ps {hold_port:>17}")
    report.result("models", faults, f"an arc for every budgeted port, none on the static controls, and each "
                                    f"port's slack in a register wrapper within {MODEL_TOLERANCE_NS * 1000:.0f} ps "
                                    f"of the block's")


def main():
    global TOP, NOMINAL_SPEF
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="rxdm", choices=("rxdm", "rxdm_2lane"), help="hand-off cell")
    parser.add_argument("--revision", required=True, choices=("A", "B"))
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--reference-def", help="revision A's DEF, for revision B's pins")
    parser.add_argument("--constraints", default=os.path.join(ROOT, "constraints"), help="committed SDC folder")
    parser.add_argument("--mode-sdc", action="append", default=[], metavar="MODE=FILE",
                        help="a mode's committed SDC, such as a clock grade's entry file, in place of the folder's")
    parser.add_argument("--work", required=True, help="folder for logs and the wrappers")
    parser.add_argument("--sta", default="sta -no_splash -exit", help="plain timing command")
    parser.add_argument("--openroad", default="openroad -no_splash -no_init -exit -threads 2",
                        help="timing command that reads the routed DEF as sign-off does")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions at a time")
    parser.add_argument("--items", default=",".join(ITEMS), help=f"some of {','.join(ITEMS)}")
    args = parser.parse_args()
    mode_sdc = {}
    for entry in args.mode_sdc:
        mode, _, path = entry.partition("=")
        if mode not in MODES or not path:
            parser.error(f"--mode-sdc {entry}: expected MODE=FILE with a mode of {', '.join(MODES)}")
        mode_sdc[mode] = path
    args.mode_sdc = mode_sdc
    TOP = args.top
    NOMINAL_SPEF = f"{TOP}_typ.spef"
    args.sta = args.sta.split()
    args.openroad = args.openroad.split()
    items = args.items.split(",")
    report = Report()

    try:
        if set(items) - set(ITEMS):
            raise CannotRun(f"unknown items {sorted(set(items) - set(ITEMS))}")
        if args.revision == "B" and "pins" in items and not args.reference_def:
            raise CannotRun("revision B's pins need --reference-def")
        os.makedirs(args.work, exist_ok=True)
        netlist = read_netlist_ports(os.path.join(args.views, "final.v"))
        layout = Def(os.path.join(args.views, "final.def"))
        abstract = Lef(os.path.join(args.views, "final.lef"), layout.scale)
        models = OrderedDict()
        for mode in MODES:
            for corner in MODEL_CORNERS[mode] if "ports" in items else ():
                path = os.path.join(args.views, f"{TOP}_{args.revision.lower()}_{mode}_{corner}.lib")
                models[path] = Model(path)

        if "ports" in items:
            check_ports(report, netlist, layout, abstract, models)
        if "pins" in items:
            reference = Def(args.reference_def) if args.revision == "B" else None
            check_pins(report, layout, abstract, reference)
        if "supply" in items:
            check_supply(report, layout, abstract)
        if "keepout" in items:
            check_keepout(report, layout, abstract)
        if "spef" in items:
            check_spef(report, args.views)
        if {"sdc", "models"} & set(items):
            tables = time_views(args, args.views, args.revision, "models" in items)
            if "sdc" in items:
                check_sdc(report, args.views, netlist, tables)
            if "models" in items:
                check_models(report, args.views, args, args.revision, netlist, tables)
    except (CannotRun, ValueError, IndexError, KeyError) as error:
        reason = error if isinstance(error, CannotRun) else f"a view does not read as expected ({error!r})"
        print(f"FAIL cannot run: {reason}")
        print("view check: FAIL")
        return 2

    print(f"view check of revision {args.revision}: {report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
