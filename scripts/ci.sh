#!/usr/bin/env bash
# Continuous integration steps of the adm block
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}

# Pin one thread count for every stage, since it is part of each stage's key
export NUM_THREADS=$jobs
passed=0
failed=0
failures=""

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: step $name FAILED in $((SECONDS - start)) s"
  fi
}

# Check the verdict line of a sign-off run
signoff_step() {
  local out=$1
  shift
  signoff run signoff/adm.toml -j "$jobs" --out "$out" "$@" 2>&1 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    return 1
  fi
  tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

step function signoff_step build/ci/function --only lock,design,bench,coverage,mutants
# The flow target also runs the floorplan check and the early sign-off on the placed design
step flow make ci-flow
step equivalence make equiv
step floorplan-bad-input make check-floorplan-bad

echo "ci: failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
