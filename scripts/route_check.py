#!/usr/bin/env python3
"""Detours that break timing, from a route check file (flow/route_check.tcl).

A net is a detour when its routed length is at least twice its reference length and 200 um more,
where the reference is its routed length in the reference database (the route stage's for A0,
A0's final for B0); for a net that the reference lacks, when it is at least three times the half
perimeter of its pins and 200 um more. A detour breaks timing when its driver's setup slack is
negative at any corner, or when a pin of it breaks a slew or capacitance limit.

Prints both corners' timing and every detour, writes the names of those that break timing to
DETOURS (one a line; the file is empty when there are none), and exits 0 when none breaks timing,
4 when some do, and 1 on a file that does not parse in full.
"""

import argparse
import math
import sys

LONGER_UM = 200.0
ROUTED_FACTOR = 2.0
NEW_NET_FACTOR = 3.0


class CheckFileError(Exception):
    pass


def number(text, what, line_number):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise CheckFileError(f"line {line_number}: {what} '{text}' is not a finite number")
    return value


def read_check(path):
    """Parse the check file; every line must be understood and the net count must match."""
    header = None
    timing = {}
    limits = None
    nets = []
    end = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                raise CheckFileError(f"line {line_number}: empty line")
            if end is not None:
                raise CheckFileError(f"line {line_number}: text after the end line")
            kind = fields[0]
            if kind == "check" and len(fields) == 3 and header is None:
                header = (fields[1], fields[2])
            elif kind == "timing" and len(fields) == 5 and fields[1] in ("slow", "fast"):
                if fields[1] in timing:
                    raise CheckFileError(f"line {line_number}: second timing line for {fields[1]}")
                timing[fields[1]] = tuple(number(value, "slack", line_number) for value in fields[2:])
            elif kind == "limits" and len(fields) == 3 and limits is None:
                limits = tuple(int(number(value, "count", line_number)) for value in fields[1:])
            elif kind == "net" and len(fields) == 8:
                name, routed, before, hpwl, slack, slew_over, cap_over = fields[1:]
                if slew_over not in ("0", "1") or cap_over not in ("0", "1"):
                    raise CheckFileError(f"line {line_number}: limit flags must be 0 or 1")
                nets.append({
                    "name": name,
                    "routed": number(routed, "routed length", line_number),
                    "before": None if before == "-" else number(before, "reference length", line_number),
                    "hpwl": number(hpwl, "half perimeter", line_number),
                    "slack": None if slack == "-" else number(slack, "slack", line_number),
                    "slew_over": slew_over == "1",
                    "cap_over": cap_over == "1",
                })
            elif kind == "end" and len(fields) == 2:
                end = int(number(fields[1], "net count", line_number))
            else:
                raise CheckFileError(f"line {line_number}: not understood: {line.rstrip()}")
    if header is None:
        raise CheckFileError("no check line")
    missing = {"slow", "fast"} - set(timing)
    if missing:
        raise CheckFileError(f"no timing line for {', '.join(sorted(missing))}")
    if limits is None:
        raise CheckFileError("no limits line")
    if end is None:
        raise CheckFileError("no end line: the file is cut short")
    if end != len(nets):
        raise CheckFileError(f"end line counts {end} nets, the file has {len(nets)}")
    return header, timing, limits, nets


def is_detour(net):
    if net["before"] is not None and net["before"] > 0.0:
        base, factor = net["before"], ROUTED_FACTOR
    else:
        base, factor = net["hpwl"], NEW_NET_FACTOR
    return net["routed"] >= factor * base and net["routed"] >= base + LONGER_UM


def breaks_timing(net):
    return (net["slack"] is not None and net["slack"] < 0.0) or net["slew_over"] or net["cap_over"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("check", help="check file of flow/route_check.tcl")
    parser.add_argument("detours", help="file for the names of the detours that break timing")
    arguments = parser.parse_args()
    try:
        (database, reference), timing, limits, nets = read_check(arguments.check)
    except (CheckFileError, OSError) as error:
        print(f"FAIL route check: {arguments.check}: {error}")
        return 1

    print(f"Route check of {database} against the lengths {reference}")
    for corner in ("slow", "fast"):
        setup, tns, hold = timing[corner]
        print(f"  {corner}: setup WNS {setup:.3f} ns, TNS {tns:.3f} ns, hold WNS {hold:.3f} ns")
    print(f"  pins over the slew limit: {limits[0]}, over the capacitance limit: {limits[1]}")

    detours = [net for net in nets if is_detour(net)]
    broken = [net for net in detours if breaks_timing(net)]
    for net in detours:
        reference_text = (f"{net['before']:.1f} um before" if net["before"] is not None
                          else f"new, pins {net['hpwl']:.1f} um half perimeter")
        slack_text = "no path" if net["slack"] is None else f"{net['slack']:.3f} ns"
        over = [label for label, flag in (("slew", net["slew_over"]), ("capacitance", net["cap_over"])) if flag]
        verdict = "BREAKS TIMING" if net in broken else "meets timing"
        print(f"  detour {net['name']}: {net['routed']:.1f} um ({reference_text}), driver slack {slack_text}"
              f"{', over the ' + ' and '.join(over) + ' limit' if over else ''}: {verdict}")

    with open(arguments.detours, "w") as handle:
        for net in broken:
            handle.write(net["name"] + "\n")
    print(f"  {len(nets)} nets lengthened 1.5 times or more, {len(detours)} detours, {len(broken)} breaking timing")
    if broken:
        print(f"FAIL route check: {len(broken)} detours break timing, listed in {arguments.detours}")
        return 4
    print("PASS route check: no detour breaks timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
