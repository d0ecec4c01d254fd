#!/usr/bin/env python3
"""Run the bench on hand-written mutants of one RTL file, each of which the bench must catch.

A list (JSON: file, runs, mutants with name, why and changes) names the changes. Each mutant is
simulated with scripts/port_compare.py against the unchanged RTL, in the list's runs from one
start. A mutant is caught when the bench fails on the copy; the unchanged RTL must pass. The
script exits 1 when a mutant is not caught and 2 when a run can't be judged.
"""
import argparse
import json
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutants", help="JSON list of mutants")
    parser.add_argument("--simulate", required=True, help="simulator command line, as port_compare.py takes it")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", default="1")
    options = parser.parse_args()

    with open(options.mutants) as handle:
        plan = json.load(handle)
    for key in ("file", "runs", "mutants"):
        if not plan.get(key):
            print(f"bench_mutants: ERROR: {options.mutants} has no {key}")
            return 2
    os.makedirs(options.out, exist_ok=True)
    missed, undecided = [], []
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
            undecided.append(name)
            state = "UNDECIDED"
        elif all("bench fails on the copy" in line for line in verdicts):
            state = "caught"
        else:
            missed.append(name)
            state = "NOT CAUGHT"
        print(f"bench_mutants: {name}: {state} ({mutant['why']})")
        for line in verdicts:
            print(f"    {line.split(': ', 1)[1]}")
    total = len(plan["mutants"])
    print(f"bench_mutants: {total - len(missed) - len(undecided)} of {total} caught by {' '.join(plan['runs'])}")
    if undecided:
        print(f"bench_mutants: ERROR: not judged: {' '.join(undecided)}")
        return 2
    if missed:
        print(f"bench_mutants: FAIL: not caught: {' '.join(missed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
