#!/usr/bin/env bash
# Synthesize the whole design
set -eu
cd "$(dirname "$0")/.."
out=${1:-build/synth}
mkdir -p "$out"
files=$(flow/files.sh rtl | tr '\n' ' ')

# the ECP5 cell models give read_slang their ports and parameters, as black boxes
models=$(flow/files.sh sim | tr '\n' ' ')
blackboxes=$(for model in $models; do echo -n "--blackboxed-module $(basename "$model" .v) "; done)
echo "synth: $(echo $files | wc -w) files into $out/ssa_top.json"
rm -f "$out/ssa_top.json"
yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS $blackboxes $models $files; synth_ecp5 -nowidelut -top ssa_top -json $out/yosys.json; tee -o $out/stat.txt stat"
grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18X18D|ALU54B|EHXPLLL|TRELLIS_DPR16X4)$' "$out/stat.txt" | sort -u

# Open the constant clock, enable and reset lines that no multiplier
# register selects, so that the router does not take the constant-zero net
# to the DSP rows for them.
python3 flow/constants.py "$out/yosys.json" "$out/ssa_top.json"
