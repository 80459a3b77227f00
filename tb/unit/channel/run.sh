#!/bin/bash
# Build and run the channel testbench from the repository root
set -euo pipefail

root=$(pwd)
# RTL_DIR points at another copy of the RTL, for planted faults
rtl=${RTL_DIR:-rtl}
build=${CHANNEL_BUILD:-$root/build/channel/tb}
model=${MODEL_BUILD:-$root/build/model}
rm -rf "$build"
mkdir -p "$build"

echo "building the bit-exact model"
make -s -C model "$model/libssa_model.a" BUILD="$model"

# the registered multiplier model, then a copy without its output register
echo "checking the multiplier model"
iverilog -g2012 -o "$build/mult_model.vvp" -s tb_mult_model $rtl/common/ssa_mult18.sv sim/ecp5/MULT18X18D.v \
    tb/unit/channel/tb_mult_model.sv 2> "$build/mult_model.err"
vvp -n "$build/mult_model.vvp" | tee "$build/mult_model.log"
if ! grep -q "mult model check passed" "$build/mult_model.log"; then
    echo "0 passed, 1 failed"
    exit 1
fi
sed 's/wire \[36:0\] result = REG_OUTPUT_CLK == "NONE" ? after_pipe : product_out;/wire [36:0] result = after_pipe;/' \
    sim/ecp5/MULT18X18D.v > "$build/mult_no_output_register.v"
if ! grep -q "result = after_pipe;" "$build/mult_no_output_register.v"; then
    echo "the planted multiplier fault was not made"
    echo "0 passed, 1 failed"
    exit 1
fi
iverilog -g2012 -o "$build/mult_bad.vvp" -s tb_mult_model $rtl/common/ssa_mult18.sv "$build/mult_no_output_register.v" \
    tb/unit/channel/tb_mult_model.sv 2> "$build/mult_bad.err"
vvp -n "$build/mult_bad.vvp" > "$build/mult_bad.log"
if grep -q "mult model check passed" "$build/mult_bad.log" || ! grep -q "failed" "$build/mult_bad.log"; then
    echo "the multiplier check missed a model without its output register"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "the multiplier check caught a model without its output register"

echo "verilating"
verilator --cc --exe --build -j 3 --assert -Wall -Wno-fatal --timescale 1ns/1ps --top-module tb_channel \
    --Mdir "$build/obj" -o tb_channel \
    -CFLAGS "-O2 -std=c++17 -I$root/model" -LDFLAGS "$model/libssa_model.a" \
    $rtl/common/ssa_pkg.sv $rtl/common/ssa_sync.sv $rtl/common/ssa_mult18.sv sim/ecp5/MULT18X18D.v \
    $rtl/channel/ssa_channel_mixer.sv $rtl/channel/ssa_channel_cic.sv $rtl/channel/ssa_channel_filter.sv \
    $rtl/channel/ssa_channel_taps.sv $rtl/channel/ssa_channel.sv $rtl/channel/ssa_retune_mailbox.sv \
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
    $rtl/common/ssa_pkg.sv $rtl/common/ssa_mult18.sv sim/ecp5/MULT18X18D.v \
    $rtl/channel/ssa_channel_mixer.sv $rtl/channel/ssa_channel_cic.sv \
    $rtl/channel/ssa_channel_filter.sv $rtl/channel/ssa_channel_taps.sv $rtl/channel/ssa_channel.sv \
    tb/unit/channel/tb_four_state.sv 2> "$build/iverilog.log"
vvp -n "$build/four_state.vvp" | tee "$build/four_state.log"
if ! grep -q "four-state run passed" "$build/four_state.log"; then
    echo "0 passed, 1 failed"
    exit 1
fi

echo "running against the model"
"$build/obj/tb_channel"
