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
log=build/tb/top/sustained/run_long.log
rm -f "$log"

echo "sustained: build, then a run of at most $length ms of simulated time and $limit s of wall time"
start=$(date +%s)
BUILD_NAME=sustained BUILD_JOBS=${BUILD_JOBS:-2} LONG_MS=$length TOP_TIMEOUT=$limit tb/top/run.sh long
status=$?
echo "sustained: finished in $(( $(date +%s) - start )) s with status $status"
[ -f "$log" ] || fail "no run log, the build failed"

# check that every figure was printed
for line in "candidates finished" "spur records" "frames completed by the rings" \
    "frames taken after the restart" "frames taken on the second candidates" "worst frame wait" \
    "worst frame wait after the restart" "worst frame wait later in the run" "ring fill" "averaging passes" "max-hold wait"; do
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
