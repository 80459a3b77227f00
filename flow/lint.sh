#!/usr/bin/env bash
# Lint the whole design
set -eu
cd "$(dirname "$0")/.."
verilator=${VERILATOR:-verilator}
log=${LINT_LOG:-build/lint.log}
mkdir -p "$(dirname "$log")"
files=$(flow/files.sh rtl)
models=$(flow/files.sh sim)
echo "lint: $(echo $files | wc -w) RTL files, top ssa_top"

# keep Verilator's status, which stays 0 on warnings because of -Wno-fatal
status=0
"$verilator" --lint-only -Wall --timing --timescale 1ns/1ps -Wno-fatal --top-module ssa_top $models $files \
  > "$log" 2>&1 || status=$?
cat "$log"
if [ "$status" -ne 0 ]; then
  echo "lint: verilator ended with status $status"
  exit 1
fi

# require the report that Verilator prints when its lint run is complete
if ! grep -q '^- V e r i l a t i o n   R e p o r t:' "$log" || ! grep -q '^- Verilator: Walltime' "$log"; then
  echo "lint: no Verilator report at the end of $log, so the run did not complete"
  exit 1
fi

# count warnings from the project's own RTL only
warnings=$(grep -E '^%(Warning|Error)' "$log" | grep -v ' sim/' | grep -c . || true)
errors=$(grep -c '^%Error' "$log" || true)
echo "lint: $warnings warnings or errors in RTL, $errors errors in all"
[ "$warnings" -eq 0 ] && [ "$errors" -eq 0 ]
