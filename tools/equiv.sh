#!/bin/bash
set -euo pipefail

level=$1
config=${2:-$([ "$level" = ulc ] && echo design.json || echo designs/$level.json)}
# a placed or routed netlist carries the scan chains, which the RTL lacks; the fourth argument
# names its work folder below build/LEVEL
netlist=${3:-build/$level/synth.v}
scan=$([ "$netlist" = "build/$level/synth.v" ] && echo no || echo yes)
root=$(pwd)
work=$(realpath build)/$level/${4:-equiv$([ "$scan" = yes ] && echo _place || true)}
mkdir -p "$work/inputs"

mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$config")
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in L R SL; do
  libs+=("$nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
  for group in INVBUF AO OA SIMPLE; do
    libs+=("$(ls "$nldm"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz | head -n 1)")
  done
done
libs+=("$nldm/fakeram_256x128.lib" "$nldm/fakeram_256x64.lib")

boxes=()
clocks="['clk']"
rules=""
if [ "$level" = ulc ]; then
  boxes=(--blackbox ulc_lane)
  clocks="['clk', 'pclk']"
  # glitches and crossings between the two clocks are left to the crossing check
  rules="control_rule: off"
fi

# the checker refuses links and inputs in its own folder
cp "$root/$netlist" "$work/inputs/synth.v"
remove=()
constants=""
if [ "$scan" = yes ]; then
  # compared in functional mode, with the chain outputs taken off both sides
  remove=(--remove-port scan_out)
  constants="constants: {${EQUIV_CONSTANTS:-scan_en: 0, test_mode: 0}}"
  python3 - "$work/inputs/synth.v" "$level" <<'PY'
import re, sys
path, top = sys.argv[1], sys.argv[2]
text = open(path).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text = re.sub(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(path, "w").write(text)
PY
fi
rm -rf "$work/inputs/stages"
cp -r "$root/build/$level/stages" "$work/inputs/stages"
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
(cd "$root" && ${SYNTH:-gatesyn} ref --top "$level" "${lib_args[@]}" "${boxes[@]}" "${remove[@]}" \
  --findings "$work/inputs/ref.findings" -o "$work/inputs/ref.v" "${files[@]}")

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/synth.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
hints: ['inputs/stages']
threads: 4
budget_wall_s: 3600
report_json: 'equiv.json'
log_file: 'equiv.log'
$rules
$constants
EOF
cd "$work"
${EQUIV:-eqcheck} --config job.yaml
