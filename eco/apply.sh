#!/bin/bash
# Later revision's sources: eco/apply.sh FOLDER PATCH
set -euo pipefail

folder=$1
patch_file=$(realpath "$2")

# fresh copies of the base
rm -rf "$folder/rtl" "$folder/tb" "$folder/constraints"
mkdir -p "$folder/constraints"
cp -r rtl tb "$folder/"
cp constraints/acq_top_func.sdc constraints/acq_top_shift.sdc constraints/acq_top_crossings.sdc \
  constraints/acq_derates.sdc "$folder/constraints/"

# No fuzz, so that a base change under a hunk stops the step instead of
# landing the hunk beside it.
patch -d "$folder" -p1 -F0 --no-backup-if-mismatch < "$patch_file"

# The mode files source their neighbours by path from the project's root.
# Synthesis reads only from the folder of the file it is given, so the copies
# source the copied neighbours.
sed -i "s#^source constraints/#source $folder/constraints/#" "$folder"/constraints/acq_top_*.sdc
