#!/usr/bin/env python3
"""Scan shift simulation of every chain of a gate netlist of rxdm."""

import argparse
import json
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_host"]
SHIFT_PERIOD_NS = 40.0
HELD_HIGH = ("scan_en", "test_mode", "rst_core_n", "rst_host_n")
CLOCKS = ("clk_core", "clk_host")


def fail(message):
    print(f"FAIL {message}")
    print("scan shift: FAIL")
    sys.exit(1)


def read_chains(path):
    try:
        chains = json.loads(Path(path).read_text())["chains"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the chain order file {path}: {error}")
    by_index = {chain["index"]: chain for chain in chains}
    if sorted(by_index) != list(range(len(CHAIN_CLOCKS))) or len(chains) != len(CHAIN_CLOCKS):
        fail(f"expected chains 0 to {len(CHAIN_CLOCKS) - 1}, found {sorted(chain['index'] for chain in chains)}")
    for index, clock in enumerate(CHAIN_CLOCKS):
        chain = by_index[index]
        if chain["clock"] != clock:
            fail(f"chain {index} is on {chain['clock']}, expected {clock}")
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            fail(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        if not chain["flops"] or chain["length"] != len(chain["flops"]):
            fail(f"chain {index} gives length {chain['length']} for {len(chain['flops'])} flops")
    return [by_index[index] for index in range(len(CHAIN_CLOCKS))]


def read_netlist(path, top):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        fail(f"no module {top} in {path}")
    body = module.group(1)

    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[name.strip()] = (direction, width)

    # A scan flop is any cell with a scan data pin.
    scan_flops = set()
    for name, connections in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if re.search(r"\.SCD\s*\(", connections):
            scan_flops.add(name.lstrip("\\"))
    return ports, scan_flops


def write_bench(path, top, ports, patterns, cycles, dump=None):
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        "  logic clk = 1'b0;",
        "  logic [8:0] scan_in = '0;",
        "  wire [8:0] scan_out;",
        f"  logic [8:0] stimulus [{cycles}];",
        "",
    ]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
            connections.append(f".{name}({name})")
        elif name in CLOCKS:
            connections.append(f".{name}(clk)")
        elif name in HELD_HIGH:
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({width}'d0)")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines += [
        "",
        f"  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;",
        "",
        "  initial begin",
    ]
    for cycle in range(cycles):
        word = "".join(str(patterns[index][cycle]) for index in reversed(range(len(patterns))))
        lines.append(f"    stimulus[{cycle}] = 9'b{word};")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    if dump:
        dump_file, dump_from = dump
        lines += [
            f"      if (cycle == {dump_from}) begin",
            f"        $dumpfile(\"{dump_file}\");",
            "        $dumpvars(1, dut);",
            "      end",
        ]
    lines += [
        "      scan_in = stimulus[cycle];",
        "      @(posedge clk);",
        "      @(negedge clk);",
        "      $display(\"OUT %0d %b\", cycle, scan_out);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def matching_length(pattern, outputs, compared):
    for length in range(1, len(outputs) - compared + 2):
        window = range(length - 1, length - 1 + compared)
        if all(outputs[cycle] == str(pattern[cycle - length + 1]) for cycle in window):
            return length
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist with the chains stitched")
    parser.add_argument("--chains", required=True, help="chain order file written by scan stitching")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the bench")
    parser.add_argument("--work", required=True, help="folder for the bench and the log")
    parser.add_argument("--top", default="rxdm")
    parser.add_argument("--compared", type=int, default=200, help="bits compared at each scan output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", help="spare-cell plan, whose unused flops are on no chain")
    parser.add_argument("--vcd", help="dump the top's nets to this file over one more shift of the longest chain, "
                                      "once every chain is full")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    ports, scan_flops = read_netlist(args.netlist, args.top)
    for name in CLOCKS + HELD_HIGH + ("scan_in", "scan_out"):
        if name not in ports:
            fail(f"{args.top} has no port {name}")

    # every scan flop on exactly one chain
    listed = [flop for chain in chains for flop in chain["flops"]]
    if len(listed) != len(set(listed)):
        fail("a flop appears twice in the chain order file")
    missing = sorted(set(listed) - scan_flops)
    spares = set()
    if args.spares:
        try:
            plan = json.load(open(args.spares))
        except (OSError, ValueError) as error:
            fail(f"cannot read the spare plan {args.spares}: {error}")
        spares = {cell["name"] for group in plan["groups"] for cell in group["cells"]}
    unlisted = sorted(scan_flops - set(listed) - spares)
    if missing:
        fail(f"{len(missing)} chain flops are not scan flops of the netlist, such as {missing[0]}")
    if unlisted:
        fail(f"{len(unlisted)} scan flops of the netlist are on no chain, such as {unlisted[0]}")

    lengths = [chain["length"] for chain in chains]
    cycles = max(lengths) + args.compared
    dump = None
    if args.vcd:
        cycles = max(cycles, 2 * max(lengths))
        dump = (str(Path(args.vcd).resolve()), max(lengths))
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "scan_shift_tb.sv"
    write_bench(bench, args.top, ports, patterns, cycles, dump)
    files = work / "files.f"
    files.write_text("\n".join(str(Path(f).resolve()) for f in [args.netlist, *args.models, bench]) + "\n")

    command = [word.format(files=files, top="scan_shift_tb") for word in shlex.split(args.simulator)]
    log = work / "scan_shift.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"cannot run the simulator: {error}")
    outputs = {}
    for line in log.read_text().splitlines():
        match = re.match(r"OUT (\d+) ([01xzXZ]{9})$", line)
        if match:
            outputs[int(match.group(1))] = match.group(2).lower()
    if result.returncode != 0 or len(outputs) != cycles:
        fail(f"the simulation ended with code {result.returncode} after {len(outputs)} of {cycles} cycles, see {log}")

    print(f"{cycles} shift cycles at {SHIFT_PERIOD_NS:g} ns, {len(listed)} scan flops")
    if dump:
        print(f"nets dumped from {dump[1] * SHIFT_PERIOD_NS:g} to {cycles * SHIFT_PERIOD_NS:g} ns into {args.vcd}")
    failed = 0
    for index, chain in enumerate(chains):
        length = chain["length"]
        observed = [outputs[cycle][8 - index] for cycle in range(cycles)]
        window = range(length - 1, length - 1 + args.compared)
        wrong = [cycle for cycle in window if observed[cycle] != str(patterns[index][cycle - length + 1])]
        if not wrong:
            print(f"chain {index} on {chain['clock']}: {length} flops, pattern out after {length} cycles")
            continue
        failed += 1
        found = matching_length(patterns[index], observed, args.compared)
        seen = f"the output matches a chain of {found}" if found else "the output matches no chain length"
        print(f"FAIL chain {index} on {chain['clock']}: {length} flops, {len(wrong)} of {args.compared} bits wrong "
              f"from cycle {wrong[0]}, {seen}")

    print(f"scan shift: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
