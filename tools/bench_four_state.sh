#!/usr/bin/env bash
# Four-state bench run
# Arguments: LOG TOP FILELIST. Netlists run from X with timing checks and specify paths off.
set -uo pipefail
log=$1
top=$2
files=$3

echo "simulator: four-state run of $top"
start=$SECONDS
poppy sim -nospecify --seed 1 --top "$top" -f "$files" > "$log" 2>&1
status=$?
echo "simulator: exit $status in $((SECONDS - start)) s"
exit $status
