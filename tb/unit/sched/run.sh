#!/usr/bin/env bash
# Scheduler testbench, with the discrimination unit beside it
set -eu
cd "$(dirname "$0")/../../.."
# RTL_DIR points at another copy of the RTL, for planted faults
rtl=${RTL_DIR:-rtl}
out=${SCHED_TB_BUILD:-build/disc/tb_sched}
mkdir -p "$out"

echo "sched: verilating ssa_sched and ssa_disc"
verilator --cc --exe --build -j 3 --assert --public-flat-rw -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_sched_top -Mdir "$out" -o tb_sched -CFLAGS "-O2 -std=c++17" \
  $rtl/common/ssa_pkg.sv $rtl/disc/ssa_disc_delay.sv $rtl/disc/ssa_disc_divide.sv $rtl/disc/ssa_disc_window.sv \
  $rtl/disc/ssa_disc_sweep.sv $rtl/disc/ssa_disc_track.sv $rtl/disc/ssa_disc_records.sv $rtl/disc/ssa_disc.sv \
  $rtl/sched/ssa_sched_spurs.sv $rtl/sched/ssa_sched.sv tb/unit/sched/tb_sched_top.sv \
  tb/unit/sched/tb_sched.cpp > "$out/verilator.log" 2>&1 \
  || { tail -40 "$out/verilator.log"; echo "sched: build failed"; echo "0 passed, 1 failed"; exit 1; }

echo "sched: running"
log="$out/run.log"
set +e
timeout 170 "$out/tb_sched" "$@" | tee "$log"
status=${PIPESTATUS[0]}
set -e

# give a run cut short by the timeout or a crash its result line
if ! tail -n 1 "$log" | grep -qE '^[0-9]+ passed, [0-9]+ failed$'; then
  if [ "$status" -eq 124 ]; then echo "sched: stopped after 170 s"; else echo "sched: ended with status $status before its result line"; fi
  echo "$(grep -c '^PASS ' "$log") passed, $(( $(grep -c '^FAIL ' "$log") + 1 )) failed"
  exit 1
fi
exit "$status"
