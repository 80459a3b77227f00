#!/usr/bin/env bash
# Sustained-rate run of the top level
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "sustained: $1"
    echo "0 passed, 1 failed"
    exit 1
}

# The search ends on its own after about 325 ms of simulated time. The length
# is only a limit, and the run fails if the search is not done by then.
length=${SUSTAINED_MS:-360}
limit=${SUSTAINED_TIMEOUT:-4800}
name=${BUILD_NAME:-sustained}
log=build/tb/top/$name/run_long.log

# SUSTAINED_LOG checks the results of an earlier run without running again
if [ -n "${SUSTAINED_LOG:-}" ]; then
    log=$SUSTAINED_LOG
    status=0
    grep -q 'top: ran in' "$log" 2>/dev/null || status=1
    echo "sustained: checking the results in $log"
else
    rm -f "$log"
    echo "sustained: build, then a run of at most $length ms of simulated time and $limit s of wall time"
    start=$(date +%s)
    BUILD_NAME=$name BUILD_JOBS=${BUILD_JOBS:-2} LONG_MS=$length TOP_TIMEOUT=$limit tb/top/run.sh long
    status=$?
    echo "sustained: finished in $(( $(date +%s) - start )) s with status $status"
fi
[ -f "$log" ] || fail "no run log, the build failed"

# check that every figure was printed
for line in "candidates finished" "spur records" "frames completed by the rings" "frames lost outside the clock stop" \
    "frames taken after the restart" "frames taken on the second candidates" "worst frame wait" \
    "worst frame wait after the restart" "worst frame wait later in the run" "ring fill" "averaging passes" \
    "pass time per frame" "bus load" "traces compared"; do
    grep -q "result: $line" "$log" || fail "no result line for '$line'"
done
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
[ -n "$summary" ] || fail "no closing line, status $status"

echo "sustained: results"
grep -o 'result: .*' "$log"
grep ' FAIL: ' "$log" | head -n 40
if [ "$status" -ne 0 ] || ! echo "$summary" | grep -q ' 0 failed$'; then
    echo "sustained: the run has misses"
    echo "$summary"
    exit 1
fi
echo "$summary"
