#!/usr/bin/env python3
"""List the hand-off views of one revision and fail if one is missing or empty."""
import os
import sys

VIEWS = ["drsd.gds", "drsd.odb", "drsd.def", "drsd.lef", "drsd.v", "drsd.spef", "drsd_func.sdc", "drsd_shift.sdc",
         "drsd_slow.lib", "drsd_fast.lib", "drsd_spares.csv"]

folder = sys.argv[1]
missing = []
for name in VIEWS:
    path = os.path.join(folder, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        missing.append(name)
    elif name == "drsd_spares.csv":
        with open(path) as handle:
            rows = [line for line in handle if ",spare," in line]
        if not rows:
            missing.append(name)
        else:
            print(f"handoff: {path} {os.path.getsize(path):,} bytes, {len(rows)} spare cells")
    else:
        print(f"handoff: {path} {os.path.getsize(path):,} bytes")
if missing:
    sys.exit(f"handoff: missing or empty in {folder}: {' '.join(missing)}")
