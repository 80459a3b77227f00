#!/bin/bash
# Build and run the channel testbench from the repository root
set -euo pipefail

root=$(pwd)
build=${CHANNEL_BUILD:-$root/build/channel/tb}
model=${MODEL_BUILD:-$root/build/model}
rm -rf "$build"
mkdir -p "$build"

echo "building the bit-exact model"
make -s -C model "$model/libssa_model.a" BUILD="$model"

echo "verilating"
verilator --cc --exe --build -j 3 --assert -Wall -Wno-fatal --top-module tb_channel \
    --Mdir "$build/obj" -o tb_channel \
    -CFLAGS "-O2 -std=c++17 -I$root/model" -LDFLAGS "$model/libssa_model.a" \
    rtl/common/ssa_pkg.sv rtl/common/ssa_sync.sv \
    rtl/channel/ssa_channel_mixer.sv rtl/channel/ssa_channel_cic.sv rtl/channel/ssa_channel_filter.sv \
    rtl/channel/ssa_channel_taps.sv rtl/channel/ssa_channel.sv rtl/channel/ssa_retune_mailbox.sv \
    tb/unit/channel/tb_channel.sv tb/unit/channel/tb_channel.cpp > "$build/verilate.log"

# a send while the mailbox is busy must stop the run
echo "checking that a send while busy trips the mailbox assertion"
if "$build/obj/tb_channel" bad-send > "$build/bad_send.log" 2>&1; then
    echo "the assertion did not fire"
    echo "0 passed, 1 failed"
    exit 1
fi
if ! grep -q "retune sent while the mailbox is not ready" "$build/bad_send.log"; then
    echo "the bad send failed without the assertion message"
    echo "0 passed, 1 failed"
    exit 1
fi

# no unknown output after reset in a four-state simulator
echo "four-state run in Icarus"
iverilog -g2012 -o "$build/four_state.vvp" -s tb_four_state \
    rtl/common/ssa_pkg.sv rtl/channel/ssa_channel_mixer.sv rtl/channel/ssa_channel_cic.sv \
    rtl/channel/ssa_channel_filter.sv rtl/channel/ssa_channel_taps.sv rtl/channel/ssa_channel.sv \
    tb/unit/channel/tb_four_state.sv 2> "$build/iverilog.log"
vvp -n "$build/four_state.vvp" | tee "$build/four_state.log"
if ! grep -q "four-state run passed" "$build/four_state.log"; then
    echo "0 passed, 1 failed"
    exit 1
fi

echo "running against the model"
"$build/obj/tb_channel"
