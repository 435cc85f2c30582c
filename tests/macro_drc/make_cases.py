#!/usr/bin/env python3
"""Write the macro deck's cases: a small stand-in SRAM cell and the top-level shapes round it."""

import sys

import klayout.db as db

TOP = "fecrx"
MACRO = "sky130_sram_case"
MET1, VIA, MET2 = (68, 20), (68, 44), (69, 20)
MET1_FILL, MET2_PIN = (36, 28), (69, 16)


def layout_with_macro(placed=True):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    # A legal top-level wire 1 um east of the macro
    top.shapes(layout.layer(*MET1)).insert(db.DBox(13, 10.5, 20, 10.64))
    if not placed:
        return layout, top
    macro = layout.create_cell(MACRO)
    macro.shapes(layout.layer(*MET1)).insert(db.DBox(0, 0, 2, 2))
    macro.shapes(layout.layer(*MET2)).insert(db.DBox(0, 0, 2, 2))
    for x in (0.5, 1.2):
        macro.shapes(layout.layer(*VIA)).insert(db.DBox(x, 0.5, x + 0.15, 0.65))
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DVector(10, 10))))
    return layout, top


def via_stack(layout, top, x, y):
    top.shapes(layout.layer(*VIA)).insert(db.DBox(x, y, x + 0.15, y + 0.15))
    top.shapes(layout.layer(*MET1)).insert(db.DBox(x - 0.085, y - 0.085, x + 0.235, y + 0.235))
    top.shapes(layout.layer(*MET2)).insert(db.DBox(x - 0.085, y - 0.085, x + 0.235, y + 0.235))


def main(folder):
    cases = {}

    cases["good"] = layout_with_macro()

    # Top-level via 0.10 um from the macro's first via
    layout, top = layout_with_macro()
    via_stack(layout, top, 10.75, 10.5)
    cases["bad_via"] = (layout, top)

    # met2 pin shape 0.10 um east of the macro's met2, a fault only when pins count as metal
    layout, top = layout_with_macro()
    top.shapes(layout.layer(*MET2_PIN)).insert(db.DBox(12.1, 10, 12.4, 11))
    cases["bad_pin"] = (layout, top)

    # met1 fill 0.05 um east of the macro's met1
    layout, top = layout_with_macro()
    top.shapes(layout.layer(*MET1_FILL)).insert(db.DBox(12.05, 10, 12.55, 10.5))
    cases["bad_fill"] = (layout, top)

    # Two top-level met1 wires 0.10 um apart, both reaching into the window, their marker beyond it
    layout, top = layout_with_macro()
    top.shapes(layout.layer(*MET1)).insert(db.DBox(16, 12, 25, 12.14))
    top.shapes(layout.layer(*MET1)).insert(db.DBox(16.9, 12.24, 25, 12.38))
    cases["straddling"] = (layout, top)

    cases["no_macro"] = layout_with_macro(placed=False)

    for name, (layout, top) in cases.items():
        layout.write(f"{folder}/{name}.gds")
    print(f"{len(cases)} cases written to {folder}")


if __name__ == "__main__":
    main(sys.argv[1])
