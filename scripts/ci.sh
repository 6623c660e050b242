#!/usr/bin/env bash
# Continuous integration steps of the adm block
set -u
cd "$(dirname "$0")/.."

# Six groups run side by side: the bench with its mutants on the 1.0, 1.1 and
# grade sources with the bridge repair, the 1.0 flow through placement, the
# 1.2 GHz grade's flow through placement, and the bench's bad cases.
jobs=${CI_JOBS:-4}
flow_threads=${CI_FLOW_THREADS:-4}
mkdir -p build/ci

# Pin one thread count for every stage, since it is part of each stage's key
export NUM_THREADS=$flow_threads

# Run one step of a group and write its verdict to the group's result file
step() {
  local group=$1
  local name=$2
  shift 2
  echo "ci: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "ci: step $name passed in $((SECONDS - start)) s"
    echo "pass $name" >> "build/ci/$group.result"
  else
    echo "ci: step $name FAILED in $((SECONDS - start)) s"
    echo "fail $name" >> "build/ci/$group.result"
  fi
}

# Check the verdict line of a sign-off run
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" -j "$jobs" --out "$out" "$@" > "$out.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) |^SIGNOFF' "$out.log"
  if [ "$status" -ne 0 ]; then
    return 1
  fi
  tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

release_10() {
  step release_10 function signoff_step signoff/adm_bridge.toml build/ci/function --only lock,design,bench,coverage,mutants
}

release_11() {
  step release_11 function_read_clear signoff_step signoff/read_clear_bridge.toml build/ci/function_read_clear \
    --only lock,design,bench,coverage,mutants
}

# The flow target also runs the floorplan check and the early sign-off on the placed design
flow() {
  step flow flow make ci-flow
  step flow equivalence make equiv
  step flow floorplan-bad-input make check-floorplan-bad
}

# The grade's flow through placement, its early sign-off, its register-file
# clock gates in the placed netlist and database, and the equivalence of its
# placed netlist with its RTL and of its RTL with the 1.1 RTL
release_20() {
  step release_20 flow_1200 make grade-place check-floorplan-1200 early-1200
  step release_20 regfile_gates_1200 make check-regfile-gates check-regfile-gates-bad \
    REGFILE_GATES_NETLIST=build/adm_1200/4_place.v
  step release_20 equivalence_1200 make equiv-1200
  step release_20 equivalence_1200-bad-input make equiv-1200-bad
  step release_20 rf_gates_1200 make check-rf-gates GATE_STAGE=4_place
  step release_20 rf_gates_bad_1200 make check-rf-gates-bad GATE_STAGE=4_place
}

# The grade's bench with its register-file gate check, coverage and mutants
function_1200() {
  step function_1200 function_1200 signoff_step signoff/adm_1200_bridge.toml build/ci/function_1200 \
    --only lock,design,bench,coverage,mutants
}

# Every bad case of the bench, each of which must fail with its check's
# message. CI runs them in the four-state simulator, in under a minute; make
# bench-bad runs them through the sign-off's bench check for a release.
bench_bad() {
  step bench_bad bench-bad-sim make bench-bad-sim
}

# The patched sources serve the 1.1 bench and the grade, and the sources with
# the bridge repair every bench, so they are made once before the groups start
rm -f build/ci/*.result
step release_11 patch make read-clear-src > build/ci/release_11.out 2>&1
step release_20 patch_1200 make grade-src > build/ci/release_20.out 2>&1
step release_10 patch_bridge make bridge-src > build/ci/release_10.out 2>&1
release_10 >> build/ci/release_10.out 2>&1 &
release_11 >> build/ci/release_11.out 2>&1 &
flow > build/ci/flow.out 2>&1 &
release_20 >> build/ci/release_20.out 2>&1 &
function_1200 > build/ci/function_1200.out 2>&1 &
bench_bad > build/ci/bench_bad.out 2>&1 &
wait

# Print each group's log and count the steps
passed=0
failed=0
failures=""
for group in release_10 release_11 flow release_20 function_1200 bench_bad; do
  echo "ci: ===== $group"
  cat "build/ci/$group.out"
  if [ ! -s "build/ci/$group.result" ]; then
    failed=$((failed + 1))
    failures="$failures $group(no result)"
    continue
  fi
  while read -r verdict name; do
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures="$failures $name"
    fi
  done < "build/ci/$group.result"
done

echo "ci: failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 16 ]
