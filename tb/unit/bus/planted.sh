#!/usr/bin/env bash
# Planted faults for the register bus testbench
set -u
caught=0
missed=0

# Print the result line on every way out, a stop by CI's time limit too
stop() {
    echo "planted: $1"
    echo "$caught passed, $((missed + 1)) failed"
    exit 1
}
trap 'stop "stopped by a signal"' TERM INT

cd "$(dirname "$0")/../../.." || stop "cannot find the repository root"
base=${BUS_PLANTED_BUILD:-build/bus_tb/planted}
mkdir -p "$base" || stop "cannot make $base"
start=$SECONDS

# names on the command line run only those faults
only=" $* "
wanted() { [ "$only" = "  " ] || [[ "$only" == *" $1 "* ]]; }

# Build and run the testbench on the unchanged RTL first. A case that
# already fails would make every plant that names it look caught. The
# binary also serves the bad master below.
echo "planted: testbench on the unchanged RTL"
RTL_DIR=rtl BUS_TB_BUILD="$base/baseline" bash tb/unit/bus/run.sh > "$base/baseline.log" 2>&1
baseline_status=$?
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$base/baseline.log" | tail -1 | sed 's/^/  /'
if [ "$baseline_status" -ne 0 ]; then
    grep -E '^  FAIL |^bus: ' "$base/baseline.log" | tail -n 10 | sed 's/^/  /'
    stop "the testbench fails without a plant, see $base/baseline.log"
fi

# Copy rtl/, replace each OLD with NEW and run the testbench on the copy. A
# pattern that no longer matches the RTL counts as a miss, so a change to
# the bus RTL must bring its plants along.
# plant NAME FILE CASE OLD NEW [OLD NEW ...]
plant() {
    local name=$1 file=$2 expected=$3
    shift 3
    wanted "$name" || return 0
    echo "planted: $name in $file"
    rm -rf "${base:?}/$name"
    mkdir -p "$base/$name"
    cp -r rtl "$base/$name/rtl"
    if ! python3 - "$base/$name/rtl/$file" "$@" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
pairs = sys.argv[2:]
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        print("  pattern found %d times: %r" % (text.count(old), old))
        sys.exit(1)
    text = text.replace(old, new)
open(path, "w").write(text)
PY
    then
        echo "  MISSED $name: not planted"
        missed=$((missed + 1))
        return
    fi
    RTL_DIR="$base/$name/rtl" BUS_TB_BUILD="$base/$name/build" bash tb/unit/bus/run.sh > "$base/$name/run.log" 2>&1
    if grep -qx 'bus: build failed' "$base/$name/run.log"; then
        echo "  MISSED $name: the planted copy did not build, see $base/$name/build/verilate.log"
        missed=$((missed + 1))
        return
    fi
    judge "$name" "$base/$name/run.log" "$expected"
}

# judge NAME LOG CASE: the named case must have failed
judge() {
    local name=$1 log=$2 expected=$3
    grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 | sed 's/^/  /'
    if grep -qF "  FAIL $expected" "$log"; then
        echo "  caught $name: FAIL $expected"
        caught=$((caught + 1))
    else
        echo "  MISSED $name: case \"$expected\" did not fail"
        missed=$((missed + 1))
    fi
}

# decoder
plant done_to_idle top/ssa_control.sv "late ready 1 cycle before the decoder sees the fall, READ of the scheduler" \
    "DONE: if (!access) state <= IDLE;" "DONE: state <= IDLE;"
wanted done_to_idle && judge done_to_idle_monitor "$base/done_to_idle/run.log" \
    "every slave selected at most once per access, whole run"
plant no_absorb top/ssa_control.sv "late ready in the cycle the decoder sees the fall, READ of the scheduler" \
    "else if (state == SLAVE && !access && target[i] && !slave_ready[i])" \
    "else if (state == SLAVE && !access && target[i])"
plant remembered_selected top/ssa_control.sv "remembered scheduler refused at once, late ready absorbed during another access" \
    "if (access && (decoded & remembered) != '0) begin" "if (1'b0) begin"
plant bridge_mark_kept top/ssa_control.sv "RESYNC while the sample bridge is remembered" \
    "assign mark_clear[BRIDGE] = rst_core_half;" "assign mark_clear[BRIDGE] = 1'b0;"
plant mark_survives_reset top/ssa_control.sv "core reset with the scheduler remembered, first access to it" \
    "            remembered <= '0;" "            remembered <= remembered;"
plant any_ready_ends top/ssa_control.sv "remembered scheduler refused at once, late ready absorbed during another access" \
    "if (target[i] && slave_ready[i]) begin" "if (slave_ready[i]) begin"
plant two_selected top/ssa_control.sv "multi-word requests to the averaging unit" \
    "assign decoded[SCHED] = request.address[23:8] == 16'h0008" \
    "assign decoded[SCHED] = request.address[23:8] == 16'h0002 || request.address[23:8] == 16'h0008"
plant global_to_slave top/ssa_control.sv "multi-word requests to the decoder's own registers" \
    "assign is_local = request.address[23:9] == 15'h0000;" \
    "assign is_local = request.address[23:9] == 15'h0000 && request.address[8];" \
    "assign decoded[AVG] = request.address[23:8] == 16'h0002" \
    "assign decoded[AVG] = request.address[23:8] == 16'h0000 || request.address[23:8] == 16'h0002"
plant unmapped_answers top/ssa_control.sv "multi-word requests to the decoder's own registers" \
    "8'h00, 8'h01, 8'h02, 8'h03, 8'h05," "8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05,"

BUS_TB_ARGS=+only=never plant remembered_ready_passed top/ssa_control.sv "late ready never comes, OPEN release writes to the averaging unit" \
    "                    end else if (access) begin
                        state <= is_local ? LOCAL : SLAVE;
                    end" \
    "                    end else if (access) begin
                        state <= is_local ? LOCAL : SLAVE;
                    end
                    if ((remembered & slave_ready) != '0) response.ready <= 1'b1;"
plant ready_registered top/ssa_control.sv "late ready 1 cycle before the decoder sees the fall, READ of the scheduler" \
    "assign slave_ready[i] = slave_response[i].ready;" \
    "always_ff @(posedge clk) slave_ready[i] <= slave_response[i].ready;"
plant bridge_unmapped top/ssa_control.sv "RESYNC while the sample bridge is remembered" \
    "assign decoded[BRIDGE] = request.address[23:11] == 13'h0008;" \
    "assign decoded[BRIDGE] = request.address[23:11] == 13'h1008;"

# channel register read mux
plant candidate_part_selected_by_mode top/ssa_control.sv "every channel register of every channel, written and read back" \
    "request.address[4:0] == 5'(PART_REGISTER[p]);" "request.address[4:0] == 5'(p == 8 ? 6 : PART_REGISTER[p]);"
plant channel_offset_aliased top/ssa_control.sv "channel register requests stopped at the end of a channel's block" \
    "hit_unmapped <= request.address[4:0] > 5'd7;" "hit_unmapped <= 5'(request.address[2:0]) > 5'd7;"
plant part_copy_from_neighbour top/ssa_control.sv "back-to-back channel register accesses alternating between channels" \
    "channel <= engine_channel;" "channel <= p == 7 ? g_part[0].channel : engine_channel;"
plant channel_copies_late top/ssa_control.sv "back-to-back channel register accesses alternating between channels" \
    "            if (state == IDLE) begin
                channel <= engine_channel;" \
    "            if (state == LOCAL) channel <= engine_channel;
            if (state == IDLE) begin"
plant posted_channel_write top/ssa_control.sv "write followed at once by a read of the same channel register" \
    "    logic [31:0] mdio_command_held;" "    logic [31:0] mdio_command_held;
    logic        posted;
    logic [2:0]  posted_channel;
    logic [31:0] posted_data;" \
    "            mdio_command_held <= '0;" "            mdio_command_held <= '0;
            posted <= 1'b0;" \
    "                LOCAL: begin" "                LOCAL: begin
                    if (posted) staged_offset[posted_channel] <= posted_data;
                    posted <= 1'b0;" \
    "if (hit_offset) staged_offset[write_channel] <= request.write_data;" \
    "if (hit_offset) begin
                            posted <= 1'b1;
                            posted_channel <= write_channel;
                            posted_data <= request.write_data;
                        end"
plant read_mux_unregistered top/ssa_control.sv "scheduler retune shown from two cycles before to two after a read's mux cycle" \
    "        always_ff @(posedge clk) begin
            value <= selected ?" \
    "        always_comb begin
            value = selected ?"

# stage
plant stage_request_held top/ssa_bus_stage.sv "core reset with a READ only in the stage, first access to the same slave" \
    "            slave_request <= '0;
" ""
plant stage_drops_writes top/ssa_bus_stage.sv "late ready in the cycle the decoder sees the fall, OPEN release writes to the averaging unit" \
    "            slave_request <= master_request;" \
    "            slave_request <= master_request;
            slave_request.write <= 1'b0;"
plant stage_two_cycles top/ssa_bus_stage.sv "core reset while the averaging unit works on a READ, first access to the scheduler" \
    "    always_ff" "    ssa_pkg::bus_request_t delayed_request;

    always_ff" \
    "            slave_request <= '0;" "            slave_request <= '0;
            delayed_request <= '0;" \
    "            slave_request <= master_request;" "            delayed_request <= master_request;
            slave_request <= delayed_request;"
plant response_two_cycles top/ssa_bus_stage.sv "setup: sample core halves released and a session opened" \
    "    always_ff" "    ssa_pkg::bus_response_t delayed_response;

    always_ff" \
    "            master_response <= '0;" "            master_response <= '0;
            delayed_response <= '0;" \
    "            master_response <= slave_response;" "            delayed_response <= slave_response;
            master_response <= delayed_response;"

# engine
plant no_quiet eth/ssa_eth_engine.sv "late ready 1 cycle before the decoder sees the fall, OPEN release writes to the averaging unit" \
    "if (!bus_response.ready) quiet <= 3'd4;" "if (!bus_response.ready) quiet <= 3'd0;"
plant open_seven eth/ssa_eth_engine.sv "late ready in the cycle the decoder sees the fall, OPEN release writes to the averaging unit" \
    "if (issued == 9'(CHANNELS)) bus_done <= 1'b1;" "if (issued == 9'(CHANNELS - 1)) bus_done <= 1'b1;"
plant no_reply eth/ssa_eth_engine.sv "setup: sample core halves released and a session opened" \
    "                    emit_start <= 1'b1;" "                    emit_start <= 1'b0;"
plant reply_sequence eth/ssa_eth_engine.sv "setup: sample core halves released and a session opened" \
    "3'd2:    load_data = {sequence_number, 8'd0};" "3'd2:    load_data = {sequence_number + 32'd1, 8'd0};"
plant reply_magic eth/ssa_eth_engine.sv "setup: sample core halves released and a session opened" \
    "3'd0:    load_data = {MAGIC, 8'd0};" "3'd0:    load_data = {MAGIC ^ 32'd1, 8'd0};"
plant reply_short eth/ssa_eth_engine.sv "multi-word requests to the averaging unit" \
    "{count[8:0], 2'b00} + 11'(count[8:0])" "{count[8:0], 2'b00} + 11'(count[8:0]) - 11'd5" \
    ": {count[8:0], 2'b00});" ": {count[8:0], 2'b00} - 11'd4);"
plant timeout_512 eth/ssa_eth_engine.sv "setup: sample core halves released and a session opened" \
    "parameter int BUS_TIMEOUT = 1024" "parameter int BUS_TIMEOUT = 512"

# receiver
plant resync_ignored rx/ssa_rx_registers.sv "RESYNC while the sample bridge is remembered" \
    "resync_request <= request.write_data[0];" "resync_request <= 1'b0;"
plant resync_any_value rx/ssa_rx_registers.sv "multi-word requests to the receiver core registers" \
    "resync_request <= request.write_data[0];" "resync_request <= 1'b1;"
plant rx_core_silent rx/ssa_rx_registers.sv "bridge access in the first cycle after the core halves are released" \
    "                response.ready <= 1'b1;" "                response.ready <= 1'b0;"
plant bridge_data_inverted rx/ssa_sample_bridge.sv "bridge access in the first cycle after the core halves are released" \
    "response.read_data <= {4'd0, answer_data};" "response.read_data <= {4'd0, ~answer_data};"
plant core_half_stuck rx/ssa_sample_sequencer.sv "setup: sample core halves released and a session opened" \
    "                        rst_core_half <= 1'b0;" "                        rst_core_half <= 1'b1;"
plant bridge_data_in_reset rx/ssa_sample_bridge.sv "bridge access in the first cycle after the core halves are released" \
    "                            // refuse while the crossing is closed or not yet drained
                            state <= RESPOND;
                            response.ready <= 1'b1;
                            response.error <= 1'b1;" \
    "                            state <= RESPOND;
                            response.ready <= 1'b1;
                            response.error <= 1'b0;"

# a master that breaks the handshake, on the unchanged build
if wanted bad_master; then
    echo "planted: master that changes its request and raises read and write together"
    timeout 600 "$base/baseline/obj/tb_bus" +bad_master > "$base/bad_master.log" 2>&1
    judge bad_master "$base/bad_master.log" "bad input: a master that changes its request before ready"
fi

[ $((caught + missed)) -gt 0 ] || stop "no fault is named '$*'"
echo "planted: $((SECONDS - start)) s"
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
