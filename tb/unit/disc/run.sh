#!/usr/bin/env bash
# Discrimination unit testbench
set -eu
cd "$(dirname "$0")/../../.."
# RTL_DIR points at another copy of the RTL, for planted faults
rtl=${RTL_DIR:-rtl}
root=$(pwd)
out=${DISC_TB_BUILD:-build/disc/tb}
mkdir -p "$out"

echo "disc: building the model library"
make -C model -s ../build/model/libssa_model.a

echo "disc: verilating ssa_disc"
verilator --cc --exe --build -j 3 --assert --public-flat-rw -Wno-fatal -Wno-lint -Wno-style \
  --top-module ssa_disc -Mdir "$out" -o tb_disc \
  -CFLAGS "-O2 -std=c++17 -I$root/model" \
  -LDFLAGS "$root/build/model/libssa_model.a" \
  $rtl/common/ssa_pkg.sv $rtl/disc/ssa_disc_delay.sv $rtl/disc/ssa_disc_divide.sv $rtl/disc/ssa_disc_window.sv \
  $rtl/disc/ssa_disc_sweep.sv $rtl/disc/ssa_disc_track.sv $rtl/disc/ssa_disc_records.sv $rtl/disc/ssa_disc.sv \
  tb/unit/disc/tb_disc.cpp > "$out/verilator.log" 2>&1 \
  || { tail -40 "$out/verilator.log"; echo "disc: build failed"; exit 1; }

echo "disc: running"
timeout 170 "$out/tb_disc" "$@"
