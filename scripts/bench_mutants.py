#!/usr/bin/env python3
"""Run the bench on hand-written mutants of one RTL file, each of which the bench must catch.

A list (JSON: file, runs, mutants with name, why and changes) names the changes. Each mutant is
simulated with scripts/port_compare.py against the unchanged RTL, in the list's runs from one
start. A list with "unit": true also runs the unit testbench of the APB registers
(scripts/apb_irq_unit.py) on each copy. A mutant is caught when the bench or the unit test fails
on the copy; the unchanged RTL must pass both. The script exits 1 when a mutant is not caught and
2 when a run can't be judged.
"""
import argparse
import collections
import json
import os
import subprocess
import sys

UNIT_BENCH = "tests/apb_irq_tb.sv"
LABELS = {True: "fails on the copy", False: "passes on the copy", None: "UNDECIDED"}


# Unit test on a copy with the changes; True when it fails there, False when it passes, None when
# its run can't be judged.
def unit_run(options, target, changes, out):
    command = [sys.executable, os.path.join(os.path.dirname(__file__), "apb_irq_unit.py"),
               "--simulate", options.unit_simulate, "--design", options.design, "--out", out,
               "--file", target, "--seed", options.seed]
    for old, new in changes:
        command += ["--change", old, new]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "unit.txt"), "w") as handle:
        handle.write(output)
    lines = output.splitlines()
    passes = [line for line in lines if line.startswith("apb_irq: PASS")]
    failures = [line for line in lines if line.startswith("apb_irq: FAIL ")]
    if result.returncode == 0 and passes and any(line.startswith("apb_irq_unit: PASS") for line in lines):
        return False, passes[0]
    if result.returncode == 1 and failures:
        return True, failures[0]
    return None, f"no verdict (exit {result.returncode}), see {os.path.join(out, 'unit.txt')}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutants", help="JSON list of mutants")
    parser.add_argument("--simulate", required=True, help="simulator command line, as port_compare.py takes it")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--unit-simulate", help="simulator command line of the unit test, for a list with unit")
    options = parser.parse_args()

    with open(options.mutants) as handle:
        plan = json.load(handle)
    for key in ("file", "runs", "mutants"):
        if not plan.get(key):
            print(f"bench_mutants: ERROR: {options.mutants} has no {key}")
            return 2
    unit = plan.get("unit", False)
    if unit and not options.unit_simulate:
        print(f"bench_mutants: ERROR: {options.mutants} asks for the unit test and --unit-simulate is missing")
        return 2
    # The unit runs go to the folder unit, which a mutant of that name would empty.
    if unit and any(mutant["name"] == "unit" for mutant in plan["mutants"]):
        print(f"bench_mutants: ERROR: {options.mutants} names a mutant unit")
        return 2
    os.makedirs(options.out, exist_ok=True)

    # The unit test must pass on the unchanged RTL before a failure on a copy means anything.
    if unit:
        verdict, text = unit_run(options, plan["file"], [], os.path.join(options.out, "unit", "rtl"))
        print(f"bench_mutants: unit test on the unchanged RTL: {text}")
        if verdict is not False:
            print("bench_mutants: ERROR: the unit test does not pass on the unchanged RTL")
            return 2

    missed, undecided = [], []
    caught_by = collections.defaultdict(list)
    for mutant in plan["mutants"]:
        name = mutant["name"]
        command = [sys.executable, os.path.join(os.path.dirname(__file__), "port_compare.py"),
                   "--simulate", options.simulate, "--design", options.design, "--jobs", "1",
                   "--out", os.path.join(options.out, name), "--file", plan["file"],
                   "--runs", *plan["runs"], "--seeds", options.seed]
        for old, new in mutant["changes"]:
            command += ["--change", old, new]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(options.out, f"{name}.txt"), "w") as handle:
            handle.write(output)
        verdicts = [line for line in output.splitlines() if line.startswith("port_compare: +")]
        if result.returncode == 2 or len(verdicts) != len(plan["runs"]):
            bench = None
        else:
            bench = all("bench fails on the copy" in line for line in verdicts)
        caught_by[("bench", bench)].append(name)
        states = [bench]
        if unit:
            unit_verdict, unit_text = unit_run(options, plan["file"], mutant["changes"],
                                               os.path.join(options.out, "unit", name))
            caught_by[("unit", unit_verdict)].append(name)
            states.append(unit_verdict)

        if None in states:
            undecided.append(name)
            state = "UNDECIDED"
        elif any(states):
            state = "caught"
        else:
            missed.append(name)
            state = "NOT CAUGHT"
        print(f"bench_mutants: {name}: {state} ({mutant['why']})")
        print(f"    bench: {LABELS[bench]}")
        for line in verdicts:
            print(f"        {line.split(': ', 1)[1]}")
        if unit:
            print(f"    unit: {LABELS[unit_verdict]}")
            print(f"        {unit_text}")
    total = len(plan["mutants"])
    print(f"bench_mutants: bench {len(caught_by[('bench', True)])} of {total} caught by {' '.join(plan['runs'])}")
    if unit:
        print(f"bench_mutants: unit {len(caught_by[('unit', True)])} of {total} caught by {UNIT_BENCH}")
    print(f"bench_mutants: {total - len(missed) - len(undecided)} of {total} caught")
    if undecided:
        print(f"bench_mutants: ERROR: not judged: {' '.join(undecided)}")
        return 2
    if missed:
        print(f"bench_mutants: FAIL: not caught: {' '.join(missed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
