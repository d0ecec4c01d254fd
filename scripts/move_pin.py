#!/usr/bin/env python3
"""Write a copy of a DEF with its first signal pin moved one M4 track north, for the pin check's broken run."""
import re
import sys

source, target = sys.argv[1:3]
moved = None
with open(source) as handle, open(target, "w") as out:
    inside = False
    for line in handle:
        words = line.split()
        if words[:1] == ["PINS"]:
            inside = True
        elif words[:2] == ["END", "PINS"]:
            inside = False
        elif inside and moved is None and words[:1] == ["-"] and "USE SIGNAL" in line:
            moved = words[1]
        elif inside and moved is not None and moved != "done":
            match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                y = int(match.group(3)) + 48
                line = line[:match.start(3)] + str(y) + line[match.end(3):]
                print(f"move_pin: {moved} moved 0.048 um north in {target}")
                moved = "done"
        out.write(line)
if moved != "done":
    sys.exit(f"move_pin: no placed signal pin in {source}")
