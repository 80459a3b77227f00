#!/usr/bin/env bash
# Scheduler testbench, with the discrimination unit beside it
set -eu
cd "$(dirname "$0")/../../.."
# RTL_DIR points at another copy of the RTL, for planted faults
rtl=${RTL_DIR:-rtl}
out=${SCHED_TB_BUILD:-build/disc/tb_sched}
mkdir -p "$out"

echo "sched: verilating ssa_sched and ssa_disc"
verilator --cc --exe --build -j 3 --public-flat-rw -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_sched_top -Mdir "$out" -o tb_sched -CFLAGS "-O2 -std=c++17" \
  $rtl/common/ssa_pkg.sv $rtl/disc/ssa_disc_delay.sv $rtl/disc/ssa_disc_divide.sv $rtl/disc/ssa_disc_window.sv \
  $rtl/disc/ssa_disc_sweep.sv $rtl/disc/ssa_disc_track.sv $rtl/disc/ssa_disc_records.sv $rtl/disc/ssa_disc.sv \
  $rtl/sched/ssa_sched_spurs.sv $rtl/sched/ssa_sched.sv tb/unit/sched/tb_sched_top.sv \
  tb/unit/sched/tb_sched.cpp > "$out/verilator.log" 2>&1 \
  || { tail -40 "$out/verilator.log"; echo "sched: build failed"; exit 1; }

echo "sched: running"
timeout 170 "$out/tb_sched" "$@"
