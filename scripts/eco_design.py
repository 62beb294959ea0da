#!/usr/bin/env python3
"""Design description of the patched copy: its RTL, bench and model under the copy's folder."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("source", help="patched copy, relative to the project root")
parser.add_argument("output")
args = parser.parse_args()

source = pathlib.Path(args.source)
design = json.loads((source / "design.json").read_text())


def moved(path):
    copied = source / path
    if not copied.exists():
        raise SystemExit(f"{copied} is missing from the patched copy")
    return str(copied)


# Case files and constraints are the project's own and are read from the root.
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
pathlib.Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
