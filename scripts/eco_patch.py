#!/usr/bin/env python3
"""Functional patch for a routed database, from the old and new synthesized netlists.

Every register input, clock-gate input, macro input and output port of the new netlist is
compared with the old one by the structure of its fan-in cone, which ends at registers,
macros, ports and constants and looks through buffers. Where a cone differs, its new gates
are copied into the layout, reusing every net whose cone the old netlist already had. The
gates that no longer drive anything are swept. New flops get a clock-tree leaf, the scan
enable and a place in the nearest scan chain. The result is a Tcl script of database edits.
"""

import argparse
import json
import re
import subprocess
import sys
import zlib
from collections import defaultdict

import numpy

sys.setrecursionlimit(100000)

SPLIT_BUFFER = "sg13g2_buf_1"
DRIVE_BUFFER = "sg13g2_buf_4"
DRIVE_REACH = 100.0
DRIVE_NEAR = 40.0
SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1"}
SEQUENTIAL = re.compile(r"^(sg13g2_s?dfrbpq?_\d|sg13g2_slgcp_\d|sg13g2_lgcp_\d|sg13g2_dl\w+|RM_\w+)$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
TIE = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
PASSIVE = re.compile(r"^sg13g2_(fill|decap|antenna)\w*$")
FLOP = re.compile(r"^sg13g2_dfrbpq?_\d$")


def plain(name):
    """A name as the netlist means it, without escapes."""
    return name.replace("\\", "")


def escaped(name):
    """A new name as the database keeps it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


# Cell pins

def read_lef_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# Synthesized netlist

class Netlist:
    def __init__(self, path, pins):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            low, high = 0, 0
            if width:
                high, low = map(int, width[1:-1].split(":"))
            for name in names.split(","):
                name = name.strip()
                if width:
                    for bit in range(min(low, high), max(low, high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        pattern = re.compile(r"^\s+(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            name = plain(name)
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", body):
                value = value.strip()
                if value.startswith("{"):
                    nets = [plain(net.strip()) for net in value[1:-1].split(",")]
                    for bit, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{bit}]"] = net
                elif value:
                    connections[pin] = plain(value)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = pins[master].get(pin.split("[")[0] if pin not in pins[master] else pin, "INPUT")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def endpoints(self):
        """Register, gate and macro inputs, and output ports, each with its net."""
        points = {}
        for name, (master, connections) in self.cells.items():
            if not SEQUENTIAL.match(master):
                continue
            for pin, net in connections.items():
                if self.drivers.get(net, (None, None))[1] == pin and self.drivers[net][0] == name:
                    continue
                points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


def read_functions(paths):
    """Output functions of the library's cells, as Python expressions on integers."""
    functions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = (text, compile(text, cell, "eval"))
    return functions


class Signatures:
    """Each net's value under a few thousand random input vectors, as one integer.

    Registers, macros, clock gates and ports are the inputs, each with the same values in
    both netlists. The vectors come in groups with different odds of a one, so that wide
    decodes and compares also see both values."""

    GROUPS = [0.5, 0.1, 0.9, 0.25, 0.75, 0.03, 0.97, 0.5] * 8
    WIDTH = 64 * len(GROUPS)

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.mask = (1 << self.WIDTH) - 1
        self.odds = numpy.repeat(numpy.array(self.GROUPS), 64)

    def random(self, key):
        generator = numpy.random.default_rng(zlib.crc32(repr(key).encode()))
        bits = generator.random(self.WIDTH) < self.odds
        return int.from_bytes(numpy.packbits(bits).tobytes(), "big")

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        driver = self.netlist.drivers.get(net)
        if driver is None:
            result = 0
        elif driver[0] == "port":
            result = self.random(("port", net))
        else:
            name, pin = driver
            master, connections = self.netlist.cells[name]
            if master in TIE:
                result = self.mask if TIE[master] else 0
            elif SEQUENTIAL.match(master):
                result = self.random(("register", name, pin))
            else:
                text, code = self.functions[master][pin]
                values = {input_pin: self.of(input_net) for input_pin, input_net in connections.items()
                          if input_pin != pin}
                result = eval(code, {}, values) & self.mask
        self.memo[net] = result
        return result

    def rare(self, value):
        """Too few ones or zeros to tell the net from another by simulation alone"""
        ones = bin(value).count("1")
        return ones < 16 or ones > self.WIDTH - 16


def cone_gates(netlist, functions, roots):
    """Gates of the fan-in cones of the roots, as (net, expression) in Verilog, and their inputs."""
    gates = []
    inputs = {}
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            inputs[net] = ("undriven", net)
            continue
        if driver[0] == "port":
            inputs[net] = ("port", net)
            continue
        name, pin = driver
        master, connections = netlist.cells[name]
        if master in TIE:
            gates.append((net, "1'b1" if TIE[master] else "1'b0"))
            continue
        if SEQUENTIAL.match(master):
            inputs[net] = ("register", name, pin)
            continue
        text = functions[master][pin][0]
        pins = sorted((p for p in connections if p != pin), key=len, reverse=True)
        expression = re.sub(r"\b(" + "|".join(map(re.escape, pins)) + r")\b",
                            lambda match: "{" + match.group(1) + "}", text) if pins else text
        for input_pin in pins:
            expression = expression.replace("{" + input_pin + "}", verilog_name(connections[input_pin]))
            stack.append(connections[input_pin])
        gates.append((net, expression))
    return gates, inputs


def verilog_name(net, side=""):
    return "\\" + side + net.replace(" ", "_") + " "


def prove_equal(pairs, old, new, functions, work):
    """The pairs (new net, old net) whose cones a SAT proof finds equal, the registers, ports and
    macros of the same name taken as the same free inputs"""
    modules = []
    for index, (new_net, old_net) in enumerate(pairs):
        keys = {}
        body = []
        for side, netlist, root in (("n.", new, new_net), ("o.", old, old_net)):
            gates, inputs = cone_gates(netlist, functions, [root])
            for net, key in inputs.items():
                keys.setdefault(key, f"i{len(keys)}")
                body.append(f"  wire {verilog_name(net, side)}; assign {verilog_name(net, side)}= {keys[key]};")
            for net, expression in gates:
                expression = re.sub(r"\\(\S+) ", lambda match: verilog_name(match.group(1), side), expression)
                body.append(f"  wire {verilog_name(net, side)}; assign {verilog_name(net, side)}= {expression};")
        ports = ", ".join(f"input {name}" for name in keys.values())
        modules.append(f"module pair{index}({ports}{', ' if ports else ''}output a, output b);\n" + "\n".join(body)
                       + f"\n  assign a = {verilog_name(new_net, 'n.')};\n  assign b = {verilog_name(old_net, 'o.')};\nendmodule\n")
    with open(f"{work}/pairs.v", "w") as stream:
        stream.write("\n".join(modules))
    with open(f"{work}/pairs.ys", "w") as stream:
        stream.write(f"read_verilog {work}/pairs.v\n")
        for index in range(len(pairs)):
            stream.write(f"log PAIR {index}\nsat -prove a b pair{index}\n")
    result = subprocess.run(["yosys", "-s", f"{work}/pairs.ys"], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"the proof of reused nets did not run:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    proven = set()
    current = None
    verdicts = 0
    for line in result.stdout.splitlines():
        match = re.match(r"PAIR (\d+)$", line.strip())
        if match:
            current = int(match.group(1))
        elif "SAT proof finished - no model found: SUCCESS!" in line:
            proven.add(pairs[current])
            verdicts += 1
        elif "SAT proof finished - model found: FAIL!" in line:
            verdicts += 1
    if verdicts != len(pairs):
        raise SystemExit(f"the proof of reused nets gave {verdicts} verdicts for {len(pairs)} pairs")
    return proven


# Routed layout, from its DEF

class Layout:
    def __init__(self, path, pins):
        self.pins = pins
        self.cells = {}
        self.nets = {}
        self.net_of = {}
        self.port_net = {}
        self.names = {}
        section = None
        statement = []
        with open(path) as stream:
            for line in stream:
                stripped = line.strip()
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                    continue
                if stripped.startswith("NETS "):
                    section = "nets"
                    continue
                if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                    section = None
                    continue
                if section is None:
                    continue
                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "components":
                    match = re.match(r"- (\S+) (\S+)\b.*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", text)
                    if match:
                        name, master, x, y = match.groups()
                        self.cells[name] = [master, int(x), int(y)]
                        self.names[plain(name)] = name
                else:
                    name = text.split()[1]
                    head = text.split(" + ")[0]
                    connections = re.findall(r"\( (\S+) (\S+) \)", head)
                    self.nets[name] = connections
                    for owner, pin in connections:
                        if owner == "PIN":
                            self.port_net[plain(pin)] = name
                        else:
                            self.net_of[(owner, pin)] = name

    def master(self, cell):
        return self.cells[cell][0]

    def direction(self, cell, pin):
        return self.pins[self.master(cell)].get(pin, "INPUT")

    def driver(self, net):
        for owner, pin in self.nets.get(net, []):
            if owner == "PIN":
                return ("PIN", pin)
            if self.direction(owner, pin) == "OUTPUT":
                return (owner, pin)
        return None

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.nets.get(net, [])
                if owner == "PIN" or self.direction(owner, pin) != "OUTPUT"]

    def places(self, net):
        """Where the net's pins are, its driver first."""
        found = []
        for owner, pin in self.nets.get(net, []):
            if owner != "PIN":
                found.append(self.cells[owner][1:])
        driver = self.driver(net)
        if driver and driver[0] != "PIN":
            found.insert(0, self.cells[driver[0]][1:])
        return found

    def location(self, net):
        places = self.places(net)
        return places[0] if places else None

    def buffered(self, net, inverted=False, found=None):
        """The net and every net that buffers and inverter pairs repeat from it."""
        if found is None:
            found = []
        if not inverted:
            found.append(net)
        for owner, pin in self.loads(net):
            if owner == "PIN":
                continue
            master = self.master(owner)
            if BUFFER.match(master) and pin == "A":
                output = self.net_of.get((owner, "X"))
                if output:
                    self.buffered(output, inverted, found)
            elif INVERTER.match(master) and pin == "A":
                output = self.net_of.get((owner, "Y"))
                if output:
                    self.buffered(output, not inverted, found)
        return found

    def leaf(self, net):
        """A net that feeds something other than buffers and inverters"""
        return any(owner == "PIN" or not (BUFFER.match(self.master(owner)) or INVERTER.match(self.master(owner)))
                   for owner, pin in self.loads(net))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="cell functions")
    parser.add_argument("--chains", required=True, help="scan chains of the layout")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the proof of reused nets")
    parser.add_argument("--spares", help="spare-cell plan: the change then takes free spares and metal alone")
    parser.add_argument("--map-out", help="where the change's cells went, for a change on spares")
    parser.add_argument("--slack", help="setup slack of each layout net (TSV), for a change on spares")
    parser.add_argument("--slack-margin", type=float, default=1.5,
                        help="a net with less setup slack (ns) is neither reused nor loaded where a copy will do")
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    slack = {}
    if args.slack:
        with open(args.slack) as stream:
            for line in stream:
                name, _, value = line.rstrip("\n").partition("\t")
                if name != "net":
                    slack[plain(name)] = float(value)

    def tight(net):
        """A layout net whose paths have less setup slack than the margin"""
        value = slack.get(plain(net))
        return value is not None and value < args.slack_margin
    old = Netlist(args.old, pins)
    new = Netlist(args.new, pins)
    layout = Layout(args.layout, pins)
    functions = read_functions(args.liberty)
    old_cones = Signatures(old, functions)
    new_cones = Signatures(new, functions)

    # Endpoints whose cone changed, and new ones
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points or old_cones.of(old_points[point]) != new_cones.of(net):
            changed.append(point)
    removed_points = sorted(set(old_points) - set(new_points))
    new_registers = sorted({name for name, pin in changed
                            if name != "port" and name not in old.cells})
    if any(name == "port" for name, pin in changed):
        raise SystemExit(f"an output port's cone changed, which this patch does not handle: {changed}")
    removed_registers = sorted({name for name, pin in removed_points if name not in new.cells})
    if removed_registers:
        raise SystemExit(f"registers were removed, which this patch does not handle: {removed_registers}")

    # Old nets by cone, and the layout's net for each
    old_by_cone = defaultdict(list)
    for net in old.drivers:
        value = old_cones.of(net)
        if not old_cones.rare(value):
            old_by_cone[value].append(net)

    def layout_net(old_net):
        driver = old.drivers.get(old_net)
        if driver is None:
            return None
        if driver[0] == "port":
            return layout.port_net.get(old_net)
        name, pin = driver
        if name in layout.names:
            return layout.net_of.get((layout.names[name], pin))
        master, connections = old.cells[name]
        if BUFFER.match(master):
            return layout_net(connections["A"])
        return None

    # Nets of the changed cones that an old net matches by value, proven before they are reused
    def cone_nets(roots):
        found = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            driver = new.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            master, connections = new.cells[driver[0]]
            if SEQUENTIAL.match(master):
                continue
            stack.extend(n for p, n in connections.items() if p != driver[1])
        return found

    # On spares, where the change is spliced into the layout's own netlist, a net that the old
    # netlist has with the same driver and the same cone, gate by gate, needs no proof.
    same = {}

    def identical(net):
        if net in same:
            return same[net]
        same[net] = False
        new_driver = new.drivers.get(net)
        if new_driver is None or new_driver != old.drivers.get(net):
            return False
        if new_driver[0] == "port":
            same[net] = True
            return True
        name, pin = new_driver
        if name not in old.cells or new.cells[name][0] != old.cells[name][0] \
                or new.cells[name][1].keys() != old.cells[name][1].keys():
            return False
        master, connections = new.cells[name]
        result = SEQUENTIAL.match(master) is not None or all(
            connections[p] == old.cells[name][1][p] and identical(connections[p]) for p in connections if p != pin)
        same[net] = result
        return result

    candidates = []
    for net in sorted(cone_nets([new_points[point] for point in changed])):
        if args.spares and identical(net) and layout_net(net):
            continue
        for old_net in old_by_cone.get(new_cones.of(net), []):
            if layout_net(old_net):
                candidates.append((net, old_net))
    proven = prove_equal(candidates, old, new, functions, args.work)
    print(f"ECO patch: {len(proven)} of {len(candidates)} nets that match by value proven equal")

    # A source is an existing layout net (with its buffered copies) or a new net.
    cells = {}
    nets = set()
    loads = []
    sources = {}
    reused = {}

    def source(net):
        if net in sources:
            return sources[net]
        result = None
        if args.spares and identical(net) and layout_net(net):
            result = ("layout", layout_net(net))
            reused[net] = result[1]
        for old_net in [] if result else old_by_cone.get(new_cones.of(net), []):
            found = layout_net(old_net)
            # On spares a tight net is built again rather than given a long wire to the spares.
            if found and (net, old_net) in proven and not (args.spares and tight(found)):
                result = ("layout", found)
                reused[net] = found
                break
        if result is None:
            driver = new.drivers.get(net)
            if driver is None:
                raise SystemExit(f"net {net} of the new netlist has no driver")
            name, pin = driver
            master, connections = new.cells[name]
            if name in new_registers:
                result = ("new", f"{args.prefix}_{name}_{pin}")
                nets.add(result[1])
            elif SEQUENTIAL.match(master):
                raise SystemExit(f"{name} is missing from the layout")
            elif BUFFER.match(master):
                result = source(connections["A"])
            else:
                cell = f"{args.prefix}_{name}"
                output = f"{args.prefix}_{net}"
                nets.add(output)
                result = ("new", output)
                sources[net] = result
                cells[cell] = {"master": master, "from": name}
                for input_pin, input_net in sorted(connections.items()):
                    if input_pin == pin:
                        loads.append((cell, input_pin, ("new", output), "output"))
                    else:
                        loads.append((cell, input_pin, source(input_net), "input"))
        sources[net] = result
        return result

    # New flops, which the layout swaps for their scan twins
    for name in new_registers:
        master, connections = new.cells[name]
        if not FLOP.match(master):
            raise SystemExit(f"{name} is a {master}, not a flop with a scan twin")
        cells[name] = {"master": master, "from": name, "flop": True}
        for pin, net in connections.items():
            if pin == "Q":
                loads.append((name, pin, ("new", f"{args.prefix}_{name}_Q"), "output"))
                nets.add(f"{args.prefix}_{name}_Q")

    rewired = []
    for name, pin in changed:
        net = new_points[(name, pin)]
        if name in new_registers:
            if pin == "CLK":
                loads.append((name, pin, ("clock", net), "input"))
            else:
                loads.append((name, pin, source(net), "input"))
        else:
            cell = layout.names[name]
            rewired.append((cell, pin, layout.net_of.get((cell, pin))))
            loads.append((cell, pin, source(net), "input"))

    # Positions: each new cell at the mean of what it connects to, a few rounds
    position = {}
    for cell in cells:
        position[cell] = None
    anchors = defaultdict(list)
    links = defaultdict(set)
    new_net_cells = defaultdict(set)
    for cell, pin, (kind, net), role in loads:
        if kind == "new":
            new_net_cells[net].add(cell)
    for cell, pin, (kind, net), role in loads:
        here = cell
        if kind == "layout":
            where = layout.location(net)
            if where and here in cells:
                anchors[here].append(where)
        elif kind == "new":
            for other in new_net_cells[net]:
                if other != here and here in cells and other in cells:
                    links[here].add(other)
                if other != here and here not in cells and other in cells:
                    anchors[other].append(layout.cells[here][1:])
    center = None
    every = [xy for points in anchors.values() for xy in points]
    if every:
        center = [sum(p[0] for p in every) / len(every), sum(p[1] for p in every) / len(every)]
    for cell in cells:
        if anchors[cell]:
            points = anchors[cell]
            position[cell] = [sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)]
        else:
            position[cell] = list(center)
    for _ in range(30):
        for cell in cells:
            points = list(anchors[cell]) + [position[other] for other in links[cell]]
            if points:
                position[cell] = [sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)]

    # On spares, each new cell takes the nearest free spare of its type, flops first. A spare is
    # free while every input is on a tie cell and its output on no net.
    spare_of = {}
    drives = []
    if args.spares:
        plan = json.load(open(args.spares))
        free = defaultdict(list)
        for group in plan["groups"]:
            for member in group["cells"]:
                name = member["name"]
                if name not in layout.cells:
                    raise SystemExit(f"spare {name} of the plan is not in the layout")
                master = layout.master(name)
                inputs = [pin for pin, direction in pins[master].items() if direction == "INPUT"]
                outputs = [pin for pin, direction in pins[master].items() if direction == "OUTPUT"]
                tied = all(layout.net_of.get((name, pin)) and layout.driver(layout.net_of[(name, pin)])
                           and layout.master(layout.driver(layout.net_of[(name, pin)])[0]) in TIE
                           for pin in inputs)
                if tied and not any(layout.net_of.get((name, pin)) for pin in outputs):
                    free[master].append(name)
        # The change stays in the fewest groups round the centre of what it connects to, since a
        # path that hops between groups gains a long wire with every hop.
        def spare_master(cell):
            master = cells[cell]["master"]
            return SCAN_TWINS.get(master, master) if cells[cell].get("flop") else master

        needed = defaultdict(int)
        for cell in cells:
            needed[spare_master(cell)] += 1
        every = [xy for cell in cells for xy in anchors[cell]] or [position[cell] for cell in cells]
        centre = (sum(p[0] for p in every) / len(every), sum(p[1] for p in every) / len(every))
        group_of = {member["name"]: group["name"] for group in plan["groups"] for member in group["cells"]}
        group_spares = defaultdict(list)
        for master, names in free.items():
            for name in names:
                group_spares[group_of[name]].append(name)

        def group_centre(group):
            places = [layout.cells[name][1:] for name in group_spares[group]]
            return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))

        chosen = defaultdict(list)
        for group in sorted(group_spares, key=lambda group: distance(group_centre(group), centre)):
            for name in group_spares[group]:
                master = layout.master(name)
                if len(chosen[master]) < needed[master]:
                    chosen[master].append(name)
        for master, count in needed.items():
            if len(chosen[master]) < count:
                raise SystemExit(f"{count} spares {master} needed, {len(chosen[master])} free")

        order = sorted(cells, key=lambda cell: (not cells[cell].get("flop"), -len(anchors[cell]), cell))
        for cell in order:
            master = spare_master(cell)
            best = min(chosen[master], key=lambda name: distance(layout.cells[name][1:], position[cell]))
            chosen[master].remove(best)
            spare_of[cell] = best
            position[cell] = list(layout.cells[best][1:])

        # Then each cell moves to, or swaps with, the spare of its type that shortens its wires
        # most, until no move gains.
        def wire(cell, place):
            return sum(distance(place, point) for point in anchors[cell]) + \
                sum(distance(place, position[other]) for other in links[cell])

        for _ in range(50):
            gained = False
            for cell in order:
                master = spare_master(cell)
                here = position[cell]
                others = {spare_of[other]: other for other in cells if other != cell and spare_master(other) == master}
                used = set(spare_of.values())
                best = (0, None)
                for name in free[master]:
                    place = list(layout.cells[name][1:])
                    if name in others:
                        other = others[name]
                        before = wire(cell, here) + wire(other, place)
                        position[cell], position[other] = place, here
                        after = wire(cell, place) + wire(other, here)
                        position[cell], position[other] = here, place
                    elif name not in used:
                        before = wire(cell, here)
                        after = wire(cell, place)
                    else:
                        continue
                    if after - before < best[0] - 1e-6:
                        best = (after - before, name)
                if best[1] is None:
                    continue
                name = best[1]
                place = list(layout.cells[name][1:])
                if name in others:
                    other = others[name]
                    spare_of[other], position[other] = spare_of[cell], here
                spare_of[cell], position[cell] = name, place
                gained = True
            if not gained:
                break

        # A spare gate is weak, so a new net that runs far from it is driven through a spare
        # buffer next to the gate, where one is free.
        used = set(spare_of.values())
        for index, (cell, pin, (kind, net), role) in enumerate(list(loads)):
            if role != "output" or kind != "new" or cell not in spare_of or cells[cell].get("flop"):
                continue
            sinks = [position[c] if c in cells else layout.cells[c][1:]
                     for c, p, (k, n), r in loads if r == "input" and k == "new" and n == net]
            here = position[cell]
            if not sinks or max(distance(here, sink) for sink in sinks) <= DRIVE_REACH * 1000:
                continue
            names = [name for name in free.get(DRIVE_BUFFER, []) if name not in used
                     and distance(layout.cells[name][1:], here) <= DRIVE_NEAR * 1000]
            if not names:
                continue
            buffer = min(names, key=lambda name: distance(layout.cells[name][1:], here))
            used.add(buffer)
            logical = f"{args.prefix}_drive_{len(drives)}"
            inner = f"{args.prefix}_drive_{len(drives)}_net"
            drives.append(logical)
            cells[logical] = {"master": DRIVE_BUFFER, "from": net}
            spare_of[logical] = buffer
            position[logical] = list(layout.cells[buffer][1:])
            nets.add(inner)
            loads[index] = (cell, pin, ("new", inner), "output")
            loads.append((logical, "A", ("new", inner), "input"))
            loads.append((logical, "X", ("new", net), "output"))

    def where(cell):
        return position[cell] if cell in cells else layout.cells[cell][1:]

    # Each load of an existing net takes the nearest of its buffered copies. Nets on a port
    # keep their one port buffer, and clock loads take a leaf of the tree with room.
    def choose(cell, net, clock=False):
        candidates = layout.buffered(net)
        usable = [n for n in candidates if not any(o == "PIN" for o, p in layout.nets[n])] or candidates
        usable = [n for n in usable if layout.leaf(n)] or usable
        full = []
        if args.spares and not clock:
            roomy = [n for n in usable if fanout(n) + taken[n] < 8]
            full, usable = (usable, usable) if not roomy else ([], roomy)
            # A load on a net that also feeds buffers slows every branch below them, such as the
            # reset tree's long repair chains, so nets that feed only gates and flops come first.
            usable = [n for n in usable if not any(load[0] != "PIN" and (
                BUFFER.match(layout.master(load[0])) or INVERTER.match(layout.master(load[0])))
                for load in layout.loads(n))] or usable
            usable = [n for n in usable if not tight(n)] or usable
        if clock:
            leaves = []
            for n in usable:
                sinks = [l for l in layout.loads(n) if l[0] != "PIN"]
                flops = [l for l in sinks if l[1] == "CLK" and FLOP.match(re.sub("sdf", "df", layout.master(l[0])))]
                if flops and len(sinks) + taken[n] < 8:
                    leaves.append(n)
            if not leaves:
                raise SystemExit(f"no clock leaf with room for {cell}")
            usable = leaves
        here = where(cell)
        if args.spares and clock:
            # A spare flop may stand far from the nearest sink of a leaf, so the leaf whose buffer is
            # nearest keeps the clock wire, and the slew on the leaf's other flops, short.
            best = min(usable, key=lambda n: (distance(layout.location(n), here), len(layout.loads(n))))
            taken[best] += 1
            return best
        best = min(usable, key=lambda n: min([distance(p, here) for p in layout.places(n)] or [0]))
        if full:
            return split(best, here)
        taken[best] += 1
        return best

    def fanout(net):
        return len([load for load in layout.loads(net) if load[0] != "PIN"])

    # A net with no copy under the fanout limit is split by a free spare buffer beside the new
    # load, which takes the old load nearest to it as well: the net keeps its count, the buffer
    # drives two.
    def split(net, here):
        names = [name for name in free.get(SPLIT_BUFFER, []) if name not in set(spare_of.values())]
        if not names:
            raise SystemExit(f"no free spare {SPLIT_BUFFER} to split {net}")
        buffer = min(names, key=lambda name: distance(layout.cells[name][1:], here))
        place = layout.cells[buffer][1:]
        moved = min((load for load in layout.loads(net) if load[0] != "PIN" and load[1] != "CLK"
                     and load not in moved_loads),
                    key=lambda load: distance(layout.cells[load[0]][1:], place))
        moved_loads.add(moved)
        logical = f"{args.prefix}_split_{len(splits)}"
        output = f"{args.prefix}_split_{len(splits)}_net"
        splits.append((logical, net, moved))
        cells[logical] = {"master": SPLIT_BUFFER, "from": net}
        spare_of[logical] = buffer
        position[logical] = list(place)
        nets.add(output)
        connections.append((logical, "A", net))
        connections.append((logical, "X", output))
        rewired.append((moved[0], moved[1], net))
        connections.append((moved[0], moved[1], output))
        taken[output] += 2
        return output

    taken = defaultdict(int)
    connections = []
    splits = []
    moved_loads = set()
    for cell, pin, (kind, net), role in loads:
        if kind == "layout":
            connections.append((cell, pin, choose(cell, net)))
        elif kind == "clock":
            root = new.drivers[net]
            if root[0] != "port":
                clock_cell = layout.names[root[0]]
                clock_net = layout.net_of[(clock_cell, root[1])]
            else:
                clock_net = layout.port_net[net]
            if args.spares:
                # A spare flop stands where its group is, so it takes any leaf of the whole tree
                # above the net that synthesis named, not only that net.
                while True:
                    driver = layout.driver(clock_net)
                    if driver is None or driver[0] == "PIN" or not BUFFER.match(layout.master(driver[0])):
                        break
                    clock_net = layout.net_of[(driver[0], "A")]
            connections.append((cell, pin, choose(cell, clock_net, clock=True)))
        else:
            connections.append((cell, pin, net))

    # Scan: enable from the nearest scan_en buffer, data from the nearest chain
    chains = json.load(open(args.chains))
    scan_enable = layout.port_net["scan_en"]
    for name in new_registers:
        connections.append((name, "SCE", choose(name, scan_enable)))
        best = None
        for chain in chains["chains"]:
            if chain["clock"] != "clk_core":
                continue
            order = chain["flops"]
            for index, flop in enumerate(order[:-1]):
                cell = layout.names.get(flop, flop)
                if cell not in layout.cells and cell not in cells:
                    continue
                span = distance(where(cell), where(name))
                if best is None or span < best[0]:
                    best = (span, chain, index)
        span, chain, index = best
        previous = chain["flops"][index]
        following = chain["flops"][index + 1]
        previous_cell = layout.names.get(previous, previous)
        following_cell = layout.names.get(following, following)
        scan_net = None
        for cell, pin, net in connections:
            if cell == following_cell and pin == "SCD":
                scan_net = net
        if scan_net is None:
            scan_net = layout.net_of[(following_cell, "SCD")]
        connections = [c for c in connections if not (c[0] == following_cell and c[1] == "SCD")]
        connections.append((name, "SCD", scan_net))
        connections.append((following_cell, "SCD", f"{args.prefix}_{name}_Q"))
        chain["flops"].insert(index + 1, spare_of.get(name, name))
        chain["length"] += 1
        if following_cell not in cells:
            rewired.append((following_cell, "SCD", scan_net))

    # Sweep: gates of the old cones that drive nothing once the endpoints are rewired
    disconnected = defaultdict(set)
    for cell, pin, net in rewired:
        if net:
            disconnected[net].add((cell, pin))
    gone_cells = set()
    gone_nets = set()
    # A metal-only change removes nothing: gates that drive nothing stay where they are.
    pending = [] if args.spares else list(disconnected)
    while pending:
        net = pending.pop()
        if net in gone_nets:
            continue
        live = [l for l in layout.loads(net)
                if l not in disconnected[net] and l[0] not in gone_cells
                and (l[0] == "PIN" or not PASSIVE.match(layout.master(l[0])))]
        if live or any(c[2] == net for c in connections):
            continue
        driver = layout.driver(net)
        if driver is None or driver[0] == "PIN":
            continue
        master = layout.master(driver[0])
        if SEQUENTIAL.match(master) or master in TIE:
            continue
        outputs = [n for (o, p), n in layout.net_of.items() if o == driver[0] and layout.direction(o, p) == "OUTPUT"]
        if any(n != net and n not in gone_nets for n in outputs):
            continue
        gone_nets.add(net)
        gone_cells.add(driver[0])
        for load in layout.loads(net):
            if load[0] != "PIN" and PASSIVE.match(layout.master(load[0])):
                gone_cells.add(load[0])
        for (owner, pin), input_net in layout.net_of.items():
            if owner == driver[0] and input_net != net:
                disconnected[input_net].add((owner, pin))
                pending.append(input_net)

    # Database edits, with new names escaped as the database keeps them
    def cell_name(cell):
        if cell in spare_of:
            return spare_of[cell]
        return escaped(cell) if cell in cells else cell

    def net_name(net):
        return escaped(net) if net in nets else net

    with open(args.tcl, "w") as out:
        out.write(f"# Generated by scripts/eco_patch.py from {args.new} and {args.layout}\n")
        for net in sorted(nets):
            out.write(f"eco_net {{{net_name(net)}}}\n")
        for cell in sorted(cells):
            x, y = position[cell]
            if cell in spare_of:
                out.write(f"eco_use_spare {{{spare_of[cell]}}}\n")
            else:
                out.write(f"eco_cell {{{cell_name(cell)}}} {cells[cell]['master']} {round(x)} {round(y)}\n")
        for cell, pin, net in rewired:
            if cell not in gone_cells:
                out.write(f"eco_disconnect {{{cell_name(cell)}}} {pin}\n")
        for cell, pin, net in connections:
            out.write(f"eco_connect {{{cell_name(cell)}}} {pin} {{{net_name(net)}}}\n")
        for cell in sorted(gone_cells):
            out.write(f"eco_remove {{{cell}}}\n")
        for net in sorted(gone_nets):
            out.write(f"eco_remove_net {{{net}}}\n")

    with open(args.chains_out, "w") as out:
        out.write("{\"chains\": [\n")
        out.write(",\n".join(json.dumps(chain) for chain in chains["chains"]))
        out.write("\n]}\n")

    if args.map_out:
        with open(args.map_out, "w") as out:
            json.dump({"mapping": [{"logic": cell, "master": layout.master(spare_of[cell]),
                                    "logic_master": cells[cell]["master"], "spare": spare_of[cell],
                                    "x_um": layout.cells[spare_of[cell]][1] / 1000,
                                    "y_um": layout.cells[spare_of[cell]][2] / 1000}
                                   for cell in sorted(spare_of)]}, out, indent=1)

    with open(args.report, "w") as out:
        out.write(f"# Functional patch from {args.old} to {args.new}, by scripts/eco_patch.py\n")
        out.write(f"changed_endpoints {len(changed)}\n")
        out.write(f"new_flops {len(new_registers)}\n")
        out.write(f"new_cells {len(cells)}\n")
        out.write(f"reused_nets {len(set(reused.values()))}\n")
        out.write(f"removed_cells {len(gone_cells)}\n")
        for name, pin in changed:
            out.write(f"endpoint  {name}/{pin}\n")
        for cell in sorted(cells):
            if cell in spare_of:
                out.write(f"spare  {cell}  {cells[cell]['master']}  {spare_of[cell]}\n")
            else:
                out.write(f"added  {cell}  {cells[cell]['master']}\n")
        for cell in sorted(gone_cells):
            out.write(f"removed  {cell}  {layout.master(cell)}\n")
    print(f"ECO patch: {len(changed)} endpoints changed, {len(new_registers)} new flops, "
          f"{len(cells)} cells added, {len(gone_cells)} removed")


if __name__ == "__main__":
    main()
