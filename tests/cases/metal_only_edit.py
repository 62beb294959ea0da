#!/usr/bin/env python3
"""Copies a GDS of rxdm with one Metal3 rectangle added to the top cell, a change on one metal mask only."""

import argparse
import sys

import klayout.db as kdb

METAL3 = (30, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    parser.add_argument("--box", type=float, nargs=4, default=(1000.0, 800.0, 1010.0, 800.4),
                        metavar=("X0", "Y0", "X1", "Y1"), help="rectangle in um, inside the die")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds_in)
    top = layout.top_cell()
    box = kdb.DBox(*args.box)
    if not top.dbbox().contains(box.p1) or not top.dbbox().contains(box.p2):
        sys.exit(f"{box} is outside {top.name}")
    top.shapes(layout.layer(*METAL3)).insert(box)
    layout.write(args.gds_out)
    print(f"wrote {args.gds_out}: {top.name} with a Metal3 rectangle at {box}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
