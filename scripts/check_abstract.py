#!/usr/bin/env python3
"""Hold the block's abstract LEF to the keep-out: no pin or obstruction below met5 inside it, no met5
obstruction inside it, and the rest of the outline obstructed on every layer that the abstract uses."""

import argparse
import pathlib
import re
import sys

OPEN_LAYERS = ("met5",)


def parse(path):
    size = None
    pins = []
    obstructions = []
    section = None
    layer = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "obs":
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = re.fullmatch(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*", line)
            if not match or section is None or layer is None:
                sys.exit(f"{path}:{number}: unparsed line '{line.strip()}'")
            box = tuple(float(value) for value in match.groups())
            (pins if section == "pin" else obstructions).append((layer, box))
        elif words[0] in ("POLYGON", "VIA"):
            sys.exit(f"{path}:{number}: unparsed shape '{line.strip()}'")
    if size is None:
        sys.exit(f"{path}: no SIZE")
    return size, pins, obstructions


def overlap(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("keepout", help="file holding the keep-out box 'x1 y1 x2 y2' in um")
    args = parser.parse_args()

    keepout = tuple(float(value) for value in pathlib.Path(args.keepout).read_text().split())
    if len(keepout) != 4:
        sys.exit(f"{args.keepout}: no keep-out box")
    (width, height), pins, obstructions = parse(args.lef)
    failures = []

    for layer, box in pins:
        if layer not in OPEN_LAYERS and overlap(box, keepout):
            failures.append(f"pin shape on {layer} {box} inside the keep-out")
    for layer, box in obstructions:
        if overlap(box, keepout):
            failures.append(f"obstruction on {layer} {box} inside the keep-out")

    # Outside the keep-out every obstructed layer must still cover the outline.
    wanted = width * height - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    layers = sorted({layer for layer, _ in obstructions})
    if not layers:
        failures.append("no obstruction at all")
    for layer in layers:
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for name, box in obstructions if name == layer)
        if abs(area - wanted) > 1.0:
            failures.append(f"obstructions on {layer} cover {area:.0f} um2, the outline less the keep-out {wanted:.0f} um2")

    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: abstract against keep-out {keepout}: {len(failures)} faults")
        return 1
    print(f"PASS: abstract against keep-out {keepout}: {len(pins)} pin shapes, {len(obstructions)} obstructions "
          f"on {len(layers)} layers, none inside it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
