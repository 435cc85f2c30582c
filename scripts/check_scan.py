#!/usr/bin/env python3
"""Compare the chain lengths that the scan shift simulation found with those the flow stitched."""
import re
import sys


def main():
    simulation, flow_log = sys.argv[1], sys.argv[2]
    with open(flow_log) as handle:
        stitched = re.findall(r"Scan chains: lengths ([0-9 ]+)", handle.read())
    if not stitched:
        sys.exit(f"FAIL scan: no 'Scan chains: lengths' line in {flow_log}")
    expected = [int(value) for value in stitched[-1].split()]
    found = {}
    with open(simulation) as handle:
        for line in handle:
            match = re.match(r"CHAIN (\d+) (LENGTH (\d+)|BROKEN)", line)
            if match:
                found[int(match.group(1))] = int(match.group(3)) if match.group(3) else None
    failures = 0
    for chain, length in enumerate(expected):
        shifted = found.get(chain)
        if shifted != length:
            print(f"FAIL chain {chain}: stitched {length} flops, shift simulation gives {shifted}")
            failures += 1
    if len(found) != len(expected):
        print(f"FAIL scan: {len(expected)} chains stitched, {len(found)} simulated")
        failures += 1
    if failures:
        sys.exit(1)
    print(f"SCAN PASS: {len(expected)} chains shift with their stitched lengths {expected}")


if __name__ == "__main__":
    main()
