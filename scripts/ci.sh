#!/usr/bin/env bash
# Checks run on every landing
set -u -o pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

# run one step, keep its log and write its status
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name started: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" >"build/ci/$name.status"
    echo "== $name passed in $((SECONDS - start)) s"
  else
    echo "failed $((SECONDS - start))" >"build/ci/$name.status"
    echo "== $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# judge a sign-off run by its verdict line
verdict() {
  local out=$1
  shift
  signoff run "$@" --out "$out" -j 4
}

step lock signoff lock
step model-self-test python3 model/spc_model.py --self-test

# Run the top's function checks beside the rest
# The top's mutants take about half an hour and 32 GB; the bank's checks and both flows take about as long
# in turn and fit in the memory left beside them.
step function-top verdict build/ci/signoff-top signoff/top.toml --only lock,design,bench,mutants,coverage &
top_job=$!
step function-bank verdict build/ci/signoff-bank signoff/bank.toml --only lock,design,bench,mutants,coverage
step flow-bank make flow-bank-ci
step flow-top make flow-top-ci
step floorplan-check-cases make check-floorplan-bank-cases
wait $top_job

# Count the steps
passed=0
failed=0
failures=""
for name in lock model-self-test function-bank function-top flow-bank flow-top floorplan-check-cases; do
  if [ -f "build/ci/$name.status" ] && grep -q '^passed' "build/ci/$name.status"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done
echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "failed steps:$failures"
  exit 1
fi
