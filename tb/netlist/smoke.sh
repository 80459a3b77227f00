#!/usr/bin/env bash
# Smoke test on the synthesized netlist
set -u
cd "$(dirname "$0")/../.."
source tb/netlist/common.sh

fault=
outputs=0
until_taps=no
edge=15
out=
synth=
while [ $# -gt 0 ]; do
    case "$1" in
        --fault)
            fault=${2:-}
            case "$fault" in
                lut|reply|cells|channel|taps) echo "smoke: planting the $fault fault, so this run must fail" ;;
                *) echo "smoke: unknown fault '$fault', use lut, reply, cells, channel or taps" >&2; exit 2 ;;
            esac
            shift 2 ;;
        --outputs)
            outputs=${2:-}
            [[ "$outputs" =~ ^[0-9]+$ ]] || { echo "smoke: --outputs needs a count" >&2; exit 2; }
            shift 2 ;;
        --edge)
            edge=${2:-}
            [[ "$edge" =~ ^[0-9]+$ ]] && [ "$edge" -ge 1 ] && [ "$edge" -le 2499 ] ||
                { echo "smoke: --edge needs the clock edge in ps into the 2,500 ps bit, 1 to 2499" >&2; exit 2; }
            shift 2 ;;
        --out)
            out=${2:-}
            [ -n "$out" ] || { echo "smoke: --out needs a folder" >&2; exit 2; }
            shift 2 ;;
        --synth)
            synth=${2:-}
            [ -n "$synth" ] || { echo "smoke: --synth needs a folder" >&2; exit 2; }
            shift 2 ;;
        --until-taps)
            until_taps=yes
            shift ;;
        *) echo "smoke: unknown option '$1', use --edge PS, --outputs N, --out DIR, --synth DIR, --until-taps or --fault NAME" >&2
           exit 2 ;;
    esac
done
if [ "$until_taps" = yes ] && [ "$outputs" -gt 0 ]; then
    echo "smoke: --until-taps ends the runs before any channel output, so it takes no --outputs" >&2
    exit 2
fi

# Expected eye edge and trained tap. Tap t samples the bit 25 t ps earlier,
# so the scan fails first at the smallest t with 25 t > edge. When the edge
# is a multiple of 25 ps, the delayed data edge at t = edge / 25 lands on the
# clock edge and the bit taken there depends on the order of events, so
# that tap may pass or fail.
edge_high=$((edge / 25 + 1))
edge_low=$edge_high
[ $((edge % 25)) -eq 0 ] && edge_low=$((edge / 25))
centre() {
    if [ "$1" -ge 50 ]; then echo $(($1 - 50)); else echo $(($1 + 50)); fi
}
tap_low=$(centre $edge_low)
tap_high=$(centre $edge_high)
if [ "$tap_high" -ne "$tap_low" ] && [ "$tap_high" -ne $((tap_low + 1)) ]; then
    echo "smoke: an edge at $edge ps gives taps $tap_low or $tap_high, which is no single range" >&2
    exit 2
fi
if [ "$fault" = taps ]; then
    tap_low=$((tap_low + 2))
    tap_high=$((tap_high + 2))
fi
echo "smoke: clock edge $edge ps into each bit, expected edge $edge_low to $edge_high, tap $tap_low to $tap_high"

out=${out:-build/netlist/smoke_${edge}ps}
rm -rf "$out"
mkdir -p "$out/cells" "$out/top"
testbench="tb/netlist/tb_smoke.v tb/netlist/rgmii_host.v tb/netlist/sram_standin.v tb/netlist/lvds_source.v tb/netlist/sample_streams.v"

# check the memory and multiplier models against their RTL
step "cell models: synthesizing tb/netlist/cell_check.v"
cell_fault=
[ "$fault" = cells ] && cell_fault=--flip-ram
if yosys -q -l "$out/cells/synth.log" -p "read_verilog tb/netlist/cell_check.v; synth_ecp5 -nowidelut -top cell_check; rename cell_check cell_check_netlist; write_json $out/cells/cell_check.json" &&
    netlist_to_verilog "$out/cells/cell_check.json" "$out/cells" $cell_fault > "$out/cells/cells.log" &&
    iverilog -g2012 -DNO_INCLUDES -I "$yosys_share/ecp5" -o "$out/cells/check.vvp" -s tb_cell_check \
        tb/netlist/tb_cell_check.v tb/netlist/cell_check.v "$out/cells/netlist.v" "$out/cells/ff_cells.v" \
        $(cat "$out/cells/models.txt") > "$out/cells/compile.log" 2>&1; then
    vvp -n "$out/cells/check.vvp" > "$out/cells/run.log" 2>&1
    grep 'cell check:' "$out/cells/run.log" | tail -3
    if grep -q 'cell check: [0-9]* cycles, 0 mismatches' "$out/cells/run.log"; then
        result "cell models match yosys's mapping" pass
    else
        result "cell models match yosys's mapping" fail "see $out/cells/run.log"
    fi
else
    cat "$out/cells/cells.log" "$out/cells/compile.log" 2>/dev/null | tail -5
    result "cell models match yosys's mapping" fail "could not build the check"
fi

# Reuse a netlist of flow/synth.sh only when it is newer than every source.
# Hold a lock meanwhile, so that a second smoke run waits for this one's
# synthesis instead of writing the same folder.
synth=${synth:-build/netlist/synth}
candidates="build/synth/ssa_top.json $synth/ssa_top.json"
[ "$synth" != build/netlist/synth ] && candidates=$synth/ssa_top.json
mkdir -p "$synth"
exec 9> "$synth.lock"
step "netlist: waiting for the lock on $synth"
flock 9
sources="flow/synth.sh flow/constants.py $(flow/files.sh rtl) $(flow/files.sh sim) $(ls rtl/tables/*)"
json=
for candidate in $candidates; do
    [ -f "$candidate" ] || continue
    fresh=yes
    for source in $sources; do
        [ "$source" -nt "$candidate" ] && fresh=no
    done
    if [ $fresh = yes ]; then
        json=$candidate
        break
    fi
done
if [ -n "$json" ]; then
    step "netlist: reusing $json"
else
    json=$synth/ssa_top.json
    step "netlist: running flow/synth.sh $synth"
    flow/synth.sh "$synth" || rm -f "$json"
fi
flock -u 9
if [ -f "$json" ]; then
    result "ssa_top synthesizes" pass
else
    result "ssa_top synthesizes" fail "see $synth/yosys.log"
fi

# Run the testbench on the RTL in the background, while the netlist is
# prepared on the second core
step "RTL: elaborating"
plusargs="+outputs=$outputs +tap_low=$tap_low +tap_high=$tap_high +edge_low=$edge_low +edge_high=$edge_high"

# Allow 2 us per expected edge tap for the eye scan of five lanes
plusargs="$plusargs +lock_limit_us=$((60 + 2 * edge_high))"
[ "$fault" = reply ] && plusargs="$plusargs +corrupt_reply"

# End both runs after the tap check and the channel read that follows it,
# by asking for no half-band pairs. The records up to then are compared.
if [ "$until_taps" = yes ]; then
    echo "smoke: ending both runs after the tap check"
    plusargs="$plusargs +band_pairs=0"
fi
(
    if elaborate_rtl "$out/top/rtl.v" &&
        iverilog -g2012 -P tb_smoke.EDGE_PS="$edge" -o "$out/top/rtl.vvp" -s tb_smoke $testbench \
            tb/netlist/preload_rtl.v "$out/top/rtl.v" $(flow/files.sh sim) "$yosys_share/simlib.v" \
            > "$out/top/rtl_compile.log" 2>&1; then
        step "RTL: simulating"
        vvp -n "$out/top/rtl.vvp" +replies="$out/top/rtl_replies.txt" +streams="$out/top/rtl_streams.txt" $plusargs \
            > "$out/top/rtl.log" 2>&1
        step "RTL: simulation ended"
    else
        tail -5 "$out/top/rtl.v.log" "$out/top/rtl_compile.log" 2>/dev/null
    fi
) &
rtl_job=$!

# prepare the netlist
netlist_ready=no
if [ -f "$json" ]; then
    step "netlist: writing Verilog"
    lut_fault=
    [ "$fault" = lut ] && lut_fault="--flip-lut u_eth.fabric.tx_mac"
    [ "$fault" = channel ] && lut_fault="--flip-lut g_channel[0].u_channel.fir.sum_low"
    if netlist_to_verilog "$json" "$out/top" --release "$out/top/preload.v" $lut_fault > "$out/top/cells.log"; then
        grep -E 'cells: ([0-9 ]+[A-Z]|.* is in |.*TRELLIS_FF settings|flipped|phy_reset_n)' "$out/top/cells.log"
        step "netlist: compiling"
        if iverilog -g2012 -DNO_INCLUDES -I "$yosys_share/ecp5" -P tb_smoke.EDGE_PS="$edge" -o "$out/top/netlist.vvp" \
            -s tb_smoke $testbench \
            "$out/top/preload.v" "$out/top/netlist.v" "$out/top/ff_cells.v" $(cat "$out/top/models.txt") \
            > "$out/top/netlist_compile.log" 2>&1; then
            netlist_ready=yes
        else
            tail -5 "$out/top/netlist_compile.log"
        fi
    else
        tail -5 "$out/top/cells.log"
    fi
fi

# Run the netlist beside the RTL run, printing its progress every 10 us
# of simulated time
netlist_count=
if [ $netlist_ready = yes ]; then
    step "netlist: simulating"
    vvp -n "$out/top/netlist.vvp" +replies="$out/top/netlist_replies.txt" +streams="$out/top/netlist_streams.txt" \
        $plusargs 2>&1 | tee "$out/top/netlist.log" | grep --line-buffered -E 'smoke: running|FAIL|reply:|smoke: (VERSION|receiver locked|LANE|FRAME|[0-9]+ receiver samples)'
    netlist_count=$(simulation_count "$out/top/netlist.log")
fi
echo "netlist: ${netlist_count:-no result}"
if [[ "$netlist_count" =~ ^smoke:\ [1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
    result "smoke test on the netlist" pass
else
    result "smoke test on the netlist" fail "see $out/top/netlist.log"
fi

# result of the RTL run
wait $rtl_job
grep -E 'FAIL|reply:|smoke: (VERSION|receiver locked|LANE|FRAME|[0-9]+ receiver samples)' "$out/top/rtl.log" 2>/dev/null
rtl_count=$(simulation_count "$out/top/rtl.log" 2>/dev/null)
echo "RTL: ${rtl_count:-no result}"
if [[ "$rtl_count" =~ ^smoke:\ [1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
    result "smoke test on the RTL" pass
else
    result "smoke test on the RTL" fail "see $out/top/rtl.log"
fi

# Compare the replies byte for byte, VERSION included
rtl_replies=$(cat "$out/top/rtl_replies.txt" 2>/dev/null | wc -l)
netlist_replies=$(cat "$out/top/netlist_replies.txt" 2>/dev/null | wc -l)
if [ "$rtl_replies" -gt 0 ] && cmp -s "$out/top/rtl_replies.txt" "$out/top/netlist_replies.txt"; then
    result "netlist replies equal RTL replies" pass
else
    result "netlist replies equal RTL replies" fail "$rtl_replies and $netlist_replies replies"
fi

# Compare the sample path record by record. Channel outputs and ring
# writes are required only when the run waits for them.
required="rx cic fir band settling"
[ "$outputs" -gt 0 ] && required="$required out ring"
if python3 tb/netlist/compare_streams.py "$out/top/rtl_streams.txt" "$out/top/netlist_streams.txt" --require $required; then
    result "netlist sample path equals RTL sample path" pass
else
    result "netlist sample path equals RTL sample path" fail "see the lines above"
fi

step "done"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
