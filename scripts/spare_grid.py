#!/usr/bin/env python3
"""Choose the sites of the spare groups so that every placeable point lies within reach of one.

Reads row boxes ("x1 y1 x2 y2" in um, one a line) on standard input and writes one "x y" site a line.
"""

import argparse
import math
import sys

import numpy


def sample_rows(rows, step):
    points = {}
    for x1, y1, x2, y2 in rows:
        y = (y1 + y2) / 2
        for x in list(numpy.arange(x1 + step / 2, x2, step)) + [x2 - 0.5]:
            points[(int(x // step), int(y // step))] = (x, y)
    return numpy.array(sorted(points.values()))


def inside(points, box):
    x1, y1, x2, y2 = box
    return (points[:, 0] > x1) & (points[:, 0] < x2) & (points[:, 1] > y1) & (points[:, 1] < y2)


def squared_distance(points, sites):
    return ((points[:, None, :] - numpy.asarray(sites)[None, :, :]) ** 2).sum(axis=2)


def lattice(box, reach):
    """The grid with the fewest sites that covers the box within the reach: plain, or with every
    other row shifted by half a pitch."""
    x1, y1, x2, y2 = box
    width, height = x2 - x1, y2 - y1
    probe = numpy.array([(x, y) for x in numpy.linspace(x1, x2, max(2, int(width / 8)))
                         for y in numpy.linspace(y1, y2, max(2, int(height / 8)))])
    layouts = []
    for across in range(1, int(width // 20) + 2):
        for down in range(1, int(height // 20) + 2):
            for shifted in (False, True):
                sites = []
                for j in range(down):
                    y = y1 + (j + 0.5) * height / down
                    if shifted and j % 2:
                        sites += [(x1 + i * width / across, y) for i in range(across + 1)]
                    else:
                        sites += [(x1 + (i + 0.5) * width / across, y) for i in range(across)]
                layouts.append((len(sites), sites))
    for count, sites in sorted(layouts, key=lambda layout: layout[0]):
        if squared_distance(probe, sites).min(axis=1).max() <= reach * reach:
            return sites
    raise ValueError("no grid covers the box")


def cover_sites(rows, points, regions, reach):
    # Grids over the main regions, each site moved onto the middle of the nearest row. The grid's
    # reach allows for that move, at most half a row.
    centres = numpy.array([((x1 + x2) / 2, (y1 + y2) / 2, (x2 - x1) / 2) for x1, y1, x2, y2 in rows])
    sites = []
    for box in regions:
        for x, y in lattice(tuple(map(float, box.split())), reach - 1.5):
            along = numpy.clip(x, centres[:, 0] - centres[:, 2], centres[:, 0] + centres[:, 2])
            nearest = int(((along - x) ** 2 + (centres[:, 1] - y) ** 2).argmin())
            sites.append((float(along[nearest]), float(centres[nearest, 1])))
    gridded = len(sites)

    # Points still out of reach (around the list RAM, mostly) get sites one at a time, each where
    # it covers the most of them.
    while True:
        if sites:
            open_points = points[squared_distance(points, sites).min(axis=1) > reach * reach]
        else:
            open_points = points
        if not len(open_points):
            break
        gain = (squared_distance(open_points, open_points) <= reach * reach).sum(axis=0)
        best = open_points[int(gain.argmax())]
        sites.append((float(best[0]), float(best[1])))
    return sites, gridded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--radius", type=float, default=100.0)
    parser.add_argument("--margins", default="8 6 4 2", help="room left for legalization, tried in turn")
    parser.add_argument("--exclude", action="append", default=[], help="box 'x1 y1 x2 y2' holding no placeable point")
    parser.add_argument("--region", action="append", default=[], help="box 'x1 y1 x2 y2' to lay a grid over")
    args = parser.parse_args()

    rows = [tuple(map(float, line.split())) for line in sys.stdin if line.strip()]
    points = sample_rows(rows, 10.0)
    for box in args.exclude:
        points = points[~inside(points, tuple(map(float, box.split())))]

    # The smallest margin needs the fewest sites: if even that is too many, the others are skipped.
    margins = list(map(float, args.margins.split()))
    reach = args.radius - margins[-1]
    sites, gridded = cover_sites(rows, points, args.region, reach)
    if len(sites) > args.groups:
        margins = []
    for margin in margins:
        reach = args.radius - margin
        sites, gridded = cover_sites(rows, points, args.region, reach)
        if len(sites) <= args.groups:
            break
        print(f"spare_grid: {gridded} grid sites, {len(sites)} sites needed for a reach of {reach} um, "
              f"{args.groups} groups available", file=sys.stderr)
    if len(sites) > args.groups:
        # Too few groups to cover every point: they are spread by farthest-point order instead, and
        # the floorplan check reports the reach that results.
        print(f"spare_grid: {args.groups} groups cannot cover every point at {args.radius} um, "
              f"{len(sites)} are needed; spreading them evenly", file=sys.stderr)
        centre = points.mean(axis=0)
        sites = [tuple(points[int(((points - centre) ** 2).sum(axis=1).argmin())])]
    covering = len(sites)

    # Groups left over go one at a time to the point farthest from any site.
    while len(sites) < args.groups:
        farthest = points[int(squared_distance(points, sites).min(axis=1).argmax())]
        sites.append((float(farthest[0]), float(farthest[1])))

    farthest = math.sqrt(squared_distance(points, sites).min(axis=1).max())
    print(f"spare_grid: {gridded} grid sites, {covering} to cover at {reach} um, {len(sites)} groups, "
          f"farthest point {farthest:.1f} um", file=sys.stderr)
    for x, y in sorted(sites, key=lambda site: (round(site[1]), site[0])):
        print(f"{x:.2f} {y:.2f}")


if __name__ == "__main__":
    main()
