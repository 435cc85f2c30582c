#!/usr/bin/env python3
"""Compare two GDS files, flattened under their top cell, on every sky130 layer through li1."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layer names from the PDK's KLayout layer properties, each compared in every purpose. mcon and
# the layers above it may change in a metal-only stepping.
FRONT_END = (
    # wells and gate oxides
    "dnwell", "nwell", "pwell", "pwelliso", "hvi", "vhvi",
    # diffusion
    "diff", "tap", "fom",
    # implants and threshold adjust
    "nsdm", "psdm", "lvtn", "hvtp", "hvtr", "hvntm", "ldntm", "tunm", "ncm", "rpm", "urpm",
    # poly, contacts and local interconnect
    "poly", "npc", "licon1", "li1",
    # device and area markers
    "areaid", "pnp", "npn",
    # mask data of the layers above
    "cnwm", "cdnm", "cfom", "clvtnm", "chvtpm", "chvtrm", "ctunm", "conom", "cnsdm", "cpsdm",
    "cntm", "chvntm", "cldntm", "clvom", "cncm", "cp1m", "cnpc", "clicm1", "cli1m", "crpm",
)
THREADS = 2


class InputError(Exception):
    pass


def layer_map(path):
    """Map (layer, datatype) to a name such as li1.drawing for every entry of a .lyp file."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source", "")
        name = entry.findtext("name", "").split(" - ")[0].strip()
        if "/" not in source or not name:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    if not names:
        raise InputError(f"no layers in {path}")
    return names


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    return layout


def top_cell(layout, path, name):
    if name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path} has {len(tops)} top cells, name one with --top")
        return tops[0]
    cell = layout.cell(name)
    if cell is None:
        raise InputError(f"{path} has no cell {name}")
    return cell


def contents(layout, top):
    """Map each layer/datatype pair under the top cell to the kinds it holds: polygons, labels."""
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    found = {}
    for index in layout.layer_indexes():
        kinds = set()
        for cell in cells:
            shapes = cell.shapes(index)
            if next(iter(shapes.each(db.Shapes.SRegions)), None) is not None:
                kinds.add("polygons")
            if next(iter(shapes.each(db.Shapes.STexts)), None) is not None:
                kinds.add("labels")
        if kinds:
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = kinds
    return found


def deep_region(layout, top, key, kind, store, scale):
    """Polygons, or label origins as small boxes, of one layer in the first file's units."""
    # A layer that the file lacks is made empty here, so that both operands stay deep.
    index = layout.layer(key[0], key[1])
    shapes = layout.begin_shapes(top, index)
    if kind == "polygons":
        return db.Region(shapes, store, scale)
    # Labels go through Texts, because Region's own text constructor gave an empty XOR of two
    # files' labels in one store where the flat XOR found the moved ones (KLayout 0.30.12).
    return db.Texts(shapes, store, scale).polygons(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="reference GDS (A0)")
    parser.add_argument("second", help="GDS to compare with it (B0)")
    parser.add_argument("--top", help="top cell name, by default the single top cell of each file")
    parser.add_argument("--layers", help="KLayout layer properties of the PDK",
                        default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                             "sky130A/libs.tech/klayout/tech/sky130A.lyp"))
    arguments = parser.parse_args()
    start = time.monotonic()

    names = layer_map(arguments.layers)
    compared = sorted(key for key, name in names.items() if name.split(".")[0] in FRONT_END)
    print(f"Layers through li1 from {arguments.layers}: {len(compared)} layer/datatype pairs")

    first = read(arguments.first)
    second = read(arguments.second)
    first_top = top_cell(first, arguments.first, arguments.top)
    second_top = top_cell(second, arguments.second, arguments.top or first_top.name)
    print(f"Top cell {first_top.name}: {arguments.first} against {arguments.second}")

    # Second file in the first one's database unit
    scale = db.ICplxTrans(second.dbu / first.dbu)
    first_layers = contents(first, first_top)
    second_layers = contents(second, second_top)
    store = db.DeepShapeStore()
    store.threads = THREADS

    differing = 0
    absent = []
    for key in compared:
        layer_name = f"{key[0]}/{key[1]} {names[key]}"
        first_kinds = first_layers.get(key, set())
        second_kinds = second_layers.get(key, set())
        if not first_kinds and not second_kinds:
            absent.append(layer_name)
            continue
        problems = []
        if not second_kinds:
            problems.append(f"missing in {arguments.second}")
        if not first_kinds:
            problems.append(f"missing in {arguments.first}")
        results = []
        for kind in ("polygons", "labels"):
            if kind not in first_kinds | second_kinds:
                continue
            reference = deep_region(first, first_top, key, kind, store, db.ICplxTrans())
            difference = (reference ^ deep_region(second, second_top, key, kind, store, scale)).merged()
            count = difference.count()
            if kind == "polygons":
                area = difference.area() * first.dbu * first.dbu
                results.append(f"{reference.count()} shapes, {count} polygons differ, {area:.4f} um2")
            else:
                results.append(f"{reference.count()} labels, {count} label origins differ")
            if count:
                problems.append(results[-1])
        if problems:
            differing += 1
            print(f"FAIL {layer_name}: {', '.join(problems)}")
        else:
            print(f"PASS {layer_name}: {', '.join(results)}")

    print(f"Absent from both files: {', '.join(absent) if absent else 'none'}")
    others = sorted(set(first_layers) | set(second_layers))
    others = [f"{key[0]}/{key[1]} {names.get(key, '(not in the layer map)')}" for key in others
              if key not in compared]
    print(f"Present but not compared: {', '.join(others) or 'none'}")

    seconds = time.monotonic() - start
    checked = len(compared) - len(absent)
    if differing:
        print(f"BASE LAYERS FAIL: {differing} of {checked} layers present differ ({seconds:.0f} s)")
        return 1
    print(f"BASE LAYERS PASS: all {checked} layers present match ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"BASE LAYERS ERROR: {error}")
        sys.exit(2)
    except Exception as error:
        # Anything unexpected must not read as a plain difference (exit 1) or a pass.
        print(f"BASE LAYERS ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
