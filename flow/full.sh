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
python3 scripts/stage.py "$out/synth.stamp" --inputs $(flow/files.sh rtl) rtl/tables/*.hex flow/synth.sh \
  -- flow/synth.sh "$out" || exit 1

# place and route the seeds side by side, one core each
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

# summarize every seed
for seed in $seeds; do
  echo "== seed $seed, nextpnr status $(cat "$out/status_$seed" 2>/dev/null || echo missing)"
  grep -E "Max frequency for clock|Max delay|ERROR" "$out/nextpnr_$seed.log" | tail -12
  python3 flow/check_crossings.py "$out/report_$seed.json" | tail -3
done
python3 flow/placement_png.py "$out/routed_1.json" "$out/placement_seed1.png"
test -s "$out/ssa_top_1.config" && ecppack --compress "$out/ssa_top_1.config" "$out/ssa_top_1.bit" && echo "full: seed 1 packed"
