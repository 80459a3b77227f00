#!/usr/bin/env bash
# Planted faults for the top-level testbench
set -u
cd "$(dirname "$0")/../.."
jobs=${PLANT_JOBS:-4}

# the short run, or the long one with PLANT_LENGTH=long
length=${PLANT_LENGTH:-short}
args=()
[ "$length" = long ] && args=(--long --length "${LONG_MS:-360}")
mkdir -p build/tb/plant

# name, file, change: one fault in a copy of the RTL each
rtl_plants=(
    "ring_hop|rtl/ring/ssa_frame_ring.sv|s/? 12'd2047 : 12'd4095/? 12'd2048 : 12'd4095/"
    "read_latency|rtl/avg/ssa_avg.sv|s/parameter int READ_LATENCY    = 7/parameter int READ_LATENCY    = 8/"
    "substitution|rtl/rx/ssa_receiver.sv|s/sample_phase <= word_good ? phase : last_good_phase;/sample_phase <= word_good ? phase : '0;/"
    "epoch|rtl/rx/ssa_sample_sequencer.sv|s/fault_epoch <= fault_epoch + 8'd1;/fault_epoch <= fault_epoch;/"
    "restart|rtl/top/ssa_control.sv|s/end else if (fault \&\& tuned\[c\]) begin/end else if (1'b0 \&\& fault \&\& tuned[c]) begin/"
    "no_void|rtl/avg/ssa_avg.sv|s/assign error_frame     = s0_tag.frame.errors != '0;/assign error_frame     = 1'b0;/"
    "bridge_hang|rtl/rx/ssa_sample_bridge.sv|s/end else if (timer == 8'(TIMEOUT_CYCLES - 1)) begin/end else if (1'b0) begin/;s/^                    if (rst_core_half) begin/                    if (1'b0) begin/"
    "no_loss|rtl/rx/ssa_sample_sequencer.sv|s/if (clock_lost) begin/if (1'b0) begin/;s/if (clock_lost || (seen_lock/if ((seen_lock/"
    "fault_led|rtl/top/ssa_top.sv|s/assign led = {fault_stretch != 0,/assign led = {1'b0,/"
    "no_void_all|rtl/top/ssa_top.sv|s/.abort(fault), .void_all(fault),/.abort(fault), .void_all(1'b0),/"
    "led_locked|rtl/top/ssa_top.sv|s/search_running, receiver_locked_core, plls_locked}/search_running, 1'b0, plls_locked}/"
    "host_wait|rtl/avg/ssa_avg.sv|s/parameter int HOST_WAIT_LIMIT = 40/parameter int HOST_WAIT_LIMIT = 1/"
    "ready_in_reset|rtl/ring/ssa_frame_ring.sv|s/            ring_ready <= 1'b0;/            ring_ready <= 1'b1;/"
    "bridge_error|rtl/rx/ssa_sample_bridge.sv|s/response.error <= answer_error;/response.error <= 1'b1;/"
    "replay_older|rtl/eth/ssa_eth_engine.sv|s/end else if (!session_match || older_request) begin/end else if (!session_match) begin/"
    "replay_same|rtl/eth/ssa_eth_engine.sv|s/end else if (same_request) begin/end else if (1'b0) begin/"
    "threshold|rtl/sched/ssa_sched.sv|s/next_threshold     <= 16'd528;/next_threshold     <= 16'd520;/"
    "ring_small|rtl/ring/ssa_frame_ring.sv|s/used == 13'(DEPTH - 1);/used == 13'(4196);/"
)

# faults in the testbench's own side, chosen at run time
tb_plants=(receiver first_sample model_bin model_header held_bin sram_read first_cycle reply_status reply_data
           sram_setup arp nonce cached_reply held_header second_bad_word model_record rate model_max sram_trace sram_spare sram_skip)

# Names on the command line pick a few of them. Otherwise the short run takes
# every plant but those that only the long run can show, and the long run
# takes just those.
long_only=" ring_small rate "
if [ $# -eq 0 ]; then
    set --
    for entry in "${rtl_plants[@]}"; do set -- "$@" "${entry%%|*}"; done
    set -- "$@" "${tb_plants[@]}"
    picked=()
    for name in "$@"; do
        if [[ "$long_only" == *" $name "* ]]; then
            [ "$length" = long ] && picked+=("$name")
        else
            [ "$length" = long ] || picked+=("$name")
        fi
    done
    set -- "${picked[@]}"
fi
if [ $# -gt 0 ]; then
    chosen=" $* "
    picked=()
    for entry in "${rtl_plants[@]}"; do
        [[ "$chosen" == *" ${entry%%|*} "* ]] && picked+=("$entry")
    done
    rtl_plants=("${picked[@]}")
    picked=()
    for name in "${tb_plants[@]}"; do
        [[ "$chosen" == *" $name "* ]] && picked+=("$name")
    done
    tb_plants=("${picked[@]}")
fi

# failing checks of a log, with the numbers taken out
failures() {
    grep 'FAIL:' "$1" | sed -e 's/^ *[0-9.]* us  FAIL: //' -e 's/-\?[0-9][0-9.]*/N/g' | sort -u
}

# A plant is caught when a check fails that passes without it.
run_plant() {
    local name=$1 log=build/tb/plant/$1.log
    shift
    "$@" > "$log" 2>&1
    local new
    new=$(comm -23 <(failures "$log") <(failures build/tb/plant/baseline.log))
    if [ -z "$new" ]; then
        echo "plant $name: NOT caught, no check failed that passes without it"
        return 1
    fi
    echo "plant $name: caught, $(echo "$new" | wc -l) checks fail that pass without it:"
    echo "$new" | head -n 4 | sed 's/^/    /'
}

# the unplanted run, whose failures do not count
echo "plants: unplanted run"
BUILD_NAME=plant_base tb/top/run.sh build > build/tb/plant/build.log 2>&1 || { echo "plants: testbench build failed"; exit 1; }
timeout 3000 build/tb/top/plant_base/tb_top "${args[@]}" > build/tb/plant/baseline.log 2>&1
grep -E '^[0-9]+ passed, [0-9]+ failed$' build/tb/plant/baseline.log || { echo "plants: unplanted run gave no result"; exit 1; }
failures build/tb/plant/baseline.log | sed 's/^/    fails without a plant: /'

# build the RTL copies one at a time, then run a few at once
for entry in "${rtl_plants[@]}"; do
    IFS='|' read -r name file change <<< "$entry"
    copy=build/tb/plant/$name/src
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/"
    sed -i "$change" "$copy/$file"
    if cmp -s "$file" "$copy/$file"; then
        echo "plant $name: the change did not apply to $file"
        exit 1
    fi
done

pids=()
for entry in "${rtl_plants[@]}"; do
    IFS='|' read -r name file change <<< "$entry"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 5; done
    RTL_ROOT=build/tb/plant/$name/src BUILD_NAME=plant_$name run_plant "$name" tb/top/run.sh "$length" &
    pids+=($!)
    sleep 90
done
for name in "${tb_plants[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 5; done
    TOP_PLANT=$name run_plant "$name" timeout 3000 build/tb/top/plant_base/tb_top "${args[@]}" &
    pids+=($!)
done

missed=0
for pid in "${pids[@]}"; do wait "$pid" || missed=$((missed + 1)); done
echo "plants: $(( ${#rtl_plants[@]} + ${#tb_plants[@]} - missed )) caught, $missed missed"
[ "$missed" -eq 0 ]
