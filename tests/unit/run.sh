#!/bin/sh
# Bank and back path unit tests
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/unit}
status=0

# Build and run one testbench with the simulator given
run_test() {
    name=$1
    shift
    echo "== $name"
    if [ "$SIMULATOR" = icarus ]; then
        mkdir -p "$work"
        iverilog -g2012 -s "tb_$name" -o "$work/$name.vvp" "$@"
        vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1 || true
    else
        verilator --binary --timing -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --quiet \
            --top-module "tb_$name" -Mdir "$work/$name" "$@"
        "$work/$name/Vtb_$name" > "$work/$name.log" 2>&1 || true
    fi
    grep -E "ok$|MISMATCH|ERROR|checked|checks" "$work/$name.log" || true
    if grep -qx PASS "$work/$name.log"; then
        echo "$name: PASS"
    else
        echo "$name: FAIL"
        status=1
    fi
}

cd "$root"
run_test flow_bank tests/unit/tb_flow_bank.sv rtl/adm_flow_bank.v rtl/adm_sram_flow.v tb/models/fakeregfile_128x64.v
run_test queue_bank tests/unit/tb_queue_bank.sv rtl/adm_queue_bank.v rtl/adm_sram_queue.v tb/models/fakeregfile_64x64.v
run_test back_path tests/unit/tb_back_path.sv rtl/adm_xbar_queue.v rtl/adm_xbar_return.v rtl/adm_decide.v
exit $status
