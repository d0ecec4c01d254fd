#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

from unit_size import DEFAULT_LEFS, NetlistError, named_unit, read_lef

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
COMPONENTS = ("internal", "switching", "leakage")
GROUPS = ("Clock", "Sequential", "Combinational", "Macro", "Pad")
ESCAPED = re.compile(r"\\(.)")

CLOCK_TREE = "clock tree buffers"
CLOCK_GATES = "clock gates"
FLOPS = "flip-flops and latches"
HOLD = "hold cells"
REPAIR = "repair buffers"
SPARES = "spares"
MACROS = "macros"
LOGIC = "logic"
PHYSICAL = "fill and tap cells"
CLASSES = (CLOCK_TREE, CLOCK_GATES, FLOPS, HOLD, REPAIR, SPARES, MACROS, LOGIC, PHYSICAL)
CLOCK_PREFIXES = ("clkbuf", "clkload", "macro_clock_buffer", "pclk_delay")
HOLD_PREFIXES = ("hold", "eco_hold", "synchronizer_delay")
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "input", "output", "max_cap", "load_slew", "remap")
FLOP_MASTERS = ("SDFH", "DFF", "DHL", "DLL")
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Sign-off figures of a report.json, in mW, by the rows of the comparison
REFERENCE_FIGURES = (
    ("total", "power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro, with the adder", "macro_power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
)


def fail(message):
    print(f"power_breakdown: FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return ESCAPED.sub(r"\1", name)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# INPUTS
def read_instances(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for line, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                fail(f"{path}:{line}: {len(fields)} fields, the header has {len(header)}")
            values = [number(fields[index[column]], f"{path}:{line}") for column in COLUMNS[2:]]
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{line}: internal, switching and leakage do not add up to the total")
            rows.append((fields[index["instance"]], fields[index["cell"]], *values))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_adders(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    power = limits.get("power")
    if not isinstance(power, dict):
        fail(f"{path} has no [power] section")
    adders = power.get("macro_mw")
    if not isinstance(adders, dict) or not adders:
        fail(f"{path} gives no macro_mw in [power]")
    return {master: float(value) for master, value in adders.items()}


def read_units(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not {"instance", "unit"} <= set(reader.fieldnames):
            fail(f"{path} has no instance and unit columns")
        return {row["instance"]: row["unit"] for row in reader}


def read_groups(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        report = json.load(handle)
    groups = {}
    for group in (*GROUPS, "Total"):
        if group not in report or any(component not in report[group] for component in (*COMPONENTS, "total")):
            fail(f"{path} has no {group} group with internal, switching, leakage and total")
        groups[group] = {key: float(value) for key, value in report[group].items()}
    return groups


def read_reference_figures(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    missing = [key for _, key in REFERENCE_FIGURES if key not in figures]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return {label: float(figures[key]) for label, key in REFERENCE_FIGURES}


# CLASSES
def cell_class(name, cell, macros):
    if cell in macros:
        return MACROS
    if name.startswith("spare_"):
        return SPARES
    if cell.startswith("ICG"):
        return CLOCK_GATES
    if cell.startswith(FLOP_MASTERS):
        return FLOPS
    if name.startswith(CLOCK_PREFIXES):
        return CLOCK_TREE
    if name.startswith(HOLD_PREFIXES):
        return HOLD
    if name.startswith(REPAIR_PREFIXES):
        return REPAIR
    if PHYSICAL_MASTERS.match(cell):
        return PHYSICAL
    return LOGIC


def sums(rows, key):
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        entry = totals[key(row)]
        entry[0] += 1
        for position in range(4):
            entry[position + 1] += row[2 + position]
    return totals


# TABLES
def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(f"{cell:<{widths[column]}}" if column == 0 else f"{cell:>{widths[column]}}"
                                        for column, cell in enumerate(header)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{widths[column]}}" if column == 0 else f"{cell:>{widths[column]}}"
                               for column, cell in enumerate(row)).rstrip())
    lines += [rule, ""]
    print("\n".join(lines))


def milli(watts):
    return f"{watts * 1e3:.3f}"


def difference(estimate, reference):
    change = estimate - reference
    share = f"{100.0 * change / reference:+.1f}%" if reference else "n/a"
    return f"{change:+.3f}", share


def breakdown_rows(totals, order, grand_total, reference=None):
    rows = []
    for label in order:
        if label not in totals and not (reference and label in reference):
            continue
        count, internal, switching, leakage, total = totals.get(label, [0, 0.0, 0.0, 0.0, 0.0])
        row = [label, f"{count}", milli(internal), milli(switching), milli(leakage), milli(total),
               f"{100.0 * total / grand_total:.1f}%"]
        if reference is not None:
            other = reference.get(label, [0, 0.0, 0.0, 0.0, 0.0])
            row += [f"{other[0]}", milli(other[4]), *difference(total * 1e3, other[4] * 1e3)]
        rows.append(row)
    return rows


def write_tsv(options):
    for path in (options.json, options.cells):
        if not os.path.exists(path):
            fail(f"missing {path}")
    with open(options.cells, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ["instance", "cell"]:
            fail(f"{options.cells} does not begin with the header instance, cell")
        cells = {unescape(fields[0]): fields[1] for fields in reader}
    with open(options.json) as handle:
        report = json.load(handle)
    rows = []
    for item in report:
        if not isinstance(item, dict) or any(key not in item for key in ("name", *COMPONENTS, "total")):
            fail(f"{options.json}: an entry without name, internal, switching, leakage and total")
        name = unescape(item["name"])
        if name not in cells:
            fail(f"{name} of {options.json} is not in {options.cells}")
        rows.append((name, cells[name], *(float(item[key]) for key in (*COMPONENTS, "total"))))
    if len(rows) != len(cells):
        fail(f"{options.json} has {len(rows)} instances, the database {len(cells)}")
    with open(options.out, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in sorted(rows):
            writer.writerow([row[0], row[1], *(repr(value) for value in row[2:])])
    print(f"power_breakdown: {len(rows)} instances, {sum(row[5] for row in rows) * 1e3:.3f} mW, in {options.out}")


def write_tables(options):
    rows = read_instances(options.instances)
    adders = read_adders(options.limits)
    units = read_units(options.units)
    try:
        masters = read_lef(DEFAULT_LEFS)
    except (NetlistError, OSError) as error:
        fail(str(error))
    macros = {name for name, master in masters.items() if master["class"].startswith("BLOCK")}
    reference = read_instances(options.reference) if options.reference else None

    # Macro adder
    placed = [row for row in rows if row[1] in macros]
    lacking = sorted({row[1] for row in placed} - set(adders))
    if lacking:
        fail(f"{options.limits} gives no macro_mw for {', '.join(lacking)}")
    adder = sum(adders[row[1]] for row in placed) * 1e-3
    total = sum(row[5] for row in rows)
    if total <= 0:
        fail(f"{options.instances} adds up to no power")
    print(f"Power of {options.title}: {total * 1e3:.3f} mW of the Liberty views and {adder * 1e3:.3f} mW of "
          f"macro adder ({len(placed)} macros, {options.limits}), {(total + adder) * 1e3:.3f} mW in all.")
    print()

    # Groups
    if options.groups:
        groups = read_groups(options.groups)
        if abs(groups["Total"]["total"] - total) > 1e-3 * total:
            fail(f"the instances add up to {total * 1e3:.3f} mW, the groups of {options.groups} to "
                 f"{groups['Total']['total'] * 1e3:.3f} mW")
        grand = groups["Total"]["total"] + adder
        group_rows = []
        for group in GROUPS:
            values = groups[group]
            group_rows.append([group.lower(), *(milli(values[key]) for key in (*COMPONENTS, "total")),
                               f"{100.0 * values['total'] / grand:.1f}%"])
        group_rows.append(["macro adder", "", "", "", milli(adder), f"{100.0 * adder / grand:.1f}%"])
        group_rows.append(["total", *(milli(groups["Total"][key]) for key in COMPONENTS), milli(grand), "100.0%"])
        table("Power by group (mW)", ["Group", "Internal", "Switching", "Leakage", "Total", "Share"], group_rows)

        if options.reference_figures:
            figures = read_reference_figures(options.reference_figures)
            estimate = {
                "total": grand,
                "clock": groups["Clock"]["total"],
                "sequential": groups["Sequential"]["total"],
                "combinational": groups["Combinational"]["total"],
                "macro, with the adder": groups["Macro"]["total"] + adder,
                "internal": groups["Total"]["internal"],
                "switching": groups["Total"]["switching"],
                "leakage": groups["Total"]["leakage"],
            }
            compare_rows = [[label, milli(estimate[label]), f"{figures[label]:.3f}",
                             *difference(estimate[label] * 1e3, figures[label])] for label, _ in REFERENCE_FIGURES]
            table(f"Estimate against {options.reference_figures} (mW)",
                  ["Figure", "Estimate", "Reference", "Difference", "Change"], compare_rows)
    elif options.reference_figures:
        fail("--reference-figures needs --groups")

    # Cell classes
    header = ["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"]
    if reference:
        header += ["Ref. cells", "Ref. total", "Difference", "Change"]
    classes = sums(rows, lambda row: cell_class(row[0], row[1], macros))
    reference_classes = sums(reference, lambda row: cell_class(row[0], row[1], macros)) if reference else None
    class_rows = breakdown_rows(classes, CLASSES, total, reference_classes)
    table("Power by cell class, Liberty views only (mW)", header, class_rows)

    # Units
    def unit_sums(listed, path, mapping, mapping_path):
        def unit_of(row):
            if row[0] in mapping:
                return mapping[row[0]]
            if row[1] in macros:
                return named_unit(row[0]) or "unattributed"
            if PHYSICAL_MASTERS.match(row[1]):
                return PHYSICAL
            return None

        unmapped = [row[0] for row in listed if unit_of(row) is None]
        if unmapped:
            fail(f"{len(unmapped)} instances of {path} are not in {mapping_path}, first {unmapped[0]}")
        absent = set(mapping) - {row[0] for row in listed}
        if absent:
            fail(f"{len(absent)} instances of {mapping_path} are not in {path}, first {sorted(absent)[0]}")
        return sums(listed, unit_of)

    by_unit = unit_sums(rows, options.instances, units, options.units)
    reference_units = None
    if reference:
        reference_map = options.reference_units or options.units
        reference_units = unit_sums(reference, options.reference, read_units(reference_map), reference_map)
    order = sorted(set(by_unit) | set(reference_units or {}), key=lambda label: -by_unit.get(label, [0] * 5)[4])
    header[0] = "Unit"
    table("Power by unit, Liberty views only, macros in their unit (mW)", header,
          breakdown_rows(by_unit, order, total, reference_units))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tsv = commands.add_parser("tsv", help="per-instance table from the layout tool's report")
    tsv.add_argument("--json", required=True, help="report_power -instances in JSON")
    tsv.add_argument("--cells", required=True, help="instance and cell of every instance of the database")
    tsv.add_argument("--out", required=True)
    tables = commands.add_parser("table", help="power by group, cell class and unit")
    tables.add_argument("instances", help="per-instance power (columns " + ", ".join(COLUMNS) + ")")
    tables.add_argument("--limits", required=True, help="the limits, whose [power] section gives macro_mw")
    tables.add_argument("--units", required=True, help="instance,unit of the same netlist (unit_size.py --instance-map)")
    tables.add_argument("--groups", help="report_power in JSON, for the table by group")
    tables.add_argument("--reference", help="per-instance power to compare with, in the same columns")
    tables.add_argument("--reference-units", help="instance,unit of the reference's netlist; default --units")
    tables.add_argument("--reference-figures", help="a sign-off report.json to compare the groups with")
    tables.add_argument("--title", default="the layout")
    options = parser.parse_args()
    if options.command == "tsv":
        write_tsv(options)
    else:
        write_tables(options)


if __name__ == "__main__":
    main()
