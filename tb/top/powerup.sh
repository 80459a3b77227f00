#!/usr/bin/env bash
# Power-up state runs of the top-level testbench
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "powerup: $1"
    echo "0 passed, 1 failed"
    exit 1
}

# Faults that take one register's reset away, in a copy of the RTL: name,
# file, change. The averaging unit's LATEST flags starting at one make the
# hold on channel 2 succeed where the short run expects a bus error.
faults=(
    "latest_valid|rtl/avg/ssa_avg.sv|/^            latest_valid    <= '0;\$/d"
)

fault=""
registers=0
while [ $# -gt 0 ]; do
    case "$1" in
        --fault)
            [ $# -ge 2 ] || fail "--fault needs a name"
            fault=$2
            shift 2
            ;;
        --registers)
            registers=1
            shift
            ;;
        *) fail "unknown option $1 (--fault NAME or --registers)" ;;
    esac
done

# RTL_ROOT and BUILD_NAME work as in run.sh
name=${BUILD_NAME:-powerup}
rtl_root=${RTL_ROOT:-.}
if [ -n "$fault" ]; then
    entry=""
    for candidate in "${faults[@]}"; do
        [ "${candidate%%|*}" = "$fault" ] && entry=$candidate
    done
    [ -n "$entry" ] || fail "unknown fault $fault (known: $(echo "${faults[@]%%|*}"))"
    IFS='|' read -r _ file change <<< "$entry"

    # plant the fault in a copy of the RTL
    name=${name}_$fault
    copy=build/tb/top/${name}_rtl
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$rtl_root/rtl" "$copy/"
    sed -i "$change" "$copy/$file"
    cmp -s "$rtl_root/$file" "$copy/$file" && fail "the fault $fault did not change $file"
    echo "powerup: fault $fault planted in $copy/$file"
    rtl_root=$copy
fi
build=build/tb/top/$name

# With --registers, list the flip-flops and memories that have no reset. A
# flip-flop that opt_dff gives a synchronous reset has no reset of its domain
# here, because every domain reset of the design is asynchronous.
if [ "$registers" = 1 ]; then
    out=build/tb/top/powerup_registers
    mkdir -p "$out"
    models=$(flow/files.sh sim | tr '\n' ' ')
    blackboxes=$(for model in $models; do echo -n "--blackboxed-module $(basename "$model" .v) "; done)
    files=$(flow/files.sh rtl | sed "s|^|$rtl_root/|" | tr '\n' ' ')
    echo "powerup: reading $rtl_root/rtl into yosys"
    yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS $blackboxes $models $files; hierarchy -top ssa_top; \
        proc; opt_expr; opt_clean; opt_dff; opt_clean; memory_collect; write_json $out/registers.json" \
        || fail "yosys failed, see $out/yosys.log"
    python3 - "$out/registers.json" <<'LIST' || fail "the netlist could not be read"
import collections, json, re, sys

design = json.load(open(sys.argv[1]))
rows = collections.Counter()
totals = collections.Counter()

def number(value):
    return int(value, 2) if isinstance(value, str) else value

def common(name):
    # fold the eight channels and rings into one line
    return re.sub(r"(g_channel|ring_boundary)\[\d\]", r"\1[*]", name)

for module_name, module in design["modules"].items():
    prefix = module_name.split("$ssa_top.")[1] + "." if "$ssa_top." in module_name else ""
    owners = {}
    for net_name, net in module["netnames"].items():
        for bit in net["bits"]:
            owners.setdefault(bit, []).append((net_name.startswith("$"), net_name))
    for cell in module["cells"].values():
        kind = cell["type"]
        if kind.startswith("$adff"):
            totals["asynchronous reset"] += len(cell["connections"]["Q"])
        elif kind in ("$dff", "$dffe") or kind.startswith("$sdff"):
            clear = ""
            if kind.startswith("$sdff"):
                clear = "cleared by " + common(prefix + min(owners[cell["connections"]["SRST"][0]])[1])
            for bit in cell["connections"]["Q"]:
                rows[(common(prefix + min(owners[bit])[1]), clear or "no reset")] += 1
            totals["only a clear" if clear else "no reset"] += len(cell["connections"]["Q"])
        elif kind == "$mem_v2":
            parameters = cell["parameters"]
            size, width = number(parameters["SIZE"]), number(parameters["WIDTH"])
            loaded = set(str(parameters.get("INIT", ""))) - set("x")
            label = "memory %d x %d%s" % (size, width, ", loaded by an initial block" if loaded else "")
            rows[(common(prefix + parameters["MEMID"].lstrip("\\")), label)] += size * width
            totals["memories loaded" if loaded else "memories"] += 1

for (name, label), bits in sorted(rows.items()):
    print("%-64s %8d  %s" % (name, bits, label))
print("powerup: flip-flop bits: %d with an asynchronous reset, %d with no reset, %d with only a clear" %
      (totals["asynchronous reset"], totals["no reset"], totals["only a clear"]))
print("powerup: memories: %d written by the design, %d loaded by an initial block" %
      (totals["memories"], totals["memories loaded"]))
LIST
    exit 0
fi

# build once, with the registers that have no reset set up at construction
echo "powerup: building into $build"
mkdir -p "$build"
rm -f "$build"/run_*.verdict
start=$(date +%s)
TOP_VERILATOR_FLAGS="--x-initial unique" BUILD_NAME=$name RTL_ROOT=$rtl_root BUILD_JOBS=2 \
    tb/top/run.sh build > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; fail "build failed"; }
echo "powerup: built in $(( $(date +%s) - start )) s"

# start states: name and plusargs
states=(
    "zeros|+verilator+rand+reset+0"
    "ones|+verilator+rand+reset+1"
    "random_1|+verilator+rand+reset+2 +verilator+seed+1"
    "random_2|+verilator+rand+reset+2 +verilator+seed+2"
)

# one short run per state, judged on its status, result line and start line
run_state() {
    local state=$1 log=$build/run_$1.log
    shift
    echo "powerup: $state started ($*)"
    timeout "${TOP_TIMEOUT:-3000}" "$build/tb_top" "$@" > "$log" 2>&1
    local status=$?
    echo "powerup: $state finished"
    local result
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    local shown
    shown=$(grep -m 1 '^top: registers without a reset start at' "$log")
    if [ "$status" -eq 0 ] && [ -n "$result" ] && [ -n "$shown" ]; then
        echo "powerup: $state passed, $result (${shown#top: })" > "$build/run_$state.verdict"
    else
        {
            echo "powerup: $state FAILED, status $status, ${result:-no result line} (${shown#top: })"
            grep -E 'FAIL:|%Error|%Fatal' "$log" | head -n 4 | sed -e 's/^ *[0-9.]* us  //' -e 's/^/    /'
        } > "$build/run_$state.verdict"
    fi
}

# at most two runs at a time
start=$(date +%s)
for entry in "${states[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do sleep 5; done
    run_state "${entry%%|*}" ${entry#*|} &
done
wait
echo "powerup: ran in $(( $(date +%s) - start )) s"

passed=0
failed=0
for entry in "${states[@]}"; do
    verdict=$build/run_${entry%%|*}.verdict
    if [ -f "$verdict" ] && grep -q '^powerup: [a-z_0-9]* passed' "$verdict"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    if [ -f "$verdict" ]; then cat "$verdict"; else echo "powerup: ${entry%%|*} FAILED, no verdict"; fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
