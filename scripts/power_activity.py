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

from scan_flush import OWN_MODELS, PHYSICAL_ONLY, make_cell_models
from unit_size import NetlistError, read_lef, read_netlist, DEFAULT_LEFS

TOP = "power_activity"
MONITOR = "nets"
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
SAIF_ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
ESCAPED = re.compile(r"\\(.)")
SPECIAL = re.compile(r"([^A-Za-z0-9_])")


def fail(message):
    print(f"power_activity: FAIL: {message}")
    sys.exit(1)


def read_design(path, test):
    with open(path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or fail(f"{path} has no bench")
    if f"+test={test}" not in bench.get("plusargs", []):
        fail(f"+test={test} is not one of the bench runs of {path}")
    periods = [clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(periods) != 1:
        fail(f"{path} does not give exactly one period for clk")
    data = bench.get("data") or fail(f"{path} names no case folder for the bench")
    return design["top"], bench["top"], bench["files"], data[0], periods[0]


# Net names as the simulator sees them inside the DUT: a port bit is a select of its port,
# anything else that is not a plain identifier is an escaped one.
def reference(net, ports):
    if net in ports and "[" in net:
        return net
    if PLAIN.match(net):
        return net
    return f"\\{net} "


def write_monitor(path, nets, ports, bench_top):
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write(f"module {TOP}_{MONITOR};\n")
        for net in nets:
            handle.write(f"  wire \\{net} = {TOP}.bench.dut.{reference(net, ports)};\n")
        handle.write("endmodule\n\n")
        handle.write(f"module {TOP};\n")
        handle.write(f"  {bench_top} bench ();\n")
        handle.write(f"  {TOP}_{MONITOR} {MONITOR} ();\n")
        handle.write("endmodule\n")


def read_net_activity(path):
    duration = None
    activity = {}
    scope = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE"):
                scope.append(line.split()[1])
            elif line.startswith("(") and scope == [TOP, MONITOR] and not line.startswith("(NET"):
                match = SAIF_ENTRY.match(line)
                if not match:
                    fail(f"{path}:{number}: cannot read '{line}'")
                name = ESCAPED.sub(r"\1", match.group(1))
                activity[name] = tuple(int(value) for value in match.group(2, 3, 4, 5))
    if not duration:
        fail(f"{path} gives no duration")
    if not activity:
        fail(f"{path} holds no net of {TOP}.{MONITOR}")
    return duration, activity


def escape(name):
    return SPECIAL.sub(r"\\\1", name)


def entry(name, values):
    low, high, unknown, toggles = values
    return f"({escape(name)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n"


# Each pin takes the activity of its net: the run has no delays, so a net and its pins switch
# together and no glitch is counted.
def write_pin_activity(path, design_top, duration, activity, ports, instances, masters):
    pins = 0
    with open(path, "w") as handle:
        handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "{design_top}")\n'
                     f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE {design_top}\n(NET\n")
        for port in ports:
            handle.write(entry(port, activity[port]))
        handle.write(")\n")
        for name, master, connections in instances:
            lines = []
            for pin, nets in connections:
                if len(nets) == 1 and f"{pin}[0]" not in masters[master]["pins"]:
                    lines.append(entry(pin, activity[nets[0]]))
                    continue
                width = sum(1 for key in masters[master]["pins"] if key.startswith(f"{pin}["))
                if len(nets) != width:
                    fail(f"{name}: {len(nets)} nets on bus pin {pin} of {width} bits")
                for index, net in enumerate(nets):
                    lines.append(entry(f"{pin}[{width - 1 - index}]", activity[net]))
            if lines:
                pins += len(lines)
                handle.write(f"(INSTANCE {escape(name)}\n(NET\n" + "".join(lines) + ")\n)\n")
        handle.write(")\n)\n")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat netlist of the layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True,
                        help=f"simulator command line, run in the output folder; it must write the activity "
                             f"of {TOP}.{MONITOR} to the file given by --activity")
    parser.add_argument("--activity", default="activity.saif", help="the simulator's activity file, in --out")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--test", default="workload", help="the bench run (+test=)")
    parser.add_argument("--seed", default="1")
    options = parser.parse_args()

    for path in (options.netlist, options.design, *OWN_MODELS):
        if not os.path.exists(path):
            fail(f"missing {path}")
    for tool in ("yosys", shlex.split(options.simulate)[0]):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    design_top, bench_top, bench_files, cases, period = read_design(options.design, options.test)
    for path in bench_files:
        if not os.path.exists(path):
            fail(f"missing {path}")
    os.makedirs(options.out, exist_ok=True)
    pin_file = os.path.join(options.out, "pins.saif")
    for stale in (pin_file, os.path.join(options.out, options.activity)):
        if os.path.exists(stale):
            os.remove(stale)

    # NETLIST AND MONITOR
    try:
        masters = read_lef(DEFAULT_LEFS)
        top, ports, instances = read_netlist(options.netlist)
    except (NetlistError, OSError) as error:
        fail(str(error))
    if top != design_top:
        fail(f"{options.netlist} holds {top}, not {design_top}")
    nets = set(ports)
    for name, master, connections in instances:
        if master not in masters:
            fail(f"{name}: no LEF for master {master}")
        for _, items in connections:
            nets.update(items)
    nets = sorted(nets)
    write_monitor(os.path.join(options.out, "monitor.sv"), nets, ports, bench_top)

    # MODELS
    models = make_cell_models(options.out)
    with open(models) as handle:
        defined = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    for path in OWN_MODELS:
        with open(path) as handle:
            defined.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    stubs = []
    for master in sorted({master for _, master, _ in instances} - defined):
        if not PHYSICAL_ONLY.match(master):
            fail(f"no simulation model for {master}")
        stubs.append(f"module {master};\nendmodule\n")
    with open(os.path.join(options.out, "physical_cells.v"), "w") as handle:
        handle.write("\n".join(stubs))
    files = [models, os.path.join(options.out, "physical_cells.v"), *OWN_MODELS, options.netlist, *bench_files,
             os.path.join(options.out, "monitor.sv")]
    with open(os.path.join(options.out, "files.f"), "w") as handle:
        handle.write("".join(os.path.abspath(path) + "\n" for path in files))

    # WORKLOAD RUN
    command = [*shlex.split(options.simulate), "-f", "files.f", "--top", TOP, "--seed", options.seed,
               f"+test={options.test}", f"+period_ns={period}", f"+cases_dir={os.path.abspath(cases)}"]
    with open(os.path.join(options.out, "command.txt"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    start = time.monotonic()
    log_path = os.path.join(options.out, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=options.out, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    with open(log_path) as handle:
        log_text = handle.read()
    if result.returncode != 0 or "BENCH PASS" not in log_text:
        fail(f"the {options.test} run did not pass (exit {result.returncode}), see {log_path}")
    cycles = re.search(r"^FIGURE cycles (\d+)", log_text, re.M)
    activity_path = os.path.join(options.out, options.activity)
    if not os.path.exists(activity_path):
        fail(f"the simulator wrote no {activity_path}")

    # PIN ACTIVITY
    duration, activity = read_net_activity(activity_path)
    missing = [net for net in nets if net not in activity]
    if missing:
        fail(f"{len(missing)} nets have no activity in {activity_path}, first {missing[0]}")
    unknown = sum(1 for values in activity.values() if values[2])
    pins = write_pin_activity(pin_file, design_top, duration, activity, ports, instances, masters)
    clock_toggles = activity["clk"][3] if "clk" in activity else 0
    print(f"power_activity: {options.test} run passed in {seconds:.0f} s, "
          f"{cycles.group(1) if cycles else 'unknown'} clk cycles, {duration / 1e3:.2f} ns from time 0")
    print(f"power_activity: clk toggled {clock_toggles} times, {clock_toggles * period * 500.0 / duration:.4f} "
          f"of twice a {period} ns period")
    print(f"power_activity: {len(nets)} nets, {pins} pins of {len(instances)} instances in {pin_file}")
    print(f"power_activity: {unknown} nets unknown for part of the run")


if __name__ == "__main__":
    main()
