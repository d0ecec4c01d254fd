#!/usr/bin/env bash
set -euo pipefail
netlist=$1
file_list=$2
stages=$3
out=$(realpath -m "$4")
threads=${FLOW_THREADS:-4}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
root=$(pwd)

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real folder with every input one level below.
rm -rf "$out"
mkdir -p "$out/in/lib"
for lib in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_SS_nldm_*.lib.gz; do
    case $lib in *_250407*) continue ;; esac
    gunzip -c "$lib" > "$out/in/lib/$(basename "${lib%.gz}")"
done
cp "$lib_dir"/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$lib_dir"/fakeram_256x64.lib \
   "$lib_dir"/fakeram7_128x64.lib "$lib_dir"/fakeregfile_64x64.lib "$out/in/lib/"

# REFERENCE
mapfile -t files < "$file_list"
gatesyn ref --top drsd --threads "$threads" \
    --lib "$out/in/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
    --lib "$out/in/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib" \
    --lib "$out/in/lib/fakeram_256x64.lib" --lib "$out/in/lib/fakeram7_128x64.lib" \
    --lib "$out/in/lib/fakeregfile_64x64.lib" \
    --remove-port scan_out --findings "$out/in/reference.findings" \
    -o "$out/in/reference.v" "${files[@]}"

# The netlist's scan outputs become inner wires, since the RTL ties them low.
python3 - "$netlist" "$out/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end])
body = re.sub(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text[header_end:])
open(sys.argv[2], "w").write(header + body)
PYTHON

if [ -d "$stages" ]; then
    cp -r "$(realpath "$stages")" "$out/in/stages"
    hints="hints: ['in/stages']"
else
    hints=""
fi

# An x that the RTL leaves (a read past the end of an array) may take any value in the
# netlist; the findings name each one and the log repeats them.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$out/in/reference.findings"; then
    golden_x=dont_care
    echo "eqcheck.sh: the RTL leaves x, so golden_x is dont_care for:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$out/in/reference.findings"
fi

libs=$(cd "$out" && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)
cat > "$out/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'drsd'
verilog_design2_top: 'drsd'
liberty_files: [$libs]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 1800
$hints
YAML

cd "$out"
eqcheck --config job.yaml
