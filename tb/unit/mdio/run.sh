#!/bin/bash
# Build and run the MDIO master testbench from the repository root
set -euo pipefail
cd "$(dirname "$0")/../../.."

root=$(pwd)
build=${MDIO_TB_BUILD:-$root/build/mdio/tb}
mkdir -p "$build"

rtl=(rtl/common/ssa_sync.sv rtl/eth/ssa_eth_mdio.sv)
for file in "${rtl[@]}"; do
    if [ ! -f "$file" ]; then
        echo "missing $file"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

echo "verilating"
verilator --cc --exe --build -j 3 --no-timing -Wall -Wno-fatal --top-module tb_mdio \
    --Mdir "$build/obj" -o tb_mdio \
    -CFLAGS "-O2 -std=c++17" \
    "${rtl[@]}" tb/unit/mdio/tb_mdio.sv tb/unit/mdio/tb_mdio.cpp > "$build/verilate.log" 2>&1 || {
    tail -n 30 "$build/verilate.log"
    echo "0 passed, 1 failed"
    exit 1
}
if grep -E '^%Warning' "$build/verilate.log"; then
    echo "warnings in the RTL or the testbench"
    echo "0 passed, 1 failed"
    exit 1
fi

echo "running"
status=0
timeout 300 "$build/obj/tb_mdio" || status=$?
if [ $status -eq 124 ]; then
    echo "testbench still running after 300 s, stopped"
    echo "0 passed, 1 failed"
fi
exit $status
