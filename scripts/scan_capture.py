#!/usr/bin/env python3
"""Scan capture simulation of a gate netlist of rxdm against its synthesized netlist."""

import argparse
import ast
import json
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_host"]
CLOCKS = ("clk_core", "clk_host")
BENCH_CLOCKS = {"clk_core": "core_clock", "clk_host": "host_clock"}
HELD = {"scan_en": 0, "test_mode": 1, "rst_core_n": 1, "rst_host_n": 1}
SCAN_PORTS = ("scan_in", "scan_out")
PERIOD_NS = 40
SOLVER = ["z3", "-dimacs"]
LISTED = 3


def fail(message):
    print(f"FAIL {message}")
    print("scan capture: FAIL")
    sys.exit(1)


def listing(items):
    listed = ", ".join(items[:LISTED])
    return listed + (f" and {len(items) - LISTED} more" if len(items) > LISTED else "")


def read_chains(path):
    try:
        chains = json.loads(Path(path).read_text())["chains"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the chain order file {path}: {error}")
    by_index = {chain["index"]: chain for chain in chains}
    if sorted(by_index) != list(range(len(CHAIN_CLOCKS))) or len(chains) != len(CHAIN_CLOCKS):
        fail(f"expected chains 0 to {len(CHAIN_CLOCKS) - 1}, found {sorted(by_index)}")
    for index, clock in enumerate(CHAIN_CLOCKS):
        chain = by_index[index]
        if chain["clock"] != clock:
            fail(f"chain {index} is on {chain['clock']}, expected {clock}")
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            fail(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        if not chain["flops"] or chain["length"] != len(chain["flops"]):
            fail(f"chain {index} gives length {chain['length']} for {len(chain['flops'])} flops")
    return [by_index[index] for index in range(len(CHAIN_CLOCKS))]


# Liberty

def read_library(paths):
    """Pins, functions and kind of every cell, from the groups that matter here"""
    cells = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            fail(f"cannot read the library {path}: {error}")
        stack = []
        for line in lines:
            text = line.strip()
            opened = re.match(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', text)
            if not opened and "{" in text:
                stack += [("group", "")] * text.count("{")
            if opened:
                kind, name = opened.groups()
                stack.append((kind, name))
                if len(stack) == 2 and kind == "cell":
                    cells[name] = {"pins": {}, "kind": "logic"}
                elif len(stack) == 3 and stack[1][0] == "cell":
                    cell = cells[stack[1][1]]
                    if kind == "pin":
                        cell["pins"][name] = {}
                    elif kind == "ff":
                        cell["kind"] = "flop"
                        cell["ff"] = {}
                    elif kind in ("latch", "statetable") and cell["kind"] == "logic":
                        cell["kind"] = "state"
                text = text[opened.end():]
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if attribute and len(stack) >= 2 and stack[1][0] == "cell":
                key, value = attribute.groups()
                cell = cells[stack[1][1]]
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["kind"] = "gate"
                elif len(stack) == 3 and stack[2][0] == "pin":
                    cell["pins"][stack[2][1]][key] = value.strip()
                elif len(stack) == 3 and stack[2][0] == "ff":
                    cell["ff"][key] = value.strip()
            for _ in range(text.count("}")):
                if stack:
                    stack.pop()
    if not cells:
        fail(f"no cells in {' '.join(paths)}")
    return cells


def parse_function(cell, pin, text):
    try:
        return ast.parse(text.replace("!", "~").replace("*", "&").replace("+", "|"), mode="eval").body
    except SyntaxError:
        fail(f"cannot read the function {text} of {cell} pin {pin}")


def read_models(paths):
    """Text of every module of the models"""
    modules = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read the model {path}: {error}")
        for name, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.M | re.S):
            modules[name] = body
    return modules


def macro_ports(modules, library):
    """Port directions and widths of the models that no cell library covers"""
    macros = {}
    for name, body in modules.items():
        if name not in library:
            ports = {}
            for direction, msb, lsb, names in re.findall(
                    r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
                for port in names.split(","):
                    ports[port.strip()] = (direction, abs(int(msb) - int(lsb)) + 1 if msb else 1)
            macros[name] = ports
    return macros


# Netlist

NET = re.compile(r"\\\S+(?:\s*\[\s*\d+\s*\])?|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bB][01]")


def net_key(token):
    """Key and Verilog text of a net reference"""
    token = token.strip()
    if token.startswith("\\"):
        name, _, select = token.partition(" ")
        select = select.replace(" ", "")
        return name + select, f"{name} {select}"
    key = token.replace(" ", "")
    return key, key


class Netlist:
    def __init__(self, path, top, library, macros):
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read the netlist {path}: {error}")
        self.path = path
        self.text = text
        module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
        if not module:
            fail(f"no module {top} in {path}")
        body = module.group(1)

        self.ports = {}
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
            bits = range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1) if msb else None
            for name in names.split(","):
                self.ports[name.strip()] = (direction, bits)

        self.instances = {}
        self.texts = {}
        self.net_texts = {}
        for master, token, connections in re.findall(
                r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.M | re.S):
            name = token.lstrip("\\")
            if master not in library and master not in macros:
                fail(f"{path}: instance {name} is of {master}, which no library or model defines")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s+|[^()\\])*?)\s*\)", connections):
                nets = []
                for reference in NET.findall(value):
                    key, verilog = net_key(reference)
                    self.net_texts[key] = verilog
                    nets.append(key)
                pins[pin] = nets
            self.instances[name] = (master, pins)
            self.texts[name] = token
        if not self.instances:
            fail(f"no instances in module {top} of {path}")

        # drivers of every net bit
        self.drivers = {}
        for port, (direction, bits) in self.ports.items():
            if direction == "input":
                for key in self.port_bits(port):
                    self.drivers[key] = ("port", port)
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                if self.pin_direction(master, pin, library, macros) != "output":
                    continue
                for bit, net in enumerate(reversed(nets)):
                    if net in self.drivers and net not in ("1'b0", "1'b1"):
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin, bit)

    @staticmethod
    def pin_direction(master, pin, library, macros):
        if master in macros:
            return macros[master].get(pin, ("unknown",))[0]
        return library[master]["pins"].get(pin, {}).get("direction", "unknown")

    def port_bits(self, port):
        bits = self.ports[port][1]
        return [port] if bits is None else [f"{port}[{bit}]" for bit in bits]

    def reference(self, name):
        token = self.texts[name]
        return f"{token} " if token.startswith("\\") else token

    def net_reference(self, key):
        return self.net_texts.get(key, key)


# Justification of the clock-gate enables

class Justifier:
    """CNF of one net's cone, cut at flops, macros, ports and clock-gate outputs"""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.functions = {}

    def function(self, master, pin):
        if (master, pin) not in self.functions:
            text = self.library[master]["pins"][pin].get("function")
            if text is None:
                fail(f"{master} pin {pin} has no function")
            self.functions[master, pin] = parse_function(master, pin, text)
        return self.functions[master, pin]

    def solve(self, net, value, work, members=()):
        """Sources that set the net to the value while one of the members' data differs from its state"""
        self.clauses = [[1]]
        self.count = 1
        self.literals = {}
        self.flops = {}
        self.sources = {}
        root = self.literal(net)
        self.clauses.append([root if value else -root])
        differing = []
        for name, data_net in members:
            state = self.flop(name)
            differs = self.variable()
            data = self.literal(data_net)
            self.clauses += [[-differs, data, state], [-differs, -data, -state],
                             [differs, -data, state], [differs, data, -state]]
            differing.append(differs)
        if differing:
            self.clauses.append(differing)

        cnf = work / "justify.cnf"
        with open(cnf, "w") as stream:
            stream.write(f"p cnf {self.count} {len(self.clauses)}\n")
            for clause in self.clauses:
                stream.write(" ".join(map(str, clause)) + " 0\n")
        try:
            result = subprocess.run(SOLVER + [str(cnf)], capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"cannot run the solver {SOLVER[0]}: {error}")
        if re.search(r"^s UNSATISFIABLE", result.stdout, re.M):
            return None
        if not re.search(r"^s SATISFIABLE", result.stdout, re.M):
            fail(f"the solver gave no answer for {net} = {value}: {result.stdout[-200:]}{result.stderr[-200:]}")
        true = {int(word) for line in result.stdout.splitlines() if line.startswith("v ")
                for word in line.split()[1:] if int(word) > 0}
        return {source: int(variable in true) for variable, source in self.sources.items()}

    def variable(self, source=None):
        self.count += 1
        if source is not None:
            self.sources[self.count] = source
        return self.count

    def flop(self, name):
        if name not in self.flops:
            self.flops[name] = self.variable(("flop", name))
        return self.flops[name]

    def literal(self, net):
        if net in self.literals:
            return self.literals[net]
        if net in ("1'b0", "1'b1"):
            return 1 if net == "1'b1" else -1
        driver = self.netlist.drivers.get(net)
        if driver is None:
            result = self.variable()
        elif driver[0] == "port":
            port = driver[1]
            if port in HELD:
                result = 1 if HELD[port] else -1
            elif port in CLOCKS:
                result = -1
            else:
                result = self.variable(("input", net))
        else:
            name, pin, bit = driver
            master = self.netlist.instances[name][0]
            cell = self.library.get(master)
            if cell is None:
                result = self.variable(("memory", name, pin, bit))
            elif cell["kind"] == "flop":
                function = cell["pins"][pin].get("function", "")
                if function not in ("IQ", "IQN"):
                    fail(f"{master} pin {pin} is not a plain flop output")
                result = self.flop(name) if function == "IQ" else -self.flop(name)
            elif cell["kind"] != "logic":
                result = self.variable()
            else:
                pins = self.netlist.instances[name][1]
                result = self.encode(self.function(master, pin), name, pins)
        self.literals[net] = result
        return result

    def encode(self, node, name, pins):
        if isinstance(node, ast.Name):
            nets = pins.get(node.id)
            if not nets:
                fail(f"{name} has nothing on its pin {node.id}")
            return self.literal(nets[0])
        if isinstance(node, ast.Constant):
            return 1 if node.value else -1
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return -self.encode(node.operand, name, pins)
        if isinstance(node, ast.BinOp):
            a = self.encode(node.left, name, pins)
            b = self.encode(node.right, name, pins)
            y = self.variable()
            if isinstance(node.op, ast.BitAnd):
                self.clauses += [[-y, a], [-y, b], [y, -a, -b]]
            elif isinstance(node.op, ast.BitOr):
                self.clauses += [[y, -a], [y, -b], [-y, a, b]]
            elif isinstance(node.op, ast.BitXor):
                self.clauses += [[-y, a, b], [-y, -a, -b], [y, -a, b], [y, a, -b]]
            else:
                fail(f"unexpected operator in the function of {name}")
            return y
        fail(f"unexpected term in the function of {name}")


# Testbench

def deposit_copy(reference, top, new_top, flops, data_pins):
    """The reference under its own name, with a multiplexer on each register's data pin

    The bench loads the reference registers through it. A force on the data pins would do the same,
    but the simulator joins a cell's input with the net outside, so it reaches every load of that
    net (one tie cell holds all the reset pins), and thousands of forces slowed the run sixfold."""
    index = {name: number for number, name in enumerate(flops)}
    assigns = []

    def rewire(match):
        name = match.group(2).strip().lstrip("\\")
        if name not in index:
            return match.group(0)
        number = index[name]
        data = reference.instances[name][1].get(data_pins[name])
        if not data:
            fail(f"reference register {name} has nothing on {data_pins[name]}")
        assigns.append(f"  assign deposit_data[{number}] = deposit_load ? deposit_state[{number}] : "
                       f"{reference.net_reference(data[0])};")
        pin = re.compile(rf"\.{data_pins[name]}\s*\(\s*((?:\\\S+\s+|[^()\\])*?)\s*\)")
        statement, count = pin.subn(f".{data_pins[name]}(deposit_data[{number}])", match.group(0))
        if count != 1:
            fail(f"cannot rewire the data pin of reference register {name}")
        return statement

    body = re.sub(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", rewire,
                  reference.text, flags=re.M | re.S)
    if len(assigns) != len(flops):
        fail(f"rewired {len(assigns)} of {len(flops)} reference registers")
    header = re.compile(rf"^(\s*module\s+){re.escape(top)}\s*\((.*?)\)\s*;", re.M | re.S)
    declarations = "\n".join([
        "  input deposit_load;",
        f"  input [{len(flops) - 1}:0] deposit_state;",
        f"  wire [{len(flops) - 1}:0] deposit_data;",
        *assigns,
    ])
    body, count = header.subn(
        lambda match: f"{match.group(1)}{new_top} (deposit_load, deposit_state, {match.group(2)});\n{declarations}\n",
        body, count=1)
    if count != 1:
        fail(f"cannot find the header of module {top} in the reference")
    return body


def write_bench(path, top, reference_top, design, reference, layout, files):
    flops, gates, inputs, memory = layout["flops"], layout["gates"], layout["inputs"], layout["memory"]
    chains = layout["chains"]

    def connections(netlist, prefix):
        result = []
        for port, (direction, bits) in sorted(netlist.ports.items()):
            if port in CLOCKS:
                result.append(f".{port}({prefix}{BENCH_CLOCKS[port]})")
            elif port == "scan_en":
                result.append(f".{port}({prefix}scan_enable)")
            elif port in HELD:
                result.append(f".{port}(1'b{HELD[port]})")
            elif port in SCAN_PORTS and not prefix:
                result.append(f".{port}({port})")
            elif port == "scan_in":
                result.append(f".{port}('0)")
            elif direction == "output":
                result.append(f".{port}()")
            else:
                low = inputs[netlist.port_bits(port)[0]]
                width = len(netlist.port_bits(port))
                result.append(f".{port}(inputs[{low + width - 1}:{low}])")
        return ", ".join(result)

    lines = [
        "`timescale 1ns/1ps",
        "module scan_capture_tb;",
        "",
        f"  localparam int FLOPS = {len(flops)};",
        f"  localparam int PATTERNS = {layout['patterns']};",
        f"  localparam int SHIFT = {max(chain['length'] for chain in chains)};",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int OFFSET [CHAINS] = '{{{', '.join(str(chain['offset']) for chain in chains)}}};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
        "",
        "  logic [FLOPS-1:0] states [PATTERNS];",
        f"  logic [{len(inputs) - 1}:0] stimulus [PATTERNS];",
        f"  logic [{max(len(memory), 1) - 1}:0] memory_data [PATTERNS];",
        "  logic [FLOPS-1:0] loaded, expected, unloaded;",
        f"  logic [{len(inputs) - 1}:0] inputs;",
        f"  logic [{max(len(memory), 1) - 1}:0] memory_out;",
        f"  logic [{len(gates) - 1}:0] reference_enable, design_enable, design_test_enable;",
        "",
        "  logic core_clock = 1'b0, host_clock = 1'b0, scan_enable = 1'b1, loading = 1'b0;",
        "  logic reference_core_clock = 1'b0, reference_host_clock = 1'b0, reference_scan_enable = 1'b1;",
        f"  logic [{len(chains) - 1}:0] scan_in = '0;",
        f"  wire [{len(chains) - 1}:0] scan_out;",
        "",
        f"  {top} dut ({connections(design, '')});",
        f"  {reference_top} reference (.deposit_load(loading), .deposit_state(loaded), "
        f"{connections(reference, 'reference_')});",
        "",
    ]

    # SRAM read data, the same in both
    lines.append("  initial begin")
    for index, (name, pin, bit) in enumerate(memory):
        for instance, netlist in (("dut", design), ("reference", reference)):
            nets = netlist.instances[name][1].get(pin, [])
            if bit < len(nets) and nets[-1 - bit] not in ("1'b0", "1'b1"):
                lines.append(f"    force {instance}.{netlist.net_reference(nets[-1 - bit])} = memory_out[{index}];")
    lines += ["  end", ""]

    # reference state through the data pins, with every gate open
    lines += [
        "  task load_reference;",
        "    loading = 1'b1;",
        "    reference_scan_enable = 1'b1;",
        f"    #{PERIOD_NS // 4} reference_core_clock = 1'b1;",
        "    reference_host_clock = 1'b1;",
        f"    #{PERIOD_NS // 4} reference_core_clock = 1'b0;",
        "    reference_host_clock = 1'b0;",
        "    loading = 1'b0;",
        f"    #{PERIOD_NS // 4};",
        "  endtask",
        "",
    ]

    lines.append("  task sample_reference;")
    for index, name in enumerate(flops):
        lines.append(f"    expected[{index}] = reference.{reference.reference(name)}."
                     f"{layout['registers'][name]['output']};")
    lines += ["  endtask", ""]

    lines.append("  task sample_gates;")
    for index, gate in enumerate(gates):
        name = gate["name"]
        lines.append(f"    reference_enable[{index}] = reference.{reference.reference(name)}.{gate['enable']};")
        lines.append(f"    design_enable[{index}] = dut.{design.reference(name)}.{gate['enable']};")
        lines.append(f"    design_test_enable[{index}] = dut.{design.reference(name)}.{gate['test']};")
    lines += ["  endtask", ""]

    lines += [
        "  initial begin",
        f"    $readmemb(\"{files['states']}\", states);",
        f"    $readmemb(\"{files['stimulus']}\", stimulus);",
        f"    $readmemb(\"{files['memory']}\", memory_data);",
        "    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin",
        "      if (pattern < PATTERNS) begin",
        "        loaded = states[pattern];",
        "        inputs = stimulus[pattern];",
        "        memory_out = memory_data[pattern];",
        "      end",
        "",
        "      // shift the pattern in and the last response out",
        "      for (int cycle = 0; cycle < SHIFT; cycle++) begin",
        f"        #{PERIOD_NS // 4};",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "          if (cycle < LENGTH[chain]) begin",
        "            unloaded[OFFSET[chain] + LENGTH[chain] - 1 - cycle] = scan_out[chain];",
        "          end",
        "          if (pattern < PATTERNS && SHIFT - 1 - cycle < LENGTH[chain]) begin",
        "            scan_in[chain] = loaded[OFFSET[chain] + SHIFT - 1 - cycle];",
        "          end else begin",
        "            scan_in[chain] = 1'b0;",
        "          end",
        "        end",
        f"        #{PERIOD_NS // 4} core_clock = 1'b1;",
        "        host_clock = 1'b1;",
        f"        #{PERIOD_NS // 2} core_clock = 1'b0;",
        "        host_clock = 1'b0;",
        "      end",
        "      if (pattern > 0) begin",
        "        $display(\"UNLOAD %0d %b\", pattern - 1, unloaded);",
        "      end",
        "      if (pattern == PATTERNS) begin",
        "        break;",
        "      end",
        "",
        "      load_reference();",
        "",
        "      // one capture edge on each clock, clk_core first",
        "      scan_enable = 1'b0;",
        "      reference_scan_enable = 1'b0;",
        f"      #{PERIOD_NS // 2};",
        "      sample_gates();",
        "      $display(\"CORE %0d %b %b %b %b\", pattern, reference_enable, design_enable, design_test_enable,",
        "               reference.deposit_data);",
        "      core_clock = 1'b1;",
        "      reference_core_clock = 1'b1;",
        f"      #{PERIOD_NS // 4} core_clock = 1'b0;",
        "      reference_core_clock = 1'b0;",
        f"      #{PERIOD_NS // 4};",
        "      sample_gates();",
        "      $display(\"HOST %0d %b %b %b %b\", pattern, reference_enable, design_enable, design_test_enable,",
        "               reference.deposit_data);",
        "      host_clock = 1'b1;",
        "      reference_host_clock = 1'b1;",
        f"      #{PERIOD_NS // 4} host_clock = 1'b0;",
        "      reference_host_clock = 1'b0;",
        f"      #{PERIOD_NS // 4};",
        "      sample_reference();",
        "      $display(\"EXPECT %0d %b\", pattern, expected);",
        "      scan_enable = 1'b1;",
        "      reference_scan_enable = 1'b1;",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def bits(text, width):
    """Value string as printed MSB first, indexed from bit 0"""
    return text[::-1] if len(text) == width else None


def chain_flops(chains, design, reference, library, spares_path):
    """Chain flops in scan order, checked against both netlists"""
    def flops_of(netlist):
        return {name for name, (master, _) in netlist.instances.items()
                if library.get(master, {}).get("kind") == "flop"}

    listed = [flop for chain in chains for flop in chain["flops"]]
    if len(listed) != len(set(listed)):
        fail("a flop appears twice in the chain order file")
    spares = set()
    if spares_path:
        try:
            plan = json.loads(Path(spares_path).read_text())
            spares = {cell["name"] for group in plan["groups"] for cell in group["cells"]}
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the spare plan {spares_path}: {error}")
    design_flops, reference_flops = flops_of(design), flops_of(reference)
    problems = [
        (set(listed) - design_flops, "chain flops are not flops of the netlist"),
        (design_flops - set(listed) - spares, "flops of the netlist are on no chain"),
        (set(listed) - reference_flops, "chain flops have no register of that name in the reference"),
        (reference_flops - set(listed), "registers of the reference are on no chain"),
    ]
    for names, what in problems:
        if names:
            fail(f"{len(names)} {what}, such as {sorted(names)[0]}")

    offset = 0
    for chain in chains:
        chain["offset"] = offset
        offset += chain["length"]
    return listed


def register_pins(flops, reference, library):
    """Data, clock and output pin of each reference register"""
    pins = {}
    for name in flops:
        master, connections = reference.instances[name]
        cell = library[master]
        data = cell["ff"].get("next_state", "")
        clock = cell["ff"].get("clocked_on", "")
        output = [pin for pin, values in cell["pins"].items() if values.get("function") == "IQ"]
        if not re.fullmatch(r"\w+", data) or not re.fullmatch(r"\w+", clock) or not output:
            fail(f"cannot load {master} ({name}) through a data pin")
        for pin in (data, clock, output[0]):
            if not connections.get(pin):
                fail(f"reference register {name} has nothing on {pin}")
        pins[name] = {"data": data, "clock": clock, "output": output[0]}
    return pins


def clock_root(netlist, library, net):
    """Clock gate or port that a clock net comes from, through buffers and inverters"""
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        name = driver[0]
        master, connections = netlist.instances[name]
        cell = library.get(master)
        if cell and cell["kind"] == "gate":
            return name
        inputs = [pin for pin, values in cell["pins"].items() if values.get("direction") == "input"] if cell else []
        if not cell or cell["kind"] != "logic" or len(inputs) != 1:
            return None
        net = connections[inputs[0]][0]
    return None


def clock_gates(design, reference, library):
    """Clock gates of the reference with their pins and clock, present by name in the netlist"""
    gate_cells = {master for master, cell in library.items() if cell["kind"] == "gate"}

    def gates_of(netlist):
        return sorted(name for name, (master, _) in netlist.instances.items() if master in gate_cells)

    names = gates_of(reference)
    if names != gates_of(design):
        differing = sorted(set(names) ^ set(gates_of(design)))
        fail(f"the clock gates of the netlist and the reference differ, such as {differing[0]}")
    if not names:
        fail("the reference has no clock gates")
    gates = []
    for name in names:
        master, connections = reference.instances[name]
        roles = {role: pin for pin, values in library[master]["pins"].items()
                 for role in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin")
                 if values.get(role) == "true"}
        if len(roles) != 3:
            fail(f"{master} has no enable, test and clock pins marked in the library")
        clock = clock_root(reference, library, connections[roles["clock_gate_clock_pin"]][0])
        if clock not in CLOCKS:
            fail(f"clock gate {name} is not clocked from {' or '.join(CLOCKS)}")
        gates.append({"name": name, "enable": roles["clock_gate_enable_pin"], "test": roles["clock_gate_test_pin"],
                      "clock": clock, "net": connections[roles["clock_gate_enable_pin"]][0]})
    return gates


def read_data_bits(design, reference, macros):
    """Every output bit of the SRAM macros, by instance, pin and bit"""
    memory = []
    for name, (master, _) in sorted(reference.instances.items()):
        if master not in macros:
            continue
        if name not in design.instances:
            fail(f"SRAM {name} of the reference is missing from the netlist")
        for pin, (direction, width) in sorted(macros[master].items()):
            if direction != "output":
                continue
            for netlist in (design, reference):
                connected = netlist.instances[name][1].get(pin, [])
                if connected and len(connected) != width:
                    fail(f"{name} pin {pin} has {len(connected)} nets for {width} bits in {netlist.path}")
            memory += [(name, pin, bit) for bit in range(width)]
    return memory


def aimed_cubes(gates, reference, library, work):
    """Assignments that set each gate's enable high and low, merged where they agree

    Each one also gives a flop of the gate data unequal to its state, so that a gate which
    passes or stops the edge wrongly changes what is captured."""
    justifier = Justifier(reference, library)
    cubes, unreachable = [], []
    for gate in gates:
        for value in (1, 0):
            cube = justifier.solve(gate["net"], value, work, gate["members"])
            if cube is None:
                unreachable.append((gate["name"], value))
            else:
                cubes.append(cube)
    merged = []
    for cube in cubes:
        for pattern in merged:
            if all(pattern.get(source, value) == value for source, value in cube.items()):
                pattern.update(cube)
                break
        else:
            merged.append(dict(cube))
    return merged, unreachable


def run_bench(args, design, reference, layout, patterns, work):
    files = {}
    for key, column in (("states", 0), ("stimulus", 1), ("memory", 2)):
        files[key] = (work / f"{key}.mem").resolve()
        rows = ["".join(map(str, reversed(pattern[column] or [0]))) for pattern in patterns]
        files[key].write_text("\n".join(rows) + "\n")
    reference_top = f"{args.top}_reference"
    reference_copy = work / "reference.v"
    data_pins = {name: pins["data"] for name, pins in layout["registers"].items()}
    reference_copy.write_text(deposit_copy(reference, args.top, reference_top, layout["flops"], data_pins))
    bench = work / "scan_capture_tb.sv"
    write_bench(bench, args.top, reference_top, design, reference, layout, files)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(f).resolve())
                                   for f in [args.netlist, reference_copy, *args.models, bench]) + "\n")

    command = [word.format(files=file_list, top="scan_capture_tb") for word in shlex.split(args.simulator)]
    log = work / "scan_capture.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"cannot run the simulator: {error}")

    records = defaultdict(dict)
    for line in log.read_text().splitlines():
        match = re.match(r"(UNLOAD|EXPECT|CORE|HOST) (\d+) ([01xzXZ ]+)$", line)
        if match:
            records[match.group(1)][int(match.group(2))] = match.group(3).lower().split()
    complete = all(len(records[key]) == len(patterns) for key in ("UNLOAD", "EXPECT", "CORE", "HOST"))
    if result.returncode != 0 or not complete:
        fail(f"the simulation ended with code {result.returncode} after {len(records['UNLOAD'])} of "
             f"{len(patterns)} patterns, see {log}")
    return records, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist with the chains stitched")
    parser.add_argument("--chains", required=True, help="chain order file written by scan stitching")
    parser.add_argument("--reference", required=True, help="synthesized netlist, before scan insertion")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for pins and functions")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--work", required=True, help="folder for the bench and the log")
    parser.add_argument("--top", default="rxdm")
    parser.add_argument("--patterns", type=int, default=100, help="random patterns beside those aimed at the gates")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", help="spare-cell plan, whose unused flops are on no chain")
    args = parser.parse_args()
    started = time.time()

    chains = read_chains(args.chains)
    library = read_library(args.liberty)
    macros = macro_ports(read_models(args.models), library)
    design = Netlist(args.netlist, args.top, library, macros)
    reference = Netlist(args.reference, args.top, library, macros)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    for name in CLOCKS + tuple(HELD) + SCAN_PORTS:
        if name not in design.ports:
            fail(f"{args.top} has no port {name}")
    if design.ports != reference.ports:
        differing = sorted(set(design.ports.items()) ^ set(reference.ports.items()))
        fail(f"the ports of the netlist and the reference differ, such as {differing[0][0]}")

    flops = chain_flops(chains, design, reference, library, args.spares)
    registers = register_pins(flops, reference, library)
    gates = clock_gates(design, reference, library)
    group_of = {}
    for name in flops:
        root = clock_root(reference, library, reference.instances[name][1][registers[name]["clock"]][0])
        if root is None:
            fail(f"reference register {name} is clocked from neither a clock port nor a clock gate")
        group_of[name] = root
    for gate in gates:
        gate["members"] = [(name, reference.instances[name][1][registers[name]["data"]][0])
                           for name in flops if group_of[name] == gate["name"]]
    input_bits = [key for port, (direction, _) in sorted(reference.ports.items())
                  if direction == "input" and port not in CLOCKS and port not in HELD and port not in SCAN_PORTS
                  for key in reference.port_bits(port)]
    memory = read_data_bits(design, reference, macros)

    # patterns, the aimed ones first, with every bit that they leave free drawn at random
    aimed, unreachable = aimed_cubes(gates, reference, library, work)
    flop_index = {name: index for index, name in enumerate(flops)}
    input_index = {key: index for index, key in enumerate(input_bits)}
    memory_index = {key: index for index, key in enumerate(memory)}
    generator = random.Random(args.seed)
    patterns = []
    for cube in aimed + [{}] * args.patterns:
        state = [generator.randint(0, 1) for _ in flops]
        stimulus = [generator.randint(0, 1) for _ in input_bits]
        read_data = [generator.randint(0, 1) for _ in memory]
        for source, value in cube.items():
            if source[0] == "flop":
                state[flop_index[source[1]]] = value
            elif source[0] == "input":
                stimulus[input_index[source[1]]] = value
            elif source[0] == "memory":
                read_data[memory_index[source[1:]]] = value
        patterns.append((state, stimulus, read_data))

    layout = {"flops": flops, "gates": gates, "inputs": input_index, "memory": memory, "chains": chains,
              "patterns": len(patterns), "registers": registers}
    records, log = run_bench(args, design, reference, layout, patterns, work)

    # comparison, each gate's enable taken just before the edge of its own clock
    high, low = defaultdict(int), defaultdict(int)
    shown = {1: defaultdict(int), 0: defaultdict(int)}
    pin_errors = defaultdict(lambda: defaultdict(int))
    wrong = defaultdict(list)
    unknown = []
    changed = 0
    for number, (state, _, _) in enumerate(patterns):
        expected = bits(records["EXPECT"][number][0], len(flops))
        unloaded = bits(records["UNLOAD"][number][0], len(flops))
        raw = {"clk_core": records["CORE"][number], "clk_host": records["HOST"][number]}
        samples = {clock: [bits(word, len(gates)) for word in words[:3]] for clock, words in raw.items()}
        data = {clock: bits(words[-1], len(flops)) for clock, words in raw.items()}
        if (expected is None or unloaded is None or None in data.values()
                or any(len(words) != 4 for words in raw.values())
                or any(None in words for words in samples.values())):
            fail(f"pattern {number} has a record of the wrong width, see {log}")
        enable_of = {}
        for index, gate in enumerate(gates):
            name = gate["name"]
            reference_enable, design_enable, design_test = (word[index] for word in samples[gate["clock"]])
            enable_of[name] = reference_enable
            if reference_enable in ("0", "1") and any(
                    data[gate["clock"]][flop_index[member]] != str(state[flop_index[member]])
                    for member, _ in gate["members"]):
                shown[int(reference_enable)][name] += 1
            if reference_enable == "1":
                high[name] += 1
            elif reference_enable == "0":
                low[name] += 1
            else:
                pin_errors[name]["enable unknown in the reference"] += 1
            if design_enable != reference_enable:
                pin_errors[name]["enable differs from the reference"] += 1
            if design_test != "0":
                pin_errors[name]["test enable not low at capture"] += 1
        for index, name in enumerate(flops):
            if expected[index] not in "01":
                unknown.append((number, name))
                continue
            if expected[index] != str(state[index]):
                changed += 1
            if unloaded[index] != expected[index]:
                group = group_of[name]
                wrong[group].append((number, name, expected[index], unloaded[index], enable_of.get(group, "-")))

    # report
    gate_names = [gate["name"] for gate in gates]
    groups = gate_names + sorted(set(group_of.values()) - set(gate_names))
    flops_in = defaultdict(int)
    for group in group_of.values():
        flops_in[group] += 1
    print(f"{len(flops)} flops on {len(chains)} chains, {len(gates)} clock gates, {len(input_bits)} input bits, "
          f"{len(memory)} SRAM read data bits")
    print("SRAM outputs forced to the same random values in the netlist and the reference")
    print(f"capture with scan_en low: clk_core rises, then clk_host {PERIOD_NS // 2} ns later")
    print(f"{len(patterns)} patterns: {len(aimed)} aimed at clock-gate enables, {args.patterns} random")
    print(f"{len(patterns) * len(flops)} flop captures compared ({len(patterns)} x {len(flops)}), "
          f"{changed} of them changed the flop")
    print("")
    print("shown: patterns with that enable in which a flop of the gate had data unequal to its state")
    print("")
    width = max(len(group) for group in groups)
    print(f"{'clock':<{width}}  {'high':>5}  {'shown':>5}  {'low':>5}  {'shown':>5}  {'flops':>5}  {'wrong':>5}")
    for group in groups:
        if group in gate_names:
            enables = f"{high[group]:>5}  {shown[1][group]:>5}  {low[group]:>5}  {shown[0][group]:>5}"
        else:
            enables = "  ".join([f"{'-':>5}"] * 4)
        print(f"{group:<{width}}  {enables}  {flops_in[group]:>5}  {len(wrong.get(group, [])):>5}")
    print("")

    failures = []
    for name, value in unreachable:
        failures.append(f"clock gate {name}: its enable can never be {value} in a capture, so it cannot be "
                        f"exercised")
    for name in gate_names:
        if (name, 1) in unreachable or (name, 0) in unreachable:
            continue
        if not high[name] or not low[name]:
            failures.append(f"clock gate {name}: enable high in {high[name]} and low in {low[name]} patterns, "
                            f"so it was not exercised both ways")
        elif not shown[1][name] or not shown[0][name]:
            missed = "stops" if not shown[1][name] else "passes"
            failures.append(f"clock gate {name}: no pattern gave a flop of it data unequal to its state with the "
                            f"enable {'high' if missed == 'stops' else 'low'}, so a gate that {missed} the edge "
                            f"would not show")
        for what, count in sorted(pin_errors[name].items()):
            failures.append(f"clock gate {name}: {what} in {count} of {len(patterns)} patterns")
        if not flops_in[name]:
            failures.append(f"clock gate {name}: clocks no flop of the chains")
    for group in groups:
        cases = wrong.get(group)
        if not cases:
            continue
        number, name, value, seen, enable = cases[0]
        names = sorted({case[1] for case in cases})
        where = f"clock gate {group}" if group in gate_names else f"flops on {group}"
        failures.append(f"{where}: {len(cases)} captures wrong in {len({case[0] for case in cases})} patterns "
                        f"on {len(names)} flops ({listing(names)}), first in pattern {number}: {name} captured "
                        f"{seen} for {value}, enable {enable}")
    if unknown:
        failures.append(f"{len(unknown)} expected values are unknown, such as {unknown[0][1]} in pattern "
                        f"{unknown[0][0]}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"run time {time.time() - started:.0f} s")
    print(f"scan capture: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.setrecursionlimit(20000)
    sys.exit(main())
