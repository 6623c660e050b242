#!/bin/sh
# Build and run the unit tests of the front end and the register bridge
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_BUILD:-$root/build/unit}
mkdir -p "$work"

run() {
    name=$1
    shift
    echo "unit: building $name"
    rm -rf "$work/$name"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "${name}_tb" \
        -Mdir "$work/$name" -o "${name}_tb" "$@" > "$work/$name.build.log" 2>&1 || {
        cat "$work/$name.build.log"
        echo "FAIL $name: build"
        exit 1
    }
    echo "unit: running $name"
    "$work/$name/${name}_tb" | tee "$work/$name.log"
    grep -q "^PASS $name" "$work/$name.log" || { echo "FAIL $name"; exit 1; }
}

tests=${*:-"adm_issue adm_lane adm_apb"}
for name in $tests; do
    case $name in
        adm_issue) run adm_issue "$root/tests/unit/adm_issue_tb.sv" "$root/rtl/adm_issue.v" ;;
        adm_lane) run adm_lane "$root/tests/unit/adm_lane_tb.sv" "$root/rtl/adm_lane.v" ;;
        adm_apb) run adm_apb "$root/tests/unit/adm_apb_tb.sv" "$root/rtl/adm_apb.v" "$root/rtl/adm_sync.v" ;;
        *) echo "unit: unknown test $name"; exit 1 ;;
    esac
done
echo "unit: all passed"
