#!/bin/bash
# Build and run the Ethernet testbench from the repository root
set -euo pipefail

root=$(pwd)
build=${ETH_TB_BUILD:-$root/build/eth/tb}
mkdir -p "$build"

models=()
for cell in IDDRX1F ODDRX1F BB DELAYG DCCA; do
    if [ ! -f "sim/ecp5/$cell.v" ]; then
        echo "no simulation model sim/ecp5/$cell.v"
        echo "0 passed, 1 failed"
        exit 1
    fi
    models+=("sim/ecp5/$cell.v")
done

rtl=(rtl/common/ssa_pkg.sv rtl/common/ssa_gray.sv rtl/eth/ssa_eth_pkg.sv
     rtl/common/ssa_sync.sv rtl/common/ssa_reset_sync.sv rtl/common/ssa_pulse_sync.sv)
for file in rtl/eth/*.sv; do
    case "$file" in *_pkg.sv) ;; *) rtl+=("$file") ;; esac
done

echo "verilating"
verilator --cc --exe --build -j 2 --no-timing -Wall -Wno-fatal --top-module tb_eth \
    --Mdir "$build/obj" -o tb_eth \
    -CFLAGS "-O2 -std=c++17 -I$root/tb/common" \
    "${models[@]}" "${rtl[@]}" tb/unit/eth/tb_eth.sv \
    tb/unit/eth/tb_eth.cpp tb/common/host_model.cpp > "$build/verilate.log" 2>&1 || {
    tail -n 30 "$build/verilate.log"
    echo "0 passed, 1 failed"
    exit 1
}
if grep -E '^%Warning' "$build/verilate.log" | grep -v -E ' sim/ecp5/' ; then
    echo "warnings in the RTL or the testbench"
    echo "0 passed, 1 failed"
    exit 1
fi

echo "running"
status=0
timeout 600 "$build/obj/tb_eth" || status=$?
if [ $status -eq 124 ]; then
    echo "testbench still running after 600 s, stopped"
    echo "0 passed, 1 failed"
fi
exit $status
