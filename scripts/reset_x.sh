#!/bin/bash
# Four-state check that no control output of acq_top is unknown after reset
set -uo pipefail

out=${OWN_CHECKS:-build/own_checks}/reset_x
rtl=rtl
label="reset_x"

# RESET_X_SIM compiles and runs acq_reset_x_tb in four states from a -f
# file list, and exits non-zero on $error. Exit status 2 means that the
# check could not run, 1 that it failed.
if [ -z "${RESET_X_SIM:-}" ] || ! command -v "${RESET_X_SIM%% *}" > /dev/null; then
  echo "FAIL $label: no simulator command (RESET_X_SIM='${RESET_X_SIM:-}')"
  exit 2
fi
mkdir -p "$out"

# With --broken, a copy of the RTL whose record queue leaves rec_valid out
# of its reset, which the check must reject
if [ "${1:-}" = "--broken" ]; then
  label="reset_x on a broken copy (rec_valid reset removed)"
  rm -rf "$out/broken"
  mkdir -p "$out/broken"
  cp -r rtl "$out/broken/"
  rtl=$out/broken/rtl
  sed -i "/rec_valid <= 1'b0;/d" "$rtl/bank/acq_record_queue.sv"
  if cmp -s rtl/bank/acq_record_queue.sv "$rtl/bank/acq_record_queue.sv"; then
    echo "FAIL $label: the record queue's reset of rec_valid was not found"
    exit 2
  fi
  out=$out/broken
fi

# sources, in the order of the design's description
files=("$rtl/acq_pkg.sv" "$rtl"/lib/*.sv "$rtl"/bank/*.sv "$rtl"/top/*.sv models/*.sv tb/acq_reset_x_tb.sv)
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $label: input $file is missing"
    exit 2
  fi
done
printf '%s\n' "${files[@]}" > "$out/files.f"

log=$out/sim.log
$RESET_X_SIM -f "$out/files.f" > "$log" 2>&1
status=$?

# verdict
grep '^RESET_X unknown' "$log"
if [ $status -eq 0 ] && grep -q '^RESET_X PASS' "$log" && ! grep -q 'RESET_X FAIL' "$log"; then
  echo "PASS $label: $(grep -m1 '^RESET_X PASS' "$log" | cut -d' ' -f3-)"
  exit 0
fi
if grep -q 'RESET_X FAIL' "$log"; then
  echo "FAIL $label: $(grep -m1 -o 'RESET_X FAIL.*' "$log" | cut -d' ' -f3-) (see $log)"
  exit 1
fi
echo "FAIL $label: the simulation ended with status $status and no verdict (see $log)"
exit 2
