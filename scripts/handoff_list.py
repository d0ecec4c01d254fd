#!/usr/bin/env python3
"""List the hand-off views of one revision and fail if one is missing or empty."""
import csv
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
            rows = list(csv.DictReader(handle))
        spares = [row for row in rows if row["kind"] == "spare"]
        states = {state: sum(row["state"] == state for row in spares) for state in ("used", "free", "tie")}
        if not spares or sum(states.values()) != len(spares):
            missing.append(name)
        else:
            print(f"handoff: {path} {os.path.getsize(path):,} bytes, {len(spares)} spare cells "
                  f"({states['used']} used, {states['free']} free, {states['tie']} group tie cells)")
    else:
        print(f"handoff: {path} {os.path.getsize(path):,} bytes")
if missing:
    sys.exit(f"handoff: missing or empty in {folder}: {' '.join(missing)}")
