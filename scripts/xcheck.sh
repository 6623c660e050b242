#!/usr/bin/env bash
# Four-state reset check of the RTL and the synthesized netlist
set -uo pipefail

# XCHECK_SIM holds the simulator's command line, which takes a file list last
build=${XCHECK_DIR:-build/xcheck}
models=${CELL_MODELS:-build/cell_models/asap7_tt.v}
: "${XCHECK_SIM:?the simulator command is not set}"
passed=0
failed=0
mkdir -p "$build"

# Run one design through the testbench
run() {
  local name=$1
  shift
  local start=$SECONDS
  local file
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "FAIL xcheck $name: missing $file"
      failed=$((failed + 1))
      return
    fi
  done
  printf '%s\n' "$@" tests/xcheck_tb.sv > "$build/$name.f"
  echo "xcheck: $name: $# source files"
  $XCHECK_SIM "$build/$name.f" > "$build/$name.log" 2>&1
  local status=$?
  grep -E '^\[|^xcheck|^XCHECK' "$build/$name.log"
  if [ "$status" -eq 0 ] && grep -q '^XCHECK PASS' "$build/$name.log"; then
    echo "PASS xcheck $name: no unknown control output after reset ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL xcheck $name: exit $status, see $build/$name.log"
    failed=$((failed + 1))
  fi
}

if [ -n "${XCHECK_DESIGN:-}" ]; then
  run case $XCHECK_DESIGN
else
  run rtl ${XCHECK_RTL:-rtl/*.v} tb/models/*.v
  run synth "${XCHECK_NETLIST:-build/adm/1_synth.v}" "$models" tb/models/ICGx1_ASAP7_75t_L.v ${EXTRA_MODELS:-} \
    tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v
fi

echo "xcheck: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
