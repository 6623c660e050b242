#!/usr/bin/env bash
# Scan shift simulation of a netlist
set -uo pipefail

netlist=$1
build=$2
chains=${SCAN_CHAINS:-8}
threads=${CHECK_THREADS:-4}
models=${CELL_MODELS:-build/cell_models/asap7_tt.v}
start=$SECONDS

fail() {
  echo "scan-sim: $1"
  echo "FAIL scan-sim: $netlist"
  exit 1
}

# Trace the chains of a copy, so that the build reads the same netlist
for file in "$netlist" "$models"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build"
cp -p "$netlist" "$build/netlist.v" || fail "cannot copy $netlist"
python3 scripts/scan_chains.py "$build/netlist.v" --chains "$chains" --args "$build/chains.args" || fail "the chains could not be traced"

# Build the simulation again only when a source changed
sources=("$build/netlist.v" "$models" tb/models/ICGx1_ASAP7_75t_L.v ${EXTRA_MODELS:-} tb/models/fakeregfile_128x64.v
  tb/models/fakeregfile_64x64.v tests/scan_shift_tb.sv)
key=$(sha256sum "${sources[@]}" | sha256sum | cut -c1-64)
if [ -x "$build/obj/scan_shift_tb" ] && [ "$(cat "$build/obj.key" 2>/dev/null)" = "$key" ]; then
  echo "scan-sim: sources unchanged, reusing $build/obj"
else
  echo "scan-sim: building the shift simulation with $threads threads"
  rm -f "$build/obj.key"
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift_tb \
    "${sources[@]}" > "$build/build.log" 2>&1 || { grep -m 10 '%Error' "$build/build.log"; fail "build failed, see $build/build.log"; }
  echo "$key" > "$build/obj.key"
  echo "scan-sim: built in $((SECONDS - start)) s"
fi

# Shift from a random start state
"$build/obj/scan_shift_tb" $(cat "$build/chains.args") +verilator+rand+reset+2 +verilator+seed+7 2>&1 | tee "$build/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$build/run.log"; then
  fail "the shift simulation failed (exit $status), see $build/run.log"
fi
echo "PASS scan-sim: $chains chains of $netlist shift through, in $((SECONDS - start)) s"
