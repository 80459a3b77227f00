#!/usr/bin/env bash
# Client bring-up scenario
set -u
cd "$(dirname "$0")/../.."

scenario=bringup
expect_id=0x53534131
expect_version=0x00060000
expect_phy=3
expect_phy_id=0x00221622
while [ $# -gt 0 ]; do
    case $1 in
        --expect-id) expect_id=$2; shift 2 ;;
        --expect-version) expect_version=$2; shift 2 ;;
        --expect-phy) expect_phy=$2; shift 2 ;;
        *) echo "usage: $0 [--expect-id WORD] [--expect-version WORD] [--expect-phy ADDRESS]"; exit 2 ;;
    esac
done

logs=${CLIENT_LOGS:-build/client/bringup}
mkdir -p "$logs"
rm -f "$logs"/*.out "$logs"/*.err
source tests/client/common.sh
start_bench

# identity and status
echo "$scenario: step: identity"
client id > "$logs/id.out" 2> "$logs/id.err"
check $? "id answered"
cat "$logs/id.out"
same "$(field ID "$logs/id.out")" "$expect_id"
check $? "ID reads $expect_id"
same "$(field VERSION "$logs/id.out")" "$expect_version"
check $? "VERSION reads $expect_version"
status_word=$(field STATUS "$logs/id.out")
same "$(( ${status_word:-0} & 0xF ))" 0xF
check $? "STATUS: PLLs locked, receiver locked, input clock good, sample domain out of reset"
same "$(sed -n 's/^EPOCH //p' "$logs/id.out")" 0
check $? "EPOCH 0, no fault since the reset"

echo "$scenario: step: status"
client status > "$logs/status.out" 2> "$logs/status.err"
check $? "status answered"
grep -q "^channel 7 STATE" "$logs/status.out"
check $? "status lists every channel"

# PHY discovery and an MDIO read
echo "$scenario: step: PHY discovery"
client phy --wait 120 > "$logs/phy.out" 2> "$logs/phy.err"
check $? "PHY scan done with a PHY found"
cat "$logs/phy.out"
phy_status=$(field PHY_STATUS "$logs/phy.out")
phy_id=$(field PHY_ID "$logs/phy.out")
same "$(( ${phy_status:-0} & 0x1F ))" "$expect_phy"
check $? "PHY_STATUS names address $expect_phy"
same "$phy_id" "$expect_phy_id"
check $? "PHY_ID reads $expect_phy_id"

echo "$scenario: step: MDIO"
client mdio read 2 > "$logs/mdio2.out" 2> "$logs/mdio2.err"
check $? "MDIO read of register 2"
client mdio read 3 > "$logs/mdio3.out" 2> "$logs/mdio3.err"
check $? "MDIO read of register 3"
cat "$logs/mdio2.out" "$logs/mdio3.out"
high=$(sed -n 's/.*register 2: \(0x[0-9a-f]*\)/\1/p' "$logs/mdio2.out")
low=$(sed -n 's/.*register 3: \(0x[0-9a-f]*\)/\1/p' "$logs/mdio3.out")
same "$(( (${high:-0} << 16) | ${low:-0} ))" "${phy_id:-1}"
check $? "MDIO registers 2 and 3 read the identifier that PHY_ID holds"

# receiver and capture
echo "$scenario: step: receiver"
client receiver > "$logs/receiver.out" 2> "$logs/receiver.err"
check $? "receiver registers read"
grep -q "^receiver STATUS .*(locked, training step 5 (tracking)" "$logs/receiver.out"
check $? "receiver locked and tracking"
grep -q "^FAULTS 0 clock losses, 0 lock losses" "$logs/receiver.out"
check $? "receiver FAULTS zero"
client receiver capture --output "$logs/capture.csv" > "$logs/capture.out" 2> "$logs/capture.err"
check $? "raw capture"
[ "$(grep -c '^[0-9]*,0x' "$logs/capture.csv" 2>/dev/null)" = 1024 ]
check $? "1,024 captured words saved"

# SRAM test, quick mode
echo "$scenario: step: SRAM test"
client sram-test --quick > "$logs/sram.out" 2> "$logs/sram.err"
check $? "quick SRAM test passed"
cat "$logs/sram.out"
grep -q "^SRAM test passed, quick mode, step 2" "$logs/sram.out"
check $? "SRAM_TEST reads passed, quick, step 2"

# board faults in the bench's SRAM model, each named by the client
sram_fault() {
    local name=$1 fault=$2 expected=$3
    bridge fault $fault
    client sram-test --quick > "$logs/sram_$name.out" 2> "$logs/sram_$name.err"
    local status=$?
    grep "^failing data lines\|^address lines named\|byte write\|stuck at 0 or" "$logs/sram_$name.out"
    [ "$status" = 3 ] && grep -q "$expected" "$logs/sram_$name.out"
    check $? "SRAM $fault: the quick test fails with \"$expected\""
}
echo "$scenario: step: SRAM test on board faults"
if [ "${CLIENT_PLANT:-}" = fault ]; then
    echo "$scenario: planted: the stuck data line is 6 instead of 5"
    sram_fault data_stuck "data-stuck 6 0" "^failing data lines: sram_dq\[5\]$"
else
    sram_fault data_stuck "data-stuck 5 0" "^failing data lines: sram_dq\[5\]$"
fi
sram_fault data_short "data-short 3 4" "^failing data lines: sram_dq\[3\], sram_dq\[4\]$"
sram_fault byte_write "byte-write-stuck 2 1" "points to its byte write sram_bw_n\[2\]"
sram_fault address_stuck "address-stuck 7 1" "^only address 0 reads wrong, so sram_addr\[7\] is stuck"
sram_fault address_short "address-short 3 7" "^address lines named: sram_addr\[3\], sram_addr\[7\]$"
bridge fault none
client sram-test --quick > "$logs/sram_clean.out" 2> "$logs/sram_clean.err"
check $? "quick SRAM test passes again without the fault"

# register write and read
echo "$scenario: step: register write and read"
client write THRESHOLD 0x2F5 > "$logs/write.out" 2> "$logs/write.err"
check $? "THRESHOLD written"
client read THRESHOLD > "$logs/read.out" 2> "$logs/read.err"
check $? "THRESHOLD read"
[ "$(cat "$logs/read.out")" = "0x000804 0x000002f5" ]
check $? "THRESHOLD reads back 0x2F5"
client write THRESHOLD 528 > /dev/null 2>&1
check $? "THRESHOLD restored to 528"
client read 0x0003FF > "$logs/unmapped.out" 2>&1
[ $? = 2 ] && grep -q "status 1 (bus error)" "$logs/unmapped.out"
check $? "a read of an unmapped address ends with a bus error"

# Each RETUNE of channel 7 raises its tuning number by one, and the bench
# counts the register bus writes to RETUNE, so one execution shows in both.
retune=0x0001E0
writes() {
    bridge count "$retune" | sed -n 's/.*writes \([0-9]*\).*/\1/p'
}
tuning() {
    local state
    state=$(client read 0x0001E4 2>/dev/null | sed -n 's/^0x0001e4 \(0x[0-9a-f]*\)$/\1/p')
    [ -n "$state" ] && echo $(( state & 0xFF ))
}
retune_once() {
    local name=$1 rule=$2 sign=$3 before after tuning_before tuning_after
    echo "$scenario: step: RETUNE with $name"
    before=$(writes)
    tuning_before=$(tuning)
    if [ -n "$rule" ]; then
        bridge $rule
    fi
    client --verbose retune 7 --offset 0x14fdf3b6 --gain 8 --averages 1 > "$logs/$name.out" 2> "$logs/$name.err"
    check $? "RETUNE with $name answered"
    cat "$logs/$name.out"
    grep "^client: no reply\|^client: ignored" "$logs/$name.err"
    if [ "${CLIENT_PLANT:-}" = twice ] && [ -n "$rule" ]; then
        echo "$scenario: planted: RETUNE written a second time"
        client write "$retune" 1 > /dev/null 2>&1
    fi
    tuning_after=$(tuning)
    after=$(writes)
    [ -n "$tuning_before" ] && [ -n "$tuning_after" ] && [ "$tuning_after" -eq $(( tuning_before + 1 )) ]
    check $? "$name: the tuning number rose by exactly one (${tuning_before:-?} before, ${tuning_after:-?} after)"
    [ -n "$before" ] && [ -n "$after" ] && [ "$after" -eq $(( before + 1 )) ]
    check $? "$name: exactly one bus write to RETUNE (${before:-?} before, ${after:-?} after)"
    if [ -n "$sign" ]; then
        grep -q "$sign" "$logs/$name.err"
        check $? "$name: the client saw it ($sign)"
    fi
}
retune_once "no fault" "" ""
retune_once "a dropped request" "drop request write $retune" "sending it again (retry 1 of"
grep -q "bridge: request [0-9]* from port [0-9]* dropped" "$logs/bench.log"
check $? "the bridge dropped the request"
retune_once "a dropped reply" "drop reply write $retune" "sending it again (retry 1 of"
grep -q "bridge: reply [0-9]* to port [0-9]* dropped" "$logs/bench.log"
check $? "the bridge dropped the reply after the engine executed the request"
retune_once "a repeated request" "repeat request write $retune" "ignored a reply to request"
grep -q "bridge: request [0-9]* from port [0-9]* sent twice" "$logs/bench.log"
check $? "the bridge sent the request to the engine twice"

# first average of channel 7, compared with the model by the bench
echo "$scenario: step: first average of channel 7"
completed=0
for attempt in $(seq 1 "${AVERAGE_POLLS:-150}"); do
    counts=$(client read 0x000277 2>/dev/null | sed -n 's/^0x000277 \(0x[0-9a-f]*\)$/\1/p')
    completed=$(( ${counts:-0} & 0xFFFF ))
    [ "$completed" -ge 1 ] && break
    sleep 2
done
echo "$scenario: channel 7 COUNTS ${counts:-none}"
[ "$completed" -ge 1 ]
check $? "channel 7 completed an average"
bridge stats

stop_bench
finish
