#!/usr/bin/env python3
"""Write the base-layer comparison's cases: a small top of sky130_fd_sc_hd cells and its variants."""

import os
import sys

import klayout.db as db

LIBRARY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
PREFIX = "sky130_fd_sc_hd__"
TOP = "fecrx"
SITE = 460
ROW_HEIGHT = 2720
ROWS = [
    ["tapvpwrvgnd_1", "inv_1", "nand2_1", "dfxtp_1", "buf_2", "conb_1"],
    ["tapvpwrvgnd_1", "nor2_1", "xor2_1", "mux2_1", "dfrtp_1"],
]


def build():
    layout = db.Layout()
    layout.read(LIBRARY)
    top = layout.create_cell(TOP)
    outline = layout.find_layer(81, 4)

    # Odd rows are flipped, so that neighbouring rows share their supply rail as in a placed design.
    for row, names in enumerate(ROWS):
        x = 0
        for name in names:
            cell = layout.cell(PREFIX + name)
            if row % 2:
                placement = db.Trans(db.Trans.M0, x, (row + 1) * ROW_HEIGHT)
            else:
                placement = db.Trans(x, row * ROW_HEIGHT)
            top.insert(db.CellInstArray(cell.cell_index(), placement))
            x += cell.bbox_per_layer(outline).width()

    for cell in layout.top_cells():
        if cell.name != TOP:
            layout.prune_cell(cell.cell_index(), -1)
    return layout, top


def first_instance(top, name):
    for instance in top.each_inst():
        if instance.cell.name == PREFIX + name:
            return instance
    sys.exit(f"no {name} in the case top")


def same(layout, top):
    pass


def metal(layout, top):
    top.shapes(layout.layer(68, 20)).insert(db.Box(1000, 1000, 6000, 1340))
    top.shapes(layout.layer(67, 44)).insert(db.Box(1085, 1085, 1255, 1255))
    top.shapes(layout.layer(68, 44)).insert(db.Box(5500, 1095, 5650, 1245))
    top.shapes(layout.layer(69, 20)).insert(db.Box(5430, 1000, 5720, 4000))


def moved(layout, top):
    first_instance(top, "dfxtp_1").transform(db.Trans(SITE, 0))


def added(layout, top):
    cell = layout.cell(PREFIX + "inv_1")
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(20 * SITE, 2 * ROW_HEIGHT)))


def no_npc(layout, top):
    layout.clear_layer(layout.find_layer(95, 20))


def li1_label(layout, top):
    top.shapes(layout.layer(67, 5)).insert(db.Text("spare", 2000, 1190))


def no_top(layout, top):
    top.name = TOP + "_b0"


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    reference, _ = build()
    reference.write(os.path.join(folder, "a0.gds"))

    for change in (same, metal, moved, added, no_npc, li1_label, no_top):
        layout, top = build()
        change(layout, top)
        layout.write(os.path.join(folder, f"{change.__name__}.gds"))

    # The same layout at half the database unit must still match.
    options = db.SaveLayoutOptions()
    options.dbu = reference.dbu / 2
    reference.write(os.path.join(folder, "finer_unit.gds"), options)

    with open(os.path.join(folder, "a0.gds"), "rb") as handle:
        data = handle.read()
    with open(os.path.join(folder, "truncated.gds"), "wb") as handle:
        handle.write(data[:len(data) // 2])


if __name__ == "__main__":
    main()
