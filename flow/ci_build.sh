#!/usr/bin/env bash
# Synthesize and pack for the device
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/ci_build}
mkdir -p "$out"
start=$(date +%s)
flow/synth.sh "$out"

# pack with the frozen LPF, which stops on a port without a LOCATE or on a missing ball
echo "ci_build: nextpnr-ecp5 --pack-only"
rm -f "$out/packed.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/ssa_top.json" \
  --lpf constraints/ssa_top.lpf --lpf constraints/ssa_clocks.lpf \
  --pack-only --write "$out/packed.json" -l "$out/nextpnr.log" -q
echo "ci_build: packed in $(( $(date +%s) - start )) s from the start"

# nextpnr packs cells it has no site for without a word, so the check compares
# the netlist with the device table of the log
python3 flow/check_io_registers.py "$out/packed.json" --device-log "$out/nextpnr.log"

# only the channel multipliers may use DSP registers, all on clk_sample
python3 flow/check_dsp_registers.py "$out/packed.json"
echo "ci_build: done in $(( $(date +%s) - start )) s"
