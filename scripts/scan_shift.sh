#!/bin/bash
# Scan shift through every chain of acq_bank and acq_top, on the stitched layout's netlists
set -uo pipefail

out=${OWN_CHECKS:-build/own_checks}/scan
top_dir=${SCAN_TOP_DIR:-build/acq_top}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
pattern=63
failed=0
broken=0
if [ "${1:-}" = "--broken" ]; then
  broken=1
  out=$out/broken
fi

verdict() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
  else
    echo "FAIL $2"
    failed=1
  fi
}

give_up() {
  echo "FAIL scan: $1"
  exit 2
}

# SCAN_PNR runs an OpenROAD Tcl script and exits. SCAN_SIM compiles and runs
# acq_scan_shift_tb in four states from a -f file list, with the cells'
# timing off. Exit status 2 means that the check could not run, 1 that it
# failed.
for tool in SCAN_PNR SCAN_SIM; do
  command=${!tool:-}
  if [ -z "$command" ] || ! command -v "${command%% *}" > /dev/null; then
    give_up "no command in $tool ('$command')"
  fi
done
mkdir -p "$out"

# the final database where the layout has one, else the placed one
database() {
  if [ -f "$1/final/final.odb" ]; then
    echo "$1/final/final.odb"
  else
    echo "$1/2_place.odb"
  fi
}

# Netlist and chain trace of a level: $1 level, $2 its build folder, $3
# trace of the block inside
write_level() {
  local db
  db=$(database "$2")
  [ -f "$db" ] || give_up "no database for $1 ($db)"
  echo "scan $1: netlist and chains from $db"
  env SCAN_DB="$db" SCAN_NETLIST="$out/$1.v" SCAN_TRACE="$out/$1.chains.tsv" SCAN_BLOCK_TRACE="$3" \
    $SCAN_PNR scripts/scan_netlist.tcl > "$out/$1.trace.log" 2>&1
  local status=$?
  grep '^FAIL' "$out/$1.trace.log"
  if [ $status -ne 0 ] || [ ! -s "$out/$1.chains.tsv" ]; then
    verdict 1 "scan $1 trace: the chains could not be traced (see $out/$1.trace.log)"
    return 1
  fi
  verdict 0 "scan $1 trace: $(grep -m1 'scan flops on' "$out/$1.trace.log" | sed 's/^scan trace: //')"
}

write_level acq_bank build/acq_bank "" || exit 1

# The flow's own record of the bank's chains must agree with the trace
if cut -f1,2 "$out/acq_bank.chains.tsv" | cmp -s - build/acq_bank/scan_chains.tsv; then
  verdict 0 "scan acq_bank record: build/acq_bank/scan_chains.tsv agrees with the trace"
else
  verdict 1 "scan acq_bank record: build/acq_bank/scan_chains.tsv differs from the trace"
fi

write_level acq_top "$top_dir" "$out/acq_bank.chains.tsv" || exit 1

# With --broken, two flops of the bank trade their scan inputs, which the
# check must reject
bank_netlist=$out/acq_bank.v
if [ $broken -eq 1 ]; then
  bank_netlist=$out/acq_bank.broken.v
  python3 - "$out/acq_bank.v" "$bank_netlist" <<'EOF' || give_up "the broken netlist could not be written"
import re
import sys

text = open(sys.argv[1]).read()
pins = list(re.finditer(r"\.SI\(([^()]+)\)", text))
first, second = pins[0], pins[len(pins) // 2]
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
        + first.group(1) + text[second.end(1):])
open(sys.argv[2], "w").write(text)
print(f"scan acq_bank: broken copy, scan inputs {first.group(1)} and {second.group(1)} swapped")
EOF
fi

# Run-time copy of the kit's cell models in both flavors. A module that the
# project models itself (the clock gate) is left out of the copy, and the
# primitives that every file repeats are kept once.
cells=$out/cells.v
own_models=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' models/*.sv | tr '\n' ' ')
kit_files=("$kit"/asap7sc7p5t_*_RVT_TT_*.v "$kit/empty.v")
[ -f "${kit_files[0]}" ] || give_up "no cell models in $kit"
for flavor in L SL; do
  for file in "${kit_files[@]}"; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file"
  done
done | awk -v own="$own_models" '
  BEGIN { count = split(own, names, " "); for (i = 1; i <= count; i++) skip[names[i]] = 1 }
  /^(module|primitive) / {
    name = $2
    sub(/[(;].*/, "", name)
    drop = (name in skip) || (name in seen)
    seen[name] = 1
  }
  !drop { print }
  /^end(module|primitive)/ { drop = 0 }
' > "$cells"

# Shift every chain of a level and compare with its trace: $1 level, $2... netlists
shift_level() {
  local level=$1
  shift
  local trace=$out/$level.chains.tsv
  local longest
  longest=$(cut -f2 "$trace" | sort -n | tail -n 1)
  local cycles=$((longest + pattern + 64))
  local list=$out/$level.f
  {
    [ "$level" = acq_top ] && echo "+define+ACQ_SCAN_TOP"
    printf '%s\n' "$cells" models/*.sv "$@" tb/acq_scan_shift_tb.sv
  } > "$list"

  local log=$out/$level.sim.log
  $SCAN_SIM -f "$list" "+cycles=$cycles" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q '^SCAN DONE' "$log"; then
    verdict 1 "scan $level: the simulation ended with status $status and no result (see $log)"
    return
  fi

  local chain length inversion
  while IFS=$'\t' read -r chain length inversion; do
    local line
    line=$(grep -m1 "^SCAN chain $chain " "$log")
    local seen_length seen_inversion lead tail_unknown tail_wrong
    read -r seen_length seen_inversion lead tail_unknown tail_wrong < <(
      echo "$line" | sed -n 's/.* length \([0-9]*\) inversion \([01]\) lead \([0-9]*\) unknown tail \([0-9]*\) unknown \([0-9]*\) wrong$/\1 \2 \3 \4 \5/p')
    local expected="$length flops, inversion $inversion"
    if [ -z "${seen_length:-}" ]; then
      verdict 1 "scan $level chain $chain: $expected traced, but the pattern never came out of scan_out[$chain]"
    elif [ "$seen_length" != "$length" ] || [ "$seen_inversion" != "$inversion" ]; then
      verdict 1 "scan $level chain $chain: $expected traced, the pattern came out after $seen_length shifts with inversion $seen_inversion"
    elif [ "$tail_unknown" != 0 ] || [ "$tail_wrong" != 0 ]; then
      verdict 1 "scan $level chain $chain: $expected, but $tail_unknown unknown and $tail_wrong wrong bits followed the pattern"
    else
      verdict 0 "scan $level chain $chain: $expected, the pattern came out after $seen_length shifts ($lead unknown bits of the initial state ahead of it)"
    fi
  done < "$trace"
}

shift_level acq_bank "$bank_netlist"
shift_level acq_top "$bank_netlist" "$out/acq_top.v"
exit $failed
