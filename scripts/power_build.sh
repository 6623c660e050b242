#!/usr/bin/env bash
# Build of the gate-level workload with window dumps
set -uo pipefail

netlist=$1
build=$2
threads=${CHECK_THREADS:-4}
models=${CELL_MODELS:-build/cell_models/asap7_tt.v}
start=$SECONDS
bench=${POWER_BENCH_DIR:-tb}
sources=("$bench/adm_model.sv" "$bench/adm_tb.sv" "$netlist" "$models" tb/models/ICGx1_ASAP7_75t_L.v ${EXTRA_MODELS:-}
  tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v scripts/power_harness.cpp)

for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL idle-power: missing $file"
    exit 1
  fi
done

# Build again only when a source changed
mkdir -p "$build"
key=$(sha256sum "${sources[@]}" scripts/power_build.sh | sha256sum | cut -c1-64)
if [ -x "$build/obj/adm_power" ] && [ "$(cat "$build/obj.key" 2>/dev/null)" = "$key" ]; then
  echo "idle-power: sources unchanged, reusing $build/obj"
  exit 0
fi

# Most net names of the netlist begin with an underscore, and without
# --trace-underscore the dump leaves those nets out.
echo "idle-power: building the gate-level workload with $threads threads"
rm -f "$build/obj.key"
if ! verilator --cc --exe --build --timing --trace --trace-underscore -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module adm_tb -Mdir "$build/obj" -o adm_power \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 10 '%Error' "$build/build.log"
  echo "FAIL idle-power: build failed, see $build/build.log"
  exit 1
fi
echo "$key" > "$build/obj.key"
echo "idle-power: built in $((SECONDS - start)) s"
