#!/usr/bin/env bash
# Project checks
set -u
cd "$(dirname "$0")/.."

LOGS=build/checks
JOBS=${CHECK_JOBS:-6}
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

# name and command of every check, run from the repository root
CHECKS=(
  "top|tb/top/run.sh short"
  "top-stops|BUILD_NAME=stops tb/top/run.sh stops"
  "top-resets|BUILD_NAME=resets tb/top/run.sh resets"
  "top-traces|BUILD_NAME=traces tb/top/run.sh traces"
  "top-bus|BUILD_NAME=bus tb/top/run.sh bus"
  "top-search|BUILD_NAME=search tb/top/run.sh search"
  "top-burst|BUILD_NAME=burst tb/top/run.sh burst"
  "top-sram|BUILD_NAME=sram tb/top/run.sh sram"
  "top-loss|BUILD_NAME=loss tb/top/run.sh loss"
  "top-cancel|BUILD_NAME=cancel tb/top/run.sh cancel"
  "client-bringup|tests/client/bringup.sh"
  "build|flow/ci_build.sh"
  "units|scripts/run_unit_tests.sh"
  "bus-planted|tb/unit/bus/planted.sh"
  "planted|python3 scripts/planted_bugs.py check"
  "tools|scripts/check_tools.sh"
  "tables|scripts/check_tables.sh"
  "lint|flow/lint.sh"
  "lint-check|scripts/test_lint.sh"
  "model|make -C model test"
  "pins|scripts/test_check_pins.sh"
  "crossing-check|scripts/test_check_crossings.sh"
  "sram-turnaround-check|scripts/test_check_sram_turnaround.sh"
  "io-register-check|scripts/test_check_io_registers.sh"
  "dsp-register-check|scripts/test_check_dsp_registers.sh"
  "summary-check|scripts/test_summarize_full.sh"
  "ring-paths-check|python3 flow/ring_paths.py --self-test tests/cases/ring_paths"
  "constants-check|python3 flow/constants.py --self-test tests/cases/constants"
  "regions-check|python3 scripts/test_regions.py tests/cases/regions"
  "hold-check|flow/hold_demo.sh"
  "campaign|scripts/campaign_quick.sh"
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

# start the long build first, then the rest a few at a time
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
