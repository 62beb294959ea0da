#!/usr/bin/env python3
"""Prove a gate netlist of rxdm equal to the RTL in functional mode with eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

SCAN_OUTPUT = "scan_out"
RESET_CYCLES = 4

# Findings of the reference that leave a value free in the RTL, so the netlist may take any value there.
FREE_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def libraries(design):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    corner = "slow_1p08V_125C"
    files = [os.path.join(kit, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{corner}.lib")]
    for macro in design["macros"]:
        files.append(os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_{corner}.lib"))
    return files


def resets(design):
    """Reset ports at their asserted level, as 'name: level' pairs."""
    found = [design["reset"]] + (design.get("more_resets") or [])
    return [f"{reset['port']}: {0 if reset['active'] == 'low' else 1}" for reset in found]


def free_values(findings):
    kinds = {line.split()[0] for line in open(findings) if line.strip()}
    if "stop" in kinds:
        sys.exit(f"eqcheck: the reference was not written, see {findings}")
    return bool(kinds & FREE_VALUES)


def drop_scan_output(source, target, top):
    """Copy a structural netlist without the scan output port, which the scan chains rewire."""
    text = open(source).read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck: no module {top} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUT not in ports:
        sys.exit(f"eqcheck: module {top} in {source} has no port {SCAN_OUTPUT}")
    kept = ", ".join(port for port in ports if port != SCAN_OUTPUT)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + SCAN_OUTPUT + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + SCAN_OUTPUT + ";", text, count=1)
    if count != 1:
        sys.exit(f"eqcheck: no output declaration of {SCAN_OUTPUT} in {source}")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="folder for the job, its inputs and its report")
    parser.add_argument("--hints", help="stage folder that synthesis wrote for this netlist")
    parser.add_argument("--design", default="design.json", help="design description with the RTL")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock limit in seconds")
    parser.add_argument("--golden", help="synthesized netlist to compare with, register by register, in place of the RTL")
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    libs = libraries(design)
    rtl = [os.path.abspath(path) for path in design["files"]]

    # The checker refuses paths through a link and inputs in its own folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    drop_scan_output(args.netlist, os.path.join(inputs, "net.v"), top)
    clocks = [clock["port"] for clock in design["clocks"]]
    if args.golden:
        # A netlist of the same synthesis keeps every register's name, so the two are compared
        # register by register. The spare cells drive nothing and are taken out of the copy.
        drop_scan_output(args.golden, os.path.join(inputs, "golden.v"), top)
        drop_spares(os.path.join(inputs, "net.v"))
        job = [
            "input_paths:",
            "  - ['in/golden.v']",
            "  - ['in/net.v']",
            f"verilog_design1_top: '{top}'",
            f"verilog_design2_top: '{top}'",
            "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
            "registers: paired",
            "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
            "control_rule: off",
            "constants: {scan_en: 0}",
            f"threads: {args.threads}",
            f"budget_wall_s: {args.budget}",
            "report_json: report.json",
            "log_file: eqcheck.log",
        ]
        run_job(work, job)

    reference = [
        "gatesyn", "ref", "--top", top, "--remove-port", SCAN_OUTPUT,
        "--findings", os.path.join(inputs, "findings.txt"),
        "-o", os.path.join(inputs, "ref.v"),
    ]
    for lib in libs:
        reference += ["--lib", lib]
    subprocess.run(reference + rtl, check=True)
    findings = os.path.join(inputs, "findings.txt")

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        # Runs start from both resets, as the datapath registers have none.
        "reset: {" + ", ".join(resets(design)) + "}",
        f"reset_cycles: {RESET_CYCLES}",
        "golden_x: " + ("dont_care" if free_values(findings) else "free"),
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        # With two asynchronous clocks, glitches and crossings are left to sign-off's crossing check.
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.hints:
        shutil.copytree(args.hints, os.path.join(inputs, "stages"))
        job.append("hints: ['in/stages']")
    run_job(work, job)


def drop_spares(path):
    text = open(path).read()
    text, count = re.subn(r"^\s*\S+\s+\\?spare_g\d+_\S+\s*\(.*?\);\n", "", text, flags=re.S | re.M)
    print(f"eqcheck: {count} spare cells taken out of the candidate")
    open(path, "w").write(text)


def run_job(work, job):
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdicts = {0: "equivalent", 1: "not equivalent", 2: "no answer"}
    verdict = verdicts.get(result.returncode, "not run")
    print(f"eqcheck: {verdict} (exit {result.returncode}), report in {work}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
