#!/bin/bash
# Synthesized netlist against its RTL: tools/equiv.sh LEVEL FOLDER "LIBS" "BOXES" FILES...
set -euo pipefail

level=$1
folder=$(realpath "$2")
libs=$3
boxes=$4
shift 4

# eqcheck takes no link in a path and no input in its working folder
work=$folder/equiv
rm -rf "$work"
mkdir -p "$work/in"
cp "$folder/synth.v" "$work/in/synth.v"
cp -r "$folder/stages" "$work/in/stages"

# reference of the RTL, macros and the bank as boxes
lib_flags=()
for lib in $libs; do
  lib_flags+=(--lib "$lib")
done
box_flags=()
for box in $boxes; do
  box_flags+=(--blackbox "$box")
done
gatesyn ref --top "$level" "${lib_flags[@]}" "${box_flags[@]}" --ignore-assertions \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Both clocks at the top, where glitches and crossings are left to sign-off.
if [ "$level" = acq_top ]; then
  clocks="['core_clk', 'hclk']"
  controls="control_rule: off"
else
  clocks="['core_clk']"
  controls=""
fi
lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $clocks
hints: ['in/stages']
budget_wall_s: 3600
threads: 4
report_json: report.json
$controls
EOF

cd "$work"
eqcheck --config job.yaml
