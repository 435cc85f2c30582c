#!/usr/bin/env python3
"""Hold the placed fecrx layout and the flow's settings to the floorplan targets.

Reads the JSON that flow/dump_layout.tcl writes from a placed database, the synthesized netlist
and the flow's Tcl, prints one line a check and exits non-zero if any check fails.
"""

import argparse
import json
import math
import pathlib
import re
import sys

import numpy

# Targets
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
UTILIZATION = (0.40, 0.50)
KEEPOUT_SHARE = (0.07, 0.09)
CHANNEL_INNER = 60.0
CHANNEL_OUTER = 40.0
SPARE_SHARE = (0.020, 0.026)
SPARE_REACH = 100.0
ROUTING_LAYERS = ("met1", "met4")
KEEPOUT_LAYERS_ALLOWED = {"met5"}
SUPPLY_NETS = {"VPWR", "VGND"}
FRAME_BUFFER = "sky130_sram_2kbyte_1rw1r_32x512_8"
LIST_RAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
HOOK_NETS = [
    "u_regs.status_hook_s2_uncorrectable",
    "u_regs.irq_hook_spare",
    "u_egress.s2_uncorrectable_event",
    "u_rs_corrector.codeword_solved_count",
]
PIN_SIDES = [
    (r"line_.*|core_clk|core_rst_n", "west"),
    (r"client_.*", "east"),
    (r"s_axi_.*|irq|axi_clk|axi_rst_n", "north"),
    (r"scan_.*", "south"),
]

results = []
listed = {}


def check(name, passed, detail):
    # A miss listed in signoff/pending under floorplan.NAME is open, not failed.
    key = "floorplan." + name.replace(" ", "_")
    if not passed and key in listed:
        listed[key] = True
        results.append(None)
        print(f"OPEN {name}: {detail} (listed in the pending file)")
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_pending(path):
    for line in pathlib.Path(path).read_text().splitlines():
        key = line.split()[0] if line.split() else ""
        if key.startswith("floorplan."):
            listed[key] = False


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, limit):
    return [max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3])]


def union_area(boxes, limit, step=1.0):
    """Area of the union of boxes within the limit box, on a raster of the given step."""
    x0, y0 = limit[0], limit[1]
    width = int(math.ceil((limit[2] - x0) / step))
    height = int(math.ceil((limit[3] - y0) / step))
    covered = numpy.zeros((height, width), dtype=bool)
    for box in boxes:
        box = clip(box, limit)
        if area(box) <= 0:
            continue
        covered[int((box[1] - y0) / step):int(math.ceil((box[3] - y0) / step)),
                int((box[0] - x0) / step):int(math.ceil((box[2] - x0) / step))] = True
    return covered.sum() * step * step


def side_of(box, die):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def check_outline(layout):
    die = layout["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, aspect {aspect:.4f} against 3:2 within 2%")


def keepout_box(layout):
    value = layout["properties"].get("fecrx_keepout")
    return [float(v) for v in value.split()] if value else None


def check_utilization(layout):
    # Standard-cell area at the floorplan over the core less the macros with their channels and
    # the keep-out. A macro's channels are taken as the outer width on every side, which joins
    # the frame buffer's inner channels as well.
    core = layout["core"]
    cell_area = layout["properties"].get("fecrx_floorplan_cell_area")
    if cell_area is None:
        check("utilization", False, "no floorplan cell area recorded in the database")
        return
    blocked = [[m["box"][0] - CHANNEL_OUTER, m["box"][1] - CHANNEL_OUTER,
                m["box"][2] + CHANNEL_OUTER, m["box"][3] + CHANNEL_OUTER] for m in layout["macros"]]
    keepout = keepout_box(layout)
    if keepout:
        blocked.append(keepout)
    placeable = area(core) - union_area(blocked, core)
    utilization = float(cell_area) / placeable
    check("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"{float(cell_area):.0f} um2 of cells at the floorplan over {placeable:.0f} um2 "
          f"(core less macros with channels and keep-out): {100 * utilization:.1f}%, target about 45%")


def check_keepout(layout):
    die = layout["die"]
    keepout = keepout_box(layout)
    if not keepout:
        check("keep-out", False, "no keep-out recorded in the database")
        return
    share = area(keepout) / area(die)
    corner = abs(keepout[2] - die[2]) < 0.01 and abs(keepout[3] - die[3]) < 0.01
    check("keep-out size", corner and KEEPOUT_SHARE[0] <= share <= KEEPOUT_SHARE[1],
          f"{keepout[2] - keepout[0]:.1f} x {keepout[3] - keepout[1]:.1f} um at the "
          f"{'north-east corner' if corner else 'wrong place'}, {100 * share:.2f}% of the outline, target about 8%")

    cells = [cell[0] for cell in layout["cells"] if overlap(cell[1], keepout)]
    cells += [macro["name"] for macro in layout["macros"] if overlap(macro["box"], keepout)]
    check("keep-out cells", not cells, f"{len(cells)} cells inside" + (f", first {cells[0]}" if cells else ""))
    rows = [row for row in layout["rows"] if overlap(row, keepout)]
    check("keep-out rows", not rows, f"{len(rows)} rows inside")
    pins = [pin[0] for pin in layout["pins"] if overlap(pin[2], keepout) and pin[1] not in KEEPOUT_LAYERS_ALLOWED]
    check("keep-out pins", not pins, f"{len(pins)} pins inside" + (f", first {pins[0]}" if pins else ""))
    wires = [wire for wire in layout["wires"]
             if overlap(wire[2], keepout) and not set(wire[1].split("/")) <= KEEPOUT_LAYERS_ALLOWED]
    check("keep-out wires", not wires, f"{len(wires)} wires or vias below met5 inside"
          + (f", first {wires[0][0]} on {wires[0][1]}" if wires else ""))
    covered = {layer for layer, box in layout["obstructions"] if clip(keepout, box) == keepout}
    missing = sorted({"met1", "met2", "met3", "met4"} - covered)
    hard = any(not b["soft"] and clip(keepout, b["box"]) == keepout for b in layout["placement_blockages"])
    check("keep-out blockages", hard and not missing,
          f"placement blockage {'present' if hard else 'missing'}, routing obstructions missing on {missing or 'none'}")


def check_pins(layout):
    die = layout["die"]
    keepout = keepout_box(layout)
    wrong = []
    signal_pins = [pin for pin in layout["pins"] if pin[0] not in SUPPLY_NETS]
    for name, layer, box in signal_pins:
        for pattern, side in PIN_SIDES:
            if re.fullmatch(pattern, re.sub(r"\\", "", name)):
                found = side_of(box, die)
                if found != side:
                    wrong.append(f"{name} on {found}")
                elif keepout and side == "east" and box[3] > keepout[1]:
                    wrong.append(f"{name} beside the keep-out")
                elif keepout and side == "north" and box[2] > keepout[0]:
                    wrong.append(f"{name} above the keep-out")
                break
        else:
            wrong.append(f"{name} has no side")
    check("pin sides", not wrong, f"{len(signal_pins)} signal pin shapes, {len(wrong)} misplaced"
          + (f", first {wrong[0]}" if wrong else ""))


def check_macros(layout):
    buffers = [m for m in layout["macros"] if m["master"] == FRAME_BUFFER]
    rows = {}
    for macro in buffers:
        rows.setdefault(round(macro["box"][1], 1), []).append(macro["orient"])
    orientations = [set(rows[y]) for y in sorted(rows)]
    alternate = (len(buffers) == 9 and len(orientations) == 3 and all(len(o) == 1 for o in orientations)
                 and all(a != b for a, b in zip(orientations, orientations[1:]))
                 and all(o <= {"R0", "MX"} for o in orientations))
    check("macro orientation", alternate,
          f"{len(buffers)} frame-buffer macros in rows of {[sorted(o) for o in orientations]}, R0 and MX alternating")

    core = layout["core"]
    keepout = keepout_box(layout)
    narrow = []
    macros = layout["macros"]
    for index, first in enumerate(macros):
        a = first["box"]
        for edge, gap in (("west", a[0] - core[0]), ("south", a[1] - core[1]),
                          ("east", core[2] - a[2]), ("north", core[3] - a[3])):
            if gap < CHANNEL_OUTER - 1e-3:
                narrow.append(f"{first['name']} {gap:.1f} um to the core's {edge} edge")
        if keepout and overlap([a[0] - CHANNEL_OUTER, a[1] - CHANNEL_OUTER, a[2] + CHANNEL_OUTER,
                                a[3] + CHANNEL_OUTER], keepout):
            narrow.append(f"{first['name']} within {CHANNEL_OUTER} um of the keep-out")
        for second in macros[index + 1:]:
            b = second["box"]
            if min(a[2], b[2]) > max(a[0], b[0]):
                gap = max(b[1] - a[3], a[1] - b[3])
            elif min(a[3], b[3]) > max(a[1], b[1]):
                gap = max(b[0] - a[2], a[0] - b[2])
            else:
                gap = math.hypot(max(b[0] - a[2], a[0] - b[2]), max(b[1] - a[3], a[1] - b[3]))
            if gap < CHANNEL_INNER - 1e-3:
                narrow.append(f"{first['name']} and {second['name']} {gap:.1f} um apart")
    check("channels", not narrow, f"{len(macros)} macros, {len(narrow)} narrow channels"
          + (f", first {narrow[0]}" if narrow else ""))


def check_routing_layers(layout, flow_settings):
    stored = tuple(layout["routing_layers"])
    text = pathlib.Path(flow_settings).read_text()
    written = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", text)
    written = written.groups() if written else None
    check("routing layers", stored == ROUTING_LAYERS and written == ROUTING_LAYERS,
          f"database {stored[0]}-{stored[1]}, flow settings {'-'.join(written) if written else 'missing'}, "
          f"target {ROUTING_LAYERS[0]}-{ROUTING_LAYERS[1]}")


def check_spares(layout):
    groups = layout["spare_groups"]
    instances = sum(1 for cell in layout["cells"] if cell[2])
    spare_cells = sum(len(group["masters"]) for group in groups)
    share = spare_cells / instances if instances else 0.0
    check("spare share", SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
          f"{len(groups)} groups, {spare_cells} cells of {instances} instances: {100 * share:.2f}%, target 2 to 2.6%")

    # Placeable points: every row, the channels of the frame buffer's stack included, sampled every
    # 5 um along each row.
    points = []
    for x1, y1, x2, y2 in layout["rows"]:
        for x in list(numpy.arange(x1, x2, 5.0)) + [x2]:
            points.append((x, (y1 + y2) / 2))
    points = numpy.array(points)
    centres = numpy.array([[numpy.mean([(b[0] + b[2]) / 2 for b in g["boxes"]]),
                            numpy.mean([(b[1] + b[3]) / 2 for b in g["boxes"]])] for g in groups])
    if not len(centres) or not len(points):
        check("spare reach", False, f"{len(centres)} groups, {len(points)} placeable points")
        return
    nearest = numpy.full(len(points), numpy.inf)
    for start in range(0, len(points), 4096):
        part = points[start:start + 4096]
        nearest[start:start + 4096] = ((part[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2).min(axis=1)
    nearest = numpy.sqrt(nearest)
    worst = int(nearest.argmax())
    check("spare reach", nearest[worst] <= SPARE_REACH,
          f"farthest placeable point ({points[worst][0]:.0f}, {points[worst][1]:.0f}) is {nearest[worst]:.1f} um "
          f"from a group, limit {SPARE_REACH:.0f} um")


def check_hooks(netlist):
    text = pathlib.Path(netlist).read_text()
    names = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", text, re.M))
    names = {name.lstrip("\\") for name in names}
    missing = [hook for hook in HOOK_NETS if not any(hook in name for name in names)]
    check("hook nets", not missing, f"{len(HOOK_NETS) - len(missing)} of {len(HOOK_NETS)} present"
          + (f", missing {', '.join(missing)}" if missing else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="JSON from flow/dump_layout.tcl")
    parser.add_argument("--netlist", default="build/flow/synth.v")
    parser.add_argument("--settings", default="flow/setup.tcl")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()
    read_pending(args.pending)

    layout = json.loads(pathlib.Path(args.layout).read_text())
    check_outline(layout)
    check_utilization(layout)
    check_keepout(layout)
    check_pins(layout)
    check_macros(layout)
    check_routing_layers(layout, args.settings)
    check_spares(layout)
    check_hooks(args.netlist)
    unused = [key for key, missed in listed.items() if not missed]
    check("pending", not unused, f"{len(listed)} floorplan rows in {args.pending}"
          + (f", nothing misses under {', '.join(unused)}" if unused else ""))

    failed = results.count(False)
    opened = results.count(None)
    print(f"{results.count(True)} passed, {opened} open, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
