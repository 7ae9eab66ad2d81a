#!/bin/bash
# Routed netlist against its RTL in functional mode:
# tools/equiv_final.sh [--expect-difference] LEVEL NETLIST STAGES FOLDER "LIBS" "BOXES" FILES...
set -euo pipefail

expect_difference=0
if [ "$1" = --expect-difference ]; then
  expect_difference=1
  shift
fi
level=$1
netlist=$2
stages=$3
libs=$5
boxes=$6
mkdir -p "$4"
folder=$(realpath "$4")
shift 6

scan_enable=scan_en
scan_outputs=scan_out
threads=${EQUIV_THREADS:-3}
budget=${EQUIV_BUDGET_S:-3600}

# eqcheck takes no link in a path and no input in its working folder
rm -rf "$folder"
mkdir -p "$folder/in"
cp -r "$stages" "$folder/in/stages"

# The RTL leaves the chains to the layout, so scan_out differs from the
# chains' ends. The copy keeps those nets as wires and the reference drops
# the ports.
python3 - "$netlist" "$folder/in/final.v" "$level" $scan_outputs <<'EOF'
import re
import sys

source, target, level, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r"^module (\S+) ?\((.*?)\);", text, re.M | re.S)
if not header or header[1] != level:
    sys.exit(f"{source}: first module is not {level}")
names = [name.strip() for name in header[2].split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"{source}: {level} has no port {port}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(2)] + kept + text[header.end(2):]

for port in ports:
    text, count = re.subn(rf"^ output (\[\d+:\d+\] )?{port};$", rf" wire \g<1>{port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: {count} output declarations of {port}")
open(target, "w").write(text)
EOF

# reference of the RTL without the scan outputs, macros and the bank as boxes
lib_flags=()
for lib in $libs; do
  lib_flags+=(--lib "$lib")
done
box_flags=()
for box in $boxes; do
  box_flags+=(--blackbox "$box")
done
port_flags=()
for port in $scan_outputs; do
  port_flags+=(--remove-port "$port")
done
gatesyn ref --top "$level" "${lib_flags[@]}" "${box_flags[@]}" "${port_flags[@]}" --ignore-assertions \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@"

# The top's stages were synthesized against the bank's Liberty view and
# define no bank module, so their copies get the boxes. Without them the
# checker leaves the stages out and the search takes about three times longer.
for stage in "$folder"/in/stages/*.v; do
  for box in $boxes; do
    if ! grep -q "^module $box\b" "$stage"; then
      cat "$folder/in/ref.v.boxes" >> "$stage"
      break
    fi
  done
done

# Scan enable held low, so each scan flop takes D. test_mode stays free,
# since it only holds the clock gates open in both designs.
if [ "$level" = acq_top ]; then
  clocks="['core_clk', 'hclk']"
  controls="control_rule: off"
else
  clocks="['core_clk']"
  controls=""
fi
lib_list=$(printf "'%s', " $libs)
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/final.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $clocks
constants: {$scan_enable: 0}
hints: ['in/stages']
budget_wall_s: $budget
threads: $threads
report_json: report.json
trace_vcd: difference.vcd
$controls
EOF

cd "$folder"
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck exit $status"

if [ $expect_difference -eq 0 ]; then
  exit $status
fi

# A broken netlist passes only on a difference with its witness. Exit 2
# (no answer), a refused input or a crash must not count as a catch.
python3 - "$status" <<'EOF'
import json
import os
import sys

status = int(sys.argv[1])
report = json.load(open("report.json"))
differences = report["comparison"]["differences"]
caught = (status == 1 and report["exit_code"] == 1 and report["verdict"] == "NOT-EQUIVALENT"
          and report["comparison"]["difference_kind"] == "refuted"
          and any(difference.get("witness") for difference in differences)
          and os.path.getsize("difference.vcd") > 0)
if not caught:
    sys.exit(f"broken netlist not caught: exit {status}, verdict {report['verdict']}, "
             f"{report['end']}, {report['why']}")
first = differences[0]
print(f"broken netlist caught: {first['candidate']} differs in frame {first['frames']}")
print(f"  {report['why']}")
EOF
