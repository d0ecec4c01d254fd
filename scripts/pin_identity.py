#!/usr/bin/env python3
"""Check that two layouts have the same pins: name, layer, shape and position of every pin."""
import argparse
import re
import sys

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
LAYER = re.compile(r"\+\s*LAYER\s+(\S+)\s*(?:MASK\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_pins(path):
    pins = {}
    die = None
    with open(path) as handle:
        inside = False
        statement = ""
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = " ".join(words[1:])
            if words[0] == "PINS":
                inside = True
                continue
            if inside and words[:2] == ["END", "PINS"]:
                inside = False
                break
            if inside:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    name = statement.split()[1]
                    placement = PLACEMENT.search(statement)
                    shapes = LAYER.findall(statement)
                    if not shapes:
                        sys.exit(f"pin_identity: pin {name} of {path} has no shape")
                    if not placement:
                        sys.exit(f"pin_identity: pin {name} of {path} is not placed")
                    supply = re.search(r"\+\s*USE\s+(POWER|GROUND)", statement) is not None
                    pins[name] = (supply, placement.groups() if placement else None, tuple(sorted(shapes)))
                    statement = ""
    if die is None or not pins:
        sys.exit(f"pin_identity: {path} has no DIEAREA or no PINS section")
    return die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="DEF whose pins are the reference (the outline-and-pin DEF)")
    parser.add_argument("layouts", nargs="+", help="DEFs that must have exactly these pins")
    args = parser.parse_args()

    # The outline-and-pin DEF holds the signal pins. The supply pins come from the grid, so
    # every layout must have those of the first layout.
    reference_die, reference = read_pins(args.reference)
    failed = False
    first_supply = None
    for path in args.layouts:
        die, pins = read_pins(path)
        supply = {name: pin for name, pin in pins.items() if pin[0]}
        pins = {name: pin for name, pin in pins.items() if not pin[0]}
        problems = []
        if first_supply is None:
            first_supply = supply
        elif supply != first_supply:
            problems.append(f"supply pins {sorted(supply)} differ from those of {args.layouts[0]}")
        if die != reference_die:
            problems.append(f"die {die} differs from {reference_die}")
        for name in sorted(set(reference) - set(pins)):
            problems.append(f"{name} missing")
        for name in sorted(set(pins) - set(reference)):
            problems.append(f"{name} not in the reference")
        for name in sorted(set(reference) & set(pins)):
            if reference[name] != pins[name]:
                problems.append(f"{name}: {pins[name]} differs from {reference[name]}")
        if problems:
            failed = True
            print(f"FAIL pin_identity {path}: {len(problems)} differences, first: " + "; ".join(problems[:5]))
        else:
            print(f"PASS pin_identity {path}: {len(pins)} signal pins identical in name, layer, shape and position"
                  f" to the reference, {len(supply)} supply pins")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
