#!/usr/bin/env bash
# Project checks
set -u
cd "$(dirname "$0")/.."

LOGS=build/checks
JOBS=${CHECK_JOBS:-7}
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

# name and command of every check, run from the repository root, longest
# first (by the times of a CI run on a clean clone of 9456cac), so that the
# last check to start is a short one
CHECKS=(
  "planted|python3 scripts/planted_bugs.py check"
  "top-search|BUILD_NAME=search tb/top/run.sh search"
  "top-stops|BUILD_NAME=stops tb/top/run.sh stops"
  "top|tb/top/run.sh short"
  "top-traces|BUILD_NAME=traces tb/top/run.sh traces"
  "bus-planted|tb/unit/bus/planted.sh"
  "build|flow/ci_build.sh"
  "top-resets|BUILD_NAME=resets tb/top/run.sh resets"
  "top-loss|BUILD_NAME=loss tb/top/run.sh loss"
  "top-burst|BUILD_NAME=burst tb/top/run.sh burst"
  "units|scripts/run_unit_tests.sh"
  "top-sram|BUILD_NAME=sram tb/top/run.sh sram"
  "top-bus|BUILD_NAME=bus tb/top/run.sh bus"
  "client-bringup|tests/client/bringup.sh"
  "top-cancel|BUILD_NAME=cancel tb/top/run.sh cancel"
  "model|make -C model test"
  "campaign|scripts/campaign_quick.sh"
  "lint|flow/lint.sh"
  "hold-check|flow/hold_demo.sh"
  "pins|scripts/test_check_pins.sh"
  "sram-turnaround-check|scripts/test_check_sram_turnaround.sh"
  "io-register-check|scripts/test_check_io_registers.sh"
  "summary-check|scripts/test_summarize_full.sh"
  "crossing-check|scripts/test_check_crossings.sh"
  "dsp-register-check|scripts/test_check_dsp_registers.sh"
  "tables|scripts/check_tables.sh"
  "regions-check|python3 scripts/test_regions.py tests/cases/regions"
  "ring-paths-check|python3 flow/ring_paths.py --self-test tests/cases/ring_paths"
  "tools|scripts/check_tools.sh"
  "constants-check|python3 flow/constants.py --self-test tests/cases/constants"
  "lint-check|scripts/test_lint.sh"
)

run_one() {
  local name=$1 command=$2 start status
  start=$(date +%s)
  echo "check $name: started"
  if [ -z "$command" ]; then
    status=127
  else
    timeout "${CHECK_TIMEOUT:-7200}" bash -c "$command" > "$LOGS/$name.log" 2>&1
    status=$?
  fi
  echo "$status" > "$LOGS/$name.status"
  if [ "$status" -eq 0 ]; then
    echo "check $name: PASS ($(( $(date +%s) - start )) s)"
  else
    echo "check $name: FAIL, status $status ($(( $(date +%s) - start )) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# start them in that order, a few at a time
for entry in "${CHECKS[@]}"; do
  name=${entry%%|*}
  command=${entry#*|}
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do sleep 1; done
  run_one "$name" "$command" &
done
wait

# checks that are known to fail stand in the known-issues list with a reason
known=$(grep -E '^[a-z-]+\|' tests/known_misses.txt 2>/dev/null | cut -d'|' -f1)
passed=0
failed=0
unexpected=0
for entry in "${CHECKS[@]}"; do
  name=${entry%%|*}
  if [ "$(cat "$LOGS/$name.status" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    if echo "$known" | grep -qx "$name"; then
      echo "check $name: passes although it is listed as a known miss"
    fi
  else
    failed=$((failed + 1))
    if echo "$known" | grep -qx "$name"; then
      echo "check $name: known miss, $(grep "^$name|" tests/known_misses.txt | cut -d'|' -f2-)"
    else
      echo "check $name: unexpected failure"
      unexpected=$((unexpected + 1))
    fi
  fi
done
echo "$passed passed, $failed failed"
[ "$unexpected" -eq 0 ]
