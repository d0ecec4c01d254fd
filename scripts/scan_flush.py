#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

CHAIN_COUNT = 16
HALF_PERIOD_PS = 5000
PCLK_OFFSETS_PS = (3000, -3000)
CELL_LIBRARIES = (
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
)
OWN_MODELS = (
    "sim/icg_cell_model.sv",
    "sim/fakeram_256x64.sv",
    "sim/fakeram7_128x64.sv",
    "sim/fakeregfile_64x64.sv",
)
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*$")


def fail(message):
    print(f"scan_flush: FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5 or words[3] not in ("flop", "latch") or words[4] not in ("clk", "pclk"):
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            chain, position = int(words[0]), int(words[1])
            elements = chains.setdefault(chain, [])
            if position != len(elements):
                fail(f"{path}:{number}: position {position} out of order in chain {chain}")
            elements.append((words[2], words[3], words[4]))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path}: chains {sorted(chains)} instead of 0 to {CHAIN_COUNT - 1}")
    return chains


def check_structure(chains):
    lengths = []
    for chain, elements in sorted(chains.items()):
        flops = [element for element in elements if element[1] == "flop"]
        if not flops or elements[0][1] != "flop" or elements[-1][1] != "flop":
            fail(f"chain {chain} does not begin and end with a flip-flop")
        if ".sync_first" in flops[-1][0]:
            fail(f"chain {chain} ends on the synchronizer stage {flops[-1][0]}")
        for before, after in zip(elements, elements[1:]):
            if before[1] == "flop" and after[1] == "flop" and before[2] != after[2]:
                fail(f"chain {chain} goes from {before[0]} to {after[0]} across clocks without a lockup latch")
            if ".sync_first" in before[0]:
                prefix = before[0].split(".sync_first")[0]
                if not after[0].startswith(prefix + ".sync_second"):
                    fail(f"chain {chain}: {before[0]} is followed by {after[0]}, not by its second stage")
        lengths.append(len(flops))
    if max(lengths) > 1.1 * min(lengths):
        fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 10%")
    return lengths


def netlist_masters(path):
    masters = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                masters.add(match.group(1))
    return masters


def break_link(netlist, chains, target, out):
    chain, position = (int(word) for word in target.split(":"))
    elements = [element for element in chains[chain] if element[1] == "flop"]
    if not 2 <= position < len(elements):
        fail(f"--break {target}: position outside chain {chain}")
    victim = elements[position][0]
    source = elements[position - 2][0]
    with open(netlist) as handle:
        text = handle.read()
    source_net = re.search(r"\\" + re.escape(source) + r"\s+\([^;]*?\.QN\(([^)]+)\)", text, re.S)
    victim_cell = re.search(r"\\" + re.escape(victim) + r"\s+\([^;]*?;", text, re.S)
    if not source_net or not victim_cell:
        fail(f"--break {target}: {source} or {victim} not found in {netlist}")
    cell = victim_cell.group(0)
    broken_cell = re.sub(r"\.SI\([^)]+\)", f".SI({source_net.group(1)})", cell)
    broken = os.path.join(out, "broken.v")
    with open(broken, "w") as handle:
        handle.write(text[:victim_cell.start()] + broken_cell + text[victim_cell.end():])
    print(f"scan_flush: chain {chain} position {position} ({victim}) now reads {source}")
    return broken


def make_cell_models(out):
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    models = os.path.join(out, "cells.v")
    plain = []
    for name in CELL_LIBRARIES:
        source = os.path.join(platform, name)
        if not os.path.exists(source):
            fail(f"missing cell library {source}")
        target = os.path.join(out, name.removesuffix(".gz"))
        if name.endswith(".gz"):
            with open(target, "wb") as handle:
                subprocess.run(["gzip", "-dc", source], stdout=handle, check=True)
        else:
            shutil.copyfile(source, target)
        plain.append(target)
    # The clock gate has no function in Liberty, so it is left out here and taken from sim/.
    script = "read_liberty -ignore_miss_func -ignore_miss_dir " + " ".join(plain) + f"; write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(models):
        print(result.stdout + result.stderr)
        fail("the cell models could not be written")
    return models


def write_bench(out, lengths, masters, models_text):
    longest = max(lengths)
    stream_length = 2 * longest + 64
    cycles = stream_length + longest
    stimulus = [0] * cycles
    expected = [0] * cycles
    checked = [0] * cycles
    for chain, length in enumerate(lengths):
        stream = []
        for t in range(stream_length):
            if t < longest + 32:
                bit = ((t + chain) >> 1) & 1
            else:
                bit = 1 if t == longest + 32 + 3 * chain + 1 else 0
            stream.append(bit)
        for t, bit in enumerate(stream):
            stimulus[t] |= bit << chain
            sample = t + length - 1
            expected[sample] |= (bit ^ (length & 1)) << chain
            checked[sample] |= 1 << chain
    for name, words in (("stimulus", stimulus), ("expected", expected), ("checked", checked)):
        with open(os.path.join(out, f"{name}.hex"), "w") as handle:
            handle.write("".join(f"{word:04x}\n" for word in words))

    stubs = []
    defined = set(re.findall(r"^module\s+(\w+)", models_text, re.M))
    for master in sorted(masters):
        if master in defined or master == "drsd":
            continue
        if PHYSICAL_ONLY.match(master):
            stubs.append(f"module {master};\nendmodule\n")
    with open(os.path.join(out, "physical_cells.v"), "w") as handle:
        handle.write("\n".join(stubs))

    bench = f"""`timescale 1ps/1ps
module flush_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [15:0] stimulus [{cycles}];
  logic [15:0] expected [{cycles}];
  logic [15:0] checked [{cycles}];
  int pclk_offset;
  int mismatches = 0;
  int compares = 0;

  drsd dut (
    .clk(clk), .rst_n(1'b1),
    .rx0_valid(1'b0), .rx0_data('0), .rx1_valid(1'b0), .rx1_data('0),
    .rx2_valid(1'b0), .rx2_data('0), .rx3_valid(1'b0), .rx3_data('0),
    .rx_time('0), .rpt_valid(), .rpt_data(), .rpt_ready(1'b1),
    .pclk(pclk), .presetn(1'b1), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr('0), .apb_pwdata('0), .apb_prdata(), .apb_pready(), .apb_pslverr(), .irq(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CLOCKS
  // clk rises at 5 ns + 10 ns * k, pclk pclk_offset later.
  always #{HALF_PERIOD_PS} clk = ~clk;
  initial begin
    if (!$value$plusargs("pclk_offset=%d", pclk_offset))
      pclk_offset = 0;
    #({HALF_PERIOD_PS} + pclk_offset);
    forever begin
      pclk = 1'b1;
      #{HALF_PERIOD_PS};
      pclk = 1'b0;
      #{HALF_PERIOD_PS};
    end
  end

  // SHIFT
  // A bit goes in 4.5 ns before the clk edge of its cycle and the outputs are read 4.5 ns
  // after it, clear of both clocks' edges.
  initial begin
    $readmemh("stimulus.hex", stimulus);
    $readmemh("expected.hex", expected);
    $readmemh("checked.hex", checked);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #500;
      scan_in = stimulus[cycle];
      #9000;
      for (int chain = 0; chain < 16; chain++) begin
        if (checked[cycle][chain]) begin
          compares++;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            mismatches++;
            if (mismatches <= 10)
              $display("flush: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected[cycle][chain]);
          end
        end
      end
      #500;
    end
    $display("flush: pclk offset %0d ps, %0d compares, %0d mismatches", pclk_offset, compares, mismatches);
    if (mismatches != 0 || compares != {sum(stream_length for _ in lengths)})
      $fatal(1, "flush failed");
    $display("FLUSH PASS");
    $finish;
  end

endmodule
"""
    with open(os.path.join(out, "flush_tb.sv"), "w") as handle:
        handle.write(bench)
    return sum(stream_length for _ in lengths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--break", dest="break_at")
    parser.add_argument("--simulate", required=True, help="simulator command line, run in the output folder")
    options = parser.parse_args()

    for path in (options.netlist, options.chains, *OWN_MODELS):
        if not os.path.exists(path):
            fail(f"missing {path}")
    for tool in ("yosys", shlex.split(options.simulate)[0]):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    os.makedirs(options.out, exist_ok=True)
    result_file = os.path.join(options.out, "result.txt")
    if os.path.exists(result_file):
        os.remove(result_file)

    chains = read_chains(options.chains)
    lengths = check_structure(chains)
    print(f"scan_flush: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flip-flops, "
          f"{sum(lengths)} in all")

    netlist = options.netlist
    if options.break_at:
        netlist = break_link(netlist, chains, options.break_at, options.out)
    masters = netlist_masters(netlist)
    with open(options.netlist) as handle:
        text = handle.read()
    missing = [name for chain in chains.values() for name, _, _ in chain if "\\" + name + " " not in text and " " + name + " " not in text]
    if missing:
        fail(f"{len(missing)} chain elements are not in {options.netlist}, first {missing[0]}")

    models = make_cell_models(options.out)
    with open(models) as handle:
        models_text = handle.read()
    total = write_bench(options.out, lengths, masters, models_text)

    files = [os.path.abspath(path) for path in (models, os.path.join(options.out, "physical_cells.v"), *OWN_MODELS,
                                                   netlist, os.path.join(options.out, "flush_tb.sv"))]
    with open(os.path.join(options.out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Flip-flops start unknown in the four-state simulation, so an x that leaves a chain fails.
    for offset in PCLK_OFFSETS_PS:
        command = [*shlex.split(options.simulate), "-f", "files.f", "--top", "flush_tb", "--seed", "1",
                   f"+pclk_offset={offset}"]
        result = subprocess.run(command, cwd=options.out, capture_output=True, text=True)
        with open(os.path.join(options.out, f"offset_{offset}.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        print("".join(line + "\n" for line in result.stdout.splitlines() if line.startswith("flush")), end="")
        if result.returncode != 0 or "FLUSH PASS" not in result.stdout:
            fail(f"chains do not shift with pclk {offset} ps from clk, see {options.out}/offset_{offset}.log")
    print(f"scan_flush: PASS, {total} bits checked at each of {len(PCLK_OFFSETS_PS)} pclk offsets")
    with open(result_file, "w") as handle:
        handle.write("pass\n")


if __name__ == "__main__":
    main()
