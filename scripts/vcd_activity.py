#!/usr/bin/env python3
"""Toggle rate and duty of every net of one scope of a VCD, over a window, for a power run."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    print("vcd activity: FAIL")
    sys.exit(1)


def read_header(stream, scope):
    """Variables of the scope alone, as code -> list of bit names (MSB first)."""
    path = []
    codes = {}
    timescale = None
    found = False
    header = []
    for line in stream:
        header.append(line)
        text = " ".join(header)
        if "$end" not in line:
            continue
        header = []
        words = text.split()
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[1:-1]))
            if not match:
                fail(f"cannot read the timescale {' '.join(words[1:-1])!r}")
            scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            timescale = int(match.group(1)) * scale
        elif words[0] == "$scope":
            path.append(words[2])
            found = found or ".".join(path) == scope
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and ".".join(path) == scope:
            width, code, name = int(words[2]), words[3], words[4]
            name = name.lstrip("\\")
            select = words[5] if len(words) > 6 else ""
            bits = re.match(r"\[(\d+)(?::(\d+))?\]", select)
            if width == 1:
                names = [f"{name}[{bits.group(1)}]" if bits else name]
            elif bits and bits.group(2) is not None:
                msb, lsb = int(bits.group(1)), int(bits.group(2))
                step = -1 if msb >= lsb else 1
                names = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            else:
                names = [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
            codes.setdefault(code, []).extend(names)
        elif words[0] == "$enddefinitions":
            break
    if timescale is None:
        fail("the VCD states no timescale")
    if not found:
        fail(f"the VCD has no scope {scope}")
    if not codes:
        fail(f"the scope {scope} holds no variable")
    return codes, timescale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="dotted path of the design's scope, such as rxdm_tb.dut")
    parser.add_argument("--from-ns", type=float, help="window start, by default the dump's first time")
    parser.add_argument("--to-ns", type=float, help="window end, by default the dump's last time")
    parser.add_argument("--out", required=True, help="activity file: net, transitions per second, duty")
    args = parser.parse_args()
    if args.from_ns is not None and args.to_ns is not None and args.to_ns <= args.from_ns:
        fail("the window ends before it starts")
    start = args.from_ns
    end = args.to_ns if args.to_ns is not None else float("inf")

    try:
        stream = open(args.vcd)
    except OSError as error:
        fail(f"cannot read {args.vcd}: {error}")
    with stream:
        codes, timescale = read_header(stream, args.scope)
        widths = {code: len(names) for code, names in codes.items()}
        value = {code: "x" * width for code, width in widths.items()}
        since = {code: [start or 0.0] * width for code, width in widths.items()}
        toggles = {code: [0] * width for code, width in widths.items()}
        high_ns = {code: [0.0] * width for code, width in widths.items()}
        unknown = set()
        now = 0.0
        last_time = None

        def change(code, new):
            old = value[code]
            width = widths[code]
            if len(new) < width:
                pad = "0" if new[0] in "01" else new[0]
                new = pad * (width - len(new)) + new
            at = min(max(now, start), end)
            counted = start < now <= end
            for bit in range(width):
                before, after = old[bit], new[bit]
                if before == after:
                    continue
                if before == "1":
                    high_ns[code][bit] += at - since[code][bit]
                since[code][bit] = at
                if counted:
                    if before in "01" and after in "01":
                        toggles[code][bit] += 1
                    else:
                        unknown.add((code, bit))
            value[code] = new

        for line in stream:
            if not line or line[0] in "$\n":
                continue
            head = line[0]
            if head == "#":
                now = int(line[1:]) * timescale
                if start is None:
                    start = now
                    for marks in since.values():
                        marks[:] = [now] * len(marks)
                last_time = now
                if now > end:
                    break
            elif head in "01xXzZ":
                code = line[1:].strip()
                if code in value:
                    change(code, head.lower())
            elif head in "bB":
                bits, code = line[1:].split()
                if code in value:
                    change(code, bits.lower())

    if last_time is None or last_time <= start:
        fail("the VCD holds no change inside the window")
    if args.to_ns is None:
        end = last_time
    window_ns = end - start
    if last_time < end - 0.01 * window_ns:
        fail(f"the VCD ends at {last_time:g} ns, before the window's end at {end:g} ns")

    nets = 0
    unknown_at_end = 0
    with open(args.out, "w") as out:
        out.write(f"# {Path(args.vcd).name}, scope {args.scope}, {start:g} to {end:g} ns, "
                  f"window_s {window_ns * 1e-9:.6e}\n")
        for code, names in codes.items():
            for bit, name in enumerate(names):
                level = value[code][bit]
                high = high_ns[code][bit] + (end - since[code][bit] if level == "1" else 0.0)
                if level not in "01":
                    unknown_at_end += 1
                density = toggles[code][bit] / (window_ns * 1e-9)
                out.write(f"{name} {density:.6e} {high / window_ns:.6f}\n")
                nets += 1
    toggled = sum(1 for counts in toggles.values() for count in counts if count)
    print(f"{nets} nets of {args.scope}, {toggled} toggled in {window_ns:g} ns; "
          f"{len(unknown)} passed through x or z, {unknown_at_end} unknown at the end")
    print(f"vcd activity: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
