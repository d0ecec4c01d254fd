#!/usr/bin/env python3
import argparse
import concurrent.futures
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
TRACE = "tests/port_trace.sv"
RUN_SECONDS = 600   # a run takes about 5 s


def stop(message):
    print(f"port_compare: ERROR: {message}")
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
        print(f"port_compare: copy changes {matches[0]}:{line}")
        print(f"    from {' '.join(old.split())}")
        print(f"    to   {' '.join(new.split()) or '(nothing)'}")
    copy = os.path.join(out, "mutant", target)
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(text)
    return [copy if path == matches[0] else path for path in files]


def write_list(path, files):
    with open(path, "w") as handle:
        handle.write("".join(os.path.abspath(name) + "\n" for name in files))


def simulate(command, file_list, plusargs, log):
    try:
        result = subprocess.run([*command, "-f", file_list, "--top", "port_trace", *plusargs],
                                capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        with open(log, "w") as handle:
            handle.write(f"stopped after {RUN_SECONDS} s\n")
        return [], False, None
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)
    lines = output.splitlines()
    trace = [line for line in lines if line.startswith("PORT ")]
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    return trace, passed, result.returncode


def compare_run(command, lists, run, seed, period, out):
    name = run.replace("+", "").replace("=", "_").replace(" ", "_") + f".seed{seed}"
    plusargs = ["--seed", str(seed), *shlex.split(run), f"+period_ns={period}"]
    reference, reference_pass, reference_exit = simulate(command, lists[0], plusargs,
                                                         os.path.join(out, f"{name}.rtl.log"))
    mutant, mutant_pass, _ = simulate(command, lists[1], plusargs, os.path.join(out, f"{name}.copy.log"))
    if not reference_pass or reference_exit != 0 or not reference or not reference[-1].startswith("PORT end"):
        return run, None, f"the RTL's run did not pass (exit {reference_exit}), see {name}.rtl.log"
    if not mutant:
        return run, None, f"the copy's run printed no port, see {name}.copy.log"
    verdict = "passes" if mutant_pass else "fails"
    for index, line in enumerate(reference):
        if index >= len(mutant):
            return run, True, f"the copy's trace ends after {len(mutant)} of {len(reference)} lines, bench {verdict}"
        if mutant[index] != line:
            return run, True, (f"line {index + 1} differs, bench {verdict} on the copy\n"
                               f"        RTL  {line}\n        copy {mutant[index]}")
    if len(mutant) != len(reference):
        return run, True, f"the copy's trace has {len(mutant) - len(reference)} more lines, bench {verdict}"
    return run, False, f"{len(reference)} lines equal, bench {verdict} on the copy"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command line, run from the project root")
    parser.add_argument("--design", default="design_final.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--file", required=True, help="RTL file of the change, by base name")
    parser.add_argument("--change", nargs=2, action="append", required=True, metavar=("OLD", "NEW"),
                        help="text of the file and its replacement, in the order given, with \\n for a new line")
    parser.add_argument("--runs", nargs="*", help="plusargs of the runs, by default all of the design's bench")
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3], help="start values of each run")
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    command = shlex.split(options.simulate)
    if shutil.which(command[0]) is None:
        stop("the simulator is not installed")
    with open(options.design) as handle:
        design = json.load(handle)
    files = design["files"]
    bench = design["bench"]["files"]
    runs = options.runs or design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    for path in (*MODELS, *files, *bench, TRACE):
        if not os.path.exists(path):
            stop(f"missing {path}")

    shutil.rmtree(options.out, ignore_errors=True)
    os.makedirs(options.out)
    mutated = mutate(files, options.file, options.change, options.out)
    lists = (os.path.join(options.out, "rtl.f"), os.path.join(options.out, "copy.f"))
    write_list(lists[0], [*MODELS, *files, *bench, TRACE])
    write_list(lists[1], [*MODELS, *mutated, *bench, TRACE])

    pairs = [(run, seed) for run in runs for seed in options.seeds]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda pair: compare_run(command, lists, *pair, period, options.out), pairs))

    # Exit 1 when a port differs in any run, 2 when a run could not be judged.
    differs = False
    undecided = False
    for (run, seed), (_, verdict, text) in zip(pairs, results):
        label = {None: "UNDECIDED", True: "DIFFERS", False: "same"}[verdict]
        print(f"port_compare: {run} seed {seed}: {label}: {text}")
        differs |= verdict is True
        undecided |= verdict is None
    if undecided:
        print("port_compare: ERROR: a run could not be judged")
        sys.exit(2)
    if differs:
        print("port_compare: ports differ")
        sys.exit(1)
    print(f"port_compare: ports equal in all {len(runs)} runs from {len(options.seeds)} starts each")


if __name__ == "__main__":
    main()
