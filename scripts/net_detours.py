"""Routed signal nets against their pins' half perimeter, in OpenROAD's Python.

openroad -no_init -exit -python scripts/net_detours.py DATABASE [NETS...]
"""

import sys

import odb


def pin_points(net):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((x, y))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    return points


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: net_detours.py DATABASE [NETS...]")
    database = odb.dbDatabase.create()
    if odb.read_db(database, argv[1]) is None:
        sys.exit(f"cannot read {argv[1]}")
    block = database.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    for name in argv[2:]:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"no routed net {name}")
        pins = [(i.getInst().getName(), i.getMTerm().getName()) for i in net.getITerms()]
        print(f"{name}: {net.getWire().getLength() / um:.1f} um, pins {pins}")
    if len(argv) > 2:
        return
    rows = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        points = pin_points(net)
        if len(points) < 2:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        half_perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / um
        length = net.getWire().getLength() / um
        rows.append((length - half_perimeter, length, half_perimeter, net.getName()))
    if not rows:
        sys.exit("no routed signal net")
    rows.sort(reverse=True)
    print(f"{len(rows)} routed signal nets")
    for limit in (200, 500, 1000):
        print(f"excess over {limit} um: {sum(1 for row in rows if row[0] > limit)} nets")
    print("excess_um length_um half_perimeter_um net")
    for row in rows[:40]:
        print(f"{row[0]:.0f} {row[1]:.0f} {row[2]:.0f} {row[3]}")


main(sys.argv)
