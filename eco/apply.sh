#!/bin/bash
# Later revision's sources: eco/apply.sh FOLDER PATCH
set -euo pipefail

folder=$1
patch_file=$(realpath "$2")

# fresh copies of the base
rm -rf "$folder/rtl" "$folder/tb" "$folder/constraints"
mkdir -p "$folder/constraints"
cp -r rtl tb "$folder/"
cp constraints/acq_top_func.sdc constraints/acq_top_shift.sdc "$folder/constraints/"

# No fuzz, so that a base change under a hunk stops the step instead of
# landing the hunk beside it.
patch -d "$folder" -p1 -F0 --no-backup-if-mismatch < "$patch_file"
