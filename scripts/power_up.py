#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys

from four_state import MODELS

BENCH = "tests/power_up_tb.sv"
TOP = "power_up_tb"
START_STATES = ("unknown", "held_request", "early_send")
SEEDS = (1, 2, 3, 4, 5, 6, 7, 8)
RUN_SECONDS = 120   # a run takes well under a second


# Exit 1 when a run fails, 2 when a run can't be judged.
def stop(message):
    print(f"power_up: ERROR: {message}")
    sys.exit(2)


def run(command, folder, label, name):
    os.makedirs(folder)
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        stop(f"{label}: the simulation ran past {RUN_SECONDS} s")
    log = os.path.join(folder, "sim.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line[line.index("power_up: "):].replace(f"power_up: {label}:", f"power_up: {name}:")
             for line in result.stdout.splitlines() if "power_up: " in line]
    if result.returncode == 0 and any(line.startswith(f"power_up: {name}: PASS") for line in lines):
        print(lines[-1])
        return True
    if not any(line.endswith(" failures") for line in lines):
        stop(f"{label}: simulator exit {result.returncode} without a verdict, see {log}")
    for line in lines:
        print(line)
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command line, four states from x")
    parser.add_argument("--random-simulate", required=True,
                        help="simulator command line, the DUT in two states from a start drawn from --seed")
    parser.add_argument("--design", default="design.json", help="the design file that lists the RTL")
    parser.add_argument("--crossing", help="a config_crossing.sv to take in place of the design's")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    for simulate in (options.simulate, options.random_simulate):
        if shutil.which(shlex.split(simulate)[0]) is None:
            stop("the simulator is not installed")
    with open(options.design) as handle:
        files = json.load(handle)["files"]
    if options.crossing:
        matches = [path for path in files if os.path.basename(path) == "config_crossing.sv"]
        if len(matches) != 1:
            stop(f"{options.design} names {len(matches)} files called config_crossing.sv")
        files = [options.crossing if path == matches[0] else path for path in files]
    for path in (*MODELS, *files, BENCH):
        if not os.path.exists(path):
            stop(f"missing {path}")

    shutil.rmtree(options.out, ignore_errors=True)
    os.makedirs(options.out)
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in (*MODELS, *files, BENCH)))
    file_list = os.path.abspath(file_list)

    # Four-state runs from x and from the forced start states, then two-state runs from random
    # start states.
    failed = []
    for start in START_STATES:
        command = [*shlex.split(options.simulate), "-f", file_list, "--top", TOP, "--seed", "1", f"+start={start}"]
        if not run(command, os.path.join(options.out, start), start, start):
            failed.append(start)
    for seed in SEEDS:
        command = [*shlex.split(options.random_simulate), "-f", file_list, "--top", TOP, "--seed", str(seed),
                   "+start=random"]
        if not run(command, os.path.join(options.out, f"random_{seed}"), "random", f"random seed {seed}"):
            failed.append(f"random seed {seed}")

    runs = len(START_STATES) + len(SEEDS)
    if failed:
        print(f"power_up: FAIL on {options.design}: {len(failed)} of {runs} runs fail ({', '.join(failed)})")
        sys.exit(1)
    print(f"power_up: PASS on {options.design}, {runs} runs")


if __name__ == "__main__":
    main()
