#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys

MODULES = ("sync_bit.sv", "status_crossing.sv")
BENCH = "tests/status_crossing_tb.sv"
TOP = "status_crossing_tb"
RUN_SECONDS = 120   # a run takes a few seconds


# Exit 1 when the testbench reports a failure, 2 when the run can't be judged.
def stop(message):
    print(f"status_crossing_unit: ERROR: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command line, run in the output folder")
    parser.add_argument("--design", default="design.json", help="the design file that lists the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--crossing", help="a status_crossing.sv to take in place of the design's")
    parser.add_argument("--seed", default="1")
    options = parser.parse_args()

    command = shlex.split(options.simulate)
    if shutil.which(command[0]) is None:
        stop("the simulator is not installed")
    with open(options.design) as handle:
        design_files = json.load(handle)["files"]
    files = []
    for name in MODULES:
        matches = [path for path in design_files if os.path.basename(path) == name]
        if len(matches) != 1:
            stop(f"{options.design} names {len(matches)} files called {name}")
        files.append(options.crossing if options.crossing and name == "status_crossing.sv" else matches[0])
    for path in (*files, BENCH):
        if not os.path.exists(path):
            stop(f"missing {path}")

    shutil.rmtree(options.out, ignore_errors=True)
    os.makedirs(options.out)
    with open(os.path.join(options.out, "files.f"), "w") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in (*files, BENCH)))

    log = os.path.join(options.out, "sim.log")
    try:
        result = subprocess.run([*command, "-f", "files.f", "--top", TOP, "--seed", options.seed], cwd=options.out,
                                capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        stop(f"the simulation ran past {RUN_SECONDS} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)

    lines = [line for line in result.stdout.splitlines() if line.startswith("status_crossing:")]
    for line in lines:
        if "FAIL" not in line:
            print(line)
    failed = [line for line in lines if "FAIL" in line]
    for line in failed[:20]:
        print(line)
    if len(failed) > 20:
        print(f"status_crossing: ... {len(failed) - 20} more in {log}")
    passed = result.returncode == 0 and any(line.startswith("status_crossing: PASS") for line in lines)
    if passed and not failed:
        print(f"status_crossing_unit: PASS on {options.design}")
        return
    if not failed and not any("runs fail" in line for line in lines):
        stop(f"simulator exit {result.returncode} without a verdict, see {log}")
    print(f"status_crossing_unit: FAIL on {options.design}")
    sys.exit(1)


if __name__ == "__main__":
    main()
