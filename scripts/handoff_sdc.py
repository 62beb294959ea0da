#!/usr/bin/env python3
"""Turns the layout tool's written SDC of one mode into the hand-off SDC of rxdm."""

import argparse
import re
import sys
from collections import OrderedDict

MODE_TITLES = {"func": "functional mode", "shift": "scan shift mode"}
CLOCK_COMMANDS = {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                  "set_clock_latency", "set_clock_transition"}
EXCEPTION_COMMANDS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
                      "set_disable_timing", "set_clock_groups", "set_clock_sense"}
ENVIRONMENT_COMMANDS = {"set_load", "set_driving_cell", "set_input_transition"}
DELAY_COMMANDS = {"set_input_delay", "set_output_delay"}
OBJECT_OPTIONS = ("-from", "-rise_from", "-fall_from", "-through", "-rise_through", "-fall_through",
                  "-to", "-rise_to", "-fall_to")
OBJECT_KINDS = {"get_ports": "Port", "get_clocks": "Clock", "get_pins": "Pin", "get_cells": "Instance",
                "get_nets": "Net"}
PORT_OBJECT = re.compile(r"^(?P<head>.*\S)\s+\[get_ports \{(?P<port>[^{}]+)\}\]$")


class Unreadable(Exception):
    pass


def commands(text):
    """Complete commands of an SDC file, continuation lines joined, with comments dropped."""
    joined = re.sub(r"\\\n\s*", " ", text)
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def words(command):
    """Tcl words of one command, with bracketed and braced words kept whole."""
    found = []
    index = 0
    while index < len(command):
        if command[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        while index < len(command) and (depth or not command[index].isspace()):
            if command[index] in "[{":
                depth += 1
            elif command[index] in "]}":
                depth -= 1
            index += 1
        if depth:
            raise Unreadable(f"unbalanced brackets in '{command[:80]}'")
        found.append(command[start:index])
    return found


def objects(word):
    found = [f"{OBJECT_KINDS[kind]}:{name}"
             for kind, names in re.findall(r"\[(get_\w+) \{([^{}]*)\}\]", word)
             for name in names.split()]
    return found if found else [f"name:{word}"]


def number(word):
    try:
        return f"{float(word):.6g}"
    except ValueError:
        return None


def signature(command):
    """The same key as the layout session writes for each exception it sees."""
    items = words(command)
    flags, values, options = [], [], {}
    index = 1
    while index < len(items):
        word = items[index]
        if word in OBJECT_OPTIONS:
            options.setdefault(word, []).extend(objects(items[index + 1]))
            index += 2
            continue
        if number(word) is not None:
            values.append(number(word))
        elif word.startswith("-"):
            flags.append(word)
        else:
            options.setdefault("objects", []).extend(objects(word))
        index += 1
    parts = [items[0], " ".join(sorted(flags)), " ".join(values)]
    for option in OBJECT_OPTIONS + ("objects",):
        if option in options:
            parts.append(f"{option}={' '.join(sorted(options[option]))}")
    return "|".join(parts)


# Committed SDC: section labels and written reasons

def is_label(comment):
    return not comment.endswith(".")


def comment_text(line):
    return line.strip().lstrip("#").strip()


def reason_above(lines, number_):
    """The sentences in the comment block right above a line (1-based)."""
    block = []
    index = number_ - 2
    while index >= 0 and lines[index].strip().startswith("#"):
        block.insert(0, comment_text(lines[index]))
        index -= 1
    while block and is_label(block[0]):
        block.pop(0)
    return block


def label_above(lines, number_):
    for index in range(number_ - 2, -1, -1):
        if lines[index].strip().startswith("#") and is_label(comment_text(lines[index])):
            return comment_text(lines[index])
    return None


def read_trace(path):
    exceptions, delays = {}, {}
    with open(path) as stream:
        for row in stream:
            fields = row.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("exception", "delay"):
                raise Unreadable(f"{path}: cannot read '{row.strip()}'")
            kind, line, rest = fields[0], int(fields[1]), fields[2]
            if kind == "exception":
                exceptions.setdefault(rest, []).append(line)
            else:
                for port in rest.split():
                    delays.setdefault(port, set()).add(line)
    return exceptions, delays


def read_clocks(path):
    rows = []
    with open(path) as stream:
        for row in stream:
            fields = row.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unreadable(f"{path}: cannot read '{row.strip()}'")
            clock, corner, pin = fields[:3]
            early, late, mean = (float(value) for value in fields[3:])
            rows.append((clock, corner, pin, early, late, mean))
    return rows


def read_buses(netlist, top):
    """Width of each bus port of the top module, from the netlist's declarations."""
    buses = {}
    module = None
    with open(netlist) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("module "):
                module = stripped.split()[1].split("(")[0]
            elif stripped.startswith("endmodule"):
                if module == top:
                    return buses
                module = None
            elif module == top:
                declaration = re.match(r"(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", stripped)
                if declaration:
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    buses[declaration.group(4)] = set(range(min(high, low), max(high, low) + 1))
    raise Unreadable(f"{netlist}: no module {top}")


def port_list(ports, buses):
    """Ports in a stable order, with every whole bus written as NAME[*]."""
    bits = OrderedDict()
    singles = []
    for port in ports:
        match = re.match(r"^(\w+)\[(\d+)\]$", port)
        if match and match.group(1) in buses:
            bits.setdefault(match.group(1), set()).add(int(match.group(2)))
        else:
            singles.append(port)
    names = list(singles)
    for bus, indices in bits.items():
        if indices == buses[bus]:
            names.append(f"{bus}[*]")
        else:
            names.extend(f"{bus}[{index}]" for index in sorted(indices))
    return names


def grouped(lines, buses):
    """Commands that differ only in their port, joined into one command for a list of ports."""
    groups = OrderedDict()
    for line in lines:
        match = PORT_OBJECT.match(line)
        if not match:
            raise Unreadable(f"expected one port at the end of '{line[:100]}'")
        groups.setdefault(match.group("head"), []).append(match.group("port"))
    return [f"{head} [get_ports {{{' '.join(port_list(ports, buses))}}}]" for head, ports in groups.items()]


def build(args):
    with open(args.committed) as stream:
        committed = stream.read().splitlines()
    with open(args.written) as stream:
        written = list(commands(stream.read()))
    exception_lines, delay_lines = read_trace(args.trace)
    clocks = read_clocks(args.clocks)
    buses = read_buses(args.netlist, args.top)

    design, clock_lines, environment, derates = [], [], [], []
    exceptions = []
    delays = OrderedDict()
    for command in written:
        name = command.split()[0]
        if name == "current_design":
            design.append(command)
        elif name in CLOCK_COMMANDS:
            clock_lines.append(command)
        elif name in ENVIRONMENT_COMMANDS:
            environment.append(re.sub(r" -library \S+", "", command))
        elif name == "set_timing_derate":
            derates.append(command)
        elif name in EXCEPTION_COMMANDS:
            key = signature(command)
            if key not in exception_lines:
                raise Unreadable(f"written exception '{command[:100]}' matches no line of {args.committed}")
            exceptions.append((min(exception_lines.pop(key)), command))
        elif name in DELAY_COMMANDS:
            match = PORT_OBJECT.match(command)
            if not match or match.group("port") not in delay_lines:
                raise Unreadable(f"written port delay '{command[:100]}' matches no line of {args.committed}")
            first = min(delay_lines[match.group("port")])
            delays.setdefault(first, []).append(command)
        else:
            raise Unreadable(f"{args.written}: no place for '{command[:100]}'")
    if exception_lines:
        missing = ", ".join(f"line {min(lines)}" for lines in exception_lines.values())
        raise Unreadable(f"exceptions of {args.committed} missing from the written SDC: {missing}")
    if len(design) != 1 or not clock_lines:
        raise Unreadable(f"{args.written}: expected one current_design and the clocks")

    title = MODE_TITLES[args.mode]
    out = [f"# {args.top} {title}, revision {args.revision}, hand-off constraints in ns and pF",
           f"# Generated from {args.database} by scripts/handoff_sdc.tcl and scripts/handoff_sdc.py. Do not edit.",
           "#",
           "# Port delays count from the clock arrival at the register named by -reference_pin, the one nearest",
           "# the mean arrival of its clock tree at the slow and fast corners. Sign-off's timer takes the late",
           "# arrival there for -max delays and the early one for -min delays, on outputs as on inputs.",
           "# Arrivals from the clock port with the hand-off SPEF and on-chip variation:",
           "#"]
    for clock, corner, pin, early, late, mean in clocks:
        out.append(f"#   {clock:<9} {corner:<5} {early:.3f} to {late:.3f} ns at {pin} (tree mean {mean:.3f} ns)")
    out += ["", design[0], "", "# clocks"] + clock_lines

    exceptions.sort()
    cases = [(line, command) for line, command in exceptions if command.startswith("set_case_analysis")]
    paths = [(line, command) for line, command in exceptions if not command.startswith("set_case_analysis")]

    def with_reasons(items, section=None):
        lines = [] if section is None else ["", f"# {section}"]
        label = section
        for line, command in items:
            reason = reason_above(committed, line)
            if not reason:
                raise Unreadable(f"{args.committed} line {line}: exception without a written reason")
            if section is None and label_above(committed, line) not in (label, None):
                label = label_above(committed, line)
                lines += ["", f"# {label}"]
            lines += [f"# {sentence}" for sentence in reason] + [command]
        return lines

    out += with_reasons(cases, "case analysis")
    out += ["", "# port environment"] + grouped(environment, buses)
    if derates:
        out += ["", "# on-chip variation"] + derates

    label = None
    for first in sorted(delays):
        section = label_above(committed, first) or "port delays"
        if section != label:
            out += ["", f"# {section}"]
            label = section
        out += grouped(delays[first], buses)

    out += with_reasons(paths)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True, choices=sorted(MODE_TITLES))
    parser.add_argument("--revision", required=True)
    parser.add_argument("--top", default="rxdm")
    parser.add_argument("--committed", required=True, help="the mode's committed SDC")
    parser.add_argument("--written", required=True, help="the SDC that the layout session wrote")
    parser.add_argument("--trace", required=True, help="source lines of exceptions and port delays")
    parser.add_argument("--clocks", required=True, help="arrival at each reference register")
    parser.add_argument("--netlist", required=True, help="hand-off netlist, for the bus widths")
    parser.add_argument("--database", required=True, help="name of the routed database, for the header")
    parser.add_argument("--out", required=True, help="hand-off SDC")
    parser.add_argument("--model-out", required=True, help="the same without driving cells, for the timing models")
    args = parser.parse_args()

    try:
        lines = build(args)
    except (OSError, Unreadable) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 2
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(args.model_out, "w") as stream:
        stream.write("\n".join(line for line in lines if not line.startswith("set_driving_cell")) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
