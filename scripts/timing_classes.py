#!/usr/bin/env python3
"""Setup slack by endpoint class: failing endpoints, worst path and a histogram.

Classes come from the endpoint table of scripts/timing_classes.tcl. With --signoff, the slack
of each endpoint is sign-off's own (the 'slack max setup' lines of its timing facts), so that
the counts are those that sign-off judges.
"""
import argparse
import collections
import sys

ORDER = ["sram_read", "sram_input", "gate_enable", "port_gate_enable", "lane", "combiner", "packer",
         "input_stage", "port", "crossing"]
BINS = [-1.0, -0.5, -0.2, -0.1, 0.0, 0.1, 0.2, 0.3, 0.5, 1.0]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_classes(path):
    table = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or line.startswith("class\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: expected 6 fields, found {len(fields)}")
            kind, slack, start, end = fields[:4]
            unit = kind.split(":", 1)
            kind = unit[0] if unit[0] != "other" else "other"
            table[end] = [kind, float(slack), start]
    if not table:
        fail(f"{path} holds no endpoint")
    return table


def read_signoff(path, table):
    found = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "max", "setup"]:
                continue
            if len(fields) != 7:
                fail(f"{path} line {number}: expected 7 fields in a slack line, found {len(fields)}")
            slack, end, start = float(fields[4]), fields[5], fields[6]
            if end not in table:
                table[end] = ["unclassified", slack, start]
            else:
                table[end][1] = slack
                table[end][2] = start
            found += 1
    if not found:
        fail(f"{path} holds no setup slack line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="endpoints.tsv of scripts/timing_classes.tcl")
    parser.add_argument("--signoff", help="sign-off's timing facts (timing/func/CORNER/sta.tsv)")
    args = parser.parse_args()

    table = read_classes(args.endpoints)
    if args.signoff:
        read_signoff(args.signoff, table)

    by_class = collections.defaultdict(list)
    for end, (kind, slack, start) in table.items():
        by_class[kind].append((slack, start, end))
    kinds = [kind for kind in ORDER if kind in by_class] + sorted(set(by_class) - set(ORDER))

    print(f"{'class':18s} {'endpoints':>9s} {'failing':>8s} {'worst ns':>9s}  worst path")
    for kind in kinds:
        paths = sorted(by_class[kind])
        failing = sum(1 for slack, _, _ in paths if slack < 0)
        slack, start, end = paths[0]
        print(f"{kind:18s} {len(paths):9d} {failing:8d} {slack:+9.3f}  {start} -> {end}")

    print()
    print("slack histogram (ns), every endpoint")
    edges = [float("-inf")] + BINS + [float("inf")]
    slacks = [slack for _, slack, _ in table.values()]
    for low, high in zip(edges, edges[1:]):
        count = sum(1 for slack in slacks if low <= slack < high)
        label = f"[{low:+.1f}, {high:+.1f})" if low != float("-inf") and high != float("inf") else \
            (f"below {high:+.1f}" if low == float("-inf") else f"{low:+.1f} and above")
        print(f"{label:18s} {count:7d}")
    print(f"{'total':18s} {len(slacks):7d}")


if __name__ == "__main__":
    main()
