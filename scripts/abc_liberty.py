#!/usr/bin/env python3
"""Write a copy of a Liberty file whose cell areas carry a fixed extra cost, for ABC only."""
import re
import sys

COST_UM2 = 6.0


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"(\n\s*area\s*:\s*)([0-9.]+)",
                          lambda match: f"{match.group(1)}{float(match.group(2)) + COST_UM2:.4f}", text)
    if count < 100:
        sys.exit(f"{source}: only {count} area attributes found")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
