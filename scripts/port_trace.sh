#!/bin/sh
# Port trace of a mutant against the design

if [ $# -ne 4 ]; then
  echo "usage: port_trace.sh RTL_DIR SED_FILE PERIOD_NS WORK_DIR"
  exit 2
fi
rtl=$1
sed_file=$2
period=$3
work=$4
root=$(cd "$(dirname "$0")/.." && pwd)

# Build the design and the mutant
rm -rf "$work"
mkdir -p "$work/mutant_rtl"
cp "$rtl"/*.v "$work/mutant_rtl/"
for file in "$work"/mutant_rtl/*.v; do
  sed -f "$sed_file" "$file" > "$file.new"
  mv "$file.new" "$file"
done
if diff -r -q "$rtl" "$work/mutant_rtl" > /dev/null; then
  echo "port-trace: FAIL, $sed_file changes nothing in $rtl"
  exit 1
fi
for side in design mutant; do
  source_dir=$rtl
  [ "$side" = mutant ] && source_dir=$work/mutant_rtl
  echo "port-trace: building the $side from $source_dir"
  if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module port_trace_tb \
      -Mdir "$work/$side" -o trace "$source_dir"/*.v "$root"/tb/models/*.v "$root"/tests/port_trace_tb.sv \
      > "$work/$side.build.log" 2>&1; then
    echo "port-trace: FAIL, the $side did not build ($work/$side.build.log)"
    exit 1
  fi
  "$work/$side/trace" +period_ns="$period" | grep -E '^(edge|trace:)' > "$work/$side.log"
  if ! grep -q '^trace: done' "$work/$side.log"; then
    echo "port-trace: FAIL, the $side run did not finish"
    exit 1
  fi
done

# Compare edge by edge; only dec_data may differ, and only while both dec_valid are low
grep '^trace:' "$work/design.log"
paste -d '|' "$work/design.log" "$work/mutant.log" | awk -F '|' '
  $1 != $2 {
    split($1, design, " ")
    split($2, mutant, " ")
    differing++
    print "design " $1
    print "mutant " $2
    for (field = 1; field <= length(design); field++) {
      if (design[field] != mutant[field] && design[field - 1] != "dec_data")
        other++
    }
    if (design[8] != "0000" || mutant[8] != "0000")
      valid++
  }
  END {
    if (differing == 0) {
      print "port-trace: FAIL, the mutant shows at no port"
      exit 1
    }
    if (other > 0 || valid > 0) {
      print "port-trace: FAIL, " differing " edges differ, " valid " of them with a decision valid, " other " fields besides dec_data"
      exit 1
    }
    print "port-trace: PASS, " differing " edges differ, in dec_data alone and with dec_valid low"
  }'
