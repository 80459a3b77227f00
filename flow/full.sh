#!/usr/bin/env bash
# Full-size place and route on four seeds
set -u
cd "$(dirname "$0")/.."
out=build/full
mkdir -p "$out"
seeds=${SEEDS:-"1 2 3 4"}
# a seed that has not finished in this many minutes is reported as a failure
limit=${SEED_MINUTES:-150}

# synthesize once per content of the sources
python3 scripts/stage.py "$out/synth.stamp" --inputs $(flow/files.sh rtl) rtl/tables/*.hex flow/synth.sh flow/constants.py \
  -- flow/synth.sh "$out" || exit 1

# place and route the seeds side by side, with nothing left of an earlier run
for seed in $seeds; do
  rm -f "$out/status_$seed" "$out/nextpnr_$seed.log" "$out/report_$seed.json" "$out/routed_$seed.json" \
    "$out/ssa_top_$seed.config" "$out/ssa_top_$seed.bit"
done
for seed in $seeds; do
  (
    echo "full: seed $seed started"
    timeout "${limit}m" nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/ssa_top.json" \
      --lpf constraints/ssa_top.lpf --lpf constraints/ssa_clocks.lpf \
      --placer static --seed "$seed" --threads ${SEED_THREADS:-2} --pre-place flow/regions.py \
      --report "$out/report_$seed.json" --detailed-timing-report \
      --write "$out/routed_$seed.json" --textcfg "$out/ssa_top_$seed.config" \
      -l "$out/nextpnr_$seed.log" -q
    echo $? > "$out/status_$seed"
    echo "full: seed $seed ended with status $(cat "$out/status_$seed")"
  ) &
done
wait

# timing of every seed, hold included
# Seed 1 did not finish routing the max-hold netlist in two runs, so seed 3,
# which met every clock in both, is the one whose bitstream is kept.
committed=${COMMITTED_SEED:-3}
python3 flow/summarize_full.py --committed "$committed" --seeds "$seeds" --dir "$out" | tee "$out/summary.txt"
status=${PIPESTATUS[0]}

# worst endpoints, crossings and SRAM turnaround route of every routed seed
for seed in $seeds; do
  test -s "$out/report_$seed.json" && test -s "$out/routed_$seed.json" || continue
  python3 flow/endpoints.py "$out/routed_$seed.json" "$out/report_$seed.json" > "$out/endpoints_$seed.txt" || status=1
  grep -E "^==|by unit" "$out/endpoints_$seed.txt" | sed "s/^/seed $seed: /"
  python3 flow/check_crossings.py "$out/report_$seed.json" --netlist "$out/routed_$seed.json" > "$out/crossings_$seed.txt"
  crossing=$?
  echo "seed $seed: $(tail -n 1 "$out/crossings_$seed.txt")"
  [ "$crossing" -eq 0 ] || status=1
  python3 flow/check_dsp_registers.py "$out/routed_$seed.json" > "$out/dsp_registers_$seed.txt" || status=1
  echo "seed $seed: $(tail -n 1 "$out/dsp_registers_$seed.txt")"
  python3 flow/check_sram_turnaround.py "$out/report_$seed.json" --netlist "$out/routed_$seed.json" \
    > "$out/sram_turnaround_$seed.txt" || status=1
  echo "seed $seed: $(tail -n 1 "$out/sram_turnaround_$seed.txt")"
done

# picture and bitstream of the committed seed
python3 flow/placement_png.py "$out/routed_$committed.json" "$out/placement_seed$committed.png" || status=1
python3 flow/check_io_registers.py "$out/routed_$committed.json" > "$out/io_registers_$committed.txt" || status=1
tail -n 1 "$out/io_registers_$committed.txt"
if test -s "$out/ssa_top_$committed.config" && ecppack --compress "$out/ssa_top_$committed.config" "$out/ssa_top_$committed.bit"; then
  echo "full: seed $committed packed, $(stat -c %s "$out/ssa_top_$committed.bit") bytes"
else
  echo "full: seed $committed did not pack"
  status=1
fi
exit "$status"
