#!/usr/bin/env python3
"""Power of a routed rxdm by unit and by class, from a per-instance power table and the flat netlist."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Rows that belong to no unit
OWN_ROWS = ("output ports", "no load", "tie cells", "antenna cells", "fill cells", "spare cells", "no unit")
CLASSES = ("clock", "sequential", "combinational", "macro")
PORT_UNIT = "output ports"


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.functions = {}
        self.sequential = False
        self.gate = False
        self.filler = False
        self.macro = False

    def direction(self, pin):
        return self.pins.get(pin, self.pins.get(pin.split("[")[0]))

    def is_clock_pin(self, pin):
        return pin in self.clock_pins or pin.split("[")[0] in self.clock_pins

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def is_buffer_or_inverter(self):
        outputs = self.outputs()
        inputs = self.inputs()
        if len(outputs) != 1 or len(inputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "")
        return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})")

    def is_tie(self):
        outputs = self.outputs()
        return (not self.inputs() and len(outputs) == 1
                and self.functions.get(outputs[0], "").strip() in ("0", "1"))


def read_liberty(paths):
    cells = {}
    group_open = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read Liberty file {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        stack = []
        cell = None
        pin = None
        for line in text.splitlines():
            position = 0
            while True:
                opening = group_open.search(line, position)
                closing = line.find("}", position)
                if opening and (closing < 0 or opening.start() < closing):
                    kind, name = opening.group(1), opening.group(2).strip().strip('"')
                    in_cell = cell is not None and stack[-1] == "cell"
                    if kind == "cell" and len(stack) == 1:
                        cell = cells[name] = Cell(name)
                    elif kind in ("pin", "bus") and in_cell:
                        pin = name.split("[")[0] if kind == "bus" or ":" in name else name
                    elif kind in ("ff", "latch") and in_cell:
                        cell.sequential = True
                    elif kind == "memory" and in_cell:
                        cell.macro = True
                    stack.append(kind)
                    position = opening.end()
                    continue
                if closing >= 0:
                    handle_attributes(line[position:closing], attribute, stack, cell, pin)
                    if stack:
                        kind = stack.pop()
                        if kind in ("pin", "bus") and stack and stack[-1] == "cell":
                            pin = None
                        if kind == "cell":
                            cell = None
                    position = closing + 1
                    continue
                handle_attributes(line[position:], attribute, stack, cell, pin)
                break
    return cells


def handle_attributes(text, attribute, stack, cell, pin):
    if not cell or "test_cell" in stack:
        return
    for name, value in attribute.findall(text):
        value = value.strip()
        if stack and stack[-1] == "cell":
            if name == "clock_gating_integrated_cell":
                cell.gate = True
            elif name == "is_filler_cell" and value == "true":
                cell.filler = True
        elif pin is not None and stack and stack[-1] in ("pin", "bus") and stack[-2:-1] == ["cell"]:
            if name == "direction":
                cell.pins[pin] = value
            elif name == "clock" and value == "true":
                cell.clock_pins.add(pin)
            elif name in ("function", "state_function"):
                cell.functions[pin] = value


# Netlist

class Instance:
    __slots__ = ("name", "cell", "pins", "kind", "unit")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.kind = None
        self.unit = None


def net_name(item):
    item = item.strip()
    if not item or re.fullmatch(r"\d*'[bhdBHD][0-9a-fA-FxXzZ_]+", item):
        return None
    if item.startswith("\\"):
        return item[1:].strip()
    return re.sub(r"\s+", "", item)


def connection_nets(pin, expression):
    expression = expression.strip()
    if expression.startswith("{"):
        items = [item for item in re.findall(r"\\\S+\s|[^,{}\s][^,{}]*", expression[1:-1])]
        width = len(items)
        return [(f"{pin}[{width - 1 - index}]", net_name(item)) for index, item in enumerate(items)]
    return [(pin, net_name(expression))]


def read_netlist(path, top):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the netlist {path}: {error}")
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        fail(f"no module {top} in {path}")
    body = module.group(1)

    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
    for match in statement.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, expression in connection.findall(connections):
            for pin_bit, net in connection_nets(pin, expression):
                pins[pin_bit] = net
        instances[name] = Instance(name, cell, pins)
    if not instances:
        fail(f"no instance found in {top} of {path}")
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} holds assign statements, which this script does not follow")
    return ports, instances


# Power table

def read_power_table(path):
    rows = {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read the power table {path}: {error}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header is {header}, expected {expected}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields, expected 6: {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: a power figure is not a number: {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12) + 1e-15:
                fail(f"{path} line {number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                fail(f"{path} line {number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], total, leakage)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_totals(report_path, power_report_path):
    """Total and class figures in mW from sign-off's report.json, or the total and leakage of a power report."""
    if report_path:
        try:
            figures = json.loads(Path(report_path).read_text())["figures"]
            totals = {"total": figures["power_mw"], "leakage": figures["leakage_power_mw"]}
            for name in CLASSES:
                totals[name] = figures[f"{name}_power_mw"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the power figures of {report_path}: {error}")
        return totals
    try:
        text = Path(power_report_path).read_text()
    except OSError as error:
        fail(f"cannot read the power report {power_report_path}: {error}")
    totals = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] == "Total":
            try:
                totals = {"total": float(fields[4]) * 1e3, "leakage": float(fields[3]) * 1e3}
            except ValueError:
                fail(f"{power_report_path}: cannot read the line {line.strip()!r}")
    if not totals:
        fail(f"{power_report_path} has no Total line")
    return totals


# Classification and attribution

def unit_of(name):
    """First instance of the path, with generate blocks (g_*) skipped."""
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)
    if len(parts) < 2:
        return None
    for part in parts[:-1]:
        if not part.startswith("g_"):
            return part.split("[")[0]
    return parts[-2].split("[")[0]


def classify(instances, cells, spares, top):
    for instance in instances.values():
        cell = cells.get(instance.cell)
        if cell is None:
            fail(f"cell {instance.cell} of {instance.name} has no Liberty model")
        if instance.name in spares:
            instance.kind = "spare"
        elif cell.filler:
            instance.kind = "fill"
        elif cell.is_tie():
            instance.kind = "tie"
        elif not cell.outputs():
            instance.kind = "antenna"
        elif cell.macro:
            instance.kind = "macro"
        elif cell.gate:
            instance.kind = "gate"
        elif cell.sequential:
            instance.kind = "sequential"
        else:
            instance.kind = "combinational"
        if instance.kind in ("macro", "gate", "sequential"):
            instance.unit = unit_of(instance.name) or f"{top} itself"


def connectivity(instances, cells):
    loads = defaultdict(list)
    for instance in instances.values():
        cell = cells[instance.cell]
        for pin, net in instance.pins.items():
            if net is None:
                continue
            direction = cell.direction(pin)
            if direction == "input":
                loads[net].append((instance, pin))
            elif direction is None:
                fail(f"pin {pin} of {instance.name} ({instance.cell}) is not in the Liberty model")
    return loads


def trace_clock_network(instances, cells, ports, loads):
    """Clock buffers, inverters and gates below the input ports that reach a clock pin."""
    clock_cells = {}
    data_uses = 0
    for port, direction in ports.items():
        if direction != "input":
            continue
        stack = [port]
        found = {}
        reaches_clock_pin = False
        uses = 0
        while stack:
            net = stack.pop()
            for instance, pin in loads.get(net, []):
                cell = cells[instance.cell]
                passes = (instance.kind == "combinational" and cell.is_buffer_or_inverter()) \
                    or (instance.kind == "gate" and cell.is_clock_pin(pin))
                if passes and instance.name not in found:
                    found[instance.name] = instance
                    stack.extend(instance.pins[output] for output in cell.outputs() if instance.pins.get(output))
                if cell.is_clock_pin(pin):
                    reaches_clock_pin = True
                elif not passes:
                    uses += 1
        if reaches_clock_pin:
            clock_cells.update(found)
            data_uses += uses
    return clock_cells, data_uses


def clock_sinks(clock_cells, cells, loads):
    """Sink instances (registers, gates, macros) of each clock buffer or inverter, through further buffers."""
    memo = {}

    def below(instance):
        if instance.name in memo:
            return memo[instance.name]
        memo[instance.name] = set()
        found = set()
        cell = cells[instance.cell]
        for output in cell.outputs():
            for load, pin in loads.get(instance.pins.get(output), []):
                if load.name in clock_cells and load.kind == "combinational":
                    found |= below(load)
                else:
                    found.add(load.name)
        memo[instance.name] = found
        return found

    return {name: below(instance) for name, instance in clock_cells.items() if instance.kind == "combinational"}


def endpoint_cones(instances, cells, ports, loads, clock_cells):
    """Endpoints (register, gate and macro instances, output ports) reached forward through combinational cells."""
    endpoints = {}
    for instance in instances.values():
        if instance.kind in ("sequential", "gate", "macro"):
            endpoints[instance.name] = len(endpoints)
    for name, direction in ports.items():
        if direction == "output":
            endpoints[f"port {name}"] = len(endpoints)

    combinational = [instance for instance in instances.values()
                     if instance.kind == "combinational" and instance.name not in clock_cells]
    cones = {}
    state = {}
    for root in combinational:
        if root.name in cones:
            continue
        stack = [(root, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance.name in cones:
                continue
            cell = cells[instance.cell]
            outputs = [instance.pins.get(output) for output in cell.outputs() if instance.pins.get(output)]
            if not expanded:
                if state.get(instance.name) == "open":
                    fail(f"combinational loop through {instance.name}")
                state[instance.name] = "open"
                stack.append((instance, True))
                for net in outputs:
                    for load, pin in loads.get(net, []):
                        if load.kind == "combinational" and load.name not in clock_cells and load.name not in cones:
                            stack.append((load, False))
                continue
            cone = 0
            for net in outputs:
                if ports.get(net) == "output":
                    cone |= 1 << endpoints[f"port {net}"]
                for load, pin in loads.get(net, []):
                    if load.name in endpoints:
                        cone |= 1 << endpoints[load.name]
                    elif load.kind == "combinational" and load.name not in clock_cells:
                        cone |= cones[load.name]
            cones[instance.name] = cone
            state[instance.name] = "done"
    return endpoints, cones


def shares(bits, unit_masks):
    total = bin(bits).count("1")
    if not total:
        return {}
    return {unit: count / total for unit, mask in unit_masks.items() if (count := bin(bits & mask).count("1"))}


def attribute(instances, cells, ports, loads, power):
    """Power of every instance given to units or to own rows, in W."""
    clock_cells, data_uses = trace_clock_network(instances, cells, ports, loads)
    sinks = clock_sinks(clock_cells, cells, loads)
    endpoints, cones = endpoint_cones(instances, cells, ports, loads, clock_cells)

    unit_masks = defaultdict(int)
    for name, index in endpoints.items():
        unit = PORT_UNIT if name.startswith("port ") else instances[name].unit
        unit_masks[unit or "no unit"] |= 1 << index

    table = defaultdict(lambda: defaultdict(float))
    classes = defaultdict(float)
    leakage = 0.0
    for name, instance in instances.items():
        total, leak = power[name][1:]
        leakage += leak
        cell = cells[instance.cell]
        if instance.kind == "macro":
            classes["macro"] += total
        elif instance.name in clock_cells:
            classes["clock"] += total
        elif instance.kind == "sequential" or (instance.kind == "spare" and cell.sequential):
            classes["sequential"] += total
        else:
            classes["combinational"] += total

        if instance.kind in ("tie", "antenna", "fill", "spare"):
            table[f"{instance.kind} cells"]["other"] += total
        elif instance.kind in ("sequential", "macro", "gate"):
            unit = instance.unit or "no unit"
            column = {"sequential": "registers", "macro": "macro", "gate": "clock network"}[instance.kind]
            table[unit][column] += total
        elif instance.name in clock_cells:
            # A clock buffer is split in proportion to each unit's sinks below it.
            sink_units = defaultdict(int)
            for sink in sinks[instance.name]:
                sink_units[instances[sink].unit or "no unit"] += 1
            count = sum(sink_units.values())
            if not count:
                table["no load"]["clock network"] += total
            for unit, number in sink_units.items():
                table[unit]["clock network"] += total * number / count
        else:
            # A cell that feeds several units is split in proportion to each unit's endpoints in its cone.
            split = shares(cones.get(name, 0), unit_masks)
            if not split:
                table["no load"]["combinational"] += total
            for unit, fraction in split.items():
                table[unit]["combinational"] += total * fraction

    # Physical cells that only the layout holds
    for name, (cell_name, total, leak) in power.items():
        if name not in instances:
            leakage += leak
            classes["combinational"] += total
            table["fill cells"]["other"] += total
    return table, classes, leakage, len(clock_cells), data_uses


# Report

def format_table(table, grand_total_w):
    columns = ("registers", "clock network", "combinational", "macro", "other")
    units = sorted((unit for unit in table if unit not in OWN_ROWS), key=lambda unit: -sum(table[unit].values()))
    own = [row for row in OWN_ROWS if row in table]
    lines = [f"{'unit (mW)':<22}" + "".join(f"{column:>15}" for column in columns) + f"{'total':>10}{'share':>9}"]

    def row_line(label, values):
        total = sum(values.values())
        cells = "".join(f"{values.get(column, 0.0) * 1e3:>15.3f}" for column in columns)
        return f"{label:<22}{cells}{total * 1e3:>10.3f}{100 * total / grand_total_w:>8.2f}%"

    def summed(rows):
        values = defaultdict(float)
        for row in rows:
            for column, value in table[row].items():
                values[column] += value
        return values

    for unit in units:
        lines.append(row_line(unit, table[unit]))
    lines.append(row_line("all units", summed(units)))
    for row in own:
        lines.append(row_line(row, table[row]))
    lines.append(row_line("unattributed", summed(own)))
    return lines, units, own


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_table", help="power per instance (instances.tsv: instance, cell, W)")
    parser.add_argument("--netlist", required=True, help="flat routed netlist")
    parser.add_argument("--top", default="rxdm_2lane")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--report", help="sign-off's report.json, for the total and the class figures")
    parser.add_argument("--power-report", help="an OpenSTA report_power output instead of report.json")
    parser.add_argument("--spares", help="spare-cell plan, whose cells form a row of their own")
    parser.add_argument("--tolerance-pct", type=float, default=0.1,
                        help="largest difference from the reported total and classes, in percent of the total")
    parser.add_argument("--out", help="table by unit, written as TSV in mW")
    args = parser.parse_args()

    try:
        if bool(args.report) == bool(args.power_report):
            fail("give exactly one of --report and --power-report")
        totals = read_totals(args.report, args.power_report)
        cells = read_liberty(args.liberty)
        ports, instances = read_netlist(args.netlist, args.top)
        power = read_power_table(args.power_table)

        missing = sorted(set(instances) - set(power))
        if missing:
            fail(f"{len(missing)} instances of the netlist are not in the power table, such as {missing[0]}")
        for name, (cell_name, total, leak) in power.items():
            if name in instances:
                if instances[name].cell != cell_name:
                    fail(f"instance {name} is {cell_name} in the power table and {instances[name].cell} in the netlist")
                continue
            # Only cells without signal pins (fill, decap) may be missing from the netlist.
            cell = cells.get(cell_name)
            if cell is None or cell.pins:
                fail(f"instance {name} ({cell_name}) of the power table is missing from the netlist")

        spares = set()
        if args.spares:
            try:
                plan = json.loads(Path(args.spares).read_text())
                spares = {cell["name"] for group in plan["groups"] for cell in group["cells"] + group.get("ties", [])}
            except (OSError, ValueError, KeyError) as error:
                fail(f"cannot read the spare plan {args.spares}: {error}")
            if not spares <= set(instances):
                fail(f"{len(spares - set(instances))} spare cells of the plan are not in the netlist")

        classify(instances, cells, spares, args.top)
        loads = connectivity(instances, cells)
        table, classes, leakage, clock_count, data_uses = attribute(instances, cells, ports, loads, power)
    except CheckFailed as error:
        print(f"FAIL {error}")
        print("power by unit: FAIL")
        return 1

    table_total = sum(total for cell_name, total, leak in power.values())
    attributed = sum(sum(values.values()) for values in table.values())
    lines, units, own = format_table(table, table_total)
    for line in lines:
        print(line)

    print()
    print(f"{'class':<16}{'here (mW)':>12}{'reported (mW)':>15}")
    failed = []
    tolerance_mw = args.tolerance_pct / 100 * totals["total"]
    for name, value in [*((name, classes[name]) for name in CLASSES), ("leakage", leakage), ("total", table_total)]:
        if name not in totals:
            print(f"{name:<16}{value * 1e3:>12.3f}{'':>15}")
            continue
        reported = totals[name]
        mark = "" if abs(value * 1e3 - reported) <= tolerance_mw else "  differs"
        if mark:
            failed.append(name)
        print(f"{name:<16}{value * 1e3:>12.3f}{reported:>15.3f}{mark}")
    print(f"{clock_count} clock buffers, inverters and gates; {data_uses} clock loads that are not clock pins")
    print("a cell feeding several units is split by the units' endpoints in its fan-out cone, "
          "a clock buffer by its sinks")
    if abs(attributed - table_total) > 1e-9 * table_total:
        failed.append("attribution")
        print(f"FAIL the rows add up to {attributed * 1e3:.6f} mW, the table to {table_total * 1e3:.6f} mW")
    print(f"tolerance {args.tolerance_pct:g} % of the total, {tolerance_mw:.4f} mW")

    if args.out:
        with open(args.out, "w", newline="") as stream:
            writer = csv.writer(stream, delimiter="\t")
            writer.writerow(["unit", "registers_mw", "clock_network_mw", "combinational_mw", "macro_mw", "other_mw",
                             "total_mw"])
            for unit in [*units, *own]:
                values = table[unit]
                writer.writerow([unit, *(f"{values.get(column, 0.0) * 1e3:.6f}" for column in
                                         ("registers", "clock network", "combinational", "macro", "other")),
                                 f"{sum(values.values()) * 1e3:.6f}"])

    if failed:
        print(f"FAIL {', '.join(failed)} beyond the tolerance")
        print("power by unit: FAIL")
        return 1
    print("power by unit: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
