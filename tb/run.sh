#!/bin/sh
# Testbench runs on the RTL

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/tb"

# Sources: the folder that holds rtl/ and tb/, the checkout itself unless given
sources=$(cd "${1:-$root}" && pwd)
tests="workload distinct hot_queue two_hot_queues reset_core reset_apb apb epoch bank threshold mixed limits"
mkdir -p "$build"

# Build once
echo "building the testbench of $sources in $build"
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module adm_tb \
    -Mdir "$build/obj" -o adm_tb \
    "$sources"/rtl/*.v "$sources"/tb/models/*.v "$sources"/tb/*.sv > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run every test from the project root
failed=0
start=$(date +%s.%N)
cd "$root" || exit 1
for test in $tests; do
  log="$build/$test.log"
  "$build/obj/adm_tb" "+test=$test" +period_ns=1 > "$log" 2>&1
  code=$?
  last=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^ *$' | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    failed=$((failed + 1))
    echo "$test: FAIL ($last)"
    grep -E "^ERROR" "$log" | head -3
  else
    echo "$test: $last"
  fi
  grep "^FIGURE" "$log" | sed 's/^/  /'
done
total=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }")
echo "runs took $total s"

if [ $failed -ne 0 ]; then
  echo "$failed runs failed"
  exit 1
fi
