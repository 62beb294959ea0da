#!/usr/bin/env python3
"""Glitch share of one window: power with typical delays against zero-delay power, in total and by unit."""

import argparse
import csv
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    print("glitch share: FAIL")
    sys.exit(1)


def read_units(folder):
    path = Path(folder) / "units.tsv"
    try:
        with open(path, newline="") as stream:
            rows = {row["unit"]: float(row["total_mw"]) for row in csv.DictReader(stream, delimiter="\t")}
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no unit")
    return rows


def read_window(folder):
    path = Path(folder) / "activity.txt"
    try:
        first = path.open().readline()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return first.lstrip("# ").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("zero_delay", help="folder of the zero-delay window (units.tsv, activity.txt)")
    parser.add_argument("timed", help="folder of the same window simulated with delays")
    parser.add_argument("--units", nargs="+", default=["u_lane0", "u_lane1"], help="units reported on their own")
    args = parser.parse_args()

    zero = read_units(args.zero_delay)
    timed = read_units(args.timed)
    if set(zero) != set(timed):
        fail(f"the two windows list different units: {sorted(set(zero) ^ set(timed))}")
    for unit in args.units:
        if unit not in zero:
            fail(f"no unit {unit} in {args.zero_delay}")

    zero_window = read_window(args.zero_delay).split(", ", 1)[-1]
    timed_window = read_window(args.timed).split(", ", 1)[-1]
    if zero_window != timed_window:
        fail(f"the windows differ: {zero_window} and {timed_window}")
    print(f"window: {zero_window}")

    # The glitch share is the part of the timed power that zero delay does not see.
    rows = [(unit, zero[unit], timed[unit]) for unit in args.units]
    if len(args.units) > 1:
        rows.append(("together", sum(zero[unit] for unit in args.units), sum(timed[unit] for unit in args.units)))
    rows.append(("total", sum(zero.values()), sum(timed.values())))
    print(f"{'(mW)':<14}{'zero delay':>12}{'timed':>10}{'glitch':>10}{'share':>9}")
    for name, zero_mw, timed_mw in rows:
        glitch = timed_mw - zero_mw
        share = 100 * glitch / timed_mw if timed_mw else 0.0
        print(f"{name:<14}{zero_mw:>12.3f}{timed_mw:>10.3f}{glitch:>10.3f}{share:>8.1f}%")
    print()
    print("by unit, largest glitch power first")
    for unit in sorted(zero, key=lambda unit: zero[unit] - timed[unit])[:8]:
        glitch = timed[unit] - zero[unit]
        share = 100 * glitch / timed[unit] if timed[unit] else 0.0
        print(f"{unit:<22}{zero[unit]:>10.3f}{timed[unit]:>10.3f}{glitch:>10.3f}{share:>8.1f}%")
    print("glitch share: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
