#!/usr/bin/env python3
"""Internal power of the SRAM macros over a testbench window, edge by edge from a dump of their pins."""

import argparse
import csv
import json
import re
import sys
from collections import Counter
from pathlib import Path


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


# Liberty syntax

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"\n]*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[A-Za-z0-9_.+\-!'&|*^/%$]+(?:\[[0-9:]+\])?)
""", re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)


def liberty_tokens(path, text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            fail(f"{path} line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("word", value[1:-1], line))
        elif kind in ("punct", "word"):
            tokens.append((kind if kind == "word" else value, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    """Syntax tree of a Liberty file: groups, simple attributes and complex attributes."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the Liberty file {path}: {error}")
    tokens = liberty_tokens(path, text)
    tokens.append(("end", "", tokens[-1][2] if tokens else 1))
    index = 0

    def expect(kind):
        nonlocal index
        token = tokens[index]
        if token[0] != kind:
            fail(f"{path} line {token[2]}: expected {kind!r}, found {token[1]!r}")
        index += 1
        return token

    def statements(parent, closing):
        nonlocal index
        while tokens[index][0] != closing:
            name_token = expect("word")
            name = name_token[1]
            if tokens[index][0] == ":":
                index += 1
                value = expect("word")[1]
                if tokens[index][0] == ";":
                    index += 1
                parent.attributes[name] = value
            elif tokens[index][0] == "(":
                index += 1
                args = []
                while tokens[index][0] != ")":
                    args.append(expect("word")[1])
                    if tokens[index][0] == ",":
                        index += 1
                index += 1
                if tokens[index][0] == "{":
                    index += 1
                    group = Group(name, args, name_token[2])
                    statements(group, "}")
                    expect("}")
                    parent.groups.append(group)
                else:
                    if tokens[index][0] == ";":
                        index += 1
                    parent.complex.setdefault(name, []).append(args)
            else:
                fail(f"{path} line {tokens[index][2]}: cannot read the statement {name!r} {tokens[index][1]!r}")

    root = Group("file", [], 1)
    statements(root, "end")
    return root


# Conditions of the `when` attribute

WHEN_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*(?:\[\d+\])?)|(?P<constant>[01])|(?P<operator>[!'&*|+^()]))")


def parse_when(text, where):
    """A condition as nested tuples: ("pin", name), ("not", x), ("and", a, b), ("or", a, b), ("xor", a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = WHEN_TOKEN.match(text, position)
        if not match:
            fail(f"{where}: cannot read the condition {text!r}")
        tokens.append(match.group(match.lastgroup))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = peek()
        if token is None:
            fail(f"{where}: the condition {text!r} ends early")
        take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                fail(f"{where}: unbalanced parentheses in {text!r}")
        elif token in ("0", "1"):
            node = ("constant", token == "1")
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            fail(f"{where}: unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if index != len(tokens):
        fail(f"{where}: cannot read the condition {text!r}")
    return tree


def when_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(when_pins(node) for node in tree[1:]))


def evaluate(tree, values):
    """True, False or None (unknown) under the pins' values."""
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "constant":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else not value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left is False or right is False:
            return False
        return None if left is None or right is None else True
    if kind == "or":
        if left is True or right is True:
            return True
        return None if left is None or right is None else False
    return None if left is None or right is None else left != right


# Liberty cells

UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}

# Groups that carry no internal power or leakage, passed over whole
SKIPPED_GROUPS = {"timing", "lu_table_template", "power_lut_template", "operating_conditions", "pg_pin",
                  "memory", "memory_read", "memory_write", "wire_load", "wire_load_selection"}


class PowerModel:
    """Internal power of one pin: rise and fall energy (J) by the values of its condition pins."""

    def __init__(self, pin, entries):
        self.pin = pin
        self.entries = entries
        self.condition_pins = tuple(sorted(set().union(*(when_pins(when) for when, _, _ in entries if when))))
        self.cache = {}

    def energy(self, key):
        """(rise J, fall J), or None where an unknown pin decides a condition. The key holds True, False
        or None for each condition pin."""
        if key not in self.cache:
            values = dict(zip(self.condition_pins, key))
            rise = fall = 0.0
            decided = True
            for when, rise_j, fall_j in self.entries:
                holds = True if when is None else evaluate(when, values)
                if holds is None:
                    decided = False
                elif holds:
                    rise += rise_j
                    fall += fall_j
            self.cache[key] = (rise, fall) if decided else None
        return self.cache[key]


class MacroCell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.clock_pins = set()
        self.models = {}
        self.leakage_w = 0.0


def unit_value(text, where, base):
    match = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*([fpnum]?)" + base + r"\s*", text or "")
    if not match:
        fail(f"{where}: cannot read the unit {text!r}")
    return float(match.group(1)) * UNIT_SCALE[match.group(2)]


def library_units(library, path):
    where = f"{path} library {library.name()}"
    load = library.complex.get("capacitive_load_unit")
    if not load or len(load[0]) != 2:
        fail(f"{where}: no capacitive_load_unit")
    value, unit = load[0]
    match = re.fullmatch(r"([fpnum]?)f", unit.lower())
    if not match:
        fail(f"{where}: cannot read the capacitive_load_unit {unit!r}")
    farad = float(value) * UNIT_SCALE[match.group(1)]
    volt = unit_value(library.attribute("voltage_unit"), where, "V")
    watt = unit_value(library.attribute("leakage_power_unit"), where, "W")
    return farad * volt * volt, watt


def bus_bits(name, bus_type, types, where):
    if bus_type not in types:
        fail(f"{where}: bus {name} has the unknown bus_type {bus_type!r}")
    low, high = types[bus_type]
    return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]


def range_bits(text, where):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)(?::(\d+))?\])?", text)
    if not match:
        fail(f"{where}: cannot read the pin name {text!r}")
    name, first, last = match.groups()
    if first is None:
        return [name]
    first = int(first)
    last = first if last is None else int(last)
    step = -1 if first >= last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def power_entries(pin_group, joule, where):
    entries = []
    for group in pin_group.groups:
        if group.kind != "internal_power":
            continue
        place = f"{where} line {group.line}"
        for attribute in group.attributes:
            if attribute not in ("when", "related_pg_pin", "related_ground_pin", "related_power_pin"):
                fail(f"{place}: internal_power with {attribute} is not handled")
        if group.complex:
            fail(f"{place}: internal_power with {', '.join(group.complex)} is not handled")
        when = group.attribute("when")
        tree = parse_when(when, place) if when is not None else None
        energies = {"rise_power": 0.0, "fall_power": 0.0}
        for table in group.groups:
            table_place = f"{where} line {table.line}"
            if table.kind not in energies:
                fail(f"{table_place}: {table.kind} in internal_power is not handled")
            if table.args not in (["scalar"], []) or table.groups or table.attributes:
                fail(f"{table_place}: only scalar power tables are handled, found {table.kind}({', '.join(table.args)})")
            values = table.complex.get("values", [])
            if len(values) != 1 or len(values[0]) != 1 or set(table.complex) != {"values"}:
                fail(f"{table_place}: a scalar table needs one value")
            try:
                energies[table.kind] = float(values[0][0]) * joule
            except ValueError:
                fail(f"{table_place}: the value {values[0][0]!r} is not a number")
        entries.append((tree, energies["rise_power"], energies["fall_power"]))
    return entries


def read_pin_group(cell, group, bits, types, joule, where, inherited=()):
    """Pins of a pin or bus group, with the internal power of the group and of its bus, if any."""
    place = f"{where} line {group.line}"
    direction = group.attribute("direction", cell.pins.get(bits[0]) if bits else None)
    entries = list(inherited) + power_entries(group, joule, place)
    for bit in bits:
        if direction is not None:
            cell.pins[bit] = direction
        if group.attribute("clock") == "true":
            cell.clock_pins.add(bit)
        if entries:
            cell.models.setdefault(bit, []).extend(entries)
    for sub in group.groups:
        if sub.kind in SKIPPED_GROUPS or sub.kind == "internal_power":
            continue
        if sub.kind != "pin" or group.kind != "bus" or len(sub.args) != 1:
            fail(f"{where} line {sub.line}: group {sub.kind}({', '.join(sub.args)}) is not handled")
        sub_bits = range_bits(sub.args[0], f"{where} line {sub.line}")
        if not set(sub_bits) <= set(bits):
            fail(f"{where} line {sub.line}: pin {sub.args[0]} lies outside its bus")
        for bit in sub_bits:
            cell.pins.setdefault(bit, direction)
        read_pin_group(cell, sub, sub_bits, types, joule, where)


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        libraries = [group for group in root.groups if group.kind == "library"]
        if len(libraries) != 1 or len(root.groups) != 1:
            fail(f"{path}: expected one library group")
        library = libraries[0]
        joule, watt = library_units(library, path)
        types = {}
        for group in library.groups:
            where = f"{path} line {group.line}"
            if group.kind in SKIPPED_GROUPS:
                continue
            if group.kind == "type":
                try:
                    low, high = sorted((int(group.attribute("bit_from")), int(group.attribute("bit_to"))))
                except (TypeError, ValueError):
                    fail(f"{where}: type {group.name()} has no bit_from or bit_to")
                types[group.name()] = (low, high)
            elif group.kind != "cell":
                fail(f"{where}: group {group.kind}({', '.join(group.args)}) is not handled")
        for group in library.groups:
            if group.kind != "cell":
                continue
            where = f"{path} cell {group.name()}"
            cell = MacroCell(group.name(), path)
            try:
                cell.leakage_w = float(group.attribute("cell_leakage_power", "0")) * watt
            except ValueError:
                fail(f"{where}: cell_leakage_power is not a number")
            for sub in group.groups:
                if sub.kind in SKIPPED_GROUPS:
                    continue
                if sub.kind == "pin" and len(sub.args) == 1:
                    read_pin_group(cell, sub, range_bits(sub.args[0], f"{where} line {sub.line}"), types, joule, where)
                elif sub.kind == "bus" and len(sub.args) == 1:
                    bits = bus_bits(sub.name(), sub.attribute("bus_type"), types, f"{where} line {sub.line}")
                    read_pin_group(cell, sub, bits, types, joule, where)
                else:
                    fail(f"{where} line {sub.line}: group {sub.kind}({', '.join(sub.args)}) is not handled")
            if not cell.pins:
                fail(f"{where}: no pin")
            for bit, entries in list(cell.models.items()):
                model = PowerModel(bit, entries)
                unknown = [pin for pin in model.condition_pins if pin not in cell.pins]
                if unknown:
                    fail(f"{where}: a condition of pin {bit} names {', '.join(unknown)}, which the cell lacks")
                cell.models[bit] = model
            if group.name() in cells:
                fail(f"{where}: cell {group.name()} is also in {cells[group.name()].source}")
            cells[group.name()] = cell
    return cells


# Netlist and dump module

def macro_instances(netlist, cells):
    """(instance, cell) of every macro in a flat netlist, in file order."""
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        fail(f"cannot read the netlist {netlist}: {error}")
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, cells)) + r")\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    found = [(match.group(2).lstrip("\\"), match.group(1)) for match in pattern.finditer(text)]
    if not found:
        fail(f"{netlist} holds no instance of {', '.join(sorted(cells))}")
    return found


def write_dump_module(instances, scope, top, path):
    lines = ["// Pins of the SRAM macros over the whole run, bound into the top",
             "module macro_dump;", "", "  string dump_file;", "", "  initial begin",
             '    if (!$value$plusargs("macro_vcd=%s", dump_file)) begin',
             '      $fatal(1, "MACRO DUMP needs +macro_vcd");', "    end",
             "    $dumpfile(dump_file);"]
    for instance, _ in instances:
        lines.append(f"    $dumpvars(1, {scope}.\\{instance} );")
    lines += ["  end", "", "endmodule", "", f"bind {top} macro_dump dump ();"]
    Path(path).write_text("\n".join(lines) + "\n")


# Dump

class Pin:
    """One Liberty pin of one macro, as a bit of a dumped variable."""

    def __init__(self, name, code, bit):
        self.name = name
        self.code = code
        self.bit = bit


class Macro:
    def __init__(self, instance, cell):
        self.instance = instance
        self.cell = cell
        self.pins = {}
        self.rise = Counter()
        self.fall = Counter()
        self.clock_j = 0.0
        self.other_j = 0.0
        self.other_after_j = 0.0
        self.edges = Counter()
        self.unknown_toggles = 0
        self.high = Counter()
        self.since = {}


def read_vcd_header(stream, path, scope, macros):
    """Codes of the macros' pins, as code -> list of (macro, pin bits by position), and the timescale in ns."""
    scope_path = scope.split(".")
    stack = []
    timescale = None
    variables = {}
    header = []
    number = 0
    for line in stream:
        number += 1
        header.append(line.strip())
        if "$end" not in line:
            continue
        words = " ".join(header).split()
        header = []
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[1:-1]))
            if not match:
                fail(f"{path} line {number}: cannot read the timescale")
            timescale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3,
                                                "fs": 1e-6}[match.group(2)]
        elif words[0] == "$scope":
            if len(words) < 4:
                fail(f"{path} line {number}: cannot read the scope")
            stack.append(words[2].lstrip("\\"))
        elif words[0] == "$upscope":
            if not stack:
                fail(f"{path} line {number}: $upscope outside any scope")
            stack.pop()
        elif words[0] == "$var":
            if len(words) < 6:
                fail(f"{path} line {number}: cannot read the variable")
            if len(stack) == len(scope_path) + 1 and stack[:-1] == scope_path and stack[-1] in macros:
                if not words[2].isdigit():
                    fail(f"{path} line {number}: cannot read the width of {words[4]}")
                width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
                select = words[5] if len(words) > 6 else ""
                match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", select)
                if width == 1:
                    bits = [f"{name}[{match.group(1)}]" if match else name]
                elif match and match.group(2) is not None:
                    first, last = int(match.group(1)), int(match.group(2))
                    step = -1 if first >= last else 1
                    bits = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
                else:
                    bits = [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
                if len(bits) != width:
                    fail(f"{path} line {number}: variable {name} is {width} bits wide but selects {len(bits)}")
                variables.setdefault(code, []).append((macros[stack[-1]], bits))
        elif words[0] == "$enddefinitions":
            break
        elif words[0] not in ("$date", "$version", "$comment"):
            fail(f"{path} line {number}: cannot read {' '.join(words)[:60]!r}")
    else:
        fail(f"{path}: the header has no $enddefinitions")
    if timescale is None:
        fail(f"{path}: the dump states no timescale")
    return variables, timescale, number


def bit_value(character):
    return True if character == "1" else False if character == "0" else None


def watch_pins(variables, macros, cells):
    """Variables that hold a Liberty pin, as code -> list of (macro, bits), with each macro's pins placed."""
    watched = {}
    for code, users in variables.items():
        for macro, bits in users:
            pins = [(position, name) for position, name in enumerate(bits) if name in cells[macro.cell].pins]
            for position, name in pins:
                macro.pins[name] = Pin(name, code, position)
            if pins:
                watched.setdefault(code, []).append((macro, bits))
    for macro in macros.values():
        absent = sorted(set(cells[macro.cell].pins) - set(macro.pins))
        if absent:
            fail(f"pin {absent[0]} of {macro.instance} never appears in the dump"
                 + (f" (and {len(absent) - 1} more of its pins)" if len(absent) > 1 else ""))
    return watched


def measure(vcd_path, scope, macros, cells, start_ns, end_ns):
    """Energy of every macro over the window (start_ns, end_ns], read from the dump."""
    try:
        stream = open(vcd_path)
    except OSError as error:
        fail(f"cannot read the dump {vcd_path}: {error}")
    with stream:
        variables, timescale, number = read_vcd_header(stream, vcd_path, scope, macros)
        missing = sorted(set(macros) - {macro.instance for users in variables.values() for macro, _ in users})
        if missing:
            fail(f"instance {missing[0]} never appears in the dump"
                 + (f" (and {len(missing) - 1} more)" if len(missing) > 1 else ""))
        watched = watch_pins(variables, macros, cells)

        # Power model and condition pins of every bit that draws internal power
        effects = {}
        for code, users in watched.items():
            for macro, bits in users:
                cell = cells[macro.cell]
                for position, name in enumerate(bits):
                    model = cell.models.get(name)
                    if model is not None:
                        condition = tuple(macro.pins[pin] for pin in model.condition_pins)
                        effects.setdefault(code, []).append(
                            (macro, position, name, model, condition, name in cell.clock_pins))

        # Times in the dump's own unit, so that an edge on a window bound falls on one side of it
        start = round(start_ns / timescale)
        end = round(end_ns / timescale)
        value = {code: None for code in watched}
        pending = {}

        def state_of(pin, after):
            text = pending.get(pin.code, value[pin.code]) if after else value[pin.code]
            return None if text is None else bit_value(text[pin.bit])

        def count(time):
            """Energy of the toggles of one instant. A clock edge takes the state that its pins held
            before the instant, which the macro samples, and so does every other pin's toggle."""
            for code, new in pending.items():
                old = value[code]
                if old is None or code not in effects:
                    continue
                for macro, position, name, model, condition, is_clock in effects[code]:
                    before, after = old[position], new[position]
                    if before == after:
                        continue
                    if before not in "01" or after not in "01":
                        macro.unknown_toggles += 1
                        continue
                    rising = after == "1"
                    key = tuple(state_of(pin, False) for pin in condition)
                    energy = model.energy(key)
                    if energy is None:
                        fail(f"{name} of {macro.instance} {'rose' if rising else 'fell'} at "
                             f"{time * timescale:g} ns while {', '.join(model.condition_pins)} were unknown")
                    joules = energy[0] if rising else energy[1]
                    (macro.rise if rising else macro.fall)[name] += 1
                    if is_clock:
                        macro.clock_j += joules
                        if rising:
                            state = tuple(("" if level else "!") + pin for pin, level in zip(model.condition_pins, key))
                            macro.edges[(name,) + state] += 1
                        continue
                    macro.other_j += joules
                    energy_after = model.energy(tuple(state_of(pin, True) for pin in condition))
                    if energy_after is not None:
                        macro.other_after_j += energy_after[0] if rising else energy_after[1]

        def settle(time):
            """Apply the changes of one instant, counting them inside the window, and keep the time that
            each one-bit pin spends high."""
            if time is None:
                pending.clear()
                return
            if start < time <= end:
                count(time)
            clipped = min(max(time, start), end)
            for code, new in pending.items():
                for macro, bits in watched[code]:
                    if len(bits) == 1:
                        if value[code] == "1":
                            macro.high[bits[0]] += clipped - macro.since.get(bits[0], clipped)
                        macro.since[bits[0]] = clipped
                value[code] = new
            pending.clear()

        now = None
        first_time = None
        for line in stream:
            number += 1
            head = line[:1]
            if head == "#":
                try:
                    time = int(line[1:])
                except ValueError:
                    fail(f"{vcd_path} line {number}: cannot read the time {line.strip()!r}")
                settle(now)
                now = time
                if first_time is None:
                    first_time = time
                if time > end:
                    break
            elif head in ("0", "1", "x", "X", "z", "Z"):
                code = line[1:].strip()
                if not code or " " in code:
                    fail(f"{vcd_path} line {number}: cannot read {line.strip()!r}")
                if code in value:
                    pending[code] = head.lower()
            elif head in ("b", "B"):
                fields = line[1:].split()
                if len(fields) != 2 or not re.fullmatch(r"[01xXzZ]+", fields[0]):
                    fail(f"{vcd_path} line {number}: cannot read {line.strip()!r}")
                bits, code = fields[0].lower(), fields[1]
                if code in value:
                    width = len(watched[code][0][1])
                    if len(bits) < width:
                        bits = ("0" if bits[0] in "01" else bits[0]) * (width - len(bits)) + bits
                    pending[code] = bits
            elif head in ("r", "R", "s", "S"):
                if len(line[1:].split()) != 2:
                    fail(f"{vcd_path} line {number}: cannot read {line.strip()!r}")
            elif head == "$":
                if line.split()[0] not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end", "$comment"):
                    fail(f"{vcd_path} line {number}: cannot read {line.strip()!r}")
            elif line.strip():
                fail(f"{vcd_path} line {number}: cannot read {line.strip()!r}")
        else:
            settle(now)

    if first_time is None:
        fail(f"{vcd_path} holds no value change")
    if first_time > start:
        fail(f"the window starts at {start_ns:g} ns, before the dump's first time {first_time * timescale:g} ns")
    if now < end:
        fail(f"the dump ends at {now * timescale:g} ns, before the window's end at {end_ns:g} ns")
    for macro in macros.values():
        for name, pin in macro.pins.items():
            if value[pin.code] is None:
                fail(f"pin {name} of {macro.instance} holds no value in the dump")
        for name, since in macro.since.items():
            if value[macro.pins[name].code] == "1":
                macro.high[name] += end - since
        macro.high_ns = {name: ticks * timescale for name, ticks in macro.high.items()}


# Sign-off's window run

def read_figures(run):
    report_path = Path(run) / "report.json"
    try:
        report = json.loads(report_path.read_text())
        total_mw = float(report["figures"]["power_mw"])
        notes = report["checks"]["power"].get("notes", [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the power figures of {report_path}: {error}")
    window = None
    for note in notes:
        match = re.search(r"activity is counted from (\S+) to (\S+) ns", note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    if window is None:
        fail(f"{report_path} states no window of the power run")
    table_path = Path(run) / "power" / "instances.tsv"
    rows = {}
    try:
        stream = open(table_path, newline="")
    except OSError as error:
        fail(f"cannot read the power table {table_path}: {error}")
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table_path}: unexpected header {header}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 6:
                fail(f"{table_path} line {number}: {len(fields)} fields, expected 6")
            try:
                rows[fields[0]] = (fields[1], *(float(field) for field in fields[2:]))
            except ValueError:
                fail(f"{table_path} line {number}: a power figure is not a number")
    return total_mw, window, rows


def read_window(log, name):
    try:
        text = Path(log).read_text()
    except OSError as error:
        fail(f"cannot read the simulation log {log}: {error}")
    bounds = []
    for edge in ("start", "end"):
        found = re.findall(rf"^FIGURE {re.escape(name)}_{edge}_ns (\S+)$", text, re.M)
        if len(found) != 1:
            fail(f"{log} has {len(found)} lines FIGURE {name}_{edge}_ns, expected one")
        bounds.append(float(found[0]))
    if bounds[1] <= bounds[0]:
        fail(f"the window {name} ends at {bounds[1]:g} ns, before its start at {bounds[0]:g} ns")
    return tuple(bounds)


def read_activity(path):
    activity = {}
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the activity {path}: {error}")
    for line in lines:
        match = line_pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# Report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump", help="write a module, bound into the top, that dumps the macros' pins")
    dump.add_argument("--netlist", required=True)
    dump.add_argument("--liberty", nargs="+", required=True)
    dump.add_argument("--top", required=True, help="design's module, the bind target")
    dump.add_argument("--scope", required=True, help="dotted path of the design in the testbench, such as rxdm_tb.dut")
    dump.add_argument("--out", required=True)
    power = commands.add_parser("power", help="power of the macros over one window of the dump")
    power.add_argument("vcd")
    power.add_argument("--netlist", required=True)
    power.add_argument("--liberty", nargs="+", required=True, help="typical Liberty files of the macros")
    power.add_argument("--scope", required=True)
    power.add_argument("--log", required=True, help="simulation log with the testbench's FIGURE lines")
    power.add_argument("--window", required=True, help="window name, such as full for full_start_ns and full_end_ns")
    power.add_argument("--run", required=True, help="sign-off's power run of the same window")
    power.add_argument("--out", required=True, help="table per instance (TSV)")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        instances = macro_instances(args.netlist, cells)
        if args.command == "dump":
            write_dump_module(instances, args.scope, args.top, args.out)
            print(f"macro power: dump of {len(instances)} macros written to {args.out}")
            return 0
        report(args, cells, instances)
    except CheckFailed as error:
        print(f"FAIL {error}")
        print("macro power: FAIL")
        return 1
    return 0


def report(args, cells, instances):
    start_ns, end_ns = read_window(args.log, args.window)
    total_mw, signoff_window, rows = read_figures(args.run)
    if abs(signoff_window[0] - start_ns) > 0.5 or abs(signoff_window[1] - end_ns) > 0.5:
        fail(f"the simulation's window {args.window} is {start_ns:g} to {end_ns:g} ns, sign-off's run "
             f"{args.run} counts {signoff_window[0]:g} to {signoff_window[1]:g} ns")
    macros = {instance: Macro(instance, cell) for instance, cell in instances}
    for instance, cell in instances:
        if instance not in rows:
            fail(f"instance {instance} is missing from sign-off's power table")
        if rows[instance][0] != cell:
            fail(f"instance {instance} is a {rows[instance][0]} in sign-off's power table, a {cell} in the netlist")
    listed = sorted(name for name, row in rows.items() if row[0] in cells and name not in macros)
    if listed:
        fail(f"sign-off's power table lists macro {listed[0]}, which the netlist lacks")

    measure(args.vcd, args.scope, macros, cells, start_ns, end_ns)
    window_s = (end_ns - start_ns) * 1e-9

    columns = ["instance", "cell", "signoff_internal_mw", "signoff_switching_mw", "signoff_leakage_mw",
               "signoff_mw", "exact_internal_mw", "exact_leakage_mw", "exact_mw", "clock_mw", "other_pins_mw",
               "other_pins_spread_mw"]
    table = []
    for instance, macro in macros.items():
        _, internal_w, switching_w, leakage_w, signoff_w = rows[instance]
        leak_w = cells[macro.cell].leakage_w
        exact_internal_w = (macro.clock_j + macro.other_j) / window_s
        exact_w = exact_internal_w + leak_w + switching_w
        spread_w = abs(macro.other_after_j - macro.other_j) / window_s
        table.append([instance, macro.cell, internal_w * 1e3, switching_w * 1e3, leakage_w * 1e3, signoff_w * 1e3,
                      exact_internal_w * 1e3, leak_w * 1e3, exact_w * 1e3, macro.clock_j / window_s * 1e3,
                      macro.other_j / window_s * 1e3, spread_w * 1e3])
    with open(args.out, "w") as out:
        out.write(f"# {Path(args.vcd).name}, window {args.window} {start_ns:g} to {end_ns:g} ns, "
                  f"sign-off run {Path(args.run).name}; written by scripts/macro_power.py\n")
        out.write("\t".join(columns) + "\n")
        for row in table:
            out.write("\t".join([row[0], row[1]] + [f"{value:.6f}" for value in row[2:]]) + "\n")

    print(f"window {args.window}: {start_ns:g} to {end_ns:g} ns ({window_s * 1e6:.3f} us), "
          f"sign-off run {Path(args.run).name}")
    print(f"{'instance':<24}{'sign-off':>10}{'exact':>10}{'change':>10}   (mW, internal + switching + leakage)")
    for row in table:
        print(f"{row[0]:<24}{row[5]:>10.3f}{row[8]:>10.3f}{row[8] - row[5]:>+10.3f}")
    signoff_macros = sum(row[5] for row in table)
    exact_macros = sum(row[8] for row in table)
    print(f"{'macros':<24}{signoff_macros:>10.3f}{exact_macros:>10.3f}{exact_macros - signoff_macros:>+10.3f}")
    corrected = total_mw - signoff_macros + exact_macros
    print(f"{'block':<24}{total_mw:>10.3f}{corrected:>10.3f}{corrected - total_mw:>+10.3f}")
    print()

    print("clock rising edges by the state of the port's enables")
    for instance, macro in macros.items():
        for state, count in sorted(macro.edges.items()):
            print(f"  {instance:<24}{state[0]:<7}{' & '.join(state[1:]):<34}{count:>8}")
    # Same stimulus as sign-off's run: the clocks and enables against its activity
    activity = read_activity(Path(args.run) / "activity" / "activity.tcl")
    worst_rate = worst_duty = (0.0, "none")
    compared = 0
    for instance, macro in macros.items():
        for name in macro.since:
            key = f"{instance}.{name}"
            if key not in activity:
                continue
            rate = (macro.rise[name] + macro.fall[name]) / window_s
            duty = macro.high_ns.get(name, 0.0) / (end_ns - start_ns)
            signoff_rate, signoff_duty = activity[key]
            compared += 1
            rate_pct = 100.0 * abs(rate - signoff_rate) / max(signoff_rate, 1.0 / window_s)
            worst_rate = max(worst_rate, (rate_pct, key))
            worst_duty = max(worst_duty, (abs(duty - signoff_duty), key))
    if not compared:
        fail(f"sign-off's activity names no one-bit pin of the macros")
    print(f"one-bit macro pins against sign-off's activity: {compared} pins, toggle rates within "
          f"{worst_rate[0]:.3f} % ({worst_rate[1]}), duty within {worst_duty[0]:.5f} ({worst_duty[1]})")
    spread = sum(row[11] for row in table)
    unknown = sum(macro.unknown_toggles for macro in macros.values())
    print(f"pins other than clocks: {sum(row[10] for row in table):.4f} mW with the `when` state held before "
          f"each toggle's instant, {spread:.4f} mW apart with the state after it")
    print(f"toggles through x or z inside the window: {unknown}")
    print(f"SUMMARY {Path(args.run).name}: macros {signoff_macros:.3f} mW by sign-off, {exact_macros:.3f} mW exact; "
          f"block {total_mw:.3f} mW by sign-off, {corrected:.3f} mW corrected")
    print(f"macro power: written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
