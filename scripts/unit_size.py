#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
DEFAULT_LEFS = [os.path.join(LEF_DIR, name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef", "fakeram7_128x64.lef", "fakeregfile_64x64.lef")]

# Instance prefixes of the design, in table order. Two-level entries win over one-level ones.
UNITS = [
    ("u_history_writer", "history"),
    ("u_history_read", "history"),
    ("u_correlator", "correlator array"),
    ("u_peak_picker", "peak picker"),
    ("u_verifier", "verifier job list and scheduler"),
    ("u_verifier.u_dft", "verifier DFT engine"),
    ("u_verifier.u_sss", "verifier SSS detector"),
    ("u_verifier.u_crs", "verifier CRS detector"),
    ("u_verifier.u_ram", "verifier RAM wrapper"),
    ("u_verifier.u_clock_gate", "verifier clock gate"),
    ("u_cell_state", "cell state"),
    ("u_report_port", "report port"),
    ("u_apb_regs", "APB registers and crossings"),
    ("u_dmtc_timer", "DMTC timer"),
    ("u_scheduler", "pass scheduler"),
    ("u_core_reset", "reset synchronizers"),
    ("u_apb_reset", "reset synchronizers"),
]
LOCKUP = "scan lockup latches"
SPARES = "spare cells"
CLOCK_TREE = "clock tree"
REPAIR = "hold and repair buffers"
UNATTRIBUTED = "unattributed"
CLOCK_PREFIXES = ("clkbuf", "clkload", "macro_clock_buffer", "pclk_delay")
REPAIR_PREFIXES = ("hold", "rebuffer", "split", "wire", "input", "output", "max_cap", "load_slew",
                   "synchronizer_delay", "remap", "eco_hold")
UNNAMED = re.compile(r"_\d+_$")
LABELS = dict(UNITS)


class NetlistError(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        master_name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and words[-1] != ";":
                    master_name = words[1]
                    master = {"class": "", "size": None, "pins": {}}
                    masters[master_name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                    master["pins"].setdefault(pin.split("[")[0], words[1])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master_name:
                        master = None
    for name, master in masters.items():
        if master["size"] is None:
            raise NetlistError(f"LEF master {name} has no SIZE")
    return masters


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\[[^\]\s]*\]"
                   r"|//[^\n]*|/\*.*?\*/|\S", re.S)


def bit_range(text):
    high, low = (int(value) for value in text[1:-1].split(":"))
    step = 1 if high >= low else -1
    return range(high, low - step, -step)


def read_netlist(path):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: ends early, expected {expected or 'more'}")
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}' near token {position} ('{token}')")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def net():
        name = take()
        if name[0].isdigit():
            return None
        if not (name[0] == "\\" or name[0].isalpha() or name[0] == "_"):
            raise NetlistError(f"{path}: bad net '{name}' near token {position}")
        name = name.lstrip("\\")
        if (peek() or "").startswith("["):
            name += take()
        return name

    take("module")
    design = take()
    take("(")
    while take() != ")":
        pass
    take(";")

    ports = {}
    instances = []
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            bits = None
            if (peek() or "").startswith("["):
                bits = bit_range(take())
            while True:
                name = take().lstrip("\\")
                if word != "wire":
                    for bit in ([f"{name}[{index}]" for index in bits] if bits else [name]):
                        ports[bit] = word
                if take() == ";":
                    break
            continue
        if not (word[0].isalpha() or word[0] == "_"):
            raise NetlistError(f"{path}: unexpected '{word}' near token {position}")
        name = take().lstrip("\\")
        take("(")
        pins = []
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            nets = []
            if peek() == "{":
                take("{")
                while True:
                    nets.append(net())
                    if take() == "}":
                        break
            elif peek() != ")":
                nets.append(net())
            take(")")
            pins.append((pin, [item for item in nets if item is not None]))
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        instances.append((name, word, pins))
    if peek() is not None:
        raise NetlistError(f"{path}: more than one module after {design}, the netlist must be flat")
    return design, ports, instances


# ATTRIBUTION
def named_unit(name):
    if "." in name:
        parts = name.split(".")
        if parts[0] == "u_verifier" and len(parts) > 2:
            return LABELS.get(f"u_verifier.{parts[1]}", f"verifier {parts[1]}")
        return LABELS.get(parts[0], parts[0])
    if name.startswith("scan_lockup_"):
        return LOCKUP
    if name.startswith("spare_"):
        return SPARES
    if name.startswith(CLOCK_PREFIXES):
        return CLOCK_TREE
    if name.startswith(REPAIR_PREFIXES):
        return REPAIR
    if "$_" in name:
        return "top level"
    return None


def physical_kind(name, master):
    kind = master["class"]
    if kind.startswith("ENDCAP") or (kind == "CORE WELLTAP" and name.startswith("PHY_EDGE_ROW")):
        return "endcap"
    if kind == "CORE WELLTAP":
        return "tap"
    if kind == "CORE SPACER":
        return "fill"
    return None


def attribute(ports, instances, masters):
    order = []
    for _, label in UNITS:
        if label not in order:
            order.append(label)

    cells = []          # (name, master name, unit)
    physical = Counter()
    macros = []
    drivers = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    sequential = set()
    walkable = set()
    for index, (name, master_name, pins) in enumerate(instances):
        master = masters.get(master_name)
        if master is None:
            raise NetlistError(f"{name}: no LEF for master {master_name}")
        kind = physical_kind(name, master)
        if kind:
            physical[kind] += 1
            continue
        if master["class"].startswith("BLOCK"):
            macros.append((name, master_name))
            sequential.add(index)
        elif "CLK" in master["pins"]:
            sequential.add(index)
        else:
            walkable.add(index)
        for pin, nets in pins:
            direction = master["pins"].get(pin) or master["pins"].get(pin.split("[")[0])
            if direction is None:
                raise NetlistError(f"{name}: master {master_name} has no pin {pin}")
            for net in nets:
                if direction == "OUTPUT":
                    if net in drivers:
                        raise NetlistError(f"net {net} has two drivers ({drivers[net]} and {index})")
                    drivers[net] = index
                elif direction == "INPUT":
                    loads[net].append(index)
                    inputs[index].append(net)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = "port"
        elif direction == "output":
            loads[port].append("port")
    floating = [net for net in loads if net not in drivers]
    if floating:
        raise NetlistError(f"{len(floating)} nets have loads but no driver, for example {floating[0]}")

    # Sinks are registers, latches and macros, numbered by unit so that a unit is one bit field.
    unit_of = {}
    for index, (name, _, _) in enumerate(instances):
        if index in sequential:
            unit_of[index] = named_unit(name)
    # A spare flip-flop that a metal revision uses is a sink of no unit: the gates that feed it
    # take the unit of the registers that they reach or that feed them.
    sinks = sorted((index for index in sequential if unit_of[index] and unit_of[index] != SPARES),
                   key=lambda index: (order.index(unit_of[index]) if unit_of[index] in order else len(order),
                                      unit_of[index], index))
    bit = {index: number for number, index in enumerate(sinks)}
    fields = {}
    for number, index in enumerate(sinks):
        low, high = fields.get(unit_of[index], (number, number))
        fields[unit_of[index]] = (min(low, number), max(high, number))
    sink_unit = [unit_of[index] for index in sinks]

    # Forward cones of every cell that is not a sink, leaves first.
    successors = defaultdict(set)
    direct = defaultdict(int)
    for net, driver in drivers.items():
        if driver not in walkable:
            continue
        for load in loads.get(net, ()):
            if load == "port":
                continue
            if load in sequential:
                if load in bit:
                    direct[driver] |= 1 << bit[load]
            else:
                successors[driver].add(load)
    predecessors = defaultdict(list)
    pending = {}
    for driver in walkable:
        pending[driver] = len(successors[driver])
        for successor in successors[driver]:
            predecessors[successor].append(driver)
    ready = [driver for driver in walkable if pending[driver] == 0]
    cone = {}
    while ready:
        driver = ready.pop()
        bits = direct[driver]
        for successor in successors[driver]:
            bits |= cone[successor]
        cone[driver] = bits
        for predecessor in predecessors[driver]:
            pending[predecessor] -= 1
            if pending[predecessor] == 0:
                ready.append(predecessor)
    if len(cone) != len(walkable):
        raise NetlistError(f"{len(walkable) - len(cone)} cells sit on combinational loops")

    # A cell that reaches no register (it drives only output ports, or nothing once repair has
    # taken over its load) goes with the registers that feed it, by the same rule.
    def feeding_unit(start):
        counts = Counter()
        stack = [start]
        seen = {start}
        while stack:
            for net in inputs[stack.pop()]:
                driver = drivers[net]
                if driver in sequential:
                    if unit_of[driver] and unit_of[driver] != SPARES:
                        counts[unit_of[driver]] += 1
                elif driver != "port" and driver not in seen:
                    seen.add(driver)
                    stack.append(driver)
        if not counts:
            return None
        return max(counts, key=lambda label: (counts[label], -fields[label][0]))

    shared = 0
    backward = 0
    for index, (name, master_name, _) in enumerate(instances):
        master = masters[master_name]
        if physical_kind(name, master) or master["class"].startswith("BLOCK"):
            continue
        unit = named_unit(name)
        walk = unit is None and index not in sequential and UNNAMED.match(name)
        if walk and not cone.get(index):
            unit = feeding_unit(index)
            backward += unit is not None
        elif walk:
            bits = cone[index]
            first = sink_unit[(bits & -bits).bit_length() - 1]
            last = sink_unit[bits.bit_length() - 1]
            unit = first
            if first != last:
                counts = {label: ((bits >> low) & ((1 << (high - low + 1)) - 1)).bit_count()
                          for label, (low, high) in fields.items()}
                reached = [label for label, count in counts.items() if count]
                unit = max(reached, key=lambda label: (counts[label], -fields[label][0]))
                shared += 1
        cells.append((name, master_name, unit))
    return order, cells, physical, macros, shared, backward


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat routed Verilog netlist")
    parser.add_argument("--lef", action="append", help="cell or macro LEF (default: ASAP7 L and SL cells, "
                        "the three macros)")
    parser.add_argument("--csv", help="write the table as CSV too")
    parser.add_argument("--instance-map", help="write instance,unit for every standard cell")
    parser.add_argument("--unattributed-ok", action="store_true",
                        help="list cells without a unit as a row instead of failing")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef or DEFAULT_LEFS)
        design, ports, instances = read_netlist(args.netlist)
        order, cells, physical, macros, shared, backward = attribute(ports, instances, masters)
    except (NetlistError, OSError) as error:
        sys.exit(f"unit_size: {error}")

    lost = [name for name, _, unit in cells if unit is None]
    if lost and not args.unattributed_ok:
        sys.exit(f"unit_size: {len(lost)} cells have no unit, for example {', '.join(lost[:5])}")

    count = Counter()
    area = Counter()
    for name, master_name, unit in cells:
        width, height = masters[master_name]["size"]
        count[unit or UNATTRIBUTED] += 1
        area[unit or UNATTRIBUTED] += width * height
    rows = [label for label in order if label in count]
    rows += sorted(label for label in count if label not in order and label not in
                   (LOCKUP, SPARES, CLOCK_TREE, REPAIR, UNATTRIBUTED))
    rows += [label for label in (LOCKUP, SPARES, CLOCK_TREE, REPAIR, UNATTRIBUTED) if label in count]
    total_count = sum(count.values())
    total_area = sum(area.values())
    table = [(label, count[label], 100.0 * count[label] / total_count, area[label],
              100.0 * area[label] / total_area) for label in rows]
    table.append(("total", total_count, 100.0, total_area, 100.0))

    header = ("Unit", "Cells", "Share of cells", "Area (um2)", "Share of area")
    print(f".. list-table:: Standard cells per unit of {design} ({args.netlist})")
    print("   :header-rows: 1")
    print("   :widths: 40 12 14 16 14")
    print()
    for row in [header] + [(label, f"{cells_}", f"{cell_share:.1f} %", f"{area_:.1f}", f"{area_share:.1f} %")
                           for label, cells_, cell_share, area_, area_share in table]:
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value}")
    print()
    macro_area = sum(masters[master]["size"][0] * masters[master]["size"][1] for _, master in macros)
    print(f"{shared} combinational cells reach registers of more than one unit and are counted with the unit "
          f"that has the most of them.")
    print(f"{backward} combinational cells reach no register and are counted with the unit of the registers "
          f"that feed them.")
    print(f"Left out: {physical['fill']} fill, {physical['tap']} tap and {physical['endcap']} endcap cells, "
          f"and {len(macros)} macros of {macro_area:.1f} um2.")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "cells", "cell_share", "area_um2", "area_share"])
            for label, cells_, cell_share, area_, area_share in table:
                writer.writerow([label, cells_, f"{cell_share:.2f}", f"{area_:.3f}", f"{area_share:.2f}"])
    if args.instance_map:
        rank = {label: number for number, label in enumerate(rows)}
        with open(args.instance_map, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "unit"])
            for name, _, unit in sorted(cells, key=lambda cell: rank[cell[2] or UNATTRIBUTED]):
                writer.writerow([name, unit or UNATTRIBUTED])


if __name__ == "__main__":
    main()
