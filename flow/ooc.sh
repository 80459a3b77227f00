#!/usr/bin/env bash
# Out-of-context timing of each unit
set -u
cd "$(dirname "$0")/.."
out=${OOC_OUT:-build/ooc}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.json
models=$(flow/files.sh sim | tr '\n' ' ')
blackboxes=$(for model in $models; do echo -n "--blackboxed-module $(basename "$model" .v) "; done)
common="rtl/common/ssa_pkg.sv rtl/common/ssa_gray.sv rtl/common/ssa_mult18.sv rtl/common/ssa_sync.sv rtl/common/ssa_reset_sync.sv rtl/common/ssa_pulse_sync.sv"

# unit, top module, sources, target MHz
units=(
  "channel|ssa_channel|$(ls rtl/channel/*.sv | tr '\n' ' ')|133"
  "ring|ssa_frame_ring|rtl/ring/ssa_frame_ring.sv|133"
  "fft|ssa_fft_engine|$(ls rtl/fft/*.sv | tr '\n' ' ')|120"
  "rx|ssa_rx|$(ls rtl/rx/*.sv | grep -v ssa_lvds_rx | tr '\n' ' ')|133"
  "eth|ssa_eth_fabric|rtl/eth/ssa_eth_pkg.sv $(ls rtl/eth/*.sv | grep -v -e ssa_eth_pkg -e 'ssa_eth\.sv' | tr '\n' ' ')|166"
  "disc|ssa_disc|$(ls rtl/disc/*.sv | tr '\n' ' ')|120"
  "sched|ssa_sched|$(ls rtl/sched/*.sv | tr '\n' ' ')|120"
  "avg|ssa_avg|$(ls rtl/avg/*.sv | tr '\n' ' ')|120|-G IO_REGISTERS=0"
  "control|ssa_control|rtl/top/ssa_control.sv|120"
)

# time the units named on the command line, or every unit
for entry in "${units[@]}"; do
  IFS='|' read -r unit top sources target options <<< "$entry"
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$unit"; then
    continue
  fi
  # Replace a global buffer by a plain AND, because nextpnr 0.11.1 cannot
  # route a DCCA's output to slice inputs out of context.
  buffer=""
  unit_models=$models
  unit_blackboxes=$blackboxes
  if grep -qw DCCA $sources; then
    buffer="$out/dcca_and.sv"
    printf 'module DCCA (input wire CLKI, input wire CE, output wire CLKO);\n  assign CLKO = CLKI & CE;\nendmodule\n' > "$buffer"
    unit_models=${models//sim\/ecp5\/DCCA.v/}
    unit_blackboxes=${blackboxes//--blackboxed-module DCCA /}
  fi
  (
    yosys -q -l "$out/$unit.yosys.log" -p "read_slang -D SYNTHESIS --top $top $unit_blackboxes ${options:-} $unit_models $common $buffer $sources; synth_ecp5 -nowidelut -top $top -json $out/$unit.json; tee -o $out/$unit.stat stat" || exit 1
    for seed in 1 2; do
      timeout "${OOC_MINUTES:-30}m" nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json "$out/$unit.json" \
        --placer static --seed $seed --freq "$target" --timing-allow-fail --threads 1 \
        -l "$out/$unit.seed$seed.log" -q &
    done
    wait
    for seed in 1 2; do
      echo "ooc $unit seed $seed: $(sed -n '/^Info: Routing complete/,$p' "$out/$unit.seed$seed.log" | grep 'Max frequency for clock' | tail -1)"
    done
  ) &
done
wait

# every unit timed must have a routed figure on both seeds
failed=0
for entry in "${units[@]}"; do
  unit=${entry%%|*}
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$unit"; then
    continue
  fi
  for seed in 1 2; do
    # the estimate after placement is not a result
    if ! sed -n '/^Info: Routing complete/,$p' "$out/$unit.seed$seed.log" 2>/dev/null | grep -q "Max frequency for clock"; then
      echo "ooc $unit seed $seed: no routed timing result"
      failed=$((failed + 1))
    fi
  done
done
exit $((failed > 0))
