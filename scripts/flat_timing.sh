#!/bin/bash
# Flat timing of acq_top and its eight banks, in each mode at the slow and fast corners
set -uo pipefail

out=${OWN_CHECKS:-build/own_checks}/flat
levels=(acq_bank acq_top)
# The top's build folder may be another revision's (FLAT_TOP_BUILD, such as
# acq_top-eco), with its constraints in FLAT_SDC_DIR
declare -A build_name=([acq_bank]=acq_bank [acq_top]=${FLAT_TOP_BUILD:-acq_top})
sdc_dir=${FLAT_SDC_DIR:-constraints}
broken=0
if [ "${1:-}" = "--broken" ]; then
  broken=1
  out=$out/broken
fi

give_up() {
  echo "FAIL flat: $1"
  exit 2
}

# FLAT_PNR runs an OpenROAD Tcl script and exits, and FLAT_STA an OpenSTA
# one. Exit status 2 means that the check could not run, 1 that it failed.
for tool in FLAT_PNR FLAT_STA; do
  command=${!tool:-}
  if [ -z "$command" ] || ! command -v "${command%% *}" > /dev/null; then
    give_up "no command in $tool ('$command')"
  fi
done
mkdir -p "$out"

# Sign-off's final netlists and extracted parasitics are timed with
# propagated clocks once both levels have them, newer than the level's final
# database. Until then each level's database gives a netlist and placement
# estimates, and the placed one has no clock tree yet, so clocks stay ideal.
extracted=1
for level in "${levels[@]}"; do
  name=${build_name[$level]}
  for file in build/signoff/$name/layout/final.v build/signoff/$name/parasitics/{SS,FF}.spef; do
    if [ ! -f "$file" ] || { [ -f "build/$name/final/final.odb" ] && [ "$file" -ot "build/$name/final/final.odb" ]; }; then
      extracted=0
    fi
  done
done

declare -A netlist spef
if [ $extracted -eq 1 ]; then
  parasitics=extracted
  clocks=propagated
  for level in "${levels[@]}"; do
    name=${build_name[$level]}
    netlist[$level]=build/signoff/$name/layout/final.v
    spef[$level,slow]=build/signoff/$name/parasitics/SS.spef
    spef[$level,fast]=build/signoff/$name/parasitics/FF.spef
  done
  echo "flat: sign-off's final netlists and extracted parasitics"
else
  # The kit has one set of wire values, so one estimate serves both corners.
  parasitics=estimated
  clocks=propagated
  for level in "${levels[@]}"; do
    db=build/${build_name[$level]}/final/final.odb
    if [ ! -f "$db" ]; then
      db=build/${build_name[$level]}/2_place.odb
      clocks=ideal
    fi
    [ -f "$db" ] || give_up "no database for $level ($db)"
    extra=""
    if [ "$level" = acq_top ]; then
      extra=build/acq_bank/views/acq_bank_slow.lib
      [ -f "$extra" ] || give_up "no slow view of the bank ($extra)"
    fi
    echo "flat: netlist and estimated parasitics of $level from $db"
    env EST_DB="$db" EST_EXTRA_LIBS="$extra" EST_NETLIST="$out/$level.v" EST_SPEF="$out/$level.spef" \
      $FLAT_PNR scripts/flat_estimate.tcl > "$out/$level.estimate.log" 2>&1
    if [ $? -ne 0 ] || [ ! -s "$out/$level.spef" ]; then
      give_up "no estimate for $level (see $out/$level.estimate.log)"
    fi
    netlist[$level]=$out/$level.v
    spef[$level,slow]=$out/$level.spef
    spef[$level,fast]=$out/$level.spef
  done
fi

# With --broken, every buffer of the bank becomes a weak delay cell, which
# the check must reject
if [ $broken -eq 1 ]; then
  sed -E 's/\bBUFx[0-9a-z]+_ASAP7_75t_S?L /HB1xp67_ASAP7_75t_L /' "${netlist[acq_bank]}" > "$out/acq_bank.broken.v"
  echo "flat: broken copy, $(grep -c HB1xp67_ASAP7_75t_L "$out/acq_bank.broken.v") bank cells are now HB1xp67"
  netlist[acq_bank]=$out/acq_bank.broken.v
fi

# one session a mode and corner
failed=0
for mode in func shift; do
  for corner in slow fast; do
    log=$out/$mode.$corner.log
    env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc_dir/acq_top_$mode.sdc FLAT_PARASITICS=$parasitics FLAT_CLOCKS=$clocks \
      FLAT_TOP_NETLIST="${netlist[acq_top]}" FLAT_BANK_NETLIST="${netlist[acq_bank]}" \
      FLAT_TOP_SPEF="${spef[acq_top,$corner]}" FLAT_BANK_SPEF="${spef[acq_bank,$corner]}" \
      $FLAT_STA scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL|NOTE) ' "$log"
    if [ $status -ne 0 ]; then
      failed=1
      if ! grep -q '^FAIL ' "$log"; then
        echo "FAIL flat $mode $corner: the timer ended with status $status and no verdict (see $log)"
      fi
    fi
  done
done
exit $failed
