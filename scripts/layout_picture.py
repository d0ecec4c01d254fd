#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import sys
import zlib
from array import array

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
DEFAULT_LEFS = [os.path.join(LEF_DIR, name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef", "fakeram7_128x64.lef", "fakeregfile_64x64.lef")]

PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189), (140, 86, 75),
           (227, 119, 194), (23, 190, 207), (188, 189, 34), (120, 160, 230), (255, 187, 120), (120, 210, 110),
           (255, 140, 140), (180, 150, 210), (200, 200, 60), (90, 200, 200), (160, 60, 120), (60, 120, 60)]
FIXED_COLOURS = {"clock tree": (40, 40, 40), "hold and repair buffers": (205, 195, 160),
                 "unattributed": (255, 0, 255)}
WHITE = (255, 255, 255)
MACRO_FILL, MACRO_EDGE = (190, 190, 190), (90, 90, 90)
KEEPOUT_COLOUR = (170, 0, 0)
PIN_COLOURS = {"INPUT": (0, 0, 170), "OUTPUT": (200, 0, 0), "INOUT": (0, 0, 0)}
SPARE_FILL, MARKER_EDGE = (255, 215, 0), (0, 0, 0)
USED_FILL = (220, 0, 0)      # spare cells that a metal revision's binding uses
WIRE_COLOUR = (0, 0, 0)      # wires that a metal revision adds
TIE_FILL = (0, 0, 0)
SPARE_UNIT = "spare cells"
REVISION_TIE = re.compile(r"^u_apb_regs\.u_metal_bit\d+\.u_(high|low)$")
# Units under a generate block take the specification's name for what the block holds.
GENERATE_BLOCKS = {"g_csi_context": "CSI contexts"}
MARGIN = 10         # px around the die, room for the pin marks
PIN_MARK = 6        # px

# FONT
# Uppercase 3x5 glyphs, one octal digit per row, most significant bit on the left.
GLYPHS = dict(zip("ABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789-. ", (
    "25755 65656 34443 65556 74647 74644 34553 55755 72227 11152 55655 44447 57755 65555 25552 65644 "
    "25563 65655 34216 72222 55557 55552 55775 55255 55222 71247 75557 26227 61247 61216 55711 74616 "
    "34757 71222 75757 75716 00700 00002 00000").split()))


def draw_text(image, x, y, text, colour, scale=2):
    for character in text.upper():
        rows = GLYPHS.get(character, GLYPHS["-"])
        for row, digit in enumerate(rows):
            for column in range(3):
                if int(digit) >> (2 - column) & 1:
                    image.box(x + column * scale, y + row * scale, scale, scale, colour)
        x += 4 * scale
    return x


class Image:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(WHITE * (width * height))

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(colour)

    def box(self, x, y, width, height, colour):
        for row in range(max(y, 0), min(y + height, self.height)):
            for column in range(max(x, 0), min(x + width, self.width)):
                self.put(column, row, colour)

    def outline(self, x0, y0, x1, y1, colour):
        for x in range(x0, x1 + 1):
            self.put(x, y0, colour)
            self.put(x, y1, colour)
        for y in range(y0, y1 + 1):
            self.put(x0, y, colour)
            self.put(x1, y, colour)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                        for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            out.write(chunk(b"IEND", b""))


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and words[-1] != ";":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", name]:
                    name = None
    return masters


# DEF
def statements(handle):
    words = []
    for line in handle:
        words += line.split()
        if words and words[0] == "END":
            return
        if words and words[-1] == ";":
            yield words
            words = []
    sys.exit(f"layout_picture: {handle.name} ends inside a section")


def placement(words):
    for position, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return int(words[position + 2]), int(words[position + 3]), words[position + 5], position + 6
    return None


def read_def(path, masters):
    dbu = None
    die = None
    components = []
    pins = []
    physical = 0
    sections = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "COMPONENTS":
                for item in statements(handle):
                    name, master_name = item[1].replace("\\", ""), item[2]
                    master = masters.get(master_name)
                    if master is None or master["size"] is None:
                        sys.exit(f"layout_picture: no LEF size for {master_name} ({name})")
                    if master["class"] in ("CORE SPACER", "CORE WELLTAP") or master["class"].startswith("ENDCAP"):
                        physical += 1
                        continue
                    place = placement(item)
                    if place is None:
                        sys.exit(f"layout_picture: {name} is not placed")
                    components.append((name, master_name) + place[:3])
                sections.add("COMPONENTS")
            elif words[0] == "PINS":
                for item in statements(handle):
                    use = item[item.index("USE") + 1] if "USE" in item else "SIGNAL"
                    if use in ("POWER", "GROUND"):
                        continue
                    direction = item[item.index("DIRECTION") + 1] if "DIRECTION" in item else "INOUT"
                    rest = item
                    found = False
                    while (place := placement(rest)) is not None:
                        pins.append((item[1], direction, place[0], place[1]))
                        rest = rest[place[3]:]
                        found = True
                    if not found:
                        sys.exit(f"layout_picture: pin {item[1]} has no location")
                sections.add("PINS")
            if {"COMPONENTS", "PINS"} <= sections and die and dbu:
                break
    if dbu is None or die is None or "COMPONENTS" not in sections:
        sys.exit(f"layout_picture: {path} lacks UNITS, DIEAREA or COMPONENTS")
    return dbu, die, components, pins, physical


def spec_name(unit):
    match = re.search(r"\b(g_\w+?)\[\d+\]", unit)
    if not match:
        return unit
    if match.group(1) not in GENERATE_BLOCKS:
        sys.exit(f"layout_picture: no unit name for the generate block {match.group(1)} ({unit})")
    return unit[:match.start()] + GENERATE_BLOCKS[match.group(1)] + unit[match.end():]


def marker(image, x, y, fill):
    image.box(x - 3, y - 3, 7, 7, fill)
    image.outline(x - 3, y - 3, x + 3, y + 3, MARKER_EDGE)


# PICTURE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="def", help="placed or routed DEF")
    parser.add_argument("png")
    parser.add_argument("--units", required=True, help="instance,unit CSV from unit_size.py --instance-map")
    parser.add_argument("--lef", action="append", help="cell or macro LEF (default: ASAP7 L and SL cells, "
                        "the three macros)")
    parser.add_argument("--width", type=int, default=600, help="picture width in px")
    parser.add_argument("--keepout", type=float, default=30.0, help="side of the north-east keep-out, um")
    parser.add_argument("--binding", help="a metal revision's binding (spare,master,cone_cell,...): its spares "
                        "are drawn as used")
    parser.add_argument("--added", help="added wire segments (net,layer,x0_um,y0_um,x1_um,y1_um) from "
                        "def_layers.py --added, drawn over the cells, which are then drawn faint")
    args = parser.parse_args()
    used = set()
    if args.binding:
        with open(args.binding) as handle:
            reader = csv.DictReader(handle)
            if not reader.fieldnames or reader.fieldnames[:3] != ["spare", "master", "cone_cell"]:
                sys.exit(f"layout_picture: {args.binding} is no binding")
            used = {row["spare"] for row in reader}
        if not used:
            sys.exit(f"layout_picture: {args.binding} binds no spare")
    wires = []
    if args.added:
        with open(args.added) as handle:
            reader = csv.DictReader(handle)
            if not reader.fieldnames or reader.fieldnames != ["net", "layer", "x0_um", "y0_um", "x1_um", "y1_um"]:
                sys.exit(f"layout_picture: {args.added} is no list of wire segments")
            wires = [(row["net"], [float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um")])
                     for row in reader]
        if not wires:
            sys.exit(f"layout_picture: {args.added} holds no segment")

    masters = read_lef(args.lef or DEFAULT_LEFS)
    unit_of = {}
    with open(args.units) as handle:
        for row in csv.DictReader(handle):
            unit_of[row["instance"]] = spec_name(row["unit"])
    units = list(dict.fromkeys(unit for unit in unit_of.values() if unit != SPARE_UNIT))
    if not units:
        sys.exit(f"layout_picture: {args.units} maps no instance")
    spare = iter(PALETTE)
    colours = {}
    for unit in units:
        colours[unit] = FIXED_COLOURS.get(unit) or next(spare, (0, 0, 0))

    dbu, die, components, pins, physical = read_def(args.def_file, masters)
    placed = {name for name, master_name, *_ in components if masters[master_name]["class"] != "BLOCK"}
    missing = [name for name in placed if name not in unit_of]
    absent = [name for name in unit_of if name not in placed]
    if missing or absent:
        sys.exit(f"layout_picture: the unit map and the DEF disagree: {len(missing)} placed cells have no unit "
                 f"({', '.join(missing[:3])}), {len(absent)} mapped cells are not placed ({', '.join(absent[:3])})")

    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    scale = (args.width - 2 * MARGIN) / die_width
    plot_width = args.width - 2 * MARGIN
    plot_height = int(round(die_height * scale))
    rows = (len(units) + 7 + bool(used) + bool(wires)) // 2
    image = Image(args.width, plot_height + 2 * MARGIN + 12 + 14 * rows)

    def to_pixels(x, y):
        return (x - die[0]) / dbu * scale, plot_height - (y - die[1]) / dbu * scale

    # Standard cells
    # Each pixel takes the colour of the unit with the most cell area in it, lighter where the
    # cells cover little of the pixel.
    coverage = {unit: array("d", bytes(8 * plot_width * plot_height)) for unit in units}
    in_keepout = 0
    keepout_x = die[2] - args.keepout * dbu
    keepout_y = die[3] - args.keepout * dbu
    macros = []
    spare_groups = {}
    revision_ties = []
    used_cells = []
    for name, master_name, x, y, orient in components:
        width, height = masters[master_name]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if masters[master_name]["class"] == "BLOCK":
            macros.append((x, y, width, height))
            continue
        if REVISION_TIE.match(name):
            revision_ties.append((x + width * dbu / 2, y + height * dbu / 2))
        if name in used:
            used_cells.append((x + width * dbu / 2, y + height * dbu / 2))
        if unit_of[name] == SPARE_UNIT:
            group = name.rsplit("_", 1)[0]
            spare_groups.setdefault(group, []).append((x + width * dbu / 2, y + height * dbu / 2))
            continue
        if x + width * dbu > keepout_x and y + height * dbu > keepout_y:
            in_keepout += 1
        left, top = to_pixels(x, y + height * dbu)
        right, bottom = left + width * scale, top + height * scale
        cells = coverage[unit_of[name]]
        for row in range(max(int(top), 0), min(int(bottom) + 1, plot_height)):
            span_y = min(bottom, row + 1) - max(top, row)
            if span_y <= 0:
                continue
            for column in range(max(int(left), 0), min(int(right) + 1, plot_width)):
                span_x = min(right, column + 1) - max(left, column)
                if span_x > 0:
                    cells[row * plot_width + column] += span_x * span_y
    layers = [coverage[unit] for unit in units]
    for index in range(plot_width * plot_height):
        amounts = [layer[index] for layer in layers]
        total = sum(amounts)
        if total <= 0:
            continue
        colour = colours[units[amounts.index(max(amounts))]]
        strength = min(1.0, 0.5 + total) * (0.35 if wires else 1.0)
        image.put(MARGIN + index % plot_width, MARGIN + index // plot_width,
                  tuple(int(255 + (channel - 255) * strength) for channel in colour))

    # Macros, keep-out, die outline
    for x, y, width, height in macros:
        left, top = to_pixels(x, y + height * dbu)
        x0, y0 = MARGIN + int(round(left)), MARGIN + int(round(top))
        x1, y1 = MARGIN + int(round(left + width * scale)) - 1, MARGIN + int(round(top + height * scale)) - 1
        image.box(x0, y0, x1 - x0 + 1, y1 - y0 + 1, MACRO_FILL)
        image.outline(x0, y0, x1, y1, MACRO_EDGE)
    side = int(round(args.keepout * scale))
    x0, y0 = MARGIN + plot_width - side, MARGIN
    for row in range(side):
        for column in range(side):
            if (row + column) % 5 == 0:
                image.put(x0 + column, y0 + row, KEEPOUT_COLOUR)
    image.outline(x0, y0, x0 + side - 1, y0 + side - 1, KEEPOUT_COLOUR)
    image.outline(MARGIN - 1, MARGIN - 1, MARGIN + plot_width, MARGIN + plot_height, (0, 0, 0))

    if len(used_cells) != len(used):
        sys.exit(f"layout_picture: the binding names {len(used)} spares, {len(used_cells)} of them placed")

    # Added wires, one pixel wide
    for _, (x0, y0, x1, y1) in wires:
        left, top = to_pixels(x0 * dbu, y0 * dbu)
        right, bottom = to_pixels(x1 * dbu, y1 * dbu)
        steps = max(1, int(max(abs(right - left), abs(bottom - top))))
        for step in range(steps + 1):
            px = left + (right - left) * step / steps
            py = top + (bottom - top) * step / steps
            image.put(MARGIN + int(px), MARGIN + int(py), WIRE_COLOUR)

    # Spare groups and revision tie pairs, as markers over the cells
    for points in spare_groups.values():
        px, py = to_pixels(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        marker(image, MARGIN + int(px), MARGIN + int(py), SPARE_FILL)
    for x, y in revision_ties:
        px, py = to_pixels(x, y)
        image.box(MARGIN + int(px) - 2, MARGIN + int(py) - 2, 5, 5, TIE_FILL)
    for x, y in used_cells:
        px, py = to_pixels(x, y)
        image.box(MARGIN + int(px) - 1, MARGIN + int(py) - 1, 3, 3, USED_FILL)

    # Pins
    for _, direction, x, y in pins:
        px, py = to_pixels(x, y)
        px, py = MARGIN + int(px), MARGIN + int(py)
        distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        edge = min(distances, key=distances.get)
        colour = PIN_COLOURS.get(direction, (0, 0, 0))
        if edge == "W":
            image.box(MARGIN - 1 - PIN_MARK, py, PIN_MARK, 1, colour)
        elif edge == "E":
            image.box(MARGIN + plot_width + 1, py, PIN_MARK, 1, colour)
        elif edge == "S":
            image.box(px, MARGIN + plot_height + 1, 1, PIN_MARK, colour)
        else:
            image.box(px, MARGIN - 1 - PIN_MARK, 1, PIN_MARK, colour)

    # Legend
    entries = [(unit, colours[unit]) for unit in units]
    entries += [("macro", MACRO_FILL), ("keep-out", KEEPOUT_COLOUR), ("input pin", PIN_COLOURS["INPUT"]),
                ("output pin", PIN_COLOURS["OUTPUT"])]
    if spare_groups:
        entries.append(("spare cell group", None))
    if revision_ties:
        entries.append(("revision tie cell", TIE_FILL))
    if used:
        entries.append(("used spare cell", USED_FILL))
    if wires:
        entries.append(("added wire", WIRE_COLOUR))
    top = 2 * MARGIN + plot_height + 6
    column_width = (args.width - 2 * MARGIN) // 2
    for number, (label, colour) in enumerate(entries):
        x = MARGIN + (number // rows) * column_width
        y = top + (number % rows) * 14
        if colour is None:
            marker(image, x + 5, y + 5, SPARE_FILL)
        else:
            image.box(x, y, 10, 10, colour)
            image.outline(x, y, x + 9, y + 9, (0, 0, 0))
        draw_text(image, x + 16, y, label, (0, 0, 0))

    image.write(args.png)
    print(f"layout_picture: {len(components) - len(macros)} cells in {len(units)} units, "
          f"{sum(len(points) for points in spare_groups.values())} spare cells in {len(spare_groups)} groups, "
          f"{len(revision_ties)} revision tie cells, {len(used_cells)} used spares, {len(wires)} added wire segments, "
          f"{len(macros)} macros, "
          f"{len(pins)} pins, {physical} fill and tap cells not drawn, {in_keepout} cells in the keep-out, "
          f"{image.width}x{image.height} px, {scale:.2f} px/um -> {args.png}")


if __name__ == "__main__":
    main()
