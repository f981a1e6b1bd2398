#!/usr/bin/env bash
# Two-state bench build and run
# Arguments: FOLDER TOP FILELIST, then parameters of the bench top (-GNAME=VALUE).
set -euo pipefail
folder=$1
top=$2
files=$3
shift 3

# Build with the simulator's Verilator interface
echo "simulator: building $top in $folder"
start=$SECONDS
poppy verilate --binary --timing -O1 --build-jobs 4 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique --top-module "$top" -Mdir "$folder/obj" -f "$files" "$@" \
  > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; exit 1; }
echo "simulator: built in $((SECONDS - start)) s"

# Run from a random start
start=$SECONDS
"$folder/obj/V$top" +verilator+rand+reset+2 +verilator+seed+7 > "$folder/run.log" 2>&1 \
  || { tail -20 "$folder/run.log"; exit 1; }
echo "simulator: ran in $((SECONDS - start)) s"
