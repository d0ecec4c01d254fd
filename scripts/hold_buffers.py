#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("FF", "TT", "SS")
PATH_FIELDS = ("start", "start_clock", "end", "end_clock", "role", "slack", "arrival", "required", "launch",
               "capture", "crpr", "hold_time", "uncertainty", "added", "cells", "launch_net", "capture_net")
NUMBERS = ("slack", "arrival", "required", "launch", "capture", "crpr", "hold_time", "uncertainty", "added")
HOLD_CELL = re.compile(r"^(hold[0-9]+|eco_hold_(shift|func)_[0-9]+)$")
CROSSING = ("u_apb_regs.u_config_crossing.", "u_apb_regs.u_status_crossing.")

FLOW = Path(__file__).resolve().parent.parent / "flow"
STAGES = ("tree", "route", "eco")

CLASSES = ("scan shift", "functional data", "clock-domain crossing", "macro input", "output port", "other")
CAUSES = ("skew", "short path", "margin", "met without")
SLACK_BINS = ((None, 0.0), (0.0, 10.0), (10.0, 20.0), (20.0, 40.0), (40.0, 60.0), (60.0, None))


class AnalysisError(Exception):
    pass


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def read_session(path, mode):
    if not path.is_file():
        raise AnalysisError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise AnalysisError(f"{path}: cut short (no end line)")
    session = {"pins": {}, "cells": {}, "through": {}, "paths": defaultdict(list), "source": None}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "source" and len(fields) == 5 and fields[1] == mode:
            session["source"] = {"database": fields[2], "extraction": fields[3], "constraints": fields[4]}
        elif kind == "pin" and len(fields) == 5:
            session["pins"][fields[1]] = tuple(fields[2:])
        elif kind == "cell" and len(fields) == 6:
            name, master, driver, loads, reached = fields[1:]
            session["cells"][name] = {"master": master, "driver": driver, "loads": loads.split(","),
                                      "reached": reached.split(",") if reached else []}
        elif kind == "through" and len(fields) == 3 and fields[2] == "none":
            session["through"][fields[1]] = None
        elif kind == "through" and len(fields) == 2 + len(PATH_FIELDS):
            session["through"][fields[1]] = make_path(fields[2:], mode, f"{path}:{number}")
        elif kind == "path" and len(fields) == 1 + len(PATH_FIELDS):
            record = make_path(fields[1:], mode, f"{path}:{number}")
            session["paths"][record["end"]].append(record)
        else:
            raise AnalysisError(f"{path}:{number}: unreadable line {line[:120]!r}")
    if session["source"] is None:
        raise AnalysisError(f"{path}: no source line for the {mode} mode")
    if not session["cells"]:
        raise AnalysisError(f"{path}: no hold cells")
    missing = set(session["cells"]) - set(session["through"])
    if missing:
        raise AnalysisError(f"{path}: no path search for {len(missing)} hold cells, such as {sorted(missing)[0]}")
    return session


def make_path(fields, mode, where):
    record = dict(zip(PATH_FIELDS, fields))
    try:
        for key in NUMBERS:
            record[key] = float(record[key])
    except ValueError as error:
        raise AnalysisError(f"{where}: {error}") from None
    record["mode"] = mode
    record["cells"] = [] if record["cells"] == "-" else record["cells"].split(",")
    record["data"] = record["arrival"] - record["launch"]
    record["skew"] = record["capture"] + record["crpr"] - record["launch"]
    record["bare"] = record["slack"] - record["added"]
    rebuilt = record["data"] - record["skew"] - record["uncertainty"] - record["hold_time"]
    if abs(rebuilt - record["slack"]) > 0.01:
        raise AnalysisError(f"{where}: slack {record['slack']} does not add up from its parts ({rebuilt:.3f})")
    return record


# The hold margins of the three repairs, read from the flow's scripts: after the tree, on global
# routes, and in the routed ECO, which keeps a wider one at macro pins.
def read_margins():
    found = {}
    for stage, script in (("tree", "cts.tcl"), ("route", "route.tcl")):
        text = (FLOW / script).read_text()
        margins = set(re.findall(r"^repair_timing -hold -hold_margin ([0-9.]+)\s*$", text, re.M))
        if re.search(r"^repair_timing -hold -hold_margin \$hold_margin\s*$", text, re.M):
            margins |= set(re.findall(r"^set hold_margin ([0-9.]+)\s*$", text, re.M))
        if len(margins) != 1:
            raise AnalysisError(f"{FLOW / script}: expected one hold margin, found {sorted(margins) or 'none'}")
        found[stage] = float(margins.pop())
    text = (FLOW / "eco.tcl").read_text()
    for key, name in (("eco", "hold_margin"), ("eco_macro", "macro_margin")):
        value = re.search(rf"^set {name} ([0-9.]+)\s*$", text, re.M)
        if not value:
            raise AnalysisError(f"{FLOW / 'eco.tcl'}: no {name}")
        found[key] = float(value.group(1))
    return found


def read_stages(tree_def):
    if not tree_def.is_file():
        raise AnalysisError(f"{tree_def}: missing")
    names = set()
    component = re.compile(r"^\s*-\s+(hold[0-9]+)\s")
    with tree_def.open() as handle:
        for line in handle:
            found = component.match(line)
            if found:
                names.add(found.group(1))
    return names


def read_signoff(timing):
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            path = timing / mode / corner / "sta.tsv"
            if not path.is_file():
                raise AnalysisError(f"{path}: missing")
            table = {}
            last = ""
            with path.open() as handle:
                for line in handle:
                    last = line.rstrip("\n")
                    if not line.startswith("slack\tmin\t"):
                        continue
                    fields = last.split("\t")
                    if len(fields) != 7:
                        raise AnalysisError(f"{path}: unreadable slack line {last[:120]!r}")
                    end, slack = fields[5], float(fields[4]) * 1000.0
                    table[end] = min(slack, table.get(end, slack))
            if last != "end" or not table:
                raise AnalysisError(f"{path}: cut short or without hold slacks")
            slacks[mode, corner] = table
    return slacks


def endpoint_kind(pin, pins):
    if pin not in pins:
        raise AnalysisError(f"{pin}: pin not described by the timing sessions")
    kind, first, second = pins[pin]
    if kind == "port":
        if second != "output":
            raise AnalysisError(f"{pin}: an input port as endpoint")
        return "port"
    if kind == "register":
        return second if second in ("D", "SI") else f"register {second}"
    if kind in ("macro", "logic"):
        return kind
    if kind == "clock_gate":
        return "clock gate"
    raise AnalysisError(f"{pin}: pin of unknown kind {kind}")


def chain_ends(name, cells):
    ends = []
    waiting = [name]
    seen = set()
    while waiting:
        cell = waiting.pop()
        if cell in seen:
            raise AnalysisError(f"{cell}: hold chain loops")
        seen.add(cell)
        for load in cells[cell]["loads"]:
            if instance(load) in cells:
                waiting.append(instance(load))
            else:
                ends.append(load)
    return ends


def chain_head(name, cells):
    driver = cells[name]["driver"]
    steps = 0
    while instance(driver) in cells:
        driver = cells[instance(driver)]["driver"]
        steps += 1
        if steps > len(cells):
            raise AnalysisError(f"{name}: hold chain loops")
    return driver


def stats(values):
    if not values:
        return None
    ordered = sorted(values)
    return {"n": len(ordered), "mean": statistics.fmean(ordered),
            "sd": statistics.pstdev(ordered) if len(ordered) > 1 else 0.0,
            "min": ordered[0], "median": statistics.median(ordered), "max": ordered[-1],
            "p5": ordered[int(0.05 * (len(ordered) - 1))], "p95": ordered[int(0.95 * (len(ordered) - 1))]}


def median(values):
    return f"{statistics.median(values):.1f}" if values else "-"


def table(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    for row in text[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def in_bin(value, low, high):
    return (low is None or value >= low) and (high is None or value < high)


def bin_label(low, high):
    if low is None:
        return f"below {high:g}"
    if high is None:
        return f"{low:g} and above"
    return f"{low:g} to {high:g}"


def analyse(args):
    margins = read_margins()
    sessions = {mode: read_session(getattr(args, mode), mode) for mode in MODES}
    tree_cells = read_stages(args.tree_def)
    signoff = read_signoff(args.signoff)
    cells = sessions["func"]["cells"]
    pins = dict(sessions["func"]["pins"])
    pins.update(sessions["shift"]["pins"])
    source = sessions["func"]["source"]
    if {key: source[key] for key in ("database", "extraction")} != \
            {key: sessions["shift"]["source"][key] for key in ("database", "extraction")}:
        raise AnalysisError("the func and shift sessions read different layouts")
    if set(cells) != set(sessions["shift"]["cells"]):
        raise AnalysisError("the func and shift sessions list different hold cells")
    for name, cell in cells.items():
        if not HOLD_CELL.match(name):
            raise AnalysisError(f"{name}: not a hold cell name")
        other = sessions["shift"]["cells"][name]
        if (cell["master"], cell["driver"], cell["loads"]) != (other["master"], other["driver"], other["loads"]):
            raise AnalysisError(f"{name}: connected differently in the two sessions")
        cell["stage"] = "eco" if name.startswith("eco_hold") else "tree" if name in tree_cells else "route"

    # ENDPOINTS OF EACH CELL
    # A chain that ends on logic takes the endpoints of its worst path through the cell.
    cell_ends = {}
    for name, cell in cells.items():
        ends = chain_ends(name, cells)
        cell["head"] = chain_head(name, cells)
        direct = [pin for pin in ends if endpoint_kind(pin, pins) != "logic"]
        cell["through_logic"] = len(direct) < len(ends)
        found = set(direct)
        if cell["through_logic"]:
            for mode in MODES:
                path = sessions[mode]["through"][name]
                if path is not None:
                    found.add(path["end"])
        if not found:
            raise AnalysisError(f"{name}: no endpoint found (loads {cells[name]['loads'][:3]}, no timed path through it)")
        for pin in found:
            if endpoint_kind(pin, pins) == "logic":
                raise AnalysisError(f"{name}: its path ends on the logic pin {pin}")
        cell_ends[name] = sorted(found)

    ends_cells = defaultdict(list)
    for name, ends in cell_ends.items():
        for pin in ends:
            ends_cells[pin].append(name)

    # CLASS, MODE AND CAUSE OF EACH ENDPOINT
    endpoints = {}
    for pin, names in ends_cells.items():
        kind = endpoint_kind(pin, pins)
        candidates = {mode: list(sessions[mode]["paths"].get(pin, [])) for mode in MODES}
        for mode in MODES:
            for name in names:
                path = sessions[mode]["through"][name]
                if path is not None and path["end"] == pin:
                    candidates[mode].append(path)
        crossing = [path for path in candidates["shift"] if path["start_clock"] != path["end_clock"]]
        touches = pin.startswith(CROSSING) or any(path["start"].startswith(CROSSING)
                                                  for mode in MODES for path in candidates[mode])
        if kind == "SI":
            group, mode = "scan shift", "shift"
        elif kind == "macro":
            group, mode = "macro input", "func"
        elif kind == "port":
            group, mode = "output port", "func"
        elif kind == "D" and (crossing or touches):
            group, mode = "clock-domain crossing", "shift" if crossing else "func"
        elif kind == "D":
            group, mode = "functional data", "func"
        else:
            group, mode = "other", "func"
        stages = {cells[name]["stage"] for name in names}
        threshold = max(margins["eco_macro" if stage == "eco" and kind == "macro" else stage] for stage in stages)
        record = {"pin": pin, "kind": kind, "class": group, "mode": mode, "cells": names, "threshold": threshold,
                  "clock_crossing": bool(crossing), "cause": "untimed", "critical": None}
        timed = candidates[mode]
        if timed:
            critical = min(timed, key=lambda path: (path["bare"], path["slack"]))
            record["critical"] = critical
            record["flow_slack"] = min(path["slack"] for path in timed)
            zero_skew = critical["bare"] + critical["skew"]
            if critical["bare"] >= threshold:
                record["cause"] = "met without"
            elif critical["bare"] >= 0.0:
                record["cause"] = "margin"
            elif zero_skew < 0.0:
                record["cause"] = "short path"
            else:
                record["cause"] = "skew"
        other = candidates["shift" if mode == "func" else "func"]
        record["other_bare"] = min(path["bare"] for path in other) if other else None
        record["signoff"] = signoff[mode, "FF"].get(pin)
        everywhere = [signoff[key][pin] for key in signoff if pin in signoff[key]]
        record["signoff_worst"] = min(everywhere) if everywhere else None
        endpoints[pin] = record

    # CLASS OF EACH CELL
    # A cell that reaches endpoints of several classes goes with the one whose path keeps the least
    # slack without its hold cells.
    for name, ends in cell_ends.items():
        def weight(pin):
            critical = endpoints[pin]["critical"]
            return critical["bare"] if critical else float("inf")
        chosen = min(ends, key=weight)
        cells[name]["class"] = endpoints[chosen]["class"]
        cells[name]["endpoint"] = chosen
        cells[name]["mixed"] = len({endpoints[pin]["class"] for pin in ends}) > 1
    return cells, endpoints, pins, source, margins


def report(args, cells, endpoints, pins, source, margins):
    # Cells are counted once, with the endpoint that decided their class.
    owners = Counter(cell["endpoint"] for cell in cells.values())

    def owned(group):
        return sum(owners[end["pin"]] for end in group)

    out = []
    title = f"Hold cells of the {args.title}"
    out += [title, "=" * len(title), ""]
    by_stage = Counter(cell["stage"] for cell in cells.values())
    uncertainty = sorted({f"{end['critical']['uncertainty']:.1f}" for end in endpoints.values() if end["critical"]})
    out.append(
        f"The layout holds {len(cells)} hold cells: {by_stage['tree']} from the repair after the clock tree "
        f"(margin {margins['tree']:g} ps), {by_stage['route']} from the repair on global routes "
        f"({margins['route']:g} ps), both named hold*, and {by_stage['eco']} from the routed ECO (eco_hold_*, "
        f"{margins['eco']:g} ps, {margins['eco_macro']:g} ps at macro pins). They sit on {len(endpoints)} "
        f"endpoints. The timing below is the flow's own at the FF corner, from the layout's database and "
        f"extraction with the libraries of the flow and the sign-off constraints of each mode (hold "
        f"uncertainty {' and '.join(uncertainty)} ps on the paths). Sign-off slacks are the hold slack of "
        f"every endpoint in the sign-off run's timing folder (sta.tsv of each mode and corner, timed on the "
        f"sign-off's own extraction).")
    out.append("")
    out.append(table(["Input", "File"], [["database", source["database"]], ["extraction", source["extraction"]],
                                         ["constraints", source["constraints"]], ["tree stage DEF", args.tree_def],
                                         ["sign-off timing", args.signoff]]))
    out.append("")

    out += ["Cells by master", "---------------", ""]
    masters = sorted({cell["master"] for cell in cells.values()})
    rows = []
    for master in masters:
        counts = [sum(1 for cell in cells.values() if cell["master"] == master and cell["stage"] == stage)
                  for stage in STAGES]
        rows.append([master] + counts + [sum(counts)])
    rows.append(["all"] + [by_stage[stage] for stage in STAGES] + [len(cells)])
    out.append(table(["Master", "After tree", "Global route", "ECO", "All"], rows))

    # PATH CLASS
    out += ["Path class", "----------", ""]
    out.append(
        "Each cell is followed forward along its chain of hold cells to the pins it drives, and back to the "
        "first driver that is not a hold cell. A chain that ends on logic takes the endpoint of the worst "
        "hold path through the cell in each mode. Classes go in this order: an SI pin is scan shift, a "
        "flip-flop D pin whose shift-mode path starts on the other clock, or that starts or ends in "
        "u_apb_regs.u_config_crossing or u_status_crossing, is a crossing, any other D pin is functional "
        "data, then macro input pins and output ports. Other holds clock gate enables and other register "
        "pins. A cell with endpoints of several classes goes with the endpoint that keeps the least slack "
        "without its hold cells.")
    out.append("")
    rows = []
    for group in CLASSES:
        group_cells = [cell for cell in cells.values() if cell["class"] == group]
        group_ends = [end for end in endpoints.values() if end["class"] == group]
        stage_counts = Counter(cell["stage"] for cell in group_cells)
        rows.append([group, len(group_cells)] + [stage_counts[stage] for stage in STAGES] +
                    [len(group_ends), f"{len(group_cells) / len(group_ends):.2f}" if group_ends else "-",
                     sum(1 for cell in group_cells if cell["through_logic"]),
                     sum(1 for cell in group_cells if cell["mixed"])])
    rows.append(["all", len(cells)] + [by_stage[stage] for stage in STAGES] +
                [len(endpoints), f"{len(cells) / len(endpoints):.2f}",
                 sum(1 for cell in cells.values() if cell["through_logic"]),
                 sum(1 for cell in cells.values() if cell["mixed"])])
    out.append(table(["Class", "Cells", "After tree", "Global route", "ECO", "Endpoints", "Cells/endpoint",
                      "Through logic", "Mixed"], rows))
    heads = Counter(pins[cell["head"]][0] for cell in cells.values())
    unknown = set(heads) - {"register", "macro", "port", "logic"}
    if unknown:
        raise AnalysisError(f"chain heads of unknown kind: {sorted(unknown)}")
    out.append(f"Chain heads: {heads['register']} chains start at a flip-flop output, {heads['macro']} at a "
               f"macro output, {heads['port']} at an input port and {heads['logic']} at a logic gate.")
    out.append("")

    # SCAN SHIFT DETAIL
    scan = [end for end in endpoints.values() if end["class"] == "scan shift" and end["critical"]]
    if scan:
        same = [end for end in scan if end["critical"]["launch_net"] == end["critical"]["capture_net"]]
        other = [end for end in scan if end["critical"]["launch_net"] != end["critical"]["capture_net"]
                 and not end["clock_crossing"]]
        crossing = [end for end in scan if end["clock_crossing"]]
        rows = []
        for label, group in (("same leaf clock net", same), ("another leaf, same clock", other),
                             ("other clock (clk and pclk)", crossing)):
            bare = [end["critical"]["bare"] for end in group]
            level = [end["critical"]["bare"] + end["critical"]["skew"] for end in group]
            rows.append([label, len(group), owned(group),
                         median([end["critical"]["skew"] for end in group]),
                         median([end["critical"]["data"] - end["critical"]["added"] for end in group]),
                         median(bare), sum(1 for value in bare if value < margins["tree"]),
                         sum(1 for value in level if value < margins["tree"]), sum(1 for value in bare if value < 5.0)])
        out += ["Scan shift paths by clock leaf", "------------------------------", ""]
        out.append("Launch and capture flip-flop of each scan shift endpoint's critical path, by the clock net at "
                   "their clock pins. Skew, bare data delay and bare slack (without the hold cells) are medians in "
                   f"ps. The last three columns count endpoints below {margins['tree']:g} ps of bare slack (the "
                   f"margin after the tree), below it at zero skew, and below 5 ps.")
        out.append("")
        out.append(table(["Launch and capture", "Endpoints", "Cells", "Skew", "Bare delay", "Bare slack",
                          f"Below {margins['tree']:g}", f"Below {margins['tree']:g} at zero skew", "Below 5"], rows))

    # CAUSE
    out += ["Cause", "-----", ""]
    out.append(
        "Each endpoint is timed in its mode (shift for SI pins and for crossings that only shift mode "
        "times, func for the rest) at FF. Of the worst four paths to it and the worst path through each of "
        "its cells, the critical path is the one with the least slack once the delay of its hold cells "
        "(cell and the wire it drives) is taken off. Skew is the capture clock arrival less the launch "
        "clock arrival less the reconvergence credit. The cause is:")
    out.append("")
    out.append(f"- met without: the bare path meets its repair margin ({margins['tree']:g} ps for cells placed "
               f"after the tree, {margins['route']:g} ps for those on global routes, {margins['eco']:g} ps for the "
               f"ECO's, {margins['eco_macro']:g} ps at macro pins). Where an endpoint has cells of several stages, "
               f"the widest margin counts.")
    out.append("- margin: the bare path meets at 0 ps but not at that margin.")
    out.append("- short path: the bare path fails even with zero skew (data delay below hold time plus "
               "uncertainty).")
    out.append("- skew: the bare path meets at zero skew, and the skew alone makes it fail.")
    out.append("")
    rows = []
    for group in CLASSES + ("all",):
        group_ends = [end for end in endpoints.values() if group in ("all", end["class"])]
        if not group_ends:
            continue
        for cause in CAUSES + ("untimed",):
            chosen = [end for end in group_ends if end["cause"] == cause]
            if not chosen:
                continue
            critical = [end["critical"] for end in chosen if end["critical"]]
            rows.append([group, cause, len(chosen), owned(chosen),
                         median([path["skew"] for path in critical]),
                         median([path["hold_time"] for path in critical]),
                         median([path["data"] - path["added"] for path in critical]),
                         median([path["added"] for path in critical]),
                         median([end["flow_slack"] for end in chosen if end["critical"]]),
                         median([end["signoff"] for end in chosen if end["signoff"] is not None])])
    out.append("Medians in ps. Slack is the flow's at FF with the hold cells, and the sign-off's at FF in the "
               "same mode. A cell that reaches several endpoints is counted once, with the endpoint that set its "
               "class.")
    out.append("")
    out.append(table(["Class", "Cause", "Endpoints", "Cells", "Skew", "Hold time", "Bare delay", "Added",
                      "Slack", "Sign-off slack"], rows))

    out.append("Start of the critical path, by endpoint:")
    out.append("")
    rows = []
    for group in CLASSES + ("all",):
        chosen = [end for end in endpoints.values() if group in ("all", end["class"]) and end["critical"]]
        if not chosen:
            continue
        starts = Counter(pins[end["critical"]["start"]][0] for end in chosen)
        if set(starts) - {"register", "macro", "port"}:
            raise AnalysisError(f"critical paths start on pins of kind {sorted(set(starts))}")
        by_cause = Counter(end["cause"] for end in chosen if pins[end["critical"]["start"]][0] == "port")
        rows.append([group, starts["register"], starts["macro"], starts["port"],
                     ", ".join(f"{cause} {count}" for cause, count in sorted(by_cause.items())) or "-"])
    out.append(table(["Class", "Flip-flop", "Macro", "Input port", "Input port causes"], rows))
    out.append("A path from an input port is launched at the clock arrival of the port's reference pin, the "
               "register nearest the tree's mean arrival, with no least input delay. Its skew is how much later "
               "than that mean the capturing register is clocked.")
    out.append("")
    out.append("Cells by the stage that placed them (an endpoint's cause applies to all of its cells):")
    out.append("")
    rows = []
    for stage in STAGES:
        counts = Counter(endpoints[cell["endpoint"]]["cause"] for cell in cells.values() if cell["stage"] == stage)
        rows.append([stage] + [counts[cause] for cause in CAUSES + ("untimed",)] + [sum(counts.values())])
    out.append(table(["Stage"] + list(CAUSES) + ["untimed", "All"], rows))
    doubtful = [end for end in endpoints.values() if end["cause"] in ("margin", "met without")
                and end["other_bare"] is not None and end["other_bare"] < 0.0]
    out.append(f"{len(doubtful)} of the endpoints found to meet without their hold cells in their own mode fail "
               f"without them in the other mode at FF.")
    out.append("")

    # MARGIN
    out += ["Endpoints below a repair margin", "-------------------------------", ""]
    out.append("Endpoints whose critical path without its hold cells falls below each margin, in the flow's FF "
               "timing. Below 0 ps an endpoint fails the sign-off's hold check, which holds the 8 ps uncertainty.")
    out.append("")
    limits = sorted({0.0, 5.0, margins["route"], margins["tree"]})
    rows = []
    for group in CLASSES + ("all",):
        chosen = [end for end in endpoints.values() if group in ("all", end["class"]) and end["critical"]]
        if not chosen:
            continue
        rows.append([group, len(chosen)] + [sum(1 for end in chosen if end["critical"]["bare"] < limit)
                                            for limit in limits])
    out.append(table(["Class", "Endpoints"] + [f"below {limit:g} ps" for limit in limits], rows))

    # SIGN-OFF SLACK
    out += ["Sign-off hold slack on endpoints with hold cells", "-------------------------------------------------", ""]
    missing = [end["pin"] for end in endpoints.values() if end["signoff"] is None]
    out.append(f"Sign-off FF slack in the endpoint's mode, in ps. {len(missing)} endpoints are not in the sign-off "
               f"report" + (f" (such as ``{missing[0]}``)." if missing else "."))
    out.append("")
    rows = []
    for group in CLASSES + ("all",):
        chosen = [end for end in endpoints.values() if group in ("all", end["class"]) and end["signoff"] is not None]
        if not chosen:
            continue
        values = [end["signoff"] for end in chosen]
        rows.append([group, len(chosen)] + [sum(1 for value in values if in_bin(value, low, high))
                                            for low, high in SLACK_BINS] +
                    [sum(1 for value in values if value > limit) for limit in (20, 40, 60)] +
                    [owned([end for end in chosen if end["signoff"] > 20])])
    out.append(table(["Class", "Endpoints"] + [bin_label(low, high) for low, high in SLACK_BINS] +
                     ["Above 20", "Above 40", "Above 60", "Cells above 20"], rows))
    worst = [end["signoff_worst"] for end in endpoints.values() if end["signoff_worst"] is not None]
    out.append(f"Over both modes and the three corners (FF, TT, SS) of the sign-off, {sum(1 for v in worst if v > 20)} "
               f"of these endpoints keep more than 20 ps everywhere, {sum(1 for v in worst if v > 40)} more "
               f"than 40 ps and {sum(1 for v in worst if v > 60)} more than 60 ps.")
    out.append("")

    # CORRELATION
    out += ["Flow against sign-off", "---------------------", ""]
    out.append("The same endpoints, sign-off FF slack less the flow's FF slack in the same mode, in ps.")
    out.append("")
    rows = []
    for mode in MODES + ("both",):
        for group in CLASSES + ("all",):
            chosen = [end for end in endpoints.values()
                      if group in ("all", end["class"]) and mode in ("both", end["mode"])
                      and end["signoff"] is not None and end["critical"]]
            found = stats([end["signoff"] - end["flow_slack"] for end in chosen])
            if not found or (group != "all" and found["n"] < 5):
                continue
            rows.append([mode, group, found["n"], f"{found['mean']:+.1f}", f"{found['sd']:.1f}",
                         f"{found['min']:+.1f}", f"{found['p5']:+.1f}", f"{found['median']:+.1f}",
                         f"{found['p95']:+.1f}", f"{found['max']:+.1f}"])
    out.append(table(["Mode", "Class", "Endpoints", "Mean", "SD", "Min", "5%", "Median", "95%", "Max"], rows))
    return "\n".join(out)


def write_endpoints(path, endpoints):
    columns = ["pin", "class", "kind", "mode", "cause", "cells", "threshold", "flow_slack", "signoff", "signoff_worst",
               "skew", "hold_time", "bare_delay", "added", "start", "start_clock", "end_clock"]
    lines = ["\t".join(columns)]
    for end in sorted(endpoints.values(), key=lambda end: end["pin"]):
        critical = end["critical"] or {}
        values = [end["pin"], end["class"], end["kind"], end["mode"], end["cause"], ",".join(end["cells"]),
                  end["threshold"], end.get("flow_slack", ""), end["signoff"], end["signoff_worst"],
                  critical.get("skew", ""), critical.get("hold_time", ""),
                  critical["data"] - critical["added"] if critical else "", critical.get("added", ""),
                  critical.get("start", ""), critical.get("start_clock", ""), critical.get("end_clock", "")]
        lines.append("\t".join("" if value is None else f"{value:.3f}" if isinstance(value, float) else str(value)
                               for value in values))
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Path class and cause of the hold cells of a finished layout.")
    parser.add_argument("--func", type=Path, required=True, help="timing session of the func mode")
    parser.add_argument("--shift", type=Path, required=True, help="timing session of the shift mode")
    parser.add_argument("--tree-def", type=Path, required=True, help="DEF written after the clock tree's repair")
    parser.add_argument("--signoff", type=Path, required=True, help="timing folder of the layout's sign-off run")
    parser.add_argument("--title", required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--endpoints", type=Path, help="table of every endpoint with hold cells")
    args = parser.parse_args()
    cells, endpoints, pins, source, margins = analyse(args)
    text = report(args, cells, endpoints, pins, source, margins)
    if args.endpoints:
        write_endpoints(args.endpoints, endpoints)
    args.report.write_text(text)
    print(text)


if __name__ == "__main__":
    try:
        main()
    except AnalysisError as error:
        print(f"hold_buffers: {error}", file=sys.stderr)
        sys.exit(1)
