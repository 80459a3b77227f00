#!/usr/bin/env bash
# Hold check on a bad design
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/hold
out=build/flowchecks/hold
mkdir -p "$out"
failures=0

# synthesize, place and route one variant and compare with the expected outcome
run_case() {
  local name=$1 expect=$2 stages=$3 launch_delayed=$4
  shift 4
  echo "hold_demo: $name, $stages delay LUTs, expecting $expect"
  rm -f "$out/$name.json" "$out/$name.log"
  if ! yosys -q -l "$out/$name.yosys.log" -p "read_slang --blackboxed-module LUT4 $cases/LUT4.sv \
      -G STAGES=$stages -G LAUNCH_DELAYED=$launch_delayed $cases/hold_pair.sv; \
      synth_ecp5 -top hold_pair -json $out/$name.json"; then
    echo "hold_demo: $name: FAIL, synthesis failed"
    failures=$((failures + 1))
    return
  fi

  timeout 600 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/$name.json" \
    --lpf "$cases/hold.lpf" --seed 1 -l "$out/$name.log" -q "$@" ${HOLD_DEMO_OPTIONS:-} > /dev/null 2>&1
  local status=$?

  # the hold count is printed only when it is above zero
  local violations
  violations=$(grep -oE '^Info: [0-9]+ Hold/min time violations' "$out/$name.log" | grep -oE '[0-9]+' | tail -1)
  sed -n '/^Info: Routing complete/,$p' "$out/$name.log" \
    | grep -E 'Hold/min|clk-to-clk|clk-skew|  hold |Max frequency for clock' | head -7 | sed 's/^/    /'
  if ! grep -q '^Info: Routing complete.' "$out/$name.log"; then
    echo "hold_demo: $name: FAIL, nextpnr status $status before routing finished"
    failures=$((failures + 1))
    return
  fi

  local seen=pass
  [ -n "$violations" ] && seen=hold
  if [ "$seen" = hold ] && [ "$status" -eq 0 ]; then
    echo "hold_demo: $name: FAIL, $violations hold violations but nextpnr status 0"
    failures=$((failures + 1))
  elif [ "$seen" = pass ] && [ "$status" -ne 0 ]; then
    echo "hold_demo: $name: FAIL, no hold violation but nextpnr status $status"
    failures=$((failures + 1))
  elif [ "$seen" != "$expect" ]; then
    echo "hold_demo: $name: FAIL, saw $seen, expected $expect"
    failures=$((failures + 1))
  else
    echo "hold_demo: $name: as expected, nextpnr status $status, ${violations:-no} hold violations"
  fi
}

# delay the capture clock across the die, which nextpnr reports
run_case far hold 8 0 --pre-place "$cases/far_delay.py"

# leave the clock undelayed, which passes
run_case none pass 0 0

# The same delay placed beside the registers is a real hazard that nextpnr
# 0.11.1 passes, because it adds the LUT delay of a derived clock with the
# sign of a launch delay. These two cases record that behaviour.
run_case near pass 8 0
run_case launch hold 8 1

echo "hold_demo: $failures of 4 cases differ from the expected outcome"
[ "$failures" -eq 0 ]
