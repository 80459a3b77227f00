#!/usr/bin/env bash
# Top-level testbench
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

# short (CI) or long; COVERAGE=1 builds with line coverage
length=${1:-short}
build=build/tb/top/${BUILD_NAME:-obj}
threads=${TOP_THREADS:-1}
mkdir -p "$build" build/tb/top/cells

fail() {
    echo "top: $1"
    echo "0 passed, 1 failed"
    exit 1
}

echo "top: building the model library"
# build the model library one at a time, because the reset and clock-stop runs build beside this one
mkdir -p build/tb
flock build/tb/model.lock make -s -C model BUILD=../build/tb/model ../build/tb/model/libssa_model.a -j"${BUILD_JOBS:-4}" \
    || fail "model library did not build"

# Stand-ins for cells that sim/ecp5 does not model yet: the receive clock
# buffer and the centred RGMII data delay pass their input straight through.
cells=()
for cell in DCCA DELAYG; do
    if [ ! -f "sim/ecp5/$cell.v" ]; then
        echo "top: no sim/ecp5 model of $cell, using a pass-through stand-in"
        cells+=("build/tb/top/cells/$cell.v")
    fi
done
cat > build/tb/top/cells/DCCA.v <<'CELL'
`timescale 1ns/1ps
module DCCA (input wire CLKI, input wire CE, output wire CLKO);
    assign CLKO = CLKI & CE;
endmodule
CELL
cat > build/tb/top/cells/DELAYG.v <<'CELL'
`timescale 1ns/1ps
module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter integer DEL_VALUE = 0) (input wire A, output wire Z);
    assign Z = A;
endmodule
CELL

flags=()
if [ "${COVERAGE:-0}" = 1 ]; then
    flags+=(--coverage-line)
fi
if [ "$threads" -gt 1 ]; then
    flags+=(--threads "$threads")
fi

# extra Verilator options and run-time plusargs, for example the power-up state runs
read -r -a extra_flags <<< "${TOP_VERILATOR_FLAGS:-}"
flags+=("${extra_flags[@]}")
read -r -a plusargs <<< "${TOP_PLUSARGS:-}"

# RTL_ROOT points at a copy of the sources, for planted faults
rtl_root=${RTL_ROOT:-.}
rtl_files=$(flow/files.sh rtl | sed "s|^|$rtl_root/|")

echo "top: verilating ssa_top ($(echo "$rtl_files" | wc -l) RTL files from $rtl_root)"
start=$(date +%s)
# shellcheck disable=SC2046
verilator --cc --exe --build -j "${BUILD_JOBS:-4}" --timing --pins-inout-enables --timescale 1ns/1ps -O3 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY "${flags[@]}" \
    --top-module ssa_top --Mdir "$build" -o tb_top \
    -CFLAGS "-O2 -std=c++17 -I$root/model -I$root/tb/common -I$root/tb/unit/avg -I$root/tb/top" \
    -LDFLAGS "$root/build/tb/model/libssa_model.a" \
    tb/top/probes.vlt $(flow/files.sh sim) "${cells[@]}" $rtl_files \
    "$root/tb/top/tb_top.cpp" "$root/tb/top/bench.cpp" "$root/tb/top/long_run.cpp" "$root/tb/top/cases_reset.cpp" "$root/tb/top/cases_stop.cpp" "$root/tb/top/cases_traces.cpp" "$root/tb/top/cases_bus.cpp" "$root/tb/top/cases_search.cpp" "$root/tb/top/cases_burst.cpp" "$root/tb/top/cases_loss.cpp" "$root/tb/top/cases_sram.cpp" "$root/tb/top/cases_cancel.cpp" "$root/tb/top/front_end.cpp" "$root/tb/top/scoreboard.cpp" "$root/tb/top/bridge.cpp" \
    "$root/tb/common/host_model.cpp" "$root/tb/unit/avg/sram_model.cpp" > "$build/verilate.log" 2>&1 \
    || { tail -n 40 "$build/verilate.log"; fail "build failed"; }
echo "top: built in $(( $(date +%s) - start )) s"

case "$length" in
    build) exit 0 ;;
    short) args=() ;;
    long) args=(--long --length "${LONG_MS:-360}") ;;
    resets|stops|traces|bus|search|burst|loss|sram|sram-faults|sram-full|cancel) args=(--cases "$length") ;;
    *) fail "unknown length $length (build, short, long, resets, stops, traces, bus, search, burst, loss, sram, sram-faults, sram-full or cancel)" ;;
esac

echo "top: running the $length run"
start=$(date +%s)
COVERAGE_FILE="$build/coverage.dat" timeout "${TOP_TIMEOUT:-3000}" "$build/tb_top" "${args[@]}" "${plusargs[@]}" \
    | tee "$build/run_$length.log"
status=${PIPESTATUS[0]}
echo "top: ran in $(( $(date +%s) - start )) s"
grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$build/run_$length.log" || fail "no result line, status $status"
exit "$status"
