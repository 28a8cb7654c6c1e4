#!/bin/bash
set -euo pipefail

level=$1
config=${2:-$([ "$level" = ulc ] && echo design.json || echo designs/$level.json)}
root=$(pwd)
work=$(realpath build)/$level/equiv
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
cp "$root/build/$level/synth.v" "$work/inputs/synth.v"
rm -rf "$work/inputs/stages"
cp -r "$root/build/$level/stages" "$work/inputs/stages"
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
(cd "$root" && ${SYNTH:-gatesyn} ref --top "$level" "${lib_args[@]}" "${boxes[@]}" \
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
EOF
cd "$work"
${EQUIV:-eqcheck} --config job.yaml
