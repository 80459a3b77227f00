#!/usr/bin/env bash
# DSP register check on good and bad netlists
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/dsp_registers
passed=0
failed=0

# run one case and compare the status and a line of the output
expect() {
  local netlist=$1 want=$2 text=$3 output status
  output=$(python3 flow/check_dsp_registers.py "$cases/$netlist" 2>&1)
  status=$?
  if { { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; } \
      && echo "$output" | grep -qF -- "$text"; then
    echo "PASS $netlist: check ${want}ed as expected"
    passed=$((passed + 1))
  else
    echo "FAIL $netlist: expected the check to $want with '$text', status $status:"
    echo "$output" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

expect good.json pass "2 MULT18X18D, 1 with registers, 0 faults"
expect bad_disc_register.json fail "u_disc.window_sums.product: registers on CLK0 outside the channels"
expect bad_core_clock.json fail "registers on CLK0, which is clk_core, not clk_sample"
expect bad_no_multiplier.json fail "no MULT18X18D in the netlist"
expect bad_truncated.json fail "cannot read"
expect missing.json fail "cannot read"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
