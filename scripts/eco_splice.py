#!/usr/bin/env python3
"""Netlist of a metal-only change: the old synthesized netlist with the change's own gates
spliced in, each port of the change joined to a register output, an old pin's net or a new
register as its map says. The result is the new netlist that the patch step copies from."""

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^(\s+)(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
CONNECTION = re.compile(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)")


def plain(name):
    return name.replace("\\", "").strip()


def written(value):
    """A net as written in a connection, an escaped name with the space that ends it"""
    value = value.strip()
    return value + " " if value.startswith("\\") else value


def escaped(name):
    """A Verilog escaped identifier, with the space that ends it"""
    return "\\" + name + " "


class Instances:
    """The instances of a flat netlist, by plain name, with their connections as written"""

    def __init__(self, text):
        self.text = text
        self.spans = {}
        self.cells = {}
        for match in INSTANCE.finditer(text):
            name = plain(match.group(3))
            self.spans[name] = match.span(4)
            self.cells[name] = (match.group(2), {pin: written(value) for pin, value in CONNECTION.findall(match.group(4))})

    def register(self, name):
        """The flop of a register, named NAME or NAME$suffix as synthesis names it"""
        found = [cell for cell in self.cells if (cell == name or cell.startswith(name + "$"))
                 and FLOP.match(self.cells[cell][0])]
        if len(found) != 1:
            raise SystemExit(f"register {name} matches {len(found)} cells of the old netlist")
        return found[0]

    def pin(self, reference):
        register, pin = reference.rsplit("/", 1)
        cell = self.register(register)
        connections = self.cells[cell][1]
        if pin not in connections or not connections[pin]:
            raise SystemExit(f"{cell} has no net on pin {pin}")
        return cell, pin, connections[pin]


def read_change(path, top):
    text = open(path).read()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise SystemExit(f"{path} has no module {top}")
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        high, low = map(int, width[1:-1].split(":")) if width else (None, None)
        for name in names.split(","):
            ports[name.strip()] = (direction, high, low)
    cells = []
    for match in INSTANCE.finditer(body):
        connections = {pin: value.strip() for pin, value in CONNECTION.findall(match.group(4))}
        cells.append((match.group(2), plain(match.group(3)), connections))
    assigns = re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M)
    return ports, cells, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist that the layout was built from")
    parser.add_argument("--change", required=True, help="synthesized netlist of the change, on spare-cell types")
    parser.add_argument("--map", required=True, help="JSON map of the change's ports")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spec = json.load(open(args.map))
    old_text = open(args.old).read()
    old = Instances(old_text)
    ports, change_cells, assigns = read_change(args.change, spec["module"])
    prefix = args.prefix

    # New registers: a flop like a named old one, with its clock and reset
    new_registers = {}
    for name, entry in spec.get("new_registers", {}).items():
        like = old.register(entry["like"])
        master, connections = old.cells[like]
        suffix = like[len(entry["like"]):]
        # The layout's flops are scan twins; the change names the plain flop, as synthesis would.
        new_registers[name] = {"cell": name + suffix, "master": master.replace("sg13g2_sdf", "sg13g2_df"),
                               "connections": {pin: value for pin, value in connections.items() if pin in ("CLK", "RESET_B")},
                               "q": f"{prefix}_{re.sub(r'[^A-Za-z0-9_]', '_', name)}_q"}

    # Each port bit's net in the spliced netlist
    bit_net = {}
    rewire = {}
    for port, (direction, high, low) in ports.items():
        entry = spec["inputs" if direction == "input" else "outputs"].get(port)
        if entry is None:
            raise SystemExit(f"the map gives no {direction} {port}")
        width = 1 if high is None else abs(high - low) + 1
        for bit in range(width):
            key = port if high is None else f"{port}[{min(high, low) + bit}]"
            if "register" in entry or "registers" in entry:
                register = entry["register"] if "register" in entry else entry["registers"][bit]
                cell = old.register(register)
                bit_net[key] = old.cells[cell][1]["Q"]
            elif "pins" in entry:
                cell, pin, net = old.pin(entry["pins"][bit])
                if direction == "input":
                    bit_net[key] = net
                else:
                    new_net = f"{prefix}_{port}_{bit}"
                    bit_net[key] = new_net
                    rewire[(cell, pin)] = new_net
            elif "new_register" in entry:
                register = new_registers[entry["new_register"]]
                if direction == "input":
                    bit_net[key] = register["q"]
                else:
                    bit_net[key] = f"{prefix}_{port}"
                    register["connections"][entry["pin"]] = bit_net[key]
            else:
                raise SystemExit(f"map entry of {port} names no register, pin or new register")

    def net_of(value):
        """A net of the change as the spliced netlist names it"""
        value = value.strip()
        if value in ("1'b0", "1'b1", "1'h0", "1'h1"):
            raise SystemExit("the change has a constant input, which a spare cannot take")
        name = plain(value)
        if name in bit_net:
            return bit_net[name]
        return prefix + "_" + re.sub(r"[^A-Za-z0-9_]", "_", name)

    # Assigns of the change join a port to a net or a net to a port.
    for left, right in assigns:
        left_name, right_name = plain(left), plain(right)
        if left_name in bit_net and right_name not in bit_net:
            bit_net[right_name] = bit_net[left_name]
        elif right_name in bit_net and left_name not in bit_net:
            bit_net[left_name] = bit_net[right_name]
        else:
            raise SystemExit(f"assign {left} = {right} of the change joins two ports")

    # Old pins that now take the change's outputs
    pieces = []
    position = 0
    for (cell, pin), new_net in sorted(rewire.items(), key=lambda item: old.spans[item[0][0]][0]):
        start, end = old.spans[cell]
        body = old_text[start:end]
        body, count = re.subn(rf"\.{pin}\(((?:[^()]|\([^()]*\))*)\)", f".{pin}({new_net})", body)
        if count != 1:
            raise SystemExit(f"pin {pin} of {cell} is not written once")
        pieces.append(old_text[position:start])
        pieces.append(body)
        position = end
    pieces.append(old_text[position:])
    text = "".join(pieces)

    lines = [f"  // metal-only change spliced in by scripts/eco_splice.py from {args.change}"]
    declarations = []
    wires = set()
    for master, name, connections in change_cells:
        for value in connections.values():
            wires.add(net_of(value))
    for register in new_registers.values():
        wires.add(register["q"])
        wires.update(register["connections"].values())
    for net in sorted(wires):
        if net.startswith(prefix):
            declarations.append(f"  wire {net};")
    for master, name, connections in change_cells:
        pins = ", ".join(f".{pin}({net_of(value)})" for pin, value in connections.items())
        lines.append(f"  {master} {escaped(prefix + '_' + name)}({pins});")
    for register in new_registers.values():
        pins = dict(register["connections"])
        pins["Q"] = register["q"]
        missing = {"CLK", "RESET_B", "D", "Q"} - set(pins)
        if missing:
            raise SystemExit(f"new register {register['cell']} has no {sorted(missing)}")
        body = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {register['master']} {escaped(register['cell'])}({body});")
    # Nets are declared ahead of their first use, with the netlist's own wires.
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    first_wire = re.search(r"^\s*wire\b", text, re.M)
    if not first_wire:
        raise SystemExit(f"{args.old} declares no wire")
    text = text[:first_wire.start()] + "\n".join(declarations) + "\n" + text[first_wire.start():]
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"splice: {len(change_cells)} gates of the change, {len(new_registers)} new registers, "
          f"{len(rewire)} old pins rewired")


if __name__ == "__main__":
    main()
