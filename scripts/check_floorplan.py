#!/usr/bin/env python3
"""Hold a placed DEF and the flow's layer settings to the floorplan and scan rules of the plan.

A utilization miss that the pending list names under its revision's key still prints FAIL, but
alone it leaves the exit status at 0. A listed key whose rule passes is an error.
"""
import argparse
import csv
import glob
import gzip
import os
import re
import sys

BASE_UTILIZATION = (43.0, 45.0)    # the base's "about 44%", one point either side
FINAL_UTILIZATION = (47.0, 49.0)   # the final drop's own target, 48% of the free core
PENDING_KEYS = {"base": "utilization_base", "final": "utilization_final_drop"}
KEEPOUT = 30.0                     # square at the north-east corner, um
HISTORY_ROW_END = 170.0            # east end of both history rows, um
ROW_END_TOLERANCE = 5.0
CHANNEL_MIN = 8.0                  # shared pin channel of a face-to-face pair, um
SIGNAL_TOP_LAYER = 7               # signals and clocks on M1 to M7
SUPPLY_STRAP_LAYERS = {"M1", "M2", "M8", "M9"}
CHAINS = 16
SLVT_SHARE_LIMIT = 28.0            # percent of standard cells
CHAIN_SPREAD = 0.10                # chain lengths within 10% of each other
MACROS = {"fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64"}
ROW_HEIGHT = 0.27
SPARE_SHIFT = 5.0                  # legalisation move of a spare from its planned place, um
REVISION_BITS = 4                  # TIEHI and TIELO pairs of the metal revision
FLIPPED = {"FN": "MY", "N": "R0", "FS": "MX", "S": "R180"}


# LEF
def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        with open(path) as handle:
            macro = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins


# DEF
def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for entry in statements(text, "PINS"):
        words = entry.split()
        layer = re.search(r"\+\s*LAYER\s+(\w+)", entry)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "special": special,
        }
    nets = {}
    for entry in statements(text, "NETS"):
        words = entry.split()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        routed = re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry)
        nets[words[1]] = {"connections": connections, "layers": routed}
    special = []
    for entry in statements(text, "SPECIALNETS"):
        name = entry.split()[1]
        for layer, width, shape, points in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s*(?:\+\s*SHAPE\s+(\w+)\s*)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*\w*\s*)+)", entry):
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            special.append((name, layer, float(width) / units, coordinates, units, shape))
    blockages = statements(text, "BLOCKAGES")
    return {"units": units, "die": die, "components": components, "pins": pins, "nets": nets,
            "special": special, "blockages": blockages}


# HELPERS
def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    # Rounded to the 1 nm grid, so that a macro flush with the core edge stays inside it.
    return tuple(round(value, 3) for value in
                 (component["x"], component["y"], component["x"] + width, component["y"] + height))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def near(a, b, tolerance=0.01):
    return abs(a - b) <= tolerance


def bus_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


class Report:
    def __init__(self, pending, pending_path):
        self.pending = pending
        self.pending_path = pending_path
        self.failed = False
        self.listed = []

    def rule(self, name, ok, detail, key=None):
        listed = key is not None and key in self.pending
        if ok and listed:
            print(f"FAIL {name}: {detail}; listed but passes, so its row {key} must leave {self.pending_path}")
            self.failed = True
        elif ok:
            print(f"PASS {name}: {detail}")
        elif listed:
            print(f"FAIL {name}: {detail} (listed in {self.pending_path} as {key})")
            self.listed.append(key)
        else:
            print(f"FAIL {name}: {detail}")
            self.failed = True

    def verdict(self):
        if self.failed:
            return "FAIL"
        if self.listed:
            return f"FAIL, listed in {self.pending_path} alone ({' '.join(self.listed)})"
        return "PASS"


def read_pending(path):
    rows = {}
    if path is None:
        return rows
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 2 or not words[1].strip():
                sys.exit(f"check_floorplan: {path}:{number}: row {words[0]} gives no reason")
            rows[words[0]] = words[1].strip()
    return rows


def read_spare_plan(path):
    cells, groups = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("cell", "tie") and len(words) == 4 and words[3] in ("0", "1"):
                cells.append((words[0], words[1], words[2], int(words[3])))
            elif words[0] == "group" and len(words) == 4:
                groups.append((words[1], float(words[2]), float(words[3])))
            else:
                sys.exit(f"check_floorplan: {path}:{number}: cannot read '{line.rstrip()}'")
    if not cells or not groups:
        sys.exit(f"check_floorplan: {path} names no cells or no groups")
    return cells, groups


def planned_spares(plan, sizes):
    """Name, master, kind, group and planned lower-left corner of every spare cell."""
    cells, groups = plan
    spares = {}
    for group, x, y in groups:
        ends = {}
        for kind, name, master, row in cells:
            if master not in sizes:
                sys.exit(f"check_floorplan: no LEF size for the spare master {master}")
            left = ends.get(row, x)
            spares[f"spare_{group}_{name}"] = {"master": master, "kind": kind, "group": group,
                                               "x": left, "y": y + row * ROW_HEIGHT}
            ends[row] = left + sizes[master][0]
    return spares


# RULES
def check_utilization(design, sizes, report, revision, spares):
    x1, y1, x2, y2 = design["die"]
    core = (x2 - x1) * (y2 - y1)
    macro_area = 0.0
    cell_area = 0.0
    spare_area = 0.0
    unknown = set()
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master in MACROS:
            macro_area += width * height
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            cell_area += width * height
            if name in spares:
                spare_area += width * height
    if unknown:
        report.rule("utilization", False, f"no LEF size for {sorted(unknown)[:5]}")
        return
    free = core - macro_area - KEEPOUT * KEEPOUT
    utilization = 100.0 * cell_area / free
    low, high = FINAL_UTILIZATION if revision == "final" else BASE_UTILIZATION
    report.rule("utilization", low <= utilization <= high,
                f"{utilization:.1f}% = standard cells {cell_area:.0f} um2 / (core {core:.0f} - macros {macro_area:.0f}"
                f" - keep-out {KEEPOUT * KEEPOUT:.0f}) um2, {revision} target {low} to {high}%;"
                f" spares {spare_area:.1f} um2 of the cells", PENDING_KEYS[revision])


def check_slvt(design, report):
    cells = [c["master"] for c in design["components"].values()
             if c["master"] not in MACROS and not re.match(r"(TAPCELL|FILLER|DECAP)", c["master"])]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    report.rule("slvt_share", bool(cells) and share <= SLVT_SHARE_LIMIT,
                f"{share:.1f}% = {slvt} SLVT of {len(cells)} standard cells, limit {SLVT_SHARE_LIMIT}%")


def check_keepout(design, sizes, report):
    x1, y1, x2, y2 = design["die"]
    keepout = (x2 - KEEPOUT, y2 - KEEPOUT, x2, y2)
    problems = []
    for name, component in design["components"].items():
        if component["x"] is None:
            continue
        if overlaps(box_of(component, sizes), keepout):
            problems.append(f"cell {name}")
    for name, pin in design["pins"].items():
        if pin["x"] is not None and not pin["special"] and keepout[0] < pin["x"] < keepout[2] and keepout[1] < pin["y"] < keepout[3]:
            problems.append(f"pin {name}")
    for net, layer, width, coordinates, units, shape in design["special"]:
        points = []
        for x, y in coordinates:
            x = points[-1][0] if x == "*" else float(x) / units
            y = points[-1][1] if y == "*" else float(y) / units
            points.append((x, y))
        # A special wire ends flush with its end points (the database's box of a strap from
        # 0 to 237.6 um is 0 to 237.6 um), so a segment is widened across its run only.
        shapes = []
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            if ay == by:
                shapes.append((min(ax, bx), ay - width / 2, max(ax, bx), ay + width / 2))
            else:
                shapes.append((ax - width / 2, min(ay, by), ax + width / 2, max(ay, by)))
        if len(points) == 1:
            shapes.append((points[0][0], points[0][1], points[0][0], points[0][1]))
        if any(overlaps(shape, keepout) for shape in shapes):
            problems.append(f"{net} wire on {layer}")
    routed = [name for name, net in design["nets"].items() if net["layers"]]
    covered_layers = set()
    hard_placement = False
    for entry in design["blockages"]:
        rect = [float(v) / design["units"] for v in re.findall(r"-?\d+", entry.split("RECT")[-1])][:4]
        full = len(rect) == 4 and rect[0] <= keepout[0] and rect[1] <= keepout[1] and rect[2] >= keepout[2] and rect[3] >= keepout[3]
        layer = re.search(r"LAYER\s+(\w+)", entry)
        if full and layer:
            covered_layers.add(layer.group(1))
        if full and "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
            hard_placement = True
    missing = sorted({f"M{n}" for n in range(1, 10)} - covered_layers)
    if missing:
        problems.append(f"no routing blockage on {' '.join(missing)}")
    if not hard_placement:
        problems.append("no hard placement blockage")
    detail = f"{KEEPOUT:.0f} x {KEEPOUT:.0f} um at ({keepout[0]:.2f}, {keepout[1]:.2f})"
    if routed:
        detail += f", {len(routed)} routed nets not inspected for it"
    report.rule("keepout", not problems, detail + ("; " + ", ".join(problems[:6]) if problems else ", empty and blocked on M1 to M9"))


def check_pins(design, report):
    x1, y1, x2, y2 = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            sides[name] = "unplaced"
            continue
        distances = {"west": pin["x"] - x1, "east": x2 - pin["x"], "south": pin["y"] - y1, "north": y2 - pin["y"]}
        sides[name] = min(distances, key=distances.get)
    rules = [
        ("west", r"^(rx[0-3]_valid|rx[0-3]_data\[\d+\]|rx_time\[\d+\]|clk|rst_n)$"),
        ("east", r"^(rpt_valid|rpt_data\[\d+\]|rpt_ready|apb_\w+(\[\d+\])?|pclk|presetn|irq)$"),
        ("south", r"^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$"),
    ]
    wrong = []
    for name, side in sorted(sides.items()):
        expected = [edge for edge, pattern in rules if re.match(pattern, name)]
        if not expected or expected[0] != side:
            wrong.append(f"{name} on {side}")
    report.rule("pin_sides", not wrong, f"{len(sides)} signal pins" + ("; " + ", ".join(wrong[:6]) if wrong else ", each on its edge"))

    east_high = [name for name, side in sides.items() if side == "east" and design["pins"][name]["y"] > y2 - KEEPOUT]
    report.rule("pins_below_keepout", not east_high,
                "east pins below the keep-out" + ("; above: " + ", ".join(east_high[:6]) if east_high else ""))

    west = sorted((design["pins"][name]["y"], name) for name, side in sides.items() if side == "west")
    groups = []
    for y, name in west:
        group = re.sub(r"_(valid|data)(\[\d+\])?$", "", name)
        group = re.sub(r"\[\d+\]$", "", group)
        if not groups or groups[-1] != group:
            groups.append(group)
    carriers = [group for group in groups if re.match(r"rx[0-3]$", group)]
    problems = []
    if len(set(groups)) != len(groups):
        problems.append("a group is split: " + " ".join(groups))
    if carriers != sorted(carriers):
        problems.append("carriers out of order: " + " ".join(carriers))
    if west:
        span_low, span_high = west[0][0], west[-1][0]
        middle = (span_low + span_high) / 2
        third = (span_high - span_low) / 3
        for name in ("clk", "rst_n"):
            y = design["pins"].get(name, {}).get("y")
            if y is None or abs(y - middle) > third / 2:
                problems.append(f"{name} not in the middle third")
        times = [y for y, name in west if name.startswith("rx_time")]
        if times and not (min(times) <= middle + third / 2 and max(times) >= middle - third / 2):
            problems.append("rx_time not in the middle")
    for group in groups:
        bits = [bus_key(name)[1] for y, name in west if name.startswith(group + "_data") or (group == "rx_time" and name.startswith("rx_time"))]
        if bits and bits != sorted(bits):
            problems.append(f"{group} bits out of order")
    report.rule("pin_order", not problems, "west edge south to north: " + " ".join(groups) + ("; " + ", ".join(problems) if problems else ""))


def check_macros(design, sizes, report):
    x1, y1, x2, y2 = design["die"]
    macros = {name: c for name, c in design["components"].items() if c["master"] in MACROS}
    problems = []
    counts = {master: sum(1 for c in macros.values() if c["master"] == master) for master in MACROS}
    if counts != {"fakeram_256x64": 16, "fakeram7_128x64": 1, "fakeregfile_64x64": 4}:
        problems.append(f"macro counts {counts}")
    for name, c in macros.items():
        if c["status"] not in ("FIXED", "FIRM", "COVER"):
            problems.append(f"{name} not fixed")
    boxes = {name: box_of(c, sizes) for name, c in macros.items() if c["x"] is not None}
    names = sorted(boxes)
    for i, a in enumerate(names):
        if not (boxes[a][0] >= x1 and boxes[a][1] >= y1 and boxes[a][2] <= x2 and boxes[a][3] <= y2):
            problems.append(f"{a} outside the core")
        for b in names[i + 1:]:
            if overlaps(boxes[a], boxes[b]):
                problems.append(f"{a} overlaps {b}")

    history = [name for name in names if macros[name]["master"] == "fakeram_256x64"]
    south = sorted((n for n in history if near(boxes[n][1], y1)), key=lambda n: boxes[n][0])
    north = sorted((n for n in history if near(boxes[n][3], y2)), key=lambda n: boxes[n][0])
    if len(south) != 8 or len(north) != 8:
        problems.append(f"history rows hold {len(south)} flush south and {len(north)} flush north")
    for row_name, row in (("south", south), ("north", north)):
        for index, name in enumerate(row):
            orient = FLIPPED.get(macros[name]["orient"], macros[name]["orient"])
            wanted = "MY" if index % 2 == 0 else "R0"
            if orient != wanted:
                problems.append(f"{name} is {orient}, not {wanted}")
            if index % 2 == 1:
                channel = boxes[name][0] - boxes[row[index - 1]][2]
                if channel < CHANNEL_MIN - 0.001:
                    problems.append(f"{row_name} channel before {name} is {channel:.2f} um")
            elif index > 0 and not near(boxes[name][0], boxes[row[index - 1]][2]):
                problems.append(f"{name} does not abut the pair before it")
        if row and abs(boxes[row[-1]][2] - HISTORY_ROW_END) > ROW_END_TOLERANCE:
            problems.append(f"{row_name} row ends at {boxes[row[-1]][2]:.2f} um")

    cluster = [name for name in names if macros[name]["master"] in ("fakeram7_128x64", "fakeregfile_64x64")]
    row_end = max((boxes[n][2] for n in history), default=HISTORY_ROW_END)
    for name in cluster:
        if boxes[name][0] < row_end or boxes[name][3] > y2 - KEEPOUT:
            problems.append(f"{name} outside the east end of the band below the keep-out")
    pin_edges = []
    for name in cluster:
        orient = FLIPPED.get(macros[name]["orient"], macros[name]["orient"])
        pin_edges.append(boxes[name][2] if orient == "MY" else boxes[name][0])
    west_edges = sorted({round(boxes[n][2], 3) for n in cluster if FLIPPED.get(macros[n]["orient"]) == "MY"})
    east_edges = sorted({round(boxes[n][0], 3) for n in cluster if FLIPPED.get(macros[n]["orient"]) == "R0"})
    if len(west_edges) != 1 or len(east_edges) != 1 or east_edges[0] - west_edges[0] < CHANNEL_MIN - 0.001:
        problems.append(f"cluster pin edges do not share one channel of {CHANNEL_MIN} um (MY at {west_edges}, R0 at {east_edges})")
    report.rule("macros", not problems,
                f"{len(macros)} macros" + ("; " + "; ".join(problems[:8]) if problems else
                                          f", rows of four face-to-face pairs ending at {row_end:.2f} um, cluster facing one channel"))


def check_layers(design, scripts, report):
    problems = []
    for name, pin in design["pins"].items():
        if not pin["special"] and pin["layer"] and int(pin["layer"][1:]) > SIGNAL_TOP_LAYER:
            problems.append(f"pin {name} on {pin['layer']}")
    for name, net in design["nets"].items():
        high = [layer for layer in net["layers"] if layer.startswith("M") and int(layer[1:]) > SIGNAL_TOP_LAYER]
        if high:
            problems.append(f"net {name} on {high[0]}")
    settings = []
    for script in scripts:
        with open(script) as handle:
            for line in handle:
                match = re.match(r"\s*set_routing_layers\s+(.*)", line)
                if match:
                    settings.append(match.group(1).strip())
                    for low, high in re.findall(r"M(\d)-M(\d)", match.group(1)):
                        if int(high) > SIGNAL_TOP_LAYER:
                            problems.append(f"{script} routes up to M{high}")
    if not settings:
        problems.append("no set_routing_layers in " + " ".join(scripts))
    report.rule("signal_layers", not problems, "set_routing_layers " + " / ".join(sorted(set(settings))) + ("; " + ", ".join(problems[:6]) if problems else ""))

    # Via stacks leave small fill patches (SHAPE DRCFILL) on the layers they cross; those are no straps.
    wires = {layer for net, layer, width, coordinates, units, shape in design["special"]
             if len(coordinates) > 1 and shape != "DRCFILL"}
    straps = sorted(wires - SUPPLY_STRAP_LAYERS)
    report.rule("supply_layers", not straps and wires,
                "supply wires on " + " ".join(sorted(wires)) + (f"; straps on {' '.join(straps)}" if straps else ", vias between"))


def check_scan(design, pins_of, report, spares):
    components = design["components"]
    # The planned spare flip-flops stay out of the chains; the spares rule checks them.
    flops = {name: c for name, c in components.items() if re.match(r"(DFF|SDF)", c["master"])
             and not (name in spares and c["master"] == spares[name]["master"])}
    plain = [name for name, c in flops.items() if c["master"].startswith("DFF")]
    report.rule("scan_cells", not plain and flops,
                f"{len(flops)} flip-flops, {len(plain)} without scan" + (f" (first {plain[0]})" if plain else "")
                + f", {sum(1 for s in spares.values() if s['master'].startswith('DFF'))} spare flip-flops apart")

    driver_of = {}
    loads_of = {}
    for net, entry in design["nets"].items():
        for instance, pin in entry["connections"]:
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("special"):
                    continue
                if pin.startswith("scan_in") or pin in ("clk", "pclk"):
                    driver_of[net] = ("PIN", pin)
                continue
            master = components.get(instance, {}).get("master")
            direction = pins_of.get(master, {}).get(pin)
            if direction == "OUTPUT":
                driver_of[net] = (instance, pin)
            else:
                loads_of.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, entry in design["nets"].items():
        for instance, pin in entry["connections"]:
            net_of[(instance, pin)] = net

    def clock_of(instance):
        seen = 0
        net = net_of.get((instance, "CLK"))
        while net and seen < 64:
            seen += 1
            driver = driver_of.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = components[driver[0]]["master"]
            upstream = "CLK" if (driver[0], "CLK") in net_of else "A"
            net = net_of.get((driver[0], upstream))
        return None

    # Scan inputs that a net reaches through buffers, inverters, delay cells and lockup latches.
    def next_scan_inputs(net):
        found = []
        latched = False
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads_of.get(current, []):
                master = components.get(instance, {}).get("master", "")
                if pin == "SI" and instance in flops:
                    found.append(instance)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    frontier.append(net_of.get((instance, "Y")))
                elif pin == "D" and master.startswith("DLL"):
                    frontier.append(net_of.get((instance, "Q")))
                    latched = True
            frontier = [n for n in frontier if n]
        return found, latched

    chains = []
    for port in sorted((p for p in design["pins"] if p.startswith("scan_in")), key=bus_key):
        length = 0
        unlatched = False
        previous_clock = None
        net = next((n for n, d in driver_of.items() if d == ("PIN", port)), None)
        visited = set()
        while net:
            stage, latched = next_scan_inputs(net)
            stage = [flop for flop in stage if flop not in visited]
            if len(stage) != 1:
                break
            flop = stage[0]
            visited.add(flop)
            length += 1
            clock = clock_of(flop)
            if previous_clock is not None and clock != previous_clock and not latched:
                unlatched = True
            previous_clock = clock
            net = net_of.get((flop, "QN"))
        chains.append((port, length, unlatched))
    lengths = [length for _, length, _ in chains]
    problems = []
    if len(chains) != CHAINS:
        problems.append(f"{len(chains)} scan inputs")
    if not lengths or min(lengths) == 0:
        problems.append("chains not stitched")
    elif max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
        problems.append(f"lengths {min(lengths)} to {max(lengths)}")
    if sum(lengths) != len(flops):
        problems.append(f"{sum(lengths)} of {len(flops)} flip-flops on chains")
    mixed = [port for port, _, unlatched in chains if unlatched]
    if mixed:
        problems.append("clocks change without a lockup latch on " + " ".join(mixed))
    report.rule("chains", not problems, f"{len(chains)} chains, lengths {lengths}" + ("; " + ", ".join(problems) if problems else ""))


def read_binding(path):
    """Spare cells that a metal-only fix uses, with their masters."""
    if path is None:
        return {}
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows or "spare" not in rows[0] or "master" not in rows[0]:
        sys.exit(f"check_floorplan: {path} has no spare,master table")
    return {row["spare"]: row["master"] for row in rows}


def check_spares(design, sizes, pins_of, spares, report, binding):
    components = design["components"]
    x1, y1, x2, y2 = design["die"]
    keepout = (x2 - KEEPOUT, y2 - KEEPOUT, x2, y2)
    mouths = []
    for entry in design["blockages"]:
        if "PLACEMENT" in entry and "SOFT" in entry:
            rect = [float(v) / design["units"] for v in re.findall(r"-?\d+", entry.split("RECT")[-1])][:4]
            mouths.append(tuple(rect))
    pins = {}
    drivers = {}
    for net, entry in design["nets"].items():
        for instance, pin in entry["connections"]:
            pins.setdefault(instance, {})[pin] = net
            master = components.get(instance, {}).get("master")
            if pins_of.get(master, {}).get(pin) == "OUTPUT" or instance == "PIN":
                drivers.setdefault(net, []).append(instance)

    problems = []
    shift = 0.0
    for name, plan in sorted(spares.items()):
        component = components.get(name)
        if component is None:
            problems.append(f"{name} missing")
            continue
        if component["master"] != plan["master"]:
            problems.append(f"{name} is {component['master']}, not {plan['master']}")
            continue
        if component["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} not fixed")
            continue
        moved = abs(component["x"] - plan["x"]) + abs(component["y"] - plan["y"])
        shift = max(shift, moved)
        if moved > SPARE_SHIFT:
            problems.append(f"{name} {moved:.2f} um from its planned place")
        box = box_of(component, sizes)
        if overlaps(box, keepout):
            problems.append(f"{name} in the keep-out")
        if any(overlaps(box, mouth) for mouth in mouths):
            problems.append(f"{name} in a channel mouth")
        # A spare that a fix uses is listed in its binding, and has left its tie cell.
        if name in binding:
            if binding[name] != plan["master"]:
                problems.append(f"{name} bound as {binding[name]}")
            outputs = [pins.get(name, {}).get(pin) for pin, direction in pins_of.get(plan["master"], {}).items()
                       if direction == "OUTPUT"]
            if not any(net and len(design["nets"][net]["connections"]) > 1 for net in outputs):
                problems.append(f"{name} is bound but drives nothing")
            continue
        # Every input on a tie net of its own group, which only spares load, and every output open.
        for pin, direction in pins_of.get(plan["master"], {}).items():
            net = pins.get(name, {}).get(pin)
            if direction == "INPUT":
                source = drivers.get(net, [])
                loads = [instance for instance, _ in design["nets"].get(net, {}).get("connections", [])]
                if len(source) != 1 or spares.get(source[0], {}).get("kind") != "tie" \
                        or spares[source[0]]["group"] != plan["group"]:
                    problems.append(f"{name}/{pin} on {net}, not on its group's tie cell")
                elif any(load not in spares for load in loads):
                    problems.append(f"{name}/{pin} shares {net} with cells that are no spares")
            elif direction == "OUTPUT" and plan["kind"] == "cell" and net is not None:
                if len(design["nets"][net]["connections"]) > 1:
                    problems.append(f"{name}/{pin} drives {net}")
    flops = sum(1 for plan in spares.values() if plan["master"].startswith("DFF"))
    groups = len({plan["group"] for plan in spares.values()})
    unknown = sorted(set(binding) - set(spares))
    if unknown:
        problems.append(f"bound cells that are no planned spares: {' '.join(unknown[:4])}")
    used = f", {len(binding)} used by the binding" if binding else ""
    report.rule("spares", not problems,
                f"{len(spares)} planned spare cells in {groups} groups, {flops} flip-flops{used}, moved at most {shift:.2f} um"
                f" (limit {SPARE_SHIFT} um)" + ("; " + ", ".join(problems[:6]) if problems else
                ", each fixed, clear of the keep-out and the channel mouths, every unused one with inputs tied in its group"
                " and outputs open"))

    # Revision tie pairs: none, or all four, each pair abutting in one row.
    pairs = []
    found = 0
    for bit in range(REVISION_BITS):
        high = components.get(f"u_apb_regs.u_metal_bit{bit}.u_high")
        low = components.get(f"u_apb_regs.u_metal_bit{bit}.u_low")
        found += (high is not None) + (low is not None)
        pairs.append((bit, high, low))
    problems = []
    if found not in (0, 2 * REVISION_BITS):
        problems.append("a part of the pairs is present, where none or all must be")
    elif found:
        for bit, high, low in pairs:
            if not high["master"].startswith("TIEHI") or not low["master"].startswith("TIELO"):
                problems.append(f"bit {bit} cells are {high['master']} and {low['master']}")
                continue
            if high["status"] not in ("FIXED", "FIRM") or low["status"] not in ("FIXED", "FIRM"):
                problems.append(f"bit {bit} not fixed")
            a, b = box_of(high, sizes), box_of(low, sizes)
            if not near(a[1], b[1], 0.001) or not (near(a[2], b[0], 0.001) or near(b[2], a[0], 0.001)):
                problems.append(f"bit {bit} cells do not abut in one row")
            if overlaps(a, keepout) or overlaps(b, keepout):
                problems.append(f"bit {bit} in the keep-out")
    report.rule("revision_ties", not problems,
                (f"no revision tie cells (none or all {2 * REVISION_BITS})" if found == 0 else
                 f"{found} of {2 * REVISION_BITS} revision tie cells")
                + ("; " + ", ".join(problems[:6]) if problems else (", each pair abutting in one row and fixed" if found else "")))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="flow scripts that set the routing layers")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the kit's technology, cell and macro LEFs)")
    parser.add_argument("--pending", help="pending list whose utilization rows excuse a utilization miss (key, reason)")
    parser.add_argument("--revision", choices=["base", "final"], required=True)
    parser.add_argument("--spares", default="flow/spare_plan.txt", help="spare cell plan")
    parser.add_argument("--binding", help="spare cells used by a metal-only fix (spare,master,... CSV)")
    arguments = parser.parse_args()

    if arguments.lef:
        lefs = arguments.lef
    else:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, name) for name in
                ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
        lefs += [os.path.join(platform, f"{master}.lef") for master in sorted(MACROS)]
    inputs = lefs + [arguments.def_file, arguments.spares] + arguments.layers
    if arguments.pending:
        inputs.append(arguments.pending)
    for path in inputs:
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: missing {path}")
    sizes, pins_of = read_lef(lefs)
    design = read_def(arguments.def_file)
    if not design["components"] or not design["pins"]:
        sys.exit(f"check_floorplan: {arguments.def_file} has no components or pins")

    spares = planned_spares(read_spare_plan(arguments.spares), sizes)

    report = Report(read_pending(arguments.pending), arguments.pending)
    check_utilization(design, sizes, report, arguments.revision, spares)
    check_slvt(design, report)
    check_keepout(design, sizes, report)
    check_pins(design, report)
    check_macros(design, sizes, report)
    check_layers(design, arguments.layers, report)
    check_scan(design, pins_of, report, spares)
    check_spares(design, sizes, pins_of, spares, report, read_binding(arguments.binding))
    print("check_floorplan: " + report.verdict())
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
