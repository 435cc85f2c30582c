#!/usr/bin/env python3
"""Run the PDK's KLayout deck on the area of each SRAM in a GDS, with the SRAM's own layout."""

import argparse
import fnmatch
import os
import pathlib
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db
import klayout.rdb as rdb

# Pin and fill purposes drawn as metal: (layer, datatype) to the drawing layer
AS_METAL = {(layer, 16): (layer, 20) for layer in range(67, 73)}
AS_METAL.update({
    (56, 28): (67, 20), (36, 28): (68, 20), (41, 28): (69, 20),
    (34, 28): (70, 20), (51, 28): (71, 20), (59, 28): (72, 20),
})


class InputError(Exception):
    pass


def file_name(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def draw_as_metal(layout):
    for source, target in AS_METAL.items():
        index = layout.find_layer(*source)
        if index is None:
            continue
        drawing = layout.layer(*target)
        for cell in layout.each_cell():
            for shape in cell.shapes(index).each():
                if not shape.is_text():
                    cell.shapes(drawing).insert(shape)


def cut_window(layout, top, instance, window, path):
    """Write the macro as a cell of its own and every other shape touching the window, flattened."""
    cut = db.Layout()
    cut.dbu = layout.dbu
    cut_top = cut.create_cell("window")
    macro = cut.create_cell(instance.cell.name)
    macro.copy_tree(instance.cell)
    cut_top.insert(db.CellInstArray(macro.cell_index(), instance.trans))

    box = window.to_itype(layout.dbu)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        target = cut.layer(info)
        shapes = top.begin_shapes_rec_touching(index, box)
        shapes.unselect_cells([instance.cell_index])
        while not shapes.at_end():
            shape = shapes.shape()
            if not shape.is_text():
                cut_top.shapes(target).insert(shape, shapes.trans())
            shapes.next()
    draw_as_metal(cut)
    cut.write(str(path))


def run_deck(deck, gds, report, log, threads):
    # The deck reads a relative report path from the layout's folder.
    gds, report = pathlib.Path(gds).resolve(), pathlib.Path(report).resolve()
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", "top_cell=window",
               "-rd", f"report={report}", "-rd", "feol=true", "-rd", "beol=true",
               "-rd", "offgrid=true", "-rd", f"thr={threads}"]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise InputError(f"the deck ended with code {status} on {gds} (log {log})")
    if not pathlib.Path(report).is_file():
        raise InputError(f"the deck wrote no report for {gds} (log {log})")


def placements(database, cell_id, seen=()):
    """Transformations from a report cell to the window's top cell."""
    cell = database.cell_by_id(cell_id)
    references = list(cell.each_reference())
    if not references:
        return [db.DCplxTrans()]
    if cell_id in seen:
        raise InputError(f"report cell {cell.name()} refers to itself")
    found = []
    for reference in references:
        for above in placements(database, reference.parent_cell_id, seen + (cell_id,)):
            found.append(above * reference.trans)
    return found


def read_markers(report, window):
    """Markers by rule, each as its box in um in the top cell; only those inside the window count."""
    database = rdb.ReportDatabase()
    database.load(str(report))
    markers = {}
    outside = 0
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        boxes = []
        for value in item.each_value():
            if value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_box():
                boxes.append(value.box())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
            else:
                raise InputError(f"{report}: marker of rule {category.name()} has no shape")
        if not boxes:
            raise InputError(f"{report}: marker of rule {category.name()} has no value")
        local = boxes[0]
        for box in boxes[1:]:
            local = local + box
        # A marker of a cell stands in every placement of that cell; each is counted once.
        for placement in placements(database, item.cell_id()):
            marker = local.transformed(placement)
            if not (window.contains(marker.p1) and window.contains(marker.p2)):
                outside += 1
            elif marker not in markers.setdefault(category.name(), []):
                markers[category.name()].append(marker)
    markers = {rule: boxes for rule, boxes in markers.items() if boxes}
    return markers, outside


def read_pending(path, key):
    listed = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0].startswith(key + "."):
            listed[words[0][len(key) + 1:]] = False
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default: the only one")
    parser.add_argument("--cells", default="sky130_sram_*", help="macro cell names (glob)")
    parser.add_argument("--margin", type=float, default=5.0, help="um round each macro")
    parser.add_argument("--out", default="build/macro_drc")
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "sky130A/libs.tech/klayout/drc/sky130A_mr.drc"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=2, help="deck threads per window")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    parser.add_argument("--key", default="macro_drc", help="prefix of this layout's rows in the pending list")
    args = parser.parse_args()

    try:
        if not pathlib.Path(args.deck).is_file():
            raise InputError(f"no deck at {args.deck}")
        if not pathlib.Path(args.gds).is_file():
            raise InputError(f"no GDS at {args.gds}")
        listed = read_pending(args.pending, args.key)
        layout = db.Layout()
        layout.read(args.gds)
        if args.top:
            top = layout.cell(args.top)
            if top is None:
                raise InputError(f"no cell {args.top} in {args.gds}")
        else:
            tops = layout.top_cells()
            if len(tops) != 1:
                raise InputError(f"{args.gds} has {len(tops)} top cells; name one with --top")
            top = tops[0]

        out = pathlib.Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        windows = []
        for instance in top.each_inst():
            if not fnmatch.fnmatch(instance.cell.name, args.cells):
                continue
            if instance.is_regular_array():
                raise InputError(f"macro {instance.cell.name} is placed as an array")
            # The flow's stream-out keeps each instance's name as property 1.
            name = str(instance.property(1) or f"{instance.cell.name}_{len(windows)}")
            macro_box = instance.dbbox()
            window = macro_box.enlarged(args.margin, args.margin)
            # The cut leaves out every instance of the macro's cell but the one cut round.
            for other in top.each_inst():
                if other.cell_index == instance.cell_index and other != instance and other.dbbox().touches(window):
                    raise InputError(f"two instances of {instance.cell.name} within {args.margin:g} um of each other")
            cut_window(layout, top, instance, window, out / f"{file_name(name)}.gds")
            windows.append((name, macro_box, window))
        if not windows:
            raise InputError(f"no instance of {args.cells} in {top.name}")

        def judge(entry):
            name, _, window = entry
            stem = out / file_name(name)
            run_deck(args.deck, f"{stem}.gds", f"{stem}.lyrdb", f"{stem}.log", args.threads)
            return read_markers(f"{stem}.lyrdb", window)

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            found = list(pool.map(judge, windows))
    except (InputError, OSError, RuntimeError) as error:
        print(f"FAIL macro deck: {error}")
        return 2

    by_rule = {}
    with open(out / "markers.tsv", "w") as table:
        table.write("rule\tmacro\tx1_um\ty1_um\tx2_um\ty2_um\n")
        for (name, macro_box, window), (markers, outside) in zip(windows, found):
            count = sum(len(boxes) for boxes in markers.values())
            print(f"{name} at ({macro_box.left:.3f}, {macro_box.bottom:.3f}): {count} markers within "
                  f"{args.margin:g} um, {outside} beyond it not counted")
            for rule, boxes in sorted(markers.items()):
                for box in boxes:
                    table.write(f"{rule}\t{name}\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}\n")
                    by_rule.setdefault(rule, []).append((name, box))

    failed = 0
    opened = 0
    for rule, entries in sorted(by_rule.items()):
        name, box = entries[0]
        detail = f"{len(entries)} markers, the first at ({box.center().x:.3f}, {box.center().y:.3f}) in the window of {name}"
        if rule in listed:
            listed[rule] = True
            opened += 1
            print(f"OPEN {rule}: {detail} (listed in the pending file)")
        else:
            failed += 1
            print(f"FAIL {rule}: {detail}")
    unused = [rule for rule, missed in listed.items() if not missed]
    if unused:
        failed += 1
        print(f"FAIL pending: nothing misses under {', '.join(args.key + '.' + rule for rule in unused)}")
    print(f"{len(windows)} macro windows, {len(by_rule)} rules broken: {opened} open, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
