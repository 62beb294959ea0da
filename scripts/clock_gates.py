#!/usr/bin/env python3
"""Clock gates of a routed rxdm: the flops each one clocks and how often it opened over a power run."""

import argparse
import json
import re
import shlex
import sys
from pathlib import Path

import power_units
from power_units import CheckFailed, fail


def read_activity(path):
    """Transitions per second and duty, keyed by pin (INSTANCE.PIN) or by net, and which of the two."""
    activity = {}
    keyed_by = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read the activity {path}: {error}")
    signoff_line = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = signoff_line.match(line)
            if match:
                name, density, duty = match.groups()
                name = name.replace("\\", "")
                keyed_by = keyed_by or "pin"
            elif line.startswith("set ") or line.startswith("foreach") or line.startswith(" ") or line == "}":
                continue
            else:
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path} line {number}: cannot read {line!r}")
                name, density, duty = fields
                keyed_by = keyed_by or "net"
            try:
                activity[name] = (float(density), float(duty))
            except ValueError:
                fail(f"{path} line {number}: cannot read {line!r}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity, keyed_by


def run_window(command_path, report_path, activity_path):
    """The run and window that an activity covers, as text."""
    if command_path:
        try:
            words = shlex.split(Path(command_path).read_text())
        except (OSError, ValueError) as error:
            fail(f"cannot read the run's command {command_path}: {error}")
        plusargs = {word[1:].split("=", 1)[0]: word.split("=", 1)[1] for word in words
                    if word.startswith("+") and "=" in word}
        try:
            end_ns = json.loads(Path(report_path).read_text())["figures"]["workload_ns"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the run's length in {report_path}: {error}")
        start = float(plusargs.get("so_from_ns", 0.0))
        end = float(plusargs.get("so_to_ns", end_ns))
        return f"run test={plusargs.get('test', '?')}, {start:,.0f} to {end:,.0f} ns"
    for line in Path(activity_path).read_text().splitlines()[:5]:
        if line.startswith("#"):
            return line.lstrip("# ")
    return "window not stated"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", help="activity of a power run: sign-off's activity.tcl, or a window's activity")
    parser.add_argument("--netlist", required=True, help="flat routed netlist")
    parser.add_argument("--top", default="rxdm_2lane")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--command", help="the run's command line (sign-off's run.log.cmd), for its window")
    parser.add_argument("--report", help="sign-off's report.json, for the run's length")
    parser.add_argument("--spares", help="spare-cell plan; spare flops are not counted")
    args = parser.parse_args()

    try:
        cells = power_units.read_liberty(args.liberty)
        ports, instances = power_units.read_netlist(args.netlist, args.top)
        spares = set()
        if args.spares:
            try:
                plan = json.loads(Path(args.spares).read_text())
                spares = {cell["name"] for group in plan["groups"] for cell in group["cells"]}
            except (OSError, ValueError, KeyError) as error:
                fail(f"cannot read the spare plan {args.spares}: {error}")
        power_units.classify(instances, cells, spares, args.top)
        loads = power_units.connectivity(instances, cells)
        clock_cells, data_uses = power_units.trace_clock_network(instances, cells, ports, loads)
        activity, keyed_by = read_activity(args.activity)
        window = run_window(args.command, args.report, args.activity)

        flops = [instance for instance in instances.values() if instance.kind == "sequential"]
        gates = sorted((instance for instance in instances.values() if instance.kind == "gate"),
                       key=lambda instance: instance.name)
        if not gates:
            fail("the netlist holds no clock gate")
        sinks = power_units.clock_sinks(clock_cells, cells, loads)

        def clocked_below(net):
            found = set()
            for load, pin in loads.get(net, []):
                if load.name in sinks:
                    found |= sinks[load.name]
                else:
                    found.add(load.name)
            return found

        def rate(instance, pin):
            if keyed_by == "pin":
                key = f"{instance.name}.{pin}"
            else:
                key = instance.pins.get(pin)
            if key not in activity:
                fail(f"no activity for {pin} of {instance.name} ({key}) in {args.activity}")
            return activity[key][0]

        rows = []
        for gate in gates:
            below = clocked_below(gate.pins.get("GCLK"))
            gated_flops = [name for name in below if instances[name].kind == "sequential"]
            others = [name for name in below if instances[name].kind != "sequential"]
            input_rate = rate(gate, "CLK")
            output_rate = rate(gate, "GCLK")
            if input_rate <= 0.0:
                fail(f"the clock of {gate.name} never toggles in the window")
            rows.append((gate, gated_flops, others, input_rate, output_rate))
    except CheckFailed as error:
        print(f"FAIL {error}")
        print("clock gates: FAIL")
        return 1

    print(f"activity: {args.activity} ({window})")
    print(f"{len(gates)} clock gates, {len(flops)} flops")
    print()
    print(f"{'gate':<50}{'unit':<12}{'flops':>7}{'share':>9}{'open':>9}")
    gated_total = 0
    weighted_open = 0.0
    for gate, gated_flops, others, input_rate, output_rate in rows:
        opened = output_rate / input_rate
        gated_total += len(gated_flops)
        weighted_open += opened * len(gated_flops)
        extra = f"  and {len(others)} other clock pins" if others else ""
        print(f"{gate.name:<50}{gate.unit:<12}{len(gated_flops):>7}{100 * len(gated_flops) / len(flops):>8.2f}%"
              f"{100 * opened:>8.2f}%{extra}")
    print()
    print(f"flops behind a gate: {gated_total} of {len(flops)} ({100 * gated_total / len(flops):.1f} %), "
          f"open {100 * weighted_open / max(gated_total, 1):.1f} % of the time on average, weighted by flops")
    print(f"flops on the free-running clocks: {len(flops) - gated_total}")
    print("clock gates: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
