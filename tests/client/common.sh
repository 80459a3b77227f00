# Client scenario helpers, sourced by the scenarios

passed=0
failed=0
scenario=${scenario:-client}

check() {
    if [ "$1" = 0 ]; then
        passed=$((passed + 1))
        echo "$scenario: pass: $2"
    else
        failed=$((failed + 1))
        echo "$scenario: FAIL: $2"
    fi
}

finish() {
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit $?
}

# the hex word after a name in a client output file
field() {
    sed -n "s/^$1 \(0x[0-9a-fA-F]*\).*/\1/p" "$2" | head -n 1
}

same() {
    [ -n "$1" ] && [ -n "$2" ] && [ $(( $1 )) -eq $(( $2 )) ]
}

# Build the top-level testbench, start it with its UDP bridge and wait for
# it to report ready. Sets port, control and bench_pid.
start_bench() {
    local build_name=${BUILD_NAME:-client}
    echo "$scenario: building the top-level testbench ($build_name)"
    if ! BUILD_NAME=$build_name BUILD_JOBS=${BUILD_JOBS:-2} tb/top/run.sh build > "$logs/build.log" 2>&1; then
        tail -n 20 "$logs/build.log"
        check 1 "top-level testbench built"
        finish
    fi
    echo "$scenario: starting the bench with its bridge, log in $logs/bench.log"
    timeout "${BENCH_TIMEOUT:-3000}" "build/tb/top/$build_name/tb_top" --bridge 0 > "$logs/bench.log" 2>&1 &
    bench_pid=$!
    trap 'kill "$bench_pid" 2>/dev/null' EXIT
    local waited=0
    until grep -q "bridge: ready" "$logs/bench.log"; do
        if ! kill -0 "$bench_pid" 2>/dev/null || [ "$waited" -ge 600 ]; then
            tail -n 20 "$logs/bench.log"
            check 1 "bench ready within 600 s"
            finish
        fi
        sleep 1
        waited=$((waited + 1))
    done
    port=$(sed -n 's/.*requests on udp 127.0.0.1:\([0-9]*\).*/\1/p' "$logs/bench.log")
    control=$(sed -n 's/.*control on udp 127.0.0.1:\([0-9]*\).*/\1/p' "$logs/bench.log")
    echo "$scenario: bench ready after $waited s, requests to port $port, control port $control"
}

client() {
    python3 host/ssa_client.py --host 127.0.0.1 --port "$port" --timeout "${CLIENT_TIMEOUT:-4}" \
        --retries "${CLIENT_RETRIES:-3}" "$@"
}

bridge() {
    python3 tests/client/control.py "$control" "$@"
}

# End the bench and take its own result line.
stop_bench() {
    bridge quit > /dev/null
    local waited=0
    while kill -0 "$bench_pid" 2>/dev/null && [ "$waited" -lt 120 ]; do
        sleep 1
        waited=$((waited + 1))
    done
    trap - EXIT
    kill "$bench_pid" 2>/dev/null
    grep -E "FAIL" "$logs/bench.log" | sed "s/^/$scenario: bench: /"
    local result
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$logs/bench.log" | tail -n 1)
    echo "$scenario: bench result: ${result:-none}"
    [ -n "$result" ] && [ "${result#* passed, }" = "0 failed" ]
    check $? "the bench's own checks over the run (every average, both SRAM traces, receiver samples, MDIO) pass"
}
