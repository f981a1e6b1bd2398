#!/usr/bin/env bash
# Checks run on every landing
set -u -o pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

# run one step and keep its log
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "   FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# judge a sign-off run by its verdict line
verdict() {
  local out=$1
  shift
  signoff run "$@" --out "$out" -j 4
  local code=$?
  [ $code -eq 0 ] || return $code
}

step lock signoff lock
step model-self-test python3 model/spc_model.py --self-test
step function-bank verdict build/ci/signoff-bank signoff/bank.toml --only lock,design,bench,mutants,coverage
step function-top verdict build/ci/signoff-top signoff/top.toml --only lock,design,bench,mutants,coverage
step flow-bank make flow-bank-ci
step flow-top make flow-top-ci
step floorplan-check-cases make check-floorplan-bank-cases

echo "$passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "failed steps:$failures"
  exit 1
fi
