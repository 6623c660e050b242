#!/bin/sh
# Testbench runs at a fine time precision

# The bench's sources fix a precision of 1 ps, at which a half period of
# 0.4165 ns runs as 0.417 ns. This build overrides the precision with 100 fs
# so that the clock runs at the period asked for, and runs all twelve tests.
root=$(cd "$(dirname "$0")/.." && pwd)
src=${BENCH_SRC:-$root/build/adm_1200/src}
period=${BENCH_PERIOD_NS:-0.833}
build=${BENCH_BUILD:-$root/build/bench_fine}
tests="workload distinct hot_queue two_hot_queues reset_core reset_apb apb epoch bank threshold mixed limits"
mkdir -p "$build"

# Build once
echo "bench-fine: building $src at 1ns/100fs in $build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale-override 1ns/100fs \
    --x-initial unique --x-assign unique --top-module adm_tb -Mdir "$build/obj" -o adm_tb \
    "$src"/rtl/*.v "$src"/tb/models/*.v "$src"/tb/*.sv > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "FAIL bench-fine: the build failed, see $build/build.log"
  exit 1
fi

# Run every test from the project root
failed=0
cd "$root" || exit 1
for test in $tests; do
  log="$build/$test.log"
  "$build/obj/adm_tb" "+test=$test" "+period_ns=$period" +verilator+seed+1 > "$log" 2>&1
  code=$?
  last=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^ *$' | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    failed=$((failed + 1))
    echo "bench-fine: $test FAIL ($last)"
    grep -E "^ERROR" "$log" | head -3
  else
    echo "bench-fine: $test $last"
  fi
done
if [ $failed -ne 0 ]; then
  echo "FAIL bench-fine: $failed of 12 runs failed at $period ns"
  exit 1
fi
echo "PASS bench-fine: 12 of 12 runs passed at $period ns"
