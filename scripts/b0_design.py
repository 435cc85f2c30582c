#!/usr/bin/env python3
# B0 design file from design.json: sources under the B0 copy, and the B0 bench runs
import json
import sys

# A new run takes the place of the A0 run whose frames it contains, since the bench takes at most
# twelve runs.
B0_RUNS = {
    "+test=gfec_random +seed=1": "+test=gfec_eight +seed=1",
    "+test=efec_clean +seed=5": "+test=efec_status +seed=5",
}

source, copy, target = sys.argv[1:]
design = json.load(open(source))


def moved(path):
    if path.startswith(("rtl/", "tb/")) and not path.startswith("tb/models/"):
        return f"{copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

runs = design["bench"]["plusargs"]
for a0_run, b0_run in B0_RUNS.items():
    if a0_run not in runs:
        sys.exit(f"design.json has no bench run '{a0_run}'")
    runs[runs.index(a0_run)] = b0_run

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
