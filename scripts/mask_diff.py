#!/usr/bin/env python3
"""Changed masks between two GDS files of rxdm, by an XOR of every layer of the flattened top cells.

Metal and via masks are the layers that the kit's layer properties name Metal1 to Metal5,
TopMetal1, TopMetal2, Via1 to Via4, TopVia1 and TopVia2, each with all its datatypes (drawing,
pin, filler, slit and the rest). Cont is not one of them, because contacts are etched with the
devices, before any metal. A change on any other named layer fails the check. Text and label
datatypes and the TEXT layer carry names for LVS and reach no mask, so a change there is reported
but names no mask.
"""

import argparse
import os
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

METAL_MASKS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
TEXT_PURPOSES = ("text", "label")
TEXT_LAYERS = ("TEXT",)


class CompareError(Exception):
    pass


def layer_names(path):
    """(layer, datatype) to (name, purpose), in the order of the properties file"""
    if not os.path.isfile(path):
        raise CompareError(f"missing layer properties {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CompareError(f"cannot read layer properties {path}: {error}")
    names = {}
    for node in root.iter("properties"):
        name = (node.findtext("name") or "").strip()
        source = (node.findtext("source") or "").strip().split("@")[0]
        numbers = source.split("/")
        if not name or len(numbers) != 2 or not all(number.isdigit() for number in numbers):
            continue
        key = (int(numbers[0]), int(numbers[1]))
        base, _, purpose = name.partition(".")
        names.setdefault(key, (base, purpose or "drawing"))
    if not names:
        raise CompareError(f"no layer names in {path}")
    return names


def read_gds(path):
    if not os.path.isfile(path):
        raise CompareError(f"missing {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells, expected one")
    return layout


def check_tops(old, new):
    old_top, new_top = old.top_cell(), new.top_cell()
    if old_top.name != new_top.name:
        raise CompareError(f"top cells differ: {old_top.name} and {new_top.name}")
    if abs(old.dbu - new.dbu) > 1e-12:
        raise CompareError(f"database units differ: {old.dbu} and {new.dbu} um")
    if old_top.bbox() != new_top.bbox():
        raise CompareError(f"bounding boxes of {old_top.name} differ: {old_top.dbbox()} and {new_top.dbbox()}")
    if old_top.bbox().empty():
        raise CompareError(f"{old_top.name} is empty")


def xor_layers(old, new, keys, tile, threads):
    """XOR area (um2) and merged shape count of each layer"""
    processor = kdb.TilingProcessor()
    processor.threads = threads
    processor.dbu = old.dbu
    processor.tile_size(tile, tile)
    results = {}
    script = []
    for number, key in enumerate(keys):
        # A layer missing in one file is created there empty.
        processor.input(f"a{number}", old, old.top_cell().cell_index(), old.layer(*key))
        processor.input(f"b{number}", new, new.top_cell().cell_index(), new.layer(*key))
        results[key] = kdb.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("layer XOR")

    # Pieces clipped at tile edges are joined again before counting.
    areas = {}
    for key, region in results.items():
        merged = region.merged()
        areas[key] = (merged.area() * old.dbu * old.dbu, merged.count())
    return areas


def flat_text_counts(layout, keys):
    """Text count of each layer in the flattened top cell, from each cell's own texts times its placements"""
    placements = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    counts = {}
    for key in keys:
        layer = layout.layer(*key)
        total = 0
        for index, count in placements.items():
            shapes = layout.cell(index).shapes(layer)
            if not shapes.is_empty():
                total += count * sum(1 for _ in shapes.each(kdb.Shapes.STexts))
        counts[key] = total
    return counts


def top_texts(layout, key):
    shapes = layout.top_cell().shapes(layout.layer(*key))
    return {(shape.text_string, shape.text_pos.x, shape.text_pos.y) for shape in shapes.each(kdb.Shapes.STexts)}


def compare(args, lines):
    names = layer_names(args.layer_properties)
    old = read_gds(args.old)
    new = read_gds(args.new)
    check_tops(old, new)
    top = old.top_cell()
    box = top.dbbox()
    lines.append(f"top cell {top.name}, {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}) in both")

    keys = sorted({(info.layer, info.datatype) for layout in (old, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    start = time.time()
    areas = xor_layers(old, new, keys, args.tile, args.threads)
    old_texts = flat_text_counts(old, keys)
    new_texts = flat_text_counts(new, keys)
    seconds = time.time() - start

    metal, base, text, unnamed = set(), set(), set(), {}
    lines.append("")
    lines.append(f"{'layer':<9}{'name':<22}{'XOR um2':>14}{'XOR shapes':>12}{'texts old':>11}{'texts new':>11}  change")
    for key in keys:
        area, count = areas[key]
        texts_changed = old_texts[key] != new_texts[key] or top_texts(old, key) != top_texts(new, key)
        base_name, purpose = names.get(key, ("", ""))
        change = "-"
        if not base_name:
            unnamed[key] = bool(count or texts_changed)
            change = "unnamed" if unnamed[key] else "-"
        else:
            if count and base_name not in TEXT_LAYERS and purpose not in TEXT_PURPOSES:
                change = "mask" if base_name in METAL_MASKS else "base"
                (metal if base_name in METAL_MASKS else base).add(base_name)
            elif count:
                change = "text"
                text.add(base_name)
            if texts_changed:
                change = "text" if change == "-" else change + ", text"
                text.add(base_name)
        label = f"{base_name}.{purpose}" if base_name else "(no name)"
        lines.append(f"{key[0]}/{key[1]:<{8 - len(str(key[0]))}}{label:<22}{area:>14.3f}{count:>12}"
                     f"{old_texts[key]:>11}{new_texts[key]:>11}  {change}")
    lines.append("")
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    lines.append(f"{len(keys)} layers, tiles of {args.tile:g} um, {args.threads} threads, "
                 f"{seconds:.0f} s, peak memory {memory:.2f} GB")

    order = []
    for base_name, _ in names.values():
        if base_name not in order:
            order.append(base_name)
    if text:
        lines.append("texts changed, on no mask: " + ", ".join(sorted(text, key=order.index)))

    # An unnamed layer passes only when it is unchanged and accepted by name on the command line.
    verdicts = []
    if base:
        verdicts.append("FAIL base layers changed: " + ", ".join(sorted(base, key=order.index)))
    strangers = [f"{layer}/{datatype}" + (" (changed)" if changed else "")
                 for (layer, datatype), changed in unnamed.items()
                 if changed or f"{layer}/{datatype}" not in args.allow_unnamed]
    if strangers:
        verdicts.append("FAIL layers without a name in the layer map: " + ", ".join(strangers))
    for key, changed in unnamed.items():
        if not changed and f"{key[0]}/{key[1]}" in args.allow_unnamed:
            lines.append(f"layer {key[0]}/{key[1]} has no name in the layer map, accepted while unchanged")
    masks = [name for name in METAL_MASKS if name in metal]
    if not verdicts:
        verdicts.append("PASS changed masks: " + ", ".join(masks) if masks else "PASS no mask changed")
    return verdicts, masks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old", help="GDS of the release before")
    parser.add_argument("new", help="GDS of the new release")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--masks", help="list of changed masks, one a line, written only on a pass")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--layer-properties", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"),
        help="the kit's KLayout layer properties, which name the layers")
    parser.add_argument("--allow-unnamed", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="a layer that the layer map does not name, accepted only while unchanged")
    args = parser.parse_args()

    # A stale report or list must never stand beside a failed check.
    for path in (args.out, args.masks):
        if path and os.path.exists(path):
            os.remove(path)

    lines = ["Mask comparison", f"old {args.old}", f"new {args.new}", f"names {args.layer_properties}"]
    try:
        verdicts, masks = compare(args, lines)
        status = 1 if verdicts[0].startswith("FAIL") else 0
    except CompareError as error:
        verdicts, masks = [f"FAIL cannot compare: {error}"], []
        status = 2
    lines += verdicts

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")
    if args.masks and status == 0:
        with open(args.masks, "w", encoding="utf-8") as stream:
            stream.write("".join(name + "\n" for name in masks))
    for line in verdicts:
        print(line)
    return status


if __name__ == "__main__":
    sys.exit(main())
