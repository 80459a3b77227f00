#!/usr/bin/env bash
# Averaging unit testbench
set -eu
cd "$(dirname "$0")/../../.."
root=$(pwd)
out=${AVG_BUILD:-build/avg/tb}
model=${MODEL_BUILD:-$root/build/model}
mkdir -p "$out"

echo "avg: building the model library"
make -C model -s BUILD="$model" "$model/libssa_model.a"

echo "avg: verilating ssa_avg with the SRAM model"
verilator --cc --exe --build -j 3 --pins-inout-enables --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module ssa_avg -Mdir "$out" -o tb_avg \
  -CFLAGS "-O2 -std=c++17 -I$root/model -I$root/tb/unit/avg" \
  -LDFLAGS "$model/libssa_model.a" \
  rtl/common/ssa_pkg.sv sim/ecp5/ODDRX1F.v sim/ecp5/IDDRX1F.v sim/ecp5/BB.v \
  rtl/avg/ssa_float_add.sv rtl/avg/ssa_sram_io.sv rtl/avg/ssa_sram_ctrl.sv rtl/avg/ssa_avg.sv \
  tb/unit/avg/tb_avg.cpp tb/unit/avg/reference.cpp tb/unit/avg/sram_model.cpp > "$out/verilator.log" 2>&1 \
  || { tail -40 "$out/verilator.log"; echo "avg: build failed"; exit 1; }

# a fault in the pass end cycle must drop the frame that waits there
echo "avg: verilating the pass end check"
verilator --binary --timing -j 3 --pins-inout-enables --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_pass_end -Mdir "$out/pass_end" -o tb_pass_end \
  rtl/common/ssa_pkg.sv sim/ecp5/ODDRX1F.v sim/ecp5/IDDRX1F.v sim/ecp5/BB.v \
  rtl/avg/ssa_float_add.sv rtl/avg/ssa_sram_io.sv rtl/avg/ssa_sram_ctrl.sv rtl/avg/ssa_avg.sv \
  tb/unit/avg/tb_pass_end.sv > "$out/pass_end.log" 2>&1 \
  || { tail -40 "$out/pass_end.log"; echo "avg: pass end check build failed"; exit 1; }
echo "avg: running the pass end check"
timeout 60 "$out/pass_end/tb_pass_end" | tee "$out/pass_end_run.log"
if ! grep -qE '^[1-9][0-9]* passed, 0 failed$' "$out/pass_end_run.log"; then
  echo "avg: pass end check failed"
  exit 1
fi

# "full" runs the N = 1,024 case on all 4,096 bins
echo "avg: running"
timeout "${AVG_TIMEOUT:-170}" "$out/tb_avg" "$@"
