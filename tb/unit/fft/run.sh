#!/usr/bin/env bash
# FFT engine unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${FFT_BUILD:-build/fft}/tb
mkdir -p "$build"

# Compare with the bit-exact model as soon as it implements spectrum().
model_args=()
if grep -qs "spectrum(" model/*.cpp; then
    echo "building the bit-exact model"
    make -s -C model BUILD="$root/build/model" "$root/build/model/libssa_model.a"
    model_args=(-CFLAGS -DSSA_FFT_MODEL -CFLAGS "-I$root/model" "$root/build/model/libssa_model.a")
elif [ "${SSA_FFT_REQUIRE_MODEL:-0}" = 1 ]; then
    echo "the model does not implement spectrum() yet"
    echo "0 passed, 1 failed"
    exit 1
else
    echo "the model does not implement spectrum() yet, the testbench reference stands alone"
fi

echo "building the testbench"
verilator --cc --exe --build -j "${BUILD_JOBS:-3}" --x-assign unique --x-initial unique \
    --top-module ssa_fft_engine -Mdir "$build" -o tb_fft \
    -CFLAGS "-O2 -std=c++17 -I$root/tb/unit/fft" \
    --timescale 1ns/1ps rtl/common/ssa_pkg.sv sim/ecp5/DCCA.v rtl/fft/*.sv tb/unit/fft/tb_fft.cpp "${model_args[@]}" > "$build/verilator.log"

rm -f "$build/tb_fft.log" "$build/four_state.log"
set +e
echo "running the testbench"
"$build/tb_fft" +verilator+rand+reset+2 +verilator+seed+7 | tee "$build/tb_fft.log"
bench_status=${PIPESTATUS[0]}

echo "running the four-state check"
iverilog -g2012 -o "$build/four_state.vvp" -s tb_fft_four_state \
    sim/ecp5/DCCA.v rtl/common/ssa_pkg.sv rtl/fft/*.sv tb/unit/fft/tb_fft_four_state.sv
four_status=$?
if [ "$four_status" -eq 0 ]; then
    vvp -n "$build/four_state.vvp" | tee "$build/four_state.log"
    four_status=${PIPESTATUS[0]}
fi
set -e

# add up both closing lines, a missing one counts as a failure
passed=0
failed=0
for log in "$build/tb_fft.log" "$build/four_state.log"; do
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
    if [ -z "$line" ]; then
        failed=$((failed + 1))
    else
        passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
        failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
    fi
done
if [ "$bench_status" -ne 0 ] || [ "$four_status" -ne 0 ]; then
    [ "$failed" -eq 0 ] && failed=1
fi
echo "fft: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
