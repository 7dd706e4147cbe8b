#!/usr/bin/env python3
import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")

# Everything from Metal1 up, and the layers that carry no mask of their own, stays out of the
# base set. MIM and Vmim sit between Metal5 and TopMetal1, so they count as back end. A layer
# that the kit does not name is compared, so that an unknown layer can never hide a change.
BACK_END_LAYERS = re.compile(r"^(Metal\d|Via\d|TopMetal\d|TopVia\d|MIM|Vmim|Passiv|TEXT|prBoundary)$")
BACK_END_PURPOSES = {"label", "pin", "text", "boundary"}

LOCATIONS = 5


class CheckError(Exception):
    pass


def read_layer_names(path):
    if not os.path.isfile(path):
        raise CheckError(f"layer properties {path} not found")
    try:
        tree = ElementTree.parse(path)
    except ElementTree.ParseError as error:
        raise CheckError(f"layer properties {path} unreadable: {error}")

    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"^(\d+)/(\d+)", entry.findtext("source") or "")
        if source and "." in name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        raise CheckError(f"layer properties {path} name no layers")
    return names


def layer_name(names, layer, datatype):
    if (layer, datatype) in names:
        return names[(layer, datatype)]
    for (number, _), name in names.items():
        if number == layer:
            return f"{name.split('.')[0]}.{datatype}"
    return "unnamed"


def is_base(names, layer, datatype):
    name = layer_name(names, layer, datatype)
    stem, _, purpose = name.partition(".")
    return not (BACK_END_LAYERS.match(stem) or purpose in BACK_END_PURPOSES)


def read_layout(path, top_name):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise CheckError(f"{path} missing or unreadable")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} unreadable: {error}")

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path} has no cell {top_name}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            found = ", ".join(cell.name for cell in tops) or "none"
            raise CheckError(f"{path} has {len(tops)} top cells ({found}), name one")
        top = tops[0]
    return layout, top


# Texts carry no mask area, so a layer that holds only texts counts as absent.
def drawn_layers(layout, top):
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    layers = {}
    for index in layout.layer_indexes():
        for cell in cells:
            shapes = cell.shapes(index)
            if not shapes.is_empty() and next(iter(shapes.each(db.Shapes.SAll & ~db.Shapes.STexts)), None):
                info = layout.get_info(index)
                layers[(info.layer, info.datatype)] = index
                break
    return layers


def locations(region, dbu):
    found = []
    for polygon in region.each():
        box = polygon.bbox().to_dtype(dbu)
        found.append(f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})")
        if len(found) == LOCATIONS:
            break
    return " ".join(found)


def compare(args):
    kit = args.layer_properties
    if kit is None:
        if "PDK_ROOT" not in os.environ:
            raise CheckError("PDK_ROOT is not set, so the kit's layer names are unknown")
        kit = os.path.join(os.environ["PDK_ROOT"], LAYER_PROPERTIES)
    names = read_layer_names(kit)

    # READ BOTH FILES
    first, first_top = read_layout(args.first, args.first_top)
    second, second_top = read_layout(args.second, args.second_top)
    if abs(first.dbu - second.dbu) > 1e-12:
        raise CheckError(f"database units differ: {first.dbu} um in {args.first}, {second.dbu} um in {args.second}")
    print(f"A: {args.first} top {first_top.name}")
    print(f"B: {args.second} top {second_top.name}")

    # BASE LAYER SET
    first_layers = drawn_layers(first, first_top)
    second_layers = drawn_layers(second, second_top)
    present = sorted(set(first_layers) | set(second_layers))
    base = [key for key in present if is_base(names, *key)]
    skipped = [key for key in present if not is_base(names, *key)]
    if not base:
        raise CheckError("no base layer in either file")
    print("base layers: " + " ".join(f"{layer_name(names, *key)} {key[0]}/{key[1]}" for key in base))
    print("not compared: " + " ".join(f"{layer_name(names, *key)} {key[0]}/{key[1]}" for key in skipped))

    # XOR PER LAYER
    # Every region goes into the store before the first XOR, so that the store maps the two
    # hierarchies onto each other once. Built layer by layer, the mapping is redone each time.
    store = db.DeepShapeStore()
    store.threads = args.threads
    first_regions = {key: db.Region(first_top.begin_shapes_rec(index), store)
                     for key, index in first_layers.items() if key in base}
    second_regions = {key: db.Region(second_top.begin_shapes_rec(index), store)
                      for key, index in second_layers.items() if key in base}

    failed = []
    for key in base:
        label = f"{layer_name(names, *key)} {key[0]}/{key[1]}"
        if key not in first_regions or key not in second_regions:
            only, region = ("A", first_regions[key]) if key in first_regions else ("B", second_regions[key])
            print(f"{label:28} only in {only}, {region.count()} shapes")
            failed.append(label)
            continue

        difference = first_regions[key] ^ second_regions[key]
        counts = f"{first_regions[key].count()} / {second_regions[key].count()} shapes"
        if difference.is_empty():
            print(f"{label:28} {counts}, identical")
            continue
        area = difference.area() * first.dbu * first.dbu
        print(f"{label:28} {counts}, XOR {difference.count()} shapes of {area:.4f} um2 at "
              + locations(difference, first.dbu))
        failed.append(label)

    return base, failed


def main():
    parser = argparse.ArgumentParser(description="Compare the base layers (below Metal1) of two GDS files.")
    parser.add_argument("first", help="reference GDS (A)")
    parser.add_argument("second", help="GDS to check against it (B)")
    parser.add_argument("--first-top", help="top cell of A (default: its single top cell)")
    parser.add_argument("--second-top", help="top cell of B (default: its single top cell)")
    parser.add_argument("--threads", type=int, default=4, help="threads of the hierarchical XOR (default 4)")
    parser.add_argument("--layer-properties", help="KLayout layer properties that name the layers "
                                                   "(default: the kit's own under PDK_ROOT)")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        base, failed = compare(args)
    except CheckError as error:
        print(f"FAIL base layer check could not run: {error}")
        return 2

    seconds = time.monotonic() - start
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    if failed:
        print(f"FAIL base layers differ on {len(failed)} of {len(base)} layers: {', '.join(failed)} "
              f"({seconds:.1f} s, {memory:.0f} MB peak)")
        return 1
    print(f"PASS base layers identical on all {len(base)} layers ({seconds:.1f} s, {memory:.0f} MB peak)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
