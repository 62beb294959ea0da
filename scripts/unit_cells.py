#!/usr/bin/env python3
"""Cells per unit from a synthesis that kept every module, in the units of the specification."""

import argparse
import re
import sys

# Modules by unit; a module met more than once (the lanes, the wrappers) adds up.
UNITS = (
    ("carrier lane 0", ("rxdm_lane#0",)),
    ("carrier lane 1", ("rxdm_lane#1",)),
    ("packer", ("rxdm_pack",)),
    ("robust combiner", ("rxdm_combine",)),
    ("channel estimator", ("rxdm_chest",)),
    ("input stage", ("rxdm_input",)),
    ("frame control, slot lookup and top-level glue", ("rxdm_frame", "rxdm_2lane", "rxdm")),
    ("tone-map reader", ("rxdm_tmap",)),
    ("register file and host bridge", ("rxdm_regs", "rxdm_host_bridge")),
    ("SRAM wrappers, clock gates and synchronizers",
     ("rxdm_sram_1p512x32", "rxdm_sram_1p512x64", "rxdm_sram_2p512x32", "rxdm_clock_gate", "rxdm_sync",
      "rxdm_reset_sync")),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("module_cells", help="lines of module name and cell count")
    args = parser.parse_args()

    counts = {}
    seen = {}
    for line in open(args.module_cells, encoding="utf-8"):
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            sys.exit(f"cannot read the line {line.strip()!r} of {args.module_cells}")
        name = re.sub(r"(\$\d+|__[0-9a-f]+)$", "", fields[0].lstrip("\\"))
        if name == "rxdm_lane":
            name = f"rxdm_lane#{seen.get(name, 0)}"
            seen["rxdm_lane"] = seen.get("rxdm_lane", 0) + 1
        counts[name] = counts.get(name, 0) + int(fields[1])

    total = 0
    claimed = set()
    print(f"{'unit':48s} {'cells':>7s}")
    for unit, modules in UNITS:
        cells = sum(counts.get(module, 0) for module in modules)
        claimed.update(modules)
        total += cells
        print(f"{unit:48s} {cells:7d}")
    if "design" not in counts:
        sys.exit(f"{args.module_cells} has no count of the whole design")
    print(f"{'buffers at the kept module borders':48s} {counts['design'] - total:7d}")
    print(f"{'total':48s} {counts['design']:7d}")
    left = sorted(set(counts) - claimed - {"design"})
    if left:
        sys.exit(f"modules in no unit: {', '.join(left)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
