#!/usr/bin/env bash
# Back end on the synthesized netlist
set -u
cd "$(dirname "$0")/../.."
source tb/netlist/common.sh
root=$(pwd)

fault=
plant=
rtl=yes
netlist=yes
reuse=no
jobs=3
states=()
while [ $# -gt 0 ]; do
    case "$1" in
        --fault)
            fault=${2:-}
            case "$fault" in
                lut|cells) echo "backend: planting the $fault fault, so this run must fail" ;;
                *) echo "backend: unknown fault '$fault', use lut or cells" >&2; exit 2 ;;
            esac
            shift 2 ;;
        --plant)
            plant=${2:-}
            case "$plant" in
                expected) echo "backend: changing one word that the model expects, so the comparison must fail" ;;
                abandoned) echo "backend: reading ABANDONED at the next address, so that check must fail" ;;
                *) echo "backend: unknown plant '$plant', use expected or abandoned" >&2; exit 2 ;;
            esac
            shift 2 ;;
        --no-rtl)
            rtl=no
            shift ;;
        --rtl-only)
            netlist=no
            shift ;;
        --reuse)
            reuse=yes
            shift ;;
        --jobs)
            jobs=${2:-}
            [[ "$jobs" =~ ^[1-8]$ ]] || { echo "backend: --jobs takes 1 to 8" >&2; exit 2; }
            shift 2 ;;
        gsr|zeros|ones|random:[0-9]*)
            states+=("$1")
            shift ;;
        *) echo "backend: unknown argument '$1', use --fault NAME, --plant NAME, --no-rtl, --rtl-only, --reuse, --jobs N and start states (gsr, zeros, ones, random:SEED)" >&2
           exit 2 ;;
    esac
done
[ ${#states[@]} -gt 0 ] || states=(gsr zeros ones random:1 random:2)
echo "backend: start states ${states[*]}"

out=build/netlist_backend
synth=build/netlist_backend_synth
name=netlist
[ "$fault" = lut ] && name=netlist_lut
mkdir -p "$out/model" "$out/cells" "$out/$name" "$out/rtl"

# The start state is chosen at run time, so one build serves every state.
verilator_flags=(--cc --exe --timing --pins-inout-enables -Wno-fatal -Wno-lint -Wno-style
                 -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module ssa_top -o backend)
bench_sources=("$root/tb/netlist/backend_bench.cpp" "$root/tb/top/front_end.cpp" "$root/tb/common/host_model.cpp"
               "$root/tb/unit/avg/sram_model.cpp")
bench_flags="-std=c++17 -I$root/model -I$root/tb/common -I$root/tb/unit/avg -I$root/tb/top"

step "model: building the library"
make -s -C model BUILD="../$out/model" "../$out/model/libssa_model.a" -j2 > "$out/model/build.log" 2>&1 ||
    { tail -5 "$out/model/build.log"; result "model library builds" fail; }

# check the cell models through the same flattening as the design
step "cell models: synthesizing tb/netlist/cell_check.v"
flip=
[ "$fault" = cells ] && flip=--flip-ram
cells_ok=no
if yosys -q -l "$out/cells/synth.log" -p "read_verilog tb/netlist/cell_check.v; synth_ecp5 -nowidelut -top cell_check; rename cell_check cell_check_netlist; write_json $out/cells/cell_check.json" &&
    python3 tb/netlist/netlist_cells.py "$out/cells/cell_check.json" \
        --yosys "$yosys_share/ecp5/common_sim.vh" "$yosys_share/ecp5/ccu2c_sim.vh" --project $(flow/files.sh sim) \
        --testbench tb/netlist/cells/*.v --flat "$out/cells/prepared.json" --files "$out/cells/models.txt" $flip \
        > "$out/cells/cells.log" &&
    yosys -q -l "$out/cells/flat.log" -p "read_verilog -DNO_INCLUDES -I $yosys_share/ecp5 $yosys_share/ecp5/common_sim.vh $yosys_share/ecp5/ccu2c_sim.vh; read_json $out/cells/prepared.json; hierarchy -top cell_check_netlist; proc; flatten -noscopeinfo; memory_collect; opt_expr; opt_clean -purge; write_verilog -noattr $out/cells/flat.v" 2> /dev/null &&
    python3 tb/netlist/backend_flat.py "$out/cells/flat.v" "$out/cells/prepared.json" "$out/cells/netlist.v" >> "$out/cells/cells.log" &&
    verilator --binary -j "$jobs" --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --top-module tb_cell_check --Mdir "$out/cells/obj" -o check tb/netlist/tb_cell_check.v tb/netlist/cell_check.v \
        "$out/cells/netlist.v" $(grep -v "^$yosys_share" "$out/cells/models.txt") > "$out/cells/verilate.log" 2>&1; then
    "$out/cells/obj/check" > "$out/cells/run.log" 2>&1
    grep 'cell check:' "$out/cells/run.log" | tail -3
    grep -q 'cell check: [0-9]* cycles, 0 mismatches' "$out/cells/run.log" && cells_ok=yes
    [ $cells_ok = yes ] && result "cell models match yosys's mapping after flattening, in Verilator" pass ||
        result "cell models match yosys's mapping after flattening, in Verilator" fail "see $out/cells/run.log"
else
    cat "$out/cells/cells.log" "$out/cells/verilate.log" 2>/dev/null | tail -5
    result "cell models match yosys's mapping after flattening, in Verilator" fail "could not build the check"
fi
if [ "$fault" = cells ]; then
    step "done"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
fi

# Synthesize again whenever the sources change. A copy of the RTL taken
# before synthesis is what the RTL run compiles, so both runs see one RTL.
step "netlist: waiting for the lock on $synth"
mkdir -p "$synth"
exec 9> "$synth.lock"
flock 9
sources="$(flow/files.sh rtl) $(ls rtl/tables/*)"
if [ $reuse = no ] || [ ! -d "$out/rtl/source" ]; then
    rm -rf "$out/rtl/source"
    mkdir -p "$out/rtl/source"
    tar -cf - $sources | tar -xf - -C "$out/rtl/source"
fi
netlist_ok=no
if [ $reuse = yes ] && [ -f "$synth/ssa_top.json" ]; then
    echo "backend: reusing $synth/ssa_top.json and the builds made from it, whatever the sources hold now"
    synth_note="the last synthesis reused"
    synth_status=0
elif [ $netlist = yes ]; then
    synth_start=$SECONDS
    python3 scripts/stage.py "$synth/synth.stamp" --inputs $(flow/files.sh rtl) rtl/tables/*.hex flow/synth.sh flow/constants.py \
        -- flow/synth.sh "$synth" > "$out/synth.log" 2>&1
    synth_status=$?
    synth_note="$((SECONDS - synth_start)) s"
    grep -E 'stage:|LUT4|TRELLIS_FF$|DP16KD' "$out/synth.log"
    for source in $sources; do
        if ! cmp -s "$source" "$out/rtl/source/$source"; then
            echo "backend: $source changed during synthesis, run again"
            synth_status=1
            rm -f "$synth/synth.stamp"
            break
        fi
    done
fi
flock -u 9
if [ $netlist = yes ]; then
    if [ $synth_status -eq 0 ] && [ -f "$synth/ssa_top.json" ]; then
        result "ssa_top synthesizes ($synth_note)" pass
    else
        result "ssa_top synthesizes" fail "see $out/synth.log"
    fi
    json=$synth/ssa_top.json

    # The planted fault inverts a LUT on the imaginary data of the FFT's
    # last stage.
    lut_flip=
    [ "$fault" = lut ] && lut_flip="--flip-lut u_fft.pair[5].quarter_stage.feed_im"
    step "netlist: flattening the cells with yosys"
    build_start=$SECONDS
    if [ $reuse = yes ] && [ -f "$out/$name/netlist.v" ]; then
        echo "backend: reusing $out/$name/netlist.v"
    fi
    if [ $reuse = yes ] && [ -f "$out/$name/netlist.v" ] ||
        python3 scripts/stage.py "$out/$name/flat.stamp" --inputs "$json" tb/netlist/netlist_cells.py tb/netlist/backend_flat.py \
        -- bash -c "python3 tb/netlist/netlist_cells.py $json --yosys $yosys_share/ecp5/common_sim.vh $yosys_share/ecp5/ccu2c_sim.vh \
                --project $(flow/files.sh sim | tr '\n' ' ') --testbench tb/netlist/cells/*.v --flat $out/$name/prepared.json \
                --files $out/$name/models.txt $lut_flip > $out/$name/cells.log &&
            yosys -q -l $out/$name/flat.log -p 'read_verilog -DNO_INCLUDES -I $yosys_share/ecp5 $yosys_share/ecp5/common_sim.vh $yosys_share/ecp5/ccu2c_sim.vh; read_json $out/$name/prepared.json; hierarchy -top ssa_top; proc; flatten -noscopeinfo; memory_collect; opt_expr; opt_clean -purge; write_verilog -noattr $out/$name/flat.v' 2> /dev/null &&
            python3 tb/netlist/backend_flat.py $out/$name/flat.v $out/$name/prepared.json $out/$name/netlist.v >> $out/$name/cells.log &&
            rm -f $out/$name/flat.v"; then
        grep -E 'flipped|no LUT4|no model|start:|flat names' "$out/$name/cells.log"
        echo "backend: flattened in $((SECONDS - build_start)) s"
        step "netlist: verilating"
        compile_start=$SECONDS
        if { [ $reuse = yes ] && [ -f "$out/$name/obj/Vssa_top.mk" ] ||
             python3 scripts/stage.py "$out/$name/verilate.stamp" --inputs "$out/$name/netlist.v" \
                $(grep -v "^$yosys_share" "$out/$name/models.txt") \
            -- verilator "${verilator_flags[@]}" --Mdir "$out/$name/obj" --output-split 20000 --output-split-cfuncs 2000 \
                -CFLAGS "-O1 $bench_flags" -LDFLAGS "$root/$out/model/libssa_model.a" \
                "$out/$name/netlist.v" $(grep -v "^$yosys_share" "$out/$name/models.txt" | grep -v BB.v) "${bench_sources[@]}" \
                > "$out/$name/verilate.log" 2>&1; } &&
            make -C "$out/$name/obj" -f Vssa_top.mk -j "$jobs" >> "$out/$name/verilate.log" 2>&1; then
            netlist_ok=yes
            echo "backend: netlist verilated and compiled in $((SECONDS - compile_start)) s"
        else
            tail -20 "$out/$name/verilate.log"
        fi
    else
        tail -5 "$out/$name/cells.log" "$out/$name/flat.log" 2>/dev/null
    fi
    [ $netlist_ok = yes ] && result "netlist flattened and verilated" pass || result "netlist flattened and verilated" fail
fi

# the RTL copy in Verilator, with the register behind phy_reset_n public
rtl_ok=no
if [ $rtl = yes ]; then
    step "RTL: verilating"
    compile_start=$SECONDS
    printf '`verilator_config\npublic_flat_rw -module "ssa_eth_mdio" -var "phy_reset_n"\n' > "$out/rtl/public.vlt"
    rtl_files=$(flow/files.sh rtl | sed "s|^|$out/rtl/source/|")
    if python3 scripts/stage.py "$out/rtl/verilate.stamp" --inputs $rtl_files $(flow/files.sh sim) \
        -- verilator "${verilator_flags[@]}" --Mdir "$out/rtl/obj" -CFLAGS "-O2 -DBACKEND_RTL $bench_flags" \
            -LDFLAGS "$root/$out/model/libssa_model.a" "$out/rtl/public.vlt" $(flow/files.sh sim) $rtl_files \
            "${bench_sources[@]}" > "$out/rtl/verilate.log" 2>&1 &&
        make -C "$out/rtl/obj" -f Vssa_top.mk -j "$jobs" >> "$out/rtl/verilate.log" 2>&1; then
        rtl_ok=yes
        echo "backend: RTL verilated and compiled in $((SECONDS - compile_start)) s"
    else
        tail -20 "$out/rtl/verilate.log"
    fi
    [ $rtl_ok = yes ] && result "RTL verilated" pass || result "RTL verilated" fail
fi

# one run per start state, at most $jobs at a time
run_one() {
    local binary=$1 folder=$2 state=$3
    mkdir -p "$folder"
    local start=$SECONDS
    local plant_option=()
    [ -n "$plant" ] && plant_option=(--plant "$plant")
    # the RTL reads its tables from the copy, by relative paths
    local here=$root
    [ "$binary" = "$out/rtl/obj/backend" ] && here=$root/$out/rtl/source
    (cd "$here" && "$root/$binary" --start "$state" --out "$root/$folder" "${plant_option[@]}") > "$folder/run.log" 2>&1
    echo "$((SECONDS - start))" > "$folder/seconds"
}
runs=()
[ $rtl_ok = yes ] && runs+=("rtl gsr")
if [ $netlist_ok = yes ]; then
    for state in "${states[@]}"; do runs+=("$name $state"); done
fi
step "running ${#runs[@]} simulations, $jobs at a time"
running=0
for entry in "${runs[@]}"; do
    read -r design state <<< "$entry"
    folder=$out/runs/$design/${state/:/_}
    rm -rf "$folder"
    echo "backend: $design $state started"
    run_one "$out/$design/obj/backend" "$folder" "$state" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait

# each run's own checks, then the netlist against the RTL reply by reply
# and write by write
reference=$out/runs/rtl/gsr
for entry in "${runs[@]}"; do
    read -r design state <<< "$entry"
    folder=$out/runs/$design/${state/:/_}
    grep -E 'FAIL|index 0 is' "$folder/run.log" | head -20
    count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder/run.log" | tail -1)
    seconds=$(cat "$folder/seconds" 2>/dev/null)
    if [[ "$count" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
        result "$design run from $state ($count in ${seconds:-?} s)" pass
    else
        result "$design run from $state (${count:-no result line} in ${seconds:-?} s)" fail "see $folder/run.log"
    fi
    [ "$design" = rtl ] && continue
    if [ $rtl_ok = yes ]; then
        for log in replies sram_writes; do
            if [ -s "$reference/$log.txt" ] && cmp -s "$reference/$log.txt" "$folder/$log.txt"; then
                result "$design $state $log equal the RTL run's ($(wc -l < "$folder/$log.txt") lines)" pass
            else
                line=$(cmp "$reference/$log.txt" "$folder/$log.txt" 2>&1 | grep -oE 'line [0-9]+' | head -1)
                result "$design $state $log equal the RTL run's" fail \
                    "$(wc -l < "$reference/$log.txt" 2>/dev/null) and $(wc -l < "$folder/$log.txt" 2>/dev/null) lines, first difference at ${line:-the end of the shorter}"
            fi
        done
    fi
done

step "done"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
