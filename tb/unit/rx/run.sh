#!/usr/bin/env bash
# Receive unit testbenches: ECP5 models in Icarus and Verilator, then the unit
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${RX_TB_BUILD:-build/rx/tb}
mkdir -p "$build"
models=(sim/ecp5/*.v)
common=(rtl/common/ssa_pkg.sv rtl/common/ssa_gray.sv rtl/common/ssa_sync.sv rtl/common/ssa_reset_sync.sv)
passed=0
failed=0

tally() {
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1 || true)
    if [ -z "$line" ]; then
        echo "$1: no result line"
        failed=$((failed + 1))
        return
    fi
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

echo "== receiver model library"
make -s -C model BUILD=../build/rx/model ../build/rx/model/libssa_model.a -j3

echo "== ECP5 models, Icarus"
iverilog -g2012 -o "$build/models.vvp" -s tb_ecp5_models "${models[@]}" tb/unit/rx/tb_ecp5_models.sv
vvp -n "$build/models.vvp" | tee "$build/models_icarus.log" || true
tally "$build/models_icarus.log"

echo "== ECP5 models, Verilator"
verilator --binary --timing -j 3 --Mdir "$build/models" -o tb_ecp5_models --top-module tb_ecp5_models \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    "${models[@]}" tb/unit/rx/tb_ecp5_models.sv > "$build/models_build.log" 2>&1
"$build/models/tb_ecp5_models" | tee "$build/models_verilator.log" || true
tally "$build/models_verilator.log"

echo "== receive unit, Verilator"
verilator --binary --timing -j 3 --Mdir "$build/unit" -o tb_rx --top-module tb_rx \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -CFLAGS "-I$(pwd)/model" "$(pwd)/tb/unit/rx/tb_model.cpp" "$(pwd)/build/rx/model/libssa_model.a" \
    "${models[@]}" "${common[@]}" rtl/rx/*.sv \
    tb/unit/rx/tb_trace.sv tb/unit/rx/tb_front_end.sv tb/unit/rx/tb_rx.sv > "$build/unit_build.log" 2>&1
"$build/unit/tb_rx" | tee "$build/unit.log" || true
tally "$build/unit.log"

echo "== delay taps, Verilator"
verilator --binary --timing -j 3 --Mdir "$build/taps" -o tb_rx_taps --top-module tb_rx_taps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
    "${models[@]}" "${common[@]}" rtl/rx/*.sv \
    tb/unit/rx/tb_trace.sv tb/unit/rx/tb_front_end.sv tb/unit/rx/tb_rx_taps.sv > "$build/taps_build.log" 2>&1 ||
    { tail -20 "$build/taps_build.log"; echo "delay taps: build failed"; exit 1; }
"$build/taps/tb_rx_taps" | tee "$build/taps.log" || true
tally "$build/taps.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
