#!/usr/bin/env bash
# Four-state run of ssa_top at RTL
set -u
cd "$(dirname "$0")/../.."
source tb/netlist/common.sh

plusargs=
fault=
if [ "${1:-}" = --fault ]; then
    fault=${2:-}
    case "$fault" in
        force) echo "four-state: forcing sram_we_n to x at 150 us, so this run must fail"
               plusargs=+force_unknown ;;
        reset) echo "four-state: removing the reset of the register behind phy_mdc, so this run must fail" ;;
        *) echo "four-state: unknown fault '$fault'" >&2; exit 2 ;;
    esac
    shift 2
fi
run_us=${1:-200}

out=build/netlist/four_state
rm -rf "$out"
mkdir -p "$out"

step "RTL: elaborating"
count=
planted=yes
if elaborate_rtl "$out/rtl.v" && [ "$fault" = reset ]; then
    sed -i -E '/if \(rst_core\) \\fabric\.mdio\.mdc  <= /{N;s/if \(rst_core\) [^\n]*\n\s*else //}' "$out/rtl.v"
    grep -q 'if (rst_core) \\fabric\.mdio\.mdc ' "$out/rtl.v" && planted=no
fi
if [ $planted = no ]; then
    echo "four-state: the reset to remove was not found"
elif [ -s "$out/rtl.v" ] &&
    iverilog -g2012 -o "$out/four_state.vvp" -s tb_four_state tb/netlist/tb_four_state.v tb/netlist/rgmii_host.v \
        tb/netlist/sram_standin.v tb/netlist/lvds_source.v tb/netlist/preload_rtl.v "$out/rtl.v" $(flow/files.sh sim) \
        "$yosys_share/simlib.v" > "$out/compile.log" 2>&1; then
    step "RTL: simulating $run_us us from power-up"
    vvp -n "$out/four_state.vvp" +run_us="$run_us" $plusargs 2>&1 | tee "$out/run.log" |
        grep --line-buffered -E 'four-state|reply:|FAIL'
    count=$(simulation_count "$out/run.log")
else
    tail -5 "$out/rtl.v.log" "$out/compile.log" 2>/dev/null
fi

# every watched signal is a check of its own, and none may be missing
if [[ "$count" =~ ^four-state:\ ([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]] && [ "${BASH_REMATCH[1]}" -gt 0 ]; then
    passed=${BASH_REMATCH[1]}
    failed=${BASH_REMATCH[2]}
else
    result "four-state run completes" fail "see $out/run.log"
fi

step "done"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
