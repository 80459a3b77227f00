#!/usr/bin/env bash
# Register bus testbench: engine, stage, decoder and the receiver's slaves
set -uo pipefail
cd "$(dirname "$0")/../../.."
root=$(pwd)

# RTL_DIR points at another copy of the RTL, for planted faults
rtl=${RTL_DIR:-rtl}
build=${BUS_TB_BUILD:-build/bus_tb/tb}
mkdir -p "$build"

sources=("$rtl/common/ssa_pkg.sv" "$rtl/common/ssa_gray.sv" "$rtl/eth/ssa_eth_pkg.sv"
         "$rtl/common/ssa_sync.sv" "$rtl/common/ssa_reset_sync.sv"
         "$rtl/eth/ssa_eth_ram.sv" "$rtl/eth/ssa_eth_fifo.sv" "$rtl/eth/ssa_eth_parser.sv"
         "$rtl/eth/ssa_eth_emitter.sv" "$rtl/eth/ssa_eth_engine.sv"
         "$rtl/top/ssa_bus_stage.sv" "$rtl/top/ssa_control.sv"
         "$rtl/rx/ssa_sample_sequencer.sv" "$rtl/rx/ssa_sample_bridge.sv" "$rtl/rx/ssa_rx_registers.sv")
for file in "${sources[@]}"; do
    if [ ! -f "$file" ]; then
        echo "bus: missing $file"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

echo "bus: verilating the engine, stage, decoder and receiver slaves from $rtl"
verilator --cc --exe --build -j 3 --no-timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_bus --Mdir "$build/obj" -o tb_bus \
    -CFLAGS "-O2 -std=c++17 -I$root/tb/common" \
    "${sources[@]}" tb/unit/bus/tb_bus.sv \
    tb/unit/bus/tb_bus.cpp tb/common/host_model.cpp > "$build/verilate.log" 2>&1 || {
    tail -n 30 "$build/verilate.log"
    echo "bus: build failed"
    echo "0 passed, 1 failed"
    exit 1
}

echo "bus: running"
status=0
timeout 600 "$build/obj/tb_bus" ${BUS_TB_ARGS:-} | tee "$build/run.log" || status=$?
if [ "$status" -eq 124 ]; then
    echo "bus: testbench still running after 600 s, stopped"
    echo "0 passed, 1 failed"
    exit 1
fi
if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log"; then
    echo "bus: no result line, the testbench ended early"
    echo "0 passed, 1 failed"
    exit 1
fi
exit "$status"
