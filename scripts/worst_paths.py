#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner of a sign-off run's timing reports."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
ARRIVAL = re.compile(r"^\s*(-?[\d.]+)\s+data arrival time")
PLAIN = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")

CHECKS = {"setup": ("SS",), "hold": ("FF", "TT", "SS")}


class ReportError(Exception):
    pass


def split_paths(text):
    paths = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
            paths.append(current)
        elif current is not None:
            current.append(line)
    return paths


def parse_path(lines, source):
    path = {"start": lines[0].split(":", 1)[1].strip(), "end": None, "slack": None,
            "launch": None, "capture": None, "external": 0.0, "stages": [], "check": 0.0,
            "edge": {"launch": 0.0, "capture": 0.0}}
    section = "launch"
    for line in lines[1:]:
        if line.startswith("Endpoint:"):
            path["end"] = line.split(":", 1)[1].strip()
            continue
        found = SLACK.match(line)
        if found:
            path["slack"] = float(found.group(1))
            break
        if ARRIVAL.match(line):
            section = "capture"
            continue
        if "data required time" in line or line.startswith("-----") or not line.strip():
            continue
        edge = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)", line)
        if edge:
            path["edge"]["launch" if section == "launch" else "capture"] = float(edge.group(2))
            continue
        if "external delay" in line:
            plain = PLAIN.match(line)
            path["external"] = float(plain.group(1))
            section = "data"
            continue
        if re.search(r"library (setup|hold) time", line):
            path["check"] = float(PLAIN.match(line).group(1))
            continue
        row = ROW.match(line)
        if not row:
            continue
        delay, time, pin, cell = float(row.group(4)), float(row.group(5)), row.group(7), row.group(8)
        if section == "launch":
            if pin.startswith(path["start"].split()[0] + "/"):
                path["launch"] = time
                section = "data"
            continue
        if section == "data":
            path["stages"].append((delay, pin, cell))
        elif section == "capture":
            path["capture"] = time
    if path["slack"] is None or path["end"] is None:
        raise ReportError(f"{source}: a path without endpoint or slack after {lines[0]!r}")
    return path


def cell_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def describe(path, kind):
    stages = [stage for stage in path["stages"] if stage[2]]
    data = sum(stage[0] for stage in path["stages"])
    cells = Counter(cell_name(stage[2]) for stage in stages)
    adders = sum(count for name, count in cells.items() if name.startswith(("FA", "HA", "MAJ")))
    largest = sorted(stages, reverse=True)[:2]
    parts = [f"data {data * 1000:.0f} ps over {len(stages)} cells"]
    if adders:
        parts.append(f"{adders} adder cells")
    parts.append("largest " + ", ".join(f"{cell_name(cell)} {delay * 1000:.0f}" for delay, _, cell in largest))
    if path["external"]:
        parts.append(f"input delay {path['external'] * 1000:.0f} ps")
    if path["launch"] is not None and path["capture"] is not None:
        skew = (path["capture"] - path["edge"]["capture"]) - (path["launch"] - path["edge"]["launch"])
        parts.append(f"clock skew {skew * 1000:+.0f} ps")
    parts.append(f"{kind} time {abs(path['check']) * 1000:.0f} ps")
    return "; ".join(parts)


def short(name):
    name = name.split("\n")[0]
    return re.sub(r"\s*\(.*\)$", "", name).replace("$_DFFE_PP_", "").replace("$_DFF_P_", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=Path, help="the timing folder of a sign-off run")
    parser.add_argument("--title", default="")
    parser.add_argument("--count", type=int, default=1, help="paths of distinct endpoints for each setup check")
    args = parser.parse_args()
    rows = []
    for mode in ("func", "shift"):
        for kind, corners in CHECKS.items():
            for corner in corners:
                report = args.timing / mode / corner / f"{kind}.rpt"
                if not report.is_file():
                    raise ReportError(f"{report}: missing")
                paths = [parse_path(lines, report) for lines in split_paths(report.read_text())]
                if not paths:
                    raise ReportError(f"{report}: no path")
                seen = set()
                for path in sorted(paths, key=lambda path: path["slack"]):
                    if path["end"] in seen or len(seen) == (args.count if kind == "setup" else 1):
                        continue
                    seen.add(path["end"])
                    rows.append((mode, corner, kind, path))
    print(f".. list-table:: Worst paths{' of ' + args.title if args.title else ''}")
    print("   :header-rows: 1\n")
    header = ("Mode", "Corner", "Check", "Slack (ps)", "Start", "End", "Made of")
    print("   * - " + "\n     - ".join(header))
    for mode, corner, kind, path in rows:
        row = (mode, corner, kind, f"{path['slack'] * 1000:+.1f}", f"``{short(path['start'])}``",
               f"``{short(path['end'])}``", describe(path, kind))
        print("   * - " + "\n     - ".join(row))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        sys.exit(1)
