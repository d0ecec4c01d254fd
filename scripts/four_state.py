#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

from scan_flush import OWN_MODELS, PHYSICAL_ONLY, make_cell_models, netlist_masters

MODELS = (
    "sim/icg_cell_model.sv",
    "sim/tie_cell_models.sv",
    "sim/fakeram_256x64.sv",
    "sim/fakeram7_128x64.sv",
    "sim/fakeregfile_64x64.sv",
)
BENCH = "tests/four_state_tb.sv"


def fail(message):
    print(f"four_state: FAIL: {message}")
    sys.exit(1)


# A copy of one RTL file loses the reset of one register: its first assignment, which is
# the one in the reset branch, becomes one that holds the value, so that an if without
# an else stays legal.
def remove_reset(target, out):
    path, signal = target.split(":")
    with open(path) as handle:
        lines = handle.readlines()
    pattern = re.compile(r"^(\s*)" + re.escape(signal) + r"\s*<=.*$")
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            print(f"four_state: {path}:{index + 1} left out: {line.strip()}")
            lines[index] = f"{match.group(1)}{signal} <= {signal};\n"
            break
    else:
        fail(f"no assignment to {signal} in {path}")
    copy = os.path.join(out, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.writelines(lines)
    return path, copy


# A netlist runs on the kit's cell models, written from Liberty, and the models in sim/ of the
# clock gate and the macros. Filler, tap and decap cells of a layout netlist get empty modules.
def netlist_files(netlist, out):
    for path in (netlist, *OWN_MODELS):
        if not os.path.exists(path):
            fail(f"missing {path}")
    if shutil.which("yosys") is None:
        fail("yosys is not installed")
    models = make_cell_models(out)
    defined = set()
    for path in (models, *OWN_MODELS):
        with open(path) as handle:
            defined.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    stubs = []
    for master in sorted(netlist_masters(netlist) - defined - {"drsd"}):
        if not PHYSICAL_ONLY.match(master):
            fail(f"no simulation model for {master}")
        stubs.append(f"module {master};\nendmodule\n")
    physical = os.path.join(out, "physical_cells.v")
    with open(physical, "w") as handle:
        handle.write("\n".join(stubs))
    return [models, physical, *OWN_MODELS, netlist]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command line, run in the output folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-reset", help="FILE:REGISTER, for a copy of the RTL that must fail")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--design", default="design.json", help="the design file that lists the RTL")
    parser.add_argument("--netlist", help="a synthesized or layout netlist to run instead of the RTL")
    parser.add_argument("--stitched", action="store_true", help="the netlist's scan chains are stitched")
    options = parser.parse_args()
    if options.netlist and options.remove_reset:
        parser.error("--remove-reset takes the RTL, not a netlist")
    if options.stitched and not options.netlist:
        parser.error("--stitched needs --netlist")

    if shutil.which(shlex.split(options.simulate)[0]) is None:
        fail("the simulator is not installed")
    os.makedirs(options.out, exist_ok=True)
    result_file = os.path.join(options.out, "result.txt")
    if os.path.exists(result_file):
        os.remove(result_file)
    if not os.path.exists(BENCH):
        fail(f"missing {BENCH}")
    if options.netlist:
        files = netlist_files(options.netlist, options.out)
    else:
        with open(options.design) as handle:
            files = json.load(handle)["files"]
        for path in (*files, *MODELS):
            if not os.path.exists(path):
                fail(f"missing {path}")
        if options.remove_reset:
            original, copy = remove_reset(options.remove_reset, options.out)
            files = [copy if path == original else path for path in files]
        files = [*MODELS, *files]

    with open(os.path.join(options.out, "files.f"), "w") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in (*files, BENCH)))
    command = [*shlex.split(options.simulate), "-f", "files.f", "--top", "four_state_tb", "--seed", options.seed]
    if options.stitched:
        command.append("+stitched")
    start = time.monotonic()
    result = subprocess.run(command, cwd=options.out, capture_output=True, text=True)
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    with open(os.path.join(options.out, "sim.log"), "w") as log:
        log.write(output)
    print("".join(line + "\n" for line in output.splitlines() if "four_state: " in line), end="")
    print(f"four_state: {options.netlist or options.design} simulated in {seconds:.1f} s")
    if result.returncode != 0 or "four_state: PASS" not in result.stdout:
        fail(f"simulator exit {result.returncode}, see {options.out}/sim.log")
    with open(result_file, "w") as handle:
        handle.write("pass\n")


if __name__ == "__main__":
    main()
