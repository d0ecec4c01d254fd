#!/usr/bin/env python3
"""Wires of metal revision 1 on the masks of M1 to M5 only.

scratch: writes a DEF for the router in which every net that keeps its wires is a special net,
         so that the router takes its wires as fixed, and only the nets to route again and the
         branches to nets that gain pins are left to it.
splice:  puts the routed nets and branches into the patched DEF, and takes the vias off each
         pin that a net with wires on M6 and above loses.
"""

import argparse
import re
import sys

# Default widths of the routing layers (tech LEF), in DEF units
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")


def read_routes(path):
    reroute, cuts, branches = set(), [], {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "reroute":
            reroute.add(words[1])
        elif words[0] == "cut":
            cuts.append((words[1], words[2], words[3]))
        elif words[0] == "branch":
            pins = list(zip(words[4::2], words[5::2]))
            branches[words[1]] = ((words[2], words[3]), pins)
        else:
            raise SystemExit(f"m1_wires: unparsed line in {path}: {line.strip()}")
    return reroute, cuts, branches


def split_def(path):
    """Head up to NETS, the net entries in order, and the tail after END NETS."""
    head, entries, tail = [], [], []
    part = head
    current = None
    with open(path) as stream:
        for line in stream:
            if part is head:
                head.append(line)
                if line.startswith("NETS "):
                    part = entries
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                if current is None:
                    current = [line]
                else:
                    current.append(line)
                if line.rstrip().endswith(";"):
                    entries.append("".join(current))
                    current = None
                continue
            tail.append(line)
    if part is not tail or current is not None:
        raise SystemExit(f"m1_wires: {path} has no complete NETS section")
    return head, entries, tail


def entry_name(entry):
    return entry.split()[1].replace("\\", "")


def split_entry(entry):
    """Connections and options before the wires, and the wire statements."""
    index = entry.find("+ ROUTED")
    if index < 0:
        return entry.rstrip().rstrip(";").rstrip(), []
    header = entry[:index].rstrip()
    wiring = entry[index + len("+ ROUTED"):].rstrip().rstrip(";")
    statements = [part.strip() for part in re.split(r"\bNEW\b", wiring) if part.strip()]
    return header, statements


def special_statements(statements):
    """Regular wire statements as special ones: explicit widths and extensions, patches as wires."""
    result = []
    for statement in statements:
        words = statement.split(None, 1)
        layer, rest = words[0], words[1] if len(words) > 1 else ""
        rest = rest.replace("TAPER", "").strip()
        if layer not in WIDTH:
            raise SystemExit(f"m1_wires: unknown layer in '{statement}'")
        width = WIDTH[layer]
        patch = None
        match = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        if match:
            patch = tuple(int(value) for value in match.groups())
            rest = rest[:match.start()] + rest[match.end():]
        points = []
        last = None
        for x, y, ext in POINT.findall(rest):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y, int(ext) if ext else width // 2))
            last = (x, y)
        via = POINT.sub("", rest).split()
        if len(via) > 1 or not points:
            raise SystemExit(f"m1_wires: unparsed wire statement '{statement}'")
        if len(points) > 1 or not via:
            text = " ".join(f"( {x} {y} {ext} )" for x, y, ext in points)
            result.append(f"{layer} {width} {text}")
        if via:
            x, y, _ = points[-1]
            result.append(f"{layer} {width} ( {x} {y} ) {via[0]}")
        if patch:
            x, y, _ = points[-1]
            x1, y1, x2, y2 = x + patch[0], y + patch[1], x + patch[2], y + patch[3]
            if (x2 - x1) >= (y2 - y1):
                height = y2 - y1 + (y2 - y1) % 2
                centre = (y1 + y2 + 1) // 2 if (y2 - y1) % 2 else (y1 + y2) // 2
                result.append(f"{layer} {height} ( {x1} {centre} 0 ) ( {x2} {centre} 0 )")
            else:
                size = x2 - x1 + (x2 - x1) % 2
                centre = (x1 + x2 + 1) // 2 if (x2 - x1) % 2 else (x1 + x2) // 2
                result.append(f"{layer} {size} ( {centre} {y1} 0 ) ( {centre} {y2} 0 )")
    return result


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def branch_name(net):
    return "eco_m1_branch_" + re.sub(r"[^A-Za-z0-9_]", "_", net)


def read_pins(paths, masters):
    """M1 rectangles of the named masters' pins, and the masters' sizes, in DEF units."""
    shapes, sizes = {}, {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in masters else None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "LAYER":
                layer = words[1]
            elif macro and pin and layer == "M1" and words[0] == "RECT":
                box = [round(float(value) * 1000) for value in words[1:5]]
                shapes.setdefault((macro, pin), []).append(box)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
    return shapes, sizes


def place_box(box, origin, size, orient):
    x1, y1, x2, y2 = box
    width, height = size
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def pin_boxes(head, cuts, lef):
    """The M1 shapes of each pin that a net is cut off, by net."""
    components = {}
    for line in head:
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            components[match.group(1).replace("\\", "")] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    shapes, sizes = read_pins(lef, {components[inst][0] for _, inst, _ in cuts})
    boxes = {}
    for net, inst, pin in cuts:
        master, origin, orient = components[inst]
        boxes.setdefault(net, []).extend(place_box(box, origin, sizes[master], orient) for box in shapes[(master, pin)])
    return boxes


def cut_off(statements, boxes):
    """Drops the wires and vias on M1 to M4 that lie within 0.6 um of the given pin shapes.

    The stack from M5 up stays, so that a cut never touches the held masks."""
    kept, count = [], 0
    margin = 600
    for statement in statements:
        layer = statement.split()[0]
        points = [(int(x), int(y)) for x, y, _ in POINT.findall(statement) if x != "*" and y != "*"]
        inside = points and all(any(x1 - margin <= x <= x2 + margin and y1 - margin <= y <= y2 + margin
                                    for x1, y1, x2, y2 in boxes) for x, y in points)
        if layer in ("M1", "M2", "M3", "M4") and inside:
            count += 1
            continue
        kept.append(statement)
    if not count:
        raise SystemExit("m1_wires: no wire lies on a pin to cut off")
    return kept, count


def splice(args):
    reroute, cuts, branches = read_routes(args.routes)
    head, entries, tail = split_def(args.patched)
    routed = {}
    for entry in split_def(args.routed)[1]:
        routed[entry_name(entry)] = split_entry(entry)[1]
    cut_boxes = pin_boxes(head, cuts, args.lef)
    output = []
    report = {"routed": 0, "branched": 0, "cut": 0}
    for entry in entries:
        name = entry_name(entry)
        if name not in reroute and name not in branches and name not in cut_boxes:
            output.append(entry)
            continue
        header, statements = split_entry(entry)
        if name in reroute:
            if len(re.findall(r"\( \S+ \S+ \)", header)) < 2:
                output.append(header + " ;\n")
                continue
            if name not in routed or not routed[name]:
                raise SystemExit(f"m1_wires: the router left {name} without wires")
            statements = routed[name]
            report["routed"] += 1
        if name in cut_boxes:
            statements, count = cut_off(statements, cut_boxes[name])
            report["cut"] += count
        if name in branches:
            branch = branch_name(name)
            if branch not in routed or not routed[branch]:
                raise SystemExit(f"m1_wires: the router left the branch of {name} without wires")
            statements = statements + routed[branch]
            report["branched"] += 1
        output.append(header + "\n      + ROUTED " + "\n      NEW ".join(statements) + " ;\n")
    with open(args.out, "w") as stream:
        stream.writelines(head)
        stream.writelines(output)
        stream.writelines(tail)
    print(f"m1_wires: {report['routed']} nets routed again, {report['branched']} branches joined, "
          f"{report['cut']} wire statements cut off pins")


def scratch(args):
    reroute, cuts, branches = read_routes(args.routes)
    head, entries, tail = split_def(args.patched)
    cut_boxes = pin_boxes(head, cuts, args.lef)
    regular, special = [], []
    seen = set()
    for entry in entries:
        name = entry_name(entry)
        seen.add(name)
        header, statements = split_entry(entry)
        if name in reroute:
            if statements:
                raise SystemExit(f"m1_wires: {name} is to be routed again but still has wires")
            regular.append(header + " ;\n")
            continue
        if not statements:
            continue
        if name in cut_boxes:
            statements, _ = cut_off(statements, cut_boxes[name])
        if name in branches:
            anchor, pins = branches[name]
            for inst, pin in [anchor] + pins:
                text = f" ( {escape(inst)} {pin} )"
                if text not in header:
                    raise SystemExit(f"m1_wires: {inst} {pin} is not on {name}")
                header = header.replace(text, "")
            connections = " ".join(f"( {escape(inst)} {pin} )" for inst, pin in [anchor] + pins)
            regular.append(f"    - {branch_name(name)} {connections} + USE SIGNAL ;\n")
        body = "\n      NEW ".join(special_statements(statements))
        header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header)
        special.append(f"{header}\n      + ROUTED {body} ;\n")
    missing = (reroute | set(branches)) - seen
    if missing:
        raise SystemExit(f"m1_wires: nets not in the patched DEF: {' '.join(sorted(missing))}")
    with open(args.scratch, "w") as stream:
        for line in head:
            if line.startswith("NETS "):
                break
            if line.startswith("SPECIALNETS "):
                count = int(line.split()[1])
                line = f"SPECIALNETS {count + len(special)} ;\n"
            if line.startswith("END SPECIALNETS"):
                stream.writelines(special)
            stream.write(line)
        stream.write(f"NETS {len(regular)} ;\n")
        stream.writelines(regular)
        stream.writelines(tail)
    print(f"m1_wires: {len(special)} nets held as special nets, {len(regular)} nets for the router")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("scratch")
    one.add_argument("--patched", required=True)
    one.add_argument("--routes", required=True)
    one.add_argument("--scratch", required=True)
    one.add_argument("--lef", nargs="+", required=True)
    two = sub.add_parser("splice")
    two.add_argument("--patched", required=True)
    two.add_argument("--routes", required=True)
    two.add_argument("--routed", required=True)
    two.add_argument("--lef", nargs="+", required=True)
    two.add_argument("--out", required=True)
    args = parser.parse_args()
    scratch(args) if args.command == "scratch" else splice(args)


if __name__ == "__main__":
    main()
