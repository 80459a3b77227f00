#!/bin/bash
# MDIO master testbench
set -uo pipefail

# Every way out prints a result line, so that a caller never reads a stop
# in one of the steps as a pass.
fail() {
    echo "mdio: $1"
    echo "0 passed, 1 failed"
    exit 1
}
trap 'fail "stopped by a signal"' TERM INT

cd "$(dirname "$0")/../../.." || fail "cannot find the repository root"
root=$(pwd)
build=${MDIO_TB_BUILD:-$root/build/mdio/tb}
mkdir -p "$build" || fail "cannot make $build"

# check the sources
rtl=(rtl/common/ssa_sync.sv rtl/eth/ssa_eth_mdio.sv)
for file in "${rtl[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# build
echo "mdio: verilating"
verilator --cc --exe --build -j 3 --no-timing -Wall -Wno-fatal --top-module tb_mdio \
    --Mdir "$build/obj" -o tb_mdio \
    -CFLAGS "-O2 -std=c++17" \
    "${rtl[@]}" tb/unit/mdio/tb_mdio.sv tb/unit/mdio/tb_mdio.cpp > "$build/verilate.log" 2>&1 || {
    tail -n 30 "$build/verilate.log"
    fail "build failed"
}
if grep -E '^%Warning' "$build/verilate.log"; then
    fail "warnings in the RTL or the testbench"
fi

# run
limit=${MDIO_TB_TIMEOUT:-300}
echo "mdio: running, limit $limit s"
status=0
timeout -k 10 "$limit" stdbuf -oL "$build/obj/tb_mdio" | tee "$build/run.log" || status=$?
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    fail "testbench still running after $limit s, stopped"
fi
if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log"; then
    fail "no result line, the testbench ended early with status $status"
fi
exit "$status"
