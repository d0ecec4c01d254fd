#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys

MODELS = (
    "sim/icg_cell_model.sv",
    "sim/tie_cell_models.sv",
    "sim/fakeram_256x64.sv",
    "sim/fakeram7_128x64.sv",
    "sim/fakeregfile_64x64.sv",
)
BENCH = "tests/apb_irq_tb.sv"
TOP = "apb_irq_tb"
RUN_SECONDS = 300   # a run takes about 1 s


# Exit 1 when the testbench reports a failure, 2 when the run can't be judged.
def stop(message):
    print(f"apb_irq_unit: ERROR: {message}")
    sys.exit(2)


# The copy differs from the RTL in one file, and each text to replace must occur there exactly once.
def mutate(files, target, changes, out):
    matches = [path for path in files if os.path.basename(path) == target]
    if len(matches) != 1:
        stop(f"{target} names {len(matches)} files of the design")
    with open(matches[0]) as handle:
        text = handle.read()
    for old, new in changes:
        old = old.replace("\\n", "\n")
        new = new.replace("\\n", "\n")
        if text.count(old) != 1:
            stop(f"the text to replace occurs {text.count(old)} times in {matches[0]}: {old.strip()}")
        line = text[:text.index(old)].count("\n") + 1
        text = text.replace(old, new)
        print(f"apb_irq_unit: copy changes {matches[0]}:{line}")
        print(f"    from {' '.join(old.split())}")
        print(f"    to   {' '.join(new.split()) or '(nothing)'}")
    copy = os.path.join(out, "mutant", target)
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(text)
    return [os.path.abspath(copy) if path == matches[0] else path for path in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command line, run in the output folder")
    parser.add_argument("--design", default="design_final_m1.json", help="the design file that lists the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", default="apb_regs.sv", help="RTL file of the changes, by base name")
    parser.add_argument("--change", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="text of the file and its replacement, in the order given, with \\n for a new line")
    parser.add_argument("--seed", default="1")
    options = parser.parse_args()

    command = shlex.split(options.simulate)
    if shutil.which(command[0]) is None:
        stop("the simulator is not installed")
    with open(options.design) as handle:
        files = json.load(handle)["files"]
    for path in (*MODELS, *files, BENCH):
        if not os.path.exists(path):
            stop(f"missing {path}")

    shutil.rmtree(options.out, ignore_errors=True)
    os.makedirs(options.out)
    if options.change:
        files = mutate(files, options.file, options.change, options.out)
    with open(os.path.join(options.out, "files.f"), "w") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in (*MODELS, *files, BENCH)))

    log = os.path.join(options.out, "sim.log")
    try:
        result = subprocess.run([*command, "-f", "files.f", "--top", TOP, "--seed", options.seed],
                                cwd=options.out, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        with open(log, "w") as handle:
            handle.write(f"stopped after {RUN_SECONDS} s\n")
        stop(f"the run stopped after {RUN_SECONDS} s")
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)

    lines = [line.strip() for line in output.splitlines() if "apb_irq: " in line]
    print("".join(line + "\n" for line in lines), end="")
    passed = any(line.startswith("apb_irq: PASS") for line in lines)
    failed = any(line.startswith("apb_irq: FAIL") for line in lines)
    if result.returncode == 0 and passed and not failed:
        print(f"apb_irq_unit: PASS on {options.design}")
        return 0
    if failed:
        print(f"apb_irq_unit: FAIL on {options.design}, simulator exit {result.returncode}, see {log}")
        return 1
    stop(f"no verdict from the testbench, simulator exit {result.returncode}, see {log}")


if __name__ == "__main__":
    sys.exit(main())
