#!/bin/bash
# A copy of rtl/ with one of the patches beside this script applied: broken_copy.sh CASE FOLDER
set -euo pipefail

patch_file=$(dirname "$0")/$1.patch
[ -f "$patch_file" ] || { echo "no patch $patch_file"; exit 2; }

rm -rf "$2/rtl"
mkdir -p "$2"
cp -r rtl "$2/"
patch -s -p1 -d "$2" < "$patch_file" || { echo "$patch_file does not apply to rtl/"; exit 2; }
