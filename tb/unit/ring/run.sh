#!/usr/bin/env bash
# Frame ring testbench
set -u
cd "$(dirname "$0")/../../.."

build=${RING_BUILD:-build/tb/ring}
ring=${RING_SOURCE:-rtl/ring/ssa_frame_ring.sv}
mkdir -p "$build"

echo "ring: verilating $ring"
if ! verilator --cc --exe --build -j 3 -Wall -Wno-fatal --top-module ssa_frame_ring -GCHANNEL=5 \
    --Mdir "$build/obj" -o tb_ring -CFLAGS "-O2 -std=c++17" \
    rtl/common/ssa_pkg.sv rtl/common/ssa_gray.sv rtl/common/ssa_sync.sv "$ring" \
    tb/unit/ring/tb_ring.cpp > "$build/verilate.log" 2>&1; then
    tail -n 30 "$build/verilate.log"
    echo "ring: build failed"
    echo "0 passed, 1 failed"
    exit 1
fi
grep -E '^%Warning' "$build/verilate.log" | head -20

echo "ring: running"
timeout 300 "$build/obj/tb_ring" | tee "$build/run.log"
status=${PIPESTATUS[0]}
if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log"; then
    echo "ring: no result line, status $status"
    echo "0 passed, 1 failed"
    exit 1
fi
exit "$status"
