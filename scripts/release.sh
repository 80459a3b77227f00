#!/usr/bin/env bash
# Release run of every full-size result
set -u
cd "$(dirname "$0")/.."
out=build/release
mkdir -p "$out"
rm -f "$out"/*.status

# refuse a tree that differs from its commit
if ! git rev-parse --verify HEAD > /dev/null 2>&1; then
    echo "release: not a git checkout"
    echo "0 passed, 1 failed"
    exit 1
fi
if [ -n "$(git status --porcelain)" ]; then
    echo "release: the checkout has changes that are not committed:"
    git status --porcelain | head -20
    echo "0 passed, 1 failed"
    exit 1
fi
commit=$(git rev-parse HEAD)
echo "release: commit $commit, started $(date -u +%H:%M:%S)"
echo "$commit" > "$out/commit"

# name and command of every full-size result
PARTS=(
  "full|make full"
  "sustained|tb/top/sustained.sh"
  "smoke-edge|tb/netlist/smoke.sh --edge 15"
  "smoke-centred|tb/netlist/smoke.sh --edge 1250"
  "four-state|tb/netlist/four_state.sh"
  "campaign|make campaign"
  "coverage|tb/top/coverage.sh"
  "netlist-backend|make netlist-backend"
  "powerup|tb/top/powerup.sh"
  "sram-full|BUILD_NAME=sram_full TOP_TIMEOUT=5400 tb/top/run.sh sram-full"
  "client-search|tests/client/search.sh"
)

# The Murphi models have a five-minute limit of wall time each, which the
# other parts' load would use up, so they run alone after them.
LATE_PARTS=(
  "murphi|make model"
)

# Run every part but the place and route at a lower priority, because only
# the place and route has a time limit per seed.
run_part() {
    local name=$1 command=$2 start status priority=10
    [ "$name" = full ] && priority=0
    start=$(date +%s)
    echo "release $name: started"
    timeout "${PART_MINUTES:-200}m" nice -n "$priority" bash -c "$command" > "$out/$name.log" 2>&1
    status=$?
    echo "$status" > "$out/$name.status"
    echo "release $name: status $status after $(( $(date +%s) - start )) s"
}

# start the place and route first, the rest beside it
for entry in "${PARTS[@]}"; do
    run_part "${entry%%|*}" "${entry#*|}" &
    sleep 5
done
wait
for entry in "${LATE_PARTS[@]}"; do
    run_part "${entry%%|*}" "${entry#*|}"
done

# summarize
passed=0
failed=0
for entry in "${PARTS[@]}" "${LATE_PARTS[@]}"; do
    name=${entry%%|*}
    status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "release $name: PASS"
    else
        failed=$((failed + 1))
        echo "release $name: FAIL (status $status), last lines of $out/$name.log:"
        tail -n 15 "$out/$name.log" 2>/dev/null | sed 's/^/    /'
    fi
done
if [ -n "$(git status --porcelain)" ]; then
    echo "release: the checkout changed during the run"
    failed=$((failed + 1))
fi
echo "release: commit $commit, ended $(date -u +%H:%M:%S)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
