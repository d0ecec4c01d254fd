#!/usr/bin/env python3
"""Compare the routing of two DEFs of one layout, layer by layer.

Every wiring element of NETS and SPECIALNETS (the text from ROUTED, FIXED, COVER or NEW up to the
next one) is counted on each mask layer it draws: its routing layer, and the metal and cut layers
of a via that it places. A layer is unchanged when both DEFs hold the same elements on it, net by
net. Via definitions of the VIAS sections that both DEFs name must agree. The table goes to
standard output; --held names layers that must be unchanged, and the script exits 1 if one is
not. --added writes the wire segments that the second DEF adds (net, layer, end points in um), for
the layout picture.
"""
import argparse
import csv
import os
import sys
from collections import Counter

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
ROUTE_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
LAYER_ORDER = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8",
               "M9", "V9", "Pad"]


def fail(message):
    sys.exit(f"def_layers: {message}")


def tech_vias(path):
    """Layers of each via that the technology LEF defines."""
    vias, name = {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = set()
            elif name and words[:2] == ["END", name]:
                name = None
            elif name and words[0] == "LAYER":
                vias[name].add(words[1])
    if not vias:
        fail(f"{path} defines no via")
    return vias


def statements(handle, path):
    words = []
    for line in handle:
        words += line.split()
        if words and words[0] == "END":
            return
        if words and words[-1] == ";":
            yield words
            words = []
    fail(f"{path} ends inside a section")


def split_elements(words):
    """The wiring elements of one net statement, each a list of words starting at its layer."""
    elements, current = [], None
    position = 0
    while position < len(words):
        word = words[position]
        if word == "+" and position + 1 < len(words) and words[position + 1] in ROUTE_WORDS:
            if current:
                elements.append(current)
            current = []
            position += 2
            continue
        if word == "NEW" and current is not None:
            if current:
                elements.append(current)
            current = []
            position += 1
            continue
        if word == "+" and current is not None and position + 1 < len(words) \
                and words[position + 1] in ("SHAPE", "MASK", "STYLE"):
            # A special wire's shape, mask or style belongs to its element.
            current += words[position:position + 3]
            position += 3
            continue
        if word == "+" and current is not None:
            # Another net property ends the wiring.
            if current:
                elements.append(current)
            current = None
            position += 1
            continue
        if current is not None and word != ";":
            current.append(word)
        position += 1
    if current:
        elements.append(current)
    return elements


def element_layers(element, vias, net):
    layers = {element[0]}
    depth = 0
    for word in element[1:]:
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif depth == 0 and word in vias:
            layers |= vias[word]
    unknown = [word for word in element[1:] if word.startswith(("via", "VIA")) and word not in vias]
    if unknown:
        fail(f"net {net} places the via {unknown[0]}, which neither the LEF nor the DEF defines")
    return layers


def segments(element):
    """Wire segments of one element, as ((x0, y0), (x1, y1)); '*' repeats the previous coordinate."""
    points, depth, current, last = [], 0, [], None
    for word in element[1:]:
        if word == "(":
            depth, current = 1, []
        elif word == ")":
            depth = 0
            if len(current) < 2:
                fail(f"a point with {len(current)} coordinates: {' '.join(element)}")
            x = last[0] if current[0] == "*" else int(current[0])
            y = last[1] if current[1] == "*" else int(current[1])
            last = (x, y)
            points.append(last)
        elif depth:
            current.append(word)
        elif word == "RECT" or word == "VIRTUAL":
            points.append(None)
    out = []
    for first, second in zip(points, points[1:]):
        if first is not None and second is not None and first != second:
            out.append((first, second))
    return out


def read_def(path, tech):
    vias = dict(tech)
    via_text = {}
    elements = Counter()       # (layer, net, element text)
    added_geometry = {}        # (net, element text) -> (layer, segments)
    dbu = None
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "VIAS":
                for item in statements(handle, path):
                    name = item[1]
                    via_text[name] = " ".join(item[2:])
                    if "LAYERS" in item:
                        at = item.index("LAYERS")
                        vias[name] = set(item[at + 1:at + 4])
                    else:
                        vias[name] = {item[at + 2] for at, word in enumerate(item) if word in ("RECT", "POLYGON")}
                    if not vias[name]:
                        fail(f"{path}: the via {name} names no layer")
                sections.add("VIAS")
            elif words[0] in ("NETS", "SPECIALNETS"):
                kind = words[0]
                for item in statements(handle, path):
                    net = item[1]
                    for element in split_elements(item[2:]):
                        if not element:
                            continue
                        text = " ".join(element)
                        for layer in element_layers(element, vias, net):
                            elements[(layer, kind, net, text)] += 1
                        added_geometry[(kind, net, text)] = (element[0], segments(element))
                sections.add(kind)
    for section in ("NETS", "SPECIALNETS"):
        if section not in sections:
            fail(f"{path} has no {section} section")
    if dbu is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    return dbu, via_text, elements, added_geometry


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("changed", help="DEF after the change")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--held", nargs="*", default=[], help="layers that must be unchanged")
    parser.add_argument("--added", help="write the added wire segments as CSV")
    args = parser.parse_args()

    tech = tech_vias(args.tech_lef)
    dbu, start_vias, start, _ = read_def(args.start, tech)
    dbu2, changed_vias, changed, geometry = read_def(args.changed, tech)
    if dbu != dbu2:
        fail(f"the DEFs have {dbu} and {dbu2} units per micron")
    for name in sorted(set(start_vias) & set(changed_vias)):
        if start_vias[name] != changed_vias[name]:
            fail(f"the via {name} is defined differently in the two DEFs")
    new_vias = sorted(set(changed_vias) - set(start_vias))

    layers = {key[0] for key in start} | {key[0] for key in changed}
    unknown = sorted(layers - set(LAYER_ORDER))
    if unknown:
        fail(f"layers outside the table: {' '.join(unknown)}")
    removed = start - changed
    added = changed - start
    print(f"{'layer':6} {'start':>9} {'changed':>9} {'removed':>8} {'added':>8}  nets touched  state")
    changed_layers = []
    for layer in [name for name in LAYER_ORDER if name in layers]:
        count = lambda counter: sum(value for key, value in counter.items() if key[0] == layer)
        nets = {key[2] for key in removed if key[0] == layer} | {key[2] for key in added if key[0] == layer}
        state = "unchanged" if not nets else "changed"
        if nets:
            changed_layers.append(layer)
        print(f"{layer:6} {count(start):9} {count(changed):9} {count(removed):8} {count(added):8}  "
              f"{len(nets):12}  {state}")
    print(f"via definitions: {len(start_vias)} in the start, {len(new_vias)} added"
          + (f" ({' '.join(new_vias)})" if new_vias else ""))
    nets = {key[1:3] for key in removed} | {key[1:3] for key in added}
    print(f"nets whose wiring changed: {len(nets)} "
          f"({sum(kind == 'NETS' for kind, _ in nets)} signal, {sum(kind == 'SPECIALNETS' for kind, _ in nets)} special)")

    if args.added:
        with open(args.added, "w", newline="") as handle:
            out = csv.writer(handle)
            out.writerow(["net", "layer", "x0_um", "y0_um", "x1_um", "y1_um"])
            for (layer, kind, net, text) in sorted(added):
                element_layer, pieces = geometry[(kind, net, text)]
                if layer != element_layer:
                    continue
                for (x0, y0), (x1, y1) in pieces:
                    out.writerow([net, layer] + [f"{value / dbu:.3f}" for value in (x0, y0, x1, y1)])

    bad = [layer for layer in args.held if layer in changed_layers]
    missing = [layer for layer in args.held if layer not in LAYER_ORDER]
    if missing:
        fail(f"no such layer: {' '.join(missing)}")
    if bad:
        print(f"FAIL held layers changed: {' '.join(bad)}")
        return 1
    if args.held:
        print(f"PASS held layers unchanged: {' '.join(args.held)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
